include = "signoff/mcr_port.limits.toml"
design = "designs/mcr_port.json"

[files]
synth = "build/flow/mcr_port/results/asap7/mcr_port/base/1_2_yosys.v"
odb = "build/flow/mcr_port/results/asap7/mcr_port/base/6_final.odb"
gds = "build/flow/mcr_port/results/asap7/mcr_port/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mcr_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcr_port.sdc"]

# scan chains are stitched in the layout, and the RTL ties the scan outputs low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from outside into the partition's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer during shift"

# port budgets of the partition, derived from the top's budgets and the lane hops
[[timing.port]]
name = "fan_*"
modes = ["func"]
input_ns = [0.010, 0.470]
output_ns = [-0.010, 0.470]

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.010, 0.470]
output_ns = [-0.010, 0.470]

[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.010, 0.460]
output_ns = [-0.010, 0.460]

[[timing.port]]
name = "cr_*"
modes = ["func"]
input_ns = [0.010, 0.460]
output_ns = [-0.010, 0.460]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.010, 0.470]
output_ns = [-0.010, 0.470]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[power]
workload = "test=workload"

# hand-off views in the repository against those just built
[[rebuilt]]
committed = "views/mcr_port/mcr_port.lef"
built = "build/views/mcr_port/mcr_port.lef"

[[rebuilt]]
committed = "views/mcr_port/mcr_port_slow.lib"
built = "build/views/mcr_port/mcr_port_slow.lib"

[[rebuilt]]
committed = "views/mcr_port/mcr_port_typical.lib"
built = "build/views/mcr_port/mcr_port_typical.lib"

[[rebuilt]]
committed = "views/mcr_port/mcr_port_fast.lib"
built = "build/views/mcr_port/mcr_port_fast.lib"

[[rebuilt]]
committed = "views/mcr_port/mcr_port_func.sdc"
built = "build/views/mcr_port/mcr_port_func.sdc"

[[rebuilt]]
committed = "views/mcr_port/mcr_port_shift.sdc"
built = "build/views/mcr_port/mcr_port_shift.sdc"
