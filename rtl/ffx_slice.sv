// Histogram slice, counting one channel's payload bytes into 16 flow slots and returning S and N.
module ffx_slice
  import ffx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               sn_tvalid,
  output logic               sn_tready,
  input  logic [63:0]        sn_tdata,
  input  logic [7:0]         sn_tkeep,
  input  logic               sn_tlast,
  input  logic [7:0]         sn_poff,

  input  logic               cmd_valid,
  output logic               cmd_ready,
  input  logic               cmd_kind,
  input  logic [3:0]         cmd_slot,
  input  logic               cmd_first,
  input  logic               cmd_close,
  input  logic               cmd_ignore,

  output logic               res_valid,
  input  logic               res_ready,
  output logic [3:0]         res_slot,
  output logic [SUM_W-1:0]   res_sum,
  output logic [BYTES_W-1:0] res_bytes,

  input  logic               scan_en,
  input  logic [3:0]         scan_in,
  output logic [3:0]         scan_out
);

  logic reset;

  ffx_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (reset)
  );

  // snippet counting
  logic                    first_allowed;
  logic                    last_allowed;
  logic                    first_taken;
  logic                    last_taken;
  logic                    fill_bank;
  logic                    first_arrived;
  logic                    count_valid;
  logic                    count_last;
  logic                    count_bank;
  logic                    count_long;
  logic [1:0][SPACING-1:0] take_next;
  logic [1:0]              clear_bank;
  logic [1:0]              bank_release;
  logic [MERGE_W*8-1:0]    group_counts;

  ffx_count u_count (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .sn_tvalid     (sn_tvalid),
    .sn_tready     (sn_tready),
    .sn_tdata      (sn_tdata),
    .sn_tkeep      (sn_tkeep),
    .sn_tlast      (sn_tlast),
    .sn_poff       (sn_poff),
    .first_allowed (first_allowed),
    .last_allowed  (last_allowed),
    .first_taken   (first_taken),
    .last_taken    (last_taken),
    .fill_bank     (fill_bank),
    .first_arrived (first_arrived),
    .count_valid   (count_valid),
    .count_last    (count_last),
    .count_bank    (count_bank),
    .count_long    (count_long),
    .take_next     (take_next),
    .clear_bank    (clear_bank),
    .group_counts  (group_counts)
  );

  // commands and results
  logic               head_valid;
  logic [3:0]         head_slot;
  logic               head_first;
  logic               head_close;
  logic               head_ignore;
  logic [4:0]         head_mark;
  logic               head_pop;
  logic               close_push;
  logic [3:0]         close_slot;
  logic [4:0]         close_written;
  logic               result_push;
  logic [3:0]         result_slot;
  logic [SUM_W-1:0]   result_sum;
  logic [BYTES_W-1:0] result_bytes;

  ffx_sctl u_sctl (
    .clk           (clk),
    .reset         (reset),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_kind      (cmd_kind),
    .cmd_slot      (cmd_slot),
    .cmd_first     (cmd_first),
    .cmd_close     (cmd_close),
    .cmd_ignore    (cmd_ignore),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_slot      (res_slot),
    .res_sum       (res_sum),
    .res_bytes     (res_bytes),
    .first_taken   (first_taken),
    .last_taken    (last_taken),
    .fill_bank     (fill_bank),
    .first_arrived (first_arrived),
    .bank_release  (bank_release),
    .first_allowed (first_allowed),
    .last_allowed  (last_allowed),
    .head_valid    (head_valid),
    .head_slot     (head_slot),
    .head_first    (head_first),
    .head_close    (head_close),
    .head_ignore   (head_ignore),
    .head_mark     (head_mark),
    .head_pop      (head_pop),
    .close_push    (close_push),
    .close_slot    (close_slot),
    .close_written (close_written),
    .result_push   (result_push),
    .result_slot   (result_slot),
    .result_sum    (result_sum),
    .result_bytes  (result_bytes)
  );

  // merge
  logic [MERGE_W*16-1:0] merged;
  logic                  merged_valid;
  logic                  merged_first_group;
  logic                  merged_last_group;
  logic                  merged_close;
  logic [3:0]            merged_slot;
  logic                  merged_idle;
  logic [3:0]            merged_idle_slot;

  ffx_sweep u_sweep (
    .clk                (clk),
    .reset              (reset),
    .rst_n              (rst_n),
    .head_valid         (head_valid),
    .head_slot          (head_slot),
    .head_first         (head_first),
    .head_close         (head_close),
    .head_ignore        (head_ignore),
    .head_mark          (head_mark),
    .head_pop           (head_pop),
    .close_push         (close_push),
    .close_slot         (close_slot),
    .close_written      (close_written),
    .count_valid        (count_valid),
    .count_last         (count_last),
    .count_bank         (count_bank),
    .count_long         (count_long),
    .take_next          (take_next),
    .clear_bank         (clear_bank),
    .bank_release       (bank_release),
    .group_counts       (group_counts),
    .merged             (merged),
    .merged_valid       (merged_valid),
    .merged_first_group (merged_first_group),
    .merged_last_group  (merged_last_group),
    .merged_close       (merged_close),
    .merged_slot        (merged_slot),
    .merged_idle        (merged_idle),
    .merged_idle_slot   (merged_idle_slot)
  );

  // reduction
  ffx_reduce u_reduce (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .merged             (merged),
    .merged_valid       (merged_valid),
    .merged_first_group (merged_first_group),
    .merged_last_group  (merged_last_group),
    .merged_close       (merged_close),
    .merged_slot        (merged_slot),
    .merged_idle        (merged_idle),
    .merged_idle_slot   (merged_idle_slot),
    .result_push        (result_push),
    .result_slot        (result_slot),
    .result_sum         (result_sum),
    .result_bytes       (result_bytes)
  );

  // The scan outputs are tied off here, because the flow stitches the chains.
  assign scan_out = '0;

endmodule
