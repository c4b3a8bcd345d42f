module mxb_channel_request_queue #(
  parameter int DEPTH = 9
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              xbar_valid,
  input  logic [2:0]        xbar_port,
  input  logic [7:0][127:0] beat_data,
  input  logic              chan_req_credit,
  output logic              chan_req_valid,
  output logic [127:0]      chan_req_data,
  output logic              credit_pulse,
  output logic              nonempty
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][127:0] entry;
  logic [DEPTH-1:0]        write_hot;
  logic [DEPTH-1:0]        read_hot;
  logic [COUNT_W-1:0]      count;
  logic [3:0]              credits;
  logic                    credits_nonzero;
  logic [127:0]            selected;
  logic [127:0]            head;
  logic                    push;
  logic                    pop;
  logic [4:0]              credits_plus;

  // request crossbar column
  always_comb begin
    selected = '0;
    for (int p = 0; p < 8; p++) begin
      selected = selected | (beat_data[p] & {128{xbar_port == 3'(p)}});
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {128{read_hot[i]}});
    end
  end

  assign push = xbar_valid;
  assign pop = nonempty & credits_nonzero;

  // queue
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_hot[i]) begin
        entry[i] <= selected;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_hot <= DEPTH'(1);
      read_hot <= DEPTH'(1);
      count <= '0;
      nonempty <= 1'b0;
    end else begin
      if (push) begin
        write_hot <= {write_hot[DEPTH-2:0], write_hot[DEPTH-1]};
      end
      if (pop) begin
        read_hot <= {read_hot[DEPTH-2:0], read_hot[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + COUNT_W'(1);
        nonempty <= 1'b1;
      end else if (pop && !push) begin
        count <= count - COUNT_W'(1);
        nonempty <= count != COUNT_W'(1);
      end
    end
  end

  // credits and output register
  assign credits_plus = {1'b0, credits} + 5'(chan_req_credit);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
      credits_nonzero <= 1'b0;
      credit_pulse <= 1'b0;
      chan_req_valid <= 1'b0;
    end else begin
      if (pop) begin
        credits <= 4'(credits_plus - 5'd1);
        credits_nonzero <= credits_plus >= 5'd2;
      end else begin
        credits <= 4'(credits_plus);
        credits_nonzero <= credits_plus != 5'd0;
      end
      credit_pulse <= chan_req_credit;
      chan_req_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      chan_req_data <= head;
    end
  end

  // checks, armed by the first reset so that a random start state does not trip them
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (!(push && count == COUNT_W'(DEPTH))));
  assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (count <= COUNT_W'(DEPTH)));
  assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (nonempty == (count != '0)));
  assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (credits_plus <= 5'd15));
  assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (credits_nonzero == (credits != '0)));

endmodule
