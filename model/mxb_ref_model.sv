package mxb_ref_model;

  typedef logic [33:0] line_addr_t;
  typedef logic [511:0] line_t;
  typedef logic [63:0] byte_mask_t;
  typedef logic [127:0] beat_t;
  typedef logic [255:0] rsp_beat_t;

  typedef struct packed {
    logic [2:0] shift;
    logic [7:0] mask;
  } hash_cfg_t;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_HASH_SHIFT = 8'h01;
  localparam logic [7:0] ADDR_HASH_MASK = 8'h02;
  localparam logic [7:0] ADDR_CONTROL = 8'h03;
  localparam logic [7:0] ADDR_APPLIED_SHIFT = 8'h04;
  localparam logic [7:0] ADDR_APPLIED_MASK = 8'h05;
  localparam logic [7:0] ID_VALUE = 8'h4d;
  localparam int CREDIT_ALLOWANCE = 15;
  localparam int TAGS = 128;

  // channel hash
  function automatic logic [2:0] channel_of(line_addr_t line_addr, hash_cfg_t cfg);
    logic [2:0] fold;
    fold = 3'd0;
    for (int group = 0; group < 8; group++) begin
      if (cfg.mask[group]) begin
        fold = fold ^ line_addr[10 + 3 * group +: 3];
      end
    end
    return line_addr[cfg.shift +: 3] ^ fold;
  endfunction

  // request header
  function automatic beat_t make_header(bit write, line_addr_t line_addr, byte_mask_t byte_mask,
                                        logic [2:0] src_port, logic [6:0] tag, logic [18:0] reserved);
    beat_t header;
    header[63:0] = byte_mask;
    header[97:64] = line_addr;
    header[98] = write;
    header[101:99] = src_port;
    header[108:102] = tag;
    header[127:109] = reserved;
    return header;
  endfunction

  function automatic line_t merge_line(line_t old_line, line_t new_line, byte_mask_t byte_mask);
    line_t result;
    result = old_line;
    for (int i = 0; i < 64; i++) begin
      if (byte_mask[i]) begin
        result[8 * i +: 8] = new_line[8 * i +: 8];
      end
    end
    return result;
  endfunction

  // memory contents that were never written
  function automatic line_t initial_line(line_addr_t line_addr);
    line_t line;
    logic [63:0] x;
    for (int word = 0; word < 16; word++) begin
      x = {26'd0, line_addr, word[3:0]} ^ 64'h9e37_79b9_7f4a_7c15;
      x = x ^ (x >> 31);
      x = x * 64'hbf58_476d_1ce4_e5b9;
      x = x ^ (x >> 27);
      x = x * 64'h94d0_49bb_1331_11eb;
      x = x ^ (x >> 31);
      line[32 * word +: 32] = x[31:0];
    end
    return line;
  endfunction

  class memory_image;
    line_t lines[line_addr_t];

    function line_t read(line_addr_t line_addr);
      if (lines.exists(line_addr)) begin
        return lines[line_addr];
      end
      return initial_line(line_addr);
    endfunction

    function void write(line_addr_t line_addr, line_t data, byte_mask_t byte_mask);
      lines[line_addr] = merge_line(read(line_addr), data, byte_mask);
    endfunction

    function void copy_from(memory_image other);
      lines = other.lines;
    endfunction
  endclass

  // expected responses of one port, in acceptance order
  typedef struct {
    longint index;
    logic [6:0] tag;
    bit write;
    line_addr_t line_addr;
    line_t data;
  } expected_t;

  class port_order;
    int port;
    logic [6:0] next_tag;
    longint next_index;
    expected_t pending[$];
    int beat;

    function new(int port_number);
      port = port_number;
      reset();
    endfunction

    function void reset();
      next_tag = 7'd0;
      next_index = 0;
      pending.delete();
      beat = 0;
    endfunction

    function logic [6:0] accept(bit write, line_addr_t line_addr, line_t data);
      expected_t entry;
      entry.index = next_index;
      entry.tag = next_tag;
      entry.write = write;
      entry.line_addr = line_addr;
      entry.data = write ? '0 : data;
      pending.push_back(entry);
      next_tag = next_tag + 7'd1;
      next_index++;
      return entry.tag;
    endfunction

    function int outstanding();
      return pending.size();
    endfunction

    // returns an empty string when the beat is the one expected
    function string check_beat(logic [6:0] tag, bit last, bit write, rsp_beat_t data,
                               output bit completed, output expected_t done_entry);
      expected_t head;
      bit expect_last;
      rsp_beat_t expect_data;
      completed = 0;
      if (pending.size() == 0) begin
        return $sformatf("port %0d: response beat (tag %0d) with no request outstanding", port, tag);
      end
      head = pending[0];
      expect_last = head.write || beat == 1;
      expect_data = head.write ? '0 : head.data[256 * beat +: 256];
      if (tag != head.tag) begin
        return $sformatf("port %0d: tag %0d returned, tag %0d expected (line %h)", port, tag, head.tag,
                         head.line_addr);
      end
      if (write != head.write) begin
        return $sformatf("port %0d tag %0d: write flag %0d, expected %0d", port, tag, write, head.write);
      end
      if (last != expect_last) begin
        return $sformatf("port %0d tag %0d beat %0d: last %0d, expected %0d", port, tag, beat, last,
                         expect_last);
      end
      if (data !== expect_data) begin
        return $sformatf("port %0d tag %0d beat %0d line %h: data %h, expected %h", port, tag, beat,
                         head.line_addr, data, expect_data);
      end
      if (expect_last) begin
        done_entry = head;
        void'(pending.pop_front());
        beat = 0;
        completed = 1;
      end else begin
        beat = 1;
      end
      return "";
    endfunction
  endclass

  // ring node registers; the crossbar decides when a change applies, so the
  // pending bit and the applied values are checked through config_tracker
  class ring_registers;
    logic [2:0] hash_shift;
    logic [7:0] hash_mask;

    function new();
      reset();
    endfunction

    function void reset();
      hash_shift = 3'd0;
      hash_mask = 8'd0;
    endfunction

    function hash_cfg_t values();
      hash_cfg_t cfg;
      cfg.shift = hash_shift;
      cfg.mask = hash_mask;
      return cfg;
    endfunction

    // returns 1 when the write requests a change
    function bit write(logic [7:0] address, logic [7:0] data);
      case (address)
        ADDR_HASH_SHIFT: hash_shift = data[2:0];
        ADDR_HASH_MASK: hash_mask = data;
        ADDR_CONTROL: return data[0];
        default: ;
      endcase
      return 0;
    endfunction

    // value of a register that does not depend on the crossbar
    function bit fixed_read(logic [7:0] address, output logic [7:0] data);
      case (address)
        ADDR_ID: data = ID_VALUE;
        ADDR_HASH_SHIFT: data = {5'd0, hash_shift};
        ADDR_HASH_MASK: data = hash_mask;
        ADDR_CONTROL, ADDR_APPLIED_SHIFT, ADDR_APPLIED_MASK: begin
          data = 8'd0;
          return 0;
        end
        default: data = 8'd0;
      endcase
      return 1;
    endfunction
  endclass

  // Configurations that the crossbar may be using. The entry at base is the
  // one loaded after the last crossbar reset, later ones were requested in
  // order. A header may use a requested configuration only if the pins were
  // quiet after the request, and must use it once the request is older than
  // the settle window. All headers between two quiet points use one configuration.
  class config_tracker;
    hash_cfg_t configs[$];
    longint requested_at[$];
    int base;
    int settle_cycles;
    longint last_quiet;
    int segment;
    int segment_candidates[int][$];

    function new(int settle);
      settle_cycles = settle;
      restart('0, 0);
    endfunction

    function void restart(hash_cfg_t cfg, longint now);
      configs.push_back(cfg);
      requested_at.push_back(now);
      base = configs.size() - 1;
      last_quiet = now;
      segment++;
    endfunction

    function void request(hash_cfg_t cfg, longint now);
      configs.push_back(cfg);
      requested_at.push_back(now);
    endfunction

    function void quiet(longint now, bit new_segment);
      last_quiet = now;
      if (new_segment) begin
        segment++;
      end
    endfunction

    function hash_cfg_t newest();
      return configs[configs.size() - 1];
    endfunction

    // range of configurations allowed for a header accepted now
    function string accept_window(longint now, output int low, output int high);
      low = base;
      high = base;
      for (int index = base + 1; index < configs.size(); index++) begin
        if (requested_at[index] <= last_quiet) begin
          high = index;
        end
        if (requested_at[index] + settle_cycles < now) begin
          low = index;
        end
      end
      if (low > high) begin
        return $sformatf("header accepted in cycle %0d while the change requested in cycle %0d was pending, with no quiet point since",
                         now, requested_at[low]);
      end
      return "";
    endfunction

    function string check_channel(line_addr_t line_addr, int channel, int low, int high, int header_segment);
      int hits[$];
      int kept[$];
      string others;
      for (int index = low; index <= high && index < configs.size(); index++) begin
        if (channel_of(line_addr, configs[index]) == channel[2:0]) begin
          hits.push_back(index);
        end
      end
      if (hits.size() == 0) begin
        others = "";
        if (low != high) begin
          others = " or another pending configuration";
        end
        return $sformatf("line %h reached channel %0d, hash gives %0d (shift %0d mask %h)%s", line_addr,
                         channel, channel_of(line_addr, configs[high]), configs[high].shift,
                         configs[high].mask, others);
      end
      if (!segment_candidates.exists(header_segment)) begin
        segment_candidates[header_segment] = hits;
        return "";
      end
      foreach (segment_candidates[header_segment][i]) begin
        foreach (hits[j]) begin
          if (segment_candidates[header_segment][i] == hits[j]) begin
            kept.push_back(hits[j]);
          end
        end
      end
      if (kept.size() == 0) begin
        return $sformatf("line %h on channel %0d: headers between two quiet points used two configurations",
                         line_addr, channel);
      end
      segment_candidates[header_segment] = kept;
      return "";
    endfunction

    // values that APPLIED_* may read
    function bit applied_allowed(bit mask_register, logic [7:0] value, bit settled);
      int start_index;
      start_index = settled ? configs.size() - 1 : base;
      for (int index = start_index; index < configs.size(); index++) begin
        if (mask_register ? value == configs[index].mask : value == {5'd0, configs[index].shift}) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

endpackage
