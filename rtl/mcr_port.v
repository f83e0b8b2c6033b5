module mcr_port (
  input          clk,
  input          rst_n,
  input          test_mode,
  input          scan_en,
  // scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [3:0]   scan_out,

  input          fan_in_valid,
  input  [255:0] fan_in_data,
  input          fan_in_sop,
  input          fan_in_eop,
  input  [2:0]   fan_in_end_dw,
  input  [3:0]   fan_in_mask,
  input  [3:0]   fan_in_ded,
  input          fan_in_cg_open,
  output         fan_out_valid,
  output [255:0] fan_out_data,
  output         fan_out_sop,
  output         fan_out_eop,
  output [2:0]   fan_out_end_dw,
  output [2:0]   fan_out_mask,
  output [2:0]   fan_out_ded,
  output         fan_out_cg_open,

  input  [2:0]   ret_in_cr_valid,
  input  [2:0]   ret_in_cr_vc,
  input  [2:0]   ret_in_cr_shared,
  input  [2:0]   ret_in_cr_load,
  input  [23:0]  ret_in_cr_hdr,
  input  [35:0]  ret_in_cr_data,
  input  [2:0]   ret_in_buf_free,
  input  [2:0]   ret_in_buf_init,
  input  [2:0]   ret_in_flit_sent,
  output [3:0]   ret_out_cr_valid,
  output [3:0]   ret_out_cr_vc,
  output [3:0]   ret_out_cr_shared,
  output [3:0]   ret_out_cr_load,
  output [31:0]  ret_out_cr_hdr,
  output [47:0]  ret_out_cr_data,
  output [3:0]   ret_out_buf_free,
  output [3:0]   ret_out_buf_init,
  output [3:0]   ret_out_flit_sent,

  output         eg_valid,
  input          eg_ready,
  output [255:0] eg_data,
  input          cr_valid,
  input          cr_vc,
  input          cr_shared,
  input          cr_load,
  input  [7:0]   cr_hdr,
  input  [11:0]  cr_data,
  input  [9:0]   cr_seq,
  output         cr_init
);

assign scan_out = 4'b0000;

wire sync_rst_n;
wire local_rst_n;
wire ahead_rst_n;

mcr_reset_sync u_reset_sync (
  .clk       (clk),
  .rst_n_in  (rst_n),
  .test_mode (test_mode),
  .rst_n_out (sync_rst_n)
);

// same two-cycle delay as the top's core logic, so that both levels leave reset together
reg reset_delay1;
reg reset_delay2;

always @(posedge clk) begin
  reset_delay1 <= sync_rst_n;
  reset_delay2 <= reset_delay1;
end

assign local_rst_n = test_mode ? sync_rst_n : reset_delay2;
// the same reset one cycle ahead, for the outputs that must be low from the edge at which local_rst_n asserts
assign ahead_rst_n = test_mode ? sync_rst_n : reset_delay1;

// lane
wire         keep_valid;
wire [255:0] keep_data;
wire         keep_sop;
wire         keep_eop;
wire [2:0]   keep_end_dw;
wire         keep_ded;
wire         cg_open;
wire         seq_load;
wire [9:0]   seq_value;
wire         buf_free;
wire         buf_init;
wire         flit_sent;

