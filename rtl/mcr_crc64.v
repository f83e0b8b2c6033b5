module mcr_crc64 (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              cg_open,
  input              load,
  input              last,
  input      [255:0] data,
  output reg [63:0]  crc
);

localparam [63:0] POLYNOMIAL = 64'h42F0E1EBA9EA3693;

// Takes back 14 zero bytes. Bit 0 of the polynomial is set, so bit 0 of the register is the feedback bit.
function [63:0] crc_rewind;
  input [63:0] state;
  integer      index;
  begin
    crc_rewind = state;
    for (index = 0; index < 112; index = index + 1)
      crc_rewind = {crc_rewind[0], crc_rewind[63:1] ^ ({63{crc_rewind[0]}} & POLYNOMIAL[63:1])};
  end
endfunction

// Runs the register bit by bit over one beat, with each register bit written as the set of operand bits
// ({data, state}) that it depends on. The register is kept 14 zero bytes behind the true CRC. After the
// closing beat, whose last 14 bytes are zero, it then holds the CRC of flit bytes 0 to 241.
function [64*320-1:0] crc_rows;
  input [63:0]      polynomial;
  reg   [64*320-1:0] rows;
  reg   [64*320-1:0] taps;
  reg   [319:0]      feedback;
  integer            index;
  begin
    // each bit depends on itself
    for (index = 0; index < 64; index = index + 1) begin
      rows[320 * index +: 320] = {320{1'b0}};
      rows[320 * index + index] = 1'b1;
      taps[320 * index +: 320] = {320{polynomial[index]}};
    end

    // 14 zero bytes forward
    for (index = 0; index < 112; index = index + 1) begin
      feedback = rows[320 * 63 +: 320];
      rows = (rows << 320) ^ (taps & {64{feedback}});
    end

    // 32 data bytes, bit 7 first
    for (index = 0; index < 256; index = index + 1) begin
      feedback = rows[320 * 63 +: 320];
      feedback[64 + 8 * (index / 8) + 7 - index % 8] = ~feedback[64 + 8 * (index / 8) + 7 - index % 8];
      rows = (rows << 320) ^ (taps & {64{feedback}});
    end

    // 14 zero bytes back
    for (index = 0; index < 112; index = index + 1) begin
      feedback = rows[319:0];
      rows = (rows ^ (taps & {64{feedback}})) >> 320;
      rows[320 * 63 +: 320] = feedback;
    end

    crc_rows = rows;
  end
endfunction

localparam [63:0]       START = crc_rewind({64{1'b1}});
localparam [64*320-1:0] ROWS = crc_rows(POLYNOMIAL);

// The running register restarts by itself after the closing beat, to keep a start-value mux out of the XOR
// trees. The finished CRC is held in its own register for the egress stage.
reg  [63:0]  state;
wire [319:0] operand = {data, state};
wire [63:0]  next;

// one XOR tree a bit
genvar row;
generate
  for (row = 0; row < 64; row = row + 1) begin : g_row
    assign next[row] = ^(operand & ROWS[320 * row +: 320]);
  end
endgenerate

wire state_clock;
wire crc_clock;
wire finish = load & last;

// the gate is opened in reset so that the start value is loaded
mcr_clock_gate u_state_gate (
  .clk         (clk),
  .enable      (load | cg_open | ~rst_n),
  .test_enable (scan_en),
  .gclk        (state_clock)
);

mcr_clock_gate u_crc_gate (
  .clk         (clk),
  .enable      (finish | cg_open),
  .test_enable (scan_en),
  .gclk        (crc_clock)
);

always @(posedge state_clock) begin
  if (!rst_n)
    state <= START;
  else if (finish)
    state <= START;
  else if (load)
    state <= next;
end

always @(posedge crc_clock) begin
  if (finish)
    crc <= next;
end

endmodule
