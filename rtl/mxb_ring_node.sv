module mxb_ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic       load_req,
  output logic       load_ack,
  output logic       change_pending,
  output logic [2:0] xfer_shift,
  output logic [7:0] xfer_mask
);

  import mxb_pkg::*;

  logic       ring_rst;
  logic       load_req_sync;
  logic [1:0] byte_index;
  logic       serve;
  logic       serve_write;
  logic [7:0] address;
  logic [2:0] hash_shift;
  logic [7:0] hash_mask;
  logic [2:0] applied_shift;
  logic [7:0] applied_mask;
  logic [7:0] read_value;
  logic [7:0] out_next;
  logic       target;
  logic       write_now;
  logic       control_set;

  mxb_sync2 u_reset_sync (
    .clk (ring_clk),
    .d   (~ring_rst_n),
    .q   (ring_rst)
  );

  mxb_sync2 u_load_req_sync (
    .clk (ring_clk),
    .d   (load_req),
    .q   (load_req_sync)
  );

  // register read
  always_comb begin
    case (address)
      REG_ID: read_value = ID_VALUE;
      REG_HASH_SHIFT: read_value = {5'd0, hash_shift};
      REG_HASH_MASK: read_value = hash_mask;
      REG_CONTROL: read_value = {7'd0, change_pending};
      REG_APPLIED_SHIFT: read_value = {5'd0, applied_shift};
      REG_APPLIED_MASK: read_value = applied_mask;
      default: read_value = 8'd0;
    endcase
  end

  // frame byte handling
  assign target = ~ring_in_data[6] & (ring_in_data[5:0] == 6'd0);
  assign write_now = ring_in_valid & (byte_index == 2'd2) & serve & serve_write;
  assign control_set = write_now & (address == REG_CONTROL) & ring_in_data[0];

  always_comb begin
    out_next = ring_in_data;
    if (byte_index == 2'd0) begin
      if (target) begin
        out_next[6] = 1'b1;
      end else if (!ring_in_data[6]) begin
        out_next[5:0] = ring_in_data[5:0] - 6'd1;
      end
    end else if (byte_index == 2'd2 && serve && !serve_write) begin
      out_next = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      byte_index <= '0;
      serve <= 1'b0;
      serve_write <= 1'b0;
      address <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= out_next;
        byte_index <= (byte_index == 2'd2) ? 2'd0 : byte_index + 2'd1;
        if (byte_index == 2'd0) begin
          serve <= target;
          serve_write <= ring_in_data[7];
        end
        if (byte_index == 2'd1) begin
          address <= ring_in_data;
        end
      end
    end
  end

  // registers
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      hash_shift <= '0;
      hash_mask <= '0;
    end else if (write_now) begin
      if (address == REG_HASH_SHIFT) begin
        hash_shift <= ring_in_data[2:0];
      end
      if (address == REG_HASH_MASK) begin
        hash_mask <= ring_in_data;
      end
    end
  end

  // load handshake with the crossbar shadow
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      load_ack <= 1'b0;
      change_pending <= 1'b1;
      applied_shift <= '0;
      applied_mask <= '0;
    end else begin
      if (load_req_sync && !load_ack) begin
        load_ack <= 1'b1;
        applied_shift <= hash_shift;
        applied_mask <= hash_mask;
        change_pending <= control_set;
      end else begin
        if (!load_req_sync && load_ack) begin
          load_ack <= 1'b0;
        end
        if (control_set) begin
          change_pending <= 1'b1;
        end
      end
    end
  end

  // held while load_ack is high, so the shadow samples it without a synchronizer
  always_ff @(posedge ring_clk) begin
    if (!ring_rst && load_req_sync && !load_ack) begin
      xfer_shift <= hash_shift;
      xfer_mask <= hash_mask;
    end
  end

endmodule
