package ffx_pkg;

  // sizing
  localparam int MERGE_W = 16;
  localparam int SPACING = 256 / MERGE_W;
  localparam int BINS = 256;
  localparam int SLICE_SLOTS = 16;
  localparam int CHANNELS = 4;
  localparam int SLOTS = SLICE_SLOTS * CHANNELS;

  // slice result widths
  localparam int BYTES_W = 24;
  localparam int SUM_W = 36;
  localparam int LOG_FRAC = 8;

  // command kinds
  localparam logic CMD_SNIPPET = 1'b0;
  localparam logic CMD_IDLE_CLOSE = 1'b1;

  // channel TUSER fields
  localparam int TUSER_HASH_LSB = 0;
  localparam int TUSER_TIME_LSB = 32;
  localparam int TUSER_WLEN_LSB = 72;
  localparam int TUSER_POFF_LSB = 88;

  // export record, beat 0
  localparam int REC_HASH_LSB = 0;
  localparam int REC_CHANNEL_LSB = 32;
  localparam int REC_SLOT_LSB = 34;
  localparam int REC_COUNT_LSB = 38;
  localparam int REC_REASON_BIT = 42;
  localparam int REC_ABORT_BIT = 43;
  localparam int REC_BYTES_LSB = 64;
  localparam int REC_SUM_LSB = 96;
  localparam int REC_ENTROPY_LSB = 160;

  // ring node
  localparam logic [7:0] RING_NODE = 8'h0F;
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_SAMPLE = 8'h04;
  localparam logic [7:0] REG_WINDOW = 8'h08;
  localparam logic [7:0] REG_TIMEOUT = 8'h0C;
  localparam logic [7:0] REG_UNTRACKED0 = 8'h10;
  localparam logic [7:0] REG_WRONG_CHANNEL = 8'h20;
  localparam logic [7:0] REG_ID = 8'h24;

  // log2 fraction table, round(256 * log2(1 + m/16))
  function automatic logic [7:0] log2_fraction(input logic [3:0] m);
    case (m)
      4'd0: log2_fraction = 8'd0;
      4'd1: log2_fraction = 8'd22;
      4'd2: log2_fraction = 8'd44;
      4'd3: log2_fraction = 8'd63;
      4'd4: log2_fraction = 8'd82;
      4'd5: log2_fraction = 8'd100;
      4'd6: log2_fraction = 8'd118;
      4'd7: log2_fraction = 8'd134;
      4'd8: log2_fraction = 8'd150;
      4'd9: log2_fraction = 8'd165;
      4'd10: log2_fraction = 8'd179;
      4'd11: log2_fraction = 8'd193;
      4'd12: log2_fraction = 8'd207;
      4'd13: log2_fraction = 8'd220;
      4'd14: log2_fraction = 8'd232;
      default: log2_fraction = 8'd244;
    endcase
  endfunction

endpackage
