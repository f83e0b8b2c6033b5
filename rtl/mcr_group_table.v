module mcr_group_table #(
  parameter GROUP_ENTRIES = 64
) (
  input        clk,
  input        rst_n,
  input  [6:0] lookup_group,
  output [7:0] lookup_mask,
  input        table_we,
  input  [6:0] table_index,
  input  [7:0] table_wdata,
  output [7:0] table_rdata
);

// groups at or above GROUP_ENTRIES read as empty masks
wire [7:0] row [0:127];

genvar g;
generate
  for (g = 0; g < 128; g = g + 1) begin : entry
    if (g < GROUP_ENTRIES) begin : used
      localparam [6:0] INDEX = g;

      reg [7:0] mask;

      always @(posedge clk) begin
        if (!rst_n) begin
          mask <= 8'd0;
        end else if (table_we && table_index == INDEX) begin
          mask <= table_wdata;
        end
      end

      assign row[g] = mask;
    end else begin : unused
      assign row[g] = 8'd0;
    end
  end
endgenerate

assign lookup_mask = row[lookup_group];
assign table_rdata = row[table_index];

endmodule
