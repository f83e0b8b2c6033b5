mcr_top-01: floorplan, grid and constraints on a trial partition
================================================================

The top ran to global placement before ``mcr_credit`` existed and before the partition had a netlist of its own. It
used the top's RTL with a stand-in for ``mcr_credit`` (credit pools and buffer counts without pacing), and an abstract
written from the partition flow's placed stand-in (its lane and buffer, no flit path). The run tried the floorplan, pin,
partition placement, power grid and bump scripts and the three modes of the constraints.

The first floorplan put the core on the die edge, and the power grid lost the vias of the lowest rail::

    [WARNING PDN-0195] Removing 26110 via(s) between M1 and M2 at (469.9890 um, 0.0010 um) for VSS

The core is now inset by two rows (0.54 um) on every side. The grid check then found no supply terminal, since the top
has no supply pins of its own::

    [ERROR PSM-0025] VDD does not contain any terminals

Each bump is now a 16 um supply pin on M9 over the straps of its net, and the check reports every shape of both nets
connected. The partitions, placed by query, came out in one row with 4.008 um channels and a centre region of
59.976 um, and the floorplan check passed.

Timing after placement showed three faults of the constraints. In the flow's mode, where ``test_mode`` is free, the
reset bypass joined ``test_mode`` to the AXI4-Lite ready outputs, and ``scan_en`` at the ingress budget of 380 ps could
not reach every scan enable in time::

    s_axi_wready (output)                 914.00 1795.51 -881.51 (VIOLATED)
    u_lane_launch/east_data_q[79]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  855.89 1079.19 -223.30 (VIOLATED)

In mode ``func`` the partition's abstract carried an arc from ``rst_n`` to ``cr_init`` through the partition's own
reset bypass, and the asynchronous bound on ``rst_n`` then covered the credit outputs::

    cr_init[7] (output)                   516.00  661.36 -145.36 (VIOLATED)

Both resets also lacked an input delay (``check_setup``: 2 input ports missing set_input_delay).

The constraints and the abstract were changed as follows:

- Without a mode, ``test_mode`` starts no path, and the resets are not timed to the outputs.
- ``scan_en`` and ``test_mode`` count from the clock edge, since both are static in functional use and change 4 ns
  into a 10 ns shift cycle.
- The resets have an input delay of 0 beside their bound.
- Mode ``shift`` holds both resets released.
- The abstract is written with the partition's ``test_mode`` at 0.

=====================================  ==============  ==============
Measure (placed, SS)                   Before          After
=====================================  ==============  ==============
Worst setup, flow mode                 -881.5 ps       +24.2 ps
Worst setup, mode ``func``             -145.4 ps       +24.2 ps
Ports without input delay              2               0
Unconstrained endpoints, ``func``      42              32
=====================================  ==============  ==============

The 32 endpoints left are ``scan_out[31:0]``, which the stand-in partition does not drive from a register. The
stand-ins make the slack and the cell count (21,316 top cells) say nothing about the design, and the timing of the
partition rests on its placed stand-in.
