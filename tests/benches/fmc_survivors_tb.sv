`timescale 1ns/1ps

module fmc_survivors_tb;

  // test mode from time 0, with the scan enable low: the reset pins reach the registers' resets directly
  localparam bit TEST_MODE = 1;

  `include "fmc_added_harness.svh"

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
