// Top of the flow-feature extractor, around its four slices.
module ffx_top (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic         ch0_tvalid,
  output logic         ch0_tready,
  input  logic [63:0]  ch0_tdata,
  input  logic [7:0]   ch0_tkeep,
  input  logic         ch0_tlast,
  input  logic [95:0]  ch0_tuser,

  input  logic         ch1_tvalid,
  output logic         ch1_tready,
  input  logic [63:0]  ch1_tdata,
  input  logic [7:0]   ch1_tkeep,
  input  logic         ch1_tlast,
  input  logic [95:0]  ch1_tuser,

  input  logic         ch2_tvalid,
  output logic         ch2_tready,
  input  logic [63:0]  ch2_tdata,
  input  logic [7:0]   ch2_tkeep,
  input  logic         ch2_tlast,
  input  logic [95:0]  ch2_tuser,

  input  logic         ch3_tvalid,
  output logic         ch3_tready,
  input  logic [63:0]  ch3_tdata,
  input  logic [7:0]   ch3_tkeep,
  input  logic         ch3_tlast,
  input  logic [95:0]  ch3_tuser,

  output logic         ex_tvalid,
  input  logic         ex_tready,
  output logic [255:0] ex_tdata,
  output logic         ex_tlast,

  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [20:0]  scan_out
);

  import ffx_pkg::*;

  // Resets
  logic reset;
  logic ring_reset;
  logic ring_reset_core;

  ffx_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (reset)
  );

  ffx_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset      (ring_reset)
  );

  // Channel pins
  logic [3:0]        ch_tvalid;
  logic [3:0]        ch_tready;
  logic [3:0][63:0]  ch_tdata;
  logic [3:0][7:0]   ch_tkeep;
  logic [3:0]        ch_tlast;
  logic [3:0][95:0]  ch_tuser;

  assign ch_tvalid = {ch3_tvalid, ch2_tvalid, ch1_tvalid, ch0_tvalid};
  assign ch_tdata = {ch3_tdata, ch2_tdata, ch1_tdata, ch0_tdata};
  assign ch_tkeep = {ch3_tkeep, ch2_tkeep, ch1_tkeep, ch0_tkeep};
  assign ch_tlast = {ch3_tlast, ch2_tlast, ch1_tlast, ch0_tlast};
  assign ch_tuser = {ch3_tuser, ch2_tuser, ch1_tuser, ch0_tuser};
  assign {ch3_tready, ch2_tready, ch1_tready, ch0_tready} = ch_tready;

  // Channel ingress
  logic             table_ready;
  logic [3:0]       lk_valid;
  logic [3:0]       lk_ready;
  logic [3:0][31:0] lk_hash;
  logic [3:0][39:0] lk_time;
  logic [3:0][15:0] lk_wlen;
  logic [3:0]       sn_tvalid;
  logic [3:0]       sn_tready;
  logic [3:0][63:0] sn_tdata;
  logic [3:0][7:0]  sn_tkeep;
  logic [3:0]       sn_tlast;
  logic [3:0][7:0]  sn_poff;

  ffx_ingress u_ingress0 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .table_ready (table_ready),
    .ch_tvalid   (ch_tvalid[0]),
    .ch_tready   (ch_tready[0]),
    .ch_tdata    (ch_tdata[0]),
    .ch_tkeep    (ch_tkeep[0]),
    .ch_tlast    (ch_tlast[0]),
    .ch_tuser    (ch_tuser[0]),
    .lk_valid    (lk_valid[0]),
    .lk_ready    (lk_ready[0]),
    .lk_hash     (lk_hash[0]),
    .lk_time     (lk_time[0]),
    .lk_wlen     (lk_wlen[0]),
    .sn_tvalid   (sn_tvalid[0]),
    .sn_tready   (sn_tready[0]),
    .sn_tdata    (sn_tdata[0]),
    .sn_tkeep    (sn_tkeep[0]),
    .sn_tlast    (sn_tlast[0]),
    .sn_poff     (sn_poff[0])
  );

  ffx_ingress u_ingress1 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .table_ready (table_ready),
    .ch_tvalid   (ch_tvalid[1]),
    .ch_tready   (ch_tready[1]),
    .ch_tdata    (ch_tdata[1]),
    .ch_tkeep    (ch_tkeep[1]),
    .ch_tlast    (ch_tlast[1]),
    .ch_tuser    (ch_tuser[1]),
    .lk_valid    (lk_valid[1]),
    .lk_ready    (lk_ready[1]),
    .lk_hash     (lk_hash[1]),
    .lk_time     (lk_time[1]),
    .lk_wlen     (lk_wlen[1]),
    .sn_tvalid   (sn_tvalid[1]),
    .sn_tready   (sn_tready[1]),
    .sn_tdata    (sn_tdata[1]),
    .sn_tkeep    (sn_tkeep[1]),
    .sn_tlast    (sn_tlast[1]),
    .sn_poff     (sn_poff[1])
  );

  ffx_ingress u_ingress2 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .table_ready (table_ready),
    .ch_tvalid   (ch_tvalid[2]),
    .ch_tready   (ch_tready[2]),
    .ch_tdata    (ch_tdata[2]),
    .ch_tkeep    (ch_tkeep[2]),
    .ch_tlast    (ch_tlast[2]),
    .ch_tuser    (ch_tuser[2]),
    .lk_valid    (lk_valid[2]),
    .lk_ready    (lk_ready[2]),
    .lk_hash     (lk_hash[2]),
    .lk_time     (lk_time[2]),
    .lk_wlen     (lk_wlen[2]),
    .sn_tvalid   (sn_tvalid[2]),
    .sn_tready   (sn_tready[2]),
    .sn_tdata    (sn_tdata[2]),
    .sn_tkeep    (sn_tkeep[2]),
    .sn_tlast    (sn_tlast[2]),
    .sn_poff     (sn_poff[2])
  );

  ffx_ingress u_ingress3 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .table_ready (table_ready),
    .ch_tvalid   (ch_tvalid[3]),
    .ch_tready   (ch_tready[3]),
    .ch_tdata    (ch_tdata[3]),
    .ch_tkeep    (ch_tkeep[3]),
    .ch_tlast    (ch_tlast[3]),
    .ch_tuser    (ch_tuser[3]),
    .lk_valid    (lk_valid[3]),
    .lk_ready    (lk_ready[3]),
    .lk_hash     (lk_hash[3]),
    .lk_time     (lk_time[3]),
    .lk_wlen     (lk_wlen[3]),
    .sn_tvalid   (sn_tvalid[3]),
    .sn_tready   (sn_tready[3]),
    .sn_tdata    (sn_tdata[3]),
    .sn_tkeep    (sn_tkeep[3]),
    .sn_tlast    (sn_tlast[3]),
    .sn_poff     (sn_poff[3])
  );

  // Flow tracking
  logic             cfg_enable;
  logic [15:0]      cfg_sample;
  logic [3:0]       cfg_window;
  logic [11:0]      cfg_timeout;
  logic [3:0]       cmd_valid;
  logic [3:0]       cmd_ready;
  logic [3:0]       cmd_kind;
  logic [3:0][3:0]  cmd_slot;
  logic [3:0]       cmd_first;
  logic [3:0]       cmd_close;
  logic [3:0]       cmd_ignore;
  logic             rec_write;
  logic [5:0]       rec_slot;
  logic [2:0]       rec_packet;
  logic [15:0]      rec_wlen;
  logic [15:0]      rec_iat;
  logic [5:0]       info_slot;
  logic [31:0]      info_hash;
  logic [3:0]       info_count;
  logic             info_reason;
  logic             free_valid;
  logic [5:0]       free_slot;
  logic [3:0][31:0] untracked_count;
  logic [31:0]      wrong_channel_count;

  ffx_lookup u_lookup (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .cfg_enable          (cfg_enable),
    .cfg_sample          (cfg_sample),
    .cfg_window          (cfg_window),
    .cfg_timeout         (cfg_timeout),
    .lk_valid            (lk_valid),
    .lk_ready            (lk_ready),
    .lk_hash             (lk_hash),
    .lk_time             (lk_time),
    .lk_wlen             (lk_wlen),
    .table_ready         (table_ready),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_kind            (cmd_kind),
    .cmd_slot            (cmd_slot),
    .cmd_first           (cmd_first),
    .cmd_close           (cmd_close),
    .cmd_ignore          (cmd_ignore),
    .rec_write           (rec_write),
    .rec_slot            (rec_slot),
    .rec_packet          (rec_packet),
    .rec_wlen            (rec_wlen),
    .rec_iat             (rec_iat),
    .info_slot           (info_slot),
    .info_hash           (info_hash),
    .info_count          (info_count),
    .info_reason         (info_reason),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .untracked_count     (untracked_count),
    .wrong_channel_count (wrong_channel_count)
  );

  // Slices
  logic [3:0]       res_valid;
  logic [3:0]       res_ready;
  logic [3:0][3:0]  res_slot;
  logic [3:0][35:0] res_sum;
  logic [3:0][23:0] res_bytes;

