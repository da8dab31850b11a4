`timescale 1ns/1ps

module fmc_tb;

  import fmc_model_pkg::*;

  // run selection
  string test_name;
  int unsigned seed;
  real vec_period = 0;
  real fab_period = 0;
  real watchdog_ns = 0;
  int errors = 0;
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

  // +scan_mode runs in test mode, with the scan enable low: every register works as in function, and the
  // reset pins reach the registers' resets without their synchronizers (interface manual, Test ports)
  reg scan_mode;

  // clock edges counted since time 0
  longint vec_edges = 0;
  realtime fab_edge_time = 0;
  realtime vec_start = 0;
  realtime fab_start = 0;
  int fab_high_ps = 0;
  int fab_low_ps = 0;
  bit clocks_ready = 0;

  // number of the next group taken, and the RUN changes that groups in flight may see
  int next_number = 0;
  int run_window = 0;
  int window_target = 0;
  bit window_switched = 0;

  // bench state is set where it is declared, so that a filled start state of a netlist run leaves it alone

  // the slave is alone on its bus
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
  `include "fmc_runs_scan.svh"
  `include "fmc_runs_stream.svh"
  `include "fmc_runs_bus.svh"
  `include "fmc_runs_reset.svh"
  `include "fmc_runs_stopped.svh"

  // clocks

  initial begin
    vec_clk = 0;
    vec_edges = 0;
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
    fab_edge_time = 0;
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

  always @(posedge fab_clk) begin
    fab_edge_time = $realtime;
  end

  // settings of each run

  function void choose_clocks(int skew_ps, bit random_phase);
    int period_ps;
    period_ps = int'(fab_period * 1000.0) + skew_ps;
    fab_high_ps = period_ps / 2;
    fab_low_ps = period_ps - fab_high_ps;
    fab_period = period_ps / 1000.0;
    vec_start = vec_period / 4.0;
    fab_start = random_phase ? rng.below(period_ps) * 1ps + 0.5 : 2.0;
    clocks_ready = 1;
  endfunction

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    scan_mode = $test$plusargs("scan_mode");
    if (!$value$plusargs("period_ns=%f", vec_period)) vec_period = 6.25;
    fab_period = 10.0;
    rng = new(seed);
    model = new;
    watchdog_ns = test_name == "capture" ? 4.0e6 : 1.0e6;

    // workload keeps the nominal clocks; other runs drift the crossing through its phases
    if (test_name == "workload") choose_clocks(0, 0);
    else choose_clocks(rng.between(3, 29), 1);

    bench_idle();
    reset_both(20);

    case (test_name)
      "workload": run_workload();
      "decision_rules": run_decision_rules();
      "channel_modes": run_channel_modes();
      "run_changes": run_run_changes();
      "compare_valid": run_compare_valid();
      "bus_rules": run_bus_rules();
      "capture": run_capture();
      "vector_reset": begin
        run_vector_reset();
        run_scan_vector_reset();
      end
      "fabric_reset": run_fabric_reset();
      "reset_phases": run_reset_phases();
      "scan_vector_reset": run_scan_vector_reset();
      default: fail({"unknown test ", test_name});
    endcase

    finish_run();
  end

  initial begin
    #1;
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  task automatic finish_run();
    wait_pipeline_empty();
    bus_verify(STATUS);
    for (int flag = 0; flag < 2; flag++)
      note($sformatf("STATUS reads: %0d with %s 0, %0d with 1, %0d with either, after %0d %s decisions",
                     flag_reads[flag][0], flag_name(flag), flag_reads[flag][1], flag_reads[flag][RUN_UNKNOWN],
                     model.action_count[flag_action(flag)], action_name(flag_action(flag))));
    if (model.unknown_reads != 0)
      fail($sformatf("the model used %0d table words that the bench never loaded, last %s", model.unknown_reads,
                     model.unknown_word));
    if (transfers != decisions + dropped)
      fail($sformatf("%0d groups transferred, %0d decisions and %0d dropped by reset", transfers, decisions,
                     dropped));
    if (cut_okay + cut_error + cut_aborted + late_errors != 0)
      note($sformatf("transfers met by a reset: %0d OKAY, %0d ERROR, %0d cut by the bus reset; %0d ERROR after a vector reset ended",
                     cut_okay, cut_error, cut_aborted, late_errors));
    $display("FIGURE cycles %0d", vec_edges);
    note($sformatf("%s: %0d groups, %0d decisions, %0d dropped, %0d bus transfers", test_name, transfers,
                   decisions, dropped, bus_transfers));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  endtask

endmodule
