// Snippet control. Commands pass through a pin register. Snippet commands go on into an
// 8-entry queue, and the sweep reads the queue head, or the pin register itself while the
// queue is empty, which lets a command be used in the cycle it arrives. Idle closes go
// straight from the pin register to the sweep's idle-close queue, so they never hold a
// snippet command back. Each snippet command carries the count of idle closes that came
// before it, which keeps closes and sweeps in command order. Results wait in a 16-entry
// queue. The acceptance rule spaces first beats and last beats SPACING cycles apart and
// holds a first beat until its count bank has been released by the sweep.
module ffx_sctl
  import ffx_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               rst_n,
  input  logic               scan_en,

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

  input  logic               first_taken,
  input  logic               last_taken,
  input  logic               fill_bank,
  input  logic               first_arrived,
  input  logic [1:0]         bank_release,
  output logic               first_allowed,
  output logic               last_allowed,

  output logic               head_valid,
  output logic [3:0]         head_slot,
  output logic               head_first,
  output logic               head_close,
  output logic               head_ignore,
  output logic [4:0]         head_mark,
  input  logic               head_pop,

  output logic               close_push,
  output logic [3:0]         close_slot,
  input  logic [4:0]         close_written,

  input  logic               result_push,
  input  logic [3:0]         result_slot,
  input  logic [SUM_W-1:0]   result_sum,
  input  logic [BYTES_W-1:0] result_bytes
);

  localparam int COMMAND_DEPTH = 8;
  localparam int COMMAND_W = 12;
  localparam int RESULT_DEPTH = SLICE_SLOTS;
  localparam int RESULT_W = 4 + SUM_W + BYTES_W;
  localparam int WAIT_BITS = (SPACING > 8) ? 4 : 3;

  // command register
  logic                 command_raw_valid;
  logic                 command_seen;
  logic                 command_in_valid;
  logic                 command_kind;
  logic [6:0]           command_fields;
  logic                 snippet_in_valid;
  logic [COMMAND_W-1:0] command_in;

  always_ff @(posedge clk) begin
    command_raw_valid <= cmd_valid;
    command_seen <= cmd_ready;
    command_kind <= cmd_kind;
    command_fields <= {cmd_slot, cmd_first, cmd_close, cmd_ignore};
  end

  assign command_in_valid = command_raw_valid && command_seen;
  assign snippet_in_valid = command_in_valid && command_kind == CMD_SNIPPET;
  assign command_in = {command_fields, close_written};

  // idle closes
  assign close_push = command_in_valid && command_kind == CMD_IDLE_CLOSE;
  assign close_slot = command_fields[6:3];

  // command queue
  wire  [COMMAND_W-1:0] command_value [COMMAND_DEPTH];
  logic [2:0]           command_read;
  logic [2:0]           command_write;
  logic [3:0]           command_count;
  logic [3:0]           command_count_next;
  logic                 command_bypass;
  logic                 command_push;
  logic                 command_pop;
  logic [COMMAND_W-1:0] head;

  assign command_bypass = command_count == 4'd0;
  assign head = command_bypass ? command_in : command_value[command_read];
  assign head_valid = !command_bypass || snippet_in_valid;
  assign {head_slot, head_first, head_close, head_ignore, head_mark} = head;
  assign command_push = snippet_in_valid && !(command_bypass && head_pop);
  assign command_pop = head_pop && !command_bypass;
  assign command_count_next = command_count + 4'(command_push) - 4'(command_pop);

  for (genvar entry = 0; entry < COMMAND_DEPTH; entry++) begin : g_command
    logic                 entry_clk;
    logic [COMMAND_W-1:0] entry_value;

    ffx_clock_gate u_gate (
      .clk         (clk),
      .enable      (command_push && command_write == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= command_in;
    end

    assign command_value[entry] = entry_value;
  end

  // cmd_ready leaves room for a command already in the pin register and one more behind it.
  // It is cleared by the reset at once, not at the next edge, so that no command is taken
  // while the slice is in reset. res_valid is handled the same way.
  logic cmd_ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_read <= '0;
      command_write <= '0;
      command_count <= '0;
      cmd_ready_q <= 1'b0;
    end else begin
      if (command_push)
        command_write <= command_write + 3'd1;
      if (command_pop)
        command_read <= command_read + 3'd1;
      command_count <= command_count_next;
      cmd_ready_q <= command_count_next + 4'(cmd_ready) < 4'(COMMAND_DEPTH);
    end
  end

  assign cmd_ready = cmd_ready_q && !reset;

  // acceptance rule
  logic [WAIT_BITS-1:0] first_wait;
  logic [WAIT_BITS-1:0] last_wait;
  logic [1:0]           busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_wait <= '0;
      last_wait <= '0;
      busy <= '0;
    end else begin
      if (first_taken)
        first_wait <= WAIT_BITS'(SPACING - 1);
      else if (first_wait != '0)
        first_wait <= first_wait - 1'b1;
      if (last_taken)
        last_wait <= WAIT_BITS'(SPACING - 1);
      else if (last_wait != '0)
        last_wait <= last_wait - 1'b1;
      for (int bank = 0; bank < 2; bank++) begin
        if (first_taken && fill_bank == 1'(bank))
          busy[bank] <= 1'b1;
        else if (bank_release[bank])
          busy[bank] <= 1'b0;
      end
    end
  end

  assign first_allowed = first_wait == '0 && !busy[fill_bank];
  assign last_allowed = last_wait == '0;

  // result queue
  wire  [RESULT_W-1:0] result_value [RESULT_DEPTH];
  logic [3:0]          result_read;
  logic [3:0]          result_write;
  logic [4:0]          result_count;
  logic [4:0]          result_count_next;
  logic                result_load;
  logic                output_clk;

  for (genvar entry = 0; entry < RESULT_DEPTH; entry++) begin : g_result
    logic                entry_clk;
    logic [RESULT_W-1:0] entry_value;

    ffx_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_push && result_write == 4'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= {result_slot, result_sum, result_bytes};
    end

    assign result_value[entry] = entry_value;
  end

  // res_ready goes straight into the load of the output register, because a flop-driven
  // res_valid has to drop in the cycle after a transfer.
  assign result_load = result_count != '0 && (!res_valid || res_ready);
  assign result_count_next = result_count + 5'(result_push) - 5'(result_load);

  ffx_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {res_slot, res_sum, res_bytes} <= result_value[result_read];
  end

  logic res_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid_q <= 1'b0;
      result_read <= '0;
      result_write <= '0;
      result_count <= '0;
    end else begin
      if (!res_valid || res_ready)
        res_valid_q <= result_count != '0;
      if (result_push)
        result_write <= result_write + 4'd1;
      if (result_load)
        result_read <= result_read + 4'd1;
      result_count <= result_count_next;
    end
  end

  assign res_valid = res_valid_q && !reset;

  // command deadline check
  logic [10:0] arrival_history;
  logic [5:0]  late_snippets;
  logic [5:0]  snippet_commands;
  logic [5:0]  command_balance;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_history <= '0;
      late_snippets <= '0;
      snippet_commands <= '0;
    end else begin
      arrival_history <= {arrival_history[9:0], first_arrived};
      if (arrival_history[10])
        late_snippets <= late_snippets + 6'd1;
      if (snippet_in_valid)
        snippet_commands <= snippet_commands + 6'd1;
    end
  end

  // Every snippet whose first beat arrived 11 or more cycles ago has had its command.
  assign command_balance = snippet_commands - late_snippets - 6'(arrival_history[10]);

  // The checks are also held off by rst_n itself, because a reset that is low from power-up
  // leaves the synchronizer in its random state until the first clock edge.
  always @(posedge clk) begin
    if (rst_n && !reset) begin
      command_deadline: assert (command_balance < 6'd32);
      command_overflow: assert (command_count_next <= 4'(COMMAND_DEPTH));
      result_overflow: assert (result_count_next <= 5'(RESULT_DEPTH));
    end
  end

endmodule
