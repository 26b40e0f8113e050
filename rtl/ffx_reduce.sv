// Reduction of every merged group into S and N. Each lane takes L(c) from the leading-one
// position and the fraction table, multiplies it by c as two 16x6 products, and a tree of
// adders sums the products. The sweep's totals are stored per slot for the closes. The
// 1.1 GHz grade (FFX_GRADE_1G1) joins each lane's two products in a stage of their own.
module ffx_reduce
  import ffx_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic [MERGE_W*16-1:0] merged,
  input  logic                  merged_valid,
  input  logic                  merged_first_group,
  input  logic                  merged_last_group,
  input  logic                  merged_close,
  input  logic [3:0]            merged_slot,
  input  logic                  merged_idle,
  input  logic [3:0]            merged_idle_slot,

  output logic                  result_push,
  output logic [3:0]            result_slot,
  output logic [SUM_W-1:0]      result_sum,
  output logic [BYTES_W-1:0]    result_bytes
);

  localparam int PAIRS = MERGE_W / 2;
  localparam int SUM_QUADS = (PAIRS + 3) / 4;
  localparam int COUNT_QUADS = MERGE_W / 4;
  localparam int COUNT_GROUPS = (COUNT_QUADS + 3) / 4;
`ifdef FFX_GRADE_1G1
  localparam int STAGES = 6;
`else
  localparam int STAGES = 5;
