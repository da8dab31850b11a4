`timescale 1ns/1ps

module fmc_flags_tb;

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
  reg scan_mode = 0;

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

  // channels under test, the same local channels in every partition
  localparam int PROBES = 5;
  localparam bit [7:0] LABEL = 8'd9;

  typedef struct {
    int channel;
    bit [1:0] mode;
    bit [3:0] first_lanes;
    bit [3:0] second_lanes;
    int count;
    bit flag;
    int first_group;
    int first_lane;
  } probe_t;

  // what each history must read after the two groups of a test: a mode-2 channel is masked from the group after
  // its first fail, and fails in modes 0 and 3 count without setting the flag
  probe_t probes [PROBES] = '{
    '{6, 2'd2, 4'b0110, 4'b1111, 2, 1, 0, 1},
    '{25, 2'd2, 4'b1000, 4'b1111, 1, 1, 0, 3},
    '{17, 2'd2, 4'b0000, 4'b0101, 2, 1, 1, 0},
    '{12, 2'd3, 4'b0011, 4'b0100, 3, 0, 0, 0},
    '{30, 2'd0, 4'b0001, 4'b0001, 2, 0, 0, 0}
  };

  fmc_group test_groups [2];

  function void check(bit condition, string message);
    checks++;
    assert (condition) else fail(message);
  endfunction

  task automatic load_tables();
    for (int part = 0; part < PARTS; part++) begin
      bit [31:0] words [2];
      words = '{same_modes(0), same_modes(0)};
      foreach (probes[i]) words[probes[i].channel / 16][2 * (probes[i].channel % 16) +: 2] = probes[i].mode;
      bus_write(part_address(part, 2 * LABEL), words[0]);
      bus_write(part_address(part, 2 * LABEL + 1), words[1]);
    end
    write_policy(LABEL, 65535, 0, 0, 0, 0);
  endtask

  // a start group and one more, then RUN clear and the drain over
  task automatic run_test();
    set_run(1);
    for (int index = 0; index < 2; index++) begin
      test_groups[index] = new_group(LABEL, index == 0);
      for (int part = 0; part < PARTS; part++)
        foreach (probes[i])
          test_groups[index].fail_channel(part * CHANNELS + probes[i].channel,
                                          index == 0 ? probes[i].first_lanes : probes[i].second_lanes);
      offer(test_groups[index]);
    end
    wait_pipeline_empty();
    set_run(0);
    wait_drained();
  endtask

  // fail history words of every probe in every partition, against the test's values or against 0
  task automatic check_histories(bit cleared, string when);
    bit [31:0] data;
    for (int part = 0; part < PARTS; part++)
      foreach (probes[i]) begin
        int channel;
        bit [31:0] expected [3];
        channel = part * CHANNELS + probes[i].channel;
        expected = '{0, 0, 0};
        if (!cleared) begin
          expected[0] = {14'd0, probes[i].flag, 1'b1, 16'(probes[i].count)};
          expected[1] = {8'd0, test_groups[probes[i].first_group].vaddr + 24'(probes[i].first_lane)};
          expected[2] = {24'd0, LABEL};
        end
        for (int field = 0; field < 3; field++) begin
          bus_read(history_address(channel, field), data);
          check(bus_status == OKAY && data === expected[field],
                $sformatf("%s: channel %0d field %0d %s 0x%08h, expected 0x%08h", when, channel, field,
                          status_name(bus_status), data, expected[field]));
        end
      end
  endtask

  task automatic run_flags();
    load_tables();

    // clear over the bus, with no group in flight
    run_test();
    check_histories(0, "after the first test");
    set_run(0, 1);
    check_histories(1, "after CLEAR");

    // vector reset alone, of the minimum length
    run_test();
    check_histories(0, "after the second test");
    vector_reset_fall();
    vector_reset_rise();
    probe_bus(CTRL);
    check_histories(1, "after the vector reset");
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", vec_period)) vec_period = 6.25;
    fab_period = 10.0;
    rng = new(seed);
    model = new;
    watchdog_ns = 2.0e5;
    choose_clocks(rng.between(3, 29));

    bench_idle();
    reset_both(20);
    run_flags();

    wait_pipeline_empty();
    if (model.unknown_reads != 0) fail($sformatf("the model used a table word never loaded, last %s", model.unknown_word));
    if (transfers != decisions + dropped)
      fail($sformatf("%0d groups transferred, %0d decisions and %0d dropped", transfers, decisions, dropped));
    if (checks == 0) fail("no history word was checked");
    note($sformatf("flags: %0d checks, %0d groups, %0d decisions, %0d bus transfers", checks, transfers, decisions,
                   bus_transfers));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  end

  initial begin
    #1;
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog: still running after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
