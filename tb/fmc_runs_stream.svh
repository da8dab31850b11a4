  // sustained workload

  function fmc_group workload_group(int labels, bit start);
    fmc_group group;
    group = new_group(rng.below(labels), start);
    for (int part = 0; part < PARTS; part++) begin
      if (rng.chance(35)) random_fails(group, part, 7);
      group.cmp_valid[part] = !rng.chance(1);
    end
    return group;
  endfunction

  // control traffic beside the stream: with RUN set only the control registers are served
  task automatic bus_traffic_while_running();
    while (offers.size() != 0) begin
      case (rng.below(6))
        0: bus_verify(STATUS);
        1: bus_verify(CTRL);
        2: bus_verify(part_address(rng.below(PARTS), rng.below('h1000)));
        3: bus_write(POLICY + 17'(4 * rng.below(512)), rng.next());
        4: set_run(1);
        5: set_run(1, 1);
      endcase
      bus_idle(rng.between(4, 40));
    end
  endtask

  task automatic read_histories();
    for (int channel = 0; channel < ALL_CHANNELS; channel++)
      for (int field = 0; field < 3; field++) bus_verify(history_address(channel, field));
    for (int part = 0; part < PARTS; part++)
      for (int bank = 0; bank < LANES; bank++) bus_verify(status_address(part, bank));
  endtask

  // the first records of every bank, both halves
  task automatic read_records(int records);
    for (int part = 0; part < PARTS; part++)
      for (int bank = 0; bank < LANES; bank++)
        for (int record = 0; record < records && record < model.pointer[part][bank]; record++) begin
          bus_verify(part_address(part, 'h200 * (bank + 1) + 2 * record));
          bus_verify(part_address(part, 'h200 * (bank + 1) + 2 * record + 1));
        end
  endtask

  task automatic run_workload();
    int groups;
    int labels;
    int first;
    realtime stream_start;
    realtime stream_end;
    groups = 4000;
    labels = 32;

    load_random_tables(0, labels);
    set_run(1, 1);

    for (int i = 0; i < groups; i++) offer(workload_group(labels, i == 0 || rng.below(700) == 0));
    first = decisions;
    fork
      begin
        while (decisions < first + 100) @(negedge vec_clk);
        measuring = 1;
        stream_start = $realtime;
        while (decisions < first + groups - 100) @(negedge vec_clk);
        measuring = 0;
        stream_end = $realtime;
      end
      bus_traffic_while_running();
    join
    wait_pipeline_empty();

    set_run(0);
    bus_verify(COUNTERS);
    wait_drained();
    bus_verify(STATUS);
    read_histories();
    read_records(4);

    for (int action = 0; action < 4; action++)
      if (model.action_count[action] == 0) fail({"workload never reached ", action_name(action)});
    if (measured_decisions * 4 * ALL_CHANNELS % measured_clocks == 0)
      $display("FIGURE channel_vectors_per_clock %0d", measured_decisions * 4 * ALL_CHANNELS / measured_clocks);
    else
      $display("FIGURE channel_vectors_per_clock %0.2f", real'(measured_decisions * 4 * ALL_CHANNELS) / measured_clocks);
    $display("FIGURE channels %0d", ALL_CHANNELS);
    $display("FIGURE stream_start_ns %0.0f", stream_start);
    $display("FIGURE stream_end_ns %0.0f", stream_end);
    note($sformatf("workload actions: %0d PASS, %0d MASK, %0d BRANCH, %0d STOP", model.action_count[PASS],
                   model.action_count[MASK], model.action_count[BRANCH], model.action_count[STOP]));
  endtask

  // C, K and STATUS once the pipeline is empty, with the scenario's own figures for C and K
  task automatic check_counters(int test_fails, int continues);
    wait_pipeline_empty();
    if (model.test_fails != test_fails || model.continues != continues)
      fail($sformatf("bench scenario meant C %0d and K %0d, the model has %0d and %0d", test_fails, continues,
                     model.test_fails, model.continues));
    bus_verify(COUNTERS);
    bus_verify(STATUS);
  endtask

  // decision rules

  task automatic run_decision_rules();
    for (int label = 0; label < 10; label++) write_label_modes(label, 0);
    write_policy(0, 0, 0, 1, 0, 0);
    write_policy(1, 100, 0, 1, 0, 3);
    write_policy(2, 65535, 0, 1, 0, 0);
    write_policy(3, 10, 'ha5, 0, 1, 0);
    write_policy(4, 5, 0, 0, 0, 0);
    write_policy(5, 0, 'h3c, 1, 1, 2);
    write_policy(6, 0, 'h77, 0, 1, 0);
    write_policy(7, 8, 'h81, 0, 1, 0);
    write_policy(8, 65535, 'h99, 0, 1, 0);
    write_policy(9, 1, 0, 1, 0, 65535);

    // RUN clear: PASS whatever fails
    for (int i = 0; i < 4; i++) offer_expect(0, i == 0, 5 + i, PASS);
    check_counters(0, 0);
    set_run(1, 1);

    // threshold 0, stop with continue count 0
    offer_expect(0, 1, 0, PASS);
    offer_expect(0, 0, 1, STOP);
    offer_expect(0, 0, 0, PASS);
    offer_expect(0, 0, 3, STOP);
    check_counters(4, 0);

    // mid threshold, stop with continue count 3
    offer_expect(1, 1, 40, MASK);
    offer_expect(1, 0, 40, MASK);
    offer_expect(1, 0, 19, MASK);
    for (int i = 0; i < 3; i++) offer_expect(1, 0, 1, MASK);
    offer_expect(1, 0, 1, STOP);
    offer_expect(1, 0, 0, PASS);
    offer_expect(1, 0, 5, STOP);
    check_counters(108, 3);

    // threshold 65535 met exactly at saturation, then held
    offer_expect(2, 1, 512, MASK);
    for (int i = 0; i < 126; i++) offer_expect(2, 0, 512, MASK);
    check_counters(65024, 0);
    offer_expect(2, 0, 511, STOP);
    offer_expect(2, 0, 1, STOP);
    offer_expect(8, 0, 1, BRANCH);
    offer_expect(4, 0, 0, PASS);
    check_counters(65535, 0);

    // saturation by overshoot
    offer_expect(2, 1, 512, MASK);
    for (int i = 0; i < 126; i++) offer_expect(2, 0, 512, MASK);
    offer_expect(2, 0, 512, STOP);
    offer_expect(2, 0, 512, STOP);
    check_counters(65535, 0);

    // branch, neither, both
    offer_expect(3, 1, 9, MASK);
    offer_expect(3, 0, 1, BRANCH);
    offer_expect(3, 0, 0, PASS);
    offer_expect(4, 1, 10, MASK);
    offer_expect(4, 0, 1, MASK);
    offer_expect(5, 1, 1, MASK);
    offer_expect(5, 0, 1, MASK);
    offer_expect(5, 0, 1, STOP);
    offer_expect(5, 0, 1, STOP);
    check_counters(4, 2);
    offer_expect(6, 1, 1, BRANCH);

    // F summed over the partitions
    offer_expect(7, 1, 8, BRANCH);
    offer_expect(7, 1, 7, MASK);
    begin
      fmc_group group;
      group = fail_group(7, 1, 8, 4'b1011);
      group.expect_action = BRANCH;
      offer(group);
      group = fail_group(7, 1, 8, 4'b0110);
      group.expect_action = BRANCH;
      offer(group);
      group = fail_group(7, 1, 7, 4'b0101);
      group.expect_action = MASK;
      offer(group);
    end

    // C runs across labels within a test
    offer_expect(4, 1, 9, MASK);
    offer_expect(3, 0, 1, BRANCH);

    // K counts up while the continue count is not reached
    for (int i = 0; i < 20; i++) offer_expect(9, i == 0, 1, MASK);
    check_counters(20, 20);

    // RUN clear again leaves C and K alone
    set_run(0);
    for (int i = 0; i < 4; i++) offer_expect(1, i == 0, 50, PASS);
    check_counters(20, 20);

    status_flag_tests();
  endtask

  // channel modes

  function fmc_group channel_group(bit [7:0] label, bit start, int channel, bit [3:0] lanes);
    fmc_group group;
    group = new_group(label, start);
    group.fail_channel(channel, lanes);
    return group;
  endfunction

  function void offer_channel(bit [7:0] label, bit start, int channel, bit [3:0] lanes, int action);
    fmc_group group;
    group = channel_group(label, start, channel, lanes);
    group.expect_action = action;
    offer(group);
  endfunction

  // the fail history of a channel as the scenario means it, then as the design reads it
  task automatic check_history(int channel, int count, bit flag, bit [23:0] first_vaddr, bit [7:0] first_label);
    wait_pipeline_empty();
    if (model.fail_count[channel] != count || model.mask_flag[channel] != flag || !model.sticky[channel] ||
        model.first_vaddr[channel] != first_vaddr || model.first_label[channel] != first_label)
      fail($sformatf("bench scenario for channel %0d meant count %0d flag %0d first 0x%06h/0x%02h", channel, count,
                     flag, first_vaddr, first_label));
    for (int field = 0; field < 4; field++) bus_verify(history_address(channel, field));
  endtask

  // one test on a mode-2 channel: its start group and one more
  function automatic void offer_test(ref fmc_group groups [$], input int test);
    fmc_group group;
    group = channel_group(23, 1, 100, 4'b0011);
    groups.push_back(group);
    offer(group);
    group = channel_group(23, 0, 100, 4'(4 << test));
    groups.push_back(group);
    offer(group);
  endfunction

  task automatic run_channel_modes();
    fmc_group first [$];
    fmc_group second [$];
    fmc_group group;
    bit [23:0] start_vaddr;

    // every mode on every partition
    for (int label = 16; label < 20; label++) begin
      for (int part = 0; part < PARTS; part++)
        for (int word = 0; word < 2; word++) begin
          bit [31:0] modes;
          for (int channel = 0; channel < 16; channel++) modes[2 * channel +: 2] = 2'(channel + label + part);
          bus_write(part_address(part, 2 * label + word), modes);
        end
      write_policy(label, rng.between(0, 300), rng.below(256), rng.chance(50), rng.chance(50), rng.between(0, 20));
    end
    set_run(1, 1);
    for (int i = 0; i < 240; i++) begin
      group = new_group(16 + rng.below(4), i == 0 || rng.below(60) == 0);
      for (int part = 0; part < PARTS; part++) if (rng.chance(50)) random_fails(group, part, 4);
      offer(group);
    end
    wait_pipeline_empty();
    set_run(0);
    wait_drained();
    bus_verify(STATUS);
    read_histories();
    read_records(6);
    for (int mode = 0; mode < 4; mode++)
      if (model.mode_count[mode] == 0) fail($sformatf("no group met mode %0d", mode));

    // mask after the first fail, from the next group on
    for (int label = 20; label < 24; label++) write_label_modes(label, label == 20 ? 0 : 1);
    write_mode(5, 20, 2);
    write_mode(40, 20, 2);
    write_mode(70, 21, 3);
    write_mode(70, 22, 2);
    write_mode(100, 23, 2);
    for (int label = 20; label < 23; label++) write_policy(label, 1, 'h20 + label, 0, 1, 0);
    write_policy(23, 2, 0, 1, 0, 1);
    set_run(1, 1);
    start_vaddr = next_vaddr;
    offer_channel(20, 1, 5, 4'b1111, BRANCH);
    offer_channel(20, 0, 5, 4'b0101, PASS);
    group = channel_group(20, 0, 5, 4'b0010);
    group.fail_channel(6, 4'b1000);
    group.expect_action = BRANCH;
    offer(group);
    check_history(5, 4, 1, start_vaddr, 20);
    check_history(6, 1, 0, start_vaddr + 8 + 3, 20);

    // a count-only fail leaves the flag alone, so a later mode-2 fail is reported
    start_vaddr = next_vaddr;
    offer_channel(21, 0, 70, 4'b0110, PASS);
    offer_channel(22, 0, 70, 4'b1000, BRANCH);
    offer_channel(22, 0, 70, 4'b0001, PASS);
    offer_channel(21, 0, 70, 4'b0001, PASS);
    check_history(70, 4, 1, start_vaddr + 1, 21);

    // the first fail of a group that straddles the top of the address space
    next_vaddr = 24'hfffffe;
    offer_channel(20, 0, 7, 4'b1000, BRANCH);
    check_history(7, 1, 0, 24'h000001, 20);

    // back-to-back tests against the same tests with a CLEAR between
    offer_test(first, 0);
    offer_test(first, 1);
    wait_pipeline_empty();
    for (int test = 0; test < 2; test++) begin
      set_run(0);
      set_run(1, 1);
      offer_test(second, test);
      wait_pipeline_empty();
    end
    for (int i = 0; i < 4; i++)
      if (!first[i].decided || !second[i].decided || first[i].seen_action != second[i].seen_action ||
          first[i].seen_label != second[i].seen_label)
        fail($sformatf("test %0d group %0d: %s in one run, %s with a CLEAR between", i / 2, i % 2,
                       action_name(first[i].seen_action), action_name(second[i].seen_action)));
    if (first[0].seen_action != MASK || first[1].seen_action != PASS)
      fail("two-test scenario did not reach MASK then PASS");

    set_run(0);
    wait_drained();
    bus_verify(STATUS);
    for (int part = 0; part < PARTS; part++)
      for (int bank = 0; bank < LANES; bank++) bus_verify(status_address(part, bank));
    read_records(8);
  endtask

  // RUN changes

  // a group that fails on a mode-0 channel in every partition, so that its decision tells its RUN
  function fmc_group run_group(bit [7:0] label, bit start, int density = 0);
    fmc_group group;
    group = new_group(label, start);
    for (int part = 0; part < PARTS; part++) begin
      if (density > 0) random_fails(group, part, density);
      group.set_fail(part, rng.below(16), rng.below(LANES), 2'b11);
    end
    return group;
  endfunction

  task automatic run_run_changes();
    bit run;
    int hits;
    fmc_group group;
    fmc_group window [$];

    // channels 0 to 15 of every partition compare, the others anything but in labels 31 and 32
    for (int label = 30; label < 34; label++)
      for (int part = 0; part < PARTS; part++) begin
        bus_write(part_address(part, 2 * label), same_modes(0));
        if (label == 31 || label == 32) bus_write(part_address(part, 2 * label + 1), same_modes(0));
        else bus_write(part_address(part, 2 * label + 1), random_modes(40, 20, 20));
      end
    write_policy(30, 40, 'h5a, 0, 1, 0);
    write_policy(31, 100, 0, 1, 0, 2);
    write_policy(32, 65535, 0, 1, 0, 0);
    write_policy(33, 300, 'h33, 1, 1, 3);

    // RUN toggled under a group in every clock
    set_run(1, 1);
    run = 1;
    fork
      for (int i = 0; i < 1500; i++) offer_paced(run_group(30 + rng.below(4), i == 0 || rng.below(80) == 0, 6));
      repeat (10) begin
        vec_cycles(rng.between(20, 90));
        run = !run;
        set_run(run);
      end
    join
    wait_pipeline_empty();
    check_counters(model.test_fails, model.continues);

    // seq_start in the clock before RUN rises, after a test that left C high
    hits = 0;
    for (int trial = 0; trial < 12; trial++) begin
      set_run(1);
      for (int i = 0; i < 3; i++) offer(fail_group(31, i == 0, 512));
      wait_pipeline_empty();
      set_run(0);
      window.delete();
      fork
        for (int i = 0; i < 48; i++) begin
          group = run_group(31, i % 2);
          window.push_back(group);
          offer(group);
        end
        begin
          vec_cycles(rng.between(0, 6));
          set_run(1);
        end
      join
      wait_pipeline_empty();
      for (int i = 1; i < window.size(); i++)
        if (window[i].run == 1 && window[i - 1].run == 0) begin
          if (window[i - 1].start && !window[i].start) hits++;
          break;
        end
    end
    if (hits == 0) fail("no trial put a start group in the clock before RUN rose");
    note($sformatf("%0d of 12 trials had a start group in the clock before RUN rose", hits));

    // back-to-back runs, the first with C saturated
    set_run(0);
    set_run(1, 1);
    offer(fail_group(32, 1, 512));
    for (int i = 0; i < 129; i++) offer(fail_group(32, 0, 512));
    check_counters(65535, 0);
    set_run(0);
    set_run(1);
    bus_verify(COUNTERS);
    group = fail_group(32, 0, 1);
    group.expect_action = MASK;
    offer(group);
    check_counters(1, 0);
    set_run(0);

    // a vector reset in mid-stream, which in scan mode reaches the registers at the first edge. The groups not
    // yet taken are withdrawn once seq_ready falls, because in scan mode the input registers leave reset before
    // seq_ready rises and would take an offer held over the release.
    set_run(1);
    for (int i = 0; i < 120; i++) offer(run_group(30 + rng.below(4), i == 0, 6));
    vec_cycles(rng.between(30, 60));
    vector_reset_fall();
    while (seq_ready !== 1'b0) @(negedge vec_clk);
    offers.delete();
    repeat (16) fab_slot();
    vector_reset_rise();
    probe_bus(CTRL);
    wait_pipeline_empty();
    if (dropped < 8) fail($sformatf("the vector reset dropped only %0d groups", dropped));
  endtask

  // compare valid

  task automatic run_compare_valid();
    fmc_group group;
    load_random_tables(40, 4);
    set_run(1, 1);
    for (int i = 0; i < 300; i++) begin
      group = new_group(40 + rng.below(4), i == 0 || rng.below(100) == 0);
      for (int part = 0; part < PARTS; part++) begin
        random_fails(group, part, 3);
        group.cmp_valid[part] = rng.chance(65);
      end
      if (i % 37 == 5) group.cmp_valid = 0;
      offer(group);
    end
    wait_pipeline_empty();
    set_run(0);
    wait_drained();
    bus_verify(STATUS);
    read_histories();
    read_records(6);

    // offers while seq_ready is low are not transfers
    set_run(1);
    junk_offers = 1;
    fork
      for (int i = 0; i < 60; i++) offer_paced(run_group(40 + rng.below(4), 0, 5));
      begin
        vec_cycles(30);
        vector_reset_fall();
        repeat (16) fab_slot();
        vector_reset_rise();
        probe_bus(CTRL);
      end
    join
    wait_pipeline_empty();
    junk_offers = 0;
    if (dropped == 0) fail("the vector reset dropped no group in flight");
  endtask
