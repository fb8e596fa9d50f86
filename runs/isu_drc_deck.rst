Top DRC: the flow's whole deck on the merged GDS
================================================

Sign-off runs the flow's KLayout deck on a sample of 10 um windows (195 of
the die's 972 in the release run), and the record "Top DRC: M4.W.3 on the
macros' supply vias" ran the deck whole on the lane but only its M4 and M5
rules on the top. Here every rule of the deck ran on the whole merged
top of release 1.0, the latch-up rule ACTIVE.LUP.1 included. Every marker
lies in a rule that sign-off counts as one that stock blocks break too, and
ACTIVE.LUP.1 has none. Two of the project's own scripts add markers that a
change would remove, both tried on copies: the top grid's M2 to M7 stacks
(all of M5.W.2) and the merge of the lanes' GDS, which draws shapes twice.

The layout is ``isu`` in the release GDS (SHA-256 d2f6ec11...), copied to
``build/input/isu_final.gds``. The deck is
``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc`` (SHA-256 dc78ccd8...).

Method
------

``scripts/drc_deck.py`` writes run-time copies of the installed deck into
the work folder, one for each rule group, and runs each copy on a grid of
windows, each window as a KLayout process of its own on one thread. The
copies drop the deck's ``deep``, ``tiles``, ``tile_borders`` and
``threads`` lines and run flat. The groups are:

========== ========================================= ========= =========== =======
Group      Checks                                    Windows   Window (um)  Border
========== ========================================= ========= =========== =======
rules      264 checks under 257 names                5 x 14    35.8 x 38.4 3 um
latchup    the two ACTIVE.LUP.1 checks               2 x 6     89.5 x 89.5 32 um
grid       the grid section, 70 names                5 x 14    35.8 x 38.4 1 um
========== ========================================= ========= =========== =======

The installed deck switches its grid section off (``OFFGRID = false``), and
sign-off does not run it either. It runs here as a group of its own with the
switch on, and its counts are listed apart.

A window reads every shape that touches its core grown by the border, and
reads it whole, so no cut edge makes a marker. The border covers the widest
reach of the group's rules (M8.W.5 and M9.W.5 shrink by 2 um; the latch-up
rule grows devices by 30 um). A marker belongs to the one window whose core
holds the centre of its bounding box, so a marker on a window's edge counts
once. Markers that two windows report alike would be dropped, and markers
longer than the border are counted, since two windows could see them
differently. There were none of either. On a 30 um square cut from
``u_lane2``, the rules group gave 12,862 markers read whole and 12,864 in
16 windows; the difference is two 17.9 um gate edges on the square's own cut
edge, each split in two.

Three points of the copies differ from a plain flat run of the deck, and
each was checked:

* The GDS carries net names as shape properties. The deck's own input
  leaves them out, and a window that kept them would not merge shapes of
  different nets (a via's pad and the wire under it). The windows drop them.
* In flat mode the deck's own input keeps shapes in their cells, and a
  selection of drawn shapes then loses most of its markers: on the same
  square, V5.M6.AUX.2 found 9 vias against 2,495 read flat. So every part,
  even one over the whole layout (``--mode flat``), reads the layout flat.
* ACTIVE.LUP.1 grows every device by 30 um and merges the result. KLayout's
  single merge of those polygons had not finished one 90 um window after 25
  minutes (69,297 grown devices). The copy merges them in groups of
  neighbours first, which gives the same polygons. On a copy of the GDS with
  every tap cell removed, the installed checks and the copy gave the same two
  markers on each of two windows (19 and 126 s against 12 and 21 s).

A window can only add latch-up markers against a run over the whole die, as
a device group cut by its border may lose its tap; with none found, the
whole die has none either.

A part that ends without the deck's last line, or with a report that lacks
any of its group's rules, counts as not run, and every rule of its group is
then listed as ``NOT RUN`` with the markers found so far. The script was seen
to fail both ways: with a missing GDS it stops with status 2, and with a
6 s limit on a latch-up window it lists ``ACTIVE.LUP.1 NOT RUN (0 so far)``
and exits with status 1.

Runs
----

::

  make drc-deck DRC_DECK_GDS=build/input/isu_final.gds DRC_DECK_BACKGROUND=1
  make drc-deck-counts
  make drc-deck-where DRC_DECK_TOP_DEF=... DRC_DECK_LANE_DEF=...

The first make runs the parts in the background, and a second call runs
only the missing ones. The counts are in ``build/drc_deck/isu/counts.txt``
and every marker in ``markers.txt``. ``make drc-deck-where``, given the
release DEFs of the top and the lane, sorts up to 2,000 markers of each rule
by level and by what they touch into ``where.txt``: kit cells, fill, decap
and tap cells, the grid's wires (by their supply net names) and vias (by
their generated names), and the router's wires and vias.

