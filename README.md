# Rowanberry-MCR

Rowanberry-MCR is the flit-mode multicast replicator of a PCIe 6.0 switch. It takes multicast TLPs from the switch's
central buffer on a 256-bit link, looks up each group's port mask, checks and debits the flow-control credits of every
destination port in one cycle, and copies the TLP to eight x4 egress ports. Each port packs its copies into its own
256-byte flits, with its own sequence number, CRC-64 and Reed-Solomon check bytes, and sends one flit every 8 cycles.
The block is built in ASAP7 at 1.0625 GHz (941 ps) as a top, `mcr_top`, and eight copies of one hardened partition,
`mcr_port`, each with four 128 x 64 two-port SRAMs.

![routed partition](doc/images/mcr_port_routed.png)

The routed partition of run mcr_port-09, the signed-off layout, cells coloured by unit over the grey filler: the four
SRAMs as two back-to-back pairs on the south side, the lane registers at the east (inner) edge, and the egress
registers under the north edge.

## Status

Release 1.0 holds the frozen RTL (commit 97794de, the last change to `rtl/`), the partition signed off, the top routed
with its own sign-off misses listed, the hand-off views of both levels, the integration notes and the power-integrity
record. A later change to the RTL needs a reason from a report, a review or a failing test.

The partition is **signed off**: `signoff run signoff/mcr_port.toml` gives SIGNOFF PASS (30 checks) on run mcr_port-11,
which `make` rebuilt from commit 5e1a5bc and which reproduces mcr_port-09 to the last figure. The top is **not signed
off**. Its closure run mcr_top-11 (commit 5e1a5bc) holds the top's registers within about 11 ps of the partitions' at
global route, against about 111 ps in mcr_top-09, with no overflow and no setup miss after the repair there; its
detailed routing was still running when this status was written, so the top's sign-off figures below are those of
the routed mcr_top-09 unless the row names mcr_top-11. Every miss stands in `signoff/pending` with its figure.
`make signoff` was not run from a clean checkout for this release: the partition and the top were built by the
Makefile's rules in one working tree, and `.ci/run` was run on a clean clone.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, power-virus run | 8.0 cycles a flit | 8.0 | testbench `+test=workload`, sign-off bench |
| Latency, last beat to closing flit, 1 to 1028 dwords | 24 cycles | 23 on `u_port0` and `u_port7` | testbench `+test=latency` |
| Partition sign-off | SIGNOFF PASS | PASS, 30 checks | mcr_port-11 |
| Setup at SS, partition | 0 | +6.8 ps | sign-off, mcr_port-11 |
| Hold at SS and FF, partition | 0 | +20.1 and +4.3 ps (func and shift) | sign-off, mcr_port-11 |
| Skew, partition alone | 100 ps | 53.8 ps at SS | sign-off clocks, mcr_port-11 |
| Static IR drop, partition, sign-off | 0.6% | 0.49% (3.43 mV at 58.7 mW) | sign-off ir, mcr_port-11 |
| Static IR drop at 1.25 x virus power, partition, own map | 21 mV stacked over both levels | partition alone 15.4 mV (80.2 mW) | `scripts/ir_map.sh`, mcr_port-11 |
| Partition utilization, routed | 53% | 53.1% of the core (105.192 x 90.18 um) | `scripts/cell_report.sh`, mcr_port-11 |
| SLVT share | 32% of cells a level | partition 16.9% (mcr_port-11), top 21.1% (mcr_top-08) | `scripts/cell_report.sh` |
| Die area, top | at most 98,000 um2 | 97,092 um2 (970.92 x 100 um) | floorplan, mcr_top-11 |
| Global route overflow, top | 0 | 0 (usage 15.2%) | mcr_top-11 |
| Setup at SS, top, after the repair at global route | 0 | +0.1 ps | flow, mcr_top-11 |
| Clock arrival at global route, SS | top within the partitions' spread | partitions' registers about 605 ps, the top's `clk` registers 596.9 to 631.2 ps (mean 616.0), `axi_clk` 619.8 to 625.6 ps | separate session on the global route, mcr_top-11 |
| Setup and hold, top, routed | 0 | setup -81.9 ps at SS, hold -18.1 ps at FF (open) | sign-off, mcr_top-09 |
| Flat timing across the hierarchy | 0 | setup -24.7 ps at SS, hold -72.1 ps at FF (open) | `scripts/flat_timing.sh`, mcr_top-09 |
| Skew across all registers | 100 ps | `clk` 208.4 ps at SS (open) | `scripts/flat_timing.sh`, mcr_top-09 |
| Static IR drop, top, sign-off | 1.8% | VDD 11.9%, VSS 2.4% (open) | sign-off ir, mcr_top-09 |
| Scan shift through every chain, final netlists | pass | partition 4 chains, 3,166 bits (mcr_port-11); top 36 chains, 38,352 bits (mcr_top-08) | `scripts/scan_shift.sh` |
| No unknown control output after reset (Icarus) | pass | partition (mcr_port-11) and top (mcr_top-08) pass on their routed netlists | `scripts/reset_xcheck.sh` |
| RTL coverage (lines, branches) | 90% | 100%, 99.4% at the top; 100%, 100% in the partition | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30 and 20 of 20; partition 100% and 95% | sign-off mutants |

