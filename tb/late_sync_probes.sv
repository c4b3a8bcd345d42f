// Checks of the late-synchronizer build that look inside the design, and the ring node's power-up state that
// acknowledges a load before its reset takes effect. The bench that the sign-off runs sees the pins alone.
module late_sync_probes;

  bit early_seen = 0;
  bit early_missed = 0;

  // ring node power-up state
  initial begin
    if ($test$plusargs("ring_start_forced")) begin
      wolin_mxb_tb.dut.u_ring.load_ack = 1'b0;
      wolin_mxb_tb.dut.u_ring.change_pending = 1'b0;
      wolin_mxb_tb.dut.u_ring.u_load_req_sync.sync_stage1 = 1'b1;
      wolin_mxb_tb.dut.u_ring.u_load_req_sync.sync_stage2 = 1'b0;
      wolin_mxb_tb.dut.u_ring.u_reset_sync.sync_stage1 = 1'b0;
      wolin_mxb_tb.dut.u_ring.u_reset_sync.sync_stage2 = 1'b0;
      wolin_mxb_tb.dut.u_ring.hash_shift = 3'd5;
      wolin_mxb_tb.dut.u_ring.hash_mask = 8'ha5;
    end
  end

  always @(posedge wolin_mxb_tb.xbar_clk) begin
    // rst_early no later than the second edge after the fall, the third behind a late first stage
    if (wolin_mxb_tb.xbar_level == 1'b0 && wolin_mxb_tb.xbar_edges == 1) begin
      early_seen = 0;
      early_missed = 0;
    end
    if (wolin_mxb_tb.xbar_level == 1'b0 && !early_seen && !early_missed) begin
      if (wolin_mxb_tb.dut.u_clocking.rst_early === 1'b1) begin
        early_seen = 1;
        if (wolin_mxb_tb.xbar_edges > 2) begin
          wolin_mxb_tb.reset_edges_late++;
        end
      end else if (wolin_mxb_tb.xbar_edges >= 3) begin
        wolin_mxb_tb.errors++;
        $display("ERROR cycle %0d: rst_early low %0d edges after xbar_rst_n fell", wolin_mxb_tb.cycle,
                 wolin_mxb_tb.xbar_edges);
        early_missed = 1;
      end
    end

    // no beat taken at an edge at which the logic behind the readies takes its reset
    if (wolin_mxb_tb.dut.rst === 1'b1 &&
        (wolin_mxb_tb.port_req_ready !== 8'h00 || wolin_mxb_tb.chan_rsp_ready !== 8'h00)) begin
      wolin_mxb_tb.errors++;
      $display("ERROR cycle %0d: rst high with port_req_ready %h chan_rsp_ready %h, so the edge takes beats into logic that it resets",
               wolin_mxb_tb.cycle, wolin_mxb_tb.port_req_ready, wolin_mxb_tb.chan_rsp_ready);
    end
  end

endmodule

bind wolin_mxb_tb late_sync_probes u_late_sync_probes ();
