diff -ruN a/rtl/fmc_reset_control.v b/rtl/fmc_reset_control.v
--- a/rtl/fmc_reset_control.v
+++ b/rtl/fmc_reset_control.v
@@ -21,10 +21,11 @@
 
   reg reset_hold;
 
-  // seq_ready is loaded from the same stage, so it rises with the release of the input registers
+  // seq_ready is loaded from what the registers' reset follows: in function the synchronizer's second stage,
+  // so that it changes one edge before reset_hold does; in scan mode the pin, as the bypass below takes it
   always @(posedge vec_clk) begin
     reset_hold <= ~vector_released;
-    seq_ready <= vector_released;
+    seq_ready <= scan_mode ? vec_rst_n : vector_released;
   end
 
   assign vector_reset = scan_mode ? ~vec_rst_n : reset_hold;
diff -ruN a/rtl/fmc_top.v b/rtl/fmc_top.v
--- a/rtl/fmc_top.v
+++ b/rtl/fmc_top.v
@@ -94,7 +94,8 @@
     .fabric_ready(fabric_ready)
   );
 
-  // sequencer input registers (edge -3)
+  // sequencer input registers (edge -3). They take a group only at an edge at which seq_ready was 1: in scan
+  // mode they leave the reset at the same edge at which seq_ready rises.
   wire        run;
   wire        group_valid;
   wire        group_run;
@@ -108,7 +109,7 @@
     .reset(reset),
     .scan_en(scan_en),
     .run(run),
-    .seq_valid(seq_valid),
+    .seq_valid(seq_valid & seq_ready),
     .seq_start(seq_start),
     .seq_vaddr(seq_vaddr),
     .seq_label(seq_label),
