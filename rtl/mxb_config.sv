module mxb_config (
  input  logic       clk,
  input  logic       rst,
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
    RUN
  } state_t;

  state_t     state;
  logic [1:0] block_cycles;
  logic       all_idle;
  logic       ack_sync;
  logic       pending_sync;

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

  always_ff @(posedge clk) begin
    if (rst) begin
      all_idle <= 1'b0;
    end else begin
      all_idle <= &port_idle;
    end
  end

  // hdr_block must have reached every ingress for three cycles before idle is trusted
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= QUIESCE;
      hdr_block <= 1'b1;
      block_cycles <= '0;
      load_req <= 1'b0;
      cfg_shift <= '0;
      cfg_mask <= '0;
    end else begin
      if (hdr_block && block_cycles != 2'd3) begin
        block_cycles <= block_cycles + 2'd1;
      end
      case (state)
        QUIESCE: begin
          if (block_cycles == 2'd3 && all_idle) begin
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
            if (pending_sync) begin
              state <= QUIESCE;
            end else begin
              hdr_block <= 1'b0;
              state <= RUN;
            end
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
