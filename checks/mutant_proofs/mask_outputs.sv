// the partition as built and the partition on the mutated mask unit or capture bank, side by side in
// functional mode and compared at every output pin. Too large to prove, it is run for a bounded number of
// steps to show that a change which fails the mask or capture proof reaches a pin.
module mask_outputs (
  input  wire         clk,
  input  wire         rst_n_in,
  input  wire [255:0] cmp_data_in,
  input  wire         cmp_valid_in,
  input  wire         tag_valid_in,
  input  wire         tag_start_in,
  input  wire [23:0]  tag_vaddr_in,
  input  wire [7:0]   tag_label_in,
  input  wire         clear_in,
  input  wire         acc_req_in,
  input  wire         acc_we_in,
  input  wire [11:0]  acc_addr_in,
  input  wire [31:0]  acc_wdata_in,
  input  wire         scan_mode_in
);

  wire         rst_n;
  wire [255:0] cmp_data;
  wire         cmp_valid;
  wire         tag_valid;
  wire         tag_start;
  wire [23:0]  tag_vaddr;
  wire [7:0]   tag_label;
  wire         clear;
  wire         acc_req;
  wire         acc_we;
  wire [11:0]  acc_addr;
  wire [31:0]  acc_wdata;
  wire         scan_mode;

  top_pins u_pins (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .cmp_data_in(cmp_data_in),
    .cmp_valid_in(cmp_valid_in),
    .tag_valid_in(tag_valid_in),
    .tag_start_in(tag_start_in),
    .tag_vaddr_in(tag_vaddr_in),
    .tag_label_in(tag_label_in),
    .clear_in(clear_in),
    .acc_req_in(acc_req_in),
    .acc_we_in(acc_we_in),
    .acc_addr_in(acc_addr_in),
    .acc_wdata_in(acc_wdata_in),
    .scan_mode_in(scan_mode_in),
    .rst_n(rst_n),
    .cmp_data(cmp_data),
    .cmp_valid(cmp_valid),
    .tag_valid(tag_valid),
    .tag_start(tag_start),
    .tag_vaddr(tag_vaddr),
    .tag_label(tag_label),
    .clear(clear),
    .acc_req(acc_req),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .scan_mode(scan_mode)
  );

  wire        sum_valid_a, sum_valid_b;
  wire [7:0]  sum_fails_a, sum_fails_b;
  wire [31:0] acc_rdata_a, acc_rdata_b;
  wire        acc_ack_a, acc_ack_b;
  wire [3:0]  scan_out_a, scan_out_b;

  fmc_part u_part (
    .clk(clk),
    .rst_n(rst_n),
    .cmp_data(cmp_data),
    .cmp_valid(cmp_valid),
    .tag_valid(tag_valid),
    .tag_start(tag_start),
    .tag_vaddr(tag_vaddr),
    .tag_label(tag_label),
    .sum_valid(sum_valid_a),
    .sum_fails(sum_fails_a),
    .clear(clear),
    .acc_req(acc_req),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata_a),
    .acc_ack(acc_ack_a),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(4'd0),
    .scan_out(scan_out_a)
  );

  fmc_part_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .cmp_data(cmp_data),
    .cmp_valid(cmp_valid),
    .tag_valid(tag_valid),
    .tag_start(tag_start),
    .tag_vaddr(tag_vaddr),
    .tag_label(tag_label),
    .sum_valid(sum_valid_b),
    .sum_fails(sum_fails_b),
    .clear(clear),
    .acc_req(acc_req),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata_b),
    .acc_ack(acc_ack_b),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(4'd0),
    .scan_out(scan_out_b)
  );

  always @* begin
    assert (sum_valid_a == sum_valid_b);
    assert (sum_fails_a == sum_fails_b);
    assert (acc_ack_a == acc_ack_b);
    assert (acc_rdata_a == acc_rdata_b);
    assert (scan_out_a == scan_out_b);
  end

endmodule
