Models
======

The credit protocol between the top, the partitions and the link layers, and the one-cycle credit stage
``mcr_credit`` that reads and writes its state, are checked in two Murphi models with rumur. ``model/check.sh``
generates each verifier, compiles it (``cc -O2 -mcx16 -pthread``), runs it on two threads with a limit of 300 s,
and fails on any error, on a run that does not finish and on a missing tool. It also runs every rejected protocol
choice and pipeline fault below, each of which must fail with its own message, so that a model that no longer
detects them is noticed. Generated files go to ``build/model``.

Both models are cut down to the smallest sizes at which requests collide. Each is run in two sizes, because the
full product of two ports, two VCs, pacing and resets does not finish within five minutes.

Link credit model
-----------------

``model/link_credits.m`` describes the messages, one atomic step at a time, in any order. It contains:

* the top's credit state of each port: three pools (dedicated VC0 and VC1, shared), a loaded bit per pool, the
  buffer count and the ``buf_init`` flag,
* the ingress, which offers one TLP at a time with a mask, a VC, a credit amount and one or two beats, and the
  launch, which checks and debits every destination at the first beat and needs buffer credit for every beat,
* each partition: its buffer, the register at its ``cr_*`` pins, its inward lane (an in-order queue) and ``cr_init``,
  which falls one step after the shared-pool load has been registered,
* each link layer and link partner: the partner charges a copy to the pool named by its marker and frees credits
  one at a time, the link layer returns each as an increment, and it answers a rise of ``cr_init`` with one load a
  pool (dedicated pools first) set to the grant less what the partner holds,
* the core reset at any step, with the top's and the partitions' releases as separate steps in either order.

Each pool has a single credit count that stands for its header and data credits, because the protocol moves both in
the same messages. The header and data amounts are checked separately in the pipeline model.

A message that the receiving state does not expect is an error: a load with no ``cr_init`` outstanding, a load to a
pool that is loaded, a shared-pool load before the dedicated loads, an increment beyond the grant, a second
``buf_init``, and a ``buf_free`` before ``buf_init`` or beyond the buffer size. The properties are:

==================  ============================================================================================
Property            Check
==================  ============================================================================================
Ownership           The partner never receives a copy that its charged pool cannot hold.
Conservation        For every loaded pool, the top's count, the credits of copies in flight, the credits that the
                    partner holds and the increments on their way add up to the grant. The same holds for buffer
                    credits.
Order               Every port receives its copies in the order in which the top launched them.
Progress            From every reachable state, the pending TLP can be launched (rumur liveness), and no state is
                    without a transition (deadlock check).
==================  ============================================================================================

Sizes
~~~~~

========================  ============  ==================
Constant                  Two ports     Two VCs
========================  ============  ==================
Ports                     2             1
VCs                       1             2
Buffer (beats)            2             2
Dedicated grant           1             1
Shared grant              1             2
TLP amount                1             1 or 2
TLP beats                 1             1 or 2
Inward lane depth         2             2
Core resets in a run      1             2
========================  ============  ==================

Left out
~~~~~~~~

The model leaves out the number of cycles of each hop, so a message sent after a partition's release could in
principle wait for any time before the top takes it. The top takes no message while it is in reset, which stands for
the fact that a partition's own events pass its slot-0 register and the return register before they reach the top,
two cycles at least, while the releases differ by one cycle. The RTL must keep both registers for this to hold. Also
left out are pacing, flits (a copy reaches the partner when its last beat leaves the buffer, and a copy cut by a reset
never does), the AXI reset, which touches no credit state, groups and ``PORT_ENABLE``, and separate header and data
returns.

Credit pipeline model
---------------------

``model/credit_pipeline.m`` steps ``mcr_credit`` one clock cycle at a time. In each cycle it reads the lookup
stage's beat (mask, VC, data credits, first and last beat, dwords) and one return register slot for each port, which
can hold a ``buf_init``, a load, an increment and a ``buf_free``. For every destination it checks credit (first beat
only), buffer credit and pacing allowance from the registers, launches only when every destination is ready, and
then updates every counter at the end of the cycle with the debit, the return and the load applied together. The
marker of a copy charged to a dedicated pool counts as one more dword for pacing.

The link layer and the partition are reduced to what they hold: credits charged and not yet returned, and beats not
yet freed. In any cycle one port can return all that it holds of one pool, a beat, or both, and the loads and
``buf_init`` come once, in order. Only one port returns in a cycle, because the ports' counters are updated
independently and only the launch decision joins them.

Pacing keeps its shape with small numbers. A beat carries two dwords, each costing 2, and the allowance gains 3 a
cycle and is capped at 8, the cost of two full beats as 128 is in the design. A port therefore takes three quarters of
a beat a cycle in steady state, and the allowance stays within -3 to 8.

The checks are: no counter below zero or above its grant, no launch without link credit, buffer credit or pacing
allowance, a debit that equals the TLP's amounts in exactly one pool of each destination, conservation of link and
buffer credits (a return in the cycle of a debit is lost otherwise), and progress of every lookup beat (rumur
liveness).

