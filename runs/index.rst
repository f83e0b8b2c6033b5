Runs
====

Every implementation run at both levels, at 941 ps. Up to mcr_port-06 and mcr_top-06, WNS and TNS are setup at SS in
mode ``func`` with ideal clocks, after placement (GR: with global-route parasitics in a separate session). Later runs
give the figures of their last stage, as their column says. Records of the runs that decided something are beside this
page, under the run's name. The sign-off of release 1.0, on the layouts of mcr_port-11 and mcr_top-13, is recorded
in release-1.0.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - GR overflow
     - DRC
     - Cell area (um2)
     - Decided
   * - mcr_port-01
     - stand-in
     - global placement
     - +28.6
     - 0
     - not run
     - not run
     - not run
     - 1,577
     - mode-dependent bounds on ``rst_n`` and the test pins
   * - mcr_port-02
     - RTL, flit path partial
     - global placement
     - +99.1 (GR +34.8)
     - 0
     - not run
     - 0
     - not run
     - 3,370
     - outline 99.576 x 90.18 um, scan cells sizable
   * - mcr_port-03
     - RTL
     - global placement
     - +78.2 flat, +133.7 hierarchical (GR +55.8, +46.8)
     - 0
     - not run
     - 0
     - not run
     - 3,272 flat
     - flat synthesis
   * - mcr_port-04
     - RTL, final
     - global placement
     - +82.8 (GR +68.7)
     - 0
     - -1.3 at FF, unrepaired
     - 0
     - not run
     - 3,275 and 1,124 of SRAMs
     - outline 96.552 x 90.18 um, chains stitched
   * - mcr_port-05
     - RTL, final
     - global placement
     - +82.8
     - 0
     - not run
     - not run
     - not run
     - 3,318 and 1,124 of SRAMs
     - the same result from ``make port-place``
   * - mcr_port-06
     - RTL, final
     - detailed routing, stopped in pass 1
     - -150.1 after the tree (constraints not read again)
     - -38,012.8
     - not repaired
     - 0
     - 9,568 after pass 0
     - not recorded
     - what the tree and routing need next
   * - mcr_port-07
     - RTL, final
     - GDS, full sign-off
     - +8.2 routed, own STA; sign-off +9.6
     - 0
     - +17.2 at SS, +5.1 at FF (func); -3.3 at FF (shift)
     - 0
     - 0 router markers; DRC deck passed
     - 3,631.6 and 1,124 of SRAMs
     - tree hooks, SRAM clock buffers, reset input delay from the ideal edge
   * - mcr_port-08
     - mcr_port-07 routed
     - ECO, stopped in detailed routing
     - not reached
     - not reached
     - not reached
     - incremental
     - DRT-1231 in every round
     - not recorded
     - the ECO does not land; mcr_port-07 stands
   * - mcr_top-01
     - stand-ins
     - global placement
     - +24.2
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - core inset, bump pins, mode-dependent bounds
   * - mcr_top-02
     - RTL, 64 entries
     - global placement
     - +27.9
     - 0
     - not run
     - not run
     - not run
     - 4,309 (placer)
     - no clock latency in a view without a tree
   * - mcr_top-03
     - RTL, 64 entries
     - global placement
     - +10.3
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - die follows the partition, 870.816 x 100 um
   * - mcr_top-04
     - RTL, 64 entries
     - global placement
     - -83.6 (band region)
     - -654.2
     - not run
     - not run
     - not run
     - not recorded
     - no placement region for the AXI slave
   * - mcr_top-05
     - RTL, 64 entries
     - placement repair
     - -29.7
     - -162.8
     - not run
     - not run
     - not run
     - not recorded
     - stitched chains at the top, repair after the stitch
   * - mcr_top-06
     - RTL, 32 entries
     - placement repair
     - -9.5
     - -29.5
     - not run
     - not run
     - not run
     - not recorded
     - ``GROUP_ENTRIES`` = 32
   * - mcr_top-07
     - RTL, 32 entries
     - clock tree, stopped in repair
     - not recorded
     - not recorded
     - not repaired
     - not run
     - not run
     - not recorded
     - tree only on views of the routed partition
   * - mcr_top-08
     - RTL, 32 entries
     - GDS, dirty (detailed routing capped at four passes)
     - -238.0 at global route, flow's mode
     - -13,560.1
     - -29.9 at global route, after 3,012 hold buffers
     - 569
     - 425 router violations
     - not recorded
     - axi_clk delayed to clk, own global route, band row dropped
   * - mcr_port-09
     - RTL, frozen
     - GDS, SIGNOFF PASS
     - +6.8 at SS, sign-off
     - 0
     - +4.3 at FF, +20.1 at SS, after 2,283 hold buffers
     - 0
     - 0
     - 3,689.7
     - outline 105.192 x 90.18 um, SRAM grid halo, M5 at 3.6 um, balanced tree levels
   * - mcr_port-10
     - ECO on mcr_port-07
     - GDS, ECO routed clean
     - +10.8 at SS, sign-off timing
     - 0
     - +7.4 at FF (func and shift), 219 hold buffers
     - 0
     - 0
     - not recorded
     - every wire destroyed and routed again from guides cures DRT-1231
   * - mcr_top-09
     - RTL, frozen
     - GDS, routed clean (0 violations), sign-off without the DRC deck
     - -81.9 at SS, sign-off (-79.0 at global route, flow's mode)
     - -777.1 (end of repair after global route)
     - -18.1 at FF on one endpoint, sign-off; 3,896 hold buffers after the tree
     - 0
     - not run
     - not recorded
     - centre region of 90 um, trunk to the partitions, upper grid for the bumps; three causes of the clock imbalance
   * - mcr_top-10
     - RTL, frozen
     - three starts from the placement of mcr_top-09, each stopped after the repair after the tree
     - -1,134.4 after the tree (slave moved at the tree)
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - delay lines sized after the trunk copies are drawn; the slave is moved after global placement, not at the tree
   * - mcr_port-11
     - RTL, frozen
     - GDS, SIGNOFF PASS (30 checks)
     - +6.8 at SS, sign-off
     - 0
     - +4.3 at FF, +20.1 at SS, 2,283 hold buffers
     - 0
     - 0
     - 3,689.7
     - ``make`` on a new machine rebuilds mcr_port-09 to the last figure and byte for byte in its views
   * - mcr_port-12
     - RTL, frozen
     - GDS, not signed off (a rebuild check)
     - same as mcr_port-11 (logs identical)
     - 0
     - same as mcr_port-11
     - 0
     - 0
     - 3,689.7
     - ``make port-route`` from an empty build folder at another checkout path repeats mcr_port-11; GDS view differs in 1,392 header bytes (release-1.0)
   * - mcr_port-13
     - RTL of 431d3da
     - GDS, sign-off SIGNOFF OPEN (28 checks pass, slew open)
     - +0.87 at SS, sign-off
     - 0
     - +5.3 at FF, +20.5 at SS, sign-off
     - 0
     - 0
     - 3,641.6
     - 12 threads; a slew ECO split the two nets over the limit but cost -8.28 ps of setup and the top's global routing, and was taken back
   * - mcr_port-14
     - RTL of 431d3da
     - GDS, ``make signoff``: SIGNOFF PASS (29 checks)
     - +5.9 at SS, sign-off
     - 0
     - +5.3 at FF, +26.4 at SS, sign-off; 1,583 hold buffers after the tree, 141 after global route
     - 0
     - pass
     - 3,661.9
     - nets held to 64 loads in repair (no pin over the slew limit, worst 0.274 ns) and setup repaired 10 ps above the bar
   * - mcr_port-15
     - RTL of 431d3da
     - GDS, ``make signoff`` from a clean checkout (commit 446d67a): SIGNOFF PASS (29 checks)
     - +5.9 at SS, sign-off
     - 0
     - +5.3 at FF, +26.4 at SS, sign-off; 1,583 hold buffers after the tree, 141 after global route
     - 0
     - pass
     - 3,661.9
     - an empty build folder at another checkout path repeats mcr_port-14: every compared view equal but the GDS hash, whose committed value held the dates (record: mcr_top-17)
   * - mcr_top-11
     - RTL, frozen
     - GDS, routed clean (second attempt), sign-off: 26 checks pass, and drc in a run of its own
     - -87.5 at SS, sign-off, ``s_axi_rdata[24]`` (+0.1 at global route, flow's mode)
     - -98.2 at SS, sign-off (two endpoints)
     - +4.8 at FF, sign-off; 2,209 hold buffers after the tree, 223 after global route
     - 0
     - pass
     - 4,486.0
     - core reset select moved with the synchronizer; trunk at double spacing only (double width left 63 Rect Only violations)
   * - mcr_top-12
     - ECO on mcr_top-11
     - ECO sessions done, detailed routing stopped in its second pass
     - +2.5 at SS, the ECO's estimate (-87.5 as routed)
     - 0 (estimate)
     - +10.0 at FF (estimate), 51 hold buffers
     - not run
     - not run
     - not recorded
     - the ECO's sizing mends the top's setup and slew misses; its route needs a window of its own
   * - mcr_top-13
     - RTL, frozen
     - GDS, routed clean, hold mended by threshold-voltage swaps, sign-off: SIGNOFF PASS (31 checks)
     - +25.0 at SS, sign-off
     - 0
     - +0.57 at FF, sign-off (-3.76 before 52 swaps); 2,218 hold buffers after the tree, 169 after global route
     - 0
     - pass
     - 4,544.4
     - supply pins as pieces and strip straps close the top's IR (0.50%, 0.51%); output ports buffered at their pins
   * - mcr_top-14
     - RTL of 431d3da
     - GDS, routed clean (third start), 4 hold swaps, sign-off: 28 checks pass, slack fails, levels open
     - -1.7 at SS, sign-off, ``eg_ready[6..7]`` into ``u_port6`` and ``u_port7``
     - -3.0 at SS, sign-off (two endpoints)
     - +1.4 at FF, +25.7 at SS, sign-off; 2,257 hold buffers after the tree, 81 after global route
     - 0
     - pass
     - 4,532.1
     - the top's second start, on the views after the partition's slew ECO, ended global routing with 375 overflow, so the ECO was taken back
   * - mcr_top-15
     - RTL of 431d3da
     - GDS, routed clean, trunk balanced by 4 swaps, ``make signoff``: SIGNOFF PASS (30 checks)
     - +27.4 at SS, sign-off
     - 0
     - +2.3 at FF, +21.8 at SS, sign-off; 2,273 hold buffers after the tree, 102 after global route
     - 0
     - pass
     - 4,530.3
     - the trunk's halves evened at SS after routing (gap 19.5 to -3.2 ps); flat hold at FF still misses by 5.9 ps
   * - mcr_top-16
     - RTL of 431d3da
     - GDS, routed clean, 6 hold buffers routed on the routed database, ``make signoff``: SIGNOFF PASS (30 checks)
     - +4.0 at SS, sign-off
     - 0
     - +2.0 at FF, +22.9 at SS, sign-off; 2,345 hold buffers after the tree, 91 after global route
     - 0
     - pass
     - 4,538.2
     - views with the derate's loss and undriven inputs; flat timing passes (setup +0.8 ps, hold +1.7 ps)
   * - mcr_top-17
     - RTL of 431d3da
     - GDS, ``make signoff`` from a clean checkout (commit 446d67a): SIGNOFF FAIL, 29 checks pass, ``rebuilt`` fails on the manifest's GDS hashes
     - +4.0 at SS, sign-off
     - 0
     - +2.0 at FF, +22.9 at SS, sign-off; 2,345 hold buffers after the tree, 91 after global route
     - 0
     - pass
     - 4,538.2
     - an empty build folder at another checkout path repeats mcr_top-16, hold-buffer step included: every compared view equal but the GDS hash, whose committed value held the dates

The routed top of mcr_top-08, with the partitions as grey blocks and the centre region between ``u_port3`` and
``u_port4``, drawn by ``make pictures``:

.. image:: ../doc/images/mcr_top_routed.png
