module mxb_response_lane #(
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [7:0]          rsp_head_lane,
  input  logic [7:0][6:0]     rsp_head_tag,
  input  logic [7:0]          rsp_head_beat,
  input  logic [7:0]          rsp_head_write,
  input  logic [7:0][255:0]   rsp_head_data,
  input  logic [2:0]          rsp_priority,
  output logic                lane_valid,
  output logic [6:0]          lane_tag,
  output logic                lane_beat,
  output logic                lane_write,
  output logic [255:0]        lane_data
);

  logic [7:0] request;
  logic [7:0] upper;
  logic [7:0][7:0] ahead;
  logic [7:0] grant;
  logic [6:1] grant_tag;
  logic [6:1] tag_upper;
  logic grant_beat;
  logic grant_write;
  logic [255:0] grant_data;

  // channels whose head is for this port and lane
  assign request = rsp_head_lane;

  // first requester from rsp_priority upwards, wrapping
  // the order is a matrix made from the priority alone (row j: channels served before j), so a channel
  // wins when no channel ahead of it asks
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      upper[c] = c >= rsp_priority;
    end
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        ahead[j][i] = (upper[i] & ~upper[j]) | (upper[i] == upper[j] && i < j);
      end
      grant[j] = request[j] & ~|(request & ahead[j]);
    end
  end

  always_comb begin
    grant_tag = '0;
    grant_beat = 1'b0;
    grant_write = 1'b0;
    grant_data = '0;
    for (int c = 0; c < 8; c++) begin
      grant_tag = grant_tag | ({6{grant[c]}} & rsp_head_tag[c][6:1]);
      grant_beat = grant_beat | (grant[c] & rsp_head_beat[c]);
      grant_write = grant_write | (grant[c] & rsp_head_write[c]);
      grant_data = grant_data | ({256{grant[c]}} & rsp_head_data[c]);
    end
  end

  // bit 0 of the tag is the lane itself
  assign lane_tag = {tag_upper, LANE[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      tag_upper <= '0;
      lane_beat <= 1'b0;
      lane_write <= 1'b0;
    end else begin
      lane_valid <= request != 8'd0;
      tag_upper <= grant_tag;
      lane_beat <= grant_beat;
      lane_write <= grant_write;
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= grant_data;
  end

  // checks, armed by the first reset so that a random start state does not trip them
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  grant_one_hot: assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || ((grant & (grant - 8'd1)) == 8'd0 && (request != 8'd0) == (grant != 8'd0)))
    else $error("response lane grant is not one-hot");

endmodule
