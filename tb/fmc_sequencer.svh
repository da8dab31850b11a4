  // sequencer, compare buses and decision checker

  fmc_group offers [$];
  fmc_group in_flight [$];
  fmc_group cmp_due [16];
  int transfers = 0;
  int decisions = 0;
  int dropped = 0;
  bit checking = 0;

  // offer untracked groups while seq_ready is low, none of which may be taken
  bit junk_offers = 0;
  bit [23:0] next_vaddr;

  // vector resets: the edge at which the top's registers take the reset, and where seq_ready must be low. A
  // group's decision is dropped only when the reset takes effect at or after its transfer edge.
  longint reset_edges [$];
  longint ready_low_from = -1;
  longint ready_high_at = -1;

  // throughput window
  bit measuring = 0;
  longint measured_clocks = 0;
  longint measured_decisions = 0;

  function fmc_group new_group(bit [7:0] label, bit start = 0);
    fmc_group group;
    group = new;
    group.label = label;
    group.start = start;
    group.vaddr = next_vaddr;
    next_vaddr = next_vaddr + 24'd4;
    return group;
  endfunction

  function void offer(fmc_group group);
    offers.push_back(group);
  endfunction

  task automatic wait_offers_taken();
    while (offers.size() != 0) @(negedge vec_clk);
  endtask

  task automatic wait_pipeline_empty();
    wait_offers_taken();
    while (in_flight.size() != 0) @(negedge vec_clk);
    @(negedge vec_clk);
  endtask

  task automatic vec_cycles(int count);
    repeat (count) @(negedge vec_clk);
  endtask

  function bit is_dropped(fmc_group group);
    foreach (reset_edges[i])
      if (reset_edges[i] >= group.transfer_edge && reset_edges[i] <= group.transfer_edge + 11)
        return 1;
    return 0;
  endfunction

  // RUN as the bench knew it over time, looked up for each group at its transfer edge
  realtime run_change_time [$];
  int run_change_value [$];
  int run_change_window [$];
  realtime edge_times [64];

  function void set_run_flag(int value);
    run_flag = value;
    run_change_time.push_back($realtime);
    run_change_value.push_back(value);
    run_change_window.push_back(run_window);
  endfunction

  // a change at the very time of the edge leaves it open
  function void run_at_edge(fmc_group group);
    realtime edge_time;
    edge_time = edge_times[group.transfer_edge % 64];
    for (int i = run_change_time.size() - 1; i >= 0; i--) begin
      if (run_change_time[i] > edge_time) continue;
      group.run = run_change_value[i];
      if (run_change_time[i] == edge_time && i > 0 && run_change_value[i - 1] != run_change_value[i])
        group.run = RUN_UNKNOWN;
      group.window = run_change_window[i];
      return;
    end
    group.run = 0;
  endfunction

  always @(negedge vec_clk) begin
    if (clocks_ready) begin
      check_ready(vec_edges);
      check_decision(vec_edges);
      drive_compare(vec_edges);
      drive_offer(vec_edges);
    end
  end

  function void check_ready(longint slot);
    bit expected;
    if (!checking) return;
    expected = 1;
    if (ready_low_from >= 0 && slot >= ready_low_from && (ready_high_at < 0 || slot < ready_high_at)) expected = 0;

    // in function, seq_ready may change at the edge before the top's registers take or leave the reset, so
    // that no offer meets an input register in reset; in scan mode it changes at the same edge as they do
    if (!scan_mode && (slot == ready_low_from - 1 || slot == ready_high_at - 1) && seq_ready !== 1'bx) return;
    if (verbose && ready_low_from >= 0 && slot >= ready_low_from - 1 && slot <= ready_high_at + 1)
      trace($sformatf("seq_ready %b after edge %0d", seq_ready, slot));
    if (seq_ready !== expected) fail($sformatf("seq_ready %b after edge %0d, expected %b", seq_ready, slot, expected));
  endfunction

  // STOPPED and BRANCHED take their new values at edge 7 of the group, the edge before its decision leaves. A
  // group whose decision a reset dropped may or may not have set them.
  function void flags_after(fmc_group group, bit certain);
    int value [2];
    value = '{model.stopped, model.branched};
    for (int flag = 0; flag < 2; flag++) begin
      if (!certain && value[flag] != flag_last[flag]) value[flag] = RUN_UNKNOWN;
      set_flag(flag, edge_times[(group.transfer_edge + 10) % 64], value[flag]);
    end
  endfunction

  // RUN of a group taken while a write of CTRL crossed, told by its decision
  function bit resolve_run(fmc_group group);
    bit run;
    if (dec_action != PASS) begin
      run = 1;
    end else if (model.eligible_fails(group) > 0) begin
      run = 0;
    end else begin
      fail({"bench offered a group with no eligible fail during a RUN change: ", group.text()});
      run = 0;
    end
    if (group.window != run_window) return run;
    if (window_switched && run != window_target)
      fail($sformatf("%s went back to RUN %0d within one write of CTRL", group.text(), run));
    if (run == window_target) window_switched = 1;
    return run;
  endfunction

  function void check_decision(longint slot);
    fmc_group group;
    decision_t expected;
    decision_t seen;
    bit run;
    int eligible;
    if (!checking) return;
    while (in_flight.size() != 0 && in_flight[0].transfer_edge + 11 < slot) begin
      group = in_flight.pop_front();
      fail({"bench lost track of ", group.text()});
    end
    if (in_flight.size() == 0 || in_flight[0].transfer_edge + 11 != slot) begin
      if (dec_valid !== 1'b0) fail($sformatf("dec_valid %b after edge %0d with no group due", dec_valid, slot));
      if (measuring) measured_clocks++;
      return;
    end

    group = in_flight.pop_front();
    run_at_edge(group);
    if (is_dropped(group)) begin
      dropped++;
      if (dec_valid !== 1'b0) fail({"decision left for a group in flight at a vector reset: ", group.text()});
      void'(model.apply_group(group, group.run != 0, 1));
      flags_after(group, 0);
      return;
    end
    if (dec_valid !== 1'b1) begin
      fail($sformatf("no decision after edge %0d for %s", slot, group.text()));
      void'(model.apply_group(group, group.run == 1));
      flags_after(group, 0);
      return;
    end

    decisions++;
    trace($sformatf("%s decided %s after edge %0d", group.text(), action_name(dec_action), slot));
    if (measuring) begin
      measured_clocks++;
      measured_decisions++;
    end
    if (group.run == RUN_UNKNOWN) begin
      run = resolve_run(group);
      group.run = run;
    end else begin
      run = group.run == 1;
    end
    eligible = run ? model.eligible_fails(group) : 0;
    expected = model.apply_group(group, run);
    flags_after(group, 1);
    seen.action = dec_action;
    seen.label = dec_label;
    seen.vaddr = dec_vaddr;
    group.decided = 1;
    group.seen_action = dec_action;
    group.seen_label = dec_label;
    if (seen !== expected)
      fail($sformatf("%s after edge %0d: decision %s, expected %s (RUN %0d/%0d, F %0d, C %0d, K %0d after it)",
                     group.text(), slot, decision_text(seen), decision_text(expected), run, group.run, eligible,
                     model.test_fails, model.continues));
    if (group.expect_action >= 0 && expected.action != group.expect_action)
      fail($sformatf("bench scenario for %s meant %s but the model gives %s", group.text(),
                     action_name(group.expect_action), action_name(expected.action)));
  endfunction

  // compare data of the group taken three edges ago, else data that must be ignored
  function void drive_compare(longint slot);
    fmc_group group;
    group = cmp_due[(slot - 3) & 15];
    if (group != null && group.transfer_edge == slot - 3) begin
      foreach (cmp_data[part]) cmp_data[part] = group.cmp[part];
      cmp_valid = group.cmp_valid;
    end else begin
      foreach (cmp_data[part]) cmp_data[part] = {8{rng.next()}};
      cmp_valid = rng.next();
    end
  endfunction

  function void drive_offer(longint slot);
    fmc_group group;
    if (offers.size() == 0 && junk_offers && seq_ready === 1'b0) begin
      seq_valid = 1;
      seq_start = rng.next();
      seq_label = rng.next();
      seq_vaddr = rng.next();
      return;
    end
    if (offers.size() == 0 || offers[0] == null) begin
      if (offers.size() != 0) void'(offers.pop_front());
      seq_valid = 0;
      seq_start = rng.next();
      seq_label = rng.next();
      seq_vaddr = rng.next();
      return;
    end
    group = offers[0];
    seq_valid = 1;
    seq_start = group.start;
    seq_vaddr = group.vaddr;
    seq_label = group.label;
    if (seq_ready !== 1'b1) return;

    void'(offers.pop_front());
    group.transfer_edge = slot + 1;
    group.number = next_number;
    next_number++;
    in_flight.push_back(group);
    cmp_due[(slot + 1) & 15] = group;
    transfers++;
  endfunction

  // stimulus tasks

  // fails of a partition with each compare bit set at a probability of 2^-density
  function void random_fails(fmc_group group, int part, int density);
    for (int word = 0; word < BUS_BITS / 32; word++) group.cmp[part][32 * word +: 32] = rng.sparse(density);
  endfunction


  // a group with the given number of fails, spread over the partitions in turn, then channels, then lanes
  function fmc_group fail_group(bit [7:0] label, bit start, int fails, bit [PARTS-1:0] parts = '1);
    fmc_group group;
    int placed;
    int slot;
    group = new_group(label, start);
    placed = 0;
    slot = 0;
    while (placed < fails) begin
      for (int part = 0; part < PARTS && placed < fails; part++) begin
        if (!parts[part]) continue;
        group.set_fail(part, slot % CHANNELS, slot / CHANNELS, 2'(1 + rng.below(3)));
        placed++;
      end
      slot++;
    end
    return group;
  endfunction

  function void offer_expect(bit [7:0] label, bit start, int fails, int action);
    fmc_group group;
    group = fail_group(label, start, fails);
    group.expect_action = action;
    offer(group);
  endfunction

  // keep the queue short in long streams
  task automatic offer_paced(fmc_group group);
    while (offers.size() > 32) @(negedge vec_clk);
    offer(group);
  endtask
