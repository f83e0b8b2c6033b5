module mcr_top #(
  parameter GROUP_ENTRIES = 32
) (
  input           clk,
  input           axi_clk,
  input           rst_n,
  input           axi_rst_n,
  input           test_mode,
  input           scan_en,
  // scan_in[35:32] start the top's own chains, which exist only after scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  [35:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [35:0]   scan_out,
  input           in_valid,
  output          in_ready,
  input  [255:0]  in_data,
  input           in_sop,
  input           in_eop,
  input  [2:0]    in_end_dw,
  input  [6:0]    in_group,
  input           in_vc,
  input  [8:0]    in_data_fc,
  output [7:0]    eg_valid,
  input  [7:0]    eg_ready,
  output [2047:0] eg_data,
  input  [7:0]    cr_valid,
  input  [7:0]    cr_vc,
  input  [7:0]    cr_shared,
  input  [7:0]    cr_load,
  input  [63:0]   cr_hdr,
  input  [95:0]   cr_data,
  input  [79:0]   cr_seq,
  output [7:0]    cr_init,
  input           s_axi_awvalid,
  output          s_axi_awready,
  input  [11:0]   s_axi_awaddr,
  input           s_axi_wvalid,
  output          s_axi_wready,
  input  [31:0]   s_axi_wdata,
  input  [3:0]    s_axi_wstrb,
  output          s_axi_bvalid,
  input           s_axi_bready,
  output [1:0]    s_axi_bresp,
  input           s_axi_arvalid,
  output          s_axi_arready,
  input  [11:0]   s_axi_araddr,
  output          s_axi_rvalid,
  input           s_axi_rready,
  output [31:0]   s_axi_rdata,
  output [1:0]    s_axi_rresp
);

wire core_sync_rst_n;
wire core_rst_n;
wire core_ahead_n;
wire axi_sync_rst_n;

// register interface
wire        req_toggle;
wire        req_write;
wire [11:0] req_addr;
wire [31:0] req_wdata;
wire [3:0]  req_wstrb;
wire        ack_toggle;
wire [31:0] ack_rdata;
wire        table_we;
wire [6:0]  table_index;
wire [7:0]  table_wdata;
wire [7:0]  table_rdata;
wire [7:0]  port_enable;
wire        cg_override;

// status and events
wire [63:0] st_vc0_hdr;
wire [95:0] st_vc0_data;
wire [63:0] st_vc1_hdr;
wire [95:0] st_vc1_data;
wire [63:0] st_sh_hdr;
wire [95:0] st_sh_data;
wire [63:0] st_buf_count;
wire [7:0]  st_loaded;
wire        ev_tlp_taken;
wire        ev_tlp_dropped;
wire [7:0]  ev_port_tlp;
wire [7:0]  ev_port_flit;

// ingress pipeline
wire [6:0]   lookup_group;
wire [8:0]   lookup_data_fc;
wire [7:0]   lookup_mask;
wire         check_valid;
wire [255:0] check_data;
wire         check_sop;
wire         check_eop;
wire [2:0]   check_end_dw;
wire [7:0]   check_mask;
wire         check_vc;
wire [8:0]   check_data_fc;
wire [3:0]   check_dwords;
wire         lookup_valid;
wire         launch;
wire [7:0]   launch_ded;

// returns per port
wire [7:0]  ret_load_vc0;
wire [7:0]  ret_load_vc1;
wire [7:0]  ret_load_shared;
wire [63:0] ret_load_hdr;
wire [95:0] ret_load_data;
wire [63:0] ret_add_vc0_hdr;
wire [95:0] ret_add_vc0_data;
wire [63:0] ret_add_vc1_hdr;
wire [95:0] ret_add_vc1_data;
wire [63:0] ret_add_shared_hdr;
wire [95:0] ret_add_shared_data;
wire [7:0]  ret_buf_free;
wire [7:0]  ret_buf_init;

// partition lanes, packed by port index
wire [7:0]    fan_in_valid;
wire [2047:0] fan_in_data;
wire [7:0]    fan_in_sop;
wire [7:0]    fan_in_eop;
wire [23:0]   fan_in_end_dw;
wire [31:0]   fan_in_mask;
wire [31:0]   fan_in_ded;
wire [7:0]    fan_in_cg_open;
wire [23:0]   ret_in_cr_valid;
wire [23:0]   ret_in_cr_vc;
wire [23:0]   ret_in_cr_shared;
wire [23:0]   ret_in_cr_load;
wire [191:0]  ret_in_cr_hdr;
wire [287:0]  ret_in_cr_data;
wire [23:0]   ret_in_buf_free;
wire [23:0]   ret_in_buf_init;
wire [23:0]   ret_in_flit_sent;
wire [31:0]   port_scan_out;

// The outermost partitions' fan_out and the top slot of every ret_out but u_port3 and u_port4 have
// no reader.
/* verilator lint_off UNUSEDSIGNAL */
wire [7:0]    fan_out_valid;
wire [2047:0] fan_out_data;
wire [7:0]    fan_out_sop;
wire [7:0]    fan_out_eop;
wire [23:0]   fan_out_end_dw;
wire [23:0]   fan_out_mask;
wire [23:0]   fan_out_ded;
wire [7:0]    fan_out_cg_open;
wire [31:0]   ret_out_cr_valid;
wire [31:0]   ret_out_cr_vc;
wire [31:0]   ret_out_cr_shared;
wire [31:0]   ret_out_cr_load;
wire [255:0]  ret_out_cr_hdr;
wire [383:0]  ret_out_cr_data;
wire [31:0]   ret_out_buf_free;
wire [31:0]   ret_out_buf_init;
wire [31:0]   ret_out_flit_sent;
/* verilator lint_on UNUSEDSIGNAL */

