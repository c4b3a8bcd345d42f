`timescale 1ns/1ps

module wolin_mxb_tb;
  import mxb_ref_model::*;

  localparam int PORTS = 8;
  localparam int CHANNELS = 8;
  localparam int REQUEST_LIMIT = 9;
  localparam int RESPONSE_LIMIT = 8;
  localparam int SETTLE_CYCLES = 48;
  localparam int APPLY_CYCLES = 200;
  localparam int STALL_LIMIT = 6000;
  localparam int PRIVATE_LINES = 6;
  localparam int SHARED_LINES = 12;

  // with the late synchronizer model a domain may take its reset an edge later
`ifdef MXB_LATE_SYNC
  localparam int SYNC_MARGIN = 1;
`else
  localparam int SYNC_MARGIN = 0;
`endif

  // request generators
  localparam int GEN_OFF = 0;
  localparam int GEN_READS = 1;
  localparam int GEN_MIXED = 2;
  localparam int GEN_HOT_READS = 3;
  localparam int GEN_HOT_WRITES = 4;

  // port_rsp_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_LOW = 3;

  // ring read checks
  localparam int RING_EXACT = 0;
  localparam int RING_VALUE = 5;
  localparam int RING_CONTROL = 2;
  localparam int RING_APPLIED_SHIFT = 3;
  localparam int RING_APPLIED_MASK = 4;

  // pins
  logic xbar_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic xbar_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] port_req_valid = '0;
  logic [7:0] port_req_ready;
  logic [7:0][127:0] port_req_data = '0;
  logic [7:0] port_rsp_valid;
  logic [7:0] port_rsp_ready = '0;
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
  logic [7:0] chan_rsp_write = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic scan_ring_in = 1'b0;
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
    .chan_rsp_write (chan_rsp_write),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_ring_in   (scan_ring_in),
    .scan_out       (scan_out),
    .scan_ring_out  (scan_ring_out)
  );

  // clocks
  real xbar_period_ns = 0.833;
  real ring_period_ns = 4.0;
  real ring_first_edge_ns = 3.3;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", xbar_period_ns));
    high_ns = $floor(xbar_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(xbar_period_ns - high_ns) xbar_clk = 1'b1;
      #(high_ns) xbar_clk = 1'b0;
    end
  end

  initial begin
    int phase_ps;
    phase_ps = 1300;
    void'($value$plusargs("ring_phase_ps=%d", phase_ps));
    ring_first_edge_ns = real'(phase_ps) / 1000.0 + ring_period_ns / 2.0;
    #(real'(phase_ps) / 1000.0);
    forever begin
      #(ring_period_ns / 2.0) ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
    end
  end

  // rising edges since each reset pin last changed, and since xbar_rst_n last fell
  int xbar_edges = 0;
  logic xbar_level = 1'b0;
  int xbar_fall_edges = 0;
  int ring_edges = 0;
  logic ring_level = 1'b0;

  always @(posedge xbar_clk) begin
    if (xbar_rst_n !== xbar_level) begin
      xbar_level <= xbar_rst_n;
      xbar_edges <= 1;
    end else if (xbar_edges < 1000000) begin
      xbar_edges <= xbar_edges + 1;
    end
    if (!xbar_rst_n && xbar_level) begin
      xbar_fall_edges <= 1;
    end else if (xbar_fall_edges < 1000000) begin
      xbar_fall_edges <= xbar_fall_edges + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n !== ring_level) begin
      ring_level <= ring_rst_n;
      ring_edges <= 1;
    end else if (ring_edges < 1000000) begin
      ring_edges <= ring_edges + 1;
    end
  end

  // held outputs of the crossbar: the readies from the third edge after xbar_rst_n falls until at least the
  // third after it rises, the valids from the fourth until at least the fourth
  function automatic bit readies_held();
    return (xbar_level == 1'b0 && xbar_edges >= 3 + SYNC_MARGIN) || (xbar_level == 1'b1 && xbar_edges <= 2);
  endfunction

  function automatic bit valids_held();
    return (xbar_level == 1'b0 && xbar_edges >= 4 + SYNC_MARGIN) || (xbar_level == 1'b1 && xbar_edges <= 3);
  endfunction

  function automatic bit xbar_held();
    return readies_held() || valids_held();
  endfunction

  // the fourth edge after xbar_rst_n falls, the fifth behind a late first stage, may still sample a valid beat,
  // and after a reset of minimum length that edge can follow the rise. The L2 and controller models stay in
  // reset until it has passed, so that such a beat is discarded with the rest of the link state.
  function automatic bit xbar_models_may_start();
    return xbar_rst_n && xbar_fall_edges >= 4 + SYNC_MARGIN;
  endfunction

  // the ring domain holds its outputs low from the third edge after its pin falls up to the second edge after
  // it rises
  function automatic bit ring_held();
    return (ring_level == 1'b0 && ring_edges >= 3 + SYNC_MARGIN) || (ring_level == 1'b1 && ring_edges <= 2);
  endfunction

  // run state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit verbose = 0;
  longint cycle = 0;
  longint max_cycles = 400000;
  longint last_progress = 0;

  function automatic string either(bit choice, string first_text, string second_text);
    return choice ? first_text : second_text;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors in %s, stopped", errors, test_name);
      $finish;
    end
  endfunction

  // reference model state
  memory_image expect_memory;
  memory_image channel_memory;
  port_order order[PORTS];
  ring_registers registers;
  config_tracker tracker;

  // requests waiting at the L2 slices
  typedef struct {
    bit write;
    line_addr_t line_addr;
    byte_mask_t byte_mask;
    logic [2:0] junk_port;
    logic [6:0] junk_tag;
    logic [18:0] reserved;
    line_t data;
    int first_gap;
  } request_t;

  request_t port_queue[PORTS][$];
  int port_beat[PORTS];
  int port_gap[PORTS];
  longint port_write_index[PORTS];

  // requests accepted and not yet answered, by port and acceptance index
  typedef struct {
    logic [6:0] tag;
    bit write;
    line_addr_t line_addr;
    byte_mask_t byte_mask;
    logic [18:0] reserved;
    line_t data;
    int low;
    int high;
    int segment;
    int beats_accepted;
    bit header_arrived;
    int beats_arrived;
    bit [1:0] response_seen;
    logic [4:0][31:0] accepted_at;
    logic [1:0][31:0] response_at;
  } flight_t;

  flight_t flight[PORTS][longint];
  longint tag_owner[PORTS][TAGS][$];
  bit tag_reuse_reported[PORTS];
  longint line_last_sequence[bit [36:0]];

  // channel controllers
  typedef struct {
    int port;
    longint index;
    logic [6:0] tag;
    bit write;
    line_addr_t line_addr;
    byte_mask_t byte_mask;
    line_t data;
    int beats;
  } held_t;

  typedef struct {
    int port;
    longint index;
    logic [6:0] tag;
    bit beat;
    bit write;
    rsp_beat_t data;
  } response_t;

  held_t chan_buffer[CHANNELS][$];
  int chan_buffer_beats[CHANNELS];
  int chan_credits_held[CHANNELS];
  int chan_credits_owed[CHANNELS];
  int chan_data_due[CHANNELS];
  int chan_write_port[CHANNELS];
  longint chan_write_index[CHANNELS];
  longint chan_next_service[CHANNELS];
  response_t chan_pool[CHANNELS][$];
  bit chan_presenting[CHANNELS];
  bit chan_rsp_taken[CHANNELS];
  response_t chan_presented[CHANNELS];
  longint chan_beats_received[CHANNELS];

  // knobs set by the runs
  int gen_mode[PORTS];
  int gen_percent = 100;
  int write_percent = 40;
  int write_gap_percent = 0;
  int hot_channel = 3;
  int ready_mode[PORTS];
  int ready_percent = 80;
  int service_interval = 3;
  int response_window = 4;
  int stall_percent[CHANNELS];
  bit response_hold[CHANNELS];
  bit credit_hold[CHANNELS];
  bit service_hold[CHANNELS];
  int credit_percent = 100;
  int credit_delay = 0;
  int chan_credit_delay[CHANNELS];
  bit latency_checks = 0;
  int turn_limit = 80;

  line_addr_t private_lines[PORTS][PRIVATE_LINES];
  line_addr_t shared_lines[SHARED_LINES];

  // statistics
  longint reads_completed = 0;
  longint writes_completed[PORTS];
  longint headers_accepted = 0;
  longint latency_samples = 0;
  int worst_request_latency = 0;
  int worst_response_latency = 0;
  longint write_wait_worst = 0;
  longint write_credit_stalls = 0;
  longint first_accept_after_reset = -1;
  longint xbar_release_cycle = 0;
  int response_prior_arrival[PORTS];
  longint port_headers_accepted[PORTS];
  longint port_header_cycle[PORTS];
  longint port_headers_arrived[PORTS];

  // configuration bookkeeping
  longint last_header_at = 0;
  longint quiet_since = 0;
  bit xbar_models_reset = 1;

  // sampled outputs, taken just after the inputs are driven
  logic [7:0] sampled_req_ready = '0;
  logic [7:0] sampled_rsp_valid = '0;
  logic [7:0][255:0] sampled_rsp_data;
  logic [7:0][6:0] sampled_rsp_tag;
  logic [7:0] sampled_rsp_last;
  logic [7:0] sampled_rsp_write;
  logic [7:0] sampled_chan_valid = '0;
  logic [7:0][127:0] sampled_chan_data;
  logic [7:0] sampled_chan_ready = '0;
  bit hold_valid[PORTS];
  logic [6:0] hold_tag[PORTS];
  logic [255:0] hold_data[PORTS];
  logic hold_last[PORTS];
  logic hold_write[PORTS];

  // beats offered at the edge before the crossbar's logic resets and at the edge at which it does
  bit offer_at_reset = 0;
  longint reset_offers = 0;

  function automatic bit offering();
    return offer_at_reset && !xbar_rst_n && xbar_level == 1'b0 && xbar_edges >= 2 && xbar_edges <= 3 + SYNC_MARGIN;
  endfunction

  // reset edges seen inside the crossbar, per fall of xbar_rst_n
  bit logic_reset_seen = 0;
  longint reset_edges_checked = 0;
  longint reset_edges_late = 0;
  longint logic_reset_edges = 0;

  // credits sent at the earliest edge that the interface allows
  longint credits_at_earliest = 0;

  // reset pulses requested by the runs, in cycles of the pin's clock
  int xbar_reset_request = 0;
  int xbar_reset_left = 0;
  int ring_reset_request = 0;
  int ring_reset_left = 0;

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32 * i +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic line_addr_t random_line_addr();
    return {$urandom(), $urandom()};
  endfunction

  function automatic byte_mask_t random_mask();
    int pick;
    pick = $urandom_range(99);
    if (pick < 20) begin
      return '1;
    end
    if (pick < 25) begin
      return '0;
    end
    return {$urandom(), $urandom()};
  endfunction

  function automatic line_addr_t steer(line_addr_t line_addr, int channel);
    hash_cfg_t cfg;
    logic [2:0] now;
    cfg = tracker.newest();
    now = channel_of(line_addr, cfg);
    line_addr[cfg.shift +: 3] = line_addr[cfg.shift +: 3] ^ now ^ channel[2:0];
    return line_addr;
  endfunction

  function automatic request_t new_request(bit write, line_addr_t line_addr);
    request_t request;
    request.write = write;
    request.line_addr = line_addr;
    request.byte_mask = write ? random_mask() : {$urandom(), $urandom()};
    request.junk_port = $urandom();
    request.junk_tag = $urandom();
    request.reserved = $urandom();
    request.data = random_line();
    request.first_gap = 0;
    return request;
  endfunction

  function automatic void pick_pools();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < PRIVATE_LINES; i++) begin
        private_lines[p][i] = random_line_addr();
        private_lines[p][i][33:30] = {p[2:0], 1'b1};
      end
    end
    for (int i = 0; i < SHARED_LINES; i++) begin
      shared_lines[i] = random_line_addr();
      shared_lines[i][30] = 1'b0;
    end
  endfunction

  function automatic request_t generate_request(int p);
    int pick;
    line_addr_t line_addr;
    case (gen_mode[p])
      GEN_READS: return new_request(0, random_line_addr());
      GEN_HOT_READS: return new_request(0, steer(random_line_addr(), hot_channel));
      GEN_HOT_WRITES: begin
        line_addr = random_line_addr();
        line_addr[33:30] = {p[2:0], 1'b1};
        return new_request(1, steer(line_addr, hot_channel));
      end
      default: begin
        pick = $urandom_range(99);
        if (pick < write_percent) begin
          return new_request(1, private_lines[p][$urandom_range(PRIVATE_LINES - 1)]);
        end
        if (pick < write_percent + (100 - write_percent) * 6 / 10) begin
          return new_request(0, private_lines[p][$urandom_range(PRIVATE_LINES - 1)]);
        end
        return new_request(0, shared_lines[$urandom_range(SHARED_LINES - 1)]);
      end
    endcase
  endfunction

  function automatic int outstanding_total();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      total += order[p].outstanding();
    end
    return total;
  endfunction

  function automatic bit config_settled();
    longint visible;
    visible = tracker.requested_at[tracker.requested_at.size() - 1] + SETTLE_CYCLES;
    if (!xbar_rst_n || xbar_held() || cycle <= visible) begin
      return 0;
    end
    if (last_header_at > visible) begin
      return 1;
    end
    return quiet_since >= 0 && cycle - (quiet_since > visible ? quiet_since : visible) >= APPLY_CYCLES;
  endfunction

  function automatic void note_quiet();
    if (outstanding_total() == 0) begin
      tracker.quiet(cycle, 1);
    end
  endfunction

  // L2 side: request beats accepted at the last edge
  function automatic void accept_beat(int p);
    request_t request;
    flight_t entry;
    logic [6:0] tag;
    longint index;
    line_t expected;
    string message;
    int low;
    int high;
    request = port_queue[p][0];
    last_progress = cycle;
    if (port_beat[p] == 0) begin
      expected = request.write ? '0 : expect_memory.read(request.line_addr);
      index = order[p].next_index;
      tag = order[p].accept(request.write, request.line_addr, expected);
      if (request.write) begin
        expect_memory.write(request.line_addr, request.data, request.byte_mask);
      end
      if (tag_owner[p][tag].size() > 0 && !tag_reuse_reported[p]) begin
        fail($sformatf("port %0d accepted a header with tag %0d while the earlier request with that tag was not yet answered on the port (%0d requests outstanding)",
                       p, tag, order[p].outstanding() - 1));
        tag_reuse_reported[p] = 1;
      end
      tag_owner[p][tag].push_back(index);
      message = tracker.accept_window(cycle, low, high);
      if (message != "") begin
        fail(message);
        high = low;
      end
      entry.tag = tag;
      entry.write = request.write;
      entry.line_addr = request.line_addr;
      entry.byte_mask = request.byte_mask;
      entry.reserved = request.reserved;
      entry.data = request.data;
      entry.low = low;
      entry.high = high;
      entry.segment = tracker.segment;
      entry.beats_accepted = 1;
      entry.header_arrived = 0;
      entry.beats_arrived = 0;
      entry.response_seen = 2'b00;
      entry.accepted_at = '0;
      entry.accepted_at[0] = cycle[31:0];
      entry.response_at = '0;
      flight[p][index] = entry;
      port_write_index[p] = index;
      headers_accepted++;
      port_headers_accepted[p]++;
      port_header_cycle[p] = cycle;
      last_header_at = cycle;
      if (first_accept_after_reset < 0) begin
        first_accept_after_reset = cycle;
      end
      if (verbose) begin
        $display("cycle %0d: port %0d accepted %s line %h tag %0d", cycle, p, either(request.write, "write", "read"),
                 request.line_addr, tag);
      end
    end else begin
      index = port_write_index[p];
      entry = flight[p][index];
      entry.accepted_at[port_beat[p]] = cycle[31:0];
      entry.beats_accepted = port_beat[p] + 1;
      flight[p][index] = entry;
    end
    port_beat[p]++;
    if (!request.write || port_beat[p] == 5) begin
      void'(port_queue[p].pop_front());
      port_beat[p] = 0;
      port_gap[p] = 0;
    end else if (port_beat[p] == 1 && request.first_gap > 0) begin
      port_gap[p] = request.first_gap;
    end else if ($urandom_range(99) < write_gap_percent) begin
      port_gap[p] = $urandom_range(1, 6);
    end
  endfunction

  // L2 side: response beats taken at the last edge
  function automatic void take_response(int p);
    bit completed;
    expected_t entry;
    string message;
    logic [6:0] tag;
    longint index;
    int beat;
    longint arrival;
    tag = sampled_rsp_tag[p];
    beat = order[p].beat;
    index = order[p].outstanding() > 0 ? order[p].pending[0].index : -1;
    last_progress = cycle;
    message = order[p].check_beat(tag, sampled_rsp_last[p], sampled_rsp_write[p], sampled_rsp_data[p], completed, entry);
    if (message != "") begin
      fail(message);
      return;
    end
    if (!flight[p][index].response_seen[beat]) begin
      fail($sformatf("port %0d returned tag %0d beat %0d before a channel delivered it", p, tag, beat));
    end
    arrival = longint'(flight[p][index].response_at[beat]);
    if (latency_checks) begin
      if (arrival > response_prior_arrival[p]) begin
        response_prior_arrival[p] = int'(arrival);
      end
      if (cycle - response_prior_arrival[p] > worst_response_latency) begin
        worst_response_latency = int'(cycle - response_prior_arrival[p]);
      end
      latency_samples++;
      if (cycle - response_prior_arrival[p] > RESPONSE_LIMIT) begin
        fail($sformatf("port %0d tag %0d beat %0d: %0d cycles from the channel pins, limit %0d", p, tag, beat,
                       cycle - response_prior_arrival[p], RESPONSE_LIMIT));
      end
    end
    if (completed) begin
      if (!flight[p][index].header_arrived || flight[p][index].beats_arrived != (flight[p][index].write ? 4 : 0)) begin
        fail($sformatf("port %0d tag %0d answered before all its beats reached a channel", p, tag));
      end
      if (entry.write) begin
        writes_completed[p]++;
        if (cycle - longint'(flight[p][index].accepted_at[0]) > write_wait_worst) begin
          write_wait_worst = cycle - longint'(flight[p][index].accepted_at[0]);
        end
      end else begin
        reads_completed++;
      end
      flight[p].delete(index);
      if (tag_owner[p][tag].size() > 0 && tag_owner[p][tag][0] == index) begin
        void'(tag_owner[p][tag].pop_front());
      end
    end
  endfunction

  // channel side: a request beat on the pins at the last edge
  function automatic void receive_beat(int c, beat_t beat);
    int p;
    logic [6:0] tag;
    longint index;
    int position;
    string message;
    bit [36:0] key;
    held_t held;
    last_progress = cycle;
    chan_beats_received[c]++;
    if (chan_credits_held[c] <= 0) begin
      fail($sformatf("channel %0d: chan_req_valid without a credit held", c));
    end
    chan_credits_held[c]--;
    if (chan_buffer_beats[c] >= CREDIT_ALLOWANCE) begin
      fail($sformatf("channel %0d: request buffer overflow", c));
    end
    chan_buffer_beats[c]++;
    if (chan_data_due[c] > 0) begin
      p = chan_write_port[c];
      index = chan_write_index[c];
      position = 5 - chan_data_due[c];
      if (flight[p][index].beats_accepted <= position) begin
        fail($sformatf("channel %0d: data beat %0d of port %0d tag %0d before the port took it", c, position, p,
                       flight[p][index].tag));
      end
      if (beat !== flight[p][index].data[128 * (position - 1) +: 128]) begin
        fail($sformatf("channel %0d: data beat %0d of port %0d tag %0d is %h, expected %h", c, position, p,
                       flight[p][index].tag, beat, flight[p][index].data[128 * (position - 1) +: 128]));
      end
      check_request_latency(p, index, position, c);
      flight[p][index].beats_arrived = position;
      chan_data_due[c]--;
      chan_buffer[c][chan_buffer[c].size() - 1].beats++;
      return;
    end
    p = beat[101:99];
    tag = beat[108:102];
    index = -1;
    foreach (tag_owner[p][tag][i]) begin
      if (index < 0 && !flight[p][tag_owner[p][tag][i]].header_arrived) begin
        index = tag_owner[p][tag][i];
      end
    end
    if (index < 0) begin
      fail($sformatf("channel %0d: header %h for port %0d tag %0d, which has no request waiting", c, beat, p, tag));
      return;
    end
    if (beat[63:0] !== flight[p][index].byte_mask || beat[97:64] !== flight[p][index].line_addr ||
        beat[98] !== flight[p][index].write || beat[127:109] !== flight[p][index].reserved) begin
      fail($sformatf("channel %0d: header of port %0d tag %0d is %h, fields differ from the request", c, p, tag, beat));
    end
    message = tracker.check_channel(flight[p][index].line_addr, c, flight[p][index].low, flight[p][index].high,
                                    flight[p][index].segment);
    if (message != "") begin
      fail($sformatf("port %0d tag %0d: %s", p, tag, message));
    end
    key = {p[2:0], flight[p][index].line_addr};
    if (line_last_sequence.exists(key) && line_last_sequence[key] > index) begin
      fail($sformatf("port %0d line %h: a later request reached the channel first", p, flight[p][index].line_addr));
    end
    line_last_sequence[key] = index;
    check_request_latency(p, index, 0, c);
    flight[p][index].header_arrived = 1;
    port_headers_arrived[p]++;
    held.port = p;
    held.index = index;
    held.tag = tag;
    held.write = flight[p][index].write;
    held.line_addr = flight[p][index].line_addr;
    held.byte_mask = flight[p][index].byte_mask;
    held.data = flight[p][index].data;
    held.beats = 1;
    chan_buffer[c].push_back(held);
    if (held.write) begin
      chan_data_due[c] = 4;
      chan_write_port[c] = p;
      chan_write_index[c] = index;
    end
  endfunction

  function automatic void check_request_latency(int p, longint index, int position, int c);
    longint taken;
    if (!latency_checks) begin
      return;
    end
    taken = cycle - longint'(flight[p][index].accepted_at[position]);
    latency_samples++;
    if (taken > worst_request_latency) begin
      worst_request_latency = int'(taken);
    end
    if (taken > REQUEST_LIMIT) begin
      fail($sformatf("port %0d tag %0d beat %0d: %0d cycles to channel %0d, limit %0d", p, flight[p][index].tag,
                     position, taken, c, REQUEST_LIMIT));
    end
  endfunction

  function automatic void serve_channel(int c);
    held_t held;
    response_t response;
    line_t line;
    if (service_hold[c] || cycle < chan_next_service[c] || chan_buffer[c].size() == 0) begin
      return;
    end
    held = chan_buffer[c][0];
    if (held.write && held.beats < 5) begin
      return;
    end
    void'(chan_buffer[c].pop_front());
    chan_buffer_beats[c] -= held.beats;
    chan_credits_owed[c] += held.beats;
    chan_next_service[c] = cycle + service_interval;
    response.port = held.port;
    response.index = held.index;
    response.tag = held.tag;
    if (held.write) begin
      channel_memory.write(held.line_addr, held.data, held.byte_mask);
      line = random_line();
      response.write = 1;
      response.beat = 0;
      response.data = line[255:0];
      chan_pool[c].push_back(response);
    end else begin
      line = channel_memory.read(held.line_addr);
      response.write = 0;
      response.beat = 0;
      response.data = line[255:0];
      chan_pool[c].push_back(response);
      response.beat = 1;
      response.data = line[511:256];
      chan_pool[c].push_back(response);
    end
  endfunction

  function automatic void reset_xbar_models();
    for (int p = 0; p < PORTS; p++) begin
      order[p].reset();
      port_queue[p].delete();
      port_beat[p] = 0;
      port_gap[p] = 0;
      hold_valid[p] = 0;
      response_prior_arrival[p] = 0;
      flight[p].delete();
      for (int t = 0; t < TAGS; t++) begin
        tag_owner[p][t].delete();
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      chan_buffer[c].delete();
      chan_pool[c].delete();
      chan_buffer_beats[c] = 0;
      chan_credits_held[c] = 0;
      chan_credits_owed[c] = CREDIT_ALLOWANCE;
      chan_data_due[c] = 0;
      chan_presenting[c] = 0;
      chan_rsp_taken[c] = 0;
      chan_next_service[c] = 0;
    end
    line_last_sequence.delete();
    expect_memory.copy_from(channel_memory);
  endfunction

  // crossbar clock: handshakes of the edge just passed, then the next inputs
  always @(negedge xbar_clk) begin
    cycle++;

    if (xbar_reset_left > 0) begin
      xbar_reset_left--;
      if (xbar_reset_left == 0) begin
        xbar_rst_n = 1'b1;
      end
    end else if (xbar_reset_request > 0) begin
      xbar_rst_n = 1'b0;
      xbar_reset_left = xbar_reset_request;
      xbar_reset_request = 0;
    end

    if (!xbar_rst_n) begin
      if (!xbar_models_reset) begin
        reset_xbar_models();
        xbar_models_reset = 1;
      end
    end else if (xbar_models_reset) begin
      // the edge just passed belongs to the reset
      if (xbar_models_may_start()) begin
        xbar_models_reset = 0;
        xbar_release_cycle = cycle;
        first_accept_after_reset = -1;
        tracker.restart((!ring_rst_n || ring_held()) ? hash_cfg_t'(0) : registers.values(), cycle);
        quiet_since = cycle;
      end
    end else begin
      xbar_edge();
    end

    drive_xbar_inputs();

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, max_cycles));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (outstanding_total() > 0 && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no beat moved for %0d cycles with %0d requests outstanding", STALL_LIMIT,
                     outstanding_total()));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  function automatic void xbar_edge();
    // port requests and responses
    for (int p = 0; p < PORTS; p++) begin
      if (hold_valid[p]) begin
        if (!sampled_rsp_valid[p] || sampled_rsp_tag[p] !== hold_tag[p] || sampled_rsp_data[p] !== hold_data[p] ||
            sampled_rsp_last[p] !== hold_last[p] || sampled_rsp_write[p] !== hold_write[p]) begin
          fail($sformatf("port %0d: response beat changed or dropped before it was taken", p));
        end
      end
      hold_valid[p] = sampled_rsp_valid[p] && !port_rsp_ready[p];
      hold_tag[p] = sampled_rsp_tag[p];
      hold_data[p] = sampled_rsp_data[p];
      hold_last[p] = sampled_rsp_last[p];
      hold_write[p] = sampled_rsp_write[p];
      if (sampled_rsp_valid[p] && port_rsp_ready[p]) begin
        take_response(p);
      end
    end
    note_quiet();
    for (int p = 0; p < PORTS; p++) begin
      if (port_req_valid[p] && sampled_req_ready[p]) begin
        accept_beat(p);
      end
    end
    note_quiet();
    if (outstanding_total() == 0) begin
      if (quiet_since < 0) begin
        quiet_since = cycle;
      end
    end else begin
      quiet_since = -1;
    end

    // channel links
    for (int c = 0; c < CHANNELS; c++) begin
      if (sampled_chan_valid[c]) begin
        receive_beat(c, sampled_chan_data[c]);
      end
      if (chan_req_credit[c]) begin
        chan_credits_held[c]++;
      end
      if (chan_data_due[c] > 0 && chan_credits_held[c] == 0) begin
        write_credit_stalls++;
      end
      if (chan_presenting[c] && chan_rsp_valid[c] && sampled_chan_ready[c]) begin
        response_t response;
        response = chan_presented[c];
        chan_presenting[c] = 0;
        chan_rsp_taken[c] = 1;
        last_progress = cycle;
        if (!flight[response.port].exists(response.index) ||
            flight[response.port][response.index].response_seen[response.beat]) begin
          fail($sformatf("channel %0d: bench returned a response twice (port %0d tag %0d)", c, response.port, response.tag));
        end else begin
          flight_t entry;
          entry = flight[response.port][response.index];
          entry.response_seen[response.beat] = 1'b1;
          entry.response_at[response.beat] = cycle[31:0];
          flight[response.port][response.index] = entry;
        end
      end
      serve_channel(c);
    end
  endfunction

  function automatic void drive_xbar_inputs();
    request_t request;
    int window;
    int index;
    bit out_of_reset;
    out_of_reset = xbar_rst_n && !xbar_models_reset;

    for (int p = 0; p < PORTS; p++) begin
      port_req_valid[p] = 1'b0;
      port_req_data[p] = {$urandom(), $urandom(), $urandom(), $urandom()};
      if (!out_of_reset) begin
        port_rsp_ready[p] = 1'b0;
        if (offering()) begin
          port_req_valid[p] = 1'b1;
          port_req_data[p] = make_header($urandom_range(1), random_line_addr(), random_mask(), $urandom(), $urandom(),
                                         $urandom());
        end
        continue;
      end
      if (gen_mode[p] != GEN_OFF && port_queue[p].size() < 2 && $urandom_range(99) < gen_percent) begin
        port_queue[p].push_back(generate_request(p));
      end
      if (port_queue[p].size() > 0) begin
        if (port_gap[p] > 0) begin
          port_gap[p]--;
        end else begin
          request = port_queue[p][0];
          port_req_valid[p] = 1'b1;
          if (port_beat[p] == 0) begin
            port_req_data[p] = make_header(request.write, request.line_addr, request.byte_mask, request.junk_port,
                                           request.junk_tag, request.reserved);
          end else begin
            port_req_data[p] = request.data[128 * (port_beat[p] - 1) +: 128];
          end
        end
      end
      case (ready_mode[p])
        READY_HIGH: port_rsp_ready[p] = 1'b1;
        READY_RANDOM: port_rsp_ready[p] = $urandom_range(99) < ready_percent;
        READY_TOGGLE: port_rsp_ready[p] = !port_rsp_ready[p];
        default: port_rsp_ready[p] = 1'b0;
      endcase
    end

    for (int c = 0; c < CHANNELS; c++) begin
      chan_req_credit[c] = 1'b0;
      if (out_of_reset && xbar_level == 1'b1 && xbar_edges >= 4 + credit_delay + chan_credit_delay[c] &&
          chan_credits_owed[c] > 0 &&
          !credit_hold[c] && $urandom_range(99) < credit_percent) begin
        chan_req_credit[c] = 1'b1;
        chan_credits_owed[c]--;
        if (xbar_edges == 4) begin
          credits_at_earliest++;
        end
      end
      if (out_of_reset && !chan_presenting[c] && chan_pool[c].size() > 0 && !response_hold[c] &&
          $urandom_range(99) >= stall_percent[c]) begin
        window = chan_pool[c].size();
        if (response_window > 0 && window > response_window) begin
          window = response_window;
        end
        index = $urandom_range(window - 1);
        chan_presented[c] = chan_pool[c][index];
        chan_pool[c].delete(index);
        chan_presenting[c] = 1;
      end
      if (chan_presenting[c]) begin
        chan_rsp_valid[c] = 1'b1;
        chan_rsp_data[c] = chan_presented[c].data;
        chan_rsp_port[c] = chan_presented[c].port[2:0];
        chan_rsp_tag[c] = chan_presented[c].tag;
        chan_rsp_beat[c] = chan_presented[c].beat;
        chan_rsp_write[c] = chan_presented[c].write;
      end else begin
        chan_rsp_valid[c] = 1'b0;
        chan_rsp_data[c] = {8{$urandom()}};
        chan_rsp_port[c] = $urandom();
        chan_rsp_tag[c] = $urandom();
        chan_rsp_beat[c] = $urandom();
        chan_rsp_write[c] = $urandom();
      end
      if (offering()) begin
        chan_rsp_valid[c] = 1'b1;
      end
    end
    if (offering()) begin
      reset_offers++;
    end
  endfunction

  // outputs as the next edge will see them; the readies must not follow the
  // inputs that were just driven
  logic [7:0] ready_before = '0;
  logic [7:0] chan_ready_before = '0;

  // port_req_ready after a crossbar reset, against the later rise of the two reset pins
  real xbar_rise_ns = 0.0;
  real ring_rise_ns = 0.0;
  real ready_rise_ns = -1.0;
  real ready_worst_cycles = 0.0;

  always @(posedge xbar_clk) begin
    #0.001;
    if (xbar_rst_n && ready_rise_ns < 0.0 && port_req_ready === 8'hff && ready_before !== 8'hff) begin
      ready_rise_ns = $realtime - 0.001;
    end
    ready_before = port_req_ready;
    chan_ready_before = chan_rsp_ready;
  end

  always @(posedge xbar_rst_n) begin
    xbar_rise_ns = $realtime;
  end

  always @(negedge xbar_rst_n) begin
    ready_rise_ns = -1.0;
  end

  always @(posedge ring_rst_n) begin
    ring_rise_ns = $realtime;
  end

  function automatic void check_ready_bound(string what);
    real later_ns;
    real limit_ns;
    real cycles;
    later_ns = xbar_rise_ns > ring_rise_ns ? xbar_rise_ns : ring_rise_ns;
    limit_ns = 26.0 * xbar_period_ns + 12.0 * ring_period_ns;
    if (ready_rise_ns < 0.0) begin
      fail($sformatf("%s: port_req_ready has not risen since the crossbar reset", what));
      return;
    end
    cycles = (ready_rise_ns - later_ns) / xbar_period_ns;
    if (cycles > ready_worst_cycles) begin
      ready_worst_cycles = cycles;
    end
    if (ready_rise_ns - later_ns > limit_ns) begin
      fail($sformatf("%s: port_req_ready rose %0.2f ns after the later reset pin, limit 26 xbar_clk and 12 ring_clk cycles (%0.2f ns)",
                     what, ready_rise_ns - later_ns, limit_ns));
    end
  endfunction

  always @(negedge xbar_clk) begin
    #0.001;
    if (!readies_held() && xbar_rst_n) begin
      if (port_req_ready !== ready_before) begin
        fail("port_req_ready changed with port_req_valid in the same cycle");
      end
      if (chan_rsp_ready !== chan_ready_before) begin
        fail("chan_rsp_ready changed with chan_rsp_valid in the same cycle");
      end
    end
    sampled_req_ready = port_req_ready;
    sampled_rsp_valid = port_rsp_valid;
    sampled_rsp_data = port_rsp_data;
    sampled_rsp_tag = port_rsp_tag;
    sampled_rsp_last = port_rsp_last;
    sampled_rsp_write = port_rsp_write;
    sampled_chan_valid = chan_req_valid;
    sampled_chan_data = chan_req_data;
    sampled_chan_ready = chan_rsp_ready;
    if (readies_held() && (port_req_ready !== 8'h00 || chan_rsp_ready !== 8'h00)) begin
      fail($sformatf("crossbar in reset (edge %0d %s xbar_rst_n): ready %h chan_ready %h", xbar_edges,
                     either(xbar_level, "after rise of", "after fall of"), port_req_ready, chan_rsp_ready));
    end
    if (valids_held() && (port_rsp_valid !== 8'h00 || chan_req_valid !== 8'h00)) begin
      fail($sformatf("crossbar in reset (edge %0d %s xbar_rst_n): rsp_valid %h chan_valid %h", xbar_edges,
                     either(xbar_level, "after rise of", "after fall of"), port_rsp_valid, chan_req_valid));
    end
    if (!xbar_held() && xbar_rst_n && !xbar_models_reset) begin
      if ($isunknown({port_req_ready, port_rsp_valid, chan_req_valid, chan_rsp_ready})) begin
        fail("unknown value on a control output");
      end
    end

    // edges at which the readies are held low while xbar_rst_n is low, counted once a reset
    if (xbar_level == 1'b0 && xbar_edges == 1) begin
      logic_reset_seen = 0;
    end
    if (xbar_level == 1'b0 && readies_held()) begin
      logic_reset_edges++;
      if (!logic_reset_seen) begin
        logic_reset_seen = 1;
        reset_edges_checked++;
      end
    end

    // a data beat of an accepted write needs no room, so it is never refused
    if (xbar_rst_n && !xbar_models_reset && !readies_held()) begin
      for (int p = 0; p < PORTS; p++) begin
        if (port_beat[p] > 0 && port_req_ready[p] !== 1'b1) begin
          fail($sformatf("port %0d: port_req_ready low while data beat %0d of a write is due", p, port_beat[p]));
        end
      end
    end

    // an empty response ingress takes a beat from the first edge out of reset,
    // whether or not its controller has returned a credit yet
    if (xbar_rst_n && xbar_level == 1'b1 && xbar_edges >= 3 + SYNC_MARGIN) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!chan_rsp_taken[c] && chan_rsp_ready[c] !== 1'b1) begin
          fail($sformatf("channel %0d: chan_rsp_ready is %b at edge %0d after xbar_rst_n rose, with no response taken since",
                         c, chan_rsp_ready[c], xbar_edges));
          chan_rsp_taken[c] = 1;
        end
      end
    end
  end

  // ring master
  typedef struct {
    int id;
    logic [2:0][7:0] bytes;
    int check;
    logic [7:0] expect_value;
  } ring_frame_t;

  ring_frame_t ring_queue[$];
  ring_frame_t ring_frame;
  int ring_byte = 0;
  int ring_gap = 0;
  int ring_max_gap = 2;
  int ring_first_delay = 0;
  bit ring_garbage = 0;
  bit ring_models_reset = 1;
  bit ring_expect_valid = 0;
  logic [7:0] ring_expect_byte = '0;
  int ring_expect_kind = RING_EXACT;
  int ring_expect_id = -1;
  int ring_next_id = 0;
  logic [7:0] ring_result[int];
  bit ring_done[int];
  bit ring_lost[int];
  longint ring_frames_checked = 0;

  function automatic void ring_check_output();
    bit settled;
    if (ring_held()) begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high while the ring is in reset");
      end
      return;
    end
    if (ring_out_valid !== ring_expect_valid) begin
      fail($sformatf("ring_out_valid is %b, expected %b one ring cycle after the input byte", ring_out_valid,
                     ring_expect_valid));
      return;
    end
    if (!ring_expect_valid) begin
      return;
    end
    settled = config_settled();
    case (ring_expect_kind)
      RING_EXACT: begin
        if (ring_out_data !== ring_expect_byte) begin
          fail($sformatf("ring_out_data %h, expected %h", ring_out_data, ring_expect_byte));
        end
      end
      RING_CONTROL: begin
        if (ring_out_data !== 8'h00 && (ring_out_data !== 8'h01 || settled)) begin
          fail($sformatf("CONTROL reads %h%s", ring_out_data, either(settled, ", no change pending", "")));
        end
      end
      RING_APPLIED_SHIFT, RING_APPLIED_MASK: begin
        if ($isunknown(ring_out_data) ||
            !tracker.applied_allowed(ring_expect_kind == RING_APPLIED_MASK, ring_out_data, settled)) begin
          fail($sformatf("%s reads %h, configuration in force is shift %0d mask %h",
                         either(ring_expect_kind == RING_APPLIED_MASK, "APPLIED_MASK", "APPLIED_SHIFT"), ring_out_data, tracker.newest().shift, tracker.newest().mask));
        end
      end
      default: ;
    endcase
    if (ring_expect_id >= 0) begin
      ring_result[ring_expect_id] = ring_out_data;
      ring_done[ring_expect_id] = 1;
      ring_frames_checked++;
    end
  endfunction

  function automatic void ring_drive();
    logic [7:0] value;
    bit served;
    ring_in_valid = 1'b0;
    ring_in_data = $urandom();
    ring_expect_valid = 0;
    ring_expect_kind = RING_EXACT;
    ring_expect_id = -1;
    if (ring_byte == 0) begin
      if (ring_gap > 0) begin
        ring_gap--;
        return;
      end
      if (ring_queue.size() == 0 || ring_level != 1'b1 || ring_edges < 3 + ring_first_delay) begin
        return;
      end
      ring_frame = ring_queue.pop_front();
    end
    value = ring_frame.bytes[ring_byte];
    served = !ring_frame.bytes[0][6] && ring_frame.bytes[0][5:0] == 6'd0;
    ring_in_valid = 1'b1;
    ring_in_data = value;
    ring_expect_valid = 1;
    case (ring_byte)
      0: begin
        if (served) begin
          ring_expect_byte = value | 8'h40;
        end else if (value[6]) begin
          ring_expect_byte = value;
        end else begin
          ring_expect_byte = {value[7:6], value[5:0] - 6'd1};
        end
      end
      1: ring_expect_byte = value;
      default: begin
        ring_expect_byte = value;
        ring_expect_id = ring_frame.id;
        if (served && ring_frame.bytes[0][7]) begin
          if (registers.write(ring_frame.bytes[1], value)) begin
            tracker.request(registers.values(), cycle);
          end else if ((ring_frame.bytes[1] == ADDR_HASH_SHIFT || ring_frame.bytes[1] == ADDR_HASH_MASK) &&
                       !config_settled()) begin
            tracker.request(registers.values(), tracker.requested_at[tracker.requested_at.size() - 1]);
          end
        end else if (served) begin
          if (ring_frame.check == RING_VALUE) begin
            ring_expect_byte = ring_frame.expect_value;
          end else if (!registers.fixed_read(ring_frame.bytes[1], ring_expect_byte)) begin
            case (ring_frame.bytes[1])
              ADDR_CONTROL: ring_expect_kind = RING_CONTROL;
              ADDR_APPLIED_SHIFT: ring_expect_kind = RING_APPLIED_SHIFT;
              default: ring_expect_kind = RING_APPLIED_MASK;
            endcase
          end
        end
      end
    endcase
    ring_byte++;
    if (ring_byte == 3) begin
      ring_byte = 0;
      ring_gap = $urandom_range(ring_max_gap);
    end
  endfunction

  always @(negedge ring_clk) begin
    if (ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        ring_rst_n = 1'b1;
      end
    end else if (ring_reset_request > 0) begin
      ring_rst_n = 1'b0;
      ring_reset_left = ring_reset_request;
      ring_reset_request = 0;
    end

    ring_check_output();
    if (!ring_rst_n) begin
      if (!ring_models_reset) begin
        ring_models_reset = 1;
        registers.reset();
        if (ring_byte != 0) begin
          ring_lost[ring_frame.id] = 1;
          ring_done[ring_frame.id] = 1;
        end
        ring_byte = 0;
        ring_gap = 0;
      end
      ring_expect_valid = 0;
      ring_in_valid = 1'b0;
      ring_in_data = $urandom();
      if (ring_garbage && ring_level == 1'b0 && ring_edges >= 3 + SYNC_MARGIN) begin
        ring_in_valid = $urandom_range(1);
      end
    end else begin
      if (ring_models_reset) begin
        ring_models_reset = 0;
        tracker.request(hash_cfg_t'(0), cycle);
      end
      ring_drive();
    end
  end

  // run helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge xbar_clk);
  endtask

  task automatic ring_access(bit write, logic [7:0] address, logic [7:0] data, int hops, bit done, int check,
                             logic [7:0] expect_value, output logic [7:0] result);
    ring_frame_t frame;
    int id;
    int waited;
    id = ring_next_id++;
    frame.id = id;
    frame.bytes[0] = {write, done, hops[5:0]};
    frame.bytes[1] = address;
    frame.bytes[2] = data;
    frame.check = check;
    frame.expect_value = expect_value;
    ring_done[id] = 0;
    ring_lost[id] = 0;
    ring_queue.push_back(frame);
    waited = 0;
    while (!ring_done[id]) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("ring frame %0d (address %h) never came back", id, address));
        break;
      end
    end
    result = ring_lost[id] || !ring_result.exists(id) ? 8'h00 : ring_result[id];
  endtask

  task automatic ring_write(logic [7:0] address, logic [7:0] data);
    logic [7:0] result;
    ring_access(1, address, data, 0, 0, RING_EXACT, 8'h00, result);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] result);
    ring_access(0, address, $urandom(), 0, 0, RING_EXACT, 8'h00, result);
  endtask

  task automatic wait_settled(int limit);
    int waited;
    waited = 0;
    while (!config_settled()) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("configuration change requested in cycle %0d did not apply within %0d cycles",
                       tracker.requested_at[tracker.requested_at.size() - 1], limit));
        break;
      end
    end
  endtask

  task automatic check_applied();
    logic [7:0] value;
    hash_cfg_t cfg;
    cfg = tracker.newest();
    ring_read(ADDR_APPLIED_SHIFT, value);
    if (value !== {5'd0, cfg.shift}) begin
      fail($sformatf("APPLIED_SHIFT reads %h after the change, expected %h", value, cfg.shift));
    end
    ring_read(ADDR_APPLIED_MASK, value);
    if (value !== cfg.mask) begin
      fail($sformatf("APPLIED_MASK reads %h after the change, expected %h", value, cfg.mask));
    end
    ring_read(ADDR_CONTROL, value);
    if (value !== 8'h00) begin
      fail($sformatf("CONTROL reads %h after the change applied", value));
    end
  endtask

  task automatic set_config(logic [2:0] shift, logic [7:0] mask, bit wait_apply);
    ring_write(ADDR_HASH_SHIFT, {$urandom_range(31), shift});
    ring_write(ADDR_HASH_MASK, mask);
    ring_write(ADDR_CONTROL, 8'h01);
    if (wait_apply) begin
      wait_settled(4000);
      check_applied();
    end
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!(sampled_req_ready === 8'hff)) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port_req_ready is %h %0d cycles after reset", sampled_req_ready, limit));
        return;
      end
    end
    check_ready_bound("crossbar reset");
  endtask

  task automatic start_up();
    xbar_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(30);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge xbar_clk);
    xbar_rst_n = 1'b1;
    wait_ready(400);
    wait_settled(2000);
  endtask

  task automatic set_all_generators(int mode);
    for (int p = 0; p < PORTS; p++) begin
      gen_mode[p] = mode;
    end
  endtask

  task automatic set_all_ready(int mode);
    for (int p = 0; p < PORTS; p++) begin
      ready_mode[p] = mode;
    end
  endtask

  task automatic release_channels();
    for (int c = 0; c < CHANNELS; c++) begin
      stall_percent[c] = 0;
      response_hold[c] = 0;
      credit_hold[c] = 0;
      service_hold[c] = 0;
    end
    credit_percent = 100;
  endtask

  task automatic drain(int limit);
    int waited;
    int pending;
    set_all_generators(GEN_OFF);
    set_all_ready(READY_HIGH);
    release_channels();
    waited = 0;
    forever begin
      pending = outstanding_total();
      for (int p = 0; p < PORTS; p++) begin
        pending += port_queue[p].size();
      end
      if (pending == 0) begin
        break;
      end
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        for (int p = 0; p < PORTS; p++) begin
          if (order[p].outstanding() > 0) begin
            fail($sformatf("drain: port %0d still waits for tag %0d (%0d outstanding, %0d queued)", p,
                           order[p].pending[0].tag, order[p].outstanding(), port_queue[p].size()));
          end
        end
        break;
      end
    end
  endtask

  task automatic final_checks();
    wait_cycles(80);
    for (int c = 0; c < CHANNELS; c++) begin
      if (chan_buffer[c].size() != 0 || chan_pool[c].size() != 0 || chan_presenting[c] || chan_data_due[c] != 0) begin
        fail($sformatf("channel %0d: requests or responses left after the drain", c));
      end
      if (chan_credits_held[c] != CREDIT_ALLOWANCE || chan_credits_owed[c] != 0) begin
        fail($sformatf("channel %0d: crossbar holds %0d credits after the drain, expected %0d", c,
                       chan_credits_held[c], CREDIT_ALLOWANCE));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (flight[p].size() != 0) begin
        fail($sformatf("port %0d: %0d requests never answered", p, flight[p].size()));
      end
    end
    if (sampled_rsp_valid !== 8'h00 || sampled_chan_valid !== 8'h00) begin
      fail("valid outputs left high after the drain");
    end
  endtask

  // The crossbar must use every credit it holds: with returns withheld, every
  // channel gets exactly the whole allowance from a backlog of reads.
  task automatic credit_probe();
    longint start[CHANNELS];
    for (int c = 0; c < CHANNELS; c++) begin
      credit_hold[c] = 1;
      start[c] = chan_beats_received[c];
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 2 * CHANNELS + 2; i++) begin
        port_queue[p].push_back(new_request(0, steer(random_line_addr(), (p + i) % CHANNELS)));
      end
    end
    wait_cycles(300);
    for (int c = 0; c < CHANNELS; c++) begin
      if (chan_beats_received[c] - start[c] != CREDIT_ALLOWANCE) begin
        fail($sformatf("channel %0d took %0d beats on %0d credits", c, chan_beats_received[c] - start[c],
                       CREDIT_ALLOWANCE));
      end
      credit_hold[c] = 0;
    end
    drain(3000);
  endtask

  // runs
  task automatic run_workload();
    int warm;
    int window;
    longint start_reads;
    real figure;
    warm = 600;
    window = 4000;
    void'($value$plusargs("window=%d", window));
    start_up();
    set_all_generators(GEN_READS);
    wait_cycles(warm);
    start_reads = reads_completed;
    wait_cycles(window);
    figure = real'(reads_completed - start_reads) / real'(window);
    $display("FIGURE reads_per_cycle %0.3f", figure);
    $display("workload: %0d reads completed in cycles %0d to %0d", reads_completed - start_reads, cycle - window, cycle);
    if (figure < 2.4) begin
      fail($sformatf("throughput %0.3f reads per cycle is below 2.4", figure));
    end
    drain(4000);
    final_checks();
  endtask

  task automatic run_mixed();
    start_up();
    pick_pools();
    set_config($urandom(), $urandom(), 1);
    write_gap_percent = 10;
    response_window = 0;
    set_all_ready(READY_RANDOM);
    ready_percent = 85;
    for (int c = 0; c < CHANNELS; c++) begin
      stall_percent[c] = 10;
    end
    set_all_generators(GEN_MIXED);
    wait_cycles(6000);
    drain(5000);
    final_checks();
    $display("mixed: %0d headers accepted, %0d reads completed", headers_accepted, reads_completed);
  endtask

  task automatic run_backpressure();
    start_up();
    pick_pools();
    response_window = 0;

    // responses refused for a long stretch
    set_all_generators(GEN_MIXED);
    set_all_ready(READY_LOW);
    wait_cycles(800);
    $display("backpressure: with responses refused, ports hold %0d %0d %0d %0d %0d %0d %0d %0d requests",
             order[0].outstanding(), order[1].outstanding(), order[2].outstanding(), order[3].outstanding(),
             order[4].outstanding(), order[5].outstanding(), order[6].outstanding(), order[7].outstanding());
    set_all_ready(READY_HIGH);
    wait_cycles(300);

    // port_rsp_ready toggling every cycle under saturating reads
    set_all_generators(GEN_READS);
    set_all_ready(READY_TOGGLE);
    wait_cycles(1200);

    // credits withheld in bursts, writes part way, response stalls
    set_all_ready(READY_RANDOM);
    ready_percent = 70;
    write_percent = 70;
    set_all_generators(GEN_MIXED);
    for (int round = 0; round < 12; round++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        credit_hold[c] = $urandom_range(99) < 60;
        response_hold[c] = $urandom_range(99) < 25;
        service_hold[c] = $urandom_range(99) < 15;
        stall_percent[c] = $urandom_range(40);
      end
      wait_cycles($urandom_range(60, 160));
    end
    release_channels();
    write_percent = 40;
    drain(6000);
    final_checks();
    $display("backpressure: %0d headers, %0d cycles with a write part way on a channel and no credit", headers_accepted,
             write_credit_stalls);
    if (write_credit_stalls == 0) begin
      fail("no write was held part way by withheld credits");
    end
  endtask

  task automatic run_latency();
    request_t request;
    int channel;
    start_up();
    pick_pools();
    latency_checks = 1;
    response_window = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 3; k++) begin
        channel = (p + 3 * k) % CHANNELS;
        for (int kind = 0; kind < 2; kind++) begin
          wait_cycles(30);
          request = new_request(kind == 1, steer(private_lines[p][k], channel));
          port_queue[p].push_back(request);
          drain(400);
        end
      end
    end
    final_checks();
    $display("latency: %0d beats checked, worst %0d cycles port to channel (limit %0d), %0d channel to port (limit %0d)",
             latency_samples, worst_request_latency, REQUEST_LIMIT, worst_response_latency, RESPONSE_LIMIT);
    if (latency_samples < PORTS * 3 * 8) begin
      fail("latency run checked fewer beats than it sent");
    end
  endtask

  task automatic run_ring();
    logic [7:0] value;
    logic [7:0] result;
    request_t request;
    longint headers_before;
    longint writes_before;
    start_up();
    pick_pools();

    // registers at reset
    for (int address = 0; address < 8; address++) begin
      ring_read(address[7:0], value);
    end
    ring_read(8'h3f, value);
    ring_read(8'hff, value);

    // writes and read-only registers
    ring_write(ADDR_HASH_SHIFT, 8'hfd);
    ring_read(ADDR_HASH_SHIFT, value);
    ring_write(ADDR_HASH_MASK, 8'ha5);
    ring_read(ADDR_HASH_MASK, value);
    ring_write(ADDR_ID, 8'h00);
    ring_read(ADDR_ID, value);
    ring_write(ADDR_APPLIED_SHIFT, 8'h07);
    ring_write(ADDR_APPLIED_MASK, 8'hff);
    ring_read(ADDR_APPLIED_SHIFT, value);
    ring_read(ADDR_APPLIED_MASK, value);
    ring_write(8'h20, 8'h5a);
    ring_read(8'h20, value);

    // frames for other nodes and frames already served
    ring_access(0, ADDR_HASH_MASK, 8'h33, 3, 0, RING_EXACT, 8'h00, result);
    ring_access(1, ADDR_HASH_MASK, 8'h11, 1, 0, RING_EXACT, 8'h00, result);
    ring_access(1, ADDR_HASH_MASK, 8'h22, 0, 1, RING_EXACT, 8'h00, result);
    ring_access(0, ADDR_ID, 8'h99, 63, 0, RING_EXACT, 8'h00, result);
    ring_read(ADDR_HASH_MASK, value);

    // back to back frames in ring order
    ring_max_gap = 0;
    fork
      ring_write(ADDR_HASH_MASK, 8'h3c);
      begin
        @(negedge ring_clk);
        ring_read(ADDR_HASH_MASK, value);
      end
    join
    ring_max_gap = 2;

    // change with no traffic
    ring_write(ADDR_CONTROL, 8'h01);
    wait_settled(2000);
    check_applied();

    $display("ring: cycle %0d, changes under traffic", cycle);
    // changes under traffic with writes in flight
    write_percent = 50;
    write_gap_percent = 30;
    set_all_generators(GEN_MIXED);
    for (int round = 0; round < 4; round++) begin
      wait_cycles(300);
      set_config($urandom(), $urandom(), 1);
    end
    drain(4000);
    write_gap_percent = 0;

    $display("ring: cycle %0d, write part way", cycle);
    // a write part way in the ingress when the change arrives
    request = new_request(1, private_lines[3][0]);
    request.first_gap = 200;
    port_queue[3].push_back(request);
    writes_before = writes_completed[3];
    headers_before = headers_accepted;
    while (headers_accepted == headers_before) begin
      wait_cycles(1);
    end
    ring_write(ADDR_HASH_SHIFT, 8'h02);
    ring_write(ADDR_HASH_MASK, 8'h81);
    ring_write(ADDR_CONTROL, 8'h01);
    ring_access(0, ADDR_CONTROL, 8'h00, 0, 0, RING_VALUE, 8'h01, result);
    for (int waited = 0; waited < 400 && writes_completed[3] == writes_before; waited++) begin
      wait_cycles(1);
    end
    if (writes_completed[3] == writes_before) begin
      fail("the write part way in the ingress did not complete while the change was pending");
    end
    wait_settled(3000);
    check_applied();
    drain(2000);

    $display("ring: cycle %0d, held response", cycle);
    // a held response keeps the change pending and headers refused
    ready_mode[0] = READY_LOW;
    port_queue[0].push_back(new_request(0, private_lines[0][1]));
    while (!sampled_rsp_valid[0]) begin
      wait_cycles(1);
    end
    set_config($urandom(), $urandom(), 0);
    for (int p = 1; p < PORTS; p++) begin
      gen_mode[p] = GEN_READS;
    end
    wait_cycles(100);
    headers_before = headers_accepted;
    ring_access(0, ADDR_CONTROL, 8'h00, 0, 0, RING_VALUE, 8'h01, result);
    wait_cycles(400);
    if (headers_accepted != headers_before) begin
      fail($sformatf("%0d headers accepted while a change was pending", headers_accepted - headers_before));
    end
    ready_mode[0] = READY_HIGH;
    wait_settled(3000);
    check_applied();
    wait_cycles(200);
    drain(4000);
    final_checks();
    $display("ring: %0d frames checked, %0d configurations", ring_frames_checked, tracker.configs.size());
  endtask

  task automatic run_reset_xbar();
    longint earliest_before;
    start_up();
    pick_pools();
    set_config(3'd4, 8'h96, 1);
    for (int round = 0; round < 4; round++) begin
      set_all_generators(GEN_MIXED);
      write_gap_percent = 5;
      wait_cycles(250 + $urandom_range(100));
      if (round == 2) begin
        // programmed but not requested: traffic stays on the old hash, the reset loads it
        ring_write(ADDR_HASH_SHIFT, 8'h01);
        ring_write(ADDR_HASH_MASK, 8'h18);
        wait_cycles(100);
      end
      // two channels return their first credit at the fifth edge after the rise, the earliest allowed, and
      // the credit probe then finds the whole allowance counted
      delay_first_credits(40);
      chan_credit_delay[round % CHANNELS] = 0;
      chan_credit_delay[(round + 3) % CHANNELS] = 0;
      earliest_before = credits_at_earliest;
      pulse_xbar_reset(round == 0 || round == 2 ? 4 : $urandom_range(4, 12));
      wait_ready(400);
      if (credits_at_earliest - earliest_before < 2) begin
        fail($sformatf("%0d credits sent at the fifth edge after xbar_rst_n rose, expected at least 2",
                       credits_at_earliest - earliest_before));
      end
      wait_cycles(200);
      $display("reset_xbar: reset %0d, first header taken %0d cycles after xbar_rst_n rose", round,
               first_accept_after_reset - xbar_release_cycle);
      drain(4000);
      check_applied();
      credit_probe();
    end
    final_checks();
  endtask

  task automatic run_reset_ring();
    logic [7:0] value;
    start_up();
    pick_pools();
    for (int round = 0; round < 3; round++) begin
      set_config($urandom_range(1, 7), $urandom_range(1, 255), 1);
      set_all_generators(GEN_MIXED);
      write_gap_percent = 5;
      wait_cycles(200);

      // a frame on the ring when the reset hits, garbage while in reset, and
      // a read at the first allowed edge
      fork
        ring_read(ADDR_HASH_MASK, value);
      join_none
      @(negedge ring_clk);
      @(negedge ring_clk);
      ring_garbage = 1;
      request_ring_reset(4);
      ring_garbage = 0;
      ring_read(ADDR_HASH_MASK, value);
      if (value !== 8'h00) begin
        fail($sformatf("HASH_MASK reads %h after a ring reset", value));
      end
      wait_settled(4000);
      check_applied();
      wait_cycles(200);
    end
    drain(4000);
    final_checks();
  endtask

  task automatic pulse_ring_reset(real length_ns);
    real offset;
    offset = $realtime - ring_first_edge_ns;
    while (offset >= ring_period_ns) begin
      offset -= ring_period_ns;
    end
    if (offset < 0.01 || offset > ring_period_ns - 0.01 || (offset > ring_period_ns / 2.0 - 0.01 && offset < ring_period_ns / 2.0 + 0.01)) begin
      #0.03;
    end
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
    while (ring_models_reset) begin
      @(negedge ring_clk);
    end
  endtask

  // controllers that start returning credits late, as the interface allows
  task automatic delay_first_credits(int most);
    for (int c = 0; c < CHANNELS; c++) begin
      chan_credit_delay[c] = $urandom_range(most);
    end
  endtask

  // the cycle process asserts the pin at its next negedge
  task automatic pulse_xbar_reset(int length);
    xbar_reset_request = length;
    while (xbar_rst_n) begin
      wait_cycles(1);
    end
    while (!xbar_rst_n || xbar_models_reset) begin
      wait_cycles(1);
    end
  endtask

  task automatic request_ring_reset(int length);
    ring_reset_request = length;
    while (ring_rst_n) begin
      @(negedge ring_clk);
    end
    while (!ring_rst_n || ring_models_reset) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic run_reset_both();
    logic [7:0] value;
    int xbar_length;
    real ring_length;

    // both pins low from time zero for their minimum length, from whatever state the flops hold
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
    wait_ready(600);
    wait_settled(2000);
    pick_pools();
    for (int round = 0; round < 5; round++) begin
      set_config($urandom(), $urandom(), 1);
      set_all_generators(round % 2 == 0 ? GEN_MIXED : GEN_READS);
      credit_delay = $urandom_range(3);
      delay_first_credits(20);
      ring_first_delay = $urandom_range(2);
      wait_cycles($urandom_range(150, 400));
      xbar_length = round < 2 ? 4 : $urandom_range(4, 10);
      ring_length = ring_period_ns * (round < 2 ? 4 : $urandom_range(4, 6));
      #($urandom_range(1, 800) / 1000.0);
      fork
        pulse_ring_reset(ring_length);
        begin
          #($urandom_range(0, 900) / 1000.0);
          pulse_xbar_reset(xbar_length);
        end
      join
      ring_read(ADDR_ID, value);
      wait_ready(600);
      wait_cycles(150);
      drain(4000);
      check_applied();
    end
    credit_delay = 0;
    delay_first_credits(0);
    ring_first_delay = 0;
    credit_probe();
    final_checks();
  endtask

  task automatic run_reset_sweep();
    int offsets;
    logic [7:0] value;
    offsets = 56;
    void'($value$plusargs("offsets=%d", offsets));
    start_up();
    pick_pools();
    gen_percent = 10;
    for (int p = 0; p < 2; p++) begin
      gen_mode[p] = GEN_READS;
    end

    // ring reset at each crossbar cycle of a configuration transfer
    for (int offset = 0; offset < offsets; offset++) begin
      ring_write(ADDR_HASH_SHIFT, {5'd0, offset[2:0] ^ 3'd5});
      ring_write(ADDR_HASH_MASK, 8'h5a ^ offset[7:0]);
      ring_write(ADDR_CONTROL, 8'h01);
      wait_cycles(offset);
      pulse_ring_reset(4.0 * ring_period_ns);
      wait_settled(3000);
      check_applied();
    end

    // crossbar reset at each cycle of a transfer; the reset loads the programmed values
    for (int offset = 0; offset < offsets; offset++) begin
      ring_write(ADDR_HASH_SHIFT, {5'd0, offset[2:0] ^ 3'd3});
      ring_write(ADDR_HASH_MASK, 8'hc3 ^ offset[7:0]);
      ring_write(ADDR_CONTROL, 8'h01);
      wait_cycles(offset);
      delay_first_credits(12);
      pulse_xbar_reset(4);
      wait_ready(600);
      wait_settled(3000);
      check_applied();
    end

    // ring reset at each cycle of the load that follows a crossbar reset
    for (int offset = 0; offset < offsets; offset++) begin
      ring_write(ADDR_HASH_SHIFT, 8'h06);
      ring_write(ADDR_HASH_MASK, 8'h24 ^ offset[7:0]);
      delay_first_credits(12);
      xbar_reset_request = 4;
      while (xbar_rst_n) begin
        wait_cycles(1);
      end
      wait_cycles(4 + offset);
      pulse_ring_reset(4.0 * ring_period_ns);
      while (xbar_models_reset) begin
        wait_cycles(1);
      end
      wait_ready(600);
      wait_settled(3000);
      check_applied();
    end
    drain(3000);
    final_checks();
  endtask

  // resets with beats offered at the reset edge
  task automatic run_reset_edge();
    int resets;
    int length;
    real offset;
    longint checked_before;
    longint late_before;
    longint edges_before;
    resets = 60;
    void'($value$plusargs("resets=%d", resets));
    start_up();
    pick_pools();
    checked_before = reset_edges_checked;
    late_before = reset_edges_late;
    edges_before = logic_reset_edges;
    for (int round = 0; round < resets; round++) begin
      if (round % 4 == 3) begin
        set_all_generators(GEN_MIXED);
        wait_cycles($urandom_range(20, 120));
      end else begin
        drain(4000);
        for (int waited = 0; waited < 400; waited++) begin
          if (sampled_req_ready === 8'hff && sampled_chan_ready === 8'hff && credits_all_back()) begin
            break;
          end
          wait_cycles(1);
        end
        if (!(sampled_req_ready === 8'hff && sampled_chan_ready === 8'hff && credits_all_back())) begin
          fail($sformatf("block not idle before reset %0d: port_req_ready %h chan_rsp_ready %h", round,
                         sampled_req_ready, sampled_chan_ready));
        end
      end

      @(posedge xbar_clk);
      do begin
        offset = $urandom_range(20, int'(xbar_period_ns * 1000.0) - 20) / 1000.0;
      end while (offset > xbar_period_ns / 2.0 - 0.02 && offset < xbar_period_ns / 2.0 + 0.02);
      length = round % 3 == 0 ? 4 : $urandom_range(4, 8);
      #(offset);
      offer_at_reset = 1;
      xbar_rst_n = 1'b0;
      if (verbose) begin
        $display("cycle %0d: reset %0d, xbar_rst_n low for %0d cycles", cycle, round, length);
      end
      #(length * xbar_period_ns);
      xbar_rst_n = 1'b1;
      offer_at_reset = 0;
      while (xbar_models_reset) begin
        wait_cycles(1);
      end
      set_all_generators(GEN_OFF);
      delay_first_credits(8);
      wait_ready(600);
    end
    drain(4000);
    final_checks();
    $display("reset_edge: %0d resets, %0d with held readies checked (%0d edges), %0d with rst_early an edge late, %0d cycles with beats offered",
             resets, reset_edges_checked - checked_before, logic_reset_edges - edges_before, reset_edges_late - late_before,
             reset_offers);
    if (reset_edges_checked - checked_before != resets) begin
      fail($sformatf("%0d of %0d resets had their reset edges checked", reset_edges_checked - checked_before, resets));
    end
    if (reset_offers < 2 * resets) begin
      fail($sformatf("beats offered in %0d cycles before reset edges, expected %0d", reset_offers, 2 * resets));
    end
  endtask

  function automatic bit credits_all_back();
    for (int c = 0; c < CHANNELS; c++) begin
      if (chan_credits_held[c] != CREDIT_ALLOWANCE || chan_buffer[c].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // both resets from power-up, headers from the start
  task automatic run_power_up();
    int cycles;
    logic [7:0] value;
    cycles = 1200;
    void'($value$plusargs("cycles=%d", cycles));
    pick_pools();
    set_all_generators(GEN_READS);
    for (int p = 1; p < PORTS; p += 2) begin
      gen_mode[p] = GEN_MIXED;
    end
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
    for (int waited = 0; waited < 600 && first_accept_after_reset < 0; waited++) begin
      wait_cycles(1);
    end
    if (first_accept_after_reset < 0) begin
      fail("no header taken 600 cycles after both resets");
    end
    check_ready_bound("power-up");
    $display("power_up: first header taken %0d cycles after xbar_rst_n rose", first_accept_after_reset - xbar_release_cycle);
    wait_cycles(cycles);
    drain(4000);
    check_applied();
    ring_read(ADDR_HASH_SHIFT, value);
    ring_read(ADDR_HASH_MASK, value);
    final_checks();
    if (tracker.newest() != hash_cfg_t'(0)) begin
      fail("a configuration other than the reset values was requested");
    end
    if (headers_accepted < 100) begin
      fail($sformatf("only %0d headers accepted", headers_accepted));
    end
  endtask

  function automatic int outstanding_of(bit selected[PORTS]);
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (selected[p]) begin
        total += order[p].outstanding();
      end
    end
    return total;
  endfunction

  // Two ports keep a channel busy that its controller serves every second
  // cycle, so a credit comes back on every other cycle and is taken at once.
  // A single read from each other port must still get its round-robin turn.
  // It waits at most 3 cycles to reach its VOQ, 14 for the turns of seven
  // other ports, 28 behind the beats queued at the largest depth and 5 to the
  // pins, 50 cycles in all, and turn_limit adds a margin to that.
  task automatic round_robin_turns(int trials);
    int busy[2];
    bit waiting[PORTS];
    bit done[PORTS];
    longint accepted_before[PORTS];
    longint arrived_before[PORTS];
    int left;
    int waited;
    int worst;
    int saved_channel;
    worst = 0;
    saved_channel = hot_channel;
    service_interval = 2;
    for (int pass = 0; pass < 2; pass++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        hot_channel = c;
        busy[0] = (c + 1 + pass) % PORTS;
        busy[1] = (c + 5 + pass) % PORTS;
        for (int p = 0; p < PORTS; p++) begin
          waiting[p] = p != busy[0] && p != busy[1];
        end
        gen_mode[busy[0]] = GEN_HOT_READS;
        gen_mode[busy[1]] = GEN_HOT_READS;
        wait_cycles(80);

        for (int trial = 0; trial < trials; trial++) begin
          left = 0;
          for (int p = 0; p < PORTS; p++) begin
            done[p] = !waiting[p];
            if (waiting[p]) begin
              accepted_before[p] = port_headers_accepted[p];
              arrived_before[p] = port_headers_arrived[p];
              port_gap[p] = $urandom_range(3);
              port_queue[p].push_back(new_request(0, steer(random_line_addr(), c)));
              left++;
            end
          end
          waited = 0;
          while (left > 0) begin
            wait_cycles(1);
            waited++;
            for (int p = 0; p < PORTS; p++) begin
              if (done[p]) begin
                continue;
              end
              if (port_headers_arrived[p] > arrived_before[p]) begin
                if (cycle - port_header_cycle[p] > worst) begin
                  worst = int'(cycle - port_header_cycle[p]);
                end
                done[p] = 1;
                left--;
              end else if (port_headers_accepted[p] > accepted_before[p] ? cycle - port_header_cycle[p] > turn_limit :
                           waited > turn_limit) begin
                fail($sformatf("port %0d: read %s for %0d cycles while ports %0d and %0d keep channel %0d busy", p,
                               either(port_headers_accepted[p] > accepted_before[p], "not on the channel", "not taken"),
                               turn_limit, busy[0], busy[1], c));
                done[p] = 1;
                left--;
              end
            end
          end

          // answered and idle again, so that the next read finds the port's gate closed
          waited = 0;
          while (waited < 400 && outstanding_of(waiting) > 0) begin
            wait_cycles(1);
            waited++;
          end
          wait_cycles($urandom_range(4, 9));
        end

        gen_mode[busy[0]] = GEN_OFF;
        gen_mode[busy[1]] = GEN_OFF;
        drain(4000);
      end
    end
    service_interval = 3;
    hot_channel = saved_channel;
    $display("hotspot: round-robin turns with a credit every second cycle, worst %0d cycles port to channel (limit %0d)",
             worst, turn_limit);
  endtask

  task automatic run_hotspot();
    int limit;
    limit = 1500;
    start_up();
    hot_channel = 3;
    for (int p = 0; p < 7; p++) begin
      gen_mode[p] = GEN_HOT_READS;
    end
    gen_mode[7] = GEN_HOT_WRITES;
    wait_cycles(3000);
    drain(6000);
    round_robin_turns(4);
    final_checks();
    $display("hotspot: port 7 completed %0d writes to channel %0d, worst %0d cycles from header to acknowledge",
             writes_completed[7], hot_channel, write_wait_worst);
    if (writes_completed[7] < 30) begin
      fail($sformatf("port 7 completed only %0d writes to the saturated channel", writes_completed[7]));
    end
    if (write_wait_worst > limit) begin
      fail($sformatf("a write waited %0d cycles for its acknowledge on the saturated channel", write_wait_worst));
    end
  endtask

  initial begin
    expect_memory = new();
    channel_memory = new();
    registers = new();
    tracker = new(SETTLE_CYCLES);
    for (int p = 0; p < PORTS; p++) begin
      order[p] = new(p);
      gen_mode[p] = GEN_OFF;
      ready_mode[p] = READY_HIGH;
      port_beat[p] = 0;
      port_gap[p] = 0;
      writes_completed[p] = 0;
      hold_valid[p] = 0;
      tag_reuse_reported[p] = 0;
      response_prior_arrival[p] = 0;
      port_headers_accepted[p] = 0;
      port_header_cycle[p] = 0;
      port_headers_arrived[p] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      stall_percent[c] = 0;
      response_hold[c] = 0;
      credit_hold[c] = 0;
      service_hold[c] = 0;
      chan_beats_received[c] = 0;
      chan_presenting[c] = 0;
      chan_credit_delay[c] = 0;
    end
    reset_xbar_models();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("run %s, seed %0d, xbar_clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, xbar_period_ns, ring_period_ns);

    case (test_name)
      "workload": run_workload();
      "mixed": run_mixed();
      "backpressure": run_backpressure();
      "latency": run_latency();
      "ring": run_ring();
      "reset_xbar": run_reset_xbar();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "reset_sweep": run_reset_sweep();
      "reset_edge": run_reset_edge();
      "power_up": run_power_up();
      "hotspot": run_hotspot();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    $display("%s: %0d cycles, %0d headers accepted, %0d reads completed", test_name, cycle, headers_accepted,
             reads_completed);
    $display("%s: port_req_ready rose at most %0.1f cycles after the later reset pin", test_name, ready_worst_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  end

endmodule
