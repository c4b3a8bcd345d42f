module mxb_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic        sync_stage1;
  logic        sync_stage2;
  logic        d_before;
  logic [31:0] draw_state;
  logic [31:0] draw_next;
  int          late_percent;

  // own stream per instance, from the seed and the path
  initial begin
    int unsigned seed_value;
    string path;
    seed_value = 1;
    late_percent = 50;
    void'($value$plusargs("sync_seed=%d", seed_value));
    void'($value$plusargs("sync_late_percent=%d", late_percent));
    path = $sformatf("%m");
    draw_state = seed_value * 32'h9e3779b9 + 32'h7f4a7c15;
    for (int i = 0; i < path.len(); i++) begin
      draw_state = (draw_state ^ 32'(path[i])) * 32'h01000193;
    end
    if (draw_state == 32'd0) begin
      draw_state = 32'd1;
    end
  end

  always_comb begin
    draw_next = draw_state ^ (draw_state << 13);
    draw_next = draw_next ^ (draw_next >> 17);
    draw_next = draw_next ^ (draw_next << 5);
  end

  // a changed input may reach the first stage an edge late
  always_ff @(posedge clk) begin
    d_before <= d;
    sync_stage2 <= sync_stage1;
    if (d !== d_before) begin
      draw_state <= draw_next;
      if (draw_next % 100 >= late_percent) begin
        sync_stage1 <= d;
      end
    end else begin
      sync_stage1 <= d;
    end
  end

  assign q = sync_stage2;

endmodule
