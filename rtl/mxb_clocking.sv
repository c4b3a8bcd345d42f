module mxb_clocking (
  input  logic           clk,
  input  logic           rst_n_pin,
  input  logic           scan_en,
  input  logic [7:0]     port_busy,
  input  logic [7:0]     alloc_port_busy,
  input  logic [3:0][7:0] rsp_for_port,
  input  logic [3:0]     pair_busy,
  input  logic [3:0]     alloc_pair_busy,
  input  logic [7:0]     chan_rsp_valid,
  input  logic [7:0]     chan_req_credit,
  output logic           rst_early,
  output logic           rst,
  output logic [7:0]     port_clk,
  output logic [3:0]     pair_clk,
  output logic [7:0]     port_enable,
  output logic [3:0]     pair_enable
);

  logic rst_d1;
  logic [7:0] response_waiting;

  // reset synchronizer, active high out
  // rst_early clears the ready registers, and the rest of the logic takes its reset from rst one edge later,
  // so that no ready pin is high at an edge at which the logic behind it resets
  mxb_sync2 u_reset_sync (
    .clk (clk),
    .d   (~rst_n_pin),
    .q   (rst_early)
  );

  // one more open cycle after release so every gated flop sees the reset
  always_ff @(posedge clk) begin
    rst <= rst_early;
    rst_d1 <= rst;
  end

  assign response_waiting = rsp_for_port[0] | rsp_for_port[1] | rsp_for_port[2] | rsp_for_port[3];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_enable[p] = port_busy[p] | alloc_port_busy[p] | response_waiting[p] | rst | rst_d1;
    end
    for (int q = 0; q < 4; q++) begin
      pair_enable[q] = pair_busy[q] | alloc_pair_busy[q] | |chan_rsp_valid[2*q+:2] | |chan_req_credit[2*q+:2] | rst_early | rst | rst_d1;
    end
  end

  mxb_clock_gate u_gate_port0 (.clk(clk), .enable(port_enable[0]), .test_enable(scan_en), .gated_clk(port_clk[0]));
  mxb_clock_gate u_gate_port1 (.clk(clk), .enable(port_enable[1]), .test_enable(scan_en), .gated_clk(port_clk[1]));
  mxb_clock_gate u_gate_port2 (.clk(clk), .enable(port_enable[2]), .test_enable(scan_en), .gated_clk(port_clk[2]));
  mxb_clock_gate u_gate_port3 (.clk(clk), .enable(port_enable[3]), .test_enable(scan_en), .gated_clk(port_clk[3]));
  mxb_clock_gate u_gate_port4 (.clk(clk), .enable(port_enable[4]), .test_enable(scan_en), .gated_clk(port_clk[4]));
  mxb_clock_gate u_gate_port5 (.clk(clk), .enable(port_enable[5]), .test_enable(scan_en), .gated_clk(port_clk[5]));
  mxb_clock_gate u_gate_port6 (.clk(clk), .enable(port_enable[6]), .test_enable(scan_en), .gated_clk(port_clk[6]));
  mxb_clock_gate u_gate_port7 (.clk(clk), .enable(port_enable[7]), .test_enable(scan_en), .gated_clk(port_clk[7]));

  mxb_clock_gate u_gate_pair0 (.clk(clk), .enable(pair_enable[0]), .test_enable(scan_en), .gated_clk(pair_clk[0]));
  mxb_clock_gate u_gate_pair1 (.clk(clk), .enable(pair_enable[1]), .test_enable(scan_en), .gated_clk(pair_clk[1]));
  mxb_clock_gate u_gate_pair2 (.clk(clk), .enable(pair_enable[2]), .test_enable(scan_en), .gated_clk(pair_clk[2]));
  mxb_clock_gate u_gate_pair3 (.clk(clk), .enable(pair_enable[3]), .test_enable(scan_en), .gated_clk(pair_clk[3]));

endmodule
