diff -ruN a/model/fmc_model.sv b/model/fmc_model.sv
--- a/model/fmc_model.sv
+++ b/model/fmc_model.sv
@@ -174,6 +174,7 @@
     bit [7:0] first_label [ALL_CHANNELS];
     bit mask_flag [ALL_CHANNELS];
     int pointer [PARTS][LANES];
+    bit dropped [PARTS][LANES];
 
     // control and decision state
     bit run;
@@ -220,7 +221,7 @@
       vector_reset();
     endfunction
 
-    // fail histories, mask flags, bank pointers and full flags, C, K, STOPPED and BRANCHED
+    // fail histories, mask flags, bank pointers, full and dropped flags, C, K, STOPPED and BRANCHED
     function void clear_state();
       foreach (fail_count[channel]) begin
         fail_count[channel] = 0;
@@ -229,7 +230,10 @@
         first_label[channel] = 0;
         mask_flag[channel] = 0;
       end
-      foreach (pointer[part, lane]) pointer[part][lane] = 0;
+      foreach (pointer[part, lane]) begin
+        pointer[part][lane] = 0;
+        dropped[part][lane] = 0;
+      end
       test_fails = 0;
       continues = 0;
       stopped = 0;
@@ -411,6 +415,7 @@
           if (lane_map[lane] == 0) continue;
           if (pointer[part][lane] >= BANK_RECORDS) begin
             dropped_records++;
