module mxb_port_ingress #(
  parameter int PORT = 0
) (
  input  logic         clk_free,
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         port_req_valid,
  output logic         port_req_ready,
  input  logic [127:0] port_req_data,
  input  logic [2:0]   cfg_shift,
  input  logic [7:0]   cfg_mask,
  input  logic         hdr_block,
  input  logic         entry_release,
  input  logic         tag_release,
  output logic         ingress_valid,
  output logic         write_due,
  output logic         link_valid,
  output logic         link_header,
  output logic         link_write,
  output logic [2:0]   link_chan,
  output logic [127:0] link_data,
  output logic         tag_assign,
  output logic         tags_outstanding,
  output logic         entries_reserved
);

  import mxb_pkg::*;

  // ungated ingress register
  logic accept;
  logic accept_header;
  logic [2:0] due_beats;
  logic [2:0] due_beats_next;
  logic ingress_header;
  logic [127:0] ingress_data;

  // reservation counts, gated
  logic [6:0] free_entries;
  logic [7:0] tag_count;
  logic [6:0] reserve;
  logic [6:0] free_entries_next;
  logic [7:0] tags_assigned;
  logic [7:0] tags_freed;
  logic [7:0] tags_assigned_next;
  logic tags_hold;
  logic tags_less;
  logic [2:0] write_chan;
  logic [6:0] next_tag;
  logic [2:0] header_chan;

  // header room, with the ingress beat and this cycle's header still uncounted
  logic pending_header;
  logic room_one;
  logic room_two;
  logic room_three;
  logic room_idle;
  logic room_accept;
  logic ready_hold;
  logic ready_taken;
  logic ready_write;
  logic ready_beat;
  logic ready_next;
  logic [2:0] due_taken;
  logic [2:0] due_write;
  logic [2:0] due_beat;

  assign accept = port_req_valid && port_req_ready;
  assign accept_header = accept && due_beats == 3'd0;
  assign write_due = due_beats != 3'd0;

  // the late valid and write bit only pick among next states made from registers
  assign due_taken = write_due ? due_beats - 3'd1 : 3'd0;
  assign due_write = write_due ? due_beats - 3'd1 : 3'd4;
  assign due_beat = port_req_data[HDR_WRITE_BIT] ? due_write : due_taken;
  assign due_beats_next = accept ? due_beat : due_beats;

  assign pending_header = ingress_valid && ingress_header;
  assign room_one = free_entries >= 7'd5 && tag_count <= 8'd127;
  assign room_two = free_entries >= 7'd10 && tag_count <= 8'd126;
  assign room_three = free_entries >= 7'd15 && tag_count <= 8'd125;
  assign room_idle = pending_header ? room_two : room_one;
  assign room_accept = pending_header ? room_three : room_two;

  // ready after no beat, after a read header or data beat, and after a write header
  assign ready_hold = !rst_early && (write_due || (!hdr_block && room_idle));
  assign ready_taken = !rst_early && (write_due ? due_beats > 3'd1 || (!hdr_block && room_idle) : !hdr_block && room_accept);
  assign ready_write = !rst_early && (write_due ? ready_taken : 1'b1);
  assign ready_beat = port_req_data[HDR_WRITE_BIT] ? ready_write : ready_taken;
  assign ready_next = accept ? ready_beat : ready_hold;

  // reset is folded into the ready candidates, so the flop takes the final select directly
  always_ff @(posedge clk_free) begin
    port_req_ready <= ready_next;
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      due_beats <= '0;
      ingress_valid <= 1'b0;
      ingress_header <= 1'b0;
    end else begin
      due_beats <= due_beats_next;
      ingress_valid <= accept;
      ingress_header <= accept_header;
    end
  end

  always_ff @(posedge clk_free) begin
    ingress_data <= port_req_data;
  end

  // transport stage with hash, tag and header fields
  assign header_chan = hash_channel(ingress_data[HDR_ADDR_LSB +: HDR_ADDR_W], cfg_shift, cfg_mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= 1'b0;
      link_header <= 1'b0;
      link_write <= 1'b0;
      link_chan <= '0;
      write_chan <= '0;
      next_tag <= '0;
    end else begin
      link_valid <= ingress_valid;
      link_header <= ingress_header;
      link_write <= ingress_header && ingress_data[HDR_WRITE_BIT];
      if (ingress_valid && ingress_header) begin
        link_chan <= header_chan;
        write_chan <= header_chan;
        next_tag <= next_tag + 7'd1;
      end else begin
        link_chan <= write_chan;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ingress_header) begin
      link_data <= {ingress_data[127:HDR_TAG_LSB + TAG_W], next_tag, PORT[PORT_W-1:0], ingress_data[HDR_PORT_LSB-1:0]};
    end else begin
      link_data <= ingress_data;
    end
  end

  // five entries for a write header, one for a read, one released per issued beat
  always_comb begin
    reserve = 7'd0;
    if (ingress_valid && ingress_header) begin
      reserve = ingress_data[HDR_WRITE_BIT] ? 7'd5 : 7'd1;
    end
  end

  assign free_entries_next = free_entries - reserve + {6'd0, entry_release};

  // tags outstanding, counted as tags assigned less tags freed
  // a tag is free once its last beat is taken on the port; that pop arrives late, so it only steps its own
  // counter and picks one of two precomputed busy flags
  assign tag_assign = ingress_valid && ingress_header;
  assign tag_count = tags_assigned - tags_freed;
  assign tags_assigned_next = tags_assigned + {7'd0, tag_assign};
  assign tags_hold = tags_assigned_next != tags_freed;
  assign tags_less = tags_assigned_next != tags_freed + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      tags_assigned <= '0;
      tags_freed <= '0;
      tags_outstanding <= 1'b0;
    end else begin
      tags_assigned <= tags_assigned_next;
      if (tag_release) begin
        tags_freed <= tags_freed + 8'd1;
        tags_outstanding <= tags_less;
      end else begin
        tags_outstanding <= tags_hold;
      end
    end
  end

  // busy flag registered from the next count, to keep the gate enable short
  always_ff @(posedge clk) begin
    if (rst) begin
      free_entries <= 7'd64;
      entries_reserved <= 1'b0;
    end else begin
      free_entries <= free_entries_next;
      entries_reserved <= free_entries_next != 7'd64;
    end
  end

  // checks, armed by the first reset so that a random start state does not trip them
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  reserve_within_buffer: assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (free_entries + {6'd0, entry_release} >= reserve))
    else $error("request buffer reservation underflow");
  release_reserved: assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (!entry_release || free_entries - reserve < 7'd64))
    else $error("entry released that was never reserved");
  tags_within_ring: assert property (@(posedge clk) rst !== 1'b0 || !checks_armed || (!tag_assign || tag_count < 8'd128 || tag_release))
    else $error("more than 128 tags outstanding");

endmodule
