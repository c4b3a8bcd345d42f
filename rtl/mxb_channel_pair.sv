module mxb_channel_pair #(
  parameter int PAIR = 0,
  parameter int DEPTH = 9
) (
  input  logic              clk_free,
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_early,
  input  logic [1:0]        xbar_valid,
  input  logic [1:0][2:0]   xbar_port,
  input  logic [7:0][127:0] beat_data,
  output logic [1:0]        chan_req_valid,
  output logic [1:0][127:0] chan_req_data,
  input  logic [1:0]        chan_req_credit,
  output logic [1:0]        credit_pulse,
  input  logic [1:0]        chan_rsp_valid,
  output logic [1:0]        chan_rsp_ready,
  input  logic [1:0][255:0] chan_rsp_data,
  input  logic [1:0][2:0]   chan_rsp_port,
  input  logic [1:0][6:0]   chan_rsp_tag,
  input  logic [1:0]        chan_rsp_beat,
  input  logic [1:0]        chan_rsp_write,
  input  logic [7:0]        all_head_valid,
  input  logic [7:0][2:0]   all_head_port,
  input  logic [7:0][6:0]   all_head_tag,
  output logic [1:0]        rsp_head_valid,
  output logic [1:0][2:0]   rsp_head_port,
  output logic [1:0][6:0]   rsp_head_tag,
  output logic [1:0]        rsp_head_beat,
  output logic [1:0]        rsp_head_write,
  output logic [1:0][255:0] rsp_head_data,
  output logic [1:0][15:0]  rsp_head_lane,
  output logic              pair_busy,
  output logic [7:0]        rsp_for_port
);

  logic [1:0]      queue_nonempty;
  logic [1:0][7:0] for_port;
  logic [2:0]      rsp_priority;

  // lane priority, one copy per region on the free clock; every copy resets and counts alike
  always_ff @(posedge clk_free) begin
    if (rst) begin
      rsp_priority <= '0;
    end else begin
      rsp_priority <= rsp_priority + 3'd1;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_channel
    mxb_channel_request_queue #(
      .DEPTH(DEPTH)
    ) u_request (
      .clk             (clk),
      .rst             (rst),
      .xbar_valid      (xbar_valid[k]),
      .xbar_port       (xbar_port[k]),
      .beat_data       (beat_data),
      .chan_req_credit (chan_req_credit[k]),
      .chan_req_valid  (chan_req_valid[k]),
      .chan_req_data   (chan_req_data[k]),
      .credit_pulse    (credit_pulse[k]),
      .nonempty        (queue_nonempty[k])
    );

    mxb_channel_response_ingress #(
      .CHANNEL(2 * PAIR + k)
    ) u_response (
      .clk            (clk),
      .rst            (rst),
      .rst_early      (rst_early),
      .chan_rsp_valid (chan_rsp_valid[k]),
      .chan_rsp_ready (chan_rsp_ready[k]),
      .chan_rsp_data  (chan_rsp_data[k]),
      .chan_rsp_port  (chan_rsp_port[k]),
      .chan_rsp_tag   (chan_rsp_tag[k]),
      .chan_rsp_beat  (chan_rsp_beat[k]),
      .chan_rsp_write (chan_rsp_write[k]),
      .all_head_valid (all_head_valid),
      .all_head_port  (all_head_port),
      .all_head_tag   (all_head_tag),
      .rsp_priority   (rsp_priority),
      .head_valid     (rsp_head_valid[k]),
      .head_port      (rsp_head_port[k]),
      .head_tag       (rsp_head_tag[k]),
      .head_beat      (rsp_head_beat[k]),
      .head_write     (rsp_head_write[k]),
      .head_data      (rsp_head_data[k]),
      .head_lane      (rsp_head_lane[k]),
      .for_port       (for_port[k])
    );
  end

  // gate terms, all registered
  assign pair_busy = |{queue_nonempty, chan_req_valid, credit_pulse, rsp_head_valid};
  assign rsp_for_port = for_port[0] | for_port[1];

endmodule
