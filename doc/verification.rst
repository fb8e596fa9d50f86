Jinzhou-ISU verification
========================

Jinzhou-ISU is verified at its ports against *Jinzhou-ISU interface*. The
self-checking top-level testbench (``tb/isu_tb.sv``) drives the four packet
ports, plays the four execution slots and the ring's controller, and checks
every output in every core cycle. The sign-off command runs it in Verilator
on the RTL and on the netlists, and the four-state simulator runs the same
runs from unknown start values.

Testbench
---------

The bench carries its own model of the issue logic: the queues, the pending
and forwarded registers and the merger in pointer order. It steps the model
once per core cycle and checks ``pkt<t>_ready`` and the slot control of the
east edge against it. A shadow of every register of every thread is updated
in program order as operations leave on the east edge, and every operand
that names a known register is compared with it. The slots answer every
operation that writes four cycles later with its tag and a result that mixes
the operands and the function code (the reference model's slot function), so
a wrong operand also spoils every later reader of the result.

The macro model (``tb/fakeregfile_64x64.sv``) checks its own write port. At
zero delay the write address and data of a macro move only at rising edges
of its clock, so a move at any other time while the write enable is high, or
was high in the same time step, means that an asynchronous reset reached
them. In silicon that can write a partly cleared address, which is another
word. Each such move is reported with ``$error`` and fails the run, in the
bench, the gate-level runs, the scan shift check and the BIST runs on the
final netlists alike. Moves at the time of a clock edge, in any order within
that time step, and moves before the first edge (power-up) are legal.

Two directed cases, ``latency`` and ``merge``, come from the Python reference
model, which writes the expected outputs of every cycle into
``tests/cases``. The bench compares each cycle of those traces, with the
operands folded to 64 bits.

Every run makes the following checks in every cycle, besides its own.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Check
     - Interface section
   * - ``pkt<t>_ready`` equals the model's (queue, ``THREAD_EN``, running),
       and is low in reset and in BIST mode
     - Queues
   * - Slot valid, write, function and tag equal the bundle that the model
       issued four cycles before
     - Operations of a bundle on the east edge
   * - Each used operand equals the shadow. Unused operands, idle slots and
       operands from the second edge of a core reset on are zero
     - Register values
   * - A ready head issues within four cycles
     - Merging
   * - No control output is unknown once a reset has acted, and
       ``mbist_done`` and ``mbist_pass`` are low outside BIST mode
     - Resets and start-up, Memory BIST
   * - ``ring_in_ready`` is low while the core sends, and both ring control
       outputs are low in ring reset
     - Register ring, Resets and start-up
   * - ``pkt<t>_ready`` rises within 10 ring cycles of the release of
       ``rst_n``
     - Resets and start-up

The RTL adds its own assertions: ``mbist_mode`` changes only in reset, the
merger grants only ready heads and always the ready head at its one-hot
pointer, and a queue pops only a valid head. Each run ends with a STATUS
read against the value that the bench expects, ``PKT_THREAD`` included. The
bench takes ``PKT_THREAD`` from the first illegal packet that it sees dropped
after a reset or a clear, the lowest thread where several ports drop one in
that cycle, and expects 0 while ``PKT_ERR`` is 0.

Runs
----

The bench has twelve runs, listed in the design files of both levels. The
sign-off command takes twelve at most, so two runs carry a second test, which
starts after the first in the same simulation (``+test=resets,reset_write``
and ``+test=bist,bist_start``). Each test also runs alone. The ``xcheck`` run
is used by the four-state check alone. Review cases are those of *Design
review*.

.. list-table::
   :header-rows: 1
   :widths: 12 46 22 8 12

   * - Run
     - Stimulus
     - Interface section
     - Review
     - Figure printed
   * - workload
     - 500 one-operation packets per thread that fill every slot in every
       cycle without a bank conflict, MAC source c forwarded from six to
       eight packets back. Gives the power activity
     - Merging, Write-back
     - R2
     - ``gops`` 3.932 (at least 3.9)
   * - latency
     - Model trace: a packet alone, then a reader of its result
     - Pending registers, Operations of a bundle on the east edge
     - R1
     - ``issue_latency`` 5, ``forward_latency`` 2
   * - contention
     - Model trace of the merging example, two threads on MAC0 (50 of 100
       grants each), three on the ALU (33 of 99 each), random heads on all
       four
     - Merging, Where requests meet
     - R3
     -
   * - random (seeds 1 and 2)
     - 400 random legal packets per thread, sources from recent results and
       repeated registers, random gaps
     - Register values, Pending registers, Merging
     - S1
     -
   * - resets
     - STATUS read with ``rst_n`` falling between its second and third byte,
       core reset of 30 ns in mid-traffic, a long core reset with a ring read
       and a CTRL write, ring resets of 20 ns with an access at once, both
       resets at random offsets, ring reset in mid-request and while the core
       answers
     - Resets and start-up, Register map, Where requests meet
     - R4, S2, S3
     -
   * - reset_write
     - Six core resets amid the workload, each falling in the cycle before
       the edge that writes a thread 3 packet's four results (v60 to v63,
       MAC0 with tag 0xFF), at 10 ps, 1/4, 1/2 and 4/5 of the cycle, and
       10 ps and 3 ps before its end. The registers whose results were not
       yet written are forgotten, and every other register of every thread
       is read back through both macros of its bank
     - Register values, Resets and start-up, Write-back
     -
     -
   * - handshake
     - CTRL transfer with a core or a ring reset stepped over 40 offsets of
       3.37 ns. ``pkt<t>_ready`` may only show the old or the new
       ``THREAD_EN``
     - Resets and start-up
     - R4, S2
     -
   * - ring
     - Every address of the map, write responses, hop forwarding, passed
       responses, stray and cut messages, ``THREAD_EN`` stopping a port,
       ``mbist_start`` outside BIST mode
     - Register ring, Register map, Queues
     - S3
     -
   * - errors
     - Illegal packets among legal ones, write-back with a wrong tag, a
       missing and an unasked result, two results in one bank for every
       pair of slots in each of the four banks (the wrongly tagged result on
       the lower slot and on the higher one, the lost result's word having a
       bit the winner's lacks), ERR_CLEAR, then ``PKT_THREAD`` (see below)
     - Write-back, Register map, Resets and start-up
     - S1
     -
   * - bist
     - Two March runs with packets offered and write-back noise, a start
       during a run, then every register of every thread read through both
       macros of its bank against the March background
     - Memory BIST, Register values
     - R5
     - ``mbist_cycles`` 1287 (at most 1,400)
   * - bist_start
     - ``mbist_start`` held high from functional mode through a reset into
       BIST mode, risen 10 ns into a reset and two cycles before its release.
       None may start a run within 1,400 cycles of the release, and the next
       rise must. Then a rise at 0, 1/4, 1/2, 3/4, 1, 1.5, 2, 3, 4 and 5
       cycles after a release, each of which must start a passing run
     - Memory BIST
     -
     -
   * - bist_fail
     - One stuck bit (lane 1, macro 5) in two runs, then a bit stuck at 0 in
       all 64 macros on an even bit of an even word and on an odd bit of an
       odd word
     - Memory BIST, Register map
     - R5
     - ``mbist_cycles``
   * - legality
     - See below
     - Packets and operations
     - S1
     -

The ``legality`` run sweeps the legality rule on all four threads. For each
of the 120 triples of the ten source positions it sends a packet whose three
sources name three registers of one bank, which must be dropped, and three
legal near misses that name two registers of the bank, one of them twice.
The near misses name a third register of the bank in every unused source
position, in every field of the operations that are not valid and in the
ignored source c of the ALU and PERM operations. For each of the six pairs
of write positions and each bank it sends a packet whose pair writes the
bank, which must be dropped, and four near misses: either write bit cleared,
the higher operation not valid, or its write moved to another bank. The near
misses go first and must leave ``PKT_ERR`` clear. The illegal packets follow,
each behind a legal one.

The ``errors`` run ends with the cases of ``PKT_THREAD``, each checked by a
STATUS read. An illegal packet is dropped on each thread alone, and on
threads 0 to 3, 1 to 3, 2 and 3, 1 and 3, and 1 and 2 in one cycle, each
case followed by ERR_CLEAR. The bench checks that the packets of a case were
dropped in one cycle. Thread 2 then drops a packet, and later thread 1 and
then threads 0 and 3 together, which must leave ``PKT_THREAD`` at 2. After a
clear thread 1 drops one, and ``PKT_THREAD`` reads 1. Thread 3 then drops a
packet in every cycle from before an ERR_CLEAR write until after it has taken
effect, so one is dropped in the cycle of the clear, and ``PKT_THREAD`` must
read 1 before the write and 3 at the end. A STATUS read during the long core
reset that follows must give 0x01 and one after it 0x00, and a packet dropped
on thread 2 then sets ``PKT_THREAD`` to 2.

All twelve runs take about 11 s together in Verilator (limit 40 s).

Four-state check
----------------

``make four-state`` runs ``xcheck`` in the four-state simulator with the kit's
cell models for the cells that the RTL instantiates: both resets from X,
register initialisation, random traffic, then a core and a ring reset. It
passes when no control output is unknown once a reset has acted. The other
eleven runs also pass in the four-state simulator, from the file list that
``make four-state`` writes.

Scan shift check
----------------

``make scan-shift`` shifts a pattern through every chain of the final
netlists: the lane's routed netlist alone, and the top's with that netlist in
all eight lanes. The chain order comes from the chain lists of the stitching
steps. The netlists run with the kit's cell models and the macro model, with
``test_mode`` and ``scan_en`` at 1, both resets inactive and both clocks at
100 MHz in phase. Each chain gets a random bit in every cycle, for the
longest chain plus 64 cycles.

Every scan element drives the next one from QN (an SDFH flop, or a DFFASRHQN
behind an AND-OR scan multiplexer), so every stage inverts. A chain of *L*
flops must therefore return on ``scan_out`` the bit that entered *L* cycles
before, inverted when *L* is odd, in every cycle from cycle *L* on. After the
last cycle, the QN of the flop at position *k* must show the bit that entered
*k* cycles before the end, inverted when *k* is odd, so a chain that visits
the right flops in another order also fails. A chain list that doesn't
match its length, a missing chain, an unknown bit or a simulation that
doesn't finish fail the check.

======= ====== ====== ============ ======
Level   Chains Flops  Shift cycles Result
======= ====== ====== ============ ======
Lane    15     1,852  188          pass
Top     142    17,615 194          pass
======= ====== ====== ============ ======

The check was seen to fail on two bad copies of the lane netlist. With the
scan inputs of the flops at positions 40 and 42 of chain 3 swapped, it
reports ``chain 3: listed 124 flops, shifts in 122 cycles; 50 flops out of
place``. With the flops at positions 40 and 41 exchanged through three
connections, ``scan_out`` is unchanged and it reports ``2 flops out of
place``.

Synchroniser first-stage check
------------------------------

No scan chain may end on the first stage of a synchroniser, whose output may
feed only its second stage. The stitching step keeps first stages off the
ends by name, ``*.meta*``, the first flop of ``isu_sync`` and
``isu_reset_sync``. ``scripts/check_sync_stages.py`` finds the first stages
from the netlist's structure instead and fails unless the name finds exactly
those flops and the count is the one the plan gives (*Jinzhou-ISU plan*,
section Test): eight in the top and none in the lane. A flop is a first
stage when its data reaches an asynchronous input or a register of the other
clock through logic alone, or when an asynchronous input releases its reset
through buffers alone and its data comes from no flop released so. The
handshakes' holding registers count as qualified crossings, a reset
synchroniser's test bypass is followed through its synchronised input, and
the scan path is not followed. Every input needs a class (a clock's, or
asynchronous, or static), and an input without one, an undriven net or a
named pin that a cell lacks fails the check. The top's list
(``TOP_SYNC_PORTS`` in ``flow/isu/isu.mk``) names the asynchronous, static
and ring inputs and takes every other input as timed on ``clk``, so a new
asynchronous input is found only once it is named there. It runs on the synthesised top
in CI and on the final netlists of both levels in ``make top-checks``.

On the routed tops of release 2.1, of both outlines, it fails: it finds
eight first stages, of which ``u_control.u_mbist.start_meta`` is not matched
by the name, since that release wrote the BIST start's synchroniser out in
the controller. ``tests/test_sync_stages.py``, run by CI, sees it fail on
small netlists with a first stage outside the name, an unsynchronised
crossing, a holding register not declared qualified, a reset synchroniser's
first stage under another name, a second stage inside the name, a wrong
count and an input without a class, and pass on a netlist without faults.

BIST on the final netlists
--------------------------

The sign-off command's gate-level check runs one level's final netlist with
the other level as RTL, so the BIST path, which crosses the lane boundary
twice, never runs there with both routed netlists together. ``make
bist-gate`` runs the bench's two BIST runs on the top's final netlist with
the lane's routed netlist in all eight lanes, from X at zero delay, with
``scan_en`` and ``test_mode`` at 0. The passing run (``+test=bist``) must
give ``mbist_pass`` high and 1,287 cycles, as on the RTL, and read 00 from
every lane's fail register over the ring. The faulty run (``+test=bist_fail
+seed=7``) sticks bit 21 of word 37 of macro 7 in ``u_lane7``, and must give
``mbist_pass`` low and read 80 from lane 7 and 00 from the others. The
record is ``runs/isu_bist_gate.rst``. The check failed as it should on a
lane netlist with the ``mbist_fail[7]`` buffer driven from 0, and on one
with a write-data bit of two macros tied low.

