// a partition netlist that lost its ports and cells, so the top's connections to u_port0..u_port7 cannot link
module mcr_port (clk, rst_n);
  input clk;
  input rst_n;
endmodule
