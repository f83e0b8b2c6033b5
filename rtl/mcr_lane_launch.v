module mcr_lane_launch (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          cg_override,
  input          launch,
  input  [255:0] beat_data,
  input          beat_sop,
  input          beat_eop,
  input  [2:0]   beat_end_dw,
  input  [7:0]   beat_mask,
  input  [7:0]   beat_ded,
  output         west_valid,
  output [255:0] west_data,
  output         west_sop,
  output         west_eop,
  output [2:0]   west_end_dw,
  output [3:0]   west_mask,
  output [3:0]   west_ded,
  output         west_cg_open,
  output         east_valid,
  output [255:0] east_data,
  output         east_sop,
  output         east_eop,
  output [2:0]   east_end_dw,
  output [3:0]   east_mask,
  output [3:0]   east_ded,
  output         east_cg_open
);

// lane bit i is the i-th partition from the middle
wire [3:0] west_mask_next = {beat_mask[0], beat_mask[1], beat_mask[2], beat_mask[3]};
wire [3:0] west_ded_next = {beat_ded[0], beat_ded[1], beat_ded[2], beat_ded[3]};
wire [3:0] east_mask_next = beat_mask[7:4];
wire [3:0] east_ded_next = beat_ded[7:4];

wire west_load = launch & (|west_mask_next);
wire east_load = launch & (|east_mask_next);

reg         west_valid_q;
reg [3:0]   west_mask_q;
reg [3:0]   west_ded_q;
reg         west_cg_open_q;
reg [255:0] west_data_q;
reg         west_sop_q;
reg         west_eop_q;
reg [2:0]   west_end_dw_q;

reg         east_valid_q;
reg [3:0]   east_mask_q;
reg [3:0]   east_ded_q;
reg         east_cg_open_q;
reg [255:0] east_data_q;
reg         east_sop_q;
reg         east_eop_q;
reg [2:0]   east_end_dw_q;

wire west_clk;
wire east_clk;

// lane control
always @(posedge clk) begin
  if (!rst_n) begin
    west_valid_q <= 1'b0;
    west_mask_q <= 4'd0;
    west_ded_q <= 4'd0;
    west_cg_open_q <= 1'b0;
    east_valid_q <= 1'b0;
    east_mask_q <= 4'd0;
    east_ded_q <= 4'd0;
    east_cg_open_q <= 1'b0;
  end else begin
    west_valid_q <= west_load;
    west_mask_q <= {4{launch}} & west_mask_next;
    west_ded_q <= {4{launch}} & west_ded_next;
    west_cg_open_q <= cg_override;
    east_valid_q <= east_load;
    east_mask_q <= {4{launch}} & east_mask_next;
    east_ded_q <= {4{launch}} & east_ded_next;
    east_cg_open_q <= cg_override;
  end
end

// The beat fields are qualified by the lane valid, so they load on every gated edge without a hold
// mux. This keeps the late launch decision off the 260 data inputs of each lane.
mcr_clock_gate u_west_gate (
  .clk         (clk),
  .enable      (west_load | cg_override),
  .test_enable (scan_en),
  .gclk        (west_clk)
);

always @(posedge west_clk) begin
  west_data_q <= beat_data;
  west_sop_q <= beat_sop;
  west_eop_q <= beat_eop;
  west_end_dw_q <= beat_end_dw;
end

mcr_clock_gate u_east_gate (
  .clk         (clk),
  .enable      (east_load | cg_override),
  .test_enable (scan_en),
  .gclk        (east_clk)
);

always @(posedge east_clk) begin
  east_data_q <= beat_data;
  east_sop_q <= beat_sop;
  east_eop_q <= beat_eop;
  east_end_dw_q <= beat_end_dw;
end

assign west_valid = west_valid_q;
assign west_data = west_data_q;
assign west_sop = west_sop_q;
assign west_eop = west_eop_q;
assign west_end_dw = west_end_dw_q;
assign west_mask = west_mask_q;
assign west_ded = west_ded_q;
assign west_cg_open = west_cg_open_q;
assign east_valid = east_valid_q;
assign east_data = east_data_q;
assign east_sop = east_sop_q;
assign east_eop = east_eop_q;
assign east_end_dw = east_end_dw_q;
assign east_mask = east_mask_q;
assign east_ded = east_ded_q;
assign east_cg_open = east_cg_open_q;

endmodule
