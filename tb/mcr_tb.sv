module mcr_tb;
  import mcr_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_PORT_ENABLE = 12'h008;
  localparam logic [11:0] ADDR_CLOCK_GATE_OVERRIDE = 12'h00C;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h010;
  localparam logic [11:0] ADDR_TLP_COUNT = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4D43_5201;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks, resets and test pins

  real period_ns = 0.941;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_next = 1'b0;
  bit rst_direct = 1'b0;
  logic axi_rst_n = 1'b0;
  logic axi_rst_n_next = 1'b0;
  logic test_mode = 1'b0;
  logic test_mode_next = 1'b0;
  logic scan_en = 1'b0;
  logic scan_en_next = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_in_next = '0;
  wire [35:0] scan_out;

  // ingress

  logic in_valid = 1'b0;
  logic in_valid_next = 1'b0;
  wire in_ready;
  logic [255:0] in_data = '0;
  logic [255:0] in_data_next = '0;
  logic in_sop = 1'b0;
  logic in_sop_next = 1'b0;
  logic in_eop = 1'b0;
  logic in_eop_next = 1'b0;
  logic [2:0] in_end_dw = '0;
  logic [2:0] in_end_dw_next = '0;
  logic [6:0] in_group = '0;
  logic [6:0] in_group_next = '0;
  logic in_vc = 1'b0;
  logic in_vc_next = 1'b0;
  logic [8:0] in_data_fc = '0;
  logic [8:0] in_data_fc_next = '0;

  // egress and link credits

  wire [7:0] eg_valid;
  logic [7:0] eg_ready = '1;
  logic [7:0] eg_ready_next = '1;
  wire [2047:0] eg_data;
  logic [7:0] cr_valid = '0;
  logic [7:0] cr_valid_next = '0;
  logic [7:0] cr_vc = '0;
  logic [7:0] cr_vc_next = '0;
  logic [7:0] cr_shared = '0;
  logic [7:0] cr_shared_next = '0;
  logic [7:0] cr_load = '0;
  logic [7:0] cr_load_next = '0;
  logic [63:0] cr_hdr = '0;
  logic [63:0] cr_hdr_next = '0;
  logic [95:0] cr_data = '0;
  logic [95:0] cr_data_next = '0;
  logic [79:0] cr_seq = '0;
  logic [79:0] cr_seq_next = '0;
  wire [7:0] cr_init;

  // register slave

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awvalid_next = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [11:0] s_axi_awaddr_next = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wvalid_next = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [31:0] s_axi_wdata_next = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic [3:0] s_axi_wstrb_next = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic s_axi_bready_next = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arvalid_next = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [11:0] s_axi_araddr_next = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic s_axi_rready_next = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  mcr_top dut (.*);

  // the bench drives every input on the falling edge, because a change at the rising edge can
  // reach flops behind a clock gate or port in the same time step
  always @(negedge clk) begin
    if (!rst_direct)
      rst_n = rst_n_next;
    axi_rst_n = axi_rst_n_next;
    test_mode = test_mode_next;
    scan_en = scan_en_next;
    scan_in = scan_in_next;
    in_valid = in_valid_next;
    in_data = in_data_next;
    in_sop = in_sop_next;
    in_eop = in_eop_next;
    in_end_dw = in_end_dw_next;
    in_group = in_group_next;
    in_vc = in_vc_next;
    in_data_fc = in_data_fc_next;
    eg_ready = eg_ready_next;
    cr_valid = cr_valid_next;
    cr_vc = cr_vc_next;
    cr_shared = cr_shared_next;
    cr_load = cr_load_next;
    cr_hdr = cr_hdr_next;
    cr_data = cr_data_next;
    cr_seq = cr_seq_next;
    s_axi_awvalid = s_axi_awvalid_next;
    s_axi_awaddr = s_axi_awaddr_next;
    s_axi_wvalid = s_axi_wvalid_next;
    s_axi_wdata = s_axi_wdata_next;
    s_axi_wstrb = s_axi_wstrb_next;
    s_axi_bready = s_axi_bready_next;
    s_axi_arvalid = s_axi_arvalid_next;
    s_axi_araddr = s_axi_araddr_next;
    s_axi_rready = s_axi_rready_next;
  end

  // clock generation

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  longint cycle = 0;
  longint watchdog_cycles = 20000;
  bit checking = 1'b0;
  bit started = 1'b0;
  string test_name = "";

  always @(posedge clk)
    cycle <= cycle + 1;

  reference model = new();
  receiver link[PORTS];

  task automatic finish_bench();
    int flits = 0;
    int dedicated = 0;
    int shared = 0;
    for (int p = 0; p < PORTS; p++) begin
      flits += link[p].flit_count;
      dedicated += link[p].dedicated_copies;
      shared += link[p].shared_copies;
    end
    $display("%s: %0d tlps, %0d copies with a marker, %0d without, %0d flits checked, %0d cycles", test_name,
             next_id - 1, dedicated, shared, flits, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  // watchdog

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still busy after %0d cycles", test_name, cycle));
      $display("ingress: %0d tlps queued, in_valid %b, in_ready %b, last beat taken in cycle %0d",
               ingress_queue.size() + (sending != null), in_valid, in_ready, last_take_cycle);
      for (int p = 0; p < PORTS; p++) begin
        $display("u_port%0d: %0d tlps expected, %0d beats of a flit, %0d flits, cr_init %b, eg_valid %b, eg_ready %b",
                 p, model.expected[p].size(), link[p].beat_count, link[p].flit_count, cr_init[p], eg_valid[p],
                 eg_ready[p]);
        if (model.expected[p].size() > 0)
          $display("u_port%0d: next tlp %0d (group %0d, vc %0d, %0d dwords, last ingress beat in cycle %0d)", p,
                   model.expected[p][0].id, model.expected[p][0].group, model.expected[p][0].vc,
                   model.expected[p][0].dwords.size(), model.expected[p][0].last_cycle);
      end
      finish_bench();
    end
    if (error_count > 20)
      finish_bench();
  end

  // reset behaviour at the pins

  // the synchronizer, the two delay stages and the output registers of the core reset, as the table gives them
  logic [5:1] core_sync = '0;
  logic [2:1] axi_sync = '0;
  bit readies_held = 1'b0;
  bit axi_held = 1'b0;

  // test_mode bypasses the synchronizers and the delay, so that the reset pins act directly
  wire core_sync_n = test_mode ? rst_n : core_sync[2];
  wire core_logic_n = test_mode ? rst_n : core_sync[4];
  wire axi_sync_n = test_mode ? axi_rst_n : axi_sync[2];
  logic rst_n_sampled = 1'b0;

  // The core reset reaches the logic at a clk edge: edge 4 after rst_n falls, through the synchronizer and the
  // delay, or with test_mode the first edge that samples rst_n low. From that edge on, in_ready and eg_valid are
  // low, so that no beat is taken at an edge at which the logic is in reset.
  always @(posedge clk) begin
    core_sync <= {core_sync[4:1], rst_n};
    if (checking && !(test_mode ? rst_n_sampled : core_sync[4])) begin
      if (in_ready !== 1'b0)
        fail($sformatf("in_ready is high while the core logic is in reset (cycle %0d)", cycle));
      if (eg_valid !== 8'h00)
        fail($sformatf("eg_valid %b while the core logic is in reset (cycle %0d)", eg_valid, cycle));
    end
    rst_n_sampled <= rst_n;
  end

  // the readies are low from the axi_clk edge after the core synchronizer asserts until the axi_clk
  // edge after the core logic leaves reset, and from the edge after the axi synchronizer asserts
  // until it releases
  always @(posedge axi_clk) begin
    axi_sync <= {axi_sync[1], axi_rst_n};
    if (checking && (readies_held || (!axi_sync_n && axi_held)) &&
        {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
      fail($sformatf("axi ready %b while a domain is in reset (cycle %0d)", {s_axi_awready, s_axi_wready,
                     s_axi_arready}, cycle));
    readies_held <= !core_sync_n || !core_logic_n;
    axi_held <= !axi_sync_n;
  end

  // link-layer protocol at the cr_* pins

  bit protocol_tolerant[PORTS];
  int protocol_flagged[PORTS];
  int init_rises[PORTS];
  bit answer_open[PORTS];
  bit [2:0] answer_loads[PORTS];
  longint shared_load_cycle[PORTS];
  logic [7:0] init_seen = '0;
  int quiet_cycles = 0;

  initial
    for (int p = 0; p < PORTS; p++) begin
      protocol_tolerant[p] = 1'b0;
      protocol_flagged[p] = 0;
      init_rises[p] = 0;
      answer_open[p] = 1'b0;
      answer_loads[p] = '0;
      shared_load_cycle[p] = -10;
    end

  function automatic void protocol_error(int p, string text);
    if (protocol_tolerant[p])
      protocol_flagged[p]++;
    else
      fail($sformatf("u_port%0d link layer: %s (cycle %0d)", p, text, cycle));
  endfunction

  always @(posedge clk) begin
    bit quiet;
    int pool;
    quiet = rst_n && &core_sync;
    quiet_cycles = quiet ? quiet_cycles + 1 : 0;
    for (int p = 0; p < PORTS; p++) begin
      if (cr_init[p] === 1'b1 && !init_seen[p]) begin
        init_rises[p]++;
        answer_open[p] = 1'b1;
        answer_loads[p] = '0;
      end
      if (cr_init[p] !== 1'b1)
        answer_open[p] = 1'b0;

      // a load sent while a reset takes cr_init down is a race that the link layer cannot avoid
      if (checking && cr_valid[p] && cr_load[p]) begin
        pool = cr_shared[p] ? SHARED : int'(cr_vc[p]);
        if (cr_init[p] !== 1'b1) begin
          if (quiet_cycles > 2)
            protocol_error(p, "load while cr_init is low");
        end else if (!answer_open[p] || answer_loads[p][pool]) begin
          protocol_error(p, $sformatf("second load of pool %0d for one rise of cr_init", pool));
        end else if (pool == SHARED && answer_loads[p][1:0] != 2'b11) begin
          protocol_error(p, "shared-pool load ahead of a dedicated load");
        end else begin
          answer_loads[p][pool] = 1'b1;
          if (pool == SHARED) begin
            answer_open[p] = 1'b0;
            shared_load_cycle[p] = cycle;
          end
        end
      end

      // cr_init stays high in the cycle after the shared-pool load and is low in the second
      if (checking && quiet) begin
        if (cycle == shared_load_cycle[p] + 1 && cr_init[p] !== 1'b1)
          fail($sformatf("u_port%0d: cr_init low in the cycle after the shared-pool load (cycle %0d)", p, cycle));
        if (cycle == shared_load_cycle[p] + 2 && cr_init[p] !== 1'b0)
          fail($sformatf("u_port%0d: cr_init high in the second cycle after the shared-pool load (cycle %0d)", p,
                         cycle));
      end
    end
    init_seen <= cr_init;
  end

  bit write_response_forbidden = 1'b0;
  bit read_response_forbidden = 1'b0;

  always @(posedge axi_clk)
    if ((write_response_forbidden && s_axi_bvalid) || (read_response_forbidden && s_axi_rvalid))
      fail("response to an access dropped by an AXI reset");

  // ingress driver

  tlp ingress_queue[$];
  tlp sending = null;
  int sending_beat = 0;
  int gap_left = 0;
  bit ingress_flush = 1'b0;
  int bubble_percent = 0;
  longint last_take_cycle = 0;
  int group_last_id[128];
  longint group_take_cycle[128];

  initial
    foreach (group_last_id[g]) begin
      group_last_id[g] = -1;
      group_take_cycle[g] = 0;
    end

  function automatic logic [255:0] beat_data(tlp packet, int beat);
    logic [255:0] data;
    for (int k = 0; k < 8; k++)
      data[32*k +: 32] = 8 * beat + k < packet.dwords.size() ? packet.dwords[8*beat+k] : $urandom;
    return data;
  endfunction

  // cycles of taken beats, for the directed sequences that time them
  bit take_logging = 1'b0;
  longint take_log[$];

  always @(posedge clk) begin
    if (in_valid && in_ready && sending != null) begin
      if (take_logging)
        take_log.push_back(cycle);
      if (in_sop) begin
        model.take(sending, cycle);
        group_last_id[sending.group] = sending.id;
        group_take_cycle[sending.group] = cycle;
      end
      last_take_cycle = cycle;
      if (in_eop) begin
        sending.last_cycle = cycle;
        sending = null;
      end else begin
        sending_beat++;
      end
    end

    if (ingress_flush) begin
      sending = null;
      ingress_queue.delete();
      in_valid_next <= 1'b0;
    end else if (!(in_valid && !in_ready)) begin
      if (sending == null && ingress_queue.size() > 0) begin
        sending = ingress_queue.pop_front();
        sending_beat = 0;
        gap_left = sending.gap;
      end
      if (sending == null || gap_left > 0 || (sending_beat > 0 && $urandom_range(99, 0) < bubble_percent)) begin
        if (gap_left > 0)
          gap_left--;
        in_valid_next <= 1'b0;
        in_data_next <= {8{$urandom}};
        in_sop_next <= 1'($urandom_range(1, 0));
        in_eop_next <= 1'($urandom_range(1, 0));
      end else begin
        in_valid_next <= 1'b1;
        in_data_next <= beat_data(sending, sending_beat);
        in_sop_next <= sending_beat == 0;
        in_eop_next <= sending_beat == sending.beats() - 1;
        in_end_dw_next <= sending_beat == sending.beats() - 1 ? 3'((sending.dwords.size() - 1) % 8) : 3'($urandom_range(7, 0));
        in_group_next <= sending_beat == 0 ? 7'(sending.group) : 7'($urandom_range(127, 0));
        in_vc_next <= sending_beat == 0 ? sending.vc : 1'($urandom_range(1, 0));
        in_data_fc_next <= sending_beat == 0 ? 9'(sending.data_fc) : 9'($urandom_range(511, 0));
      end
    end
  end

  // scan_in moves under traffic, while scan_en and test_mode stay low unless a run moves them
  bit scan_in_moving = 1'b0;

  // the rtl ties scan_out low, while a netlist with stitched chains shows them as scan_en shifts, and there
  // scan_en scrambles every flip-flop, so no run may move it under traffic
  bit chains_stitched = 1'b0;

  always @(posedge clk)
    if (scan_en && scan_out !== '0)
      chains_stitched = 1'b1;

  bit scan_en_moving = 1'b0;
  bit test_mode_moving = 1'b0;
  bit test_mode_hold = 1'b0;

  always @(posedge clk) begin
    if (scan_in_moving)
      scan_in_next <= {4'($urandom), $urandom};
    if (scan_en_moving) begin
      if ($urandom_range(3, 0) == 0)
        scan_en_next <= !scan_en_next;
    end else if (checking) begin
      scan_en_next <= 1'b0;
    end
    if (test_mode_moving) begin
      if ($urandom_range(9, 0) == 0)
        test_mode_next <= !test_mode_next;
    end else if (test_mode_hold) begin
      test_mode_next <= 1'b1;
    end else if (checking) begin
      test_mode_next <= 1'b0;
    end
  end

  // ingress trace for the pacing checks: 0 idle, 1 stalled, 2 taken
  bit trace_on = 1'b0;
  byte take_trace[$];

  always @(posedge clk)
    if (trace_on)
      take_trace.push_back(!in_valid ? 8'd0 : in_ready ? 8'd2 : 8'd1);

  // traffic generator

  bit generating = 1'b0;
  int next_id = 1;
  int active_groups[$];
  bit group_blocked[128];
  int short_min = 1;
  int short_max = 32;
  int long_percent = 0;
  int long_min = 33;
  int long_max = 1028;
  int gap_percent = 0;
  int gap_max = 0;

  initial
    foreach (group_blocked[g])
      group_blocked[g] = 1'b0;

  function automatic tlp new_tlp(int group, int length);
    tlp packet = new(next_id, group, 1'($urandom_range(1, 0)), length);
    next_id++;
    return packet;
  endfunction

  function automatic tlp random_tlp();
    int choices[$];
    int length;
    tlp packet;
    foreach (active_groups[i])
      if (!group_blocked[active_groups[i]])
        choices.push_back(active_groups[i]);
    if (choices.size() == 0)
      return null;
    if ($urandom_range(99, 0) < long_percent)
      length = $urandom_range(long_max, long_min);
    else
      length = $urandom_range(short_max, short_min);
    packet = new_tlp(choices[$urandom_range(choices.size() - 1, 0)], length);
    if ($urandom_range(99, 0) < gap_percent)
      packet.gap = $urandom_range(gap_max, 1);
    return packet;
  endfunction

  always @(posedge clk) begin
    tlp packet;
    if (generating && !ingress_flush && ingress_queue.size() < 2) begin
      packet = random_tlp();
      if (packet != null)
        ingress_queue.push_back(packet);
    end
  end

  // egress monitor

  int ready_percent[PORTS];
  bit ready_hold[PORTS];
  logic [7:0] held_valid = '0;
  logic [2047:0] held_data = '0;

  // single cycles of eg_ready given by cycle number, which override ready_hold
  longint ready_pulses[PORTS][$];
  bit egress_logging = 1'b0;
  longint egress_log[PORTS][$];

  function automatic void ready_pulse(int p, longint at);
    ready_pulses[p].push_back(at);
  endfunction

  function automatic bit pulse_due(int p, longint at);
    bit due = 1'b0;
    for (int i = ready_pulses[p].size() - 1; i >= 0; i--) begin
      if (ready_pulses[p][i] == at)
        due = 1'b1;
      if (ready_pulses[p][i] <= at)
        ready_pulses[p].delete(i);
    end
    return due;
  endfunction

  initial
    for (int p = 0; p < PORTS; p++) begin
      ready_percent[p] = 100;
      ready_hold[p] = 1'b0;
    end

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst_n && held_valid[p] && (!eg_valid[p] || eg_data[256*p +: 256] != held_data[256*p +: 256]))
        fail($sformatf("u_port%0d: an offered egress beat changed before eg_ready took it (cycle %0d)", p, cycle));
      if (checking && eg_valid[p] && eg_ready[p]) begin
        link[p].take_beat(eg_data[256*p +: 256], cycle);
        if (egress_logging)
          egress_log[p].push_back(cycle);
      end
      eg_ready_next[p] <= pulse_due(p, cycle + 1) || (!ready_hold[p] && $urandom_range(99, 0) < ready_percent[p]);
    end
    held_valid <= checking && rst_n ? eg_valid & ~eg_ready : 8'h00;
    held_data <= eg_data;
  end

  // link layers

  always @(posedge clk) begin
    logic [7:0] valid;
    logic [7:0] vc;
    logic [7:0] shared;
    logic [7:0] load;
    logic [63:0] hdr;
    logic [95:0] data;
    logic [79:0] seq;
    credit_message_t message;
    for (int p = 0; p < PORTS; p++) begin
      if (checking)
        message = link[p].next_message(cr_init[p], cycle);
      else
        message = '0;
      valid[p] = message.valid;
      vc[p] = message.vc;
      shared[p] = message.shared;
      load[p] = message.load;
      hdr[8*p +: 8] = message.hdr;
      data[12*p +: 12] = message.data;
      seq[10*p +: 10] = message.seq;
    end
    cr_valid_next <= valid;
    cr_vc_next <= vc;
    cr_shared_next <= shared;
    cr_load_next <= load;
    cr_hdr_next <= hdr;
    cr_data_next <= data;
    cr_seq_next <= seq;
  end

  // register access

  // address, data and response handshakes each start after a random wait of up to `stagger` cycles
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           logic [1:0] expect_response = OKAY, int stagger = 2);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_done = 1'b0;
    int address_wait = $urandom_range(stagger, 0);
    int data_wait = $urandom_range(stagger, 0);
    int response_wait = $urandom_range(stagger, 0);
    logic [1:0] response;
    @(posedge axi_clk);
    s_axi_awaddr_next <= address;
    s_axi_wdata_next <= data;
    s_axi_wstrb_next <= strobe;
    s_axi_awvalid_next <= address_wait == 0;
    s_axi_wvalid_next <= data_wait == 0;
    s_axi_bready_next <= response_wait == 0;
    while (!response_done) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      if (s_axi_bvalid && s_axi_bready) begin
        response_done = 1'b1;
        response = s_axi_bresp;
        if (!(address_done && data_done))
          fail($sformatf("write response to %h before its address and data were taken", address));
      end
      address_wait--;
      data_wait--;
      response_wait--;
      s_axi_awvalid_next <= !address_done && address_wait <= 0;
      s_axi_wvalid_next <= !data_done && data_wait <= 0;
      s_axi_bready_next <= !response_done && response_wait <= 0;
    end
    if (response != expect_response)
      fail($sformatf("write of %h to %h: response %0d, expected %0d", data, address, response, expect_response));
    if (response == OKAY)
      model.write_register(address, data, strobe);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expect_response = OKAY,
                          input int stagger = 2);
    bit address_done = 1'b0;
    bit response_done = 1'b0;
    int address_wait = $urandom_range(stagger, 0);
    int response_wait = $urandom_range(stagger, 0);
    logic [1:0] response;
    @(posedge axi_clk);
    s_axi_araddr_next <= address;
    s_axi_arvalid_next <= address_wait == 0;
    s_axi_rready_next <= response_wait == 0;
    while (!response_done) begin
      @(posedge axi_clk);
      if (s_axi_arvalid && s_axi_arready)
        address_done = 1'b1;
      if (s_axi_rvalid && s_axi_rready) begin
        response_done = 1'b1;
        response = s_axi_rresp;
        data = s_axi_rdata;
        if (!address_done)
          fail($sformatf("read data from %h before its address was taken", address));
      end
      address_wait--;
      response_wait--;
      s_axi_arvalid_next <= !address_done && address_wait <= 0;
      s_axi_rready_next <= !response_done && response_wait <= 0;
    end
    if (response != expect_response)
      fail($sformatf("read of %h: response %0d, expected %0d", address, response, expect_response));
  endtask

  task automatic axi_check(logic [11:0] address, logic [31:0] expected, string name, int stagger = 2);
    logic [31:0] data;
    axi_read(address, data, OKAY, stagger);
    if (data !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
  endtask

  function automatic logic [11:0] group_address(int group);
    return 12'h200 + 12'(4 * group);
  endfunction

  function automatic logic [11:0] port_address(int port, int offset);
    return 12'h400 + 12'(32 * port + offset);
  endfunction

  // common steps

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  function automatic bit all_loaded();
    for (int p = 0; p < PORTS; p++)
      if (!link[p].loaded || cr_init[p] !== 1'b0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_idle();
    if (sending != null || ingress_queue.size() != 0)
      return 1'b0;
    for (int p = 0; p < PORTS; p++)
      if (!link[p].idle())
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit returns_done();
    for (int p = 0; p < PORTS; p++)
      if (link[p].returns_pending() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic set_pools_all(int dedicated_hdr, int dedicated_data, int shared_hdr, int shared_data,
                               int return_min, int return_max);
    for (int p = 0; p < PORTS; p++) begin
      link[p].set_pools(dedicated_hdr, dedicated_data, dedicated_hdr, dedicated_data, shared_hdr, shared_data);
      link[p].return_min = return_min;
      link[p].return_max = return_max;
    end
  endtask

  task automatic start();
    logic [31:0] data;

    // the test pins move only inside the first reset, because shifting scrambles the flops of a netlist
    wait_cycles(2);
    test_mode_next <= 1'b1;
    scan_en_next <= 1'b1;
    scan_in_next <= '1;
    wait_cycles(3);
    test_mode_next <= 1'b0;
    scan_en_next <= 1'b0;
    scan_in_next <= '0;
    wait_cycles(6);
    checking = 1'b1;
    wait_cycles(6);
    @(posedge axi_clk);
    rst_n_next <= 1'b1;
    axi_rst_n_next <= 1'b1;
    scan_in_moving = 1'b1;
    axi_check(ADDR_ID, ID_VALUE, "ID", 0);
    axi_read(ADDR_CONFIG, data);
    model.group_entries = data[6:0];
    if (data[6:0] < 32 || data[6:0] > 96)
      fail($sformatf("CONFIG reads %h, GROUP_ENTRIES outside 32 to 96", data));
    while (!all_loaded())
      @(posedge clk);
    started = 1'b1;
  endtask

  task automatic write_groups(int groups[$], logic [7:0] masks[$]);
    foreach (groups[i])
      axi_write(group_address(groups[i]), {24'h0, masks[i]});
  endtask

  task automatic send(tlp packet);
    ingress_queue.push_back(packet);
  endtask

  task automatic drain();
    generating = 1'b0;
    while (!all_idle())
      @(posedge clk);
    wait_cycles(60);
    if (!all_idle())
      fail("egress activity after the last expected tlp");
  endtask

  // a group is rewritten only once every tlp of it has been looked up, so that
  // the model knows which mask each tlp was given
  task automatic wait_group_settled(int group);
    int last;
    bit settled;
    forever begin
      bit queued = sending != null && sending.group == group;
      foreach (ingress_queue[i])
        if (ingress_queue[i].group == group)
          queued = 1'b1;
      if (!queued)
        break;
      @(posedge clk);
    end
    last = group_last_id[group];
    if (last < 0)
      return;
    do begin
      int newest = -1;
      settled = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (model.expected[p].size() > 0 && model.expected[p][0].id <= last)
          settled = 1'b0;
        if (link[p].newest_id > newest)
          newest = link[p].newest_id;
      end
      if (settled && newest <= last && cycle - group_take_cycle[group] < 200)
        settled = 1'b0;
      if (!settled)
        @(posedge clk);
    end while (!settled);
  endtask

  task automatic rewrite_group(int group, logic [7:0] mask);
    group_blocked[group] = 1'b1;
    wait_group_settled(group);
    axi_write(group_address(group), {24'h0, mask});
    group_blocked[group] = 1'b0;
  endtask

  task automatic check_credit_registers();
    while (!returns_done())
      @(posedge clk);
    wait_cycles(30);
    for (int p = 0; p < PORTS; p++) begin
      axi_check(port_address(p, 8), {12'h0, 12'(link[p].free_data[0]), 8'(link[p].free_hdr[0])},
                $sformatf("PORT_CREDIT_VC0[%0d]", p));
      axi_check(port_address(p, 12), {12'h0, 12'(link[p].free_data[1]), 8'(link[p].free_hdr[1])},
                $sformatf("PORT_CREDIT_VC1[%0d]", p));
      axi_check(port_address(p, 16), {12'h0, 12'(link[p].free_data[SHARED]), 8'(link[p].free_hdr[SHARED])},
                $sformatf("PORT_CREDIT_SHARED[%0d]", p));
    end
  endtask

  task automatic check_counters();
    axi_check(ADDR_TLP_COUNT, 32'(model.tlp_count), "TLP_COUNT");
    axi_check(ADDR_DROP_COUNT, 32'(model.drop_count), "DROP_COUNT");
    for (int p = 0; p < PORTS; p++) begin
      axi_check(port_address(p, 0), 32'(model.port_tlp_count[p]), $sformatf("PORT_TLP_COUNT[%0d]", p));
      axi_check(port_address(p, 4), 32'(link[p].flits_since_reset), $sformatf("PORT_FLIT_COUNT[%0d]", p));
      axi_check(port_address(p, 20), 32'h0000_0180, $sformatf("PORT_STATUS[%0d]", p));
    end
  endtask

  task automatic check_group_table();
    for (int g = 0; g < model.group_entries; g++)
      axi_check(group_address(g), {24'h0, model.group_mask[g]}, $sformatf("GROUP[%0d]", g));
  endtask

  task automatic finish_run();
    drain();
    check_counters();
    check_credit_registers();
  endtask

  task automatic report_latency();
    for (int p = 0; p < PORTS; p++)
      if (link[p].latency_max > 0)
        $display("latency u_port%0d max %0d cycles", p, link[p].latency_max);
  endtask

  // traffic stays off until the caller has reloaded the group table
  task automatic core_reset(int cycles);
    generating = 1'b0;
    ingress_flush = 1'b1;
    @(posedge clk);
    rst_n_next <= 1'b0;
    wait_cycles(cycles);
    @(posedge axi_clk);
    rst_n_next <= 1'b1;
    model.reset_core();
    ingress_flush = 1'b0;
  endtask

  // directed sequences

  int rises_before[PORTS];

  function automatic void save_rises();
    for (int p = 0; p < PORTS; p++)
      rises_before[p] = init_rises[p];
  endfunction

  // every port raises cr_init again after the reset and takes its loads
  task automatic wait_reloaded();
    int waited = 0;
    bit done;
    do begin
      done = all_loaded();
      for (int p = 0; p < PORTS; p++)
        if (init_rises[p] <= rises_before[p])
          done = 1'b0;
      if (!done) begin
        if (++waited > 3000) begin
          fail("some port did not raise cr_init and take its loads after a core reset");
          return;
        end
        @(posedge clk);
      end
    end while (!done);
  endtask

  task automatic wait_idle(int limit, string what);
    int waited = 0;
    while (!all_idle()) begin
      if (++waited > limit) begin
        fail(what);
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_ingress(int limit);
    int waited = 0;
    while ((sending != null || ingress_queue.size() != 0) && waited < limit) begin
      waited++;
      @(posedge clk);
    end
  endtask

  task automatic reload(int cycles = 4);
    save_rises();
    core_reset(cycles);
    wait_reloaded();
  endtask

  function automatic void hold_returns(int p);
    link[p].return_min = 1000000;
    link[p].return_max = 1000000;
  endfunction

  function automatic void restore_returns(int p);
    link[p].return_min = 2;
    link[p].return_max = 20;
    link[p].release_returns(cycle);
  endfunction

  function automatic logic [31:0] credit_word(int hdr, int data);
    return {12'h0, 12'(data), 8'(hdr)};
  endfunction

  function automatic tlp directed_tlp(int group, int length, bit vc, int port, int marked);
    tlp packet = new_tlp(group, length);
    packet.vc = vc;
    packet.expect_marked[port] = marked;
    return packet;
  endfunction

  // model case 1: the partner frees a vc0 copy between the vc0 load and the shared-pool load
  task automatic case_increment_between_loads(int p, int group);
    drain();
    link[p].set_pools(1, 4, 4, 64, 0, 0);
    hold_returns(p);
    reload();
    axi_write(group_address(group), 32'(1 << p));
    send(directed_tlp(group, 20, 1'b0, p, 1));
    wait_idle(400, $sformatf("u_port%0d: vc0 tlp not delivered after a load of one credit", p));
    link[p].increment_between = 1'b1;
    reload();
    if (link[p].increment_between)
      fail($sformatf("u_port%0d: no vc0 copy was held across the reset", p));
    axi_write(group_address(group), 32'(1 << p));
    axi_check(port_address(p, 8), credit_word(1, 4), $sformatf("PORT_CREDIT_VC0[%0d] after an increment between loads",
                                                           p));
    send(directed_tlp(group, 20, 1'b0, p, 1));
    wait_idle(400, $sformatf("u_port%0d: vc0 tlp waits for the credit returned between two loads", p));
    restore_returns(p);
  endtask

  // model case 3: a reset between the vc0 load and the others, then a full answer
  task automatic case_reset_during_answer(int p, int group);
    int waited = 0;
    drain();
    link[p].set_pools(2, 40, 2, 40, 4, 80);
    link[p].load_gap = 12;
    save_rises();
    core_reset(4);
    while (!(cr_valid[p] && cr_load[p] && !cr_shared[p] && !cr_vc[p]) && waited < 2000) begin
      waited++;
      @(posedge clk);
    end
    if (waited >= 2000)
      fail($sformatf("u_port%0d: no vc0 load after the reset", p));
    link[p].load_gap = 0;
    reload(3);
    axi_check(port_address(p, 8), credit_word(2, 40), $sformatf("PORT_CREDIT_VC0[%0d] after a reset in an answer", p));
    axi_check(port_address(p, 12), credit_word(2, 40), $sformatf("PORT_CREDIT_VC1[%0d] after a reset in an answer", p));
    axi_check(port_address(p, 16), credit_word(4, 80), $sformatf("PORT_CREDIT_SHARED[%0d] after a reset in an answer",
                                                             p));
    axi_write(group_address(group), 32'(1 << p));
    send(directed_tlp(group, 20, 1'b0, p, 1));
    send(directed_tlp(group, 20, 1'b1, p, 1));
    send(directed_tlp(group, 20, 1'b1, p, 1));
    wait_idle(400, $sformatf("u_port%0d: dedicated tlps stuck after a reset in an answer", p));
  endtask

  // model case 5: two one-beat tlps for one pool in consecutive cycles
  task automatic case_back_to_back(int p, int group);
    tlp packets[3];
    drain();
    link[p].set_pools(1, 1, 0, 0, 1, 1);
    hold_returns(p);
    reload();
    axi_write(group_address(group), 32'(1 << p));
    foreach (packets[i]) begin
      packets[i] = directed_tlp(group, 8, 1'b0, p, i == 1 ? 0 : 1);
      send(packets[i]);
    end
    wait_cycles(150);
    if (packets[1].first_cycle != packets[0].first_cycle + 1)
      fail($sformatf("u_port%0d: one-beat tlps taken in cycles %0d and %0d, expected consecutive cycles", p,
                     packets[0].first_cycle, packets[1].first_cycle));
    if (model.expected[p].size() != 1 || model.expected[p][0] != packets[2])
      fail($sformatf("u_port%0d: the third tlp did not wait with both pools empty", p));
    axi_check(port_address(p, 8), 32'h0, $sformatf("PORT_CREDIT_VC0[%0d] after two tlps on one credit", p));
    axi_check(port_address(p, 16), 32'h0, $sformatf("PORT_CREDIT_SHARED[%0d] after two tlps on one credit", p));
    link[p].grant(0, 1, 1, cycle);
    wait_idle(300, $sformatf("u_port%0d: waiting tlp not sent after a vc0 increment", p));
    restore_returns(p);
  endtask

  // case 5 on every port and both vcs: one pool limited by headers and the other by data credits,
  // each holding exactly two one-beat tlps
  task automatic pool_boundaries(int p, int group, bit data_limited_vc);
    tlp packets[6];
    drain();
    if (data_limited_vc)
      link[p].set_pools(2, 40, 8, 2, 8, 80);
    else
      link[p].set_pools(8, 2, 2, 40, 8, 80);
    hold_returns(p);
    reload();
    axi_write(group_address(group), 32'(1 << p));
    foreach (packets[i]) begin
      packets[i] = directed_tlp(group, 8, i >= 3, p, i % 3 != 2);
      send(packets[i]);
    end
    wait_idle(400, $sformatf("u_port%0d: tlps lost at the pool boundaries", p));
    for (int i = 1; i < 6; i++)
      if (i != 3 && packets[i].first_cycle != packets[i - 1].first_cycle + 1)
        fail($sformatf("u_port%0d: one-beat tlps %0d and %0d not taken in consecutive cycles", p, packets[i - 1].id,
                       packets[i].id));
    restore_returns(p);
  endtask

  // model case 6: an increment swept across the cycle in which its pool is debited
  task automatic case_increment_in_debit(int p, int group, int pool);
    int lowest = 1000;
    int highest = -1000;
    drain();
    link[p].set_pools(pool == 0 ? 20 : 0, pool == 0 ? 200 : 0, pool == 1 ? 20 : 0, pool == 1 ? 200 : 0,
                      pool == SHARED ? 20 : 0, pool == SHARED ? 200 : 0);
    hold_returns(p);
    reload();
    axi_write(group_address(group), 32'(1 << p));
    for (int k = -8; k < 10; k++) begin
      logic [31:0] prior;
      logic [31:0] after;
      longint due;
      tlp packet = directed_tlp(group, 8, pool == 1, p, pool != SHARED);
      axi_read(port_address(p, 8 + 4 * pool), prior);
      @(posedge clk);
      due = cycle + (k > 0 ? k : 0);
      link[p].grant(pool, 1, 3, due);
      wait_cycles(k < 0 ? -k : 0);
      send(packet);
      wait_idle(300, $sformatf("u_port%0d: tlp lost in the increment sweep", p));
      wait_cycles(30);
      axi_read(port_address(p, 8 + 4 * pool), after);
      if (int'(due + 1 - packet.first_cycle) < lowest)
        lowest = int'(due + 1 - packet.first_cycle);
      if (int'(due + 1 - packet.first_cycle) > highest)
        highest = int'(due + 1 - packet.first_cycle);
      if (after !== prior + 32'h200)
        fail($sformatf("u_port%0d pool %0d: %h after a debit and an increment %0d cycles after the first beat, expected %h",
                       p, pool, after, due + 1 - packet.first_cycle, prior + 32'h200));
    end
    $display("u_port%0d pool %0d: increments from %0d to %0d cycles after the first beat", p, pool, lowest, highest);
    restore_returns(p);
  endtask

  // a vc0 load while loaded, swept across the credit checks of three one-beat vc0 tlps in a row; the pool
  // holds two tlps' credits before a load to empty, or none before a load of one
  task automatic load_meets_check(int p, int group, bit from_empty);
    int start_value = from_empty ? 0 : 2;
    int load_value = from_empty ? 1 : 0;
    int flagged = protocol_flagged[p];
    int forced = 0;
    int outcome[$];
    int changes = 0;
    drain();
    link[p].set_pools(start_value, start_value, 0, 0, 60, 600);
    hold_returns(p);
    reload();
    axi_write(group_address(group), 32'(1 << p));
    protocol_tolerant[p] = 1'b1;
    for (int k = -6; k < 10; k++) begin
      logic [31:0] vc0;
      logic [31:0] shared_prior;
      logic [31:0] shared_after;
      longint base;
      tlp packets[3];
      int marked = 0;
      bit unmarked_seen = 1'b0;
      bit order_broken = 1'b0;
      axi_read(port_address(p, 16), shared_prior);
      @(posedge clk);
      base = cycle;
      link[p].force_message(base + (k > 0 ? k : 0), 0, 1'b1, load_value, load_value);
      forced++;
      link[p].free_hdr[0] = from_empty ? load_value : start_value;
      link[p].free_data[0] = from_empty ? load_value : start_value;
      wait_cycles(k < 0 ? -k : 0);
      foreach (packets[i]) begin
        packets[i] = directed_tlp(group, 8, 1'b0, p, -1);
        send(packets[i]);
      end
      wait_idle(300, $sformatf("u_port%0d: tlp lost in the load sweep", p));
      wait_cycles(30);
      axi_read(port_address(p, 8), vc0);
      axi_read(port_address(p, 16), shared_after);
      foreach (packets[i]) begin
        if (packets[i].seen_marked[p] == 1) begin
          marked++;
          order_broken |= unmarked_seen;
        end else
          unmarked_seen = 1'b1;
      end
      if (packets[2].first_cycle != packets[0].first_cycle + 2)
        fail($sformatf("u_port%0d: one-beat tlps of the load sweep taken in cycles %0d, %0d and %0d", p,
                       packets[0].first_cycle, packets[1].first_cycle, packets[2].first_cycle));
      if (vc0 !== credit_word(load_value - (from_empty ? marked : 0), load_value - (from_empty ? marked : 0)) ||
          shared_after !== shared_prior - 32'h101 * (3 - marked) || marked > (from_empty ? 1 : 2) ||
          (!from_empty && order_broken))
        fail($sformatf("u_port%0d: vc0 %h, shared %h to %h with %0d marked tlps after a vc0 load of %0d", p, vc0,
                       shared_prior, shared_after, marked, load_value));
      outcome.push_back(marked);
      if (outcome.size() > 1 && outcome[$] != outcome[$ - 1])
        changes++;

      // back to the starting pool
      if (from_empty) begin
        link[p].force_message(cycle + 1, 0, 1'b1, 0, 0);
        forced++;
      end else if (vc0 == 32'h0) begin
        link[p].grant(0, start_value, start_value, cycle);
      end
      wait_cycles(30);
      link[p].free_hdr[0] = start_value;
      link[p].free_data[0] = start_value;
    end
    $display("u_port%0d: marked tlps over the sweep of a vc0 load of %0d: %p", p, load_value, outcome);
    if (changes == 0)
      fail($sformatf("u_port%0d: the load sweep did not reach the credit check", p));
    if (protocol_flagged[p] - flagged != forced)
      fail($sformatf("u_port%0d: the protocol monitor flagged %0d of %0d loads sent while loaded", p,
                     protocol_flagged[p] - flagged, forced));
    protocol_tolerant[p] = 1'b0;

    // the copies stay with the partner, so neither side counts them again
    link[p].returns.delete();
    link[p].return_min = 2;
    link[p].return_max = 20;
  endtask

  // a core reset alone while an access is in flight: the access is served once, before or after the
  // reset, with OKAY
  task automatic access_across_core_reset(bit write, int delay);
    logic [31:0] data;
    int target = 20;
    drain();
    axi_write(group_address(target), 32'h33);
    fork
      if (write)
        axi_write(group_address(target), 32'h5A, 4'hF, OKAY, 0);
      else
        axi_read(group_address(target), data, OKAY, 0);
      begin
        do
          @(posedge axi_clk);
        while (!((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready)));
        repeat (delay)
          @(posedge axi_clk);
        save_rises();
        core_reset(3);
      end
    join
    if (!write && data !== 32'h33 && data !== 32'h0)
      fail($sformatf("GROUP[%0d] read across a core reset returns %h, expected 33 or 0", target, data));
    wait_reloaded();
    axi_read(group_address(target), data);
    if (data !== 32'h0 && !(write && data === 32'h5A))
      fail($sformatf("GROUP[%0d] reads %h after a %s across a core reset", target, data, write ? "write" : "read"));
    model.group_mask[target] = data[7:0];
  endtask

  // model case 2: a link layer that answers for as long as cr_init is high
  task automatic case_level_answer(int p);
    int flagged = protocol_flagged[p];
    drain();
    protocol_tolerant[p] = 1'b1;
    link[p].level_answer = 1'b1;
    reload();
    wait_cycles(20);
    link[p].level_answer = 1'b0;
    wait_cycles(20);
    protocol_tolerant[p] = 1'b0;
    if (protocol_flagged[p] == flagged)
      fail($sformatf("u_port%0d: the protocol monitor missed a link layer answering while cr_init is high", p));
  endtask

  // the first access is presented in the axi_clk cycle in which the readies return
  task automatic first_access_after_reset(bit write);
    bit address_done = 1'b0;
    bit data_done = !write;
    int waited = 0;
    while (core_sync[4] !== 1'b0 && waited < 8) begin
      waited++;
      @(posedge clk);
    end
    if (core_sync[4] !== 1'b0)
      fail("first access after a core reset: the core logic is not in reset");
    waited = 0;
    do
      @(posedge axi_clk);
    while (core_sync[4] !== 1'b1);
    if (write) begin
      s_axi_awaddr_next <= ADDR_PORT_ENABLE;
      s_axi_wdata_next <= 32'hFF;
      s_axi_wstrb_next <= 4'hF;
      s_axi_awvalid_next <= 1'b1;
      s_axi_wvalid_next <= 1'b1;
      s_axi_bready_next <= 1'b1;
    end else begin
      s_axi_araddr_next <= ADDR_PORT_ENABLE;
      s_axi_arvalid_next <= 1'b1;
      s_axi_rready_next <= 1'b1;
    end
    @(posedge axi_clk);
    if (write ? !(s_axi_awready && s_axi_wready) : !s_axi_arready)
      fail($sformatf("%s presented in the first axi_clk cycle after a core reset is not taken there",
                     write ? "write" : "read"));
    forever begin
      if ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready))
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      s_axi_awvalid_next <= 1'b0;
      s_axi_arvalid_next <= 1'b0;
      if (!address_done)
        {s_axi_awvalid_next, s_axi_arvalid_next} <= {write, !write};
      s_axi_wvalid_next <= !data_done;
      if (write && s_axi_bvalid) begin
        if (s_axi_bresp !== OKAY)
          fail("write after a core reset: response not OKAY");
        break;
      end
      if (!write && s_axi_rvalid) begin
        if (s_axi_rresp !== OKAY || s_axi_rdata !== 32'hFF)
          fail($sformatf("read of PORT_ENABLE after a core reset: %h, response %0d", s_axi_rdata, s_axi_rresp));
        break;
      end
      if (++waited > 40) begin
        fail("no response to the first access after a core reset");
        break;
      end
      @(posedge axi_clk);
    end
    s_axi_awvalid_next <= 1'b0;
    s_axi_arvalid_next <= 1'b0;
    s_axi_wvalid_next <= 1'b0;
    s_axi_bready_next <= 1'b0;
    s_axi_rready_next <= 1'b0;
    @(posedge axi_clk);
  endtask

  // model case 4: rst_n low for three clk periods at a random phase, under traffic
  task automatic short_reset_pulse(int groups[$], logic [7:0] masks[$]);
    real phase = period_ns * real'($urandom_range(90, 10)) / 100.0;
    save_rises();
    generating = 1'b0;
    ingress_flush = 1'b1;
    @(posedge clk);
    rst_direct = 1'b1;
    #(phase);
    rst_n = 1'b0;
    #(3.0 * period_ns);
    rst_n = 1'b1;
    rst_n_next <= 1'b1;
    @(posedge clk);
    rst_direct = 1'b0;
    model.reset_core();
    ingress_flush = 1'b0;
    first_access_after_reset(1'b0);
    wait_reloaded();
    for (int p = 0; p < PORTS; p++) begin
      if (init_rises[p] != rises_before[p] + 1)
        fail($sformatf("u_port%0d: cr_init rose %0d times after a short reset, expected once", p,
                       init_rises[p] - rises_before[p]));
      axi_check(port_address(p, 20), 32'h0000_0180, $sformatf("PORT_STATUS[%0d] after a short reset", p));
    end
    axi_check(ADDR_TLP_COUNT, 32'h0, "TLP_COUNT after a short reset");
    write_groups(groups, masks);
    generating = 1'b1;
  endtask

  // fills the buffer of port p until exactly `target` beats are free, with its egress stopped
  task automatic fill_buffer(int p, int group, int target);
    logic [31:0] status;
    ready_hold[p] = 1'b1;
    axi_write(group_address(group), 32'(1 << p));
    repeat (40) begin
      wait_cycles(30);
      axi_read(port_address(p, 20), status);
      if (status[7:0] == target)
        return;
      if (status[7:0] < target) begin
        fail($sformatf("u_port%0d: %0d free beats, more taken than sent", p, status[7:0]));
        return;
      end
      send(new_tlp(group, 8 * (status[7:0] - target > 8 ? 8 : status[7:0] - target)));
      wait_ingress(400);
    end
    fail($sformatf("u_port%0d: buffer not filled to %0d free beats", p, target));
  endtask

  // model case 8: a multicast tlp waits for the destination without buffer space
  task automatic case_multicast_stall(int a, int b, int group_b, int group_both);
    logic [31:0] prior[3];
    tlp packet;
    drain();
    while (link[a].returns_pending() != 0)
      @(posedge clk);
    wait_cycles(30);
    fill_buffer(b, group_b, 0);
    axi_write(group_address(group_both), 32'((1 << a) | (1 << b)));
    for (int k = 0; k < 3; k++)
      axi_read(port_address(a, 8 + 4 * k), prior[k]);
    packet = new_tlp(group_both, 24);
    send(packet);
    repeat (120) begin
      @(posedge clk);
      if (eg_valid[a])
        fail($sformatf("u_port%0d sent a beat while u_port%0d had no buffer space for their tlp", a, b));
    end
    for (int k = 0; k < 3; k++)
      axi_check(port_address(a, 8 + 4 * k), prior[k], $sformatf("u_port%0d pool %0d while the tlp waits for u_port%0d",
                                                                  a, k, b));
    ready_hold[b] = 1'b0;
    wait_idle(3000, "multicast tlp not delivered after the buffer drained");
  endtask

  // model case 7: buffer frees meet launches with one free beat
  task automatic case_free_meets_launch(int p, int group);
    int percent = ready_percent[p];
    drain();
    ready_percent[p] = 100;
    fill_buffer(p, group, 1);
    send(new_tlp(group, 400));
    wait_cycles(40);
    axi_check(port_address(p, 20), 32'h0000_0100, $sformatf("PORT_STATUS[%0d] with its buffer full", p));
    ready_hold[p] = 1'b0;
    link[p].open_window(cycle + 40, cycle + 200);
    wait_cycles(200);
    if (link[p].mean_interval() >= 8.05)
      fail($sformatf("u_port%0d: a flit every %0.2f cycles while its buffer drains, expected 8", p,
                     link[p].mean_interval()));
    wait_idle(3000, "tlps not delivered after the buffer drained");
    ready_percent[p] = percent;
  endtask

  // pacing: beats launched before the first stall, from the allowance formula, for an idle port
  function automatic int paced_burst(tlp packets[$], bit marked[$]);
    int allowance = 64;
    int count = 0;
    foreach (packets[i])
      for (int b = 0; b < packets[i].beats(); b++) begin
        int dwords = b == packets[i].beats() - 1 ? (packets[i].dwords.size() - 1) % 8 + 1 : 8;
        if (b == 0 && marked[i])
          dwords++;
        if (allowance < 0)
          return count;
        allowance = allowance + 59 - 8 * dwords;
        if (allowance > 128)
          allowance = 128;
        count++;
      end
    return count;
  endfunction

  // the same as a string of launches (1) and stalls (.), one character a cycle
  function automatic string paced_schedule(tlp packets[$], bit marked[$]);
    int allowance = 64;
    string text = "";
    foreach (packets[i])
      for (int b = 0; b < packets[i].beats(); b++) begin
        int dwords = b == packets[i].beats() - 1 ? (packets[i].dwords.size() - 1) % 8 + 1 : 8;
        if (b == 0 && marked[i])
          dwords++;
        while (allowance < 0) begin
          text = {text, "."};
          allowance = allowance + 59 > 64 ? 64 : allowance + 59;
        end
        text = {text, "1"};
        allowance = allowance + 59 - 8 * dwords > 128 ? 128 : allowance + 59 - 8 * dwords;
      end
    return text;
  endfunction

  int pacing_slack = -1;

  task automatic pacing_trial(int p, int group, int lengths[$], bit marked[$]);
    tlp packets[$];
    int first;
    int burst = 0;
    int expected;
    wait_idle(3000, "port not idle before a pacing trial");
    wait_cycles(10);
    foreach (lengths[i])
      packets.push_back(directed_tlp(group, lengths[i], marked[i] ? 1'b0 : 1'b1, p, marked[i]));
    expected = paced_burst(packets, marked);
    take_trace.delete();
    trace_on = 1'b1;
    foreach (packets[i])
      send(packets[i]);
    wait_ingress(3000);
    trace_on = 1'b0;
    first = 0;
    while (first < take_trace.size() && take_trace[first] != 2)
      first++;
    while (first + burst < take_trace.size() && take_trace[first + burst] == 2)
      burst++;
    if (pacing_slack < 0) begin
      pacing_slack = burst - expected;
      if (pacing_slack < 0 || pacing_slack > 8)
        fail($sformatf("u_port%0d: %0d beats before the first stall from an idle port, pacing allows %0d", p, burst,
                       expected));
    end else if (burst - expected != pacing_slack) begin
      fail($sformatf("u_port%0d: %0d beats taken before the first stall for lengths %p (marked %p), expected %0d",
                     p, burst, lengths, marked, expected + pacing_slack));
    end

    // every later take follows the launch of the beat `pacing_slack` places earlier
    begin
      string schedule = paced_schedule(packets, marked);
      string seen = "";
      string wanted = "";
      int beats = 0;
      int last = take_trace.size() - 1;
      while (last > 0 && take_trace[last] != 2)
        last--;
      for (int i = first; i <= last; i++)
        seen = {seen, take_trace[i] == 2 ? "1" : take_trace[i] == 1 ? "." : "_"};
      for (int i = 0; i < pacing_slack; i++)
        wanted = {wanted, "1"};
      foreach (packets[i])
        beats += packets[i].beats();
      for (int i = 0; i < schedule.len() && beats > pacing_slack; i++) begin
        wanted = {wanted, schedule.substr(i, i)};
        if (schedule[i] == "1")
          beats--;
      end
      if (seen != wanted)
        fail($sformatf("u_port%0d: ingress takes %s for lengths %p (marked %p), pacing gives %s", p, seen, lengths,
                       marked, wanted));
    end
  endtask

  task automatic check_pacing(int p, int group);
    int long_length = $urandom_range(500, 300);
    axi_write(group_address(group), 32'(1 << p));
    pacing_trial(p, group, '{long_length}, '{0});
    pacing_trial(p, group, '{long_length}, '{1});

    // allowance driven to 130 by a last launch, marked or not, above the 2C cap
    pacing_trial(p, group, '{7, 7, 7, 7, 6, 1, long_length}, '{0, 0, 0, 0, 0, 1, 0});
    pacing_trial(p, group, '{7, 7, 7, 7, 6, 2, long_length}, '{0, 0, 0, 0, 0, 0, 0});
    pacing_trial(p, group, '{1, 1, 1, long_length}, '{1, 1, 1, 0});
    repeat (3) begin
      int lengths[$];
      bit marked[$];
      repeat ($urandom_range(8, 2)) begin
        lengths.push_back($urandom_range(8, 1));
        marked.push_back(1'($urandom_range(1, 0)));
      end
      lengths.push_back(long_length);
      marked.push_back(1'($urandom_range(1, 0)));
      pacing_trial(p, group, lengths, marked);
    end
  endtask

  // runs

  task automatic run_traffic();
    int groups[$];
    logic [7:0] masks[$];
    set_pools_all(6, 64, 12, 320, 2, 80);

    // half the ports get pools small enough to run dry, the others pools near the counter widths
    for (int p = 0; p < PORTS; p++)
      if ($urandom_range(1, 0))
        link[p].set_pools($urandom_range(255, 64), $urandom_range(4095, 1024), $urandom_range(255, 64),
                          $urandom_range(4095, 1024), $urandom_range(255, 64), $urandom_range(4095, 2048));
    start();
    for (int g = 0; g < 16; g++) begin
      groups.push_back(g);
      masks.push_back(g == 5 ? 8'h00 : g == 0 ? 8'hFF : 8'($urandom_range(255, 0)));
    end
    write_groups(groups, masks);
    active_groups = groups;
    short_min = 1;
    short_max = 40;
    long_percent = 15;
    long_min = 41;
    long_max = 1028;
    gap_percent = 30;
    gap_max = 6;
    bubble_percent = 5;
    for (int p = 0; p < PORTS; p++)
      ready_percent[p] = 90;
    generating = 1'b1;
    wait_cycles(5000);
    finish_run();
  endtask

  task automatic run_latency();
    int lengths[$];
    set_pools_all(32, 2048, 64, 4000, 1, 8);

    // vc1 copies go to the shared pool without a marker
    for (int p = 0; p < PORTS; p++)
      link[p].set_pools(32, 2048, 0, 0, 64, 4000);
    start();
    write_groups('{1, 2}, '{8'h01, 8'h80});

    // every short length, and the lengths whose last dword falls at a flit boundary
    for (int length = 1; length <= 64; length++)
      lengths.push_back(length);
    for (int flits = 2; flits <= 17; flits++)
      for (int length = 59 * flits - 2; length <= 59 * flits + 1; length++)
        if (length <= 1028)
          lengths.push_back(length);
    lengths = {lengths, 1024, 1025, 1026, 1027, 1028};
    repeat (8)
      lengths.push_back($urandom_range(1028, 65));
    for (int port = 0; port < PORTS; port += 7) begin
      int group = port == 0 ? 1 : 2;
      link[port].latency_check = 1'b1;

      // one tlp at a time, each on an idle port
      foreach (lengths[i]) begin
        send(new_tlp(group, lengths[i]));
        while (!all_idle())
          @(posedge clk);
        wait_cycles($urandom_range(8, 0));
      end

      // short tlps with gaps of 0 to 8 cycles
      repeat (120) begin
        tlp packet = new_tlp(group, $urandom_range(16, 1));
        packet.gap = $urandom_range(8, 0);
        send(packet);
        while (ingress_queue.size() > 1)
          @(posedge clk);
      end
      drain();
      link[port].latency_check = 1'b0;
    end
    for (int p = 0; p < PORTS; p++)
      check_pacing(p, 20 + p);
    report_latency();
    check_counters();
  endtask

  task automatic run_groups();
    int spare[$];
    logic [31:0] data;
    set_pools_all(16, 512, 32, 1024, 2, 40);
    start();
    for (int g = 0; g < 12; g++) begin
      axi_write(group_address(g), {24'h0, 8'($urandom_range(255, 0))});
      active_groups.push_back(g);
    end
    for (int g = 12; g < 24; g++)
      spare.push_back(g);
    short_max = 48;
    long_percent = 10;
    long_max = 400;
    gap_percent = 20;
    gap_max = 4;
    generating = 1'b1;

    repeat (24) begin
      int slot = $urandom_range(active_groups.size() - 1, 0);
      int group = active_groups[slot];
      int fresh;

      // rewrite a group in use, with its tlps held back around the write
      rewrite_group(group, 8'($urandom_range(255, 0)));

      // swap another group in use for a spare one written under traffic
      slot = (slot + 1 + $urandom_range(active_groups.size() - 2, 0)) % active_groups.size();
      group = active_groups[slot];
      fresh = spare.pop_front();
      axi_write(group_address(fresh), {24'h0, 8'($urandom_range(255, 0))});
      active_groups[slot] = fresh;
      group_blocked[group] = 1'b1;
      wait_group_settled(group);
      group_blocked[group] = 1'b0;
      spare.push_back(group);
      wait_cycles($urandom_range(60, 0));
    end

    // write and read of one address waiting together
    begin
      int group = spare[0];
      logic [7:0] mask = 8'($urandom_range(255, 0));
      fork
        axi_write(group_address(group), {24'h0, mask}, 4'hF, OKAY, 0);
        axi_read(group_address(group), data, OKAY, 0);
      join
      if (data !== {24'h0, mask})
        fail($sformatf("GROUP[%0d] read together with its write returns %h, expected %h", group, data, mask));
    end

    // groups at or above GROUP_ENTRIES have no entry
    axi_write(group_address(model.group_entries), 32'hFF);
    axi_check(group_address(model.group_entries), 32'h0, "GROUP[GROUP_ENTRIES]");
    for (int g = 24; g < model.group_entries; g++)
      axi_write(group_address(g), {24'h0, 8'($urandom_range(255, 0))});
    finish_run();
    check_group_table();
  endtask

  task automatic run_credits();
    int pool_hdr[PORTS][3];
    int pool_data[PORTS][3];
    tlp first;
    tlp second;
    tlp third;
    tlp fourth;
    tlp packet;
    set_pools_all(16, 512, 32, 1024, 2, 20);
    link[1].set_pools(1, 4, 0, 0, 2, 8);
    link[1].return_min = 300;
    link[1].return_max = 300;
    link[2].set_pools(0, 0, 0, 0, 0, 0);
    start();
    write_groups('{1, 2, 3}, '{8'h02, 8'h04, 8'h06});

    // dedicated first, then shared, then wait
    first = new_tlp(1, 20);
    first.vc = 1'b0;
    first.expect_marked[1] = 1;
    second = new_tlp(1, 20);
    second.vc = 1'b0;
    second.expect_marked[1] = 0;
    third = new_tlp(1, 20);
    third.vc = 1'b1;
    third.expect_marked[1] = 0;
    fourth = new_tlp(1, 20);
    fourth.vc = 1'b0;
    fourth.expect_marked[1] = 1;
    send(first);
    send(second);
    send(third);
    send(fourth);
    wait_cycles(150);
    if (model.expected[1].size() != 1 || model.expected[1][0] != fourth)
      fail($sformatf("u_port1: %0d tlps outstanding while its pools are empty, expected 1", model.expected[1].size()));
    axi_check(port_address(1, 8), 32'h0, "PORT_CREDIT_VC0[1] when empty");
    axi_check(port_address(1, 12), 32'h0, "PORT_CREDIT_VC1[1] when empty");
    axi_check(port_address(1, 16), 32'h0, "PORT_CREDIT_SHARED[1] when empty");
    while (!all_idle())
      @(posedge clk);

    // data credits short in the dedicated pool
    while (!returns_done())
      @(posedge clk);
    wait_cycles(20);
    link[1].return_min = 2;
    link[1].return_max = 30;
    link[1].grant(1, 1, 4, cycle);
    wait_cycles(20);
    packet = new_tlp(1, 36);
    packet.vc = 1'b1;
    packet.expect_marked[1] = 0;
    send(packet);
    packet = new_tlp(1, 20);
    packet.vc = 1'b1;
    packet.expect_marked[1] = 1;
    send(packet);
    while (!all_idle())
      @(posedge clk);

    // port 2 loaded with nothing holds a multicast tlp for ports 1 and 2
    link[1].grant(SHARED, 4, 64, cycle);
    packet = new_tlp(2, 9);
    packet.expect_marked[2] = 0;
    send(packet);
    packet = new_tlp(3, 64);
    packet.vc = 1'b1;
    packet.expect_marked[2] = 1;
    send(packet);
    wait_cycles(120);
    if (model.expected[2].size() != 2 || model.expected[1].size() != 1)
      fail("u_port2 sent a tlp without credits");
    axi_check(port_address(2, 16), 32'h0, "PORT_CREDIT_SHARED[2] when empty");
    axi_check(port_address(2, 20), 32'h0000_0180, "PORT_STATUS[2] when starved");
    link[2].grant(SHARED, 1, 2, cycle);
    wait_cycles(80);
    if (model.expected[2].size() != 1)
      fail("u_port2 did not send the tlp after a shared grant");
    link[2].grant(1, 1, 15, cycle);
    while (!all_idle())
      @(posedge clk);

    // reset while a tlp waits for credits, then reload from the link layer
    send(new_tlp(2, 200));
    wait_cycles(60);
    core_reset(4);

    // the link layers come back with small dedicated pools, and hold their returns
    for (int p = 0; p < PORTS; p++) begin
      link[p].returns.delete();
      link[p].set_pools($urandom_range(3, 1), $urandom_range(12, 0), $urandom_range(3, 1), $urandom_range(12, 0), 40,
                        240);
      link[p].return_min = 5000;
      link[p].return_max = 5000;
    end
    while (!all_loaded())
      @(posedge clk);
    check_credit_registers();
    write_groups('{1, 2, 3, 4}, '{8'h02, 8'h04, 8'h06, 8'hFF});

    // every port picks its own pool for each broadcast copy, first one tlp at a time, then back to back
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 3; k++) begin
        pool_hdr[p][k] = link[p].free_hdr[k];
        pool_data[p][k] = link[p].free_data[k];
      end
    for (int i = 0; i < 36; i++) begin
      packet = new_tlp(4, i < 16 ? $urandom_range(40, 1) : $urandom_range(12, 1));
      for (int p = 0; p < PORTS; p++) begin
        int pool = SHARED;
        if (pool_hdr[p][packet.vc] >= 1 && pool_data[p][packet.vc] >= packet.data_fc)
          pool = packet.vc;
        packet.expect_marked[p] = pool != SHARED;
        pool_hdr[p][pool] -= 1;
        pool_data[p][pool] -= packet.data_fc;
      end
      send(packet);
      while (i < 16 && !all_idle())
        @(posedge clk);
    end
    while (!all_idle())
      @(posedge clk);

    // with the pools nearly dry, tlps wait for small increments that trickle in
    short_max = 36;
    active_groups = '{4};
    generating = 1'b1;
    repeat (150) begin
      for (int p = 0; p < PORTS; p++)
        if ($urandom_range(2, 0) == 0)
          link[p].grant($urandom_range(SHARED, 0), 1, $urandom_range(4, 0), cycle);
      wait_cycles($urandom_range(6, 1));
    end
    generating = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      link[p].release_returns(cycle);
      link[p].return_min = 2;
      link[p].return_max = 30;
    end
    link[2].grant(SHARED, 8, 200, cycle);
    active_groups = '{1, 2, 3, 4};
    short_max = 40;
    generating = 1'b1;
    wait_cycles(1500);
    finish_run();

    // model cases, each on one port after a reload
    case_increment_between_loads(5, 12);
    case_reset_during_answer(6, 12);
    case_back_to_back(1, 12);
    for (int p = 0; p < PORTS; p++) begin
      pool_boundaries(p, 12, 1'b0);
      pool_boundaries(p, 12, 1'b1);
    end
    case_increment_in_debit(3, 12, SHARED);
    case_increment_in_debit(4, 12, 0);
    for (int pool = 0; pool < 3; pool++)
      case_increment_in_debit(0, 12, pool);
    for (int p = 0; p < PORTS; p++)
      load_meets_check(p, 12, 1'b0);
    load_meets_check(4, 12, 1'b1);
    finish_run();
  endtask

  task automatic run_backpressure();
    int groups[$] = '{1, 2, 3, 4, 5, 6};
    logic [7:0] masks[$] = '{8'hFF, 8'h3C, 8'h21, 8'hA5, 8'h20, 8'h5A};
    set_pools_all(16, 1024, 32, 2048, 2, 40);
    start();
    write_groups(groups, masks);
    active_groups = groups;
    short_max = 64;
    long_percent = 10;
    long_max = 600;
    gap_percent = 10;
    gap_max = 3;
    for (int p = 0; p < PORTS; p++)
      ready_percent[p] = p == 5 ? 100 : 60 + 5 * p;
    generating = 1'b1;
    repeat (4) begin
      wait_cycles($urandom_range(400, 200));
      ready_hold[5] = 1'b1;
      wait_cycles($urandom_range(500, 300));
      ready_hold[5] = 1'b0;
    end

    // every port stopped at once, so that every buffer fills and its addresses wrap
    for (int p = 0; p < PORTS; p++)
      ready_hold[p] = 1'b1;
    wait_cycles(500);
    for (int p = 0; p < PORTS; p++)
      ready_hold[p] = 1'b0;
    wait_cycles(300);

    // every clock gate held open while the egress stalls, so that each register must hold by its own enable
    axi_write(ADDR_CLOCK_GATE_OVERRIDE, 32'h1);
    wait_cycles(600);
    axi_write(ADDR_CLOCK_GATE_OVERRIDE, 32'h0);
    finish_run();

    case_multicast_stall(2, 5, 13, 14);
    case_free_meets_launch(5, 13);
    finish_run();
  endtask

  task automatic run_core_reset();
    int groups[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    logic [7:0] masks[$];
    logic [31:0] data;
    set_pools_all(8, 256, 16, 512, 2, 60);
    for (int p = 0; p < PORTS; p++)
      link[p].next_seq = 10'd1000 + 10'(p);
    start();
    foreach (groups[i])
      masks.push_back(i == 0 ? 8'hFF : 8'($urandom_range(255, 0)));
    write_groups(groups, masks);
    axi_write(ADDR_CLOCK_GATE_OVERRIDE, 32'h1);
    active_groups = groups;
    short_max = 48;
    long_percent = 10;
    long_max = 500;
    generating = 1'b1;

    for (int round = 0; round < 2; round++) begin
      wait_cycles($urandom_range(1200, 600));

      // in the second round the link layers hold their loads back, and credit returns keep arriving
      for (int p = 0; p < PORTS; p++) begin
        link[p].load_delay_min = round == 0 ? 0 : 500;
        link[p].load_delay_max = round == 0 ? 6 : 800;
      end
      core_reset($urandom_range(8, 3));
      first_access_after_reset(round == 1);
      axi_check(ADDR_CLOCK_GATE_OVERRIDE, 32'h0, "CLOCK_GATE_OVERRIDE after a core reset", 0);
      axi_check(ADDR_TLP_COUNT, 32'h0, "TLP_COUNT after a core reset");
      axi_check(ADDR_PORT_ENABLE, 32'hFF, "PORT_ENABLE after a core reset");
      axi_check(group_address(0), 32'h0, "GROUP[0] after a core reset");
      if (round == 1) begin
        while (cr_init !== 8'hFF)
          @(posedge clk);
        for (int p = 0; p < PORTS; p++) begin
          axi_check(port_address(p, 8), 32'h0, $sformatf("PORT_CREDIT_VC0[%0d] before its load", p));
          axi_check(port_address(p, 12), 32'h0, $sformatf("PORT_CREDIT_VC1[%0d] before its load", p));
          axi_check(port_address(p, 16), 32'h0, $sformatf("PORT_CREDIT_SHARED[%0d] before its load", p));
          axi_check(port_address(p, 20), 32'h0000_0080, $sformatf("PORT_STATUS[%0d] before its load", p));
        end

        // tlps wait at the ingress for ports that are not loaded yet
        write_groups(groups, masks);
        generating = 1'b1;
      end
      while (!all_loaded())
        @(posedge clk);
      if (round == 0) begin
        write_groups(groups, masks);
        generating = 1'b1;
      end
    end
    wait_cycles(800);

    for (int delay = 0; delay < 4; delay++) begin
      access_across_core_reset(1'b1, delay);
      access_across_core_reset(1'b0, delay);
    end
    case_level_answer(2);
    write_groups(groups, masks);
    generating = 1'b1;
    repeat (3) begin
      wait_cycles($urandom_range(400, 150));
      short_reset_pulse(groups, masks);
    end
    wait_cycles(600);
    finish_run();
  endtask

  task automatic run_axi_reset();
    int groups[$] = '{0, 1, 2, 3, 4, 5};
    logic [7:0] masks[$];
    logic [31:0] data;
    logic [7:0] old_mask;
    logic [7:0] new_mask;
    int target = 9;
    set_pools_all(8, 256, 16, 512, 2, 40);
    start();
    foreach (groups[i])
      masks.push_back(8'($urandom_range(255, 0)) | 8'h01);
    write_groups(groups, masks);
    axi_write(group_address(target), 32'h33);
    active_groups = groups;
    short_max = 48;
    long_percent = 10;
    long_max = 300;
    generating = 1'b1;

    for (int round = 0; round < 2; round++) begin
      bit address_done = 1'b0;
      bit data_done = round == 1;
      wait_cycles($urandom_range(600, 300));

      // a group write, or a read, accepted and then the reset before its response
      old_mask = model.group_mask[target];
      new_mask = ~old_mask;
      @(posedge axi_clk);
      if (round == 0) begin
        s_axi_awvalid_next <= 1'b1;
        s_axi_awaddr_next <= group_address(target);
        s_axi_wvalid_next <= 1'b1;
        s_axi_wdata_next <= {24'h0, new_mask};
        s_axi_wstrb_next <= 4'hF;
        s_axi_bready_next <= 1'b0;
      end else begin
        s_axi_arvalid_next <= 1'b1;
        s_axi_araddr_next <= group_address(target);
        s_axi_rready_next <= 1'b0;
      end
      while (!(address_done && data_done)) begin
        @(posedge axi_clk);
        if ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready)) begin
          address_done = 1'b1;
          s_axi_awvalid_next <= 1'b0;
          s_axi_arvalid_next <= 1'b0;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          data_done = 1'b1;
          s_axi_wvalid_next <= 1'b0;
        end
      end
      axi_rst_n_next <= 1'b0;
      repeat ($urandom_range(6, 3))
        @(posedge axi_clk);
      axi_rst_n_next <= 1'b1;
      s_axi_bready_next <= 1'b1;
      s_axi_rready_next <= 1'b1;
      @(posedge axi_clk);

      // the first access after the reset, presented in the first cycle after the synchronized reset ends
      if (round == 0) begin
        write_response_forbidden = 1'b1;
        axi_read(group_address(target), data, OKAY, 0);
        if (data !== {24'h0, old_mask} && data !== {24'h0, new_mask})
          fail($sformatf("GROUP[%0d] reads %h after an AXI reset, expected %h or %h", target, data, old_mask,
                         new_mask));
        model.group_mask[target] = data[7:0];
      end else begin
        read_response_forbidden = 1'b1;
        axi_write(group_address(target), {24'h0, new_mask}, 4'hF, OKAY, 0);
      end
      wait_cycles(8);
      write_response_forbidden = 1'b0;
      read_response_forbidden = 1'b0;
      s_axi_bready_next <= 1'b0;
      s_axi_rready_next <= 1'b0;
      axi_check(group_address(target), {24'h0, model.group_mask[target]}, "GROUP after an AXI reset");
      axi_check(ADDR_ID, ID_VALUE, "ID after an AXI reset");
      axi_check(ADDR_PORT_ENABLE, 32'hFF, "PORT_ENABLE after an AXI reset");
      axi_write(group_address(target + 1), 32'h5A);
      axi_check(group_address(target + 1), 32'h5A, "GROUP after an AXI reset");
    end

    // the entry written across the reset carries traffic too
    active_groups.push_back(target);
    wait_cycles(600);
    finish_run();
  endtask

  task automatic run_counters();
    int groups[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    logic [7:0] masks[$] = '{8'hFF, 8'h81, 8'h18, 8'h00, 8'h55, 8'hAA, 8'h0F, 8'h00};
    logic [31:0] data;
    set_pools_all(200, 3000, 250, 4000, 2, 30);
    start();
    write_groups(groups, masks);
    active_groups = {groups, 100, model.group_entries};
    short_min = 1;
    short_max = 96;
    generating = 1'b1;
    wait_cycles(2500);
    finish_run();

    // register map rules
    axi_write(ADDR_PORT_ENABLE + 12'd1, 32'h0, 4'hF, SLVERR);
    axi_read(ADDR_ID + 12'd2, data, SLVERR);
    axi_check(ADDR_PORT_ENABLE, 32'hFF, "PORT_ENABLE after a misaligned write");
    axi_check(12'h0F0, 32'h0, "unused address");
    axi_write(12'h0F0, 32'hFFFF_FFFF);
    axi_write(12'hFFF, 32'hFFFF_FFFF, 4'hF, SLVERR);
    axi_read(12'hFFF, data, SLVERR);
    axi_write(12'hFFC, 32'hFFFF_FFFF);
    axi_check(12'hFFC, 32'h0, "unused address at the top of the space");
    axi_write(ADDR_TLP_COUNT, 32'h0);
    axi_write(ADDR_ID, 32'h0);
    axi_check(ADDR_ID, ID_VALUE, "ID after a write");
    axi_write(group_address(2), 32'hFFFF_FF3C, 4'hE);
    axi_check(group_address(2), 32'h18, "GROUP[2] after a write without strobe 0");
    axi_write(group_address(2), 32'hFFFF_FF3C, 4'h1);
    axi_check(group_address(2), 32'h3C, "GROUP[2] after a write with strobe 0");
    check_counters();
    check_group_table();
  endtask

  task automatic run_enables();
    int groups[$] = '{0, 1, 2, 3};
    logic [7:0] masks[$] = '{8'hFF, 8'h0F, 8'hF0, 8'h00};
    logic [7:0] enables[$] = '{8'h5A, 8'h00, 8'hC3, 8'h81, 8'hFF};
    tlp packet;
    set_pools_all(16, 1024, 32, 2048, 2, 30);
    start();
    write_groups(groups, masks);
    active_groups = {groups, 127, model.group_entries, 70};
    short_max = 64;
    generating = 1'b1;
    wait_cycles(500);
    foreach (enables[i]) begin
      drain();
      axi_write(ADDR_PORT_ENABLE, {24'h0, enables[i]});
      generating = 1'b1;
      wait_cycles(400);
    end

    // an enable written during a tlp leaves that tlp's mask alone
    drain();
    packet = new_tlp(0, 1028);
    send(packet);
    while (sending != packet || sending_beat < 24)
      @(posedge clk);
    axi_write(ADDR_PORT_ENABLE, 32'h3C);
    send(new_tlp(0, 100));
    finish_run();
  endtask

  task automatic run_workload();
    real worst = 0.0;
    longint window_start;
    set_pools_all(64, 2048, 128, 4000, 8, 40);
    start();
    axi_write(group_address(1), 32'hFF);
    axi_write(ADDR_CLOCK_GATE_OVERRIDE, 32'h1);
    active_groups = '{1};
    short_min = 513;
    short_max = 1028;
    generating = 1'b1;
    wait_cycles(400);
    window_start = cycle;
    for (int p = 0; p < PORTS; p++)
      link[p].open_window(window_start, window_start + 3000);
    wait_cycles(3000);
    for (int p = 0; p < PORTS; p++)
      if (link[p].mean_interval() > worst)
        worst = link[p].mean_interval();
    generating = 1'b0;
    ingress_queue.delete();
    drain();
    $display("FIGURE flit_cycles %0.1f", worst);
    if (worst >= 8.05)
      fail($sformatf("mean flit interval %0.2f cycles, one flit every 8 cycles expected", worst));
  endtask

  // tests that can follow each other in one simulation

  function automatic bit chained(string name);
    return name == "load_fit" || name == "buffer_stall" || name == "launch_together" || name == "test_pins" ||
           name == "access_waiting" || name == "reset_edge" || name == "read_waits";
  endfunction

  // lane registers between the top and a partition
  function automatic int hops(int p);
    return p < PORTS / 2 ? PORTS / 2 - p : p - PORTS / 2 + 1;
  endfunction

  // the first test of a simulation starts the block, and a later one reloads it with the pools now set
  task automatic open_test();
    generating = 1'b0;
    active_groups.delete();
    bubble_percent = 0;
    gap_percent = 0;
    for (int p = 0; p < PORTS; p++) begin
      ready_percent[p] = 100;
      ready_hold[p] = 1'b0;
    end
    if (!started) begin
      start();
    end else begin
      drain();
      while (!returns_done())
        @(posedge clk);
      reload();
    end
  endtask

  // a shared-pool load that reaches the credit check while a tlp for the port waits there, with one data
  // credit less than the tlp needs or exactly enough
  task automatic load_meets_waiting_tlp(int p, int group, bit vc, bit enough);
    tlp packet;
    int waited = 0;
    drain();
    while (link[p].returns_pending() != 0)
      @(posedge clk);
    link[p].set_pools(vc ? 0 : 2, vc ? 0 : 3, vc ? 2 : 0, vc ? 3 : 0, 1, enough ? 4 : 3);
    link[p].load_delay_min = 200;
    link[p].load_delay_max = 200;
    hold_returns(p);
    save_rises();
    core_reset(4);
    while (init_rises[p] <= rises_before[p] && waited < 500) begin
      waited++;
      @(posedge clk);
    end
    axi_write(group_address(group), 32'(1 << p));
    packet = directed_tlp(group, 20, vc, p, 0);
    send(packet);
    wait_ingress(100);
    if (packet.first_cycle < 0 || link[p].loaded)
      fail($sformatf("u_port%0d: the tlp did not reach the credit check before the loads", p));
    wait_reloaded();
    wait_cycles(100);
    if (enough) begin
      if (model.expected[p].size() != 0)
        fail($sformatf("u_port%0d: vc%0d tlp still waits after a shared-pool load that covers it", p, vc));
    end else begin
      if (model.expected[p].size() != 1)
        fail($sformatf("u_port%0d: vc%0d tlp sent on a shared-pool load one data credit short", p, vc));
      axi_check(port_address(p, 16), credit_word(1, 3), $sformatf("PORT_CREDIT_SHARED[%0d] one credit short", p));
      link[p].grant(SHARED, 0, 1, cycle);
      wait_idle(300, $sformatf("u_port%0d: waiting tlp not sent after the missing data credit", p));
    end
    axi_check(port_address(p, 16), 32'h0, $sformatf("PORT_CREDIT_SHARED[%0d] after the tlp", p));
    axi_check(port_address(p, 8 + 4 * vc), credit_word(2, 3), $sformatf("PORT_CREDIT_VC%0d[%0d] after the tlp", vc, p));
    link[p].load_delay_min = 0;
    link[p].load_delay_max = 6;
    restore_returns(p);
  endtask

  task automatic run_load_fit();
    set_pools_all(16, 512, 32, 1024, 2, 20);
    open_test();
    for (int p = 0; p < PORTS; p++) begin
      load_meets_waiting_tlp(p, 12, 1'(p % 2), 1'b0);
      load_meets_waiting_tlp(p, 12, 1'(1 - p % 2), 1'b1);
    end
    finish_run();
  endtask

  // model case 7 at the pins: a full buffer freed one beat at a time by single cycles of eg_ready, alone, two
  // cycles apart (a one-cycle stall at one free beat) and in consecutive cycles (a free in the cycle of a launch)
  task automatic free_stall(int p, int group);
    tlp packet;
    int held;
    int delay = -1;
    int pulses = 0;
    int taken = 0;
    int stalled_pairs = 0;
    int joined_pairs = 0;
    drain();
    fill_buffer(p, group, 1);
    take_log.delete();
    take_logging = 1'b1;
    packet = new_tlp(group, 1028);
    send(packet);
    wait_cycles(60);
    held = take_log.size();
    axi_check(port_address(p, 20), 32'h0000_0100, $sformatf("PORT_STATUS[%0d] after a launch at one free beat", p));
    if (take_log.size() != held)
      fail($sformatf("u_port%0d: ingress took beats with no free buffer beat", p));

    for (int step = 0; step < 36; step++) begin
      int spacing = step < 12 ? 0 : step < 24 ? 2 : 1;
      longint at = cycle + 4;
      int first_take = take_log.size();
      ready_pulse(p, at);
      pulses++;
      if (spacing > 0) begin
        ready_pulse(p, at + spacing);
        pulses++;
      end
      wait_cycles(48);
      if (delay < 0 && take_log.size() > first_take)
        delay = int'(take_log[first_take] - at);
      for (int i = first_take; i < take_log.size(); i++)
        if (take_log[i] != at + delay && (spacing == 0 || take_log[i] != at + spacing + delay) ||
            (i > first_take && take_log[i] == take_log[i - 1]))
          fail($sformatf("u_port%0d: beat taken in cycle %0d, frees from eg_ready in cycles %0d and %0d allow %0d and %0d",
                         p, take_log[i], at, at + spacing, at + delay, at + spacing + delay));
      taken += take_log.size() - first_take;
      if (take_log.size() - first_take == 2) begin
        if (spacing == 2)
          stalled_pairs++;
        else
          joined_pairs++;
      end
    end
    take_logging = 1'b0;
    axi_check(port_address(p, 20), 32'h0000_0100, $sformatf("PORT_STATUS[%0d] after single frees", p));
    $display("u_port%0d: %0d of %0d single frees launched a beat %0d cycles after eg_ready, %0d one-cycle stalls, %0d launches on a free in the same cycle",
             p, taken, pulses, delay, stalled_pairs, joined_pairs);
    if (delay < 0 || stalled_pairs == 0 || joined_pairs == 0)
      fail($sformatf("u_port%0d: single frees did not give both a one-cycle stall and back-to-back launches", p));

    // a flit carries 59 tlp dwords in eight beats, so nearly every egress beat frees a buffer beat
    if (64 * taken < 59 * pulses - 256)
      fail($sformatf("u_port%0d: %0d beats launched on %0d single egress beats", p, taken, pulses));

    ready_hold[p] = 1'b0;
    link[p].open_window(cycle + 40, cycle + 200);
    wait_cycles(200);
    if (link[p].mean_interval() >= 8.05)
      fail($sformatf("u_port%0d: a flit every %0.2f cycles while its buffer drains, expected 8", p,
                     link[p].mean_interval()));
    wait_idle(3000, "tlps not delivered after the buffer drained");
  endtask

  task automatic run_buffer_stall();
    set_pools_all(16, 1024, 32, 2048, 2, 40);
    open_test();
    free_stall(5, 13);
    free_stall(0, 14);
    finish_run();
  endtask

  // model case 8 at the pins: a tlp for two idle ports waits for the link credit of one, and both copies must
  // then leave in the same cycles, apart only by the lane registers between them
  task automatic launch_on_credit(int a, int b, int group);
    tlp packet;
    logic [31:0] prior[3];
    int shift = hops(a) - hops(b);
    drain();
    while (!returns_done())
      @(posedge clk);
    set_pools_all(16, 512, 32, 1024, 2, 20);
    link[b].set_pools(0, 0, 0, 0, 0, 0);
    reload();
    axi_write(group_address(group), 32'((1 << a) | (1 << b)));
    for (int k = 0; k < 3; k++)
      axi_read(port_address(a, 8 + 4 * k), prior[k]);
    packet = directed_tlp(group, $urandom_range(300, 120), 1'b0, a, 1);
    packet.expect_marked[b] = 1;
    for (int p = 0; p < PORTS; p++)
      egress_log[p].delete();
    egress_logging = 1'b1;
    send(packet);
    repeat (120) begin
      @(posedge clk);
      if (eg_valid[a] || eg_valid[b])
        fail($sformatf("u_port%0d or u_port%0d offered a beat while u_port%0d had no credit", a, b, b));
    end
    for (int k = 0; k < 3; k++)
      axi_check(port_address(a, 8 + 4 * k), prior[k], $sformatf("u_port%0d pool %0d while the tlp waits for u_port%0d",
                                                                  a, k, b));
    link[b].grant(0, 1, packet.data_fc, cycle);
    wait_idle(1000, $sformatf("tlp for u_port%0d and u_port%0d not delivered after the credit", a, b));
    egress_logging = 1'b0;
    if (egress_log[a].size() == 0 || egress_log[a].size() != egress_log[b].size()) begin
      fail($sformatf("u_port%0d sent %0d beats and u_port%0d %0d for one tlp", a, egress_log[a].size(), b,
                     egress_log[b].size()));
    end else begin
      foreach (egress_log[a][i])
        if (egress_log[a][i] - egress_log[b][i] != shift) begin
          fail($sformatf("beat %0d of the tlp left u_port%0d in cycle %0d and u_port%0d in cycle %0d, expected %0d apart",
                         i, a, egress_log[a][i], b, egress_log[b][i], shift));
          break;
        end
      $display("u_port%0d and u_port%0d: %0d beats each, %0d cycles apart", a, b, egress_log[a].size(), shift);
    end
  endtask

  // model case 8 with buffer credit: the tlp waits for a full buffer, and each single free there releases
  // exactly one beat to the other destination
  task automatic launch_on_free(int a, int b, int group_b, int group_both);
    tlp packet;
    logic [31:0] prior[3];
    int held;
    int launched = 0;
    drain();
    while (!returns_done())
      @(posedge clk);
    set_pools_all(16, 512, 32, 1024, 2, 20);

    // unmarked copies, so that every beat at a carries eight dwords of the tlp
    link[a].set_pools(0, 0, 0, 0, 32, 2048);
    reload();
    fill_buffer(b, group_b, 0);
    axi_write(group_address(group_both), 32'((1 << a) | (1 << b)));
    for (int k = 0; k < 3; k++)
      axi_read(port_address(a, 8 + 4 * k), prior[k]);
    egress_log[a].delete();
    egress_logging = 1'b1;
    take_log.delete();
    take_logging = 1'b1;
    packet = new_tlp(group_both, 520);
    send(packet);
    repeat (120) begin
      @(posedge clk);
      if (eg_valid[a])
        fail($sformatf("u_port%0d sent a beat while u_port%0d had no buffer space for their tlp", a, b));
    end
    for (int k = 0; k < 3; k++)
      axi_check(port_address(a, 8 + 4 * k), prior[k], $sformatf("u_port%0d pool %0d while the tlp waits for u_port%0d",
                                                                  a, k, b));
    held = take_log.size();
    for (int step = 0; step < 24; step++) begin
      int dwords = 0;
      ready_pulse(b, cycle + 4);
      wait_cycles(40);
      launched = take_log.size() - held;
      foreach (egress_log[a][i])
        dwords += i % 8 == 7 ? 3 : 8;
      if (dwords > 8 * launched || dwords <= 8 * launched - 8)
        fail($sformatf("u_port%0d sent %0d dwords of the tlp after %0d beats were launched on frees at u_port%0d", a,
                       dwords, launched, b));
    end
    take_logging = 1'b0;
    egress_logging = 1'b0;
    $display("u_port%0d: %0d beats launched on 24 single frees at u_port%0d", a, launched, b);
    if (launched < 12)
      fail($sformatf("u_port%0d: only %0d beats launched on 24 single frees at u_port%0d", a, launched, b));
    ready_hold[b] = 1'b0;
    wait_idle(3000, "multicast tlp not delivered after the buffer drained");
  endtask

  task automatic run_launch_together();
    set_pools_all(16, 512, 32, 1024, 2, 20);
    open_test();
    launch_on_credit(2, 5, 12);
    launch_on_credit(1, 6, 12);
    launch_on_credit(0, 4, 12);
    launch_on_credit(7, 3, 12);
    launch_on_free(2, 5, 13, 14);
    finish_run();
  endtask

  // a core reset alone under the test pins: cycles from the fall of rst_n to in_ready low, and from its rise
  // to each cr_init and to the AXI readies
  task automatic pin_core_reset(bit bypass, int groups[$], logic [7:0] masks[$], output int fall,
                                output int rise[PORTS], output int readies);
    longint changed;
    drain();
    test_mode_hold = bypass;
    wait_cycles(8);
    save_rises();
    if (in_ready !== 1'b1)
      fail("in_ready low before a core reset with the ingress idle");
    @(posedge clk);
    rst_n_next <= 1'b0;
    changed = cycle;
    fall = -1;
    repeat (8) begin
      @(posedge clk);
      if (fall < 0 && in_ready === 1'b0)
        fall = int'(cycle - changed) - 1;
    end
    @(posedge axi_clk);
    rst_n_next <= 1'b1;
    changed = cycle;
    model.reset_core();
    readies = -1;
    foreach (rise[p])
      rise[p] = -1;
    repeat (40) begin
      @(posedge clk);
      for (int p = 0; p < PORTS; p++)
        if (rise[p] < 0 && cr_init[p] === 1'b1)
          rise[p] = int'(cycle - changed);
      if (readies < 0 && s_axi_arready === 1'b1)
        readies = int'(cycle - changed);
    end
    test_mode_hold = 1'b0;
    wait_reloaded();
    axi_check(ADDR_PORT_ENABLE, 32'hFF, "PORT_ENABLE after a core reset under the test pins", 0);
    write_groups(groups, masks);
    generating = 1'b1;
    wait_cycles(300);
  endtask

  // an AXI reset alone: axi_clk edges from the fall of axi_rst_n to the readies low, and from its rise to high
  task automatic pin_axi_reset(bit bypass, output int fall, output int back);
    test_mode_hold = bypass;
    wait_cycles(8);
    @(posedge axi_clk);
    if (s_axi_arready !== 1'b1)
      fail("arready low before an AXI reset");
    axi_rst_n_next <= 1'b0;
    fall = -1;
    for (int k = 1; k <= 6; k++) begin
      @(posedge axi_clk);
      if (fall < 0 && s_axi_arready === 1'b0)
        fall = k;
    end
    axi_rst_n_next <= 1'b1;
    back = -1;
    for (int k = 1; k <= 6; k++) begin
      @(posedge axi_clk);
      if (back < 0 && s_axi_arready === 1'b1)
        back = k;
    end
    wait_cycles(4);
    test_mode_hold = 1'b0;
    axi_check(ADDR_ID, ID_VALUE, "ID after an AXI reset under the test pins", 0);
    wait_cycles(200);
  endtask

  // scan_en opens every clock gate and test_mode bypasses the reset synchronizers, which in functional use
  // must change no output while the resets are released, and in a reset only its timing
  task automatic run_test_pins();
    int groups[$] = '{0, 1, 2, 3};
    logic [7:0] masks[$] = '{8'hFF, 8'h0F, 8'hF0, 8'h99};
    int fall[2];
    int rise[2][PORTS];
    int readies[2];
    int axi_fall[2];
    int axi_back[2];
    set_pools_all(16, 1024, 32, 2048, 2, 40);
    open_test();
    write_groups(groups, masks);
    active_groups = groups;
    short_max = 64;
    long_percent = 5;
    long_max = 300;
    gap_percent = 20;
    gap_max = 4;
    for (int p = 0; p < PORTS; p++)
      ready_percent[p] = 85;
    generating = 1'b1;
    if (chains_stitched)
      $display("scan chains stitched: scan_en stays low under traffic, because it shifts them");
    else
      scan_en_moving = 1'b1;
    wait_cycles(800);

    save_rises();
    test_mode_moving = 1'b1;
    wait_cycles(800);
    test_mode_moving = 1'b0;
    wait_cycles(4);
    for (int p = 0; p < PORTS; p++)
      if (init_rises[p] != rises_before[p])
        fail($sformatf("u_port%0d raised cr_init while test_mode moved with the resets released", p));
    finish_run();

    generating = 1'b1;
    for (int bypass = 0; bypass < 2; bypass++)
      pin_core_reset(1'(bypass), groups, masks, fall[bypass], rise[bypass], readies[bypass]);
    for (int bypass = 0; bypass < 2; bypass++)
      pin_axi_reset(1'(bypass), axi_fall[bypass], axi_back[bypass]);
    $display("core reset: in_ready low after edge %0d, %0d with test_mode; readies back after %0d and %0d cycles",
             fall[0], fall[1], readies[0], readies[1]);
    for (int p = 0; p < PORTS; p++)
      $display("core reset: u_port%0d raises cr_init %0d cycles after rst_n, %0d with test_mode", p, rise[0][p],
               rise[1][p]);
    $display("axi reset: readies low at axi_clk edge %0d, %0d with test_mode; back at %0d and %0d", axi_fall[0],
             axi_fall[1], axi_back[0], axi_back[1]);
    if (fall[0] != 4 || fall[1] != 1)
      fail($sformatf("in_ready low from clk edge %0d after rst_n falls, %0d with test_mode, expected 4 and 1", fall[0],
                     fall[1]));
    if (readies[0] < 0 || readies[1] != readies[0] - 4)
      fail($sformatf("AXI readies back %0d cycles after rst_n rises, %0d with test_mode, expected 4 fewer", readies[0],
                     readies[1]));
    for (int p = 0; p < PORTS; p++)
      if (rise[0][p] < 0 || rise[1][p] != rise[0][p] - 4)
        fail($sformatf("u_port%0d: cr_init up %0d cycles after rst_n rises, %0d with test_mode, expected 4 fewer", p,
                       rise[0][p], rise[1][p]));
    if (axi_fall[0] != 3 || axi_fall[1] != 1 || axi_back[0] != 3 || axi_back[1] != 1)
      fail($sformatf("AXI readies low at axi_clk edge %0d and back at %0d after axi_rst_n changes, %0d and %0d with test_mode, expected 3 and 3, 1 and 1",
                     axi_fall[0], axi_back[0], axi_fall[1], axi_back[1]));

    test_mode_moving = 1'b1;
    wait_cycles(600);
    test_mode_moving = 1'b0;
    scan_en_moving = 1'b0;
    wait_cycles(4);
    finish_run();
  endtask

  // an access presented in the axi_clk cycle in which the readies return after a core reset, on the channel
  // that the access held across the reset leaves free
  task automatic first_cycle_access(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = !write;
    int waited = 0;
    int offered = 0;
    logic [33:0] response;
    while (core_sync[4] !== 1'b0 && waited < 8) begin
      waited++;
      @(posedge clk);
    end
    waited = 0;
    do
      @(posedge axi_clk);
    while (core_sync[4] !== 1'b1);
    if (write) begin
      s_axi_awaddr_next <= address;
      s_axi_wdata_next <= value;
      s_axi_wstrb_next <= 4'hF;
      s_axi_awvalid_next <= 1'b1;
      s_axi_wvalid_next <= 1'b1;
    end else begin
      s_axi_araddr_next <= address;
      s_axi_arvalid_next <= 1'b1;
    end
    @(posedge axi_clk);
    if (write ? !(s_axi_awready && s_axi_wready) : !s_axi_arready)
      fail($sformatf("%s presented in the first axi_clk cycle after a core reset is not taken there",
                     write ? "write" : "read"));

    // the response is held off for two cycles, and must stay as offered
    forever begin
      bit valid = write ? s_axi_bvalid : s_axi_rvalid;
      logic [33:0] seen = write ? {s_axi_bresp, 32'h0} : {s_axi_rresp, s_axi_rdata};
      if (write) begin
        address_done |= s_axi_awvalid && s_axi_awready;
        data_done |= s_axi_wvalid && s_axi_wready;
        s_axi_awvalid_next <= !address_done;
        s_axi_wvalid_next <= !data_done;
      end else begin
        address_done |= s_axi_arvalid && s_axi_arready;
        s_axi_arvalid_next <= !address_done;
      end
      if (offered > 0 && (!valid || seen !== response))
        fail($sformatf("%s response after a core reset changed before it was taken", write ? "write" : "read"));
      if (valid && (write ? s_axi_bready : s_axi_rready)) begin
        if (seen[33:32] !== OKAY)
          fail($sformatf("%s in the first cycle after a core reset: response not OKAY", write ? "write" : "read"));
        data = seen[31:0];
        break;
      end
      if (valid) begin
        response = seen;
        offered++;
      end
      if (write)
        s_axi_bready_next <= offered >= 2;
      else
        s_axi_rready_next <= offered >= 2;
      if (++waited > 60) begin
        fail($sformatf("no response to the %s in the first cycle after a core reset", write ? "write" : "read"));
        break;
      end
      @(posedge axi_clk);
    end
    if (write) begin
      s_axi_awvalid_next <= 1'b0;
      s_axi_wvalid_next <= 1'b0;
      s_axi_bready_next <= 1'b0;
    end else begin
      s_axi_arvalid_next <= 1'b0;
      s_axi_rready_next <= 1'b0;
    end
  endtask

  // rst_n falls `offset` clk edges after the axi_clk edge that takes an access, and the slave holds the access
  // in the core reset that begins when it would issue it at offset 0; the access in the first cycle after the
  // reset is of the other kind and to the same register
  task automatic access_waiting(bit write, int offset, output bit after);
    logic [31:0] data;
    logic [31:0] first_data;
    logic [31:0] final_data;
    int target = 20;
    drain();
    axi_write(group_address(target), 32'h33);
    fork
      if (write)
        axi_write(group_address(target), 32'h5A, 4'hF, OKAY, 0);
      else
        axi_read(group_address(target), data, OKAY, 0);
      begin
        do
          @(posedge axi_clk);
        while (!((s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) ||
                 (s_axi_arvalid && s_axi_arready)));
        repeat (offset)
          @(posedge clk);
        save_rises();
        rst_n_next <= 1'b0;
        wait_cycles(4);
        @(posedge axi_clk);
        rst_n_next <= 1'b1;
        model.reset_core();
        first_cycle_access(!write, group_address(target), 32'h66, first_data);
      end
    join
    repeat (8) begin
      @(posedge axi_clk);
      if (s_axi_bvalid || s_axi_rvalid)
        fail($sformatf("second response to an access held across a core reset (offset %0d)", offset));
    end
    axi_read(group_address(target), final_data);
    if (write) begin
      if (first_data !== final_data || (final_data !== 32'h0 && final_data !== 32'h5A))
        fail($sformatf("GROUP[%0d] written with 5a across a core reset (offset %0d): first read %h, then %h", target,
                       offset, first_data, final_data));
      after = final_data === 32'h5A;
    end else begin
      if (final_data !== 32'h66 || (data !== 32'h33 && data !== 32'h0 && data !== 32'h66))
        fail($sformatf("GROUP[%0d] read across a core reset (offset %0d) returns %h, then %h after a write of 66",
                       target, offset, data, final_data));
      after = data !== 32'h33;
    end
    model.group_mask[target] = final_data[7:0];
    wait_reloaded();
  endtask

  task automatic run_access_waiting();
    bit after;
    int writes_after = 0;
    int reads_after = 0;
    set_pools_all(8, 256, 16, 512, 2, 40);
    open_test();
    for (int offset = 0; offset < 6; offset++) begin
      access_waiting(1'b1, offset, after);
      writes_after += after;
      access_waiting(1'b0, offset, after);
      reads_after += after;
    end
    $display("accesses held across a core reset: %0d writes and %0d reads of 6 executed after it", writes_after,
             reads_after);
    if (writes_after == 0 || reads_after == 0)
      fail("no access was held by the slave across a core reset");
    axi_write(group_address(1), 32'hFF);
    active_groups = '{1};
    generating = 1'b1;
    wait_cycles(400);
    finish_run();
  endtask

  // A core reset falls on a stream that the ingress takes at every edge (a 1028-dword tlp with in_valid always
  // high) or on every port sending (three broadcast 1028-dword tlps): beats pass at edges 1 to 4 after rst_n
  // falls, and none at an edge from 5 on, when the logic is in reset. rst_n falls in the low phase of a clk cycle,
  // and edge 1 is the next rising edge.
  task automatic reset_on_stream(bit egress);
    tlp packet;
    int taken[1:8];
    logic [7:0] sent[1:8];
    drain();
    while (!returns_done())
      @(posedge clk);
    bubble_percent = 0;
    for (int p = 0; p < PORTS; p++)
      ready_percent[p] = 100;
    repeat (egress ? 3 : 1) begin
      packet = new_tlp(0, 1028);
      send(packet);
    end
    if (egress) begin
      while (eg_valid !== 8'hFF)
        @(posedge clk);
      wait_cycles(20);
    end else begin
      while (!(in_valid && in_ready && sending_beat >= 2))
        @(posedge clk);
    end
    save_rises();
    rst_n_next <= 1'b0;
    for (int edge_number = 1; edge_number <= 8; edge_number++) begin
      @(posedge clk);
      taken[edge_number] = in_valid && in_ready;
      sent[edge_number] = eg_valid & eg_ready;
    end
    ingress_flush = 1'b1;
    @(posedge axi_clk);
    rst_n_next <= 1'b1;
    model.reset_core();
    @(posedge clk);
    ingress_flush = 1'b0;
    for (int edge_number = 1; edge_number <= 8; edge_number++) begin
      bit running = edge_number <= 4;
      if (!egress && taken[edge_number] && !running)
        fail($sformatf("core reset on a stream: a beat taken at clk edge %0d after rst_n falls, with the logic in reset",
                       edge_number));
      if (!egress && !taken[edge_number] && running)
        fail($sformatf("core reset on a stream: no beat taken at clk edge %0d after rst_n falls, before the reset",
                       edge_number));
      if (egress && sent[edge_number] != (running ? 8'hFF : 8'h00))
        fail($sformatf("core reset on sending ports: beats leave %b at clk edge %0d after rst_n falls, expected every port at edges 1 to 4 and none after",
                       sent[edge_number], edge_number));
    end
    if (egress)
      $display("core reset on sending ports, beats sent at edges 1 to 8: %b %b %b %b | %b %b %b %b", sent[1], sent[2],
               sent[3], sent[4], sent[5], sent[6], sent[7], sent[8]);
    else
      $display("core reset on a stream at the ingress, beats taken at edges 1 to 8: %0d%0d%0d%0d | %0d%0d%0d%0d",
               taken[1], taken[2], taken[3], taken[4], taken[5], taken[6], taken[7], taken[8]);
    wait_reloaded();
    axi_write(group_address(0), 32'hFF);
  endtask

  task automatic run_reset_edge();
    set_pools_all(16, 1024, 32, 2048, 2, 40);
    open_test();
    axi_write(group_address(0), 32'hFF);
    reset_on_stream(1'b0);
    reset_on_stream(1'b1);
    reset_on_stream(1'b0);
    finish_run();
  endtask

  // A master keeps `limit` writes to GROUP entries unanswered, with bready high, presenting the next write with
  // awvalid and wvalid together as soon as the last one is taken, and reads ID once `delay` writes have been
  // answered. The read must be answered after at most two writes: the one in progress and one more.
  task automatic read_among_writes(int limit, int delay, int total, output int behind);
    int issued = 0;
    int answered = 0;
    int answered_at_read = -1;
    bit presenting = 1'b0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit read_presented = 1'b0;
    bit read_done = 1'b0;
    int waited = 0;
    logic [11:0] address[$];
    logic [31:0] value[$];
    behind = -1;
    @(posedge axi_clk);
    s_axi_bready_next <= 1'b1;
    s_axi_rready_next <= 1'b1;
    while (!(read_done && answered == total)) begin
      @(posedge axi_clk);
      if (++waited > 40 * total) begin
        fail($sformatf("reads among writes: no end after %0d axi_clk cycles, %0d of %0d writes answered, read %s",
                       waited, answered, total, read_done ? "answered" : "not answered"));
        break;
      end
      if (presenting) begin
        address_done |= s_axi_awvalid && s_axi_awready;
        data_done |= s_axi_wvalid && s_axi_wready;
        if (address_done && data_done)
          presenting = 1'b0;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        if (s_axi_bresp !== OKAY)
          fail($sformatf("reads among writes: write to %h answered %0d", address[0], s_axi_bresp));
        model.write_register(address.pop_front(), value.pop_front(), 4'hF);
        answered++;
      end
      if (s_axi_arvalid && s_axi_arready)
        answered_at_read = answered;
      if (s_axi_rvalid && s_axi_rready) begin
        if (s_axi_rresp !== OKAY || s_axi_rdata !== ID_VALUE)
          fail($sformatf("reads among writes: ID reads %h with response %0d", s_axi_rdata, s_axi_rresp));
        read_done = 1'b1;
        behind = answered - answered_at_read;
      end
      if (!presenting && issued < total && issued - answered < limit) begin
        address.push_back(group_address(issued % 16));
        value.push_back(32'(issued % 256));
        s_axi_awaddr_next <= group_address(issued % 16);
        s_axi_wdata_next <= 32'(issued % 256);
        s_axi_wstrb_next <= 4'hF;
        presenting = 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        issued++;
      end
      s_axi_awvalid_next <= presenting && !address_done;
      s_axi_wvalid_next <= presenting && !data_done;
      if (!read_presented && answered >= delay) begin
        s_axi_araddr_next <= ADDR_ID;
        read_presented = 1'b1;
      end
      s_axi_arvalid_next <= read_presented && answered_at_read < 0;
    end
    s_axi_awvalid_next <= 1'b0;
    s_axi_wvalid_next <= 1'b0;
    s_axi_arvalid_next <= 1'b0;
    s_axi_bready_next <= 1'b0;
    s_axi_rready_next <= 1'b0;
  endtask

  task automatic run_read_waits();
    int behind;
    int worst = 0;
    set_pools_all(8, 256, 16, 512, 2, 40);
    open_test();
    for (int limit = 1; limit <= 4; limit++)
      for (int delay = 3; delay <= 5; delay++) begin
        read_among_writes(limit, delay, 60, behind);
        $display("reads among writes: %0d writes unanswered, read of ID answered after %0d writes", limit, behind);
        if (behind < 0 || behind > 2)
          fail($sformatf("a read taken among writes (%0d unanswered) was answered after %0d writes, at most 2 expected",
                         limit, behind));
        if (behind > worst)
          worst = behind;
      end
    $display("FIGURE read_behind_writes %0d", worst);
    check_group_table();
    axi_write(group_address(1), 32'hFF);
    active_groups = '{1};
    generating = 1'b1;
    wait_cycles(400);
    finish_run();
  endtask

  // a run is one test, or several separated by commas that follow each other in one simulation
  task automatic run_named(string name);
    case (name)
      "traffic": begin
        watchdog_cycles = cycle + 20000;
        run_traffic();
      end
      "latency": begin
        watchdog_cycles = cycle + 120000;
        run_latency();
      end
      "groups": begin
        watchdog_cycles = cycle + 30000;
        run_groups();
      end
      "credits": begin
        watchdog_cycles = cycle + 80000;
        run_credits();
      end
      "backpressure": begin
        watchdog_cycles = cycle + 40000;
        run_backpressure();
      end
      "core_reset": begin
        watchdog_cycles = cycle + 40000;
        run_core_reset();
      end
      "axi_reset": begin
        watchdog_cycles = cycle + 20000;
        run_axi_reset();
      end
      "counters": begin
        watchdog_cycles = cycle + 20000;
        run_counters();
      end
      "enables": begin
        watchdog_cycles = cycle + 20000;
        run_enables();
      end
      "workload": begin
        watchdog_cycles = cycle + 20000;
        run_workload();
      end
      "load_fit": begin
        watchdog_cycles = cycle + 30000;
        run_load_fit();
      end
      "buffer_stall": begin
        watchdog_cycles = cycle + 30000;
        run_buffer_stall();
      end
      "launch_together": begin
        watchdog_cycles = cycle + 30000;
        run_launch_together();
      end
      "test_pins": begin
        watchdog_cycles = cycle + 30000;
        run_test_pins();
      end
      "access_waiting": begin
        watchdog_cycles = cycle + 30000;
        run_access_waiting();
      end
      "reset_edge": begin
        watchdog_cycles = cycle + 30000;
        run_reset_edge();
      end
      "read_waits": begin
        watchdog_cycles = cycle + 30000;
        run_read_waits();
      end
      default:
        fail($sformatf("no run named '%s'", name));
    endcase
  endtask

  initial begin
    int seed;
    string names[$];
    int first = 0;
    for (int p = 0; p < PORTS; p++)
      link[p] = new(p, model);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    foreach (names[i]) begin
      if (i > 0 && !chained(names[i]))
        fail($sformatf("run %s cannot follow another test in one simulation", names[i]));
      else
        run_named(names[i]);
    end
    finish_bench();
  end

endmodule
