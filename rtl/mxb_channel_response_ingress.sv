module mxb_channel_response_ingress #(
  parameter int CHANNEL = 0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            rst_early,
  input  logic            chan_rsp_valid,
  output logic            chan_rsp_ready,
  input  logic [255:0]    chan_rsp_data,
  input  logic [2:0]      chan_rsp_port,
  input  logic [6:0]      chan_rsp_tag,
  input  logic            chan_rsp_beat,
  input  logic            chan_rsp_write,
  input  logic [7:0]      all_head_valid,
  input  logic [7:0][2:0] all_head_port,
  input  logic [7:0][6:0] all_head_tag,
  input  logic [2:0]      rsp_priority,
  output logic            head_valid,
  output logic [2:0]      head_port,
  output logic [6:0]      head_tag,
  output logic            head_beat,
  output logic            head_write,
  output logic [255:0]    head_data,
  output logic [15:0]     head_lane,
  output logic [7:0]      for_port
);

  logic         spare_valid;
  logic [2:0]   spare_port;
  logic [6:0]   spare_tag;
  logic         spare_beat;
  logic         spare_write;
  logic [255:0] spare_data;
  logic [15:0]  spare_lane;
  logic [15:0]  input_lane;
  logic         push;
  logic         pop;
  logic         head_valid_next;
  logic         spare_valid_next;
  logic [7:0]   blocked_by;
  logic [2:0]   own_rank;

  // lane winner: the first channel in order rsp_priority, rsp_priority+1, ... pops
  always_comb begin
    own_rank = 3'(CHANNEL) - rsp_priority;
    for (int c = 0; c < 8; c++) begin
      if (c == CHANNEL) begin
        blocked_by[c] = 1'b0;
      end else begin
        blocked_by[c] = all_head_valid[c] & (all_head_port[c] == head_port) & (all_head_tag[c][0] == head_tag[0]) & ((3'(c) - rsp_priority) < own_rank);
      end
    end
  end

  assign pop = head_valid & ~|blocked_by;
  assign push = chan_rsp_valid & chan_rsp_ready;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      input_lane[2 * p] = chan_rsp_port == 3'(p) && !chan_rsp_tag[0];
      input_lane[2 * p + 1] = chan_rsp_port == 3'(p) && chan_rsp_tag[0];
    end
  end

  always_comb begin
    if (pop) begin
      head_valid_next = spare_valid | push;
      spare_valid_next = spare_valid & push;
    end else begin
      head_valid_next = head_valid | push;
      spare_valid_next = spare_valid | (head_valid & push);
    end
  end

  // ready
  always_ff @(posedge clk) begin
    if (rst_early) begin
      chan_rsp_ready <= 1'b0;
    end else begin
      chan_rsp_ready <= ~(head_valid_next & spare_valid_next);
    end
  end

  // two entries: head and spare
  // the lane of each entry is kept one-hot by port and tag parity, zero while the entry is empty, so that
  // every response lane reads its request as one registered bit
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      head_lane <= '0;
      spare_lane <= '0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      if (pop && spare_valid) begin
        head_lane <= spare_lane;
      end else if ((pop || !head_valid) && push) begin
        head_lane <= input_lane;
      end else if (pop) begin
        head_lane <= '0;
      end
      if (spare_valid_next && (!spare_valid || pop)) begin
        spare_lane <= input_lane;
      end else if (!spare_valid_next) begin
        spare_lane <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && spare_valid) begin
      head_port <= spare_port;
      head_tag <= spare_tag;
      head_beat <= spare_beat;
      head_write <= spare_write;
    end else if ((pop || !head_valid) && push) begin
      head_port <= chan_rsp_port;
      head_tag <= chan_rsp_tag;
      head_beat <= chan_rsp_beat;
      head_write <= chan_rsp_write;
    end
  end

  always_ff @(posedge clk) begin
    if (push && head_valid && (spare_valid_next && (!spare_valid || pop))) begin
      spare_port <= chan_rsp_port;
      spare_tag <= chan_rsp_tag;
      spare_beat <= chan_rsp_beat;
      spare_write <= chan_rsp_write;
    end
  end

  // data entries load whenever their slot is free, so the late chan_rsp_valid stays off the wide enables;
  // an entry loaded without a push is left invalid and never read
  always_ff @(posedge clk) begin
    if (pop && spare_valid) begin
      head_data <= spare_data;
    end else if (pop || !head_valid) begin
      head_data <= chan_rsp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && (spare_valid ? pop : !pop)) begin
      spare_data <= chan_rsp_data;
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for_port[p] = |{head_lane[2 * p +: 2], spare_lane[2 * p +: 2]};
    end
  end

  // checks, armed by the first reset so that a random start state does not trip them
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (!(push && head_valid && spare_valid && !pop)));
  assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (!(spare_valid && !head_valid)));
  assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (head_valid == |head_lane));

endmodule
