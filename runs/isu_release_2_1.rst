Release 2.1
===========

Release 2.1 mends two faults of the RTL and a check that read less than the
specification asks for, and lays both levels out afresh on release 2.0's
outline, pins and pin order. The one layout is signed off at both clocks,
983.04 MHz (``isu_lane``, ``isu``) and 1105.92 MHz (``isu_lane_1106``,
``isu_1106``).

The faults
----------

A core reset could write a wrong word of the register file. The lane's
write stage cleared its bank selects asynchronously, and the macros' write
enable, address and data are ORs of those selects. A fall of ``rst_n``
inside the macros' setup or hold time of a write edge therefore cleared the
enable and each address bit at its own time, over its own wires to the two
macros of the bank, and a macro could write any word whose address bits are
a subset of the one being written. The write stage's selects now have no
reset, a per-bank enable flop carries it, and the collars' multiplexer
select ``bist_active_q`` follows ``mbist_active`` at the next edge without a
reset of its own. An asserting reset now drops only the enables, and every
macro address and data input moves only at a clock edge.

A level of ``mbist_start`` that was high when a core reset ended started a
BIST run. The start synchroniser and the edge's history were cleared by the
reset, so after the release the high level looked like a rising edge. Both
now have no reset and follow the pin through the reset. The edge is taken
one stage after the synchroniser, because the controller's ``mbist_active``
loads BIST mode one cycle after the core leaves reset: with the edge taken
at the synchroniser's output a rise in the cycle of the release would have
been missed. A run now takes 1,287 cycles, one more than before.

Both were found by input, not by a test. Each now has one, and each failed
on the RTL before the mend (commit 2767cbf) and passes after it (90f878a):

================================ ============================================= ==========================
Test                             Before the mend                               After
================================ ============================================= ==========================
Macro model's write-input check  fires in the bench's ``resets`` run (491.17   no move between edges in
                                 ns) and at all six reset points of            any run, gate-level runs
                                 ``reset_write`` (384 moves: six points times  of the lane included
                                 64 macros)
``bist_start``                   ``mbist_done`` 1,288 cycles after the         no run; each rise 0 to 5
                                 release with ``mbist_start`` held high, and   cycles after a release
                                 after a rise 10 ns into the reset and two     starts a passing run
                                 cycles before its release
================================ ============================================= ==========================

The clock slew check
--------------------

The check of the slew at every clock pin ran on the top's netlist linked
with the lanes' Liberty views, so it stopped at each lane's clock pin, and
the lane's SDC sets no limit on clock paths. It now links the eight lanes
from their routed netlist with their own parasitics, as flat timing does,
and fails if it finds no lane pin. On the first layout of the mended RTL it
read 21,005 clock pins, 17,624 of them in the lanes, and failed::

  clock_slew: over the limit: u_lane1/clkbuf_leaf_21_clk/A 62.2 ps
  clock_slew: mode func, corner slow: 21005 clock pins, 17624 of them in the lanes, worst 68.7 ps at u_lane7/clkbuf_macro_7/A (limit 60 ps)
  clock_slew: FAIL, 129 pins over
  clock_slew: mode func, corner fast: 21005 clock pins, 17624 of them in the lanes, worst 56.5 ps at clkbuf_5_1_0_clk/A (limit 60 ps)
  clock_slew: PASS

In each lane the pins over the limit were the inputs of the macros' clock
buffers and of the leaf buffers beside them, whose feed nets take five or
six 2.3 fF buffer inputs after the tree builder has sized them (61 to
69 ps), and the far loads of the root's long nets (60 to 62 ps). At the top
one net was over, a BUFx12f into three more over 24 fF of wire (63.2 ps).
Each fix was judged on the lane's own extraction at SS with 26 ps at its
clock pin, as flat timing delivers it:

=============================================== ======================== =====================
Lane tree                                       Worst clock pin at SS    Pins over 55 ps
=============================================== ======================== =====================
As before                                       69.2 ps                  35
Wires bounded to 50 um, long-wire repair after  65.7 ps (a BUFx2 that    12
the macros hang on the tree                     the repair put in)
The same with a slew aim of 40 ps               69.3 ps                  12
Wires bounded to 50 um, feed nets' drivers      56.1 ps (the macros'     8
swapped for BUFx24 (kept)                       buffers' outputs)
The same with a slew aim of 40 ps               56.4 ps                  9
=============================================== ======================== =====================

