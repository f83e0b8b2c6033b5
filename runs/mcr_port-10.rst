mcr_port-10: ECO on the routed partition, routed clean
======================================================

The ECO of ``flow/mcr_port/eco.tcl`` (since moved to ``flow/eco.tcl``, which serves both levels) was run on the routed partition of mcr_port-07 (the database and parasitics
that sign-off read) in the flow's ``eco`` variant at 3 threads. It now runs as three sessions, selected by
``MCR_ECO_STEP``: ``slow`` reads the SS Liberty alone and sizes for setup, ``fast`` reads the FF Liberty alone and
buffers hold, and both split the nets over a slew or capacitance limit. ``route`` then routes every net again from its
guides and fills the rows, and the flow's ``do-6_report`` and ``do-gds`` finish the variant. Every cell is found by
a timing or limit query.

Cause of DRT-1231
-----------------

The session set-up of mcr_port-08 matched the flow's own detailed routing in everything that the router reads. The
routing layers (M2 to M6, clock M4 to M6) are stored in the database, the platform sets no via-in-pin layers, and what
``load_design`` adds (Liberty of both corners, the SDC, ``setRC.tcl``) does not reach the router. Pin access was the
same too. The preferred access points stored in the database did not change through routing, fill and
``remove_fillers`` (123,451 pins of mcr_top-08 compared at ``5_1_grt``, ``5_2_route`` and ``6_final``, and after
``remove_fillers``). ``pin_access`` run afresh on the partition after ``remove_fillers`` gave exactly the stored
points for its 87,459 pins and left no pin without one.

What differed was the wiring. In the flow, detailed routing starts from guides alone. The ECO started it on the routed
wires, and the router kept them. In round 5 of mcr_port-08 its first pass ended with 2,534 violations and 229,343 um
of wire, against 8,008 violations after the first pass of the flow's own routing (mcr_port-07). Both pins on which
it stopped are SI pins of SDFHx1 flops, whose pin has a short M2 shape of its own. The routed wire of each ends in
that M2 shape as a planar stub, 72 nm away from the access point of the session::

    u_packer.held[116]$_DFFE_PP_/SI                    wire end (11.961, 19.017) M2   access point (11.889, 19.017) M2
    u_buffer.side_group[8].entry[3][5]$_DFFE_PP_/SI   wire end (80.937, 66.537) M2   access point (80.865, 66.537) M1

About 3,100 SI pins of the partition are reached the same way. The repair passes rip up only the nets near their
violations, so the pin that stops the router depends on which nets they take up, which fits the stop moving to another
flop in round 5 after the first flop's nets were routed anew. The edits play no part, since the stops were far from
every new cell. Destroying the wires of the failing nets alone is therefore not a fix.

Fix
---

The route step destroys the wires of every signal and clock net (26,810 nets), keeps their guides, which the timing
steps bring up to date with incremental global routing, and calls ``detailed_route`` with the flow's own arguments.
The first pass then ended at 7,998 violations, as the flow's did, and routing converged to none::

    [INFO DRT-0199]   Number of violations = 7998.
    [INFO DRT-0199]   Number of violations = 1223.
    [INFO DRT-0199]   Number of violations = 850.
    [INFO DRT-0199]   Number of violations = 41.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Timing in the session
---------------------

mcr_port-08 read hold at FF 5.6 ps better than sign-off. Two things in its session differed from sign-off's. The SDC's
port budgets take the registers' mean clock arrival when the SDC is read, so the SPEF has to be read before it. Mode
``shift`` holds the clock gates' SE at 1, where OpenSTA passes no clock edge with the kit's Liberty, so the registers
behind the gates go untimed. The SDC's ``flow`` mode, with the test inputs free and the shift mode's input minimum,
read after the SPEF, gives sign-off's figures exactly at both corners:

=======================  ======  =======================  ===================================
Session                  Corner  In the session           Sign-off
=======================  ======  =======================  ===================================
shift, SDC before SPEF   FF      hold +2.29 ps            hold in shift -3.30 ps
shift, SPEF before SDC   FF      hold +8.94 ps            hold in shift -3.30 ps
flow, SPEF before SDC    FF      hold -3.30 ps, 5 misses  hold in shift -3.30 ps, 5 misses
flow, SPEF before SDC    SS      setup +9.61 ps           setup in func +9.61 ps
=======================  ======  =======================  ===================================

The placement estimate reads the 96-load net behind the slew misses (``net3435``, driven by a BUFx10) at 148 ps
against 331 ps from the SPEF at FF, so ``repair_design`` found nothing on it. The net is taken from the SPEF's limit
report instead and split by ``repair_design -max_wire_length 15`` with every other net held.

