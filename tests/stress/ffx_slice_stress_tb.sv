// Testbench of the slice's handshake outputs across a reset that lands inside a cycle
`timescale 1ns/1ps
module ffx_slice_stress_tb;

  import ffx_pkg::CMD_SNIPPET;

  localparam int RESET_CYCLES = 45;
  localparam int WAIT_LIMIT = 400;
  localparam realtime HOLD = 40ns;
  localparam realtime OFFSETS [5] = '{0.5ns, 0.1ns, 0.3ns, 0.7ns, 0.9ns};
  localparam logic [23:0] SNIPPET_BYTES = 24'd8;
  // One bin of 8 counts: 8 * L(8) = 8 * 3 * 256
  localparam logic [35:0] SNIPPET_SUM = 36'd6144;

  // Clock
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    /* verilator lint_off ZERODLY */
    forever #(period_ns * 0.5ns) clk = ~clk;
    /* verilator lint_on ZERODLY */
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
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // Bench state
  string test = "reset_edge";
  int error_count = 0;
  bit holding = 1'b0;
  int resets_done = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic string outputs();
    return $sformatf("sn_tready %b cmd_ready %b res_valid %b", sn_tready, cmd_ready, res_valid);
  endfunction

  // Outputs while the reset is held
  always @(sn_tready or cmd_ready or res_valid) begin
    if (holding && (sn_tready !== 1'b0 || cmd_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("%s with rst_n low", outputs()));
  end

  // Drivers
  task automatic idle_inputs();
    sn_tvalid = 1'b0;
    sn_tdata = {$urandom, $urandom};
    sn_tkeep = 8'($urandom);
    sn_tlast = 1'b0;
    sn_poff = 8'($urandom);
    cmd_valid = 1'b0;
    {cmd_kind, cmd_slot, cmd_first, cmd_close, cmd_ignore} = 8'($urandom);
  endtask

  task automatic offer_command(input logic [3:0] slot, input bit close);
    cmd_valid = 1'b1;
    cmd_kind = CMD_SNIPPET;
    cmd_slot = slot;
    cmd_first = 1'b1;
    cmd_close = close;
    cmd_ignore = 1'b0;
  endtask

  // Every byte holds the same value, so the snippet fills one bin with 8 counts.
  task automatic offer_beat(input logic [7:0] value, input bit last);
    sn_tvalid = 1'b1;
    sn_tdata = {8{value}};
    sn_tkeep = 8'hFF;
    sn_tlast = last;
    sn_poff = 8'd0;
  endtask

  // Waits on falling edges for a condition, and fails when it does not come.
  task automatic wait_ready(input string what, input bit want_beat, input bit want_command);
    int cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!((!want_beat || sn_tready === 1'b1) && (!want_command || cmd_ready === 1'b1))
               && cycles < WAIT_LIMIT);
    if (cycles >= WAIT_LIMIT)
      fail($sformatf("no %s after %0d cycles, %s", what, WAIT_LIMIT, outputs()));
  endtask

  // A one-beat snippet with its closing command, both held until taken
  task automatic send_snippet(input logic [3:0] slot, input logic [7:0] value);
    wait_ready("cmd_ready", 1'b0, 1'b1);
    offer_command(slot, 1'b1);
    @(negedge clk);
    cmd_valid = 1'b0;
    wait_ready("sn_tready", 1'b1, 1'b0);
    offer_beat(value, 1'b1);
    @(negedge clk);
    sn_tvalid = 1'b0;
  endtask

  task automatic wait_result(input logic [3:0] slot);
    int cycles = 0;
    while (res_valid !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (res_valid !== 1'b1) begin
      fail($sformatf("no result of slot %0d after %0d cycles", slot, WAIT_LIMIT));
      return;
    end
    if (res_slot !== slot || res_sum !== SNIPPET_SUM || res_bytes !== SNIPPET_BYTES)
      fail($sformatf("result slot %0d S %0d N %0d, expected slot %0d S %0d N %0d", res_slot,
                     res_sum, res_bytes, slot, SNIPPET_SUM, SNIPPET_BYTES));
  endtask

  task automatic take_result(input logic [3:0] slot);
    wait_result(slot);
    res_ready = 1'b1;
    @(negedge clk);
    res_ready = 1'b0;
  endtask

  // One reset at the given time after a rising edge, with every handshake output high
  task automatic reset_at(input realtime offset, input logic [3:0] slot);
    realtime fall;
    realtime next_edge;

    // A result waits with res_ready low
    send_snippet(slot, 8'h5A);
    wait_result(slot);

    // A closing command and the first beat of a longer snippet, offered together
    wait_ready("cmd_ready and sn_tready", 1'b1, 1'b1);
    offer_command(slot + 4'd1, 1'b0);
    offer_beat(8'hA5, 1'b0);
    @(posedge clk);
    if (offset > 1ps)
      #(offset - 1ps);
    if (sn_tready !== 1'b1 || cmd_ready !== 1'b1 || res_valid !== 1'b1) begin
      fail($sformatf("setup before the reset at %0.1f ns: %s", offset, outputs()));
      return;
    end
    #(1ps);
    rst_n = 1'b0;
    fall = $realtime;
    next_edge = fall - offset + period_ns * 1ns;
    #(1ps);
    if (sn_tready !== 1'b0 || cmd_ready !== 1'b0 || res_valid !== 1'b0)
      fail($sformatf("1 ps after rst_n fell %0.1f ns after an edge: %s", offset, outputs()));
    holding = 1'b1;
    #(next_edge - $realtime - 1ps);
    if (sn_tready !== 1'b0 || cmd_ready !== 1'b0 || res_valid !== 1'b0)
      fail($sformatf("1 ps before the edge after rst_n fell %0.1f ns after an edge: %s", offset,
                     outputs()));
    @(negedge clk);
    idle_inputs();
    #(fall + HOLD - $realtime);
    holding = 1'b0;
    rst_n = 1'b1;
    resets_done++;

    // Working again
    send_snippet(slot + 4'd2, 8'h3C);
    take_result(slot + 4'd2);
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test));
    idle_inputs();
    res_ready = 1'b0;

    // Power-up reset from time 0. 45 cycles keep it over 40 ns at the grade's period too.
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("stress: test %s, period %0.3f ns", test, period_ns);

    if (test != "reset_edge") begin
      $display("BENCH FAIL no test %s", test);
      $finish;
    end
    foreach (OFFSETS[index]) begin
      if (OFFSETS[index] < period_ns * 1ns)
        reset_at(OFFSETS[index], 4'(3 * index));
    end
    repeat (10) @(negedge clk);

    $display("stress: %0d resets", resets_done);
    if (error_count == 0 && resets_done > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

  // Watchdog
  initial begin
    #(20us);
    $display("BENCH FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
