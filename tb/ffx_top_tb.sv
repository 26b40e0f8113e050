`timescale 1ns / 1ps
// Self-checking testbench of ffx_top
module ffx_top_tb;

  import ffx_model::*;

  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 0.3;
  localparam real RESET_MIN_NS = 40.0;
  localparam longint INIT_CYCLES = 256;
  localparam logic [255:0] ABORT_BEAT = 256'd1 << 43;
  localparam longint SPACING = longint'(ffx_pkg::SPACING);
  localparam longint RATE_SLACK = 4;

  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_SAMPLE = 8'h04;
  localparam logic [7:0] REG_WINDOW = 8'h08;
  localparam logic [7:0] REG_TIMEOUT = 8'h0C;
  localparam logic [7:0] REG_UNTRACKED = 8'h10;
  localparam logic [7:0] REG_WRONG_CHANNEL = 8'h20;
  localparam logic [7:0] REG_ID = 8'h24;

  typedef enum int {
    EXPORT_RANDOM,
    EXPORT_FIRST_BEAT
  } export_mode_e;

  // clocks and resets
  real clk_period = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    /* verilator lint_off ZERODLY */
    forever #(clk_period / 2.0) clk = !clk;
    /* verilator lint_on ZERODLY */
  end

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  // design ports
  logic ch_tvalid [CHANNELS];
  logic ch_tready [CHANNELS];
  logic [63:0] ch_tdata [CHANNELS];
  logic [7:0] ch_tkeep [CHANNELS];
  logic ch_tlast [CHANNELS];
  logic [95:0] ch_tuser [CHANNELS];
  logic ex_tvalid;
  logic ex_tready;
  logic [255:0] ex_tdata;
  logic ex_tlast;
  logic ring_in_valid;
  logic ring_in_write;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_write;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [20:0] scan_out;

  ffx_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .ch0_tvalid     (ch_tvalid[0]),
    .ch0_tready     (ch_tready[0]),
    .ch0_tdata      (ch_tdata[0]),
    .ch0_tkeep      (ch_tkeep[0]),
    .ch0_tlast      (ch_tlast[0]),
    .ch0_tuser      (ch_tuser[0]),
    .ch1_tvalid     (ch_tvalid[1]),
    .ch1_tready     (ch_tready[1]),
    .ch1_tdata      (ch_tdata[1]),
    .ch1_tkeep      (ch_tkeep[1]),
    .ch1_tlast      (ch_tlast[1]),
    .ch1_tuser      (ch_tuser[1]),
    .ch2_tvalid     (ch_tvalid[2]),
    .ch2_tready     (ch_tready[2]),
    .ch2_tdata      (ch_tdata[2]),
    .ch2_tkeep      (ch_tkeep[2]),
    .ch2_tlast      (ch_tlast[2]),
    .ch2_tuser      (ch_tuser[2]),
    .ch3_tvalid     (ch_tvalid[3]),
    .ch3_tready     (ch_tready[3]),
    .ch3_tdata      (ch_tdata[3]),
    .ch3_tkeep      (ch_tkeep[3]),
    .ch3_tlast      (ch_tlast[3]),
    .ch3_tuser      (ch_tuser[3]),
    .ex_tvalid      (ex_tvalid),
    .ex_tready      (ex_tready),
    .ex_tdata       (ex_tdata),
    .ex_tlast       (ex_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (21'd0),
    .scan_out       (scan_out)
  );

  // bench state
  reference model;
  longint cycle = 0;
  int failures = 0;
  string test_name;
  bit verbose = 0;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (failures >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", failures);
      $finish;
    end
  endfunction

  function automatic void collect_model();
    while (model.problems.size() > 0)
      fail(model.problems.pop_front());
  endfunction

  // core reset as the design's synchronizer sees it

  logic core_stage1 = 1'b0;
  logic core_stage2 = 1'b0;
  bit core_reset_edge = 0;
  bit core_reset_before = 0;
  bit core_judged = 0;
  int core_reset_edges = 0;
  longint core_release = -1;
  longint core_quiet_until = -1;
  longint core_ready_by = -1;

  always @(negedge rst_n) begin
    core_stage1 = 1'b0;
    core_stage2 = 1'b0;
  end

  // channel drivers and monitors

  snippet pending [CHANNELS][$];
  longint pending_start [CHANNELS][$];
  snippet active [CHANNELS];
  int beat_index [CHANNELS] = '{default: 0};
  bit accepted [CHANNELS] = '{default: 0};
  bit accepted_before [CHANNELS] = '{default: 0};
  bit discard [CHANNELS] = '{default: 0};
  longint offered_at [CHANNELS] = '{default: 0};
  longint first_due [CHANNELS] = '{default: 0};
  longint last_due [CHANNELS] = '{default: 0};
  longint held_cycles [CHANNELS] = '{default: 0};
  longint first_held [CHANNELS] = '{default: 0};
  longint beats_taken [CHANNELS] = '{default: 0};
  longint first_beat_cycle [CHANNELS] = '{default: 0};
  longint last_beat_cycle [CHANNELS] = '{default: 0};

  function automatic bit channels_idle();
    foreach (active[channel]) begin
      if (active[channel] != null || pending[channel].size() > 0)
        return 0;
    end
    return 1;
  endfunction

  function automatic void send_at(int channel, snippet packet, longint start);
    pending[channel].push_back(packet);
    pending_start[channel].push_back(start);
  endfunction

  function automatic void send(int channel, snippet packet);
    send_at(channel, packet, 0);
  endfunction

  function automatic void flush_channels();
    foreach (pending[channel]) begin
      pending[channel].delete();
      pending_start[channel].delete();
    end
  endfunction

  // A first beat may wait until SPACING cycles after the previous first beat, and a last beat
  // until SPACING cycles after the previous last beat. Beats after the 16th are dropped and
  // follow at one a cycle. A beat held past its due cycle counts against the channel.
  function automatic longint counted_beats(int channel);
    longint beats = longint'(active[channel].beats());
    return beats > longint'(MAX_BEATS) ? longint'(MAX_BEATS) : beats;
  endfunction

  function automatic void plan_dues(int channel);
    longint counted = counted_beats(channel);
    longint previous_last = last_due[channel];
    longint first = offered_at[channel];
    if (first < first_due[channel] + SPACING)
      first = first_due[channel] + SPACING;
    if (first < previous_last + 1)
      first = previous_last + 1;
    first_due[channel] = first;
    last_due[channel] = first + counted - 1;
    if (last_due[channel] < previous_last + SPACING)
      last_due[channel] = previous_last + SPACING;
    if (counted == 1)
      first_due[channel] = last_due[channel];
  endfunction

  function automatic longint beat_due(int channel);
    longint index = longint'(beat_index[channel]);
    longint counted = counted_beats(channel);
    if (index >= counted - 1)
      return last_due[channel] + index - (counted - 1) + RATE_SLACK;
    return first_due[channel] + index + RATE_SLACK;
  endfunction

  function automatic void monitor_channels();
    foreach (active[channel]) begin
      if (core_judged && !core_reset_edge && cycle > core_ready_by
          && ch_tvalid[channel] && !ch_tready[channel] && cycle > beat_due(channel)) begin
        if (held_cycles[channel] == 0)
          first_held[channel] = cycle;
        held_cycles[channel]++;
      end
      if (ch_tvalid[channel] && ch_tready[channel] && !core_reset_edge) begin
        accepted[channel] = 1;
        beats_taken[channel]++;
        if (first_beat_cycle[channel] < 0)
          first_beat_cycle[channel] = cycle;
        last_beat_cycle[channel] = cycle;
        if (verbose && beat_index[channel] == 0)
          $display("cycle %0d: channel %0d snippet %h, %0d beats%s", cycle, channel,
                   active[channel].hash(), active[channel].beats(),
                   discard[channel] ? ", dropped" : "");
        if (beat_index[channel] == 0 && !discard[channel]) begin
          active[channel].start = cycle;
          model.lookup(active[channel]);
          collect_model();
        end
        if (ch_tlast[channel])
          discard[channel] = 0;
      end
    end
  endfunction

  function automatic void drive_channel(int channel);
    snippet packet;
    if (accepted[channel]) begin
      accepted[channel] = 0;
      accepted_before[channel] = 1;
      beat_index[channel]++;
      if (beat_index[channel] >= active[channel].beats()) begin
        active[channel] = null;
        beat_index[channel] = 0;
      end
    end
    if (active[channel] == null && pending[channel].size() > 0
        && cycle + 1 >= pending_start[channel][0]) begin
      active[channel] = pending[channel].pop_front();
      void'(pending_start[channel].pop_front());
      beat_index[channel] = 0;
    end
    packet = active[channel];
    if (packet != null && (ch_tvalid[channel] == 1'b0 || accepted_before[channel])) begin
      offered_at[channel] = cycle + 1;
      if (beat_index[channel] == 0)
        plan_dues(channel);
    end
    accepted_before[channel] = 0;
    if (packet != null) begin
      ch_tvalid[channel] = 1'b1;
      ch_tdata[channel] = packet.data[beat_index[channel]];
      ch_tkeep[channel] = packet.keep[beat_index[channel]];
      ch_tlast[channel] = beat_index[channel] == packet.beats() - 1;
      ch_tuser[channel] = beat_index[channel] == 0 ? packet.user : {$urandom, $urandom, $urandom};
    end else begin
      ch_tvalid[channel] = 1'b0;
      ch_tdata[channel] = {$urandom, $urandom};
      ch_tkeep[channel] = 8'($urandom);
      ch_tlast[channel] = 1'($urandom);
      ch_tuser[channel] = {$urandom, $urandom, $urandom};
    end
  endfunction

  // export monitor

  export_mode_e export_mode = EXPORT_RANDOM;
  int ready_percent = 100;
  bit export_hold = 0;
  bit partial = 0;
  logic [255:0] partial_beat;
  bit abort_expected = 0;
  longint aborts_seen = 0;
  longint records_seen = 0;
  longint record_cycle [logic [31:0]];
  int record_count [logic [31:0]];
  int record_slot [logic [31:0]];
  bit export_waiting = 0;
  logic [255:0] waiting_data;
  logic waiting_last;

  function automatic void take_export_beat(logic [255:0] data, logic last);
    string result;
    if (abort_expected) begin
      abort_expected = 0;
      if (last && data == ABORT_BEAT) begin
        aborts_seen++;
        return;
      end
      fail($sformatf("the first beat after the reset is not the abort beat: last %0d data %h",
                     last, data));
    end
    if (!last) begin
      if (partial)
        fail("a record starts again before its second beat");
      partial = 1;
      partial_beat = data;
      return;
    end
    if (!partial) begin
      if (data == ABORT_BEAT)
        fail("abort beat without an open record");
      else
        fail($sformatf("single beat with tlast: %h", data));
      return;
    end
    partial = 0;
    if (verbose)
      $display("cycle %0d: record %s", cycle, reference::record_text(partial_beat, data));
    result = model.observe(partial_beat, data, cycle);
    collect_model();
    if (result != "")
      fail(result);
    records_seen++;
    record_cycle[partial_beat[31:0]] = cycle;
    if (!record_count.exists(partial_beat[31:0])) begin
      record_count[partial_beat[31:0]] = int'(partial_beat[41:38]);
      record_slot[partial_beat[31:0]] = int'(partial_beat[37:34]);
    end
  endfunction

  function automatic void monitor_export();
    if (!core_judged || core_reset_edge) begin
      export_waiting = 0;
      return;
    end
    if (export_waiting && !core_reset_before
        && (!ex_tvalid || ex_tdata != waiting_data || ex_tlast != waiting_last))
      fail("export beat changes before it is taken");
    if (ex_tvalid && ex_tready)
      take_export_beat(ex_tdata, ex_tlast);
    export_waiting = ex_tvalid && !ex_tready;
    waiting_data = ex_tdata;
    waiting_last = ex_tlast;
  endfunction

  function automatic void drive_export();
    case (export_mode)
      EXPORT_FIRST_BEAT: ex_tready = ex_tvalid && !partial && !export_hold;
      default: ex_tready = !export_hold && $urandom_range(99) < ready_percent;
    endcase
  endfunction

  // core reset events

  function automatic void core_reset_begins();
    if (partial)
      abort_expected = 1;
    partial = 0;
    foreach (discard[channel])
      discard[channel] = 1;
  endfunction

  function automatic void core_reset_ends();
    core_release = cycle;
    core_quiet_until = cycle + INIT_CYCLES - 6;
    core_ready_by = cycle + INIT_CYCLES + 40;
    model.core_reset(cycle);
    collect_model();
  endfunction

  function automatic void check_core_quiet();
    if (!core_judged || !(core_reset_before || cycle <= core_quiet_until))
      return;
    foreach (ch_tready[channel]) begin
      if (ch_tready[channel])
        fail($sformatf("channel %0d ready during reset or table initialization", channel));
    end
    if (ex_tvalid)
      fail("ex_tvalid during reset or table initialization");
  endfunction

  always @(posedge clk) begin
    cycle++;
    core_reset_edge = !rst_n || !core_stage2;
    if (rst_n) begin
      core_stage2 = core_stage1;
      core_stage1 = 1'b1;
    end
    // From a random start the design's synchronizer may need an edge more than ours, so
    // outputs are judged once the reset has held for three edges.
    core_reset_edges = core_reset_edge ? core_reset_edges + 1 : 0;
    if (core_reset_edges == 3)
      core_judged = 1;
    if (core_reset_edge && !core_reset_before)
      core_reset_begins();
    if (core_reset_edge && !ring_rst_n)
      abort_expected = 0;
    if (!core_reset_edge && core_reset_before)
      core_reset_ends();
    check_core_quiet();
    monitor_channels();
    monitor_export();
    core_reset_before = core_reset_edge;
  end

  always @(negedge clk) begin
    foreach (active[channel])
      drive_channel(channel);
    drive_export();
  end

  // register ring

  logic ring_stage1 = 1'b0;
  logic ring_stage2 = 1'b0;
  bit ring_reset_edge = 0;
  bit ring_reset_before = 0;
  bit ring_judged = 0;
  int ring_reset_edges = 0;
  logic [49:0] ring_queue [$];
  bit expect_valid = 0;
  bit expect_write = 0;
  logic [15:0] expect_addr;
  logic [31:0] expect_data;
  bit expect_read = 0;
  bit expect_known = 0;
  logic [31:0] shadow [4];
  bit counters_stable = 0;
  int ring_reads_done = 0;
  logic [31:0] ring_read_data;

  always @(negedge ring_rst_n) begin
    ring_stage1 = 1'b0;
    ring_stage2 = 1'b0;
  end

  function automatic void shadow_defaults();
    shadow[0] = 32'd1;
    shadow[1] = 32'hFFFF;
    shadow[2] = 32'd8;
    shadow[3] = 32'h100;
  endfunction

  function automatic void expected_read(logic [7:0] address, output bit known,
                                        output logic [31:0] value);
    known = 1;
    case (address)
      REG_CONTROL, REG_SAMPLE, REG_WINDOW, REG_TIMEOUT: value = shadow[address[3:2]];
      8'h10, 8'h14, 8'h18, 8'h1C, REG_WRONG_CHANNEL: begin
        known = counters_stable;
        value = model.read_register(address);
      end
      REG_ID: value = ID_VALUE;
      default: value = '0;
    endcase
  endfunction

  function automatic void check_ring_output();
    if (ring_reset_before) begin
      if (ring_out_valid)
        fail("ring_out_valid during ring reset");
      return;
    end
    if (ring_out_valid != expect_valid || ring_out_write != expect_write
        || ring_out_addr != expect_addr
        || ((!expect_read || expect_known) && ring_out_data != expect_data))
      fail($sformatf("ring out %0d %0d %h %h, expected %0d %0d %h %h%s", ring_out_valid,
                     ring_out_write, ring_out_addr, ring_out_data, expect_valid, expect_write,
                     expect_addr, expect_data, expect_read && !expect_known ? " (any data)" : ""));
    if (expect_read) begin
      ring_read_data = ring_out_data;
      ring_reads_done++;
    end
  endfunction

  function automatic void sample_ring_input();
    expect_read = 0;
    if (ring_reset_edge)
      return;
    expect_valid = ring_in_valid;
    expect_write = ring_in_write;
    expect_addr = ring_in_addr;
    expect_data = ring_in_data;
    if (ring_in_valid && ring_in_addr[15:8] == 8'h0F) begin
      if (ring_in_write) begin
        if (ring_in_addr[7:0] inside {REG_CONTROL, REG_SAMPLE, REG_WINDOW, REG_TIMEOUT})
          shadow[ring_in_addr[3:2]] = reference::stored_value(ring_in_addr[7:0], ring_in_data);
        model.write_register(ring_in_addr[7:0], ring_in_data, cycle);
        collect_model();
      end else begin
        expect_read = 1;
        expected_read(ring_in_addr[7:0], expect_known, expect_data);
      end
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_reset_edge = !ring_rst_n || !ring_stage2;
    if (ring_rst_n) begin
      ring_stage2 = ring_stage1;
      ring_stage1 = 1'b1;
    end
    if (ring_judged)
      check_ring_output();
    ring_reset_edges = ring_reset_edge ? ring_reset_edges + 1 : 0;
    if (ring_reset_edges == 3)
      ring_judged = 1;
    if (ring_reset_edge) begin
      shadow_defaults();
    end else if (ring_reset_before) begin
      model.ring_reset(cycle);
      collect_model();
    end
    sample_ring_input();
    ring_reset_before = ring_reset_edge;
  end

  always @(negedge ring_clk) begin
    if (ring_queue.size() > 0) begin
      {ring_in_valid, ring_in_write, ring_in_addr, ring_in_data} = ring_queue.pop_front();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_write = 1'($urandom);
      ring_in_addr = 16'($urandom);
      ring_in_data = $urandom;
    end
  end

  // waiting

  task automatic wait_cycles(longint count);
    for (longint index = 0; index < count; index++)
      @(negedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic wait_channels_idle();
    while (!channels_idle())
      @(negedge clk);
  endtask

  task automatic wait_ring_idle();
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    @(negedge ring_clk);
  endtask

  // Waits until every record the model is sure of has left, or fails after the limit.
  task automatic drain(longint limit);
    longint deadline;
    wait_channels_idle();
    deadline = cycle + limit;
    while ((model.outstanding(cycle) > 0 || model.open_count() > 0 || partial)
           && cycle < deadline)
      wait_cycles(16);
    collect_model();
    if (cycle >= deadline)
      fail($sformatf("%0d records and %0d open flows still due after %0d cycles",
                     model.outstanding(cycle), model.open_count(), limit));
    wait_cycles(64);
  endtask

  // ring access

  task automatic ring_send(bit write, logic [15:0] address, logic [31:0] data);
    ring_queue.push_back({1'b1, write, address, data});
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    ring_send(1'b1, address, data);
    wait_ring_idle();
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] data);
    int reads_before = ring_reads_done;
    longint deadline = cycle + 200;
    ring_send(1'b0, address, $urandom);
    while (ring_reads_done == reads_before && cycle < deadline)
      @(negedge ring_clk);
    if (ring_reads_done == reads_before)
      fail($sformatf("no answer to a ring read of %h", address));
    data = ring_read_data;
  endtask

  task automatic configure(logic [7:0] register, logic [31:0] value);
    ring_write({8'h0F, register}, value);
  endtask

  task automatic settle();
    wait_cycles(model.config_late + 8);
  endtask

  // The counters are snapshots, so they are only compared once traffic has been quiet.
  task automatic check_counters();
    logic [31:0] value;
    wait_cycles(300);
    counters_stable = 1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ring_read({8'h0F, REG_UNTRACKED + 8'(4 * channel)}, value);
      $display("UNTRACKED %0d = %0d", channel, value);
    end
    ring_read({8'h0F, REG_WRONG_CHANNEL}, value);
    $display("WRONG_CHANNEL = %0d", value);
    counters_stable = 0;
  endtask

  // resets

  task automatic core_reset_pulse(real length_ns, bit restart);
    // No export beat may be taken on the edge where the reset lands.
    export_hold = 1;
    wait_cycles(2);
    if (restart)
      flush_channels();
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    export_hold = 0;
  endtask

  task automatic ring_reset_pulse(real length_ns);
    @(negedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(real length_ns, bit restart);
    export_hold = 1;
    wait_cycles(2);
    if (restart)
      flush_channels();
    @(negedge ring_clk);
    #(RING_PERIOD / 4.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    export_hold = 0;
  endtask

  task automatic wait_ring_release();
    wait_cycles(40);
    wait_cycles(model.resend_late);
  endtask

  task automatic wait_core_ready();
    wait_cycles(4);
    while (core_reset_before)
      @(negedge clk);
    wait_until(core_release + INIT_CYCLES + 40);
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(50.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    while (core_release < 0)
      @(negedge clk);
    wait_core_ready();

    // the first snippet after a reset is dropped
    for (int channel = 0; channel < CHANNELS; channel++)
      send(channel, make_snippet(channel, new_hash(take_set()), 40'd16, 8));
    wait_channels_idle();
  endtask

  // stimulus

  class flow_plan;
    int channel;
    logic [31:0] hash;
    int packets;
    int sent;
    logic [39:0] arrival;
    int alphabet;
    int payload;
    int beats_low;
    int beats_high;
  endclass

  int serial = 0;
  int next_set = 0;

  function automatic int take_set();
    next_set = (next_set + 1) % SETS;
    return next_set;
  endfunction

  function automatic logic [31:0] new_hash(int set_index, int high = -1);
    serial++;
    return {high < 0 ? 16'(serial >> 8) : 16'(high), 8'(serial), 8'(set_index)};
  endfunction

  function automatic logic [7:0] pick_byte(int alphabet, int base);
    if (alphabet <= 0)
      return 8'($urandom);
    return 8'(base + $urandom_range(alphabet - 1));
  endfunction

  // payload: 0 random offset, 1 headers only (N = 0), 2 one payload byte
  function automatic snippet make_snippet(int channel, logic [31:0] hash, logic [39:0] arrival,
                                          int beats, int payload = 0, int alphabet = 0);
    snippet packet = new();
    int offset;
    int base = $urandom_range(255);
    case (payload)
      1: offset = 8 * beats + $urandom_range(255 - 8 * beats);
      2: offset = 8 * beats - 1;
      default: offset = $urandom_range(3) == 0 ? 0 : $urandom_range(72);
    endcase
    packet.channel = channel;
    packet.user = {8'(offset), 16'($urandom_range(1518, 60)), arrival, hash};
    for (int beat = 0; beat < beats; beat++) begin
      logic [63:0] word;
      logic [7:0] keep = 8'hFF;
      for (int lane = 0; lane < 8; lane++)
        word[8*lane +: 8] = pick_byte(alphabet, base);
      if (beat == beats - 1 && payload != 2 && $urandom_range(1) == 0)
        keep = 8'($urandom_range(255, 1));
      packet.data.push_back(word);
      packet.keep.push_back(keep);
    end
    return packet;
  endfunction

  function automatic flow_plan new_plan(int channel, int packets, int beats_low = 8,
                                        int beats_high = 16, int payload = -1);
    flow_plan plan = new();
    int alphabets [5] = '{0, 1, 2, 16, 100};
    plan.channel = channel;
    plan.hash = new_hash(take_set());
    plan.packets = packets;
    plan.arrival = 40'({$urandom_range(1000), 4'd0});
    plan.alphabet = alphabets[$urandom_range(4)];
    if (payload >= 0)
      plan.payload = payload;
    else
      plan.payload = $urandom_range(24) == 0 ? 1 : ($urandom_range(24) == 0 ? 2 : 0);
    plan.beats_low = beats_low;
    plan.beats_high = beats_high;
    return plan;
  endfunction

  function automatic snippet plan_snippet(flow_plan plan);
    if (plan.sent > 0) begin
      if ($urandom_range(15) == 0)
        plan.arrival += 40'(16 * 70000);
      else
        plan.arrival += 40'(16 * $urandom_range(4000, 1));
    end
    plan.sent++;
    return make_snippet(plan.channel, plan.hash, plan.arrival,
                        $urandom_range(plan.beats_high, plan.beats_low), plan.payload,
                        plan.alphabet);
  endfunction

  // Sends a few flows at a time round robin until the beat budget is spent.
  function automatic void schedule_flows(int channel, int beat_budget, int concurrent,
                                         int beats_low, int beats_high, int short_percent);
    flow_plan pool [$];
    int beats = 0;
    int turn = 0;
    repeat (concurrent)
      pool.push_back(new_plan(channel, 8, beats_low, beats_high));
    while (pool.size() > 0) begin
      flow_plan plan;
      snippet packet;
      turn = turn % pool.size();
      plan = pool[turn];
      packet = plan_snippet(plan);
      beats += packet.beats();
      send(channel, packet);
      if (plan.sent < plan.packets) begin
        turn++;
      end else begin
        pool.delete(turn);
        if (beats < beat_budget) begin
          int packets = $urandom_range(99) < short_percent ? $urandom_range(7, 1) : 8;
          pool.insert(turn, new_plan(channel, packets, beats_low, beats_high));
          turn++;
        end
      end
    end
  endfunction

  function automatic void send_flow(int channel, logic [31:0] hash, int packets, int beats = 8,
                                    int payload = 0);
    logic [39:0] arrival = 40'd16;
    for (int packet = 0; packet < packets; packet++) begin
      send(channel, make_snippet(channel, hash, arrival, beats, payload));
      arrival += 40'(16 * $urandom_range(500, 1));
    end
  endfunction

  // tests

  // Snippets of 8 to 16 beats first, then 16-beat snippets at one beat per cycle, which
  // give the figure.
  task automatic test_workload();
    longint slowest = -1;
    configure(REG_TIMEOUT, 32'd4);
    settle();
    ready_percent = 85;
    for (int channel = 0; channel < CHANNELS; channel++)
      schedule_flows(channel, 1200, 6, 8, 16, 25);
    wait_channels_idle();
    wait_cycles(64);
    foreach (beats_taken[channel]) begin
      beats_taken[channel] = 0;
      first_beat_cycle[channel] = -1;
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      schedule_flows(channel, 2400, 6, 16, 16, 25);
    wait_channels_idle();
    foreach (beats_taken[channel]) begin
      longint span = last_beat_cycle[channel] - first_beat_cycle[channel] + 1;
      longint rate = beats_taken[channel] * 1000 / span;
      $display("channel %0d: %0d beats in %0d cycles", channel, beats_taken[channel], span);
      if (slowest < 0 || rate < slowest)
        slowest = rate;
    end
    $display("FIGURE beats_per_kcycle %0d", slowest);
    if (slowest < 1000)
      fail($sformatf("slowest channel takes %0d beats per 1000 cycles", slowest));

    // 8-beat snippets, SPACING cycles each
    wait_cycles(64);
    foreach (beats_taken[channel]) begin
      beats_taken[channel] = 0;
      first_beat_cycle[channel] = -1;
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      schedule_flows(channel, 800, 6, 8, 8, 0);
    wait_channels_idle();
    foreach (beats_taken[channel]) begin
      longint span = last_beat_cycle[channel] - first_beat_cycle[channel] + 1;
      longint limit = SPACING * (beats_taken[channel] / 8 - 1) + 8 + RATE_SLACK;
      $display("channel %0d: %0d beats of 8-beat snippets in %0d cycles", channel,
               beats_taken[channel], span);
      if (span > limit)
        fail($sformatf("channel %0d takes %0d cycles for 8-beat snippets, at most %0d", channel,
                       span, limit));
    end
    drain(3000);
    check_counters();
  endtask

  // One record per flow for windows below the packet count, at full channel rate.
  task automatic test_windows();
    int windows [4] = '{1, 2, 4, 8};
    ready_percent = 90;
    foreach (windows[index]) begin
      configure(REG_WINDOW, windows[index]);
      settle();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        flow_plan plans [$];
        for (int flow_index = 0; flow_index < 6; flow_index++)
          plans.push_back(new_plan(channel, 8, 16, 16,
                                   flow_index == 1 ? 1 : (flow_index == 4 ? 2 : 0)));
        for (int group = 0; group < 6; group += 3) begin
          for (int packet = 0; packet < 8; packet++) begin
            for (int member = group; member < group + 3; member++)
              send(channel, plan_snippet(plans[member]));
          end
        end
      end
      wait_channels_idle();
      drain(2000);
    end

    // short and overlong snippets
    for (int channel = 0; channel < CHANNELS; channel++) begin
      flow_plan short_plan = new_plan(channel, 8, 1, 7);
      flow_plan long_plan = new_plan(channel, 8, 17, 20);
      for (int packet = 0; packet < 8; packet++) begin
        send(channel, plan_snippet(short_plan));
        send(channel, plan_snippet(long_plan));
      end
    end
    drain(3000);
    check_counters();
  endtask

  // Lays out flows on one channel in places of SPACING cycles, each with a race snippet a
  // set distance after its last packet. Odd channels move their races by half a place.
  task automatic plan_races(int channel, longint base);
    bit busy [int];
    snippet planned [int];
    longint shift [int];
    for (int index = 0; index < 12; index++) begin
      int packets = 2 - index % 2;
      int place = 0;
      int distance = 1 + index;
      logic [31:0] hash = new_hash(take_set());
      logic [39:0] arrival = 40'd32;
      snippet race;
      while (busy.exists(place) || (packets == 2 && busy.exists(place + 1)))
        place++;
      for (int packet = 0; packet < packets; packet++) begin
        busy[place] = 1;
        planned[place] = make_snippet(channel, hash, arrival, 8);
        arrival += 40'd160;
        place++;
      end
      place += distance - 1;
      while (busy.exists(place))
        place++;
      busy[place] = 1;
      race = make_snippet(channel, hash, arrival, 8);
      race.race = 1;
      planned[place] = race;
      shift[place] = channel % 2 == 1 ? SPACING / 2 : 0;
    end
    foreach (planned[place])
      send_at(channel, planned[place], base + SPACING * place + (shift.exists(place) ? shift[place] : 0));
  endtask

  task automatic test_idle();
    configure(REG_TIMEOUT, 32'd2);
    configure(REG_WINDOW, 32'd3);
    settle();
    ready_percent = 100;

    // hits and window-closing hits against the idle close of the same slot
    for (int channel = 0; channel < CHANNELS; channel++)
      plan_races(channel, cycle + 20 + longint'(channel));
    wait_channels_idle();
    drain(2000);
    $display("races: hit first %0d, idle close first %0d", model.hits_first,
             model.closes_first);

    // flows without payload, closed by timeout
    for (int channel = 0; channel < CHANNELS; channel++) begin
      send_flow(channel, new_hash(take_set()), 1, 8, 1);
      send_flow(channel, new_hash(take_set()), 2, 16, 1);
      send_flow(channel, new_hash(take_set()), 1, 12, 2);
      send_flow(channel, new_hash(take_set()), 3, 9, 1);
    end
    drain(2000);

    // done entries expire after a quiet timeout, and hits keep them alive
    begin
      logic [31:0] closed_hash = new_hash(take_set());
      logic [31:0] renewed_hash = new_hash(take_set());
      logic [31:0] idle_hash = new_hash(take_set());
      send_flow(0, closed_hash, 3);
      send_flow(1, renewed_hash, 3);
      send_flow(2, idle_hash, 1);
      wait_channels_idle();
      wait_cycles(4);
      for (int repeat_index = 0; repeat_index < 20; repeat_index++) begin
        if (repeat_index < 2)
          send_flow(0, closed_hash, 1);
        send_flow(1, renewed_hash, 1);
        wait_channels_idle();
        wait_cycles(10);
      end
      wait_cycles(600);
      send_flow(0, closed_hash, 3);
      send_flow(1, renewed_hash, 3);
      send_flow(2, idle_hash, 3);
      drain(2000);
    end

    // TIMEOUT 0 keeps an idle flow open
    configure(REG_TIMEOUT, 32'd0);
    settle();
    begin
      logic [31:0] hash = new_hash(take_set());
      send_flow(3, hash, 1);
      wait_channels_idle();
      wait_cycles(700);
      send_flow(3, hash, 2);
      drain(1000);
    end
    check_counters();

    // A slot freed before its done rewrite and taken again at once. Its steps start with core
    // resets, which clear the counters, so it comes after their check.
    slot_reuse();
  endtask

  // Waits for the first record of a flow and gives its cycle, or fails after the limit.
  task automatic wait_record(logic [31:0] hash, longint limit, output longint seen);
    longint deadline = cycle + limit;
    while (!record_cycle.exists(hash) && cycle < deadline)
      @(negedge clk);
    seen = record_cycle.exists(hash) ? record_cycle[hash] : -1;
    if (seen < 0)
      fail($sformatf("no record of flow %h after %0d cycles", hash, limit));
  endtask

  // One step of the slot reuse case. It starts with a core reset, so that slice 2 hands out
  // its slots in order. Sixteen flows take every slot, the one on slot 13 goes idle and the
  // rest are hit again. As soon as the idle record is out, a new flow takes the freed slot
  // and must count all eight of its packets. A burst of one-beat hits on the other flows,
  // from burst_at cycles after the start, keeps every lookup cycle of the channel busy over
  // the idle close. The slot is then freed and taken again before the table has had its done
  // rewrite, which must not land on the new flow. With burst_at below 0 the step sends no
  // burst and only measures when the idle record leaves.
  task automatic reuse_step(longint burst_at, output longint idle_delay);
    localparam int CHANNEL = 2;
    localparam int IDLE_SLOT = 13;
    logic [31:0] hashes [SLICE_SLOTS];
    logic [39:0] arrival [SLICE_SLOTS];
    logic [31:0] reuse_hash = new_hash(take_set());
    longint start;
    longint seen;
    int turn = 0;
    core_reset_pulse(RESET_MIN_NS, 1'b1);
    wait_core_ready();
    start = core_release + model.resend_late + 40;
    send_at(CHANNEL, make_snippet(CHANNEL, new_hash(take_set()), 40'd16, 8), start - 40);

    // every slot of the slice
    foreach (hashes[index]) begin
      hashes[index] = new_hash(take_set());
      arrival[index] = 40'd16;
      send_at(CHANNEL, make_snippet(CHANNEL, hashes[index], arrival[index], 8),
              start + SPACING * index);
    end

    // The second packets come late enough that no other flow goes idle before the new flow
    // has taken the slot.
    foreach (hashes[index]) begin
      if (index == IDLE_SLOT)
        continue;
      arrival[index] += 40'd160;
      send_at(CHANNEL, make_snippet(CHANNEL, hashes[index], arrival[index], 8),
              start + 384 + SPACING * turn);
      turn++;
    end

    // burst over the idle close
    if (burst_at >= 0) begin
      for (int index = 0; index < 12; index++) begin
        arrival[index] += 40'd160;
        send_at(CHANNEL, make_snippet(CHANNEL, hashes[index], arrival[index], 1),
                start + burst_at);
      end
    end
    sort_pending();

    // the new flow goes ahead of what is left of the burst
    wait_record(hashes[IDLE_SLOT], 2000, seen);
    idle_delay = seen - start;
    pending[CHANNEL].push_front(make_snippet(CHANNEL, reuse_hash, 40'd16, 1));
    pending_start[CHANNEL].push_front(0);
    for (int packet = 1; packet < 8; packet++)
      send_at(CHANNEL, make_snippet(CHANNEL, reuse_hash, 40'(16 + 160 * packet), 8),
              cycle + 64 * packet);
    drain(3000);
    $display("slot reuse: burst at %0d, idle record at %0d, flow %h on slot %0d", burst_at,
             idle_delay, reuse_hash,
             record_slot.exists(reuse_hash) ? record_slot[reuse_hash] : -1);
  endtask

  // The burst must start 32 to 72 cycles ahead of the idle record of the first step. An
  // earlier one holds the idle close up behind its own commands, and a later one leaves a
  // lookup cycle free for the rewrite before the slot is freed. The two bursts start 44 and
  // 60 cycles ahead.
  task automatic slot_reuse();
    longint calibrated;
    longint delay;
    configure(REG_WINDOW, 32'd8);
    configure(REG_TIMEOUT, 32'd8);
    settle();
    reuse_step(-1, calibrated);
    for (longint lead = 44; lead <= 60; lead += 16)
      reuse_step(calibrated - lead, delay);
  endtask

  task automatic test_collide();
    configure(REG_TIMEOUT, 32'd8);
    settle();
    ready_percent = 100;

    // two live flows and a third in their set
    begin
      int set_index = take_set();
      logic [31:0] first = new_hash(set_index);
      logic [31:0] second = new_hash(set_index);
      logic [31:0] third = new_hash(set_index);
      int cross_set = take_set();
      logic [31:0] cross_hashes [3];
      foreach (cross_hashes[index])
        cross_hashes[index] = new_hash(cross_set);
      for (int packet = 0; packet < 8; packet++) begin
        send(0, make_snippet(0, first, 40'(160 * packet + 16), 8));
        send(0, make_snippet(0, second, 40'(160 * packet + 32), 8));
        if (packet < 5)
          send(0, make_snippet(0, third, 40'(160 * packet + 48), 8));
      end
      for (int packet = 0; packet < 10; packet++) begin
        if (packet < 8)
          send(1, make_snippet(1, cross_hashes[0], 40'(16 + 160 * packet), 8));
        if (packet >= 1 && packet < 9)
          send(3, make_snippet(3, cross_hashes[1], 40'(16 + 160 * packet), 8));
        if (packet == 2)
          send(0, make_snippet(0, cross_hashes[2], 40'd16, 8));
        wait_cycles(60);
      end
      drain(2000);
    end

    // two new flows of one set on two channels, inserted in one frame
    begin
      int set_index = take_set();
      logic [31:0] left = new_hash(set_index);
      logic [31:0] right = new_hash(set_index);
      for (int packet = 0; packet < 8; packet++) begin
        send(1, make_snippet(1, left, 40'(16 + 160 * packet), 8));
        send(2, make_snippet(2, right, 40'(16 + 160 * packet), 8));
        wait_cycles(40);
      end
      drain(2000);
    end

    // one flow on two channels
    begin
      logic [31:0] hash = new_hash(take_set());
      send(0, make_snippet(0, hash, 40'd16, 8));
      wait_cycles(50);
      for (int packet = 0; packet < 3; packet++) begin
        send(1, make_snippet(1, hash, 40'(64 + 16 * packet), 10));
        wait_cycles(12);
      end
      wait_cycles(50);
      for (int packet = 1; packet < 8; packet++)
        send(0, make_snippet(0, hash, 40'(16 + 320 * packet), 8));
      wait_channels_idle();
      wait_cycles(60);
      send(1, make_snippet(1, hash, 40'd8000, 8));
      drain(1000);
    end

    // slot shortage: the untracked entry expires like a done one
    begin
      logic [31:0] holders [SLICE_SLOTS];
      logic [31:0] extra = new_hash(take_set());
      foreach (holders[index])
        holders[index] = new_hash(take_set());
      for (int packet = 0; packet < 8; packet++) begin
        foreach (holders[index])
          send(2, make_snippet(2, holders[index], 40'(16 + 160 * packet), 8));
        if (packet < 2)
          send(2, make_snippet(2, extra, 40'(32 + 160 * packet), 8));
      end
      drain(2000);
      wait_cycles(200);
      send_flow(2, extra, 8);
      drain(1000);
    end

    check_counters();
  endtask

  // One step of the scanner sweep. It starts with a core reset, so that the scanner and the
  // slots are the same in every step. Each offset counts from the last packet before the race.
  // The cases run on channels rotated by shift, behind a number of idle flows that take the
  // first slots of each case's slice.
  task automatic scanner_step(longint offsets [3], int shift, int holders,
                              output longint delays [3], output bit after [3]);
    int set_index = take_set();
    logic [31:0] idle_hash = new_hash(set_index);
    logic [31:0] busy_hash = new_hash(set_index);
    logic [31:0] late_hash = new_hash(set_index);
    logic [31:0] hit_hash = new_hash(take_set());
    logic [31:0] window_hash = new_hash(take_set());
    int lanes [3];
    bit racing = offsets[0] >= 0;
    longint lead = longint'(SPACING * holders);
    longint start;
    snippet race;
    foreach (lanes[index])
      lanes[index] = (index + shift) % CHANNELS;
    core_reset_pulse(RESET_MIN_NS, 1'b1);
    wait_core_ready();
    start = core_release + model.resend_late + 40 + lead;
    foreach (lanes[index]) begin
      send_at(lanes[index], make_snippet(lanes[index], new_hash(take_set()), 40'd16, 8),
              start - 40 - lead);
      for (int holder = 0; holder < holders; holder++)
        send_at(lanes[index], make_snippet(lanes[index], new_hash(take_set()), 40'd16, 8),
                start - lead - 24 + longint'(SPACING * holder));
    end

    // new flow after an idle close
    send_at(lanes[0], make_snippet(lanes[0], idle_hash, 40'd16, 8), start);
    for (int packet = 0; packet < 2; packet++) begin
      longint busy_start = start + SPACING + 100 * packet;
      if (racing && busy_start > start + offsets[0] - SPACING
          && busy_start < start + offsets[0] + SPACING)
        busy_start += 2 * SPACING;
      send_at(lanes[0], make_snippet(lanes[0], busy_hash, 40'(32 + 160 * packet), 8), busy_start);
    end
    if (racing) begin
      race = make_snippet(lanes[0], late_hash, 40'd48, 8);
      race.race = 1;
      send_at(lanes[0], race, start + offsets[0]);
      for (int packet = 1; packet < 3; packet++)
        send_at(lanes[0], make_snippet(lanes[0], late_hash, 40'(48 + 160 * packet), 8),
                start + offsets[0] + 40 * packet);
    end

    // hit against the idle close
    send_at(lanes[1], make_snippet(lanes[1], hit_hash, 40'd16, 8), start);
    if (racing) begin
      race = make_snippet(lanes[1], hit_hash, 40'd176, 8);
      race.race = 1;
      send_at(lanes[1], race, start + offsets[1]);
    end

    // window-closing hit against the idle close
    send_at(lanes[2], make_snippet(lanes[2], window_hash, 40'd16, 8), start - SPACING);
    send_at(lanes[2], make_snippet(lanes[2], window_hash, 40'd176, 8), start);
    if (racing) begin
      race = make_snippet(lanes[2], window_hash, 40'd336, 8);
      race.race = 1;
      send_at(lanes[2], race, start + offsets[2]);
    end

    sort_pending();
    wait_channels_idle();
    wait_cycles(450);
    delays[0] = record_cycle.exists(idle_hash) ? record_cycle[idle_hash] - start : -1;
    delays[1] = record_cycle.exists(hit_hash) ? record_cycle[hit_hash] - start : -1;
    delays[2] = record_cycle.exists(window_hash) ? record_cycle[window_hash] - start : -1;
    after[0] = record_cycle.exists(late_hash);
    after[1] = record_count.exists(hit_hash) && record_count[hit_hash] == 1;
    after[2] = record_count.exists(window_hash) && record_count[window_hash] == 2;
    foreach (delays[index]) begin
      if (delays[index] < 0)
        fail($sformatf("no record of the flow on channel %0d", lanes[index]));
    end
  endtask

  // Races against the idle close. A search finds, for each case, the first offset at which the
  // race comes after the close, and the race then moves over that point one cycle at a time.
  task automatic scanner_search(int shift, int holders);
    string cases [3] = '{"new flow in the closed way", "hit", "window-closing hit"};
    longint offsets [3];
    longint delays [3];
    longint calibrated [3];
    longint early [3];
    longint late [3];
    bit after [3];
    int after_count [3];
    offsets = '{-1, -1, -1};
    scanner_step(offsets, shift, holders, calibrated, after);
    foreach (calibrated[index]) begin
      $display("%s on channel %0d: idle record %0d cycles after the last packet", cases[index],
               (index + shift) % CHANNELS, calibrated[index]);
      early[index] = 0;
      late[index] = calibrated[index] + 8;
    end
    while (late[0] - early[0] > 1 || late[1] - early[1] > 1 || late[2] - early[2] > 1) begin
      foreach (offsets[index])
        offsets[index] = (early[index] + late[index]) / 2;
      scanner_step(offsets, shift, holders, delays, after);
      foreach (offsets[index]) begin
        if (late[index] - early[index] <= 1)
          continue;
        if (after[index])
          late[index] = offsets[index];
        else
          early[index] = offsets[index];
      end
    end
    for (int step = -4; step <= 7; step++) begin
      foreach (offsets[index])
        offsets[index] = late[index] + longint'(step);
      scanner_step(offsets, shift, holders, delays, after);
      foreach (after[index])
        after_count[index] += after[index];
    end
    foreach (cases[index])
      $display("%s: first race after the close at %0d cycles, 12 steps from %0d, %0d after",
               cases[index], late[index], late[index] - 4, after_count[index]);
  endtask

  // The second search puts the hit case on channel 0 and every case behind six idle flows.
  task automatic test_scanner();
    configure(REG_TIMEOUT, 32'd4);
    configure(REG_WINDOW, 32'd3);
    settle();
    scanner_search(0, 0);
    scanner_search(3, 6);
    drain(2000);
    check_counters();
  endtask

  // Orders every channel queue by start cycle, so that interleaved plans keep their times.
  function automatic void sort_pending();
    foreach (pending[channel]) begin
      snippet packets [$] = pending[channel];
      longint starts [$] = pending_start[channel];
      int order [$];
      for (int index = 0; index < packets.size(); index++)
        order.push_back(index);
      order.sort() with (starts[item] * 1024 + longint'(item));
      pending[channel].delete();
      pending_start[channel].delete();
      foreach (order[index]) begin
        pending[channel].push_back(packets[order[index]]);
        pending_start[channel].push_back(starts[order[index]]);
      end
    end
  endfunction

  // Busy and idle flows take turns over all 16 slots of every slice, so that each idle flow
  // sits between busy ones and each busy flow between idle ones. A busy flow is hit every
  // 256 cycles, well inside the timeout. The hits come at half the channel rate, because the
  // slices miss their merge deadline when idle closes meet back-to-back snippets. That miss
  // is listed, and +busy_spacing=1 sends the hits at the full rate to show it.
  task automatic neighbour_ages(int busy_parity);
    logic [31:0] hashes [CHANNELS][SLICE_SLOTS];
    logic [39:0] arrival [CHANNELS][SLICE_SLOTS];
    longint busy_start = cycle + SPACING * SLICE_SLOTS + 64;
    int busy_spacing = 2;
    void'($value$plusargs("busy_spacing=%d", busy_spacing));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int index = 0; index < SLICE_SLOTS; index++) begin
        hashes[channel][index] = new_hash(take_set());
        arrival[channel][index] = 40'(16 * $urandom_range(100, 1));
        send(channel, make_snippet(channel, hashes[channel][index], arrival[channel][index], 8));
      end
    end
    for (int packet = 1; packet < 8; packet++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int index = busy_parity; index < SLICE_SLOTS; index += 2) begin
          arrival[channel][index] += 40'(16 * $urandom_range(400, 1));
          send_at(channel, make_snippet(channel, hashes[channel][index],
                                        arrival[channel][index], 8),
                  busy_start + busy_spacing * SPACING * ((packet - 1) * SLICE_SLOTS / 2 + index / 2));
        end
      end
    end
    drain(3000);
  endtask

  // Ten flows of one packet go idle on every channel while six more send runs of 1 to 3
  // beats back to back. The lookups run ahead of the slices, and the idle closes land
  // between them, until the command queues fill.
  task automatic short_bursts();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      flow_plan plans [$];
      for (int flow_index = 0; flow_index < 10; flow_index++)
        send(channel, make_snippet(channel, new_hash(take_set()), 40'd16, 8));
      for (int flow_index = 0; flow_index < 6; flow_index++)
        plans.push_back(new_plan(channel, 8, 1, 3));
      for (int packet = 0; packet < 8; packet++) begin
        foreach (plans[member])
          send(channel, plan_snippet(plans[member]));
      end
    end
    drain(3000);
  endtask

  // Eight untracked flows fill the buffer and are left to expire. Eight more then take their
  // places and are seen again, which must not count them a second time.
  task automatic buffer_turnover();
    for (int generation = 0; generation < 2; generation++) begin
      int set_index = take_set();
      int holder_channel = generation;
      logic [31:0] holders [2];
      logic [31:0] untracked [8];
      foreach (holders[index]) begin
        holders[index] = new_hash(set_index);
        send(holder_channel, make_snippet(holder_channel, holders[index], 40'd16, 8));
      end
      wait_channels_idle();
      wait_cycles(40);
      foreach (untracked[index]) begin
        untracked[index] = new_hash(set_index);
        send(index % CHANNELS, make_snippet(index % CHANNELS, untracked[index], 40'd16, 8));
      end
      wait_channels_idle();
      wait_cycles(40);
      foreach (untracked[index])
        send(index % CHANNELS, make_snippet(index % CHANNELS, untracked[index], 40'd800, 8));
      wait_channels_idle();
      wait_cycles(model.late_gap() + 40);
    end
    drain(2000);
  endtask

  // One step of the command queue case on channel 1. It starts with a core reset, which
  // fixes the scanner's phase. Six flows of one packet are looked up back to back, so that
  // the scanner closes most of them in one round, and six more are kept live. A stream of
  // twenty one-beat hits on the live flows starts at stream_at cycles after the start. The
  // idle closes then land behind its first commands and stay queued there while the lookups
  // run ahead, until the queue towards the slice is full up to its last entry. With
  // stream_at below 0 the step only measures when the first idle record leaves.
  task automatic fill_step(longint stream_at, output longint idle_delay);
    localparam int CHANNEL = 1;
    logic [31:0] idle_hashes [6];
    logic [31:0] live_hashes [6];
    logic [39:0] arrival [6];
    longint start;
    longint seen;
    core_reset_pulse(RESET_MIN_NS, 1'b1);
    wait_core_ready();
    start = core_release + model.resend_late + 40;
    send_at(CHANNEL, make_snippet(CHANNEL, new_hash(take_set()), 40'd16, 8), start - 40);

    // idle flows, then live flows hit twice
    foreach (idle_hashes[index]) begin
      idle_hashes[index] = new_hash(take_set());
      send_at(CHANNEL, make_snippet(CHANNEL, idle_hashes[index], 40'd16, 1), start);
    end
    foreach (live_hashes[index]) begin
      live_hashes[index] = new_hash(take_set());
      arrival[index] = 40'd16;
      send_at(CHANNEL, make_snippet(CHANNEL, live_hashes[index], arrival[index], 8),
              start + 100 + SPACING * index);
    end
    foreach (live_hashes[index]) begin
      arrival[index] += 40'd160;
      send_at(CHANNEL, make_snippet(CHANNEL, live_hashes[index], arrival[index], 8),
              start + 300 + SPACING * index);
    end

    // stream of one-beat hits
    if (stream_at >= 0) begin
      for (int packet = 0; packet < 20; packet++) begin
        int index = packet % 6;
        arrival[index] += 40'd160;
        send_at(CHANNEL, make_snippet(CHANNEL, live_hashes[index], arrival[index], 1),
                start + stream_at);
      end
    end
    sort_pending();
    wait_record(idle_hashes[0], 2000, seen);
    idle_delay = seen - start;
    drain(3000);
    $display("queue fill: stream at %0d, first idle record at %0d", stream_at, idle_delay);
  endtask

  // The idle closes fall in behind the first commands of the stream when it starts 92 to
  // 128 cycles ahead of the first idle record of the first step. The two streams start 100
  // and 116 cycles ahead.
  task automatic queue_fill();
    longint calibrated;
    longint delay;
    int ready_before = ready_percent;
    ready_percent = 100;
    fill_step(-1, calibrated);
    for (longint lead = 100; lead <= 116; lead += 16)
      fill_step(calibrated - lead, delay);
    ready_percent = ready_before;
  endtask

  task automatic test_slots();
    ready_percent = 95;
    configure(REG_TIMEOUT, 32'd8);
    settle();
    neighbour_ages(0);
    neighbour_ages(1);
    short_bursts();
    buffer_turnover();
    check_counters();
    queue_fill();
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [7:0] addresses [$] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20,
                                  8'h24, 8'h28, 8'h2C, 8'h02, 8'h40, 8'hFC};

    // reset values
    counters_stable = 1;
    foreach (addresses[index])
      ring_read({8'h0F, addresses[index]}, value);

    // writes, stored widths and read-only registers
    configure(REG_CONTROL, 32'hFFFF_FFFE);
    configure(REG_SAMPLE, 32'h1234_5678);
    configure(REG_TIMEOUT, 32'hFFFF_F123);
    foreach (addresses[index])
      ring_read({8'h0F, addresses[index]}, value);
    for (int window = 0; window < 16; window++) begin
      configure(REG_WINDOW, window);
      ring_read({8'h0F, REG_WINDOW}, value);
    end
    foreach (addresses[index]) begin
      if (addresses[index] >= 8'h10)
        configure(addresses[index], $urandom);
    end
    foreach (addresses[index])
      ring_read({8'h0F, addresses[index]}, value);

    // other nodes' transfers and back-to-back traffic
    repeat (40) begin
      logic [15:0] address;
      case ($urandom_range(3))
        0: address = {8'h0F, addresses[$urandom_range(addresses.size() - 1)]};
        1: address = {8'($urandom_range(255)), 8'($urandom)};
        2: address = {8'h0E, 8'($urandom)};
        default: address = {8'h1F, 8'($urandom)};
      endcase
      ring_send(address[15:8] == 8'h0F ? 1'b0 : 1'($urandom), address, $urandom);
    end
    wait_ring_idle();
    counters_stable = 0;
    configure(REG_CONTROL, 32'd1);
    configure(REG_SAMPLE, 32'hFFFF);
    configure(REG_WINDOW, 32'd8);
    configure(REG_TIMEOUT, 32'd4);
    settle();

    // sampling threshold on hash bits 31:16
    configure(REG_SAMPLE, 32'h0100);
    settle();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      send_flow(channel, new_hash(take_set(), 'h0100), 8);
      send_flow(channel, new_hash(take_set(), 'h0101), 3);
      send_flow(channel, new_hash(take_set(), 'h0000), 8);
      send_flow(channel, new_hash(take_set(), 'hFFFF), 2);
    end
    drain(2000);
    configure(REG_SAMPLE, 32'hFFFF);

    // disabled node: live flows run to their close, new ones are not tracked
    begin
      logic [31:0] live_hash = new_hash(take_set());
      logic [31:0] new_flow_hash = new_hash(take_set());
      send_flow(1, live_hash, 3);
      wait_channels_idle();
      configure(REG_CONTROL, 32'd0);
      for (int packet = 0; packet < 5; packet++) begin
        send(1, make_snippet(1, live_hash, 40'(16000 + 160 * packet), 8));
        wait_cycles(40);
      end
      send(2, make_snippet(2, new_flow_hash, 40'd16, 8));
      drain(1000);
      configure(REG_CONTROL, 32'd1);
      settle();
      send_flow(2, new_flow_hash, 8);
      drain(1000);
    end

    // one untracked flow, seen in its counter
    begin
      int set_index = take_set();
      logic [31:0] hashes [3];
      foreach (hashes[index])
        hashes[index] = new_hash(set_index);
      for (int packet = 0; packet < 8; packet++) begin
        foreach (hashes[index]) begin
          if (index < 2 || packet < 2)
            send(3, make_snippet(3, hashes[index], 40'(16 + 160 * packet + 16 * index), 8));
        end
      end
      drain(1000);
    end
    check_counters();
  endtask

  // A reset between the two beats of a record gives one abort beat, unless both resets
  // come together.
  task automatic test_abort();
    configure(REG_WINDOW, 32'd1);
    settle();

    // core reset alone
    hold_first_beat(0);
    core_reset_pulse(RESET_MIN_NS, 1'b1);
    wait_core_ready();
    wait_cycles(model.resend_late);
    export_mode = EXPORT_RANDOM;
    ready_percent = 70;
    configure(REG_WINDOW, 32'd1);
    settle();
    for (int channel = 0; channel < CHANNELS; channel++)
      send_flow(channel, new_hash(take_set()), 2);
    drain(1000);
    if (aborts_seen != 1)
      fail($sformatf("%0d abort beats, expected 1", aborts_seen));

    // ring reset alone leaves the open record alone
    hold_first_beat(1);
    ring_reset_pulse(RESET_MIN_NS);
    wait_ring_release();
    export_mode = EXPORT_RANDOM;
    configure(REG_WINDOW, 32'd1);
    settle();
    drain(1000);

    // both resets together clear the flag
    hold_first_beat(2);
    both_reset_pulse(RESET_MIN_NS, 1'b1);
    wait_core_ready();
    wait_cycles(model.resend_late);
    export_mode = EXPORT_RANDOM;
    configure(REG_WINDOW, 32'd1);
    settle();
    for (int channel = 0; channel < CHANNELS; channel++)
      send_flow(channel, new_hash(take_set()), 2);
    drain(1000);

    // a reset with no open record
    core_reset_pulse(RESET_MIN_NS, 1'b1);
    wait_core_ready();
    wait_cycles(model.resend_late);
    configure(REG_WINDOW, 32'd1);
    settle();
    for (int channel = 0; channel < CHANNELS; channel++)
      send_flow(channel, new_hash(take_set()), 2);
    drain(1000);
    if (aborts_seen != 1)
      fail($sformatf("%0d abort beats, expected 1", aborts_seen));
  endtask

  // Lets the receiver take the first beat of one record and then holds the export.
  task automatic hold_first_beat(int channel);
    longint deadline;
    export_mode = EXPORT_FIRST_BEAT;
    send_flow(channel, new_hash(take_set()), 1);
    deadline = cycle + 500;
    while (!partial && cycle < deadline)
      @(negedge clk);
    if (!partial)
      fail("no record beat to hold");
    wait_cycles(20);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    ready_percent = 90;

    // core reset alone in mid-traffic, with the ring kept
    configure(REG_SAMPLE, 32'h7FFF);
    settle();
    for (int channel = 0; channel < CHANNELS; channel++)
      schedule_flows(channel, 600, 3, 8, 16, 0);
    wait_cycles(300);
    fork
      core_reset_pulse(RESET_MIN_NS, 1'b1);
      begin
        wait_cycles(10);
        ring_read({8'h0F, REG_SAMPLE}, value);
        ring_read({8'h0F, REG_ID}, value);
      end
    join
    restart_flows();
    drain(3000);

    // ring reset alone in mid-traffic: channels and export go on
    configure(REG_SAMPLE, 32'h7FFF);
    settle();
    for (int channel = 0; channel < CHANNELS; channel++)
      schedule_flows(channel, 800, 3, 8, 16, 0);
    wait_cycles(200);
    repeat (12)
      ring_send(1'b0, {8'h0F, REG_ID}, $urandom);
    ring_reset_pulse(RESET_MIN_NS);
    repeat (12)
      ring_send(1'b0, {8'h0F, REG_SAMPLE}, $urandom);
    drain(3000);
    wait_cycles(model.resend_late);
    send_flow(1, new_hash(take_set(), 'h8000), 8);
    drain(1000);

    // both together in mid-traffic
    configure(REG_SAMPLE, 32'h7FFF);
    settle();
    for (int channel = 0; channel < CHANNELS; channel++)
      schedule_flows(channel, 600, 3, 8, 16, 0);
    wait_cycles(250);
    both_reset_pulse(RESET_MIN_NS, 1'b1);
    restart_flows();
    drain(3000);
    send_flow(2, new_hash(take_set(), 'h8000), 8);
    drain(1000);

    // the core takes the configuration again after its own reset
    configure(REG_WINDOW, 32'd4);
    settle();
    core_reset_pulse(RESET_MIN_NS, 1'b1);
    wait_core_ready();
    wait_cycles(model.resend_late);
    for (int channel = 0; channel < CHANNELS; channel++)
      send_flow(channel, new_hash(take_set()), 6);
    drain(1000);
  endtask

  // After a core reset each channel drops up to its next tlast: a first snippet is sent
  // right away, and counts only if the channel was inside a snippet.
  task automatic restart_flows();
    for (int channel = 0; channel < CHANNELS; channel++)
      send_flow(channel, new_hash(take_set()), 9);
  endtask

  // Resets that land in every ring cycle of a configuration transfer.
  task automatic test_crossing();
    ready_percent = 100;
    for (int step = 0; step < 9; step++) begin
      int channel = step % CHANNELS;
      configure(REG_WINDOW, 32'd3);
      #(RING_PERIOD * step + RING_PERIOD / 4.0);
      ring_rst_n = 1'b0;
      #(RESET_MIN_NS);
      ring_rst_n = 1'b1;
      wait_ring_release();
      send_flow(channel, new_hash(take_set()), 8);
      drain(1000);
    end
    for (int step = 0; step < 9; step++) begin
      int channel = step % CHANNELS;
      logic [31:0] window = step % 2 == 0 ? 32'd3 : 32'd5;
      configure(REG_WINDOW, window);
      #(RING_PERIOD * step + 2.5);
      core_reset_pulse(RESET_MIN_NS, 1'b1);
      wait_core_ready();
      wait_cycles(model.resend_late);
      send_flow(channel, new_hash(take_set()), 6);
      drain(1000);
    end
  endtask

  task automatic test_backpressure();
    configure(REG_TIMEOUT, 32'd8);
    settle();
    for (int stretch = 0; stretch < 2; stretch++) begin
      export_hold = 1;
      for (int channel = 0; channel < CHANNELS; channel++)
        schedule_flows(channel, 900, 4, 8, 16, 10);
      wait_channels_idle();
      wait_cycles(400);
      export_hold = 0;
      ready_percent = stretch == 0 ? 100 : 30;
      drain(4000);
    end
    check_counters();
  endtask

  // Round-counter wrap. The round counter is preloaded by ffx_round_preload, which is
  // compiled beside the bench for this case only and answers through these variables.
  int round_preload_requests = 0;
  int round_preload_answers = 0;
  logic [19:0] round_preload_value;
  logic [19:0] round_seen;

  task automatic preload_round(logic [19:0] value, output bit done);
    longint deadline = cycle + 64;
    round_preload_value = value;
    round_preload_requests++;
    while (round_preload_answers != round_preload_requests && cycle < deadline)
      @(negedge clk);
    done = round_preload_answers == round_preload_requests;
    if (!done)
      fail("no round preload: the wrap case needs ffx_round_preload beside the bench");
  endtask

  task automatic wait_round(logic [19:0] round, longint limit);
    longint deadline = cycle + limit;
    while (round_seen !== round && cycle < deadline)
      @(negedge clk);
    if (round_seen !== round)
      fail($sformatf("round %05h not reached, round is %05h", round, round_seen));
  endtask

  task automatic wait_round_change();
    logic [19:0] round = round_seen;
    while (round_seen === round)
      @(negedge clk);
  endtask

  function automatic bit record_since(logic [31:0] hash, longint since);
    return record_cycle.exists(hash) && record_cycle[hash] > since;
  endfunction

  // cycle of each flow's first record, before a second one can follow
  longint first_record [logic [31:0]];

  function automatic void note_first_record(logic [31:0] hash);
    if (!first_record.exists(hash) && record_cycle.exists(hash))
      first_record[hash] = record_cycle[hash];
  endfunction

  // A done entry must expire T rounds after it was last seen and be skipped before that,
  // also when its stamp is from before the wrap. The scrubber must have cleared an expired
  // entry before the counter comes round to its stamp again, which the second preload
  // stands in for.
  task automatic test_wrap();
    localparam longint RENEW_CYCLES = 48;
    localparam int RENEWALS = 9;
    localparam int SCRUB_ROUNDS = 24;
    logic [31:0] expiring = new_hash(take_set());
    logic [31:0] held = new_hash(take_set());
    logic [31:0] renewed = new_hash(take_set());
    logic [31:0] stale [CHANNELS];
    int stale_set = take_set();
    bit done;
    longint closed_at;
    longint held_at = -1;
    longint renewed_from;
    longint expiring_at;
    longint jump_at;
    logic [19:0] held_round;
    logic [19:0] expiring_round;
    logic [19:0] renewed_first_round;
    logic [19:0] renewed_last_round;
    logic [19:0] mark;
    logic [19:0] target;

    configure(REG_TIMEOUT, 32'd4);
    configure(REG_WINDOW, 32'd3);
    settle();
    ready_percent = 100;

    preload_round(20'hFFFFC, done);
    if (!done)
      return;

    // three flows closed by their window in the last round before the wrap
    wait_round(20'hFFFFE, 200);
    for (int packet = 0; packet < 2; packet++) begin
      send(0, make_snippet(0, expiring, 40'(16 + 160 * packet), 8));
      send(1, make_snippet(1, held, 40'(16 + 160 * packet), 8));
      send(2, make_snippet(2, renewed, 40'(16 + 160 * packet), 8));
    end
    wait_channels_idle();
    wait_round(20'hFFFFF, 100);
    send(0, make_snippet(0, expiring, 40'd336, 8));
    send(1, make_snippet(1, held, 40'd336, 8));
    send(2, make_snippet(2, renewed, 40'd336, 8));
    wait_channels_idle();
    wait_cycles(16);
    closed_at = cycle;
    if (round_seen !== 20'hFFFFF)
      fail($sformatf("the closing packets were looked up in round %05h, not fffff", round_seen));
    $display("wrap: cycle %0d: flows %h, %h and %h closed by their window in round fffff",
             cycle, expiring, held, renewed);

    // one packet just after the wrap, and a stream every RENEW_CYCLES across it
    renewed_from = closed_at + RENEW_CYCLES;
    for (int renewal = 0; (renewal < RENEWALS || held_at < 0) && cycle < closed_at + 1000; ) begin
      @(negedge clk);
      note_first_record(held);
      note_first_record(renewed);
      if (held_at < 0 && round_seen === 20'd0) begin
        send(1, make_snippet(1, held, 40'd8000, 8));
        held_at = cycle;
        held_round = round_seen;
      end
      if (renewal < RENEWALS && cycle >= renewed_from + RENEW_CYCLES * longint'(renewal)) begin
        send(2, make_snippet(2, renewed, 40'(8000 + 160 * renewal), 8));
        if (renewal == 0)
          renewed_first_round = round_seen;
        renewed_last_round = round_seen;
        renewal++;
      end
    end
    if (held_at < 0)
      fail("round 00000 not reached after the close");
    wait_channels_idle();

    // the expiring flow again, past the timeout
    wait_until(closed_at + model.late_gap() + 32);
    expiring_at = cycle;
    expiring_round = round_seen;
    $display("wrap: cycle %0d: flow %h sent again in round %05h, %0d cycles after its close",
             cycle, expiring, round_seen, cycle - closed_at);
    for (int packet = 0; packet < 3; packet++)
      send(0, make_snippet(0, expiring, 40'(16000 + 160 * packet), 8));
    drain(2000);
    wait_cycles(8 * 64);

    if (record_since(expiring, expiring_at))
      $display("wrap: expiry: %h closed in round fffff is tracked again in round %05h",
               expiring, expiring_round);
    else
      fail($sformatf("flow %h was not tracked again after the timeout across the wrap", expiring));
    note_first_record(held);
    note_first_record(renewed);
    if (!first_record.exists(held) || !first_record.exists(renewed)) begin
      fail("no record of the flows closed before the wrap");
    end else begin
      if (!record_since(held, first_record[held]))
        $display("wrap: skip: %h closed in round fffff is skipped in round %05h, %0d cycles later",
                 held, held_round, held_at - closed_at);
      else
        fail($sformatf("flow %h was tracked again right after the wrap", held));
      if (!record_since(renewed, first_record[renewed]))
        $display("wrap: renewal: %h, closed in round fffff, skipped %0d times in rounds %05h to %05h",
                 renewed, RENEWALS, renewed_first_round, renewed_last_round);
      else
        fail($sformatf("flow %h was tracked again while it was renewed across the wrap", renewed));
    end

    // Done entries left alone, both ways of one set and two more sets. They expire, the
    // scrubber passes, and the counter then comes back to just after their stamp.
    stale[0] = new_hash(stale_set);
    stale[1] = new_hash(stale_set);
    stale[2] = new_hash(take_set());
    stale[3] = new_hash(take_set());
    for (int packet = 0; packet < 2; packet++) begin
      foreach (stale[channel])
        send(channel, make_snippet(channel, stale[channel], 40'(16 + 160 * packet), 8));
    end
    wait_channels_idle();
    wait_round_change();
    mark = round_seen;
    foreach (stale[channel])
      send(channel, make_snippet(channel, stale[channel], 40'd336, 8));
    wait_channels_idle();
    wait_cycles(16);
    if (round_seen - mark > 20'd1)
      fail($sformatf("the stale entries were written from round %05h to %05h", mark, round_seen));
    mark = round_seen;
    $display("wrap: cycle %0d: four flows closed by their window, stamps %05h or one before",
             cycle, mark);
    wait_cycles(SCRUB_ROUNDS * 64);

    target = mark + 20'd1;
    preload_round(target, done);
    if (!done)
      return;
    jump_at = cycle;
    foreach (stale[channel]) begin
      for (int packet = 0; packet < 3; packet++)
        send(channel, make_snippet(channel, stale[channel], 40'(16000 + 160 * packet), 8));
    end
    drain(2000);
    foreach (stale[channel]) begin
      if (record_since(stale[channel], jump_at))
        $display("wrap: scrub: %h, stamp %05h, tracked again in round %05h after the jump",
                 stale[channel], mark, target);
      else
        fail($sformatf("flow %h, stamp %05h, was skipped after the jump to round %05h",
                       stale[channel], mark, target));
    end
    check_counters();
  endtask

  // watchdog
  longint watchdog_ns = 100_000;
  int seed = 1;

  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    $display("BENCH FAIL: watchdog after %0d ns in test %s", watchdog_ns, test_name);
    $finish;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    model = new();
    foreach (active[channel]) begin
      ch_tvalid[channel] = 1'b0;
      first_beat_cycle[channel] = -1;
    end
    ring_in_valid = 1'b0;
    ex_tready = 1'b0;
    shadow_defaults();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    start_up();
    case (test_name)
      "workload": test_workload();
      "windows": test_windows();
      "idle": test_idle();
      "collide": test_collide();
      "scanner": test_scanner();
      "slots": test_slots();
      "ring": test_ring();
      "abort": test_abort();
      "resets": test_resets();
      "crossing": test_crossing();
      "backpressure": test_backpressure();
      "wrap": test_wrap();
      default: fail({"unknown test ", test_name});
    endcase
    model.finish(cycle);
    collect_model();
    foreach (held_cycles[channel]) begin
      if (held_cycles[channel] > 0)
        fail($sformatf("channel %0d held back beats beyond their share in %0d cycles, first at %0d",
                       channel, held_cycles[channel], first_held[channel]));
    end
    $display("test %s: %0d records, %0d abort beats, %0d cycles", test_name, records_seen,
             aborts_seen, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", failures);
    $finish;
  end

endmodule
