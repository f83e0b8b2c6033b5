include = "signoff/mcr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/mcr_top/results/asap7/mcr_top/base/1_2_yosys.v"
odb = "build/flow/mcr_top/results/asap7/mcr_top/base/6_final.odb"
gds = "build/flow/mcr_top/results/asap7/mcr_top/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "mcr_port"
lef = "build/flow/mcr_top/abstract/mcr_port.lef"
gds = "build/flow/mcr_port/results/asap7/mcr_port/base/6_final.gds"
lib = { slow = "build/flow/mcr_top/abstract/mcr_port_slow.lib", fast = "build/flow/mcr_top/abstract/mcr_port_fast.lib", typical = "build/flow/mcr_top/abstract/mcr_port_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mcr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcr_top.sdc"]

# scan chains are stitched in the layout, and the RTL ties the top's own scan outputs low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_port0.rst_n", "u_port1.rst_n", "u_port2.rst_n", "u_port3.rst_n", "u_port4.rst_n", "u_port5.rst_n", "u_port6.rst_n", "u_port7.rst_n"]
modes = ["func"]
reason = "each partition takes rst_n into its own two-flop synchronizer, which the partition's own crossings check judges"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside, each into its own two-flop synchronizer"

# In mode shift the resets are held released by case analysis, so they cross nothing there.

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every writable register field lies in bits 7 to 0, so the upper write data and their strobes are not stored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite responses are OKAY (0) or SLVERR (2), so bit 0 is always low"

# scan ports in functional mode, at the ingress budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# bump pads on M9, two points under each 16 um pad; written by flow/mcr_top/bumps.tcl for the die of 870.816 x 100 um
[power]
workload = "test=workload"
sources.VDD = [["M9", 5.740, 25.000], ["M9", 13.740, 25.000], ["M9", 53.740, 75.000], ["M9", 61.740, 75.000], ["M9", 109.740, 25.000], ["M9", 117.740, 25.000], ["M9", 157.740, 75.000], ["M9", 165.740, 75.000], ["M9", 205.740, 25.000], ["M9", 213.740, 25.000], ["M9", 253.740, 75.000], ["M9", 261.740, 75.000], ["M9", 309.740, 25.000], ["M9", 317.740, 25.000], ["M9", 357.740, 75.000], ["M9", 365.740, 75.000], ["M9", 405.740, 25.000], ["M9", 413.740, 25.000], ["M9", 453.740, 75.000], ["M9", 461.740, 75.000], ["M9", 509.740, 25.000], ["M9", 517.740, 25.000], ["M9", 557.740, 75.000], ["M9", 565.740, 75.000], ["M9", 605.740, 25.000], ["M9", 613.740, 25.000], ["M9", 653.740, 75.000], ["M9", 661.740, 75.000], ["M9", 709.740, 25.000], ["M9", 717.740, 25.000], ["M9", 757.740, 75.000], ["M9", 765.740, 75.000], ["M9", 805.740, 25.000], ["M9", 813.740, 25.000], ["M9", 853.740, 75.000], ["M9", 861.740, 75.000]]
sources.VSS = [["M9", 9.740, 75.000], ["M9", 17.740, 75.000], ["M9", 57.740, 25.000], ["M9", 65.740, 25.000], ["M9", 105.740, 75.000], ["M9", 113.740, 75.000], ["M9", 153.740, 25.000], ["M9", 161.740, 25.000], ["M9", 209.740, 75.000], ["M9", 217.740, 75.000], ["M9", 257.740, 25.000], ["M9", 265.740, 25.000], ["M9", 305.740, 75.000], ["M9", 313.740, 75.000], ["M9", 353.740, 25.000], ["M9", 361.740, 25.000], ["M9", 409.740, 75.000], ["M9", 417.740, 75.000], ["M9", 457.740, 25.000], ["M9", 465.740, 25.000], ["M9", 505.740, 75.000], ["M9", 513.740, 75.000], ["M9", 553.740, 25.000], ["M9", 561.740, 25.000], ["M9", 609.740, 75.000], ["M9", 617.740, 75.000], ["M9", 657.740, 25.000], ["M9", 665.740, 25.000], ["M9", 705.740, 75.000], ["M9", 713.740, 75.000], ["M9", 753.740, 25.000], ["M9", 761.740, 25.000], ["M9", 809.740, 75.000], ["M9", 817.740, 75.000], ["M9", 857.740, 25.000], ["M9", 865.740, 25.000]]
