# Rowanberry-MCR

Rowanberry-MCR is the flit-mode multicast replicator of a PCIe 6.0 switch. It takes multicast TLPs from the switch's
central buffer on a 256-bit link, looks up each group's port mask, checks and debits the flow-control credits of every
destination port in one cycle, and copies the TLP to eight x4 egress ports. Each port packs its copies into its own
256-byte flits, with its own sequence number, CRC-64 and Reed-Solomon check bytes, and sends one flit every 8 cycles.
The block is built in ASAP7 at 1.0625 GHz (941 ps) as a top, `mcr_top`, and eight copies of one hardened partition,
`mcr_port`, each with four 128 x 64 two-port SRAMs.

![placed partition](doc/images/mcr_port_placed.png)

The placed partition (run mcr_port-05), cells coloured by unit: the four SRAMs as two back-to-back pairs on the south
side, the lane registers at the east (inner) edge, and the egress registers under the north edge.

## Status

Both levels are placed at 941 ps on the planned floorplan and the testbench passes. The RTL is not frozen yet. Clock
trees, routing, GDS and the full sign-off have not been run (run mcr_port-06 is only a first look past placement with
stock settings), so the design is **not signed off**. Items that are still open stand in `signoff/pending`, with the
checks of the layout stages and the project's own checks that have not run yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, power-virus run | 8.0 cycles a flit | 8.0 | testbench `+test=workload` |
| Latency, last beat to closing flit, 1 to 1028 dwords | 24 cycles | 23 on `u_port0` and `u_port7` | testbench `+test=latency` |
| Setup at SS, 5% OCV, 28 ps uncertainty, partition | -47 ps or better after placement | +82.8 ps (ideal clocks) | mcr_port-04, mcr_port-05 |
| Setup at SS, 5% OCV, 28 ps uncertainty, top | -47 ps or better after placement | -9.5 ps (ideal clocks, trial abstract) | mcr_top-06 |
| Cells, partition (synthesis) | 22,000 planned, 44,000 ceiling | 22,567 | mcr_port-04 |
| Cells, top without partitions (synthesis) | 16,000 planned, 32,000 ceiling | 29,830 with 32 group entries | mcr_top-06 |
| Partition utilization | 53% | 53.5% (outline 96.552 x 90.18 um) | mcr_port-05 |
| Die | about 940 x 100 um | 870.816 x 100 um | mcr_top-06 |
| SLVT share | 32% of cells a level | partition 19.5% after placement, top not measured | mcr_port-04 |
| RTL coverage (lines, branches) | 90% | 99.7%, 98.5% | sign-off coverage at the top |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30 and 20 of 20; partition one survivor; each left is a clock-gate enable | `make ci` |
| Hold at SS and FF | met | not measured (no clock tree yet) | |
| Skew across the hierarchy | 100 ps | not measured (no clock tree yet) | |
| Static IR drop at 1.25 x virus power | 3% of 0.7 V a rail | not measured | |

Setup figures rest on ideal clocks and on the typical-only SRAM model, so they are estimates. The top's figure also rests
on an abstract of the placed partition without a clock tree.

## Tools

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys, OpenROAD, Verilator and Icarus Verilog, and
`rumur` (Debian package) for the protocol models.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench and mutant checks at both levels, the partition through global placement, `signoff --early` at both levels, and the floorplan check. `.ci/run` installs what is missing and calls it. |
| `make model` | Runs both Murphi models (about 5 minutes). |
| `make port-place`, `make top-synth` | The partition through global placement, and the top's synthesis. |
| `make top-place` | The top through global placement on an abstract of the placed partition. |

Every stage depends on a stamp of its inputs' content, so a stage is redone when the content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module a file; `rtl/macros/` holds the project's model of the SRAM macro |
| `tb/` | The top-level testbench and its reference model |
| `model/` | Murphi models of the credit protocol and the credit pipeline |
| `constraints/` | SDC of each level, both modes |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks of each level, and the scan stitch |
| `scripts/` | The project's own checks: floorplan, scan shift, reset four-state simulation |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, budgets, review table, models, scan |
| `runs/` | The table of runs and a record of each run that decided something |
