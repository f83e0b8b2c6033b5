module mcr_credit (
  input         clk,
  input         rst_n,
  input         check_valid,
  input         check_sop,
  input  [7:0]  check_mask,
  input         check_vc,
  input  [8:0]  check_data_fc,
  input  [3:0]  check_dwords,
  input         lookup_valid,
  input  [8:0]  next_data_fc,
  output        launch,
  output [7:0]  launch_ded,
  input  [7:0]  ret_load_vc0,
  input  [7:0]  ret_load_vc1,
  input  [7:0]  ret_load_shared,
  input  [63:0] ret_load_hdr,
  input  [95:0] ret_load_data,
  input  [63:0] ret_add_vc0_hdr,
  input  [95:0] ret_add_vc0_data,
  input  [63:0] ret_add_vc1_hdr,
  input  [95:0] ret_add_vc1_data,
  input  [63:0] ret_add_shared_hdr,
  input  [95:0] ret_add_shared_data,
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

// Pacing in eighths of a dword. The cap applies in full only in a cycle without a launch to the port,
// because a port that is fed every cycle must keep what a short last beat left unused.
localparam signed [8:0] ALLOWANCE_CAP = 9'sd64;
localparam signed [8:0] ALLOWANCE_BUSY_CAP = 9'sd128;
localparam signed [8:0] ALLOWANCE_GAIN = 9'sd59;
localparam [7:0] BUFFER_BEATS = 8'd128;

wire [7:0] port_ready;
wire [7:0] port_dedicated;

wire [11:0] amount = {3'd0, check_data_fc};
wire [11:0] next_amount = {3'd0, next_data_fc};
wire [11:0] both_amounts = amount + next_amount;

// Pool plus increment minus amount, in 14 bits. The three operands are reduced by one row of full adders, so
// that a single carry chain stands between the pool flops and the fits flags.
function [13:0] spare;
  input [11:0] pool;
  input [11:0] increment;
  input [11:0] taken;
  reg   [13:0] first;
  reg   [13:0] second;
  reg   [13:0] third;
  reg   [13:0] sum_bits;
  reg   [12:0] carry_bits;
  begin
    first = {2'd0, pool};
    second = {2'd0, increment};
    third = ~{2'd0, taken};
    sum_bits = first ^ second ^ third;
    carry_bits = (first[12:0] & second[12:0]) | (first[12:0] & third[12:0]) | (second[12:0] & third[12:0]);
    spare = sum_bits + {carry_bits, 1'b1};
  end
endfunction

// The pool is 12 bits wide and wraps, so when pool plus increment carries out of 12 bits (wrapped) the pool
// covers the amount only if the spare is 4096 or more. Only the top bits of the spare are read.
/* verilator lint_off UNUSEDSIGNAL */
function covers;
  input [11:0] pool;
  input [11:0] increment;
  input        wrapped;
  input [11:0] taken;
  reg   [13:0] left;
  begin
    left = spare(pool, increment, taken);
    covers = wrapped ? left[12] : ~left[13];
  end
endfunction
/* verilator lint_on UNUSEDSIGNAL */

wire [8:0]  beat_cost = {2'd0, check_dwords, 3'd0};
wire [8:0]  marked_cost = beat_cost + 9'd8;

// one-cycle accept across every destination
assign launch = check_valid & (&port_ready);

// the lookup stage's beat moves up when the check stage launches or is empty
wire move_up_launched = lookup_valid;
wire move_up_held = lookup_valid & ~check_valid;

genvar p;
generate
  for (p = 0; p < 8; p = p + 1) begin : port
    reg        vc0_fits;
    reg        vc1_fits;
    reg        shared_fits;
    reg [7:0]  vc0_hdr;
    reg [11:0] vc0_data;
    reg [7:0]  vc1_hdr;
    reg [11:0] vc1_data;
    reg [7:0]  shared_hdr;
    reg [11:0] shared_data;
    reg        shared_loaded;
    reg [7:0]  buf_count;
    reg signed [8:0] allowance;

    // decoded return message
    wire        load_vc0 = ret_load_vc0[p];
    wire        load_vc1 = ret_load_vc1[p];
    wire        load_shared = ret_load_shared[p];
    wire [7:0]  load_hdr = ret_load_hdr[8 * p +: 8];
    wire [11:0] load_data = ret_load_data[12 * p +: 12];
    wire [7:0]  add_vc0_hdr = ret_add_vc0_hdr[8 * p +: 8];
    wire [11:0] add_vc0_data = ret_add_vc0_data[12 * p +: 12];
    wire [7:0]  add_vc1_hdr = ret_add_vc1_hdr[8 * p +: 8];
    wire [11:0] add_vc1_data = ret_add_vc1_data[12 * p +: 12];
    wire [7:0]  add_shared_hdr = ret_add_shared_hdr[8 * p +: 8];
    wire [11:0] add_shared_data = ret_add_shared_data[12 * p +: 12];

    // pool check
    wire dedicated_fits = check_vc ? vc1_fits : vc0_fits;
    wire credit_ok = shared_loaded & (dedicated_fits | shared_fits);
    wire space_ok = (|buf_count) & ~allowance[8];

    assign port_ready[p] = ~check_mask[p] | (space_ok & (~check_sop | credit_ok));
    assign port_dedicated[p] = check_sop & check_mask[p] & dedicated_fits;

    // debit of the launched copy
    wire copy = launch & check_mask[p];
    wire debit = check_mask[p] & check_sop;
    wire debit_vc0 = debit & dedicated_fits & ~check_vc;
    wire debit_vc1 = debit & dedicated_fits & check_vc;
    wire debit_shared = debit & ~dedicated_fits;
    wire charge_vc0 = launch & debit_vc0;
    wire charge_vc1 = launch & debit_vc1;
    wire charge_shared = launch & debit_shared;

    // Increment and debit are summed before the late launch select, so that a return in the cycle of a
    // debit is never dropped.
    wire [7:0]  vc0_hdr_kept = vc0_hdr + add_vc0_hdr;
    wire        vc0_data_wrapped;
    wire [11:0] vc0_data_kept;
    wire [7:0]  vc0_hdr_charged = vc0_hdr_kept - 8'd1;
    wire [11:0] vc0_data_charged = vc0_data_kept - amount;
    wire [7:0]  vc1_hdr_kept = vc1_hdr + add_vc1_hdr;
    wire        vc1_data_wrapped;
    wire [11:0] vc1_data_kept;
    wire [7:0]  vc1_hdr_charged = vc1_hdr_kept - 8'd1;
    wire [11:0] vc1_data_charged = vc1_data_kept - amount;
    wire [7:0]  shared_hdr_kept = shared_hdr + add_shared_hdr;
    wire        shared_data_wrapped;
    wire [11:0] shared_data_kept;
    wire [7:0]  shared_hdr_charged = shared_hdr_kept - 8'd1;
    wire [11:0] shared_data_charged = shared_data_kept - amount;

    assign {vc0_data_wrapped, vc0_data_kept} = {1'b0, vc0_data} + {1'b0, add_vc0_data};
    assign {vc1_data_wrapped, vc1_data_kept} = {1'b0, vc1_data} + {1'b0, add_vc1_data};
    assign {shared_data_wrapped, shared_data_kept} = {1'b0, shared_data} + {1'b0, add_shared_data};

    // The pool comparisons are made a cycle early on every next-state candidate and registered as
    // fits flags, so that the check itself is only a few gates deep. The amount to compare with is that
    // of the beat in the check stage in the next cycle, which is the lookup stage's beat when it moves up.
    // Both outcomes of the launch are prepared, and the launch picks one at the flag.
    wire message_next_ok = load_data >= next_amount;
    wire message_same_ok = load_data >= amount;
    wire vc0_next_ok = covers(vc0_data, add_vc0_data, vc0_data_wrapped, next_amount);
    wire vc0_same_ok = covers(vc0_data, add_vc0_data, vc0_data_wrapped, amount);
    wire vc1_next_ok = covers(vc1_data, add_vc1_data, vc1_data_wrapped, next_amount);
    wire vc1_same_ok = covers(vc1_data, add_vc1_data, vc1_data_wrapped, amount);
    wire shared_next_ok = covers(shared_data, add_shared_data, shared_data_wrapped, next_amount);
    wire shared_same_ok = covers(shared_data, add_shared_data, shared_data_wrapped, amount);

    wire message_held_fits = (|load_hdr) & (move_up_held ? message_next_ok : message_same_ok);
    wire message_moved_fits = (|load_hdr) & (move_up_launched ? message_next_ok : message_same_ok);
    wire vc0_held_fits = (|vc0_hdr_kept) & (move_up_held ? vc0_next_ok : vc0_same_ok);
    wire vc0_moved_fits = (|vc0_hdr_kept) & (move_up_launched ? vc0_next_ok : vc0_same_ok);
    wire vc0_charged_fits = (vc0_hdr_kept > 8'd1) & covers(vc0_data, add_vc0_data, vc0_data_wrapped, both_amounts);
    wire vc1_held_fits = (|vc1_hdr_kept) & (move_up_held ? vc1_next_ok : vc1_same_ok);
    wire vc1_moved_fits = (|vc1_hdr_kept) & (move_up_launched ? vc1_next_ok : vc1_same_ok);
    wire vc1_charged_fits = (vc1_hdr_kept > 8'd1) & covers(vc1_data, add_vc1_data, vc1_data_wrapped, both_amounts);
    wire shared_held_fits = (|shared_hdr_kept) & (move_up_held ? shared_next_ok : shared_same_ok);
    wire shared_moved_fits = (|shared_hdr_kept) & (move_up_launched ? shared_next_ok : shared_same_ok);
    wire shared_charged_fits = (shared_hdr_kept > 8'd1) & covers(shared_data, add_shared_data, shared_data_wrapped, both_amounts);

    wire vc0_fits_held = load_vc0 ? message_held_fits : vc0_held_fits;
    wire vc0_fits_launched = load_vc0 ? message_moved_fits : (debit_vc0 ? vc0_charged_fits : vc0_moved_fits);
    wire vc1_fits_held = load_vc1 ? message_held_fits : vc1_held_fits;
    wire vc1_fits_launched = load_vc1 ? message_moved_fits : (debit_vc1 ? vc1_charged_fits : vc1_moved_fits);
    wire shared_fits_held = load_shared ? message_held_fits : shared_held_fits;
    wire shared_fits_launched = load_shared ? message_moved_fits : (debit_shared ? shared_charged_fits : shared_moved_fits);

    always @(posedge clk) begin
      if (!rst_n) begin
        vc0_fits <= 1'b0;
        vc1_fits <= 1'b0;
        shared_fits <= 1'b0;
      end else begin
        vc0_fits <= launch ? vc0_fits_launched : vc0_fits_held;
        vc1_fits <= launch ? vc1_fits_launched : vc1_fits_held;
        shared_fits <= launch ? shared_fits_launched : shared_fits_held;
      end
    end

    // buffer and pacing candidates
    wire [7:0] buf_count_freed = ret_buf_free[p] ? buf_count + 8'd1 : buf_count;
    wire [7:0] buf_count_used = ret_buf_free[p] ? buf_count : buf_count - 8'd1;

    wire signed [8:0] allowance_gained = allowance + ALLOWANCE_GAIN;
    wire signed [8:0] allowance_idle = allowance_gained > ALLOWANCE_CAP ? ALLOWANCE_CAP : allowance_gained;
    wire signed [8:0] allowance_beat_full = allowance_gained - beat_cost;
    wire signed [8:0] allowance_marked_full = allowance_gained - marked_cost;
    wire signed [8:0] allowance_beat = allowance_beat_full > ALLOWANCE_BUSY_CAP ? ALLOWANCE_BUSY_CAP : allowance_beat_full;
    wire signed [8:0] allowance_marked = allowance_marked_full > ALLOWANCE_BUSY_CAP ? ALLOWANCE_BUSY_CAP : allowance_marked_full;

    always @(posedge clk) begin
      if (!rst_n) begin
        vc0_hdr <= 8'd0;
        vc0_data <= 12'd0;
      end else if (load_vc0) begin
        vc0_hdr <= load_hdr;
        vc0_data <= load_data;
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
        vc1_hdr <= load_hdr;
        vc1_data <= load_data;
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
        shared_hdr <= load_hdr;
        shared_data <= load_data;
      end else if (charge_shared) begin
        shared_hdr <= shared_hdr_charged;
        shared_data <= shared_data_charged;
      end else begin
        shared_hdr <= shared_hdr_kept;
        shared_data <= shared_data_kept;
      end
    end

    always @(posedge clk) begin
      if (!rst_n) begin
        shared_loaded <= 1'b0;
      end else begin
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
        allowance <= allowance_idle;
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
