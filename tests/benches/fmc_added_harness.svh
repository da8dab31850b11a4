  import fmc_model_pkg::*;

  // run selection
  int unsigned seed;
  real vec_period = 0;
  real fab_period = 0;
  real watchdog_ns = 0;
  int errors = 0;
  int checks = 0;
  bit verbose = 0;
  fmc_random rng;
  fmc_model model;

  // ports
  reg vec_clk;
  reg fab_clk;
  reg vec_rst_n;
  reg fab_rst_n;

  reg seq_valid;
  reg seq_start;
  reg [23:0] seq_vaddr;
  reg [7:0] seq_label;
  wire seq_ready;
  wire dec_valid;
  wire [1:0] dec_action;
  wire [7:0] dec_label;
  wire [23:0] dec_vaddr;

  reg [BUS_BITS-1:0] cmp_data [PARTS];
  reg [PARTS-1:0] cmp_valid;

  reg ahb_hsel;
  reg [16:0] ahb_haddr;
  reg [1:0] ahb_htrans;
  reg ahb_hwrite;
  reg [2:0] ahb_hsize;
  reg [31:0] ahb_hwdata;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  wire [18:0] scan_out;
  reg scan_mode = TEST_MODE;

  // clocks
  longint vec_edges = 0;
  realtime fab_edge_time = 0;
  realtime vec_start = 0;
  realtime fab_start = 0;
  int fab_high_ps = 0;
  int fab_low_ps = 0;
  bit clocks_ready = 0;

  // group numbers and RUN changes, kept by the sequencer and bus tasks
  int next_number = 0;
  int run_window = 0;
  int window_target = 0;
  bit window_switched = 0;

  assign ahb_hready = ahb_hreadyout;

  fmc_top dut (
    .vec_clk(vec_clk),
    .vec_rst_n(vec_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .seq_valid(seq_valid),
    .seq_start(seq_start),
    .seq_vaddr(seq_vaddr),
    .seq_label(seq_label),
    .seq_ready(seq_ready),
    .dec_valid(dec_valid),
    .dec_action(dec_action),
    .dec_label(dec_label),
    .dec_vaddr(dec_vaddr),
    .cmp_nw_data(cmp_data[0]),
    .cmp_nw_valid(cmp_valid[0]),
    .cmp_ne_data(cmp_data[1]),
    .cmp_ne_valid(cmp_valid[1]),
    .cmp_sw_data(cmp_data[2]),
    .cmp_sw_valid(cmp_valid[2]),
    .cmp_se_data(cmp_data[3]),
    .cmp_se_valid(cmp_valid[3]),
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
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(19'd0),
    .scan_out(scan_out)
  );

  function void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  function void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function void trace(string message);
    if (verbose) note(message);
  endfunction

  `include "fmc_bus.svh"
  `include "fmc_sequencer.svh"
  `include "fmc_resets.svh"
  `include "fmc_tables.svh"

  initial begin
    vec_clk = 0;
    wait (clocks_ready);
    #(vec_start);
    forever begin
      vec_clk = 1;
      #(vec_period / 2.0);
      vec_clk = 0;
      #(vec_period / 2.0);
    end
  end

  initial begin
    fab_clk = 0;
    wait (clocks_ready);
    #(fab_start);
    forever begin
      fab_clk = 1;
      #(fab_high_ps * 1ps);
      fab_clk = 0;
      #(fab_low_ps * 1ps);
    end
  end

  always @(posedge vec_clk) begin
    vec_edges++;
    edge_times[vec_edges % 64] = $realtime;
  end

  always @(posedge fab_clk) fab_edge_time = $realtime;

  // fab_clk a few ps slower than nominal, so the crossing drifts through its phases
  function void choose_clocks(int skew_ps);
    int period_ps;
    period_ps = int'(fab_period * 1000.0) + skew_ps;
    fab_high_ps = period_ps / 2;
    fab_low_ps = period_ps - fab_high_ps;
    fab_period = period_ps / 1000.0;
    vec_start = vec_period / 4.0;
    fab_start = rng.below(period_ps) * 1ps + 0.5;
    clocks_ready = 1;
  endfunction
