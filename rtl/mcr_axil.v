module mcr_axil (
  input         axi_clk,
  input         axi_rst_n,
  input         core_rst_n,
  input         core_early_n,

  input         s_axi_awvalid,
  output        s_axi_awready,
  input  [11:0] s_axi_awaddr,
  input         s_axi_wvalid,
  output        s_axi_wready,
  input  [31:0] s_axi_wdata,
  input  [3:0]  s_axi_wstrb,
  output        s_axi_bvalid,
  input         s_axi_bready,
  output [1:0]  s_axi_bresp,
  input         s_axi_arvalid,
  output        s_axi_arready,
  input  [11:0] s_axi_araddr,
  output        s_axi_rvalid,
  input         s_axi_rready,
  output [31:0] s_axi_rdata,
  output [1:0]  s_axi_rresp,

  output        req_toggle,
  output        req_write,
  output [11:0] req_addr,
  output [31:0] req_wdata,
  output [3:0]  req_wstrb,
  input         ack_toggle,
  input  [31:0] ack_rdata
);

localparam [1:0] IDLE  = 2'd0;
localparam [1:0] ARMED = 2'd1;
localparam [1:0] WAIT  = 2'd2;
localparam [1:0] RESP  = 2'd3;

reg        core_running;
reg        aw_held;
reg [11:0] aw_addr;
reg        w_held;
reg [31:0] w_data;
reg [3:0]  w_strb;
reg        ar_held;
reg [11:0] ar_addr;
reg        read_turn;
reg [1:0]  phase;
reg        op_write;
reg        toggle;
reg        bvalid;
reg        berror;
reg        rvalid;
reg        rerror;
reg [31:0] rdata;

// The core reset can change at the core edge between two axi_clk edges, which leaves no time for a path to
// the ready ports. core_early_n asserts two core cycles ahead of core_rst_n and releases two cycles ahead of
// it, so a copy of both taken at the axi_clk edge is low for the whole core reset.
always @(posedge axi_clk) begin
  core_running <= core_rst_n & core_early_n;
end

// address and data slots
wire accepting = axi_rst_n & core_running;

assign s_axi_awready = accepting & ~aw_held;
assign s_axi_wready  = accepting & ~w_held;
assign s_axi_arready = accepting & ~ar_held;

wire aw_take = s_axi_awvalid & s_axi_awready;
wire w_take  = s_axi_wvalid & s_axi_wready;
wire ar_take = s_axi_arvalid & s_axi_arready;

// A write waiting beside a read is served first, unless a write has already been served while the read waited
// (read_turn): then the read goes before the next write. A read that the slave has taken is therefore answered
// after at most two writes, the one in progress and one more.
wire synced        = ack_toggle == toggle;
wire write_waiting = aw_held & w_held;
wire pick_write    = write_waiting & ~(read_turn & ar_held);
wire choose        = phase == IDLE & synced;
wire choose_write  = choose & pick_write;
wire choose_read   = choose & ~pick_write & ar_held;
wire misaligned    = pick_write ? aw_addr[1:0] != 2'b00 : ar_addr[1:0] != 2'b00;
wire issue         = phase == ARMED & synced & core_rst_n;
wire done          = phase == WAIT & synced;
wire finish_write  = choose_write & misaligned | done & op_write;
wire finish_read   = choose_read & misaligned | done & ~op_write;
wire response_sent = bvalid & s_axi_bready | rvalid & s_axi_rready;

always @(posedge axi_clk) begin
  if (!axi_rst_n) begin
    aw_held <= 1'b0;
  end else if (aw_take) begin
    aw_held <= 1'b1;
  end else if (finish_write) begin
    aw_held <= 1'b0;
  end
end

always @(posedge axi_clk) begin
  if (!axi_rst_n) begin
    w_held <= 1'b0;
  end else if (w_take) begin
    w_held <= 1'b1;
  end else if (finish_write) begin
    w_held <= 1'b0;
  end
end