Since release 1.3 the same target also runs the bench's ``errors`` run on
both routed netlists, judged on the bench's verdict. Its last cases read
``PKT_THREAD``. On release 1.2's routed top, which lacks the field, the run
failed (STATUS read 04 where 44 was expected).

These simulations are zero-delay and count cycles, so they hold at both
speed grades alike; the bench's clock period does not enter them. Timing at
each grade is static timing's, at each level and flat.

PKT_THREAD
----------

Release 1.3 added ``PKT_THREAD`` to STATUS as a metal-only ECO on release
1.2's top; its own checks of that ECO (the equivalence of the ECO'd top, the
base's digest and layers) stay with commit a2a6ab0 and its record. From
release 2.0 the field is ordinary RTL in a layout built afresh, proved equal
to the RTL by sign-off's ``equiv`` and ``rtl`` checks and by ``make
top-equiv``, and its six flops are on the scan chains.

The bench's cases were run against 29 mutants of the field's RTL made by
hand (the encoder's priorities and values, the load condition, the mask and
the ring's read of the mirror). 26 fail a run. Three survive: the encoder's
default value set to 3, the mask dropped, and the mask on bit 1 alone. Each
changes bits 7:6 only while ``PKT_ERR`` is 0 and ``pkt_thread`` is not, and
``pkt_thread`` loads a nonzero value only at the edge that sets ``PKT_ERR``.

``make mutant-proofs`` proves all three equivalent to the RTL. Each is
compared with the original ``isu_control`` in a miter that drives both
copies from the same inputs and checks all 15 outputs of the module in every
step. Both resets are asserted in the first step and are free after it.
``clk``, ``ring_clk`` and ``test_mode`` are free as well, and every register
without a reset powers up at any value in each copy. The only assumption on
the inputs is that ``pkt_error`` is the OR of ``packet_error``, as ``isu``
wires it: without it all three mutants show on the ring. ABC's PDR engine
proves each for an unbounded number of steps in under two minutes. As a
control we also run a mutant that swaps the priorities of threads 0 and 1 in
the encoder. Its proof must fail, and does, on ``ring_out_data``, in a read
of STATUS that returns ``PKT_THREAD`` 1 where the original returns 0. The
proofs rest on PDR alone and were not repeated with another engine.

Mutants and coverage
--------------------

The sign-off command's mutants check draws 30 mutants over all modules and
20 in control logic, on each level. With the runs above it gives the
following.

========================= ======== ========== =========================
Draw                      Caught   Required   Replaced, proved equivalent
========================= ======== ========== =========================
Top, all modules          27 of 30 26         2
Top, control logic        18 of 20 14         1
Lane, all modules         30 of 30 26         0
Lane, control logic       19 of 20 14         5
========================= ======== ========== =========================

Line and branch coverage of the RTL are both 100% (required 90%).

Five mutants survive, four of the top's draw and one of the lane's (a
lane's ``bist_write_q`` never reset). None of them changes an output under the inputs and
clocks that the interface document allows, so no test can show them. They
rest on the reasons below, not on proofs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no test shows it
   * - ``!acknowledge_seen`` stuck at 1 in the configuration handshake's
       ``send_ready``
     - The ring side may load the next word one ring cycle earlier, while the
       core's acknowledge is still high. The core takes a word within three
       core cycles of the request's rise, and the sender runs ten times
       slower, so the word is always complete when it is taken. Only the
       delay of a CTRL write gets shorter, and the interface document bounds
       it from above alone.
   * - ``macro_read_enable`` stuck at 1 in one collar
     - The macro reads in every cycle. The crossbar uses read data only in
       the cycle after a real read and the collar compares only after a BIST
       read, so the extra data is never used, including the X that the macro
       model returns for a word written at the same edge.
   * - A lane's ``bist_read_q`` never reset
     - A core reset then leaves the BIST read enable high until the next edge
       of ``clk``, and the collars stay on their BIST inputs until that edge
       too, since ``bist_active_q`` has no reset. The macros read once more
       at that edge. The compare flop ``check_q`` is cleared by the same
       reset, and the operand selects are cleared with it, so the read data
       reaches neither a fail bit nor an operand. From that edge on the flop
       holds the controller's read enable, which the reset has cleared.
   * - A lane's ``bist_write_q`` never reset
     - A core reset during a BIST write then lets the macros write that word
       at the next edge of ``clk``, since the collars stay on their BIST
       inputs until that edge. Only the register file's contents can show
       it, and a run that a core reset ends leaves them undefined.
   * - ``settle != 0`` stuck at 1 in the logic of the BIST controller's write
       value
     - A start then keeps the March write value instead of clearing it. The
       value is 0 after every complete run and after reset. A run ends early
       only through a core reset, which clears it, or through ``mbist_mode``
       falling outside reset, which is not allowed.
   * - ``source_used`` of MAC0 b and ALU a stuck at 1 in a queue's register
       pair test
     - This pair bit then ignores whether the two sources are used. In the
       triple test it always meets another pair bit that checks both, and
       the second-register flag it can set on an unused source is ignored by
       the merger and the dispatch, which count used sources only. The
       mutant is equivalent, but its proof did not finish in the time that
       the check allows.

What is not covered
-------------------

* Clock ratios other than the specified 983.04 MHz and 100 MHz. The
  configuration and status handshakes rely on the ring clock being the
  slower one.
* Scan capture and test patterns. The scan shift check covers shifting only.
* The value of a word written at an edge within 50 ps of the fall of
  ``rst_n``, which the interface document leaves undefined, and register
  values after power-up. The macro model flags any change of a write address
  or write data between clock edges while the write enable is high.
* Macro faults other than one stuck bit at a time, which the macro model
  injects on reads.
* Delays. Every simulation is zero-delay, and the macro model stands in for
  the kit's register file, so timing rests on the sign-off timing checks.
* The bench's other runs on both routed netlists together. The sign-off
  command's gate-level check runs every bench run on each level's final
  netlist with the other level as RTL, and ``make bist-gate`` runs the BIST
  runs on both.
