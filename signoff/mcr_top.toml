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
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside, each into its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers during shift"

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
