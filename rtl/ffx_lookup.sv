// Flow-table lookup, slot allocation and snippet commands of the top. An eight-cycle
// frame gives channel c the table read in cycle 2c and the write five cycles later,
// and an op reads both ways, checks them against the slot state and the two writes
// still in flight, decides in its fifth cycle and writes in its sixth. A channel that
// has no lookup in its read cycle lends it to the done rewrite of an idle-closed slot
// or to the scrubber, which clears expired entries.
module ffx_lookup
  import ffx_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // configuration
  input  logic             cfg_enable,
  input  logic [15:0]      cfg_sample,
  input  logic [3:0]       cfg_window,
  input  logic [11:0]      cfg_timeout,

  // lookup requests
  input  logic [3:0]       lk_valid,
  output logic [3:0]       lk_ready,
  input  logic [3:0][31:0] lk_hash,
  input  logic [3:0][39:0] lk_time,
  input  logic [3:0][15:0] lk_wlen,
  output logic             table_ready,

  // slice commands
  output logic [3:0]       cmd_valid,
  input  logic [3:0]       cmd_ready,
  output logic [3:0]       cmd_kind,
  output logic [3:0][3:0]  cmd_slot,
  output logic [3:0]       cmd_first,
  output logic [3:0]       cmd_close,
  output logic [3:0]       cmd_ignore,

  // packet records
  output logic             rec_write,
  output logic [5:0]       rec_slot,
  output logic [2:0]       rec_packet,
  output logic [15:0]      rec_wlen,
  output logic [15:0]      rec_iat,

  // export
  input  logic [5:0]       info_slot,
  output logic [31:0]      info_hash,
  output logic [3:0]       info_count,
  output logic             info_reason,
  input  logic             free_valid,
  input  logic [5:0]       free_slot,

  // counters
  output logic [3:0][31:0] untracked_count,
  output logic [31:0]      wrong_channel_count
);

  // A table word is {8'd0, stamp[19:0], entry}.
  typedef struct packed {
    logic [3:0]  generation;
    logic [3:0]  slot;
    logic [1:0]  channel;
    logic [23:0] tag;
    logic [1:0]  state;
  } entry_t;

  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_LIVE = 2'd1;
  localparam logic [1:0] STATE_DONE = 2'd2;
  localparam logic [1:0] STATE_UNTRACKED = 2'd3;

  // Classes are numbered in replacement order.
  localparam logic [1:0] CLASS_FREE = 2'd0;
  localparam logic [1:0] CLASS_DONE = 2'd1;
  localparam logic [1:0] CLASS_UNTRACKED = 2'd2;
  localparam logic [1:0] CLASS_LIVE = 2'd3;

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_REWRITE = 2'd1;
  localparam logic [1:0] OP_SCRUB = 2'd2;

  // frame and round
  logic [5:0]  cycle_q;
  logic [19:0] round_q;
  logic        round_tick;
  logic        read_cycle;
  logic [1:0]  read_channel;

  assign round_tick = cycle_q == 6'd63;
  assign read_cycle = !cycle_q[0];
  assign read_channel = cycle_q[2:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_q <= '0;
      round_q <= '0;
    end else begin
      cycle_q <= cycle_q + 6'd1;
      if (round_tick)
        round_q <= round_q + 20'd1;
    end
  end

  // Stamps from round - timeout + 1 up to round are fresh. The window start is kept
  // in a register so that the expiry test is two comparisons and no subtraction.
  logic [19:0] round_next;
  logic [19:0] fresh_low_next;
  logic [19:0] fresh_low_q;
  logic        fresh_wraps_q;

  assign round_next = round_q + {19'd0, round_tick};
  assign fresh_low_next = round_next - {8'd0, cfg_timeout} + 20'd1;

  always_ff @(posedge clk) begin
    fresh_low_q <= fresh_low_next;
    fresh_wraps_q <= fresh_low_next > round_next;
  end

  // table initialization
  logic       init_q;
  logic [7:0] init_set_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_q <= 1'b1;
      init_set_q <= '0;
      table_ready <= 1'b0;
    end else if (init_q) begin
      init_set_q <= init_set_q + 8'd1;
      if (init_set_q == 8'hFF) begin
        init_q <= 1'b0;
        table_ready <= 1'b1;
      end
    end
  end

  // requests
  logic [3:0]       accept;
  logic [3:0]       waiting_q;
  logic [3:0]       in_flight_q;
  logic [3:0][31:0] request_hash_q;
  logic [3:0][39:0] request_time_q;
  logic [3:0][15:0] request_wlen_q;
  logic [3:0]       request_clk;
  logic [3:0]       queue_room_one;
  logic [3:0]       queue_room_two;
  logic [3:0]       queue_nearly_empty;

  // A request waits here only until its read cycle, so the ingress can hand over the
  // next one while the first is still in the pipeline. The queue must then hold a
  // command for each of them.
  assign lk_ready = {4{table_ready}} & ~waiting_q
                  & ((in_flight_q & queue_room_two) | (~in_flight_q & queue_room_one));
  assign accept = lk_valid & lk_ready;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_request
    logic [31:0] hash_q;
    logic [39:0] time_q;
    logic [15:0] wlen_q;

    ffx_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (accept[channel]),
      .test_enable (scan_en),
      .gated_clk   (request_clk[channel])
    );

    always_ff @(posedge request_clk[channel]) begin
      hash_q <= lk_hash[channel];
      time_q <= lk_time[channel];
      wlen_q <= lk_wlen[channel];
    end

    assign request_hash_q[channel] = hash_q;
    assign request_time_q[channel] = time_q;
    assign request_wlen_q[channel] = wlen_q;
  end

  // op issue
  logic        waiting_lookup;
  logic        lookup_go;
  logic        rewrite_go;
  logic        scrub_go;
  logic        read_go;
  logic [1:0]  read_kind;
  logic [7:0]  read_set;
  logic [7:0]  scrub_set_q;
  logic [31:0] read_hash;
  logic [39:0] read_time;
  logic [15:0] read_wlen;

  logic [3:0]      rewrite_valid;
  logic [3:0][3:0] rewrite_slot;
  logic [3:0][7:0] rewrite_set;
  logic [3:0]      rewrite_way;
  logic [3:0][3:0] rewrite_generation;

  assign read_hash = waiting_q[read_channel] ? request_hash_q[read_channel] : lk_hash[read_channel];
  assign read_time = waiting_q[read_channel] ? request_time_q[read_channel] : lk_time[read_channel];
  assign read_wlen = waiting_q[read_channel] ? request_wlen_q[read_channel] : lk_wlen[read_channel];

  assign waiting_lookup = waiting_q[read_channel] || accept[read_channel];
  assign lookup_go = table_ready && read_cycle && waiting_lookup;
  assign rewrite_go = table_ready && read_cycle && !waiting_lookup
                   && rewrite_valid[read_channel];
  assign scrub_go = table_ready && read_cycle && !waiting_lookup
                 && !rewrite_valid[read_channel] && cfg_timeout != 12'd0;
  assign read_go = lookup_go || rewrite_go || scrub_go;

  always_comb begin
    if (lookup_go) begin
      read_kind = OP_LOOKUP;
      read_set = read_hash[7:0];
    end else if (rewrite_go) begin
      read_kind = OP_REWRITE;
      read_set = rewrite_set[read_channel];
    end else begin
      read_kind = OP_SCRUB;
      read_set = scrub_set_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      scrub_set_q <= '0;
    else if (scrub_go)
      scrub_set_q <= scrub_set_q + 8'd1;
  end

  // flow table
  logic             ram_write;
  logic [1:0]       ram_enable;
  logic [7:0]       ram_address;
  logic [1:0][63:0] ram_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][63:0] ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]       write_enable_q;
  logic [7:0]       write_set_q;
  logic [19:0]      write_stamp_q;
  entry_t [1:0]     write_entry_q;
  logic [1:0]       history_enable_q;
  logic [7:0]       history_set_q;
  entry_t [1:0]     history_entry_q;

  assign ram_write = init_q || !read_cycle;
  assign ram_address = init_q ? init_set_q : (read_cycle ? read_set : write_set_q);

  for (genvar way = 0; way < 2; way++) begin : g_ram_port
    assign ram_enable[way] = init_q || read_go || (!read_cycle && write_enable_q[way]);
    assign ram_write_data[way] = init_q ? 64'd0 : {8'd0, write_stamp_q, write_entry_q[way]};
  end

  ffx_ram256x64 u_way0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[0]),
    .read_data  (ram_read_data[0])
  );

  ffx_ram256x64 u_way1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[1]),
    .read_data  (ram_read_data[1])
  );

  // capture stage
  logic       capture_valid_q;
  logic [1:0] capture_kind_q;
  logic [1:0] capture_channel_q;
  logic [7:0] capture_set_q;
  logic [3:0] capture_rewrite_slot_q;
  logic       capture_rewrite_way_q;
  logic [3:0] capture_rewrite_generation_q;
  logic [31:0] capture_hash_q;
  logic [39:0] capture_time_q;
  logic [15:0] capture_wlen_q;

  always_ff @(posedge clk) begin
    if (reset)
      capture_valid_q <= 1'b0;
    else
      capture_valid_q <= read_go;
  end

  always_ff @(posedge clk) begin
    capture_kind_q <= read_kind;
    capture_channel_q <= read_channel;
    capture_set_q <= read_set;
    capture_rewrite_slot_q <= rewrite_slot[read_channel];
    capture_rewrite_way_q <= rewrite_way[read_channel];
    capture_rewrite_generation_q <= rewrite_generation[read_channel];
    capture_hash_q <= read_hash;
    capture_time_q <= read_time;
    capture_wlen_q <= read_wlen;
  end

  // check stage: tags, slot state and expiry of the ways as read
  logic         check_valid_q;
  logic [1:0]   check_kind_q;
  logic [1:0]   check_channel_q;
  logic [7:0]   check_set_q;
  logic [3:0]   check_rewrite_slot_q;
  logic         check_rewrite_way_q;
  logic [3:0]   check_rewrite_generation_q;
  entry_t [1:0] check_entry_q;
  logic [1:0][19:0] check_stamp_q;
  logic [31:0]  check_hash_q;
  logic [39:0]  check_time_q;
  logic [15:0]  check_wlen_q;

  logic [1:0][5:0] probe_slot;
  logic [1:0]      probe_placed;
  logic [1:0]      probe_closing;
  logic [1:0]      check_tag_equal;
  logic [1:0]      check_slot_ok;
  logic [1:0]      check_expired;
  logic [1:0]      check_candidate;
  logic            check_sampled;

  always_ff @(posedge clk) begin
    if (reset)
      check_valid_q <= 1'b0;
    else
      check_valid_q <= capture_valid_q;
  end

  always_ff @(posedge clk) begin
    check_kind_q <= capture_kind_q;
    check_channel_q <= capture_channel_q;
    check_set_q <= capture_set_q;
    check_rewrite_slot_q <= capture_rewrite_slot_q;
    check_rewrite_way_q <= capture_rewrite_way_q;
    check_rewrite_generation_q <= capture_rewrite_generation_q;
    check_hash_q <= capture_hash_q;
    check_time_q <= capture_time_q;
    check_wlen_q <= capture_wlen_q;
    for (int way = 0; way < 2; way++) begin
      check_entry_q[way] <= ram_read_data[way][35:0];
      check_stamp_q[way] <= ram_read_data[way][55:36];
    end
  end

  assign check_sampled = cfg_enable && check_hash_q[31:16] <= cfg_sample;

  assign probe_slot[0] = {check_entry_q[0].channel, check_entry_q[0].slot};
  assign probe_slot[1] = {check_entry_q[1].channel, check_entry_q[1].slot};

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      logic fresh;
      check_tag_equal[way] = check_entry_q[way].tag == check_hash_q[31:8];
      check_slot_ok[way] = probe_placed[way];
      if (fresh_wraps_q)
        fresh = check_stamp_q[way] >= fresh_low_q || check_stamp_q[way] <= round_q;
      else
        fresh = check_stamp_q[way] >= fresh_low_q && check_stamp_q[way] <= round_q;
      check_expired[way] = cfg_timeout != 12'd0 && !fresh;
      check_candidate[way] = check_entry_q[way].state == STATE_LIVE && check_tag_equal[way]
                          && check_entry_q[way].channel == check_channel_q && check_slot_ok[way]
                          && !probe_closing[way];
    end
  end

  // forward stage: overlay of the two writes that the read could not see
  logic         forward_valid_q;
  logic [1:0]   forward_kind_q;
  logic [1:0]   forward_channel_q;
  logic [7:0]   forward_set_q;
  logic [3:0]   forward_rewrite_slot_q;
  logic         forward_rewrite_way_q;
  logic [3:0]   forward_rewrite_generation_q;
  entry_t [1:0] forward_entry_q;
  logic [1:0]   forward_tag_equal_q;
  logic [1:0]   forward_slot_ok_q;
  logic [1:0]   forward_closing_q;
  logic [1:0]   forward_expired_q;
  logic         forward_candidate_valid_q;
  logic         forward_candidate_way_q;
  logic [3:0]   forward_candidate_slot_q;
  logic         forward_sampled_q;
  logic [31:0]  forward_hash_q;
  logic [39:0]  forward_time_q;
  logic [15:0]  forward_wlen_q;

  always_ff @(posedge clk) begin
    if (reset)
      forward_valid_q <= 1'b0;
    else
      forward_valid_q <= check_valid_q;
  end

  always_ff @(posedge clk) begin
    forward_kind_q <= check_kind_q;
    forward_channel_q <= check_channel_q;
    forward_set_q <= check_set_q;
    forward_rewrite_slot_q <= check_rewrite_slot_q;
    forward_rewrite_way_q <= check_rewrite_way_q;
    forward_rewrite_generation_q <= check_rewrite_generation_q;
    forward_entry_q <= check_entry_q;
    forward_tag_equal_q <= check_tag_equal;
    forward_slot_ok_q <= check_slot_ok;
    forward_closing_q <= probe_closing;
    forward_expired_q <= check_expired;
    forward_candidate_valid_q <= |check_candidate;
    forward_candidate_way_q <= !check_candidate[0];
    forward_candidate_slot_q <= check_candidate[0] ? check_entry_q[0].slot
                                                   : check_entry_q[1].slot;
    forward_sampled_q <= check_sampled;
    forward_hash_q <= check_hash_q;
    forward_time_q <= check_time_q;
    forward_wlen_q <= check_wlen_q;
  end

  entry_t [1:0] effective;
  logic [1:0]   forwarded;
  logic [1:0]   effective_tag_equal;
  logic [1:0]   effective_own;
  logic [1:0]   effective_match;
  logic [1:0]   effective_clear;
  logic [1:0]   effective_rewrite_ok;
  logic [1:0][1:0] effective_class;
  logic [1:0][2:0] replace_key;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      logic from_write;
      logic from_history;
      logic from_read;
      from_write = write_enable_q[way] && write_set_q == forward_set_q;
      from_history = history_enable_q[way] && history_set_q == forward_set_q;
      from_read = !from_write && !from_history;
      forwarded[way] = !from_read;
      if (from_write)
        effective[way] = write_entry_q[way];
      else if (from_history)
        effective[way] = history_entry_q[way];
      else
        effective[way] = forward_entry_q[way];
      effective_tag_equal[way] = from_read ? forward_tag_equal_q[way]
                                           : effective[way].tag == forward_hash_q[31:8];
      effective_own[way] = effective[way].channel == forward_channel_q;

      // Entries written by a newer op are fresh and never own-channel live, so only
      // the ways as read need the slot and expiry results of the check stage.
      case (effective[way].state)
        STATE_LIVE: begin
          if (from_read && !forward_slot_ok_q[way])
            effective_class[way] = CLASS_FREE;
          else if (from_read && forward_closing_q[way])
            effective_class[way] = CLASS_DONE;
          else
            effective_class[way] = CLASS_LIVE;
        end
        STATE_DONE:
          effective_class[way] = (from_read && forward_expired_q[way]) ? CLASS_FREE : CLASS_DONE;
        STATE_UNTRACKED:
          effective_class[way] = (from_read && forward_expired_q[way]) ? CLASS_FREE
                                                                      : CLASS_UNTRACKED;
        STATE_INVALID:
          effective_class[way] = CLASS_FREE;
      endcase

      effective_clear[way] = from_read && forward_expired_q[way]
                          && (effective[way].state == STATE_DONE
                              || effective[way].state == STATE_UNTRACKED);
      effective_match[way] = effective_tag_equal[way] && effective_class[way] != CLASS_FREE;
      effective_rewrite_ok[way] = effective[way].state == STATE_LIVE && effective_own[way]
                               && effective[way].slot == forward_rewrite_slot_q
                               && effective[way].generation == forward_rewrite_generation_q;

      // A left-behind copy of the same tag goes first, so one tag never holds both ways.
      replace_key[way] = {effective_class[way], !effective_tag_equal[way]};
    end
  end

  // hit candidate and free slot for the decision
  logic [3:0]      hit_count;
  logic [39:0]     hit_time;
  logic [3:0]      free_head_valid;
  logic [3:0][3:0] free_head_slot;
  logic [3:0]      new_generation;
  logic [7:0]      buffer_match;

  // decide stage
  logic         decide_valid_q;
  logic [1:0]   decide_kind_q;
  logic [1:0]   decide_channel_q;
  logic [7:0]   decide_set_q;
  logic [3:0]   decide_rewrite_slot_q;
  logic         decide_rewrite_way_q;
  entry_t [1:0] decide_entry_q;
  logic [1:0]   decide_match_q;
  logic [1:0][1:0] decide_class_q;
  logic [1:0]   decide_own_q;
  logic [1:0]   decide_clear_q;
  logic         decide_rewrite_ok_q;
  logic         decide_replace_way_q;
  logic         decide_replaceable_q;
  logic         decide_candidate_valid_q;
  logic [3:0]   decide_candidate_slot_q;
  logic [3:0]   decide_candidate_count_q;
  logic [39:0]  decide_candidate_time_q;
  logic         decide_new_valid_q;
  logic [3:0]   decide_new_slot_q;
  logic [3:0]   decide_new_generation_q;
  logic [7:0]   decide_buffer_match_q;
  logic         decide_sampled_q;
  logic [31:0]  decide_hash_q;
  logic [39:0]  decide_time_q;
  logic [15:0]  decide_wlen_q;

  always_ff @(posedge clk) begin
    if (reset)
      decide_valid_q <= 1'b0;
    else
      decide_valid_q <= forward_valid_q;
  end

  always_ff @(posedge clk) begin
    decide_kind_q <= forward_kind_q;
    decide_channel_q <= forward_channel_q;
    decide_set_q <= forward_set_q;
    decide_rewrite_slot_q <= forward_rewrite_slot_q;
    decide_rewrite_way_q <= forward_rewrite_way_q;
    decide_entry_q <= effective;
    decide_match_q <= effective_match;
    decide_class_q <= effective_class;
    decide_own_q <= effective_own;
    decide_clear_q <= effective_clear;
    decide_rewrite_ok_q <= effective_rewrite_ok[forward_rewrite_way_q];
    decide_replace_way_q <= replace_key[1] < replace_key[0];
    decide_replaceable_q <= effective_class[0] != CLASS_LIVE
                         || effective_class[1] != CLASS_LIVE;
    decide_candidate_valid_q <= forward_candidate_valid_q
                             && !forwarded[forward_candidate_way_q];
    decide_candidate_slot_q <= forward_candidate_slot_q;
    decide_candidate_count_q <= hit_count;
    decide_candidate_time_q <= hit_time;
    decide_new_valid_q <= free_head_valid[forward_channel_q];
    decide_new_slot_q <= free_head_slot[forward_channel_q];
    decide_new_generation_q <= new_generation;
    decide_buffer_match_q <= buffer_match;
    decide_sampled_q <= forward_sampled_q;
    decide_hash_q <= forward_hash_q;
    decide_time_q <= forward_time_q;
    decide_wlen_q <= forward_wlen_q;
  end

  logic        decide_lookup;
  logic        decide_rewrite;
  logic [1:0]      closed_q;
  logic [1:0][5:0] closed_slot_q;
  logic        matched;
  logic        match_way;
  logic        closing_now;
  logic        live_own;
  logic        hit;
  logic        wrong_channel;
  logic        renew;
  logic        buffered;
  logic        fresh_flow;
  logic        take_new;
  logic        take_untracked;
  logic        take_buffer;
  logic [3:0]  count_next;
  logic        window_close;
  logic        new_close;

  assign decide_lookup = decide_valid_q && decide_kind_q == OP_LOOKUP;
  assign decide_rewrite = decide_valid_q && decide_kind_q == OP_REWRITE;

  // The check stage saw the candidate open. An idle close of it can only have come
  // from the scanner in the two cycles since.
  assign closing_now = (closed_q[0] && closed_slot_q[0] == {decide_channel_q, decide_candidate_slot_q})
                    || (closed_q[1] && closed_slot_q[1] == {decide_channel_q, decide_candidate_slot_q});

  // outcome
  assign matched = |decide_match_q;
  assign match_way = !decide_match_q[0];
  assign live_own = matched && decide_class_q[match_way] == CLASS_LIVE && decide_own_q[match_way];
  assign hit = live_own && !closing_now;
  assign wrong_channel = matched && decide_class_q[match_way] == CLASS_LIVE
                      && !decide_own_q[match_way];
  assign renew = matched && (decide_class_q[match_way] == CLASS_DONE
                             || decide_class_q[match_way] == CLASS_UNTRACKED
                             || (live_own && closing_now));
  assign buffered = !matched && |decide_buffer_match_q;
  assign fresh_flow = !matched && !buffered && decide_sampled_q;
  assign take_new = fresh_flow && decide_replaceable_q && decide_new_valid_q;
  assign take_untracked = fresh_flow && decide_replaceable_q && !decide_new_valid_q;
  assign take_buffer = fresh_flow && !decide_replaceable_q;
  assign count_next = decide_candidate_count_q + 4'd1;
  assign window_close = count_next >= cfg_window;
  assign new_close = cfg_window == 4'd1;

  // table writes
  logic [1:0]   write_enable;
  entry_t [1:0] write_entry;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      logic   insert_here;
      logic   done_here;
      entry_t inserted;
      entry_t renewed;
      insert_here = decide_lookup && (take_new || take_untracked)
                 && decide_replace_way_q == 1'(way);
      done_here = (decide_lookup && ((hit && window_close) || renew) && match_way == 1'(way))
               || (decide_rewrite && decide_rewrite_ok_q && decide_rewrite_way_q == 1'(way));

      inserted = '0;
      inserted.channel = decide_channel_q;
      inserted.tag = decide_hash_q[31:8];
      if (take_new) begin
        inserted.generation = decide_new_generation_q;
        inserted.slot = decide_new_slot_q;
        inserted.state = new_close ? STATE_DONE : STATE_LIVE;
      end else begin
        inserted.state = STATE_UNTRACKED;
      end

      renewed = decide_entry_q[way];
      if (decide_entry_q[way].state != STATE_UNTRACKED)
        renewed.state = STATE_DONE;

      write_enable[way] = insert_here || done_here || (decide_valid_q && decide_clear_q[way]);
      if (insert_here)
        write_entry[way] = inserted;
      else if (done_here)
        write_entry[way] = renewed;
      else
        write_entry[way] = '0;
    end
  end

  // The write registers feed the table in the odd cycle and the forward stage of the
  // next op, and the history registers keep the write before for the op after that.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable_q <= '0;
      history_enable_q <= '0;
    end else if (read_cycle) begin
      write_enable_q <= write_enable;
      history_enable_q <= write_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_cycle) begin
      write_set_q <= decide_set_q;
      write_stamp_q <= round_q;
      write_entry_q <= write_entry;
      history_set_q <= write_set_q;
      history_entry_q <= write_entry_q;
    end
  end

  // slot state
  logic       update_hit;
  logic       update_new;
  logic [5:0] update_slot;
  logic       close_valid;
  logic [5:0] close_slot;

  assign update_hit = decide_lookup && hit;
  assign update_new = decide_lookup && take_new;
  assign update_slot = {decide_channel_q,
                        decide_candidate_valid_q ? decide_candidate_slot_q : decide_new_slot_q};

  ffx_slots u_slots (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .cfg_timeout        (cfg_timeout),
    .visit_slot         (cycle_q),
    .probe_set          (check_set_q),
    .probe_slot         (probe_slot),
    .probe_placed       (probe_placed),
    .probe_closing      (probe_closing),
    .hit_slot           ({forward_channel_q, forward_candidate_slot_q}),
    .hit_count          (hit_count),
    .hit_time           (hit_time),
    .new_slot           ({forward_channel_q, free_head_slot[forward_channel_q]}),
    .new_generation     (new_generation),
    .update_hit         (update_hit),
    .update_new         (update_new),
    .update_slot        (update_slot),
    .update_tag         (decide_hash_q[31:8]),
    .update_set         (decide_set_q),
    .update_way         (decide_replace_way_q),
    .update_count       (decide_candidate_valid_q ? count_next : 4'd1),
    .update_time        (decide_time_q),
    .update_close       (decide_candidate_valid_q ? window_close : new_close),
    .candidate_valid    (decide_lookup && decide_candidate_valid_q),
    .candidate_slot     ({decide_channel_q, decide_candidate_slot_q}),
    .rewrite_taken      (decide_rewrite),
    .rewrite_taken_slot ({decide_channel_q, decide_rewrite_slot_q}),
    .rewrite_valid      (rewrite_valid),
    .rewrite_slot       (rewrite_slot),
    .rewrite_set        (rewrite_set),
    .rewrite_way        (rewrite_way),
    .rewrite_generation (rewrite_generation),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .info_slot          (info_slot),
    .info_hash          (info_hash),
    .info_count         (info_count),
    .info_reason        (info_reason),
    .close_allow        (queue_nearly_empty),
    .close_valid        (close_valid),
    .close_slot         (close_slot)
  );

  always_ff @(posedge clk) begin
    if (reset)
      closed_q <= '0;
    else
      closed_q <= {closed_q[0], close_valid};
  end

  always_ff @(posedge clk) begin
    closed_slot_q <= {closed_slot_q[0], close_slot};
  end

  // untracked buffer
  ffx_untracked u_untracked (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .cfg_timeout   (cfg_timeout),
    .round_tick    (round_tick),
    .search_hash   (forward_hash_q),
    .search_match  (buffer_match),
    .refresh       (decide_lookup && buffered),
    .refresh_match (decide_buffer_match_q),
    .insert        (decide_lookup && take_buffer),
    .insert_hash   (decide_hash_q)
  );

  // free lists and command queues
  logic [7:0] lookup_command;
  logic [7:0] idle_command;

  assign lookup_command = {CMD_SNIPPET,
                           hit ? decide_candidate_slot_q : (take_new ? decide_new_slot_q : 4'd0),
                           take_new,
                           hit ? window_close : (take_new && new_close),
                           !(hit || take_new)};
  assign idle_command = {CMD_IDLE_CLOSE, close_slot[3:0], 3'b000};

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic       lookup_push;
    logic       idle_push;
    logic [7:0] head_command;

    assign lookup_push = decide_lookup && decide_channel_q == 2'(channel);
    assign idle_push = close_valid && close_slot[5:4] == 2'(channel);

    ffx_free_fifo u_free (
      .clk        (clk),
      .reset      (reset),
      .push       (free_valid && free_slot[5:4] == 2'(channel)),
      .push_slot  (free_slot[3:0]),
      .pop        (update_new && decide_channel_q == 2'(channel)),
      .head_valid (free_head_valid[channel]),
      .head_slot  (free_head_slot[channel])
    );

    // A lookup command goes ahead of an idle close pushed in the same cycle, because
    // the lookup was decided on the slot state before that close.
    ffx_cmd_queue u_queue (
      .clk            (clk),
      .reset          (reset),
      .push_first     (lookup_push || idle_push),
      .first_command  (lookup_push ? lookup_command : idle_command),
      .push_second    (lookup_push && idle_push),
      .second_command (idle_command),
      .head_valid     (cmd_valid[channel]),
      .head_command   (head_command),
      .head_ready     (cmd_ready[channel]),
      .room_one       (queue_room_one[channel]),
      .room_two       (queue_room_two[channel]),
      .nearly_empty   (queue_nearly_empty[channel])
    );

    assign cmd_kind[channel] = head_command[7];
    assign cmd_slot[channel] = head_command[6:3];
    assign cmd_first[channel] = head_command[2];
    assign cmd_close[channel] = head_command[1];
    assign cmd_ignore[channel] = head_command[0];
  end

  // request bookkeeping
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_q <= '0;
      in_flight_q <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (lookup_go && read_channel == 2'(channel))
          waiting_q[channel] <= 1'b0;
        else if (accept[channel])
          waiting_q[channel] <= 1'b1;
        if (lookup_go && read_channel == 2'(channel))
          in_flight_q[channel] <= 1'b1;
        else if (decide_lookup && decide_channel_q == 2'(channel))
          in_flight_q[channel] <= 1'b0;
      end
    end
  end

  // packet records
  logic        record_valid_q;
  logic        record_first_q;
  logic [5:0]  record_slot_q;
  logic [2:0]  record_packet_q;
  logic [15:0] record_wlen_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] record_gap;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [39:4] record_gap_q;

  assign record_gap = decide_time_q - decide_candidate_time_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid_q <= 1'b0;
      rec_write <= 1'b0;
    end else begin
      record_valid_q <= update_hit || update_new;
      rec_write <= record_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    record_first_q <= !decide_candidate_valid_q;
    record_slot_q <= update_slot;
    record_packet_q <= decide_candidate_valid_q ? decide_candidate_count_q[2:0] : 3'd0;
    record_wlen_q <= decide_wlen_q;
    record_gap_q <= record_gap[39:4];
    rec_slot <= record_slot_q;
    rec_packet <= record_packet_q;
    rec_wlen <= record_wlen_q;
    if (record_first_q)
      rec_iat <= '0;
    else if (|record_gap_q[39:20])
      rec_iat <= 16'hFFFF;
    else
      rec_iat <= record_gap_q[19:4];
  end

  // counters
  logic [3:0] untracked_event_q;
  logic       wrong_channel_event_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      untracked_event_q <= '0;
      wrong_channel_event_q <= 1'b0;
      untracked_count <= '0;
      wrong_channel_count <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        untracked_event_q[channel] <= decide_lookup && (take_untracked || take_buffer)
                                   && decide_channel_q == 2'(channel);
        if (untracked_event_q[channel])
          untracked_count[channel] <= untracked_count[channel] + 32'd1;
      end
      wrong_channel_event_q <= decide_lookup && wrong_channel;
      if (wrong_channel_event_q)
        wrong_channel_count <= wrong_channel_count + 32'd1;
    end
  end

`ifndef SYNTHESIS
  // internal consistency
  assert property (@(posedge clk) disable iff (reset)
                   decide_lookup && live_own |-> decide_candidate_valid_q
                   && decide_candidate_slot_q == decide_entry_q[match_way].slot)
    else $error("own live match without a hit candidate");
  assert property (@(posedge clk) disable iff (reset)
                   decide_lookup && decide_candidate_valid_q |-> live_own)
    else $error("hit candidate without an own live match");

  // Every accepted request must give its command by t + 13 while the slice is ready.
  longint unsigned cycle_count;

  always @(posedge clk) begin
    if (reset)
      cycle_count <= 0;
    else
      cycle_count <= cycle_count + 1;
  end

  // A request is late only if its slice was ready in every cycle since it was taken.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_deadline
    longint unsigned accepted_at [$];
    longint unsigned stalls_at [$];
    longint unsigned channel_stalls;

    always @(posedge clk) begin
      if (reset)
        channel_stalls <= 0;
      else if (!cmd_ready[channel])
        channel_stalls <= channel_stalls + 1;
    end

    always @(posedge clk) begin
      if (reset) begin
        accepted_at.delete();
        stalls_at.delete();
      end else begin
        if (cmd_valid[channel] && cmd_ready[channel] && cmd_kind[channel] == CMD_SNIPPET) begin
          if (accepted_at.size() == 0) begin
            $error("snippet command on channel %0d without a request", channel);
          end else begin
            if (stalls_at[0] == channel_stalls && cycle_count - accepted_at[0] > 13)
              $error("command of channel %0d after %0d cycles", channel,
                     cycle_count - accepted_at[0]);
            void'(accepted_at.pop_front());
            void'(stalls_at.pop_front());
          end
        end
        if (accept[channel]) begin
          accepted_at.push_back(cycle_count);
          stalls_at.push_back(channel_stalls);
        end
      end
    end
  end
`endif

endmodule
