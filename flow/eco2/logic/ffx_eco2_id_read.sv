// Ring output bits 1:0 for a read of ID 0x46465802 in place of 0x46465801.
// During an ID read the old next value's bit 0 is 1 out of reset and 0 in
// reset, so bit 1 follows it there and no reset net is needed.
module ffx_eco2_id_read (
  input  logic        ring_valid,
  input  logic        ring_write,
  input  logic [15:0] ring_addr,
  input  logic [1:0]  data_next,
  output logic [1:0]  data_eco
);

  logic id_read;

  assign id_read = ring_valid && !ring_write && ring_addr == 16'h0F24;
  assign data_eco[0] = data_next[0] && !id_read;
  assign data_eco[1] = data_next[1] || (id_read && data_next[0]);

endmodule
