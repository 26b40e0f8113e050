// The ingress takes one snippet channel, asks the lookup for the flow of each
// snippet and forwards the beats to the slice of that channel. The pins are
// written straight into a four-entry FIFO, which is both the skid buffer
// behind the registered tready and the delay line that gives the lookup its
// head start. A first beat also loads TUSER into the request register, and it
// leaves the FIFO no sooner than two cycles after the request was taken.
// Beats up to the next tlast after a reset, and beats past the 16th, are
// accepted and dropped.
module ffx_ingress (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        table_ready,

  input  logic        ch_tvalid,
  output logic        ch_tready,
  input  logic [63:0] ch_tdata,
  input  logic [7:0]  ch_tkeep,
  input  logic        ch_tlast,
  input  logic [95:0] ch_tuser,

  output logic        lk_valid,
  input  logic        lk_ready,
  output logic [31:0] lk_hash,
  output logic [39:0] lk_time,
  output logic [15:0] lk_wlen,

  output logic        sn_tvalid,
  input  logic        sn_tready,
  output logic [63:0] sn_tdata,
  output logic [7:0]  sn_tkeep,
  output logic        sn_tlast,
  output logic [7:0]  sn_poff
);

  import ffx_pkg::*;

  localparam int DEPTH = 4;
  localparam int MAX_BEATS = 16;

  typedef struct packed {
    logic        first;
    logic [7:0]  poff;
    logic        last;
    logic [7:0]  keep;
    logic [63:0] data;
  } beat_t;

  // Snippet position at the pins
  logic       handshake;
  logic       skip;
  logic [3:0] beat_index;
  logic       at_first;
  logic       at_limit;
  logic       store_beat;
  logic       skip_next;
  logic [3:0] beat_index_next;
  logic       at_first_next;

  assign handshake = ch_tvalid && ch_tready;
  assign at_first = (beat_index == 4'd0) && !skip;
  assign at_limit = (beat_index == 4'(MAX_BEATS - 1));
  assign store_beat = handshake && !skip;

  always_comb begin
    skip_next = skip;
    beat_index_next = beat_index;
    if (handshake) begin
      if (ch_tlast) begin
        skip_next = 1'b0;
        beat_index_next = 4'd0;
      end else if (!skip) begin
        skip_next = at_limit;
        beat_index_next = beat_index + 4'd1;
      end
    end
  end

  assign at_first_next = (beat_index_next == 4'd0) && !skip_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      skip <= 1'b1;
      beat_index <= 4'd0;
    end else begin
      skip <= skip_next;
      beat_index <= beat_index_next;
    end
  end

  // Beat FIFO
  beat_t                     entry [DEPTH];
  logic [DEPTH-1:0]          entry_clk;
  logic [$clog2(DEPTH)-1:0]  write_pointer;
  logic [$clog2(DEPTH)-1:0]  read_pointer;
  logic [$clog2(DEPTH):0]    fill;
  logic [$clog2(DEPTH):0]    fill_next;
  beat_t                     pin_beat;
  beat_t                     head;
  logic                      pop;

  // Pin beat
  assign pin_beat.first = at_first;
  assign pin_beat.poff = ch_tuser[TUSER_POFF_LSB +: 8];
  assign pin_beat.last = ch_tlast || at_limit;
  assign pin_beat.keep = ch_tkeep;
  assign pin_beat.data = ch_tdata;

  // The entry under the write pointer is free whenever tready is high, so it
  // is loaded from the pins in every such cycle and kept only on a beat.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    ffx_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (ch_tready && (write_pointer == index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    beat_t stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= pin_beat;
    end

    assign entry[index] = stored;
  end

  // Pointers and fill
  assign head = entry[read_pointer];
  assign fill_next = fill + ($clog2(DEPTH)+1)'(store_beat) - ($clog2(DEPTH)+1)'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (store_beat)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      fill <= fill_next;
    end
  end

  // Lookup request
  logic request_taken;
  logic request_load;
  logic lk_valid_next;
  logic request_clk;

  assign request_taken = lk_valid && lk_ready;
  assign request_load = ch_tready && at_first;
  assign lk_valid_next = (lk_valid && !lk_ready) || (handshake && at_first);

  ffx_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    lk_hash <= ch_tuser[TUSER_HASH_LSB +: 32];
    lk_time <= ch_tuser[TUSER_TIME_LSB +: 40];
    lk_wlen <= ch_tuser[TUSER_WLEN_LSB +: 16];
  end

  // Request valid
  always_ff @(posedge clk) begin
    if (reset)
      lk_valid <= 1'b0;
    else
      lk_valid <= lk_valid_next;
  end

  // Release of first beats
  // Requests are taken in first-beat order, so the count of taken requests
  // that are two cycles old says whether the oldest first beat may leave.
  logic       taken_delay1;
  logic       taken_delay2;
  logic [2:0] ripe_count;
  logic       ripe;
  logic       output_free;
  logic       release_first;

  assign ripe = (ripe_count != 3'd0) || taken_delay2;
  assign output_free = !sn_tvalid || sn_tready;
  assign pop = (fill != '0) && output_free && (!head.first || ripe);
  assign release_first = pop && head.first;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_delay1 <= 1'b0;
      taken_delay2 <= 1'b0;
      ripe_count <= 3'd0;
    end else begin
      taken_delay1 <= request_taken;
      taken_delay2 <= taken_delay1;
      ripe_count <= ripe_count + 3'(taken_delay2) - 3'(release_first);
    end
  end

  // Channel ready
  // A first beat needs a free request register, so tready drops ahead of it
  // while the previous request is still waiting for the lookup. The reset clears
  // tready at once, not at the next edge, so that no beat is taken in reset.
  logic ch_tready_q;

  always_ff @(posedge clk) begin
    if (reset)
      ch_tready_q <= 1'b0;
    else
      ch_tready_q <= table_ready && (fill_next < ($clog2(DEPTH)+1)'(DEPTH))
                     && !(at_first_next && lk_valid_next);
  end

  assign ch_tready = ch_tready_q && !reset;

  // Slice output register
  logic output_clk;

  ffx_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    sn_tdata <= head.data;
    sn_tkeep <= head.keep;
    sn_tlast <= head.last;
    sn_poff <= head.poff;
  end

  // Slice valid
  always_ff @(posedge clk) begin
    if (reset)
      sn_tvalid <= 1'b0;
    else if (output_free)
      sn_tvalid <= pop;
  end

endmodule
