// Free-slot list of one slice, loaded with every slot at reset
module ffx_free_fifo (
  input  logic       clk,
  input  logic       reset,
  input  logic       push,
  input  logic [3:0] push_slot,
  input  logic       pop,
  output logic       head_valid,
  output logic [3:0] head_slot
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0]      valid_q;
  logic [DEPTH-1:0][3:0] slot_q;
  logic [DEPTH-1:0]      valid_next;
  logic [DEPTH-1:0][3:0] slot_next;
  logic [DEPTH:0]        kept;
  logic [DEPTH-1:0]      filled_below;

  // The list shifts towards entry 0 on a pop, so the head is always a flop.
  always_comb begin
    kept = {1'b0, valid_q};
    if (pop)
      kept = {2'b00, valid_q[DEPTH-1:1]};
    valid_next = kept[DEPTH-1:0];
    filled_below = {kept[DEPTH-2:0], 1'b1};
    slot_next = slot_q;
    for (int index = 0; index < DEPTH; index++) begin
      if (pop && index < DEPTH - 1)
        slot_next[index] = slot_q[index + 1];
      if (push && !kept[index] && filled_below[index]) begin
        valid_next[index] = 1'b1;
        slot_next[index] = push_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '1;
      for (int index = 0; index < DEPTH; index++)
        slot_q[index] <= 4'(index);
    end else begin
      valid_q <= valid_next;
      slot_q <= slot_next;
    end
  end

  assign head_valid = valid_q[0];
  assign head_slot = slot_q[0];

`ifndef SYNTHESIS
  // list checks
  logic push_duplicate;

  always_comb begin
    push_duplicate = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      if (valid_q[index] && slot_q[index] == push_slot && !(pop && index == 0))
        push_duplicate = 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset) push |-> !push_duplicate)
    else $error("free list already holds slot %0d", push_slot);
  assert property (@(posedge clk) disable iff (reset) push |-> !valid_q[DEPTH-1] || pop)
    else $error("free list overflows");
  assert property (@(posedge clk) disable iff (reset) pop |-> valid_q[0])
    else $error("pop of an empty free list");
`endif

endmodule
