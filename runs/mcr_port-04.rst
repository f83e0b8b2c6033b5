mcr_port-04: frozen partition RTL, scan chains stitched
=======================================================

The partition RTL with the reset delay stage in ``mcr_port`` went from a clean work area to placement in 17 min 6 s at
six threads, with flat synthesis, the outline of 96.552 x 90.18 um and the scan chains stitched after global
placement. The outline script gave the same width as for the previous netlist::

    cells 2987.8 um2 (22567 insts), scan 230.6 um2 (3163 flops), taps 57.0 um2, macros 1123.6 um2
    DIE_AREA = 0 0 96.552 90.180

The floorplan check passed, with four chains of 791, 791, 790 and 790 flops from ``scan_in`` to ``scan_out`` and
``u_reset_sync.stage1`` as the only plain flop. The same check on a copy of the database with ``u_buffer.u_sram1``
mirrored in place failed as it should::

    FAIL u_buffer.u_sram1.u_macro at 34.928 1.104 R0: orientation is not MY
    FAIL u_buffer.u_sram1.u_macro at 34.928 1.104 R0: pins face west, not east
    check_floorplan: 2 failures

``signoff --early`` first failed sdc in mode ``shift``, where the new port entries want a minimum delay of 0 and the
constraints gave 4 ns both ways::

    fail input_delay/shift: cr_data[0], cr_data[10], cr_data[11] and 389 more: [4, 4] ns as written at SS
    (min at most 0, max at least 4)

Shift inputs and outputs now have a minimum of 0 and a maximum of 4 ns, and the run ends in
``SIGNOFF PARTIAL`` with lock, placement, exceptions, constrained and sdc passed.

The worst paths at SS, mode ``func``, ideal clocks:

==========================================  ==========  ========================================================
Start and end                               Slack       Logic
==========================================  ==========  ========================================================
``reset_delay2`` to ``cr_init``             +82.8 ps    the reset tree of every register, then the AND in
                                                        ``mcr_lane`` that gates ``cr_init``
``eg_ready`` to ``u_flit_out.eg_data``      +108.0 ps   ``out_open`` and ``out_load`` select all 256 bits of
                                                        the egress register and the skid
``u_lane`` to ``fan_out_*``                 +129.5 ps   clock to output and the wire across the partition
``u_buffer.out_side`` to ``u_packer``       +130.4 ps   take, marker and dword count, then NOP padding and
                                                        alignment selects with fanouts up to 76
==========================================  ==========  ========================================================

=================================  ===============  ==========
Measure                            Target           Result
=================================  ===============  ==========
Worst setup at SS, placed          -47 ps or more   +82.8 ps
Same, global route parasitics                       +68.7 ps
Global route overflow              0                0
Cells after placement                               23,251
Placed utilization                 53%              53.5%
SLVT share                         32% at most      19.5%
Flow time to placement, 6 threads                   17 min 6 s
=================================  ===============  ==========

Not checked: hold (-1.3 ps at FF before any repair), the clock tree and everything after it.