Edits
-----

=======  ===========================================================================================================
Step     Edits
=======  ===========================================================================================================
slow     Setup at SS was +9.61 ps, under the 10 ps margin. One cell on the ``eg_ready`` path took a faster Vt
         (+10.71 ps).
fast     219 hold buffers (BUFx2) in two rounds of 208 and 11 endpoints under 10 ps, on 178 D pins, 26 SI pins,
         4 SRAM write-data pins and 11 buffers of the first round. ``net3435`` split by 4 buffers (BUFx12f, BUFx16f).
legal    223 new cells placed with every other cell locked, at most 13.5 um from their queried spot, HPWL +0.4%.
route    7 passes to 0 violations, 229,928 um of wire and 294,026 vias (mcr_port-07: 229,001 um, 291,424 vias).
=======  ===========================================================================================================

With every hold buffer in place, SS setup read +10.71 ps before routing, so the buffers took nothing from setup. The
script in its final form, run again for the two timing steps, gave the same cells, places and connections as the
database that was routed.

Results
-------

Sign-off (``--only timing,electrical``) of the mcr_port-07 database and of the ECO's, both with the current SDC:

=================================  ===============================  ===============================
Figure                             mcr_port-07                      ECO
=================================  ===============================  ===============================
setup, func SS                     +9.6 ps                          +10.8 ps
hold, func FF                      +5.1 ps                          +7.4 ps
hold, shift FF                     -3.3 ps, 5 endpoints             +7.4 ps
hold, SS                           +17.2 ps                         +17.2 ps
slew at FF                         0.3314 ns, 16 pins over 0.32     0.3135 ns, none over
slew at SS                         0.3177 ns                        0.3077 ns
capacitance                        10.27 fF (limit 23.04)           10.26 fF
clock skew, port skew              59.1 ps, 35.7 ps                 60.8 ps, 36.5 ps
router violations (routing check)  0                                0, no opens or shorts
=================================  ===============================  ===============================

The flow's final report of the variant, run again with ``SKIP_REPORT_METRICS = 0`` (both corners in one session,
the SPEF read once), reads setup +6.26 ps, hold +6.41 ps and no slew, capacitance, setup or hold violation.

Run times at 3 threads: ``slow`` 58 s, ``fast`` 50 s, ``route`` 2 h 17 min (pin access 7 min, detailed routing
2 h 8 min), ``do-6_report`` and ``do-gds`` 2 min 36 s, each sign-off run 9 min.

The top
-------

The same script (then a copy, ``flow/mcr_top/eco.tcl``) runs the same steps on the routed top of mcr_top-08, with the partition views of mcr_port-07
and ``DETAILED_ROUTE_END_ITERATION = 3`` as that run was routed. Its own routing left 425 violations, so the top only
shows that the steps run and make their edits:

=======  ===========================================================================================  ==========
Step     Edits and figures                                                                            Time
=======  ===========================================================================================  ==========
slow     Setup at SS read -301.9 ps (TNS -6,655 ps), as in sign-off. 363 cells sized, to -100.9 ps.   4 min 23 s
         62 nets over the slew limit (up to 0.90 ns) split by 593 buffers.
fast     Hold at FF read -32.98 ps, as in sign-off. 1,986 hold buffers in seven rounds (1,342         1 min 11 s
         endpoints, then 490, 122, 21, 6, 3 and 2), output ports included, to +10.0 ps.
route    Wires of 40,032 nets destroyed. 14,363, 3,402, 2,602 and 1,059 violations after the four     2 h 24 min
         passes (mcr_top-08: 12,312, 2,429, 1,942 and 425).
=======  ===========================================================================================  ==========

With 2,579 more cells, the routing ended with more violations than the top's own. The final report and GDS followed
in 4 minutes. The route session wrote its database and then stopped on a Tcl error, because the script file was
changed while the session ran and OpenROAD reads it as it goes. The top was not taken through sign-off.

Open
----

The sign-off run of the ECO failed only on the pending rows ``mcr_port:slack`` and ``mcr_port:electrical``, which were
still listed at the time and had nothing left under them. DRC, LVS, IR and the checks of the own scripts were not run on
the ECO's layout. The partition of record is mcr_port-09, which signed off without an ECO, and ``make signoff`` does not
run the ECO yet. With the 10 ps margin the ECO would edit a partition at mcr_port-09's hold of +4.3 ps too, and each run
routes every net again, for about 2 h 20 min at 3 threads. No router run on the unedited routed database was made, so
the stop without any edit is inferred from the runs of mcr_port-08 and not seen.
