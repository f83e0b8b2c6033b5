package mcr_model;

  localparam int PORTS = 8;
  localparam int REGION_DWORDS = 59;
  localparam int LATENCY_LIMIT = 24;
  localparam logic [31:0] NOP = 32'h0000_0000;
  localparam logic [31:0] MARKER = 32'h0000_008D;
  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam int SHARED = 2;

  typedef logic [2047:0] flit_t;

  typedef struct packed {
    logic valid;
    logic vc;
    logic shared;
    logic load;
    logic [7:0] hdr;
    logic [11:0] data;
    logic [9:0] seq;
  } credit_message_t;

  typedef struct {
    longint due;
    int pool;
    int hdr;
    int data;
  } credit_return_t;

  typedef struct {
    longint due;
    credit_message_t message;
  } forced_message_t;

  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 20)
      $display("ERROR %s", text);
  endfunction

  // check bytes

  function automatic logic [63:0] crc64(flit_t flit);
    logic [63:0] crc = '1;
    for (int i = 0; i < 242; i++) begin
      crc ^= {flit[8*i +: 8], 56'h0};
      repeat (8)
        crc = crc[63] ? {crc[62:0], 1'b0} ^ CRC_POLY : {crc[62:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [7:0] times_alpha(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [47:0] fec_bytes(flit_t flit);
    logic [7:0] high[3];
    logic [7:0] low[3];
    logic [7:0] feedback;
    for (int k = 0; k < 3; k++) begin
      high[k] = 8'h00;
      low[k] = 8'h00;
    end
    for (int i = 0; i < 250; i++) begin
      feedback = flit[8*i +: 8] ^ high[i % 3];
      high[i % 3] = low[i % 3] ^ times_alpha(feedback) ^ feedback;
      low[i % 3] = times_alpha(feedback);
    end

    // bytes 250 to 255 in flit order
    return {low[0], low[2], low[1], high[0], high[2], high[1]};
  endfunction

  function automatic flit_t build_flit(logic [REGION_DWORDS*32-1:0] region, logic [9:0] seq);
    flit_t flit = '0;
    logic [63:0] crc;
    flit[REGION_DWORDS*32-1:0] = region;
    flit[8*236 +: 8] = {6'b0, seq[9:8]};
    flit[8*237 +: 8] = seq[7:0];
    crc = crc64(flit);
    for (int j = 0; j < 8; j++)
      flit[8*(242+j) +: 8] = crc[63-8*j -: 8];
    flit[8*250 +: 48] = fec_bytes(flit);
    return flit;
  endfunction

  class tlp;
    int id;
    int group;
    bit vc;
    int data_fc;
    logic [31:0] dwords[];
    int gap;
    logic [7:0] mask;
    longint first_cycle;
    longint last_cycle;
    int expect_marked[PORTS];
    int seen_marked[PORTS];

    function new(int id, int group, bit vc, int length);
      this.id = id;
      this.group = group;
      this.vc = vc;
      data_fc = length > 4 ? (length - 4 + 3) / 4 : 0;
      dwords = new[length];

      // dword 0 is never a nop or a marker, so that the parser can find the start
      dwords[0] = {id[23:0], 8'h60};
      for (int i = 1; i < length; i++)
        dwords[i] = $urandom;
      gap = 0;
      mask = 8'h00;
      first_cycle = -1;
      last_cycle = -1;
      foreach (expect_marked[p]) begin
        expect_marked[p] = -1;
        seen_marked[p] = -1;
      end
    endfunction

    function int beats();
      return (dwords.size() + 7) / 8;
    endfunction
  endclass

  class reference;
    int group_entries;
    logic [7:0] group_mask[128];
    logic [7:0] port_enable;
    tlp expected[PORTS][$];
    longint tlp_count;
    longint drop_count;
    longint port_tlp_count[PORTS];

    function new();
      group_entries = 64;
      reset_core();
    endfunction

    function void reset_core();
      foreach (group_mask[g])
        group_mask[g] = 8'h00;
      port_enable = 8'hFF;
      tlp_count = 0;
      drop_count = 0;
      foreach (port_tlp_count[p])
        port_tlp_count[p] = 0;
    endfunction

    function void write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      if (!strobe[0])
        return;
      if (address == 12'h008)
        port_enable = data[7:0];
      else if (address >= 12'h200 && address < 12'h200 + 4 * group_entries && address[1:0] == 2'b00)
        group_mask[(address - 12'h200) >> 2] = data[7:0];
    endfunction

    function logic [7:0] mask_of(int group);
      return (group < group_entries ? group_mask[group] : 8'h00) & port_enable;
    endfunction

    // called with the first beat taken on the ingress
    function void take(tlp packet, longint cycle);
      packet.first_cycle = cycle;
      packet.mask = mask_of(packet.group);
      tlp_count++;
      if (packet.mask == 8'h00)
        drop_count++;
      for (int p = 0; p < PORTS; p++)
        if (packet.mask[p]) begin
          expected[p].push_back(packet);
          port_tlp_count[p]++;
        end
    endfunction

    function int outstanding();
      int total = 0;
      for (int p = 0; p < PORTS; p++)
        total += expected[p].size();
      return total;
    endfunction
  endclass

  // link layer of one port: flit checker, tlp parser and credit receiver
  class receiver;
    int port;
    reference model;

    logic [9:0] next_seq;
    int free_hdr[3];
    int free_data[3];
    int return_min;
    int return_max;
    credit_return_t returns[$];

    bit init_before;
    int load_countdown;
    int load_step;
    int load_delay_min;
    int load_delay_max;
    int load_gap;
    bit loaded;
    bit level_answer;
    bit increment_between;
    forced_message_t forced[$];

    flit_t flit;
    int beat_count;
    int flit_count;
    int flits_since_reset;
    int newest_id;
    longint window_start;
    longint window_end;
    longint first_start;
    longint last_start;
    int starts;

    tlp current;
    int position;
    bit marked;
    bit after_marker;
    bit broken;
    tlp closed[$];
    int latency_max;
    bit latency_check;
    int dedicated_copies;
    int shared_copies;

    function new(int port, reference model);
      this.port = port;
      this.model = model;
      next_seq = 10'($urandom_range(1023, 0));
      foreach (free_hdr[k]) begin
        free_hdr[k] = 0;
        free_data[k] = 0;
      end
      return_min = 4;
      return_max = 40;
      init_before = 1'b0;
      load_countdown = 0;
      load_step = 0;
      load_delay_min = 0;
      load_delay_max = 6;
      load_gap = 0;
      loaded = 1'b0;
      level_answer = 1'b0;
      increment_between = 1'b0;
      flit = '0;
      beat_count = 0;
      flit_count = 0;
      flits_since_reset = 0;
      newest_id = -1;
      window_start = -1;
      window_end = -1;
      first_start = -1;
      last_start = -1;
      starts = 0;
      current = null;
      position = 0;
      marked = 1'b0;
      after_marker = 1'b0;
      broken = 1'b0;
      latency_max = 0;
      latency_check = 1'b0;
      dedicated_copies = 0;
      shared_copies = 0;
    endfunction

    function void set_pools(int vc0_hdr, int vc0_data, int vc1_hdr, int vc1_data, int shared_hdr, int shared_data);
      free_hdr[0] = vc0_hdr;
      free_data[0] = vc0_data;
      free_hdr[1] = vc1_hdr;
      free_data[1] = vc1_data;
      free_hdr[SHARED] = shared_hdr;
      free_data[SHARED] = shared_data;
    endfunction

    // cr_init rose: the port lost its flit in progress and waits for a load
    function void restart();
      beat_count = 0;
      flits_since_reset = 0;
      current = null;
      after_marker = 1'b0;
      closed.delete();
      model.expected[port].delete();
      loaded = 1'b0;
      load_step = 1;
      load_countdown = $urandom_range(load_delay_max, load_delay_min);
    endfunction

    function void grant(int pool, int hdr, int data, longint now);
      credit_return_t entry;
      entry.due = now;
      entry.pool = pool;
      entry.hdr = hdr;
      entry.data = data;
      returns.push_back(entry);
    endfunction

    function void release_returns(longint now);
      foreach (returns[i])
        returns[i].due = now;
    endfunction

    function int returns_pending();
      return returns.size();
    endfunction

    // a message sent at the given cycle whatever the protocol says, for tests of its rules
    function void force_message(longint due, int pool, bit load, int hdr, int data);
      forced_message_t entry;
      entry.due = due;
      entry.message = '0;
      entry.message.valid = 1'b1;
      entry.message.load = load;
      entry.message.shared = pool == SHARED;
      entry.message.vc = pool == 1;
      entry.message.hdr = 8'(hdr);
      entry.message.data = 12'(data);
      entry.message.seq = next_seq;
      forced.push_back(entry);
    endfunction

    function int forced_pending();
      return forced.size();
    endfunction

    function credit_message_t next_message(logic init, longint now);
      credit_message_t message = '0;
      message.hdr = 8'($urandom_range(255, 0));
      message.data = 12'($urandom_range(4095, 0));
      message.seq = 10'($urandom_range(1023, 0));
      message.vc = 1'($urandom_range(1, 0));

      if (init && !init_before)
        restart();
      else if (!init && load_step != 0)
        load_step = 0;
      init_before = init;

      foreach (forced[i])
        if (forced[i].due <= now) begin
          message = forced[i].message;
          forced.delete(i);
          return message;
        end

      // a faulty link layer that answers for as long as it sees cr_init high
      if (level_answer && init && loaded && load_step == 0) begin
        load_step = 1;
        load_countdown = 0;
      end

      // loads go out back to back unless load_gap is set
      if (load_step != 0) begin
        if (load_countdown > 0) begin
          load_countdown--;
          return message;
        end

        // the partner frees a vc0 copy between the vc0 load and the others
        if (load_step == 2 && increment_between)
          foreach (returns[i])
            if (returns[i].pool == 0) begin
              message.valid = 1'b1;
              message.load = 1'b0;
              message.shared = 1'b0;
              message.vc = 1'b0;
              message.hdr = 8'(returns[i].hdr);
              message.data = 12'(returns[i].data);
              free_hdr[0] += returns[i].hdr;
              free_data[0] += returns[i].data;
              returns.delete(i);
              increment_between = 1'b0;
              return message;
            end
        message.valid = 1'b1;
        message.load = 1'b1;
        message.shared = load_step == 3;
        message.vc = load_step == 2;
        message.hdr = 8'(free_hdr[load_step - 1]);
        message.data = 12'(free_data[load_step - 1]);
        if (load_step == 3) begin
          message.seq = next_seq;
          loaded = 1'b1;
          load_step = 0;
        end else begin
          load_step++;
          load_countdown = load_gap;
        end
        return message;
      end

      for (int i = 0; i < returns.size(); i++)
        if (returns[i].due <= now) begin
          message.valid = 1'b1;
          message.load = 1'b0;
          message.shared = returns[i].pool == SHARED;
          message.vc = returns[i].pool == 1;
          message.hdr = 8'(returns[i].hdr);
          message.data = 12'(returns[i].data);
          free_hdr[returns[i].pool] += returns[i].hdr;
          free_data[returns[i].pool] += returns[i].data;
          returns.delete(i);
          break;
        end
      return message;
    endfunction

    function void open_window(longint start_cycle, longint end_cycle);
      window_start = start_cycle;
      window_end = end_cycle;
      first_start = -1;
      last_start = -1;
      starts = 0;
    endfunction

    function real mean_interval();
      if (starts < 2)
        return 1.0e9;
      return real'(last_start - first_start) / real'(starts - 1);
    endfunction

    function void take_beat(logic [255:0] data, longint now);
      if (beat_count == 0 && now >= window_start && now < window_end) begin
        if (first_start < 0)
          first_start = now;
        last_start = now;
        starts++;
      end
      flit[256*beat_count +: 256] = data;
      beat_count++;
      if (beat_count == 8) begin
        beat_count = 0;
        check_flit(now);
      end
    endfunction

    function void check_flit(longint now);
      flit_t expected = build_flit(flit[REGION_DWORDS*32-1:0], next_seq);
      logic [9:0] seen_seq = {flit[8*236 +: 2], flit[8*237 +: 8]};
      logic [63:0] seen_crc;
      logic [63:0] good_crc;
      flit_count++;
      flits_since_reset++;
      if (flit[REGION_DWORDS*32-1:0] == '0)
        fail($sformatf("u_port%0d flit %0d: the tlp region holds only nops", port, flit_count));
      for (int j = 0; j < 8; j++) begin
        seen_crc[63-8*j -: 8] = flit[8*(242+j) +: 8];
        good_crc[63-8*j -: 8] = expected[8*(242+j) +: 8];
      end

      if (flit[8*236 +: 48] != expected[8*236 +: 48])
        fail($sformatf("u_port%0d flit %0d: data-link bytes %h, expected %h (sequence %0d, expected %0d)",
                       port, flit_count, flit[8*236 +: 48], expected[8*236 +: 48], seen_seq, next_seq));
      else if (seen_crc != good_crc)
        fail($sformatf("u_port%0d flit %0d (sequence %0d): crc %h, expected %h",
                       port, flit_count, seen_seq, seen_crc, good_crc));
      else if (flit[8*250 +: 48] != expected[8*250 +: 48])
        fail($sformatf("u_port%0d flit %0d (sequence %0d): fec bytes 250..255 %h, expected %h",
                       port, flit_count, seen_seq, flit[8*250 +: 48], expected[8*250 +: 48]));

      // keep following the port's own numbering after a mismatch
      next_seq = seen_seq + 10'd1;

      for (int j = 0; j < REGION_DWORDS && !broken; j++)
        parse_dword(flit[32*j +: 32], j, now);

      while (closed.size() > 0) begin
        tlp packet = closed.pop_front();
        int latency = int'(now - packet.last_cycle);
        if (latency > latency_max)
          latency_max = latency;
        if (latency_check && latency > LATENCY_LIMIT)
          fail($sformatf("u_port%0d: tlp %0d of %0d dwords closed %0d cycles after its last ingress beat (cycle %0d)",
                         port, packet.id, packet.dwords.size(), latency, now));
      end
    endfunction

    function void parse_dword(logic [31:0] value, int index, longint now);
      if (current == null) begin
        if (!after_marker && value == NOP)
          return;
        if (after_marker && (value == NOP || value == MARKER)) begin
          fail($sformatf("u_port%0d flit %0d dword %0d: %h follows a marker", port, flit_count, index, value));
          broken = 1'b1;
          return;
        end
        if (value == MARKER) begin
          after_marker = 1'b1;
          return;
        end
        if (model.expected[port].size() == 0) begin
          fail($sformatf("u_port%0d flit %0d dword %0d: %h starts a tlp (id %0d) that the port should not receive",
                         port, flit_count, index, value, value[31:8]));
          broken = 1'b1;
          return;
        end
        current = model.expected[port].pop_front();
        if (current.id > newest_id)
          newest_id = current.id;
        position = 0;
        marked = after_marker;
        after_marker = 1'b0;
        charge(current, marked, now);
      end

      if (value != current.dwords[position]) begin
        if (position == 0)
          fail($sformatf("u_port%0d flit %0d dword %0d: expected tlp %0d (%h), seen %h (tlp id %0d)",
                         port, flit_count, index, current.id, current.dwords[0], value, value[31:8]));
        else
          fail($sformatf("u_port%0d flit %0d dword %0d: tlp %0d dword %0d of %0d is %h, expected %h",
                         port, flit_count, index, current.id, position, current.dwords.size(), value,
                         current.dwords[position]));
        broken = 1'b1;
        return;
      end
      position++;
      if (position == current.dwords.size()) begin
        closed.push_back(current);
        current = null;
      end
    endfunction

    function void charge(tlp packet, bit dedicated, longint now);
      credit_return_t entry;
      int pool = dedicated ? int'(packet.vc) : SHARED;
      packet.seen_marked[port] = dedicated;
      if (dedicated)
        dedicated_copies++;
      else
        shared_copies++;
      if (packet.expect_marked[port] >= 0 && packet.expect_marked[port] != int'(dedicated))
        fail($sformatf("u_port%0d: tlp %0d charged to the %0s pool, expected the %0s pool", port, packet.id,
                       dedicated ? "dedicated" : "shared", dedicated ? "shared" : "dedicated"));
      free_hdr[pool] -= 1;
      free_data[pool] -= packet.data_fc;
      if (free_hdr[pool] < 0 || free_data[pool] < 0)
        fail($sformatf("u_port%0d: tlp %0d overruns pool %0d (header %0d, data %0d after the charge)",
                       port, packet.id, pool, free_hdr[pool], free_data[pool]));
      entry.due = now + $urandom_range(return_max, return_min);
      entry.pool = pool;
      entry.hdr = 1;
      entry.data = packet.data_fc;
      returns.push_back(entry);
    endfunction

    // a null test inside a longer condition is miscompiled in class methods, so it stands alone
    function bit idle();
      if (current != null)
        return 1'b0;
      return !after_marker && beat_count == 0 && model.expected[port].size() == 0;
    endfunction
  endclass

endpackage
