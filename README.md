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

**Release 1.0.** It holds the frozen RTL (commit 97794de, the last change to `rtl/`), the routed and signed-off
layouts of both levels (partition run mcr_port-11, top run mcr_top-13), the hand-off views of both levels in `views/`,
and the integration notes and the power-integrity record in `doc/`. A later change to the RTL needs a reason from a
report, a review or a failing test.

How the release was signed off:

- `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12` ran once from a clean clone of commit ec29ae7 in 58 min 13 s.
  `build/` was linked to the folder that holds the routed layouts, and every stage's content stamp matched, so it
  rebuilt nothing and ran the partition's sign-off, then the top's with the own checks beside it. Partition: SIGNOFF
  PASS (28 checks passed). Top: SIGNOFF PASS (29 checks passed). In the clone, `lock` had no lock to compare and
  `record` wrote `runs/signoff.csv` instead of comparing it, so both read N/A. The make target ended with exit code 1
  because the project's own flat timing fails (below); every other own check passed. `runs/signoff.csv` holds that
  run's figures.
- Then `signoff run --release` at both levels on commit 669dc89, which holds that record: **SIGNOFF PASS** at both,
  the partition with 30 checks passed (17 min 50 s) and the top with 31 (51 min 17 s), `lock`, `levels` and `record`
  among them. Nothing was open in either run. The record of both runs is in `runs/` (release-1.0).
- Neither level was rebuilt from an empty `build/` for the sign-off runs. Afterwards the partition alone was rebuilt
  from an empty `build/` at another path (run mcr_port-12, 119 min at 6 threads): its layout files, flow figures and
  views match mcr_port-11, except 1,392 header bytes of the GDS view, not looked into. The top was not rebuilt; its
  synthesis there numbered Yosys's anonymous nets differently, so it was not shown to repeat from another path. The
  release record in `runs/` gives the details.
- `.ci/run` exited with code 0 on a clean clone of commit 4b73386 in 14 min 6 s, with an empty HOME, at nice 19
  and with no other run on the machine. The commits after it change only documents.

What is still open, with its reason (each stands in `signoff/pending` or is named here):

- **Flat timing across the hierarchy misses by 8.4 ps.** The project's flat timing, which times the partitions through
  their netlists with the constraints' 5% derate on every cell and net, reads setup -8.4 ps at SS on `eg_ready[6..7]`
  into `u_port6` and `u_port7` and hold -8.3 ps at FF on `scan_in` and `cr_valid` into the partitions. Sign-off
  passes the same paths because it times the partitions through their Liberty views, and `write_timing_model` writes
  those views without the derate: a view written with every derate at 1.0 is byte-identical. With the partitions' own
  cells and nets underated, flat timing gives sign-off's setup (+25.0 ps) and SS hold (+26.4 ps) and no miss. The
  misses are therefore real under the constraints' variation model, and the top's sign-off PASS rests on views that
  leave the variation inside the partitions out. Mending them needs the partition's input budgets or the top's
  routing changed, and was not done. The integration notes (Timing views) tell the switch to time the block flat or
  to add its own margin.
- **One clock-gate mutant survives** (draw 10, `u_port6.u_lane.fan_out_cg_open` stuck at 1): an open clock gate loads
  registers that no output reads while they are idle. Compared cycle by cycle with the unmutated design over all
  twelve bench runs, no output of the block differs, so no test of the outputs catches it.
- Scan chain 35 runs from `axi_clk` flops into `clk` flops without a lockup; shift hold across it passes in sign-off.
- The routed ECO stages (`make port-eco`, `make top-eco`) are not part of `make signoff`; the top's ECO there is the
  threshold-voltage hold swap, which needs no routing.

