diff -ruN a/model/fmc_model.sv b/model/fmc_model.sv
--- a/model/fmc_model.sv
+++ b/model/fmc_model.sv
@@ -179,13 +179,15 @@
     bit run;
     bit [15:0] test_fails;
     bit [15:0] continues;
+    bit stopped;
     bit rise_pending;
     int rise_number;
     bit clear_pending;
     int clear_number;
 
-    // DRAINED as the bench times it: 0, 1, or RUN_UNKNOWN for either
+    // DRAINED and STOPPED as the bench times them: 0, 1, or RUN_UNKNOWN for either
     int drained;
+    int stopped_seen;
 
     // what the groups reached, for the scenarios' own checks
     int action_count [4];
@@ -211,10 +213,11 @@
       unknown_reads = 0;
       unknown_word = "";
       drained = 1;
+      stopped_seen = 0;
       vector_reset();
     endfunction
 
-    // fail histories, mask flags, bank pointers and full flags, C and K
+    // fail histories, mask flags, bank pointers and full flags, C, K and STOPPED
     function void clear_state();
       foreach (fail_count[channel]) begin
         fail_count[channel] = 0;
@@ -226,6 +229,7 @@
       foreach (pointer[part, lane]) pointer[part][lane] = 0;
       test_fails = 0;
       continues = 0;
+      stopped = 0;
     endfunction
 
     function void vector_reset();
@@ -349,6 +353,7 @@
       if (group.start || (rise_pending && group.number >= rise_number)) begin
         test_fails = 0;
         continues = 0;
+        stopped = 0;
       end
       if (rise_pending && group.number >= rise_number) rise_pending = 0;
       if (group.start)
@@ -435,6 +440,7 @@
           continues = continues + 1;
         end else begin
           decision.action = STOP;
+          stopped = 1;
         end
       end else if (word_a[25]) begin
         decision.action = BRANCH;
@@ -529,11 +535,14 @@
           end
           14'h4: begin
             if (!write) begin