mcr_lane u_lane (
  .clk               (clk),
  .rst_n             (local_rst_n),
  .scan_en           (scan_en),
  .fan_in_valid      (fan_in_valid),
  .fan_in_data       (fan_in_data),
  .fan_in_sop        (fan_in_sop),
  .fan_in_eop        (fan_in_eop),
  .fan_in_end_dw     (fan_in_end_dw),
  .fan_in_mask       (fan_in_mask),
  .fan_in_ded        (fan_in_ded),
  .fan_in_cg_open    (fan_in_cg_open),
  .fan_out_valid     (fan_out_valid),
  .fan_out_data      (fan_out_data),
  .fan_out_sop       (fan_out_sop),
  .fan_out_eop       (fan_out_eop),
  .fan_out_end_dw    (fan_out_end_dw),
  .fan_out_mask      (fan_out_mask),
  .fan_out_ded       (fan_out_ded),
  .fan_out_cg_open   (fan_out_cg_open),
  .ret_in_cr_valid   (ret_in_cr_valid),
  .ret_in_cr_vc      (ret_in_cr_vc),
  .ret_in_cr_shared  (ret_in_cr_shared),
  .ret_in_cr_load    (ret_in_cr_load),
  .ret_in_cr_hdr     (ret_in_cr_hdr),
  .ret_in_cr_data    (ret_in_cr_data),
  .ret_in_buf_free   (ret_in_buf_free),
  .ret_in_buf_init   (ret_in_buf_init),
  .ret_in_flit_sent  (ret_in_flit_sent),
  .ret_out_cr_valid  (ret_out_cr_valid),
  .ret_out_cr_vc     (ret_out_cr_vc),
  .ret_out_cr_shared (ret_out_cr_shared),
  .ret_out_cr_load   (ret_out_cr_load),
  .ret_out_cr_hdr    (ret_out_cr_hdr),
  .ret_out_cr_data   (ret_out_cr_data),
  .ret_out_buf_free  (ret_out_buf_free),
  .ret_out_buf_init  (ret_out_buf_init),
  .ret_out_flit_sent (ret_out_flit_sent),
  .cr_valid          (cr_valid),
  .cr_vc             (cr_vc),
  .cr_shared         (cr_shared),
  .cr_load           (cr_load),
  .cr_hdr            (cr_hdr),
  .cr_data           (cr_data),
  .cr_seq            (cr_seq),
  .cr_init           (cr_init),
  .own_buf_free      (buf_free),
  .own_buf_init      (buf_init),
  .own_flit_sent     (flit_sent),
  .keep_valid        (keep_valid),
  .keep_data         (keep_data),
  .keep_sop          (keep_sop),
  .keep_eop          (keep_eop),
  .keep_end_dw       (keep_end_dw),
  .keep_ded          (keep_ded),
  .cg_open           (cg_open),
  .seq_load          (seq_load),
  .seq_value         (seq_value)
);

// buffer
wire         rd_valid;
wire         rd_ready;
wire [255:0] rd_data;
wire         rd_sop;
wire         rd_eop;
wire [2:0]   rd_end_dw;
wire         rd_ded;

mcr_buffer u_buffer (
  .clk         (clk),
  .rst_n       (local_rst_n),
  .scan_en     (scan_en),
  .cg_open     (cg_open),
  .keep_valid  (keep_valid),
  .keep_data   (keep_data),
  .keep_sop    (keep_sop),
  .keep_eop    (keep_eop),
  .keep_end_dw (keep_end_dw),
  .keep_ded    (keep_ded),
  .rd_valid    (rd_valid),
  .rd_ready    (rd_ready),
  .rd_data     (rd_data),
  .rd_sop      (rd_sop),
  .rd_eop      (rd_eop),
  .rd_end_dw   (rd_end_dw),
  .rd_ded      (rd_ded),
  .buf_free    (buf_free),
  .buf_init    (buf_init)
);

// packer
wire         advance;
wire         pk_valid;
wire         pk_last;
wire [255:0] pk_data;

mcr_packer u_packer (
  .clk       (clk),
  .rst_n     (local_rst_n),
  .scan_en   (scan_en),
  .cg_open   (cg_open),
  .advance   (advance),
  .rd_valid  (rd_valid),
  .rd_ready  (rd_ready),
  .rd_data   (rd_data),
  .rd_sop    (rd_sop),
  .rd_eop    (rd_eop),
  .rd_end_dw (rd_end_dw),
  .rd_ded    (rd_ded),
  .pk_valid  (pk_valid),
  .pk_last   (pk_last),
  .pk_data   (pk_data)
);

// check bytes
wire         check_load;
wire [255:0] check_data;
wire [63:0]  crc;
wire [47:0]  fec_check;

mcr_crc64 u_crc64 (
  .clk     (clk),
  .rst_n   (local_rst_n),
  .scan_en (scan_en),
  .cg_open (cg_open),
  .load    (check_load),
  .last    (pk_last),
  .data    (check_data),
  .crc     (crc)
);

mcr_fec u_fec (
  .clk     (clk),
  .rst_n   (local_rst_n),
  .scan_en (scan_en),
  .cg_open (cg_open),
  .load    (check_load),
  .last    (pk_last),
  .data    (check_data),
  .crc     (crc),
  .check   (fec_check)
);

// egress
mcr_flit_out u_flit_out (
  .clk         (clk),
  .rst_n       (local_rst_n),
  .rst_ahead_n (ahead_rst_n),
  .scan_en     (scan_en),
  .cg_open     (cg_open),
  .seq_load    (seq_load),
  .seq_value   (seq_value),
  .pk_valid    (pk_valid),
  .pk_last     (pk_last),
  .pk_data     (pk_data),
  .advance     (advance),
  .check_load  (check_load),
  .check_data  (check_data),
  .crc         (crc),
  .fec_check   (fec_check),
  .eg_valid    (eg_valid),
  .eg_ready    (eg_ready),
  .eg_data     (eg_data),
  .flit_sent   (flit_sent)
);

endmodule
