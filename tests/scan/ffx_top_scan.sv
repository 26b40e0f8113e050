// Scan shift of every chain of the top's final netlist with the slices' netlists
`timescale 1ns/10ps
module ffx_top_scan;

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
  logic ring_clk = 1'b0;
  logic [20:0] scan_in;
  logic [20:0] scan_out;
  bit [CHAINS-1:0] done;
  bit [CHAINS-1:0] passed;

  ffx_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (1'b0),
    .ring_rst_n     (1'b0),
    .ch0_tvalid     (1'b0),
    .ch0_tready     (),
    .ch0_tdata      (64'd0),
    .ch0_tkeep      (8'd0),
    .ch0_tlast      (1'b0),
    .ch0_tuser      (96'd0),
    .ch1_tvalid     (1'b0),
    .ch1_tready     (),
    .ch1_tdata      (64'd0),
    .ch1_tkeep      (8'd0),
    .ch1_tlast      (1'b0),
    .ch1_tuser      (96'd0),
    .ch2_tvalid     (1'b0),
    .ch2_tready     (),
    .ch2_tdata      (64'd0),
    .ch2_tkeep      (8'd0),
    .ch2_tlast      (1'b0),
    .ch2_tuser      (96'd0),
    .ch3_tvalid     (1'b0),
    .ch3_tready     (),
    .ch3_tdata      (64'd0),
    .ch3_tkeep      (8'd0),
    .ch3_tlast      (1'b0),
    .ch3_tuser      (96'd0),
    .ex_tvalid      (),
    .ex_tready      (1'b0),
    .ex_tdata       (),
    .ex_tlast       (),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_addr   (16'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (),
    .ring_out_write (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks run at the shift period. The ring clock lags by a quarter
  // period, so that its edges never meet those of clk.
  always #(PERIOD / 2) clk = !clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = !ring_clk;
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    if (CHAIN_TRACED[chain]) begin : g_check
      scan_chain_check #(
        .INDEX  (chain),
        .LENGTH (CHAIN_LENGTH[chain]),
        .INVERT (CHAIN_INVERT[chain]),
        .SHIFTS (SHIFTS)
      ) u_check (
        .shift_clock ((CHAIN_RING[chain] ? ring_clk : clk) ^ CHAIN_FALLING[chain][0]),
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
