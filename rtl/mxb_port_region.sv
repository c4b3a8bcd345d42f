module mxb_port_region #(
  parameter int PORT = 0
) (
  input  logic              clk_free,
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_early,
  input  logic              port_req_valid,
  output logic              port_req_ready,
  input  logic [127:0]      port_req_data,
  output logic              port_rsp_valid,
  input  logic              port_rsp_ready,
  output logic [255:0]      port_rsp_data,
  output logic [6:0]        port_rsp_tag,
  output logic              port_rsp_last,
  output logic              port_rsp_write,
  input  logic              issue_valid,
  input  logic [7:0]        issue_hot,
  output logic [7:0]        voq_valid,
  output logic [7:0]        voq_write,
  output logic [7:0]        voq_complete,
  output logic [2:0]        open_write_beats,
  output logic [127:0]      beat_data,
  input  logic [7:0][1:0]   rsp_head_lane,
  input  logic [7:0][6:0]   rsp_head_tag,
  input  logic [7:0]        rsp_head_beat,
  input  logic [7:0]        rsp_head_write,
  input  logic [7:0][255:0] rsp_head_data,
  input  logic [2:0]        cfg_shift,
  input  logic [7:0]        cfg_mask,
  input  logic              hdr_block,
  output logic              idle,
  output logic              port_busy
);

  // request side
  logic ingress_valid;
  logic write_due;
  logic link_valid;
  logic link_header;
  logic link_write;
  logic [2:0] link_chan;
  logic [127:0] link_data;
  logic [5:0] link_entry;
  logic [5:0] read_entry;
  logic tag_assign;
  logic tags_outstanding;
  logic entries_reserved;
  logic [127:0] buffer_rdata;

  // response side
  logic [2:0] rsp_priority;
  logic [1:0][7:0] head_lane;
  logic [1:0] lane_valid;
  logic [1:0][6:0] lane_tag;
  logic [1:0] lane_beat;
  logic [1:0] lane_write;
  logic [1:0][255:0] lane_data;
  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [3:0][5:0] bank_addr;
  logic [3:0][255:0] bank_rdata;
  logic [2:0] queue_count;
  logic tag_release;
  logic drain_busy;
  logic push_valid;
  logic [255:0] push_data;
  logic [6:0] push_tag;
  logic push_last;
  logic push_write;

  mxb_port_ingress #(.PORT(PORT)) u_ingress (
    .clk_free         (clk_free),
    .clk              (clk),
    .rst              (rst),
    .rst_early        (rst_early),
    .port_req_valid   (port_req_valid),
    .port_req_ready   (port_req_ready),
    .port_req_data    (port_req_data),
    .cfg_shift        (cfg_shift),
    .cfg_mask         (cfg_mask),
    .hdr_block        (hdr_block),
    .entry_release    (issue_valid),
    .tag_release      (tag_release),
    .ingress_valid    (ingress_valid),
    .write_due        (write_due),
    .link_valid       (link_valid),
    .link_header      (link_header),
    .link_write       (link_write),
    .link_chan        (link_chan),
    .link_data        (link_data),
    .tag_assign       (tag_assign),
    .tags_outstanding (tags_outstanding),
    .entries_reserved (entries_reserved)
  );

  mxb_request_buffer u_request_buffer (
    .clk              (clk),
    .rst              (rst),
    .alloc            (ingress_valid),
    .link_entry       (link_entry),
    .link_valid       (link_valid),
    .link_chan        (link_chan),
    .link_header      (link_header),
    .link_write       (link_write),
    .issue_valid      (issue_valid),
    .issue_hot        (issue_hot),
    .read_entry       (read_entry),
    .voq_valid        (voq_valid),
    .voq_write        (voq_write),
    .voq_complete     (voq_complete),
    .open_write_beats (open_write_beats)
  );

  // request buffer macros, one 128-bit entry across the pair
  mxb_sram_2p_64x64 u_reqbuf_lo (
    .clk          (clk),
    .write_enable (link_valid),
    .write_addr   (link_entry),
    .write_data   (link_data[63:0]),
    .read_enable  (issue_valid),
    .read_addr    (read_entry),
    .read_data    (buffer_rdata[63:0])
  );

  mxb_sram_2p_64x64 u_reqbuf_hi (
    .clk          (clk),
    .write_enable (link_valid),
    .write_addr   (link_entry),
    .write_data   (link_data[127:64]),
    .read_enable  (issue_valid),
    .read_addr    (read_entry),
    .read_data    (buffer_rdata[127:64])
  );

  always_ff @(posedge clk) begin
    beat_data <= buffer_rdata;
  end

  // lane priority, one copy per region on the free clock; every copy resets and counts alike
  always_ff @(posedge clk_free) begin
    if (rst) begin
      rsp_priority <= '0;
    end else begin
      rsp_priority <= rsp_priority + 3'd1;
    end
  end

  // response lanes, even and odd tags
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      head_lane[0][c] = rsp_head_lane[c][0];
      head_lane[1][c] = rsp_head_lane[c][1];
    end
  end

  mxb_response_lane #(.LANE(0)) u_lane0 (
    .clk            (clk),
    .rst            (rst),
    .rsp_head_lane  (head_lane[0]),
    .rsp_head_tag   (rsp_head_tag),
    .rsp_head_beat  (rsp_head_beat),
    .rsp_head_write (rsp_head_write),
    .rsp_head_data  (rsp_head_data),
    .rsp_priority   (rsp_priority),
    .lane_valid     (lane_valid[0]),
    .lane_tag       (lane_tag[0]),
    .lane_beat      (lane_beat[0]),
    .lane_write     (lane_write[0]),
    .lane_data      (lane_data[0])
  );

  mxb_response_lane #(.LANE(1)) u_lane1 (
    .clk            (clk),
    .rst            (rst),
    .rsp_head_lane  (head_lane[1]),
    .rsp_head_tag   (rsp_head_tag),
    .rsp_head_beat  (rsp_head_beat),
    .rsp_head_write (rsp_head_write),
    .rsp_head_data  (rsp_head_data),
    .rsp_priority   (rsp_priority),
    .lane_valid     (lane_valid[1]),
    .lane_tag       (lane_tag[1]),
    .lane_beat      (lane_beat[1]),
    .lane_write     (lane_write[1]),
    .lane_data      (lane_data[1])
  );

  mxb_reorder_buffer u_reorder (
    .clk          (clk),
    .rst          (rst),
    .lane_valid   (lane_valid),
    .lane_tag     (lane_tag),
    .lane_beat    (lane_beat),
    .lane_write   (lane_write),
    .tag_assign   (tag_assign),
    .bank_enable  (bank_enable),
    .bank_write   (bank_write),
    .bank_addr    (bank_addr),
    .bank_rdata   (bank_rdata),
    .queue_count  (queue_count),
    .drain_busy   (drain_busy),
    .push_valid   (push_valid),
    .push_data    (push_data),
    .push_tag     (push_tag),
    .push_last    (push_last),
    .push_write   (push_write)
  );

  // reorder macros by tag[1:0], lane 0 writing banks 0 and 2, lane 1 banks 1 and 3
  mxb_sram_1p_64x256 u_rob_bank0 (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .addr         (bank_addr[0]),
    .write_data   (lane_data[0]),
    .read_data    (bank_rdata[0])
  );

  mxb_sram_1p_64x256 u_rob_bank1 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .addr         (bank_addr[1]),
    .write_data   (lane_data[1]),
    .read_data    (bank_rdata[1])
  );

  mxb_sram_1p_64x256 u_rob_bank2 (
    .clk          (clk),
    .enable       (bank_enable[2]),
    .write_enable (bank_write[2]),
    .addr         (bank_addr[2]),
    .write_data   (lane_data[0]),
    .read_data    (bank_rdata[2])
  );

  mxb_sram_1p_64x256 u_rob_bank3 (
    .clk          (clk),
    .enable       (bank_enable[3]),
    .write_enable (bank_write[3]),
    .addr         (bank_addr[3]),
    .write_data   (lane_data[1]),
    .read_data    (bank_rdata[3])
  );

  mxb_reorder_queue u_output_queue (
    .clk            (clk),
    .rst            (rst),
    .push_valid     (push_valid),
    .push_data      (push_data),
    .push_tag       (push_tag),
    .push_last      (push_last),
    .push_write     (push_write),
    .queue_count    (queue_count),
    .port_rsp_valid (port_rsp_valid),
    .port_rsp_ready (port_rsp_ready),
    .port_rsp_data  (port_rsp_data),
    .port_rsp_tag   (port_rsp_tag),
    .port_rsp_last  (port_rsp_last),
    .port_rsp_write (port_rsp_write)
  );

  // a tag is free once its last beat is taken on the port
  assign tag_release = port_rsp_valid && port_rsp_ready && port_rsp_last;

  // quiet for a configuration change
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= !ingress_valid && !link_valid && !write_due && !tags_outstanding;
    end
  end

  // gate enable terms, with idle low holding the gate open until idle is captured
  assign port_busy = ingress_valid || link_valid || entries_reserved || tags_outstanding || lane_valid != 2'd0 || drain_busy || port_rsp_valid || write_due || !idle;

endmodule
