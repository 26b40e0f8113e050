// The export takes the slices' results in turn, finishes the entropy, writes
// the two-beat record into the queue and then frees the slot. Each result runs
// through a fixed schedule of 15 cycles (the step counter) around a restoring
// divider that makes one quotient bit per cycle, so one close every 15 cycles
// is sustained. The queue is read into the output register, and we use the
// read data that the macro holds as the second register of the pair.
module ffx_export (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  ring_reset,
  input  logic                  scan_en,
  input  logic                  table_ready,

  input  logic [3:0]            res_valid,
  output logic [3:0]            res_ready,
  input  logic [3:0][3:0]       res_slot,
  input  logic [3:0][35:0]      res_sum,
  input  logic [3:0][23:0]      res_bytes,

  output logic [5:0]            info_slot,
  input  logic [31:0]           info_hash,
  input  logic [3:0]            info_count,
  input  logic                  info_reason,

  output logic                  rd_valid,
  output logic [5:0]            rd_slot,
  output logic                  rd_half,
  input  logic [63:0]           rd_wlen,
  input  logic [63:0]           rd_iat,

  output logic                  free_valid,
  output logic [5:0]            free_slot,

  output logic                  ex_tvalid,
  input  logic                  ex_tready,
  output logic [255:0]          ex_tdata,
  output logic                  ex_tlast
);

  import ffx_pkg::*;

  localparam int QUOTIENT_W = 12;
  localparam int LOG_W = 13;
  localparam int RECORDS = 32;

  // Schedule
  localparam logic [3:0] STEP_IDLE = 4'd0;
  localparam logic [3:0] STEP_LEAD = 4'd1;
  localparam logic [3:0] STEP_INFO = 4'd2;
  localparam logic [3:0] STEP_HALF0 = 4'd3;
  localparam logic [3:0] STEP_BEAT1 = 4'd4;
  localparam logic [3:0] STEP_LAST_DIVIDE = 4'd12;
  localparam logic [3:0] STEP_ENTROPY = 4'd13;
  localparam logic [3:0] STEP_BEAT0 = 4'd14;

  localparam logic [255:0] ABORT_BEAT = 256'(1) << REC_ABORT_BIT;

  logic [3:0] step;
  logic       taking;
  logic       dividing;

  // Step counter
  assign taking = |res_ready;
  assign dividing = (step >= STEP_LEAD) && (step <= STEP_LAST_DIVIDE);

  always_ff @(posedge clk) begin
    if (reset)
      step <= STEP_IDLE;
    else if (taking)
      step <= STEP_LEAD;
    else if (step == STEP_BEAT0)
      step <= STEP_IDLE;
    else if (step != STEP_IDLE)
      step <= step + 4'd1;
  end

  // Round robin over the slices
  // res_ready is a one-cycle pulse from a flop, and the next one comes 15
  // cycles later at the earliest. A slice that registers res_ready at its pin
  // has therefore dropped the taken result long before.
  logic [5:0] ready_records;
  logic [1:0] last_grant;
  logic [1:0] taking_index;
  logic       decide;
  logic       room;
  logic [3:0] pick;

  assign decide = ((step == STEP_IDLE) && !taking) || (step == STEP_BEAT0);
  assign room = (ready_records + 6'(step == STEP_BEAT0)) < 6'(RECORDS);

  always_comb begin
    logic [1:0] candidate;
    logic       found;
    pick = '0;
    found = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      candidate = last_grant + 2'(offset);
      if (!found && res_valid[candidate]) begin
        pick[candidate] = 1'b1;
        found = 1'b1;
      end
    end
  end

  // Granted slice
  always_comb begin
    taking_index = 2'd0;
    for (int index = 0; index < 4; index++) begin
      if (res_ready[index])
        taking_index = 2'(index);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      res_ready <= '0;
      last_grant <= 2'd3;
    end else begin
      res_ready <= (decide && room) ? pick : 4'd0;
      if (taking)
        last_grant <= taking_index;
    end
  end

  // Result capture
  logic [5:0]  slot;
  logic [35:0] sum;
  logic [23:0] bytes;
  logic        capture_clk;

  ffx_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (taking || reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (reset)
      slot <= '0;
    else
      slot <= {taking_index, res_slot[taking_index]};
    sum <= res_sum[taking_index];
    bytes <= res_bytes[taking_index];
  end

  assign info_slot = slot;
  assign rd_slot = slot;
  assign free_slot = slot;

  // Divider for floor(S / N)
  // S is at most N times the largest L(c) of a bin, which is below 4096, so
  // the quotient has 12 bits and the top 24 bits of S start below N.
  logic [BYTES_W-1:0]    remainder;
  logic [QUOTIENT_W-1:0] quotient;
  logic [BYTES_W+1:0]    trial;
  logic                  divider_clk;

  assign trial = {1'b0, remainder, quotient[QUOTIENT_W-1]} - {2'b00, bytes};

  ffx_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (taking || dividing),
    .test_enable (scan_en),
    .gated_clk   (divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    if (taking) begin
      remainder <= res_sum[taking_index][SUM_W-1:QUOTIENT_W];
      quotient <= res_sum[taking_index][QUOTIENT_W-1:0];
    end else if (trial[BYTES_W+1]) begin
      remainder <= {remainder[BYTES_W-2:0], quotient[QUOTIENT_W-1]};
      quotient <= {quotient[QUOTIENT_W-2:0], 1'b0};
    end else begin
      remainder <= trial[BYTES_W-1:0];
      quotient <= {quotient[QUOTIENT_W-2:0], 1'b1};
    end
  end

  // Logarithm of N, leading one then fraction
  logic [4:0]       lead;
  logic [4:0]       lead_next;
  logic [3:0]       mantissa;
  logic [LOG_W-1:0] log_bytes;
  logic             lead_clk;
  logic             log_clk;

  // Leading one, step 1
  always_comb begin
    lead_next = 5'd0;
    for (int position = 0; position < BYTES_W; position++) begin
      if (bytes[position])
        lead_next = 5'(position);
    end
  end

  // Fraction, step 2
  assign mantissa = 4'({bytes, 4'd0} >> lead);

  ffx_clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (step == STEP_LEAD),
    .test_enable (scan_en),
    .gated_clk   (lead_clk)
  );

  ffx_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (step == STEP_INFO),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge lead_clk) begin
    lead <= lead_next;
  end

  always_ff @(posedge log_clk) begin
    log_bytes <= {lead, log2_fraction(mantissa)};
  end

  // Entropy, step 13
  logic [LOG_W-1:0] entropy;
  logic [LOG_W:0]   difference;
  logic             entropy_clk;

  assign difference = {1'b0, log_bytes} - (LOG_W+1)'(quotient);

  ffx_clock_gate u_entropy_gate (
    .clk         (clk),
    .enable      (step == STEP_ENTROPY),
    .test_enable (scan_en),
    .gated_clk   (entropy_clk)
  );

  always_ff @(posedge entropy_clk) begin
    if (bytes[BYTES_W-1:1] == '0 || difference[LOG_W])
      entropy <= '0;
    else
      entropy <= difference[LOG_W-1:0];
  end

  // Slot information
  logic [31:0] hash;
  logic [3:0]  count;
  logic        reason;
  logic        info_clk;

  ffx_clock_gate u_info_gate (
    .clk         (clk),
    .enable      (step == STEP_INFO),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk) begin
    hash <= info_hash;
    count <= info_count;
    reason <= info_reason;
  end

  // Packet records, half 0 held until half 1 arrives
  logic [7:0]  packet_kept;
  logic [63:0] kept_low;
  logic [63:0] kept_high;
  logic [63:0] wlen_low;
  logic [47:0] iat_low;
  logic        half_clk;

  assign rd_valid = (step == STEP_INFO) || (step == STEP_HALF0);
  assign rd_half = (step == STEP_HALF0);

  // Fields of packets past the count
  always_comb begin
    for (int packet = 0; packet < 8; packet++)
      packet_kept[packet] = 4'(packet) < count;
    for (int lane = 0; lane < 4; lane++) begin
      kept_low[16 * lane +: 16] = {16{packet_kept[lane]}};
      kept_high[16 * lane +: 16] = {16{packet_kept[lane + 4]}};
    end
  end

  ffx_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (step == STEP_HALF0),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    wlen_low <= rd_wlen & kept_low;
    iat_low <= rd_iat[63:16] & kept_low[63:16];
  end

  // Record beats
  logic [255:0] beat0;
  logic [255:0] beat1;

  always_comb begin
    beat0 = '0;
    beat0[REC_HASH_LSB +: 32] = hash;
    beat0[REC_CHANNEL_LSB +: 2] = slot[5:4];
    beat0[REC_SLOT_LSB +: 4] = slot[3:0];
    beat0[REC_COUNT_LSB +: 4] = count;
    beat0[REC_REASON_BIT] = reason;
    beat0[REC_BYTES_LSB +: BYTES_W] = bytes;
    beat0[REC_SUM_LSB +: SUM_W] = sum;
    beat0[REC_ENTROPY_LSB +: 16] = 16'(entropy);
  end

  assign beat1 = {rd_iat & kept_high, iat_low, 16'd0, rd_wlen & kept_high, wlen_low};

  // Export queue
  logic         write_now;
  logic         read_issue;
  logic         ram_full;
  logic         ram_last;
  logic         fresh;
  logic [4:0]   write_record;
  logic [5:0]   read_address;
  logic         commit;
  logic         record_read;
  logic         queue_enable;
  logic [5:0]   queue_address;
  logic [255:0] queue_write_data;
  logic [255:0] queue_read_data;

  // Writes take the port in steps 4 and 14. They are decoded a cycle early
  // into flops of their own, because the beat select drives all 256 data
  // inputs of the macro.
  logic write_beat1;
  logic write_beat0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_beat1 <= 1'b0;
      write_beat0 <= 1'b0;
    end else begin
      write_beat1 <= (step == STEP_BEAT1 - 4'd1);
      write_beat0 <= (step == STEP_BEAT0 - 4'd1);
    end
  end

  // The macro keeps its read data until the next read, so a beat that the
  // output register cannot take yet waits there and holds off the next read.
  assign write_now = write_beat1 || write_beat0;
  assign read_issue = !write_now && !ram_full && !fresh && (ready_records != 6'd0);
  assign commit = write_beat0;
  assign record_read = read_issue && read_address[0];

  assign queue_enable = write_now || read_issue;
  assign queue_address = write_now ? {write_record, write_beat1} : read_address;
  assign queue_write_data = write_beat1 ? beat1 : beat0;

  ffx_ram64x256 u_queue (
    .clk        (clk),
    .enable     (queue_enable),
    .write      (write_now),
    .address    (queue_address),
    .write_data (queue_write_data),
    .read_data  (queue_read_data)
  );

  // Queue pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_record <= '0;
      read_address <= '0;
      ready_records <= '0;
      free_valid <= 1'b0;
    end else begin
      if (commit)
        write_record <= write_record + 5'd1;
      if (read_issue)
        read_address <= read_address + 6'd1;
      ready_records <= ready_records + 6'(commit) - 6'(record_read);
      free_valid <= commit;
    end
  end

  // Output register
  // ex_tready reaches only the enable of the output register and the flags
  // below, through two gates. The queue control works from flops alone.
  logic open_record;
  logic abort_load;
  logic output_free;
  logic ram_load;
  logic output_load;
  logic output_clk;

  assign abort_load = fresh && table_ready && open_record;
  assign output_free = !ex_tvalid || ex_tready;
  assign ram_load = ram_full && output_free && !abort_load;
  assign output_load = ram_load || abort_load;

  ffx_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (abort_load)
      ex_tdata <= ABORT_BEAT;
    else
      ex_tdata <= queue_read_data;
  end

  // ex_tlast is reset so that no control output is unknown after reset.
  always_ff @(posedge clk) begin
    if (reset)
      ex_tlast <= 1'b0;
    else if (output_load)
      ex_tlast <= abort_load || ram_last;
  end

  // Output and read data flags
  // The reset clears ex_tvalid at once, so that no beat leaves while the export is in reset.
  logic ex_tvalid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ex_tvalid_q <= 1'b0;
      ram_full <= 1'b0;
      fresh <= 1'b1;
    end else begin
      ex_tvalid_q <= output_load || (ex_tvalid && !ex_tready);
      ram_full <= read_issue || (ram_full && !ram_load);
      if (table_ready)
        fresh <= 1'b0;
    end
  end

  assign ex_tvalid = ex_tvalid_q && !reset;

  always_ff @(posedge clk) begin
    if (read_issue)
      ram_last <= read_address[0];
  end

  // Open-record flag for the abort beat
  // The reset lowers ex_tvalid at an unclocked time, so the receiver may or may not take the
  // beat offered at the edge where the reset lands. That beat counts as taken when it opens a
  // record and as not taken when it ends one, so that the abort beat follows in either case.
  // A receiver with no open record discards the abort beat as a packet of its own.
  always_ff @(posedge clk) begin
    if (reset && ring_reset)
      open_record <= 1'b0;
    else if (ex_tvalid_q && ex_tready)
      open_record <= !ex_tlast || (reset && open_record);
  end

endmodule
