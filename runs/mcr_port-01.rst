mcr_port-01: flow constraints on a stand-in netlist
===================================================

The partition's top module and flit path were not written yet, so the flow ran to placement on a stand-in top level
(lane and buffer from the RTL, three register stages with XOR trees in place of the flit path, 9,631 cells after
synthesis) to try the floorplan, pin, macro, power grid and scan scripts.

Floorplan, pins, SRAM row, grid and scan swap came out as planned, and the floorplan check passed on everything but the
utilization, which the small stand-in cannot reach (30.3%). The scan swap replaced 1,939 flops and kept
``u_reset_sync/stage1``. ``signoff --early`` passed lock, placement (taps), exceptions and constrained, and failed sdc
only because the limits give no ``[[timing.port]]`` entry for the partition.

The resizer's report showed two paths that exist only in the flow's mode, where ``test_mode`` is free::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: cr_init (output port clocked by clk)
    Path Group: path delay
                               -224.79   slack (VIOLATED)

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: cr_init (output port clocked by clk)
                        470.00  470.00 ^ input external delay
                               -266.13   slack (VIOLATED)

With the synchronizer bypassed, ``rst_n`` and ``test_mode`` reach ``cr_init`` and every register's reset through the
bypass multiplexer. The asynchronous bound on ``rst_n`` (470 ps) then covered that whole cone, and ``test_mode`` had the
lane budget of 470 ps ahead of it. Neither applies in sign-off: mode ``func`` holds ``test_mode`` at 0, and mode
``shift`` runs at 10 ns with 4 ns port delays.

The constraints now apply the ``rst_n`` bound and its hold exception in mode ``func`` only. Without a mode, ``rst_n``,
``scan_en`` and ``test_mode`` count from the clock edge, since they are static in functional use and arrive 4 ns into a
10 ns shift cycle.

==========================  ===========  ==========
Worst setup, placed, SS     Before       After
==========================  ===========  ==========
Flow's constraints          -266.1 ps    +28.6 ps
Mode ``func``                            +28.6 ps
==========================  ===========  ==========

Not checked: the stand-in has no flit path, so its timing says nothing about the partition's.
