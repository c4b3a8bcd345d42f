`timescale 1ns/1ps

module fourstate_tb;

  localparam int READY_BOUND = 400;
  localparam int ANSWER_BOUND = 300;

  // one credit per channel: the pulse at the fifth edge after xbar_rst_n rises is all that a channel holds
  // until its first request, so a pulse lost to the reset leaves that request unanswered.
  localparam int CREDIT_ALLOWANCE = 1;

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
  logic [7:0] chan_rsp_valid = '0;
  logic [7:0] chan_rsp_ready;
  logic [7:0][255:0] chan_rsp_data = '0;
  logic [7:0][2:0] chan_rsp_port = '0;
  logic [7:0][6:0] chan_rsp_tag = '0;
  logic [7:0] chan_rsp_beat = '0;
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
    .chan_rsp_valid (chan_rsp_valid),
    .chan_rsp_ready (chan_rsp_ready),
    .chan_rsp_data  (chan_rsp_data),
    .chan_rsp_port  (chan_rsp_port),
    .chan_rsp_tag   (chan_rsp_tag),
    .chan_rsp_beat  (chan_rsp_beat),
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

  // clocks
  int ring_phase_ps = 0;

  always begin
    #0.416 xbar_clk = 1'b1;
    #0.417 xbar_clk = 1'b0;
  end

  initial begin
    void'($value$plusargs("ring_phase_ps=%d", ring_phase_ps));
    #(real'(ring_phase_ps) / 1000.0);
    forever begin
      #2.0 ring_clk = 1'b1;
      #2.0 ring_clk = 1'b0;
    end
  end

  // edges since each release, checks from the third
  int xbar_edges = 0;
  int ring_edges = 0;
  bit xbar_armed = 0;
  bit ring_armed = 0;
  int unknown = 0;
  int errors = 0;

  always @(posedge xbar_clk) begin
    xbar_edges <= xbar_rst_n ? xbar_edges + 1 : 0;
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_rst_n ? ring_edges + 1 : 0;
  end

  // held outputs: the readies from the third edge after xbar_rst_n falls until at least the third after it
  // rises, the valids from the fourth until at least the fourth, from power-up on
  logic xbar_level = 1'b0;
  int level_edges = 0;
  int held = 0;

  always @(posedge xbar_clk) begin
    if (xbar_rst_n !== xbar_level) begin
      xbar_level <= xbar_rst_n;
      level_edges <= 1;
    end else if (level_edges < 1000000) begin
      level_edges <= level_edges + 1;
    end
  end

  always @(negedge xbar_clk) begin
    if (((xbar_level == 1'b0 && level_edges >= 3) || (xbar_level == 1'b1 && level_edges <= 2)) &&
        (port_req_ready !== 8'h00 || chan_rsp_ready !== 8'h00)) begin
      held++;
      if (held <= 10) begin
        $error("readies not low %0d edges after xbar_rst_n %s: port_req_ready %b chan_rsp_ready %b", level_edges,
               xbar_level ? "rose" : "fell", port_req_ready, chan_rsp_ready);
      end
    end
    if (((xbar_level == 1'b0 && level_edges >= 4) || (xbar_level == 1'b1 && level_edges <= 3)) &&
        (port_rsp_valid !== 8'h00 || chan_req_valid !== 8'h00)) begin
      held++;
      if (held <= 10) begin
        $error("valids not low %0d edges after xbar_rst_n %s: port_rsp_valid %b chan_req_valid %b", level_edges,
               xbar_level ? "rose" : "fell", port_rsp_valid, chan_req_valid);
      end
    end
  end

  always @(negedge xbar_clk) begin
    if (xbar_rst_n && xbar_edges >= 3) begin
      xbar_armed = 1;
    end
    if (xbar_armed && $isunknown({port_req_ready, port_rsp_valid, chan_req_valid, chan_rsp_ready})) begin
      unknown++;
      if (unknown <= 10) begin
        $error("unknown control output, xbar_rst_n %b, %0d edges after it rose: port_req_ready %b port_rsp_valid %b chan_req_valid %b chan_rsp_ready %b",
               xbar_rst_n, xbar_edges, port_req_ready, port_rsp_valid, chan_req_valid, chan_rsp_ready);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_edges >= 3) begin
      ring_armed = 1;
    end
    if (ring_armed && $isunknown(ring_out_valid)) begin
      unknown++;
      if (unknown <= 10) begin
        $error("ring_out_valid unknown, ring_rst_n %b, %0d edges after it rose", ring_rst_n, ring_edges);
      end
    end
  end

  // channel controllers
  logic [2:0] answer_port[8][$];
  logic [6:0] answer_tag[8][$];
  int answer_beat[8];
  int credits_owed[8];
  logic [7:0] rsp_taken = '0;
  int reads_answered = 0;

  always @(posedge xbar_clk) begin
    int last_beats;
    last_beats = 0;
    for (int p = 0; p < 8; p++) begin
      if (xbar_rst_n && port_rsp_valid[p] === 1'b1 && port_rsp_last[p] === 1'b1) begin
        last_beats++;
      end
    end
    rsp_taken <= chan_rsp_valid & chan_rsp_ready;
    reads_answered <= reads_answered + last_beats;
  end

  // credits from the fifth edge after the rise, one returned as each request arrives
  always @(negedge xbar_clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!xbar_rst_n) begin
        answer_port[c].delete();
        answer_tag[c].delete();
        answer_beat[c] = 0;
        credits_owed[c] = CREDIT_ALLOWANCE;
        chan_req_credit[c] = 1'b0;
        chan_rsp_valid[c] = 1'b0;
        continue;
      end
      if (chan_req_valid[c] === 1'b1) begin
        credits_owed[c]++;
        if ($isunknown(chan_req_data[c][108:99])) begin
          errors++;
          $error("channel %0d: header with unknown port or tag %h", c, chan_req_data[c]);
        end else begin
          answer_port[c].push_back(chan_req_data[c][101:99]);
          answer_tag[c].push_back(chan_req_data[c][108:102]);
        end
      end
      chan_req_credit[c] = xbar_edges >= 4 && credits_owed[c] > 0;
      if (chan_req_credit[c]) begin
        credits_owed[c]--;
      end
      if (rsp_taken[c]) begin
        answer_beat[c]++;
        if (answer_beat[c] == 2) begin
          answer_beat[c] = 0;
          void'(answer_port[c].pop_front());
          void'(answer_tag[c].pop_front());
        end
      end
      chan_rsp_valid[c] = answer_port[c].size() > 0;
      if (chan_rsp_valid[c]) begin
        chan_rsp_port[c] = answer_port[c][0];
        chan_rsp_tag[c] = answer_tag[c][0];
        chan_rsp_beat[c] = answer_beat[c][0];
        chan_rsp_data[c] = {8{32'(answer_beat[c] + 16 * c)}};
      end
    end
  end

  // headers refused since cleared
  bit refused = 0;

  always @(negedge xbar_clk) begin
    if (port_req_ready !== 8'hff) begin
      refused = 1;
    end
  end

  // port_req_ready after a crossbar reset: within 26 xbar_clk and 12 ring_clk cycles of the later pin's rise
  real xbar_rise_ns = 0.0;
  real ring_rise_ns = 0.0;
  real xbar_edge_ns = 0.0;

  always @(posedge xbar_rst_n) begin
    xbar_rise_ns = $realtime;
  end

  always @(posedge ring_rst_n) begin
    ring_rise_ns = $realtime;
  end

  always @(posedge xbar_clk) begin
    xbar_edge_ns = $realtime;
  end

  // steps
  task automatic wait_ready(string step, bit bounded);
    int waited;
    real later_ns;
    real limit_ns;
    waited = 0;
    while (port_req_ready !== 8'hff && waited < READY_BOUND) begin
      @(negedge xbar_clk);
      waited++;
    end
    if (port_req_ready !== 8'hff) begin
      errors++;
      $error("%s: port_req_ready is %b %0d cycles after the resets", step, port_req_ready, READY_BOUND);
      return;
    end
    $display("FOURSTATE %s: port_req_ready high %0d cycles after the last release", step, waited);
    if (bounded) begin
      later_ns = xbar_rise_ns > ring_rise_ns ? xbar_rise_ns : ring_rise_ns;
      limit_ns = 26 * 0.833 + 12 * 4.0;
      if (waited == 0 || xbar_edge_ns - later_ns > limit_ns) begin
        errors++;
        $error("%s: port_req_ready rose %0.3f ns after the later reset pin, limit %0.3f ns", step,
               xbar_edge_ns - later_ns, limit_ns);
      end
    end
  endtask

  task automatic send_reads(string step, int round);
    int answered_before;
    int waited;
    if (port_req_ready !== 8'hff) begin
      return;
    end
    answered_before = reads_answered;
    for (int p = 0; p < 8; p++) begin
      port_req_data[p] = '0;
      port_req_data[p][97:64] = 34'(p * 9 + round * 77);
    end
    port_req_valid = '1;
    @(negedge xbar_clk);
    port_req_valid = '0;
    waited = 0;
    while (reads_answered - answered_before < 8 && waited < ANSWER_BOUND) begin
      @(negedge xbar_clk);
      waited++;
    end
    if (reads_answered - answered_before != 8) begin
      errors++;
      $error("%s: %0d of 8 reads answered after %0d cycles", step, reads_answered - answered_before, ANSWER_BOUND);
    end else begin
      $display("FOURSTATE %s: 8 reads answered in %0d cycles", step, waited);
    end
  endtask

  initial begin
    // both resets from power-up at their minimum lengths
    fork
      begin
        repeat (4) @(negedge xbar_clk);
        xbar_rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    wait_ready("both resets", 1);
    send_reads("both resets", 0);

    // ring reset alone, applied as a change
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    refused = 0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (40) @(negedge xbar_clk);
    wait_ready("ring reset", 0);
    if (!refused) begin
      errors++;
      $error("ring reset: port_req_ready never fell for the change that the ring reset requests");
    end
    send_reads("ring reset", 1);

    // crossbar reset alone
    @(negedge xbar_clk);
    xbar_rst_n = 1'b0;
    repeat (4) @(negedge xbar_clk);
    xbar_rst_n = 1'b1;
    wait_ready("crossbar reset", 1);
    send_reads("crossbar reset", 2);

    repeat (50) @(negedge xbar_clk);
    $display("ring_clk phase %0d ps: port_req_ready %b port_rsp_valid %b chan_req_valid %b chan_rsp_ready %b ring_out_valid %b",
             ring_phase_ps, port_req_ready, port_rsp_valid, chan_req_valid, chan_rsp_ready, ring_out_valid);
    if (!xbar_armed || !ring_armed) begin
      errors++;
      $error("checks never armed");
    end
    if (unknown == 0 && held == 0 && errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d samples with an unknown control output, %0d with an output not held low in reset, %0d other errors",
               unknown, held, errors);
    end
    $finish;
  end

  initial begin
    #4000;
    $error("four-state run did not finish");
    $finish;
  end

endmodule
