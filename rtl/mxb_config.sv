module mxb_config (
  input  logic       clk,
  input  logic       rst,
  input  logic       ring_rst_n,
  input  logic [7:0] port_idle,
  input  logic       load_ack,
  input  logic       change_pending,
  input  logic [2:0] xfer_shift,
  input  logic [7:0] xfer_mask,
  output logic       load_req,
  output logic       hdr_block,
  output logic [2:0] cfg_shift,
  output logic [7:0] cfg_mask
);

  typedef enum logic [2:0] {
    QUIESCE,
    WAIT_ACK_LOW,
    REQUEST,
    RELEASE,
    SETTLE,
    RUN
  } state_t;

  state_t     state;
  logic [1:0] block_cycles;
  logic [1:0] settle_cycles;
  logic       all_idle;
  logic       ack_sync;
  logic       pending_sync;
  logic       ring_reset_sync;

  mxb_sync2 u_ack_sync (
    .clk (clk),
    .d   (load_ack),
    .q   (ack_sync)
  );

  mxb_sync2 u_pending_sync (
    .clk (clk),
    .d   (change_pending),
    .q   (pending_sync)
  );

  // the ring reset pin itself, so that no load starts while the ring node may not yet have taken its reset
  mxb_sync2 u_ring_reset_sync (
    .clk (clk),
    .d   (~ring_rst_n),
    .q   (ring_reset_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      all_idle <= 1'b0;
    end else begin
      all_idle <= &port_idle;
    end
  end

  // hdr_block must have reached every ingress for three cycles before idle is trusted.
  // A load starts only while the ring reset pin is seen high: asserted for its minimum length, the pin has then
  // reset the ring node, whose acknowledge has crossed low. After the acknowledge is seen low, SETTLE waits three
  // cycles before change_pending is read. A ring reset moves both at one ring_clk edge; each path is bounded to
  // one cycle, and a first stage may resolve a cycle late, so their first stages take the change at most three
  // edges apart, and the decision does not rest on the order in which they arrive.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= QUIESCE;
      hdr_block <= 1'b1;
      block_cycles <= '0;
      settle_cycles <= '0;
      load_req <= 1'b0;
      cfg_shift <= '0;
      cfg_mask <= '0;
    end else begin
      if (hdr_block && block_cycles != 2'd3) begin
        block_cycles <= block_cycles + 2'd1;
      end
      case (state)
        QUIESCE: begin
          if (block_cycles == 2'd3 && all_idle && !ring_reset_sync) begin
            state <= WAIT_ACK_LOW;
          end
        end
        WAIT_ACK_LOW: begin
          if (!ack_sync) begin
            load_req <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            cfg_shift <= xfer_shift;
            cfg_mask <= xfer_mask;
            load_req <= 1'b0;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!ack_sync) begin
            settle_cycles <= '0;
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (settle_cycles != 2'd2) begin
            settle_cycles <= settle_cycles + 2'd1;
          end else if (pending_sync) begin
            state <= QUIESCE;
          end else begin
            hdr_block <= 1'b0;
            state <= RUN;
          end
        end
        default: begin
          if (pending_sync) begin
            hdr_block <= 1'b1;
            block_cycles <= '0;
            state <= QUIESCE;
          end
        end
      endcase
    end
  end

endmodule
