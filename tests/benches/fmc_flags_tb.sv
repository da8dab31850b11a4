`timescale 1ns/1ps

module fmc_flags_tb;

  localparam bit TEST_MODE = 0;

  `include "fmc_added_harness.svh"

  // channels under test, the same local channels in every partition
  localparam bit [7:0] LABEL = 8'd9;
  localparam bit [7:0] SATURATE_LABEL = 8'd10;

  // every fail count is read once it stands at 65532, four below saturation, where any bit of its upper part
  // taken as 1 by the saturation test would already have given 65535
  localparam int SATURATE_GROUPS = 16383;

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
  // its first fail, and fails in modes 0 and 3 count without setting the flag. Every other local channel is a
  // mode-2 probe whose first fail is lane 1 of the first group, so that each channel's mask flag, sticky flag
  // and first-fail address from lane 1 are read, and cleared, in every partition.
  probe_t probes [$] = '{
    '{6, 2'd2, 4'b0110, 4'b1111, 2, 1, 0, 1},
    '{25, 2'd2, 4'b1000, 4'b1111, 1, 1, 0, 3},
    '{17, 2'd2, 4'b0000, 4'b0101, 2, 1, 1, 0},
    '{12, 2'd3, 4'b0011, 4'b0100, 3, 0, 0, 0},
    '{30, 2'd0, 4'b0001, 4'b0001, 2, 0, 0, 0}
  };

  fmc_group test_groups [2];

  function void add_probes();
    bit probed [CHANNELS];
    foreach (probes[i]) probed[probes[i].channel] = 1;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (!probed[channel]) probes.push_back('{channel, 2'd2, 4'b0010, 4'b1111, 1, 1, 0, 1});
  endfunction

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
  // The groups' addresses have bit 18 set, and a carry from lane 0 to lane 3 cannot clear it.
  task automatic run_test();
    next_vaddr = (rng.next() & 24'hFBFFF0) | 24'h040000;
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

  // every channel of every partition fails on all four lanes of each group, in mode 0, until its count stands
  // at 65532; a CLEAR starts the test
  task automatic run_saturation();
    bit [31:0] data;
    for (int part = 0; part < PARTS; part++) begin
      bus_write(part_address(part, 2 * SATURATE_LABEL), same_modes(0));
      bus_write(part_address(part, 2 * SATURATE_LABEL + 1), same_modes(0));
    end
    write_policy(SATURATE_LABEL, 65535, 0, 0, 0, 0);
    set_run(1, 1);
    for (int index = 0; index < SATURATE_GROUPS; index++) begin
      fmc_group group;
      group = new_group(SATURATE_LABEL, index == 0);
      for (int channel = 0; channel < ALL_CHANNELS; channel++) group.fail_channel(channel, 4'b1111);
      while (offers.size() > 32) @(negedge vec_clk);
      offer(group);
    end
    wait_pipeline_empty();
    set_run(0);
    wait_drained();
    for (int channel = 0; channel < ALL_CHANNELS; channel++) begin
      bus_read(history_address(channel, 0), data);
      check(bus_status == OKAY && data === {14'd0, 1'b0, 1'b1, 16'd65532},
            $sformatf("saturation: channel %0d count word %s 0x%08h, expected 0x%08h", channel, status_name(bus_status),
                      data, {14'd0, 1'b0, 1'b1, 16'd65532}));
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", vec_period)) vec_period = 6.25;
    fab_period = 10.0;
    rng = new(seed);
    model = new;
    watchdog_ns = 6.0e5;
    choose_clocks(rng.between(3, 29));

    bench_idle();
    reset_both(20);
    add_probes();
    run_flags();
    run_saturation();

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
