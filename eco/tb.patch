--- a/tb/ffx_top_tb.sv
+++ b/tb/ffx_top_tb.sv
@@ -679,6 +679,7 @@
   endtask
 
   task automatic start_up();
+    logic [31:0] value;
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
     #(50.0);
@@ -688,6 +689,9 @@
       @(negedge clk);
     wait_core_ready();
 
+    // the revision, which gives the record layout
+    ring_read({8'h0F, REG_ID}, value);
+
     // the first snippet after a reset is dropped
     for (int channel = 0; channel < CHANNELS; channel++)
       send(channel, make_snippet(channel, new_hash(take_set()), 40'd16, 8));
@@ -727,6 +731,33 @@
     return 8'(base + $urandom_range(alphabet - 1));
   endfunction
 
+  // Arrival times in the tests are offsets from each flow's own base time, which is drawn at
+  // the flow's first snippet unless a test sets it.
+  logic [39:0] flow_base [logic [31:0]];
+  longint latest_offset [logic [31:0]];
+
+  // Any 40-bit time off the 16 ns grid. One flow in four starts just below the wrap at 2^40
+  // and one in four just below a multiple of 2^32, so that its later packets wrap to small
+  // times or carry into bit 32.
+  function automatic logic [39:0] base_time();
+    logic [39:0] base = {8'($urandom), $urandom};
+    case ($urandom_range(3))
+      0: base = 40'd0 - 40'($urandom_range(512, 1));
+      1: base = {base[39:32], 32'd0} - 40'($urandom_range(512, 1));
+      default: ;
+    endcase
+    base[3:0] = 4'($urandom_range(15, 1));
+    return base;
+  endfunction
+
+  function automatic logic [39:0] flow_time(logic [31:0] hash, logic [39:0] offset);
+    if (!flow_base.exists(hash))
+      flow_base[hash] = base_time();
+    if (!latest_offset.exists(hash) || longint'(offset) > latest_offset[hash])
+      latest_offset[hash] = longint'(offset);
+    return flow_base[hash] + offset;
+  endfunction
+
   // payload: 0 random offset, 1 headers only (N = 0), 2 one payload byte
   function automatic snippet make_snippet(int channel, logic [31:0] hash, logic [39:0] arrival,
                                           int beats, int payload = 0, int alphabet = 0);
@@ -739,7 +770,7 @@
       default: offset = $urandom_range(3) == 0 ? 0 : $urandom_range(72);
     endcase
     packet.channel = channel;
-    packet.user = {8'(offset), 16'($urandom_range(1518, 60)), arrival, hash};
+    packet.user = {8'(offset), 16'($urandom_range(1518, 60)), flow_time(hash, arrival), hash};
     for (int beat = 0; beat < beats; beat++) begin
       logic [63:0] word;
       logic [7:0] keep = 8'hFF;
@@ -760,7 +791,7 @@
     plan.channel = channel;
     plan.hash = new_hash(take_set());
     plan.packets = packets;
-    plan.arrival = 40'({$urandom_range(1000), 4'd0});
+    plan.arrival = '0;
     plan.alphabet = alphabets[$urandom_range(4)];
     if (payload >= 0)
       plan.payload = payload;
@@ -776,7 +807,7 @@
       if ($urandom_range(15) == 0)
         plan.arrival += 40'(16 * 70000);
       else
-        plan.arrival += 40'(16 * $urandom_range(4000, 1));
+        plan.arrival += 40'($urandom_range(64000, 1));
     end
     plan.sent++;
     return make_snippet(plan.channel, plan.hash, plan.arrival,
@@ -813,12 +844,15 @@
     end
   endfunction
 
+  // A flow sent again goes on from its latest time.
   function automatic void send_flow(int channel, logic [31:0] hash, int packets, int beats = 8,
                                     int payload = 0);
     logic [39:0] arrival = 40'd16;
+    if (latest_offset.exists(hash))
+      arrival = 40'(latest_offset[hash] + longint'($urandom_range(8000, 1)));
     for (int packet = 0; packet < packets; packet++) begin
       send(channel, make_snippet(channel, hash, arrival, beats, payload));
-      arrival += 40'(16 * $urandom_range(500, 1));
+      arrival += 40'($urandom_range(8000, 1));
     end
   endfunction
 
@@ -887,11 +921,16 @@
         for (int flow_index = 0; flow_index < 6; flow_index++)
           plans.push_back(new_plan(channel, 8, 16, 16,
                                    flow_index == 1 ? 1 : (flow_index == 4 ? 2 : 0)));
-        for (int group = 0; group < 6; group += 3) begin
-          for (int packet = 0; packet < 8; packet++) begin
-            for (int member = group; member < group + 3; member++)
-              send(channel, plan_snippet(plans[member]));
-          end
+        // Three flows take turns and three send their packets back to back. With windows
+        // of 1, 2 and 4 the packets past the window then follow the closing one at once and
+        // are skipped while its record is still on its way.
+        for (int packet = 0; packet < 8; packet++) begin
+          for (int member = 0; member < 3; member++)
+            send(channel, plan_snippet(plans[member]));
+        end
+        for (int member = 3; member < 6; member++) begin
+          for (int packet = 0; packet < 8; packet++)
+            send(channel, plan_snippet(plans[member]));
         end
       end
       wait_channels_idle();
@@ -908,6 +947,24 @@
       end
     end
     drain(3000);
+
+    // Inter-arrival edges. Steps of 1 ns across the wrap at 2^40 or a carry into bit 20, 32
+    // or 39, steps of 17 and 31 ns, of just under and exactly 65535 units, and a step back,
+    // which counts as nearly 2^40 ns. A ninth packet right after the closing one is skipped.
+    begin
+      logic [39:0] carries [CHANNELS] = '{40'd0, 40'd1 << 32, 40'd1 << 39, 40'd1 << 20};
+      longint steps [9] = '{0, 1, 1, 17, 31, 16 * 65535 - 1, 16 * 65535, -5, 40};
+      for (int channel = 0; channel < CHANNELS; channel++) begin
+        logic [31:0] hash = new_hash(take_set());
+        longint arrival = 0;
+        flow_base[hash] = carries[channel] - 40'd2;
+        foreach (steps[packet]) begin
+          arrival += steps[packet];
+          send(channel, make_snippet(channel, hash, 40'(arrival), 8));
+        end
+      end
+      drain(2000);
+    end
     check_counters();
   endtask
 
@@ -1156,9 +1213,16 @@
         wait_cycles(12);
       end
       wait_cycles(50);
-      for (int packet = 1; packet < 8; packet++)
+      for (int packet = 1; packet < 7; packet++)
         send(0, make_snippet(0, hash, 40'(16 + 320 * packet), 8));
       wait_channels_idle();
+      wait_cycles(20);
+
+      // The window-closing packet and one on channel 1 in the same frame. The second one
+      // finds the entry done, a few cycles after the close.
+      send_at(0, make_snippet(0, hash, 40'(16 + 320 * 7), 8), cycle + 2);
+      send_at(1, make_snippet(1, hash, 40'(16 + 320 * 7 + 5), 8), cycle + 2);
+      wait_channels_idle();
       wait_cycles(60);
       send(1, make_snippet(1, hash, 40'd8000, 8));
       drain(1000);
