module mcr_regs #(
  parameter GROUP_ENTRIES = 64
) (
  input         clk,
  input         rst_n,

  input         req_toggle,
  input         req_write,
  input  [11:0] req_addr,
  input  [31:0] req_wdata,
  input  [3:0]  req_wstrb,
  output        ack_toggle,
  output [31:0] ack_rdata,

  output        table_we,
  output [6:0]  table_index,
  output [7:0]  table_wdata,
  input  [7:0]  table_rdata,

  output [7:0]  port_enable,
  output        cg_override,

  input  [63:0] st_vc0_hdr,
  input  [95:0] st_vc0_data,
  input  [63:0] st_vc1_hdr,
  input  [95:0] st_vc1_data,
  input  [63:0] st_sh_hdr,
  input  [95:0] st_sh_data,
  input  [63:0] st_buf_count,
  input  [7:0]  st_loaded,

  input         ev_tlp_taken,
  input         ev_tlp_dropped,
  input  [7:0]  ev_port_tlp,
  input  [7:0]  ev_port_flit
);

localparam [31:0] BLOCK_ID = 32'h4D435201;
localparam [31:0] ENTRIES  = GROUP_ENTRIES;

// address decode
// The slave holds req_addr for at least one axi_clk cycle before it moves
// the toggle, so the decode is registered and ready when the request comes.
wire [9:0] word = req_addr[11:2];

reg [5:0] top_select;
reg       group_select;
reg [7:0] port_select;
reg [5:0] kind_select;
reg [6:0] index;

integer k;

always @(posedge clk) begin
  for (k = 0; k < 6; k = k + 1) begin
    top_select[k]  <= word[9:7] == 3'd0 && word[6:0] == k[6:0];
    kind_select[k] <= word[2:0] == k[2:0];
  end
  for (k = 0; k < 8; k = k + 1) begin
    port_select[k] <= word[9:6] == 4'b0100 && word[5:3] == k[2:0];
  end
  group_select <= word[9:7] == 3'd1 && {25'd0, word[6:0]} < ENTRIES;
  index        <= word[6:0];
end

// handshake
// In the first cycle of a core reset the toggle is held, and from the second
// it follows req_toggle. A request that arrived just before the reset is then
// either executed or still apart when the slave next looks, never absorbed
// unseen, so the slave can tell whether to send it again.
reg toggle;
reg reset_seen;

wire pending = req_toggle != toggle;
wire execute = pending & rst_n;
wire write   = execute & req_write & req_wstrb[0];

always @(posedge clk) begin
  reset_seen <= ~rst_n;
end

always @(posedge clk) begin
  if (rst_n | reset_seen) begin
    toggle <= req_toggle;
  end
end

// control registers
reg [7:0] enable_mask;
reg       override;

always @(posedge clk) begin
  if (!rst_n) begin
    enable_mask <= 8'hFF;
  end else if (write & top_select[2]) begin
    enable_mask <= req_wdata[7:0];
  end
end

always @(posedge clk) begin
  if (!rst_n) begin
    override <= 1'b0;
  end else if (write & top_select[3]) begin
    override <= req_wdata[0];
  end
end

// block counters
reg [31:0] drop_count;
reg [31:0] tlp_count;

always @(posedge clk) begin
  if (!rst_n) begin
    drop_count <= 32'd0;
  end else if (ev_tlp_dropped) begin
    drop_count <= drop_count + 32'd1;
  end
end

always @(posedge clk) begin
  if (!rst_n) begin
    tlp_count <= 32'd0;
  end else if (ev_tlp_taken) begin
    tlp_count <= tlp_count + 32'd1;
  end
end

// port counters and port words
wire [255:0] port_words;

genvar p;
generate
  for (p = 0; p < 8; p = p + 1) begin : port
    reg [31:0] tlp_copies;
    reg [31:0] flits;

    always @(posedge clk) begin
      if (!rst_n) begin
        tlp_copies <= 32'd0;
      end else if (ev_port_tlp[p]) begin
        tlp_copies <= tlp_copies + 32'd1;
      end
    end

    always @(posedge clk) begin
      if (!rst_n) begin
        flits <= 32'd0;
      end else if (ev_port_flit[p]) begin
        flits <= flits + 32'd1;
      end
    end

    wire [31:0] vc0_word    = {12'd0, st_vc0_data[12*p +: 12], st_vc0_hdr[8*p +: 8]};
    wire [31:0] vc1_word    = {12'd0, st_vc1_data[12*p +: 12], st_vc1_hdr[8*p +: 8]};
    wire [31:0] shared_word = {12'd0, st_sh_data[12*p +: 12], st_sh_hdr[8*p +: 8]};
    wire [31:0] status_word = {23'd0, st_loaded[p], st_buf_count[8*p +: 8]};

    assign port_words[32*p +: 32] = {32{kind_select[0]}} & tlp_copies
                                  | {32{kind_select[1]}} & flits
                                  | {32{kind_select[2]}} & vc0_word
                                  | {32{kind_select[3]}} & vc1_word
                                  | {32{kind_select[4]}} & shared_word
                                  | {32{kind_select[5]}} & status_word;
  end
endgenerate

// read data
reg [31:0] port_read;

integer j;

always @(*) begin
  port_read = 32'd0;
  for (j = 0; j < 8; j = j + 1) begin
    port_read = port_read | {32{port_select[j]}} & port_words[32*j +: 32];
  end
end

wire [31:0] top_read = {32{top_select[0]}} & BLOCK_ID
                     | {32{top_select[1]}} & ENTRIES
                     | {32{top_select[2]}} & {24'd0, enable_mask}
                     | {32{top_select[3]}} & {31'd0, override}
                     | {32{top_select[4]}} & drop_count
                     | {32{top_select[5]}} & tlp_count
                     | {32{group_select}} & {24'd0, table_rdata};

reg [31:0] read_data;

always @(posedge clk) begin
  if (execute & ~req_write) begin
    read_data <= top_read | port_read;
  end
end

// bits with no field
wire unused = &{1'b0, req_addr[1:0], req_wdata[31:8], req_wstrb[3:1]};

assign ack_toggle  = toggle;
assign ack_rdata   = read_data;
assign table_we    = write & group_select;
assign table_index = index;
assign table_wdata = req_wdata[7:0];
assign port_enable = enable_mask;
assign cg_override = override;

endmodule