// reset synchronizers
mcr_reset_sync u_core_reset (
  .clk       (clk),
  .rst_n_in  (rst_n),
  .test_mode (test_mode),
  .rst_n_out (core_sync_rst_n)
);

// The core logic takes its reset two cycles after the slave sees it, so that the slave's registered readies
// are low before any core register is reset and rise only after the last one is released.
reg core_reset_delay1;
reg core_reset_delay2;

always @(posedge clk) begin
  core_reset_delay1 <= core_sync_rst_n;
  core_reset_delay2 <= core_reset_delay1;
end

assign core_rst_n = test_mode ? core_sync_rst_n : core_reset_delay2;
// the same reset one cycle ahead, for the outputs that must be low from the edge at which core_rst_n asserts
assign core_ahead_n = test_mode ? core_sync_rst_n : core_reset_delay1;

mcr_reset_sync u_axi_reset (
  .clk       (axi_clk),
  .rst_n_in  (axi_rst_n),
  .test_mode (test_mode),
  .rst_n_out (axi_sync_rst_n)
);

// registers
mcr_axil u_axil (
  .axi_clk       (axi_clk),
  .axi_rst_n     (axi_sync_rst_n),
  .core_rst_n    (core_rst_n),
  .core_early_n  (core_sync_rst_n),
  .s_axi_awvalid (s_axi_awvalid),
  .s_axi_awready (s_axi_awready),
  .s_axi_awaddr  (s_axi_awaddr),
  .s_axi_wvalid  (s_axi_wvalid),
  .s_axi_wready  (s_axi_wready),
  .s_axi_wdata   (s_axi_wdata),
  .s_axi_wstrb   (s_axi_wstrb),
  .s_axi_bvalid  (s_axi_bvalid),
  .s_axi_bready  (s_axi_bready),
  .s_axi_bresp   (s_axi_bresp),
  .s_axi_arvalid (s_axi_arvalid),
  .s_axi_arready (s_axi_arready),
  .s_axi_araddr  (s_axi_araddr),
  .s_axi_rvalid  (s_axi_rvalid),
  .s_axi_rready  (s_axi_rready),
  .s_axi_rdata   (s_axi_rdata),
  .s_axi_rresp   (s_axi_rresp),
  .req_toggle    (req_toggle),
  .req_write     (req_write),
  .req_addr      (req_addr),
  .req_wdata     (req_wdata),
  .req_wstrb     (req_wstrb),
  .ack_toggle    (ack_toggle),
  .ack_rdata     (ack_rdata)
);

mcr_regs #(
  .GROUP_ENTRIES (GROUP_ENTRIES)
) u_regs (
  .clk            (clk),
  .rst_n          (core_rst_n),
  .req_toggle     (req_toggle),
  .req_write      (req_write),
  .req_addr       (req_addr),
  .req_wdata      (req_wdata),
  .req_wstrb      (req_wstrb),
  .ack_toggle     (ack_toggle),
  .ack_rdata      (ack_rdata),
  .table_we       (table_we),
  .table_index    (table_index),
  .table_wdata    (table_wdata),
  .table_rdata    (table_rdata),
  .port_enable    (port_enable),
  .cg_override    (cg_override),
  .st_vc0_hdr     (st_vc0_hdr),
  .st_vc0_data    (st_vc0_data),
  .st_vc1_hdr     (st_vc1_hdr),
  .st_vc1_data    (st_vc1_data),
  .st_sh_hdr      (st_sh_hdr),
  .st_sh_data     (st_sh_data),
  .st_buf_count   (st_buf_count),
  .st_loaded      (st_loaded),
  .ev_tlp_taken   (ev_tlp_taken),
  .ev_tlp_dropped (ev_tlp_dropped),
  .ev_port_tlp    (ev_port_tlp),
  .ev_port_flit   (ev_port_flit)
);

// ingress and check stage
mcr_ingress u_ingress (
  .clk            (clk),
  .rst_n          (core_rst_n),
  .rst_ahead_n    (core_ahead_n),
  .scan_en        (scan_en),
  .cg_override    (cg_override),
  .in_valid       (in_valid),
  .in_ready       (in_ready),
  .in_data        (in_data),
  .in_sop         (in_sop),
  .in_eop         (in_eop),
  .in_end_dw      (in_end_dw),
  .in_group       (in_group),
  .in_vc          (in_vc),
  .in_data_fc     (in_data_fc),
  .lookup_group   (lookup_group),
  .lookup_data_fc (lookup_data_fc),
  .lookup_mask    (lookup_mask),
  .port_enable    (port_enable),
  .check_valid    (check_valid),
  .check_data     (check_data),
  .check_sop      (check_sop),
  .check_eop      (check_eop),
  .check_end_dw   (check_end_dw),
  .check_mask     (check_mask),
  .check_vc       (check_vc),
  .check_data_fc  (check_data_fc),
  .check_dwords   (check_dwords),
  .check_taken    (launch),
  .lookup_valid   (lookup_valid),
  .tlp_taken      (ev_tlp_taken)
);

mcr_group_table #(
  .GROUP_ENTRIES (GROUP_ENTRIES)
) u_group_table (
  .clk          (clk),
  .rst_n        (core_rst_n),
  .lookup_group (lookup_group),
  .lookup_mask  (lookup_mask),
  .table_we     (table_we),
  .table_index  (table_index),
  .table_wdata  (table_wdata),
  .table_rdata  (table_rdata)
);

