Lane: clock tree, routing and the first whole sign-off
=====================================================

These runs took the lane with ``FWD_DEPTH`` = 3 and 15 scan chains from
synthesis to a filled, routed database, its GDS, LEF and Liberty views, and
through four whole sign-off runs (``make lane-route lane-views lane-gds
lane-checks``, then ``signoff run signoff/isu_lane.toml --out
build/signoff/isu_lane``). The stages after placement are new: clock tree
(``4_1_cts``), hold repair at both corners (``4_2_hold``), global route with
repair (``5_1_grt``), detailed route (``5_2_route``) and fill (``6_1_fill``).
Every macro figure rests on the register file's typical-only Liberty and is an
estimate.

Synthesis and placement
-----------------------

Synthesis gave 11,998 cells, 1,856 flip-flops and 18 clock gates, with
1,697.6 um2 of cells and 1.3% SLVT. Scan swap made 1,578 scan flops and 278
scan multiplexers, and the stitch made 15 chains of 123 or 124 flops. With the
west budgets at 600 ps, placement at the slow corner with ideal clocks gave
+111.0 ps of setup in ``func`` and ``bist``, +236.0 ps into the macros and
+387.3 ps out of them, and 49.4% utilisation of a 129.06 by 61.56 um core.

Clock tree
----------

The first tree hung each macro's ``rclk`` and ``wclk`` on the nearest leaf net
of the register tree. That doubled the load of those leaves, and their slew
reached 212 ps, which made the registers on them 100 ps late::

    63.4  212.0  110.4  250.2 ^ clkbuf_leaf_24_clk/Y (BUFx4_ASAP7_75t_L)
         213.2   10.4  260.6 ^ g_macro[3].u_regfile.check_q$_DFF_PN0_/CLK

Each macro now gets a leaf buffer of its own (``clkbuf_macro_N``), fed from
the ungated level that feeds the nearest register leaf and placed 3 um east
of its clock pins. A first version took a leaf behind a clock gate for
macros 6 and 7, so the feed is now traced up to the root and gated branches
are refused. The tree has 136 buffers, a latency of 181 to 195 ps at the slow
corner and 14 ps of skew, with 50 ps of slew at the registers.

Hold, utilisation and the outline
---------------------------------

Hold repair at the slow and fast corners together, with a 10 ps margin, put
in about 2,000 buffers. Most of them sit on the port registers, whose
``-min 0`` input budget meets their late clock arrival and the 5% derates,
and on the macro inputs with their 50 ps hold time. With the planned growth
of a third the routed lane reached 53.5% and failed the floorplan check::

    routed utilisation 53.5% of a 129.06 x 61.56 um core (target 52% of the routed content)
    FAIL utilisation: 53.5% is over the 52% target

The routed cells came to 1.40 times the synthesised area, so the floorplan now
sizes the core for 1.45 times. The lane is 137.592 by 62.640 um, 6.4 um wider,
and its pins keep their heights.

Sign-off runs
-------------

The first run failed ``electrical`` and ``ir``::

    fail port_buffers: 25 ports meet logic with no buffer or pad between: ctl_rd_en[1], ...
    fail drop/VDD: 1.4631 % (at most 0.7), 10.2 mV at g_macro[7].u_regfile.u_macro (76.243, 47.952)

Placement now buffers every port. The scan multiplexers are kept from timing
repair (repair had folded some of them into the logic before them, where the
chain check lost the chains), and that also kept 11 ports unbuffered in the
second run, so the muxes are released for the port step alone. Most of the
drop sat at the macros, whose M4 supply bars met one or two M5 straps at a
pitch of 5.4 um. Halving the M5 pitch gave 0.69% in the third run, just under
the limit, and M5 straps of 0.216 um in place of 0.12 um gave the margin in the
fourth.

The ``bench``, ``coverage``, ``mutants``, ``power`` and ``ir`` items of the
first two runs failed with the testbench, which was being finished. In the
third and fourth runs it passed, and only ``gatesim`` failed, on the top's
ring reset from a random start state::

    fail synth/test=workload: fails from seed1, seed2, seed3: BENCH FAIL, after: ERROR workload
      cycle 8 (8370): ring reset: ring_in_ready 0 ring_out_valid 1

==================================== ========== ========== ========== ==========
Figure                               Run 1      Run 2      Run 3      Run 4
==================================== ========== ========== ========== ==========
Lane width (um)                      131.22     137.59     137.59     137.59
M5 straps (width, pitch, um)         0.12, 5.4  0.12, 2.7  0.12, 2.7  0.216, 2.7
Setup slack, slow (ps)               +75.2      +83.3      +70.5      +66.5
Hold slack, fast (ps)                +8.8       +6.4       +7.9       +8.8
Ports without a buffer               25         11         0          0
Static drop, worst rail              1.46%      not run    0.69%      0.44%
Cell area (um2)                      2,222.9    2,242.7    2,265.2    2,286.7
Utilisation                          52.4%      50.2%      50.5%      50.8%
Router and DRC violations            0          0          0          0
==================================== ========== ========== ========== ==========

The global route of every run ended with no overflow, and detailed routing
with no violation. The congestion map drawn from the guides of the last
global route is ``runs/isu_lane_congestion.png`` and the routed lane is
``runs/isu_lane_layout.png``. The map counts a whole track for every net in
each gcell that its guide segment covers, so it overstates the use that the
router counts. It is busiest over the two eastmost macros, where only M5 and
M6 are free and the crossbar traffic crosses, which the router also reports
as gcells asked for over 115% of their tracks before it closes them.

Own checks
----------

``make lane-checks`` passes on the fourth run's database: utilisation 48.2%
placed and 50.8% routed, 0.2% SLVT, 15 traced chains of 123 or 124
flops all clocked from ``clk`` (the top's ring chain of 128 is counted for
the balance), the abstract's 932 east pins in the committed order on M4 and
M6 with the supplies on M6, and +201.2 ps and +197.7 ps of setup into and out of the
macros in ``func`` at the slow corner, on extracted parasitics. Each check was
seen to fail on a bad input: a utilisation target of 45% and an SLVT limit
of 0.1%, a DEF with one scan input taken off its net, a top chain of 150
flops, two east pins swapped in the order, and a slack floor of 500 ps.

Not checked
-----------

The SDC sets no slew limit on clock paths, so no clock slew script runs, and
sign-off's own clock check holds the pins to 60 ps at typical (34.2 ps in the
fourth run). Flat timing with the top was not run. Macro power and the IR drop
at the macros rest on the register file's Liberty and the specification's
1.5 mW per macro, and are estimates.
