module fmc_group_stage (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire        in_run,
  input  wire        in_restart,
  input  wire [7:0]  in_label,
  input  wire [23:0] in_vaddr,
  output reg         out_valid,
  output reg         out_run,
  output reg         out_restart,
  output reg  [7:0]  out_label,
  output reg  [23:0] out_vaddr
);

  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_run <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_run <= in_run;
    end
  end

  wire payload_clock;

  fmc_clock_gate u_payload_gate (
    .clk(clk),
    .enable(in_valid | reset),
    .test_enable(scan_en),
    .gated_clk(payload_clock)
  );

  always @(posedge payload_clock) begin
    if (reset) begin
      out_restart <= 1'b0;
      out_label <= 8'd0;
      out_vaddr <= 24'd0;
    end else begin
      out_restart <= in_restart;
      out_label <= in_label;
      out_vaddr <= in_vaddr;
    end
  end

endmodule