The top's tree bounds its wires to 60 um instead of 80 um, which brought its
worst clock pin to 50.6 ps on the layout tool's extraction.

The top's setup at 904.22 ps
----------------------------

The first layout also missed setup at 1105.92 MHz. Its last stage read
+2.0 ps at SS, and sign-off read -6.9 ps on a packet input
(``pkt2_data[159]`` into a queue's ``entry_valid``), whose input budget
counts from a reference register that sign-off picks on extracted wires.
The 3:1 outline's top stages read the constraints before the wires, as
release 2.0 did to rebuild byte for byte, so they could not see it. They now
read them on the wires, as the derivative's do, and the ECO keeps 5 ps of
setup in hand. That showed the real state, and the tree's skew bound was
the last fix. Each top run below is the top's flow on the lane of release
2.1 unless noted, judged by its last stage's timing at SS at 904.22 ps and by
its worst clock pin on the layout tool's extraction (setup is the lower of
``func`` and ``bist`` in the last stage's timing report; ``top-reset-1`` to
``top-reset-6`` in the run table, in this order):

====================================================== ============== =============== ===========
Top run                                                Setup at SS    Worst clock pin SLVT share
====================================================== ============== =============== ===========
First layout: wires 80 um, skew 30 ps, constraints     +2.0 ps        60.8 ps         34.0%
read before the wires, no setup margin (lane before    (sign-off
its tree mend)                                         -6.9 ps)
Wires 60 um, setup margin 5 ps (lane before its tree   +4.2 ps        50.6 ps         34.0%
mend)
Wires 60 um, skew 30 ps, constraints on the wires,     -7.5 ps        not read        32.9%
setup margin 5 ps
The same with wires 80 um                              +6.5 ps        53.2 ps         34.0%
The same with wires 80 um and constraints read before  +10.7 ps (the  not read        30.1%
the wires                                              early reading)
Wires 60 um, skew 20 ps, constraints on the wires,     +5.6 ps        43.4 ps         28.9%
setup margin 5 ps (kept)
====================================================== ============== =============== ===========

At skew 30 ps the worst path ran from a queue's read pointer into its
neighbour, launched 26.5 ps after its capture once the common path's
pessimism was removed::

   444.8  clock network delay (propagated), g_thread[0].u_queue.read_pointer[0]
   391.7  clock network delay (propagated), g_thread[0].u_queue.read_pointer[5]
    26.6  clock reconvergence pessimism
    -7.3  slack (VIOLATED)

followed by the write-back valids from the east ports into ``u_lane0`` and
``u_lane7`` (-6.6 and -4.8 ps). A skew bound of 20 ps fixes the cause of the
first; the 80 um tree met setup as well but kept its clock slew at 53 ps, so
the 60 um tree with the tighter bound is kept. The derivative keeps 30 ps,
since its top is timed at 983.04 MHz.

Verdicts
--------

One ``make signoff`` at commit 65ba80c built both levels of both outlines
and ran every sign-off configuration with ``--record`` and every project
check. The 3:1 outline's lane stages had been built by earlier make calls
from the same sources and settings (the RTL of commit 90f878a, the tree of
a782a52), and make found them up to date:

=================== ============ ================================================
Configuration       Clock        Verdict
=================== ============ ================================================
``isu_lane``        983.04 MHz   SIGNOFF PASS, 28 checks
``isu_lane_1106``   1105.92 MHz  SIGNOFF PASS, 28 checks
``isu``             983.04 MHz   SIGNOFF PASS, 30 checks, ``frozen`` included
``isu_1106``        1105.92 MHz  SIGNOFF PASS, 30 checks, ``frozen`` included
``isu_lane_tall``   983.04 MHz   SIGNOFF PASS, 28 checks (derivative)
``isu_tall``        983.04 MHz   SIGNOFF PASS, 30 checks (derivative)
=================== ============ ================================================

