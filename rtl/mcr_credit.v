module mcr_credit (
  input         clk,
  input         rst_n,
  input         check_valid,
  input         check_sop,
  input  [7:0]  check_mask,
  input         check_vc,
  input  [8:0]  check_data_fc,
  input  [3:0]  check_dwords,
  input         check_load,
  input  [8:0]  next_data_fc,
  output        launch,
  output [7:0]  launch_ded,
  input  [7:0]  ret_cr_valid,
  input  [7:0]  ret_cr_vc,
  input  [7:0]  ret_cr_shared,
  input  [7:0]  ret_cr_load,
  input  [63:0] ret_cr_hdr,
  input  [95:0] ret_cr_data,
  input  [7:0]  ret_buf_free,
  input  [7:0]  ret_buf_init,
  output [63:0] st_vc0_hdr,
  output [95:0] st_vc0_data,
  output [63:0] st_vc1_hdr,
  output [95:0] st_vc1_data,
  output [63:0] st_sh_hdr,
  output [95:0] st_sh_data,
  output [63:0] st_buf_count,
  output [7:0]  st_loaded,
  output        tlp_dropped,
  output [7:0]  port_tlp
);

// pacing in eighths of a dword
localparam signed [7:0] ALLOWANCE_CAP = 8'sd64;
localparam signed [7:0] ALLOWANCE_GAIN = 8'sd59;
localparam [7:0] BUFFER_BEATS = 8'd128;

wire [7:0] port_ready;
wire [7:0] port_dedicated;