`ifdef FFX_GRADE_1G1
  // Slice scan inputs
  // The 1.1 GHz grade takes each slice chain's scan input through a flop,
  // since the wire from the south edge's port to a slice's pin does not fit
  // a cycle of 909 ps. It is a plain flop outside every chain.
  logic [15:0] slice_scan_in;

  always_ff @(posedge clk) begin
    slice_scan_in <= scan_in[15:0];
  end
`endif

  ffx_slice u_slice0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .sn_tvalid  (sn_tvalid[0]),
    .sn_tready  (sn_tready[0]),
    .sn_tdata   (sn_tdata[0]),
    .sn_tkeep   (sn_tkeep[0]),
    .sn_tlast   (sn_tlast[0]),
    .sn_poff    (sn_poff[0]),
    .cmd_valid  (cmd_valid[0]),
    .cmd_ready  (cmd_ready[0]),
    .cmd_kind   (cmd_kind[0]),
    .cmd_slot   (cmd_slot[0]),
    .cmd_first  (cmd_first[0]),
    .cmd_close  (cmd_close[0]),
    .cmd_ignore (cmd_ignore[0]),
    .res_valid  (res_valid[0]),
    .res_ready  (res_ready[0]),
    .res_slot   (res_slot[0]),
    .res_sum    (res_sum[0]),
    .res_bytes  (res_bytes[0]),
    .scan_en    (scan_en),
