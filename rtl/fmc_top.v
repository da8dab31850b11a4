module fmc_top (
  vec_clk,
  vec_rst_n,
  fab_clk,
  fab_rst_n,
  seq_valid,
  seq_start,
  seq_vaddr,
  seq_label,
  seq_ready,
  dec_valid,
  dec_action,
  dec_label,
  dec_vaddr,
  cmp_nw_data,
  cmp_nw_valid,
  cmp_ne_data,
  cmp_ne_valid,
  cmp_sw_data,
  cmp_sw_valid,
  cmp_se_data,
  cmp_se_valid,
  ahb_hsel,
  ahb_haddr,
  ahb_htrans,
  ahb_hwrite,
  ahb_hsize,
  ahb_hready,
  ahb_hwdata,
  ahb_hrdata,
  ahb_hreadyout,
  ahb_hresp,
  scan_en,
  scan_mode,
  scan_in,
  scan_out
);

  `include "fmc_config.vh"

  input  wire                  vec_clk;
  input  wire                  vec_rst_n;
  input  wire                  fab_clk;
  input  wire                  fab_rst_n;
  input  wire                  seq_valid;
  input  wire                  seq_start;
  input  wire [23:0]           seq_vaddr;
  input  wire [7:0]            seq_label;
  output wire                  seq_ready;
  output wire                  dec_valid;
  output wire [1:0]            dec_action;
  output wire [7:0]            dec_label;
  output wire [23:0]           dec_vaddr;
  input  wire [8*CHANNELS-1:0] cmp_nw_data;
  input  wire                  cmp_nw_valid;
  input  wire [8*CHANNELS-1:0] cmp_ne_data;
  input  wire                  cmp_ne_valid;
  input  wire [8*CHANNELS-1:0] cmp_sw_data;
  input  wire                  cmp_sw_valid;
  input  wire [8*CHANNELS-1:0] cmp_se_data;
  input  wire                  cmp_se_valid;
  input  wire                  ahb_hsel;
  input  wire [16:0]           ahb_haddr;
  input  wire [1:0]            ahb_htrans;
  input  wire                  ahb_hwrite;
  input  wire [2:0]            ahb_hsize;
  input  wire                  ahb_hready;
  input  wire [31:0]           ahb_hwdata;
  output wire [31:0]           ahb_hrdata;
  output wire                  ahb_hreadyout;
  output wire                  ahb_hresp;
  input  wire                  scan_en;
  input  wire                  scan_mode;
  input  wire [18:0]           scan_in;
  output wire [18:0]           scan_out;

  // the top's own chains (16 to 18) are stitched in the layout
  assign scan_out[18:16] = 3'd0;

  // resets
  wire reset;
  wire bridge_reset;
  wire fabric_ready;

  fmc_reset_control u_reset (
    .vec_clk(vec_clk),
    .vec_rst_n(vec_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .scan_mode(scan_mode),
    .vector_reset(reset),
    .seq_ready(seq_ready),
    .bridge_reset(bridge_reset),
    .fabric_ready(fabric_ready)
  );

  // sequencer input registers (edge -3)
  wire        run;
  wire        group_valid;
  wire        group_run;
  wire        group_start;
  wire        group_restart;
  wire [7:0]  group_label;
  wire [23:0] group_vaddr;

  fmc_tag_input u_tag_input (
    .clk(vec_clk),
    .reset(reset),
    .scan_en(scan_en),
    .run(run),
    .seq_valid(seq_valid),
    .seq_start(seq_start),
    .seq_vaddr(seq_vaddr),
    .seq_label(seq_label),
    .group_valid(group_valid),
    .group_run(group_run),
    .group_start(group_start),
    .group_restart(group_restart),
    .group_label(group_label),
    .group_vaddr(group_vaddr)
  );

  // stations between the partitions of each pair (edge -2 for tags, edge 5 for summaries)
  wire        clear_request;
  wire [3:0]  partition_request;
  wire        access_write;
  wire [11:0] access_addr;
  wire [31:0] access_wdata;
  wire [3:0]  partition_ack;
  wire [31:0] west_rdata;
  wire [31:0] east_rdata;
  wire [3:0]  summary_valid;
  wire [31:0] summary_fails;

  wire        west_rst_n;
  wire        west_tag_valid;
  wire        west_tag_start;
  wire [23:0] west_tag_vaddr;
  wire [7:0]  west_tag_label;
  wire        west_clear;
  wire        west_acc_we;
  wire [11:0] west_acc_addr;
  wire [31:0] west_acc_wdata;

  wire        east_rst_n;
  wire        east_tag_valid;
  wire        east_tag_start;
  wire [23:0] east_tag_vaddr;
  wire [7:0]  east_tag_label;
  wire        east_clear;
  wire        east_acc_we;
  wire [11:0] east_acc_addr;
  wire [31:0] east_acc_wdata;

  wire        nw_acc_req;
  wire        ne_acc_req;
  wire        sw_acc_req;
  wire        se_acc_req;
  wire        nw_acc_ack;
  wire        ne_acc_ack;
  wire        sw_acc_ack;
  wire        se_acc_ack;
  wire [31:0] nw_acc_rdata;
  wire [31:0] ne_acc_rdata;
  wire [31:0] sw_acc_rdata;
  wire [31:0] se_acc_rdata;
  wire        nw_sum_valid;
  wire        ne_sum_valid;
  wire        sw_sum_valid;
  wire        se_sum_valid;
  wire [7:0]  nw_sum_fails;
  wire [7:0]  ne_sum_fails;
  wire [7:0]  sw_sum_fails;
  wire [7:0]  se_sum_fails;

  fmc_station u_west_station (
    .clk(vec_clk),
    .reset(reset),
    .scan_en(scan_en),
    .part_rst_n(west_rst_n),
    .group_run(group_run),
    .group_start(group_start),
    .group_vaddr(group_vaddr),
    .group_label(group_label),
    .tag_valid(west_tag_valid),
    .tag_start(west_tag_start),
    .tag_vaddr(west_tag_vaddr),
    .tag_label(west_tag_label),
    .clear_request(clear_request),
    .clear(west_clear),
    .request_north(partition_request[0]),
    .request_south(partition_request[2]),
    .request_write(access_write),
    .request_addr(access_addr),
    .request_wdata(access_wdata),
    .acc_req_north(nw_acc_req),
    .acc_req_south(sw_acc_req),
    .acc_we(west_acc_we),
    .acc_addr(west_acc_addr),
    .acc_wdata(west_acc_wdata),
    .acc_ack_north(nw_acc_ack),
    .acc_ack_south(sw_acc_ack),
    .acc_rdata_north(nw_acc_rdata),
    .acc_rdata_south(sw_acc_rdata),
    .ack_north(partition_ack[0]),
    .ack_south(partition_ack[2]),
    .rdata(west_rdata),
    .sum_valid_north(nw_sum_valid),
    .sum_fails_north(nw_sum_fails),
    .sum_valid_south(sw_sum_valid),
    .sum_fails_south(sw_sum_fails),
    .summary_valid_north(summary_valid[0]),
    .summary_fails_north(summary_fails[7:0]),
    .summary_valid_south(summary_valid[2]),
    .summary_fails_south(summary_fails[23:16])
  );

  fmc_station u_east_station (
    .clk(vec_clk),
    .reset(reset),
    .scan_en(scan_en),
    .part_rst_n(east_rst_n),
    .group_run(group_run),
    .group_start(group_start),
    .group_vaddr(group_vaddr),
    .group_label(group_label),
    .tag_valid(east_tag_valid),
    .tag_start(east_tag_start),
    .tag_vaddr(east_tag_vaddr),
    .tag_label(east_tag_label),
    .clear_request(clear_request),
    .clear(east_clear),
    .request_north(partition_request[1]),
    .request_south(partition_request[3]),
    .request_write(access_write),
    .request_addr(access_addr),
    .request_wdata(access_wdata),
    .acc_req_north(ne_acc_req),
    .acc_req_south(se_acc_req),
    .acc_we(east_acc_we),
    .acc_addr(east_acc_addr),
    .acc_wdata(east_acc_wdata),
    .acc_ack_north(ne_acc_ack),
    .acc_ack_south(se_acc_ack),
    .acc_rdata_north(ne_acc_rdata),
    .acc_rdata_south(se_acc_rdata),
    .ack_north(partition_ack[1]),
    .ack_south(partition_ack[3]),
    .rdata(east_rdata),
    .sum_valid_north(ne_sum_valid),
    .sum_fails_north(ne_sum_fails),
    .sum_valid_south(se_sum_valid),
    .sum_fails_south(se_sum_fails),
    .summary_valid_north(summary_valid[1]),
    .summary_fails_north(summary_fails[15:8]),
    .summary_valid_south(summary_valid[3]),
    .summary_fails_south(summary_fails[31:24])
  );

  // partitions
  fmc_part u_part_nw (
    .clk(vec_clk),
    .rst_n(west_rst_n),
    .cmp_data(cmp_nw_data),
    .cmp_valid(cmp_nw_valid),
    .tag_valid(west_tag_valid),
    .tag_start(west_tag_start),
    .tag_vaddr(west_tag_vaddr),
    .tag_label(west_tag_label),
    .sum_valid(nw_sum_valid),
    .sum_fails(nw_sum_fails),
    .clear(west_clear),
    .acc_req(nw_acc_req),
    .acc_we(west_acc_we),
    .acc_addr(west_acc_addr),
    .acc_wdata(west_acc_wdata),
    .acc_rdata(nw_acc_rdata),
    .acc_ack(nw_acc_ack),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  fmc_part u_part_ne (
    .clk(vec_clk),
    .rst_n(east_rst_n),
    .cmp_data(cmp_ne_data),
    .cmp_valid(cmp_ne_valid),
    .tag_valid(east_tag_valid),
    .tag_start(east_tag_start),
    .tag_vaddr(east_tag_vaddr),
    .tag_label(east_tag_label),
    .sum_valid(ne_sum_valid),
    .sum_fails(ne_sum_fails),
    .clear(east_clear),
    .acc_req(ne_acc_req),
    .acc_we(east_acc_we),
    .acc_addr(east_acc_addr),
    .acc_wdata(east_acc_wdata),
    .acc_rdata(ne_acc_rdata),
    .acc_ack(ne_acc_ack),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  fmc_part u_part_sw (
    .clk(vec_clk),
    .rst_n(west_rst_n),
    .cmp_data(cmp_sw_data),
    .cmp_valid(cmp_sw_valid),
    .tag_valid(west_tag_valid),
    .tag_start(west_tag_start),
    .tag_vaddr(west_tag_vaddr),
    .tag_label(west_tag_label),
    .sum_valid(sw_sum_valid),
    .sum_fails(sw_sum_fails),
    .clear(west_clear),
    .acc_req(sw_acc_req),
    .acc_we(west_acc_we),
    .acc_addr(west_acc_addr),
    .acc_wdata(west_acc_wdata),
    .acc_rdata(sw_acc_rdata),
    .acc_ack(sw_acc_ack),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  fmc_part u_part_se (
    .clk(vec_clk),
    .rst_n(east_rst_n),
    .cmp_data(cmp_se_data),
    .cmp_valid(cmp_se_valid),
    .tag_valid(east_tag_valid),
    .tag_start(east_tag_start),
    .tag_vaddr(east_tag_vaddr),
    .tag_label(east_tag_label),
    .sum_valid(se_sum_valid),
    .sum_fails(se_sum_fails),
    .clear(east_clear),
    .acc_req(se_acc_req),
    .acc_we(east_acc_we),
    .acc_addr(east_acc_addr),
    .acc_wdata(east_acc_wdata),
    .acc_rdata(se_acc_rdata),
    .acc_ack(se_acc_ack),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // decision merge (edges 5 to 8)
  wire        policy_request;
  wire        policy_word;
  wire [7:0]  policy_index;
  wire [31:0] policy_word_a;
  wire [31:0] policy_word_b;
  wire [15:0] test_count;
  wire [15:0] continue_count;
  wire        stopped;
  wire        branched;

  fmc_decision u_decision (
    .clk(vec_clk),
    .reset(reset),
    .scan_en(scan_en),
    .clear(clear_request),
    .group_valid(group_valid),
    .group_run(group_run),
    .group_restart(group_restart),
    .group_label(group_label),
    .group_vaddr(group_vaddr),
    .summary_valid(summary_valid),
    .summary_fails(summary_fails),
    .policy_request(policy_request),
    .policy_write(access_write),
    .policy_word(policy_word),
    .policy_index(policy_index),
    .policy_wdata(access_wdata),
    .policy_word_a(policy_word_a),
    .policy_word_b(policy_word_b),
    .test_count(test_count),
    .continue_count(continue_count),
    .dec_valid(dec_valid),
    .dec_action(dec_action),
    .dec_label(dec_label),
    .dec_vaddr(dec_vaddr),
    .stopped(stopped),
    .branched(branched)
  );

  // control registers
  wire drained;
  wire run_write;
  wire run_value;

  fmc_control u_control (
    .clk(vec_clk),
    .reset(reset),
    .run_write(run_write),
    .run_value(run_value),
    .run(run),
    .drained(drained)
  );

  // bus crossing
  wire        request;
  wire [14:0] request_address;
  wire        request_write;
  wire [31:0] request_wdata;
  wire        acknowledge;
  wire [31:0] response_rdata;
  wire        response_error;

  fmc_access_engine u_access (
    .clk(vec_clk),
    .reset(bridge_reset),
    .scan_en(scan_en),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .run(run),
    .drained(drained),
    .stopped(stopped),
    .branched(branched),
    .run_write(run_write),
    .run_value(run_value),
    .clear_request(clear_request),
    .test_count(test_count),
    .continue_count(continue_count),
    .partition_request(partition_request),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .partition_ack(partition_ack),
    .west_rdata(west_rdata),
    .east_rdata(east_rdata),
    .policy_request(policy_request),
    .policy_word(policy_word),
    .policy_index(policy_index),
    .policy_word_a(policy_word_a),
    .policy_word_b(policy_word_b)
  );

  fmc_ahb_slave u_slave (
    .clk(fab_clk),
    .rst_n(fab_rst_n),
    .scan_en(scan_en),
    .vector_ready(fabric_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

endmodule