mcr_credit u_credit (
  .clk           (clk),
  .rst_n         (core_rst_n),
  .check_valid   (check_valid),
  .check_sop     (check_sop),
  .check_mask    (check_mask),
  .check_vc      (check_vc),
  .check_data_fc (check_data_fc),
  .check_dwords  (check_dwords),
  .lookup_valid  (lookup_valid),
  .next_data_fc  (lookup_data_fc),
  .launch        (launch),
  .launch_ded    (launch_ded),
  .ret_load_vc0        (ret_load_vc0),
  .ret_load_vc1        (ret_load_vc1),
  .ret_load_shared     (ret_load_shared),
  .ret_load_hdr        (ret_load_hdr),
  .ret_load_data       (ret_load_data),
  .ret_add_vc0_hdr     (ret_add_vc0_hdr),
  .ret_add_vc0_data    (ret_add_vc0_data),
  .ret_add_vc1_hdr     (ret_add_vc1_hdr),
  .ret_add_vc1_data    (ret_add_vc1_data),
  .ret_add_shared_hdr  (ret_add_shared_hdr),
  .ret_add_shared_data (ret_add_shared_data),
  .ret_buf_free  (ret_buf_free),
  .ret_buf_init  (ret_buf_init),
  .st_vc0_hdr    (st_vc0_hdr),
  .st_vc0_data   (st_vc0_data),
  .st_vc1_hdr    (st_vc1_hdr),
  .st_vc1_data   (st_vc1_data),
  .st_sh_hdr     (st_sh_hdr),
  .st_sh_data    (st_sh_data),
  .st_buf_count  (st_buf_count),
  .st_loaded     (st_loaded),
  .tlp_dropped   (ev_tlp_dropped),
  .port_tlp      (ev_port_tlp)
);

// lane launch into u_port3 and u_port4
mcr_lane_launch u_lane_launch (
  .clk          (clk),
  .rst_n        (core_rst_n),
  .scan_en      (scan_en),
  .cg_override  (cg_override),
  .launch       (launch),
  .beat_data    (check_data),
  .beat_sop     (check_sop),
  .beat_eop     (check_eop),
  .beat_end_dw  (check_end_dw),
  .beat_mask    (check_mask),
  .beat_ded     (launch_ded),
  .west_valid   (fan_in_valid[3]),
  .west_data    (fan_in_data[1023:768]),
  .west_sop     (fan_in_sop[3]),
  .west_eop     (fan_in_eop[3]),
  .west_end_dw  (fan_in_end_dw[11:9]),
  .west_mask    (fan_in_mask[15:12]),
  .west_ded     (fan_in_ded[15:12]),
  .west_cg_open (fan_in_cg_open[3]),
  .east_valid   (fan_in_valid[4]),
  .east_data    (fan_in_data[1279:1024]),
  .east_sop     (fan_in_sop[4]),
  .east_eop     (fan_in_eop[4]),
  .east_end_dw  (fan_in_end_dw[14:12]),
  .east_mask    (fan_in_mask[19:16]),
  .east_ded     (fan_in_ded[19:16]),
  .east_cg_open (fan_in_cg_open[4])
);

// returns from u_port3 and u_port4
mcr_return u_return (
  .clk            (clk),
  .rst_n          (core_rst_n),
  .west_cr_valid  (ret_out_cr_valid[15:12]),
  .west_cr_vc     (ret_out_cr_vc[15:12]),
  .west_cr_shared (ret_out_cr_shared[15:12]),
  .west_cr_load   (ret_out_cr_load[15:12]),
  .west_cr_hdr    (ret_out_cr_hdr[127:96]),
  .west_cr_data   (ret_out_cr_data[191:144]),
  .west_buf_free  (ret_out_buf_free[15:12]),
  .west_buf_init  (ret_out_buf_init[15:12]),
  .west_flit_sent (ret_out_flit_sent[15:12]),
  .east_cr_valid  (ret_out_cr_valid[19:16]),
  .east_cr_vc     (ret_out_cr_vc[19:16]),
  .east_cr_shared (ret_out_cr_shared[19:16]),
  .east_cr_load   (ret_out_cr_load[19:16]),
  .east_cr_hdr    (ret_out_cr_hdr[159:128]),
  .east_cr_data   (ret_out_cr_data[239:192]),
  .east_buf_free  (ret_out_buf_free[19:16]),
  .east_buf_init  (ret_out_buf_init[19:16]),
  .east_flit_sent (ret_out_flit_sent[19:16]),
  .load_vc0        (ret_load_vc0),
  .load_vc1        (ret_load_vc1),
  .load_shared     (ret_load_shared),
  .load_hdr        (ret_load_hdr),
  .load_data       (ret_load_data),
  .add_vc0_hdr     (ret_add_vc0_hdr),
  .add_vc0_data    (ret_add_vc0_data),
  .add_vc1_hdr     (ret_add_vc1_hdr),
  .add_vc1_data    (ret_add_vc1_data),
  .add_shared_hdr  (ret_add_shared_hdr),
  .add_shared_data (ret_add_shared_data),
  .buf_free       (ret_buf_free),
  .buf_init       (ret_buf_init),
  .flit_sent      (ev_port_flit)
);

