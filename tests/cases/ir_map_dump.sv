module ir_map_dump;

  int settle_cycles = 600;
  int dump_cycles = 2500;
  string vcd_file = "workload.vcd";

  // The bench measures the workload from 400 cycles after the traffic starts, for 3000 cycles, so this window
  // lies inside its steady part. The bench stops at the end of the window.
  initial begin
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("dump_cycles=%d", dump_cycles));
    void'($value$plusargs("vcd=%s", vcd_file));
    wait (mcr_tb.generating);
    repeat (settle_cycles) @(posedge mcr_tb.clk);
    @(negedge mcr_tb.clk);

    // the trace holds the scopes that the configuration file leaves on, whatever the scope given here
    $dumpfile(vcd_file);
    $dumpvars(0, mcr_tb.dut);
    repeat (dump_cycles) @(posedge mcr_tb.clk);
    @(negedge mcr_tb.clk);
    $dumpflush;
    $display("ir_map_dump: bench cycles %0d to %0d in %s", mcr_tb.cycle - dump_cycles, mcr_tb.cycle,
             vcd_file);
    $finish;
  end

endmodule
