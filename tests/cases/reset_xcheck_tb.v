`timescale 1ns/1ps

// clocks, resets and the cycle count shared by both levels
module reset_xcheck_clocks (
  output reg clk,
  output reg axi_clk,
  output reg rst_n,
  output reg axi_rst_n,
  output reg checking,
  output reg done
);

initial begin
  clk = 0;
  axi_clk = 0;
  rst_n = 0;
  axi_rst_n = 0;
  checking = 0;
  done = 0;
end

always #0.5 clk = ~clk;

// axi_clk is clk divided by two, with rising edges aligned
initial begin
  #0.5;
  forever begin
    axi_clk = 1;
    #1 axi_clk = 0;
    #1;
  end
end

// 16 clk cycles in reset, checked from the eighth, then 16 cycles out of reset
initial begin
  repeat (8) @(posedge clk);
  checking = 1;
  repeat (8) @(posedge clk);
  rst_n = 1;
  axi_rst_n = 1;
  repeat (16) @(posedge clk);
  done = 1;
end

endmodule

module reset_xcheck_port;

wire clk;
wire axi_clk;
wire rst_n;
wire axi_rst_n;
wire checking;
wire done;
integer errors;

wire [3:0] scan_out;
wire fan_out_valid;
wire [255:0] fan_out_data;
wire fan_out_sop;
wire fan_out_eop;
wire [2:0] fan_out_end_dw;
wire [2:0] fan_out_mask;
wire [2:0] fan_out_ded;
wire fan_out_cg_open;
wire [3:0] ret_out_cr_valid;
wire [3:0] ret_out_cr_vc;
wire [3:0] ret_out_cr_shared;
wire [3:0] ret_out_cr_load;
wire [31:0] ret_out_cr_hdr;
wire [47:0] ret_out_cr_data;
wire [3:0] ret_out_buf_free;
wire [3:0] ret_out_buf_init;
wire [3:0] ret_out_flit_sent;
wire eg_valid;
wire [255:0] eg_data;
wire cr_init;

reset_xcheck_clocks clocks (
  .clk       (clk),
  .axi_clk   (axi_clk),
  .rst_n     (rst_n),
  .axi_rst_n (axi_rst_n),
  .checking  (checking),
  .done      (done)
);

mcr_port dut (
  .clk               (clk),
  .rst_n             (rst_n),
  .test_mode         (1'b0),
  .scan_en           (1'b0),
  .scan_in           (4'd0),
  .scan_out          (scan_out),
  .fan_in_valid      (1'b0),
  .fan_in_data       (256'd0),
  .fan_in_sop        (1'b0),
  .fan_in_eop        (1'b0),
  .fan_in_end_dw     (3'd0),
  .fan_in_mask       (4'd0),
  .fan_in_ded        (4'd0),
  .fan_in_cg_open    (1'b0),
  .fan_out_valid     (fan_out_valid),
  .fan_out_data      (fan_out_data),
  .fan_out_sop       (fan_out_sop),
  .fan_out_eop       (fan_out_eop),
  .fan_out_end_dw    (fan_out_end_dw),
  .fan_out_mask      (fan_out_mask),
  .fan_out_ded       (fan_out_ded),
  .fan_out_cg_open   (fan_out_cg_open),
  .ret_in_cr_valid   (3'd0),
  .ret_in_cr_vc      (3'd0),
  .ret_in_cr_shared  (3'd0),
  .ret_in_cr_load    (3'd0),
  .ret_in_cr_hdr     (24'd0),
  .ret_in_cr_data    (36'd0),
  .ret_in_buf_free   (3'd0),
  .ret_in_buf_init   (3'd0),
  .ret_in_flit_sent  (3'd0),
  .ret_out_cr_valid  (ret_out_cr_valid),
  .ret_out_cr_vc     (ret_out_cr_vc),
  .ret_out_cr_shared (ret_out_cr_shared),
  .ret_out_cr_load   (ret_out_cr_load),
  .ret_out_cr_hdr    (ret_out_cr_hdr),
  .ret_out_cr_data   (ret_out_cr_data),
  .ret_out_buf_free  (ret_out_buf_free),
  .ret_out_buf_init  (ret_out_buf_init),
  .ret_out_flit_sent (ret_out_flit_sent),
  .eg_valid          (eg_valid),
  .eg_ready          (1'b0),
  .eg_data           (eg_data),
  .cr_valid          (1'b0),
  .cr_vc             (1'b0),
  .cr_shared         (1'b0),
  .cr_load           (1'b0),
  .cr_hdr            (8'd0),
  .cr_data           (12'd0),
  .cr_seq            (10'd0),
  .cr_init           (cr_init)
);

initial errors = 0;

task check;
  input [8*24-1:0] name;
  input [31:0] value;
  begin
    if (^value === 1'bx) begin
      if (errors < 20)
        $display("%0.1f ns: %0s unknown (%b)", $realtime, name, value);
      errors = errors + 1;
    end
  end
endtask

always @(negedge clk) begin
  if (checking) begin
    check("fan_out_valid", fan_out_valid);
    check("fan_out_cg_open", fan_out_cg_open);
    check("ret_out_cr_valid", ret_out_cr_valid);
    check("ret_out_buf_free", ret_out_buf_free);
    check("ret_out_buf_init", ret_out_buf_init);
    check("ret_out_flit_sent", ret_out_flit_sent);
    check("eg_valid", eg_valid);
    check("cr_init", cr_init);
  end
end

always @(posedge done) begin
  if (errors == 0)
    $display("RESET XCHECK PASS");
  else
    $display("RESET XCHECK FAIL: %0d unknown control outputs", errors);
  $finish;
end

endmodule

module reset_xcheck_top;

wire clk;
wire axi_clk;
wire rst_n;
wire axi_rst_n;
wire checking;
wire done;
integer errors;

wire [35:0] scan_out;
wire in_ready;
wire [7:0] eg_valid;
wire [2047:0] eg_data;
wire [7:0] cr_init;
wire s_axi_awready;
wire s_axi_wready;
wire s_axi_bvalid;
wire [1:0] s_axi_bresp;
wire s_axi_arready;
wire s_axi_rvalid;
wire [31:0] s_axi_rdata;
wire [1:0] s_axi_rresp;

reset_xcheck_clocks clocks (
  .clk       (clk),
  .axi_clk   (axi_clk),
  .rst_n     (rst_n),
  .axi_rst_n (axi_rst_n),
  .checking  (checking),
  .done      (done)
);

mcr_top dut (
  .clk           (clk),
  .axi_clk       (axi_clk),
  .rst_n         (rst_n),
  .axi_rst_n     (axi_rst_n),
  .test_mode     (1'b0),
  .scan_en       (1'b0),
  .scan_in       (36'd0),
  .scan_out      (scan_out),
  .in_valid      (1'b0),
  .in_ready      (in_ready),
  .in_data       (256'd0),
  .in_sop        (1'b0),
  .in_eop        (1'b0),
  .in_end_dw     (3'd0),
  .in_group      (7'd0),
  .in_vc         (1'b0),
  .in_data_fc    (9'd0),
  .eg_valid      (eg_valid),
  .eg_ready      (8'd0),
  .eg_data       (eg_data),
  .cr_valid      (8'd0),
  .cr_vc         (8'd0),
  .cr_shared     (8'd0),
  .cr_load       (8'd0),
  .cr_hdr        (64'd0),
  .cr_data       (96'd0),
  .cr_seq        (80'd0),
  .cr_init       (cr_init),
  .s_axi_awvalid (1'b0),
  .s_axi_awready (s_axi_awready),
  .s_axi_awaddr  (12'd0),
  .s_axi_wvalid  (1'b0),
  .s_axi_wready  (s_axi_wready),
  .s_axi_wdata   (32'd0),
  .s_axi_wstrb   (4'd0),
  .s_axi_bvalid  (s_axi_bvalid),
  .s_axi_bready  (1'b0),
  .s_axi_bresp   (s_axi_bresp),
  .s_axi_arvalid (1'b0),
  .s_axi_arready (s_axi_arready),
  .s_axi_araddr  (12'd0),
  .s_axi_rvalid  (s_axi_rvalid),
  .s_axi_rready  (1'b0),
  .s_axi_rdata   (s_axi_rdata),
  .s_axi_rresp   (s_axi_rresp)
);

initial errors = 0;

task check;
  input [8*24-1:0] name;
  input [31:0] value;
  begin
    if (^value === 1'bx) begin
      if (errors < 20)
        $display("%0.1f ns: %0s unknown (%b)", $realtime, name, value);
      errors = errors + 1;
    end
  end
endtask

always @(negedge clk) begin
  if (checking) begin
    check("in_ready", in_ready);
    check("eg_valid", eg_valid);
    check("cr_init", cr_init);
    check("s_axi_awready", s_axi_awready);
    check("s_axi_wready", s_axi_wready);
    check("s_axi_arready", s_axi_arready);
    check("s_axi_bvalid", s_axi_bvalid);
    check("s_axi_rvalid", s_axi_rvalid);
  end
end

always @(posedge done) begin
  if (errors == 0)
    $display("RESET XCHECK PASS");
  else
    $display("RESET XCHECK FAIL: %0d unknown control outputs", errors);
  $finish;
end

endmodule
