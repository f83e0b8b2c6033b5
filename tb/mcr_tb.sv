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

  int core_reset_edges = 0;
  int axi_reset_edges = 0;

  always @(posedge clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    if (checking && core_reset_edges >= 5) begin
      if (in_ready !== 1'b0)
        fail("in_ready is high during a core reset");
      if (eg_valid !== 8'h00)
        fail($sformatf("eg_valid %b during a core reset", eg_valid));
    end
  end

  always @(posedge axi_clk) begin
    axi_reset_edges <= axi_rst_n ? 0 : axi_reset_edges + 1;
    if (checking && (axi_reset_edges >= 3 || core_reset_edges >= 6))
      if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
        fail($sformatf("axi ready %b while a domain is in reset", {s_axi_awready, s_axi_wready, s_axi_arready}));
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

  always @(posedge clk) begin
    if (in_valid && in_ready && sending != null) begin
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

  initial
    for (int p = 0; p < PORTS; p++) begin
      ready_percent[p] = 100;
      ready_hold[p] = 1'b0;
    end

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst_n && held_valid[p] && (!eg_valid[p] || eg_data[256*p +: 256] != held_data[256*p +: 256]))
        fail($sformatf("u_port%0d: an offered egress beat changed before eg_ready took it (cycle %0d)", p, cycle));
      if (checking && eg_valid[p] && eg_ready[p])
        link[p].take_beat(eg_data[256*p +: 256], cycle);
      eg_ready_next[p] <= !ready_hold[p] && $urandom_range(99, 0) < ready_percent[p];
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
    axi_check(ADDR_ID, ID_VALUE, "ID", 0);
    axi_read(ADDR_CONFIG, data);
    model.group_entries = data[6:0];
    if (data[6:0] < 32 || data[6:0] > 96)
      fail($sformatf("CONFIG reads %h, GROUP_ENTRIES outside 32 to 96", data));
    while (!all_loaded())
      @(posedge clk);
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
    link[0].set_pools(32, 2048, 0, 0, 64, 4000);
    link[7].set_pools(32, 2048, 0, 0, 64, 4000);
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
    wait_cycles(300);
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

  initial begin
    int seed;
    for (int p = 0; p < PORTS; p++)
      link[p] = new(p, model);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    case (test_name)
      "traffic": begin
        watchdog_cycles = 20000;
        run_traffic();
      end
      "latency": begin
        watchdog_cycles = 60000;
        run_latency();
      end
      "groups": begin
        watchdog_cycles = 30000;
        run_groups();
      end
      "credits": begin
        watchdog_cycles = 20000;
        run_credits();
      end
      "backpressure": begin
        watchdog_cycles = 20000;
        run_backpressure();
      end
      "core_reset": begin
        watchdog_cycles = 20000;
        run_core_reset();
      end
      "axi_reset": begin
        watchdog_cycles = 20000;
        run_axi_reset();
      end
      "counters": begin
        watchdog_cycles = 20000;
        run_counters();
      end
      "enables": begin
        watchdog_cycles = 20000;
        run_enables();
      end
      "workload": begin
        watchdog_cycles = 20000;
        run_workload();
      end
      default:
        fail($sformatf("no run named '%s'", test_name));
    endcase
    finish_bench();
  end

endmodule
