module mcr_buffer (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          cg_open,

  input          keep_valid,
  input  [255:0] keep_data,
  input          keep_sop,
  input          keep_eop,
  input  [2:0]   keep_end_dw,
  input          keep_ded,

  output         rd_valid,
  input          rd_ready,
  output [255:0] rd_data,
  output         rd_sop,
  output         rd_eop,
  output [2:0]   rd_end_dw,
  output         rd_ded,

  output         buf_free,
  output         buf_init
);

// write side
reg [6:0] write_address;

always @(posedge clk) begin
  if (!rst_n)
    write_address <= 7'd0;
  else if (keep_valid)
    write_address <= write_address + 7'd1;
end

// read side
reg [6:0]   read_address;
reg [7:0]   stored;
reg         read_pending;
reg         out_valid;
reg [255:0] out_data;
reg [5:0]   out_side;

// read_address is the oldest beat in the SRAM, and stored counts finished writes only (0 to 128), so a
// beat is never read in the cycle it is written. A read whose beat cannot enter the read register is
// issued again in the next cycle, so the beat is on the SRAM output when the stall ends.
wire       take = read_pending & (~out_valid | rd_ready);
wire [6:0] next_address = read_address + 7'd1;
wire [6:0] issue_address = take ? next_address : read_address;
wire       more_than_one = |stored[7:1];
wire       issue = take ? more_than_one : (stored != 8'd0);

always @(posedge clk) begin
  if (!rst_n)
    stored <= 8'd0;
  else if (keep_valid & ~take)
    stored <= stored + 8'd1;
  else if (take & ~keep_valid)
    stored <= stored - 8'd1;
end

always @(posedge clk) begin
  if (!rst_n)
    read_address <= 7'd0;
  else if (take)
    read_address <= next_address;
end

always @(posedge clk) begin
  if (!rst_n)
    read_pending <= 1'b0;
  else
    read_pending <= issue;
end

// SRAM, one 64-bit quarter of the beat each
wire [255:0] sram_data;

mcr_sram_2p u_sram0 (
  .clk     (clk),
  .wr_en   (keep_valid),
  .wr_addr (write_address),
  .wr_data (keep_data[63:0]),
  .rd_en   (issue),
  .rd_addr (issue_address),
  .rd_data (sram_data[63:0])
);

mcr_sram_2p u_sram1 (
  .clk     (clk),
  .wr_en   (keep_valid),
  .wr_addr (write_address),
  .wr_data (keep_data[127:64]),
  .rd_en   (issue),
  .rd_addr (issue_address),
  .rd_data (sram_data[127:64])
);

mcr_sram_2p u_sram2 (
  .clk     (clk),
  .wr_en   (keep_valid),
  .wr_addr (write_address),
  .wr_data (keep_data[191:128]),
  .rd_en   (issue),
  .rd_addr (issue_address),
  .rd_data (sram_data[191:128])
);

mcr_sram_2p u_sram3 (
  .clk     (clk),
  .wr_en   (keep_valid),
  .wr_addr (write_address),
  .wr_data (keep_data[255:192]),
  .rd_en   (issue),
  .rd_addr (issue_address),
  .rd_data (sram_data[255:192])
);

// sideband, sixteen gated groups of eight beats
wire [5:0]  keep_side = {keep_ded, keep_end_dw, keep_eop, keep_sop};
wire [95:0] group_heads;

genvar g;
generate
  for (g = 0; g < 16; g = g + 1) begin : side_group
    localparam [3:0] GROUP = g;

    wire       group_write = keep_valid & (write_address[6:3] == GROUP);
    wire       group_clk;
    reg  [5:0] entry [0:7];

    mcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_write | cg_open),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    always @(posedge group_clk) begin
      if (group_write)
        entry[write_address[2:0]] <= keep_side;
    end

    assign group_heads[6*g +: 6] = entry[read_address[2:0]];
  end
endgenerate

wire [5:0] head_side = group_heads[6*read_address[6:3] +: 6];

// read register
wire out_clk;

mcr_clock_gate u_out_gate (
  .clk         (clk),
  .enable      (take | cg_open),
  .test_enable (scan_en),
  .gclk        (out_clk)
);

always @(posedge out_clk) begin
  if (take)
    out_data <= sram_data;
end

always @(posedge clk) begin
  if (take)
    out_side <= head_side;
end

always @(posedge clk) begin
  if (!rst_n)
    out_valid <= 1'b0;
  else if (take)
    out_valid <= 1'b1;
  else if (rd_ready)
    out_valid <= 1'b0;
end

assign rd_valid = out_valid;
assign rd_data = out_data;
assign rd_sop = out_side[0];
assign rd_eop = out_side[1];
assign rd_end_dw = out_side[4:2];
assign rd_ded = out_side[5];

// buffer credits
reg started;

always @(posedge clk) begin
  if (!rst_n)
    started <= 1'b0;
  else
    started <= 1'b1;
end

assign buf_free = take;
assign buf_init = rst_n & ~started;

endmodule
