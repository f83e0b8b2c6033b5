mcr_port-09: the partition at the frozen outline, with its grid mended and its tree balanced
=============================================================================================

The partition was built again from synthesis at the outline that RTL freeze fixed, 105.192 x 90.18 um, with the
fixes that the first full pass called for. The routed partition of this run is the one that sign-off judged; its
clock tree, routing and GDS were run twice, at 8 and then at 6 threads, because a hook of the tree stage changed in the
meantime (the top's own clock balancing moved out of ``flow/cts_post.tcl``). Both passes gave the same tree and global
route, to the slack and the buffer count.

What changed
------------

=====================================  ===========================================  ==========================================
Item                                   mcr_port-07                                  mcr_port-09
=====================================  ===========================================  ==========================================
Outline                                96.552 x 90.18 um                            105.192 x 90.18 um
SRAM grid halo                         2.0 um, equal to the rows' halo               1.0 um
M5 straps                              0.12 um at 5.4 um                            0.12 um at 3.6 um
Hold minimum of inputs, flow mode      10 ps (mode ``func``)                        0 ps (mode ``shift``)
``scan_en``, ``test_mode``, flow mode  one core cycle                               6 ns (``set_max_delay``)
Repair slew target                     the Liberty limit                            20% under it (``SLEW_MARGIN``)
Tree builder                           stock                                        ``-balance_levels``
=====================================  ===========================================  ==========================================

The first pass's worst drops sat on row rails that reached no strap. The core straps stopped at the SRAM grid's halo,
so the VSS rail of the first row above the SRAMs, at y = 36.72 um, was fed only from its ends, 44 um apart, and read
12.7 mV. A halo of 1 um, under the rows' halo of 2 um, lets the core straps reach it.

Tree and routing
----------------

::

    cts_post.tcl: after the tree, before repair
    worst slack max -112.99
    worst slack min -70.69
    [INFO RSZ-0032] Inserted 2078 hold buffers.
    cts_post.tcl: after repair
    worst slack max -28.70
    worst slack min 9.99

The repair after global routing took the setup miss back (``Clock clk slack 1.073``) with 205 more hold buffers, 2,283
in all against 1,989 in mcr_port-07. The extra ones come from the flow's hold minimum of 0 ps on every input, which is
what mode ``shift`` asks. Global routing had no overflow. Detailed routing went from 8,352 violations after the first
pass to 1,562, 1,192, 261 and none, in 93 minutes at 6 threads, with 244,492 um of wire and 300,410 vias.

Results
-------

==========================================  ===================  ===================
Measure                                     mcr_port-07          mcr_port-09
==========================================  ===================  ===================
Setup, sign-off, SS                         +9.6 ps              +6.8 ps
Hold, sign-off, FF                          -3.3 ps (shift)      +4.3 ps
Slew, sign-off                              0.3314 ns (16 pins)  within 0.32 ns
Static drop, sign-off (limit 0.6%)          VDD 1.07%, VSS 1.82%  0.49% (3.43 mV)
Own IR map, 1.25 x virus power              23.1 mV              15.4 mV (80.2 mW)
Skew, own flat timing, SS and FF            59.1 and 56.2 ps     53.8 and 44.3 ps
Hold, own flat timing, SS and FF            +17.2 and +5.1 ps    +20.1 and +4.3 ps
Hold buffers                                1,989                2,283
Cell area                                   3,631.6 um2          3,689.7 um2
Utilization (cells and SRAMs, core)         57.8%                53.1%
SLVT share                                  17.4%                16.9%
Power, sign-off workload                    58.2 mW              58.7 mW
==========================================  ===================  ===================

The first full sign-off run of this layout (4 threads, 19 minutes) failed only on three stale rows of the pending list
(``electrical``, ``slack`` and ``ir`` had nothing left to fail) and on ``record``, whose figures had moved with the new
outline (die 9,486.2 um2 against 8,707.1). The rows were removed, and the run was repeated with ``--record`` at 4
threads::

    SIGNOFF PASS mcr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It gives setup +6.8 ps at SS and hold +4.3 ps at FF in mode ``func`` (+20.1 ps at SS), a static drop of 0.49% on the
workload's 58.7 mW, 100% of lines and branches, 100% of mutants (95% of the control ones), and no DRC marker beyond the
kit's stock ones. The partition passes sign-off. Its IR maps after the fix are ``doc/images/ir_mcr_port_after_VDD.png``
and ``..._VSS.png``, on the scale of the maps before it.

The own IR map now shows the CRC and FEC logic north-west of the SRAMs as the hot spot, where the rails of the
densest rows carry most of the drop, as the requirements predict. The SRAM rows no longer stand out.