All 152 parts finished, with 5 parts at a time on one thread each. They took
13.5 CPU hours in KLayout: the rules windows 4 to 20 minutes each (the lanes'
east half and the east strip are the slowest, with V1's enclosure checks at
a minute each), the latch-up windows 1 to 2 minutes and the grid windows
under one. The first rules window took 5 minutes, which had put the whole run
at 80 minutes; the parts took 3.1 hours of wall time, where 5 parts
throughout would take 2.7. The run was resumed twice, once to go from 4
parts at a time to 5 and once after the runner was stopped from outside. 13
rules windows had finished under an earlier revision of the script with the
same deck copy and windows, and were kept. The merge takes 3 minutes.

Results
-------

From ``counts.txt``::

  # parts finished: 152 of 152, 13.50 CPU hours in klayout
  # rules run: 328, not run: 0
  # markers owned by another window: 841234, same marker in two windows: 0, longer than their border: 0
  rule                         group            status     markers  windows
  ACTIVE.LUP.1                 latchup          ran              0  12/12
  V7.M8.AUX.2                  rules            ran         563850  70/70

The rules with markers, and the latch-up rule, with the markers inside each
lane's outline (top shapes over the lane included) and outside the lanes.
Every other rule ran and found none.

=============== ======= ================ =========== ===== ======================================================
Rule            Markers Each lane        Rest of top Stock Cause
=============== ======= ================ =========== ===== ======================================================
V7.M8.AUX.2     563,850 50,960 to 51,450 154,602     yes   the top's grid: every cut of its 3,222 M7 to M8 arrays
V5.M6.AUX.2     397,860 41,542           65,524      yes   the deck: every V5 shape, the router's and the grids'
V2.M3.AUX.2     294,294 28,364           67,382      yes   both grids: the stacks on the M2 rails
V6.M7.AUX.2     123,830 7,056            67,382      yes   the top's grid: every cut of its M6 to M7 arrays
V4.M5.AUX.2     51,266  392              48,130      yes   both grids: the stacks' M4 to M5 arrays
M4.S.5          32,934  2,930            9,494       yes   the router's M4 wires and vias (99%)
LIG.LISD.S.7    18,172  2,208            508         yes   kit cells' own layout (TIEHIx1 and others)
M1.S.2          16,891  1,858            2,027       yes   kit cells' own layout (SDFHx1 and others)
LIG.S.4-5       14,558  1,579            1,926       yes   kit cells' own layout
M5.S.5          11,362  1,130            2,322       yes   the router's M5 wires and vias
M5.W.2          9,626   0                9,626       yes   the top's grid: the M5 of every M2 to M7 stack
V0.S.1          7,613   832              957         yes   kit cells' own layout (DFFASRHQNx1 and others)
V1.S.4          5,836   524              1,644       yes   kit cells' own layout
LIG.SDT.S.8     2,918   262              822         yes   kit cells' own layout
M4.S.3          346     37               50          yes   the grids' stacks (68%), the router's vias beside them
M4.S.4          218     23               34          yes   the same
GATE.S.1        187     0                187         yes   abutment of kit cells in the top's rows
GATE.ACTIVE.S.4 5       0                5           yes   a kit cell's own layout (AO211x2_ASAP7_75t_SL)
ACTIVE.LUP.1    0       0                0           no    none
=============== ======= ================ =========== ===== ======================================================

The 1,551,766 markers lie in the same 18 rules as sign-off's 326,406 in its
sample, so no window outside the sample breaks a rule beyond the stock set.
The lanes' own markers are the same in all eight, and none lies on the
macros' empty cells. The merge of the lanes' GDS into the top changes no
shape, but it draws many twice, which doubles part of V5.M6.AUX.2 (see
Causes).

The grid section, off in the installed deck:

=================================================== =========== ==============================================
Rule                                                Markers     Cause
=================================================== =========== ==============================================
M4.AUX.1 (the deck reports M6 under this name too)  1,778,886   vias and wires of both grids and the router
M5.AUX.1 (and M7)                                   838,562     the same
GRID: vertexes on layer lig not on grid of 0.001    7,172       kit cells' own layout
GRID: vertexes on layer gate not on grid of 0.001   5,380       kit cells' own layout
=================================================== =========== ==============================================

The track grids that this section assumes (24 nm on M4 and M5, 32 nm on M6
and M7) are not the technology LEF's, so every flow block breaks it. The two
1 nm grid rules flag vertices of the kit's cells that lie on the GDS's
0.25 nm grid.

