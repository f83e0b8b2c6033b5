module mcr_return (
  input         clk,
  input         rst_n,
  input  [3:0]  west_cr_valid,
  input  [3:0]  west_cr_vc,
  input  [3:0]  west_cr_shared,
  input  [3:0]  west_cr_load,
  input  [31:0] west_cr_hdr,
  input  [47:0] west_cr_data,
  input  [3:0]  west_buf_free,
  input  [3:0]  west_buf_init,
  input  [3:0]  west_flit_sent,
  input  [3:0]  east_cr_valid,
  input  [3:0]  east_cr_vc,
  input  [3:0]  east_cr_shared,
  input  [3:0]  east_cr_load,
  input  [31:0] east_cr_hdr,
  input  [47:0] east_cr_data,
  input  [3:0]  east_buf_free,
  input  [3:0]  east_buf_init,
  input  [3:0]  east_flit_sent,
  output [7:0]  load_vc0,
  output [7:0]  load_vc1,
  output [7:0]  load_shared,
  output [63:0] load_hdr,
  output [95:0] load_data,
  output [63:0] add_vc0_hdr,
  output [95:0] add_vc0_data,
  output [63:0] add_vc1_hdr,
  output [95:0] add_vc1_data,
  output [63:0] add_shared_hdr,
  output [95:0] add_shared_data,
  output [7:0]  buf_free,
  output [7:0]  buf_init,
  output [7:0]  flit_sent
);

reg [7:0]  buf_free_q;
reg [7:0]  buf_init_q;
reg [7:0]  flit_sent_q;

wire [7:0]  cr_valid_port;
wire [7:0]  cr_vc_port;
wire [7:0]  cr_shared_port;
wire [7:0]  cr_load_port;
wire [63:0] cr_hdr_port;
wire [95:0] cr_data_port;
wire [7:0]  buf_free_port;
wire [7:0]  buf_init_port;
wire [7:0]  flit_sent_port;

// slot s of the west lane is port 3-s, slot s of the east lane is port 4+s
genvar s;
generate
  for (s = 0; s < 4; s = s + 1) begin : slot
    assign cr_valid_port[3 - s] = west_cr_valid[s];
    assign cr_vc_port[3 - s] = west_cr_vc[s];
    assign cr_shared_port[3 - s] = west_cr_shared[s];
    assign cr_load_port[3 - s] = west_cr_load[s];
    assign cr_hdr_port[8 * (3 - s) +: 8] = west_cr_hdr[8 * s +: 8];
    assign cr_data_port[12 * (3 - s) +: 12] = west_cr_data[12 * s +: 12];
    assign buf_free_port[3 - s] = west_buf_free[s];
    assign buf_init_port[3 - s] = west_buf_init[s];
    assign flit_sent_port[3 - s] = west_flit_sent[s];

    assign cr_valid_port[4 + s] = east_cr_valid[s];
    assign cr_vc_port[4 + s] = east_cr_vc[s];
    assign cr_shared_port[4 + s] = east_cr_shared[s];
    assign cr_load_port[4 + s] = east_cr_load[s];
    assign cr_hdr_port[8 * (4 + s) +: 8] = east_cr_hdr[8 * s +: 8];
    assign cr_data_port[12 * (4 + s) +: 12] = east_cr_data[12 * s +: 12];
    assign buf_free_port[4 + s] = east_buf_free[s];
    assign buf_init_port[4 + s] = east_buf_init[s];
    assign flit_sent_port[4 + s] = east_flit_sent[s];
  end
endgenerate

always @(posedge clk) begin
  if (!rst_n) begin
    buf_free_q <= 8'd0;
    buf_init_q <= 8'd0;
    flit_sent_q <= 8'd0;
  end else begin
    buf_free_q <= buf_free_port;
    buf_init_q <= buf_init_port;
    flit_sent_q <= flit_sent_port;
  end
end

