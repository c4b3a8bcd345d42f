module mxb_request_buffer (
  input  logic       clk,
  input  logic       rst,
  input  logic       alloc,
  output logic [5:0] link_entry,
  input  logic       link_valid,
  input  logic [2:0] link_chan,
  input  logic       link_header,
  input  logic       link_write,
  input  logic       issue_valid,
  input  logic [7:0] issue_hot,
  output logic [5:0] read_entry,
  output logic [7:0] voq_valid,
  output logic [7:0] voq_write,
  output logic [7:0] voq_complete,
  output logic [2:0] open_write_beats
);

  // free entries
  logic [63:0] free_map;
  logic [63:0] free_map_next;
  logic [7:0] group_any;
  logic [7:0][2:0] group_first;
  logic [2:0] first_group;
  logic [5:0] first_free;

  // entry links
  logic [63:0][5:0] next_entry;
  logic [63:0] next_write;

  // voq state
  logic [7:0][6:0] count;
  logic [7:0][5:0] head;
  logic [7:0][5:0] second;
  logic [7:0][5:0] tail;
  logic [7:0][2:0] position;
  logic [7:0] head_write;
  logic [7:0] second_write;

  logic [7:0][6:0] count_next;
  logic [7:0][6:0] count_up;
  logic [7:0][6:0] count_down;
  logic [7:0] nonempty_next;
  logic [7:0][5:0] head_next;
  logic [7:0][5:0] second_next;
  logic [7:0][5:0] tail_next;
  logic [7:0][2:0] position_next;
  logic [7:0] head_write_next;
  logic [7:0] second_write_next;

  logic [7:0] pop;
  logic [7:0] push;
  logic [5:0] pop_second;
  logic [5:0] third;
  logic third_write;

  // open write
  logic [2:0] open_beats_next;
  logic [5:0] open_entry;
  logic [5:0] open_entry_next;
  logic [2:0] open_chan;
  logic [2:0] open_chan_next;

  logic [7:0] voq_valid_next;
  logic [7:0] voq_write_next;
  logic [7:0] voq_complete_next;

  function automatic logic [2:0] first_set(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = i[2:0];
      end
    end
    return index;
  endfunction

  // find first free entry, two levels of eight
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |free_map[8 * g +: 8];
      group_first[g] = first_set(free_map[8 * g +: 8]);
    end
    first_group = first_set(group_any);
    first_free = {first_group, group_first[first_group]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_entry <= '0;
    end else begin
      link_entry <= first_free;
    end
  end

  // issue side
  always_comb begin
    read_entry = '0;
    pop_second = '0;
    for (int c = 0; c < 8; c++) begin
      pop[c] = issue_hot[c];
      push[c] = link_valid && link_chan == 3'(c);
      read_entry = read_entry | ({6{issue_hot[c]}} & head[c]);
      pop_second = pop_second | ({6{issue_hot[c]}} & second[c]);
    end
    third = next_entry[pop_second];
    third_write = next_write[pop_second];
  end

  always_comb begin
    free_map_next = free_map;
    if (alloc) begin
      free_map_next[first_free] = 1'b0;
    end
    if (issue_valid) begin
      free_map_next[read_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
    end else begin
      free_map <= free_map_next;
    end
  end

  // link behind the tail, unreset because a pointer is read only after the entry behind it is linked
  always_ff @(posedge clk) begin
    if (link_valid && count[link_chan] != 7'd0) begin
      next_entry[tail[link_chan]] <= link_entry;
      next_write[tail[link_chan]] <= link_write;
    end
  end

  // voq next state with write-through of a link that meets a pop
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      count_up[c] = count[c] + 7'd1;
      count_down[c] = count[c] - 7'd1;
      nonempty_next[c] = push[c] || count[c] > 7'd1 || (count[c] == 7'd1 && !pop[c]);
      if (push[c] && !pop[c]) begin
        count_next[c] = count_up[c];
      end else if (pop[c] && !push[c]) begin
        count_next[c] = count_down[c];
      end else begin
        count_next[c] = count[c];
      end
      head_next[c] = head[c];
      second_next[c] = second[c];
      tail_next[c] = tail[c];
      position_next[c] = position[c];
      head_write_next[c] = head_write[c];
      second_write_next[c] = second_write[c];

      if (push[c]) begin
        tail_next[c] = link_entry;
      end

      if (pop[c]) begin
        if (count[c] == 7'd1) begin
          head_next[c] = link_entry;
          head_write_next[c] = link_write;
        end else begin
          head_next[c] = second[c];
          head_write_next[c] = second_write[c];
        end
        if (count[c] == 7'd2) begin
          second_next[c] = link_entry;
          second_write_next[c] = link_write;
        end else begin
          second_next[c] = third;
          second_write_next[c] = third_write;
        end
        if (position[c] == 3'd0 && head_write[c]) begin
          position_next[c] = 3'd1;
        end else if (position[c] == 3'd0 || position[c] == 3'd4) begin
          position_next[c] = 3'd0;
        end else begin
          position_next[c] = position[c] + 3'd1;
        end
      end else if (push[c]) begin
        if (count[c] == 7'd0) begin
          head_next[c] = link_entry;
          head_write_next[c] = link_write;
        end
        if (count[c] == 7'd1) begin
          second_next[c] = link_entry;
          second_write_next[c] = link_write;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      head <= '0;
      second <= '0;
      tail <= '0;
      position <= '0;
      head_write <= '0;
      second_write <= '0;
    end else begin
      count <= count_next;
      head <= head_next;
      second <= second_next;
      tail <= tail_next;
      position <= position_next;
      head_write <= head_write_next;
      second_write <= second_write_next;
    end
  end

  // open write, the newest write header whose data beats are not all linked
  always_comb begin
    open_beats_next = open_write_beats;
    open_entry_next = open_entry;
    open_chan_next = open_chan;
    if (link_valid && link_header && link_write) begin
      open_beats_next = 3'd0;
      open_entry_next = link_entry;
      open_chan_next = link_chan;
    end else if (link_valid && !link_header) begin
      open_beats_next = open_write_beats + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_write_beats <= 3'd4;
      open_entry <= '0;
      open_chan <= '0;
    end else begin
      open_write_beats <= open_beats_next;
      open_entry <= open_entry_next;
      open_chan <= open_chan_next;
    end
  end

  // head summary, registered from the next state
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      voq_valid_next[c] = nonempty_next[c] && position_next[c] == 3'd0;
      voq_write_next[c] = voq_valid_next[c] && head_write_next[c];
      voq_complete_next[c] = voq_write_next[c] && !(open_beats_next != 3'd4 && open_chan_next == 3'(c) && head_next[c] == open_entry_next);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      voq_valid <= '0;
      voq_write <= '0;
      voq_complete <= '0;
    end else begin
      voq_valid <= voq_valid_next;
      voq_write <= voq_write_next;
      voq_complete <= voq_complete_next;
    end
  end

  // checks, armed by the first reset so that a random start state does not trip them
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  allocate_within_buffer: assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (!alloc || free_map != '0))
    else $error("request buffer allocates beyond its 64 entries");
  logic [7:0] voq_empty;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      voq_empty[c] = count[c] == 7'd0;
    end
  end

  pop_nonempty_voq: assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || ((issue_hot & voq_empty) == 8'd0))
    else $error("issue from an empty voq");
  issue_one_voq: assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || ($onehot0(issue_hot) && issue_valid == (issue_hot != 8'd0)))
    else $error("issue names no voq or several");
  free_entry_once: assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (!issue_valid || !free_map[read_entry]))
    else $error("issued entry is already free");
  header_after_write: assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (!(link_valid && link_header) || open_write_beats == 3'd4))
    else $error("header linked while a write is open");
  data_beat_in_write: assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (!(link_valid && !link_header) || (open_write_beats != 3'd4 && link_chan == open_chan)))
    else $error("data beat outside an open write");

endmodule
