module wolin_mxb #(
  parameter int CHANNEL_QUEUE_DEPTH = 2
) (
  input  logic              xbar_clk,
  input  logic              xbar_rst_n,
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic [7:0]        port_req_valid,
  output logic [7:0]        port_req_ready,
  input  logic [7:0][127:0] port_req_data,
  output logic [7:0]        port_rsp_valid,
  input  logic [7:0]        port_rsp_ready,
  output logic [7:0][255:0] port_rsp_data,
  output logic [7:0][6:0]   port_rsp_tag,
  output logic [7:0]        port_rsp_last,
  output logic [7:0]        port_rsp_write,
  output logic [7:0]        chan_req_valid,
  output logic [7:0][127:0] chan_req_data,
  input  logic [7:0]        chan_req_credit,
  input  logic [7:0]        chan_rsp_valid,
  output logic [7:0]        chan_rsp_ready,
  input  logic [7:0][255:0] chan_rsp_data,
  input  logic [7:0][2:0]   chan_rsp_port,
  input  logic [7:0][6:0]   chan_rsp_tag,
  input  logic [7:0]        chan_rsp_beat,
  input  logic [7:0]        chan_rsp_write,
  input  logic              ring_in_valid,
  input  logic [7:0]        ring_in_data,
  output logic              ring_out_valid,
  output logic [7:0]        ring_out_data,
  input  logic              scan_en,
  input  logic [15:0]       scan_in,
  input  logic              scan_ring_in,
  output logic [15:0]       scan_out,
  output logic              scan_ring_out
);

  logic              rst;
  logic              rst_early;
  logic [7:0]        port_clk;
  logic [3:0]        pair_clk;
  logic [7:0]        port_enable;
  logic [3:0]        pair_enable;

  // port regions
  logic [7:0]        port_busy;
  logic [7:0]        port_idle;
  logic [7:0][7:0]   voq_valid;
  logic [7:0][7:0]   voq_write;
  logic [7:0][7:0]   voq_complete;
  logic [7:0][2:0]   open_write_beats;
  logic [7:0][127:0] beat_data;

  // allocator
  logic [7:0]        issue_valid;
  logic [7:0][7:0]   issue_hot;
  logic [7:0]        xbar_valid;
  logic [7:0][2:0]   xbar_port;
  logic [7:0]        alloc_port_busy;
  logic [3:0]        alloc_pair_busy;
  logic [7:0][5:0]   space_count;

  // channel pairs
  logic [7:0]        credit_pulse;
  logic [7:0]        rsp_head_valid;
  logic [7:0][2:0]   rsp_head_port;
  logic [7:0][6:0]   rsp_head_tag;
  logic [7:0]        rsp_head_beat;
  logic [7:0]        rsp_head_write;
  logic [7:0][255:0] rsp_head_data;
  logic [7:0][15:0]  rsp_head_lane;
  logic [7:0][7:0][1:0] port_head_lane;
  logic [3:0]        pair_busy;
  logic [3:0][7:0]   rsp_for_port;

  // configuration
  logic [2:0]        cfg_shift;
  logic [7:0]        cfg_mask;
  logic              hdr_block;
  logic              load_req;
  logic              load_ack;
  logic              change_pending;
  logic [2:0]        xfer_shift;
  logic [7:0]        xfer_mask;

  // scan chains are stitched after synthesis
  assign scan_out = '0;
  assign scan_ring_out = 1'b0;

  mxb_clocking u_clocking (
    .clk             (xbar_clk),
    .rst_n_pin       (xbar_rst_n),
    .scan_en         (scan_en),
    .port_busy       (port_busy),
    .alloc_port_busy (alloc_port_busy),
    .rsp_for_port    (rsp_for_port),
    .pair_busy       (pair_busy),
    .alloc_pair_busy (alloc_pair_busy),
    .chan_rsp_valid  (chan_rsp_valid),
    .chan_req_credit (chan_req_credit),
    .rst_early       (rst_early),
    .rst             (rst),
    .port_clk        (port_clk),
    .pair_clk        (pair_clk),
    .port_enable     (port_enable),
    .pair_enable     (pair_enable)
  );

  mxb_allocator #(
    .DEPTH(CHANNEL_QUEUE_DEPTH)
  ) u_allocator (
    .clk              (xbar_clk),
    .rst              (rst),
    .voq_valid        (voq_valid),
    .voq_write        (voq_write),
    .voq_complete     (voq_complete),
    .open_write_beats (open_write_beats),
    .credit_pulse     (credit_pulse),
    .issue_valid      (issue_valid),
    .issue_hot        (issue_hot),
    .xbar_valid       (xbar_valid),
    .xbar_port        (xbar_port),
    .alloc_port_busy  (alloc_port_busy),
    .alloc_pair_busy  (alloc_pair_busy),
    .space_count      (space_count)
  );

  mxb_config u_config (
    .clk            (xbar_clk),
    .rst            (rst),
    .ring_rst_n     (ring_rst_n),
    .port_idle      (port_idle),
    .load_ack       (load_ack),
    .change_pending (change_pending),
    .xfer_shift     (xfer_shift),
    .xfer_mask      (xfer_mask),
    .load_req       (load_req),
    .hdr_block      (hdr_block),
    .cfg_shift      (cfg_shift),
    .cfg_mask       (cfg_mask)
  );

  mxb_ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .load_req       (load_req),
    .load_ack       (load_ack),
    .change_pending (change_pending),
    .xfer_shift     (xfer_shift),
    .xfer_mask      (xfer_mask)
  );

  // each port sees its own two lane bits of every channel head
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < 8; c++) begin
        port_head_lane[p][c] = rsp_head_lane[c][2 * p +: 2];
      end
    end
  end

  mxb_port_region #(
    .PORT(0)
  ) u_port0 (
    .clk_free         (xbar_clk),
    .clk              (port_clk[0]),
    .rst              (rst),
    .rst_early        (rst_early),
    .port_req_valid   (port_req_valid[0]),
    .port_req_ready   (port_req_ready[0]),
    .port_req_data    (port_req_data[0]),
    .port_rsp_valid   (port_rsp_valid[0]),
    .port_rsp_ready   (port_rsp_ready[0]),
    .port_rsp_data    (port_rsp_data[0]),
    .port_rsp_tag     (port_rsp_tag[0]),
    .port_rsp_last    (port_rsp_last[0]),
    .port_rsp_write   (port_rsp_write[0]),
    .issue_valid      (issue_valid[0]),
    .issue_hot        (issue_hot[0]),
    .voq_valid        (voq_valid[0]),
    .voq_write        (voq_write[0]),
    .voq_complete     (voq_complete[0]),
    .open_write_beats (open_write_beats[0]),
    .beat_data        (beat_data[0]),
    .rsp_head_lane    (port_head_lane[0]),
    .rsp_head_tag     (rsp_head_tag),
    .rsp_head_beat    (rsp_head_beat),
    .rsp_head_write   (rsp_head_write),
    .rsp_head_data    (rsp_head_data),
    .cfg_shift        (cfg_shift),
    .cfg_mask         (cfg_mask),
    .hdr_block        (hdr_block),
    .idle             (port_idle[0]),
    .port_busy        (port_busy[0])
  );

  mxb_port_region #(
    .PORT(1)
  ) u_port1 (
    .clk_free         (xbar_clk),
    .clk              (port_clk[1]),
    .rst              (rst),
    .rst_early        (rst_early),
    .port_req_valid   (port_req_valid[1]),
    .port_req_ready   (port_req_ready[1]),
    .port_req_data    (port_req_data[1]),
    .port_rsp_valid   (port_rsp_valid[1]),
    .port_rsp_ready   (port_rsp_ready[1]),
    .port_rsp_data    (port_rsp_data[1]),
    .port_rsp_tag     (port_rsp_tag[1]),
    .port_rsp_last    (port_rsp_last[1]),
    .port_rsp_write   (port_rsp_write[1]),
    .issue_valid      (issue_valid[1]),
    .issue_hot        (issue_hot[1]),
    .voq_valid        (voq_valid[1]),
    .voq_write        (voq_write[1]),
    .voq_complete     (voq_complete[1]),
    .open_write_beats (open_write_beats[1]),
    .beat_data        (beat_data[1]),
    .rsp_head_lane    (port_head_lane[1]),
    .rsp_head_tag     (rsp_head_tag),
    .rsp_head_beat    (rsp_head_beat),
    .rsp_head_write   (rsp_head_write),
    .rsp_head_data    (rsp_head_data),
    .cfg_shift        (cfg_shift),
    .cfg_mask         (cfg_mask),
    .hdr_block        (hdr_block),
    .idle             (port_idle[1]),
    .port_busy        (port_busy[1])
  );

  mxb_port_region #(
    .PORT(2)
  ) u_port2 (
    .clk_free         (xbar_clk),
    .clk              (port_clk[2]),
    .rst              (rst),
    .rst_early        (rst_early),
    .port_req_valid   (port_req_valid[2]),
    .port_req_ready   (port_req_ready[2]),
    .port_req_data    (port_req_data[2]),
    .port_rsp_valid   (port_rsp_valid[2]),
    .port_rsp_ready   (port_rsp_ready[2]),
    .port_rsp_data    (port_rsp_data[2]),
    .port_rsp_tag     (port_rsp_tag[2]),
    .port_rsp_last    (port_rsp_last[2]),
    .port_rsp_write   (port_rsp_write[2]),
    .issue_valid      (issue_valid[2]),
    .issue_hot        (issue_hot[2]),
    .voq_valid        (voq_valid[2]),
    .voq_write        (voq_write[2]),
    .voq_complete     (voq_complete[2]),
    .open_write_beats (open_write_beats[2]),
    .beat_data        (beat_data[2]),
    .rsp_head_lane    (port_head_lane[2]),
    .rsp_head_tag     (rsp_head_tag),
    .rsp_head_beat    (rsp_head_beat),
    .rsp_head_write   (rsp_head_write),
    .rsp_head_data    (rsp_head_data),
    .cfg_shift        (cfg_shift),
    .cfg_mask         (cfg_mask),
    .hdr_block        (hdr_block),
    .idle             (port_idle[2]),
    .port_busy        (port_busy[2])
  );

  mxb_port_region #(
    .PORT(3)
  ) u_port3 (
    .clk_free         (xbar_clk),
    .clk              (port_clk[3]),
    .rst              (rst),
    .rst_early        (rst_early),
    .port_req_valid   (port_req_valid[3]),
    .port_req_ready   (port_req_ready[3]),
    .port_req_data    (port_req_data[3]),
    .port_rsp_valid   (port_rsp_valid[3]),
    .port_rsp_ready   (port_rsp_ready[3]),
    .port_rsp_data    (port_rsp_data[3]),
    .port_rsp_tag     (port_rsp_tag[3]),
    .port_rsp_last    (port_rsp_last[3]),
    .port_rsp_write   (port_rsp_write[3]),
    .issue_valid      (issue_valid[3]),
    .issue_hot        (issue_hot[3]),
    .voq_valid        (voq_valid[3]),
    .voq_write        (voq_write[3]),
    .voq_complete     (voq_complete[3]),
    .open_write_beats (open_write_beats[3]),
    .beat_data        (beat_data[3]),
    .rsp_head_lane    (port_head_lane[3]),
    .rsp_head_tag     (rsp_head_tag),
    .rsp_head_beat    (rsp_head_beat),
    .rsp_head_write   (rsp_head_write),
    .rsp_head_data    (rsp_head_data),
    .cfg_shift        (cfg_shift),
    .cfg_mask         (cfg_mask),
    .hdr_block        (hdr_block),
    .idle             (port_idle[3]),
    .port_busy        (port_busy[3])
  );

  mxb_port_region #(
    .PORT(4)
  ) u_port4 (
    .clk_free         (xbar_clk),
    .clk              (port_clk[4]),
    .rst              (rst),
    .rst_early        (rst_early),
    .port_req_valid   (port_req_valid[4]),
    .port_req_ready   (port_req_ready[4]),
    .port_req_data    (port_req_data[4]),
    .port_rsp_valid   (port_rsp_valid[4]),
    .port_rsp_ready   (port_rsp_ready[4]),
    .port_rsp_data    (port_rsp_data[4]),
    .port_rsp_tag     (port_rsp_tag[4]),
    .port_rsp_last    (port_rsp_last[4]),
    .port_rsp_write   (port_rsp_write[4]),
    .issue_valid      (issue_valid[4]),
    .issue_hot        (issue_hot[4]),
    .voq_valid        (voq_valid[4]),
    .voq_write        (voq_write[4]),
    .voq_complete     (voq_complete[4]),
    .open_write_beats (open_write_beats[4]),
    .beat_data        (beat_data[4]),
    .rsp_head_lane    (port_head_lane[4]),
    .rsp_head_tag     (rsp_head_tag),
    .rsp_head_beat    (rsp_head_beat),
    .rsp_head_write   (rsp_head_write),
    .rsp_head_data    (rsp_head_data),
    .cfg_shift        (cfg_shift),
    .cfg_mask         (cfg_mask),
    .hdr_block        (hdr_block),
    .idle             (port_idle[4]),
    .port_busy        (port_busy[4])
  );

  mxb_port_region #(
    .PORT(5)
  ) u_port5 (
    .clk_free         (xbar_clk),
    .clk              (port_clk[5]),
    .rst              (rst),
    .rst_early        (rst_early),
    .port_req_valid   (port_req_valid[5]),
    .port_req_ready   (port_req_ready[5]),
    .port_req_data    (port_req_data[5]),
    .port_rsp_valid   (port_rsp_valid[5]),
    .port_rsp_ready   (port_rsp_ready[5]),
    .port_rsp_data    (port_rsp_data[5]),
    .port_rsp_tag     (port_rsp_tag[5]),
    .port_rsp_last    (port_rsp_last[5]),
    .port_rsp_write   (port_rsp_write[5]),
    .issue_valid      (issue_valid[5]),
    .issue_hot        (issue_hot[5]),
    .voq_valid        (voq_valid[5]),
    .voq_write        (voq_write[5]),
    .voq_complete     (voq_complete[5]),
    .open_write_beats (open_write_beats[5]),
    .beat_data        (beat_data[5]),
    .rsp_head_lane    (port_head_lane[5]),
    .rsp_head_tag     (rsp_head_tag),
    .rsp_head_beat    (rsp_head_beat),
    .rsp_head_write   (rsp_head_write),
    .rsp_head_data    (rsp_head_data),
    .cfg_shift        (cfg_shift),
    .cfg_mask         (cfg_mask),
    .hdr_block        (hdr_block),
    .idle             (port_idle[5]),
    .port_busy        (port_busy[5])
  );

  mxb_port_region #(
    .PORT(6)
  ) u_port6 (
    .clk_free         (xbar_clk),
    .clk              (port_clk[6]),
    .rst              (rst),
    .rst_early        (rst_early),
    .port_req_valid   (port_req_valid[6]),
    .port_req_ready   (port_req_ready[6]),
    .port_req_data    (port_req_data[6]),
    .port_rsp_valid   (port_rsp_valid[6]),
    .port_rsp_ready   (port_rsp_ready[6]),
    .port_rsp_data    (port_rsp_data[6]),
    .port_rsp_tag     (port_rsp_tag[6]),
    .port_rsp_last    (port_rsp_last[6]),
    .port_rsp_write   (port_rsp_write[6]),
    .issue_valid      (issue_valid[6]),
    .issue_hot        (issue_hot[6]),
    .voq_valid        (voq_valid[6]),
    .voq_write        (voq_write[6]),
    .voq_complete     (voq_complete[6]),
    .open_write_beats (open_write_beats[6]),
    .beat_data        (beat_data[6]),
    .rsp_head_lane    (port_head_lane[6]),
    .rsp_head_tag     (rsp_head_tag),
    .rsp_head_beat    (rsp_head_beat),
    .rsp_head_write   (rsp_head_write),
    .rsp_head_data    (rsp_head_data),
    .cfg_shift        (cfg_shift),
    .cfg_mask         (cfg_mask),
    .hdr_block        (hdr_block),
    .idle             (port_idle[6]),
    .port_busy        (port_busy[6])
  );

  mxb_port_region #(
    .PORT(7)
  ) u_port7 (
    .clk_free         (xbar_clk),
    .clk              (port_clk[7]),
    .rst              (rst),
    .rst_early        (rst_early),
    .port_req_valid   (port_req_valid[7]),
    .port_req_ready   (port_req_ready[7]),
    .port_req_data    (port_req_data[7]),
    .port_rsp_valid   (port_rsp_valid[7]),
    .port_rsp_ready   (port_rsp_ready[7]),
    .port_rsp_data    (port_rsp_data[7]),
    .port_rsp_tag     (port_rsp_tag[7]),
    .port_rsp_last    (port_rsp_last[7]),
    .port_rsp_write   (port_rsp_write[7]),
    .issue_valid      (issue_valid[7]),
    .issue_hot        (issue_hot[7]),
    .voq_valid        (voq_valid[7]),
    .voq_write        (voq_write[7]),
    .voq_complete     (voq_complete[7]),
    .open_write_beats (open_write_beats[7]),
    .beat_data        (beat_data[7]),
    .rsp_head_lane    (port_head_lane[7]),
    .rsp_head_tag     (rsp_head_tag),
    .rsp_head_beat    (rsp_head_beat),
    .rsp_head_write   (rsp_head_write),
    .rsp_head_data    (rsp_head_data),
    .cfg_shift        (cfg_shift),
    .cfg_mask         (cfg_mask),
    .hdr_block        (hdr_block),
    .idle             (port_idle[7]),
    .port_busy        (port_busy[7])
  );

  mxb_channel_pair #(
    .PAIR(0),
    .DEPTH(CHANNEL_QUEUE_DEPTH)
  ) u_chpair0 (
    .clk_free        (xbar_clk),
    .clk             (pair_clk[0]),
    .rst             (rst),
    .rst_early       (rst_early),
    .xbar_valid      (xbar_valid[1:0]),
    .xbar_port       (xbar_port[1:0]),
    .beat_data       (beat_data),
    .chan_req_valid  (chan_req_valid[1:0]),
    .chan_req_data   (chan_req_data[1:0]),
    .chan_req_credit (chan_req_credit[1:0]),
    .credit_pulse    (credit_pulse[1:0]),
    .chan_rsp_valid  (chan_rsp_valid[1:0]),
    .chan_rsp_ready  (chan_rsp_ready[1:0]),
    .chan_rsp_data   (chan_rsp_data[1:0]),
    .chan_rsp_port   (chan_rsp_port[1:0]),
    .chan_rsp_tag    (chan_rsp_tag[1:0]),
    .chan_rsp_beat   (chan_rsp_beat[1:0]),
    .chan_rsp_write  (chan_rsp_write[1:0]),
    .all_head_valid  (rsp_head_valid),
    .all_head_port   (rsp_head_port),
    .all_head_tag    (rsp_head_tag),
    .rsp_head_valid  (rsp_head_valid[1:0]),
    .rsp_head_port   (rsp_head_port[1:0]),
    .rsp_head_tag    (rsp_head_tag[1:0]),
    .rsp_head_beat   (rsp_head_beat[1:0]),
    .rsp_head_write  (rsp_head_write[1:0]),
    .rsp_head_data   (rsp_head_data[1:0]),
    .rsp_head_lane   (rsp_head_lane[1:0]),
    .pair_busy       (pair_busy[0]),
    .rsp_for_port    (rsp_for_port[0])
  );

  mxb_channel_pair #(
    .PAIR(1),
    .DEPTH(CHANNEL_QUEUE_DEPTH)
  ) u_chpair1 (
    .clk_free        (xbar_clk),
    .clk             (pair_clk[1]),
    .rst             (rst),
    .rst_early       (rst_early),
    .xbar_valid      (xbar_valid[3:2]),
    .xbar_port       (xbar_port[3:2]),
    .beat_data       (beat_data),
    .chan_req_valid  (chan_req_valid[3:2]),
    .chan_req_data   (chan_req_data[3:2]),
    .chan_req_credit (chan_req_credit[3:2]),
    .credit_pulse    (credit_pulse[3:2]),
    .chan_rsp_valid  (chan_rsp_valid[3:2]),
    .chan_rsp_ready  (chan_rsp_ready[3:2]),
    .chan_rsp_data   (chan_rsp_data[3:2]),
    .chan_rsp_port   (chan_rsp_port[3:2]),
    .chan_rsp_tag    (chan_rsp_tag[3:2]),
    .chan_rsp_beat   (chan_rsp_beat[3:2]),
    .chan_rsp_write  (chan_rsp_write[3:2]),
    .all_head_valid  (rsp_head_valid),
    .all_head_port   (rsp_head_port),
    .all_head_tag    (rsp_head_tag),
    .rsp_head_valid  (rsp_head_valid[3:2]),
    .rsp_head_port   (rsp_head_port[3:2]),
    .rsp_head_tag    (rsp_head_tag[3:2]),
    .rsp_head_beat   (rsp_head_beat[3:2]),
    .rsp_head_write  (rsp_head_write[3:2]),
    .rsp_head_data   (rsp_head_data[3:2]),
    .rsp_head_lane   (rsp_head_lane[3:2]),
    .pair_busy       (pair_busy[1]),
    .rsp_for_port    (rsp_for_port[1])
  );

  mxb_channel_pair #(
    .PAIR(2),
    .DEPTH(CHANNEL_QUEUE_DEPTH)
  ) u_chpair2 (
    .clk_free        (xbar_clk),
    .clk             (pair_clk[2]),
    .rst             (rst),
    .rst_early       (rst_early),
    .xbar_valid      (xbar_valid[5:4]),
    .xbar_port       (xbar_port[5:4]),
    .beat_data       (beat_data),
    .chan_req_valid  (chan_req_valid[5:4]),
    .chan_req_data   (chan_req_data[5:4]),
    .chan_req_credit (chan_req_credit[5:4]),
    .credit_pulse    (credit_pulse[5:4]),
    .chan_rsp_valid  (chan_rsp_valid[5:4]),
    .chan_rsp_ready  (chan_rsp_ready[5:4]),
    .chan_rsp_data   (chan_rsp_data[5:4]),
    .chan_rsp_port   (chan_rsp_port[5:4]),
    .chan_rsp_tag    (chan_rsp_tag[5:4]),
    .chan_rsp_beat   (chan_rsp_beat[5:4]),
    .chan_rsp_write  (chan_rsp_write[5:4]),
    .all_head_valid  (rsp_head_valid),
    .all_head_port   (rsp_head_port),
    .all_head_tag    (rsp_head_tag),
    .rsp_head_valid  (rsp_head_valid[5:4]),
    .rsp_head_port   (rsp_head_port[5:4]),
    .rsp_head_tag    (rsp_head_tag[5:4]),
    .rsp_head_beat   (rsp_head_beat[5:4]),
    .rsp_head_write  (rsp_head_write[5:4]),
    .rsp_head_data   (rsp_head_data[5:4]),
    .rsp_head_lane   (rsp_head_lane[5:4]),
    .pair_busy       (pair_busy[2]),
    .rsp_for_port    (rsp_for_port[2])
  );

  mxb_channel_pair #(
    .PAIR(3),
    .DEPTH(CHANNEL_QUEUE_DEPTH)
  ) u_chpair3 (
    .clk_free        (xbar_clk),
    .clk             (pair_clk[3]),
    .rst             (rst),
    .rst_early       (rst_early),
    .xbar_valid      (xbar_valid[7:6]),
    .xbar_port       (xbar_port[7:6]),
    .beat_data       (beat_data),
    .chan_req_valid  (chan_req_valid[7:6]),
    .chan_req_data   (chan_req_data[7:6]),
    .chan_req_credit (chan_req_credit[7:6]),
    .credit_pulse    (credit_pulse[7:6]),
    .chan_rsp_valid  (chan_rsp_valid[7:6]),
    .chan_rsp_ready  (chan_rsp_ready[7:6]),
    .chan_rsp_data   (chan_rsp_data[7:6]),
    .chan_rsp_port   (chan_rsp_port[7:6]),
    .chan_rsp_tag    (chan_rsp_tag[7:6]),
    .chan_rsp_beat   (chan_rsp_beat[7:6]),
    .chan_rsp_write  (chan_rsp_write[7:6]),
    .all_head_valid  (rsp_head_valid),
    .all_head_port   (rsp_head_port),
    .all_head_tag    (rsp_head_tag),
    .rsp_head_valid  (rsp_head_valid[7:6]),
    .rsp_head_port   (rsp_head_port[7:6]),
    .rsp_head_tag    (rsp_head_tag[7:6]),
    .rsp_head_beat   (rsp_head_beat[7:6]),
    .rsp_head_write  (rsp_head_write[7:6]),
    .rsp_head_data   (rsp_head_data[7:6]),
    .rsp_head_lane   (rsp_head_lane[7:6]),
    .pair_busy       (pair_busy[3]),
    .rsp_for_port    (rsp_for_port[3])
  );

  // checks, armed by the first reset so that a random start state does not trip them
  logic checks_armed = 1'b0;

  always_ff @(posedge xbar_clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // every beat that enters a gated region must find its gate open
  for (genvar p = 0; p < 8; p++) begin : gen_port_check
    logic head_for_port;
    always_comb begin
      head_for_port = 1'b0;
      for (int c = 0; c < 8; c++) begin
        head_for_port = head_for_port | (rsp_head_valid[c] & (rsp_head_port[c] == 3'(p)));
      end
    end
    assert property (@(posedge xbar_clk) rst !== 1'b0 || !checks_armed || (!issue_valid[p] || port_enable[p]));
    assert property (@(posedge xbar_clk) rst !== 1'b0 || !checks_armed || (!$past(issue_valid[p]) || port_enable[p]));
    assert property (@(posedge xbar_clk) rst !== 1'b0 || !checks_armed || (!head_for_port || port_enable[p]));
  end

  for (genvar c = 0; c < 8; c++) begin : gen_pair_check
    assert property (@(posedge xbar_clk) rst !== 1'b0 || !checks_armed || (!xbar_valid[c] || pair_enable[c/2]));
    assert property (@(posedge xbar_clk) rst !== 1'b0 || !checks_armed || (!(chan_rsp_valid[c] || chan_req_credit[c]) || pair_enable[c/2]));
  end

  // a pulse or output valid left high behind a closed gate would be seen again every cycle
  for (genvar q = 0; q < 4; q++) begin : gen_pair_hold_check
    assert property (@(posedge xbar_clk) rst !== 1'b0 || !checks_armed || (!(|credit_pulse[2*q+:2] || |chan_req_valid[2*q+:2]) || pair_enable[q]));
  end

  // Each channel's space count must equal the depth plus the credits seen at the pins less the beats
  // issued. The credits are counted from the pins, not from the pair's pulse register, so a pulse that
  // stays high behind a closed gate and is counted again shows here.
  logic [7:0]      pin_credit_seen;
  logic [7:0][5:0] expected_space;
  logic [7:0]      issued_to;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      issued_to[c] = 1'b0;
      for (int p = 0; p < 8; p++) begin
        issued_to[c] = issued_to[c] | (issue_valid[p] & issue_hot[p][c]);
      end
    end
  end

  always_ff @(posedge xbar_clk) begin
    if (rst) begin
      pin_credit_seen <= '0;
      for (int c = 0; c < 8; c++) begin
        expected_space[c] <= 6'(CHANNEL_QUEUE_DEPTH);
      end
    end else begin
      pin_credit_seen <= chan_req_credit;
      for (int c = 0; c < 8; c++) begin
        expected_space[c] <= expected_space[c] + 6'(pin_credit_seen[c]) - 6'(issued_to[c]);
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : gen_space_check
    assert property (@(posedge xbar_clk) rst !== 1'b0 || !checks_armed || (space_count[c] == expected_space[c] - 6'(issued_to[c])));
  end

endmodule
