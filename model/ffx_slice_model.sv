// Untimed reference model of one histogram slice
package ffx_slice_model;

  import ffx_arith_pkg::*;

  localparam int SLOTS = 16;
  localparam int BINS = 256;
  localparam int LANES = 8;
  localparam int BIN_LIMIT = 65535;

  typedef enum int {
    SLOT_FREE,
    SLOT_OPEN,
    SLOT_CLOSING
  } slot_state_e;

  typedef struct packed {
    logic       kind;
    logic [3:0] slot;
    logic       first;
    logic       close;
    logic       ignore;
  } command_t;

  typedef struct packed {
    logic [3:0]         slot;
    logic [SUM_W-1:0]   sum;
    logic [BYTES_W-1:0] bytes;
  } result_t;

  typedef int unsigned counts_t [BINS];

  class slice_model;

    int unsigned histogram [SLOTS][BINS];
    logic [SUM_W-1:0] stored_sum [SLOTS];
    logic [BYTES_W-1:0] stored_bytes [SLOTS];
    slot_state_e state [SLOTS];

    counts_t snippets [$];
    command_t commands [$];
    result_t expected [$];

    counts_t building;
    int beat_index;
    int payload_offset;

    function new();
      reset();
    endfunction

    // Core reset drops everything in flight. Stored bins stay, since the
    // histogram memories are not cleared and a slot starts with a first snippet.
    function void reset();
      snippets.delete();
      commands.delete();
      expected.delete();
      beat_index = 0;
      payload_offset = 0;
      foreach (state[slot]) begin
        state[slot] = SLOT_FREE;
        stored_sum[slot] = '0;
        stored_bytes[slot] = '0;
      end
    endfunction

    // Beats
    function void add_beat(input logic [63:0] data,
                           input logic [7:0] keep,
                           input logic last,
                           input logic [7:0] offset);
      if (beat_index == 0) begin
        building = '{default: 0};
        payload_offset = int'(offset);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (keep[lane] && 8 * beat_index + lane >= payload_offset)
          building[data[8*lane +: 8]]++;
      end
      beat_index++;
      if (last) begin
        snippets.push_back(building);
        beat_index = 0;
        process();
      end
    endfunction

    // Commands, with the legality rules of the slice interface
    function string add_command(input command_t command);
      string problem;
      problem = "";
      if (command.kind == 1'b1) begin
        if (state[command.slot] != SLOT_OPEN)
          problem = $sformatf("idle close of slot %0d in state %s", command.slot, state[command.slot].name());
        state[command.slot] = SLOT_CLOSING;
      end else if (command.ignore) begin
        if (command.close)
          problem = "close and ignore both set";
      end else begin
        if (command.first && state[command.slot] != SLOT_FREE)
          problem = $sformatf("first snippet of slot %0d in state %s", command.slot, state[command.slot].name());
        if (!command.first && state[command.slot] != SLOT_OPEN)
          problem = $sformatf("snippet of slot %0d in state %s", command.slot, state[command.slot].name());
        state[command.slot] = command.close ? SLOT_CLOSING : SLOT_OPEN;
      end
      commands.push_back(command);
      process();
      return problem;
    endfunction

    // Commands are served in order, a snippet command once its last beat is in
    function void process();
      command_t command;
      while (commands.size() > 0) begin
        command = commands[0];
        if (command.kind == 1'b0) begin
          if (snippets.size() == 0)
            break;
          if (!command.ignore)
            merge(command.slot, command.first, snippets[0]);
          void'(snippets.pop_front());
          if (command.close)
            expected.push_back({command.slot, stored_sum[command.slot], stored_bytes[command.slot]});
        end else begin
          expected.push_back({command.slot, stored_sum[command.slot], stored_bytes[command.slot]});
        end
        void'(commands.pop_front());
      end
    endfunction

    function void merge(input logic [3:0] slot, input logic first, input counts_t counts);
      longint sum;
      longint bytes;
      int unsigned merged;
      sum = 0;
      bytes = 0;
      for (int bin = 0; bin < BINS; bin++) begin
        merged = counts[bin];
        if (!first)
          merged += histogram[slot][bin];
        if (merged > BIN_LIMIT)
          merged = BIN_LIMIT;
        histogram[slot][bin] = merged;
        sum += longint'(count_term(COUNT_W'(merged)));
        bytes += longint'(merged);
      end
      stored_sum[slot] = SUM_W'(sum);
      stored_bytes[slot] = BYTES_W'(bytes);
    endfunction

    // Results
    function string take_result(input result_t seen);
      result_t wanted;
      if (expected.size() == 0)
        return $sformatf("result slot %0d S %0d N %0d with none expected", seen.slot, seen.sum, seen.bytes);
      wanted = expected.pop_front();
      state[wanted.slot] = SLOT_FREE;
      if (seen != wanted)
        return $sformatf("result slot %0d S %0d N %0d, expected slot %0d S %0d N %0d",
                         seen.slot, seen.sum, seen.bytes, wanted.slot, wanted.sum, wanted.bytes);
      return "";
    endfunction

    function int results_pending();
      return expected.size();
    endfunction

    function int commands_pending();
      return commands.size();
    endfunction

    function int snippets_pending();
      return snippets.size();
    endfunction

  endclass

endpackage
