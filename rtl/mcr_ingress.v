module mcr_ingress (
  input          clk,
  input          rst_n,
  input          rst_ahead_n,
  input          scan_en,
  input          cg_override,
  input          in_valid,
  output         in_ready,
  input  [255:0] in_data,
  input          in_sop,
  input          in_eop,
  input  [2:0]   in_end_dw,
  input  [6:0]   in_group,
  input          in_vc,
  input  [8:0]   in_data_fc,
  output [6:0]   lookup_group,
  output [8:0]   lookup_data_fc,
  input  [7:0]   lookup_mask,
  input  [7:0]   port_enable,
  output         check_valid,
  output [255:0] check_data,
  output         check_sop,
  output         check_eop,
  output [2:0]   check_end_dw,
  output [7:0]   check_mask,
  output         check_vc,
  output [8:0]   check_data_fc,
  output [3:0]   check_dwords,
  input          check_taken,
  output         lookup_valid,
  output         tlp_taken
);

reg         ready_q;
reg         skid_valid;
reg         beat_valid;
reg         check_valid_q;
reg         tlp_taken_q;

reg         skid_sop;
reg         skid_eop;
reg [2:0]   skid_end_dw;
reg [6:0]   skid_group;
reg         skid_vc;
reg [8:0]   skid_data_fc;

reg         beat_sop;
reg         beat_eop;
reg [2:0]   beat_end_dw;
reg [6:0]   beat_group;
reg         beat_vc;
reg [8:0]   beat_data_fc;

reg         check_sop_q;
reg         check_eop_q;
reg [2:0]   check_end_dw_q;
reg [7:0]   check_mask_q;
reg         check_vc_q;
reg [8:0]   check_data_fc_q;
reg [3:0]   check_dwords_q;

wire skid_clk;
wire beat_clk;
wire check_clk;
wire [2:0] slot_clk;

// stage handshake
wire accept = in_valid & ready_q;
wire check_free = ~check_valid_q | check_taken;
wire beat_free = ~beat_valid | check_free;
wire skid_load = accept & ~beat_free;
wire beat_load = beat_free & (skid_valid | accept);
wire check_load = check_free & beat_valid;
wire skid_valid_next = ~beat_free & (skid_valid | accept);

wire [3:0] beat_dwords = beat_eop ? {1'b0, beat_end_dw} + 4'd1 : 4'd8;

// in_ready is low from the edge at which rst_n reaches the logic: ready_q is cleared by the reset one cycle
// ahead of rst_n, so that no beat is taken while the core is in reset
always @(posedge clk) begin
  if (!rst_n) begin
    ready_q <= 1'b0;
    skid_valid <= 1'b0;
    beat_valid <= 1'b0;
    check_valid_q <= 1'b0;
    tlp_taken_q <= 1'b0;
  end else begin
    ready_q <= rst_ahead_n & ~skid_valid_next;
    skid_valid <= skid_valid_next;
    beat_valid <= ~beat_free | skid_valid | accept;
    check_valid_q <= ~check_free | beat_valid;
    tlp_taken_q <= accept & in_sop;
  end
end

// skid buffer
mcr_clock_gate u_skid_gate (
  .clk         (clk),
  .enable      (skid_load | cg_override),
  .test_enable (scan_en),
  .gclk        (skid_clk)
);

always @(posedge skid_clk) begin
  if (skid_load) begin
    skid_sop <= in_sop;
    skid_eop <= in_eop;
    skid_end_dw <= in_end_dw;
    skid_group <= in_group;
    skid_vc <= in_vc;
    skid_data_fc <= in_data_fc;
  end
end

// ingress beat register
mcr_clock_gate u_beat_gate (
  .clk         (clk),
  .enable      (beat_load | cg_override),
  .test_enable (scan_en),
  .gclk        (beat_clk)
);

always @(posedge beat_clk) begin
  if (beat_load) begin
    beat_sop <= skid_valid ? skid_sop : in_sop;
    beat_eop <= skid_valid ? skid_eop : in_eop;
    beat_end_dw <= skid_valid ? skid_end_dw : in_end_dw;
    beat_group <= skid_valid ? skid_group : in_group;
    beat_vc <= skid_valid ? skid_vc : in_vc;
    beat_data_fc <= skid_valid ? skid_data_fc : in_data_fc;
  end
end

// Beat data goes into one of three slots when it is taken and stays there until it is launched, so that the
// late launch decision moves only two slot indices and never the 256 data bits. Three beats at most are held
// (skid, lookup and check stage).
reg [1:0]   write_slot;
reg [1:0]   read_slot;
wire [767:0] slot_data;

always @(posedge clk) begin
  if (!rst_n) begin
    write_slot <= 2'd0;
    read_slot <= 2'd0;
  end else begin
    if (accept) begin
      write_slot <= write_slot == 2'd2 ? 2'd0 : write_slot + 2'd1;
    end
    if (check_taken) begin
      read_slot <= read_slot == 2'd2 ? 2'd0 : read_slot + 2'd1;
    end
  end
end

genvar s;
generate
  for (s = 0; s < 3; s = s + 1) begin : slot
    wire        slot_write = accept & (write_slot == s);
    reg [255:0] data;

    mcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write | cg_override),
      .test_enable (scan_en),
      .gclk        (slot_clk[s])
    );

    always @(posedge slot_clk[s]) begin
      if (slot_write) begin
        data <= in_data;
      end
    end

    assign slot_data[256 * s +: 256] = data;
  end
endgenerate

// check stage register
mcr_clock_gate u_check_gate (
  .clk         (clk),
  .enable      (check_load | cg_override),
  .test_enable (scan_en),
  .gclk        (check_clk)
);

always @(posedge check_clk) begin
  if (check_load) begin
    check_sop_q <= beat_sop;
    check_eop_q <= beat_eop;
    check_end_dw_q <= beat_end_dw;
    check_vc_q <= beat_vc;
    check_data_fc_q <= beat_data_fc;
    check_dwords_q <= beat_dwords;
  end
end

// the mask is taken at the first beat and held for the rest of the tlp, and it is reset so that a
// beat without a first beat after reset goes nowhere
always @(posedge clk) begin
  if (!rst_n) begin
    check_mask_q <= 8'd0;
  end else if (check_load & beat_sop) begin
    check_mask_q <= lookup_mask & port_enable;
  end
end

assign in_ready = ready_q;
assign lookup_valid = beat_valid;
assign lookup_group = beat_group;
assign lookup_data_fc = beat_data_fc;
assign check_valid = check_valid_q;
assign check_data = read_slot[1] ? slot_data[767:512] : (read_slot[0] ? slot_data[511:256] : slot_data[255:0]);
assign check_sop = check_sop_q;
assign check_eop = check_eop_q;
assign check_end_dw = check_end_dw_q;
assign check_mask = check_mask_q;
assign check_vc = check_vc_q;
assign check_data_fc = check_data_fc_q;
assign check_dwords = check_dwords_q;
assign tlp_taken = tlp_taken_q;

endmodule
