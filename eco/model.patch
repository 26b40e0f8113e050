--- a/model/ffx_model.sv
+++ b/model/ffx_model.sv
@@ -10,7 +10,7 @@
   localparam int BUFFER_ENTRIES = 8;
   localparam int MAX_BEATS = 16;
 
-  localparam logic [31:0] ID_VALUE = 32'h4646_5801;
+  localparam logic [31:0] ID_VALUE = 32'h4646_5802;
 
   // classes a flow-table way can be in
   localparam int CLASS_INVALID = 1;
@@ -83,6 +83,8 @@
     bit lost;
     int slot;
     record outcomes [$];
+    // the flows that held a slot of the slice when this one may have found none free
+    flow slot_holders [$];
   endclass
 
   class entry;
@@ -141,6 +143,7 @@
     string problems [$];
     flow flows [$];
     flow open_flows [$];
+    flow slot_races [$];
     entry table_ways [SETS][2];
     bit forked_set [SETS];
     buffered untracked_buffer [$];
@@ -325,6 +328,7 @@
     // The counters live in the core domain and restart from 0.
     function void core_reset(longint release_time);
       advance(release_time);
+      check_slot_races();
       foreach (flows[index]) begin
         if (!flows[index].observed)
           flows[index].lost = 1;
@@ -452,6 +456,7 @@
       result.beat[0][87:64] = bytes;
       result.beat[0][131:96] = sum;
       result.beat[0][175:160] = entropy(bytes, sum);
+      result.beat[0][215:176] = source.last_arrival;
       for (int packet = 0; packet < source.packets; packet++) begin
         result.beat[1][16*packet +: 16] = source.wire_length[packet];
         result.beat[1][128 + 16*packet +: 16] = source.gap[packet];
@@ -464,17 +469,13 @@
     function void add_packet(flow target, snippet packet);
       int index = target.packets;
       logic [39:0] arrival = packet.arrival();
-      if (arrival[3:0] != 0)
-        problem($sformatf("arrival time %0d of flow %0h is not a multiple of 16",
-                          arrival, target.hash));
       target.wire_length[index] = packet.wire_length();
       if (index == 0) begin
         target.gap[index] = '0;
       end else begin
-        longint difference = longint'(arrival) - longint'(target.last_arrival);
-        if (difference < 0)
-          problem($sformatf("arrival time of flow %0h goes backwards", target.hash));
-        target.gap[index] = (difference / 16 > 65535) ? 16'hFFFF : 16'(difference / 16);
+        // modulo 2^40, so a time before the last one is a gap of nearly 2^40
+        logic [39:0] difference = arrival - target.last_arrival;
+        target.gap[index] = difference[39:4] > 36'd65535 ? 16'hFFFF : difference[19:4];
       end
       target.last_arrival = arrival;
       for (int beat = 0; beat < packet.beats() && beat < MAX_BEATS; beat++) begin
@@ -637,6 +638,13 @@
         problem($sformatf("hash %0h misses in a set whose state was left open by a race", hash));
         return;
       end
