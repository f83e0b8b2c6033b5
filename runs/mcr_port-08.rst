mcr_port-08: ECO on the routed partition, stopped in detailed routing
=====================================================================

Sign-off of mcr_port-07 left two timing misses on the routed partition: 16 pins whose slew at FF reached 0.3314 ns
against the Liberty limit of 0.32 (most on a net of 96 loads driven by a BUFx10), and five input ports whose hold in
mode ``shift`` at FF missed by up to 3.3 ps. ``flow/mcr_port/eco.tcl`` (``make port-eco``) repairs the routed database
in the flow's ``eco`` variant: incremental global routing around the edits, legalization, the changed nets' wires
destroyed, detailed routing, fill, then the flow's final report and GDS. None of five rounds got through detailed
routing.

===========  ==============================================================  ========================================
Round        Edits                                                           Result
===========  ==============================================================  ========================================
1            repair_design, repair_timing -hold (12 ps), 624 nets rerouted   DRT-1231 after the first pass
2            as 1, unchanged cells locked, nets within 2 um rerouted (1,767)  the same pin
3            as 2, one site of padding round the new cells                   the same pin
4            hold buffers on input-port paths only (17), no repair_design   the same pin
5            as 4, and that flop's own nets rerouted (1,503)                 a second pin, in the third pass
===========  ==============================================================  ========================================

The router's message in rounds 1 to 4, on a packer flop far from every changed cell::

    [ERROR DRT-1231] Pin u_packer.held\[116\]$_DFFE_PP_/SI does not have access point

and in round 5, after 2,534 and 326 violations in the first two passes::

    [ERROR DRT-1231] Pin u_buffer.side_group\[8\].entry\[3\]\[5\]$_DFFE_PP_/SI does not have access point

With both corners loaded, the session found no hold miss at all. With the fast corner alone it found the five inputs
at +2.3 ps, about 6 ps better than sign-off's own extraction, so the script holds them to a margin of 12 ps. Each
round took 15 to 25 minutes at 6 threads.

The ECO did not land. The partition of mcr_port-07 stands as routed, the two misses are listed in ``signoff/pending``,
and the later stages take the routed partition without the ECO. Left to try: a detailed route of every net from kept
guides, or mending both misses in the flow itself (a fanout limit on the packer's enable nets, and the shift-mode input
window in the hold repair after the tree).