========================  ============  ==================
Constant                  Two ports     Paced
========================  ============  ==================
Ports                     2             1
VCs                       1             1
Buffer (beats)            2             2
Dedicated grant (h, d)    1, 1          1, 1
Shared grant (h, d)       2, 1          2, 2
TLP data credits          0 or 1        0 to 2
TLP length (dwords)       1 to 4        1 to 4
Pacing cost a dword       0             2
========================  ============  ==================

The pipeline model has no reset and no lane latency, and the two-port run has no pacing.

Results
-------

All runs use two threads. A rejected choice is reported with the number of states explored before the first error,
which varies from run to run with the timing of the threads.

================================  ========  ===========  ========  ============================================
Run                               Result    States       Time      Rejected choice or fault
================================  ========  ===========  ========  ============================================
``link_credits``                  pass      754,733      30 s
``link_credits_two_vcs``          pass      203,892      4 s
``link_credits_port_loaded``      caught    11,842       < 1 s     One loaded bit for the port (case 1)
``link_credits_level_answer``     caught    330          < 1 s     Link layer answers while ``cr_init`` is high
                                                                   (case 2)
``link_credits_no_restart``       caught    637          < 1 s     Link layer resumes an answer after a reset
                                                                   (case 3)
``link_credits_short_reset``      caught    161          < 1 s     Reset pulse seen by one level only (case 4)
``credit_pipeline``               pass      1,207,030    133 s
``credit_pipeline_paced``         pass      168,296      9 s
``credit_pipeline_late_debit``    caught    7,790        1 s       Debit applied one cycle late (case 5)
``credit_pipeline_lost_return``   caught    66,270       2 s       Increment dropped in a debit cycle (case 6)
================================  ========  ===========  ========  ============================================

The planned pipeline passes. The link credit protocol passes only with the four decisions of cases 1 to 4, which
the specification must state.

Cases
-----

Case 1, increment between two loads
  A port is loaded, and one VC0 copy reaches the link partner. A core reset follows. After the release the link
  layer loads VC0 with the grant less that copy, then the partner frees the copy and the link layer returns an
  increment to VC0, and then it loads the shared pool. The increment reaches the top before the shared-pool load,
  while the port is not loaded, so it is ignored, and the VC0 pool has lost the credit for good. The top must
  therefore keep a loaded bit for each pool and ignore an increment only until that pool's own load has arrived.

Case 2, answer for as long as ``cr_init`` is high
  The link layer sends the shared-pool load, which the partition registers at its pins. ``cr_init`` is itself a
  register and falls only in the cycle after, so a link layer that answers whenever it sees ``cr_init`` high starts
  a second answer. Its loads reach the partition after ``cr_init`` has fallen, which the model flags, and at the top
  they would replace loaded pools and count the credits of copies in flight twice. The specification must give the cycle in which ``cr_init`` falls and
  say that the link layer answers each rise once and sends a load only while ``cr_init`` is high.

Case 3, answer resumed after a reset
  The link layer sends the VC0 load, and a core reset clears it from the partition's pin register. After the
  release ``cr_init`` rises again, and a link layer that resumes its answer sends only the shared-pool load. The VC0
  pool is never loaded and its credits are lost. The specification must say that a rise of ``cr_init`` is answered
  with all three loads, whatever was sent before it fell.

Case 4, reset pulse seen by one level
  ``rst_n`` goes low for less than a cycle, and the partition's synchronizer catches it while the top's does not.
  The partition sends ``buf_init`` again and raises ``cr_init``, and the top, still loaded, receives a second
  ``buf_init`` and loads to loaded pools. In the opposite case the top clears its pools while ``cr_init`` stays low,
  so the port is never loaded again, or only the rest of an answer in progress reaches it. The specification must
  give a minimum width of the ``rst_n`` pulse (two ``clk`` periods) so that every synchronizer sees it.

Case 5, late debit
  The debit is registered and subtracted one cycle later, as a timing fix might do. Two TLPs for the same pool come
  back to back, the second one's first beat still sees the credit of the first, and both are charged to it, so the
  partner's pool overflows. The specification already requires the next TLP's first beat to see the debited pool.

Case 6, increment lost in a debit cycle
  The next-state logic of a pool picks the debit when both a debit and an increment are present. The increment is
  lost and the pool leaks a credit. The specification already states that both apply.

Decisions
---------

The following choices were made while writing the models and are those that the RTL follows:

* The check, the debit and the launch of a first beat are one decision, taken only when every destination has link
  credit, buffer credit and pacing allowance. No credit is reserved for a TLP that waits.
* The check reads only registers. A return in cycle t is applied at the end of t and seen by the check at t+1, and no
  return is bypassed into the check.
* Each counter has a single next-state expression: a pool is set by its load, or else gains its increment (if
  loaded) and loses its debit. The buffer count is set by ``buf_init``, or else loses a launched beat and gains a
  ``buf_free``. The allowance is ``min(A + 59, 128) - 8 n``.
* A load never meets a debit of its pool, because the port is loaded only by the shared-pool load, after the
  dedicated loads.
