Interface
=========

Rowanberry-MCR has one clock domain for the datapath (``clk``, 941 ps) and an AXI4-Lite slave on ``axi_clk``, which is
``clk`` divided by two with aligned rising edges. Every port below belongs to ``clk`` unless the table says otherwise.
Bit vectors are little-endian, and a per-port vector of the top is packed by port index p (``eg_data[256*p +: 256]``).

Top-level ports (``mcr_top``)
-----------------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======  =====================================================================
Port               Dir    Width   Description
=================  =====  ======  =====================================================================
``clk``            in     1       Core clock, 1.0625 GHz.
``axi_clk``        in     1       AXI4-Lite clock, ``clk`` divided by two, rising edges aligned.
``rst_n``          in     1       Core-domain reset, active low, asynchronous to the block.
``axi_rst_n``      in     1       AXI-domain reset, active low, asynchronous to the block.
``test_mode``      in     1       Bypasses the reset synchronizers. Held at 0 in functional use.
``scan_en``        in     1       Scan shift enable. Also opens every clock gate.
``scan_in``        in     36      Scan chain inputs. Chain 4p+c is chain c of ``u_port<p>``; 32 to 35 are the top's.
``scan_out``       out    36      Scan chain outputs, numbered as ``scan_in``.
=================  =====  ======  =====================================================================

Ingress from the central buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A TLP is a run of beats from a beat with ``in_sop`` to a beat with ``in_eop``. A beat is transferred in a cycle in which
``in_valid`` and ``in_ready`` are both high. ``in_group``, ``in_vc`` and ``in_data_fc`` are read with the first beat
only. A core reset discards a TLP that it cuts, and the central buffer must start again with a first beat.

=================  =====  ======  =====================================================================
Port               Dir    Width   Description
=================  =====  ======  =====================================================================
``in_valid``       in     1       A beat is offered.
``in_ready``       out    1       The block takes the offered beat. Driven from a register.
``in_data``        in     256     Eight dwords. Dword k is ``in_data[32*k +: 32]``, and a TLP starts at dword 0.
``in_sop``         in     1       First beat of a TLP.
``in_eop``         in     1       Last beat of a TLP.
``in_end_dw``      in     3       Index of the last valid dword of the last beat. Ignored on other beats.
``in_group``       in     7       Multicast group. Groups at or above ``GROUP_ENTRIES`` have an empty mask.
``in_vc``          in     1       Virtual channel (0 or 1) of the TLP's posted credits.
``in_data_fc``     in     9       Data credits that the TLP consumes (0 to 256, one per four payload dwords).
=================  =====  ======  =====================================================================

Egress to the link layers
~~~~~~~~~~~~~~~~~~~~~~~~~

Each port p sends flits of eight beats. A beat is transferred in a cycle in which ``eg_valid[p]`` and ``eg_ready[p]``
are both high. ``eg_valid[p]`` may fall inside a flit (see the specification, Packing), so the link layer counts
transferred beats, not cycles.

=================  =====  ======  =====================================================================
Port               Dir    Width   Description
=================  =====  ======  =====================================================================
``eg_valid``       out    8       Port p offers a flit beat.
``eg_ready``       in     8       Link layer of port p takes the beat.
``eg_data``        out    2048    Beat b of a flit holds flit bytes 32b to 32b+31; byte 32b+j is
                                  ``eg_data[256*p + 8*j +: 8]``.
=================  =====  ======  =====================================================================

Link credits
~~~~~~~~~~~~

Each link layer returns flow-control credits on ``cr_*``, one message per cycle at most. A message with ``cr_load`` low
adds ``cr_hdr`` and ``cr_data`` to one pool. A message with ``cr_load`` high sets that pool to ``cr_hdr`` and
``cr_data``. The pool is the shared pool when ``cr_shared`` is high, otherwise the dedicated pool of VC ``cr_vc``.