`ifdef FFX_GRADE_1G1
    .scan_in    (slice_scan_in[3:0]),
`else
    .scan_in    (scan_in[3:0]),
`endif
    .scan_out   (scan_out[3:0])
  );

  ffx_slice u_slice1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .sn_tvalid  (sn_tvalid[1]),
    .sn_tready  (sn_tready[1]),
    .sn_tdata   (sn_tdata[1]),
    .sn_tkeep   (sn_tkeep[1]),
    .sn_tlast   (sn_tlast[1]),
    .sn_poff    (sn_poff[1]),
    .cmd_valid  (cmd_valid[1]),
    .cmd_ready  (cmd_ready[1]),
    .cmd_kind   (cmd_kind[1]),
    .cmd_slot   (cmd_slot[1]),
    .cmd_first  (cmd_first[1]),
    .cmd_close  (cmd_close[1]),
    .cmd_ignore (cmd_ignore[1]),
    .res_valid  (res_valid[1]),
    .res_ready  (res_ready[1]),
    .res_slot   (res_slot[1]),
    .res_sum    (res_sum[1]),
    .res_bytes  (res_bytes[1]),
    .scan_en    (scan_en),
`ifdef FFX_GRADE_1G1
    .scan_in    (slice_scan_in[7:4]),
`else
    .scan_in    (scan_in[7:4]),
`endif
    .scan_out   (scan_out[7:4])
  );

  ffx_slice u_slice2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .sn_tvalid  (sn_tvalid[2]),
    .sn_tready  (sn_tready[2]),
    .sn_tdata   (sn_tdata[2]),
    .sn_tkeep   (sn_tkeep[2]),
    .sn_tlast   (sn_tlast[2]),
    .sn_poff    (sn_poff[2]),
    .cmd_valid  (cmd_valid[2]),
    .cmd_ready  (cmd_ready[2]),
    .cmd_kind   (cmd_kind[2]),
    .cmd_slot   (cmd_slot[2]),
    .cmd_first  (cmd_first[2]),
    .cmd_close  (cmd_close[2]),
    .cmd_ignore (cmd_ignore[2]),
    .res_valid  (res_valid[2]),
    .res_ready  (res_ready[2]),
    .res_slot   (res_slot[2]),
    .res_sum    (res_sum[2]),
    .res_bytes  (res_bytes[2]),
    .scan_en    (scan_en),
