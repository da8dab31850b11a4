diff -ruN a/model/fmc_model.sv b/model/fmc_model.sv
--- a/model/fmc_model.sv
+++ b/model/fmc_model.sv
@@ -180,14 +180,16 @@
     bit [15:0] test_fails;
     bit [15:0] continues;
     bit stopped;
+    bit branched;
     bit rise_pending;
     int rise_number;
     bit clear_pending;
     int clear_number;
 
-    // DRAINED and STOPPED as the bench times them: 0, 1, or RUN_UNKNOWN for either
+    // DRAINED, STOPPED and BRANCHED as the bench times them: 0, 1, or RUN_UNKNOWN for either
     int drained;
     int stopped_seen;
+    int branched_seen;
 
     // what the groups reached, for the scenarios' own checks
     int action_count [4];
@@ -214,10 +216,11 @@
       unknown_word = "";
       drained = 1;
       stopped_seen = 0;
+      branched_seen = 0;
       vector_reset();
     endfunction
 
-    // fail histories, mask flags, bank pointers and full flags, C, K and STOPPED
+    // fail histories, mask flags, bank pointers and full flags, C, K, STOPPED and BRANCHED
     function void clear_state();
       foreach (fail_count[channel]) begin
         fail_count[channel] = 0;
@@ -230,6 +233,7 @@
       test_fails = 0;
       continues = 0;
       stopped = 0;
+      branched = 0;
     endfunction
 
     function void vector_reset();
@@ -354,6 +358,7 @@
         test_fails = 0;
         continues = 0;
         stopped = 0;
+        branched = 0;
       end
       if (rise_pending && group.number >= rise_number) rise_pending = 0;
       if (group.start)
@@ -445,6 +450,7 @@
       end else if (word_a[25]) begin
         decision.action = BRANCH;
         decision.label = word_a[23:16];
+        branched = 1;
       end else begin
         decision.action = MASK;
       end
@@ -535,13 +541,14 @@
           end
           14'h4: begin
             if (!write) begin
-              for (int stopped_bit = 0; stopped_bit < 2; stopped_bit++) begin
-                if (stopped_seen != RUN_UNKNOWN && stopped_seen != stopped_bit) continue;
+              for (int flags = 0; flags < 4; flags++) begin
+                if (stopped_seen != RUN_UNKNOWN && stopped_seen != flags % 2) continue;
+                if (branched_seen != RUN_UNKNOWN && branched_seen != flags / 2) continue;
                 if (run) begin
