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
  output [7:0]  cr_valid,
  output [7:0]  cr_vc,
  output [7:0]  cr_shared,
  output [7:0]  cr_load,
  output [63:0] cr_hdr,
  output [95:0] cr_data,
  output [7:0]  buf_free,
  output [7:0]  buf_init,
  output [7:0]  flit_sent
);

reg [7:0]  cr_valid_q;
reg [7:0]  buf_free_q;
reg [7:0]  buf_init_q;
reg [7:0]  flit_sent_q;
reg [7:0]  cr_vc_q;
reg [7:0]  cr_shared_q;
reg [7:0]  cr_load_q;
reg [63:0] cr_hdr_q;
reg [95:0] cr_data_q;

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
    cr_valid_q <= 8'd0;
    buf_free_q <= 8'd0;
    buf_init_q <= 8'd0;
    flit_sent_q <= 8'd0;
  end else begin
    cr_valid_q <= cr_valid_port;
    buf_free_q <= buf_free_port;
    buf_init_q <= buf_init_port;
    flit_sent_q <= flit_sent_port;
  end
end

// message fields are qualified by cr_valid
always @(posedge clk) begin
  cr_vc_q <= cr_vc_port;
  cr_shared_q <= cr_shared_port;
  cr_load_q <= cr_load_port;
  cr_hdr_q <= cr_hdr_port;
  cr_data_q <= cr_data_port;
end

assign cr_valid = cr_valid_q;
assign cr_vc = cr_vc_q;
assign cr_shared = cr_shared_q;
assign cr_load = cr_load_q;
assign cr_hdr = cr_hdr_q;
assign cr_data = cr_data_q;
assign buf_free = buf_free_q;
assign buf_init = buf_init_q;
assign flit_sent = flit_sent_q;

endmodule
