Scan
====

Both levels have full scan. Every flip-flop is a scan flip-flop on one of four chains per level, except the first
stage of each reset synchronizer, which samples an asynchronous reset and stays a plain flip-flop. A partition's chains
run from ``scan_in[c]`` to ``scan_out[c]``. At the top, chain 4p + c passes through chain c of ``u_port<p>``, and
chains 32 to 35 hold the top's own flip-flops.

Chains
------

Synthesis maps every flip-flop to DFFHQN. After floorplanning, each one that is not a synchronizer's first stage is
replaced by an SDFH of the same drive (at most 4) and threshold voltage, with SE on ``scan_en``. SDFH has only an
inverting output (QN), and shifting from SI to QN inverts as well, so a chain of odd length returns the pattern
inverted.

The chains are stitched once the cells have their global placement, by ``flow/scan_stitch.tcl`` in the flow's
``POST_GLOBAL_PLACE_TCL`` hook. The hook after the placement without I/O is too early, because that placement is skipped
when the pins are already placed, and the cells are then still unplaced. The script works the same at both levels. At
the top the hook first moves the AXI4-Lite slave and the reset synchronizers into the centre region, so that the chains
take those flip-flops there and not by the pins where global placement left them. The script connects each SI, drives
each chain's ``scan_out`` port from the last flip-flop through a BUFx2 of the same threshold voltage placed beside it,
and removes the tie cells that the RTL puts on the port. The resizer and the detailed placer then treat the scan nets
like any other. A synchronizer's first stage is recognized by its D input, which comes from ``rst_n`` or ``axi_rst_n``
through buffers at most, or by its name. If it reaches the stitch as a scan flip-flop, it is left out all the same and
its SI is connected to its D net, so that it acts as a plain flip-flop whatever ``scan_en`` does.

The chains were counted on the routed netlists of mcr_port-09 and mcr_top-09 by ``scripts/scan_chains.py``, the chain
tracer of the shift check below. The top's figures will be counted again on the final top.

=========  ===========  ==========  ========================  ================================================
Level      Chains       Scan flops  Length                    Left out
=========  ===========  ==========  ========================  ================================================
mcr_port   0 to 3       3,162       791, 791, 790, 790        ``u_reset_sync/stage1``
mcr_top    32 to 35     3,744       936 each                  ``u_core_reset/stage1``, ``u_axi_reset/stage1``
=========  ===========  ==========  ========================  ================================================

Chains 0 to 31 of the top hold only partition flip-flops, so chains 4p and 4p + 1 are 791 long and invert, and chains
4p + 2 and 4p + 3 are 790 long. The top's own chains have an even length and do not invert. The longest chain,
936 flip-flops, sets the shift time of a pattern (9.36 us at 10 ns).

Ordering
--------

The chains of a level are balanced to within one flip-flop. The flip-flops are taken clock domain after clock domain,
largest first, and each domain is cut into vertical strips by x, one strip for each chain that it feeds. Inside a
strip, the west half is walked upwards and the east half downwards in horizontal bands, alternating direction from
band to band, so a chain starts and ends at the same edge as its pins. A band is sqrt(3A/n) high for n flip-flops in
an area A, which roughly minimizes the sum of the steps along and across the bands. A counts only the 5 um tiles that
hold flip-flops, because at the top the flip-flops ring the partitions and leave most of a strip empty. Chain c takes
the c-th ``scan_in`` pin from the west and runs in the direction that gives the shorter wires to its two pins.

Counted as Manhattan distance between cell centres and to the pins, this gives 1.4 to 1.7 mm of scan wire a chain in the
partition of mcr_port-09 (about 2 um a flip-flop). The same chains in name order would need 6.7 to 22 mm each (the run
was not recorded). The top's chains took
1.9 to 3.4 mm in mcr_top-09, because their pins sit in the middle of the south edge and the outer chains need a long
wire to reach them.

Clock domains and lockups
-------------------------

A partition has one clock domain. The top has two, ``clk`` and ``axi_clk``. Because the flip-flops are ordered by
domain, only a chain whose strip meets the end of the ``clk`` flip-flops holds both domains, and it changes domain once.
In mcr_top-09 this is chain 35, which holds the 80 ``axi_clk`` flip-flops first and then 856 ``clk`` flip-flops.

No lockup latch is added at that point. ``axi_clk`` is ``clk`` divided by two with aligned rising edges, so the
constraints time every path between the domains as synchronous (in ``shift`` both clocks are 10 ns with the same
waveform), and the flow repairs hold on the crossing like on any other scan path. A lockup latch would also have to be
allowed in sign-off.

Clock gates need no special handling, because ``scan_en`` drives the test enable of every ICG and opens it during shift.

Checks
------

``scripts/scan_shift.sh LEVEL NETLIST`` simulates a shift through every chain of a netlist with the kit's cells. At the
top, the partition's netlist is loaded as well (third argument, by default the partition's final netlist), so that
chains 0 to 31 run through the partitions. The script:

#. builds cell models from the kit's typical Liberty files with Yosys, takes the clock gate from the project's own ICG
   model, and gives the cells without signal pins (taps, fillers, decaps) empty models;
#. traces each chain backwards from its ``scan_out`` pin through buffers, scan flip-flops (SI to QN) and partition
   instances to its ``scan_in`` pin, counting the flip-flops and taking the polarity of each stage from its Liberty
   function, and stops with an error at an open or foreign pin;
#. simulates the netlist with ``test_mode`` and ``scan_en`` at 1, the resets released, every other input at 0 and both
   clocks at 10 ns, shifting random bits into all chains for twice the longest chain's length;
#. compares every ``scan_out`` bit from the chain's length onwards with the bit that entered that many cycles before,
   inverted when the chain has an odd number of inversions, and fails on any difference or unknown value.

The shift runs in Icarus, with four states, unless ``SCAN_SIMULATOR=verilator`` is set. Verilator has two states and
starts from random register values, but it takes 10 minutes at the top where Icarus takes 20.

``scripts/reset_xcheck.sh LEVEL SOURCE`` checks that reset alone settles every control output. SOURCE is an RTL folder
(its ``*.v`` and ``macros/*.v``, with the project's ICG model) or a netlist, which is simulated with the cell models
above and, at the top, with the partition's netlist as the third argument. The bench
``tests/cases/reset_xcheck_tb.v`` starts with every register unknown, holds both resets low for 16 ``clk`` cycles with
both clocks running, then releases them for 16 more, with ``test_mode``, ``scan_en`` and every other input at 0. From
the eighth cycle on, which leaves the synchronizers and the reset delay stages time to act, it fails if any of these
outputs is unknown at a falling edge of ``clk``:

=========  ==================================================================================================
Level      Outputs
=========  ==================================================================================================
mcr_port   ``fan_out_valid``, ``fan_out_cg_open``, ``ret_out_cr_valid``, ``ret_out_buf_free``,
           ``ret_out_buf_init``, ``ret_out_flit_sent``, ``eg_valid``, ``cr_init``
mcr_top    ``in_ready``, ``eg_valid``, ``cr_init``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
           ``s_axi_bvalid``, ``s_axi_rvalid``
=========  ==================================================================================================

Both scripts exit with 1 on a failure and on anything that stops them from running (a missing file, a compile error or
a chain that cannot be traced). Their files are written under ``build/scan/``.
