`timescale 1ns/1ps

module fourstate_tb;

  logic xbar_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic xbar_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] port_req_valid = '0;
  logic [7:0] port_req_ready;
  logic [7:0][127:0] port_req_data = '0;
  logic [7:0] port_rsp_valid;
  logic [7:0] port_rsp_ready = '1;
  logic [7:0][255:0] port_rsp_data;
  logic [7:0][6:0] port_rsp_tag;
  logic [7:0] port_rsp_last;
  logic [7:0] port_rsp_write;
  logic [7:0] chan_req_valid;
  logic [7:0][127:0] chan_req_data;
  logic [7:0] chan_req_credit = '0;
  logic [7:0] chan_rsp_ready;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [15:0] scan_out;
  logic scan_ring_out;

  wolin_mxb dut (
    .xbar_clk       (xbar_clk),
    .xbar_rst_n     (xbar_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .port_req_valid (port_req_valid),
    .port_req_ready (port_req_ready),
    .port_req_data  (port_req_data),
    .port_rsp_valid (port_rsp_valid),
    .port_rsp_ready (port_rsp_ready),
    .port_rsp_data  (port_rsp_data),
    .port_rsp_tag   (port_rsp_tag),
    .port_rsp_last  (port_rsp_last),
    .port_rsp_write (port_rsp_write),
    .chan_req_valid (chan_req_valid),
    .chan_req_data  (chan_req_data),
    .chan_req_credit(chan_req_credit),
    .chan_rsp_valid (8'h00),
    .chan_rsp_ready (chan_rsp_ready),
    .chan_rsp_data  ('0),
    .chan_rsp_port  ('0),
    .chan_rsp_tag   ('0),
    .chan_rsp_beat  (8'h00),
    .chan_rsp_write (8'h00),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_ring_in   (1'b0),
    .scan_out       (scan_out),
    .scan_ring_out  (scan_ring_out)
  );

  always begin
    #0.416 xbar_clk = 1'b1;
    #0.417 xbar_clk = 1'b0;
  end

  always begin
    #2.0 ring_clk = 1'b1;
    #2.0 ring_clk = 1'b0;
  end

  // checks start at the third edge after each pin rises
  int xbar_edges = 0;
  int ring_edges = 0;
  int unknown = 0;

  always @(posedge xbar_clk) begin
    if (xbar_rst_n) begin
      xbar_edges <= xbar_edges + 1;
    end
    if (xbar_edges >= 3 && $isunknown({port_req_ready, port_rsp_valid, chan_req_valid, chan_rsp_ready})) begin
      unknown++;
      $error("unknown control output %0d edges after xbar_rst_n rose: port_req_ready %b port_rsp_valid %b chan_req_valid %b chan_rsp_ready %b",
             xbar_edges, port_req_ready, port_rsp_valid, chan_req_valid, chan_rsp_ready);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      ring_edges <= ring_edges + 1;
    end
    if (ring_edges >= 3 && $isunknown(ring_out_valid)) begin
      unknown++;
      $error("ring_out_valid unknown %0d edges after ring_rst_n rose", ring_edges);
    end
  end

  // credits from the fourth edge, then one read a port once the ports are ready
  initial begin
    repeat (8) @(negedge xbar_clk);
    xbar_rst_n = 1'b1;
  end

  initial begin
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  initial begin
    wait (xbar_rst_n);
    wait (xbar_edges == 3);
    @(negedge xbar_clk);
    for (int pulse = 0; pulse < 15; pulse++) begin
      chan_req_credit = '1;
      @(negedge xbar_clk);
    end
    chan_req_credit = '0;
  end

  initial begin
    wait (xbar_rst_n && ring_rst_n);
    for (int waited = 0; waited < 400 && port_req_ready !== 8'hff; waited++) begin
      @(negedge xbar_clk);
    end
    if (port_req_ready !== 8'hff) begin
      $error("port_req_ready is %b 400 cycles after reset", port_req_ready);
    end else begin
      for (int p = 0; p < 8; p++) begin
        port_req_data[p] = '0;
        port_req_data[p][97:64] = 34'(p * 9);
      end
      port_req_valid = '1;
      @(negedge xbar_clk);
      port_req_valid = '0;
    end
    repeat (200) @(negedge xbar_clk);
    $display("port_req_ready %b port_rsp_valid %b chan_req_valid %b chan_rsp_ready %b ring_out_valid %b", port_req_ready,
             port_rsp_valid, chan_req_valid, chan_rsp_ready, ring_out_valid);
    if (unknown == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d samples with an unknown control output", unknown);
    end
    $finish;
  end

  initial begin
    #2000;
    $error("four-state run did not finish");
    $finish;
  end

endmodule
