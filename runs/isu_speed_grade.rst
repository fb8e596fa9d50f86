Speed grade 1105.92 MHz: timing work
======================================

The faster bin runs the core at 1105.92 MHz (904.22 ps) with release 1.3's
outline, pins and cycles, and every interface budget kept as its share of
the cycle. This record times release 1.3 at the new period, sets out the
plan that followed, and lists each run of the new layout with the clock it
was timed at.

Release 1.3 at 904.22 ps
------------------------

Release 1.3's routed layouts (rebuilt from commit 9c270b3) were timed with
the grade's constraints: each level by sign-off's timing checks alone
(``--only parasitics,slack,clocks`` with ``signoff/isu_lane_1106.toml`` and
``signoff/isu_1106.toml``), and flat by ``scripts/timing_classes.tcl`` on
sign-off's extraction of both levels. The lanes' budgets were taken at
their share of the new cycle.

* The lane alone missed by 0.9 ps on 2 of 4,075 endpoints, both from
  ``ctl_rd_en`` into ``read_enable_q``. Everything else held, and hold held
  at every corner.
* The top with the lanes' views missed by 66.4 ps on 509 of 8,056
  endpoints (TNS -19.65 ns), worst from ``g_thread[0].u_queue.read_pointer``
  into ``u_merger.bundle_source``: the merge decision.

Flat at SS in ``func`` (``bist`` gave the same figures), setup by class of
path. Each endpoint counts once, in the class of its worst path. Launch
and capture are the clock arrivals at the two registers, the launch read
late and the capture early; for a port, launch is the register that the
budget counts from. CRPR is the credit for the tree that both share.

=================================== ======== ======== ========= ======= ======= ====== ======
Class                               WNS (ps) TNS (ps) Failing   Launch  Capture CRPR   Levels
=================================== ======== ======== ========= ======= ======= ====== ======
Top internal (merge decision)       -66.4    -19,413  497/3,681 478.7   421.7   30.0   14
West packet inputs                  -39.9    -203     8/1,291   478.7   418.1   0.0    14
Top to lane ``ctl_rd_*``            -10.5    -17.5    4/448     483.1   426.4   20.4   12
Top to lane ``ctl_sel*``            1.4      0        0/400     484.0   431.9   20.4   12
Lane ``mbist_fail`` to the top      13.8     0        0/49      480.0   417.9   20.4   14
Top to lane write-back tags, valids 23.6     0        0/288     478.7   433.5   0.0    12
Lane macro write                    96.2     0        0/4,992   487.4   428.7   48.2   12
Top to lane write-back data         111.8    0        0/2,048   478.7   419.4   0.0    12
East write-back inputs              116.6    0        0/36      478.7   408.4   0.0    14
Top to lane BIST                    136.7    0        0/96      477.3   421.3   20.4   12
Lane internal                       146.0    0        0/23,064  492.4   414.1   47.6   12
BIST status outputs                 162.2    0        0/2       476.5   478.7   0.0    14
Lane macro read                     180.4    0        0/1,184   503.6   423.7   48.8   12
East operand and slot outputs       185.8    0        0/84      478.1   478.7   0.0    14
Lane operands to the top            192.2    0        0/5,120   494.4   478.7   0.0    14
=================================== ======== ======== ========= ======= ======= ====== ======

Hold held in every class at SS and FF (least +0.8 ps, write-back data into
the lanes at FF). Setup held at FF and in ``shift`` (least 5,488.6 ps, the
ring inputs).

The clock's share. The top's registers sit about 450 ps down a tree of 12 to
14 levels, balanced to the lanes' registers, which are 188 ps inside each
lane. The 5% derates count on all of the tree that two registers do not
share. For the merge decision the branches part about 235 ps down, so the
launch is read 57 ps after the capture, of which about 21 ps is derate on
the uncommon branches and the rest skew between them. A port path shares
nothing with its reference register, so it carries the derate on the whole
insertion delay: 478.7 against 418.1 ps for the packet inputs, 60.6 ps, of
which about 45 ps is derate. The rest of the misses is logic: the merge
decision takes 895 ps of cells and wire from the queue's read pointer to the
bundle register, 30 cells deep, most of them already SLVT.

Plan
----

The levers were taken in the order of cost that the architecture gives.
Each line gives the cause it addresses and the gain expected before the run
that tried it.

=== ================================================ ================================================== ====================================
#   Fix                                              Cause                                              Expected gain
=== ================================================ ================================================== ====================================
1   Resynthesise and lay out both levels at          Synthesis and repair aimed at 1017.25 ps; the      Most of the top's 66 ps, since 509
    904.22 ps, lanes' budgets at their share         lane missed by 0.9 ps on port paths only           endpoints failed by 38 ps on
                                                                                                        average; the lane to about +10 ps
2   SLVT buffers in the top's clock tree             Derate on the whole insertion delay at every       0.1 ps per ps of insertion saved;
                                                     port path, and on the uncommon branches            about 15 ps on port paths for a
                                                                                                        150 ps shorter tree
3   SLVT buffers in the lanes' trees                 The top's registers are balanced to the lanes'     About 5 ps on every port path of
                                                     registers, so the lanes' 188 ps of insertion       both levels for a tree 50 ps
                                                     counts at the top too                              shorter
4   Threshold voltage and sizing by repair, with     Remaining logic paths                              What the repair finds; SLVT share
    the SLVT share held at 35%                                                                          stays under 35%
5   RTL: the merge decision                          895 ps of logic from the queues' read pointers     Not planned unless 1 to 4 miss;
                                                     to the bundle register                             it must keep every cycle
=== ================================================ ================================================== ====================================

