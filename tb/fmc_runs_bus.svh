  // bus rules

  // a transfer with no effect on the slave: IDLE or BUSY while selected, or NONSEQ while not selected
  task automatic bus_no_transfer(bit [1:0] trans, bit select, bit [16:0] address);
    bus_raw(1, address, 3'd2, rng.next(), trans, select);
    if (bus_status != OKAY || bus_waits != 0)
      fail($sformatf("htrans %0d hsel %0d to 0x%05h answered %s after %0d waits", trans, select, address,
                     status_name(bus_status), bus_waits));
    bus_idle(1);
  endtask

  function bit [16:0] random_table_address(int labels);
    if (rng.chance(30)) return POLICY + 17'(4 * rng.below(2 * labels));
    return part_address(rng.below(PARTS), rng.below(2 * labels));
  endfunction

  task automatic run_bus_rules();
    bit [16:0] address;
    bit [31:0] data;
    fmc_group group;
    int drained_early [2] = '{0, 0};

    // tables written and read back
    load_random_tables(0, 16);
    write_label_modes(16, 0);
    write_policy(16, 20, 'h16, 1, 0, 4);
    for (int label = 0; label < 16; label++) begin
      for (int part = 0; part < PARTS; part++) begin
        bus_verify(part_address(part, 2 * label));
        bus_verify(part_address(part, 2 * label + 1));
      end
      bus_verify(POLICY + 17'(8 * label));
      bus_verify(POLICY + 17'(8 * label + 4) + 17'(rng.below(8) << 11));
    end

    // sizes other than 32 bits, unaligned addresses and the unmapped region end with ERROR and change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      address = random_table_address(16);
      bus_check(1, address, 3'(size), rng.next());
      bus_check(0, address, 3'(size), 0);
      bus_check(0, CTRL, 3'(size), 0);
      bus_verify(address);
    end
    for (int offset = 1; offset < 4; offset++) begin
      address = random_table_address(16);
      bus_check(1, address + 17'(offset), 3'd2, rng.next());
      bus_check(0, address + 17'(offset), 3'd2, 0);
      bus_check(1, CTRL + 17'(offset), 3'd2, 3);
      bus_verify(address);
    end
    bus_verify(CTRL);
    for (int i = 0; i < 12; i++) begin
      address = i == 0 ? 17'h18000 : i == 1 ? 17'h1fffc : 17'h18000 + 17'(4 * rng.below('h2000));
      bus_check(1, address, 3'd2, rng.next());
      bus_check(0, address, 3'd2, 0);
    end

    // reserved and read-only words answer OKAY, read 0 where reserved, and ignore writes
    for (int i = 0; i < 8; i++) begin
      address = CTRL + 17'('hc + 4 * rng.below('hffd));
      bus_check(1, address, 3'd2, rng.next());
      bus_verify(address);
      address = part_address(rng.below(PARTS), 'he00 + rng.below('h200));
      bus_check(1, address, 3'd2, rng.next());
      bus_verify(address);
      address = part_address(rng.below(PARTS), 'ha00 + rng.below('h200));
      bus_check(1, address, 3'd2, rng.next());
      bus_verify(address);
      address = part_address(rng.below(PARTS), 'hc00 + rng.below('h200));
      bus_check(1, address, 3'd2, rng.next());
      bus_verify(address);
    end
    bus_check(1, STATUS, 3'd2, '1);
    bus_check(1, COUNTERS, 3'd2, '1);
    bus_verify(STATUS);
    bus_verify(COUNTERS);

    // IDLE, BUSY and an unselected NONSEQ have no effect, and a SEQ beat is served like NONSEQ
    for (int i = 0; i < 6; i++) begin
      address = random_table_address(16);
      bus_no_transfer(IDLE, 1, address);
      bus_no_transfer(BUSY, 1, address);
      bus_no_transfer(NONSEQ, 0, address);
      bus_verify(address);
    end
    address = part_address(rng.below(PARTS), 2 * rng.below(16));
    bus_check(1, address, 3'd2, rng.next(), 1);
    bus_check(1, address + 4, 3'd2, rng.next(), 0, SEQ);
    bus_verify(address);
    bus_verify(address + 4);

    // with RUN set, partition and policy accesses end with ERROR, and so does CLEAR
    set_run(1, 1);
    for (int i = 0; i < 80; i++) offer(workload_group(16, i == 0));
    wait_pipeline_empty();
    for (int i = 0; i < 12; i++) begin
      address = rng.chance(50) ? random_table_address(16) : part_address(rng.below(PARTS), rng.below('h1000));
      bus_check(1, address, 3'd2, rng.next());
      bus_check(0, address, 3'd2, 0);
    end
    bus_write(CTRL, 3);
    bus_write(CTRL, 2);
    bus_verify(CTRL);
    bus_verify(STATUS);
    check_counters(model.test_fails, model.continues);
    set_run(0);
    wait_drained();
    bus_verify(STATUS);
    read_histories();
    for (int label = 0; label < 16; label++) bus_verify(POLICY + 17'(8 * label));

    // RUN cleared and at once a capture read, which waits for the drain
    for (int trial = 0; trial < 40; trial++) begin
      int part;
      int bank;
      int record;
      set_run(1);
      for (int i = 0; i < 6; i++) offer(run_group(16, 0, 6));
      vec_cycles(rng.between(0, 12));
      do begin
        part = rng.below(PARTS);
        bank = rng.below(LANES);
      end while (model.pointer[part][bank] == 0);
      record = rng.below(model.pointer[part][bank]);
      bus_check(1, CTRL, 3'd2, 0, 1);
      bus_verify(part_address(part, 'h200 * (bank + 1) + 2 * record + rng.below(2)));
      if (bus_end < drain_from_min + 16 * vec_period)
        fail($sformatf("capture read ended %0.1f ns after RUN was cleared, before the drain", bus_end - drain_from_min));
      if (trial % 8 == 0) bus_verify(STATUS);
    end

    // STATUS polled back to back after the write that clears RUN, from 0 to 3 edges after the write ends
    for (int trial = 0; trial < 32; trial++) begin
      int gap;
      int reads;
      gap = trial % 4;
      set_run(1);
      if (rng.chance(50)) for (int i = 0; i < 4; i++) offer(run_group(16, 0, 6));
      vec_cycles(rng.between(0, 12));
      bus_check(1, CTRL, 3'd2, 0, gap == 0);
      if (gap > 1) bus_idle(gap - 1);
      reads = 0;
      do begin
        bus_check(0, STATUS, 3'd2, 0, 1);
        if (reads == 0 && int'((bus_start - drain_write_end) / fab_period) != gap)
          fail($sformatf("STATUS poll began %0.1f ns after the write, not %0d edges", bus_start - drain_write_end, gap));
        if (reads == 0 && gap == 2) drained_early[bus_rdata[1]]++;
        reads++;
      end while (!bus_rdata[1] && reads < 4);
      if (!bus_rdata[1]) fail($sformatf("DRAINED still 0 on read %0d after RUN was cleared", reads));
      bus_idle(1);
    end
    note($sformatf("DRAINED at 2 edges after the write: %0d reads of 0, %0d of 1", drained_early[0],
                   drained_early[1]));

    flag_race(STOPPED_FLAG);
    flag_race(BRANCHED_FLAG);
  endtask

  // capture, readout and a vector reset in mid-traffic

  function fmc_group fill_group(int index);
    fmc_group group;
    group = new_group(0, index == 0);
    group.fail_channel(5, 4'b1111);
    if (index < 400) begin
      for (int part = 1; part < PARTS; part++)
        for (int lane = 0; lane < LANES; lane++)
          if (rng.chance(80)) group.set_fail(part, rng.below(CHANNELS), lane, 2'(1 + rng.below(3)));
    end else begin
      // then every channel fails on every lane, so that each count passes through every value to saturation
      for (int channel = 0; channel < ALL_CHANNELS; channel++) group.fail_channel(channel, 4'b1111);
    end
    return group;
  endfunction

  task automatic read_everything();
    for (int part = 0; part < PARTS; part++)
      for (int word = 0; word < 'ha00; word++) bus_verify(part_address(part, word));
    for (int word = 0; word < 512; word++) bus_verify(POLICY + 17'(4 * word));
  endtask

  // a vector reset of the minimum length from a random point, with the bus probed from its end
  task automatic vector_reset_pulse(int cycles = 16);
    vector_reset_fall();
    repeat (cycles) fab_slot();
    #(rng.below(int'(fab_period * 1000.0)) * 1ps);
    vector_reset_rise();
  endtask

  task automatic run_capture();
    bit [16:0] address;
    bit finished;

    // every table word known, label 0 compares every channel
    for (int part = 0; part < PARTS; part++)
      for (int word = 0; word < 512; word++)
        bus_write(part_address(part, word), word < 2 ? same_modes(0) : random_modes(40, 20, 20));
    for (int label = 0; label < 256; label++)
      if (label == 0) write_policy(0, 65535, 0, 0, 0, 0);
      else write_policy(label, rng.below(65536), rng.below(256), rng.chance(50), rng.chance(50), rng.below(65536));

    // every bank filled past 256 records, every channel counted to saturation (16,400 groups of four fails)
    set_run(1, 1);
    for (int i = 0; i < 16800; i++) offer_paced(fill_group(i));
    wait_pipeline_empty();
    set_run(0);
    wait_drained();
    for (int part = 0; part < PARTS; part++)
      for (int bank = 0; bank < LANES; bank++) bus_verify(status_address(part, bank));
    read_histories();
    if (model.filled_banks != 16 || model.dropped_records == 0 || model.saturated_counts != ALL_CHANNELS)
      fail($sformatf("fill reached %0d full banks, %0d dropped records, %0d of %0d counts saturated",
                     model.filled_banks, model.dropped_records, model.saturated_counts, ALL_CHANNELS));

    // CLEAR with RUN 0 takes every saturated count, flag and history back to 0, and the bank pointers
    bus_write(CTRL, 2);
    wait_drained();
    read_histories();
    for (int channel = 0; channel < ALL_CHANNELS; channel++)
      if (model.fail_count[channel] != 0)
        fail($sformatf("the model kept count %0d of channel %0d through CLEAR", model.fail_count[channel], channel));

    // bus writes of both halves of bank words
    for (int i = 0; i < 64; i++) bus_write(part_address(rng.below(PARTS), 'h200 + rng.below('h800)), rng.next());

    // a second test that the vector reset cuts during its capture writes
    set_run(1, 1);
    fork
      for (int i = 0; i < 160; i++) begin
        fmc_group group;
        group = new_group(1 + rng.below(8), i == 0);
        for (int part = 0; part < PARTS; part++) random_fails(group, part, 3);
        offer_paced(group);
      end
      begin
        vec_cycles(rng.between(60, 90));
        vector_reset_pulse();
        probe_bus(CTRL);
      end
    join
    wait_pipeline_empty();
    if (dropped < 8) fail($sformatf("the vector reset dropped only %0d groups", dropped));

    // a vector reset during a bus write of a mask word and of a policy word
    for (int i = 0; i < 2; i++) begin
      address = i == 0 ? part_address(rng.below(PARTS), rng.below(512)) : POLICY + 17'(4 * rng.below(512));
      wait_drained();
      finished = 0;
      fork
        begin
          bus_check(1, address, 3'd2, rng.next(), 1);
          finished = 1;
        end
        begin
          repeat (rng.between(1, 10)) fab_slot();
          #(rng.below(int'(fab_period * 1000.0)) * 1ps);
          vector_reset_fall();
          repeat (16) fab_slot();
          wait (finished);
          vector_reset_rise();
        end
      join
      probe_bus(address);
    end

    wait_drained();
    read_everything();
    for (int part = 0; part < PARTS; part++)
      for (int bank = 0; bank < LANES; bank++) bus_verify(status_address(part, bank));
  endtask
