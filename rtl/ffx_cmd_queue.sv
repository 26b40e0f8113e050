// Command queue towards one slice, taking a lookup command and an idle close in one cycle
module ffx_cmd_queue (
  input  logic       clk,
  input  logic       reset,
  input  logic       push_first,
  input  logic [7:0] first_command,
  input  logic       push_second,
  input  logic [7:0] second_command,
  output logic       head_valid,
  output logic [7:0] head_command,
  input  logic       head_ready,
  output logic       room_one,
  output logic       room_two,
  output logic       nearly_empty
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]      valid_q;
  logic [DEPTH-1:0][7:0] command_q;
  logic [DEPTH-1:0]      valid_next;
  logic [DEPTH-1:0][7:0] command_next;
  logic                  pop;
  logic [DEPTH:0]        kept;
  logic [DEPTH-1:0]      first_here;
  logic [DEPTH-1:0]      second_here;

  assign pop = valid_q[0] && head_ready;

  // Entry 0 drives the slice, so the queue shifts down on a pop. The second command
  // goes right behind the first.
  always_comb begin
    kept = pop ? {2'b00, valid_q[DEPTH-1:1]} : {1'b0, valid_q};
    first_here = kept[DEPTH-1:0] ^ {kept[DEPTH-2:0], 1'b1};
    second_here = {first_here[DEPTH-2:0], 1'b0};
    valid_next = kept[DEPTH-1:0];
    command_next = command_q;
    for (int index = 0; index < DEPTH; index++) begin
      if (pop && index < DEPTH - 1)
        command_next[index] = command_q[index + 1];
      if (push_first && first_here[index]) begin
        valid_next[index] = 1'b1;
        command_next[index] = first_command;
      end
      if (push_second && second_here[index]) begin
        valid_next[index] = 1'b1;
        command_next[index] = second_command;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= '0;
    else
      valid_q <= valid_next;
  end

  always_ff @(posedge clk) begin
    command_q <= command_next;
  end

  assign head_valid = valid_q[0];
  assign head_command = command_q[0];
  assign room_one = !valid_q[DEPTH-1];
  assign room_two = !valid_q[DEPTH-2];
  assign nearly_empty = !valid_q[1];

`ifndef SYNTHESIS
  // queue checks
  assert property (@(posedge clk) disable iff (reset) push_second |-> push_first)
    else $error("second command without a first");
  assert property (@(posedge clk) disable iff (reset)
                   push_first |-> !kept[DEPTH-1] && !(push_second && kept[DEPTH-2]))
    else $error("command queue overflows");
`endif

endmodule
