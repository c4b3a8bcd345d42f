module mxb_reorder_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         push_valid,
  input  logic [255:0] push_data,
  input  logic [6:0]   push_tag,
  input  logic         push_last,
  input  logic         push_write,
  output logic [2:0]   queue_count,
  output logic         port_rsp_valid,
  input  logic         port_rsp_ready,
  output logic [255:0] port_rsp_data,
  output logic [6:0]   port_rsp_tag,
  output logic         port_rsp_last,
  output logic         port_rsp_write
);

  // head register at the pins and three entries behind it
  logic [2:0][255:0] entry_data;
  logic [2:0][6:0] entry_tag;
  logic [2:0] entry_last;
  logic [2:0] entry_write;
  logic [2:0] read_slot;
  logic [2:0] write_slot;
  logic [1:0] stored;

  logic pop;
  logic take;
  logic has_stored;
  logic [1:0] stored_take;
  logic [1:0] stored_keep;
  logic [2:0] write_slot_take;
  logic [2:0] write_slot_keep;
  logic valid_take;
  logic [255:0] next_data;
  logic [6:0] next_tag;
  logic next_last;
  logic next_write;

  assign pop = port_rsp_valid && port_rsp_ready;
  assign take = !port_rsp_valid || pop;
  assign queue_count = {2'd0, port_rsp_valid} + {1'b0, stored};
  assign has_stored = stored != 2'd0;

  // candidate for the head, chosen before the late ready arrives
  always_comb begin
    next_data = '0;
    next_tag = '0;
    next_last = 1'b0;
    next_write = 1'b0;
    if (has_stored) begin
      for (int i = 0; i < 3; i++) begin
        next_data = next_data | ({256{read_slot[i]}} & entry_data[i]);
        next_tag = next_tag | ({7{read_slot[i]}} & entry_tag[i]);
        next_last = next_last | (read_slot[i] & entry_last[i]);
        next_write = next_write | (read_slot[i] & entry_write[i]);
      end
    end else begin
      next_data = push_data;
      next_tag = push_tag;
      next_last = push_last;
      next_write = push_write;
    end
  end

  // next states with and without a take, so that the late ready only selects
  assign stored_take = has_stored ? stored - 2'd1 + {1'b0, push_valid} : 2'd0;
  assign stored_keep = stored + {1'b0, push_valid};
  assign write_slot_take = push_valid && has_stored ? {write_slot[1:0], write_slot[2]} : write_slot;
  assign write_slot_keep = push_valid ? {write_slot[1:0], write_slot[2]} : write_slot;
  assign valid_take = has_stored || push_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_rsp_valid <= 1'b0;
      port_rsp_tag <= '0;
      port_rsp_last <= 1'b0;
      port_rsp_write <= 1'b0;
    end else if (take) begin
      port_rsp_valid <= valid_take;
      port_rsp_tag <= next_tag;
      port_rsp_last <= next_last;
      port_rsp_write <= next_write;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      port_rsp_data <= next_data;
    end
  end

  // a push always writes the slot at write_slot, which is free whenever a push can arrive
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (push_valid && write_slot[i]) begin
        entry_data[i] <= push_data;
        entry_tag[i] <= push_tag;
        entry_last[i] <= push_last;
        entry_write[i] <= push_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 3'b001;
      write_slot <= 3'b001;
      stored <= '0;
    end else if (take) begin
      if (has_stored) begin
        read_slot <= {read_slot[1:0], read_slot[2]};
      end
      write_slot <= write_slot_take;
      stored <= stored_take;
    end else begin
      write_slot <= write_slot_keep;
      stored <= stored_keep;
    end
  end

  // checks, armed by the first reset so that a random start state does not trip them
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  queue_no_overflow: assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (!push_valid || queue_count < 3'd4))
    else $error("response output queue overflows");
  head_first: assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (port_rsp_valid || stored == 2'd0))
    else $error("response output queue head empty with entries behind it");

endmodule
