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
 
@@ -1008,6 +1065,8 @@
     // A slot freed before its done rewrite and taken again at once. Its steps start with core
     // resets, which clear the counters, so it comes after their check.
     slot_reuse();
+    slot_return();
+    check_counters();
   endtask
 
   // Waits for the first record of a flow and gives its cycle, or fails after the limit.
@@ -1100,6 +1159,70 @@
       reuse_step(calibrated - lead, delay);
   endtask
 
+  // A slot taken again as its record leaves. It starts with a core reset, so that fifteen
+  // flows surely hold the other slots of slice 1, and TIMEOUT 0 keeps them. With WINDOW 1 each
+  // closing flow takes the last slot and closes at once, and a second new flow follows it at a
+  // gap that moves in steps of 2 cycles over the cycle in which the first one's record leaves.
+  // Until then the second flow may find no free slot and stay untracked, and once the record
+  // has left it must be tracked. Either way the first record's T is its own packet's time.
+  task automatic slot_return();
+    localparam int CHANNEL = 1;
+    localparam int STEPS = 28;
+    logic [31:0] holders [SLICE_SLOTS - 1];
+    logic [31:0] second [STEPS];
+    logic [31:0] lone = new_hash(take_set());
+    longint start;
+    longint seen;
+    longint delay;
+    longint period;
+    int tracked = 0;
+    core_reset_pulse(RESET_MIN_NS, 1'b1);
+    wait_core_ready();
+    wait_cycles(model.resend_late);
+    send(CHANNEL, make_snippet(CHANNEL, new_hash(take_set()), 40'd16, 8));
+    configure(REG_TIMEOUT, 32'd0);
+    configure(REG_WINDOW, 32'd8);
+    settle();
+    foreach (holders[index]) begin
+      holders[index] = new_hash(take_set());
+      send(CHANNEL, make_snippet(CHANNEL, holders[index], 40'd16, 8));
+    end
+    wait_channels_idle();
+    configure(REG_WINDOW, 32'd1);
+    settle();
+
+    // when the record of a closing flow leaves, with no second flow
+    start = cycle + 8;
+    send_at(CHANNEL, make_snippet(CHANNEL, lone, 40'd16, 8), start);
+    wait_record(lone, 1000, seen);
+    delay = seen - start;
+    period = 2 * delay + 64;
+    wait_cycles(64);
+
+    // second flows from 40 cycles before the record to 14 cycles after it
+    start = cycle + 16;
+    foreach (second[step]) begin
+      longint closing_at = start + period * longint'(step);
+      longint gap = delay - 40 + 2 * longint'(step);
+      second[step] = new_hash(take_set());
+      send_at(CHANNEL, make_snippet(CHANNEL, new_hash(take_set()), 40'd16, 8), closing_at);
+      send_at(CHANNEL, make_snippet(CHANNEL, second[step], 40'd16, 8), closing_at + gap);
+    end
+    wait_channels_idle();
+    wait_cycles(period);
+
+    // the holders close with WINDOW 2
+    configure(REG_WINDOW, 32'd2);
+    settle();
+    foreach (holders[index])
+      send(CHANNEL, make_snippet(CHANNEL, holders[index], 40'd176, 8));
+    drain(2000);
+    foreach (second[step])
+      tracked += record_cycle.exists(second[step]);
+    $display("slot return: record %0d cycles after its packet, %0d of %0d second flows tracked",
+             delay, tracked, STEPS);
+  endtask
+
   task automatic test_collide();
     configure(REG_TIMEOUT, 32'd8);
     settle();
@@ -1156,9 +1279,16 @@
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
@@ -1187,9 +1317,9 @@
 
   // One step of the scanner sweep. It starts with a core reset, so that the scanner and the
   // slots are the same in every step. Each offset counts from the last packet before the race.
-  // The cases run on channels rotated by shift, behind a number of idle flows that take the
-  // first slots of each case's slice.
-  task automatic scanner_step(longint offsets [3], int shift, int holders,
+  // The cases run on channels rotated by shift, each behind its own number of idle flows that
+  // take the first slots of its slice.
+  task automatic scanner_step(longint offsets [3], int shift, int holders [3],
                               output longint delays [3], output bit after [3]);
     int set_index = take_set();
     logic [31:0] idle_hash = new_hash(set_index);
@@ -1199,18 +1329,21 @@
     logic [31:0] window_hash = new_hash(take_set());
     int lanes [3];
     bit racing = offsets[0] >= 0;
-    longint lead = longint'(SPACING * holders);
+    longint lead = 0;
     longint start;
     snippet race;
-    foreach (lanes[index])
+    foreach (lanes[index]) begin
       lanes[index] = (index + shift) % CHANNELS;
+      if (longint'(SPACING * holders[index]) > lead)
+        lead = longint'(SPACING * holders[index]);
+    end
     core_reset_pulse(RESET_MIN_NS, 1'b1);
     wait_core_ready();
     start = core_release + model.resend_late + 40 + lead;
     foreach (lanes[index]) begin
       send_at(lanes[index], make_snippet(lanes[index], new_hash(take_set()), 40'd16, 8),
               start - 40 - lead);
-      for (int holder = 0; holder < holders; holder++)
+      for (int holder = 0; holder < holders[index]; holder++)
         send_at(lanes[index], make_snippet(lanes[index], new_hash(take_set()), 40'd16, 8),
                 start - lead - 24 + longint'(SPACING * holder));
     end
@@ -1266,8 +1399,10 @@
   endtask
 
   // Races against the idle close. A search finds, for each case, the first offset at which the
-  // race comes after the close, and the race then moves over that point one cycle at a time.
-  task automatic scanner_search(int shift, int holders);
+  // race comes after the close, and the race then moves over that point one cycle at a time,
+  // from first_step to last_step.
+  task automatic scanner_search(int shift, int holders [3], int first_step = -4,
+                                int last_step = 7);
     string cases [3] = '{"new flow in the closed way", "hit", "window-closing hit"};
     longint offsets [3];
     longint delays [3];
@@ -1279,8 +1414,8 @@
     offsets = '{-1, -1, -1};
     scanner_step(offsets, shift, holders, calibrated, after);
     foreach (calibrated[index]) begin
-      $display("%s on channel %0d: idle record %0d cycles after the last packet", cases[index],
-               (index + shift) % CHANNELS, calibrated[index]);
+      $display("%s on channel %0d slot %0d: idle record %0d cycles after the last packet",
+               cases[index], (index + shift) % CHANNELS, holders[index], calibrated[index]);
       early[index] = 0;
       late[index] = calibrated[index] + 8;
     end
@@ -1297,7 +1432,7 @@
           early[index] = offsets[index];
       end
     end
-    for (int step = -4; step <= 7; step++) begin
+    for (int step = first_step; step <= last_step; step++) begin
       foreach (offsets[index])
         offsets[index] = late[index] + longint'(step);
       scanner_step(offsets, shift, holders, delays, after);
@@ -1305,17 +1440,30 @@
         after_count[index] += after[index];
     end
     foreach (cases[index])
-      $display("%s: first race after the close at %0d cycles, 12 steps from %0d, %0d after",
-               cases[index], late[index], late[index] - 4, after_count[index]);
+      $display("%s: first race after the close at %0d cycles, %0d steps from %0d, %0d after",
+               cases[index], late[index], last_step - first_step + 1, late[index] + first_step,
+               after_count[index]);
   endtask
 
   // The second search puts the hit case on channel 0 and every case behind six idle flows.
+  //
+  // The design decides the lookups of channel c at cycle 2c + 4 of the table's eight-cycle
+  // frame, and its scanner visits slot s of slice c at cycle 16c + s + 1 of the round. The
+  // slot alone then sets whether a race meets the close in its own cycle, where the hit wins,
+  // or one or two cycles after it, where the flow is skipped as closing. The last three
+  // searches put the hit on channel 0 in slots 3, 1 and 2, the window-closing hit on channel 1
+  // in slots 3, 5 and 4 and the new flow on channel 3 in slots 1, 7 and 0, which gives each
+  // of the three meetings for every case. They only need the steps on either side of the
+  // first race after the close.
   task automatic test_scanner();
     configure(REG_TIMEOUT, 32'd4);
     configure(REG_WINDOW, 32'd3);
     settle();
-    scanner_search(0, 0);
-    scanner_search(3, 6);
+    scanner_search(0, '{0, 0, 0});
+    scanner_search(3, '{6, 6, 6});
+    scanner_search(3, '{1, 3, 3}, -2, 1);
+    scanner_search(3, '{7, 1, 5}, -2, 1);
+    scanner_search(3, '{0, 2, 4}, -2, 1);
     drain(2000);
     check_counters();
   endtask
@@ -1966,7 +2114,7 @@
   endtask
 
   // watchdog
-  longint watchdog_ns = 100_000;
+  longint watchdog_ns = 200_000;
   int seed = 1;
 
   initial begin
