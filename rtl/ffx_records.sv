// Wire length and inter-arrival time of eight packets for each of the 64 slots.
module ffx_records (
  input  logic        clk,

  input  logic        rec_write,
  input  logic [5:0]  rec_slot,
  input  logic [2:0]  rec_packet,
  input  logic [15:0] rec_wlen,
  input  logic [15:0] rec_iat,

  input  logic        rd_valid,
  input  logic [5:0]  rd_slot,
  input  logic        rd_half,
  output logic [63:0] rd_wlen,
  output logic [63:0] rd_iat
);

  logic [6:0]  write_address;
  logic [63:0] write_mask;

  assign write_address = {rec_slot, rec_packet[2]};

  always_comb begin
    case (rec_packet[1:0])
      2'd0: write_mask = 64'h0000_0000_0000_FFFF;
      2'd1: write_mask = 64'h0000_0000_FFFF_0000;
      2'd2: write_mask = 64'h0000_FFFF_0000_0000;
      default: write_mask = 64'hFFFF_0000_0000_0000;
    endcase
  end

  ffx_rf128x64 u_wlen (
    .clk           (clk),
    .read_enable   (rd_valid),
    .read_address  ({rd_slot, rd_half}),
    .read_data     (rd_wlen),
    .write_enable  (rec_write),
    .write_address (write_address),
    .write_data    ({4{rec_wlen}}),
    .write_mask    (write_mask)
  );

  ffx_rf128x64 u_iat (
    .clk           (clk),
    .read_enable   (rd_valid),
    .read_address  ({rd_slot, rd_half}),
    .read_data     (rd_iat),
    .write_enable  (rec_write),
    .write_address (write_address),
    .write_data    ({4{rec_iat}}),
    .write_mask    (write_mask)
  );

endmodule
