mcr_port-14: the partition with a fanout bound in repair and a setup margin
===========================================================================

The partition was built by ``make port-route`` from synthesis on the RTL of commit 431d3da, the same as mcr_port-13's,
at 12 threads, with two flow changes of commit fbb3add:

* ``flow/mcr_port/fanout.tcl``, sourced before the repair after placement and before the one after global routing,
  sets a fanout bound of 64 loads for ``repair_design``. In mcr_port-13 the two nets over the slew limit had 113 and
  108 loads on one BUFx10 each, and they reached 0.331 ns at SS once routed where the placement estimate read 0.162 ns
  for the same net, so the flow's 20% slew margin could not see them.
* ``SETUP_SLACK_MARGIN = 10`` for the partition's timing repair, since mcr_port-13 met setup by 0.87 ps.

The flow took 83 min, 63 of them in detailed routing, with a second run of the same commit beside it for the whole
time (below).

Flow
----

The repair after placement found 17 slew and 29 fanout violations and inserted 82 buffers in 41 nets. The clock tree
repair inserted 1,583 hold buffers and ended at -7.2 ps of setup on its placement estimate. Global routing ended
without overflow (294,855 um); its repair buffered 19 nets, inserted 141 hold buffers and ended at +12.9 ps of setup
on global-route parasitics (``u_flit_out.u_out_gate.u_icg/ENA``). Detailed routing went from 9,045 violations after its
first pass to 1,871, 1,365, 130, 39, 30, 11, 11 and none, with 252,565 um of wire and 297,488 vias.

A variant with a bound of 96 loads (``MCR_MAX_FANOUT=96``, in a folder of its own, at 12 threads) ran beside it. Timed
with the flow's own SPEF in a session of one corner, it reached +10.2 ps of setup at SS, +5.2 ps of hold at FF and no
pin over the slew limit at SS or FF; the committed bound of 64 gave +5.9 ps, +5.3 ps and none. The variant was not
signed off and its layout was not used.

Sign-off
--------

``signoff run signoff/mcr_port.toml -j 4``, by hand, while the top was placed: 29 checks passed. ``electrical`` failed
only because the pending slew row of mcr_port-13 still stood ("nothing fails under the pending row"); the row was then
removed (commit 4d4332e). The one ``make signoff`` of mcr_top-15 then gave SIGNOFF PASS (29 checks) with the same
figures:

=====================  =======================================================================
Item                   Figure
=====================  =======================================================================
Setup at SS            +5.94 ps, ``u_packer.count[3]`` to ``u_packer.held[140]``
Hold at FF, SS         +5.32 ps, +26.4 ps
Slew                   no pin over 0.32 ns; worst 0.274 ns at SS (``output989/A``), 0.247 ns at FF
Port-register skew     19.1 ps at SS (limit 47.05 ps)
IR drop, VDD and VSS   0.43% (3.0 mV) and 0.42% (2.93 mV) at 58.57 mW, limit 0.6%
drc, lvs, routing      pass
Cell area              3,661.9 um2
=====================  =======================================================================
