module mcr_flit_out (
  input              clk,
  input              rst_n,
  input              rst_ahead_n,
  input              scan_en,
  input              cg_open,
  input              seq_load,
  input      [9:0]   seq_value,
  input              pk_valid,
  input              pk_last,
  input      [255:0] pk_data,
  output             advance,
  output             check_load,
  output     [255:0] check_data,
  input      [63:0]  crc,
  input      [47:0]  fec_check,
  output             eg_valid,
  input              eg_ready,
  output reg [255:0] eg_data,
  output             flit_sent
);

reg [9:0] seq;

// data-link bytes 236 and 237 go into the zero tail of the closing beat
wire [15:0] link_bytes = pk_last ? {seq[7:0], 6'd0, seq[9:8]} : 16'd0;

assign check_load = advance & pk_valid;
assign check_data = {pk_data[255:112], pk_data[111:96] | link_bytes, pk_data[95:0]};

always @(posedge clk) begin
  if (seq_load)
    seq <= seq_value;
  else if (check_load & pk_last)
    seq <= seq + 10'd1;
end

// check stage
reg         checked_valid;
reg         checked_last;
reg [255:0] checked_data;

// CRC most significant byte first
wire [63:0] crc_bytes = {crc[7:0], crc[15:8], crc[23:16], crc[31:24], crc[39:32], crc[47:40], crc[55:48], crc[63:56]};
wire [255:0] beat_data = checked_last ? {fec_check, crc_bytes, checked_data[143:0]} : checked_data;

// egress register and skid
reg         out_valid;
reg         out_last;
reg         skid_valid;
reg         skid_last;
reg [255:0] skid_data;

// the pipeline moves while the skid register is empty
assign advance = ~skid_valid;

wire push = advance & checked_valid;
wire out_open = ~out_valid | eg_ready;
wire out_load = out_open & (skid_valid | push);

assign eg_valid = out_valid;
assign flit_sent = out_valid & eg_ready & out_last;

// eg_valid is low from the edge at which rst_n reaches the logic: out_valid is cleared by the reset one
// cycle ahead of rst_n, so that no beat leaves while the partition is in reset
always @(posedge clk) begin
  if (!rst_n) begin
    checked_valid <= 1'b0;
    out_valid <= 1'b0;
    skid_valid <= 1'b0;
  end else begin
    if (advance)
      checked_valid <= pk_valid;
    if (!rst_ahead_n)
      out_valid <= 1'b0;
    else if (out_open)
      out_valid <= skid_valid | push;
    if (out_open)
      skid_valid <= 1'b0;
    else if (push)
      skid_valid <= 1'b1;
  end
end

always @(posedge clk) begin
  if (check_load)
    checked_last <= pk_last;
  if (out_load)
    out_last <= skid_valid ? skid_last : checked_last;
  if (push)
    skid_last <= checked_last;
end

// wide registers
wire checked_clock;
wire out_clock;
wire skid_clock;

mcr_clock_gate u_checked_gate (
  .clk         (clk),
  .enable      (check_load | cg_open),
  .test_enable (scan_en),
  .gclk        (checked_clock)
);

mcr_clock_gate u_out_gate (
  .clk         (clk),
  .enable      (out_load | cg_open),
  .test_enable (scan_en),
  .gclk        (out_clock)
);

mcr_clock_gate u_skid_gate (
  .clk         (clk),
  .enable      (push | cg_open),
  .test_enable (scan_en),
  .gclk        (skid_clock)
);

always @(posedge checked_clock) begin
  if (check_load)
    checked_data <= check_data;
end

always @(posedge out_clock) begin
  if (out_load)
    eg_data <= skid_valid ? skid_data : beat_data;
end

// The skid register is written on every push, so that eg_ready reaches only the egress register.
always @(posedge skid_clock) begin
  if (push)
    skid_data <= beat_data;
end

endmodule