// Credit messages are decoded into one load strobe and one increment a pool before the register, so that
// the pool adders start from a flop. An increment to a pool that has not been loaded since the reset is
// ignored here, with loaded flags that see each load one cycle before the pools do.
genvar p;
generate
  for (p = 0; p < 8; p = p + 1) begin : port
    wire [7:0]  hdr = cr_hdr_port[8 * p +: 8];
    wire [11:0] data = cr_data_port[12 * p +: 12];
    wire        message_vc0 = cr_valid_port[p] & ~cr_shared_port[p] & ~cr_vc_port[p];
    wire        message_vc1 = cr_valid_port[p] & ~cr_shared_port[p] & cr_vc_port[p];
    wire        message_shared = cr_valid_port[p] & cr_shared_port[p];

    reg         vc0_loaded;
    reg         vc1_loaded;
    reg         shared_loaded;
    reg         load_vc0_q;
    reg         load_vc1_q;
    reg         load_shared_q;
    reg [7:0]   load_hdr_q;
    reg [11:0]  load_data_q;
    reg [7:0]   add_vc0_hdr_q;
    reg [11:0]  add_vc0_data_q;
    reg [7:0]   add_vc1_hdr_q;
    reg [11:0]  add_vc1_data_q;
    reg [7:0]   add_shared_hdr_q;
    reg [11:0]  add_shared_data_q;

    wire add_vc0 = message_vc0 & ~cr_load_port[p] & vc0_loaded;
    wire add_vc1 = message_vc1 & ~cr_load_port[p] & vc1_loaded;
    wire add_shared = message_shared & ~cr_load_port[p] & shared_loaded;

    always @(posedge clk) begin
      if (!rst_n) begin
        vc0_loaded <= 1'b0;
        vc1_loaded <= 1'b0;
        shared_loaded <= 1'b0;
        load_vc0_q <= 1'b0;
        load_vc1_q <= 1'b0;
        load_shared_q <= 1'b0;
        add_vc0_hdr_q <= 8'd0;
        add_vc0_data_q <= 12'd0;
        add_vc1_hdr_q <= 8'd0;
        add_vc1_data_q <= 12'd0;
        add_shared_hdr_q <= 8'd0;
        add_shared_data_q <= 12'd0;
      end else begin
        vc0_loaded <= vc0_loaded | (message_vc0 & cr_load_port[p]);
        vc1_loaded <= vc1_loaded | (message_vc1 & cr_load_port[p]);
        shared_loaded <= shared_loaded | (message_shared & cr_load_port[p]);
        load_vc0_q <= message_vc0 & cr_load_port[p];
        load_vc1_q <= message_vc1 & cr_load_port[p];
        load_shared_q <= message_shared & cr_load_port[p];
        add_vc0_hdr_q <= add_vc0 ? hdr : 8'd0;
        add_vc0_data_q <= add_vc0 ? data : 12'd0;
        add_vc1_hdr_q <= add_vc1 ? hdr : 8'd0;
        add_vc1_data_q <= add_vc1 ? data : 12'd0;
        add_shared_hdr_q <= add_shared ? hdr : 8'd0;
        add_shared_data_q <= add_shared ? data : 12'd0;
      end
    end

    // load values are qualified by the load strobes
    always @(posedge clk) begin
      load_hdr_q <= hdr;
      load_data_q <= data;
    end

    assign load_vc0[p] = load_vc0_q;
    assign load_vc1[p] = load_vc1_q;
    assign load_shared[p] = load_shared_q;
    assign load_hdr[8 * p +: 8] = load_hdr_q;
    assign load_data[12 * p +: 12] = load_data_q;
    assign add_vc0_hdr[8 * p +: 8] = add_vc0_hdr_q;
    assign add_vc0_data[12 * p +: 12] = add_vc0_data_q;
    assign add_vc1_hdr[8 * p +: 8] = add_vc1_hdr_q;
    assign add_vc1_data[12 * p +: 12] = add_vc1_data_q;
    assign add_shared_hdr[8 * p +: 8] = add_shared_hdr_q;
    assign add_shared_data[12 * p +: 12] = add_shared_data_q;
  end
endgenerate

assign buf_free = buf_free_q;
assign buf_init = buf_init_q;
assign flit_sent = flit_sent_q;

endmodule
