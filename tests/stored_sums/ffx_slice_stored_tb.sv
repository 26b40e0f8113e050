// Testbench of the slice's stored sums: sweeps, quiet gaps and idle closes against the model
module ffx_slice_stored_tb;

  import ffx_slice_model::*;
  import ffx_pkg::CMD_SNIPPET;
  import ffx_pkg::CMD_IDLE_CLOSE;

  localparam int SPACING = ffx_pkg::SPACING;
  localparam int MAX_BEATS = 16;
  localparam int RESET_CYCLES = 45;
  localparam int ROUNDS = 4 * SLOTS;
  localparam int PROGRESS_LIMIT = 2000;
  localparam longint CYCLE_LIMIT = 80000;

  // What follows the last sweep of a round, before its idle closes
  typedef enum int {
    GAP_QUIET,
    GAP_IGNORED,
    GAP_ELSEWHERE,
    GAP_PROMPT
  } gap_e;

  typedef struct {
    int          index;
    int          gap;
    int          beats;
    logic [7:0]  offset;
    logic [63:0] data [MAX_BEATS];
    logic [7:0]  keep [MAX_BEATS];
  } snippet_item;

  // An idle close goes out a delay after the last beat of snippet 'after'
  typedef struct {
    command_t fields;
    int       snippet;
    int       after;
    int       delay;
  } command_item;

  // Clock and reset
  logic clk;
  logic rst_n;
  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  // Design
  logic        sn_tvalid;
  logic        sn_tready;
  logic [63:0] sn_tdata;
  logic [7:0]  sn_tkeep;
  logic        sn_tlast;
  logic [7:0]  sn_poff;
  logic        cmd_valid;
  logic        cmd_ready;
  logic        cmd_kind;
  logic [3:0]  cmd_slot;
  logic        cmd_first;
  logic        cmd_close;
  logic        cmd_ignore;
  logic        res_valid;
  logic        res_ready;
  logic [3:0]  res_slot;
  logic [35:0] res_sum;
  logic [23:0] res_bytes;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  ffx_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .sn_tvalid  (sn_tvalid),
    .sn_tready  (sn_tready),
    .sn_tdata   (sn_tdata),
    .sn_tkeep   (sn_tkeep),
    .sn_tlast   (sn_tlast),
    .sn_poff    (sn_poff),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_kind   (cmd_kind),
    .cmd_slot   (cmd_slot),
    .cmd_first  (cmd_first),
    .cmd_close  (cmd_close),
    .cmd_ignore (cmd_ignore),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_slot   (res_slot),
    .res_sum    (res_sum),
    .res_bytes  (res_bytes),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Bench state
  slice_model model;
  int seed;
  longint cycle;
  longint last_progress;
  int error_count;
  bit running;

  snippet_item snippet_plan [$];
  command_item command_plan [$];
  int next_index;
  int snippets_begun;
  int beat_position;
  int gap_left;
  int gap_index;
  bit command_taken [int];
  longint last_beat_cycle [int];

  slot_state_e planned_state [SLOTS];
  logic [7:0] flow_value [SLOTS];
  int slot_order [SLOTS];
  int ready_percent;

  int held_slot;
  bit held_check;
  int held_results;
  int held_rounds;
  int results_seen;
  int snippets_sent;

  // Reporting
  function automatic void fail(input string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic int pick(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low, 0));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic bit listed(input int values [$], input int value);
    foreach (values[position]) begin
      if (values[position] == value)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Snippets
  function automatic int plan_snippet(input logic [3:0] slot, input bit first, input bit close,
                                      input bit ignore, input int gap);
    snippet_item snippet;
    command_item command;
    logic [7:0] value;
    snippet.index = next_index;
    next_index++;
    snippet.gap = gap;
    case (pick(0, 9))
      0:       snippet.beats = pick(1, 3);
      1, 2:    snippet.beats = pick(4, 11);
      default: snippet.beats = pick(12, MAX_BEATS);
    endcase
    case (pick(0, 9))
      0, 1:    snippet.offset = 8'(pick(0, 2 * snippet.beats));
      2:       snippet.offset = 8'($urandom);
      default: snippet.offset = 8'd0;
    endcase
    value = ignore ? 8'($urandom) : flow_value[slot];
    for (int beat = 0; beat < MAX_BEATS; beat++) begin
      snippet.keep[beat] = 8'hFF;
      for (int lane = 0; lane < 8; lane++)
        snippet.data[beat][8*lane +: 8] = chance(25) ? value : 8'($urandom);
    end
    if (chance(30))
      snippet.keep[snippet.beats - 1] = 8'($urandom);
    command.fields = '{kind: CMD_SNIPPET, slot: slot, first: first, close: close, ignore: ignore};
    command.snippet = snippet.index;
    command.after = -1;
    command.delay = 0;
    snippet_plan.push_back(snippet);
    command_plan.push_back(command);
    if (!ignore)
      planned_state[slot] = close ? SLOT_CLOSING : SLOT_OPEN;
    return snippet.index;
  endfunction

  function automatic int plan_ignored(input int gap);
    return plan_snippet(4'($urandom), 1'($urandom), 1'b0, 1'b1, gap);
  endfunction

  function automatic void plan_idle_close(input logic [3:0] slot, input int after, input int delay);
    command_item command;
    command.fields = '{kind: CMD_IDLE_CLOSE, slot: slot, first: 1'b0, close: 1'b0, ignore: 1'b0};
    command.snippet = -1;
    command.after = after;
    command.delay = delay;
    command_plan.push_back(command);
    planned_state[slot] = SLOT_CLOSING;
  endfunction

  // One round: flows of two to four slots, the held slot's last sweep, a gap of the given
  // kind and then idle closes of every slot still open. The held flow's own byte value is one
  // of the top 16, because between sweeps the reduction is fed the last words that the
  // sweep read, and these hold those bins.
  task automatic plan_round(input int held, input gap_e kind);
    int slots [$];
    int packets [SLOTS];
    int turns [$];
    int slot;
    int wanted;
    int last;
    int other;
    int delay;
    int open_slots [$];

    slots.push_back(held);
    wanted = pick(2, 4);
    while (slots.size() < wanted) begin
      slot = pick(0, SLOTS - 1);
      if (!listed(slots, slot))
        slots.push_back(slot);
    end
    foreach (slots[position]) begin
      slot = slots[position];
      flow_value[slot] = (slot == held || chance(50)) ? (8'hF0 | 8'($urandom_range(15, 0))) : 8'($urandom);
      packets[slot] = slot == held ? pick(3, 4) : pick(1, 3);
      for (int packet = 0; packet < packets[slot]; packet++) begin
        if (!(slot == held && packet == packets[slot] - 1))
          turns.push_back(slot);
      end
    end
    turns.shuffle();
    turns.push_back(held);

    // Sweeps of the round
    foreach (turns[position]) begin
      slot = turns[position];
      if (chance(15))
        void'(plan_ignored(pick(0, SPACING)));
      packets[slot]--;
      last = plan_snippet(4'(slot), planned_state[slot] == SLOT_FREE,
                          slot != held && packets[slot] == 0 && chance(25), 1'b0,
                          chance(30) ? pick(1, SPACING) : 0);
    end

    // Gap
    case (kind)
      GAP_QUIET:
        delay = pick(4, 6) * SPACING;
      GAP_IGNORED: begin
        repeat (pick(1, 3))
          last = plan_ignored(pick(0, 2 * SPACING));
        delay = pick(3, 5) * SPACING;
      end
      GAP_ELSEWHERE: begin
        other = -1;
        foreach (slots[position]) begin
          if (slots[position] != held && planned_state[slots[position]] == SLOT_OPEN)
            other = slots[position];
        end
        if (other >= 0) begin
          last = plan_snippet(4'(other), 1'b0, 1'b0, 1'b0, pick(4, 6) * SPACING);
        end else begin
          do
            other = pick(0, SLOTS - 1);
          while (planned_state[other] != SLOT_FREE);
          flow_value[other] = 8'($urandom);
          last = plan_snippet(4'(other), 1'b1, 1'b0, 1'b0, pick(4, 6) * SPACING);
          slots.push_back(other);
        end
        delay = pick(0, 3 * SPACING);
      end
      default:
        delay = pick(0, SPACING);
    endcase

    // Idle closes
    foreach (slots[position]) begin
      if (planned_state[slots[position]] == SLOT_OPEN)
        open_slots.push_back(slots[position]);
    end
    open_slots.shuffle();
    foreach (open_slots[position]) begin
      plan_idle_close(4'(open_slots[position]), last, delay);
      delay += pick(0, 4);
    end
    held_slot = held;
    held_check = kind != GAP_PROMPT;
    if (held_check)
      held_rounds++;
  endtask

  function automatic bit settled();
    return snippet_plan.size() == 0 && command_plan.size() == 0 && model.results_pending() == 0
           && model.commands_pending() == 0 && model.snippets_pending() == 0;
  endfunction

  // Per-cycle engine on the falling edge. A ready seen there holds through the next rising
  // edge, so a transfer is known, and taken into the model, when its valid is driven.
  task automatic step();
    snippet_item snippet;
    command_item command;
    string problem;
    bit due;

    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
    if (settled())
      last_progress = cycle;
    else if (cycle - last_progress > longint'(PROGRESS_LIMIT)) begin
      $display("BENCH FAIL no progress for %0d cycles at cycle %0d, %0d results pending",
               PROGRESS_LIMIT, cycle, model.results_pending());
      $finish;
    end

    // Beats. A snippet waits out its gap from the cycle it heads the plan, and for its command.
    sn_tvalid = 1'b0;
    sn_tdata = {$urandom, $urandom};
    sn_tkeep = 8'($urandom);
    sn_tlast = 1'($urandom);
    sn_poff = 8'($urandom);
    if (snippet_plan.size() > 0) begin
      snippet = snippet_plan[0];
      if (snippet.index != gap_index) begin
        gap_index = snippet.index;
        gap_left = snippet.gap;
      end
      if (beat_position == 0 && gap_left > 0) begin
        gap_left--;
      end else if (command_taken.exists(snippet.index) && !(beat_position > 0 && chance(5))) begin
        sn_tvalid = 1'b1;
        sn_tdata = snippet.data[beat_position];
        sn_tkeep = snippet.keep[beat_position];
        sn_tlast = beat_position == snippet.beats - 1;
        sn_poff = beat_position == 0 ? snippet.offset : 8'($urandom);
        if (sn_tready) begin
          last_progress = cycle;
          model.add_beat(sn_tdata, sn_tkeep, sn_tlast, sn_poff);
          if (beat_position == 0)
            snippets_begun++;
          beat_position++;
          if (sn_tlast) begin
            last_beat_cycle[snippet.index] = cycle;
            void'(snippet_plan.pop_front());
            beat_position = 0;
            snippets_sent++;
          end
        end
      end
    end

    // Commands. A snippet command leads its snippet by at most one snippet.
    cmd_valid = 1'b0;
    {cmd_kind, cmd_slot, cmd_first, cmd_close, cmd_ignore} = 8'($urandom);
    if (command_plan.size() > 0) begin
      command = command_plan[0];
      if (command.snippet >= 0)
        due = command.snippet <= snippets_begun;
      else
        due = command.after < 0 || (last_beat_cycle.exists(command.after)
                                    && cycle >= last_beat_cycle[command.after] + longint'(command.delay));
      if (due) begin
        cmd_valid = 1'b1;
        {cmd_kind, cmd_slot, cmd_first, cmd_close, cmd_ignore} = command.fields;
        if (cmd_ready) begin
          last_progress = cycle;
          problem = model.add_command(command.fields);
          if (problem != "")
            fail({"bench broke the command rules: ", problem});
          if (command.snippet >= 0)
            command_taken[command.snippet] = 1'b1;
          void'(command_plan.pop_front());
        end
      end
    end

    // Results
    res_ready = chance(ready_percent);
    if (res_valid && res_ready) begin
      last_progress = cycle;
      results_seen++;
      if ($isunknown({res_slot, res_sum, res_bytes})) begin
        fail($sformatf("result with unknown bits: slot %h S %h N %h", res_slot, res_sum, res_bytes));
      end else begin
        if (held_check && res_slot == 4'(held_slot) && res_sum != '0)
          held_results++;
        problem = model.take_result({res_slot, res_sum, res_bytes});
        if (problem != "")
          fail(problem);
      end
      planned_state[res_slot] = SLOT_FREE;
    end
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (running)
        step();
    end
  end

  // Main
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    model = new();
    cycle = 0;
    last_progress = 0;
    error_count = 0;
    running = 1'b0;
    next_index = 0;
    snippets_begun = 0;
    beat_position = 0;
    gap_left = 0;
    gap_index = -1;
    ready_percent = 100;
    held_slot = -1;
    held_check = 1'b0;
    held_results = 0;
    held_rounds = 0;
    results_seen = 0;
    snippets_sent = 0;
    foreach (planned_state[slot]) begin
      planned_state[slot] = SLOT_FREE;
      flow_value[slot] = 8'd0;
      slot_order[slot] = slot;
    end

    // Power-up reset, from time 0. 45 cycles keep it over 40 ns at the grade's period too.
    scan_en = 1'b0;
    scan_in = 4'b0;
    sn_tvalid = 1'b0;
    sn_tdata = '0;
    sn_tkeep = '0;
    sn_tlast = 1'b0;
    sn_poff = '0;
    cmd_valid = 1'b0;
    {cmd_kind, cmd_slot, cmd_first, cmd_close, cmd_ignore} = '0;
    res_ready = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    do
      @(negedge clk);
    while (!(sn_tready && cmd_ready));
    $display("stored sums, seed %0d, period %0.3f ns", seed, period_ns);
    running = 1'b1;

    // Every slot is the held one of four rounds, once with each kind of gap
    for (int round = 0; round < ROUNDS; round++) begin
      if (round % SLOTS == 0)
        slot_order.shuffle();
      ready_percent = chance(25) ? pick(40, 90) : 100;
      plan_round(slot_order[round % SLOTS], gap_e'(round / SLOTS));
      @(posedge clk);
      while (!settled())
        @(posedge clk);
    end
    repeat (20) @(posedge clk);

    $display("stored sums: %0d rounds, %0d snippets, %0d results, %0d cycles",
             ROUNDS, snippets_sent, results_seen, cycle);
    $display("stored sums: %0d of %0d held slots closed idle with nonzero S", held_results, held_rounds);
    if (held_results < held_rounds * 3 / 4)
      fail($sformatf("only %0d of %0d held slots closed idle with nonzero S", held_results, held_rounds));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
