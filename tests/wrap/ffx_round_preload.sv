// Preloads one register of the design, the flow table's round counter
// ffx_top_tb.dut.u_lookup.round_q, when the testbench's wrap case asks for it.
module ffx_round_preload;

  logic [19:0] previous;

  initial
    $display("wrap: the round preload writes ffx_top_tb.dut.u_lookup.round_q, no other register");

  // The force is made between clock edges and released at once, so the counter
  // keeps the value and counts on from it.
  always @(negedge ffx_top_tb.clk) begin
    logic [19:0] round;
    round = ffx_top_tb.dut.u_lookup.round_q;
    if (ffx_top_tb.round_preload_requests != ffx_top_tb.round_preload_answers) begin
      force ffx_top_tb.dut.u_lookup.round_q = ffx_top_tb.round_preload_value;
      release ffx_top_tb.dut.u_lookup.round_q;
      $display("wrap: cycle %0d: round_q preloaded to %05h, was %05h (forward by %0d rounds)",
               ffx_top_tb.cycle, ffx_top_tb.dut.u_lookup.round_q, round,
               20'(ffx_top_tb.dut.u_lookup.round_q - round));
      round = ffx_top_tb.dut.u_lookup.round_q;
      ffx_top_tb.round_preload_answers = ffx_top_tb.round_preload_requests;
    end else if (previous == 20'hFFFFF && round == 20'd0) begin
      $display("wrap: cycle %0d: round_q wraps from fffff to 00000", ffx_top_tb.cycle);
    end
    previous = round;
    ffx_top_tb.round_seen = round;
  end

endmodule
