# Rowanberry-MCR

Rowanberry-MCR is the flit-mode multicast replicator of a PCIe 6.0 switch. It takes multicast TLPs from the switch's
central buffer on a 256-bit link, looks up each group's port mask, checks and debits the flow-control credits of every
destination port in one cycle, and copies the TLP to eight x4 egress ports. Each port packs its copies into its own
256-byte flits, with its own sequence number, CRC-64 and Reed-Solomon check bytes, and sends one flit every 8 cycles.
The block is built in ASAP7 at 1.0625 GHz (941 ps) as a top, `mcr_top`, and eight copies of one hardened partition,
`mcr_port`, each with four 128 x 64 two-port SRAMs.

![routed top](doc/images/mcr_top_routed.png)

The routed top of mcr_top-17 (the picture drawn from it is byte-identical to mcr_top-16's): the eight partitions in
grey, the top's own cells in the 90 um centre region between `u_port3` and `u_port4`, coloured by unit, and the band
along the south edge with only repeaters, port buffers and the clock trunk. Its global-route congestion map, drawn
from the router's own gcell usage (the partitions count as full):

![top congestion](doc/images/mcr_top_congestion.png)

## Status

**Not signed off.** One `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10` ran in a clean clone of commit 446d67a
with an empty build folder (runs mcr_port-15 and mcr_top-17, 5 h 17 min; make exited with code 2, since the top's
sign-off failed). It built both levels from synthesis to GDS, and they repeat mcr_port-14 and mcr_top-16: every view
that sign-off compares is equal but the manifest's GDS hashes. The partition gave SIGNOFF PASS (29 checks). The top
gave SIGNOFF FAIL: 29 checks pass, and `rebuilt` fails on `views/manifest.tsv`, whose committed GDS hashes are of
streams that still held their dates of stream-out (since commit 446d67a every GDS is written with its dates cleared,
`scripts/gds_dates.py`). Every own check passed. Its figures are in `runs/signoff.csv`, and the miss stands in
`signoff/pending` (row clean_rebuild). The views of that run are now committed; no `make signoff` has yet run from a
clean checkout of a commit that holds them.

This state holds the RTL of commit 431d3da, the last change to `rtl/`. Release 1.0 (commit 115d71c) is not signed
off: its flat timing check failed.

The layouts are those of mcr_port-14 (`make port-route` at commit fbb3add) and mcr_top-16, as the clean run rebuilt
them (mcr_port-15, mcr_top-17). Against mcr_port-14, the partition's timing views, and with them the top, changed
twice (mcr_top-16):

- The views are written with every input undriven, and each input's setup and hold values are raised by what the
  constraints' derate costs its worst path inside the level (`flow/views.tcl`). The writer applies no derate and
  counts a driving cell into every arc, so the views of mcr_top-15 put the hold constraint of `eg_ready` 16.8 ps low
  at FF, and only flat timing saw the miss (-5.9 ps).
- On views that state it, the egress inputs into the partitions have a window of about 16 ps of setup at SS and 3 ps
  of hold at FF. After the flavour swaps, each endpoint still under the hold target gets a BUFx2 at its partition pin,
  and the input buffer that drives it alone moves to SLVT to spare setup (`flow/hold_buffer.tcl`, six buffers on
  `eg_ready[0..5]`, only their 12 nets routed again).

Flat timing now passes with setup +0.8 ps at SS and hold +1.7 ps at FF. These are the thinnest margins of the block.

What is open, with its reason (each stands in `signoff/pending` or is named here):

- **One clock-gate mutant survives** (draw 10, `u_port6.u_lane.fan_out_cg_open` stuck at 1): an open clock gate loads
  registers that no output reads while they are idle; no output of the block differs in any cycle of the twelve runs
  (release 1.0).
- Scan chain 35 runs from `axi_clk` flops into `clk` flops without a lockup; shift hold across it passes in sign-off.
- The hold-buffer step's detailed routing walks the whole top for 12 nets (36.5 min at 12 threads in mcr_top-17).
- The full ECO targets (`make port-eco`, `make top-eco`, `flow/eco.tcl` steps `slow`, `fast` and `route`, unchanged
  since commit 215631a) and the partition's slew step (`flow/eco.tcl` step `slew`, as run at commit 1ce905e on
  mcr_port-13 and taken back) are not part of `make signoff` or CI, and the present layouts do not use them.
- The integration notes' pin map, power and scan table, the power-integrity note and the top budgets come from
  mcr_top-13 and mcr_port-11 unless they name a later run.
- `.ci/run` exited with code 0 on a clean clone of commit 5e4389c in 20 min 58 s with an empty HOME, with nothing else
  running. The later commits change documents, records and the congestion picture.

