// Testbench of the export's abort beat when the core reset lands on an offered beat
`timescale 1ns/1ps
module ffx_top_abort_tb;

  localparam int CHANNELS = 4;
  localparam int CASES = 8;
  localparam int WAIT_LIMIT = 2000;
  localparam int SETTLE_CYCLES = 450;
  localparam int ERROR_LIMIT = 10;
  localparam realtime HOLD = 45ns;
  localparam logic [255:0] ABORT_BEAT = 256'd1 << 43;
  localparam logic [15:0] ADDRESS_WINDOW = 16'h0F08;

  typedef struct {
    int  beat;
    real early_ns;
    real delay_ns;
  } case_t;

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
  string test = "abort_edge";
  int seed = 1;
  int error_count = 0;
  string first_error = "";
  int serial = 0;
  logic [95:0] channel_plan [$];
  logic [15:0] length_of [logic [31:0]];
  bit recorded [logic [31:0]];

  // Reporting
  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  // Receiver
  // It sees the export through a transport delay, so a beat counts as taken at an edge where
  // the delayed tvalid is high, even if the port itself has already fallen.
  real delay_ns = 0.0;
  bit receiving = 1'b0;
  logic seen_tvalid = 1'b0;
  logic seen_tlast = 1'b0;
  logic [255:0] seen_tdata = '0;
  logic [255:0] packet [$];
  int records_kept = 0;
  int packets_discarded = 0;

  always @(ex_tvalid)
    seen_tvalid <= #(delay_ns * 1ns) ex_tvalid;
  always @(ex_tlast)
    seen_tlast <= #(delay_ns * 1ns) ex_tlast;
  always @(ex_tdata)
    seen_tdata <= #(delay_ns * 1ns) ex_tdata;

  function automatic void check_packet();
    logic [31:0] hash;
    logic [255:0] expected;
    if (packet.size() != 2) begin
      fail($sformatf("packet of %0d beats, beat 0 %h", packet.size(), packet[0]));
      return;
    end
    hash = packet[0][31:0];
    if (!length_of.exists(hash)) begin
      fail($sformatf("record of no flow sent: beat 0 %h", packet[0]));
      return;
    end
    if (recorded.exists(hash)) begin
      fail($sformatf("second record of flow %h", hash));
      return;
    end
    recorded[hash] = 1'b1;
    records_kept++;
    if (packet[0][43:38] !== 6'd1)
      fail($sformatf("flow %h: beat 0 bits 43:38 are %b, expected count 1 and no abort marker",
                     hash, packet[0][43:38]));
    expected = 256'(length_of[hash]);
    if (packet[1] !== expected)
      fail($sformatf("flow %h: beat 1 is %h, expected %h", hash, packet[1], expected));
  endfunction

  always @(posedge clk) begin
    logic taken_valid;
    logic taken_last;
    logic [255:0] taken_data;
    taken_valid = delay_ns > 0.0 ? seen_tvalid : ex_tvalid;
    taken_last = delay_ns > 0.0 ? seen_tlast : ex_tlast;
    taken_data = delay_ns > 0.0 ? seen_tdata : ex_tdata;
    if (receiving && ex_tready === 1'b1) begin
      if ($isunknown(taken_valid))
        fail("ex_tvalid is unknown");
      else if (taken_valid) begin
        if ($isunknown({taken_last, taken_data}))
          fail($sformatf("beat with unknown bits: tlast %b data %h", taken_last, taken_data));
        packet.push_back(taken_data);
        if (taken_last) begin
          if (taken_data == ABORT_BEAT)
            packets_discarded++;
          else
            check_packet();
          packet.delete();
        end
      end
    end
  end

  // Channel 0 driver. Snippets are one beat of eight bytes.
  function automatic logic [31:0] send_flow();
    logic [31:0] hash;
    logic [15:0] length;
    serial++;
    hash = {16'(serial), 8'($urandom), 8'(serial)};
    length = 16'($urandom_range(65535, 64));
    length_of[hash] = length;
    channel_plan.push_back({8'd0, length, 8'($urandom), $urandom, hash});
    return hash;
  endfunction

  // The first snippet after a core reset is discarded by the channel.
  function automatic void send_discarded();
    serial++;
    channel_plan.push_back({8'd0, 16'd64, 40'($urandom), 16'(serial), 16'hDEAD});
  endfunction

  // A tready seen on the falling edge holds through the next rising edge, where the beat is
  // taken. No snippet is offered near a reset, which would drop tready inside the cycle.
  always @(negedge clk) begin
    ch_tvalid[0] = 1'b0;
    if (channel_plan.size() > 0) begin
      ch_tvalid[0] = 1'b1;
      ch_tdata[0] = {8{8'(serial)}};
      ch_tkeep[0] = 8'hFF;
      ch_tlast[0] = 1'b1;
      ch_tuser[0] = channel_plan[0];
      if (ch_tready[0] === 1'b1)
        void'(channel_plan.pop_front());
    end
  end

  // Waiting
  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_offer(input string what);
    int cycles = 0;
    while (ex_tvalid !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (ex_tvalid !== 1'b1)
      fail($sformatf("no %s offered after %0d cycles", what, WAIT_LIMIT));
  endtask

  task automatic wait_record(input logic [31:0] hash);
    int cycles = 0;
    while ((!recorded.exists(hash) || packet.size() > 0)
           && cycles < WAIT_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (!recorded.exists(hash))
      fail($sformatf("no record of flow %h after the reset", hash));
  endtask

  // Register ring: a write is driven on a falling edge and comes out one ring cycle later.
  task automatic configure(input logic [15:0] address, input logic [31:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_addr = address;
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    if (ring_out_valid !== 1'b1 || ring_out_write !== 1'b1 || ring_out_addr !== address)
      fail($sformatf("ring write of %h: out valid %b write %b address %h", address, ring_out_valid,
                     ring_out_write, ring_out_addr));
    repeat (20)
      @(negedge ring_clk);
  endtask

  // One case: a record waits at the export, the receiver raises ex_tready at the falling edge
  // before the chosen edge, and rst_n falls early_ns before that edge.
  task automatic run_case(input case_t setup);
    logic [31:0] first_flow;
    logic [31:0] second_flow;

    $display("abort: beat %0d offered, rst_n %0.2f ns before the edge, receiver delay %0.2f ns",
             setup.beat, setup.early_ns, setup.delay_ns);
    @(negedge clk);
    ex_tready = 1'b0;
    delay_ns = setup.delay_ns;
    first_flow = send_flow();
    wait_offer("beat 0");

    // Beat 0 goes at a clean edge when beat 1 is to be offered.
    if (setup.beat == 1) begin
      wait_cycles(2);
      ex_tready = 1'b1;
      @(negedge clk);
      ex_tready = 1'b0;
      wait_offer("beat 1");
    end
    wait_cycles(2);

    // Reset, timed from the edge before the chosen one
    @(posedge clk);
    fork
      #((period_ns - setup.early_ns) * 1ns) rst_n = 1'b0;
      #(period_ns * 0.5ns) ex_tready = 1'b1;
    join
    #(HOLD);
    rst_n = 1'b1;

    // The core reset ends, the table initializes and the ring sends the configuration again.
    wait_cycles(SETTLE_CYCLES);
    send_discarded();
    second_flow = send_flow();
    wait_record(second_flow);
  endtask

  function automatic real draw(input int low, input int high);
    return 0.05 * real'($urandom_range(high, low));
  endfunction

  // Main
  initial begin
    case_t cases [$];
    case_t setup;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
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
    if (test != "abort_edge") begin
      $display("BENCH FAIL no test %s", test);
      $finish;
    end

    // The case that a flag reading the gated ex_tvalid gets wrong leads, then drawn cases,
    // with beats 0 and 1 in turn. A delayed fall that reaches the receiver exactly at the
    // edge is a race, so the delay is kept 20 ps away from the reset's lead.
    cases.push_back('{beat: 0, early_ns: 0.25, delay_ns: 0.45});
    while (cases.size() < CASES) begin
      setup.beat = cases.size() % 2 == 1 ? 1 : 0;
      setup.early_ns = draw(1, 12);
      setup.delay_ns = draw(0, 10);
      if (setup.delay_ns - setup.early_ns > 0.02 || setup.early_ns - setup.delay_ns > 0.02)
        cases.push_back(setup);
    end

    // Power-up reset of both domains, then WINDOW 1 so that every flow closes at once
    #(0.1ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(60ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4)
      @(negedge ring_clk);
    receiving = 1'b1;
    $display("abort: seed %0d, period %0.3f ns", seed, period_ns);
    configure(ADDRESS_WINDOW, 32'd1);
    send_discarded();
    wait_cycles(SETTLE_CYCLES);

    foreach (cases[index])
      run_case(cases[index]);
    wait_cycles(20);

    $display("abort: %0d cases, %0d records kept, %0d packets discarded", CASES, records_kept,
             packets_discarded);
    if (packet.size() > 0)
      fail($sformatf("packet of %0d beats left open", packet.size()));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  end

  // Watchdog
  initial begin
    #(100us);
    $display("BENCH FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
