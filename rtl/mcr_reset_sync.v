module mcr_reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

// no asynchronous clear, because the kit's scan flops have none
reg stage1;
reg stage2;

always @(posedge clk) begin
  stage1 <= rst_n_in;
  stage2 <= stage1;
end

assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
