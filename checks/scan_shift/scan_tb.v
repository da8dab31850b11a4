`timescale 1ns/10ps

module scan_tb;

  // CHAINS, CYCLES, CLOCK_PERIOD and chain_length() of the netlist under test
  `include "scan_chains.vh"

  reg                clock;
  reg  [CHAINS-1:0]  scan_in;
  wire [CHAINS-1:0]  scan_out;
  reg  [CYCLES-1:0]  sent [0:CHAINS-1];
  integer            checked [0:CHAINS-1];
  integer            wrong [0:CHAINS-1];
  integer            cycle;
  integer            chain;
  integer            length;
  integer            seed;
  integer            failures;
  reg                expected;

`ifdef LEVEL_TOP
  fmc_top dut (
    .vec_clk(clock),
    .vec_rst_n(1'b1),
    .fab_clk(clock),
    .fab_rst_n(1'b1),
    .seq_valid(1'b0),
    .seq_start(1'b0),
    .seq_vaddr(24'd0),
    .seq_label(8'd0),
    .seq_ready(),
    .dec_valid(),
    .dec_action(),
    .dec_label(),
    .dec_vaddr(),
    .cmp_nw_data(256'd0),
    .cmp_nw_valid(1'b0),
    .cmp_ne_data(256'd0),
    .cmp_ne_valid(1'b0),
    .cmp_sw_data(256'd0),
    .cmp_sw_valid(1'b0),
    .cmp_se_data(256'd0),
    .cmp_se_valid(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(17'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hready(1'b1),
    .ahb_hwdata(32'd0),
    .ahb_hrdata(),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  fmc_part dut (
    .clk(clock),
    .rst_n(1'b1),
    .cmp_data(256'd0),
    .cmp_valid(1'b0),
    .tag_valid(1'b0),
    .tag_start(1'b0),
    .tag_vaddr(24'd0),
    .tag_label(8'd0),
    .sum_valid(),
    .sum_fails(),
    .clear(1'b0),
    .acc_req(1'b0),
    .acc_we(1'b0),
    .acc_addr(12'd0),
    .acc_wdata(32'd0),
    .acc_rdata(),
    .acc_ack(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Both clocks of the top share this one, since no chain crosses a domain.
  initial begin
    clock = 1'b0;
    forever #(CLOCK_PERIOD / 2.0) clock = ~clock;
  end

  // flush
  // Each chain takes an alternating pattern as long as itself, then random
  // bits. After the rising edge that follows bit k by the chain's length, that
  // bit must be at scan_out.
  initial begin
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    scan_in = {CHAINS{1'b0}};

    for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = chain_length(chain);
        if (cycle >= length && length > 0) begin
          expected = sent[chain][cycle - length];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 3)
              $display("chain %0d: after %0d shifts scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
            wrong[chain] = wrong[chain] + 1;
          end
        end
        if (cycle < CYCLES) begin
          if (cycle < length)
            sent[chain][cycle] = cycle[0];
          else
            sent[chain][cycle] = $random(seed);
          scan_in[chain] = sent[chain][cycle];
        end
      end
      @(posedge clock);
      #(CLOCK_PERIOD / 4.0);
    end

    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (checked[chain] > 0 && wrong[chain] == 0) begin
        $display("chain %0d shift PASS: %0d flops, %0d bits checked, 0 wrong", chain, chain_length(chain), checked[chain]);
      end else begin
        $display("chain %0d shift FAIL: %0d flops, %0d bits checked, %0d wrong", chain, chain_length(chain), checked[chain], wrong[chain]);
        failures = failures + 1;
      end
    end
    $display("shift done after %0d cycles", CYCLES);
    if (failures > 0)
      $error("%0d of %0d chains failed to shift", failures, CHAINS);
    $finish;
  end

endmodule
