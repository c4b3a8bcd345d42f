// bad input for scripts/check_targets.py, with one of three xbar_clk flops gated and three of seven cells SLVT
module wolin_mxb (xbar_clk, ring_clk, scan_en, data_in, data_out);
 input xbar_clk;
 input ring_clk;
 input scan_en;
 input data_in;
 output data_out;

 wire gated_clock;
 wire buffered_clock;
 wire enable;
 wire stage0;
 wire stage1;
 wire stage2;

 ICGx2_ASAP7_75t_R \u_clocking.u_gate_port0.u_icg  (.ENA(enable),
    .GCLK(gated_clock),
    .SE(scan_en),
    .CLK(xbar_clk));
 BUFx2_ASAP7_75t_R clock_buffer (.A(xbar_clk),
    .Y(buffered_clock));
 SDFHx1_ASAP7_75t_R \u_port0.u_ingress.ingress_valid  (.CLK(xbar_clk),
    .D(data_in),
    .QN(stage0),
    .SE(scan_en),
    .SI(data_in));
 SDFHx1_ASAP7_75t_SL \u_port0.u_ingress.transport_valid  (.CLK(gated_clock),
    .D(stage0),
    .QN(stage1),
    .SE(scan_en),
    .SI(stage0));
 SDFHx1_ASAP7_75t_SL \u_allocator.issue_valid  (.CLK(buffered_clock),
    .D(stage1),
    .QN(enable),
    .SE(scan_en),
    .SI(stage1));
 SDFHx1_ASAP7_75t_SL \u_ring.frame_valid  (.CLK(ring_clk),
    .D(enable),
    .QN(stage2),
    .SE(scan_en),
    .SI(enable));
 BUFx2_ASAP7_75t_R output_buffer (.A(stage2),
    .Y(data_out));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
