// The ring node holds the configuration and a copy of the counters on
// ring_clk, and passes every ring transfer on one ring cycle later. The
// configuration goes to the core and the counters come back by two four-phase
// handshakes, each with its data held still in a register while the request
// is up. A receiver in reset answers with acknowledge high and a sender in
// reset drops its request, so a reset of either side in any phase lets the
// other side finish without taking data from it.
module ffx_ring (
  input  logic             ring_clk,
  input  logic             ring_reset,
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             ring_in_valid,
  input  logic             ring_in_write,
  input  logic [15:0]      ring_in_addr,
  input  logic [31:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic             ring_out_write,
  output logic [15:0]      ring_out_addr,
  output logic [31:0]      ring_out_data,

  output logic             cfg_enable,
  output logic [15:0]      cfg_sample,
  output logic [3:0]       cfg_window,
  output logic [11:0]      cfg_timeout,
  input  logic [3:0][31:0] untracked_count,
  input  logic [31:0]      wrong_channel_count,

  output logic             ring_reset_core
);

  import ffx_pkg::*;

  localparam logic [31:0] NODE_ID = 32'h4646_5801;

  typedef struct packed {
    logic        enable;
    logic [15:0] sample;
    logic [3:0]  window;
    logic [11:0] timeout;
  } config_t;

  typedef struct packed {
    logic [3:0][31:0] untracked;
    logic [31:0]      wrong_channel;
  } counters_t;

  localparam config_t CONFIG_RESET = '{
    enable:  1'b1,
    sample:  16'hFFFF,
    window:  4'd8,
    timeout: 12'h100
  };

  // Resets of the other domain
  // We rely on each reset lasting at least 30 ns (three ring cycles) with both
  // clocks running, which the required 40 ns covers. The other domain then
  // sees the reset through its synchronizer, and the handshake wires settle
  // before the domain in reset starts again. The synchronizers have no reset
  // of their own, so that they follow the other side during a reset.
  logic core_reset_ring;

  ffx_sync u_core_reset_sync (
    .clk      (ring_clk),
    .reset    (1'b0),
    .async_in (reset),
    .sync_out (core_reset_ring)
  );

  ffx_sync u_ring_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (ring_reset),
    .sync_out (ring_reset_core)
  );

  // Node access
  logic       node_hit;
  logic       node_write;
  logic       node_read;
  logic [7:0] register_address;

  assign node_hit = ring_in_valid && (ring_in_addr[15:8] == RING_NODE);
  assign node_write = node_hit && ring_in_write;
  assign node_read = node_hit && !ring_in_write;
  assign register_address = ring_in_addr[7:0];

  // Configuration registers
  config_t ring_config;
  logic    config_write;
  logic    config_clk;

  assign config_write = node_write && ((register_address == REG_CONTROL)
                                       || (register_address == REG_SAMPLE)
                                       || (register_address == REG_WINDOW)
                                       || (register_address == REG_TIMEOUT));

  ffx_clock_gate u_config_gate (
    .clk         (ring_clk),
    .enable      (config_write || ring_reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (ring_reset) begin
      ring_config <= CONFIG_RESET;
    end else begin
      case (register_address)
        REG_CONTROL: ring_config.enable <= ring_in_data[0];
        REG_SAMPLE: ring_config.sample <= ring_in_data[15:0];
        REG_WINDOW: begin
          if (ring_in_data[3:0] == 4'd0 || ring_in_data[3:0] > 4'd8 || ring_in_data[31:4] != '0)
            ring_config.window <= 4'd8;
          else
            ring_config.window <= ring_in_data[3:0];
        end
        default: ring_config.timeout <= ring_in_data[11:0];
      endcase
    end
  end

  // Counter copy
  counters_t ring_counters;

  // Read data
  logic [31:0] read_data;

  always_comb begin
    case (register_address)
      REG_CONTROL: read_data = 32'(ring_config.enable);
      REG_SAMPLE: read_data = 32'(ring_config.sample);
      REG_WINDOW: read_data = 32'(ring_config.window);
      REG_TIMEOUT: read_data = 32'(ring_config.timeout);
      REG_UNTRACKED0: read_data = ring_counters.untracked[0];
      REG_UNTRACKED0 + 8'd4: read_data = ring_counters.untracked[1];
      REG_UNTRACKED0 + 8'd8: read_data = ring_counters.untracked[2];
      REG_UNTRACKED0 + 8'd12: read_data = ring_counters.untracked[3];
      REG_WRONG_CHANNEL: read_data = ring_counters.wrong_channel;
      REG_ID: read_data = NODE_ID;
      default: read_data = '0;
    endcase
  end

  // Ring output
  // The ring reset clears ring_out_valid at once, so that the next node takes nothing from a
  // node in reset.
  logic ring_out_valid_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid_q <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid_q <= ring_in_valid;
      ring_out_write <= ring_in_write;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= node_read ? read_data : ring_in_data;
    end
  end

  assign ring_out_valid = ring_out_valid_q && !ring_reset;

  // Configuration to the core, ring side
  // The whole configuration is sent again after a write, after a ring reset
  // and after a core reset, because dirty resets to 1 and is held at 1 while
  // the core reset is seen.
  config_t config_hold;
  logic    config_request;
  logic    config_acknowledge;
  logic    config_acknowledge_ring;
  logic    config_dirty;
  logic    config_start;
  logic    config_hold_clk;

  ffx_sync u_config_acknowledge_sync (
    .clk      (ring_clk),
    .reset    (1'b0),
    .async_in (config_acknowledge),
    .sync_out (config_acknowledge_ring)
  );

  assign config_start = config_dirty && !config_request && !config_acknowledge_ring && !ring_reset;

  ffx_clock_gate u_config_hold_gate (
    .clk         (ring_clk),
    .enable      (config_start),
    .test_enable (scan_en),
    .gated_clk   (config_hold_clk)
  );

  // The hold register has no reset, because the core may be sampling it
  // when a ring reset comes.
  always_ff @(posedge config_hold_clk) begin
    config_hold <= ring_config;
  end

  // Request and dirty flag
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_request <= 1'b0;
      config_dirty <= 1'b1;
    end else begin
      if (config_start)
        config_request <= 1'b1;
      else if (config_acknowledge_ring)
        config_request <= 1'b0;
      config_dirty <= config_write || core_reset_ring || (config_dirty && !config_start);
    end
  end

  // Configuration to the core, core side
  config_t core_config;
  logic    config_request_core;
  logic    config_capture;
  logic    core_config_clk;

  ffx_sync u_config_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (config_request),
    .sync_out (config_request_core)
  );

  assign config_capture = config_request_core && !config_acknowledge;

  ffx_clock_gate u_core_config_gate (
    .clk         (clk),
    .enable      (config_capture || reset),
    .test_enable (scan_en),
    .gated_clk   (core_config_clk)
  );

  always_ff @(posedge core_config_clk) begin
    if (reset)
      core_config <= CONFIG_RESET;
    else
      core_config <= config_hold;
  end

  // Acknowledge, high in reset
  always_ff @(posedge clk) begin
    if (reset)
      config_acknowledge <= 1'b1;
    else
      config_acknowledge <= config_request_core;
  end

  assign cfg_enable = core_config.enable;
  assign cfg_sample = core_config.sample;
  assign cfg_window = core_config.window;
  assign cfg_timeout = core_config.timeout;

  // Counters to the ring, core side
  counters_t snapshot;
  logic      snapshot_request;
  logic      snapshot_acknowledge;
  logic      snapshot_acknowledge_core;
  logic      snapshot_start;
  logic      snapshot_clk;

  ffx_sync u_snapshot_acknowledge_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (snapshot_acknowledge),
    .sync_out (snapshot_acknowledge_core)
  );

  assign snapshot_start = !snapshot_request && !snapshot_acknowledge_core && !reset;

  ffx_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_start),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot.untracked <= untracked_count;
    snapshot.wrong_channel <= wrong_channel_count;
  end

  // Snapshot request, back to back
  always_ff @(posedge clk) begin
    if (reset)
      snapshot_request <= 1'b0;
    else if (snapshot_start)
      snapshot_request <= 1'b1;
    else if (snapshot_acknowledge_core)
      snapshot_request <= 1'b0;
  end

  // Counters to the ring, ring side
  logic snapshot_request_ring;
  logic snapshot_capture;
  logic ring_counters_clk;

  ffx_sync u_snapshot_request_sync (
    .clk      (ring_clk),
    .reset    (1'b0),
    .async_in (snapshot_request),
    .sync_out (snapshot_request_ring)
  );

  assign snapshot_capture = snapshot_request_ring && !snapshot_acknowledge;

  ffx_clock_gate u_ring_counters_gate (
    .clk         (ring_clk),
    .enable      (snapshot_capture || ring_reset),
    .test_enable (scan_en),
    .gated_clk   (ring_counters_clk)
  );

  always_ff @(posedge ring_counters_clk) begin
    if (ring_reset)
      ring_counters <= '0;
    else
      ring_counters <= snapshot;
  end

  // Snapshot acknowledge, high in reset
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      snapshot_acknowledge <= 1'b1;
    else
      snapshot_acknowledge <= snapshot_request_ring;
  end

endmodule
