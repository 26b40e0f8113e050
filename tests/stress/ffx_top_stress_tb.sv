`timescale 1ns/1ps
// Stress testbench of the top: outputs at a mid-cycle reset, and bursts of idle closes
module ffx_top_stress_tb;

  localparam int CHANNELS = 4;
  localparam int SPACING = 16;
  localparam int MAX_BEATS = 16;
  localparam int FLOWS_PER_SLICE = 16;
  localparam longint INIT_CYCLES = 256;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 0.3;
  localparam real RESET_NS = 40.0;
  localparam int ERROR_LIMIT = 40;
  localparam longint CYCLE_LIMIT = 40000;
  localparam longint RECORD_LIMIT = 3000;
  localparam logic [255:0] ABORT_BEAT = 256'd1 << 43;
  localparam int ROUNDS = 4;

  // Busy snippets repeat 16, 8 and 8 beats. An 8-beat snippet behind a 16-beat one has its
  // last beat held for the spacing, and its command waits that long at the head of the
  // slice's queue, where the idle closes pile up behind it. With a random mix of 1 to 16
  // beats the released RTL missed the deadline in about half the rounds, and with this one
  // in every round tried.
  localparam int BUSY_BEATS [3] = '{16, 8, 8};

  // Offsets of the timeout rounds into the scanner's round of 64 cycles. The released RTL
  // misses the deadline from offsets 59 to 20 and 31 to 38, among others.
  localparam int ROUND_OFFSETS [4] = '{8, 35, 52, 14};

  // A beat may be taken this many cycles after the cycle that the acceptance rule gives it.
  // The port runs ahead of the slice's rule by its skid FIFO, so this is the top's own lag on
  // a quiet channel, measured on the released RTL.
  localparam longint ACCEPT_LAG = 2;

  localparam logic [15:0] ADDRESS_SAMPLE = 16'h0F04;
  localparam logic [15:0] ADDRESS_WINDOW = 16'h0F08;
  localparam logic [15:0] ADDRESS_TIMEOUT = 16'h0F0C;
  localparam logic [15:0] ADDRESS_ID = 16'h0F24;

  localparam int LOG_TABLE [16] = '{0, 22, 44, 63, 82, 100, 118, 134,
                                    150, 165, 179, 193, 207, 220, 232, 244};

  typedef struct {
    logic [95:0] user;
    int          beats;
    logic [63:0] data [MAX_BEATS];
    logic [7:0]  keep [MAX_BEATS];
  } snippet_t;

  typedef struct {
    logic [31:0]      hash;
    int               channel;
    int               packets;
    int               window;
    logic [7:0][15:0] lengths;
    logic [7:0][39:0] times;
    int               counts [256];
    int               records;
    bit               lost;
  } flow_t;

  // Clocks and resets
  real period_ns = 1.0;
  realtime clk_period = 1.0ns;
  realtime clk_edge = 0.0ns;
  realtime start_edge = 0.0ns;
  realtime ring_edge = 0.0ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    /* verilator lint_off ZERODLY */
    forever #(period_ns * 0.5ns) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  initial begin
    #(RING_PHASE * 1ns);
    forever #(RING_PERIOD * 0.5ns) ring_clk = ~ring_clk;
  end

  // Design
  logic         ch_tvalid [CHANNELS];
  logic         ch_tready [CHANNELS];
  logic [63:0]  ch_tdata [CHANNELS];
  logic [7:0]   ch_tkeep [CHANNELS];
  logic         ch_tlast [CHANNELS];
  logic [95:0]  ch_tuser [CHANNELS];
  logic         ex_tvalid;
  logic         ex_tready;
  logic [255:0] ex_tdata;
  logic         ex_tlast;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic [15:0]  ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [20:0]  scan_out;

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

  // Bench state
  string test_name = "reset_edge";
  int seed = 1;
  int revision = 1;
  longint cycle = 0;
  int error_count = 0;
  string first_error = "";

  // Reporting
  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  function automatic int pick(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low, 0));
  endfunction

  // L(x) of the fixed-point arithmetic
  function automatic longint log_fixed(input longint value);
    int position = 0;
    for (int index = 0; index < 40; index++) begin
      if (value[index])
        position = index;
    end
    return 256 * longint'(position) + longint'(LOG_TABLE[int'(((value << 4) >> position) & 15)]);
  endfunction

  // Core reset as the design's synchronizer sees it
  logic core_stage1 = 1'b0;
  logic core_stage2 = 1'b0;
  bit core_reset_edge = 1'b0;
  bit core_reset_before = 1'b0;
  bit core_judged = 1'b0;
  int core_reset_edges = 0;
  longint core_release = -1;
  longint quiet_until = -1;

  always @(negedge rst_n) begin
    core_stage1 = 1'b0;
    core_stage2 = 1'b0;
  end

  // Ring reset likewise
  logic ring_stage1 = 1'b0;
  logic ring_stage2 = 1'b0;
  bit ring_reset_edge = 1'b0;
  bit ring_reset_before = 1'b0;
  bit ring_judged = 1'b0;
  int ring_reset_edges = 0;
  longint ring_release = -1;

  always @(negedge ring_rst_n) begin
    ring_stage1 = 1'b0;
    ring_stage2 = 1'b0;
  end

  // Flows and records
  flow_t flows [$];
  int flow_of [logic [31:0]];
  bit dropped [logic [31:0]];
  int serial = 0;
  int records_seen = 0;
  bit partial = 1'b0;
  logic [255:0] partial_beat = '0;

  function automatic logic [31:0] new_hash(input int set_index, input bit sampled);
    serial++;
    return {!sampled, 15'(serial), 8'($urandom), 8'(set_index)};
  endfunction

  // Random bytes, an offset inside the snippet and a partial last beat now and then
  function automatic snippet_t make_snippet(input logic [31:0] hash, input logic [39:0] arrival,
                                            input logic [15:0] length, input int beats);
    snippet_t snippet;
    logic [7:0] offset;
    snippet.beats = beats;
    offset = pick(0, 3) == 0 ? 8'(pick(0, 8 * beats)) : 8'd0;
    snippet.user = {offset, length, arrival, hash};
    for (int beat = 0; beat < MAX_BEATS; beat++) begin
      snippet.data[beat] = {$urandom, $urandom};
      snippet.keep[beat] = 8'hFF;
    end
    if (pick(0, 1) == 1)
      snippet.keep[beats - 1] = 8'(pick(1, 255));
    return snippet;
  endfunction

  function automatic int add_flow(input logic [31:0] hash, input int channel, input int window);
    flow_t flow;
    flow.hash = hash;
    flow.channel = channel;
    flow.packets = 0;
    flow.window = window;
    flow.lengths = '0;
    flow.times = '0;
    foreach (flow.counts[bin])
      flow.counts[bin] = 0;
    flow.records = 0;
    flow.lost = 1'b0;
    flows.push_back(flow);
    flow_of[hash] = flows.size() - 1;
    return flows.size() - 1;
  endfunction

  // Counts a snippet into its flow, as the record will show it
  function automatic void count_snippet(input int index, input snippet_t snippet);
    flow_t flow = flows[index];
    flow.lengths[flow.packets] = snippet.user[87:72];
    flow.times[flow.packets] = snippet.user[71:32];
    for (int beat = 0; beat < snippet.beats; beat++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (snippet.keep[beat][lane] && 8 * beat + lane >= int'(snippet.user[95:88]))
          flow.counts[snippet.data[beat][8 * lane +: 8]]++;
      end
    end
    flow.packets++;
    flows[index] = flow;
  endfunction

  function automatic logic [15:0] gap_of(input logic [39:0] earlier, input logic [39:0] later);
    logic [39:0] difference = later - earlier;
    return difference >= (40'd1 << 20) ? 16'hFFFF : difference[19:4];
  endfunction

  function automatic void check_record(input logic [255:0] first, input logic [255:0] second);
    flow_t flow;
    logic [255:0] expected_first;
    logic [255:0] expected_second;
    longint bytes = 0;
    longint sum = 0;
    longint entropy = 0;

    if ($isunknown({first, second})) begin
      fail($sformatf("record with unknown bits: %h %h", first, second));
      return;
    end
    if (dropped.exists(first[31:0])) begin
      fail($sformatf("record of %h, whose snippet the channel must discard after the reset",
                     first[31:0]));
      return;
    end
    if (!flow_of.exists(first[31:0])) begin
      fail($sformatf("record of no flow: %h %h", first, second));
      return;
    end
    flow = flows[flow_of[first[31:0]]];
    flows[flow_of[first[31:0]]].records++;
    records_seen++;
    if (flow.lost) begin
      fail($sformatf("record of flow %h, which the core reset cleared", flow.hash));
      return;
    end
    if (flow.records > 0) begin
      fail($sformatf("second record of flow %h", flow.hash));
      return;
    end

    foreach (flow.counts[bin]) begin
      bytes += flow.counts[bin];
      if (flow.counts[bin] >= 2)
        sum += longint'(flow.counts[bin]) * log_fixed(flow.counts[bin]);
    end
    if (bytes >= 2) begin
      entropy = log_fixed(bytes) - sum / bytes;
      if (entropy < 0)
        entropy = 0;
    end
    expected_first = '0;
    expected_first[31:0] = flow.hash;
    expected_first[33:32] = 2'(flow.channel);
    expected_first[37:34] = first[37:34];
    expected_first[41:38] = 4'(flow.packets);
    expected_first[42] = flow.packets < flow.window;
    expected_first[87:64] = 24'(bytes);
    expected_first[131:96] = 36'(sum);
    expected_first[175:160] = 16'(entropy);
    if (revision == 2)
      expected_first[215:176] = flow.times[flow.packets - 1];
    expected_second = '0;
    for (int packet = 0; packet < flow.packets; packet++) begin
      expected_second[16 * packet +: 16] = flow.lengths[packet];
      if (packet > 0)
        expected_second[128 + 16 * packet +: 16] = gap_of(flow.times[packet - 1], flow.times[packet]);
    end
    if (first != expected_first || second != expected_second)
      fail($sformatf("record of flow %h (channel %0d, %0d packets) is %h %h, expected %h %h",
                     flow.hash, flow.channel, flow.packets, first, second, expected_first,
                     expected_second));
  endfunction

  function automatic void take_export_beat(input logic [255:0] data, input logic last);
    if ($isunknown(last)) begin
      fail("export beat with unknown tlast");
    end else if (!last) begin
      if (partial)
        fail("a record starts again before its second beat");
      partial = 1'b1;
      partial_beat = data;
    end else if (!partial) begin
      fail(data == ABORT_BEAT ? "abort beat, but no record was open at a reset"
                              : $sformatf("single beat with tlast: %h", data));
    end else begin
      partial = 1'b0;
      check_record(partial_beat, data);
    end
  endfunction

  function automatic int records_due();
    int due = 0;
    foreach (flows[index]) begin
      if (!flows[index].lost && flows[index].records == 0)
        due++;
    end
    return due;
  endfunction

  // Channel drivers
  snippet_t plan [CHANNELS][$];
  int flow_index [CHANNELS][$];
  int position [CHANNELS] = '{default: 0};
  bit taken [CHANNELS] = '{default: 1'b0};
  bit offering [CHANNELS] = '{default: 1'b0};
  bit driving = 1'b1;
  bit busy = 1'b0;
  int busy_turn [CHANNELS] = '{default: 0};
  int beats_taken [CHANNELS] = '{default: 0};

  function automatic void send(input int channel, input snippet_t snippet, input int index);
    plan[channel].push_back(snippet);
    flow_index[channel].push_back(index);
  endfunction

  // Acceptance rule: first beats SPACING cycles apart, last beats SPACING cycles apart, and a
  // one-beat snippet no sooner than SPACING cycles after the previous last beat. Dues chain
  // from dues, so a late beat does not move the ones after it.
  bit timed [CHANNELS] = '{default: 1'b0};
  longint first_due [CHANNELS];
  longint last_due [CHANNELS];
  longint worst_lag [CHANNELS] = '{default: -1000};
  int late_beats [CHANNELS] = '{default: 0};

  function automatic void plan_dues(input int channel, input longint offered, input int beats);
    longint first = offered;
    longint last;
    if (first < first_due[channel] + SPACING)
      first = first_due[channel] + SPACING;
    if (first < last_due[channel] + 1)
      first = last_due[channel] + 1;
    last = first + beats - 1;
    if (last < last_due[channel] + SPACING)
      last = last_due[channel] + SPACING;
    first_due[channel] = beats == 1 ? last : first;
    last_due[channel] = last;
  endfunction

  function automatic void start_timing(input int channel);
    timed[channel] = 1'b1;
    first_due[channel] = -1000;
    last_due[channel] = -1000;
  endfunction

  function automatic void drive_channel(input int channel);
    snippet_t snippet;
    int beat;
    if (taken[channel]) begin
      taken[channel] = 1'b0;
      position[channel]++;
      if (position[channel] == plan[channel][0].beats) begin
        void'(plan[channel].pop_front());
        void'(flow_index[channel].pop_front());
        position[channel] = 0;
        offering[channel] = 1'b0;
      end
    end
    if (driving && busy && plan[channel].size() == 0) begin
      send(channel, make_snippet(new_hash(pick(0, 255), 1'b0), 40'(16 * cycle), 16'd64,
                                 BUSY_BEATS[busy_turn[channel] % 3]), -1);
      busy_turn[channel]++;
    end
    ch_tvalid[channel] = 1'b0;
    ch_tdata[channel] = {$urandom, $urandom};
    ch_tkeep[channel] = 8'($urandom);
    ch_tlast[channel] = 1'($urandom);
    ch_tuser[channel] = {$urandom, $urandom, $urandom};
    if (!driving || plan[channel].size() == 0)
      return;
    snippet = plan[channel][0];
    beat = position[channel];
    if (!offering[channel]) begin
      offering[channel] = 1'b1;
      if (timed[channel])
        plan_dues(channel, cycle + 1, snippet.beats);
    end
    ch_tvalid[channel] = 1'b1;
    ch_tdata[channel] = snippet.data[beat];
    ch_tkeep[channel] = snippet.keep[beat];
    ch_tlast[channel] = beat == snippet.beats - 1;
    if (beat == 0)
      ch_tuser[channel] = snippet.user;
  endfunction

  function automatic longint beat_due(input int channel, input int beat, input int beats);
    if (beat >= beats - 1)
      return last_due[channel];
    return first_due[channel] + longint'(beat);
  endfunction

  function automatic void monitor_channel(input int channel);
    snippet_t snippet;
    longint lag;
    int index;
    if ($isunknown(ch_tready[channel])) begin
      fail($sformatf("channel %0d tready is unknown", channel));
      return;
    end
    if (!(ch_tvalid[channel] && ch_tready[channel]) || !rst_n)
      return;
    taken[channel] = 1'b1;
    beats_taken[channel]++;
    snippet = plan[channel][0];
    if (position[channel] == 0) begin
      index = flow_index[channel][0];
      if (index >= 0)
        count_snippet(index, snippet);
    end
    if (timed[channel]) begin
      lag = cycle - beat_due(channel, position[channel], snippet.beats);
      if (lag > worst_lag[channel])
        worst_lag[channel] = lag;
      if (lag > ACCEPT_LAG) begin
        late_beats[channel]++;
        if (late_beats[channel] <= 3)
          fail($sformatf("channel %0d takes beat %0d of a %0d-beat snippet %0d cycles after the acceptance rule allows, %0d more than the pipeline",
                         channel, position[channel], snippet.beats, lag, lag - ACCEPT_LAG));
      end
    end
  endfunction

  function automatic bit channels_idle();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (plan[channel].size() > 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Export receiver
  int ready_percent = 100;

  // Core edge
  function automatic void check_core_quiet(input string when);
    string high = "";
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (ch_tready[channel] !== 1'b0)
        high = {high, $sformatf(" ch%0d_tready=%b", channel, ch_tready[channel])};
    end
    if (ex_tvalid !== 1'b0)
      high = {high, $sformatf(" ex_tvalid=%b", ex_tvalid)};
    if (high != "")
      fail($sformatf("%s:%s (interface specification, Clocks and resets)", when, high));
  endfunction

  always @(posedge clk) begin
    cycle++;
    clk_edge = $realtime;
    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
      $finish;
    end
    core_reset_edge = !rst_n || !core_stage2;
    if (rst_n) begin
      core_stage2 = core_stage1;
      core_stage1 = 1'b1;
    end
    // From a random start the design's synchronizer may need an edge more than ours, so
    // outputs are judged once the reset has held for three edges.
    core_reset_edges = core_reset_edge ? core_reset_edges + 1 : 0;
    if (core_reset_edges == 3)
      core_judged = 1'b1;
    if (!core_reset_edge && core_reset_before) begin
      core_release = cycle;
      quiet_until = cycle + INIT_CYCLES - 6;
    end
    if (core_judged) begin
      if (core_reset_before || cycle <= quiet_until)
        check_core_quiet("in reset or table initialization");
      for (int channel = 0; channel < CHANNELS; channel++)
        monitor_channel(channel);
      if ($isunknown(ex_tvalid))
        fail("ex_tvalid is unknown");
      else if (ex_tvalid && ex_tready && rst_n && !core_reset_before)
        take_export_beat(ex_tdata, ex_tlast);
    end
    core_reset_before = core_reset_edge;
  end

  always @(negedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++)
      drive_channel(channel);
    ex_tready = int'($urandom_range(99, 0)) < ready_percent;
  end

  // Register ring. The node passes every transfer on one ring cycle later.
  logic [49:0] ring_queue [$];
  bit ring_chatter = 1'b0;
  bit expect_valid = 1'b0;
  bit expect_write = 1'b0;
  logic [15:0] expect_address = '0;
  logic [31:0] expect_data = '0;
  bit expect_read = 1'b0;
  int ring_answers = 0;
  logic [31:0] ring_answer = '0;

  always @(negedge ring_clk) begin
    if (ring_queue.size() > 0) begin
      {ring_in_valid, ring_in_write, ring_in_addr, ring_in_data} = ring_queue.pop_front();
    end else begin
      ring_in_valid = ring_chatter;
      ring_in_write = 1'($urandom);
      ring_in_addr = {8'h3C, 8'($urandom)};
      ring_in_data = $urandom;
    end
  end

  always @(posedge ring_clk) begin
    ring_edge = $realtime;
    ring_reset_edge = !ring_rst_n || !ring_stage2;
    if (ring_rst_n) begin
      ring_stage2 = ring_stage1;
      ring_stage1 = 1'b1;
    end
    // The edge right after the fall is read by the reset case itself.
    if (ring_judged && ring_reset_before) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("in ring reset: ring_out_valid=%b (interface specification, Clocks and resets)",
                       ring_out_valid));
    end else if (ring_judged && ring_rst_n) begin
      if (ring_out_valid !== expect_valid
          || (expect_valid && (ring_out_write !== expect_write || ring_out_addr !== expect_address
                               || (!expect_read && ring_out_data !== expect_data)))) begin
        fail($sformatf("ring out %b %b %h %h, expected %b %b %h %h", ring_out_valid,
                       ring_out_write, ring_out_addr, ring_out_data, expect_valid, expect_write,
                       expect_address, expect_data));
      end else if (expect_read) begin
        ring_answer = ring_out_data;
        ring_answers++;
      end
    end
    ring_reset_edges = ring_reset_edge ? ring_reset_edges + 1 : 0;
    if (ring_reset_edges == 3)
      ring_judged = 1'b1;
    if (!ring_reset_edge && ring_reset_before)
      ring_release = cycle;
    expect_valid = !ring_reset_edge && ring_in_valid;
    expect_write = ring_in_write;
    expect_address = ring_in_addr;
    expect_data = ring_in_data;
    expect_read = expect_valid && !ring_in_write && ring_in_addr[15:8] == 8'h0F;
    ring_reset_before = ring_reset_edge;
  end

  // Waiting
  task automatic wait_cycles(input longint count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_idle();
    while (!channels_idle())
      @(negedge clk);
  endtask

  task automatic wait_ring_idle();
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    repeat (2)
      @(negedge ring_clk);
  endtask

  // A write reaches the core within 7 ring cycles after it leaves the node.
  task automatic configure(input logic [15:0] address, input logic [31:0] value);
    ring_queue.push_back({1'b1, 1'b1, address, value});
    wait_ring_idle();
    repeat (10)
      @(negedge ring_clk);
  endtask

  task automatic check_id();
    int answers_before = ring_answers;
    logic [31:0] expected = 32'h4646_5800 | 32'(revision);
    ring_queue.push_back({1'b1, 1'b0, ADDRESS_ID, $urandom});
    wait_ring_idle();
    if (ring_answers == answers_before)
      fail("no answer to a read of ID");
    else if (ring_answer !== expected)
      fail($sformatf("ID reads %h, expected %h", ring_answer, expected));
  endtask

  task automatic wait_records(input longint limit);
    longint deadline = cycle + limit;
    while ((records_due() > 0 || partial) && cycle < deadline)
      @(negedge clk);
    foreach (flows[index]) begin
      if (!flows[index].lost && flows[index].records == 0)
        fail($sformatf("no record of flow %h (channel %0d, %0d packets) after %0d cycles",
                       flows[index].hash, flows[index].channel, flows[index].packets, limit));
    end
  endtask

  // After a core reset each channel drops everything up to its next tlast.
  task automatic send_dropped();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [31:0] hash = new_hash(pick(0, 255), 1'b1);
      dropped[hash] = 1'b1;
      send(channel, make_snippet(hash, 40'd16, 16'd64, pick(1, 4)), -1);
    end
    wait_idle();
  endtask

  // The table is initialized 256 cycles after release, and the ring resends the whole
  // configuration within 32 ring cycles after the later reset ends.
  task automatic wait_core_ready();
    wait_cycles(4);
    while (core_reset_before || !rst_n || !ring_rst_n || ring_reset_before)
      @(negedge clk);
    wait_cycles(INIT_CYCLES + 8);
    repeat (32)
      @(negedge ring_clk);
  endtask

  task automatic power_up();
    // Both resets fall just after time 0, so that they act ahead of the first clock edge
    // from any starting state.
    #(0.1ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(60ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(posedge clk);
    start_edge = $realtime;
    @(posedge clk);
    clk_period = $realtime - start_edge;
    wait_core_ready();
    send_dropped();
    check_id();
  endtask

  // Reset edge
  realtime fall_time = 0.0;

  // One closed flow whose record waits at the export with ex_tready low
  task automatic hold_record();
    logic [31:0] hash = new_hash(pick(0, 255), 1'b1);
    int index = add_flow(hash, 0, 1);
    longint deadline;
    ready_percent = 0;
    send(0, make_snippet(hash, 40'd160, 16'(pick(60, 1518)), pick(1, 8)), index);
    deadline = cycle + 200;
    while (ex_tvalid !== 1'b1 && cycle < deadline)
      @(negedge clk);
    if (ex_tvalid !== 1'b1)
      fail("set-up: no record waits at the export");
    wait_cycles(SPACING);
  endtask

  // A long snippet on every channel, under way when the reset falls
  task automatic offer_beats();
    int fewest = 0;
    int start [CHANNELS];
    for (int channel = 0; channel < CHANNELS; channel++) begin
      start[channel] = beats_taken[channel];
      send(channel, make_snippet(new_hash(pick(0, 255), 1'b1), 40'd320, 16'd64, MAX_BEATS), -1);
    end
    while (fewest < 4) begin
      @(negedge clk);
      fewest = MAX_BEATS;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (beats_taken[channel] - start[channel] < fewest)
          fewest = beats_taken[channel] - start[channel];
      end
    end
  endtask

  function automatic void check_loaded(input bit core, input bit ring);
    if (core) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (!(ch_tvalid[channel] && ch_tready[channel]))
          fail($sformatf("set-up: channel %0d is not taking a beat ahead of the reset", channel));
      end
      if (ex_tvalid !== 1'b1)
        fail("set-up: no record waits at the export ahead of the reset");
    end
    if (ring && ring_out_valid !== 1'b1)
      fail("set-up: ring_out_valid is low ahead of the reset");
  endfunction

  function automatic void check_ring_quiet(input string when);
    if (ring_out_valid !== 1'b0)
      fail($sformatf("%s: ring_out_valid=%b (interface specification, Clocks and resets)", when,
                     ring_out_valid));
  endfunction

  // The core's reset falls 0.5 ns after a rising edge of clk and the ring's 5 ns after a
  // rising edge of ring_clk, or both at once with the core's timing. Each output is read
  // 1 ps after the fall and 1 ps before the next rising edge of its clock.
  task automatic fall(input bit core, input bit ring);
    realtime core_next;
    realtime ring_next;
    if (core) begin
      @(posedge clk);
      check_loaded(core, ring);
      #(0.5ns);
    end else begin
      @(posedge ring_clk);
      check_loaded(core, ring);
      #(5ns);
    end
    core_next = clk_edge + clk_period;
    ring_next = ring_edge + RING_PERIOD;
    fall_time = $realtime;
    if (core)
      rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    #(1ps);
    if (core)
      check_core_quiet("1 ps after rst_n falls");
    if (ring)
      check_ring_quiet("1 ps after ring_rst_n falls");
    fork
      if (core) begin
        #(core_next - $realtime - 1ps);
        check_core_quiet("1 ps before the next rising edge of clk after rst_n falls");
      end
      if (ring) begin
        #(ring_next - $realtime - 1ps);
        check_ring_quiet("1 ps before the next rising edge of ring_clk after ring_rst_n falls");
      end
    join
  endtask

  task automatic wait_after_fall(input real delay);
    #(fall_time + delay - $realtime);
  endtask

  // Drops what the channels still had to send and the flows whose records the reset clears
  task automatic clear_after_core_reset();
    @(negedge clk);
    driving = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      plan[channel].delete();
      flow_index[channel].delete();
      position[channel] = 0;
      offering[channel] = 1'b0;
      taken[channel] = 1'b0;
    end
    partial = 1'b0;
    foreach (flows[index]) begin
      if (flows[index].records == 0)
        flows[index].lost = 1'b1;
    end
    @(negedge clk);
    driving = 1'b1;
  endtask

  // A flow of a few packets closed by its window, with a new WINDOW
  task automatic run_flow(input int channel, input int window);
    logic [31:0] hash = new_hash(pick(0, 255), 1'b0);
    int index = add_flow(hash, channel, window);
    logic [39:0] arrival = 40'(16 * pick(1, 1000));
    configure(ADDRESS_WINDOW, window);
    ready_percent = 80;
    for (int packet = 0; packet < window; packet++) begin
      send(channel, make_snippet(hash, arrival, 16'(pick(60, 1518)), pick(1, MAX_BEATS)), index);
      arrival += 40'(16 * pick(1, 4000) + pick(0, 15));
    end
    wait_records(RECORD_LIMIT);
  endtask

  // One reset case. A core reset finds a record waiting and a beat offered on every channel,
  // and the ring carries a transfer for another node in every cycle throughout.
  task automatic reset_case(input string name, input int order);
    $display("reset_edge: %s at cycle %0d", name, cycle);
    configure(ADDRESS_WINDOW, 32'd1);
    hold_record();
    case (order)
      0: begin
        offer_beats();
        fall(1'b1, 1'b0);
        clear_after_core_reset();
        wait_after_fall(RESET_NS);
        rst_n = 1'b1;
      end
      1: begin
        // The record must still be there after the ring reset.
        fall(1'b0, 1'b1);
        wait_after_fall(RESET_NS);
        ring_rst_n = 1'b1;
      end
      2: begin
        fall(1'b0, 1'b1);
        offer_beats();
        fall(1'b1, 1'b0);
        clear_after_core_reset();
        wait_after_fall(RESET_NS);
        rst_n = 1'b1;
        #(17ns);
        ring_rst_n = 1'b1;
      end
      3: begin
        offer_beats();
        fall(1'b1, 1'b0);
        clear_after_core_reset();
        #(8ns);
        fall(1'b0, 1'b1);
        wait_after_fall(RESET_NS);
        ring_rst_n = 1'b1;
        #(23ns);
        rst_n = 1'b1;
      end
      default: begin
        offer_beats();
        fall(1'b1, 1'b1);
        clear_after_core_reset();
        wait_after_fall(RESET_NS);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
    endcase
    wait_core_ready();
    if (order == 1) begin
      if (ex_tvalid !== 1'b1)
        fail("the record waiting at the export is gone after a ring reset alone");
    end else begin
      send_dropped();
      if (partial || ex_tvalid !== 1'b0)
        fail("the export is still busy after the core reset");
    end
    ready_percent = 80;
    check_id();
    run_flow(order % CHANNELS, 2 + order % 3);
  endtask

  task automatic test_reset_edge();
    ring_chatter = 1'b1;
    reset_case("core reset alone", 0);
    reset_case("ring reset alone", 1);
    reset_case("ring reset, then the core reset inside it", 2);
    reset_case("core reset, then the ring reset inside it", 3);
    reset_case("both resets at once", 4);
    ring_chatter = 1'b0;
  endtask

  // Idle-close bursts

  // Sixteen one-snippet flows on every channel, back to back, each flow in a set of its own
  function automatic void start_flows(input int high);
    int sets [$];
    for (int set_index = 0; set_index < 256; set_index++)
      sets.push_back(set_index);
    sets.shuffle();
    for (int flow = 0; flow < FLOWS_PER_SLICE; flow++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        logic [31:0] hash = new_hash(sets[CHANNELS * flow + channel], 1'b1);
        int index = add_flow(hash, channel, 8);
        start_timing(channel);
        send(channel, make_snippet(hash, 40'(16 * pick(1, 1000)), 16'(pick(60, 1518)),
                                   pick(1, high)), index);
      end
    end
  endfunction

  function automatic void start_busy();
    busy = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++)
      busy_turn[channel] = 0;
  endfunction

  task automatic end_round(input int round);
    wait_records(RECORD_LIMIT);
    busy = 1'b0;
    wait_idle();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      timed[channel] = 1'b0;
      $display("%s: round %0d, channel %0d: latest beat %0d cycles after its due cycle",
               test_name, round, channel, worst_lag[channel]);
    end
    wait_cycles(64);
  endtask

  // Sixteen old slots in every slice, then TIMEOUT 2 while the channels are busy with
  // unsampled snippets, so that the scanner closes all 16 in one visit of each slice.
  task automatic test_close_burst();
    configure(ADDRESS_SAMPLE, 32'h7FFF);
    for (int round = 0; round < ROUNDS; round++) begin
      if (round > 0)
        configure(ADDRESS_TIMEOUT, 32'h100);
      start_flows(1);
      wait_idle();
      wait_cycles(pick(512, 576));
      start_busy();
      wait_cycles(50);
      configure(ADDRESS_TIMEOUT, 32'd2);
      end_round(round);
    end
  endtask

  // TIMEOUT 3 throughout. Sixteen flows of one-beat snippets on every channel, then unsampled
  // snippets, so that the flows time out close together. Each round starts at a set offset
  // into the scanner's round, which runs from the core reset's release.
  task automatic test_timeout_burst();
    configure(ADDRESS_SAMPLE, 32'h7FFF);
    configure(ADDRESS_TIMEOUT, 32'd3);
    for (int round = 0; round < ROUNDS; round++) begin
      while ((cycle - core_release) % 64 != 0)
        @(negedge clk);
      wait_cycles(ROUND_OFFSETS[round % 4]);
      start_flows(1);
      start_busy();
      end_round(round);
    end
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("revision=%d", revision));
    void'($urandom(seed));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ch_tvalid[channel] = 1'b0;
      ch_tdata[channel] = '0;
      ch_tkeep[channel] = '0;
      ch_tlast[channel] = 1'b0;
      ch_tuser[channel] = '0;
    end
    ex_tready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    if (revision != 1 && revision != 2) begin
      $display("BENCH FAIL no revision %0d", revision);
      $finish;
    end

    power_up();
    $display("%s: seed %0d, revision %0d, clk period %0.3f ns", test_name, seed, revision,
             clk_period / 1ns);
    case (test_name)
      "reset_edge": test_reset_edge();
      "close_burst": test_close_burst();
      "timeout_burst": test_timeout_burst();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    wait_cycles(300);
    check_id();
    $display("%s: %0d flows, %0d records, %0d cycles", test_name, flows.size(), records_seen,
             cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  end

  // Watchdog on the simulated time too, in case the clocks stop
  initial begin
    #(100us);
    $display("BENCH FAIL watchdog at 100 us, cycle %0d, test %s", cycle, test_name);
    $finish;
  end

endmodule
