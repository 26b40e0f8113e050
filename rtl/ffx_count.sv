// Byte counting for one channel. Beats are registered at the pins with a one-beat skid
// behind them, which lets the acceptance rule hold a beat although sn_tready is a flop.
// A taken beat is predecoded per lane, every bin forms its 0 to 8 increment, and the
// increment is added into one of two banks of 8-bit counters. The sweep takes a bank one
// group per cycle, and a group that has been taken counts as zero until its bank is written.
module ffx_count
  import ffx_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    sn_tvalid,
  output logic                    sn_tready,
  input  logic [63:0]             sn_tdata,
  input  logic [7:0]              sn_tkeep,
  input  logic                    sn_tlast,
  input  logic [7:0]              sn_poff,

  input  logic                    first_allowed,
  input  logic                    last_allowed,
  output logic                    first_taken,
  output logic                    last_taken,
  output logic                    fill_bank,
  output logic                    first_arrived,

  output logic                    count_valid,
  output logic                    count_last,
  output logic                    count_bank,
  output logic                    count_long,

  input  logic [1:0][SPACING-1:0] take_next,
  input  logic [1:0]              clear_bank,
  output logic [MERGE_W*8-1:0]    group_counts
);

  localparam int GROUPS = SPACING;

  // pin register
  logic        pin_clk;
  logic        pin_valid_raw;
  logic        pin_stale;
  logic        pin_valid;
  logic [63:0] pin_data;
  logic [7:0]  pin_keep;
  logic        pin_last;
  logic [7:0]  pin_poff;

  ffx_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (sn_tready),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_valid_raw <= sn_tvalid;
    pin_data <= sn_tdata;
    pin_keep <= sn_tkeep;
    pin_last <= sn_tlast;
    pin_poff <= sn_poff;
  end

  // skid register
  logic        skid_clk;
  logic        skid_load;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_last;
  logic [7:0]  skid_poff;
  logic        pin_held;
  logic        take;

  assign skid_load = skid_valid ? take : (pin_valid && !take);
  assign skid_valid_next = skid_valid ? (!take || pin_valid) : (pin_valid && !take);
  assign pin_held = pin_valid && skid_valid && !take;

  ffx_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= pin_data;
    skid_keep <= pin_keep;
    skid_last <= pin_last;
    skid_poff <= pin_poff;
  end

  // Mark the pin register stale once its beat has moved into the skid register, because
  // the register only reloads when sn_tready is high again. sn_tready rises as soon as
  // the pin register is empty, even with the skid register full, to avoid losing a cycle
  // when a held beat leaves. sn_tready falls with the reset at once, so that no beat is
  // taken while the slice is in reset.
  logic sn_tready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_stale <= 1'b1;
      skid_valid <= 1'b0;
      sn_tready_q <= 1'b0;
    end else begin
      if (sn_tready)
        pin_stale <= 1'b0;
      else if (skid_valid && take)
        pin_stale <= 1'b1;
      skid_valid <= skid_valid_next;
      sn_tready_q <= !skid_valid_next || (!sn_tready && !pin_held);
    end
  end

  assign sn_tready = sn_tready_q && !reset;

  assign pin_valid = pin_valid_raw && !pin_stale;

  // head beat
  logic        head_valid;
  logic [63:0] head_data;
  logic [7:0]  head_keep;
  logic        head_last;
  logic [7:0]  head_poff;

  assign head_valid = skid_valid || pin_valid;
  assign head_data = skid_valid ? skid_data : pin_data;
  assign head_keep = skid_valid ? skid_keep : pin_keep;
  assign head_last = skid_valid ? skid_last : pin_last;
  assign head_poff = skid_valid ? skid_poff : pin_poff;

  // acceptance
  logic [3:0] beat_index;
  logic       dropping;
  logic       head_first;
  logic       head_end;
  logic       counted;

  assign head_first = beat_index == 4'd0;
  assign head_end = head_last || beat_index == 4'd15;
  assign counted = head_valid && !dropping && (first_allowed || !head_first) && (last_allowed || !head_end);
  assign take = counted || (head_valid && dropping);
  assign first_taken = counted && head_first;
  assign last_taken = counted && head_end;

  // A 16th beat without tlast ends the snippet, and later beats up to tlast are dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= '0;
      dropping <= 1'b0;
      fill_bank <= 1'b0;
    end else if (counted) begin
      if (head_end) begin
        beat_index <= '0;
        dropping <= !head_last;
        fill_bank <= !fill_bank;
      end else begin
        beat_index <= beat_index + 4'd1;
      end
    end else if (take && head_last) begin
      dropping <= 1'b0;
    end
  end

  // payload offset
  logic       offset_clk;
  logic [7:0] payload_offset;
  logic [7:0] offset;

  ffx_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (first_taken),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    payload_offset <= head_poff;
  end

  assign offset = head_first ? head_poff : payload_offset;

  // lane masks
  logic [7:0] lane_counted;

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      lane_counted[lane] = counted && head_keep[lane] && {1'b0, beat_index, 3'(lane)} >= offset;
  end

  // predecoded lanes
  logic [7:0][15:0] lane_high;
  logic [7:0][15:0] lane_low;
  logic             lane_valid;
  logic             lane_last;
  logic             lane_bank;
  logic             lane_long;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int value = 0; value < 16; value++) begin
        lane_high[lane][value] <= lane_counted[lane] && head_data[8*lane+4 +: 4] == 4'(value);
        lane_low[lane][value] <= head_data[8*lane +: 4] == 4'(value);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      lane_valid <= 1'b0;
    else
      lane_valid <= counted;
    lane_last <= head_end;
    lane_bank <= fill_bank;
    lane_long <= beat_index >= 4'd7;
  end

  // bin increments
  function automatic logic [3:0] ones_of(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] half [2];
    for (int index = 0; index < 4; index++)
      pair[index] = {1'b0, bits[2*index]} + {1'b0, bits[2*index+1]};
    for (int index = 0; index < 2; index++)
      half[index] = {1'b0, pair[2*index]} + {1'b0, pair[2*index+1]};
    ones_of = {1'b0, half[0]} + {1'b0, half[1]};
  endfunction

  logic [3:0] bin_hits [BINS];
  logic [3:0] increment [BINS];

  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      logic [7:0] hits;
      for (int lane = 0; lane < 8; lane++)
        hits[lane] = lane_high[lane][bin / 16] && lane_low[lane][bin % 16];
      bin_hits[bin] = ones_of(hits);
    end
  end

  always_ff @(posedge clk) begin
    increment <= bin_hits;
  end

  // bank control
  logic [1:0]             bank_write;
  logic [1:0][GROUPS-1:0] cleared;
  logic [1:0][GROUPS-1:0] cleared_next;
  logic [1:0][GROUPS-1:0] operand_select;
  logic [1:0][GROUPS-1:0] take_select;

  // A group is cleared on the edge before the sweep takes it, so an increment landing on
  // the take edge already starts from zero. A write to the bank makes its groups live again.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (take_next[bank][group] || clear_bank[bank])
          cleared_next[bank][group] = 1'b1;
        else if (bank_write[bank])
          cleared_next[bank][group] = 1'b0;
        else
          cleared_next[bank][group] = cleared[bank][group];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cleared <= '1;
      bank_write <= '0;
    end else begin
      cleared <= cleared_next;
      bank_write[0] <= lane_valid && !lane_bank;
      bank_write[1] <= lane_valid && lane_bank;
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int group = 0; group < GROUPS; group++)
        operand_select[bank][group] <= lane_valid && lane_bank == 1'(bank) && !cleared_next[bank][group];
    end
    take_select <= take_next;
    count_last <= lane_last;
    count_long <= lane_long;
  end

  assign count_valid = bank_write[0] || bank_write[1];
  assign count_bank = bank_write[1];

  // counter banks
  wire [MERGE_W*8-1:0] group_part [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic       bank0_clk;
    logic       bank1_clk;
    logic [7:0] bank0 [MERGE_W];
    logic [7:0] bank1 [MERGE_W];
    logic [7:0] total [MERGE_W];

    ffx_clock_gate u_bank0_gate (
      .clk         (clk),
      .enable      (bank_write[0]),
      .test_enable (scan_en),
      .gated_clk   (bank0_clk)
    );

    ffx_clock_gate u_bank1_gate (
      .clk         (clk),
      .enable      (bank_write[1]),
      .test_enable (scan_en),
      .gated_clk   (bank1_clk)
    );

    for (genvar lane = 0; lane < MERGE_W; lane++) begin : g_lane
      logic [7:0] operand;

      assign operand = (bank0[lane] & {8{operand_select[0][group]}}) | (bank1[lane] & {8{operand_select[1][group]}});
      assign total[lane] = operand + {4'd0, increment[group*MERGE_W+lane]};
      assign group_part[group][8*lane +: 8] = (bank0[lane] & {8{take_select[0][group]}}) | (bank1[lane] & {8{take_select[1][group]}});
    end

    always_ff @(posedge bank0_clk) begin
      bank0 <= total;
    end

    always_ff @(posedge bank1_clk) begin
      bank1 <= total;
    end
  end

  // hand-off to the sweep
  always_comb begin
    group_counts = '0;
    for (int group = 0; group < GROUPS; group++)
      group_counts = group_counts | group_part[group];
  end

  // first-beat arrivals, for the command deadline check
  logic       pin_loaded;
  logic       landed;
  logic [3:0] arrival_index;
  logic       arrival_dropping;

  assign landed = pin_loaded && pin_valid_raw;
  assign first_arrived = landed && !arrival_dropping && arrival_index == 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_loaded <= 1'b0;
      arrival_index <= '0;
      arrival_dropping <= 1'b0;
    end else begin
      pin_loaded <= sn_tready;
      if (landed) begin
        if (arrival_dropping) begin
          arrival_dropping <= !pin_last;
        end else if (pin_last || arrival_index == 4'd15) begin
          arrival_index <= '0;
          arrival_dropping <= !pin_last;
        end else begin
          arrival_index <= arrival_index + 4'd1;
        end
      end
    end
  end

endmodule