wire [11:0] amount = {3'd0, check_data_fc};
wire [11:0] next_amount = {3'd0, next_data_fc};
wire [11:0] both_amounts = amount + next_amount;
wire [7:0]  beat_cost = {1'b0, check_dwords, 3'd0};
wire [7:0]  marked_cost = beat_cost + 8'd8;

// one-cycle accept across every destination
assign launch = check_valid & (&port_ready);

genvar p;
generate
  for (p = 0; p < 8; p = p + 1) begin : port
    reg        vc0_fits;
    reg        vc1_fits;
    reg        shared_fits;
    reg [7:0]  vc0_hdr;
    reg [11:0] vc0_data;
    reg        vc0_loaded;
    reg [7:0]  vc1_hdr;
    reg [11:0] vc1_data;
    reg        vc1_loaded;
    reg [7:0]  shared_hdr;
    reg [11:0] shared_data;
    reg        shared_loaded;
    reg [7:0]  buf_count;
    reg signed [7:0] allowance;

    // return message
    wire [7:0]  message_hdr = ret_cr_hdr[8 * p +: 8];
    wire [11:0] message_data = ret_cr_data[12 * p +: 12];
    wire        message_vc0 = ret_cr_valid[p] & ~ret_cr_shared[p] & ~ret_cr_vc[p];
    wire        message_vc1 = ret_cr_valid[p] & ~ret_cr_shared[p] & ret_cr_vc[p];
    wire        message_shared = ret_cr_valid[p] & ret_cr_shared[p];
    wire        load_vc0 = message_vc0 & ret_cr_load[p];
    wire        load_vc1 = message_vc1 & ret_cr_load[p];
    wire        load_shared = message_shared & ret_cr_load[p];
    wire        add_vc0 = message_vc0 & ~ret_cr_load[p] & vc0_loaded;
    wire        add_vc1 = message_vc1 & ~ret_cr_load[p] & vc1_loaded;
    wire        add_shared = message_shared & ~ret_cr_load[p] & shared_loaded;

    // pool check
    wire dedicated_fits = check_vc ? vc1_fits : vc0_fits;
    wire credit_ok = shared_loaded & (dedicated_fits | shared_fits);
    wire space_ok = (|buf_count) & ~allowance[7];

    assign port_ready[p] = ~check_mask[p] | (space_ok & (~check_sop | credit_ok));
    assign port_dedicated[p] = check_sop & check_mask[p] & dedicated_fits;

    // debit of the launched copy
    wire copy = launch & check_mask[p];
    wire charge = copy & check_sop;
    wire charge_vc0 = charge & dedicated_fits & ~check_vc;
    wire charge_vc1 = charge & dedicated_fits & check_vc;
    wire charge_shared = charge & ~dedicated_fits;

    // Increment and debit are summed before the late launch select, so that a return in the cycle of a
    // debit is never dropped.
    wire [7:0]  vc0_hdr_kept = vc0_hdr + (add_vc0 ? message_hdr : 8'd0);
    wire [11:0] vc0_data_kept = vc0_data + (add_vc0 ? message_data : 12'd0);
    wire [7:0]  vc0_hdr_charged = vc0_hdr_kept - 8'd1;
    wire [11:0] vc0_data_charged = vc0_data_kept - amount;
    wire [7:0]  vc1_hdr_kept = vc1_hdr + (add_vc1 ? message_hdr : 8'd0);
    wire [11:0] vc1_data_kept = vc1_data + (add_vc1 ? message_data : 12'd0);
    wire [7:0]  vc1_hdr_charged = vc1_hdr_kept - 8'd1;
    wire [11:0] vc1_data_charged = vc1_data_kept - amount;
    wire [7:0]  shared_hdr_kept = shared_hdr + (add_shared ? message_hdr : 8'd0);
    wire [11:0] shared_data_kept = shared_data + (add_shared ? message_data : 12'd0);
    wire [7:0]  shared_hdr_charged = shared_hdr_kept - 8'd1;
    wire [11:0] shared_data_charged = shared_data_kept - amount;

    // The pool comparisons are made a cycle early on every next-state candidate and registered as
    // fits flags, so that the check itself is only a few gates deep. The amount to compare with is that
    // of the beat in the check stage in the next cycle, which is the lookup stage's beat when it moves up.
    wire message_data_ok = check_load ? message_data >= next_amount : message_data >= amount;
    wire vc0_data_ok = check_load ? vc0_data_kept >= next_amount : vc0_data_kept >= amount;
    wire vc1_data_ok = check_load ? vc1_data_kept >= next_amount : vc1_data_kept >= amount;
    wire shared_data_ok = check_load ? shared_data_kept >= next_amount : shared_data_kept >= amount;

    wire message_fits = (|message_hdr) & message_data_ok;
    wire vc0_kept_fits = (|vc0_hdr_kept) & vc0_data_ok;
    wire vc0_charged_fits = (vc0_hdr_kept > 8'd1) & (vc0_data_kept >= both_amounts);
    wire vc1_kept_fits = (|vc1_hdr_kept) & vc1_data_ok;
    wire vc1_charged_fits = (vc1_hdr_kept > 8'd1) & (vc1_data_kept >= both_amounts);
    wire shared_kept_fits = (|shared_hdr_kept) & shared_data_ok;
    wire shared_charged_fits = (shared_hdr_kept > 8'd1) & (shared_data_kept >= both_amounts);

    always @(posedge clk) begin
      if (!rst_n) begin
        vc0_fits <= 1'b0;
        vc1_fits <= 1'b0;
        shared_fits <= 1'b0;
      end else begin
        vc0_fits <= load_vc0 ? message_fits : (charge_vc0 ? vc0_charged_fits : vc0_kept_fits);
        vc1_fits <= load_vc1 ? message_fits : (charge_vc1 ? vc1_charged_fits : vc1_kept_fits);
        shared_fits <= load_shared ? message_fits : (charge_shared ? shared_charged_fits : shared_kept_fits);
      end
    end

    // buffer and pacing candidates
    wire [7:0] buf_count_freed = ret_buf_free[p] ? buf_count + 8'd1 : buf_count;
    wire [7:0] buf_count_used = ret_buf_free[p] ? buf_count : buf_count - 8'd1;

    wire              allowance_full = allowance > ALLOWANCE_CAP - ALLOWANCE_GAIN;
    wire signed [7:0] allowance_gained = allowance_full ? ALLOWANCE_CAP : allowance + ALLOWANCE_GAIN;
    wire signed [7:0] allowance_beat = allowance_gained - beat_cost;
    wire signed [7:0] allowance_marked = allowance_gained - marked_cost;

    always @(posedge clk) begin
      if (!rst_n) begin
        vc0_hdr <= 8'd0;
        vc0_data <= 12'd0;
      end else if (load_vc0) begin
        vc0_hdr <= message_hdr;
        vc0_data <= message_data;
      end else if (charge_vc0) begin
        vc0_hdr <= vc0_hdr_charged;
        vc0_data <= vc0_data_charged;
      end else begin
        vc0_hdr <= vc0_hdr_kept;
        vc0_data <= vc0_data_kept;
      end
    end

    always @(posedge clk) begin
      if (!rst_n) begin
        vc1_hdr <= 8'd0;
        vc1_data <= 12'd0;
      end else if (load_vc1) begin
        vc1_hdr <= message_hdr;
        vc1_data <= message_data;
      end else if (charge_vc1) begin
        vc1_hdr <= vc1_hdr_charged;
        vc1_data <= vc1_data_charged;
      end else begin
        vc1_hdr <= vc1_hdr_kept;
        vc1_data <= vc1_data_kept;
      end
    end

    always @(posedge clk) begin
      if (!rst_n) begin
        shared_hdr <= 8'd0;
        shared_data <= 12'd0;
      end else if (load_shared) begin
        shared_hdr <= message_hdr;
        shared_data <= message_data;
      end else if (charge_shared) begin
        shared_hdr <= shared_hdr_charged;
        shared_data <= shared_data_charged;
      end else begin
        shared_hdr <= shared_hdr_kept;
        shared_data <= shared_data_kept;
      end
    end

    // each pool counts increments from its own load on
    always @(posedge clk) begin
      if (!rst_n) begin
        vc0_loaded <= 1'b0;
        vc1_loaded <= 1'b0;
        shared_loaded <= 1'b0;
      end else begin
        vc0_loaded <= vc0_loaded | load_vc0;
        vc1_loaded <= vc1_loaded | load_vc1;
        shared_loaded <= shared_loaded | load_shared;
      end
    end

    always @(posedge clk) begin
      if (!rst_n) begin
        buf_count <= 8'd0;
      end else if (ret_buf_init[p]) begin
        buf_count <= BUFFER_BEATS;
      end else if (copy) begin
        buf_count <= buf_count_used;
      end else begin
        buf_count <= buf_count_freed;
      end
    end

    always @(posedge clk) begin
      if (!rst_n) begin
        allowance <= ALLOWANCE_CAP;
      end else if (copy & port_dedicated[p]) begin
        allowance <= allowance_marked;
      end else if (copy) begin
        allowance <= allowance_beat;
      end else begin
        allowance <= allowance_gained;
      end
    end

    assign st_vc0_hdr[8 * p +: 8] = vc0_hdr;
    assign st_vc0_data[12 * p +: 12] = vc0_data;
    assign st_vc1_hdr[8 * p +: 8] = vc1_hdr;
    assign st_vc1_data[12 * p +: 12] = vc1_data;
    assign st_sh_hdr[8 * p +: 8] = shared_hdr;
    assign st_sh_data[12 * p +: 12] = shared_data;
    assign st_buf_count[8 * p +: 8] = buf_count;
    assign st_loaded[p] = shared_loaded;
  end
endgenerate

// counter events
reg       tlp_dropped_q;
reg [7:0] port_tlp_q;

always @(posedge clk) begin
  if (!rst_n) begin
    tlp_dropped_q <= 1'b0;
    port_tlp_q <= 8'd0;
  end else begin
    tlp_dropped_q <= launch & check_sop & ~(|check_mask);
    port_tlp_q <= {8{launch & check_sop}} & check_mask;
  end
end

assign launch_ded = port_dedicated;
assign tlp_dropped = tlp_dropped_q;
assign port_tlp = port_tlp_q;

endmodule
