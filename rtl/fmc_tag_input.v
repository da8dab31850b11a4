module fmc_tag_input (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        run,
  input  wire        seq_valid,
  input  wire        seq_start,
  input  wire [23:0] seq_vaddr,
  input  wire [7:0]  seq_label,
  output reg         group_valid,
  output reg         group_run,
  output reg         group_start,
  output reg         group_restart,
  output reg  [7:0]  group_label,
  output reg  [23:0] group_vaddr
);

  // set while RUN is 0, so the first group of a run clears C and K
  reg fresh;

  always @(posedge clk) begin
    if (reset | ~run)
      fresh <= 1'b1;
    else if (seq_valid)
      fresh <= 1'b0;
  end

  // input registers, RUN applied
  always @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      group_run <= 1'b0;
    end else begin
      group_valid <= seq_valid;
      group_run <= seq_valid & run;
    end
  end

  wire payload_clock;

  fmc_clock_gate u_payload_gate (
    .clk(clk),
    .enable(seq_valid | reset),
    .test_enable(scan_en),
    .gated_clk(payload_clock)
  );

  always @(posedge payload_clock) begin
    if (reset) begin
      group_start <= 1'b0;
      group_restart <= 1'b0;
      group_label <= 8'd0;
      group_vaddr <= 24'd0;
    end else begin
      group_start <= seq_start;
      group_restart <= seq_start | fresh;
      group_label <= seq_label;
      group_vaddr <= seq_vaddr;
    end
  end

endmodule
