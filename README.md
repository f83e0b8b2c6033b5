# Rowanberry-MCR

Rowanberry-MCR is the flit-mode multicast replicator of a PCIe 6.0 switch. It takes multicast TLPs from the switch's
central buffer on a 256-bit link, looks up each group's port mask, checks and debits the flow-control credits of every
destination port in one cycle, and copies the TLP to eight x4 egress ports. Each port packs its copies into its own
256-byte flits, with its own sequence number, CRC-64 and Reed-Solomon check bytes, and sends one flit every 8 cycles.
The block is built in ASAP7 at 1.0625 GHz (941 ps) as a top, `mcr_top`, and eight copies of one hardened partition,
`mcr_port`, each with four 128 x 64 two-port SRAMs.

![routed top](doc/images/mcr_top_routed.png)

The routed top of mcr_top-13: the eight partitions in grey, the top's own cells in the 90 um centre region between
`u_port3` and `u_port4`, coloured by unit, and the band along the south edge with only repeaters, port buffers and the
clock trunk. Its global-route congestion map, drawn from the router's own gcell usage (the partitions count as full):

![top congestion](doc/images/mcr_top_congestion.png)

## Status

**Not signed off.** By the project's definition the block is signed off when one `make signoff` gives SIGNOFF PASS at
every level and the project's own checks pass. The present layouts do not: the partition's sign-off ends in SIGNOFF
OPEN, with 41 to 51 pins over the 0.32 ns slew limit (worst 0.337 ns at FF, run mcr_port-13), and the top's layout
(mcr_top-14) is being routed; its sign-off and the own checks have not run on it yet.

This state holds the RTL of commit 431d3da, the last change to `rtl/`. It mends two faults of release 1.0's RTL:
`in_ready` and `eg_valid` were high in the first cycle in which the core logic is in reset, and a read taken by the
AXI4-Lite slave waited without bound behind a stream of writes. `in_ready` and `eg_valid` are now low from the edge at
which the reset reaches the logic (edge 4), and a read is answered after at most two writes (the specification,
Resets and Registers). The bench runs `reset_edge` and `read_waits`, and the core reset monitor that now checks from
edge 4, fail on release 1.0's RTL and pass on this one (doc/verification.rst). Both levels were built again from an
empty build folder on this machine: the partition as mcr_port-13 (60 min at 12 threads), the top as mcr_top-14.
Release 1.0 (commit 115d71c) signed off the layouts of the earlier RTL (mcr_port-11, mcr_top-13); its record stays in
`runs/`.

Measured so far on the present layouts:

- Partition, `signoff run signoff/mcr_port.toml --record -j 4` by hand on mcr_port-13: SIGNOFF OPEN, 28 checks passed,
  `electrical` open (the slew row in `signoff/pending`), `record` N/A as it wrote `runs/signoff.csv`. Setup +0.87 ps at
  SS, hold +5.3 ps at FF and +20.5 ps at SS, IR drop 0.36% (VDD) and 0.42% (VSS) at 58.5 mW, coverage 100% of lines
  and branches, mutants 30 of 30 and 19 of 20.
- Top benches (`make bench-top` at commit 431d3da): lock, design, bench, coverage and mutants pass; 100% of lines and
  99.4% of branches, mutants 29 of 30 and 20 of 20; throughput 8.0 cycles a flit; a read behind at most 2 writes.

What is open, with its reason (each stands in `signoff/pending` or is named here):

- **Partition slew.** Two nets of the egress register's load enable, 113 and 108 loads on one BUFx10 each, reach
  0.337 ns at FF. A slew ECO on the routed partition (`flow/eco.tcl` step `slew`, run by `make port-route` at commit
  1ce905e) split them, but put `eg_ready`'s path at -8.28 ps at SS, left 3 pins at 0.321 ns, and on its views the top's
  global routing ended with 375 overflow, so it was taken back (runs/mcr_port-13). Mending it needs a new run of both
  levels.
