// Testbench of the top's record times: full 40-bit timestamps, inter-arrival edges and T
module ffx_top_times_tb;

  localparam int CHANNELS = 4;
  localparam int MAX_FLOWS = 250;
  localparam int MAX_PACKETS = 8;
  localparam int ROUNDS = 8;
  localparam int TIMEOUT_ROUNDS = 4;
  localparam int RECORD_LIMIT = 3000;
  localparam int QUIET_CYCLES = 600;
  localparam int ERROR_LIMIT = 10;
  localparam longint CYCLE_LIMIT = 60000;
  localparam logic [39:0] SATURATION_GAP = 40'd1 << 20;
  localparam logic [255:0] ABORT_BEAT = 256'd1 << 43;

  localparam logic [15:0] ADDRESS_WINDOW = 16'h0F08;
  localparam logic [15:0] ADDRESS_TIMEOUT = 16'h0F0C;
  localparam logic [15:0] ADDRESS_ID = 16'h0F24;

  localparam int WINDOWS [ROUNDS] = '{8, 3, 8, 1, 5, 8, 2, 8};
  localparam int LOG_TABLE [16] = '{0, 22, 44, 63, 82, 100, 118, 134,
                                    150, 165, 179, 193, 207, 220, 232, 244};

  // Gap kinds, each drawn from a bag in these shares
  typedef enum int {
    GAP_SMALL,
    GAP_MULTIPLE,
    GAP_MIXED,
    GAP_BELOW_LIMIT,
    GAP_ABOVE_LIMIT,
    GAP_LARGE,
    GAP_HUGE,
    GAP_KINDS
  } gap_e;

  localparam int GAP_SHARES [GAP_KINDS] = '{2, 2, 4, 2, 2, 1, 2};
  localparam string GAP_NAMES [GAP_KINDS] = '{"0 to 15 ns", "multiple of 16 ns", "mixed low bits",
                                              "just below saturation", "just above saturation",
                                              "2^20 to 2^32 ns", "2^32 ns and more"};

  typedef struct {
    logic [31:0]      hash;
    int               channel;
    int               packets;
    int               window;
    logic [7:0]       value;
    logic [7:0][39:0] times;
    logic [7:0][15:0] lengths;
    longint           bytes;
    int               records;
  } flow_t;

  typedef struct {
    logic [95:0] user;
    logic [7:0]  value;
    int          beats;
    logic [7:0]  last_keep;
  } snippet_t;

  // Clocks and resets
  real period_ns = 1.0;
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
    #(0.3ns);
    forever #(5ns) ring_clk = ~ring_clk;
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
  int seed = 1;
  int revision = 1;
  longint cycle = 0;
  int error_count = 0;
  string first_error = "";
  bit running = 1'b0;
  int ready_percent = 100;

  flow_t flows [MAX_FLOWS];
  int flow_count = 0;
  int flow_of [logic [31:0]];
  bit discarded [logic [31:0]];
  int serial = 0;

  snippet_t channel_plan [CHANNELS][$];
  int beat_position [CHANNELS] = '{default: 0};

  bit partial = 1'b0;
  logic [255:0] partial_beat = '0;
  int records_seen = 0;

  gap_e gap_bag [$];
  int mixed_low = 0;

  // Coverage of the planned gaps and records
  int gap_kind_count [GAP_KINDS] = '{default: 0};
  logic [15:0] low_patterns = '0;
  int floor_differs = 0;
  int wrapped_unsaturated = 0;
  int wrapped_flows = 0;
  int saturated = 0;
  int top_unsaturated = 0;
  int window_closes = 0;
  int idle_closes = 0;
  int single_packets = 0;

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

  function automatic logic [39:0] random_time();
    return {8'($urandom), $urandom};
  endfunction

  // L(x) of the specification's fixed-point arithmetic
  function automatic longint log_fixed(input longint value);
    int position = 0;
    for (int index = 0; index < 40; index++) begin
      if (value[index])
        position = index;
    end
    return 256 * longint'(position) + longint'(LOG_TABLE[int'(((value << 4) >> position) & 15)]);
  endfunction

  function automatic logic [15:0] expected_gap(input logic [39:0] earlier, input logic [39:0] later);
    logic [39:0] difference;
    difference = later - earlier;
    return difference >= SATURATION_GAP ? 16'hFFFF : difference[19:4];
  endfunction

  // Gaps
  function automatic gap_e next_gap_kind();
    gap_e kind;
    if (gap_bag.size() == 0) begin
      for (int index = 0; index < int'(GAP_KINDS); index++) begin
        repeat (GAP_SHARES[index])
          gap_bag.push_back(gap_e'(index));
      end
      gap_bag.shuffle();
    end
    kind = gap_bag.pop_front();
    return kind;
  endfunction

  function automatic logic [39:0] draw_gap(input gap_e kind);
    logic [39:0] gap;
    int top;
    case (kind)
      GAP_SMALL:
        gap = 40'(pick(0, 15));
      GAP_MULTIPLE:
        gap = 40'(pick(1, 65535)) << 4;
      GAP_MIXED: begin
        mixed_low = mixed_low % 15 + 1;
        gap = (40'(pick(0, 65534)) << 4) | 40'(mixed_low);
      end
      GAP_BELOW_LIMIT:
        gap = SATURATION_GAP - 40'(pick(1, 48));
      GAP_ABOVE_LIMIT:
        gap = SATURATION_GAP + 40'(pick(0, 47));
      GAP_LARGE: begin
        top = pick(20, 31);
        gap = (random_time() & ((40'd1 << top) - 40'd1)) | (40'd1 << top);
      end
      default: begin
        top = pick(32, 39);
        gap = (random_time() & ((40'd1 << top) - 40'd1)) | (40'd1 << top);
      end
    endcase
    return gap;
  endfunction

  function automatic void note_gap(input logic [39:0] earlier, input logic [39:0] later);
    logic [39:0] difference;
    logic [35:0] floors;
    difference = later - earlier;
    floors = later[39:4] - earlier[39:4];
    if (difference >= SATURATION_GAP) begin
      saturated++;
      return;
    end
    low_patterns[difference[3:0]] = 1'b1;
    if (36'(difference[39:4]) != floors)
      floor_differs++;
    if (later < earlier)
      wrapped_unsaturated++;
    if (difference[19:4] == 16'hFFFF)
      top_unsaturated++;
  endfunction

  // Flows and their snippets
  function automatic logic [31:0] new_hash();
    serial++;
    return {16'(serial), 8'($urandom), 8'(serial)};
  endfunction

  function automatic snippet_t make_snippet(input logic [31:0] hash, input logic [39:0] arrival,
                                            input logic [15:0] length, input logic [7:0] value,
                                            output longint payload);
    snippet_t snippet;
    logic [7:0] offset;
    bit present;
    snippet.beats = pick(1, 4);
    snippet.value = value;
    snippet.last_keep = 8'(pick(1, 255));
    offset = 8'(pick(0, 8 * snippet.beats + 3));
    snippet.user = {offset, length, arrival, hash};
    payload = 0;
    for (int beat = 0; beat < snippet.beats; beat++) begin
      for (int lane = 0; lane < 8; lane++) begin
        present = beat < snippet.beats - 1 || snippet.last_keep[lane];
        if (present && 8 * beat + lane >= int'(offset))
          payload++;
      end
    end
    return snippet;
  endfunction

  // Every fourth flow starts within 2^16 ns of the wrap and keeps to gaps below saturation,
  // so that it crosses 2^40 with an inter-arrival time that is not saturated.
  function automatic int plan_flow(input int channel, input int window, input bit idle);
    flow_t flow;
    bit near_wrap;
    bit crossed;
    gap_e kind;
    if (flow_count >= MAX_FLOWS) begin
      $display("BENCH FAIL more than %0d flows planned", MAX_FLOWS);
      $finish;
    end
    flow.hash = new_hash();
    flow.channel = channel;
    flow.window = window;
    flow.packets = idle ? pick(1, window - 1) : window;
    flow.value = 8'($urandom);
    flow.bytes = 0;
    flow.records = 0;
    flow.times = '0;
    flow.lengths = '0;
    near_wrap = flow_count % 4 == 3;
    crossed = 1'b0;
    flow.times[0] = near_wrap ? 40'hFF_FFFF_FFFF - 40'(pick(0, 1 << 16)) : random_time();
    if (flow.times[0][3:0] == 4'd0)
      flow.times[0][3:0] = 4'(pick(1, 15));
    for (int packet = 0; packet < flow.packets; packet++) begin
      flow.lengths[packet] = 16'($urandom);
      if (packet > 0) begin
        if (near_wrap) begin
          kind = gap_e'(pick(int'(GAP_SMALL), int'(GAP_MIXED)));
        end else begin
          kind = next_gap_kind();
          gap_kind_count[kind]++;
        end
        flow.times[packet] = flow.times[packet - 1] + draw_gap(kind);
        crossed |= flow.times[packet] < flow.times[packet - 1];
        note_gap(flow.times[packet - 1], flow.times[packet]);
      end
    end
    if (crossed)
      wrapped_flows++;
    if (flow.packets == 1)
      single_packets++;
    if (idle)
      idle_closes++;
    else
      window_closes++;
    flows[flow_count] = flow;
    flow_of[flow.hash] = flow_count;
    flow_count++;
    return flow_count - 1;
  endfunction

  // Flows of one channel go round robin, a snippet each, so that no flow waits for more
  // than six snippets (96 cycles) between its packets, well inside the idle timeout.
  function automatic void plan_channel(input int channel, input int window, input int count);
    int members [$];
    snippet_t snippet;
    longint payload;
    int index;
    for (int member = 0; member < count; member++)
      members.push_back(plan_flow(channel, window, window > 1 && member % 2 == 1));
    for (int packet = 0; packet < MAX_PACKETS; packet++) begin
      foreach (members[position]) begin
        index = members[position];
        if (packet < flows[index].packets) begin
          snippet = make_snippet(flows[index].hash, flows[index].times[packet],
                                 flows[index].lengths[packet], flows[index].value, payload);
          flows[index].bytes += payload;
          channel_plan[channel].push_back(snippet);
        end
      end
    end
  endfunction

  // Record checks
  function automatic logic [255:0] field(input logic [255:0] beat, input int low, input int width);
    return (beat >> low) & ((256'd1 << width) - 256'd1);
  endfunction

  function automatic void compare(input string record, input string name, input logic [255:0] seen,
                                  input logic [255:0] expected, input int low, input int width,
                                  input string section, input string detail = "");
    logic [255:0] seen_field;
    logic [255:0] expected_field;
    seen_field = field(seen, low, width);
    expected_field = field(expected, low, width);
    if (seen_field != expected_field)
      fail($sformatf("%s: %s is %0h, expected %0h%s (interface specification, %s)", record, name,
                     seen_field, expected_field, detail, section));
  endfunction

  function automatic void check_record(input logic [255:0] first, input logic [255:0] second);
    flow_t flow;
    int count;
    int index;
    longint bytes;
    longint sum;
    logic [255:0] expected_first;
    logic [255:0] expected_second;
    string record;
    string detail;

    if ($isunknown({first, second})) begin
      fail($sformatf("record with unknown bits: beat 0 %h, beat 1 %h", first, second));
      return;
    end
    if (discarded.exists(first[31:0])) begin
      fail($sformatf("record of flow %h, whose only snippet came first after the reset and must be discarded (interface specification, Channel behaviour)",
                     first[31:0]));
      return;
    end
    if (!flow_of.exists(first[31:0])) begin
      fail($sformatf("record of no planned flow: beat 0 %h, beat 1 %h", first, second));
      return;
    end
    index = flow_of[first[31:0]];
    flows[index].records++;
    flow = flows[index];
    record = $sformatf("flow %h (channel %0d, %0d packets, window %0d) record", flow.hash,
                       flow.channel, flow.packets, flow.window);
    if (flow.records > 1) begin
      fail($sformatf("%s number %0d, where one is expected", record, flow.records));
      return;
    end
    records_seen++;

    // Beat 0, with the slot as seen
    count = flow.packets;
    bytes = flow.bytes;
    sum = bytes >= 2 ? bytes * log_fixed(bytes) : 0;
    expected_first = '0;
    expected_first[31:0] = flow.hash;
    expected_first[33:32] = 2'(flow.channel);
    expected_first[37:34] = first[37:34];
    expected_first[41:38] = 4'(count);
    expected_first[42] = count < flow.window;
    expected_first[87:64] = 24'(bytes);
    expected_first[131:96] = 36'(sum);
    if (revision == 2)
      expected_first[215:176] = flow.times[count - 1];
    compare(record, "hash", first, expected_first, 0, 32, "Export record");
    compare(record, "channel", first, expected_first, 32, 2, "Export record");
    compare(record, "packet count", first, expected_first, 38, 4, "Export record");
    compare(record, "close reason", first, expected_first, 42, 1, "Export record");
    compare(record, "abort marker", first, expected_first, 43, 1, "Export record");
    compare(record, "beat 0 bits 63:44", first, expected_first, 44, 20, "Export record");
    compare(record, "N", first, expected_first, 64, 24, "Export record");
    compare(record, "beat 0 bits 95:88", first, expected_first, 88, 8, "Export record");
    compare(record, "S", first, expected_first, 96, 36, "Fixed-point arithmetic");
    compare(record, "beat 0 bits 159:132", first, expected_first, 132, 28, "Export record");
    compare(record, "H", first, expected_first, 160, 16, "Fixed-point arithmetic");
    compare(record, "T (beat 0 bits 215:176)", first, expected_first, 176, 40,
            revision == 2 ? "Last packet time" : "Revisions");
    compare(record, "beat 0 bits 255:216", first, expected_first, 216, 40, "Export record");

    // Beat 1
    expected_second = '0;
    for (int packet = 0; packet < count; packet++) begin
      expected_second[16 * packet +: 16] = flow.lengths[packet];
      if (packet > 0)
        expected_second[128 + 16 * packet +: 16] = expected_gap(flow.times[packet - 1],
                                                                flow.times[packet]);
    end
    for (int packet = 0; packet < MAX_PACKETS; packet++) begin
      compare(record, $sformatf("wire length %0d", packet), second, expected_second, 16 * packet,
              16, "Export record");
      detail = "";
      if (packet > 0 && packet < count)
        detail = $sformatf(", t(%0d) %010h, t(%0d) %010h, difference mod 2^40 %010h", packet - 1,
                           flow.times[packet - 1], packet, flow.times[packet],
                           flow.times[packet] - flow.times[packet - 1]);
      compare(record, $sformatf("inter-arrival time %0d", packet), second, expected_second,
              128 + 16 * packet, 16, "Export record", detail);
    end
  endfunction

  function automatic void take_export_beat(input logic [255:0] data, input logic last);
    if ($isunknown(last)) begin
      fail($sformatf("export beat with unknown tlast: %h", data));
      return;
    end
    if (!last) begin
      if (partial)
        fail("a record starts again before its second beat");
      partial = 1'b1;
      partial_beat = data;
      return;
    end
    if (!partial) begin
      if (data == ABORT_BEAT)
        fail("abort beat without a reset");
      else
        fail($sformatf("single beat with tlast: %h", data));
      return;
    end
    partial = 1'b0;
    check_record(partial_beat, data);
  endfunction

  // Per-cycle engine on the falling edge. tready and tvalid come from flops, so what is seen
  // here holds through the next rising edge, where the transfer takes place.
  function automatic void step();
    snippet_t snippet;
    int beat;
    bit ready;

    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL watchdog at cycle %0d, %0d of %0d records seen", cycle, records_seen,
               flow_count);
      $finish;
    end

    // Channels
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ch_tvalid[channel] = 1'b0;
      ch_tdata[channel] = {$urandom, $urandom};
      ch_tkeep[channel] = 8'($urandom);
      ch_tlast[channel] = 1'($urandom);
      ch_tuser[channel] = {$urandom, $urandom, $urandom};
      if ($isunknown(ch_tready[channel]))
        fail($sformatf("channel %0d tready is unknown", channel));
      if (channel_plan[channel].size() > 0) begin
        snippet = channel_plan[channel][0];
        beat = beat_position[channel];
        ch_tvalid[channel] = 1'b1;
        ch_tkeep[channel] = beat == snippet.beats - 1 ? snippet.last_keep : 8'hFF;
        ch_tlast[channel] = beat == snippet.beats - 1;
        for (int lane = 0; lane < 8; lane++) begin
          if (ch_tkeep[channel][lane])
            ch_tdata[channel][8 * lane +: 8] = snippet.value;
        end
        if (beat == 0)
          ch_tuser[channel] = snippet.user;
        if (ch_tready[channel] === 1'b1) begin
          beat_position[channel]++;
          if (beat_position[channel] == snippet.beats) begin
            void'(channel_plan[channel].pop_front());
            beat_position[channel] = 0;
          end
        end
      end
    end

    // Export
    ready = int'($urandom_range(99, 0)) < ready_percent;
    ex_tready = ready;
    if ($isunknown(ex_tvalid))
      fail("ex_tvalid is unknown");
    else if (ex_tvalid && ready)
      take_export_beat(ex_tdata, ex_tlast);
  endfunction

  always @(negedge clk) begin
    if (running)
      step();
  end

  // Waiting
  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  function automatic bit channels_idle();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel_plan[channel].size() > 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int records_due(input int from);
    int due = 0;
    for (int index = from; index < flow_count; index++) begin
      if (flows[index].records == 0)
        due++;
    end
    return due;
  endfunction

  // Waits for every flow from index 'from' on to have its record, and fails after the limit.
  task automatic wait_records(input int from);
    longint deadline;
    while (!channels_idle())
      @(negedge clk);
    deadline = cycle + longint'(RECORD_LIMIT);
    while ((records_due(from) > 0 || partial) && cycle < deadline)
      @(negedge clk);
    if (records_due(from) > 0) begin
      for (int index = from; index < flow_count; index++) begin
        if (flows[index].records == 0)
          fail($sformatf("no record of flow %h (channel %0d, %0d packets, window %0d) after %0d cycles",
                         flows[index].hash, flows[index].channel, flows[index].packets,
                         flows[index].window, RECORD_LIMIT));
      end
    end
  endtask

  // Register ring: a transfer is driven on a falling edge and comes out one ring cycle later.
  task automatic ring_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] answer);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr = address;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'($urandom);
    ring_in_addr = 16'($urandom);
    ring_in_data = $urandom;
    answer = ring_out_data;
    if (ring_out_valid !== 1'b1 || ring_out_write !== write || ring_out_addr !== address)
      fail($sformatf("ring %s of %h: out valid %b write %b address %h", write ? "write" : "read",
                     address, ring_out_valid, ring_out_write, ring_out_addr));
    else if (write && ring_out_data !== data)
      fail($sformatf("ring write of %h passed on with data %h, not %h", address, ring_out_data, data));
  endtask

  task automatic configure(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] answer;
    ring_transfer(1'b1, address, value, answer);
    repeat (20)
      @(negedge ring_clk);
  endtask

  task automatic check_id();
    logic [31:0] answer;
    logic [31:0] expected;
    expected = 32'h4646_5800 | 32'(revision);
    ring_transfer(1'b0, ADDRESS_ID, $urandom, answer);
    if (answer !== expected)
      fail($sformatf("ID reads %h, expected %h for revision %0d (interface specification, Register ring)",
                     answer, expected, revision));
  endtask

  // Bench coverage of its own plan. A run below these counts would not test the fields.
  function automatic void check_plan();
    $display("times: %0d flows, %0d records, %0d window closes, %0d idle closes, %0d of one packet",
             flow_count, records_seen, window_closes, idle_closes, single_packets);
    for (int kind = 0; kind < int'(GAP_KINDS); kind++) begin
      $display("times: %0d gaps %s", gap_kind_count[kind], GAP_NAMES[kind]);
      if (gap_kind_count[kind] < 10)
        fail($sformatf("only %0d gaps %s", gap_kind_count[kind], GAP_NAMES[kind]));
    end
    $display("times: %0d saturated, %0d at 65535 unsaturated, %0d floors of the difference apart from the difference of floors",
             saturated, top_unsaturated, floor_differs);
    $display("times: %0d flows across the wrap, %0d unsaturated gaps across it, low bits %h",
             wrapped_flows, wrapped_unsaturated, low_patterns);
    if (saturated < 20 || top_unsaturated < 1 || floor_differs < 20)
      fail("too few gaps at saturation or with a floor apart from the difference of floors");
    if (wrapped_flows < 10 || wrapped_unsaturated < 5)
      fail("too few flows across the wrap");
    if (low_patterns != 16'hFFFF)
      fail($sformatf("gaps below saturation miss low bit patterns: %h", low_patterns));
    if (window_closes < 20 || idle_closes < 20 || single_packets < 4)
      fail("too few window closes, idle closes or flows of one packet");
  endfunction

  // Main
  initial begin
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("revision=%d", revision))
      revision = 1;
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

    // Power-up reset of both domains, then the table's initialization. The resets fall just
    // after time 0, so that they assert the domains at once from any starting state, ahead of
    // the first clock edge.
    #(0.1ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(60ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_cycles(8);
    running = 1'b1;
    $display("times: seed %0d, revision %0d, period %0.3f ns", seed, revision, period_ns);

    // The first snippet of each channel after the reset is discarded.
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [31:0] hash;
      longint payload;
      hash = new_hash();
      discarded[hash] = 1'b1;
      channel_plan[channel].push_back(make_snippet(hash, random_time(), 16'd64, 8'd0, payload));
    end
    while (!channels_idle())
      @(negedge clk);
    check_id();
    configure(ADDRESS_TIMEOUT, TIMEOUT_ROUNDS);

    for (int round = 0; round < ROUNDS; round++) begin
      int from;
      configure(ADDRESS_WINDOW, WINDOWS[round]);
      ready_percent = round % 2 == 1 ? 85 : 100;
      from = flow_count;
      for (int channel = 0; channel < CHANNELS; channel++)
        plan_channel(channel, WINDOWS[round], pick(4, 6));
      wait_records(from);
    end

    wait_cycles(QUIET_CYCLES);
    check_id();
    check_plan();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  end

  // Watchdog on the simulated time too, in case the clock engine stops
  initial begin
    #(200us);
    $display("BENCH FAIL watchdog at 200 us, cycle %0d", cycle);
    $finish;
  end

endmodule