-              if (run) begin
-                reply.allowed.push_back(32'd1);
-              end else begin
-                if (drained != 1) reply.allowed.push_back(32'd0);
-                if (drained != 0) reply.allowed.push_back(32'd2);
+              for (int stopped_bit = 0; stopped_bit < 2; stopped_bit++) begin
+                if (stopped_seen != RUN_UNKNOWN && stopped_seen != stopped_bit) continue;
+                if (run) begin
+                  reply.allowed.push_back({29'd0, 1'(stopped_bit), 2'b01});
+                end else begin
+                  if (drained != 1) reply.allowed.push_back({29'd0, 1'(stopped_bit), 2'b00});
+                  if (drained != 0) reply.allowed.push_back({29'd0, 1'(stopped_bit), 2'b10});
+                end
               end
             end
           end
diff -ruN a/rtl/fmc_access_engine.v b/rtl/fmc_access_engine.v
--- a/rtl/fmc_access_engine.v
+++ b/rtl/fmc_access_engine.v
@@ -11,6 +11,7 @@
   output reg         response_error,
   input  wire        run,
   input  wire        drained,
+  input  wire        stopped,
   output wire        run_write,
   output wire        run_value,
   output wire        clear_request,
@@ -89,7 +90,7 @@
   always @* begin
     case (offset)
       12'd0: control_word = {31'd0, run};
-      12'd1: control_word = {30'd0, drained, run};
+      12'd1: control_word = {29'd0, stopped, drained, run};
       12'd2: control_word = {continue_count, test_count};
       default: control_word = 32'd0;
     endcase
diff -ruN a/rtl/fmc_decision.v b/rtl/fmc_decision.v
--- a/rtl/fmc_decision.v
+++ b/rtl/fmc_decision.v
@@ -22,7 +22,8 @@
   output reg         dec_valid,
   output reg  [1:0]  dec_action,
   output reg  [7:0]  dec_label,
-  output reg  [23:0] dec_vaddr
+  output reg  [23:0] dec_vaddr,
+  output reg         stopped
 );
 
   localparam [1:0] ACTION_PASS = 2'd0;
@@ -184,6 +185,16 @@
     end
   end
 
+  // STOPPED (edge 7), set by a STOP decision and cleared as C and K are
+  always @(posedge clk) begin
+    if (reset | clear)
+      stopped <= 1'b0;
+    else if (action == ACTION_STOP)
+      stopped <= 1'b1;
+    else if (run & restart)
+      stopped <= 1'b0;
+  end
+
   // decision (edge 7)
   reg        decision_valid;
   reg [1:0]  decision_action;
diff -ruN a/rtl/fmc_top.v b/rtl/fmc_top.v
--- a/rtl/fmc_top.v
+++ b/rtl/fmc_top.v
@@ -362,6 +362,7 @@
   wire [31:0] policy_word_b;
   wire [15:0] test_count;
   wire [15:0] continue_count;
+  wire        stopped;
 
   fmc_decision u_decision (
     .clk(vec_clk),
@@ -387,7 +388,8 @@
     .dec_valid(dec_valid),
     .dec_action(dec_action),
     .dec_label(dec_label),
-    .dec_vaddr(dec_vaddr)
+    .dec_vaddr(dec_vaddr),
+    .stopped(stopped)
   );
 
   // control registers
@@ -426,6 +428,7 @@
     .response_error(response_error),
     .run(run),
     .drained(drained),
+    .stopped(stopped),
     .run_write(run_write),
     .run_value(run_value),
     .clear_request(clear_request),
diff -ruN a/tb/fmc_bus.svh b/tb/fmc_bus.svh
--- a/tb/fmc_bus.svh
+++ b/tb/fmc_bus.svh
@@ -159,6 +159,49 @@
     return RUN_UNKNOWN;
   endfunction
 
+  // STOPPED as the design holds it over time: each entry is its value from that time on, RUN_UNKNOWN for
+  // either, and entries are kept in time order
+  realtime stopped_change_time [$];
+  int stopped_change_value [$];
+  int stopped_last = 0;
+
+  // STATUS reads by the STOPPED they allowed: 0, 1 or either
+  int stopped_reads [3] = '{0, 0, 0};
+
+  function void set_stopped(realtime at, int value);
+    int index;
+    if (value == stopped_last) return;
+    stopped_last = value;
+    index = stopped_change_time.size();
+    while (index > 0 && stopped_change_time[index - 1] > at) index--;
+    stopped_change_time.insert(index, at);
+    stopped_change_value.insert(index, value);
+  endfunction
+
+  // STOPPED as it may be seen by a read between start and finish. The access engine samples it at the third
+  // vec_clk edge after the request rises, which is two fab_clk and two vec_clk periods or more after the
+  // address phase, and three fab_clk and two vec_clk periods or more before the transfer ends.
+  function int stopped_window(realtime start, realtime finish);
+    realtime earliest;
+    realtime latest;
+    bit seen [2];
+    bit settled;
+    earliest = start + 2 * fab_period + 2 * vec_period - 0.05;
+    latest = finish - 3 * fab_period - 2 * vec_period + 0.05;
+    if (latest < earliest) fail($sformatf("STATUS read took %0.1f ns, less than the crossing allows", finish - start));
+    seen = '{0, 0};
+    settled = 0;
+    for (int i = stopped_change_time.size() - 1; i >= 0 && !settled; i--) begin
+      if (stopped_change_time[i] > latest) continue;
+      if (stopped_change_value[i] != 1) seen[0] = 1;
+      if (stopped_change_value[i] != 0) seen[1] = 1;
+      settled = stopped_change_time[i] <= earliest;
+    end
+    if (!settled) seen[0] = 1;
+    if (seen[0] && seen[1]) return RUN_UNKNOWN;
+    return seen[1];
+  endfunction
+
   // every transfer runs in one process, which keeps a simulator that inlines tasks from copying the checks
   // into each caller
   typedef struct {
@@ -282,6 +325,7 @@
         if (vec_fall_time < 0 || (vec_rise_time > vec_fall_time && vec_rise_time + reset_reach() < drain_from_min))
           drain_write_end = bus_end;
       end
+      if (bus_status == OKAY && wdata[1] && !reply.error) set_stopped(bus_end, 0);
       set_run_flag(model.run);
       trace($sformatf("%s: %s, RUN now %0d", what, status_name(bus_status), run_flag));
     end
@@ -297,6 +341,7 @@
       reply = control_reply;
     end else begin
       model.drained = drained_window(bus_start, bus_end);
+      if (!write && size == 2 && address == STATUS) model.stopped_seen = stopped_window(bus_start, bus_end);
       reply = model.access(write, address, size, wdata, next_number);
     end
     trace($sformatf("%s from %0.1f ns: %s 0x%08h, model %s", what, bus_start, status_name(bus_status), bus_rdata,
@@ -310,6 +355,7 @@
       fail($sformatf("%s read 0x%08h, expected %s", what, bus_rdata, reply.text()));
       return;
     end
+    if (address == STATUS && size == 2) stopped_reads[model.stopped_seen]++;
     index = model.sram_index(address);
     if (index >= 0 && size == 2 && address[1:0] == 0) model.settle_word(index, bus_rdata);
   endfunction
diff -ruN a/tb/fmc_resets.svh b/tb/fmc_resets.svh
--- a/tb/fmc_resets.svh
+++ b/tb/fmc_resets.svh
@@ -53,7 +53,7 @@
     vec_rst_n = 0;
     vec_low = 1;
     vec_fall_time = $realtime;
-    reset_edges.push_back(vec_edges + 4);
+    reset_edges.push_back(vec_edges + (scan_mode ? 1 : 4));
     ready_low_from = vec_edges + 4;
     ready_high_at = -1;
     trace($sformatf("vec_rst_n falls after edge %0d", vec_edges));
@@ -70,6 +70,7 @@
     ready_high_at = vec_edges + 4;
     trace($sformatf("vec_rst_n rises after edge %0d", vec_edges));
     model.vector_reset();
+    set_stopped($realtime, 0);
     set_run_flag(0);
     drain_from_min = $realtime + 3 * vec_period;
     drain_from_max = $realtime + 5 * vec_period;
@@ -105,7 +106,7 @@
   task automatic reset_both(int cycles);
     vector_reset_fall();
     fab_rst_n = 0;
-    while (vec_edges < reset_edges[0]) @(negedge vec_clk);
+    while (vec_edges < ready_low_from) @(negedge vec_clk);
     checking = 1;
     repeat (cycles) @(negedge fab_clk);
     fabric_reset_rise();
diff -ruN a/tb/fmc_runs_bus.svh b/tb/fmc_runs_bus.svh
--- a/tb/fmc_runs_bus.svh
+++ b/tb/fmc_runs_bus.svh
@@ -153,6 +153,8 @@
     end
     note($sformatf("DRAINED at 2 edges after the write: %0d reads of 0, %0d of 1", drained_early[0],
                    drained_early[1]));
+
+    stopped_race();
   endtask
 
   // capture, readout and a vector reset in mid-traffic
diff -ruN a/tb/fmc_runs_reset.svh b/tb/fmc_runs_reset.svh
--- a/tb/fmc_runs_reset.svh
+++ b/tb/fmc_runs_reset.svh
@@ -127,6 +127,8 @@
       if (index % PART_WORDS >= 512 && model.word_known[index] &&
           (model.word_other[index].size() != 0 || rng.below(16) == 0))
         bus_verify(model.word_address(index));
+
+    stopped_resets(1);
   endtask
 
   // fabric reset
@@ -176,6 +178,8 @@
         bus_verify(address);
       end
     end
+
+    stopped_resets(0);
   endtask
 
   // reset phases
diff -ruN a/tb/fmc_runs_stopped.svh b/tb/fmc_runs_stopped.svh
--- a/tb/fmc_runs_stopped.svh
+++ b/tb/fmc_runs_stopped.svh
@@ -0,0 +1,159 @@
+  // STOPPED
+
+  // a label that compares every channel and stops on the first failing group
+  localparam int STOP_LABEL = 200;
+
+  task automatic load_stop_label();
+    write_label_modes(STOP_LABEL, 0);
+    write_policy(STOP_LABEL, 0, 0, 1, 0, 0);
+  endtask
+
+  // a test of three groups on that label, the last one stopping if asked
+  task automatic offer_stop_test(bit stops, bit start = 1);
+    offer_expect(STOP_LABEL, start, 0, PASS);
+    offer_expect(STOP_LABEL, 0, 0, PASS);
+    offer_expect(STOP_LABEL, 0, stops ? 1 + rng.below(8) : 0, stops ? STOP : PASS);
+  endtask
+
+  // STATUS once the pipeline is empty, against the STOPPED that the scenario means. The model is settled first,
+  // because a CLEAR has acted by the time its write ended.
+  task automatic check_stopped(bit expected, string scenario);
+    bit [31:0] status;
+    wait_pipeline_empty();
+    model.settle_control(next_number);
+    if (model.stopped != expected)
+      fail($sformatf("bench scenario %s meant STOPPED %0d, the model has %0d", scenario, expected, model.stopped));
+    bus_read(STATUS, status);
+    if (bus_status != OKAY || status[2] !== expected)
+      fail($sformatf("%s: STATUS %s 0x%08h, STOPPED expected %0d", scenario, status_name(bus_status), status,
+                     expected));
+  endtask
+
+  task automatic check_stopped_drained(bit expected, string scenario);
+    wait_pipeline_empty();
+    set_run(0);
+    wait_drained();
+    check_stopped(expected, scenario);
+  endtask
+
+  // tests in one RUN, a test started by the rise of RUN, a STOP on the start group, CLEAR
+  task automatic stopped_tests();
+    load_stop_label();
+
+    set_run(1);
+    offer_stop_test(1);
+    check_stopped(1, "test A stops");
+    offer_stop_test(0);
+    check_stopped_drained(0, "test A stops, test B passes");
+
+    set_run(1);
+    offer_stop_test(0);
+    check_stopped(0, "test A passes");
+    offer_stop_test(1);
+    check_stopped_drained(1, "test A passes, test B stops");
+
+    // the bit is kept from the rise of RUN until the first group with RUN set
+    set_run(1);
+    check_stopped(1, "RUN set again before any group");
+    offer_stop_test(0, 0);
+    check_stopped_drained(0, "test started by the rise of RUN passes");
+
+    set_run(1);
+    offer_stop_test(1, 0);
+    check_stopped_drained(1, "test started by the rise of RUN stops");
+
+    set_run(1);
+    offer_stop_test(0);
+    offer_expect(STOP_LABEL, 1, 3, STOP);
+    check_stopped_drained(1, "start group stops");
+
+    bus_write(CTRL, 2);
+    check_stopped(0, "CLEAR");
+
+    set_run(1);
+    offer_stop_test(1);
+    check_stopped_drained(1, "test stops before CLEAR with RUN");
+    set_run(1, 1);
+    check_stopped(0, "CLEAR with RUN");
+    set_run(0);
+  endtask
+
+  // only the vector reset clears it
+  task automatic stopped_resets(bit vector);
+    load_stop_label();
+    set_run(1);
+    offer_stop_test(1);
+    check_stopped_drained(1, "test stops before the reset");
+    if (vector) begin
+      vector_reset_pulse();
+      probe_bus(CTRL);
+      wait_drained();
+      check_stopped(0, "vector reset alone");
+    end else begin
+      reset_both_at(rng.between(0, 3), 1, 0);
+      release_resets(1, 0);
+      check_stopped(1, "bus reset alone");
+      set_run(1);
+      offer_stop_test(1);
+      wait_pipeline_empty();
+      reset_both_at(rng.between(0, 3), 1, 0);
+      release_resets(1, 0);
+      check_stopped(1, "bus reset alone with RUN set");
+      set_run(0);
+    end
+  endtask
+
+  // STATUS read from before to after the edge at which a STOP sets the bit. The judge allows either value while
+  // that edge lies in the read's window, so the sampling edge is worked out here as well: the third vec_clk edge
+  // after the request rises, two fab_clk edges after the address phase.
+  task automatic stopped_race();
+    fmc_group group;
+    realtime request_time;
+    realtime phase;
+    realtime sample_time;
+    realtime stop_time;
+    bit expected;
+    int outcomes [2] = '{0, 0};
+    int at_edge = 0;
+    int open = 0;
+    load_stop_label();
+    set_run(1);
+    for (int trial = 0; trial < 36; trial++) begin
+      offer_expect(STOP_LABEL, 1, 0, PASS);
+      wait_pipeline_empty();
+      group = fail_group(STOP_LABEL, 0, 1);
+      group.expect_action = STOP;
+      fork
+        begin
+          vec_cycles(trial % 3);
+          offer(group);
+        end
+        begin
+          vec_cycles(3 + trial % 2);
+          #(rng.below(int'(fab_period * 1000.0)) * 1ps);
+          bus_check(0, STATUS, 3'd2, 0);
+        end
+      join
+      wait_pipeline_empty();
+      if (bus_status != OKAY) continue;
+      if (model.stopped_seen == RUN_UNKNOWN) open++;
+
+      // a request that rises within 0.1 ns of a vec_clk edge is left to the judge
+      request_time = bus_start + 2 * fab_period;
+      phase = request_time - vec_start - vec_period * $floor((request_time - vec_start) / vec_period);
+      if (phase < 0.1 || phase > vec_period - 0.1) continue;
+      sample_time = request_time - phase + 3 * vec_period;
+      stop_time = edge_times[(group.transfer_edge + 10) % 64];
+      expected = sample_time > stop_time - 0.1;
+      outcomes[expected]++;
+      if (expected && sample_time < stop_time + 0.1) at_edge++;
+      if (bus_rdata[2] !== expected)
+        fail($sformatf("STATUS sampled %0d edges from the edge that sets STOPPED read 0x%08h, STOPPED expected %0d",
+                       int'((sample_time - stop_time) / vec_period), bus_rdata, expected));
+    end
+    set_run(0);
+    note($sformatf("STATUS racing a STOP: %0d reads sampled before the edge, %0d at it, %0d after it, %0d that the judge left open",
+                   outcomes[0], at_edge, outcomes[1] - at_edge, open));
+    if (outcomes[0] == 0 || at_edge == 0 || outcomes[1] == at_edge)
+      fail("STATUS reads did not sample before, at and after the edge at which a STOP sets STOPPED");
+  endtask
diff -ruN a/tb/fmc_runs_stream.svh b/tb/fmc_runs_stream.svh
--- a/tb/fmc_runs_stream.svh
+++ b/tb/fmc_runs_stream.svh
@@ -89,13 +89,14 @@
                    model.action_count[MASK], model.action_count[BRANCH], model.action_count[STOP]));
   endtask
 
-  // C and K once the pipeline is empty, with the scenario's own figures
+  // C, K and STOPPED once the pipeline is empty, with the scenario's own figures for C and K
   task automatic check_counters(int test_fails, int continues);
     wait_pipeline_empty();
     if (model.test_fails != test_fails || model.continues != continues)
       fail($sformatf("bench scenario meant C %0d and K %0d, the model has %0d and %0d", test_fails, continues,
                      model.test_fails, model.continues));
     bus_verify(COUNTERS);
+    bus_verify(STATUS);
   endtask
 
   // decision rules
@@ -193,6 +194,8 @@
     set_run(0);
     for (int i = 0; i < 4; i++) offer_expect(1, i == 0, 50, PASS);
     check_counters(20, 20);
+
+    stopped_tests();
   endtask
 
   // channel modes
@@ -257,6 +260,7 @@
     wait_pipeline_empty();
     set_run(0);
     wait_drained();
+    bus_verify(STATUS);
     read_histories();
     read_records(6);
     for (int mode = 0; mode < 4; mode++)
@@ -315,6 +319,7 @@
 
     set_run(0);
     wait_drained();
+    bus_verify(STATUS);
     for (int part = 0; part < PARTS; part++)
       for (int bank = 0; bank < LANES; bank++) bus_verify(status_address(part, bank));
     read_records(8);
@@ -408,6 +413,21 @@
     offer(group);
     check_counters(1, 0);
     set_run(0);
+
+    // a vector reset in mid-stream, which in scan mode reaches the registers at the first edge. The groups not
+    // yet taken are withdrawn once seq_ready falls, because in scan mode the input registers leave reset before
+    // seq_ready rises and would take an offer held over the release.
+    set_run(1);
+    for (int i = 0; i < 120; i++) offer(run_group(30 + rng.below(4), i == 0, 6));
+    vec_cycles(rng.between(30, 60));
+    vector_reset_fall();
+    while (seq_ready !== 1'b0) @(negedge vec_clk);
+    offers.delete();
+    repeat (16) fab_slot();
+    vector_reset_rise();
+    probe_bus(CTRL);
+    wait_pipeline_empty();
+    if (dropped < 8) fail($sformatf("the vector reset dropped only %0d groups", dropped));
   endtask
 
   // compare valid
@@ -428,6 +448,7 @@
     wait_pipeline_empty();
     set_run(0);
     wait_drained();
+    bus_verify(STATUS);
     read_histories();
     read_records(6);
 
diff -ruN a/tb/fmc_sequencer.svh b/tb/fmc_sequencer.svh
--- a/tb/fmc_sequencer.svh
+++ b/tb/fmc_sequencer.svh
@@ -12,7 +12,9 @@
   bit junk_offers = 0;
   bit [23:0] next_vaddr;
 
-  // vector resets: the edge at which the top enters reset, and where seq_ready must be low
+  // vector resets: the edge at which the top enters reset, and where seq_ready must be low. In scan mode the
+  // registers enter reset at the first edge while seq_ready still follows the synchronizer, and a group taken up
+  // to three edges after it is lost as well.
   longint reset_edges [$];
   longint ready_low_from = -1;
   longint ready_high_at = -1;
@@ -52,7 +54,8 @@
 
   function bit is_dropped(fmc_group group);
     foreach (reset_edges[i])
-      if (reset_edges[i] >= group.transfer_edge && reset_edges[i] <= group.transfer_edge + 11) return 1;
+      if (reset_edges[i] >= group.transfer_edge - (scan_mode ? 3 : 0) && reset_edges[i] <= group.transfer_edge + 11)
+        return 1;
     return 0;
   endfunction
 
@@ -107,6 +110,15 @@
     if (seq_ready !== expected) fail($sformatf("seq_ready %b after edge %0d, expected %b", seq_ready, slot, expected));
   endfunction
 
+  // STOPPED takes its new value at edge 7 of the group, the edge before its decision leaves. A group whose
+  // decision a reset dropped may or may not have set it.
+  function void stopped_after(fmc_group group, bit certain);
+    int value;
+    value = model.stopped;
+    if (!certain && value != stopped_last) value = RUN_UNKNOWN;
+    set_stopped(edge_times[(group.transfer_edge + 10) % 64], value);
+  endfunction
+
   // RUN of a group taken while a write of CTRL crossed, told by its decision
   function bit resolve_run(fmc_group group);
     bit run;
@@ -148,11 +160,13 @@
       dropped++;
       if (dec_valid !== 1'b0) fail({"decision left for a group in flight at a vector reset: ", group.text()});
       void'(model.apply_group(group, group.run != 0, 1));
+      stopped_after(group, 0);
       return;
     end
     if (dec_valid !== 1'b1) begin
       fail($sformatf("no decision after edge %0d for %s", slot, group.text()));
       void'(model.apply_group(group, group.run == 1));
+      stopped_after(group, 0);
       return;
     end
 
@@ -170,6 +184,7 @@
     end
     eligible = run ? model.eligible_fails(group) : 0;
     expected = model.apply_group(group, run);
+    stopped_after(group, 1);
     seen.action = dec_action;
     seen.label = dec_label;
     seen.vaddr = dec_vaddr;
diff -ruN a/tb/fmc_tb.sv b/tb/fmc_tb.sv
--- a/tb/fmc_tb.sv
+++ b/tb/fmc_tb.sv
@@ -130,6 +130,7 @@
   `include "fmc_runs_stream.svh"
   `include "fmc_runs_bus.svh"
   `include "fmc_runs_reset.svh"
+  `include "fmc_runs_stopped.svh"
 
   // clocks
 
@@ -227,6 +228,9 @@
 
   task automatic finish_run();
     wait_pipeline_empty();
+    bus_verify(STATUS);
+    note($sformatf("STATUS reads: %0d with STOPPED 0, %0d with 1, %0d with either, after %0d STOP decisions",
+                   stopped_reads[0], stopped_reads[1], stopped_reads[RUN_UNKNOWN], model.action_count[STOP]));
     if (model.unknown_reads != 0)
       fail($sformatf("the model used %0d table words that the bench never loaded, last %s", model.unknown_reads,
                      model.unknown_word));
