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

# The die's supply pins are the bump pads on M9 (flow/mcr_top/bumps.tcl), which feed the grid.
[power]
workload = "test=workload"

# hand-off views in the repository against those just built
[[rebuilt]]
committed = "views/mcr_top/mcr_top.lef"
built = "build/views/mcr_top/mcr_top.lef"

[[rebuilt]]
committed = "views/mcr_top/mcr_top_slow.lib"
built = "build/views/mcr_top/mcr_top_slow.lib"

[[rebuilt]]
committed = "views/mcr_top/mcr_top_typical.lib"
built = "build/views/mcr_top/mcr_top_typical.lib"

[[rebuilt]]
committed = "views/mcr_top/mcr_top_fast.lib"
built = "build/views/mcr_top/mcr_top_fast.lib"

[[rebuilt]]
committed = "views/mcr_top/mcr_top_func.sdc"
built = "build/views/mcr_top/mcr_top_func.sdc"

[[rebuilt]]
committed = "views/mcr_top/mcr_top_shift.sdc"
built = "build/views/mcr_top/mcr_top_shift.sdc"

# the manifest covers both levels and is compared once, here
[[rebuilt]]
committed = "views/manifest.tsv"
built = "build/views/manifest.tsv"