Causes
------

The grid markers come from the project's own scripts. V7.M8.AUX.2,
V6.M7.AUX.2, V4.M5.AUX.2 and M5.W.2 are all the top's
(``flow/isu/pdn.tcl``): the ``{M7 M8}`` connections put 25 x 7 cuts under
each crossing of a 0.544 um M7 strap and a 2 um M8 strap, and the
``{M2 M7}`` stacks and the lanes' ``{M6 M7}`` connections put 7 cuts across
each M7 strap. The deck's AUX.2 rules want each cut exactly as wide as the
metal above it, as a self-aligned via on a minimum-width wire is; no array
under a strap wider than one cut can meet that, so only straps of one cut's
width at each crossing would clear them. V2.M3.AUX.2 and the grid share of
M4.S.3 and M4.S.4 come from the stacks on the M2 rails, the lane's up to its
M5 straps (``flow/isu_lane/pdn.tcl``, ``{M2 M5}``) and the top's up to M7.
At lane (1.56, 20.26), for example, the M4 end of a ``VIA34_1_4_58_52`` and
a ``via4_5_216_32_1_1_250_58`` lies within 40 nm, tip to tip, of an M4 on the
next track. No fix is proposed for these: sign-off counts them as stock.

V5.M6.AUX.2 flags every V5 shape of the layout. The deck looks for the via's
sides among M6's vertical edges, while M6 runs horizontally in ASAP7, so even
a router via on a minimum-width M6 wire fails. M4.S.5 and M5.S.5 are the
router's: the technology LEF does not give it these parallel-run rules. The
cell rules are the kit cells' own layout. GATE.S.1 lies at 17 spots in the top's
rows in the channels between the lanes, north of ``u_lane7`` and in the east
strip, 11 markers along one gate each. At (39.555, 334.53), between
``u_lane4`` and ``u_lane5``, that gate is a FILLER_ASAP7_75t_L's beside a
BUFx2_ASAP7_75t_L.

M5.W.2 has a fix. The top's ``add_pdn_connect -grid top -layers {M2 M7}
-cut_pitch 0.08`` puts 7 cuts at 80 nm across the 0.544 um M7 strap on every
level of the stack, so the M4 to M5 via ``VIA45_1_7_80_80`` and the 54 nm M5
fill that pdngen adds beside the single V5 are 0.504 um wide, over M5's
0.480 um. There is one marker in each of the 9,626 stacks. On a copy of the
top's DEF, the via was given 6 cuts (0.424 um of M5) and the 9,626 fills
were cut to the same width. Streamed with ``flow/common/stream_gds.py`` and
the arguments of ``make top-gds`` (the unchanged DEF streamed that way gives
the release GDS byte for byte but for its dates), the deck on two windows
with 80 stacks (``rules.2_1`` and ``rules.2_12``) gave:

================ ======== ========
Rule             Release  Fixed
================ ======== ========
M5.W.2           80       0
V4.M5.AUX.2      529      449
every other rule same     same
================ ======== ========

The proposed change is ``-max_columns 6`` on that ``add_pdn_connect``. It
also takes the stacks' V2, V3 and V6 to six cuts, so the top's grid and its
``ir`` check must be run again; pdngen itself was not run with it here.

The merge of the lanes' GDS draws shapes twice. ``flow/common/stream_gds.py``
reads the lane's GDS into the layout that already holds the top's kit cells
and the technology's vias, and KLayout adds the lane's copies of those cells
to the ones there. So 78 cells, the 73 kit cells that both levels use and
VIA12 to VIA56, hold every shape twice in the release GDS (INVx8_ASAP7_75t_SL
has 8 M1 shapes in place of 4). The shapes are identical, so no width or
spacing changes, but V5.M6.AUX.2 reports each of the router's V5 cuts twice;
without the copies it would be about 222,600. If the two levels ever drew a
cell of one name differently, the merge would lay both drawings over each
other without a word.

A copy of the script in the build folder reads the merged GDS files with
KLayout's ``cell_conflict_resolution`` set to ``OverwriteCell``. Its GDS of
the release DEF has the same merged shapes in every cell and layer as the
release GDS, one copy of each shape, and 117.6 MB against 118.2. On the same
two windows V5.M6.AUX.2 fell from 9,458 to 5,497, and every other rule was
unchanged. The proposed change is that read option in
``flow/common/stream_gds.py``, with a check that fails when a cell that the
lane's GDS replaces had other shapes.

Release 1.1
-----------

The same script ran the deck on the layouts of release 1.1 (commit fa22c70):

