Lane: first synthesis and placement
===================================

The lane RTL went through synthesis, floorplan, scan insertion and placement at full size
(``make lane-place lane-check lane-congestion``). Timing is at the slow corner with 5%
derates, 10% on the macros, the 30 ps setup uncertainty and ideal clocks. The first
placement met timing but its global route was crowded beside the eastmost macros, so the
macro columns were drawn together towards the west.

Synthesis
---------

Both forwarding depths were synthesised (``make lane-synth``, and ``make lane-fwd3`` from a
build copy of the package).

=========================== ============= =============
Figure                      FWD_DEPTH 2   FWD_DEPTH 3
=========================== ============= =============
Cells                       10,572        11,986
Cells without buffers       10,568        11,982
Flip-flops                  1,516         1,856
Clock gates                 14            18
Cell area (um2)             1,439.6       1,697.7
SLVT share                  1.2%          1.3%
=========================== ============= =============

Both are well under the 19,000 cells of the estimate. A depth of 3 needs 464 flops a chain
with the four chains of the package, over the limit of 400, so it would need a fifth chain.

Floorplan
---------

The core holds the synthesised cells grown by a third, and the macros, at 52%. At the
aspect of 2.5 that gives a height of 54.0 um, but the 932 east pins need 61.0 um at 90% of
the free M4 and M6 slots, so the pins set the height. The lane is 120.47 um by 62.64 um
(core 118.31 um by 61.56 um), about 1.9 times as wide as tall.

Cause and fix
-------------

With the macro columns spread from 4% to 66% of the core width, global routing left 29
tracks of overflow in 25 regions, all horizontal, at x of about 76 to 79 um::

    violation type: Horizontal congestion
      comment: capacity:9 usage:10 congestion:1
      bbox = (76.3800, 5.1300) - (76.9500, 5.7000) on Layer -

Over a macro only M6 and part of M4 run east and west, and all the traffic between the
crossbar in the east and the macros passes beside the eastmost two columns. Drawing the
columns into the west 55% (``LANE_MACRO_EAST``) leaves the crossbar one open block.

=============================== =========== =========== =========== ============ ===========
Macro columns (share of width)  Setup (ps)  Into macros Out of      Overflow     Utilisation
                                            (ps)        macros (ps)
=============================== =========== =========== =========== ============ ===========
4% to 66%                       179.6       298.6       299.9       29 tracks    49.7%
4% to 55%                       182.6       343.1       285.2       none         49.6%
=============================== =========== =========== =========== ============ ===========

Setup is the func mode's. The DRC column of the run table stays empty until the lane is
routed in detail.

Spreads to 85% or a lower placement density made the overflow worse (342 and 58 tracks).

Result
------

==================================== =========================================
Figure                               Value
==================================== =========================================
Placed cells (no taps)               12,130, of which 434 buffers and 547 ties
Placed cell area                     1,667 um2, 1.16 times the synthesised area
Utilisation, cells, taps and macros  49.6%
Setup, func and bist                 +182.6 ps, no negative slack
Setup into and out of the macros     +343.1 ps and +285.2 ps
Scan chains                          4 of 379 flops
SLVT share                           0.2%
==================================== =========================================

The worst setup paths run from ``wb_*_valid``, with its 600 ps input budget, through the
bank write decode into ``u_writeback.select_q``. The worst hold is the removal check of
``rst_n`` at the flops with asynchronous reset, -10.2 ps with ideal clocks. It waits for
hold repair after the clock tree.

Not checked
-----------

The clock tree, routing, parasitics, hold repair, IR drop and the fast corner were not run.
``signoff run signoff/isu_lane.toml --early build/isu_lane/3_4_detail.def`` gave SIGNOFF
PARTIAL with lock, placement (taps), constrained, exceptions and sdc passing. The macro's
Liberty is typical-only, so every macro figure is an estimate.