Every figure in the table below, except the global route overflow (the flow's own figure of mcr_top-13), was measured
again by the `make signoff` run of commit ec29ae7: sign-off's figures by its two `signoff run`s (also in
`runs/signoff.csv`), the two testbench figures by the benches that sign-off runs, and the own checks' figures by its
`make checks`. The Run column names the layout that they were measured on.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, power-virus run | 8.0 cycles a flit | 8.0 | testbench `+test=workload`, sign-off bench |
| Latency, last beat to closing flit, 1 to 1028 dwords | 24 cycles | 23 on `u_port0` and `u_port7` | testbench `+test=latency` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (`make signoff`, ec29ae7); release bars SIGNOFF PASS, 30 checks (669dc89) | mcr_port-11 |
| Setup at SS, partition | 0 | +6.8 ps | sign-off, mcr_port-11 |
| Hold at SS and FF, partition | 0 | +20.1 and +4.3 ps (func and shift) | sign-off, mcr_port-11 |
| Static IR drop, partition, sign-off | 0.6% | 0.49% (3.43 mV at 58.7 mW) | sign-off ir, mcr_port-11 |
| Partition utilization, routed | 53% | 53.1% of the core (105.192 x 90.18 um) | `scripts/cell_report.sh`, mcr_port-11 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (`make signoff`, ec29ae7); release bars SIGNOFF PASS, 31 checks (669dc89) | mcr_top-13 |
| Setup at SS, top | 0 | +25.0 ps | sign-off, mcr_top-13 |
| Hold at SS and FF, top | 0 | +26.4 ps and +0.57 ps (func and shift) | sign-off, mcr_top-13 |
| Slew, top, ports and partition pins included | 0.32 ns | 0.244 ns at worst (`input768/A`, SS) | sign-off electrical, mcr_top-13 |
| Port-register skew and clock-pin slew, top | 47.1 ps, 60 ps | 17.7 ps (SS), 24.2 ps (TT) | sign-off clocks, mcr_top-13 |
| Static IR drop, top, sign-off | 1.8% | VDD 0.50% (3.52 mV), VSS 0.51% (3.54 mV) at 489.2 mW | sign-off ir, mcr_top-13 |
| Static IR drop at 1.25 x virus power, own map | 21 mV stacked over both levels | 16.8 mV (VSS), 15.0 mV (VDD); partition alone 15.4 mV | `scripts/ir_map.sh`, mcr_port-11 and mcr_top-13 |
| Skew across all registers, `clk` and `axi_clk` | 100 ps | `clk` 77.4 ps at SS and 61.0 ps at FF, `axi_clk` 5.1 ps | `scripts/flat_timing.sh`, mcr_top-13 |
| Flat timing across the hierarchy | 0 | setup -8.4 ps at SS, hold -8.3 ps at FF, on inputs into the partitions (open; sign-off's views carry no derate) | `scripts/flat_timing.sh`, mcr_top-13 |
| SLVT share | 32% of cells a level | partition 16.9%, top 22.3% | `scripts/cell_report.sh`, mcr_port-11 and mcr_top-13 |
| Die area, top | at most 98,000 um2 | 97,092 um2 (970.92 x 100 um) | sign-off goals, mcr_top-13 |
| Global route overflow, top | 0 | 0 (usage 15.1%) | mcr_top-13 |
| Router violations, top | 0 | 0 | sign-off routing, mcr_top-13 |
| DRC, top | no class beyond a stock block's | pass, on 196 of the die's 980 windows the deck draws (41 min) | sign-off drc, mcr_top-13 |
| Scan shift through every chain, final netlists | pass | partition 4 chains, 3,166 bits; top 36 chains, 38,352 bits | `scripts/scan_shift.sh`, mcr_port-11 and mcr_top-13 |
| No unknown control output after reset (Icarus) | pass | partition and top pass on their routed netlists | `scripts/reset_xcheck.sh`, mcr_port-11 and mcr_top-13 |
| RTL coverage (lines, branches) | 90% | 100%, 99.4% at the top; 100%, 100% in the partition | sign-off coverage, mcr_top-13 and mcr_port-11 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30 and 20 of 20; partition 100% and 95% | sign-off mutants, mcr_top-13 and mcr_port-11 |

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