================================ ============= ============== ========================
Layout                           Parts         CPU time       Result
================================ ============= ============== ========================
Lane, whole, flat                3 of 3        0.7 h          every rule ran
Merged top                       11 of 152     1.1 h          not finished
================================ ============= ============== ========================

The merged top of release 1.1 did not finish on this machine. It needs the
same 13.5 CPU hours as release 1.0's, about three hours on the cores that
the release's own sign-off runs left free, and those runs came first. The
11 windows that finished lie in the top's west column and east strip, and
every rule that fired there also fired on release 1.0's top. The lane of
release 1.1 fired the same rules as the lanes of release 1.0 did inside the
merged top, none of them beyond the stock set, with ACTIVE.LUP.1 at 0:

=============== ============== ===============
Rule            Lane, 1.1      Lane in the top
                               of 1.0
=============== ============== ===============
V5.M6.AUX.2     23,031         41,542
V2.M3.AUX.2     28,364         28,364
M4.S.5          2,622          2,930
LIG.LISD.S.7    2,540          2,208
M1.S.2          1,888          1,858
LIG.S.4-5       1,602          1,579
M5.S.5          1,038          1,130
V0.S.1          915            832
V1.S.4          524            524
V4.M5.AUX.2     392            392
LIG.SDT.S.8     262            262
M4.S.3          42             37
GATE.S.1        33             0
M4.S.4          32             23
M4.AUX.1 (grid) 168,174
M5.AUX.1 (grid) 75,868
=============== ============== ===============

The lane alone has no cells doubled by the merge, which fits its
V5.M6.AUX.2 count at about half of the count inside the merged top. Its 33
GATE.S.1 markers were not traced; inside the merged top of release 1.0 that
rule fired only outside the lanes' outlines. The lane of release 1.1 also
holds the spare cells and a new layout, and the other differences of the
cell and router rules were not traced either. No marker was fixed in release 1.1: the two fixes proposed above
change the top's grid and the GDS merge, so they need a new layout, drop
analysis and sign-off of both levels.

Release 1.2's merged top
------------------------

``make drc-deck DRC_DECK_JOBS=12`` ran the same parts on the merged top of
release 1.2 (``build/isu/final.gds`` of the clean checkout of 4d3cc13,
SHA-256 98efa9c97f1bb66d...) after its release runs: 152 of 152 parts,
11.19 CPU hours in 62 minutes, 328 rules run, none not run. The counts
(``make drc-deck-counts``), against release 1.0's whole run above:

=============== ============= =============
Rule            Release 1.0   Release 1.2
=============== ============= =============
V7.M8.AUX.2     563,850       563,850
V5.M6.AUX.2     397,860       387,864
V2.M3.AUX.2     294,294       294,294
V6.M7.AUX.2     123,830       123,830
V4.M5.AUX.2     51,266        51,266
M4.S.5          32,934        32,754
LIG.LISD.S.7    18,172        21,788
M1.S.2          16,891        16,859
LIG.S.4-5       14,558        14,758
M5.S.5          11,362        10,982
M5.W.2          9,626         9,626
V0.S.1          7,613         8,517
V1.S.4          5,836         5,836
LIG.SDT.S.8     2,918         2,918
GATE.S.1        187           440
M4.S.3          346           360
M4.S.4          218           324
GATE.ACTIVE.S.4 5             7
ACTIVE.LUP.1    0             0
All 18 rules    1,551,766     1,546,273
M4.AUX.1 (grid) 1,778,886     1,728,742
M5.AUX.1 (grid) 838,562       797,376
=============== ============= =============

