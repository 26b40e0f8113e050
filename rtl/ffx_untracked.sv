// Untracked-flow buffer: hashes of new flows that met a set with both ways live.
// Each entry ages by one per scanner round and counts as gone once its age reaches
// the timeout. An insert takes a gone entry if there is one, otherwise the entry
// that was seen least recently, which a matrix of pairwise recency bits names.
module ffx_untracked (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [11:0] cfg_timeout,
  input  logic        round_tick,
  input  logic [31:0] search_hash,
  output logic [7:0]  search_match,
  input  logic        refresh,
  input  logic [7:0]  refresh_match,
  input  logic        insert,
  input  logic [31:0] insert_hash
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0]       valid_q;
  logic [ENTRIES-1:0][31:0] hash_q;
  logic [ENTRIES-1:0][11:0] age_q;
  logic [ENTRIES-1:0]       usable;
  logic [ENTRIES-1:0]       least_recent;
  logic [ENTRIES-1:0]       victim;
  logic [ENTRIES-1:0]       refreshed;
  logic [ENTRIES-1:0]       touched;
  logic [ENTRIES-1:0]       hash_clk;

  // One recency bit per pair i < j, set when entry i was seen after entry j
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  logic [PAIRS-1:0] newer_q;

  function automatic int pair(input int first, input int second);
    return first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // search
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      usable[index] = valid_q[index] && (cfg_timeout == 12'd0 || age_q[index] < cfg_timeout);
      search_match[index] = usable[index] && hash_q[index] == search_hash;
    end
  end

  // victim choice
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      least_recent[index] = 1'b1;
      for (int other = 0; other < ENTRIES; other++) begin
        if (other > index && newer_q[pair(index, other)])
          least_recent[index] = 1'b0;
        if (other < index && !newer_q[pair(other, index)])
          least_recent[index] = 1'b0;
      end
    end
    victim = '0;
    if (&usable) begin
      victim = least_recent;
    end else begin
      for (int index = ENTRIES - 1; index >= 0; index--) begin
        if (!usable[index])
          victim = ENTRIES'(1) << index;
      end
    end
  end

  // refresh takes the first match only
  always_comb begin
    refreshed = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (refresh_match[index])
        refreshed = ENTRIES'(1) << index;
    end
    touched = insert ? victim : (refresh ? refreshed : '0);
  end

  // entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      age_q <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (touched[index])
          age_q[index] <= 12'd0;
        else if (round_tick && age_q[index] != 12'hFFF)
          age_q[index] <= age_q[index] + 12'd1;
        if (insert && victim[index])
          valid_q[index] <= 1'b1;
      end
    end
  end

  // recency matrix
  always_ff @(posedge clk) begin
    if (reset) begin
      newer_q <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        for (int other = index + 1; other < ENTRIES; other++) begin
          if (touched[index])
            newer_q[pair(index, other)] <= 1'b1;
          else if (touched[other])
            newer_q[pair(index, other)] <= 1'b0;
        end
      end
    end
  end

  // hashes
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    ffx_clock_gate u_hash_gate (
      .clk         (clk),
      .enable      (insert && victim[index]),
      .test_enable (scan_en),
      .gated_clk   (hash_clk[index])
    );

    logic [31:0] stored_q;

    always_ff @(posedge hash_clk[index]) begin
      stored_q <= insert_hash;
    end

    assign hash_q[index] = stored_q;
  end

endmodule
