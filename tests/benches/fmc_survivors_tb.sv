`timescale 1ns/1ps

module fmc_survivors_tb;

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

  // test mode from time 0, with the scan enable low: the reset pins reach the registers' resets directly
  reg scan_mode = 1;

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

  localparam bit [7:0] LABEL = 8'd21;

  // group g of the first test fails local channel 3 + 5g in lanes g - 1 to 3, so bank b takes b + 2 records
  localparam int GROUPS = 5;
  localparam int SECOND_CHANNEL = 29;

  fmc_group second_group;

  function void check(bit condition, string message);
    checks++;
    assert (condition) else fail(message);
  endfunction

  function bit [3:0] first_test_lanes(int group);
    return 4'b1111 << (group > 0 ? group - 1 : 0);
  endfunction

  function bit [16:0] record_address(int part, int bank, int record, int half);
    return part_address(part, 'h200 * (bank + 1) + 2 * record + half);
  endfunction

  // bank status words: records written in bits 8:0, the full flag in bit 16
  task automatic check_banks(int records [LANES], string when);
    bit [31:0] data;
    for (int part = 0; part < PARTS; part++)
      for (int bank = 0; bank < LANES; bank++) begin
        bus_read(status_address(part, bank), data);
        check(bus_status == OKAY && data === 32'(records[bank]),
              $sformatf("%s: partition %0d bank %0d status %s 0x%08h, expected 0x%08h", when, part, bank,
                        status_name(bus_status), data, records[bank]));
      end
  endtask

  task automatic run_first_test();
    set_run(1);
    for (int index = 0; index < GROUPS; index++) begin
      fmc_group group;
      group = new_group(LABEL, index == 0);
      for (int part = 0; part < PARTS; part++)
        group.fail_channel(part * CHANNELS + 3 + 5 * index, first_test_lanes(index));
      offer(group);
    end
    wait_pipeline_empty();
    set_run(0);
    wait_drained();
  endtask

  // one start group failing every lane of one channel, so each bank takes one record
  task automatic run_second_test();
    set_run(1);
    second_group = new_group(LABEL, 1);
    for (int part = 0; part < PARTS; part++) second_group.fail_channel(part * CHANNELS + SECOND_CHANNEL, 4'b1111);
    offer(second_group);
    wait_pipeline_empty();
    set_run(0);
    wait_drained();
  endtask

  // record 0 of every bank: fail map, then the lane's vector address above the label
  task automatic check_second_records();
    bit [31:0] data;
    bit [31:0] expected [2];
    for (int part = 0; part < PARTS; part++)
      for (int bank = 0; bank < LANES; bank++) begin
        expected[0] = 32'd1 << SECOND_CHANNEL;
        expected[1] = {second_group.vaddr + 24'(bank), LABEL};
        for (int half = 0; half < 2; half++) begin
          bus_read(record_address(part, bank, 0, half), data);
          check(bus_status == OKAY && data === expected[half],
                $sformatf("second test: partition %0d bank %0d record 0 word %0d %s 0x%08h, expected 0x%08h",
                          part, bank, half, status_name(bus_status), data, expected[half]));
        end
      end
  endtask

  task automatic scan_mode_reset();
    vector_reset_fall();
    vector_reset_rise();
    probe_bus(CTRL);
  endtask

  task automatic run_survivors();
    int records [LANES];

    write_label_modes(LABEL, 0);
    write_policy(LABEL, 65535, 0, 0, 0, 0);

    records = '{0, 0, 0, 0};
    check_banks(records, "after the power-on reset");

    run_first_test();
    records = '{2, 3, 4, 5};
    check_banks(records, "after the first test");

    scan_mode_reset();
    records = '{0, 0, 0, 0};
    check_banks(records, "after the scan-mode reset");

    run_second_test();
    records = '{1, 1, 1, 1};
    check_banks(records, "after the second test");
    check_second_records();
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
    run_survivors();

    wait_pipeline_empty();
    if (model.unknown_reads != 0)
      fail($sformatf("the model used a table word never loaded, last %s", model.unknown_word));
    if (transfers != decisions + dropped)
      fail($sformatf("%0d groups transferred, %0d decisions and %0d dropped", transfers, decisions, dropped));
    if (checks == 0) fail("no bank word was checked");
    note($sformatf("survivors: %0d checks, %0d groups, %0d decisions, %0d bus transfers", checks, transfers,
                   decisions, bus_transfers));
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