=================  =====  ======  =====================================================================
Port               Dir    Width   Description
=================  =====  ======  =====================================================================
``cr_valid``       in     8       A credit message for port p.
``cr_vc``          in     8       VC of a dedicated-pool message.
``cr_shared``      in     8       The message is for the shared pool.
``cr_load``        in     8       Absolute load, sent only in answer to ``cr_init``.
``cr_hdr``         in     64      Header credits, 8 bits a port.
``cr_data``        in     96      Data credits, 12 bits a port.
``cr_seq``         in     80      Sequence number of the next flit, 10 bits a port, read with the shared-pool load.
``cr_init``        out    8       Port p asks for a load. High from the end of the port's reset until its
                                  shared-pool load arrives.
=================  =====  ======  =====================================================================

AXI4-Lite slave (``axi_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  ===============================================================
Port                   Dir    Width   Description
=====================  =====  ======  ===============================================================
``s_axi_awvalid``      in     1       Write address valid.
``s_axi_awready``      out    1       Write address ready.
``s_axi_awaddr``       in     12      Write byte address.
``s_axi_wvalid``       in     1       Write data valid.
``s_axi_wready``       out    1       Write data ready.
``s_axi_wdata``        in     32      Write data.
``s_axi_wstrb``        in     4       Write byte strobes.
``s_axi_bvalid``       out    1       Write response valid.
``s_axi_bready``       in     1       Write response ready.
``s_axi_bresp``        out    2       OKAY (0), or SLVERR (2) for an address that is not a multiple of 4.
``s_axi_arvalid``      in     1       Read address valid.
``s_axi_arready``      out    1       Read address ready.
``s_axi_araddr``       in     12      Read byte address.
``s_axi_rvalid``       out    1       Read data valid.
``s_axi_rready``       in     1       Read data ready.
``s_axi_rdata``        out    32      Read data.
``s_axi_rresp``        out    2       As ``s_axi_bresp``.
=====================  =====  ======  ===============================================================

Partition ports (``mcr_port``)
------------------------------

The outward lane (``fan_*``) carries beats from the top towards the ends of the strip, and the inward lane (``ret_*``)
carries returns towards the middle. ``fan_in`` and ``ret_out`` face the middle, ``fan_out`` and ``ret_in`` face the
outer neighbour. Every ``fan_out_*`` and ``ret_out_*`` output is driven directly from a register.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======  =====================================================================
Port               Dir    Width   Description
=================  =====  ======  =====================================================================
``clk``            in     1       Core clock.
``rst_n``          in     1       Core reset, as at the top. Synchronized inside the partition.
``test_mode``      in     1       As at the top.
``scan_en``        in     1       As at the top.
``scan_in``        in     4       Scan chain inputs.
``scan_out``       out    4       Scan chain outputs.
=================  =====  ======  =====================================================================

Outward lane
~~~~~~~~~~~~

Bit 0 of ``fan_in_mask`` and ``fan_in_ded`` belongs to this partition. The partition forwards the registered beat with
both fields shifted down by one.

=====================  =====  ======  ===============================================================
Port                   Dir    Width   Description
=====================  =====  ======  ===============================================================
``fan_in_valid``       in     1       A beat is on the lane.
``fan_in_data``        in     256     Beat data, as ``in_data``.
``fan_in_sop``         in     1       First beat of a TLP.
``fan_in_eop``         in     1       Last beat of a TLP.
``fan_in_end_dw``      in     3       Last valid dword of the last beat.
``fan_in_mask``        in     4       Destination ports, nearest first.
``fan_in_ded``         in     4       The TLP is charged to the dedicated pool of that port. Valid with ``fan_in_sop``.
``fan_in_cg_open``     in     1       ``CLOCK_GATE_OVERRIDE``, carried along the lane every cycle.
``fan_out_valid``      out    1       As ``fan_in_valid``, one cycle later.
``fan_out_data``       out    256
``fan_out_sop``        out    1
``fan_out_eop``        out    1
``fan_out_end_dw``     out    3
``fan_out_mask``       out    3       ``fan_in_mask[3:1]``, registered.
``fan_out_ded``        out    3       ``fan_in_ded[3:1]``, registered.
``fan_out_cg_open``    out    1       ``fan_in_cg_open``, registered.
=====================  =====  ======  ===============================================================

Inward lane
~~~~~~~~~~~

The inward lane has one slot a port. The partition registers its own returns into slot 0 and its outer neighbour's
slots 0 to 2 into slots 1 to 3. Each field is a vector with one bit, or one group of bits, a slot.

==========================  =====  =========  ==========================================================
Port                        Dir    Width      Description
==========================  =====  =========  ==========================================================
``ret_in_cr_valid``         in     3          Credit message, as ``cr_valid`` at the port's pins.
``ret_in_cr_vc``            in     3
``ret_in_cr_shared``        in     3
``ret_in_cr_load``          in     3
``ret_in_cr_hdr``           in     24         8 bits a slot.
``ret_in_cr_data``          in     36         12 bits a slot.
``ret_in_buf_free``         in     3          One buffer beat was freed.
``ret_in_buf_init``         in     3          The buffer holds 128 free beats (sent once after reset).
``ret_in_flit_sent``        in     3          A flit's last beat left the egress.
``ret_out_*``               out    4 slots    The same fields, four slots.
==========================  =====  =========  ==========================================================

Egress and credits
~~~~~~~~~~~~~~~~~~

The partition's ``eg_valid``, ``eg_ready``, ``eg_data`` (256), ``cr_valid``, ``cr_vc``, ``cr_shared``, ``cr_load``,
``cr_hdr`` (8), ``cr_data`` (12), ``cr_seq`` (10) and ``cr_init`` are one port's slice of the top's ports of the same
names.

Registers
---------

The registers are 32 bits wide at word addresses in a 4 KB space, and they are clocked by ``clk``. An access to an
address that is not a multiple of 4, used or not, gets SLVERR and changes nothing. A read of an unused address returns
0, and a write to it or to a read-only field is ignored, both with OKAY. Bits outside the listed fields read 0, and
writes to them are ignored. Write strobes apply to read-write fields. Counters are 32 bits,
wrap at 2^32, and are cleared only by the core reset.

================  ========================  ====  ==========  ==================================================
Offset            Name                      Type  Reset       Fields
================  ========================  ====  ==========  ==================================================
0x000             ``ID``                    RO    0x4D435201  Block identifier and version.
0x004             ``CONFIG``                RO    see field   [6:0] ``GROUP_ENTRIES``.
0x008             ``PORT_ENABLE``           RW    0x000000FF  [7:0] port p takes copies. A TLP's mask is ANDed with it.
0x00C             ``CLOCK_GATE_OVERRIDE``   RW    0x00000000  [0] opens every clock gate of both levels.
0x010             ``DROP_COUNT``            RO    0           TLPs consumed with an empty mask.
0x014             ``TLP_COUNT``             RO    0           TLPs taken at the ingress.
0x200 + 4g        ``GROUP[g]``              RW    0x00000000  [7:0] port mask of group g, for g below ``GROUP_ENTRIES``.
0x400 + 0x20p     ``PORT_TLP_COUNT[p]``     RO    0           Copies of TLPs sent to port p.
0x404 + 0x20p     ``PORT_FLIT_COUNT[p]``    RO    0           Flits whose last beat port p sent.
0x408 + 0x20p     ``PORT_CREDIT_VC0[p]``    RO    0           [7:0] header, [19:8] data credits, VC0 dedicated pool.
0x40C + 0x20p     ``PORT_CREDIT_VC1[p]``    RO    0           The same for VC1.
0x410 + 0x20p     ``PORT_CREDIT_SHARED[p]`` RO    0           The same for the shared pool.
0x414 + 0x20p     ``PORT_STATUS[p]``        RO    0           [7:0] free buffer beats (0 to 128), [8] loaded.
================  ========================  ====  ==========  ==================================================

The partitions have no registers of their own. They receive ``CLOCK_GATE_OVERRIDE`` on the outward lane, one cycle a
hop, so that it reaches ``u_port0`` and ``u_port7`` five cycles after the write.