Every figure below comes from the clean `make signoff` (mcr_port-15, mcr_top-17), except the latency and the read
bound, which come from Verilator runs of the bench at commit 431d3da.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, power-virus run | 8.0 cycles a flit | 8.0 | sign-off bench, `+test=workload` |
| Latency, last beat to closing flit, 1 to 1028 dwords | 24 cycles | 23 on `u_port0` and `u_port7` | testbench `+test=latency` (Verilator, commit 431d3da) |
| Read answered behind writes | 2 writes (the specification, Registers) | 2 | testbench `+test=read_waits` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | mcr_port-15 |
| Setup at SS, partition | 0 | +5.9 ps | sign-off, mcr_port-15 |
| Hold at SS and FF, partition | 0 | +26.4 and +5.3 ps | sign-off, mcr_port-15 |
| Slew, partition | 0.32 ns | 0.274 ns (SS), no pin over | sign-off electrical, mcr_port-15 |
| Static IR drop, partition, sign-off | 0.6% | VDD 0.43%, VSS 0.42% at 58.6 mW | sign-off ir, mcr_port-15 |
| Partition utilization, routed | 53% | 52.8% of the core (105.192 x 90.18 um) | `scripts/cell_report.sh`, mcr_port-15 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 29 checks pass, `rebuilt` fails on the manifest's GDS hashes | mcr_top-17 |
| Setup at SS, top | 0 | +4.0 ps (`eg_ready[1]` into `u_port1`) | sign-off, mcr_top-17 |
| Hold at SS and FF, top | 0 | +22.9 ps and +2.0 ps (func and shift; FF on `eg_ready[7]` into `u_port7`) | sign-off, mcr_top-17 |
| Slew, top, ports and partition pins included | 0.32 ns | 0.276 ns at worst (`u_ingress/_5990_/A2`, FF) | sign-off electrical, mcr_top-17 |
| Port-register skew, top | 47.1 ps | 14.9 ps (`clk`, SS) | sign-off clocks, mcr_top-17 |
| Static IR drop, top, sign-off | 1.8% | VDD 0.51% (3.6 mV), VSS 0.52% (3.6 mV) at 488 mW | sign-off ir, mcr_top-17 |
| Static IR drop at 1.25 x virus power, own map | 21 mV stacked over both levels | 18.1 mV; partition alone 16.7 mV | `scripts/ir_map.sh`, mcr_port-15 and mcr_top-17 |
| Skew across all registers, `clk` and `axi_clk` | 100 ps | `clk` 47.6 ps at SS and 46.3 ps at FF, `axi_clk` 8.4 ps at SS | `scripts/flat_timing.sh`, mcr_top-17 |
| Flat timing across the hierarchy | 0 | setup +0.8 ps at SS; hold +1.7 ps at FF, +25.7 ps at SS | `scripts/flat_timing.sh`, mcr_top-17 |
| SLVT share | 32% of cells a level | partition 22.0%, top 23.9% | `scripts/cell_report.sh`, mcr_port-15 and mcr_top-17 |
| Die area, top | at most 98,000 um2 | 97,092 um2 (970.92 x 100 um) | sign-off goals, mcr_top-17 |
| Global route overflow, top | 0 | 0 (usage 15.6%) | flow, mcr_top-17 |
| DRC, top | no class beyond a stock block's | pass (48 min) | sign-off drc, mcr_top-17 |
| Scan shift through every chain, final netlists | pass | partition 4 chains, 3,166 bits; top 36 chains, 38,423 bits | `scripts/scan_shift.sh`, mcr_port-15 and mcr_top-17 |
| No unknown control output after reset (Icarus) | pass | partition and top pass on their routed netlists | `scripts/reset_xcheck.sh`, mcr_port-15 and mcr_top-17 |
| RTL coverage (lines, branches) | 90% | 100%, 99.4% at the top; 100%, 100% in the partition | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30 and 20 of 20; partition 30 of 30 and 19 of 20 | sign-off mutants |

## Outline at RTL freeze

The routed partition of mcr_port-07 has 3,631.6 um2 of cells, 43.0 um2 of tap cells and 1,123.6 um2 of SRAMs. At the
height that the strip fixes (90.18 um, core 88.02 um), a utilization of 53% needs a core of 9,053 um2, so the
partition is **105.192 x 90.18 um (9,486.2 um2)**. The top's die is **970.92 x 100 um (97,092 um2)**, from
8 x 105.192 + 6 x 4.104 + 90.072 + 2 x 7.344 um, with every position on a 0.432 um grid so that the mirrored
partitions' pins stay on the top's tracks.

## Sign-off and own checks

The clean `make signoff` gave the results of the status above (mcr_port-15, mcr_top-17). The open items are in
`signoff/pending` with their figures; the records of mcr_port-14, mcr_top-16 and mcr_top-17 in `runs/` give their
causes.

