The flow's whole DRC deck on the merged top
===========================================

Sign-off's ``drc`` check runs the flow's KLayout deck on a sample of 10 um
windows (195 of the top's 972) and judges every rule that stock blocks do
not break. This diagnosis runs every rule of the same deck, the latch-up rule
``ACTIVE.LUP.1`` and the deck's optional off-grid section included, over the
whole merged GDS, and counts each rule's markers. It replaces neither
sign-off run.

Method
------

``make drc-deck`` (``scripts/drc_deck.py``) writes run-time copies of the
installed deck into the build folder and runs them in parts: the layout is
cut into windows of about 36 um, each window reads every shape within a
border of the rules' reach (3 um for the ordinary rules, 32 um for the
latch-up rule, which grows devices by 30 um to find a tap, 1 um for the grid
section), and each marker is kept only by the window that holds it, so a
marker on a window line counts once. The merge lists every rule of the deck
with its count and marks a rule whose windows did not all finish as not run.
It was seen to fail on a missing GDS and on a part stopped by its time limit.
``scripts/drc_where.py`` then sorts a sample of each rule's markers by level
and by the shapes they touch, from the routed DEFs.

Runs
----

================================ ============= ============== ========================
Layout                           Parts         CPU time       Result
================================ ============= ============== ========================
Merged top of release 1.0        152 of 152    13.5 h, 4 to   every rule ran
(45c80e3)                                      5 at a time
Lane of release 1.1 (fa22c70),   3 of 3, flat  0.7 h          every rule ran
whole
Merged top of release 1.1        11 of 152     1.1 h          not finished
================================ ============= ============== ========================

The merged top of release 1.1 did not finish on this machine: at 13.5 CPU
hours it needs about three hours on the four to five cores that the release's
own sign-off runs left free, and those runs came first. Its lane ran whole,
and the 11 windows that finished lie in the top's west column and east strip;
every rule that fired there fired on release 1.0 too. The release 1.0 counts
below are therefore the whole-top figures of this diagnosis.

Counts
------

=================== ============ ============= ======== =================================================
Rule                Top, 1.0     Lane, 1.1     Stock    Where the markers lie
=================== ============ ============= ======== =================================================
GATE.ACTIVE.S.4     5            0             yes      inside kit cells (``AO211x2`` in the top)
GATE.S.1            187          33            yes      inside kit cells
LIG.LISD.S.7        18,172       2,540         yes      inside ``TIEHIx1`` and other kit cells
LIG.S.4-5           14,558       1,602         yes      inside kit cells and at their abutment
LIG.SDT.S.8         2,918        262           yes      inside kit cells
M1.S.2              16,891       1,888         yes      inside kit cells (scan flops, M1 pins)
V0.S.1              7,613        915           yes      inside kit cells
V1.S.4              5,836        524           yes      vias onto the kit cells' pins
M4.S.3              346          42            yes      the supply grids' M4 vias
M4.S.4              218          32            yes      the supply grids' M4 vias
M4.S.5              32,934       2,622         yes      the supply grids' M4 vias and wires
M5.S.5              11,362       1,038         yes      the supply grids' M5 wires
M5.W.2              9,626        0             yes      the top's M5 supply straps and their vias
V2.M3.AUX.2         294,294      28,364        yes      via arrays of both supply grids under wide straps
V4.M5.AUX.2         51,266       392           yes      via arrays of both supply grids
V5.M6.AUX.2         397,860      23,031        yes      via arrays of both supply grids
V6.M7.AUX.2         123,830      0             yes      the top's M6 to M7 via arrays
V7.M8.AUX.2         563,850      0             yes      the top's M7 to M8 via arrays
M4.AUX.1 (grid)     1,778,886    168,174       no       supply wires and vias off the deck's M4 and M6
                                                        grids (the deck labels its M6 check M4.AUX.1)
M5.AUX.1 (grid)     838,562      75,868        no       supply wires and vias off the deck's M5 and M7
                                                        grids (the M7 check is labelled M5.AUX.1)
=================== ============ ============= ======== =================================================

No other rule of the 328 fired, the latch-up rule included. "Stock" says
whether the rule is one that stock blocks break and sign-off counts apart.
The two grid rules come from the deck's optional off-grid section, which
sign-off's run does not enable.

Causes
------

Every marker falls in one of three classes, and none lies on a signal wire
that the router drew:

* Inside the kit's own cells or at their abutment (``GATE``, ``LIG``,
  ``M1``, ``V0``, ``V1``). These are the cells as the kit draws them, so the
  project has no fix short of not using the cell.
* On the supply grids of both levels: the via arrays that pdngen draws under
  wide straps break the self-aligned via rules ``V*.M*.AUX.2``, and the grid
  vias and straps break the M4 and M5 spacing rules that the technology LEF
  does not give the tools. The top's M5 straps in the west column break the
  width rule ``M5.W.2``.
* Off the deck's special routing grids: the supply straps and vias of both
  levels stand at pdngen's offsets and pitches, which the deck's optional
  24 nm (M4, M5) and 32 nm (M6, M7) edge grids do not contain.

The grid-related classes are the project's own in the sense that its grid
scripts choose widths, pitches and offsets (``flow/isu_lane/pdn.tcl``,
``flow/isu/pdn.tcl``). No marker was fixed in release 1.1: each fix moves the
supply grid, which needs a new layout, drop analysis and sign-off of both
levels. The fixes that the classes point to are M5 supply straps of a width
that ``M5.W.2`` allows at the top, strap offsets and pitches on the deck's
grids, and via arrays of the width of the strap above (as the single-row fix
of M4.W.3 did, *Top DRC: M4.W.3 on the macros' supply vias*).

What was not checked
--------------------

The merged top of release 1.1 ran in 11 of its 152 windows only. The lane's
``V5.M6.AUX.2`` count (23,031) is far above the 5 of the earlier diagnosis
of the release 1.0 lane, which ran the deck in another mode; the two runs
were not compared marker by marker. No marker's cause was checked against a
stock block of the platform.
