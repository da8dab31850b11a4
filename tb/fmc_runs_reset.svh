  // vector reset

  // groups with random labels and fails from a set of labels, until stopped
  bit feeding = 0;

  // resolvable groups fail on a channel from 0 to 15, which the labels of such runs keep in mode 0
  task automatic feed_groups(int first_label, int labels, int density, bit resolvable = 0);
    feeding = 1;
    while (feeding) begin
      if (resolvable) offer_paced(run_group(first_label + rng.below(labels), rng.below(150) == 0, density));
      else offer_paced(workload_group_from(first_label, labels, density));
    end
  endtask

  function fmc_group workload_group_from(int first_label, int labels, int density);
    fmc_group group;
    group = new_group(first_label + rng.below(labels), rng.below(150) == 0);
    for (int part = 0; part < PARTS; part++) if (rng.chance(60)) random_fails(group, part, density);
    return group;
  endfunction

  // a write cut by a reset that falls a given number of fab_clk cycles after its address phase
  task automatic cut_write(bit [16:0] address, int cycles, bit fabric, bit vector);
    bit finished;
    finished = 0;
    fork
      begin
        bus_check(1, address, 3'd2, rng.next(), 1);
        finished = 1;
      end
      begin
        reset_both_at(cycles, fabric, vector);
        wait (finished);
        release_resets(fabric, vector);
      end
    join
  endtask

  // both resets or one of them, a number of fab_clk cycles after the current slot, for 16 cycles
  task automatic reset_both_at(int cycles, bit fabric, bit vector);
    if (fab_fall_time != $realtime) fab_slot();
    repeat (cycles) fab_slot();
    if (fabric) fabric_reset_fall();
    if (vector) begin
      #(rng.below(int'(fab_period * 1000.0) - 200) * 1ps);
      vector_reset_fall();
    end
    repeat (16) fab_slot();
  endtask

  task automatic release_resets(bit fabric, bit vector);
    if (fabric) fabric_reset_rise();
    if (vector) vector_reset_rise();
  endtask

  task automatic run_vector_reset();
    bit [16:0] address;
    for (int label = 50; label < 58; label++) write_label_modes(label, rng.below(4) == 0 ? 2 : 0);
    write_label_modes(58, 0);
    for (int word = 0; word < 512; word++) bus_write(POLICY + 17'(4 * word), rng.next());

    // three resets in mid-traffic during capture writes
    for (int i = 0; i < 3; i++) begin
      set_run(1, 1);
      fork
        feed_groups(50, 8, 3);
        begin
          vec_cycles(rng.between(40, 120));
          vector_reset_pulse(rng.between(16, 24));
          probe_bus(i == 1 ? POLICY + 17'(4 * rng.below(512)) : CTRL);
          vec_cycles(rng.between(20, 60));
          feeding = 0;
        end
      join
      wait_pipeline_empty();
      bus_verify(CTRL);
      bus_verify(COUNTERS);
      wait_drained();
      bus_verify(STATUS);
      for (int part = 0; part < PARTS; part++)
        for (int bank = 0; bank < LANES; bank++) bus_verify(status_address(part, bank));
      for (int channel = 0; channel < ALL_CHANNELS; channel += 9) bus_verify(history_address(channel, 0));
    end
    if (dropped < 20) fail($sformatf("the resets dropped only %0d groups", dropped));

    // RUN set again after a reset: groups decide as before
    set_run(1, 1);
    for (int i = 0; i < 200; i++) offer(workload_group_from(50, 8, 3));
    wait_pipeline_empty();

    // every channel counts a fail (label 58 compares all), then a vector reset takes every history back to 0
    begin
      fmc_group group;
      group = new_group(58, 0);
      for (int channel = 0; channel < ALL_CHANNELS; channel++) group.fail_channel(channel, 4'(1 + rng.below(15)));
      offer(group);
    end
    wait_pipeline_empty();
    set_run(0);
    wait_drained();
    read_histories();
    for (int channel = 0; channel < ALL_CHANNELS; channel++)
      if (model.fail_count[channel] == 0) fail($sformatf("channel %0d counted nothing before the reset", channel));
    vector_reset_pulse();
    probe_bus(CTRL);
    wait_drained();
    read_histories();

    // resets during bus writes of table words, at each cycle of the transfer
    for (int cycles = 0; cycles < 14; cycles++) begin
      address = cycles % 2 ? POLICY + 17'(4 * rng.below(512)) : part_address(rng.below(PARTS), 2 * (50 + rng.below(8)));
      wait_drained();
      cut_write(address, cycles, 0, 1);
      probe_bus(address);
      bus_verify(CTRL);
    end

    // every word this run wrote, and the records it captured
    wait_drained();
    for (int word = 0; word < 512; word++) bus_verify(POLICY + 17'(4 * word));
    for (int label = 50; label < 58; label++)
      for (int part = 0; part < PARTS; part++) begin
        bus_verify(part_address(part, 2 * label));
        bus_verify(part_address(part, 2 * label + 1));
      end
    for (int index = 0; index < POLICY_BASE; index++)
      if (index % PART_WORDS >= 512 && model.word_known[index] &&
          (model.word_other[index].size() != 0 || rng.below(16) == 0))
        bus_verify(model.word_address(index));

    flag_resets(1);
  endtask

  // fabric reset

  task automatic run_fabric_reset();
    bit [16:0] address;
    load_random_tables(60, 4);

    // in mid-traffic, with the bus idle and during control reads, RUN and decisions untouched
    set_run(1, 1);
    fork
      feed_groups(60, 4, 4);
      begin
        for (int i = 0; i < 12; i++) begin
          vec_cycles(rng.between(10, 40));
          if (i % 3 == 0) begin
            reset_both_at(rng.between(0, 3), 1, 0);
            release_resets(1, 0);
          end else begin
            fork
              bus_check(0, i % 3 == 1 ? STATUS : CTRL, 3'd2, 0, 1);
              begin
                reset_both_at(rng.between(0, 8), 1, 0);
                release_resets(1, 0);
              end
            join
          end
          bus_verify(CTRL);
        end
        feeding = 0;
      end
    join
    wait_pipeline_empty();
    check_counters(model.test_fails, model.continues);
    set_run(0);
    wait_drained();
    read_histories();

    // during table writes; a NONSEQ write or read in the first cycle after the reset is served
    for (int i = 0; i < 12; i++) begin
      address = i % 2 ? POLICY + 17'(4 * (120 + rng.below(8))) : part_address(rng.below(PARTS), 120 + rng.below(8));
      cut_write(address, rng.between(0, 12), 1, 0);
      if (i % 2) begin
        bus_check(1, address, 3'd2, rng.next());
        bus_verify(address);
      end else begin
        bus_verify(address);
      end
    end

    flag_resets(0);
  endtask

  // reset phases

  task automatic run_reset_phases();
    bit [16:0] address;
    bit write;
    bit fabric;
    bit vector;
    bit finished;
    int kind;
    load_random_tables(0, 8);
    for (int label = 0; label < 8; label++)
      for (int part = 0; part < PARTS; part++) bus_write(part_address(part, 2 * label), same_modes(0));
    for (int word = 0; word < 16; word++) bus_write(POLICY + 17'(4 * (16 + word)), rng.next());

    // random policies may leave no label that stops or branches, so label 6 stops and label 7 branches
    write_policy(6, 0, 0, 1, 0, 0);
    write_policy(7, 0, 'h77, 0, 1, 0);

    fork
      feed_groups(0, 8, 6, 1);
      begin
        for (int cycles = 0; cycles < 16; cycles++)
          for (kind = 0; kind < 3; kind++) begin
            fabric = kind != 0;
            vector = kind != 1;

            // a random traffic state: RUN set or clear, the drain running or over
            if (rng.chance(40)) set_run(1, rng.chance(30));
            else if (model.run) set_run(0);
            if (!model.run && rng.chance(60)) wait_drained();
            if (model.run) begin
              address = rng.chance(50) ? STATUS : CTRL;
              write = 0;
            end else begin
              address = rng.chance(50) ? random_table_address(8) : POLICY + 17'(4 * (16 + rng.below(16)));
              write = rng.chance(60);
            end

            finished = 0;
            fork
              begin
                bus_check(write, address, 3'd2, rng.next(), 1);
                finished = 1;
              end
              begin
                reset_both_at(cycles, fabric, vector);
                wait (finished);
                release_resets(fabric, vector);
              end
            join
            probe_bus(CTRL);
            bus_verify(STATUS);
            if (!model.run && address != STATUS && address != CTRL) begin
              wait_drained();
              bus_verify(address);
            end
          end
        feeding = 0;
      end
    join
    set_run(0);
    wait_drained();
    for (int label = 0; label < 8; label++)
      for (int part = 0; part < PARTS; part++) begin
        bus_verify(part_address(part, 2 * label));
        bus_verify(part_address(part, 2 * label + 1));
      end
    for (int word = 0; word < 32; word++) bus_verify(POLICY + 17'(4 * word));
    for (int flag = 0; flag < 2; flag++)
      if (flag_reads[flag][1] == 0) fail($sformatf("no STATUS read around the resets saw %s set", flag_name(flag)));
  endtask