Fixes 2 and 3 were planned after run ``top-grade-1`` had shown where the
packet inputs lost their time; the others before the first run.

Runs
----

Every run of the new layout was timed by sign-off's timing checks at both
grades (``--only parasitics,slack`` or with ``clocks``), and the last ones
flat as well. Setup is the worst at SS over ``func`` and ``bist``, hold the
worst at FF, both in ps, from sign-off unless the row says flat.

================ ======================================= =============== =============== ==========================================
Run              Change                                  904.22 ps       1017.25 ps      Result
================ ======================================= =============== =============== ==========================================
lane-grade-1     lane synthesised and laid out at        +20.9 / -3.1    not timed       hold missed at 30 write-back tag
                 904.22 ps                                                               registers, worst -4.4 ps at TT
lane-grade-2     lane ECO keeps 5 ps of setup for hold,  +7.6 / +4.7     +26.1 / +4.7    both grades pass
                 not 20
top-grade-1      top synthesised and laid out at         -19.3 / +4.8    not timed       13 packet-input endpoints miss
                 904.22 ps, LVT tree                                                     (TNS -100 ps)
top-grade-2      SLVT tree                               +12.5 / +4.1    +81.1 / +4.1    passes; registers at 401 ps at SS in
                                                                                         the flow's estimate, against 537 ps
top-grade-3      the same, on lane-grade-2's views       -10.5 / +2.4    +62.3 / +2.4    36 endpoints miss (TNS -185 ps): the
                                                                                         global route's setup repair was taken
                                                                                         back for 0.7 ps of hold
top-grade-4      setup and hold repaired in one call     +7.7 / +2.3     +76.4 / +2.3    passes; flat: setup +14.7, hold -5.5 at
                                                                                         the packet inputs
lane-grade-3     SLVT tree in the lane                   +25.2 / +3.0    not timed       passes; hold at SS +1.4, at TT +4.1
top-grade-5      the same top, on lane-grade-3's views   +7.8 / -1.1     +76.5 / -1.1    53 hold misses at the lanes'
                                                                                         write-back data pins
top-grade-6      top ECO repairs hold to 12 ps, not 5    +9.2 / +5.9     +81.8 / +5.9    passes; flat at 904.22 ps: setup +9.2,
                                                                                         hold +2.3, no lane pin over its budget,
                                                                                         port registers within 26.1 ps
================ ======================================= =============== =============== ==========================================

Runs ``top-grade-5`` and ``top-grade-6`` share their placement and routing
up to the ECO stage, which alone was run again.

Gain of each fix
----------------

======================================== ================================= =============================================
Fix                                      Expected                          Measured
======================================== ================================= =============================================
1. Layout at 904.22 ps                   most of the top's 66 ps; the      top -66.4 to -19.3 ps (47.1 ps); the lane
                                         lane to about +10 ps              -0.9 to +20.9 ps, +7.6 ps once its hold was
                                                                           repaired
2. SLVT tree at the top                  about 15 ps on port paths         -19.3 to +12.5 ps (31.8 ps); the registers'
                                                                           arrival fell 136 ps, whose derate is 13.6 ps,
                                                                           and the rest came with the repair, which
                                                                           varies by 20 ps between runs (``top-grade-3``)
3. SLVT tree in the lanes                about 5 ps on port paths of both  lane +7.6 to +25.2 ps; the top +7.7 to
                                         levels                            +7.8 ps, and its hold at FF 2.3 to -1.1 ps
4. Joint setup and hold repair           not planned                       -10.5 to +7.7 ps, on the run whose setup
                                                                           repair had been taken back
5. Top ECO hold margin 12 ps             not planned                       hold at FF -1.1 to +5.9 ps, flat +2.3 ps;
                                                                           setup +7.8 to +9.2 ps
6. SLVT cells with slack back to LVT     the top's SLVT share under 35%    39.9% to 34.0% (2,844 cells); setup at
   (``6_3_vt``)                          at no setup cost                  904.22 ps +9.2 to +9.1 ps, hold at FF +5.9
                                                                           to +5.5 ps
======================================== ================================= =============================================

The RTL was not changed: the merge decision met 904.22 ps once the layout
aimed at it.

The release
-----------

``top-grade-6``'s settings went into the flow, and one ``make signoff`` on a
clean checkout of commit 1de9cf4 rebuilt both levels and reproduced its
figures exactly (setup at SS +9.2 ps at 904.22 ps and +81.8 ps at 1017.25
ps, hold at FF +5.9 ps; the lane +25.2 and +41.5 ps, hold +1.4 ps at SS).
All four sign-off runs passed, but the top's own SLVT check read 39.9%
against the specification's 35%: the repair at 904.22 ps had moved many
cells of the top to SLVT, and the SLVT clock buffers and a hold margin of 12
ps added to them. Stage ``6_3_vt`` (commit c153fc6) returned 2,844 cells
with slack to spare to LVT in place, to 34.0%, and the top was signed off
again from it in the release runs (*Release 2.0*).

=============================================== =================== ===================
Release run of the top (commit c153fc6)         1017.25 ps          904.22 ps
=============================================== =================== ===================
Setup at SS, top with the lanes' views          +81.8 ps            +9.1 ps
Hold at FF                                      +5.5 ps             +5.5 ps
Setup at SS, flat                               +93.8 ps            +9.1 ps
Hold at FF, flat                                +3.1 ps             +3.1 ps
=============================================== =================== ===================

With +9.1 ps at the top and +25.2 ps in the lane, the layout meets 904.22 ps
by about 1%. The paths that bind at the top are the merge decision's, from
``g_thread[0].u_queue.read_pointer`` into ``u_scoreboard.pending`` and the
bundle registers (+9.1 to +13.1 ps).