`endif

  // L(c) = 256 p + T[m], which is {p, T[m]} since T[m] is below 256
  function automatic logic [11:0] log_of(input logic [15:0] count);
    logic [3:0] position;
    logic [3:0] fraction;
    position = 4'd0;
    for (int index = 1; index < 16; index++) begin
      if (count[index])
        position = 4'(index);
    end
    fraction = 4'((count << (4'd15 - position)) >> 11);
    log_of = {position, log2_fraction(fraction)};
  endfunction

  // stage tokens
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_last;
  logic [STAGES-1:0] stage_close;
  logic [STAGES-1:0] stage_idle;
  logic [3:0]        stage_slot [STAGES];
  logic [3:0]        stage_idle_slot [STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_idle <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], merged_valid};
      stage_idle <= {stage_idle[STAGES-2:0], merged_idle};
    end
    stage_first <= {stage_first[STAGES-2:0], merged_first_group};
    stage_last <= {stage_last[STAGES-2:0], merged_last_group};
    stage_close <= {stage_close[STAGES-2:0], merged_close};
    stage_slot[0] <= merged_slot;
    stage_idle_slot[0] <= merged_idle_slot;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_slot[stage] <= stage_slot[stage-1];
      stage_idle_slot[stage] <= stage_idle_slot[stage-1];
    end
  end

  // logarithms
  logic [15:0] lane_count [MERGE_W];
  logic [11:0] lane_log [MERGE_W];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < MERGE_W; lane++) begin
      lane_count[lane] <= merged[16*lane +: 16];
      lane_log[lane] <= log_of(merged[16*lane +: 16]);
    end
  end

  // half products and byte sums
  logic [21:0] product_high [MERGE_W];
  logic [21:0] product_low [MERGE_W];
  logic [17:0] bytes_level1 [COUNT_QUADS];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < MERGE_W; lane++) begin
      product_high[lane] <= 22'(lane_count[lane]) * 22'(lane_log[lane][11:6]);
      product_low[lane] <= 22'(lane_count[lane]) * 22'(lane_log[lane][5:0]);
    end
    for (int quad = 0; quad < COUNT_QUADS; quad++) begin
      bytes_level1[quad] <= 18'(lane_count[4*quad]) + 18'(lane_count[4*quad+1]) + 18'(lane_count[4*quad+2]) + 18'(lane_count[4*quad+3]);
    end
  end

`ifdef FFX_GRADE_1G1
  // lane terms, and the byte sums held one stage to stay in step
  logic [27:0] lane_term [MERGE_W];
  logic [17:0] bytes_level1_held [COUNT_QUADS];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < MERGE_W; lane++) begin
      lane_term[lane] <= {product_high[lane], 6'd0} + 28'(product_low[lane]);
    end
    bytes_level1_held <= bytes_level1;
  end
`endif

  // lane pair terms
  logic [28:0] sum_level1 [PAIRS];
  logic [19:0] bytes_level2 [COUNT_GROUPS];
  logic [19:0] bytes_level2_next [COUNT_GROUPS];

  always_comb begin
    for (int group = 0; group < COUNT_GROUPS; group++) begin
      bytes_level2_next[group] = '0;
      for (int index = 0; index < 4; index++) begin
        if (4*group + index < COUNT_QUADS)
`ifdef FFX_GRADE_1G1
          bytes_level2_next[group] = bytes_level2_next[group] + 20'(bytes_level1_held[4*group+index]);
`else
          bytes_level2_next[group] = bytes_level2_next[group] + 20'(bytes_level1[4*group+index]);
`endif
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
`ifdef FFX_GRADE_1G1
      sum_level1[pair] <= 29'(lane_term[2*pair]) + 29'(lane_term[2*pair+1]);
`else
      sum_level1[pair] <= {1'b0, product_high[2*pair], 6'd0} + 29'(product_low[2*pair])
                        + {1'b0, product_high[2*pair+1], 6'd0} + 29'(product_low[2*pair+1]);
`endif
    end
    bytes_level2 <= bytes_level2_next;
  end

  // second tree level
  logic [30:0] sum_level2 [SUM_QUADS];
  logic [30:0] sum_level2_next [SUM_QUADS];
  logic [21:0] bytes_level3;
  logic [21:0] bytes_level3_next;

  always_comb begin
    for (int quad = 0; quad < SUM_QUADS; quad++) begin
      sum_level2_next[quad] = '0;
      for (int index = 0; index < 4; index++) begin
        if (4*quad + index < PAIRS)
          sum_level2_next[quad] = sum_level2_next[quad] + 31'(sum_level1[4*quad+index]);
      end
    end
    bytes_level3_next = '0;
    for (int group = 0; group < COUNT_GROUPS; group++)
      bytes_level3_next = bytes_level3_next + 22'(bytes_level2[group]);
  end

  always_ff @(posedge clk) begin
    sum_level2 <= sum_level2_next;
    bytes_level3 <= bytes_level3_next;
  end

  // group sums
  logic [32:0] sum_level3;
  logic [32:0] sum_level3_next;
  logic [21:0] bytes_group;

  always_comb begin
    sum_level3_next = '0;
    for (int quad = 0; quad < SUM_QUADS; quad++)
      sum_level3_next = sum_level3_next + 33'(sum_level2[quad]);
  end

  always_ff @(posedge clk) begin
    sum_level3 <= sum_level3_next;
    bytes_group <= bytes_level3;
  end

  // sweep totals
  logic               total_clk;
  logic [SUM_W-1:0]   sum_total;
  logic [BYTES_W-1:0] bytes_total;
  logic [SUM_W-1:0]   sum_next;
  logic [BYTES_W-1:0] bytes_next;

  assign sum_next = (stage_first[STAGES-1] ? '0 : sum_total) + SUM_W'(sum_level3);
  assign bytes_next = (stage_first[STAGES-1] ? '0 : bytes_total) + BYTES_W'(bytes_group);

  ffx_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (stage_valid[STAGES-1]),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    sum_total <= sum_next;
    bytes_total <= bytes_next;
  end

  // stored results
  wire [SUM_W+BYTES_W-1:0] stored [SLICE_SLOTS];

  for (genvar slot = 0; slot < SLICE_SLOTS; slot++) begin : g_slot
    logic                     slot_clk;
    logic [SUM_W+BYTES_W-1:0] slot_value;

    ffx_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[STAGES-1] && stage_last[STAGES-1] && stage_slot[STAGES-1] == 4'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_value <= {sum_next, bytes_next};
    end

    assign stored[slot] = slot_value;
  end

  // Only one result can leave per cycle, because an idle close never rides the last group of a sweep.
  logic       close_ready;
  logic       idle_ready;
  logic [3:0] close_slot;
  logic [3:0] idle_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      close_ready <= 1'b0;
      idle_ready <= 1'b0;
    end else begin
      close_ready <= stage_valid[STAGES-1] && stage_last[STAGES-1] && stage_close[STAGES-1];
      idle_ready <= stage_idle[STAGES-1];
    end
    close_slot <= stage_slot[STAGES-1];
    idle_slot <= stage_idle_slot[STAGES-1];
  end

  assign result_push = close_ready || idle_ready;
  assign result_slot = close_ready ? close_slot : idle_slot;
  assign {result_sum, result_bytes} = stored[result_slot];

endmodule
