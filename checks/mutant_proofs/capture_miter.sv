// the partition as built, in functional mode, with a mutated capture bank beside it on the nets of lane 2's
// bank. The read data and the write pointer are the bank's only outputs, so a partition that takes the
// mutant in lane 2 differs at no pin as long as both agree.
module capture_miter (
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

  // pins change only at rising edges, and no request comes in the clock after a request (interface
  // manual, section Partition pins)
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

  fmc_part u_part (
    .clk(clk),
    .rst_n(rst_n),
    .cmp_data(cmp_data),
    .cmp_valid(cmp_valid),
    .tag_valid(tag_valid),
    .tag_start(tag_start),
    .tag_vaddr(tag_vaddr),
    .tag_label(tag_label),
    .sum_valid(),
    .sum_fails(),
    .clear(clear),
    .acc_req(acc_req),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(),
    .acc_ack(),
    // functional mode (interface manual, section Test ports), scan_mode left free
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(4'd0),
    .scan_out()
  );

  wire [63:0] mutant_read_data;
  wire [8:0]  mutant_pointer;

  fmc_capture_bank_mutant u_mutant (
    .clk(u_part.capture[2].u_bank.clk),
    .reset(u_part.capture[2].u_bank.reset),
    .clear(u_part.capture[2].u_bank.clear),
    .scan_en(u_part.capture[2].u_bank.scan_en),
    .record_valid(u_part.capture[2].u_bank.record_valid),
    .fail_map(u_part.capture[2].u_bank.fail_map),
    .vaddr(u_part.capture[2].u_bank.vaddr),
    .label(u_part.capture[2].u_bank.label),
    .access_select(u_part.capture[2].u_bank.access_select),
    .access_write(u_part.capture[2].u_bank.access_write),
    .access_index(u_part.capture[2].u_bank.access_index),
    .access_high(u_part.capture[2].u_bank.access_high),
    .access_wdata(u_part.capture[2].u_bank.access_wdata),
    .read_capture(u_part.capture[2].u_bank.read_capture),
    .read_data(mutant_read_data),
    .pointer(mutant_pointer)
  );

`ifdef BUS_READ
  // for the failing cases, which look for a differing bank word that the access port loads into acc_rdata
  wire bank_read = !u_part.reset && u_part.u_access.stage3_valid && u_part.u_access.held_read
    && u_part.u_access.held_region == 3'd3;
  wire [63:0] built_read_data = u_part.capture[2].u_bank.read_data;
  wire [31:0] built_half = u_part.u_access.held_high ? built_read_data[63:32] : built_read_data[31:0];
  wire [31:0] mutant_half = u_part.u_access.held_high ? mutant_read_data[63:32] : mutant_read_data[31:0];

  always @* assert (!bank_read || mutant_half == built_half);
`else
  always @* begin
    assert (mutant_read_data == u_part.capture[2].u_bank.read_data);
    assert (mutant_pointer == u_part.capture[2].u_bank.pointer);
  end
`endif

endmodule