![routed partition](doc/images/mcr_port_routed.png)

The routed partition of run mcr_port-15 (the same picture as mcr_port-14's), cells coloured by unit over the grey
filler: the four SRAMs as two back-to-back pairs on the south side, the lane registers at the east (inner) edge, and
the egress registers under the north edge.

The project's own checks, which the command does not make, are in `scripts/`: flat timing and skew across
the hierarchy (`flat_timing.sh`), the SLVT share, utilization and outline (`cell_report.sh`), static IR maps of the
virus run scaled to 1.25 times its power and stacked over both levels (`ir_map.sh`), the scan shift (`scan_shift.sh`)
and the four-state reset simulation (`reset_xcheck.sh`). Each fails on a bad input (tests/cases) and when it cannot
run. `make checks` runs them all. `doc/power_integrity.rst` holds the IR maps before and after the hot-spot fixes.

## Tools

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys, OpenROAD, OpenSTA, Verilator and Icarus Verilog,
Python with numpy (the IR maps), and `rumur` (Debian package) for the protocol models.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition through global placement, `signoff --early` at both levels, and the floorplan check. `.ci/run` installs what is missing and calls it. |
| `make signoff` | Both levels from a clean checkout to GDS, the hand-off views, `signoff run` of the partition and then of the top, with the own checks (`make checks`) beside the top's. `SIGNOFF_FLAGS=--release` runs the release bars, `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`. |
| `make top-route` | The top through the clock tree, routing, fill, the trunk balance at SS and the hold swaps at FF on the routed database (`flow/hold_swap.tcl`), hold buffers on the endpoints still under the target (`flow/hold_buffer.tcl`), and GDS. |
| `make views` | Hand-off views of both levels under `build/views/`: GDS, LEF, Liberty at SS, TT and FF (one corner a session), netlist, SPEF and SDC. |
| `make port-route` | The partition through the clock tree, routing, fill and GDS. |
| `make views-commit` | `make views`, then copies the small views (LEF, Liberty, SDC) and the manifest into `views/`, where sign-off's `rebuilt` check compares them with a fresh build. |
| `make port-eco`, `make top-eco` | The full ECO on a routed level (`flow/eco.tcl`, steps `slow`, `fast`, `route`): a session at SS, one at FF, then detailed routing, fill and GDS, in the flow's `eco` variant. The present layouts do not need them, and neither is part of `make signoff` or CI. They were last run on mcr_port-10 and mcr_top-12; their steps are unchanged since commit 215631a, and they have not been run on the present layouts. |
| `make pictures` | The routed pictures of both levels and the top's global-route congestion map. |
| `make ir-pictures` | IR maps of both levels from their last sign-off runs. |
| `make model` | Runs both Murphi models (about 5 minutes). |

Every stage depends on a stamp of its inputs' content, so a stage is redone when the content of its inputs changes.
Thread counts are pinned, because the tools repeat a run exactly only at the same count: the partition runs at 12, the
top at 8 up to placement and at 12 from the clock tree on. The partition took 60 min from synthesis to GDS alone
(mcr_port-13), and 83 min beside a second flow run (mcr_port-14); the top took 103 min from the partition's views to
GDS, 62 of them in detailed routing (mcr_top-15). In mcr_top-16 it took 104 min, and the hold-buffer step another
46 min. The clean `make signoff` (mcr_port-15, mcr_top-17) took 5 h 17 min at `SIGNOFF_CORES=10`: the partition 78
min, the top 136 min from the partition's GDS to its own (the hold-buffer step 41 of them), the views 13 min, and
sign-off with the own checks 90 min. In mcr_top-14 a restart repeated the first start to the first pass of detailed
routing, violation for violation.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module a file; `rtl/macros/` holds the project's model of the SRAM macro |
| `tb/` | The top-level testbench and its reference model |
| `model/` | Murphi models of the credit protocol and the credit pipeline |
| `constraints/` | SDC of each level, both modes |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks of each level: floorplans, power grids and bumps, scan stitch, clock tree hooks and the top's clock trunk, ECOs, the views of both levels |
| `scripts/` | The project's own checks: floorplan, scan shift, reset four-state simulation, flat timing and skew, cell report (SLVT share, utilization, outline), static IR maps; the view builder, the clearing of GDS dates after stream-out, and pictures |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, budgets, power integrity, review table, verification, models, scan |
| `views/` | The committed hand-off views of both levels (LEF, Liberty a corner, SDC a mode) and the manifest of every view, written by `make views-commit` |
| `tests/cases/` | Bad inputs on which the own checks are seen to fail |
| `runs/` | The table of runs and a record of each run that decided something |
