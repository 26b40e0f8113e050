// Merge engine. Snippet commands are served one at a time in order. A counted snippet gets a
// sweep of SPACING groups, in which each group reads one word from each of its macros, adds
// the group's frozen counters in the next cycle and writes the sums back in the one after. An
// ignored snippet only clears its count bank. Idle closes wait in a queue of their own and
// ride issue slots to the reduction, never a sweep's last group, so they don't hold up the
// sweeps. A close leaves that queue only after every snippet command that came before it.
module ffx_sweep
  import ffx_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    rst_n,

  input  logic                    head_valid,
  input  logic [3:0]              head_slot,
  input  logic                    head_first,
  input  logic                    head_close,
  input  logic                    head_ignore,
  input  logic [4:0]              head_mark,
  output logic                    head_pop,

  input  logic                    close_push,
  input  logic [3:0]              close_slot,
  output logic [4:0]              close_written,

  input  logic                    count_valid,
  input  logic                    count_last,
  input  logic                    count_bank,
  input  logic                    count_long,
  output logic [1:0][SPACING-1:0] take_next,
  output logic [1:0]              clear_bank,
  output logic [1:0]              bank_release,
  input  logic [MERGE_W*8-1:0]    group_counts,

  output logic [MERGE_W*16-1:0]   merged,
  output logic                    merged_valid,
  output logic                    merged_first_group,
  output logic                    merged_last_group,
  output logic                    merged_close,
  output logic [3:0]              merged_slot,
  output logic                    merged_idle,
  output logic [3:0]              merged_idle_slot
);

  localparam int GROUPS = SPACING;
  localparam int GROUP_BITS = (GROUPS > 8) ? 4 : 3;
  localparam int WORDS = MERGE_W / 4;
  localparam int HALVES = 8 / WORDS;
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);
  localparam logic [GROUP_BITS-1:0] RELEASE_GROUP = GROUP_BITS'(GROUPS - 4);

  // banks waiting for their command
  logic [1:0] frozen;
  logic       sweep_bank;
  logic       bank_done;
  logic       snippet_ready;

  assign bank_done = count_valid && count_last;
  assign snippet_ready = frozen[sweep_bank] || (bank_done && count_bank == sweep_bank);

  // issue register
  logic                  issue_valid;
  logic [GROUP_BITS-1:0] issue_group;
  logic [3:0]            issue_slot;
  logic                  issue_first;
  logic                  issue_close;
  logic                  issue_bank;
  logic                  issue_idle;
  logic [3:0]            issue_idle_slot;

  // idle close queue
  localparam int IDLE_DEPTH = SLICE_SLOTS;

  logic [3:0] idle_slots [IDLE_DEPTH];
  logic [4:0] idle_read;
  logic [4:0] idle_write;
  logic [4:0] idle_count;
  logic [4:0] idle_early;
  logic [4:0] idle_ahead;
  logic [3:0] idle_head;

  assign idle_head = idle_slots[idle_read[3:0]];
  assign close_written = idle_write;

  // The read and write counts run to 32, twice the queue, so that the distance from the
  // read count to a waiting snippet command's mark is the number of closes ahead of it.
  assign idle_ahead = head_valid ? head_mark - idle_read : idle_count;

  logic continuing;
  logic start;
  logic ignore_now;
  logic ride;
  logic attach;

  // An idle close that came before the sweep in flight may ride any of its groups but the
  // last. One that came after it must wait for that sweep's result when the sweep closes, and
  // for its stored sums when the sweep merges the same slot. idle_early counts the first kind.
  // A close that came after the waiting snippet command stays queued until that sweep starts.
  // A sweep starts only when the idle closes ahead of it fit into its groups before the last,
  // so that results leave in command order.
  assign continuing = issue_valid && issue_group != LAST_GROUP;
  assign start = head_valid && !head_ignore && snippet_ready && !continuing && idle_ahead < 5'(GROUPS);
  assign ignore_now = head_valid && head_ignore && snippet_ready;
  assign ride = !continuing || (issue_group != LAST_GROUP - 1'b1 && (idle_early != '0 || (!issue_close && issue_slot != idle_head)));
  assign attach = idle_count != '0 && idle_ahead != '0 && ride;
  assign head_pop = start || ignore_now;

  always_comb begin
    take_next = '0;
    if (start)
      take_next[sweep_bank][0] = 1'b1;
    else if (continuing)
      take_next[issue_bank][issue_group + 1'b1] = 1'b1;
  end

  // A bank may count its next snippet once the group three before its last has been taken,
  // because that snippet's first increment lands no earlier than the last take.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      clear_bank[bank] = ignore_now && sweep_bank == 1'(bank);
      bank_release[bank] = (issue_valid && issue_bank == 1'(bank) && issue_group == RELEASE_GROUP) || clear_bank[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frozen <= '0;
      sweep_bank <= 1'b0;
      issue_valid <= 1'b0;
      issue_idle <= 1'b0;
      idle_read <= '0;
      idle_write <= '0;
      idle_count <= '0;
      idle_early <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++)
        frozen[bank] <= (frozen[bank] || (bank_done && count_bank == 1'(bank))) && !((start || ignore_now) && sweep_bank == 1'(bank));
      if (start || ignore_now)
        sweep_bank <= !sweep_bank;
      issue_valid <= start || continuing;
      issue_idle <= attach;
      if (close_push)
        idle_write <= idle_write + 1'b1;
      if (attach)
        idle_read <= idle_read + 1'b1;
      idle_count <= idle_count + 5'(close_push) - 5'(attach);
      if (start)
        idle_early <= idle_ahead - 5'(attach);
      else if (attach && idle_early != '0)
        idle_early <= idle_early - 1'b1;
    end
    if (start) begin
      issue_group <= '0;
      issue_slot <= head_slot;
      issue_first <= head_first;
      issue_close <= head_close;
      issue_bank <= sweep_bank;
    end else begin
      issue_group <= issue_group + 1'b1;
    end
    if (close_push)
      idle_slots[idle_write[3:0]] <= close_slot;
    issue_idle_slot <= idle_head;
  end

  // merge stage
  logic                  merge_valid;
  logic [GROUP_BITS-1:0] merge_group;
  logic [3:0]            merge_slot;
  logic                  merge_first;
  logic                  merge_close;
  logic                  merge_bank;
  logic                  merge_idle;
  logic [3:0]            merge_idle_slot;
  logic [MERGE_W*8-1:0]  frozen_counts;
  logic [MERGE_W*16-1:0] merged_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
      merge_idle <= 1'b0;
    end else begin
      merge_valid <= issue_valid;
      merge_idle <= issue_idle;
    end
    merge_group <= issue_group;
    merge_slot <= issue_slot;
    merge_first <= issue_first;
    merge_close <= issue_close;
    merge_bank <= issue_bank;
    merge_idle_slot <= issue_idle_slot;
    frozen_counts <= group_counts;
  end

  // Bin b of slot s is field b[1:0] of the word at {s, b[7:5]} in macro b[4:2].
  wire [63:0] read_data [8];

  for (genvar lane = 0; lane < MERGE_W; lane++) begin : g_merge
    logic [15:0] stored;
    logic [16:0] total;

    if (HALVES == 1) begin : g_one
      assign stored = read_data[lane/4][16*(lane%4) +: 16];
    end else begin : g_two
      assign stored = merge_group[0] ? read_data[lane/4+WORDS][16*(lane%4) +: 16] : read_data[lane/4][16*(lane%4) +: 16];
    end

    assign total = {1'b0, merge_first ? 16'd0 : stored} + {9'd0, frozen_counts[8*lane +: 8]};
    assign merged_next[16*lane +: 16] = total[16] ? 16'hffff : total[15:0];
  end

  // write stage
  logic                  write_valid;
  logic [GROUP_BITS-1:0] write_group;
  logic [3:0]            write_slot;
  logic                  write_close;
  logic                  write_bank;
  logic                  write_idle;
  logic [3:0]            write_idle_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_idle <= 1'b0;
    end else begin
      write_valid <= merge_valid;
      write_idle <= merge_idle;
    end
    write_group <= merge_group;
    write_slot <= merge_slot;
    write_close <= merge_close;
    write_bank <= merge_bank;
    write_idle_slot <= merge_idle_slot;
    merged <= merged_next;
  end

  // histogram macros
  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    logic read_enable;
    logic write_enable;

    if (HALVES == 1) begin : g_one
      assign read_enable = issue_valid && !issue_first;
      assign write_enable = write_valid;
    end else begin : g_two
      assign read_enable = issue_valid && !issue_first && issue_group[0] == 1'(macro / WORDS);
      assign write_enable = write_valid && write_group[0] == 1'(macro / WORDS);
    end

    ffx_rf128x64 u_histogram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  ({issue_slot, issue_group[GROUP_BITS-1 -: 3]}),
      .read_data     (read_data[macro]),
      .write_enable  (write_enable),
      .write_address ({write_slot, write_group[GROUP_BITS-1 -: 3]}),
      .write_data    (merged[64*(macro%WORDS) +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

  // to the reduction
  assign merged_valid = write_valid;
  assign merged_first_group = write_group == '0;
  assign merged_last_group = write_group == LAST_GROUP;
  assign merged_close = write_close;
  assign merged_slot = write_slot;
  assign merged_idle = write_idle;
  assign merged_idle_slot = write_idle_slot;

  // merge deadline check
  logic [1:0][4:0] merge_age;
  logic [1:0]      merge_due;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_due <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_done && count_bank == 1'(bank))
          merge_due[bank] <= count_long;
        else if (clear_bank[bank] || (write_valid && write_bank == 1'(bank) && merged_last_group))
          merge_due[bank] <= 1'b0;
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_done && count_bank == 1'(bank))
        merge_age[bank] <= 5'd3;
      else if (merge_age[bank] != 5'd31)
        merge_age[bank] <= merge_age[bank] + 5'd1;
    end
  end

  // The last word of a snippet of 8 to 16 beats is written within SPACING + 7 cycles of its last beat.
  always @(posedge clk) begin
    if (rst_n && !reset) begin
      merge_deadline: assert (!(write_valid && merged_last_group && merge_due[write_bank]) || merge_age[write_bank] <= 5'(SPACING + 7));
      idle_overflow: assert (!close_push || idle_count != 5'(IDLE_DEPTH) || attach);
      idle_order: assert (idle_ahead <= idle_count);
    end
  end

endmodule