+      foreach (slot_races[index]) begin
+        if (!slot_races[index].observed && int'(slot_races[index].hash[7:0]) == set_index) begin
+          problem($sformatf("hash %0h misses in a set whose way of flow %0h may be untracked",
+                            hash, slot_races[index].hash));
+          return;
+        end
+      end
 
       // replacement over every class the ways may be in
       classes[0] = way_classes(table_ways[set_index][0]);
@@ -730,6 +738,8 @@
       entry target = table_ways[set_index][chosen];
       entry other = table_ways[set_index][1 - chosen];
       flow added;
+      bit slot_race = 0;
+      flow holders [$];
 
       // either way may be replaced, so the one left keeps both old tags
       if (either) begin
@@ -752,20 +762,25 @@
         other.vague_until = timeout_rounds() == 0 ? -1 : now + late_gap();
       end
 
-      // slot
+      // Slot. While a closed flow's record is on its way, its slot may be back or not, so the
+      // flow is kept as optional, with the flows that held a slot.
       if (slots_held(packet.channel) >= SLICE_SLOTS) begin
         if (slots_live(packet.channel) < SLICE_SLOTS) begin
-          problem($sformatf("slice %0d may or may not have a free slot for hash %0h",
-                            packet.channel, hash));
+          slot_race = 1;
+          foreach (flows[index]) begin
+            if (flows[index].channel == packet.channel && !flows[index].observed
+                && !flows[index].lost)
+              holders.push_back(flows[index]);
+          end
+        end else begin
+          target.vague = 0;
+          target.state = ENTRY_UNTRACKED;
+          target.tag = hash[31:8];
+          target.owner = null;
+          target.seen = now;
+          untracked_count[packet.channel]++;
           return;
         end
-        target.vague = 0;
-        target.state = ENTRY_UNTRACKED;
-        target.tag = hash[31:8];
-        target.owner = null;
-        target.seen = now;
-        untracked_count[packet.channel]++;
-        return;
       end
 
       added = new();
@@ -773,7 +788,10 @@
       added.hash = hash;
       added.start = packet.start;
       added.slot = -1;
-      added.optional = optional;
+      added.optional = optional || slot_race;
+      added.slot_holders = holders;
+      if (slot_race)
+        slot_races.push_back(added);
       flows.push_back(added);
       open_flows.push_back(added);
       add_packet(added, packet);
@@ -835,9 +853,33 @@
 
     static function string record_text(logic [255:0] beat0, logic [255:0] beat1);
       return $sformatf(
-          "hash %08h ch %0d slot %0d count %0d reason %0d abort %0d N %0d S %0d H %0d wl %h ia %h",
+          "hash %08h ch %0d slot %0d count %0d reason %0d abort %0d N %0d S %0d H %0d T %010h wl %h ia %h",
           beat0[31:0], beat0[33:32], beat0[37:34], beat0[41:38], beat0[42], beat0[43],
-          beat0[87:64], beat0[131:96], beat0[175:160], beat1[127:0], beat1[255:128]);
+          beat0[87:64], beat0[131:96], beat0[175:160], beat0[215:176], beat1[127:0],
+          beat1[255:128]);
+    endfunction
+
+    // names of the fields in which two records differ
+    static function string fields_differ(logic [255:0] seen0, logic [255:0] seen1,
+                                         logic [255:0] expected0, logic [255:0] expected1);
+      string names [11] = '{"hash", "channel", "count", "reason", "abort", "N", "S", "H", "T",
+                            "wire lengths", "inter-arrival times"};
+      int high [11] = '{31, 33, 41, 42, 43, 87, 131, 175, 215, 127, 255};
+      int low [11] = '{0, 32, 38, 42, 43, 64, 96, 160, 176, 0, 128};
+      logic [255:0] difference [2];
+      string result = "";
+      difference[0] = seen0 ^ expected0;
+      difference[1] = seen1 ^ expected1;
+      foreach (names[field]) begin
+        int beat = field < 9 ? 0 : 1;
+        logic [255:0] mask = ((256'd1 << (high[field] - low[field] + 1)) - 256'd1) << low[field];
+        if ((difference[beat] & mask) != 0)
+          result = {result, result == "" ? "" : ", ", names[field]};
+        difference[beat] &= ~mask;
+      end
+      if (difference[0] != 0 || difference[1] != 0)
+        result = {result, result == "" ? "" : ", ", "other bits"};
+      return result;
     endfunction
 
     // Takes one record seen at the export and returns what is wrong with it.
@@ -885,9 +927,12 @@
         return {"unexpected record: ", record_text(beat0, beat1)};
       if (matched == null) begin
         message = {"record differs: seen ", record_text(beat0, beat1)};
-        foreach (candidate.outcomes[outcome])
-          message = {message, "; expected ", record_text(candidate.outcomes[outcome].beat[0],
-                                                          candidate.outcomes[outcome].beat[1])};
+        foreach (candidate.outcomes[outcome]) begin
+          record expected = candidate.outcomes[outcome];
+          message = {message, "; expected ", record_text(expected.beat[0], expected.beat[1]),
+                     " (differs in ", fields_differ(masked, beat1, expected.beat[0],
+                                                    expected.beat[1]), ")"};
+        end
         if (candidate.outcomes.size() == 0)
           message = {message, "; the flow is still open in the model"};
         return message;
@@ -949,8 +994,30 @@
       return count;
     endfunction
 
+    // A flow that may have found no free slot and left no record was untracked. That needs
+    // every slot of the slice held at its lookup by a flow that had one for sure, either one
+    // whose record was seen or one that the model was sure to track. Unseen records count as
+    // never sent, so this runs once they have drained: at a core reset and at the end.
+    function void check_slot_races();
+      foreach (slot_races[index]) begin
+        flow raced = slot_races[index];
+        int held = 0;
+        if (raced.observed)
+          continue;
+        foreach (raced.slot_holders[holder]) begin
+          if (raced.slot_holders[holder].observed || !raced.slot_holders[holder].optional)
+            held++;
+        end
+        if (held < SLICE_SLOTS)
+          problem($sformatf("flow %0h of channel %0d was not tracked, with %0d slots held",
+                            raced.hash, raced.channel, held));
+      end
+      slot_races.delete();
+    endfunction
+
     function void finish(longint time_now);
       advance(time_now);
+      check_slot_races();
       foreach (flows[index]) begin
         flow known = flows[index];
         if (known.observed || known.lost || known.optional)
