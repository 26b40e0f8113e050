// Reference model of ffx_top, from channel snippets to export records
package ffx_model;

  import ffx_arith_pkg::*;

  localparam int CHANNELS = 4;
  localparam int SLICE_SLOTS = 16;
  localparam int SETS = 256;
  localparam int ROUND_CYCLES = 64;
  localparam int BUFFER_ENTRIES = 8;
  localparam int MAX_BEATS = 16;

  localparam logic [31:0] ID_VALUE = 32'h4646_5801;

  // classes a flow-table way can be in
  localparam int CLASS_INVALID = 1;
  localparam int CLASS_LIVE = 2;
  localparam int CLASS_DONE = 4;
  localparam int CLASS_UNTRACKED = 8;

  typedef enum int {
    ENTRY_INVALID,
    ENTRY_LIVE,
    ENTRY_DONE,
    ENTRY_UNTRACKED
  } entry_state_e;

  class snippet;
    int channel;
    logic [95:0] user;
    logic [63:0] data [$];
    logic [7:0] keep [$];
    longint start;
    // The lookup may meet an idle close of its own flow or of a way it needs.
    bit race;

    function logic [31:0] hash();
      return user[31:0];
    endfunction

    function logic [39:0] arrival();
      return user[71:32];
    endfunction

    function logic [15:0] wire_length();
      return user[87:72];
    endfunction

    function int payload_offset();
      return int'(user[95:88]);
    endfunction

    function int beats();
      return data.size();
    endfunction
  endclass

  class record;
    logic [255:0] beat [2];
    longint early;
    longint late;
  endclass

  class flow;
    int channel;
    logic [31:0] hash;
    int packets;
    logic [15:0] wire_length [8];
    logic [15:0] gap [8];
    logic [39:0] last_arrival;
    int unsigned bin_counts [256];
    longint start;
    longint last_hit;
    longint held_until;
    bit closed;
    bit forked;
    bit optional;
    // a flow that the race packet starts if the idle close came first and the entry expired
    flow started_by_race;
    flow raced;
    bit closed_first;
    bit observed;
    bit lost;
    int slot;
    record outcomes [$];
  endclass

  class entry;
    entry_state_e state;
    logic [23:0] tag;
    flow owner;
    longint seen;
    // A vague entry is not live, but its class and tag are only known as sets.
    bit vague;
    int classes;
    logic [23:0] tags [$];
    longint vague_until;
  endclass

  class buffered;
    logic [31:0] hash;
    longint inserted;
    longint seen;
    bit possible;
  endclass

  // A register as the core sees it: one of the earlier values until a transfer settles.
  class register_value;
    logic [31:0] earlier [$];
    logic [31:0] current;
    longint since;
    longint settle;

    function bit in_flux(longint time_now);
      if (time_now < since || time_now >= settle)
        return 0;
      foreach (earlier[index]) begin
        if (earlier[index] != current)
          return 1;
      end
      return 0;
    endfunction

    // every value the core may hold now
    function void values(longint time_now, ref logic [31:0] result [$]);
      result.delete();
      result.push_back(current);
      if (in_flux(time_now))
        result = {result, earlier};
    endfunction
  endclass

  class reference;
    // Timing that the specification leaves open, in core cycles: a lookup within 32 cycles
    // of its first beat, a ring write in the core 180 cycles after it was sent, and the
    // configuration resent 320 cycles after a reset.
    longint lookup_max = 32;
    longint config_late = 180;
    longint resend_late = 320;

    string problems [$];
    flow flows [$];
    flow open_flows [$];
    entry table_ways [SETS][2];
    bit forked_set [SETS];
    buffered untracked_buffer [$];
    register_value control;
    register_value sample;
    register_value window;
    register_value timeout;
    logic [31:0] untracked_count [CHANNELS];
    logic [31:0] wrong_channel_count;
    longint now;
    int hits_first;
    int closes_first;
    longint last_slice_early [CHANNELS];

    function new();
      control = new();
      sample = new();
      window = new();
      timeout = new();
      set_defaults(control, 32'd1, 0, 0);
      set_defaults(sample, 32'hFFFF, 0, 0);
      set_defaults(window, 32'd8, 0, 0);
      set_defaults(timeout, 32'h100, 0, 0);
      clear_core();
    endfunction

    function void set_defaults(register_value value, logic [31:0] reset_value,
                               longint since, longint settle);
      value.earlier = '{reset_value};
      value.current = reset_value;
      value.since = since;
      value.settle = settle;
    endfunction

    function void clear_core();
      foreach (table_ways[set_index, way]) begin
        table_ways[set_index][way] = new();
        table_ways[set_index][way].state = ENTRY_INVALID;
      end
      foreach (forked_set[set_index])
        forked_set[set_index] = 0;
      untracked_buffer.delete();
      open_flows.delete();
      foreach (last_slice_early[channel])
        last_slice_early[channel] = 0;
    endfunction

    function void problem(string text);
      problems.push_back($sformatf("model at cycle %0d: %s", now, text));
    endfunction

    // timing bands

    function int timeout_rounds();
      return int'(timeout.current[11:0]);
    endfunction

    // The scanner's phase is unknown, so an idle close lands between T - 1 and T + 1 rounds
    // after the hit. Below this gap since the last hit a flow is surely live at its lookup.
    function longint early_gap();
      longint rounds = longint'(timeout_rounds());
      return (rounds - 1) * ROUND_CYCLES - lookup_max - 4;
    endfunction

    // Above this gap the scanner has surely closed it.
    function longint late_gap();
      longint rounds = longint'(timeout_rounds());
      return (rounds + 1) * ROUND_CYCLES + lookup_max + 16;
    endfunction

    // configuration

    function void change(register_value value, logic [31:0] data, longint time_now,
                         longint late);
      // a write over one still in transfer leaves either earlier value possible
      if (time_now >= value.settle)
        value.earlier.delete();
      value.earlier.push_back(value.current);
      value.current = data;
      value.since = time_now;
      value.settle = time_now + late;
    endfunction

    // Whether a miss starts a flow: 1 or 0, or -1 while a transfer leaves it open.
    function int tracks(logic [31:0] hash);
      int outcomes = 0;
      logic [31:0] enables [$];
      logic [31:0] thresholds [$];
      control.values(now, enables);
      sample.values(now, thresholds);
      foreach (enables[enable]) begin
        foreach (thresholds[threshold]) begin
          if (enables[enable][0] && hash[31:16] <= thresholds[threshold][15:0])
            outcomes |= 2;
          else
            outcomes |= 1;
        end
      end
      if (outcomes == 3) begin
        problem($sformatf("sampling of hash %0h is open while the configuration changes", hash));
        return -1;
      end
      return outcomes == 2 ? 1 : 0;
    endfunction

    // Whether a flow that now holds this many packets closes: 1 or 0, or -1 if open.
    function int closes(logic [31:0] hash, int packets);
      int outcomes = 0;
      logic [31:0] limits [$];
      window.values(now, limits);
      foreach (limits[index]) begin
        if (packets > int'(limits[index]))
          outcomes |= 4;
        else if (packets == int'(limits[index]))
          outcomes |= 2;
        else
          outcomes |= 1;
      end
      if (outcomes != 1 && outcomes != 2) begin
        problem($sformatf("flow %0h with %0d packets meets a window of %0d that may change",
                          hash, packets, window.current));
        return -1;
      end
      return outcomes == 2 ? 1 : 0;
    endfunction

    static function logic [31:0] stored_value(logic [7:0] address, logic [31:0] data);
      case (address)
        8'h00: return {31'd0, data[0]};
        8'h04: return {16'd0, data[15:0]};
        8'h08: return (data[3:0] == 0 || data[3:0] > 8) ? 32'd8 : {28'd0, data[3:0]};
        8'h0C: return {20'd0, data[11:0]};
        default: return '0;
      endcase
    endfunction

    // A ring write of a configuration register, at the core cycle that it was sent.
    function void write_register(logic [7:0] address, logic [31:0] data, longint time_now);
      logic [31:0] value = stored_value(address, data);
      advance(time_now);
      case (address)
        8'h00: change(control, value, time_now, config_late);
        8'h04: change(sample, value, time_now, config_late);
        8'h08: change(window, value, time_now, config_late);
        8'h0C: begin
          if (value != timeout.current)
            timeout_changes();
          change(timeout, value, time_now, config_late);
        end
        default: ;
      endcase
    endfunction

    function logic [31:0] read_register(logic [7:0] address);
      case (address)
        8'h00: return control.current;
        8'h04: return sample.current;
        8'h08: return window.current;
        8'h0C: return timeout.current;
        8'h10, 8'h14, 8'h18, 8'h1C: return untracked_expected(int'(address[3:2]));
        8'h20: return wrong_channel_count;
        8'h24: return ID_VALUE;
        default: return '0;
      endcase
    endfunction

    // Entries and flows whose expiry the old timeout was deciding become vague.
    function void timeout_changes();
      foreach (open_flows[index])
        problem($sformatf("TIMEOUT changes while flow %0h is live", open_flows[index].hash));
      foreach (table_ways[set_index, way]) begin
        entry way_entry = table_ways[set_index][way];
        if (way_entry.state == ENTRY_DONE || way_entry.state == ENTRY_UNTRACKED)
          make_vague(way_entry, -1);
      end
      foreach (untracked_buffer[index])
        untracked_buffer[index].possible = 1;
    endfunction

    // resets

    // The counters live in the core domain and restart from 0.
    function void core_reset(longint release_time);
      advance(release_time);
      foreach (flows[index]) begin
        if (!flows[index].observed)
          flows[index].lost = 1;
      end
      clear_core();
      untracked_count = '{default: '0};
      wrong_channel_count = '0;
      reset_resend(control, 32'd1, release_time);
      reset_resend(sample, 32'hFFFF, release_time);
      reset_resend(window, 32'd8, release_time);
      reset_resend(timeout, 32'h100, release_time);
      now = release_time;
    endfunction

    function void reset_resend(register_value value, logic [31:0] reset_value,
                               longint release_time);
      value.earlier = '{reset_value};
      value.since = release_time;
      value.settle = release_time + resend_late;
    endfunction

    function void ring_reset(longint release_time);
      advance(release_time);
      write_register(8'h00, 32'd1, release_time);
      write_register(8'h04, 32'hFFFF, release_time);
      write_register(8'h08, 32'd8, release_time);
      write_register(8'h0C, 32'h100, release_time);
      control.settle = release_time + resend_late;
      sample.settle = release_time + resend_late;
      window.settle = release_time + resend_late;
      timeout.settle = release_time + resend_late;
    endfunction

    // idle closes and expiry

    function void advance(longint time_now);
      flow still_open [$];
      if (time_now > now)
        now = time_now;
      if (timeout_rounds() != 0) begin
        foreach (open_flows[index]) begin
          flow open_flow = open_flows[index];
          if (now - open_flow.last_hit > late_gap())
            close_idle(open_flow);
          else
            still_open.push_back(open_flow);
        end
        open_flows = still_open;
      end
      // untracked buffer entries past the timeout
      if (timeout_rounds() != 0) begin
        buffered kept [$];
        foreach (untracked_buffer[index]) begin
          if (now - untracked_buffer[index].seen <= late_gap())
            kept.push_back(untracked_buffer[index]);
        end
        untracked_buffer = kept;
      end
      foreach (table_ways[set_index, way]) begin
        entry way_entry = table_ways[set_index][way];
        if (way_entry.vague) begin
          if (way_entry.vague_until >= 0 && now > way_entry.vague_until)
            invalidate(way_entry);
        end else if (way_entry.state == ENTRY_DONE || way_entry.state == ENTRY_UNTRACKED) begin
          if (timeout_rounds() != 0 && now - way_entry.seen > late_gap())
            invalidate(way_entry);
        end
      end
    endfunction

    function void invalidate(entry way_entry);
      way_entry.state = ENTRY_INVALID;
      way_entry.vague = 0;
      way_entry.tags.delete();
      way_entry.owner = null;
    endfunction

    function void make_vague(entry way_entry, longint expiry);
      int classes = 0;
      case (way_entry.state)
        ENTRY_DONE: classes = CLASS_DONE | CLASS_INVALID;
        ENTRY_UNTRACKED: classes = CLASS_UNTRACKED | CLASS_INVALID;
        default: classes = CLASS_DONE | CLASS_INVALID;
      endcase
      if (!way_entry.vague) begin
        way_entry.tags.delete();
        way_entry.tags.push_back(way_entry.tag);
        way_entry.classes = classes;
      end else begin
        way_entry.classes |= classes;
      end
      way_entry.vague = 1;
      way_entry.vague_until = expiry;
      way_entry.owner = null;
    endfunction

    // The scanner closed the flow at an unknown cycle of its band.
    function void close_idle(flow open_flow);
      longint early = open_flow.last_hit + early_gap();
      longint late = open_flow.last_hit + late_gap();
      open_flow.closed = 1;
      open_flow.outcomes.push_back(make_record(open_flow, 1'b1, early, late));
      foreach (table_ways[set_index, way]) begin
        if (table_ways[set_index][way].owner == open_flow)
          make_vague(table_ways[set_index][way], late + late_gap());
      end
    endfunction

    // records

    function record make_record(flow source, bit reason, longint early, longint late);
      record result = new();
      logic [BYTES_W-1:0] bytes = '0;
      logic [SUM_W-1:0] sum = '0;
      result.beat[0] = '0;
      result.beat[1] = '0;
      foreach (source.bin_counts[bin]) begin
        bytes += BYTES_W'(source.bin_counts[bin]);
        sum += SUM_W'(count_term(COUNT_W'(source.bin_counts[bin])));
      end
      result.beat[0][31:0] = source.hash;
      result.beat[0][33:32] = 2'(source.channel);
      result.beat[0][41:38] = 4'(source.packets);
      result.beat[0][42] = reason;
      result.beat[0][87:64] = bytes;
      result.beat[0][131:96] = sum;
      result.beat[0][175:160] = entropy(bytes, sum);
      for (int packet = 0; packet < source.packets; packet++) begin
        result.beat[1][16*packet +: 16] = source.wire_length[packet];
        result.beat[1][128 + 16*packet +: 16] = source.gap[packet];
      end
      result.early = early;
      result.late = late;
      return result;
    endfunction

    function void add_packet(flow target, snippet packet);
      int index = target.packets;
      logic [39:0] arrival = packet.arrival();
      if (arrival[3:0] != 0)
        problem($sformatf("arrival time %0d of flow %0h is not a multiple of 16",
                          arrival, target.hash));
      target.wire_length[index] = packet.wire_length();
      if (index == 0) begin
        target.gap[index] = '0;
      end else begin
        longint difference = longint'(arrival) - longint'(target.last_arrival);
        if (difference < 0)
          problem($sformatf("arrival time of flow %0h goes backwards", target.hash));
        target.gap[index] = (difference / 16 > 65535) ? 16'hFFFF : 16'(difference / 16);
      end
      target.last_arrival = arrival;
      for (int beat = 0; beat < packet.beats() && beat < MAX_BEATS; beat++) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (packet.keep[beat][lane] && 8 * beat + lane >= packet.payload_offset()) begin
            int unsigned bin = int'(packet.data[beat][8*lane +: 8]);
            if (target.bin_counts[bin] < 65535)
              target.bin_counts[bin]++;
          end
        end
      end
      target.packets++;
      target.last_hit = packet.start;
      if (!target.forked)
        target.held_until = packet.start;
    endfunction

    function void close_window(flow target, entry way_entry);
      target.closed = 1;
      target.outcomes.push_back(make_record(target, 1'b0, now, now + lookup_max));
      way_entry.state = ENTRY_DONE;
      way_entry.owner = null;
      way_entry.seen = now;
      remove_open(target);
    endfunction

    function void remove_open(flow target);
      foreach (open_flows[index]) begin
        if (open_flows[index] == target) begin
          open_flows.delete(index);
          return;
        end
      end
    endfunction

    // lookup

    function bit live_for_sure(flow target);
      return timeout_rounds() == 0 || now - target.last_hit < early_gap();
    endfunction

    function int way_classes(entry way_entry);
      if (way_entry.vague)
        return way_entry.classes;
      case (way_entry.state)
        ENTRY_LIVE:
          return live_for_sure(way_entry.owner) ? CLASS_LIVE : (CLASS_LIVE | CLASS_DONE);
        ENTRY_DONE:
          return (timeout_rounds() != 0 && now - way_entry.seen >= early_gap())
                 ? (CLASS_DONE | CLASS_INVALID) : CLASS_DONE;
        ENTRY_UNTRACKED:
          return (timeout_rounds() != 0 && now - way_entry.seen >= early_gap())
                 ? (CLASS_UNTRACKED | CLASS_INVALID) : CLASS_UNTRACKED;
        default:
          return CLASS_INVALID;
      endcase
    endfunction

    static function int class_rank(int class_bit);
      case (class_bit)
        CLASS_INVALID: return 0;
        CLASS_DONE: return 1;
        CLASS_UNTRACKED: return 2;
        default: return 3;
      endcase
    endfunction

    function void lookup(snippet packet);
      int channel = packet.channel;
      logic [31:0] hash = packet.hash();
      int set_index = int'(hash[7:0]);
      logic [23:0] tag = hash[31:8];
      longint latest;
      advance(packet.start);
      latest = now;
      now = packet.start;
      lookup_at(packet, channel, hash, set_index, tag);
      now = latest;
    endfunction

    function void lookup_at(snippet packet, int channel, logic [31:0] hash, int set_index,
                            logic [23:0] tag);
      entry match;
      int classes [2];
      bit decide_full;
      bit decide_way [2];
      bit decide_either;
      int chosen;

      if (timeout.in_flux(now))
        problem($sformatf("hash %0h is looked up while TIMEOUT changes", hash));

      // vague tags
      foreach (table_ways[set_index][way]) begin
        entry way_entry = table_ways[set_index][way];
        if (way_entry.vague) begin
          foreach (way_entry.tags[index]) begin
            if (way_entry.tags[index] == tag) begin
              problem($sformatf("hash %0h on channel %0d meets an entry of unknown state",
                                hash, channel));
              return;
            end
          end
        end
      end

      // table match
      foreach (table_ways[set_index][way]) begin
        entry way_entry = table_ways[set_index][way];
        if (!way_entry.vague && way_entry.state != ENTRY_INVALID && way_entry.tag == tag)
          match = way_entry;
      end
      if (match != null) begin
        if (match.state == ENTRY_LIVE) begin
          flow owner = match.owner;
          if (owner.forked) begin
            problem($sformatf("hash %0h is looked up again after a race", hash));
            return;
          end
          if (!live_for_sure(owner)) begin
            if (!packet.race || owner.channel != channel) begin
              problem($sformatf("hash %0h on channel %0d meets a possible idle close",
                                hash, channel));
              return;
            end
            fork_idle(owner, packet);
          end
          if (owner.channel != channel) begin
            wrong_channel_count++;
            return;
          end
          hit(owner, match, packet);
          return;
        end
        if (timeout_rounds() != 0 && now - match.seen >= early_gap()) begin
          problem($sformatf("hash %0h meets an entry that may have expired", hash));
          return;
        end
        match.seen = now;
        return;
      end

      // untracked buffer
      foreach (untracked_buffer[index]) begin
        buffered held = untracked_buffer[index];
        if (held.hash == hash) begin
          if (buffer_stale(held)) begin
            problem($sformatf("hash %0h meets an untracked buffer entry of unknown age", hash));
            return;
          end
          held.seen = now;
          return;
        end
      end

      // sampling
      if (tracks(hash) != 1)
        return;
      if (forked_set[set_index]) begin
        problem($sformatf("hash %0h misses in a set whose state was left open by a race", hash));
        return;
      end

      // replacement over every class the ways may be in
      classes[0] = way_classes(table_ways[set_index][0]);
      classes[1] = way_classes(table_ways[set_index][1]);
      for (int first = 1; first <= 8; first <<= 1) begin
        for (int second = 1; second <= 8; second <<= 1) begin
          if ((classes[0] & first) == 0 || (classes[1] & second) == 0)
            continue;
          if (first == CLASS_LIVE && second == CLASS_LIVE)
            decide_full = 1;
          else if (class_rank(first) < class_rank(second))
            decide_way[0] = 1;
          else if (class_rank(second) < class_rank(first))
            decide_way[1] = 1;
          else
            decide_either = 1;
        end
      end
      if (decide_full && (decide_way[0] || decide_way[1] || decide_either)) begin
        if (!packet.race) begin
          problem($sformatf("hash %0h on channel %0d may find its set full or not", hash,
                            channel));
          return;
        end
        buffer_insert(hash, 1);
        forked_set[set_index] = 1;
        decide_full = 0;
        insert(packet, decide_way[0] ? 0 : 1, decide_either || (decide_way[0] && decide_way[1]),
               1);
        return;
      end
      if (decide_full) begin
        buffer_insert(hash, 0);
        untracked_count[channel]++;
        return;
      end
      chosen = decide_way[0] ? 0 : 1;
      insert(packet, chosen, decide_either || (decide_way[0] && decide_way[1]), 0);
    endfunction

    function bit buffer_stale(buffered held);
      return held.possible || timeout_rounds() == 0 || now - held.seen >= early_gap();
    endfunction

    // When full, the design replaces its oldest entry, which must be one that no test
    // looks up again, whether age is counted from insertion or from the last hit.
    function void buffer_insert(logic [31:0] hash, bit possible);
      buffered added = new();
      if (untracked_buffer.size() >= BUFFER_ENTRIES) begin
        int oldest_inserted = 0;
        int oldest_seen = 0;
        foreach (untracked_buffer[index]) begin
          if (untracked_buffer[index].inserted < untracked_buffer[oldest_inserted].inserted)
            oldest_inserted = index;
          if (untracked_buffer[index].seen < untracked_buffer[oldest_seen].seen)
            oldest_seen = index;
        end
        if (!buffer_stale(untracked_buffer[oldest_inserted])
            || !buffer_stale(untracked_buffer[oldest_seen]))
          problem($sformatf("untracked buffer may drop a live entry when hash %0h enters", hash));
        untracked_buffer.delete(oldest_inserted);
      end
      added.hash = hash;
      added.inserted = now;
      added.seen = now;
      added.possible = possible;
      untracked_buffer.push_back(added);
    endfunction

    function int slots_held(int channel);
      int held = 0;
      foreach (flows[index]) begin
        if (flows[index].channel == channel && !flows[index].observed && !flows[index].lost)
          held++;
      end
      return held;
    endfunction

    function int slots_live(int channel);
      int live = 0;
      foreach (open_flows[index]) begin
        if (open_flows[index].channel == channel)
          live++;
      end
      return live;
    endfunction

    function void insert(snippet packet, int chosen, bit either, bit optional);
      logic [31:0] hash = packet.hash();
      int set_index = int'(hash[7:0]);
      entry target = table_ways[set_index][chosen];
      entry other = table_ways[set_index][1 - chosen];
      flow added;

      // either way may be replaced, so the one left keeps both old tags
      if (either) begin
        logic [23:0] old_tags [$];
        int old_classes = way_classes(target) | way_classes(other);
        if (target.vague)
          old_tags = target.tags;
        else if (target.state != ENTRY_INVALID)
          old_tags.push_back(target.tag);
        if (other.vague)
          old_tags = {old_tags, other.tags};
        else if (other.state != ENTRY_INVALID)
          old_tags.push_back(other.tag);
        if (other.state == ENTRY_LIVE && !other.vague)
          other.owner.forked = 1;
        other.vague = 1;
        other.tags = old_tags;
        other.classes = old_classes;
        other.owner = null;
        other.vague_until = timeout_rounds() == 0 ? -1 : now + late_gap();
      end

      // slot
      if (slots_held(packet.channel) >= SLICE_SLOTS) begin
        if (slots_live(packet.channel) < SLICE_SLOTS) begin
          problem($sformatf("slice %0d may or may not have a free slot for hash %0h",
                            packet.channel, hash));
          return;
        end
        target.vague = 0;
        target.state = ENTRY_UNTRACKED;
        target.tag = hash[31:8];
        target.owner = null;
        target.seen = now;
        untracked_count[packet.channel]++;
        return;
      end

      added = new();
      added.channel = packet.channel;
      added.hash = hash;
      added.start = packet.start;
      added.slot = -1;
      added.optional = optional;
      flows.push_back(added);
      open_flows.push_back(added);
      add_packet(added, packet);
      target.vague = 0;
      target.state = ENTRY_LIVE;
      target.tag = hash[31:8];
      target.owner = added;
      target.seen = now;
      if (closes(hash, 1) == 1)
        close_window(added, target);
    endfunction

    function void hit(flow owner, entry way_entry, snippet packet);
      int outcome = closes(owner.hash, owner.packets + 1);
      if (outcome < 0)
        return;
      add_packet(owner, packet);
      way_entry.seen = now;
      if (outcome == 1)
        close_window(owner, way_entry);
    endfunction

    // The scanner may have closed the flow before this hit: keep that outcome too. The done
    // entry then expires T rounds after the flow was last seen, which may already have
    // passed, so the packet may also start a new flow.
    function void fork_idle(flow owner, snippet packet);
      flow started = new();
      owner.outcomes.push_back(make_record(owner, 1'b1, owner.last_hit + early_gap(),
                                           owner.last_hit + late_gap()));
      owner.forked = 1;
      started.channel = owner.channel;
      started.hash = owner.hash;
      started.start = packet.start;
      started.slot = -1;
      started.optional = 1;
      started.forked = 1;
      started.raced = owner;
      add_packet(started, packet);
      owner.started_by_race = started;
      flows.push_back(started);
      open_flows.push_back(started);
      foreach (table_ways[set_index, way]) begin
        if (table_ways[set_index][way].owner == owner)
          forked_set[set_index] = 1;
      end
    endfunction

    // checking

    function int untracked_expected(int channel);
      int optional_missing = 0;
      foreach (flows[index]) begin
        if (flows[index].channel == channel && flows[index].optional && !flows[index].observed
            && !flows[index].lost && flows[index].raced == null)
          optional_missing++;
      end
      return int'(untracked_count[channel]) + optional_missing;
    endfunction

    static function string record_text(logic [255:0] beat0, logic [255:0] beat1);
      return $sformatf(
          "hash %08h ch %0d slot %0d count %0d reason %0d abort %0d N %0d S %0d H %0d wl %h ia %h",
          beat0[31:0], beat0[33:32], beat0[37:34], beat0[41:38], beat0[42], beat0[43],
          beat0[87:64], beat0[131:96], beat0[175:160], beat1[127:0], beat1[255:128]);
    endfunction

    // Takes one record seen at the export and returns what is wrong with it.
    function string observe(logic [255:0] beat0, logic [255:0] beat1, longint time_now);
      logic [255:0] masked = beat0;
      int channel = int'(beat0[33:32]);
      int slot = int'(beat0[37:34]);
      flow candidate;
      record matched;
      record pending_close;
      string message;
      advance(time_now);
      masked[37:34] = '0;
      foreach (flows[index]) begin
        flow known = flows[index];
        record choices [$];
        if (known.observed || known.lost || known.channel != channel || known.hash != beat0[31:0])
          continue;
        if (candidate == null)
          candidate = known;
        choices = known.outcomes;

        // an idle close inside its band is proved by the record itself
        pending_close = null;
        if (!known.closed && !live_for_sure(known)) begin
          pending_close = make_record(known, 1'b1, known.last_hit + early_gap(),
                                      known.last_hit + late_gap());
          choices.push_back(pending_close);
        end
        foreach (choices[choice]) begin
          if (matched == null && choices[choice].beat[0] == masked
              && choices[choice].beat[1] == beat1)
            matched = choices[choice];
        end
        if (matched != null) begin
          candidate = known;
          if (matched == pending_close) begin
            remove_open(known);
            close_idle(known);
          end
          break;
        end
      end
      if (candidate == null)
        return {"unexpected record: ", record_text(beat0, beat1)};
      if (matched == null) begin
        message = {"record differs: seen ", record_text(beat0, beat1)};
        foreach (candidate.outcomes[outcome])
          message = {message, "; expected ", record_text(candidate.outcomes[outcome].beat[0],
                                                          candidate.outcomes[outcome].beat[1])};
        if (candidate.outcomes.size() == 0)
          message = {message, "; the flow is still open in the model"};
        return message;
      end
      if (candidate.raced != null) begin
        if (!candidate.raced.observed || !candidate.raced.closed_first)
          message = {message, $sformatf("flow %0h restarts after a race that its idle close did not win; ",
                                        candidate.hash)};
      end else if (candidate.started_by_race != null) begin
        candidate.closed_first = matched == candidate.outcomes[0];
        if (candidate.closed_first)
          closes_first++;
        else
          hits_first++;
      end
      candidate.observed = 1;
      candidate.closed = 1;
      candidate.slot = slot;
      remove_open(candidate);

      // order within the slice
      if (last_slice_early[channel] > matched.late)
        message = {message, $sformatf("record of flow %0h leaves after one that closed later; ",
                                      beat0[31:0])};
      if (matched.early > last_slice_early[channel])
        last_slice_early[channel] = matched.early;

      // no two flows of one slice that surely overlapped hold one slot
      foreach (flows[index]) begin
        flow other = flows[index];
        longint overlap_start;
        longint overlap_end;
        if (other == candidate || other.channel != channel || other.slot != slot || other.lost)
          continue;
        overlap_start = (other.start > candidate.start ? other.start : candidate.start)
                        + lookup_max;
        overlap_end = other.held_until < candidate.held_until ? other.held_until
                                                              : candidate.held_until;
        if (overlap_start < overlap_end)
          message = {message, $sformatf("flows %0h and %0h hold slot %0d of slice %0d at once; ",
                                        other.hash, candidate.hash, slot, channel)};
      end
      return message;
    endfunction

    function int open_count();
      return open_flows.size();
    endfunction

    // Records that are surely due and not yet seen.
    function int outstanding(longint time_now);
      int count = 0;
      advance(time_now);
      foreach (flows[index]) begin
        if (flows[index].closed && !flows[index].observed && !flows[index].lost
            && !flows[index].optional)
          count++;
      end
      return count;
    endfunction

    function void finish(longint time_now);
      advance(time_now);
      foreach (flows[index]) begin
        flow known = flows[index];
        if (known.observed || known.lost || known.optional)
          continue;
        if (!known.closed)
          problem($sformatf("flow %0h of channel %0d is still open at the end", known.hash,
                            known.channel));
        else
          problem($sformatf("record of flow %0h of channel %0d never left", known.hash,
                            known.channel));
      end
    endfunction

    // Flows that may have been left untracked: how many were tracked after all.
    function void optional_flows(output int tracked, output int untracked);
      tracked = 0;
      untracked = 0;
      foreach (flows[index]) begin
        if (flows[index].optional && !flows[index].lost && flows[index].raced == null) begin
          if (flows[index].observed)
            tracked++;
          else
            untracked++;
        end
      end
    endfunction

  endclass

endpackage
