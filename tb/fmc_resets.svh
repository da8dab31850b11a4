  // resets

  bit fab_reset_sampled = 0;

  function void bench_idle();
    vec_rst_n = 0;
    fab_rst_n = 0;
    seq_valid = 0;
    seq_start = 0;
    seq_vaddr = 0;
    seq_label = 0;
    foreach (cmp_data[part]) cmp_data[part] = 0;
    cmp_valid = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = IDLE;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 0;
    run_window = 0;
    set_run_flag(0);
    vec_fall_time = -1;
    vec_rise_time = -1;
    vec_low = 0;
    okay_since_rise = 1;
    drain_from_min = 0;
    drain_from_max = 0;
    drain_write_end = -1;
    ready_low_from = -1;
    ready_high_at = -1;
    checking = 0;
    measuring = 0;
    next_vaddr = rng.next();
  endfunction

  // while the bus reset is sampled low the slave must be idle
  always @(posedge fab_clk) fab_reset_sampled = !fab_rst_n;

  always @(negedge fab_clk) begin
    if (fab_reset_sampled && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("slave in bus reset shows hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
  end

  // vec_rst_n is asynchronous, but a change on a vec_clk edge would leave its first edge to chance
  task automatic away_from_vec_edge();
    real phase;
    phase = $realtime - vec_start - vec_period * $floor(($realtime - vec_start) / vec_period);
    if (phase < 0.1 || phase > vec_period - 0.1) #0.3;
  endtask

  // the edge, counted from the last one, at which the top's registers take or leave the reset: the fourth
  // through the synchronizer, or in scan mode the first edge that samples the pin
  function longint reset_edge_after_change();
    return vec_edges + (scan_mode ? 1 : 4);
  endfunction

  task automatic vector_reset_fall();
    away_from_vec_edge();
    vec_rst_n = 0;
    vec_low = 1;
    vec_fall_time = $realtime;
    reset_edges.push_back(reset_edge_after_change());
    ready_low_from = reset_edge_after_change();
    ready_high_at = -1;
    trace($sformatf("vec_rst_n falls after edge %0d", vec_edges));
  endtask

  task automatic vector_reset_rise();
    if ($realtime < vec_fall_time + 16 * fab_period) #(vec_fall_time + 16 * fab_period - $realtime);
    away_from_vec_edge();
    if (in_flight.size() != 0) fail("bench released the vector reset before the dropped decisions were due");
    vector_reset_release();
  endtask

  task automatic vector_reset_release();
    vec_rst_n = 1;
    vec_low = 0;
    vec_rise_time = $realtime;
    okay_since_rise = 0;
    ready_high_at = reset_edge_after_change();
    trace($sformatf("vec_rst_n rises after edge %0d", vec_edges));
    model.vector_reset();
    clear_flags($realtime);
    set_run_flag(0);
    drain_from_min = $realtime + 3 * vec_period;
    drain_from_max = $realtime + 5 * vec_period;
    drain_write_end = -1;
  endtask

  // The bus reset changes a quarter period after a rising edge of fab_clk, so that the master sees it at the
  // falling edge before the slave samples it. A change at the rising edge itself, even non-blocking, can reach
  // the reset monitor at that edge and a slave behind a gate on the pin (a mutant build) only at the next one.
  task automatic drive_fabric_reset(bit value);
    @(posedge fab_clk);
    #((fab_high_ps / 2) * 1ps);
    fab_rst_n = value;
  endtask

  task automatic fabric_reset_fall();
    drive_fabric_reset(0);
  endtask

  task automatic fabric_reset_rise();
    drive_fabric_reset(1);
    fab_slot();
  endtask

  // read back to back from the first cycle until the slave answers OKAY
  task automatic probe_bus(bit [16:0] address);
    int tries;
    tries = 0;
    do begin
      bus_check(0, address, 3'd2, 0, 1);
      tries++;
    end while (bus_status != OKAY && tries < 100);
    if (bus_status != OKAY) fail($sformatf("slave still answers %s after %0d tries", status_name(bus_status), tries));
    bus_idle(1);
  endtask

  // power-on reset of both domains. The bus reset has been low since bench_idle, before the first clock edge.
  task automatic reset_both(int cycles);
    vector_reset_fall();
    while (vec_edges < ready_low_from) @(negedge vec_clk);
    checking = 1;
    repeat (cycles) @(negedge fab_clk);
    fabric_reset_rise();
    vector_reset_rise();
    probe_bus(CTRL);
  endtask
