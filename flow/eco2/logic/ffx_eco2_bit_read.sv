// One bit of the last arrival of the slot that the export reads, from the
// arrival flops' inverted outputs. Each of the 40 bits has its own copy, so
// that the slot decode stays beside that bit's arrival flops.
module ffx_eco2_bit_read (
  input  logic [63:0] arrival_n,
  input  logic [5:0]  slot_n,
  output logic        time_next
);

  assign time_next = ~arrival_n[~slot_n];

endmodule
