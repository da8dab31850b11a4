module fmc_station (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  output reg         part_rst_n,
  input  wire        group_run,
  input  wire        group_start,
  input  wire [23:0] group_vaddr,
  input  wire [7:0]  group_label,
  output reg         tag_valid,
  output reg         tag_start,
  output reg  [23:0] tag_vaddr,
  output reg  [7:0]  tag_label,
  input  wire        clear_request,
  output reg         clear,
  input  wire        request_north,
  input  wire        request_south,
  input  wire        request_write,
  input  wire [11:0] request_addr,
  input  wire [31:0] request_wdata,
  output reg         acc_req_north,
  output reg         acc_req_south,
  output reg         acc_we,
  output reg  [11:0] acc_addr,
  output reg  [31:0] acc_wdata,
  input  wire        acc_ack_north,
  input  wire        acc_ack_south,
  input  wire [31:0] acc_rdata_north,
  input  wire [31:0] acc_rdata_south,
  output reg         ack_north,
  output reg         ack_south,
  output reg  [31:0] rdata,
  input  wire        sum_valid_north,
  input  wire [7:0]  sum_fails_north,
  input  wire        sum_valid_south,
  input  wire [7:0]  sum_fails_south,
  output reg         summary_valid_north,
  output reg  [7:0]  summary_fails_north,
  output reg         summary_valid_south,
  output reg  [7:0]  summary_fails_south
);

  // reset, clear and the one-bit handshakes of the pair
  always @(posedge clk) begin
    if (reset) begin
      part_rst_n <= 1'b0;
      tag_valid <= 1'b0;
      clear <= 1'b0;
      acc_req_north <= 1'b0;
      acc_req_south <= 1'b0;
      ack_north <= 1'b0;
      ack_south <= 1'b0;
      summary_valid_north <= 1'b0;
      summary_valid_south <= 1'b0;
    end else begin
      part_rst_n <= 1'b1;
      tag_valid <= group_run;
      clear <= clear_request;
      acc_req_north <= request_north;
      acc_req_south <= request_south;
      ack_north <= acc_ack_north;
      ack_south <= acc_ack_south;
      summary_valid_north <= sum_valid_north;
      summary_valid_south <= sum_valid_south;
    end
  end

  // tag
  wire tag_clock;

  fmc_clock_gate u_tag_gate (
    .clk(clk),
    .enable(group_run | reset),
    .test_enable(scan_en),
    .gated_clk(tag_clock)
  );

  always @(posedge tag_clock) begin
    if (reset) begin
      tag_start <= 1'b0;
      tag_vaddr <= 24'd0;
      tag_label <= 8'd0;
    end else begin
      tag_start <= group_start;
      tag_vaddr <= group_vaddr;
      tag_label <= group_label;
    end
  end

  // access request
  wire request_clock;

  fmc_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_north | request_south | reset),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always @(posedge request_clock) begin
    if (reset) begin
      acc_we <= 1'b0;
      acc_addr <= 12'd0;
      acc_wdata <= 32'd0;
    end else begin
      acc_we <= request_write;
      acc_addr <= request_addr;
      acc_wdata <= request_wdata;
    end
  end

  // access answer
  wire answer_clock;

  fmc_clock_gate u_answer_gate (
    .clk(clk),
    .enable(acc_ack_north | acc_ack_south | reset),
    .test_enable(scan_en),
    .gated_clk(answer_clock)
  );

  always @(posedge answer_clock) begin
    if (reset)
      rdata <= 32'd0;
    else if (acc_ack_north)
      rdata <= acc_rdata_north;
    else
      rdata <= acc_rdata_south;
  end

  // summaries
  wire north_clock;
  wire south_clock;

  fmc_clock_gate u_north_gate (
    .clk(clk),
    .enable(sum_valid_north | reset),
    .test_enable(scan_en),
    .gated_clk(north_clock)
  );

  fmc_clock_gate u_south_gate (
    .clk(clk),
    .enable(sum_valid_south | reset),
    .test_enable(scan_en),
    .gated_clk(south_clock)
  );

  always @(posedge north_clock) begin
    if (reset)
      summary_fails_north <= 8'd0;
    else
      summary_fails_north <= sum_fails_north;
  end

  always @(posedge south_clock) begin
    if (reset)
      summary_fails_south <= 8'd0;
    else
      summary_fails_south <= sum_fails_south;
  end

endmodule
