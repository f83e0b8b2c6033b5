module mcr_fec (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         cg_open,
  input         load,
  input         last,
  input  [255:0] data,
  input  [63:0] crc,
  output [47:0] check
);

// The code runs byte by byte below, with every register bit written as the set of operand bits that it
// depends on, so that each function returns one row of operand bits for each result bit.
localparam WIDTH = 304;
localparam SLOT = 16 * WIDTH;

function [8*WIDTH-1:0] gf_double;
  input [8*WIDTH-1:0] value;
  reg   [WIDTH-1:0]   top;
  begin
    top = value[7 * WIDTH +: WIDTH];
    gf_double = {value[0 +: 7 * WIDTH], top} ^ {{3 * WIDTH{1'b0}}, {3{top}}, {2 * WIDTH{1'b0}}};
  end
endfunction

function [8*WIDTH-1:0] gf_half;
  input [8*WIDTH-1:0] value;
  reg   [WIDTH-1:0]   bottom;
  begin
    bottom = value[0 +: WIDTH];
    gf_half = {bottom, value[WIDTH +: 7 * WIDTH]} ^ {{4 * WIDTH{1'b0}}, {3{bottom}}, {WIDTH{1'b0}}};
  end
endfunction

// one byte into a group register {r1, r0}
function [16*WIDTH-1:0] fec_byte;
  input [16*WIDTH-1:0] pair;
  input [8*WIDTH-1:0]  value;
  reg   [8*WIDTH-1:0]  feedback;
  begin
    feedback = value ^ pair[8 * WIDTH +: 8 * WIDTH];
    fec_byte = {pair[0 +: 8 * WIDTH] ^ gf_double(feedback) ^ feedback, gf_double(feedback)};
  end
endfunction

// inverse of a zero byte
function [16*WIDTH-1:0] fec_unzero;
  input [16*WIDTH-1:0] pair;
  reg   [8*WIDTH-1:0]  feedback;
  begin
    feedback = gf_half(pair[0 +: 8 * WIDTH]);
    fec_unzero = {feedback, pair[8 * WIDTH +: 8 * WIDTH] ^ gf_double(feedback) ^ feedback};
  end
endfunction

function [8*WIDTH-1:0] operand_byte;
  input integer position;
  integer       index;
  begin
    operand_byte = {8 * WIDTH{1'b0}};
    for (index = 0; index < 8; index = index + 1)
      operand_byte[WIDTH * index + position + index] = 1'b1;
  end
endfunction

function [48*WIDTH-1:0] operand_state;
  input integer position;
  integer       index;
  begin
    for (index = 0; index < 48; index = index + 1) begin
      operand_state[WIDTH * index +: WIDTH] = {WIDTH{1'b0}};
      operand_state[WIDTH * index + position + index] = 1'b1;
    end
  end
endfunction

// Operand {data, state}. Slot s of the state holds the group of the beat's byte s, so one function serves
// every beat. Each group register is also kept two zero bytes behind, which removes the six check
// positions of the closing beat.
function [48*WIDTH-1:0] beat_rows;
  input integer data_position;
  reg   [48*WIDTH-1:0] slots;
  integer              index;
  integer              slot;
  begin
    slots = operand_state(0);

    // two zero bytes a group forward
    for (index = 0; index < 6; index = index + 1) begin
      slot = index % 3;
      slots[SLOT * slot +: SLOT] = fec_byte(slots[SLOT * slot +: SLOT], {8 * WIDTH{1'b0}});
    end

    // 32 data bytes
    for (index = 0; index < 32; index = index + 1) begin
      slot = index % 3;
      slots[SLOT * slot +: SLOT] = fec_byte(slots[SLOT * slot +: SLOT], operand_byte(data_position + 8 * index));
    end

    // 32 mod 3 is 2, so slot 2 goes on as slot 0 of the next beat
    slots = {slots[SLOT +: SLOT], slots[0 +: SLOT], slots[2 * SLOT +: SLOT]};

    // two zero bytes a group back
    for (index = 0; index < 6; index = index + 1) begin
      slot = index % 3;
      slots[SLOT * slot +: SLOT] = fec_unzero(slots[SLOT * slot +: SLOT]);
    end

    beat_rows = slots;
  end
endfunction

// Operand {crc, remainder}. After the closing beat slot s holds group (s + 1) mod 3, with zeros in the CRC
// positions 242 to 249. The code is linear, so the CRC bytes are run from zero on their own and added.
function [48*WIDTH-1:0] close_rows;
  input integer crc_position;
  reg   [48*WIDTH-1:0] groups;
  reg   [48*WIDTH-1:0] crc_part;
  integer              index;
  integer              group;
  begin
    groups = operand_state(0);
    groups = {groups[SLOT +: SLOT], groups[0 +: SLOT], groups[2 * SLOT +: SLOT]};

    // CRC bytes 242 to 249 from zero
    for (index = 0; index < 48; index = index + 1)
      crc_part[WIDTH * index +: WIDTH] = {WIDTH{1'b0}};
    for (index = 0; index < 8; index = index + 1) begin
      group = (index + 2) % 3;
      crc_part[SLOT * group +: SLOT] = fec_byte(crc_part[SLOT * group +: SLOT], operand_byte(crc_position + 56 - 8 * index));
    end
    groups = groups ^ crc_part;

    // check bytes 250 to 255
    close_rows = {groups[0 +: 8 * WIDTH], groups[2 * SLOT +: 8 * WIDTH], groups[SLOT +: 8 * WIDTH],
                  groups[8 * WIDTH +: 8 * WIDTH], groups[2 * SLOT + 8 * WIDTH +: 8 * WIDTH],
                  groups[SLOT + 8 * WIDTH +: 8 * WIDTH]};
  end
endfunction

localparam [48*WIDTH-1:0] BEAT_ROWS = beat_rows(48);
localparam [48*WIDTH-1:0] CLOSE_ROWS = close_rows(48);

// The running register restarts at zero by itself after the closing beat, to keep a start-value gate out of
// the XOR trees. The remainder of the closing beat is held in its own register for the egress stage.
reg  [47:0]  state;
reg  [47:0]  remainder;
wire [303:0] operand = {data, state};
wire [111:0] closing = {crc, remainder};
wire [47:0]  next;

// one XOR tree a bit
genvar row;
generate
  for (row = 0; row < 48; row = row + 1) begin : g_row
    assign next[row] = ^(operand & BEAT_ROWS[WIDTH * row +: WIDTH]);
    assign check[row] = ^(closing & CLOSE_ROWS[WIDTH * row +: 112]);
  end
endgenerate

wire state_clock;
wire remainder_clock;
wire finish = load & last;

// the gate is opened in reset so that the state is cleared
mcr_clock_gate u_state_gate (
  .clk         (clk),
  .enable      (load | cg_open | ~rst_n),
  .test_enable (scan_en),
  .gclk        (state_clock)
);

mcr_clock_gate u_remainder_gate (
  .clk         (clk),
  .enable      (finish | cg_open),
  .test_enable (scan_en),
  .gclk        (remainder_clock)
);

always @(posedge state_clock) begin
  if (!rst_n)
    state <= 48'd0;
  else if (finish)
    state <= 48'd0;
  else if (load)
    state <= next;
end

always @(posedge remainder_clock) begin
  if (finish)
    remainder <= next;
end

endmodule
