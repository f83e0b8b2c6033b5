Integration notes
=================

Rowanberry-MCR sits between the switch's central buffer and the link layers of eight x4 egress ports. This page lists
what the neighbouring blocks must do for it to work. Signal names are those of the interface document.

Central buffer
--------------

The central buffer sends each multicast TLP as beats of eight dwords, starting at dword 0 of a beat, and gives the
group, the VC and the TLP's data credits (``in_data_fc``, from the TLP's Length field) with the first beat. It must hold
a beat and its fields stable while ``in_valid`` is high and ``in_ready`` is low. ``in_ready`` is low while the core
domain is in reset, from the fifth ``clk`` edge after ``rst_n`` falls.

Link layers
-----------

Each port's link layer must:

- accept beats with gaps, because ``eg_valid`` can fall inside a flit while a TLP waits for its next dwords, and count
  flit beats by transfers, not by cycles;
- answer ``cr_init`` with one load message for each pool, VC0 dedicated, VC1 dedicated and the shared pool last, each
  giving the credits free at the link partner net of the flits that the link layer has already taken, and with the
  sequence number of the next flit that it expects on ``cr_seq`` with the shared-pool load;
- discard a partly received flit when ``cr_init`` rises and expect beat 0 of a new flit next;
- answer each rise of ``cr_init`` with exactly one set of loads, send a load only while ``cr_init`` is high, start the
  whole set again after a reset that cut an answer short, and otherwise return credits as increments to the pool that
  the receiver charged;
- charge a TLP that follows the dedicated-credit marker dword (0x0000008D) to the dedicated pool of its VC and any other
  TLP to the shared pool, and pass the marker to the receiver's flow-control logic rather than to the transaction layer;
- keep every pool within 255 header and 4095 data credits, the width of the block's counters.

Clocks and resets
-----------------

``axi_clk`` must be ``clk`` divided by two, with its rising edges aligned to rising edges of ``clk`` at the block's pins,
because the AXI4-Lite slave and the registers exchange data over single-cycle paths. Both resets are asynchronous
inputs and can be asserted and released at any time while the clocks run, and each must stay low for at least three
periods of its clock. The core reset reaches the core logic at the fourth rising edge of ``clk`` after ``rst_n`` changes, and the AXI reset
reaches the slave at the second rising edge of ``axi_clk``. Before the core reset is released, software must expect every register at its reset
value. After it, the group table must be written again, because a core reset clears it.

Scan
----

Each partition has four scan chains and the top four, on ``scan_in[35:0]`` and ``scan_out[35:0]``. Chain 4p + c is chain
c of ``u_port<p>``, and chains 32 to 35 are the top's. The chains are built from scan flip-flops that have only an
inverting output, so a chain can invert the pattern. ``test_mode`` bypasses the reset synchronizers, and ``scan_en``
opens every clock gate.