// outward lane hops
// Each partition forwards three mask and ded bits, so bit 3 is tied low past the first hop.
genvar p;
generate
  for (p = 0; p < 3; p = p + 1) begin : west_hop
    assign fan_in_valid[p] = fan_out_valid[p + 1];
    assign fan_in_data[256 * p +: 256] = fan_out_data[256 * (p + 1) +: 256];
    assign fan_in_sop[p] = fan_out_sop[p + 1];
    assign fan_in_eop[p] = fan_out_eop[p + 1];
    assign fan_in_end_dw[3 * p +: 3] = fan_out_end_dw[3 * (p + 1) +: 3];
    assign fan_in_mask[4 * p +: 4] = {1'b0, fan_out_mask[3 * (p + 1) +: 3]};
    assign fan_in_ded[4 * p +: 4] = {1'b0, fan_out_ded[3 * (p + 1) +: 3]};
    assign fan_in_cg_open[p] = fan_out_cg_open[p + 1];
  end

  for (p = 5; p < 8; p = p + 1) begin : east_hop
    assign fan_in_valid[p] = fan_out_valid[p - 1];
    assign fan_in_data[256 * p +: 256] = fan_out_data[256 * (p - 1) +: 256];
    assign fan_in_sop[p] = fan_out_sop[p - 1];
    assign fan_in_eop[p] = fan_out_eop[p - 1];
    assign fan_in_end_dw[3 * p +: 3] = fan_out_end_dw[3 * (p - 1) +: 3];
    assign fan_in_mask[4 * p +: 4] = {1'b0, fan_out_mask[3 * (p - 1) +: 3]};
    assign fan_in_ded[4 * p +: 4] = {1'b0, fan_out_ded[3 * (p - 1) +: 3]};
    assign fan_in_cg_open[p] = fan_out_cg_open[p - 1];
  end
endgenerate

// inward lane hops
// Slots 0 to 2 of the outer neighbour's ret_out feed ret_in, and the ends of the strip get zeros.
generate
  for (p = 1; p < 7; p = p + 1) begin : ret_hop
    localparam OUTER = (p < 4) ? p - 1 : p + 1;

    assign ret_in_cr_valid[3 * p +: 3] = ret_out_cr_valid[4 * OUTER +: 3];
    assign ret_in_cr_vc[3 * p +: 3] = ret_out_cr_vc[4 * OUTER +: 3];
    assign ret_in_cr_shared[3 * p +: 3] = ret_out_cr_shared[4 * OUTER +: 3];
    assign ret_in_cr_load[3 * p +: 3] = ret_out_cr_load[4 * OUTER +: 3];
    assign ret_in_cr_hdr[24 * p +: 24] = ret_out_cr_hdr[32 * OUTER +: 24];
    assign ret_in_cr_data[36 * p +: 36] = ret_out_cr_data[48 * OUTER +: 36];
    assign ret_in_buf_free[3 * p +: 3] = ret_out_buf_free[4 * OUTER +: 3];
    assign ret_in_buf_init[3 * p +: 3] = ret_out_buf_init[4 * OUTER +: 3];
    assign ret_in_flit_sent[3 * p +: 3] = ret_out_flit_sent[4 * OUTER +: 3];
  end
endgenerate

assign ret_in_cr_valid[2:0] = 3'd0;
assign ret_in_cr_vc[2:0] = 3'd0;
assign ret_in_cr_shared[2:0] = 3'd0;
assign ret_in_cr_load[2:0] = 3'd0;
assign ret_in_cr_hdr[23:0] = 24'd0;
assign ret_in_cr_data[35:0] = 36'd0;
assign ret_in_buf_free[2:0] = 3'd0;
assign ret_in_buf_init[2:0] = 3'd0;
assign ret_in_flit_sent[2:0] = 3'd0;
assign ret_in_cr_valid[23:21] = 3'd0;
assign ret_in_cr_vc[23:21] = 3'd0;
assign ret_in_cr_shared[23:21] = 3'd0;
assign ret_in_cr_load[23:21] = 3'd0;
assign ret_in_cr_hdr[191:168] = 24'd0;
assign ret_in_cr_data[287:252] = 36'd0;
assign ret_in_buf_free[23:21] = 3'd0;
assign ret_in_buf_init[23:21] = 3'd0;
assign ret_in_flit_sent[23:21] = 3'd0;

// scan chains are stitched by the flow, and the top's own chains have no cells in RTL
assign scan_out = {4'd0, port_scan_out};

// partitions, west to east
mcr_port u_port0 (
  .clk               (clk),
  .rst_n             (rst_n),
  .test_mode         (test_mode),
  .scan_en           (scan_en),
  .scan_in           (scan_in[3:0]),
  .scan_out          (port_scan_out[3:0]),
  .fan_in_valid      (fan_in_valid[0]),
  .fan_in_data       (fan_in_data[255:0]),
  .fan_in_sop        (fan_in_sop[0]),
  .fan_in_eop        (fan_in_eop[0]),
  .fan_in_end_dw     (fan_in_end_dw[2:0]),
  .fan_in_mask       (fan_in_mask[3:0]),
  .fan_in_ded        (fan_in_ded[3:0]),
  .fan_in_cg_open    (fan_in_cg_open[0]),
  .fan_out_valid     (fan_out_valid[0]),
  .fan_out_data      (fan_out_data[255:0]),
  .fan_out_sop       (fan_out_sop[0]),
  .fan_out_eop       (fan_out_eop[0]),
  .fan_out_end_dw    (fan_out_end_dw[2:0]),
  .fan_out_mask      (fan_out_mask[2:0]),
  .fan_out_ded       (fan_out_ded[2:0]),
  .fan_out_cg_open   (fan_out_cg_open[0]),
  .ret_in_cr_valid   (ret_in_cr_valid[2:0]),
  .ret_in_cr_vc      (ret_in_cr_vc[2:0]),
  .ret_in_cr_shared  (ret_in_cr_shared[2:0]),
  .ret_in_cr_load    (ret_in_cr_load[2:0]),
  .ret_in_cr_hdr     (ret_in_cr_hdr[23:0]),
  .ret_in_cr_data    (ret_in_cr_data[35:0]),
  .ret_in_buf_free   (ret_in_buf_free[2:0]),
  .ret_in_buf_init   (ret_in_buf_init[2:0]),
  .ret_in_flit_sent  (ret_in_flit_sent[2:0]),
  .ret_out_cr_valid  (ret_out_cr_valid[3:0]),
  .ret_out_cr_vc     (ret_out_cr_vc[3:0]),
  .ret_out_cr_shared (ret_out_cr_shared[3:0]),
  .ret_out_cr_load   (ret_out_cr_load[3:0]),
  .ret_out_cr_hdr    (ret_out_cr_hdr[31:0]),
  .ret_out_cr_data   (ret_out_cr_data[47:0]),
  .ret_out_buf_free  (ret_out_buf_free[3:0]),
  .ret_out_buf_init  (ret_out_buf_init[3:0]),
  .ret_out_flit_sent (ret_out_flit_sent[3:0]),
  .eg_valid          (eg_valid[0]),
  .eg_ready          (eg_ready[0]),
  .eg_data           (eg_data[255:0]),
  .cr_valid          (cr_valid[0]),
  .cr_vc             (cr_vc[0]),
  .cr_shared         (cr_shared[0]),
  .cr_load           (cr_load[0]),
  .cr_hdr            (cr_hdr[7:0]),
  .cr_data           (cr_data[11:0]),
  .cr_seq            (cr_seq[9:0]),
  .cr_init           (cr_init[0])
);

mcr_port u_port1 (
  .clk               (clk),
  .rst_n             (rst_n),
  .test_mode         (test_mode),
  .scan_en           (scan_en),
  .scan_in           (scan_in[7:4]),
  .scan_out          (port_scan_out[7:4]),
  .fan_in_valid      (fan_in_valid[1]),
  .fan_in_data       (fan_in_data[511:256]),
  .fan_in_sop        (fan_in_sop[1]),
  .fan_in_eop        (fan_in_eop[1]),
  .fan_in_end_dw     (fan_in_end_dw[5:3]),
  .fan_in_mask       (fan_in_mask[7:4]),
  .fan_in_ded        (fan_in_ded[7:4]),
  .fan_in_cg_open    (fan_in_cg_open[1]),
  .fan_out_valid     (fan_out_valid[1]),
  .fan_out_data      (fan_out_data[511:256]),
  .fan_out_sop       (fan_out_sop[1]),
  .fan_out_eop       (fan_out_eop[1]),
  .fan_out_end_dw    (fan_out_end_dw[5:3]),
  .fan_out_mask      (fan_out_mask[5:3]),
  .fan_out_ded       (fan_out_ded[5:3]),
  .fan_out_cg_open   (fan_out_cg_open[1]),
  .ret_in_cr_valid   (ret_in_cr_valid[5:3]),
  .ret_in_cr_vc      (ret_in_cr_vc[5:3]),
  .ret_in_cr_shared  (ret_in_cr_shared[5:3]),
  .ret_in_cr_load    (ret_in_cr_load[5:3]),
  .ret_in_cr_hdr     (ret_in_cr_hdr[47:24]),
  .ret_in_cr_data    (ret_in_cr_data[71:36]),
  .ret_in_buf_free   (ret_in_buf_free[5:3]),
  .ret_in_buf_init   (ret_in_buf_init[5:3]),
  .ret_in_flit_sent  (ret_in_flit_sent[5:3]),
  .ret_out_cr_valid  (ret_out_cr_valid[7:4]),
  .ret_out_cr_vc     (ret_out_cr_vc[7:4]),
  .ret_out_cr_shared (ret_out_cr_shared[7:4]),
  .ret_out_cr_load   (ret_out_cr_load[7:4]),
  .ret_out_cr_hdr    (ret_out_cr_hdr[63:32]),
  .ret_out_cr_data   (ret_out_cr_data[95:48]),
  .ret_out_buf_free  (ret_out_buf_free[7:4]),
  .ret_out_buf_init  (ret_out_buf_init[7:4]),
  .ret_out_flit_sent (ret_out_flit_sent[7:4]),
  .eg_valid          (eg_valid[1]),
  .eg_ready          (eg_ready[1]),
  .eg_data           (eg_data[511:256]),
  .cr_valid          (cr_valid[1]),
  .cr_vc             (cr_vc[1]),
  .cr_shared         (cr_shared[1]),
  .cr_load           (cr_load[1]),
  .cr_hdr            (cr_hdr[15:8]),
  .cr_data           (cr_data[23:12]),
  .cr_seq            (cr_seq[19:10]),
  .cr_init           (cr_init[1])
);

mcr_port u_port2 (
  .clk               (clk),
  .rst_n             (rst_n),
  .test_mode         (test_mode),
  .scan_en           (scan_en),
  .scan_in           (scan_in[11:8]),
  .scan_out          (port_scan_out[11:8]),
  .fan_in_valid      (fan_in_valid[2]),
  .fan_in_data       (fan_in_data[767:512]),
  .fan_in_sop        (fan_in_sop[2]),
  .fan_in_eop        (fan_in_eop[2]),
  .fan_in_end_dw     (fan_in_end_dw[8:6]),
  .fan_in_mask       (fan_in_mask[11:8]),
  .fan_in_ded        (fan_in_ded[11:8]),
  .fan_in_cg_open    (fan_in_cg_open[2]),
  .fan_out_valid     (fan_out_valid[2]),
  .fan_out_data      (fan_out_data[767:512]),
  .fan_out_sop       (fan_out_sop[2]),
  .fan_out_eop       (fan_out_eop[2]),
  .fan_out_end_dw    (fan_out_end_dw[8:6]),
  .fan_out_mask      (fan_out_mask[8:6]),
  .fan_out_ded       (fan_out_ded[8:6]),
  .fan_out_cg_open   (fan_out_cg_open[2]),
  .ret_in_cr_valid   (ret_in_cr_valid[8:6]),
  .ret_in_cr_vc      (ret_in_cr_vc[8:6]),
  .ret_in_cr_shared  (ret_in_cr_shared[8:6]),
  .ret_in_cr_load    (ret_in_cr_load[8:6]),
  .ret_in_cr_hdr     (ret_in_cr_hdr[71:48]),
  .ret_in_cr_data    (ret_in_cr_data[107:72]),
  .ret_in_buf_free   (ret_in_buf_free[8:6]),
  .ret_in_buf_init   (ret_in_buf_init[8:6]),
  .ret_in_flit_sent  (ret_in_flit_sent[8:6]),
  .ret_out_cr_valid  (ret_out_cr_valid[11:8]),
  .ret_out_cr_vc     (ret_out_cr_vc[11:8]),
  .ret_out_cr_shared (ret_out_cr_shared[11:8]),
  .ret_out_cr_load   (ret_out_cr_load[11:8]),
  .ret_out_cr_hdr    (ret_out_cr_hdr[95:64]),
  .ret_out_cr_data   (ret_out_cr_data[143:96]),
  .ret_out_buf_free  (ret_out_buf_free[11:8]),
  .ret_out_buf_init  (ret_out_buf_init[11:8]),
  .ret_out_flit_sent (ret_out_flit_sent[11:8]),
  .eg_valid          (eg_valid[2]),
  .eg_ready          (eg_ready[2]),
  .eg_data           (eg_data[767:512]),
  .cr_valid          (cr_valid[2]),
  .cr_vc             (cr_vc[2]),
  .cr_shared         (cr_shared[2]),
  .cr_load           (cr_load[2]),
  .cr_hdr            (cr_hdr[23:16]),
  .cr_data           (cr_data[35:24]),
  .cr_seq            (cr_seq[29:20]),
  .cr_init           (cr_init[2])
);

mcr_port u_port3 (
  .clk               (clk),
  .rst_n             (rst_n),
  .test_mode         (test_mode),
  .scan_en           (scan_en),
  .scan_in           (scan_in[15:12]),
  .scan_out          (port_scan_out[15:12]),
  .fan_in_valid      (fan_in_valid[3]),
  .fan_in_data       (fan_in_data[1023:768]),
  .fan_in_sop        (fan_in_sop[3]),
  .fan_in_eop        (fan_in_eop[3]),
  .fan_in_end_dw     (fan_in_end_dw[11:9]),
  .fan_in_mask       (fan_in_mask[15:12]),
  .fan_in_ded        (fan_in_ded[15:12]),
  .fan_in_cg_open    (fan_in_cg_open[3]),
  .fan_out_valid     (fan_out_valid[3]),
  .fan_out_data      (fan_out_data[1023:768]),
  .fan_out_sop       (fan_out_sop[3]),
  .fan_out_eop       (fan_out_eop[3]),
  .fan_out_end_dw    (fan_out_end_dw[11:9]),
  .fan_out_mask      (fan_out_mask[11:9]),
  .fan_out_ded       (fan_out_ded[11:9]),
  .fan_out_cg_open   (fan_out_cg_open[3]),
  .ret_in_cr_valid   (ret_in_cr_valid[11:9]),
  .ret_in_cr_vc      (ret_in_cr_vc[11:9]),
  .ret_in_cr_shared  (ret_in_cr_shared[11:9]),
  .ret_in_cr_load    (ret_in_cr_load[11:9]),
  .ret_in_cr_hdr     (ret_in_cr_hdr[95:72]),
  .ret_in_cr_data    (ret_in_cr_data[143:108]),
  .ret_in_buf_free   (ret_in_buf_free[11:9]),
  .ret_in_buf_init   (ret_in_buf_init[11:9]),
  .ret_in_flit_sent  (ret_in_flit_sent[11:9]),
  .ret_out_cr_valid  (ret_out_cr_valid[15:12]),
  .ret_out_cr_vc     (ret_out_cr_vc[15:12]),
  .ret_out_cr_shared (ret_out_cr_shared[15:12]),
  .ret_out_cr_load   (ret_out_cr_load[15:12]),
  .ret_out_cr_hdr    (ret_out_cr_hdr[127:96]),
  .ret_out_cr_data   (ret_out_cr_data[191:144]),
  .ret_out_buf_free  (ret_out_buf_free[15:12]),
  .ret_out_buf_init  (ret_out_buf_init[15:12]),
  .ret_out_flit_sent (ret_out_flit_sent[15:12]),
  .eg_valid          (eg_valid[3]),
  .eg_ready          (eg_ready[3]),
  .eg_data           (eg_data[1023:768]),
  .cr_valid          (cr_valid[3]),
  .cr_vc             (cr_vc[3]),
  .cr_shared         (cr_shared[3]),
  .cr_load           (cr_load[3]),
  .cr_hdr            (cr_hdr[31:24]),
  .cr_data           (cr_data[47:36]),
  .cr_seq            (cr_seq[39:30]),
  .cr_init           (cr_init[3])
);

mcr_port u_port4 (
  .clk               (clk),
  .rst_n             (rst_n),
  .test_mode         (test_mode),
  .scan_en           (scan_en),
  .scan_in           (scan_in[19:16]),
  .scan_out          (port_scan_out[19:16]),
  .fan_in_valid      (fan_in_valid[4]),
  .fan_in_data       (fan_in_data[1279:1024]),
  .fan_in_sop        (fan_in_sop[4]),
  .fan_in_eop        (fan_in_eop[4]),
  .fan_in_end_dw     (fan_in_end_dw[14:12]),
  .fan_in_mask       (fan_in_mask[19:16]),
  .fan_in_ded        (fan_in_ded[19:16]),
  .fan_in_cg_open    (fan_in_cg_open[4]),
  .fan_out_valid     (fan_out_valid[4]),
  .fan_out_data      (fan_out_data[1279:1024]),
  .fan_out_sop       (fan_out_sop[4]),
  .fan_out_eop       (fan_out_eop[4]),
  .fan_out_end_dw    (fan_out_end_dw[14:12]),
  .fan_out_mask      (fan_out_mask[14:12]),
  .fan_out_ded       (fan_out_ded[14:12]),
  .fan_out_cg_open   (fan_out_cg_open[4]),
  .ret_in_cr_valid   (ret_in_cr_valid[14:12]),
  .ret_in_cr_vc      (ret_in_cr_vc[14:12]),
  .ret_in_cr_shared  (ret_in_cr_shared[14:12]),
  .ret_in_cr_load    (ret_in_cr_load[14:12]),
  .ret_in_cr_hdr     (ret_in_cr_hdr[119:96]),
  .ret_in_cr_data    (ret_in_cr_data[179:144]),
  .ret_in_buf_free   (ret_in_buf_free[14:12]),
  .ret_in_buf_init   (ret_in_buf_init[14:12]),
  .ret_in_flit_sent  (ret_in_flit_sent[14:12]),
  .ret_out_cr_valid  (ret_out_cr_valid[19:16]),
  .ret_out_cr_vc     (ret_out_cr_vc[19:16]),
  .ret_out_cr_shared (ret_out_cr_shared[19:16]),
  .ret_out_cr_load   (ret_out_cr_load[19:16]),
  .ret_out_cr_hdr    (ret_out_cr_hdr[159:128]),
  .ret_out_cr_data   (ret_out_cr_data[239:192]),
  .ret_out_buf_free  (ret_out_buf_free[19:16]),
  .ret_out_buf_init  (ret_out_buf_init[19:16]),
  .ret_out_flit_sent (ret_out_flit_sent[19:16]),
  .eg_valid          (eg_valid[4]),
  .eg_ready          (eg_ready[4]),
  .eg_data           (eg_data[1279:1024]),
  .cr_valid          (cr_valid[4]),
  .cr_vc             (cr_vc[4]),
  .cr_shared         (cr_shared[4]),
  .cr_load           (cr_load[4]),
  .cr_hdr            (cr_hdr[39:32]),
  .cr_data           (cr_data[59:48]),
  .cr_seq            (cr_seq[49:40]),
  .cr_init           (cr_init[4])
);

mcr_port u_port5 (
  .clk               (clk),
  .rst_n             (rst_n),
  .test_mode         (test_mode),
  .scan_en           (scan_en),
  .scan_in           (scan_in[23:20]),
  .scan_out          (port_scan_out[23:20]),
  .fan_in_valid      (fan_in_valid[5]),
  .fan_in_data       (fan_in_data[1535:1280]),
  .fan_in_sop        (fan_in_sop[5]),
  .fan_in_eop        (fan_in_eop[5]),
  .fan_in_end_dw     (fan_in_end_dw[17:15]),
  .fan_in_mask       (fan_in_mask[23:20]),
  .fan_in_ded        (fan_in_ded[23:20]),
  .fan_in_cg_open    (fan_in_cg_open[5]),
  .fan_out_valid     (fan_out_valid[5]),
  .fan_out_data      (fan_out_data[1535:1280]),
  .fan_out_sop       (fan_out_sop[5]),
  .fan_out_eop       (fan_out_eop[5]),
  .fan_out_end_dw    (fan_out_end_dw[17:15]),
  .fan_out_mask      (fan_out_mask[17:15]),
  .fan_out_ded       (fan_out_ded[17:15]),
  .fan_out_cg_open   (fan_out_cg_open[5]),
  .ret_in_cr_valid   (ret_in_cr_valid[17:15]),
  .ret_in_cr_vc      (ret_in_cr_vc[17:15]),
  .ret_in_cr_shared  (ret_in_cr_shared[17:15]),
  .ret_in_cr_load    (ret_in_cr_load[17:15]),
  .ret_in_cr_hdr     (ret_in_cr_hdr[143:120]),
  .ret_in_cr_data    (ret_in_cr_data[215:180]),
  .ret_in_buf_free   (ret_in_buf_free[17:15]),
  .ret_in_buf_init   (ret_in_buf_init[17:15]),
  .ret_in_flit_sent  (ret_in_flit_sent[17:15]),
  .ret_out_cr_valid  (ret_out_cr_valid[23:20]),
  .ret_out_cr_vc     (ret_out_cr_vc[23:20]),
  .ret_out_cr_shared (ret_out_cr_shared[23:20]),
  .ret_out_cr_load   (ret_out_cr_load[23:20]),
  .ret_out_cr_hdr    (ret_out_cr_hdr[191:160]),
  .ret_out_cr_data   (ret_out_cr_data[287:240]),
  .ret_out_buf_free  (ret_out_buf_free[23:20]),
  .ret_out_buf_init  (ret_out_buf_init[23:20]),
  .ret_out_flit_sent (ret_out_flit_sent[23:20]),
  .eg_valid          (eg_valid[5]),
  .eg_ready          (eg_ready[5]),
  .eg_data           (eg_data[1535:1280]),
  .cr_valid          (cr_valid[5]),
  .cr_vc             (cr_vc[5]),
  .cr_shared         (cr_shared[5]),
  .cr_load           (cr_load[5]),
  .cr_hdr            (cr_hdr[47:40]),
  .cr_data           (cr_data[71:60]),
  .cr_seq            (cr_seq[59:50]),
  .cr_init           (cr_init[5])
);

mcr_port u_port6 (
  .clk               (clk),
  .rst_n             (rst_n),
  .test_mode         (test_mode),
  .scan_en           (scan_en),
  .scan_in           (scan_in[27:24]),
  .scan_out          (port_scan_out[27:24]),
  .fan_in_valid      (fan_in_valid[6]),
  .fan_in_data       (fan_in_data[1791:1536]),
  .fan_in_sop        (fan_in_sop[6]),
  .fan_in_eop        (fan_in_eop[6]),
  .fan_in_end_dw     (fan_in_end_dw[20:18]),
  .fan_in_mask       (fan_in_mask[27:24]),
  .fan_in_ded        (fan_in_ded[27:24]),
  .fan_in_cg_open    (fan_in_cg_open[6]),
  .fan_out_valid     (fan_out_valid[6]),
  .fan_out_data      (fan_out_data[1791:1536]),
  .fan_out_sop       (fan_out_sop[6]),
  .fan_out_eop       (fan_out_eop[6]),
  .fan_out_end_dw    (fan_out_end_dw[20:18]),
  .fan_out_mask      (fan_out_mask[20:18]),
  .fan_out_ded       (fan_out_ded[20:18]),
  .fan_out_cg_open   (fan_out_cg_open[6]),
  .ret_in_cr_valid   (ret_in_cr_valid[20:18]),
  .ret_in_cr_vc      (ret_in_cr_vc[20:18]),
  .ret_in_cr_shared  (ret_in_cr_shared[20:18]),
  .ret_in_cr_load    (ret_in_cr_load[20:18]),
  .ret_in_cr_hdr     (ret_in_cr_hdr[167:144]),
  .ret_in_cr_data    (ret_in_cr_data[251:216]),
  .ret_in_buf_free   (ret_in_buf_free[20:18]),
  .ret_in_buf_init   (ret_in_buf_init[20:18]),
  .ret_in_flit_sent  (ret_in_flit_sent[20:18]),
  .ret_out_cr_valid  (ret_out_cr_valid[27:24]),
  .ret_out_cr_vc     (ret_out_cr_vc[27:24]),
  .ret_out_cr_shared (ret_out_cr_shared[27:24]),
  .ret_out_cr_load   (ret_out_cr_load[27:24]),
  .ret_out_cr_hdr    (ret_out_cr_hdr[223:192]),
  .ret_out_cr_data   (ret_out_cr_data[335:288]),
  .ret_out_buf_free  (ret_out_buf_free[27:24]),
  .ret_out_buf_init  (ret_out_buf_init[27:24]),
  .ret_out_flit_sent (ret_out_flit_sent[27:24]),
  .eg_valid          (eg_valid[6]),
  .eg_ready          (eg_ready[6]),
  .eg_data           (eg_data[1791:1536]),
  .cr_valid          (cr_valid[6]),
  .cr_vc             (cr_vc[6]),
  .cr_shared         (cr_shared[6]),
  .cr_load           (cr_load[6]),
  .cr_hdr            (cr_hdr[55:48]),
  .cr_data           (cr_data[83:72]),
  .cr_seq            (cr_seq[69:60]),
  .cr_init           (cr_init[6])
);

mcr_port u_port7 (
  .clk               (clk),
  .rst_n             (rst_n),
  .test_mode         (test_mode),
  .scan_en           (scan_en),
  .scan_in           (scan_in[31:28]),
  .scan_out          (port_scan_out[31:28]),
  .fan_in_valid      (fan_in_valid[7]),
  .fan_in_data       (fan_in_data[2047:1792]),
  .fan_in_sop        (fan_in_sop[7]),
  .fan_in_eop        (fan_in_eop[7]),
  .fan_in_end_dw     (fan_in_end_dw[23:21]),
  .fan_in_mask       (fan_in_mask[31:28]),
  .fan_in_ded        (fan_in_ded[31:28]),
  .fan_in_cg_open    (fan_in_cg_open[7]),
  .fan_out_valid     (fan_out_valid[7]),
  .fan_out_data      (fan_out_data[2047:1792]),
  .fan_out_sop       (fan_out_sop[7]),
  .fan_out_eop       (fan_out_eop[7]),
  .fan_out_end_dw    (fan_out_end_dw[23:21]),
  .fan_out_mask      (fan_out_mask[23:21]),
  .fan_out_ded       (fan_out_ded[23:21]),
  .fan_out_cg_open   (fan_out_cg_open[7]),
  .ret_in_cr_valid   (ret_in_cr_valid[23:21]),
  .ret_in_cr_vc      (ret_in_cr_vc[23:21]),
  .ret_in_cr_shared  (ret_in_cr_shared[23:21]),
  .ret_in_cr_load    (ret_in_cr_load[23:21]),
  .ret_in_cr_hdr     (ret_in_cr_hdr[191:168]),
  .ret_in_cr_data    (ret_in_cr_data[287:252]),
  .ret_in_buf_free   (ret_in_buf_free[23:21]),
  .ret_in_buf_init   (ret_in_buf_init[23:21]),
  .ret_in_flit_sent  (ret_in_flit_sent[23:21]),
  .ret_out_cr_valid  (ret_out_cr_valid[31:28]),
  .ret_out_cr_vc     (ret_out_cr_vc[31:28]),
  .ret_out_cr_shared (ret_out_cr_shared[31:28]),
  .ret_out_cr_load   (ret_out_cr_load[31:28]),
  .ret_out_cr_hdr    (ret_out_cr_hdr[255:224]),
  .ret_out_cr_data   (ret_out_cr_data[383:336]),
  .ret_out_buf_free  (ret_out_buf_free[31:28]),
  .ret_out_buf_init  (ret_out_buf_init[31:28]),
  .ret_out_flit_sent (ret_out_flit_sent[31:28]),
  .eg_valid          (eg_valid[7]),
  .eg_ready          (eg_ready[7]),
  .eg_data           (eg_data[2047:1792]),
  .cr_valid          (cr_valid[7]),
  .cr_vc             (cr_vc[7]),
  .cr_shared         (cr_shared[7]),
  .cr_load           (cr_load[7]),
  .cr_hdr            (cr_hdr[63:56]),
  .cr_data           (cr_data[95:84]),
  .cr_seq            (cr_seq[79:70]),
  .cr_init           (cr_init[7])
);

endmodule
