mcr_top-17 and mcr_port-15: both levels rebuilt by make signoff from a clean checkout
======================================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` ran in a clean clone of commit 446d67a at another path than
the working tree's, with ``build/`` a link to an empty folder. It built both levels from synthesis to GDS, wrote the
hand-off views, and ran sign-off of the partition, then of the top with the own checks beside it. Commit 446d67a holds
every change to the flow: the hold-buffer step as committed (``flow/hold_buffer.tcl``, with its DEF written before the
extraction) and the clearing of GDS dates (``scripts/gds_dates.py``). It holds the committed views of mcr_port-14 and
mcr_top-16. Beside it ran ``.ci/run`` at nice 19 for its first 20 minutes and one KLayout stream-out of 8 s (below);
nothing else.

Partition (mcr_port-15)
-----------------------

``make port-route`` took 78 min at 12 threads. Every stage gave mcr_port-14's figures: 1,583 hold buffers after the
clock tree, 141 after global routing, and detailed routing from 9,045 violations to 1,871, 1,365, 130, 39, 30, 11,
11 and none, with 297,488 vias. The GDS holds 186 date fields, which the make rule now clears.

The GDS was streamed a second time from the same DEF, 18 minutes later, with the flow's command (KLayout,
``def2stream.py``). The two streams differ in 744 bytes; once ``scripts/gds_dates.py`` has cleared the dates, the
second equals the rule's ``6_final.gds`` byte for byte. The views that the top reads (LEF, Liberty at three corners)
equal the committed views of mcr_port-14 byte for byte.

Top (mcr_top-17)
----------------

The top's synthesis ran twice, as in every clean build: ``make top-synth`` without the partition's abstract (the
partition read from its RTL as a black box), then again inside the flow's placement target once the abstract was
newer. From there the top repeated mcr_top-16 stage by stage: 2,345 hold buffers after the clock tree, 91 after global
routing, detailed routing from 12,996 violations to 2,728, 2,189, 99, 11, 6, 6 and none. The trunk balance moved
``clktrunk_1`` and ``clktrunk_2`` to SLVT and ``clktrunk_14`` to RVT (gap 18.5 to 2.7 ps), the hold swaps kept 14 of 14
moves and left ``eg_ready[2]``, ``[3]`` and ``[0]`` at -3.04, -1.84 and -0.26 ps at FF, and the hold-buffer step put
the same six BUFx2 SLVT on ``eg_ready[0..5]`` with the same hold and setup figures as in mcr_top-16.

From the partition's GDS to the top's took 136 min: 52 min of detailed routing (66 in mcr_top-16), and 41 min for
the hold-buffer step, 36.5 of them in its routing. The routed top has 249,429 um of wire and 371,448 vias, as in
mcr_top-16. The GDS holds 313 date fields, which the rule cleared.

Views
-----

``make views`` took 13 min. Every view that sign-off compares one by one (LEF, Liberty at three corners and both SDC
files, at each level) equals the committed view of mcr_port-14 and mcr_top-16 byte for byte. In the manifest, the
netlists, physical netlists and SPEF have the committed hashes too. Only the two GDS lines differ: the committed
hashes are of streams that still held their dates, and the notes now say that the dates are cleared. The GDS files
have the committed sizes (39,571,672 and 114,287,344 bytes). The dated streams are no longer on hand, so whether
the dates are all that differs was not compared. No view holds the checkout path.

Synthesis and the checkout path
-------------------------------

Release 1.0 found the top's synthesis in a clone at another path numbered its anonymous nets differently. Trials at
two paths of different length (clones of commit 57b2f5b, ``make top-synth`` in each):

* without the partition's abstract, as ``make top-synth`` runs in a clean build: the two netlists are the same once
  the path is masked;
* with the abstract (the committed views of mcr_port-14), as the flow's placement target synthesizes again once the
  abstract is newer: the same once the path is masked;
* a synthesis without the abstract against one with it: 6,072 lines of ``diff`` output.

So the numbering depends on whether the abstract is read, not on the path, and nothing was mended there. The path
stays in the ``src`` attributes of the synthesis netlist (``1_2_yosys.v``), which no view holds.

Sign-off and own checks
-----------------------

Sign-off began at 02:35, 227 min after the start. The partition gave SIGNOFF PASS (29 checks) in 12 min with the
figures of mcr_port-14: setup +5.9 ps at SS, hold +5.3 ps at FF and +26.4 ps at SS, slew 0.274 ns at worst, IR 0.43%
(VDD) and 0.42% (VSS) at 58.6 mW. Its ``rebuilt`` check passed on all six views.

The top gave SIGNOFF FAIL with 29 checks passing and one failing:

::

    FAIL  rebuilt      6 of 7 items passed, 10 s
            fail views/manifest.tsv: differs from build/views/manifest.tsv

Its LEF, three Liberty views and two SDC files passed. The manifest differs in its two GDS lines only (hashes of the
dated streams, and the notes), as the views above show. Every figure that mcr_top-16's record gives is the same; the
port-register skew, not read out there, is read out here:

=====================  =======================================================================
Item                   Figure
=====================  =======================================================================
Setup at SS            +4.0 ps
Hold at FF, SS         +2.0 ps (func and shift), +22.9 ps
Slew                   no pin over 0.32 ns; worst 0.276 ns at FF (``u_ingress/_5990_/A2``)
Port-register skew     14.9 ps (``clk`` at SS, limit 47.05 ps); ``axi_clk`` 5.6 ps
IR drop                0.52% (3.62 mV) at 488.4 mW, limit 1.8%
drc                    pass, 2,861 s, on 196 of 980 windows
lvs                    pass
Cell area              4,538.2 um2
=====================  =======================================================================

Own checks (``make -k checks``) all passed, with mcr_top-16's figures: flat setup +0.8 ps at SS, hold +1.7 ps at FF
and +25.7 ps at SS; skew over every register 47.6 ps (SS) and 46.3 ps (FF) for ``clk``, 8.4 and 8.5 ps for
``axi_clk``; SLVT 22.0% (partition) and 23.9% (top); IR at 1.25 times the virus power 16.72 mV in the partition and
18.09 mV stacked (limit 21).

``make`` exited with code 2 after 5 h 17 min, since the top's sign-off failed. ``runs/signoff.csv`` as the run wrote
it equals the committed file. The views of the run, with the new manifest, are committed after it. A clean
``make signoff`` of a commit that holds them has not been run.

Not done
--------

* The path stays in the ``src`` attributes of the synthesis netlist. The flow's ``SYNTH_REPEATABLE_BUILD`` would
  remove them, but it was not tried, since it changes the synthesis inputs of both levels.
* Whether the 1,392 bytes by which release 1.0's rebuilt partition GDS differed were all dates was not looked into;
  that GDS is gone. This run's two streams differ in dates only.
