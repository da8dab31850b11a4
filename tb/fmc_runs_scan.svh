  // vector resets in scan mode

  // A group offered in every vec_clk cycle, RUN at 0, and vector resets that fall and rise half a period before
  // an edge: in scan mode the reset pin reaches the top's registers directly, so seq_ready must be 0 from the
  // first edge that samples vec_rst_n 0 and 1 from the first edge that samples it 1 (interface manual, Sequencer
  // port and Test ports). A group in flight at the reset edge is dropped, and every later one is decided. The
  // vector_reset run ends with this case, and scan_vector_reset runs it alone.
  task automatic run_scan_vector_reset();
    int low_cycles;
    int resets;
    int dropped_before;
    int decisions_before;
    set_run(0);
    wait_pipeline_empty();
    scan_mode = 1;
    resets = 0;
    dropped_before = dropped;
    decisions_before = decisions;
    feeding = 1;
    fork
      while (feeding) begin
        while (offers.size() < 4) offer(new_group(8'(rng.next()), 0));
        @(negedge vec_clk);
      end
      begin
        for (int i = 0; i < 12; i++) begin
          vec_cycles(rng.between(16, 40));
          // pulses of 6 to 9 cycles, and every third one at the manual's least length of 16 fab_clk cycles
          low_cycles = i % 3 == 2 ? int'($ceil(16 * fab_period / vec_period)) + rng.below(4) : rng.between(6, 9);
          @(negedge vec_clk);
          vector_reset_fall();
          #(low_cycles * vec_period);
          vector_reset_release();
          resets++;
        end
        vec_cycles(40);
        feeding = 0;
      end
    join
    wait_pipeline_empty();
    note($sformatf("scan_vector_reset: %0d resets, %0d groups dropped, %0d decided", resets, dropped - dropped_before,
                   decisions - decisions_before));
    if (dropped - dropped_before < resets)
      fail($sformatf("%0d resets dropped only %0d groups", resets, dropped - dropped_before));
    probe_bus(CTRL);
  endtask
