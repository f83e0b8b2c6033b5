mcr_top-12: ECO on the routed mcr_top-11
========================================

The ECO of ``flow/eco.tcl`` was run on the routed top of mcr_top-11 at 8 threads, by the steps of ``make top-eco``,
beside sign-off's drc of the same layout. Its two timing sessions mended every miss that sign-off had left, on their
own estimate, but its detailed routing did not finish in the time left, so the ECO has no routed layout and no
sign-off figures.

The session at SS sized 13 cells (10 up, 3 in threshold voltage) and took the worst setup from -87.5 ps on
``s_axi_rdata[24]`` to +2.5 ps, the driver of the unrepeated wire to that pin among them. With no failing path left,
no long wire had to be split. The one net over its slew limit (``fan_in_data[1012]``, the 0.3261 ns pin) got five
buffers::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -87.542 |   -40533.3 |      -98.2 |      4 | s_axi_rdata[24]
      12* |       0 |      11 |        0 |      0 |     0 |    +0.0% |    2.502 |   -40435.1 |        0.0 |      4 | s_axi_rdata[24]
    [INFO RSZ-0038] Inserted 5 buffers in 1 nets.

The session at FF found 51 endpoints under the 10 ps hold margin (the worst at +4.82 ps) and buffered each, which left
the worst hold at +10.03 ps and setup at +61.18 ps on its estimate. The two sessions touched 15 and 102 nets.

The route step kept every other wire (``wires of 0 nets destroyed``: none of the 117 touched nets had a wire left when the step
read them, which was not looked into further). Its first pass still worked through the whole die, took 37
minutes beside drc and left 597 violations, and its second pass had reached 30% after another 11 minutes when the run
was stopped, with no database written. At that pace the ECO's route needs a window of its own of about 1.5 to 2 hours
at this size.

=====================  =======================  ===========================================
Miss                   mcr_top-11, sign-off     mcr_top-12, the ECO's estimate before routing
=====================  =======================  ===========================================
Setup at SS            -87.5 ps (2 endpoints)   +2.5 ps
Slew at SS             0.3261 ns (1 pin)        repaired (5 buffers)
Hold at FF             +4.8 ps                  +10.0 ps (51 hold buffers)
=====================  =======================  ===========================================
