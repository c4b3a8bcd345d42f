module mxb_reorder_buffer (
  input  logic              clk,
  input  logic              rst,
  input  logic [1:0]        lane_valid,
  input  logic [1:0][6:0]   lane_tag,
  input  logic [1:0]        lane_beat,
  input  logic [1:0]        lane_write,
  input  logic              tag_assign,
  output logic [3:0]        bank_enable,
  output logic [3:0]        bank_write,
  output logic [3:0][5:0]   bank_addr,
  input  logic [3:0][255:0] bank_rdata,
  input  logic [2:0]        queue_count,
  output logic              drain_busy,
  output logic              push_valid,
  output logic [255:0]      push_data,
  output logic [6:0]        push_tag,
  output logic              push_last,
  output logic              push_write
);

  // arrival bits per tag
  logic [127:0] got_first;
  logic [127:0] got_second;
  logic [127:0] got_ack;
  logic [127:0] set_first;
  logic [127:0] set_second;
  logic [127:0] set_ack;

  // drain head and its arrival bits
  logic [6:0] drain_tag;
  logic [6:0] following_tag;
  logic drain_beat;
  logic head_first;
  logic head_second;
  logic head_ack;
  logic [2:0] head_set;
  logic [2:0] following_set;
  logic [2:0] following_got;

  logic drain_lane;
  logic conflict;
  logic room;
  logic want_read;
  logic issue;
  logic issue_read;
  logic tag_drained;

  // drain pipeline, macro read straight into the output queue
  logic read_valid;
  logic [6:0] read_tag;
  logic read_last;
  logic read_write;

  logic [1:0] lane_to_macro;

  // arrivals
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_to_macro[l] = lane_valid[l] && !lane_write[l];
    end
    set_first = '0;
    set_second = '0;
    set_ack = '0;
    for (int l = 0; l < 2; l++) begin
      set_first[lane_tag[l]] = set_first[lane_tag[l]] | (lane_to_macro[l] && !lane_beat[l]);
      set_second[lane_tag[l]] = set_second[lane_tag[l]] | (lane_to_macro[l] && lane_beat[l]);
      set_ack[lane_tag[l]] = set_ack[lane_tag[l]] | (lane_valid[l] && lane_write[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      got_first <= '0;
      got_second <= '0;
      got_ack <= '0;
    end else begin
      got_first <= got_first | set_first;
      got_second <= got_second | set_second;
      got_ack <= got_ack | set_ack;
      if (tag_drained) begin
        got_first[drain_tag] <= 1'b0;
        got_second[drain_tag] <= 1'b0;
        got_ack[drain_tag] <= 1'b0;
      end
    end
  end

  // drain decision
  assign drain_lane = drain_tag[0];
  assign conflict = lane_to_macro[drain_lane] && lane_tag[drain_lane][1] == drain_tag[1];
  assign room = {1'b0, queue_count} + {3'd0, read_valid} < 4'd4;
  assign want_read = drain_beat ? head_second : head_first;
  assign issue = room && (head_ack || (want_read && !conflict));
  assign issue_read = issue && !head_ack;
  assign tag_drained = issue && (head_ack || drain_beat);
  assign drain_busy = read_valid;

  // head bits with write-through of this edge's arrivals and a lookahead for the next tag
  // following_tag holds drain_tag + 1, so the lookup starts at a register
  assign following_got = {got_ack[following_tag], got_second[following_tag], got_first[following_tag]};

  always_comb begin
    head_set = '0;
    following_set = '0;
    for (int l = 0; l < 2; l++) begin
      if (lane_tag[l] == drain_tag) begin
        head_set = head_set | {lane_valid[l] && lane_write[l], lane_to_macro[l] && lane_beat[l], lane_to_macro[l] && !lane_beat[l]};
      end
      if (lane_tag[l] == following_tag) begin
        following_set = following_set | {lane_valid[l] && lane_write[l], lane_to_macro[l] && lane_beat[l], lane_to_macro[l] && !lane_beat[l]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_tag <= '0;
      following_tag <= 7'd1;
      drain_beat <= 1'b0;
      head_first <= 1'b0;
      head_second <= 1'b0;
      head_ack <= 1'b0;
    end else if (tag_drained) begin
      drain_tag <= following_tag;
      following_tag <= following_tag + 7'd1;
      drain_beat <= 1'b0;
      {head_ack, head_second, head_first} <= following_got | following_set;
    end else begin
      drain_beat <= drain_beat || issue_read;
      {head_ack, head_second, head_first} <= {head_ack, head_second, head_first} | head_set;
    end
  end

  // bank ports, lane writes first
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = lane_to_macro[b % 2] && lane_tag[b % 2][1] == b[1];
      bank_enable[b] = bank_write[b] || (issue_read && drain_tag[1:0] == b[1:0]);
      if (bank_write[b]) begin
        bank_addr[b] = {lane_tag[b % 2][6:2], lane_beat[b % 2]};
      end else begin
        bank_addr[b] = {drain_tag[6:2], drain_beat};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_tag <= '0;
      read_last <= 1'b0;
      read_write <= 1'b0;
    end else begin
      read_valid <= issue;
      read_tag <= drain_tag;
      read_last <= head_ack || drain_beat;
      read_write <= head_ack;
    end
  end

  // the output queue takes the macro output, zero for an acknowledge
  assign push_valid = read_valid;
  assign push_tag = read_tag;
  assign push_last = read_last;
  assign push_write = read_write;
  assign push_data = read_write ? '0 : bank_rdata[read_tag[1:0]];

  // checks, armed by the first reset so that a random start state does not trip them
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  logic [1:0] already;
  logic [7:0] waiting_tags;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_tags <= '0;
    end else begin
      waiting_tags <= waiting_tags + {7'd0, tag_assign} - {7'd0, tag_drained};
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (lane_write[l]) begin
        already[l] = got_first[lane_tag[l]] || got_second[lane_tag[l]] || got_ack[lane_tag[l]];
      end else if (lane_beat[l]) begin
        already[l] = got_second[lane_tag[l]] || got_ack[lane_tag[l]];
      end else begin
        already[l] = got_first[lane_tag[l]] || got_ack[lane_tag[l]];
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_check
    tag_outstanding: assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (!lane_valid[l] || {1'b0, lane_tag[l] - drain_tag} < waiting_tags))
      else $error("response beat for a tag that is not outstanding");
    beat_once: assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (!lane_valid[l] || !already[l]))
      else $error("response beat arrives twice");
    lane_parity: assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (!lane_valid[l] || lane_tag[l][0] == l[0]))
      else $error("response beat in the wrong lane");
  end

endmodule
