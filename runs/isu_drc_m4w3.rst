Top DRC: M4.W.3 on the macros' supply vias
==========================================

The top's whole sign-off (run record "Top: layout with the final lane, and its whole
sign-off") failed one DRC rule::

  rule/M4.W.3: 1030 of 'M4 vertical width may not be an even integer multiple of its
  minimum width' at (57.81, 258.77) in isu, (57.59, 258.77) in isu, (54.89, 258.77) ...

Each marker is a vertical M4 edge 96 nm long, four times the 24 nm minimum
width, for example ``M4.W.3 57.81 258.72 57.81 258.816``. The deck ran on 195
of the die's 972 windows, so the count is a sample.

Cause
-----

All 1,030 markers lie inside the lanes, and each one is a side of the same
shape: the 0.216 by 0.096 um M4 box of the via cell
``VIA_via4_5_216_96_2_1_250_58``, which ``isu_lane`` places directly (it is
neither in the top cell nor in the macro's cell). In lane coordinates the
markers span x = 6.67 to 82.78 um and y = 0.62 to 61.82 um, which is the
footprint of the eight register-file macros, not a band near the lanes'
edges. The first marker, for instance, is in ``u_lane3`` (origin 37.422,
196.992) at lane (20.388, 61.728), on the top VSS bar of ``g_macro[1]``
(placed at 16.334, 34.032, FN) under the M5 strap at x = 20.172 to 20.388.

================================= ===== ===== ===== ===== ===== ===== ===== =====
Lane                              0     1     2     3     4     5     6     7
================================= ===== ===== ===== ===== ===== ===== ===== =====
Markers in the sampled windows    119   124   136   46    18    159   220   208
================================= ===== ===== ===== ===== ===== ===== ===== =====

Every lane draws the same vias, so the spots are the same in all eight, and
the counts differ only because each lane's windows differ (791 distinct lane
spots, 182 of them reported in more than one lane). The lane holds 888 of
these vias: on each macro, three M5 straps of each net cross the macro's 19
VSS and 18 VDD bars on M4.

The via comes from the lane's power grid (``flow/isu_lane/pdn.tcl``, the
macro grid's ``add_pdn_connect -layers {M4 M5}``). pdngen builds it from the
kit's rule ``M5_M4widePWR0p864`` with two rows of 0.216 by 0.024 um cuts and
stretches its M4 over the whole intersection of strap and bar. The macro's
LEF bars are 0.096 um high, so the landing is 96 nm high too. The macro has
no layout in the kit, so its cell is empty in the GDS and the landing stands
alone on M4. In the lane's own sign-off the macro is a black box taken as its
LEF pins, so each landing lies inside a drawn bar and shows no edge of its
own; its 36 windows do hold 176 of these landings and reported none.

Fix
---

After ``pdngen``, every via whose M4 landing is an even multiple of the M4
width is cut to one row of cuts with no M4 enclosure in y. Its M4 is then
0.216 by 0.024 um, the same as the 7,250 M4 to M5 vias of the grid's
stacks (``via4_5_216_32_1_1_250_58``), and its cut stays as wide as the M5
strap. The via keeps its generated name. Only that via's definition line in
the lane's DEF changes::

  - via4_5_216_96_2_1_250_58 + VIARULE M5_M4widePWR0p864 + CUTSIZE 216 24 ... + ENCLOSURE 0 7 0 0 + ROWCOL 2 1 ;
  + via4_5_216_96_2_1_250_58 + VIARULE M5_M4widePWR0p864 + CUTSIZE 216 24 ... + ENCLOSURE 0 0 0 0 ;

The grid's option ``-fixed_vias VIA45`` also clears the rule, with three
24 nm cuts per crossing, but those cuts are narrower than the strap and break
the self-aligned via rule V4.M5.AUX.2, so it was not kept. ``-max_rows 1``
alone still gives a 96 nm landing.

Runs
----

Both lanes were built from a clean export of commit 431806a, with and
without the fix, by ``make BUILD_DIR=out THREADS=4 lane-route lane-views
lane-gds`` (3 threads for the fixed one). The unfixed lane's ``6_1_fill.def``
has the SHA-256 of the signed-off lane's (c7574f62...), and the fixed one
differs from it in the via's line alone. Both routed with no router
violation, and their LEF abstracts and Liberty views are identical, so the
top needs no new route. Each lane's GDS was merged into the signed-off top
DEF with ``flow/common/stream_gds.py`` and the arguments of ``make top-gds``.

The counts come from the flow's KLayout deck
(``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) in a copy with
``threads(4)``. In its own deep mode the lane run stalled for over 20 minutes
in the latch-up rule ACTIVE.LUP.1, and without that rule it still took 40
minutes to reach the V1 rules, so the copy runs flat without ACTIVE.LUP.1::

  klayout -b -r asap7_flat.lydrc -rd in_gds=isu_lane_head.gds -rd report_file=lane_head.lyrdb

That took 40 minutes for each lane. The whole deck on the merged top would
take several hours, so the top ran a copy that holds only the deck's M4 and
M5 sections (8 minutes each). The top's 14,208 markers before the fix are
eight times the lane's 1,776, and they include every one of sign-off's 1,030.

==================== ============ ============ ============ ============
Rule                 Lane before  Lane after   Top before   Top after
==================== ============ ============ ============ ============
M4.W.3               1,776        0            14,208       0
M4.S.3               34           34           329          329
M4.S.4               20           20           205          205
M4.S.5               2,690        2,690        32,268       32,268
M5.S.5               1,110        1,110        11,582       11,582
M5.W.2               0            0            7,517        7,517
V4.M5.AUX.2          296          296          not run      not run
V2.M3.AUX.2          29,240       29,240       not run      not run
M1.S.2               1,827        1,827        not run      not run
V0.S.1, V1.S.4       832, 524     832, 524     not run      not run
LIG.LISD.S.7         2,208        2,208        not run      not run
LIG.S.4-5            1,582        1,582        not run      not run
LIG.SDT.S.8          262          262          not run      not run
GATE.S.1             11           11           not run      not run
V5.M6.AUX.2          5            5            not run      not run
==================== ============ ============ ============ ============

Every rule but M4.W.3 is unchanged, and all of them are among those that
sign-off counts as stock. A lane built with ``-fixed_vias VIA45`` also had
no M4.W.3 marker, but its V4.M5.AUX.2 count rose from 296 to 2,960, three
for each of the 888 crossings.

One cut per crossing in place of two raises the lane's static drop a little.
Sign-off's ``ir`` check alone (``signoff run signoff/isu_lane.toml --only ir
-j 2``) on each lane gave:

============ ============ ============ ==========================
Supply       Before       After        Worst place
============ ============ ============ ==========================
VDD          0.443%       0.467%       ``g_macro[5]`` (59.9, 48.0)
VSS          0.422%       0.445%       ``g_macro[0]`` (10.7, 14.5)
============ ============ ============ ==========================

The limit is 0.7%.

What was not checked
--------------------

The top was not routed again against the fixed lane, and its sign-off has not
run on the merged GDS. ACTIVE.LUP.1 was not run on either level, the top ran
no rule outside M4 and M5, and the flow's deck was not run in its own deep
mode to the end. Of the lane's sign-off only ``ir`` ran on the fixed lane.

The lane and the top were then built again with the fix from a clean
checkout, and both whole sign-off runs passed ``drc`` (``lane-signoff-8``,
``top-signoff-8``, ``runs/isu_closure.rst``).
