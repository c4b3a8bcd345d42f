module mxb_allocator #(
  parameter int DEPTH = 9
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [7:0][7:0] voq_valid,
  input  logic [7:0][7:0] voq_write,
  input  logic [7:0][7:0] voq_complete,
  input  logic [7:0][2:0] open_write_beats,
  input  logic [7:0]      credit_pulse,
  output logic [7:0]      issue_valid,
  output logic [7:0][7:0] issue_hot,
  output logic [7:0]      xbar_valid,
  output logic [7:0][2:0] xbar_port,
  output logic [7:0]      alloc_port_busy,
  output logic [3:0]      alloc_pair_busy,
  output logic [7:0][5:0] space_count
);

  localparam int SPACE_MAX = DEPTH + 15;
  localparam int SPACE_W = $clog2(SPACE_MAX + 2);

  // bits strictly above the one-hot position, the next round-robin start
  function automatic logic [7:0] above(input logic [7:0] onehot);
    logic [7:0] mask;
    mask[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      mask[i] = mask[i-1] | onehot[i-1];
    end
    return mask;
  endfunction

  // round-robin order as a matrix: row j holds the positions served before j, those from the start
  // upwards and then those below it
  function automatic logic [7:0][7:0] ahead_of(input logic [7:0] start);
    logic [7:0][7:0] ahead;
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        ahead[j][i] = (start[i] & ~start[j]) | (start[i] == start[j] && i < j);
      end
    end
    return ahead;
  endfunction

  // a requester wins when nobody ahead of it asks, so the pick is two gates deep
  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [7:0][7:0] ahead);
    logic [7:0] pick;
    for (int j = 0; j < 8; j++) begin
      pick[j] = request[j] & ~|(request & ahead[j]);
    end
    return pick;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      index = index | ({3{onehot[i]}} & 3'(i));
    end
    return index;
  endfunction

  // round-robin start masks; bit 0 is never set, so it is not stored
  logic [7:0][7:1]         grant_start;
  logic [7:0][7:1]         accept_start;

  // state
  logic [7:0][7:0]         issue_mask;
  logic [7:0]              port_locked;
  logic [7:0][7:0]         lock_chan;
  logic [7:0][1:0]         beats_sent;
  logic [7:0]              write_complete;
  logic [7:0]              chan_locked;
  logic [7:0][SPACE_W-1:0] space;
  logic [7:0]              space_nonzero;
  logic [7:0]              stage0_valid;
  logic [7:0][2:0]         stage0_port;
  logic [7:0]              stage1_valid;
  logic [7:0][2:0]         stage1_port;

  // match
  logic [7:0][7:0] eligible;
  logic [7:0][7:0][7:0] grant_ahead;
  logic [7:0][7:0][7:0] accept_ahead;
  logic [7:0][7:0] request;
  logic [7:0][7:0] request_by_chan;
  logic [7:0][7:0] grant;
  logic [7:0][7:0] grant_by_port;
  logic [7:0][7:0] accept;
  logic [7:0]      accepted;
  logic [7:0][7:0] grant_above;
  logic [7:0][7:0] accept_above;
  logic [7:0]      accepted_write;
  logic [7:0]      port_granted;
  logic [7:0]      beat_ready;
  logic [7:0]      data_issue;
  logic [7:0]      last_beat;
  logic [7:0][7:0] issue_next;
  logic [7:0]      issue_valid_next;
  logic [7:0][7:0] chan_port_hot;
  logic [7:0]      chan_issue;
  logic [7:0]      chan_lock_set;
  logic [7:0]      chan_lock_clear;
  logic [7:0][SPACE_W-1:0] space_plus;
  logic [7:0][SPACE_W-1:0] space_less;
  logic [7:0]      nonzero_keep;
  logic [7:0]      nonzero_less;

  // everything but the port summaries comes from registers here, ahead of the match
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < 8; c++) begin
        eligible[p][c] = ~issue_mask[p][c] & ~port_locked[p] & ~chan_locked[c] & space_nonzero[c];
      end
    end
    for (int i = 0; i < 8; i++) begin
      grant_ahead[i] = ahead_of({grant_start[i], 1'b0});
      accept_ahead[i] = ahead_of({accept_start[i], 1'b0});
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < 8; c++) begin
        request[p][c] = voq_valid[p][c] & eligible[p][c];
        request_by_chan[c][p] = request[p][c];
      end
    end

    for (int c = 0; c < 8; c++) begin
      grant[c] = round_robin(request_by_chan[c], grant_ahead[c]);
    end

    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < 8; c++) begin
        grant_by_port[p][c] = grant[c][p];
      end
    end

    // a port with any grant accepts one, so its issue does not wait for the accept pick
    for (int p = 0; p < 8; p++) begin
      accept[p] = round_robin(grant_by_port[p], accept_ahead[p]);
      accepted_write[p] = |(accept[p] & voq_write[p]);
      port_granted[p] = |grant_by_port[p];
    end

    for (int i = 0; i < 8; i++) begin
      grant_above[i] = above(grant[i]);
      accept_above[i] = above(accept[i]);
    end

    for (int c = 0; c < 8; c++) begin
      accepted[c] = 1'b0;
      for (int p = 0; p < 8; p++) begin
        accepted[c] = accepted[c] | accept[p][c];
      end
    end
  end

  // data beats of locked writes
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      beat_ready[p] = write_complete[p] | (open_write_beats[p] > {1'b0, beats_sent[p]});
      data_issue[p] = port_locked[p] & beat_ready[p] & |(lock_chan[p] & space_nonzero);
      last_beat[p] = data_issue[p] & (beats_sent[p] == 2'd3);
      issue_next[p] = accept[p] | (lock_chan[p] & {8{data_issue[p]}});
      issue_valid_next[p] = port_granted[p] | data_issue[p];
    end

    for (int c = 0; c < 8; c++) begin
      chan_lock_set[c] = 1'b0;
      chan_lock_clear[c] = 1'b0;
      for (int p = 0; p < 8; p++) begin
        chan_port_hot[c][p] = issue_next[p][c];
        chan_lock_set[c] = chan_lock_set[c] | (accept[p][c] & voq_write[p][c]);
        chan_lock_clear[c] = chan_lock_clear[c] | (last_beat[p] & lock_chan[p][c]);
      end
      chan_issue[c] = |chan_port_hot[c];
    end
  end

  // issue registers
  // the port regions get their own copy of the one-hot issue, so that the mask stays next to the match
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_mask <= '0;
      issue_valid <= '0;
      issue_hot <= '0;
      alloc_port_busy <= '0;
    end else begin
      issue_mask <= issue_next;
      issue_valid <= issue_valid_next;
      issue_hot <= issue_next;
      alloc_port_busy <= issue_valid_next | issue_valid;
    end
  end

  // round-robin pointers move only on an accepted grant
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_start <= '0;
      accept_start <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (accepted[c]) begin
          grant_start[c] <= grant_above[c][7:1];
        end
      end
      for (int p = 0; p < 8; p++) begin
        if (port_granted[p]) begin
          accept_start[p] <= accept_above[p][7:1];
        end
      end
    end
  end

  // write lock
  always_ff @(posedge clk) begin
    if (rst) begin
      port_locked <= '0;
      lock_chan <= '0;
      beats_sent <= '0;
      write_complete <= '0;
      chan_locked <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (accepted_write[p]) begin
          port_locked[p] <= 1'b1;
          lock_chan[p] <= accept[p];
          beats_sent[p] <= 2'd0;
          write_complete[p] <= |(accept[p] & voq_complete[p]) | (open_write_beats[p] == 3'd4);
        end else begin
          if (last_beat[p]) begin
            port_locked[p] <= 1'b0;
          end
          if (data_issue[p]) begin
            beats_sent[p] <= beats_sent[p] + 2'd1;
          end
          if (port_locked[p] && open_write_beats[p] == 3'd4) begin
            write_complete[p] <= 1'b1;
          end
        end
      end
      chan_locked <= (chan_locked & ~chan_lock_clear) | chan_lock_set;
    end
  end

  // space counts, read only by the top's checks
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      space_count[c] = 6'(space[c]);
    end
  end

  // channel queue space, both next values made before the match picks one
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      space_plus[c] = credit_pulse[c] ? space[c] + SPACE_W'(1) : space[c];
      space_less[c] = credit_pulse[c] ? space[c] : space[c] - SPACE_W'(1);
      nonzero_keep[c] = credit_pulse[c] | space_nonzero[c];
      nonzero_less[c] = credit_pulse[c] ? space_nonzero[c] : space[c] >= SPACE_W'(2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 8; c++) begin
        space[c] <= SPACE_W'(DEPTH);
      end
      space_nonzero <= '1;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (chan_issue[c]) begin
          space[c] <= space_less[c];
          space_nonzero[c] <= nonzero_less[c];
        end else begin
          space[c] <= space_plus[c];
          space_nonzero[c] <= nonzero_keep[c];
        end
      end
    end
  end

  // beat position towards the pairs
  always_ff @(posedge clk) begin
    if (rst) begin
      stage0_valid <= '0;
      stage0_port <= '0;
      stage1_valid <= '0;
      stage1_port <= '0;
      xbar_valid <= '0;
      xbar_port <= '0;
      alloc_pair_busy <= '0;
    end else begin
      stage0_valid <= chan_issue;
      for (int c = 0; c < 8; c++) begin
        stage0_port[c] <= encode(chan_port_hot[c]);
      end
      stage1_valid <= stage0_valid;
      stage1_port <= stage0_port;
      xbar_valid <= stage1_valid;
      xbar_port <= stage1_port;
      for (int q = 0; q < 4; q++) begin
        alloc_pair_busy[q] <= |{chan_issue[2*q+:2], stage0_valid[2*q+:2], stage1_valid[2*q+:2]};
      end
    end
  end

  // checks, armed by the first reset so that a random start state does not trip them
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : gen_check
    assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (space[c] <= SPACE_W'(SPACE_MAX)));
    assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (!(chan_issue[c] && space_plus[c] == '0)));
    assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (space_nonzero[c] == (space[c] != '0)));
    assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || ((chan_port_hot[c] & (chan_port_hot[c] - 8'd1)) == '0));
  end

endmodule
