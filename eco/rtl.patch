--- a/rtl/ffx_export.sv
+++ b/rtl/ffx_export.sv
@@ -21,6 +21,7 @@
   input  logic [31:0]           info_hash,
   input  logic [3:0]            info_count,
   input  logic                  info_reason,
+  input  logic [39:0]           info_time,
 
   output logic                  rd_valid,
   output logic [5:0]            rd_slot,
@@ -42,6 +43,7 @@
   localparam int QUOTIENT_W = 12;
   localparam int LOG_W = 13;
   localparam int RECORDS = 32;
+  localparam int REC_TIME_LSB = 176;
 
   // Schedule
   localparam logic [3:0] STEP_IDLE = 4'd0;
@@ -307,6 +309,7 @@
     beat0[REC_BYTES_LSB +: BYTES_W] = bytes;
     beat0[REC_SUM_LSB +: SUM_W] = sum;
     beat0[REC_ENTROPY_LSB +: 16] = 16'(entropy);
+    beat0[REC_TIME_LSB +: 40] = info_time;
   end
 
   assign beat1 = {rd_iat & kept_high, iat_low, 16'd0, rd_wlen & kept_high, wlen_low};
@@ -440,6 +443,20 @@
       ram_last <= read_address[0];
   end
 
+`ifndef SYNTHESIS
+  // info_time is not registered here: it must hold from the slot read to the
+  // beat-0 write.
+  logic [39:0] time_at_info;
+
+  always_ff @(posedge clk) begin
+    if (step == STEP_INFO)
+      time_at_info <= info_time;
+  end
+
+  assert property (@(posedge clk) disable iff (reset) write_beat0 |-> info_time == time_at_info)
+    else $error("info_time of slot %0d changed between the slot read and the beat-0 write", slot);
+`endif
+
   // Open-record flag for the abort beat
   // The reset lowers ex_tvalid at an unclocked time, so the receiver may or may not take the
   // beat offered at the edge where the reset lands. That beat counts as taken when it opens a
--- a/rtl/ffx_lookup.sv
+++ b/rtl/ffx_lookup.sv
@@ -46,6 +46,7 @@
   output logic [31:0]      info_hash,
   output logic [3:0]       info_count,
   output logic             info_reason,
+  output logic [39:0]      info_time,
   input  logic             free_valid,
   input  logic [5:0]       free_slot,
 
@@ -711,6 +712,7 @@
     .info_hash          (info_hash),
     .info_count         (info_count),
     .info_reason        (info_reason),
+    .info_time          (info_time),
     .close_allow        (queue_nearly_empty),
     .close_valid        (close_valid),
     .close_slot         (close_slot)
--- a/rtl/ffx_ring.sv
+++ b/rtl/ffx_ring.sv
@@ -33,7 +33,7 @@
 
   import ffx_pkg::*;
 
-  localparam logic [31:0] NODE_ID = 32'h4646_5801;
+  localparam logic [31:0] NODE_ID = 32'h4646_5802;
 
   typedef struct packed {
     logic        enable;
--- a/rtl/ffx_slots.sv
+++ b/rtl/ffx_slots.sv
@@ -56,6 +56,7 @@
   output logic [31:0]     info_hash,
   output logic [3:0]      info_count,
   output logic            info_reason,
+  output logic [39:0]     info_time,
 
   // idle close
   input  logic [3:0]      close_allow,
@@ -309,6 +310,7 @@
     info_hash <= {tag[info_slot], position_set[info_slot]};
     info_count <= count[info_slot];
     info_reason <= reason[info_slot];
+    info_time <= arrival[info_slot];
   end
 
 `ifndef SYNTHESIS
--- a/rtl/ffx_top.sv
+++ b/rtl/ffx_top.sv
@@ -219,6 +219,7 @@
   logic [31:0]      info_hash;
   logic [3:0]       info_count;
   logic             info_reason;
+  logic [39:0]      info_time;
   logic             free_valid;
   logic [5:0]       free_slot;
   logic [3:0][31:0] untracked_count;
@@ -254,6 +255,7 @@
     .info_hash           (info_hash),
     .info_count          (info_count),
     .info_reason         (info_reason),
+    .info_time           (info_time),
     .free_valid          (free_valid),
     .free_slot           (free_slot),
     .untracked_count     (untracked_count),
@@ -436,6 +438,7 @@
     .info_hash   (info_hash),
     .info_count  (info_count),
     .info_reason (info_reason),
+    .info_time   (info_time),
     .rd_valid    (rd_valid),
     .rd_slot     (rd_slot),
     .rd_half     (rd_half),
@@ -473,6 +476,22 @@
     .ring_reset_core     (ring_reset_core)
   );
 
+`ifndef SYNTHESIS
+  // T in beat 0 is the time of the last packet counted in the record's own
+  // slot, kept here apart from the slot state's arrival flops.
+  logic [63:0][39:0] counted_time;
+
+  always_ff @(posedge clk) begin
+    if (u_lookup.update_hit || u_lookup.update_new)
+      counted_time[u_lookup.update_slot] <= u_lookup.decide_time_q;
+  end
+
+  assert property (@(posedge clk) disable iff (reset)
+                   u_export.write_beat0 |-> u_export.queue_write_data[215:176]
+                                            == counted_time[u_export.slot])
+    else $error("beat 0 of slot %0d carries a time other than its last counted packet's", u_export.slot);
+`endif
+
   // Top scan chains
   // The flow stitches the top's own chains onto these ports, so they are tied
   // to 0 here.
