// Self-checking testbench of the histogram slice
module ffx_slice_tb;

  import ffx_slice_model::*;
  import ffx_pkg::CMD_SNIPPET;
  import ffx_pkg::CMD_IDLE_CLOSE;

  localparam int MAX_BEATS = 16;
  localparam int COMMAND_DEADLINE = 10;
  localparam int SPACING = ffx_pkg::SPACING;
  localparam int RESET_CYCLES = 40;
  localparam int RELEASE_EDGES = 2;
  localparam int LOOKAHEAD = 2;
  localparam int PROGRESS_LIMIT = 5000;
  localparam longint CYCLE_LIMIT = 200000;
  localparam int DELAY_EARLY = -1;
  localparam int DELAY_WITH_BEAT = 0;

  typedef enum int {
    CONTENT_RANDOM,
    CONTENT_SNIPPET_BIN,
    CONTENT_BEAT_BIN,
    CONTENT_HIGH_FIRST,
    CONTENT_FIXED,
    CONTENT_SWEEP,
    CONTENT_MIXED,
    CONTENT_SLOT_BIN
  } content_e;

  typedef enum int {
    OFFSET_ZERO,
    OFFSET_EDGES,
    OFFSET_LENGTH,
    OFFSET_RANDOM
  } offset_e;

  typedef enum int {
    TIMING_LATEST,
    TIMING_EARLY,
    TIMING_WITH_BEAT,
    TIMING_RANDOM
  } timing_e;

  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_STRETCHES,
    READY_LOW
  } ready_e;

  typedef struct {
    int index;
    int beats;
    int gap;
    logic [7:0] offset;
    logic [63:0] data [MAX_BEATS];
    logic [7:0] keep [MAX_BEATS];
  } planned_snippet;

  typedef struct {
    command_t fields;
    int snippet_index;
    int after_snippet;
    int delay;
  } planned_command;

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

  // Test settings
  string test_name;
  int seed;

  int       phase_snippets;
  int       beats_min;
  int       beats_max;
  content_e content_mode;
  offset_e  offset_mode;
  int       partial_percent;
  int       gap_max;
  int       gap_percent;
  int       bubble_percent;
  timing_e  timing_mode;
  int       window_min;
  int       window_max;
  int       ignore_percent;
  int       same_slot_percent;
  int       continue_percent;
  int       idle_every;
  int       idle_follow_percent;
  int       idle_count;
  ready_e   ready_mode;
  bit       rate_check;
  logic [7:0] fixed_bin;
  int       flow_slots;

  // Bench state
  slice_model model;
  longint cycle;
  int error_count;
  longint last_progress;

  planned_snippet snippet_plan [$];
  planned_command command_plan [$];
  int planned_snippets;
  int phase_planned;
  int next_index;
  int epoch_start;
  int beat_position;
  int gap_left;
  int gap_index;
  longint presented_edge [int];
  longint first_edge [int];
  longint last_edge [int];
  int next_command_snippet;
  bit beat_offered;
  bit command_offered;
  int offset_turn;

  slot_state_e planned_state [SLOTS];
  int planned_packets [SLOTS];
  int planned_window [SLOTS];
  logic [7:0] slot_value [SLOTS];
  int next_value;
  int previous_slot;
  int previous_beats;
  int snippets_since_idle;

  bit reset_request;
  int reset_left;
  longint reset_edge;
  longint release_edge;
  bit post_reset_access;
  longint ready_after_release;
  int ready_left;

  longint budget_edge;
  longint snippet_budget;
  int close_first_beats;
  int close_last_beats;
  longint previous_first_edge;
  longint previous_last_edge;
  longint first_beat_edge;
  longint last_beat_edge;
  longint accepted_beats;
  int results_seen;
  int deadline_probes;
  int pending_probe_slot;

  // Reporting
  function automatic void fail(input string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
      $finish;
    end
  endfunction

  // A snippet of n beats takes max(n, S) cycles at the slice's input
  function automatic longint snippet_cycles(input int beats);
    return beats > SPACING ? longint'(beats) : longint'(SPACING);
  endfunction

  // Random helpers
  function automatic int pick(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low, 0));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  // Settings for a phase
  function automatic void defaults();
    phase_snippets = 100;
    beats_min = 8;
    beats_max = 16;
    content_mode = CONTENT_RANDOM;
    offset_mode = OFFSET_ZERO;
    partial_percent = 0;
    gap_max = 0;
    gap_percent = 0;
    bubble_percent = 0;
    timing_mode = TIMING_RANDOM;
    window_min = 1;
    window_max = 8;
    ignore_percent = 0;
    same_slot_percent = 0;
    continue_percent = 60;
    idle_every = 0;
    idle_follow_percent = 0;
    idle_count = 1;
    ready_mode = READY_HIGH;
    rate_check = 1'b0;
    fixed_bin = 8'h00;
    flow_slots = SLOTS;
  endfunction

  // Snippet contents
  function automatic void fill_snippet(inout planned_snippet snippet);
    logic [7:0] value;
    int start;
    value = 8'($urandom);
    start = pick(0, 255);
    for (int beat = 0; beat < MAX_BEATS; beat++) begin
      snippet.keep[beat] = 8'hFF;
      snippet.data[beat] = {$urandom, $urandom};
    end
    for (int beat = 0; beat < snippet.beats; beat++) begin
      case (content_mode)
        CONTENT_SNIPPET_BIN:
          snippet.data[beat] = {8{value}};
        CONTENT_BEAT_BIN:
          snippet.data[beat] = {8{8'($urandom)}};
        CONTENT_HIGH_FIRST:
          if (beat == 0) begin
            for (int lane = 0; lane < LANES; lane++)
              snippet.data[beat][8*lane +: 8] = 8'hE0 | 8'($urandom_range(31, 0));
          end
        CONTENT_FIXED:
          snippet.data[beat] = {8{fixed_bin}};
        CONTENT_SWEEP:
          for (int lane = 0; lane < LANES; lane++)
            snippet.data[beat][8*lane +: 8] = 8'(start + 8 * beat + lane);
        CONTENT_MIXED:
          for (int lane = 0; lane < LANES; lane++)
            snippet.data[beat][8*lane +: 8] = chance(50) ? value : 8'($urandom_range(3, 0));
        default: ;
      endcase
    end
    if (partial_percent > 0 && chance(partial_percent))
      snippet.keep[snippet.beats - 1] = 8'($urandom);
  endfunction

  function automatic logic [7:0] choose_offset(input int beats);
    logic [7:0] edges [4] = '{8'd0, 8'd127, 8'd128, 8'd255};
    case (offset_mode)
      OFFSET_EDGES: begin
        offset_turn++;
        return edges[offset_turn % 4];
      end
      OFFSET_LENGTH:
        return 8'(8 * beats + pick(-2, 1));
      OFFSET_RANDOM:
        case (pick(0, 3))
          0: return 8'd0;
          1: return 8'(pick(0, 8 * beats));
          2: return 8'(8 * beats + pick(-1, 1));
          default: return 8'($urandom);
        endcase
      default:
        return 8'd0;
    endcase
  endfunction

  function automatic int command_delay();
    case (timing_mode)
      TIMING_LATEST:
        return COMMAND_DEADLINE;
      TIMING_EARLY:
        return DELAY_EARLY;
      TIMING_WITH_BEAT:
        return DELAY_WITH_BEAT;
      default:
        case (pick(0, 3))
          0: return DELAY_EARLY;
          1: return DELAY_WITH_BEAT;
          2: return COMMAND_DEADLINE;
          default: return pick(1, COMMAND_DEADLINE);
        endcase
    endcase
  endfunction

  // Slot choice
  function automatic int random_slot(input slot_state_e wanted);
    int candidates [$];
    for (int slot = 0; slot < flow_slots; slot++) begin
      if (planned_state[slot] == wanted)
        candidates.push_back(slot);
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[pick(0, candidates.size() - 1)];
  endfunction

  function automatic void plan_idle_close(input logic [3:0] slot, input int after_snippet);
    planned_command command;
    command.fields = '{kind: CMD_IDLE_CLOSE, slot: slot, first: 1'b0, close: 1'b0, ignore: 1'b0};
    command.snippet_index = -1;
    command.after_snippet = after_snippet;
    command.delay = 0;
    planned_state[slot] = SLOT_CLOSING;
    command_plan.push_back(command);
  endfunction

  function automatic void plan_snippet();
    planned_snippet snippet;
    planned_command command;
    int slot;
    int open_slot;
    snippet.index = next_index;
    next_index++;
    planned_snippets++;
    phase_planned++;
    snippet.beats = pick(beats_min, beats_max);
    snippet.gap = (gap_max > 0 && chance(gap_percent)) ? pick(1, gap_max) : 0;
    snippet.offset = choose_offset(snippet.beats);
    fill_snippet(snippet);

    // Idle close ahead of this snippet
    snippets_since_idle++;
    if (idle_every > 0 && snippets_since_idle >= idle_every) begin
      if (previous_slot >= 0 && planned_state[previous_slot] == SLOT_OPEN && chance(idle_follow_percent)) begin
        if (previous_beats >= 8)
          pending_probe_slot = previous_slot;
        plan_idle_close(4'(previous_slot), snippet.index - 1);
        snippets_since_idle = 0;
      end else begin
        open_slot = random_slot(SLOT_OPEN);
        if (open_slot >= 0) begin
          plan_idle_close(4'(open_slot), snippet.index - 1);
          snippets_since_idle = 0;
        end
      end
      for (int extra = 1; extra < idle_count && snippets_since_idle == 0; extra++) begin
        open_slot = random_slot(SLOT_OPEN);
        if (open_slot >= 0)
          plan_idle_close(4'(open_slot), snippet.index - 1);
      end
    end

    // Snippet command
    slot = -1;
    if (!chance(ignore_percent)) begin
      if (previous_slot >= 0 && planned_state[previous_slot] == SLOT_OPEN && chance(same_slot_percent))
        slot = previous_slot;
      else if (chance(continue_percent))
        slot = random_slot(SLOT_OPEN);
      if (slot < 0)
        slot = random_slot(SLOT_FREE);
      if (slot < 0)
        slot = random_slot(SLOT_OPEN);
    end
    if (slot < 0) begin
      command.fields = '{kind: CMD_SNIPPET, slot: 4'($urandom), first: 1'($urandom), close: 1'b0, ignore: 1'b1};
      previous_slot = -1;
    end else begin
      if (planned_state[slot] == SLOT_FREE) begin
        planned_window[slot] = pick(window_min, window_max);
        planned_packets[slot] = 0;
        command.fields.first = 1'b1;
        if (content_mode == CONTENT_SLOT_BIN) begin
          slot_value[slot] = 8'(next_value);
          planned_window[slot] = 1 + int'(slot_value[slot][6:4]);
          next_value++;
        end
      end else begin
        command.fields.first = 1'b0;
      end
      planned_packets[slot]++;
      if (content_mode == CONTENT_SLOT_BIN) begin
        for (int beat = 0; beat < snippet.beats; beat++)
          snippet.data[beat] = {8{slot_value[slot]}};
      end
      command.fields.kind = CMD_SNIPPET;
      command.fields.slot = 4'(slot);
      command.fields.ignore = 1'b0;
      command.fields.close = planned_window[slot] > 0 && planned_packets[slot] >= planned_window[slot];
      planned_state[slot] = command.fields.close ? SLOT_CLOSING : SLOT_OPEN;
      previous_slot = slot;
    end
    previous_beats = snippet.beats;
    command.snippet_index = snippet.index;
    command.after_snippet = -1;
    command.delay = command_delay();
    if (post_reset_access) begin
      snippet.gap = 0;
      command.delay = DELAY_WITH_BEAT;
      post_reset_access = 1'b0;
    end
    snippet_plan.push_back(snippet);
    command_plan.push_back(command);
  endfunction

  // Core reset drops the plan along with the slice's state
  function automatic void flush();
    model.reset();
    snippet_plan.delete();
    command_plan.delete();
    presented_edge.delete();
    first_edge.delete();
    last_edge.delete();
    next_command_snippet = next_index;
    epoch_start = next_index;
    beat_position = 0;
    gap_left = 0;
    gap_index = -1;
    previous_first_edge = -longint'(SPACING);
    previous_last_edge = -longint'(SPACING);
    previous_slot = -1;
    pending_probe_slot = -1;
    foreach (planned_state[slot]) begin
      planned_state[slot] = SLOT_FREE;
      planned_packets[slot] = 0;
    end
  endfunction

  function automatic bit traffic_idle();
    return snippet_plan.size() == 0 && command_plan.size() == 0;
  endfunction

  function automatic bit slots_settled();
    foreach (planned_state[slot]) begin
      if (planned_state[slot] == SLOT_CLOSING)
        return 1'b0;
    end
    return model.results_pending() == 0;
  endfunction

  // Per-cycle engine. It works on the falling edge, from the outputs that it
  // saw before the rising edge, because inputs driven on the rising edge race
  // with the design's own flops in the simulator.
  logic        seen_sn_tready;
  logic        seen_cmd_ready;
  logic        seen_res_valid;
  logic [3:0]  seen_res_slot;
  logic [35:0] seen_res_sum;
  logic [23:0] seen_res_bytes;

  initial begin
    forever begin
      @(negedge clk);
      step();
      seen_sn_tready = sn_tready;
      seen_cmd_ready = cmd_ready;
      seen_res_valid = res_valid;
      seen_res_slot = res_slot;
      seen_res_sum = res_sum;
      seen_res_bytes = res_bytes;
    end
  end

  task automatic step();
    bit beat_fire;
    bit command_fire;
    bit result_fire;
    planned_snippet snippet;
    planned_command command;
    string problem;

    cycle++;
    beat_fire = sn_tvalid && seen_sn_tready;
    command_fire = cmd_valid && seen_cmd_ready;
    result_fire = seen_res_valid && res_ready;

    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL watchdog at cycle %0d in %s", cycle, test_name);
      $finish;
    end
    if (!traffic_idle() || model.results_pending() > 0) begin
      if (cycle - last_progress > longint'(PROGRESS_LIMIT))
        fail("no progress");
    end else begin
      last_progress = cycle;
    end
    if (beat_fire || command_fire || result_fire)
      last_progress = cycle;

    if (!rst_n) begin
      // Reset edges
      if (reset_edge < 0) begin
        reset_edge = cycle;
        flush();
      end else if (seen_sn_tready || seen_cmd_ready || seen_res_valid) begin
        fail($sformatf("port active in reset: sn_tready %b cmd_ready %b res_valid %b",
                       seen_sn_tready, seen_cmd_ready, seen_res_valid));
      end
      reset_left--;
      if (reset_left <= 0) begin
        rst_n = 1'b1;
        release_edge = cycle;
        ready_after_release = -1;
        post_reset_access = 1'b1;
      end
      beat_offered = 1'b0;
      command_offered = 1'b0;
      sn_tvalid = 1'b1;
      sn_tdata = {$urandom, $urandom};
      sn_tkeep = 8'($urandom);
      sn_tlast = 1'($urandom);
      sn_poff = 8'($urandom);
      cmd_valid = 1'b1;
      {cmd_kind, cmd_slot, cmd_first, cmd_close, cmd_ignore} = 8'($urandom);
      res_ready = 1'($urandom);
    end else begin
      reset_edge = -1;

      // Synchronizer release
      if (release_edge >= 0 && cycle <= release_edge + longint'(RELEASE_EDGES)
          && (sn_tready || cmd_ready || res_valid))
        fail($sformatf("port active %0d edges after rst_n rose: sn_tready %b cmd_ready %b res_valid %b",
                       cycle - release_edge, sn_tready, cmd_ready, res_valid));
      if (release_edge >= 0 && cycle <= release_edge + longint'(RELEASE_EDGES)) begin
        if (beat_fire || command_fire || seen_res_valid)
          fail("transfer before the reset was released");
        beat_fire = 1'b0;
        command_fire = 1'b0;
        result_fire = 1'b0;
      end
      if (release_edge >= 0 && ready_after_release < 0 && seen_sn_tready && seen_cmd_ready) begin
        ready_after_release = cycle - release_edge;
        $display("cycle %0d: ports ready %0d cycles after rst_n rose", cycle, ready_after_release);
      end
      if (reset_request) begin
        reset_request = 1'b0;
        rst_n = 1'b0;
      end

      // Beats
      if (beat_fire && snippet_plan.size() == 0) begin
        fail("beat accepted with none offered");
        beat_fire = 1'b0;
      end
      if (beat_fire) begin
        snippet = snippet_plan[0];
        model.add_beat(sn_tdata, sn_tkeep, sn_tlast, sn_poff);
        accepted_beats++;
        if (first_beat_edge < 0)
          first_beat_edge = cycle;
        last_beat_edge = cycle;
        if (beat_position == 0) begin
          if (cycle < previous_first_edge + longint'(SPACING))
            close_first_beats++;
          if (rate_check) begin
            if (budget_edge < 0 || presented_edge[snippet.index] != previous_last_edge)
              budget_edge = cycle;
            assert (cycle <= budget_edge)
            else fail($sformatf("snippet %0d started %0d cycles late for max(n, S) cycles a snippet",
                                snippet.index, cycle - budget_edge));
            snippet_budget = budget_edge;
            budget_edge += snippet_cycles(snippet.beats);
          end
          first_edge[snippet.index] = cycle;
          previous_first_edge = cycle;
        end
        beat_position++;
        if (sn_tlast) begin
          if (rate_check && snippet_budget >= 0)
            assert (cycle < snippet_budget + snippet_cycles(snippet.beats))
            else fail($sformatf("snippet %0d ended %0d cycles late for max(n, S) cycles a snippet",
                                snippet.index, cycle - snippet_budget - snippet_cycles(snippet.beats) + 1));
          if (cycle < previous_last_edge + longint'(SPACING))
            close_last_beats++;
          last_edge[snippet.index] = cycle;
          previous_last_edge = cycle;
          void'(snippet_plan.pop_front());
          beat_position = 0;
        end
      end
      if (!rate_check) begin
        budget_edge = -1;
        snippet_budget = -1;
      end

      // Commands
      if (command_fire && command_plan.size() == 0) begin
        fail("command accepted with none offered");
        command_fire = 1'b0;
      end
      if (command_fire) begin
        command = command_plan[0];
        problem = model.add_command({cmd_kind, cmd_slot, cmd_first, cmd_close, cmd_ignore});
        if (problem != "")
          fail({"bench broke the command rules: ", problem});
        if (command.snippet_index >= 0) begin
          if (first_edge.exists(command.snippet_index))
            assert (cycle <= first_edge[command.snippet_index] + longint'(COMMAND_DEADLINE))
            else fail($sformatf("command of snippet %0d accepted %0d cycles after its first beat",
                                command.snippet_index, cycle - first_edge[command.snippet_index]));
          next_command_snippet = command.snippet_index + 1;
        end else if (pending_probe_slot == int'(cmd_slot)) begin
          deadline_probes++;
          pending_probe_slot = -1;
        end
        void'(command_plan.pop_front());
      end
      if (first_edge.exists(next_command_snippet))
        assert (cycle < first_edge[next_command_snippet] + longint'(COMMAND_DEADLINE))
        else fail($sformatf("command of snippet %0d missed its deadline", next_command_snippet));

      // Results
      if (result_fire) begin
        problem = model.take_result({seen_res_slot, seen_res_sum, seen_res_bytes});
        if (problem != "")
          fail(problem);
        planned_state[seen_res_slot] = SLOT_FREE;
        results_seen++;
      end

      // Plan ahead
      while (phase_planned < phase_snippets && snippet_plan.size() <= LOOKAHEAD)
        plan_snippet();
      if (beat_position == 0 && snippet_plan.size() > 0 && gap_index != snippet_plan[0].index) begin
        gap_index = snippet_plan[0].index;
        gap_left = snippet_plan[0].gap;
      end

      // Drive beats, holding a beat that was not taken
      if (!(beat_offered && !seen_sn_tready)) begin
        beat_offered = 1'b0;
        sn_tvalid = 1'b0;
        sn_tdata = {$urandom, $urandom};
        sn_tkeep = 8'($urandom);
        sn_tlast = 1'($urandom);
        sn_poff = 8'($urandom);
        if (snippet_plan.size() > 0) begin
          snippet = snippet_plan[0];
          if (gap_left > 0) begin
            gap_left--;
          end else if (!(beat_position > 0 && chance(bubble_percent))) begin
            beat_offered = 1'b1;
            sn_tvalid = 1'b1;
            sn_tdata = snippet.data[beat_position];
            sn_tkeep = snippet.keep[beat_position];
            sn_tlast = beat_position == snippet.beats - 1;
            sn_poff = beat_position == 0 ? snippet.offset : 8'($urandom);
            if (beat_position == 0)
              presented_edge[snippet.index] = cycle;
          end
        end
      end

      // Drive commands
      if (!(command_offered && !seen_cmd_ready)) begin
        command_offered = 1'b0;
        cmd_valid = 1'b0;
        {cmd_kind, cmd_slot, cmd_first, cmd_close, cmd_ignore} = 8'($urandom);
        if (command_plan.size() > 0) begin
          command = command_plan[0];
          if (command_due(command) || commands_urgent()) begin
            command_offered = 1'b1;
            cmd_valid = 1'b1;
            {cmd_kind, cmd_slot, cmd_first, cmd_close, cmd_ignore} = command.fields;
          end
        end
      end

      // Drive result ready
      case (ready_mode)
        READY_HIGH:
          res_ready = 1'b1;
        READY_RANDOM:
          res_ready = 1'($urandom);
        READY_STRETCHES:
          if (ready_left > 0) begin
            ready_left--;
          end else begin
            res_ready = !res_ready;
            ready_left = res_ready ? pick(0, 20) : pick(200, 1500);
          end
        default:
          res_ready = 1'b0;
      endcase
    end
  endtask

  // An idle close waits for the last beat of the snippet ahead of it, so that
  // its result has to include a merge that finished a cycle earlier.
  function automatic bit command_due(input planned_command command);
    if (command.snippet_index < 0)
      return command.after_snippet < epoch_start || last_edge.exists(command.after_snippet);
    if (command.delay == DELAY_EARLY)
      return 1'b1;
    if (command.delay == DELAY_WITH_BEAT)
      return presented_edge.exists(command.snippet_index);
    return first_edge.exists(command.snippet_index)
           && cycle + 1 >= first_edge[command.snippet_index] + longint'(command.delay);
  endfunction

  // A command is sent early when a snippet behind it in the plan would
  // otherwise miss its deadline, since commands leave one per cycle.
  function automatic bit commands_urgent();
    int index;
    foreach (command_plan[position]) begin
      index = command_plan[position].snippet_index;
      if (index >= 0 && first_edge.exists(index)
          && cycle + 1 + longint'(position) >= first_edge[index] + longint'(COMMAND_DEADLINE))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Phase control. A phase that does not wait for its traffic to end lets
  // the next one continue the stream without a gap.
  task automatic run_phase(input bit wait_idle = 1'b1);
    phase_planned = 0;
    snippets_since_idle = 0;
    @(posedge clk);
    while (phase_planned < phase_snippets || (wait_idle && !traffic_idle()))
      @(posedge clk);
  endtask

  task automatic drain();
    ready_mode = READY_HIGH;
    while (!traffic_idle())
      @(posedge clk);
    repeat (20) @(posedge clk);
    foreach (planned_state[slot]) begin
      if (planned_state[slot] == SLOT_OPEN)
        plan_idle_close(4'(slot), next_index - 1);
    end
    while (!traffic_idle() || !slots_settled())
      @(posedge clk);
    repeat (40) @(posedge clk);
  endtask

  task automatic core_reset(input int length);
    reset_left = length;
    reset_request = 1'b1;
    while (reset_request || !rst_n)
      @(posedge clk);
  endtask

  // Tests

  // The figure covers the sustained 16-beat stream. The 8-beat stream that
  // follows runs at the rate of max(n, S) cycles a snippet.
  task automatic test_workload();
    phase_snippets = 300;
    beats_min = 16;
    beats_max = 16;
    content_mode = CONTENT_SNIPPET_BIN;
    window_min = 8;
    window_max = 8;
    rate_check = 1'b1;
    run_phase();
    $display("FIGURE beats_per_kcycle %0d", 1000 * accepted_beats / (last_beat_edge - first_beat_edge + 1));
    phase_snippets = 200;
    beats_min = 8;
    beats_max = 8;
    content_mode = CONTENT_BEAT_BIN;
    run_phase();
    drain();
  endtask

  task automatic test_bank_reuse();
    beats_min = 8;
    beats_max = 8;
    content_mode = CONTENT_HIGH_FIRST;
    window_min = 1;
    window_max = 3;
    same_slot_percent = 40;
    rate_check = 1'b1;
    phase_snippets = 90;
    timing_mode = TIMING_LATEST;
    run_phase(1'b0);
    timing_mode = TIMING_EARLY;
    run_phase(1'b0);
    timing_mode = TIMING_WITH_BEAT;
    run_phase(1'b0);
    timing_mode = TIMING_RANDOM;
    beats_max = 16;
    run_phase();
    drain();
  endtask

  task automatic test_ignore_idle();
    beats_min = 8;
    beats_max = 8;
    content_mode = CONTENT_MIXED;
    window_min = 4;
    window_max = 8;
    ignore_percent = 30;
    same_slot_percent = 30;
    idle_every = 8;
    idle_follow_percent = 50;
    timing_mode = TIMING_RANDOM;
    rate_check = 1'b1;
    phase_snippets = 400;
    run_phase();
    idle_every = 1;
    idle_follow_percent = 100;
    ignore_percent = 10;
    phase_snippets = 80;
    run_phase();
    drain();

    // Runs of three idle closes between short snippets. Their commands come after the sweep
    // needs them, which may hold the next snippet back, so the rate is not checked here.
    beats_min = 1;
    beats_max = 3;
    idle_every = 2;
    idle_follow_percent = 0;
    idle_count = 3;
    ignore_percent = 0;
    timing_mode = TIMING_LATEST;
    rate_check = 1'b0;
    phase_snippets = 120;
    run_phase();
    drain();
    if (deadline_probes < 10)
      fail($sformatf("only %0d idle closes right after a snippet of their slot", deadline_probes));

    // Runs of four idle closes between back-to-back 8-beat snippets, with the commands early.
    // The snippets must keep their rate, and every merge its deadline.
    beats_min = 8;
    beats_max = 8;
    window_min = 8;
    window_max = 8;
    continue_percent = 20;
    same_slot_percent = 0;
    idle_every = 3;
    idle_count = 4;
    idle_follow_percent = 0;
    timing_mode = TIMING_EARLY;
    rate_check = 1'b1;
    phase_snippets = 300;
    run_phase();
    drain();

    // The same with windows of one to eight packets, so that sweeps that close their slot
    // start with idle closes queued ahead of them. Only one result may leave the reduction
    // in a cycle, so none of those idle closes may ride a sweep's last group.
    window_min = 1;
    window_max = 8;
    continue_percent = 40;
    idle_every = 4;
    idle_count = 3;
    phase_snippets = 600;
    run_phase();
    drain();
  endtask

  task automatic test_offsets();
    beats_min = 16;
    beats_max = 16;
    offset_mode = OFFSET_EDGES;
    partial_percent = 50;
    window_min = 1;
    window_max = 2;
    rate_check = 1'b1;
    phase_snippets = 120;
    run_phase();
    beats_min = 1;
    offset_mode = OFFSET_LENGTH;
    rate_check = 1'b0;
    phase_snippets = 120;
    run_phase();
    drain();
  endtask

  // A bin passes 65535 after 512 full snippets of one byte value. The second
  // flow reuses the slot over saturated words and saturates with partial beats.
  task automatic test_saturate();
    beats_min = 16;
    beats_max = 16;
    content_mode = CONTENT_FIXED;
    window_min = 0;
    window_max = 0;
    flow_slots = 1;
    continue_percent = 100;
    rate_check = 1'b1;
    phase_snippets = 530;
    fixed_bin = 8'h00;
    run_phase();
    drain();
    fixed_bin = 8'hFF;
    partial_percent = 30;
    run_phase();
    drain();
    defaults();
    window_min = 1;
    window_max = 2;
    content_mode = CONTENT_SWEEP;
    phase_snippets = 60;
    run_phase();
    drain();
  endtask

  // Every byte value fills whole 16-beat snippets of its own flow, in both count banks, and
  // the value's high bits set the window, so a bin ends at 128 to 1024.
  task automatic test_bins();
    beats_min = 16;
    beats_max = 16;
    content_mode = CONTENT_SLOT_BIN;
    same_slot_percent = 100;
    rate_check = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      next_value = 0;
      phase_snippets = 16 * 2 * 36;
      run_phase(1'b0);
      ignore_percent = 100;
      phase_snippets = 1;
      run_phase(1'b0);
      ignore_percent = 0;
    end
    drain();
  endtask

  task automatic test_stale();
    content_mode = CONTENT_SWEEP;
    window_min = 1;
    window_max = 4;
    phase_snippets = 120;
    run_phase();
    drain();
    content_mode = CONTENT_RANDOM;
    offset_mode = OFFSET_RANDOM;
    partial_percent = 30;
    window_min = 1;
    window_max = 2;
    phase_snippets = 120;
    run_phase();
    drain();
  endtask

  task automatic test_backpressure();
    beats_min = 16;
    beats_max = 16;
    content_mode = CONTENT_MIXED;
    window_min = 1;
    window_max = 4;
    idle_every = 8;
    ready_mode = READY_STRETCHES;
    rate_check = 1'b1;
    phase_snippets = 500;
    run_phase();
    ready_mode = READY_LOW;
    window_min = 1;
    window_max = 1;
    idle_every = 0;
    phase_snippets = 40;
    run_phase();
    repeat (200) @(posedge clk);
    ready_mode = READY_RANDOM;
    phase_snippets = 100;
    run_phase();
    drain();
  endtask

  task automatic test_reset();
    beats_min = 8;
    beats_max = 16;
    content_mode = CONTENT_MIXED;
    offset_mode = OFFSET_RANDOM;
    window_min = 1;
    window_max = 3;
    idle_every = 6;
    for (int round = 0; round < 6; round++) begin
      ready_mode = round % 2 == 0 ? READY_HIGH : READY_LOW;
      phase_snippets = 1000;
      phase_planned = 0;
      repeat (pick(60, 400)) @(posedge clk);
      core_reset(RESET_CYCLES);
      ready_mode = READY_HIGH;
      phase_snippets = 30;
      run_phase();
      drain();
    end
  endtask

  task automatic test_random();
    beats_min = 1;
    beats_max = 16;
    content_mode = CONTENT_RANDOM;
    offset_mode = OFFSET_RANDOM;
    partial_percent = 40;
    gap_max = 12;
    gap_percent = 20;
    bubble_percent = 5;
    timing_mode = TIMING_RANDOM;
    ignore_percent = 20;
    same_slot_percent = 30;
    idle_every = 5;
    idle_follow_percent = 40;
    ready_mode = READY_RANDOM;
    for (int round = 0; round < 4; round++) begin
      content_mode = content_e'(pick(0, 6));
      ready_mode = ready_e'(pick(0, 2));
      phase_snippets = 150;
      run_phase();
    end
    drain();
  endtask

  // Main
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    model = new();
    defaults();
    cycle = 0;
    error_count = 0;
    last_progress = 0;
    planned_snippets = 0;
    phase_planned = 0;
    phase_snippets = 0;
    next_index = 0;
    offset_turn = 0;
    next_value = 0;
    previous_beats = 0;
    snippets_since_idle = 0;
    first_beat_edge = -1;
    last_beat_edge = -1;
    accepted_beats = 0;
    budget_edge = -1;
    snippet_budget = -1;
    close_first_beats = 0;
    close_last_beats = 0;
    results_seen = 0;
    deadline_probes = 0;
    ready_left = 0;
    reset_request = 1'b0;
    release_edge = -1;
    ready_after_release = -1;
    post_reset_access = 1'b0;
    beat_offered = 1'b0;
    command_offered = 1'b0;
    flush();

    // Power-up reset. rst_n falls just after time 0 so that the reset
    // synchronizer sees an edge from a random start state, and it is held one
    // cycle more than the minimum to make up for that offset.
    reset_edge = -1;
    reset_left = RESET_CYCLES + 1;
    scan_en = 1'b0;
    scan_in = 4'b0;
    sn_tvalid = 1'b0;
    cmd_valid = 1'b0;
    res_ready = 1'b0;
    rst_n = 1'b1;
    #1ps;
    rst_n = 1'b0;
    while (!rst_n)
      @(posedge clk);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":     test_workload();
      "bank_reuse":   test_bank_reuse();
      "ignore_idle":  test_ignore_idle();
      "offsets":      test_offsets();
      "saturate":     test_saturate();
      "stale":        test_stale();
      "bins":         test_bins();
      "backpressure": test_backpressure();
      "reset":        test_reset();
      "random":       test_random();
      default:        fail({"unknown test ", test_name});
    endcase

    $display("%s: %0d snippets, %0d beats, %0d results, %0d cycles",
             test_name, planned_snippets, accepted_beats, results_seen, cycle);
    if (close_first_beats + close_last_beats > 0)
      $display("beats inside the spacing of %0d cycles: %0d first, %0d last",
               SPACING, close_first_beats, close_last_beats);
    if (results_seen == 0)
      fail("no results checked");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    $finish;
  end

endmodule