+            dropped[part][lane] = 1;
             continue;
           end
           record = {group.vaddr + 24'(lane), group.label, lane_map[lane]};
@@ -509,8 +514,8 @@
           end
         end else if (word < 12'he00) begin
           if (!write)
-            reply.allowed.push_back({15'd0, pointer[part][word[1:0]] == BANK_RECORDS, 7'd0,
-                                     9'(pointer[part][word[1:0]])});
+            reply.allowed.push_back({14'd0, dropped[part][word[1:0]], pointer[part][word[1:0]] == BANK_RECORDS,
+                                     7'd0, 9'(pointer[part][word[1:0]])});
         end else begin
           if (!write) reply.allowed.push_back(0);
         end
diff -ruN a/rtl/fmc_access_port.v b/rtl/fmc_access_port.v
--- a/rtl/fmc_access_port.v
+++ b/rtl/fmc_access_port.v
@@ -19,6 +19,7 @@
   modes,
   bank_data,
   bank_pointers,
+  bank_dropped,
   fail_counts,
   stickies,
   mask_flags,
@@ -48,6 +49,7 @@
   input  wire [63:0]            modes;
   input  wire [255:0]           bank_data;
   input  wire [35:0]            bank_pointers;
+  input  wire [3:0]             bank_dropped;
   input  wire [16*CHANNELS-1:0] fail_counts;
   input  wire [CHANNELS-1:0]    stickies;
   input  wire [CHANNELS-1:0]    mask_flags;
@@ -113,7 +115,8 @@
         default: register_word = 32'd0;
       endcase
     end else if (region == REGION_STATUS) begin
-      register_word = {15'd0, bank_pointers[9*address[1:0]+8], 7'd0, bank_pointers[9*address[1:0] +: 9]};
+      register_word = {14'd0, bank_dropped[address[1:0]], bank_pointers[9*address[1:0]+8], 7'd0,
+                       bank_pointers[9*address[1:0] +: 9]};
     end
   end
 
diff -ruN a/rtl/fmc_capture_bank.v b/rtl/fmc_capture_bank.v
--- a/rtl/fmc_capture_bank.v
+++ b/rtl/fmc_capture_bank.v
@@ -14,7 +14,8 @@
   input  wire [31:0] access_wdata,
   input  wire        read_capture,
   output reg  [63:0] read_data,
-  output reg  [8:0]  pointer
+  output reg  [8:0]  pointer,
+  output reg         dropped
 );
 
   wire full = pointer[8];
@@ -71,6 +72,14 @@
       pointer <= pointer + 9'd1;
   end
 
+  // a record lost to the full bank
+  always @(posedge clk) begin
+    if (reset | clear)
+      dropped <= 1'b0;
+    else if (record_valid & (|fail_map) & full)
+      dropped <= 1'b1;
+  end
+
   fmc_sram_256x64 u_sram (
     .clk(clk),
     .enable(sram_enable),
diff -ruN a/rtl/fmc_part.v b/rtl/fmc_part.v
--- a/rtl/fmc_part.v
+++ b/rtl/fmc_part.v
@@ -189,6 +189,7 @@
   wire [63:0] modes;
   wire [255:0] bank_data;
   wire [35:0] bank_pointers;
+  wire [3:0]  bank_dropped;
   wire [16*CHANNELS-1:0] fail_counts;
   wire [CHANNELS-1:0] stickies;
   wire [CHANNELS-1:0] mask_flags;
@@ -216,6 +217,7 @@
     .modes(modes),
     .bank_data(bank_data),
     .bank_pointers(bank_pointers),
+    .bank_dropped(bank_dropped),
     .fail_counts(fail_counts),
     .stickies(stickies),
     .mask_flags(mask_flags),
@@ -306,7 +308,8 @@
         .access_wdata(access_wdata),
         .read_capture(bank_capture[lane]),
         .read_data(bank_data[64*lane +: 64]),
-        .pointer(bank_pointers[9*lane +: 9])
+        .pointer(bank_pointers[9*lane +: 9]),
+        .dropped(bank_dropped[lane])
       );
     end
   endgenerate
diff -ruN a/tb/fmc_bus.svh b/tb/fmc_bus.svh
--- a/tb/fmc_bus.svh
+++ b/tb/fmc_bus.svh
@@ -170,6 +170,9 @@
   // STATUS reads by the value of each flag they allowed: 0, 1 or either
   int flag_reads [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
 
+  // bank status reads by their DROPPED bit
+  int drop_reads [2] = '{0, 0};
+
   function string flag_name(int flag);
     return flag == STOPPED_FLAG ? "STOPPED" : "BRANCHED";
   endfunction
@@ -382,6 +385,7 @@
       flag_reads[STOPPED_FLAG][model.stopped_seen]++;
       flag_reads[BRANCHED_FLAG][model.branched_seen]++;
     end
+    if (address[16:14] < PARTS && address[13:2] >= 'hc00 && address[13:2] < 'he00) drop_reads[bus_rdata[17]]++;
     index = model.sram_index(address);
     if (index >= 0 && size == 2 && address[1:0] == 0) model.settle_word(index, bus_rdata);
   endfunction
diff -ruN a/tb/fmc_runs_bus.svh b/tb/fmc_runs_bus.svh
--- a/tb/fmc_runs_bus.svh
+++ b/tb/fmc_runs_bus.svh
@@ -269,4 +269,6 @@
     read_everything();
     for (int part = 0; part < PARTS; part++)
       for (int bank = 0; bank < LANES; bank++) bus_verify(status_address(part, bank));
+
+    drop_tests();
   endtask
diff -ruN a/tb/fmc_runs_dropped.svh b/tb/fmc_runs_dropped.svh
--- a/tb/fmc_runs_dropped.svh
+++ b/tb/fmc_runs_dropped.svh
@@ -0,0 +1,207 @@
+  // DROPPED
+
+  // a label that compares every channel and never stops or branches
+  localparam int DROP_LABEL = 210;
+
+  // banks as a set of 16, bit 4p + l for lane l of partition p
+  localparam int BANKS = PARTS * LANES;
+
+  function bit [BANKS-1:0] bank_bit(int part, int bank);
+    return BANKS'(1) << (4 * part + bank);
+  endfunction
+
+  task automatic load_drop_label();
+    write_label_modes(DROP_LABEL, 0);
+    write_policy(DROP_LABEL, 65535, 0, 0, 0, 0);
+  endtask
+
+  // one group failing one channel in the lane of each given bank
+  function fmc_group drop_group(bit [BANKS-1:0] banks);
+    fmc_group group;
+    group = new_group(DROP_LABEL);
+    for (int part = 0; part < PARTS; part++)
+      for (int lane = 0; lane < LANES; lane++)
+        if (banks[4 * part + lane]) group.set_fail(part, rng.below(CHANNELS), lane, 2'(1 + rng.below(3)));
+    return group;
+  endfunction
+
+  // groups with RUN set, one a clock, until bank b has been offered counts[b] records
+  task automatic fill_banks(int counts [BANKS]);
+    int most;
+    most = 0;
+    foreach (counts[bank]) if (counts[bank] > most) most = counts[bank];
+    for (int i = 0; i < most; i++) begin
+      bit [BANKS-1:0] banks;
+      foreach (counts[bank]) banks[bank] = counts[bank] > i;
+      offer_paced(drop_group(banks));
+    end
+    wait_pipeline_empty();
+  endtask
+
+  task automatic fill_same(bit [BANKS-1:0] banks, int records);
+    int counts [BANKS];
+    foreach (counts[bank]) counts[bank] = banks[bank] ? records : 0;
+    fill_banks(counts);
+  endtask
+
+  // status of every bank once RUN is clear, against the full and dropped banks that the scenario means
+  task automatic check_drops(bit [BANKS-1:0] full, bit [BANKS-1:0] dropped, string scenario);
+    bit [31:0] status;
+    wait_pipeline_empty();
+    model.settle_control(next_number);
+    for (int part = 0; part < PARTS; part++)
+      for (int bank = 0; bank < LANES; bank++) begin
+        int index;
+        bit model_full;
+        index = 4 * part + bank;
+        model_full = model.pointer[part][bank] == BANK_RECORDS;
+        if (model_full != full[index] || model.dropped[part][bank] != dropped[index])
+          fail($sformatf("bench scenario %s meant FULL %0d and DROPPED %0d in partition %0d bank %0d, the model %0d and %0d",
+                         scenario, full[index], dropped[index], part, bank, model_full, model.dropped[part][bank]));
+        bus_read(status_address(part, bank), status);
+        if (bus_status != OKAY || status[17:16] !== {dropped[index], full[index]})
+          fail($sformatf("%s: partition %0d bank %0d status %s 0x%08h, FULL expected %0d and DROPPED %0d", scenario,
+                         part, bank, status_name(bus_status), status, full[index], dropped[index]));
+      end
+  endtask
+
+  // a full bank, the record after it, groups with RUN clear, the last group before RUN falls and CLEAR
+  task automatic drop_tests();
+    fmc_group group;
+    bit [BANKS-1:0] dropped;
+    bit [31:0] status;
+    int reads;
+    load_drop_label();
+    bus_write(CTRL, 2);
+
+    set_run(1);
+    fill_same('1, BANK_RECORDS);
+    set_run(0);
+    check_drops('1, 0, "256 records in every bank");
+
+    for (int i = 0; i < 8; i++) offer(drop_group('1));
+    check_drops('1, 0, "full banks under groups with RUN clear");
+
+    dropped = bank_bit(1, 0) | bank_bit(1, 2);
+    set_run(1);
+    offer(drop_group(dropped));
+    wait_pipeline_empty();
+    set_run(0);
+    check_drops('1, dropped, "257th record in lanes 0 and 2 of one group");
+
+    dropped |= bank_bit(2, 3);
+    set_run(1);
+    offer(drop_group(bank_bit(2, 3)));
+    wait_pipeline_empty();
+    set_run(0);
+    check_drops('1, dropped, "257th record in lane 3 alone");
+
+    // RUN is cleared once the dropping group is taken, and the bank read at once after DRAINED
+    set_run(1);
+    for (int i = 0; i < 4; i++) offer(drop_group(0));
+    group = drop_group(bank_bit(3, 1));
+    offer(group);
+    while (group.transfer_edge < 0) @(negedge vec_clk);
+    set_run(0);
+    reads = 0;
+    do begin
+      bus_read(STATUS, status);
+      reads++;
+    end while (!status[1] && reads < 8);
+    if (!status[1]) fail($sformatf("DRAINED still 0 on read %0d after RUN was cleared", reads));
+    bus_read(status_address(3, 1), status);
+    if (bus_status != OKAY || status[17] !== 1'b1)
+      fail($sformatf("drop by the last group before RUN fell: bank status %s 0x%08h after DRAINED",
+                     status_name(bus_status), status));
+    dropped |= bank_bit(3, 1);
+    check_drops('1, dropped, "drop by the last group before RUN fell");
+
+    bus_write(CTRL, 2);
+    check_drops(0, 0, "CLEAR alone");
+  endtask
+
+  // bank counts for a reset trial: some empty, partly filled, exactly full and past full, at least one of the last
+  function void random_counts(ref int counts [BANKS]);
+    foreach (counts[bank])
+      case (rng.below(5))
+        0: counts[bank] = 0;
+        1: counts[bank] = rng.between(1, 255);
+        2: counts[bank] = BANK_RECORDS;
+        default: counts[bank] = BANK_RECORDS + rng.between(1, 4);
+      endcase
+    counts[rng.below(BANKS)] = BANK_RECORDS + 1;
+  endfunction
+
+  bit dropping = 0;
+
+  // A reset of one domain alone at its minimum length, from a random phase, with RUN set and groups dropping
+  // records (state 0), during the drain (1) or after it (2). The first access after the reset ends is made in
+  // the first cycle: a bank that had dropped where RUN is clear, else STATUS.
+  task automatic drop_reset(bit vector, int state);
+    int counts [BANKS];
+    bit [BANKS-1:0] full;
+    bit [BANKS-1:0] over;
+    string scenario;
+    int part;
+    int bank;
+    if (vector) scenario = "vector reset alone";
+    else scenario = "bus reset alone";
+    case (state)
+      0: scenario = {scenario, " in mid-traffic"};
+      1: scenario = {scenario, " during the drain"};
+      default: scenario = {scenario, " after the drain"};
+    endcase
+    note(scenario);
+    bus_write(CTRL, 2);
+    random_counts(counts);
+    foreach (counts[index]) begin
+      full[index] = counts[index] >= BANK_RECORDS;
+      over[index] = counts[index] > BANK_RECORDS;
+    end
+    do begin
+      part = rng.below(PARTS);
+      bank = rng.below(LANES);
+    end while (!over[4 * part + bank]);
+    set_run(1);
+    fill_banks(counts);
+    set_run(0);
+    check_drops(full, over, {scenario, ", before it"});
+    if (state != 2) set_run(1);
+
+    dropping = state != 2;
+    fork
+      while (dropping) offer_paced(drop_group(over & BANKS'(rng.next())));
+      begin
+        vec_cycles(rng.between(4, 40));
+        if (state == 1) begin
+          dropping = 0;
+          wait_offers_taken();
+          set_run(0);
+          vec_cycles(rng.below(6));
+        end
+        if (vector) begin
+          #(rng.below(int'(fab_period * 1000.0)) * 1ps);
+          vector_reset_fall();
+          vector_reset_rise();
+        end else begin
+          reset_both_at(0, 1, 0);
+          release_resets(1, 0);
+        end
+        probe_bus(model.run ? STATUS : status_address(part, bank));
+        if (!model.run && bus_rdata[17] !== !vector)
+          fail($sformatf("%s: first read of partition %0d bank %0d status 0x%08h", scenario, part, bank, bus_rdata));
+        vec_cycles(rng.between(4, 20));
+        dropping = 0;
+      end
+    join
+    wait_pipeline_empty();
+    if (model.run) set_run(0);
+    if (vector) check_drops(0, 0, scenario);
+    else check_drops(full, over, scenario);
+  endtask
+
+  // each reset in each state, from random counts and phases
+  task automatic drop_reset_trials();
+    load_drop_label();
+    for (int trial = 0; trial < 6; trial++) drop_reset(trial % 2, trial / 2);
+  endtask
diff -ruN a/tb/fmc_runs_reset.svh b/tb/fmc_runs_reset.svh
--- a/tb/fmc_runs_reset.svh
+++ b/tb/fmc_runs_reset.svh
@@ -129,6 +129,9 @@
         bus_verify(model.word_address(index));
 
     flag_resets(1);
+
+    load_drop_label();
+    drop_reset(1, 0);
   endtask
 
   // fabric reset
@@ -180,6 +183,10 @@
     end
 
     flag_resets(0);
+
+    load_drop_label();
+    drop_reset(0, 0);
+    drop_reset(0, 2);
   endtask
 
   // reset phases
@@ -252,4 +259,6 @@
     for (int word = 0; word < 32; word++) bus_verify(POLICY + 17'(4 * word));
     for (int flag = 0; flag < 2; flag++)
       if (flag_reads[flag][1] == 0) fail($sformatf("no STATUS read around the resets saw %s set", flag_name(flag)));
+
+    drop_reset_trials();
   endtask
diff -ruN a/tb/fmc_tb.sv b/tb/fmc_tb.sv
--- a/tb/fmc_tb.sv
+++ b/tb/fmc_tb.sv
@@ -131,6 +131,7 @@
   `include "fmc_runs_bus.svh"
   `include "fmc_runs_reset.svh"
   `include "fmc_runs_stopped.svh"
+  `include "fmc_runs_dropped.svh"
 
   // clocks
 
@@ -233,6 +234,7 @@
       note($sformatf("STATUS reads: %0d with %s 0, %0d with 1, %0d with either, after %0d %s decisions",
                      flag_reads[flag][0], flag_name(flag), flag_reads[flag][1], flag_reads[flag][RUN_UNKNOWN],
                      model.action_count[flag_action(flag)], action_name(flag_action(flag))));
+    note($sformatf("bank status reads: %0d with DROPPED 0, %0d with 1", drop_reads[0], drop_reads[1]));
     if (model.unknown_reads != 0)
       fail($sformatf("the model used %0d table words that the bench never loaded, last %s", model.unknown_reads,
                      model.unknown_word));
