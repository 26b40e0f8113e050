// Four-state check of the slice's control outputs after reset
module ffx_slice_xcheck;

  localparam int RESET_CYCLES = 40;
  localparam int CYCLE_LIMIT = 2000;

  logic        clk;
  logic        rst_n;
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

  int cycle;
  int errors;
  int results;
  bit checking;
  bit beat_taken;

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
    .scan_in    (4'b0),
    .scan_out   (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.5ns clk = ~clk;
  end

  // Control outputs, from the second edge of reset on
  initial begin
    forever begin
      @(negedge clk);
      cycle++;
      if (cycle > CYCLE_LIMIT)
        $fatal(1, "watchdog: no end after %0d cycles", CYCLE_LIMIT);
      if (checking) begin
        if ($isunknown({sn_tready, cmd_ready, res_valid})) begin
          errors++;
          $error("cycle %0d: control output unknown: sn_tready %b cmd_ready %b res_valid %b",
                 cycle, sn_tready, cmd_ready, res_valid);
        end
        if (res_valid && $isunknown({res_slot, res_sum, res_bytes})) begin
          errors++;
          $error("cycle %0d: result unknown: slot %h S %h N %h", cycle, res_slot, res_sum, res_bytes);
        end
        if (res_valid && res_ready)
          results++;
      end
    end
  end

  // Inputs change on the falling edge. A ready seen there is the one that
  // the next rising edge samples.
  task automatic tick();
    bit command_taken;
    beat_taken = sn_tvalid && sn_tready;
    command_taken = cmd_valid && cmd_ready;
    @(negedge clk);
    if (command_taken)
      cmd_valid = 1'b0;
  endtask

  task automatic send_snippet(input int beats, input logic [3:0] slot,
                              input logic first, input logic close);
    for (int beat = 0; beat < beats; beat++) begin
      sn_tvalid = 1'b1;
      sn_tdata = {8{8'(17 * beat + 3)}};
      sn_tkeep = 8'hFF;
      sn_tlast = beat == beats - 1;
      sn_poff = 8'd4;
      if (beat == 0) begin
        cmd_valid = 1'b1;
        {cmd_kind, cmd_slot, cmd_first, cmd_close, cmd_ignore} = {1'b0, slot, first, close, 1'b0};
      end
      do
        tick();
      while (!beat_taken);
    end
    sn_tvalid = 1'b0;
    while (cmd_valid)
      tick();
  endtask

  task automatic send_idle_close(input logic [3:0] slot);
    cmd_valid = 1'b1;
    {cmd_kind, cmd_slot, cmd_first, cmd_close, cmd_ignore} = {1'b1, slot, 3'b000};
    while (cmd_valid)
      tick();
  endtask

  // Sequence
  initial begin
    cycle = 0;
    errors = 0;
    results = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    sn_tvalid = 1'b0;
    sn_tdata = '0;
    sn_tkeep = '0;
    sn_tlast = 1'b0;
    sn_poff = '0;
    cmd_valid = 1'b0;
    {cmd_kind, cmd_slot, cmd_first, cmd_close, cmd_ignore} = '0;
    res_ready = 1'b1;
    repeat (2) @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 2) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    send_snippet(8, 4'd0, 1'b1, 1'b0);
    send_snippet(16, 4'd1, 1'b1, 1'b0);
    send_snippet(8, 4'd0, 1'b0, 1'b1);
    send_snippet(12, 4'd1, 1'b0, 1'b0);
    send_idle_close(4'd1);
    send_snippet(3, 4'd2, 1'b1, 1'b1);
    repeat (100) @(negedge clk);

    if (results != 3) begin
      errors++;
      $error("%0d results seen, 3 expected", results);
    end
    $display("xcheck: %0d cycles, %0d results", cycle, results);
    if (errors == 0)
      $display("XCHECK PASS");
    $finish;
  end

endmodule