The markers lie in the same 18 rules, all of them rules that sign-off counts
as stock, and ACTIVE.LUP.1 has none. The grid-made rules are unchanged, since
neither grid changed. The cell and router rules moved with the new cells and
wires; the 253 new GATE.S.1 markers were not traced (in release 1.0 that
rule fired only where kit cells abut in the top's rows). The two fixes
proposed above were not made in release 1.2 either.

Release 1.3's merged top
------------------------

``make drc-deck DRC_DECK_JOBS=6`` ran the same parts on the merged top of
release 1.3, taken from the development build (SHA-256 a6223dd8071e6b82...).
Its DEFs equal byte for byte those of the release's clean ``make signoff``,
and ``scripts/compare_gds.py`` found its every cell, on every layer, equal to
that build's ``build/isu/final.gds``, raw shapes included:
152 of 152 parts, 9.07 CPU hours, 328 rules run, none not run. The counts
against release 1.2's, with every rule that has a marker in either:

=============== ============= ============= ========== ===================================================
Rule            Release 1.2   Release 1.3   Change     Cause
=============== ============= ============= ========== ===================================================
V7.M8.AUX.2     563,850       563,850       0
V5.M6.AUX.2     387,864       217,605       -170,259   the merge draws each cut once (-170,303); the ECO's
                                                       44 new V5 cuts (+44)
V2.M3.AUX.2     294,294       294,294       0
V6.M7.AUX.2     123,830       123,830       0
V4.M5.AUX.2     51,266        41,640        -9,626     one cut fewer in each of the grid's 9,626 M4 to
                                                       M5 arrays
M4.S.5          32,754        32,756        +2         4 new at the ECO's M4 beside ``_32675_`` at
                                                       (22.0, 411.6 to 411.9), 2 gone at (21.2, 415.9)
                                                       where the router moved a neighbour
LIG.LISD.S.7    21,788        21,788        0
M1.S.2          16,859        16,859        0
LIG.S.4-5       14,758        14,758        0
M5.S.5          10,982        10,986        +4         the ECO's M5 in the west column at x 8.5 to 8.7,
                                                       y 248 to 251, from the spare buffers of ``w16``
                                                       and ``w18``
M5.W.2          9,626         0             -9,626     the grid's M5 cut to 0.424 um
V0.S.1          8,517         8,517         0
V1.S.4          5,836         5,836         0
LIG.SDT.S.8     2,918         2,918         0
GATE.S.1        440           440           0
M4.S.3          360           360           0
M4.S.4          324           324           0
GATE.ACTIVE.S.4 7             7             0
ACTIVE.LUP.1    0             0             0
All rules       1,546,273     1,356,768     -189,505
M4.AUX.1 (grid) 1,728,742     1,729,142     +400       the ECO's new wires and vias, off the section's
                                                       assumed track grid
M5.AUX.1 (grid) 797,376       797,696       +320       the same
=============== ============= ============= ========== ===================================================

The markers lie in 17 rules, all counted as stock by sign-off, and
ACTIVE.LUP.1 has none. Every rule of the cells and the layers below M1 has
the same count, as the base layers are release 1.2's. The two fixes of the
project's own removed all of M5.W.2 and 9,626 markers of V4.M5.AUX.2, and
the single drawing of the shared cells took the doubled V5 cuts out of
V5.M6.AUX.2. The ECO's own wires added 6 markers of the router's
parallel-run rules, whose lengths the technology LEF does not give the
router. The markers were compared by position (``markers.txt`` of both runs)
for M4.S.5 and M5.S.5 only; the grid section's 720 new markers were not
placed one by one.

What was not run or checked
---------------------------

Every rule ran; none is listed as not run. The latch-up rule ran with its
merge in pieces and in windows, as described above, and was not run whole
on the die. Markers count as the deck reports them, so the doubled router
cuts count twice in V5.M6.AUX.2; the other rules' whole-die counts were not
taken again on a merged GDS without the copies. The lane's GDS was not run alone here. The lane's own
counts in the M4.W.3 record are low for selections of drawn shapes (5 for
V5.M6.AUX.2 against 41,542 here) for the reason given under Method; the
cell rules agree with it (262 LIG.SDT.S.8, 832 V0.S.1, 524 V1.S.4). Release 1.3's deck ran on
the development build's GDS, which equals the clean build's in content, not on
the clean build's own file.
Sign-off's own ``drc`` check was not run.

The derivative's lane
---------------------

``make drc-deck`` ran the whole deck on the derivative's routed lane
(``DRC_DECK_GDS=build/isu_lane_tall/isu_lane.gds``, commit 5cf97cc's build,
the lane with the narrowed fixed vias): 14 of 14 parts, 328 rules run and
none left out, 1.52 CPU hours. M4.W.3 and M4.S.2, which sign-off's DRC of the
derivative's first top had flagged (*Derivative: first layouts on the 4:1
outline*), have no marker. Markers lie in 15 rules, each of them in the
classes of this record's earlier runs: M4.AUX.1 159,098 and M5.AUX.1 69,286
(grid section), V2.M3.AUX.2 28,672, V5.M6.AUX.2 19,759, M4.S.5 2,758,
LIG.LISD.S.7 2,584, M1.S.2 1,796, LIG.S.4-5 1,607, V0.S.1 926, M5.S.5 902,
V1.S.4 524, V4.M5.AUX.2 431, LIG.SDT.S.8 262, M4.S.3 45 and M4.S.4 41.
ACTIVE.LUP.1 has none. The deck did not run on the derivative's merged top,
which takes about 13 CPU hours; sign-off's DRC of that top draws 199 of its
992 windows.
