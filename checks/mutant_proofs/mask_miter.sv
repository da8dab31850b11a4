// the partition as built, in functional mode (scan_en 0), with the mutated mask unit beside it on the nets
// of u_mask. Modes are the unit's only output, so a partition built on the mutant differs at no pin as long
// as the two modes agree.
module mask_miter (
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
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(4'd0),
    .scan_out()
  );

  wire [63:0] mutant_modes;

  fmc_mask_unit_mutant u_mutant (
    .clk(u_part.u_mask.clk),
    .reset(u_part.u_mask.reset),
    .scan_en(u_part.u_mask.scan_en),
    .tag_valid(u_part.u_mask.tag_valid),
    .tag_label(u_part.u_mask.tag_label),
    .access_select(u_part.u_mask.access_select),
    .access_write(u_part.u_mask.access_write),
    .access_index(u_part.u_mask.access_index),
    .access_high(u_part.u_mask.access_high),
    .access_wdata(u_part.u_mask.access_wdata),
    .mode_load(u_part.u_mask.mode_load),
    .modes(mutant_modes)
  );

`ifdef BUS_READ
  // for the failing cases, which look for a differing mask word that the access port loads into acc_rdata
  wire mask_read = !u_part.reset && u_part.u_access.stage3_valid && u_part.u_access.held_read
    && u_part.u_access.held_region == 3'd0;
  wire [31:0] built_half = u_part.u_access.held_high ? u_part.u_mask.modes[63:32] : u_part.u_mask.modes[31:0];
  wire [31:0] mutant_half = u_part.u_access.held_high ? mutant_modes[63:32] : mutant_modes[31:0];

  always @* assert (!mask_read || mutant_half == built_half);
`else
  always @* assert (mutant_modes == u_part.u_mask.modes);
`endif

endmodule