The project's checks of the 3:1 outline all passed at both clocks. The
call ran the top's equivalence proof (equivalent), ``make top-checks``
(channels 3.024 and 11.856 um, SLVT 28.9%, pin order, 142 scan chains of
123 to 130 flops, spares 1.67%, the IR sum of both levels 2.44% VDD and
2.37% VSS at 983.04 MHz and 2.73% and 2.66% at 1105.92 MHz, and clock slew
at 21,161 clock pins, 17,688 of them in the lanes, worst 56.1 ps at SS and
39.6 ps at FF in every mode) and flat timing at 983.04 MHz. Its sign-off
runs and flat timing had taken until late in the session, so the call was
stopped there and the remaining checks ran as their make targets side by
side on the same build: flat timing at 1105.92 MHz, ``make scan-shift``
(15 lane chains and 142 top chains, 1,852 and 17,615 flops in listed
order) and ``make bist-gate`` (1,287 cycles on both final netlists, the
stuck bit caught, the bench's ``errors`` run passing). The four-state check
passed in the call. The proofs of the ``PKT_THREAD`` mutants failed in the
call on all four tasks: the BIST start's synchroniser now has no reset, and
the proof's two copies powered up with different histories. Commit 5736b6d
holds ``rst_n`` low in the proof for the first five edges of ``clk``; there
the three equal mutants prove equal and the control mutant fails, as it
must.

============================== ==================== ==================== ====================
Flat timing                    983.04 MHz           1105.92 MHz          Derivative
============================== ==================== ==================== ====================
Setup at SS, func and bist     +81.7 ps             +11.4 ps             +8.4 ps
Hold at FF                     +4.9 ps              +4.9 ps              +4.2 ps
Port registers off the mean    20.4 ps SS, 16.9 FF  20.4 ps SS, 16.9 FF  29.1 ps SS, 19.5 FF
Lane budgets                   0 of 8,472 missed,   0 of 8,472 missed,   2 missed at SS
                               least margin 9.5 ps  least margin 9.5 ps
============================== ==================== ==================== ====================

The derivative passed every project check but flat timing, where two of
``u_lane0``'s budgets are missed at SS: ``mbist_fail[7]`` leaves the lane at
689.7 ps against its output budget of 680.1 ps in ``func`` and ``bist``, and
``scan_in[13]`` arrives at 2,959.1 ps against its input budget of 2,920 ps in
``shift``. Flat setup still holds (+8.4 ps), since the other level's share
of each path is not used up, but the lane's budgets are missed, and the
derivative is not signed off in this run. Its clock slew reads 59.8 ps
at SS at ``u_lane0``'s macro clock buffer.

====================================== ====================== ====================== ======================
Figure                                 Release 2.0            Release 2.1            Derivative, 2.1
====================================== ====================== ====================== ======================
Setup at SS, lane, 983.04 / 1105.92    +41.5 / +25.2 ps       +35.6 / +17.0 ps       +33.3 ps
MHz
Setup at SS, top, 983.04 / 1105.92 MHz +81.8 / +9.1 ps        +78.3 / +9.6 ps        +14.0 ps
Hold, lane, worst corner               +1.4 ps (SS)           +4.9 ps (FF)           +4.2 ps (FF)
Hold at FF, top                        +5.5 ps                +8.5 ps                +11.8 ps
Clock slew, every clock pin of both    not measured in the    56.1 ps SS, 39.6 ps    59.8 ps SS, 41.0 ps
levels                                 lanes (top's 48.4 ps)  FF                     FF
Mean register clock arrival, top, SS   403.8 ps               428.2 ps               426.8 ps
Static drop, both levels, VDD          2.44 / 2.73%           2.44 / 2.73%           2.17%
SLVT share, lane and top               4.5%, 34.0%            4.4%, 28.9%            2.8%, 26.7%
Placed cells, lane and top             15,988, 47,936         16,201, 47,101         16,041, 52,412
Power, bench workload at TT            530 / 593 mW           530 / 593 mW           529 mW
BIST cycles                            1,286                  1,287                  1,287
====================================== ====================== ====================== ======================

What failed or went unchecked
-----------------------------

The release runs with the release bars were not made; the figures above
were written to ``runs/signoff.csv`` by ``--record`` in this run. ``make
handoff`` was not run on these layouts. The 3:1 outline's test port map
(``make views/isu_test_ports.rst``, 1,287 cycles) and both outlines' spare
cell views were written again from them; the derivative's test port map
still gives 1,286 cycles. The flow's whole DRC deck did
not run; sign-off's DRC checked its sampled windows. The derivative's clock
slew is 59.8 ps at SS at ``u_lane0``'s macro clock buffer, 0.2 ps under the
limit, since its top's tree from the north edge delivers a slower edge to the
south lanes. Setup at 1105.92 MHz is +9.6 ps at the top, and the runs above
show how far one top layout can move from the next.
