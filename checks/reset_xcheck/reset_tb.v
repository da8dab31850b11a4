`timescale 1ns/10ps

module reset_tb;

  localparam real VEC_PERIOD = 6.25;
  localparam real FAB_PERIOD = 10.0;
  localparam real FAB_PHASE = 7.0;
  localparam integer RESET_CYCLES = 16;
  localparam integer RUN_CYCLES = 240;
  localparam integer READ_TIMEOUT = 64;

  reg     vec_clk;
  reg     fab_clk;
  reg     vec_rst_n;
  reg     fab_rst_n;
  reg     checking;
  reg     done;
  integer reads_done;
  integer reads_planned;
  integer waited;

  // clocks
  // fab_clk is offset from vec_clk, as the two are asynchronous
  initial begin
    vec_clk = 1'b0;
    forever #(VEC_PERIOD / 2.0) vec_clk = ~vec_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #(FAB_PHASE - FAB_PERIOD / 2.0);
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

`ifdef LEVEL_TOP
  reg  [16:0] ahb_haddr;
  reg         ahb_hsel;
  reg  [1:0]  ahb_htrans;
  wire        seq_ready;
  wire        dec_valid;
  wire [1:0]  dec_action;
  wire [7:0]  dec_label;
  wire [23:0] dec_vaddr;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [18:0] scan_out;

  // functional mode, no groups; the bench is the only bus master
  fmc_top dut (
    .vec_clk(vec_clk),
    .vec_rst_n(vec_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .seq_valid(1'b0),
    .seq_start(1'b0),
    .seq_vaddr(24'd0),
    .seq_label(8'd0),
    .seq_ready(seq_ready),
    .dec_valid(dec_valid),
    .dec_action(dec_action),
    .dec_label(dec_label),
    .dec_vaddr(dec_vaddr),
    .cmp_nw_data(256'd0),
    .cmp_nw_valid(1'b0),
    .cmp_ne_data(256'd0),
    .cmp_ne_valid(1'b0),
    .cmp_sw_data(256'd0),
    .cmp_sw_valid(1'b0),
    .cmp_se_data(256'd0),
    .cmp_se_valid(1'b0),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hready(ahb_hreadyout),
    .ahb_hwdata(32'd0),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(19'd0),
    .scan_out(scan_out)
  );

  reset_probe #(.NAME("seq_ready")) probe_seq_ready (vec_clk, checking, done, seq_ready);
  reset_probe #(.NAME("dec_valid")) probe_dec_valid (vec_clk, checking, done, dec_valid);
  reset_probe #(.WIDTH(2), .NAME("dec_action")) probe_dec_action (vec_clk, checking, done, dec_action);
  reset_probe #(.NAME("ahb_hreadyout")) probe_ahb_hreadyout (fab_clk, checking, done, ahb_hreadyout);
  reset_probe #(.NAME("ahb_hresp")) probe_ahb_hresp (fab_clk, checking, done, ahb_hresp);

  // data outputs, valid only under dec_valid or at the end of an OKAY read
  reset_probe #(.WIDTH(8), .NAME("dec_label"), .CONTROL(0)) probe_dec_label (vec_clk, checking, done, dec_label);
  reset_probe #(.WIDTH(24), .NAME("dec_vaddr"), .CONTROL(0)) probe_dec_vaddr (vec_clk, checking, done, dec_vaddr);
  reset_probe #(.WIDTH(32), .NAME("ahb_hrdata"), .CONTROL(0)) probe_ahb_hrdata (fab_clk, checking, done, ahb_hrdata);
  reset_probe #(.WIDTH(19), .NAME("scan_out"), .CONTROL(0)) probe_scan_out (vec_clk, checking, done, scan_out);

  // one read, with its address phase at the next fab_clk edge
  task ahb_read(input [16:0] address, input [8*8-1:0] name);
    begin
      @(posedge fab_clk);
      #3.0;
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      @(posedge fab_clk);
      #3.0;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      waited = 0;
      @(negedge fab_clk);
      while (ahb_hreadyout !== 1'b1 && waited < READ_TIMEOUT) begin
        @(negedge fab_clk);
        waited = waited + 1;
      end
      if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && (^ahb_hrdata) !== 1'bx)
        $display("read %0s PASS: OKAY after %0d wait states, %h", name, waited, ahb_hrdata);
      else begin
        $display("read %0s FAIL: hreadyout %b, hresp %b after %0d wait states, %h", name, ahb_hreadyout, ahb_hresp, waited, ahb_hrdata);
        $error("read of %0s failed", name);
      end
      reads_done = reads_done + 1;
    end
  endtask

  // control registers, read once the drain of 16 clocks has passed
  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = 17'd0;
    ahb_htrans = 2'b00;
    reads_done = 0;
    reads_planned = 3;
    @(posedge checking);
    repeat (20) @(posedge fab_clk);
    ahb_read(17'h10000, "CTRL");
    ahb_read(17'h10004, "STATUS");
    ahb_read(17'h10008, "COUNTERS");
  end
`else
  reg         acc_req;
  reg  [11:0] acc_addr;
  wire        sum_valid;
  wire [7:0]  sum_fails;
  wire [31:0] acc_rdata;
  wire        acc_ack;
  wire [3:0]  scan_out;

  // functional mode, no groups; rst_n comes from the top's vec_clk registers
  fmc_part dut (
    .clk(vec_clk),
    .rst_n(vec_rst_n),
    .cmp_data(256'd0),
    .cmp_valid(1'b0),
    .tag_valid(1'b0),
    .tag_start(1'b0),
    .tag_vaddr(24'd0),
    .tag_label(8'd0),
    .sum_valid(sum_valid),
    .sum_fails(sum_fails),
    .clear(1'b0),
    .acc_req(acc_req),
    .acc_we(1'b0),
    .acc_addr(acc_addr),
    .acc_wdata(32'd0),
    .acc_rdata(acc_rdata),
    .acc_ack(acc_ack),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  reset_probe #(.NAME("sum_valid")) probe_sum_valid (vec_clk, checking, done, sum_valid);
  reset_probe #(.WIDTH(8), .NAME("sum_fails")) probe_sum_fails (vec_clk, checking, done, sum_fails);
  reset_probe #(.NAME("acc_ack")) probe_acc_ack (vec_clk, checking, done, acc_ack);
  reset_probe #(.WIDTH(32), .NAME("acc_rdata")) probe_acc_rdata (vec_clk, checking, done, acc_rdata);
  reset_probe #(.WIDTH(4), .NAME("scan_out"), .CONTROL(0)) probe_scan_out (vec_clk, checking, done, scan_out);

  // one request, then its acknowledge
  task access_read(input [11:0] word, input [8*16-1:0] name);
    begin
      @(posedge vec_clk);
      #1.0;
      acc_req = 1'b1;
      acc_addr = word;
      @(posedge vec_clk);
      #1.0;
      acc_req = 1'b0;
      waited = 0;
      @(negedge vec_clk);
      while (acc_ack !== 1'b1 && waited < READ_TIMEOUT) begin
        @(negedge vec_clk);
        waited = waited + 1;
      end
      if (acc_ack === 1'b1 && (^acc_rdata) !== 1'bx)
        $display("read %0s PASS: acknowledged %0d edges after the request, %h", name, waited, acc_rdata);
      else begin
        $display("read %0s FAIL: acc_ack %b %0d edges after the request, %h", name, acc_ack, waited, acc_rdata);
        $error("read of %0s failed", name);
      end
      reads_done = reads_done + 1;
    end
  endtask

  // bank status and fail history of the first and last channel
  initial begin
    acc_req = 1'b0;
    acc_addr = 12'd0;
    reads_done = 0;
    reads_planned = 6;
    @(posedge checking);
    repeat (8) @(posedge vec_clk);
    access_read(12'hC00, "bank_0_status");
    access_read(12'hC01, "bank_1_status");
    access_read(12'hC02, "bank_2_status");
    access_read(12'hC03, "bank_3_status");
    access_read(12'hA00, "channel_0_count");
    access_read(12'hA7C, "channel_31_count");
  end
`endif

  // reset
  // Both resets are low from the start for the minimum of 16 fab_clk cycles.
  // fab_rst_n rises 3 ns after a fab_clk edge, inside the bus input budget,
  // and outputs are checked from that moment on.
  initial begin
    checking = 1'b0;
    done = 1'b0;
    vec_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #1.0;
`ifdef LEVEL_TOP
    $display("before the first clock edge: seq_ready %b, dec_valid %b, ahb_hreadyout %b", seq_ready, dec_valid, ahb_hreadyout);
`else
    $display("before the first clock edge: sum_valid %b, acc_ack %b", sum_valid, acc_ack);
`endif
    #(FAB_PHASE + (RESET_CYCLES - 1) * FAB_PERIOD + 2.0);
    vec_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    checking = 1'b1;
    $display("resets released at %0.2f ns", $realtime);

    repeat (RUN_CYCLES) @(posedge vec_clk);
    #1.0;
    checking = 1'b0;
    done = 1'b1;
    #1.0;
    $display("reads: %0d of %0d done", reads_done, reads_planned);
    if (reads_done != reads_planned)
      $error("only %0d of %0d reads ended in time", reads_done, reads_planned);
    $display("reset check done at %0.2f ns", $realtime);
    $finish;
  end

endmodule
