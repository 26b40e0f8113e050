// Fixed-point log2, c·log2(c) terms and entropy of the reference model
package ffx_arith_pkg;

  localparam int COUNT_W = 16;
  localparam int BYTES_W = 24;
  localparam int SUM_W = 36;
  localparam int LOG_W = 13;
  localparam int TERM_W = 28;
  localparam int ENTROPY_W = 16;

  // round(256 * log2(1 + m/16))
  function automatic int unsigned fraction_table(input int unsigned m);
    int unsigned table_values [16] = '{
      0, 22, 44, 63, 82, 100, 118, 134, 150, 165, 179, 193, 207, 220, 232, 244
    };
    return table_values[m & 15];
  endfunction

  // L(x) = 256 p + T[m], for x of at least 1
  function automatic logic [LOG_W-1:0] log2_fixed(input logic [BYTES_W-1:0] x);
    int unsigned position;
    int unsigned mantissa;
    position = 0;
    for (int bit_index = 0; bit_index < BYTES_W; bit_index++) begin
      if (x[bit_index])
        position = bit_index;
    end
    mantissa = ((int'(x) << 4) >> position) & 15;
    return LOG_W'(256 * position + fraction_table(mantissa));
  endfunction

  // c·L(c), 0 for c of 0 or 1
  function automatic logic [TERM_W-1:0] count_term(input logic [COUNT_W-1:0] count);
    if (count < 2)
      return '0;
    return TERM_W'(longint'(count) * longint'(log2_fixed(BYTES_W'(count))));
  endfunction

  // H = max(0, L(N) - floor(S / N)), 0 for N of 0 or 1
  function automatic logic [ENTROPY_W-1:0] entropy(input logic [BYTES_W-1:0] bytes,
                                                   input logic [SUM_W-1:0] sum);
    longint log_bytes;
    longint quotient;
    if (bytes < 2)
      return '0;
    log_bytes = longint'(log2_fixed(bytes));
    quotient = longint'(sum) / longint'(bytes);
    if (quotient >= log_bytes)
      return '0;
    return ENTROPY_W'(log_bytes - quotient);
  endfunction

endpackage
