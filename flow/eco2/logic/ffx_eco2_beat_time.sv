// Export queue write data, bits 215:176: beat 1's bits as before, T in beat 0.
// The old net already holds write_beat1 & beat1.
module ffx_eco2_beat_time (
  input  logic [39:0] beat1_data,
  input  logic        write_beat1_n,
  input  logic [39:0] time_n,
  output logic [39:0] write_data
);

  assign write_data = write_beat1_n ? ~time_n : beat1_data;

endmodule
