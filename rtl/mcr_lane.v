module mcr_lane (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              fan_in_valid,
  input      [255:0] fan_in_data,
  input              fan_in_sop,
  input              fan_in_eop,
  input      [2:0]   fan_in_end_dw,
  input      [3:0]   fan_in_mask,
  input      [3:0]   fan_in_ded,
  input              fan_in_cg_open,
  output reg         fan_out_valid,
  output reg [255:0] fan_out_data,
  output reg         fan_out_sop,
  output reg         fan_out_eop,
  output reg [2:0]   fan_out_end_dw,
  output reg [2:0]   fan_out_mask,
  output reg [2:0]   fan_out_ded,
  output reg         fan_out_cg_open,

  input      [2:0]   ret_in_cr_valid,
  input      [2:0]   ret_in_cr_vc,
  input      [2:0]   ret_in_cr_shared,
  input      [2:0]   ret_in_cr_load,
  input      [23:0]  ret_in_cr_hdr,
  input      [35:0]  ret_in_cr_data,
  input      [2:0]   ret_in_buf_free,
  input      [2:0]   ret_in_buf_init,
  input      [2:0]   ret_in_flit_sent,
  output reg [3:0]   ret_out_cr_valid,
  output reg [3:0]   ret_out_cr_vc,
  output reg [3:0]   ret_out_cr_shared,
  output reg [3:0]   ret_out_cr_load,
  output reg [31:0]  ret_out_cr_hdr,
  output reg [47:0]  ret_out_cr_data,
  output reg [3:0]   ret_out_buf_free,
  output reg [3:0]   ret_out_buf_init,
  output reg [3:0]   ret_out_flit_sent,

  input              cr_valid,
  input              cr_vc,
  input              cr_shared,
  input              cr_load,
  input      [7:0]   cr_hdr,
  input      [11:0]  cr_data,
  input      [9:0]   cr_seq,
  output             cr_init,

  input              own_buf_free,
  input              own_buf_init,
  input              own_flit_sent,

  output             keep_valid,
  output     [255:0] keep_data,
  output             keep_sop,
  output             keep_eop,
  output     [2:0]   keep_end_dw,
  output             keep_ded,

  output             cg_open,
  output             seq_load,
  output     [9:0]   seq_value
);

// outward lane
reg keep_select;
reg keep_dedicated;

always @(posedge clk) begin
  if (!rst_n)
    fan_out_valid <= 1'b0;
  else
    fan_out_valid <= fan_in_valid;
end

always @(posedge clk) begin
  fan_out_sop <= fan_in_sop;
  fan_out_eop <= fan_in_eop;
  fan_out_end_dw <= fan_in_end_dw;
  fan_out_mask <= fan_in_mask[3:1];
  fan_out_ded <= fan_in_ded[3:1];
  fan_out_cg_open <= fan_in_cg_open;
  keep_select <= fan_in_mask[0];
  keep_dedicated <= fan_in_ded[0];
end

// The data register loads only for a beat that a partition further out keeps. Under a valid beat with an
// empty mask it holds stale data, which no partition reads.
wire data_load = fan_in_valid & (|fan_in_mask);
wire data_clk;

mcr_clock_gate u_data_gate (
  .clk         (clk),
  .enable      (data_load | fan_out_cg_open),
  .test_enable (scan_en),
  .gclk        (data_clk)
);

always @(posedge data_clk) begin
  fan_out_data <= fan_in_data;
end

assign keep_valid = fan_out_valid & keep_select;
assign keep_data = fan_out_data;
assign keep_sop = fan_out_sop;
assign keep_eop = fan_out_eop;
assign keep_end_dw = fan_out_end_dw;
assign keep_ded = keep_dedicated;
assign cg_open = fan_out_cg_open;

// credit pins
reg        credit_valid;
reg        credit_vc;
reg        credit_shared;
reg        credit_load;
reg [7:0]  credit_hdr;
reg [11:0] credit_data;
reg [9:0]  credit_seq;
reg        loaded;

always @(posedge clk) begin
  if (!rst_n)
    credit_valid <= 1'b0;
  else
    credit_valid <= cr_valid;
end

always @(posedge clk) begin
  credit_vc <= cr_vc;
  credit_shared <= cr_shared;
  credit_load <= cr_load;
  credit_hdr <= cr_hdr;
  credit_data <= cr_data;
  credit_seq <= cr_seq;
end

wire shared_load = credit_valid & credit_load & credit_shared;

always @(posedge clk) begin
  if (!rst_n)
    loaded <= 1'b0;
  else if (shared_load)
    loaded <= 1'b1;
end

// a flop cannot be low in reset and high in the first cycle after it, so the request is gated by the reset
assign cr_init = rst_n & ~loaded;
assign seq_load = shared_load;
assign seq_value = credit_seq;

// inward lane
always @(posedge clk) begin
  if (!rst_n) begin
    ret_out_cr_valid <= 4'b0;
    ret_out_buf_free <= 4'b0;
    ret_out_buf_init <= 4'b0;
    ret_out_flit_sent <= 4'b0;
  end else begin
    ret_out_cr_valid <= {ret_in_cr_valid, credit_valid};
    ret_out_buf_free <= {ret_in_buf_free, own_buf_free};
    ret_out_buf_init <= {ret_in_buf_init, own_buf_init};
    ret_out_flit_sent <= {ret_in_flit_sent, own_flit_sent};
  end
end

always @(posedge clk) begin
  ret_out_cr_vc <= {ret_in_cr_vc, credit_vc};
  ret_out_cr_shared <= {ret_in_cr_shared, credit_shared};
  ret_out_cr_load <= {ret_in_cr_load, credit_load};
  ret_out_cr_hdr <= {ret_in_cr_hdr, credit_hdr};
  ret_out_cr_data <= {ret_in_cr_data, credit_data};
end

endmodule