- **Flat timing across the hierarchy** missed by 8.4 ps (setup at SS) and 8.3 ps (hold at FF) on release 1.0's layouts,
  because sign-off times the partitions through views that `write_timing_model` writes without the constraints'
  derate (doc/integration.rst, Timing views). Not yet measured on mcr_top-14.
- **One clock-gate mutant survives** (draw 10, `u_port6.u_lane.fan_out_cg_open` stuck at 1): an open clock gate loads
  registers that no output reads while they are idle; no output of the block differs in any cycle of the twelve runs.
- Scan chain 35 runs from `axi_clk` flops into `clk` flops without a lockup; shift hold across it passed in sign-off
  of release 1.0.
- The full ECO targets (`make port-eco`, `make top-eco`) are not part of `make signoff` or CI, and the present
  layouts do not need them (Building and testing).
- The figures in the integration notes, the power-integrity note and the top budgets come from mcr_top-13 and
  mcr_port-11 unless they name a later run.

## Outline at RTL freeze

The routed partition of mcr_port-07 has 3,631.6 um2 of cells, 43.0 um2 of tap cells and 1,123.6 um2 of SRAMs. At the
height that the strip fixes (90.18 um, core 88.02 um), a utilization of 53% needs a core of 9,053 um2, so the
partition is **105.192 x 90.18 um (9,486.2 um2)**. The top's die is **970.92 x 100 um (97,092 um2)**, from
8 x 105.192 + 6 x 4.104 + 90.072 + 2 x 7.344 um, with every position on a 0.432 um grid so that the mirrored
partitions' pins stay on the top's tracks.

## Sign-off and own checks

`signoff run signoff/mcr_port.toml` ends in SIGNOFF PASS (mcr_port-11), and `signoff run signoff/mcr_top.toml` in
SIGNOFF PASS (mcr_top-13), both in the `make signoff` run of commit ec29ae7. The project's own open items are in `signoff/pending` with their figures, and the record of
mcr_top-13 in `runs/` gives the causes and fixes of the top's last misses.

![routed partition](doc/images/mcr_port_routed.png)

The routed partition of run mcr_port-11, the signed-off layout, cells coloured by unit over the grey filler: the four
SRAMs as two back-to-back pairs on the south side, the lane registers at the east (inner) edge, and the egress
registers under the north edge.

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
| `make top-route` | The top through the clock tree, routing, fill, the hold swaps at FF on the routed database (`flow/hold_swap.tcl`) and GDS. |
| `make views` | Hand-off views of both levels under `build/views/`: GDS, LEF, Liberty at SS, TT and FF (one corner a session), netlist, SPEF and SDC. |
| `make port-route` | The partition through the clock tree, routing, fill and GDS, then the slew ECO on the routed partition (`flow/eco.tcl`, step `slew`): the nets over a slew or capacitance limit at FF split by buffers, every net routed again from its guides, the final report and GDS written again. |
| `make views-commit` | `make views`, then copies the small views (LEF, Liberty, SDC) and the manifest into `views/`, where sign-off's `rebuilt` check compares them with a fresh build. |
| `make port-eco`, `make top-eco` | The full ECO on a routed level (`flow/eco.tcl`, steps `slow`, `fast`, `route`): a session at SS, one at FF, then detailed routing, fill and GDS, in the flow's `eco` variant. The present layouts do not need them, and neither is part of `make signoff` or CI. They were last run on mcr_port-10 and mcr_top-12; their steps are unchanged since commit 215631a, and they have not been run on the present layouts. |
| `make pictures` | The routed pictures of both levels and the top's global-route congestion map. |
| `make ir-pictures` | IR maps of both levels from their last sign-off runs. |
| `make model` | Runs both Murphi models (about 5 minutes). |

Every stage depends on a stamp of its inputs' content, so a stage is redone when the content of its inputs changes.
Thread counts are pinned, because the tools repeat a run exactly only at the same count: the partition runs at 6, the
top at 8 up to placement and at 12 from the clock tree on. The partition took 2 h 40 min to GDS beside the top's runs
(mcr_port-11), and the top 1 h 47 min from the floorplan to GDS, 1 h 16 min of it in detailed routing (mcr_top-13, third
start).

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
