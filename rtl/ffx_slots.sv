// State of the 64 flow slots and the idle scanner. A lookup update, a scanner visit, a
// free from the export and a taken done rewrite may arrive in one cycle, and each slot
// folds the ones meant for it into one next state, with a clock gate per field group.
// The scanner reads slot (cycle mod 64) and writes it back the next cycle, and a lookup
// hit on that slot in either cycle wins, so the visit is dropped.
module ffx_slots
  import ffx_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [11:0]     cfg_timeout,
  input  logic [5:0]      visit_slot,

  // way probes
  input  logic [7:0]      probe_set,
  input  logic [1:0][5:0] probe_slot,
  output logic [1:0]      probe_placed,
  output logic [1:0]      probe_closing,

  // hit candidate
  input  logic [5:0]      hit_slot,
  output logic [3:0]      hit_count,
  output logic [39:0]     hit_time,

  // head of a free list
  input  logic [5:0]      new_slot,
  output logic [3:0]      new_generation,

  // lookup update
  input  logic            update_hit,
  input  logic            update_new,
  input  logic [5:0]      update_slot,
  input  logic [31:8]     update_tag,
  input  logic [7:0]      update_set,
  input  logic            update_way,
  input  logic [3:0]      update_count,
  input  logic [39:0]     update_time,
  input  logic            update_close,
  input  logic            candidate_valid,
  input  logic [5:0]      candidate_slot,

  // done rewrite after an idle close
  input  logic            rewrite_taken,
  input  logic [5:0]      rewrite_taken_slot,
  output logic [3:0]      rewrite_valid,
  output logic [3:0][3:0] rewrite_slot,
  output logic [3:0][7:0] rewrite_set,
  output logic [3:0]      rewrite_way,
  output logic [3:0][3:0] rewrite_generation,

  // export
  input  logic            free_valid,
  input  logic [5:0]      free_slot,
  input  logic [5:0]      info_slot,
  output logic [31:0]     info_hash,
  output logic [3:0]      info_count,
  output logic            info_reason,

  // idle close
  input  logic [3:0]      close_allow,
  output logic            close_valid,
  output logic [5:0]      close_slot
);

  logic [SLOTS-1:0]        allocated;
  logic [SLOTS-1:0]        closing;
  logic [SLOTS-1:0]        reason;
  logic [SLOTS-1:0]        pending;
  logic [SLOTS-1:0][3:0]   generation;
  logic [SLOTS-1:0][3:0]   count;
  logic [SLOTS-1:0][11:0]  age;
  logic [SLOTS-1:0][39:0]  arrival;
  logic [SLOTS-1:0][31:8]  tag;
  logic [SLOTS-1:0][7:0]   position_set;
  logic [SLOTS-1:0]        position_way;
  logic [SLOTS-1:0]        at_probe_set;

  // scanner, read half
  logic [11:0] timeout_less_one_q;
  logic        visit_active;
  logic        visit_expire;
  logic [11:0] visit_age;
  logic        scan_valid_q;
  logic [5:0]  scan_slot_q;
  logic [11:0] scan_age_q;
  logic        scan_expire_q;

  always_ff @(posedge clk) begin
    timeout_less_one_q <= cfg_timeout - 12'd1;
  end

  assign visit_age = age[visit_slot];
  assign visit_active = allocated[visit_slot] && !closing[visit_slot];
  assign visit_expire = cfg_timeout != 12'd0 && visit_age >= timeout_less_one_q;

  always_ff @(posedge clk) begin
    if (reset)
      scan_valid_q <= 1'b0;
    else
      scan_valid_q <= visit_active;
  end

  always_ff @(posedge clk) begin
    scan_slot_q <= visit_slot;
    scan_age_q <= (visit_age == 12'hFFF) ? visit_age : visit_age + 12'd1;
    scan_expire_q <= visit_expire;
  end

  // scanner, write half
  logic       update_previous_q;
  logic [5:0] update_previous_slot_q;
  logic       scan_cancel;
  logic       scan_write;
  logic       close_fire;

  always_ff @(posedge clk) begin
    if (reset)
      update_previous_q <= 1'b0;
    else
      update_previous_q <= update_hit || update_new;
  end

  always_ff @(posedge clk) begin
    update_previous_slot_q <= update_slot;
  end

  assign scan_cancel = (candidate_valid && candidate_slot == scan_slot_q)
                    || (update_previous_q && update_previous_slot_q == scan_slot_q);
  assign scan_write = scan_valid_q && !scan_cancel;
  assign close_fire = scan_write && scan_expire_q && close_allow[scan_slot_q[5:4]];
  assign close_valid = close_fire;
  assign close_slot = scan_slot_q;

  // slot registers
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        hit_here;
    logic        new_here;
    logic        visit_here;
    logic        close_here;
    logic        free_here;
    logic        taken_here;
    logic        packet_here;
    logic [5:0]  gate_enable;
    logic [5:0]  gated_clk;
    logic        allocated_q;
    logic        closing_q;
    logic        reason_q;
    logic        pending_q;
    logic [3:0]  generation_q;
    logic [3:0]  count_q;
    logic [11:0] age_q;
    logic [39:0] arrival_q;
    logic [31:8] tag_q;
    logic [7:0]  set_q;
    logic        way_q;

    assign hit_here = update_hit && update_slot == 6'(slot);
    assign new_here = update_new && update_slot == 6'(slot);
    assign visit_here = scan_write && scan_slot_q == 6'(slot);
    assign close_here = close_fire && scan_slot_q == 6'(slot);
    assign free_here = free_valid && free_slot == 6'(slot);
    assign taken_here = rewrite_taken && rewrite_taken_slot == 6'(slot);
    assign packet_here = hit_here || new_here;

    // clock gates: control, generation, count, age, arrival, flow
    assign gate_enable[0] = reset || packet_here || close_here || free_here || taken_here;
    assign gate_enable[1] = reset || free_here;
    assign gate_enable[2] = packet_here;
    assign gate_enable[3] = packet_here || visit_here;
    assign gate_enable[4] = packet_here;
    assign gate_enable[5] = new_here;

    for (genvar group = 0; group < 6; group++) begin : g_gate
      ffx_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable[group]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk[group])
      );
    end

    // control
    always_ff @(posedge gated_clk[0]) begin
      if (reset) begin
        allocated_q <= 1'b0;
        closing_q <= 1'b0;
        reason_q <= 1'b0;
        pending_q <= 1'b0;
      end else begin
        if (new_here)
          allocated_q <= 1'b1;
        else if (free_here)
          allocated_q <= 1'b0;

        if (packet_here)
          closing_q <= update_close;
        else if (close_here)
          closing_q <= 1'b1;
        else if (free_here)
          closing_q <= 1'b0;

        if (packet_here)
          reason_q <= 1'b0;
        else if (close_here)
          reason_q <= 1'b1;

        if (close_here)
          pending_q <= 1'b1;
        else if (free_here || taken_here)
          pending_q <= 1'b0;
      end
    end

    // generation
    always_ff @(posedge gated_clk[1]) begin
      if (reset)
        generation_q <= '0;
      else
        generation_q <= generation_q + 4'd1;
    end

    // packet count
    always_ff @(posedge gated_clk[2]) begin
      count_q <= update_count;
    end

    // idle age
    always_ff @(posedge gated_clk[3]) begin
      age_q <= packet_here ? 12'd0 : scan_age_q;
    end

    // last arrival
    always_ff @(posedge gated_clk[4]) begin
      arrival_q <= update_time;
    end

    // flow and table position, where the set is also hash bits 7:0
    always_ff @(posedge gated_clk[5]) begin
      tag_q <= update_tag;
      set_q <= update_set;
      way_q <= update_way;
    end

    assign allocated[slot] = allocated_q;
    assign closing[slot] = closing_q;
    assign reason[slot] = reason_q;
    assign pending[slot] = pending_q;
    assign generation[slot] = generation_q;
    assign count[slot] = count_q;
    assign age[slot] = age_q;
    assign arrival[slot] = arrival_q;
    assign tag[slot] = tag_q;
    assign position_set[slot] = set_q;
    assign position_way[slot] = way_q;
    assign at_probe_set[slot] = allocated_q && set_q == probe_set;
  end

  // Each slot compares its own position with the probed set, so the probes only
  // select one bit per slot. The generation is left out here: an entry at the slot's
  // position is always the one its latest insert wrote.
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      probe_placed[way] = at_probe_set[probe_slot[way]]
                       && position_way[probe_slot[way]] == 1'(way);
      probe_closing[way] = closing[probe_slot[way]];
    end
  end

  assign hit_count = count[hit_slot];
  assign hit_time = arrival[hit_slot];
  assign new_generation = generation[new_slot];

  // next done rewrite of each slice
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_rewrite
    logic [SLICE_SLOTS-1:0] waiting;
    logic [3:0]             first;
    logic [5:0]             chosen;

    assign waiting = pending[channel*SLICE_SLOTS +: SLICE_SLOTS];

    always_comb begin
      first = '0;
      for (int index = SLICE_SLOTS - 1; index >= 0; index--) begin
        if (waiting[index])
          first = 4'(index);
      end
    end

    assign chosen = {2'(channel), first};

    always_ff @(posedge clk) begin
      if (reset)
        rewrite_valid[channel] <= 1'b0;
      else
        rewrite_valid[channel] <= |waiting;
    end

    always_ff @(posedge clk) begin
      rewrite_slot[channel] <= first;
      rewrite_set[channel] <= position_set[chosen];
      rewrite_way[channel] <= position_way[chosen];
      rewrite_generation[channel] <= generation[chosen];
    end
  end

  // slot information for the export
  always_ff @(posedge clk) begin
    info_hash <= {tag[info_slot], position_set[info_slot]};
    info_count <= count[info_slot];
    info_reason <= reason[info_slot];
  end

`ifndef SYNTHESIS
  // one close per slot until it is freed
  logic [SLOTS-1:0] closed_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      closed_q <= '0;
    end else begin
      if ((update_hit || update_new) && update_close)
        closed_q[update_slot] <= 1'b1;
      if (close_fire)
        closed_q[scan_slot_q] <= 1'b1;
      if (free_valid)
        closed_q[free_slot] <= 1'b0;
    end
  end

  assert property (@(posedge clk) disable iff (reset)
                   update_hit |-> allocated[update_slot] && !closing[update_slot])
    else $error("hit on slot %0d, which is free or closing", update_slot);
  assert property (@(posedge clk) disable iff (reset) update_new |-> !allocated[update_slot])
    else $error("slot %0d taken while allocated", update_slot);
  assert property (@(posedge clk) disable iff (reset)
                   close_fire |-> !closed_q[scan_slot_q] && !closing[scan_slot_q])
    else $error("second close of slot %0d", scan_slot_q);
  assert property (@(posedge clk) disable iff (reset)
                   (update_hit || update_new) && update_close |-> !closed_q[update_slot])
    else $error("second close of slot %0d", update_slot);
  assert property (@(posedge clk) disable iff (reset)
                   close_fire && (update_hit || update_new) |-> update_slot != scan_slot_q)
    else $error("idle close and lookup update of slot %0d in one cycle", scan_slot_q);
  assert property (@(posedge clk) disable iff (reset)
                   free_valid |-> allocated[free_slot] && closing[free_slot])
    else $error("free of slot %0d, which is not closing", free_slot);
`endif

endmodule
