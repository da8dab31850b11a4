  // STOPPED and BRANCHED

  // labels that compare every channel, one stopping and one branching on the first failing group
  localparam int STOP_LABEL = 200;
  localparam int BRANCH_LABEL = 201;

  function int flag_label(int flag);
    return flag == STOPPED_FLAG ? STOP_LABEL : BRANCH_LABEL;
  endfunction

  function int flag_action(int flag);
    return flag == STOPPED_FLAG ? STOP : BRANCH;
  endfunction

  task automatic load_flag_labels();
    write_label_modes(STOP_LABEL, 0);
    write_policy(STOP_LABEL, 0, 0, 1, 0, 0);
    write_label_modes(BRANCH_LABEL, 0);
    write_policy(BRANCH_LABEL, 0, 'hb1, 0, 1, 0);
  endtask

  // a test of three groups, the second stopping and the third branching if asked
  task automatic offer_flags_test(bit [1:0] sets, bit start = 1);
    offer_expect(STOP_LABEL, start, 0, PASS);
    for (int flag = 0; flag < 2; flag++)
      offer_expect(flag_label(flag), 0, sets[flag] ? 1 + rng.below(8) : 0, sets[flag] ? flag_action(flag) : PASS);
  endtask

  // STATUS once the pipeline is empty, against the flags that the scenario means (bit 0 STOPPED, bit 1
  // BRANCHED). The model is settled first, because a CLEAR has acted by the time its write ended.
  task automatic check_flags(bit [1:0] expected, string scenario);
    bit [31:0] status;
    wait_pipeline_empty();
    model.settle_control(next_number);
    if (model.stopped != expected[0] || model.branched != expected[1])
      fail($sformatf("bench scenario %s meant STOPPED %0d and BRANCHED %0d, the model has %0d and %0d", scenario,
                     expected[0], expected[1], model.stopped, model.branched));
    bus_read(STATUS, status);
    if (bus_status != OKAY || status[3:2] !== expected)
      fail($sformatf("%s: STATUS %s 0x%08h, STOPPED expected %0d and BRANCHED %0d", scenario,
                     status_name(bus_status), status, expected[0], expected[1]));
  endtask

  task automatic check_flags_drained(bit [1:0] expected, string scenario);
    wait_pipeline_empty();
    set_run(0);
    wait_drained();
    check_flags(expected, scenario);
  endtask

  // tests in one RUN, a test started by the rise of RUN, the start group setting the flag, CLEAR
  task automatic flag_tests(int flag);
    bit [1:0] set;
    string sets;
    set = 2'b01 << flag;
    sets = flag == STOPPED_FLAG ? "stops" : "branches";
    load_flag_labels();

    set_run(1);
    offer_flags_test(set);
    check_flags(set, {"test A ", sets});
    offer_flags_test(0);
    check_flags_drained(0, {"test A ", sets, ", test B passes"});

    set_run(1);
    offer_flags_test(0);
    check_flags(0, "test A passes");
    offer_flags_test(set);
    check_flags_drained(set, {"test A passes, test B ", sets});

    // the flag is kept from the rise of RUN until the first group with RUN set
    set_run(1);
    check_flags(set, "RUN set again before any group");
    offer_flags_test(0, 0);
    check_flags_drained(0, "test started by the rise of RUN passes");

    set_run(1);
    offer_flags_test(set, 0);
    check_flags_drained(set, {"test started by the rise of RUN ", sets});

    set_run(1);
    offer_flags_test(0);
    offer_expect(flag_label(flag), 1, 3, flag_action(flag));
    check_flags_drained(set, {"start group ", sets});

    bus_write(CTRL, 2);
    check_flags(0, "CLEAR");

    set_run(1);
    offer_flags_test(set);
    check_flags_drained(set, {"test ", sets, " before CLEAR with RUN"});
    set_run(1, 1);
    check_flags(0, "CLEAR with RUN");
    set_run(0);
  endtask

  task automatic status_flag_tests();
    flag_tests(STOPPED_FLAG);
    flag_tests(BRANCHED_FLAG);

    // both flags in one test, then a test that sets neither
    set_run(1);
    offer_flags_test(2'b11);
    check_flags(2'b11, "test A stops and branches");
    offer_flags_test(0);
    check_flags_drained(0, "test A stops and branches, test B passes");
  endtask

  // only the vector reset clears the flags
  task automatic flag_resets(bit vector);
    load_flag_labels();
    set_run(1);
    offer_flags_test(2'b11);
    check_flags_drained(2'b11, "test stops and branches before the reset");
    if (vector) begin
      vector_reset_pulse();
      probe_bus(CTRL);
      wait_drained();
      check_flags(0, "vector reset alone");
    end else begin
      reset_both_at(rng.between(0, 3), 1, 0);
      release_resets(1, 0);
      check_flags(2'b11, "bus reset alone");
      set_run(1);
      offer_flags_test(2'b11);
      wait_pipeline_empty();
      reset_both_at(rng.between(0, 3), 1, 0);
      release_resets(1, 0);
      check_flags(2'b11, "bus reset alone with RUN set");
      set_run(0);
    end
  endtask

  // STATUS read from before to after the edge at which a STOP or BRANCH sets its flag, each read checked here
  // against its own sampling edge: the third vec_clk edge after the request rises, two fab_clk edges after the
  // address phase
  task automatic flag_race(int flag);
    fmc_group group;
    realtime request_time;
    realtime phase;
    realtime sample_time;
    realtime set_time;
    bit expected;
    int outcomes [2] = '{0, 0};
    int at_edge = 0;
    int open = 0;
    load_flag_labels();
    set_run(1);
    for (int trial = 0; trial < 36; trial++) begin
      offer_expect(STOP_LABEL, 1, 0, PASS);
      wait_pipeline_empty();
      group = fail_group(flag_label(flag), 0, 1);
      group.expect_action = flag_action(flag);
      fork
        begin
          vec_cycles(trial % 3);
          offer(group);
        end
        begin
          vec_cycles(3 + trial % 2);
          #(rng.below(int'(fab_period * 1000.0)) * 1ps);
          bus_check(0, STATUS, 3'd2, 0);
        end
      join
      wait_pipeline_empty();
      if (bus_status != OKAY) continue;
      if ((flag == STOPPED_FLAG ? model.stopped_seen : model.branched_seen) == RUN_UNKNOWN) open++;

      // a request that rises within 0.1 ns of a vec_clk edge is left to the judge
      request_time = bus_start + 2 * fab_period;
      phase = request_time - vec_start - vec_period * $floor((request_time - vec_start) / vec_period);
      if (phase < 0.1 || phase > vec_period - 0.1) continue;
      sample_time = request_time - phase + 3 * vec_period;
      set_time = edge_times[(group.transfer_edge + 10) % 64];
      expected = sample_time > set_time - 0.1;
      outcomes[expected]++;
      if (expected && sample_time < set_time + 0.1) at_edge++;
      if (bus_rdata[2 + flag] !== expected)
        fail($sformatf("STATUS sampled %0d edges from the edge that sets %s read 0x%08h, %s expected %0d",
                       int'((sample_time - set_time) / vec_period), flag_name(flag), bus_rdata, flag_name(flag),
                       expected));
    end
    set_run(0);
    note($sformatf("STATUS racing a %s: %0d reads sampled before the edge, %0d at it, %0d after it, %0d that the judge left open",
                   action_name(flag_action(flag)), outcomes[0], at_edge, outcomes[1] - at_edge, open));
    if (outcomes[0] == 0 || at_edge == 0 || outcomes[1] == at_edge)
      fail($sformatf("STATUS reads did not sample before, at and after the edge at which a %s sets %s",
                     action_name(flag_action(flag)), flag_name(flag)));
  endtask
