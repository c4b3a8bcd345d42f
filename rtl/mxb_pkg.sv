package mxb_pkg;

  // sizes
  localparam int PORTS = 8;
  localparam int CHANNELS = 8;
  localparam int PAIRS = 4;
  localparam int REQ_W = 128;
  localparam int RSP_W = 256;
  localparam int TAG_W = 7;
  localparam int TAGS = 128;
  localparam int ENTRY_W = 6;
  localparam int ENTRIES = 64;
  localparam int PORT_W = 3;
  localparam int CHAN_W = 3;
  localparam int WRITE_BEATS = 4;

  // request header fields
  localparam int HDR_MASK_LSB = 0;
  localparam int HDR_ADDR_LSB = 64;
  localparam int HDR_ADDR_W = 34;
  localparam int HDR_WRITE_BIT = 98;
  localparam int HDR_PORT_LSB = 99;
  localparam int HDR_TAG_LSB = 102;

  // ring registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_HASH_SHIFT = 8'h01;
  localparam logic [7:0] REG_HASH_MASK = 8'h02;
  localparam logic [7:0] REG_CONTROL = 8'h03;
  localparam logic [7:0] REG_APPLIED_SHIFT = 8'h04;
  localparam logic [7:0] REG_APPLIED_MASK = 8'h05;
  localparam logic [7:0] ID_VALUE = 8'h4D;

  // channel hash
  function automatic logic [CHAN_W-1:0] hash_channel(
    input logic [HDR_ADDR_W-1:0] line_addr,
    input logic [2:0] shift,
    input logic [7:0] mask
  );
    logic [CHAN_W-1:0] fold;
    logic [CHAN_W-1:0] interleave;
    fold = '0;
    for (int group = 0; group < 8; group++) begin
      if (mask[group]) begin
        fold = fold ^ line_addr[10 + 3 * group +: 3];
      end
    end
    interleave = line_addr[shift +: 3];
    return interleave ^ fold;
  endfunction

endpackage
