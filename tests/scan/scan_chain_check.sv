// Shift check of one scan chain against its traced length and polarity
`timescale 1ns/10ps
module scan_chain_check #(
  parameter int INDEX  = 0,
  parameter int LENGTH = 1,
  parameter bit INVERT = 1'b0,
  parameter int SHIFTS = 2,
  parameter int SEED   = 1
) (
  input  logic shift_clock,
  output logic scan_in,
  input  logic scan_out,
  output bit   done,
  output bit   passed
);

  localparam int REPORTED = 5;

  bit pattern [];
  int compared;
  int wrong;
  int unknown;

  // Pseudo-random pattern, xorshift32 with one seed per chain
  function automatic void make_pattern();
    int unsigned state = SEED * 32'h9E37_79B9 + INDEX * 32'h85EB_CA6B + 1;
    pattern = new[SHIFTS];
    for (int shift = 0; shift < SHIFTS; shift++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[shift] = state[16];
    end
  endfunction

  // The capture edge is the rising edge of shift_clock. scan_out is sampled
  // and scan_in changes half a cycle later. The sample taken before edge
  // number n holds the bit that entered at edge n - LENGTH.
  initial begin
    logic expected;
    make_pattern();
    scan_in = pattern[0];
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge shift_clock);
      if (shift >= LENGTH) begin
        expected = pattern[shift - LENGTH] ^ INVERT;
        compared++;
        if (scan_out !== expected) begin
          wrong++;
          if ($isunknown(scan_out))
            unknown++;
          if (wrong <= REPORTED)
            $display("  chain %0d, shift %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                     INDEX, shift, scan_out, expected, shift - LENGTH);
        end
      end
      if (shift < SHIFTS)
        scan_in = pattern[shift];
    end

    passed = wrong == 0 && compared > LENGTH;
    if (compared <= LENGTH)
      $display("scan_shift: chain %0d FAIL only %0d bits compared for %0d flops",
               INDEX, compared, LENGTH);
    else if (passed)
      $display("scan_shift: chain %0d PASS %0d flops, %s, %0d bits compared",
               INDEX, LENGTH, INVERT ? "inverting" : "true", compared);
    else
      $display("scan_shift: chain %0d FAIL %0d of %0d bits wrong (%0d unknown), %0d flops, %s",
               INDEX, wrong, compared, unknown, LENGTH, INVERT ? "inverting" : "true");
    done = 1'b1;
  end

endmodule