-                  reply.allowed.push_back({29'd0, 1'(stopped_bit), 2'b01});
+                  reply.allowed.push_back({28'd0, 2'(flags), 2'b01});
                 end else begin
-                  if (drained != 1) reply.allowed.push_back({29'd0, 1'(stopped_bit), 2'b00});
-                  if (drained != 0) reply.allowed.push_back({29'd0, 1'(stopped_bit), 2'b10});
+                  if (drained != 1) reply.allowed.push_back({28'd0, 2'(flags), 2'b00});
+                  if (drained != 0) reply.allowed.push_back({28'd0, 2'(flags), 2'b10});
                 end
               end
             end
diff -ruN a/rtl/fmc_access_engine.v b/rtl/fmc_access_engine.v
--- a/rtl/fmc_access_engine.v
+++ b/rtl/fmc_access_engine.v
@@ -12,6 +12,7 @@
   input  wire        run,
   input  wire        drained,
   input  wire        stopped,
+  input  wire        branched,
   output wire        run_write,
   output wire        run_value,
   output wire        clear_request,
@@ -90,7 +91,7 @@
   always @* begin
     case (offset)
       12'd0: control_word = {31'd0, run};
-      12'd1: control_word = {29'd0, stopped, drained, run};
+      12'd1: control_word = {28'd0, branched, stopped, drained, run};
       12'd2: control_word = {continue_count, test_count};
       default: control_word = 32'd0;
     endcase
diff -ruN a/rtl/fmc_decision.v b/rtl/fmc_decision.v
--- a/rtl/fmc_decision.v
+++ b/rtl/fmc_decision.v
@@ -23,7 +23,8 @@
   output reg  [1:0]  dec_action,
   output reg  [7:0]  dec_label,
   output reg  [23:0] dec_vaddr,
-  output reg         stopped
+  output reg         stopped,
+  output reg         branched
 );
 
   localparam [1:0] ACTION_PASS = 2'd0;
@@ -195,6 +196,16 @@
       stopped <= 1'b0;
   end
 
+  // BRANCHED (edge 7), set by a BRANCH decision and cleared as STOPPED is
+  always @(posedge clk) begin
+    if (reset | clear)
+      branched <= 1'b0;
+    else if (action == ACTION_BRANCH)
+      branched <= 1'b1;
+    else if (run & restart)
+      branched <= 1'b0;
+  end
+
   // decision (edge 7)
   reg        decision_valid;
   reg [1:0]  decision_action;
diff -ruN a/rtl/fmc_top.v b/rtl/fmc_top.v
--- a/rtl/fmc_top.v
+++ b/rtl/fmc_top.v
@@ -363,6 +363,7 @@
   wire [15:0] test_count;
   wire [15:0] continue_count;
   wire        stopped;
+  wire        branched;
 
   fmc_decision u_decision (
     .clk(vec_clk),
@@ -389,7 +390,8 @@
     .dec_action(dec_action),
     .dec_label(dec_label),
     .dec_vaddr(dec_vaddr),
-    .stopped(stopped)
+    .stopped(stopped),
+    .branched(branched)
   );
 
   // control registers
@@ -429,6 +431,7 @@
     .run(run),
     .drained(drained),
     .stopped(stopped),
+    .branched(branched),
     .run_write(run_write),
     .run_value(run_value),
     .clear_request(clear_request),
diff -ruN a/tb/fmc_bus.svh b/tb/fmc_bus.svh
--- a/tb/fmc_bus.svh
+++ b/tb/fmc_bus.svh
@@ -159,43 +159,63 @@
     return RUN_UNKNOWN;
   endfunction
 
-  // STOPPED as the design holds it over time: each entry is its value from that time on, RUN_UNKNOWN for
-  // either, and entries are kept in time order
-  realtime stopped_change_time [$];
-  int stopped_change_value [$];
-  int stopped_last = 0;
+  // STOPPED and BRANCHED as the design holds them over time: each entry is a flag's value from that time on,
+  // RUN_UNKNOWN for either, and entries are kept in time order
+  localparam int STOPPED_FLAG = 0;
+  localparam int BRANCHED_FLAG = 1;
+  realtime flag_change_time [2][$];
+  int flag_change_value [2][$];
+  int flag_last [2] = '{0, 0};
 
-  // STATUS reads by the STOPPED they allowed: 0, 1 or either
-  int stopped_reads [3] = '{0, 0, 0};
+  // STATUS reads by the value of each flag they allowed: 0, 1 or either
+  int flag_reads [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
 
-  function void set_stopped(realtime at, int value);
+  function string flag_name(int flag);
+    return flag == STOPPED_FLAG ? "STOPPED" : "BRANCHED";
+  endfunction
+
+  function void set_flag(int flag, realtime at, int value);
     int index;
-    if (value == stopped_last) return;
-    stopped_last = value;
-    index = stopped_change_time.size();
-    while (index > 0 && stopped_change_time[index - 1] > at) index--;
-    stopped_change_time.insert(index, at);
-    stopped_change_value.insert(index, value);
+    if (value == flag_last[flag]) return;
+    flag_last[flag] = value;
+    index = flag_change_time[flag].size();
+    while (index > 0 && flag_change_time[flag][index - 1] > at) index--;
+    flag_change_time[flag].insert(index, at);
+    flag_change_value[flag].insert(index, value);
+  endfunction
+
+  function void clear_flags(realtime at);
+    set_flag(STOPPED_FLAG, at, 0);
+    set_flag(BRANCHED_FLAG, at, 0);
   endfunction
 
-  // STOPPED as it may be seen by a read between start and finish. The access engine samples it at the third
-  // vec_clk edge after the request rises, which is two fab_clk and two vec_clk periods or more after the
-  // address phase, and three fab_clk and two vec_clk periods or more before the transfer ends.
-  function int stopped_window(realtime start, realtime finish);
+  // The access engine samples STATUS at the third vec_clk edge after the request rises, two fab_clk edges after
+  // the address phase ends, or later when the request waits for the previous acknowledge to fall. The edge is
+  // worked out from the clocks, since a bound in whole periods would accept a flag set one edge late. A request
+  // within 0.1 ns of an edge may be caught there or at the next edge, and the earlier one is taken.
+  function realtime first_status_sample(realtime start);
+    realtime request;
+    request = start + 2 * fab_period;
+    return vec_start + vec_period * ($floor((request - 0.1 - vec_start) / vec_period) + 3);
+  endfunction
+
+  // a flag as it may be seen by a read between start and finish, which ends three fab_clk and two vec_clk
+  // periods or more after the sampling edge
+  function int flag_window(int flag, realtime start, realtime finish);
     realtime earliest;
     realtime latest;
     bit seen [2];
     bit settled;
-    earliest = start + 2 * fab_period + 2 * vec_period - 0.05;
+    earliest = first_status_sample(start) + 0.05;
     latest = finish - 3 * fab_period - 2 * vec_period + 0.05;
     if (latest < earliest) fail($sformatf("STATUS read took %0.1f ns, less than the crossing allows", finish - start));
     seen = '{0, 0};
     settled = 0;
-    for (int i = stopped_change_time.size() - 1; i >= 0 && !settled; i--) begin
-      if (stopped_change_time[i] > latest) continue;
-      if (stopped_change_value[i] != 1) seen[0] = 1;
-      if (stopped_change_value[i] != 0) seen[1] = 1;
-      settled = stopped_change_time[i] <= earliest;
+    for (int i = flag_change_time[flag].size() - 1; i >= 0 && !settled; i--) begin
+      if (flag_change_time[flag][i] > latest) continue;
+      if (flag_change_value[flag][i] != 1) seen[0] = 1;
+      if (flag_change_value[flag][i] != 0) seen[1] = 1;
+      settled = flag_change_time[flag][i] <= earliest;
     end
     if (!settled) seen[0] = 1;
     if (seen[0] && seen[1]) return RUN_UNKNOWN;
@@ -325,7 +345,7 @@
         if (vec_fall_time < 0 || (vec_rise_time > vec_fall_time && vec_rise_time + reset_reach() < drain_from_min))
           drain_write_end = bus_end;
       end
-      if (bus_status == OKAY && wdata[1] && !reply.error) set_stopped(bus_end, 0);
+      if (bus_status == OKAY && wdata[1] && !reply.error) clear_flags(bus_end);
       set_run_flag(model.run);
       trace($sformatf("%s: %s, RUN now %0d", what, status_name(bus_status), run_flag));
     end
@@ -341,7 +361,10 @@
       reply = control_reply;
     end else begin
       model.drained = drained_window(bus_start, bus_end);
-      if (!write && size == 2 && address == STATUS) model.stopped_seen = stopped_window(bus_start, bus_end);
+      if (!write && size == 2 && address == STATUS) begin
+        model.stopped_seen = flag_window(STOPPED_FLAG, bus_start, bus_end);
+        model.branched_seen = flag_window(BRANCHED_FLAG, bus_start, bus_end);
+      end
       reply = model.access(write, address, size, wdata, next_number);
     end
     trace($sformatf("%s from %0.1f ns: %s 0x%08h, model %s", what, bus_start, status_name(bus_status), bus_rdata,
@@ -355,7 +378,10 @@
       fail($sformatf("%s read 0x%08h, expected %s", what, bus_rdata, reply.text()));
       return;
     end
-    if (address == STATUS && size == 2) stopped_reads[model.stopped_seen]++;
+    if (address == STATUS && size == 2) begin
+      flag_reads[STOPPED_FLAG][model.stopped_seen]++;
+      flag_reads[BRANCHED_FLAG][model.branched_seen]++;
+    end
     index = model.sram_index(address);
     if (index >= 0 && size == 2 && address[1:0] == 0) model.settle_word(index, bus_rdata);
   endfunction
diff -ruN a/tb/fmc_resets.svh b/tb/fmc_resets.svh
--- a/tb/fmc_resets.svh
+++ b/tb/fmc_resets.svh
@@ -70,23 +70,28 @@
     ready_high_at = vec_edges + 4;
     trace($sformatf("vec_rst_n rises after edge %0d", vec_edges));
     model.vector_reset();
-    set_stopped($realtime, 0);
+    clear_flags($realtime);
     set_run_flag(0);
     drain_from_min = $realtime + 3 * vec_period;
     drain_from_max = $realtime + 5 * vec_period;
     drain_write_end = -1;
   endtask
 
-  // the bus reset changes after a rising edge of fab_clk, so that the master sees it at the falling edge before
-  // the slave samples it
-  task automatic fabric_reset_fall();
+  // The bus reset changes a quarter period after a rising edge of fab_clk, so that the master sees it at the
+  // falling edge before the slave samples it. A change at the rising edge itself, even non-blocking, can reach
+  // the reset monitor at that edge and a slave behind a gate on the pin (a mutant build) only at the next one.
+  task automatic drive_fabric_reset(bit value);
     @(posedge fab_clk);
-    fab_rst_n <= 0;
+    #((fab_high_ps / 2) * 1ps);
+    fab_rst_n = value;
+  endtask
+
+  task automatic fabric_reset_fall();
+    drive_fabric_reset(0);
   endtask
 
   task automatic fabric_reset_rise();
-    @(posedge fab_clk);
-    fab_rst_n <= 1;
+    drive_fabric_reset(1);
     fab_slot();
   endtask
 
@@ -102,10 +107,9 @@
     bus_idle(1);
   endtask
 
-  // power-on reset of both domains
+  // power-on reset of both domains. The bus reset has been low since bench_idle, before the first clock edge.
   task automatic reset_both(int cycles);
     vector_reset_fall();
-    fab_rst_n = 0;
     while (vec_edges < ready_low_from) @(negedge vec_clk);
     checking = 1;
     repeat (cycles) @(negedge fab_clk);
diff -ruN a/tb/fmc_runs_bus.svh b/tb/fmc_runs_bus.svh
--- a/tb/fmc_runs_bus.svh
+++ b/tb/fmc_runs_bus.svh
@@ -154,7 +154,8 @@
     note($sformatf("DRAINED at 2 edges after the write: %0d reads of 0, %0d of 1", drained_early[0],
                    drained_early[1]));
 
-    stopped_race();
+    flag_race(STOPPED_FLAG);
+    flag_race(BRANCHED_FLAG);
   endtask
 
   // capture, readout and a vector reset in mid-traffic
diff -ruN a/tb/fmc_runs_reset.svh b/tb/fmc_runs_reset.svh
--- a/tb/fmc_runs_reset.svh
+++ b/tb/fmc_runs_reset.svh
@@ -128,7 +128,7 @@
           (model.word_other[index].size() != 0 || rng.below(16) == 0))
         bus_verify(model.word_address(index));
 
-    stopped_resets(1);
+    flag_resets(1);
   endtask
 
   // fabric reset
@@ -179,7 +179,7 @@
       end
     end
 
-    stopped_resets(0);
+    flag_resets(0);
   endtask
 
   // reset phases
@@ -196,6 +196,10 @@
       for (int part = 0; part < PARTS; part++) bus_write(part_address(part, 2 * label), same_modes(0));
     for (int word = 0; word < 16; word++) bus_write(POLICY + 17'(4 * (16 + word)), rng.next());
 
+    // random policies may leave no label that stops or branches, so label 6 stops and label 7 branches
+    write_policy(6, 0, 0, 1, 0, 0);
+    write_policy(7, 0, 'h77, 0, 1, 0);
+
     fork
       feed_groups(0, 8, 6, 1);
       begin
@@ -229,6 +233,7 @@
               end
             join
             probe_bus(CTRL);
+            bus_verify(STATUS);
             if (!model.run && address != STATUS && address != CTRL) begin
               wait_drained();
               bus_verify(address);
@@ -245,4 +250,6 @@
         bus_verify(part_address(part, 2 * label + 1));
       end
     for (int word = 0; word < 32; word++) bus_verify(POLICY + 17'(4 * word));
+    for (int flag = 0; flag < 2; flag++)
+      if (flag_reads[flag][1] == 0) fail($sformatf("no STATUS read around the resets saw %s set", flag_name(flag)));
   endtask
diff -ruN a/tb/fmc_runs_stopped.svh b/tb/fmc_runs_stopped.svh
--- a/tb/fmc_runs_stopped.svh
+++ b/tb/fmc_runs_stopped.svh
@@ -1,128 +1,156 @@
-  // STOPPED
+  // STOPPED and BRANCHED
 
-  // a label that compares every channel and stops on the first failing group
+  // labels that compare every channel, one stopping and one branching on the first failing group
   localparam int STOP_LABEL = 200;
+  localparam int BRANCH_LABEL = 201;
 
-  task automatic load_stop_label();
+  function int flag_label(int flag);
+    return flag == STOPPED_FLAG ? STOP_LABEL : BRANCH_LABEL;
+  endfunction
+
+  function int flag_action(int flag);
+    return flag == STOPPED_FLAG ? STOP : BRANCH;
+  endfunction
+
+  task automatic load_flag_labels();
     write_label_modes(STOP_LABEL, 0);
     write_policy(STOP_LABEL, 0, 0, 1, 0, 0);
+    write_label_modes(BRANCH_LABEL, 0);
+    write_policy(BRANCH_LABEL, 0, 'hb1, 0, 1, 0);
   endtask
 
-  // a test of three groups on that label, the last one stopping if asked
-  task automatic offer_stop_test(bit stops, bit start = 1);
+  // a test of three groups, the second stopping and the third branching if asked
+  task automatic offer_flags_test(bit [1:0] sets, bit start = 1);
     offer_expect(STOP_LABEL, start, 0, PASS);
-    offer_expect(STOP_LABEL, 0, 0, PASS);
-    offer_expect(STOP_LABEL, 0, stops ? 1 + rng.below(8) : 0, stops ? STOP : PASS);
+    for (int flag = 0; flag < 2; flag++)
+      offer_expect(flag_label(flag), 0, sets[flag] ? 1 + rng.below(8) : 0, sets[flag] ? flag_action(flag) : PASS);
   endtask
 
-  // STATUS once the pipeline is empty, against the STOPPED that the scenario means. The model is settled first,
-  // because a CLEAR has acted by the time its write ended.
-  task automatic check_stopped(bit expected, string scenario);
+  // STATUS once the pipeline is empty, against the flags that the scenario means (bit 0 STOPPED, bit 1
+  // BRANCHED). The model is settled first, because a CLEAR has acted by the time its write ended.
+  task automatic check_flags(bit [1:0] expected, string scenario);
     bit [31:0] status;
     wait_pipeline_empty();
     model.settle_control(next_number);
-    if (model.stopped != expected)
-      fail($sformatf("bench scenario %s meant STOPPED %0d, the model has %0d", scenario, expected, model.stopped));
+    if (model.stopped != expected[0] || model.branched != expected[1])
+      fail($sformatf("bench scenario %s meant STOPPED %0d and BRANCHED %0d, the model has %0d and %0d", scenario,
+                     expected[0], expected[1], model.stopped, model.branched));
     bus_read(STATUS, status);
-    if (bus_status != OKAY || status[2] !== expected)
-      fail($sformatf("%s: STATUS %s 0x%08h, STOPPED expected %0d", scenario, status_name(bus_status), status,
-                     expected));
+    if (bus_status != OKAY || status[3:2] !== expected)
+      fail($sformatf("%s: STATUS %s 0x%08h, STOPPED expected %0d and BRANCHED %0d", scenario,
+                     status_name(bus_status), status, expected[0], expected[1]));
   endtask
 
-  task automatic check_stopped_drained(bit expected, string scenario);
+  task automatic check_flags_drained(bit [1:0] expected, string scenario);
     wait_pipeline_empty();
     set_run(0);
     wait_drained();
-    check_stopped(expected, scenario);
+    check_flags(expected, scenario);
   endtask
 
-  // tests in one RUN, a test started by the rise of RUN, a STOP on the start group, CLEAR
-  task automatic stopped_tests();
-    load_stop_label();
+  // tests in one RUN, a test started by the rise of RUN, the start group setting the flag, CLEAR
+  task automatic flag_tests(int flag);
+    bit [1:0] set;
+    string sets;
+    set = 2'b01 << flag;
+    sets = flag == STOPPED_FLAG ? "stops" : "branches";
+    load_flag_labels();
 
     set_run(1);
-    offer_stop_test(1);
-    check_stopped(1, "test A stops");
-    offer_stop_test(0);
-    check_stopped_drained(0, "test A stops, test B passes");
+    offer_flags_test(set);
+    check_flags(set, {"test A ", sets});
+    offer_flags_test(0);
+    check_flags_drained(0, {"test A ", sets, ", test B passes"});
 
     set_run(1);
-    offer_stop_test(0);
-    check_stopped(0, "test A passes");
-    offer_stop_test(1);
-    check_stopped_drained(1, "test A passes, test B stops");
+    offer_flags_test(0);
+    check_flags(0, "test A passes");
+    offer_flags_test(set);
+    check_flags_drained(set, {"test A passes, test B ", sets});
 
-    // the bit is kept from the rise of RUN until the first group with RUN set
+    // the flag is kept from the rise of RUN until the first group with RUN set
     set_run(1);
-    check_stopped(1, "RUN set again before any group");
-    offer_stop_test(0, 0);
-    check_stopped_drained(0, "test started by the rise of RUN passes");
+    check_flags(set, "RUN set again before any group");
+    offer_flags_test(0, 0);
+    check_flags_drained(0, "test started by the rise of RUN passes");
 
     set_run(1);
-    offer_stop_test(1, 0);
-    check_stopped_drained(1, "test started by the rise of RUN stops");
+    offer_flags_test(set, 0);
+    check_flags_drained(set, {"test started by the rise of RUN ", sets});
 
     set_run(1);
-    offer_stop_test(0);
-    offer_expect(STOP_LABEL, 1, 3, STOP);
-    check_stopped_drained(1, "start group stops");
+    offer_flags_test(0);
+    offer_expect(flag_label(flag), 1, 3, flag_action(flag));
+    check_flags_drained(set, {"start group ", sets});
 
     bus_write(CTRL, 2);
-    check_stopped(0, "CLEAR");
+    check_flags(0, "CLEAR");
 
     set_run(1);
-    offer_stop_test(1);
-    check_stopped_drained(1, "test stops before CLEAR with RUN");
+    offer_flags_test(set);
+    check_flags_drained(set, {"test ", sets, " before CLEAR with RUN"});
     set_run(1, 1);
-    check_stopped(0, "CLEAR with RUN");
+    check_flags(0, "CLEAR with RUN");
     set_run(0);
   endtask
 
-  // only the vector reset clears it
-  task automatic stopped_resets(bit vector);
-    load_stop_label();
+  task automatic status_flag_tests();
+    flag_tests(STOPPED_FLAG);
+    flag_tests(BRANCHED_FLAG);
+
+    // both flags in one test, then a test that sets neither
+    set_run(1);
+    offer_flags_test(2'b11);
+    check_flags(2'b11, "test A stops and branches");
+    offer_flags_test(0);
+    check_flags_drained(0, "test A stops and branches, test B passes");
+  endtask
+
+  // only the vector reset clears the flags
+  task automatic flag_resets(bit vector);
+    load_flag_labels();
     set_run(1);
-    offer_stop_test(1);
-    check_stopped_drained(1, "test stops before the reset");
+    offer_flags_test(2'b11);
+    check_flags_drained(2'b11, "test stops and branches before the reset");
     if (vector) begin
       vector_reset_pulse();
       probe_bus(CTRL);
       wait_drained();
-      check_stopped(0, "vector reset alone");
+      check_flags(0, "vector reset alone");
     end else begin
       reset_both_at(rng.between(0, 3), 1, 0);
       release_resets(1, 0);
-      check_stopped(1, "bus reset alone");
+      check_flags(2'b11, "bus reset alone");
       set_run(1);
-      offer_stop_test(1);
+      offer_flags_test(2'b11);
       wait_pipeline_empty();
       reset_both_at(rng.between(0, 3), 1, 0);
       release_resets(1, 0);
-      check_stopped(1, "bus reset alone with RUN set");
+      check_flags(2'b11, "bus reset alone with RUN set");
       set_run(0);
     end
   endtask
 
-  // STATUS read from before to after the edge at which a STOP sets the bit. The judge allows either value while
-  // that edge lies in the read's window, so the sampling edge is worked out here as well: the third vec_clk edge
-  // after the request rises, two fab_clk edges after the address phase.
-  task automatic stopped_race();
+  // STATUS read from before to after the edge at which a STOP or BRANCH sets its flag, each read checked here
+  // against its own sampling edge: the third vec_clk edge after the request rises, two fab_clk edges after the
+  // address phase
+  task automatic flag_race(int flag);
     fmc_group group;
     realtime request_time;
     realtime phase;
     realtime sample_time;
-    realtime stop_time;
+    realtime set_time;
     bit expected;
     int outcomes [2] = '{0, 0};
     int at_edge = 0;
     int open = 0;
-    load_stop_label();
+    load_flag_labels();
     set_run(1);
     for (int trial = 0; trial < 36; trial++) begin
       offer_expect(STOP_LABEL, 1, 0, PASS);
       wait_pipeline_empty();
-      group = fail_group(STOP_LABEL, 0, 1);
-      group.expect_action = STOP;
+      group = fail_group(flag_label(flag), 0, 1);
+      group.expect_action = flag_action(flag);
       fork
         begin
           vec_cycles(trial % 3);
@@ -136,24 +164,26 @@
       join
       wait_pipeline_empty();
       if (bus_status != OKAY) continue;
-      if (model.stopped_seen == RUN_UNKNOWN) open++;
+      if ((flag == STOPPED_FLAG ? model.stopped_seen : model.branched_seen) == RUN_UNKNOWN) open++;
 
       // a request that rises within 0.1 ns of a vec_clk edge is left to the judge
       request_time = bus_start + 2 * fab_period;
       phase = request_time - vec_start - vec_period * $floor((request_time - vec_start) / vec_period);
       if (phase < 0.1 || phase > vec_period - 0.1) continue;
       sample_time = request_time - phase + 3 * vec_period;
-      stop_time = edge_times[(group.transfer_edge + 10) % 64];
-      expected = sample_time > stop_time - 0.1;
+      set_time = edge_times[(group.transfer_edge + 10) % 64];
+      expected = sample_time > set_time - 0.1;
       outcomes[expected]++;
-      if (expected && sample_time < stop_time + 0.1) at_edge++;
-      if (bus_rdata[2] !== expected)
-        fail($sformatf("STATUS sampled %0d edges from the edge that sets STOPPED read 0x%08h, STOPPED expected %0d",
-                       int'((sample_time - stop_time) / vec_period), bus_rdata, expected));
+      if (expected && sample_time < set_time + 0.1) at_edge++;
+      if (bus_rdata[2 + flag] !== expected)
+        fail($sformatf("STATUS sampled %0d edges from the edge that sets %s read 0x%08h, %s expected %0d",
+                       int'((sample_time - set_time) / vec_period), flag_name(flag), bus_rdata, flag_name(flag),
+                       expected));
     end
     set_run(0);
-    note($sformatf("STATUS racing a STOP: %0d reads sampled before the edge, %0d at it, %0d after it, %0d that the judge left open",
-                   outcomes[0], at_edge, outcomes[1] - at_edge, open));
+    note($sformatf("STATUS racing a %s: %0d reads sampled before the edge, %0d at it, %0d after it, %0d that the judge left open",
+                   action_name(flag_action(flag)), outcomes[0], at_edge, outcomes[1] - at_edge, open));
     if (outcomes[0] == 0 || at_edge == 0 || outcomes[1] == at_edge)
-      fail("STATUS reads did not sample before, at and after the edge at which a STOP sets STOPPED");
+      fail($sformatf("STATUS reads did not sample before, at and after the edge at which a %s sets %s",
+                     action_name(flag_action(flag)), flag_name(flag)));
   endtask
diff -ruN a/tb/fmc_runs_stream.svh b/tb/fmc_runs_stream.svh
--- a/tb/fmc_runs_stream.svh
+++ b/tb/fmc_runs_stream.svh
@@ -89,7 +89,7 @@
                    model.action_count[MASK], model.action_count[BRANCH], model.action_count[STOP]));
   endtask
 
-  // C, K and STOPPED once the pipeline is empty, with the scenario's own figures for C and K
+  // C, K and STATUS once the pipeline is empty, with the scenario's own figures for C and K
   task automatic check_counters(int test_fails, int continues);
     wait_pipeline_empty();
     if (model.test_fails != test_fails || model.continues != continues)
@@ -195,7 +195,7 @@
     for (int i = 0; i < 4; i++) offer_expect(1, i == 0, 50, PASS);
     check_counters(20, 20);
 
-    stopped_tests();
+    status_flag_tests();
   endtask
 
   // channel modes
diff -ruN a/tb/fmc_sequencer.svh b/tb/fmc_sequencer.svh
--- a/tb/fmc_sequencer.svh
+++ b/tb/fmc_sequencer.svh
@@ -110,13 +110,15 @@
     if (seq_ready !== expected) fail($sformatf("seq_ready %b after edge %0d, expected %b", seq_ready, slot, expected));
   endfunction
 
-  // STOPPED takes its new value at edge 7 of the group, the edge before its decision leaves. A group whose
-  // decision a reset dropped may or may not have set it.
-  function void stopped_after(fmc_group group, bit certain);
-    int value;
-    value = model.stopped;
-    if (!certain && value != stopped_last) value = RUN_UNKNOWN;
-    set_stopped(edge_times[(group.transfer_edge + 10) % 64], value);
+  // STOPPED and BRANCHED take their new values at edge 7 of the group, the edge before its decision leaves. A
+  // group whose decision a reset dropped may or may not have set them.
+  function void flags_after(fmc_group group, bit certain);
+    int value [2];
+    value = '{model.stopped, model.branched};
+    for (int flag = 0; flag < 2; flag++) begin
+      if (!certain && value[flag] != flag_last[flag]) value[flag] = RUN_UNKNOWN;
+      set_flag(flag, edge_times[(group.transfer_edge + 10) % 64], value[flag]);
+    end
   endfunction
 
   // RUN of a group taken while a write of CTRL crossed, told by its decision
@@ -160,13 +162,13 @@
       dropped++;
       if (dec_valid !== 1'b0) fail({"decision left for a group in flight at a vector reset: ", group.text()});
       void'(model.apply_group(group, group.run != 0, 1));
-      stopped_after(group, 0);
+      flags_after(group, 0);
       return;
     end
     if (dec_valid !== 1'b1) begin
       fail($sformatf("no decision after edge %0d for %s", slot, group.text()));
       void'(model.apply_group(group, group.run == 1));
-      stopped_after(group, 0);
+      flags_after(group, 0);
       return;
     end
 
@@ -184,7 +186,7 @@
     end
     eligible = run ? model.eligible_fails(group) : 0;
     expected = model.apply_group(group, run);
-    stopped_after(group, 1);
+    flags_after(group, 1);
     seen.action = dec_action;
     seen.label = dec_label;
     seen.vaddr = dec_vaddr;
diff -ruN a/tb/fmc_tb.sv b/tb/fmc_tb.sv
--- a/tb/fmc_tb.sv
+++ b/tb/fmc_tb.sv
@@ -229,8 +229,10 @@
   task automatic finish_run();
     wait_pipeline_empty();
     bus_verify(STATUS);
-    note($sformatf("STATUS reads: %0d with STOPPED 0, %0d with 1, %0d with either, after %0d STOP decisions",
-                   stopped_reads[0], stopped_reads[1], stopped_reads[RUN_UNKNOWN], model.action_count[STOP]));
+    for (int flag = 0; flag < 2; flag++)
+      note($sformatf("STATUS reads: %0d with %s 0, %0d with 1, %0d with either, after %0d %s decisions",
+                     flag_reads[flag][0], flag_name(flag), flag_reads[flag][1], flag_reads[flag][RUN_UNKNOWN],
+                     model.action_count[flag_action(flag)], action_name(flag_action(flag))));
     if (model.unknown_reads != 0)
       fail($sformatf("the model used %0d table words that the bench never loaded, last %s", model.unknown_reads,
                      model.unknown_word));
