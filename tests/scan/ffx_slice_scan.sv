// Scan shift of every chain of the slice's final netlist
`timescale 1ns/10ps
module ffx_slice_scan;

  `include "chains.svh"

  localparam real PERIOD = 10.0;

  function automatic int shift_count();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain])
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    return 2 * longest + 64;
  endfunction

  localparam int SHIFTS = shift_count();

  logic clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  bit [CHAINS-1:0] done;
  bit [CHAINS-1:0] passed;

  ffx_slice dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .sn_tvalid  (1'b0),
    .sn_tready  (),
    .sn_tdata   (64'd0),
    .sn_tkeep   (8'd0),
    .sn_tlast   (1'b0),
    .sn_poff    (8'd0),
    .cmd_valid  (1'b0),
    .cmd_ready  (),
    .cmd_kind   (1'b0),
    .cmd_slot   (4'd0),
    .cmd_first  (1'b0),
    .cmd_close  (1'b0),
    .cmd_ignore (1'b0),
    .res_valid  (),
    .res_ready  (1'b0),
    .res_slot   (),
    .res_sum    (),
    .res_bytes  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk = !clk;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    if (CHAIN_TRACED[chain]) begin : g_check
      scan_chain_check #(
        .INDEX  (chain),
        .LENGTH (CHAIN_LENGTH[chain]),
        .INVERT (CHAIN_INVERT[chain]),
        .SHIFTS (SHIFTS)
      ) u_check (
        .shift_clock (clk ^ CHAIN_FALLING[chain][0]),
        .scan_in     (scan_in[chain]),
        .scan_out    (scan_out[chain]),
        .done        (done[chain]),
        .passed      (passed[chain])
      );
    end else begin : g_untraced
      assign scan_in[chain] = 1'b0;
      assign done[chain] = 1'b1;
    end
  end

  scan_verdict #(
    .CHAINS (CHAINS),
    .SHIFTS (SHIFTS),
    .PERIOD (PERIOD)
  ) u_verdict (
    .done   (done),
    .passed (passed)
  );

endmodule
