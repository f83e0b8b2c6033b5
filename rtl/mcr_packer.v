module mcr_packer (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              cg_open,
  input              advance,
  input              rd_valid,
  output             rd_ready,
  input      [255:0] rd_data,
  input              rd_sop,
  input              rd_eop,
  input      [2:0]   rd_end_dw,
  input              rd_ded,
  output reg         pk_valid,
  output reg         pk_last,
  output reg [255:0] pk_data
);

localparam [31:0] MARKER = 32'h0000008D;

// Dwords that have arrived but have not gone into a flit. A beat is taken only with at most seven held,
// and the closing beat carries three, so at most 7 + 9 - 3 = 13 are ever held.
reg [3:0]       count;
reg [13*32-1:0] held;
reg             open;
reg [2:0]       beat;

assign rd_ready = advance & ~count[3];

wire take = rd_valid & rd_ready;
wire mark = rd_sop & rd_ded;

// dwords that arrive this cycle
wire [3:0] beat_dwords = rd_eop ? {1'b0, rd_end_dw} + 4'd1 : 4'd8;
wire [3:0] arriving = take ? beat_dwords + {3'b000, mark} : 4'd0;
wire [4:0] avail = {1'b0, count} + {1'b0, arriving};
wire       tail_open = take ? ~rd_eop : open;

// A beat goes out when it is full, or padded when no TLP is open at the end of what has arrived. Only a
// dword starts a new flit. Beat 7 has room for dwords 56 to 58.
wire       closing = beat == 3'd7;
wire [4:0] room = closing ? 5'd3 : 5'd8;
wire       full = avail >= room;
wire       idle = beat == 3'd0 & avail == 5'd0;
wire       emit = advance & (full | (~tail_open & ~idle));
wire       consume = advance & full;

// incoming dwords placed behind the held ones
wire [16*32-1:0] incoming = mark ? {224'd0, rd_data, MARKER} : {256'd0, rd_data};
wire [16*32-1:0] aligned = incoming << (32 * count[2:0]);

reg [16*32-1:0] stream;
integer position;

always @(*) begin
  stream = aligned;
  for (position = 0; position < 13; position = position + 1) begin
    if (position < count)
      stream[32 * position +: 32] = held[32 * position +: 32];
  end
end

// padding with NOP dwords only where no dword is available
reg [255:0] flit_beat;

always @(*) begin
  for (position = 0; position < 8; position = position + 1) begin
    if (position < avail && position < room)
      flit_beat[32 * position +: 32] = stream[32 * position +: 32];
    else
      flit_beat[32 * position +: 32] = 32'd0;
  end
end

// a padded beat empties the accumulator, so only the shifts by 0, 3 and 8 dwords are needed
reg [13*32-1:0] held_next;

always @(*) begin
  for (position = 0; position < 13; position = position + 1) begin
    if (!consume)
      held_next[32 * position +: 32] = stream[32 * position +: 32];
    else if (closing)
      held_next[32 * position +: 32] = stream[32 * (position + 3) +: 32];
    else if (position < 8)
      held_next[32 * position +: 32] = stream[32 * (position + 8) +: 32];
    else
      held_next[32 * position +: 32] = 32'd0;
  end
end

// the true count always fits in four bits, so the arithmetic can wrap
wire [3:0] count_next = consume ? avail[3:0] - room[3:0] : (emit ? 4'd0 : avail[3:0]);

always @(posedge clk) begin
  if (!rst_n) begin
    count <= 4'd0;
    open <= 1'b0;
    beat <= 3'd0;
    pk_valid <= 1'b0;
  end else begin
    count <= count_next;
    open <= tail_open;
    if (emit)
      beat <= beat + 3'd1;
    if (advance)
      pk_valid <= emit;
  end
end

// wide registers
wire held_load = take | consume;
wire held_clock;
wire beat_clock;

mcr_clock_gate u_held_gate (
  .clk         (clk),
  .enable      (held_load | cg_open),
  .test_enable (scan_en),
  .gclk        (held_clock)
);

mcr_clock_gate u_beat_gate (
  .clk         (clk),
  .enable      (emit | cg_open),
  .test_enable (scan_en),
  .gclk        (beat_clock)
);

always @(posedge held_clock) begin
  if (held_load)
    held <= held_next;
end

always @(posedge beat_clock) begin
  if (emit) begin
    pk_data <= flit_beat;
    pk_last <= closing;
  end
end

endmodule