## Outline at RTL freeze

The routed partition of mcr_port-07 has 3,631.6 um2 of cells, 43.0 um2 of tap cells and 1,123.6 um2 of SRAMs. At the
height that the strip fixes (90.18 um, core 88.02 um), a utilization of 53% needs a core of 9,053 um2, so the
partition is **105.192 x 90.18 um (9,486.2 um2)**. The top's die is **970.92 x 100 um (97,092 um2)**, from
8 x 105.192 + 6 x 4.104 + 90.072 + 2 x 7.344 um, with every position on a 0.432 um grid so that the mirrored
partitions' pins stay on the top's tracks.

## Sign-off and own checks

`signoff run signoff/mcr_port.toml` ends in SIGNOFF PASS (mcr_port-09). The top's last full sign-off run is that of the
first full pass (mcr_top-08, SIGNOFF FAIL); its misses are slack, electrical, clocks, routing, lvs, drc and ir, each
with its figure in `signoff/pending`. The closure floorplan of mcr_top-09 removes their main causes: the top's logic
now fits its centre region and global routing has no overflow, the north strip's port buffers sit under their own M6
pair, the clock reaches the partitions over a trunk balanced by construction, and the bump pads are drawn as strap
pieces within M9's width limit.

![top at global route](doc/images/mcr_top_09_global_route.png)

The top of mcr_top-09 at global route: the top's own cells held in the 90 um centre region between the grey partitions,
and only repeaters and port buffers in the band below them. The routed top of the first full pass (mcr_top-08) is
`doc/images/mcr_top_routed.png`.

The project's own checks, which the command does not make, are in `scripts/`: flat timing and skew across
the hierarchy (`flat_timing.sh`), the SLVT share, utilization and outline (`cell_report.sh`), static IR maps of the
virus run scaled to 1.25 times its power and stacked over both levels (`ir_map.sh`), the scan shift (`scan_shift.sh`)
and the four-state reset simulation (`reset_xcheck.sh`). Each fails on a bad input (tests/cases) and when it cannot
run. `doc/power_integrity.rst` holds the IR maps before and after the hot-spot fixes.

## Tools

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys, OpenROAD, OpenSTA, Verilator and Icarus Verilog,
Python with numpy (the IR maps), and `rumur` (Debian package) for the protocol models.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition through global placement, `signoff --early` at both levels, and the floorplan check. `.ci/run` installs what is missing and calls it. |
| `make signoff` | Both levels from a clean checkout to GDS, the hand-off views, `signoff run` of both levels, then the own checks (`make checks`). |
| `make views` | Hand-off views of both levels under `build/views/`: GDS, LEF, Liberty at SS, TT and FF (one corner a session), netlist, SPEF and SDC. |
| `make port-route`, `make top-route` | A level through the clock tree, routing, fill and GDS. |
| `make views-commit` | `make views`, then copies the small views (LEF, Liberty, SDC) and the manifest into `views/`, where sign-off's `rebuilt` check compares them with a fresh build. |
| `make port-eco`, `make top-eco` | The ECO on a routed level (`flow/eco.tcl`): a session at SS, one at FF, then detailed routing, fill and GDS. Neither is part of `make signoff`, because neither level needs it (see Status). |
| `make pictures` | The routed pictures of both levels and the top's global-route congestion map. |
| `make ir-pictures` | IR maps of both levels from their last sign-off runs. |
| `make model` | Runs both Murphi models (about 5 minutes). |

Every stage depends on a stamp of its inputs' content, so a stage is redone when the content of its inputs changes.
Thread counts are pinned, because the tools repeat a run exactly only at the same count: the partition runs at 6, the
top at 8 up to placement and at 12 from the clock tree on. The partition takes about 2 hours to GDS (mcr_port-11) and
the top about 4 hours, most of it in detailed routing (mcr_top-11).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module a file; `rtl/macros/` holds the project's model of the SRAM macro |
| `tb/` | The top-level testbench and its reference model |
| `model/` | Murphi models of the credit protocol and the credit pipeline |
| `constraints/` | SDC of each level, both modes |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks of each level: floorplans, power grids and bumps, scan stitch, clock tree hooks and the top's clock trunk, ECOs, the views of both levels |
| `scripts/` | The project's own checks: floorplan, scan shift, reset four-state simulation, flat timing and skew, cell report (SLVT share, utilization, outline), static IR maps; the view builder and pictures |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, budgets, power integrity, review table, verification, models, scan |
| `views/` | The committed hand-off views of both levels (LEF, Liberty a corner, SDC a mode) and the manifest of every view, written by `make views-commit` |
| `tests/cases/` | Bad inputs on which the own checks are seen to fail |
| `runs/` | The table of runs and a record of each run that decided something |