always @(posedge axi_clk) begin
  if (!axi_rst_n) begin
    ar_held <= 1'b0;
  end else if (ar_take) begin
    ar_held <= 1'b1;
  end else if (finish_read) begin
    ar_held <= 1'b0;
  end
end

always @(posedge axi_clk) begin
  if (aw_take) begin
    aw_addr <= s_axi_awaddr;
  end
end

always @(posedge axi_clk) begin
  if (w_take) begin
    w_data <= s_axi_wdata;
    w_strb <= s_axi_wstrb;
  end
end

always @(posedge axi_clk) begin
  if (ar_take) begin
    ar_addr <= s_axi_araddr;
  end
end

always @(posedge axi_clk) begin
  if (!axi_rst_n) begin
    read_turn <= 1'b0;
  end else if (choose_write) begin
    read_turn <= ar_held;
  end else if (choose_read) begin
    read_turn <= 1'b0;
  end
end

// access sequence
// The core registers req_addr every cycle, so the operation is chosen one
// axi_clk cycle before the toggle moves, and the address is stable for the
// core's decode by the time the request arrives.
always @(posedge axi_clk) begin
  if (!axi_rst_n) begin
    op_write <= 1'b0;
  end else if (choose_write) begin
    op_write <= 1'b1;
  end else if (choose_read) begin
    op_write <= 1'b0;
  end
end

// A request that the core dropped in its reset (toggle still apart while
// core_rst_n is low) goes back to ARMED and is sent again after the reset.
always @(posedge axi_clk) begin
  if (!axi_rst_n) begin
    phase <= IDLE;
  end else begin
    case (phase)
      IDLE: begin
        if (choose_write | choose_read) begin
          phase <= misaligned ? RESP : ARMED;
        end
      end
      ARMED: begin
        if (issue) begin
          phase <= WAIT;
        end
      end
      WAIT: begin
        if (synced) begin
          phase <= RESP;
        end else if (!core_rst_n) begin
          phase <= ARMED;
        end
      end
      default: begin
        if (response_sent) begin
          phase <= IDLE;
        end
      end
    endcase
  end
end

// Clearing the toggle in an AXI reset can leave it apart from ack_toggle.
// The core then runs one extra read, which changes nothing, and IDLE waits
// for the toggles to meet before it chooses the next access.
always @(posedge axi_clk) begin
  if (!axi_rst_n) begin
    toggle <= 1'b0;
  end else if (issue) begin
    toggle <= ~toggle;
  end
end

// responses
always @(posedge axi_clk) begin
  if (!axi_rst_n) begin
    bvalid <= 1'b0;
  end else if (finish_write) begin
    bvalid <= 1'b1;
  end else if (s_axi_bready) begin
    bvalid <= 1'b0;
  end
end

always @(posedge axi_clk) begin
  if (!axi_rst_n) begin
    berror <= 1'b0;
  end else if (finish_write) begin
    berror <= phase == IDLE;
  end
end

always @(posedge axi_clk) begin
  if (!axi_rst_n) begin
    rvalid <= 1'b0;
  end else if (finish_read) begin
    rvalid <= 1'b1;
  end else if (s_axi_rready) begin
    rvalid <= 1'b0;
  end
end

always @(posedge axi_clk) begin
  if (!axi_rst_n) begin
    rerror <= 1'b0;
  end else if (finish_read) begin
    rerror <= phase == IDLE;
  end
end

always @(posedge axi_clk) begin
  if (finish_read) begin
    rdata <= phase == IDLE ? 32'd0 : ack_rdata;
  end
end

assign s_axi_bvalid = bvalid;
assign s_axi_bresp  = {berror, 1'b0};
assign s_axi_rvalid = rvalid;
assign s_axi_rdata  = rdata;
assign s_axi_rresp  = {rerror, 1'b0};

assign req_toggle = toggle;
assign req_write  = op_write;
assign req_addr   = op_write ? aw_addr : ar_addr;
assign req_wdata  = w_data;
assign req_wstrb  = w_strb;

endmodule