`ifdef FFX_GRADE_1G1
    .scan_in    (slice_scan_in[11:8]),
`else
    .scan_in    (scan_in[11:8]),
`endif
    .scan_out   (scan_out[11:8])
  );

  ffx_slice u_slice3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .sn_tvalid  (sn_tvalid[3]),
    .sn_tready  (sn_tready[3]),
    .sn_tdata   (sn_tdata[3]),
    .sn_tkeep   (sn_tkeep[3]),
    .sn_tlast   (sn_tlast[3]),
    .sn_poff    (sn_poff[3]),
    .cmd_valid  (cmd_valid[3]),
    .cmd_ready  (cmd_ready[3]),
    .cmd_kind   (cmd_kind[3]),
    .cmd_slot   (cmd_slot[3]),
    .cmd_first  (cmd_first[3]),
    .cmd_close  (cmd_close[3]),
    .cmd_ignore (cmd_ignore[3]),
    .res_valid  (res_valid[3]),
    .res_ready  (res_ready[3]),
    .res_slot   (res_slot[3]),
    .res_sum    (res_sum[3]),
    .res_bytes  (res_bytes[3]),
    .scan_en    (scan_en),
`ifdef FFX_GRADE_1G1
    .scan_in    (slice_scan_in[15:12]),
`else
    .scan_in    (scan_in[15:12]),
`endif
    .scan_out   (scan_out[15:12])
  );

  // Packet records
  logic        rd_valid;
  logic [5:0]  rd_slot;
  logic        rd_half;
  logic [63:0] rd_wlen;
  logic [63:0] rd_iat;

  ffx_records u_records (
    .clk        (clk),
    .rec_write  (rec_write),
    .rec_slot   (rec_slot),
    .rec_packet (rec_packet),
    .rec_wlen   (rec_wlen),
    .rec_iat    (rec_iat),
    .rd_valid   (rd_valid),
    .rd_slot    (rd_slot),
    .rd_half    (rd_half),
    .rd_wlen    (rd_wlen),
    .rd_iat     (rd_iat)
  );

  // Export
  ffx_export u_export (
    .clk         (clk),
    .reset       (reset),
    .ring_reset  (ring_reset_core),
    .scan_en     (scan_en),
    .table_ready (table_ready),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_slot    (res_slot),
    .res_sum     (res_sum),
    .res_bytes   (res_bytes),
    .info_slot   (info_slot),
    .info_hash   (info_hash),
    .info_count  (info_count),
    .info_reason (info_reason),
    .rd_valid    (rd_valid),
    .rd_slot     (rd_slot),
    .rd_half     (rd_half),
    .rd_wlen     (rd_wlen),
    .rd_iat      (rd_iat),
    .free_valid  (free_valid),
    .free_slot   (free_slot),
    .ex_tvalid   (ex_tvalid),
    .ex_tready   (ex_tready),
    .ex_tdata    (ex_tdata),
    .ex_tlast    (ex_tlast)
  );

  // Register ring
  ffx_ring u_ring (
    .ring_clk            (ring_clk),
    .ring_reset          (ring_reset),
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_write       (ring_in_write),
    .ring_in_addr        (ring_in_addr),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_write      (ring_out_write),
    .ring_out_addr       (ring_out_addr),
    .ring_out_data       (ring_out_data),
    .cfg_enable          (cfg_enable),
    .cfg_sample          (cfg_sample),
    .cfg_window          (cfg_window),
    .cfg_timeout         (cfg_timeout),
    .untracked_count     (untracked_count),
    .wrong_channel_count (wrong_channel_count),
    .ring_reset_core     (ring_reset_core)
  );

  // Top scan chains
  // The flow stitches the top's own chains onto these ports, so they are tied
  // to 0 here.
  assign scan_out[20:16] = '0;

endmodule
