`timescale 1ns / 1ps
// Four-state check of the top's control outputs after reset
module ffx_top_xcheck;

  localparam int CHANNELS = 4;
  localparam int CYCLES = 1500;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic ch_tvalid [CHANNELS];
  logic ch_tready [CHANNELS];
  logic [63:0] ch_tdata [CHANNELS];
  logic [7:0] ch_tkeep [CHANNELS];
  logic ch_tlast [CHANNELS];
  logic [95:0] ch_tuser [CHANNELS];
  logic ex_tvalid;
  logic ex_tready;
  logic [255:0] ex_tdata;
  logic ex_tlast;
  logic ring_in_valid;
  logic ring_in_write;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_write;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [20:0] scan_out;

  int cycle;
  int errors;
  int beats_out;
  bit checking;
  bit ring_checking;
  int beat [CHANNELS];

  ffx_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .ch0_tvalid     (ch_tvalid[0]),
    .ch0_tready     (ch_tready[0]),
    .ch0_tdata      (ch_tdata[0]),
    .ch0_tkeep      (ch_tkeep[0]),
    .ch0_tlast      (ch_tlast[0]),
    .ch0_tuser      (ch_tuser[0]),
    .ch1_tvalid     (ch_tvalid[1]),
    .ch1_tready     (ch_tready[1]),
    .ch1_tdata      (ch_tdata[1]),
    .ch1_tkeep      (ch_tkeep[1]),
    .ch1_tlast      (ch_tlast[1]),
    .ch1_tuser      (ch_tuser[1]),
    .ch2_tvalid     (ch_tvalid[2]),
    .ch2_tready     (ch_tready[2]),
    .ch2_tdata      (ch_tdata[2]),
    .ch2_tkeep      (ch_tkeep[2]),
    .ch2_tlast      (ch_tlast[2]),
    .ch2_tuser      (ch_tuser[2]),
    .ch3_tvalid     (ch_tvalid[3]),
    .ch3_tready     (ch_tready[3]),
    .ch3_tdata      (ch_tdata[3]),
    .ch3_tkeep      (ch_tkeep[3]),
    .ch3_tlast      (ch_tlast[3]),
    .ch3_tuser      (ch_tuser[3]),
    .ex_tvalid      (ex_tvalid),
    .ex_tready      (ex_tready),
    .ex_tdata       (ex_tdata),
    .ex_tlast       (ex_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (21'd0),
    .scan_out       (scan_out)
  );

  always #0.5 clk = !clk;

  initial begin
    #0.3;
    forever #5.0 ring_clk = !ring_clk;
  end

  // control outputs
  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      foreach (ch_tready[channel]) begin
        if ($isunknown(ch_tready[channel])) begin
          errors++;
          $error("cycle %0d: ch%0d_tready is unknown", cycle, channel);
        end
      end
      if ($isunknown(ex_tvalid) || $isunknown(ex_tlast)) begin
        errors++;
        $error("cycle %0d: ex_tvalid %b, ex_tlast %b", cycle, ex_tvalid, ex_tlast);
      end
      if (ex_tvalid === 1'b1 && ex_tready === 1'b1)
        beats_out++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checking && ($isunknown(ring_out_valid) || $isunknown(ring_out_write))) begin
      errors++;
      $error("ring_out_valid %b, ring_out_write %b", ring_out_valid, ring_out_write);
    end
  end

  // Data inputs stay unknown whenever their valid is low, so that none of them can leak
  // into a control output.
  always @(negedge clk) begin
    ex_tready = cycle % 3 != 0;
    foreach (ch_tvalid[channel]) begin
      if (checking && cycle > 400 && cycle < 1100) begin
        ch_tvalid[channel] = 1'b1;
        ch_tdata[channel] = {2{32'h0123_4567 + 32'(cycle)}};
        ch_tkeep[channel] = 8'hFF;
        ch_tlast[channel] = beat[channel] == 7;
        ch_tuser[channel] = beat[channel] == 0
                            ? {8'd8, 16'd64, 40'(16 * cycle), 24'(cycle / 64), 8'(channel)}
                            : 'x;
        if (ch_tready[channel] === 1'b1)
          beat[channel] = (beat[channel] + 1) % 8;
      end else begin
        ch_tvalid[channel] = 1'b0;
        ch_tdata[channel] = 'x;
        ch_tkeep[channel] = 'x;
        ch_tlast[channel] = 'x;
        ch_tuser[channel] = 'x;
      end
    end
  end

  // Configuration writes and reads while traffic runs.
  always @(negedge ring_clk) begin
    ring_in_write = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_addr = 'x;
    ring_in_data = 'x;
    if (ring_checking && cycle > 300 && cycle < 1200 && cycle % 40 < 10) begin
      ring_in_valid = 1'b1;
      ring_in_write = cycle % 80 < 10;
      ring_in_addr = {8'h0F, 8'(4 * ((cycle / 10) % 10))};
      ring_in_data = cycle % 160 < 10 ? 32'd2 : 32'd8;
    end
  end

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    foreach (beat[channel])
      beat[channel] = 0;
    #40.0;
    checking = 1'b1;
    ring_checking = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (cycle == CYCLES);
    $display("%0d export beats taken, %0d unknown control outputs", beats_out, errors);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
