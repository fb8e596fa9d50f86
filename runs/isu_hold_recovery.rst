Hold recovery for release 1.2
=============================

Release 1.1 (commit fa22c70) carried 13,058 hold buffers at the top and
1,821 in each lane, 27,626 over the whole design (*Hold buffers and clock
trees of release 1.1*). This record follows the runs that brought them down,
from release 1.1's settings. Each run was judged by its hold buffers, the
stage that put them in, and a sign-off run of its layout with ``--only
slack`` (lane) or ``--only parasitics,slack`` (top), with
``scripts/hold_spread.py`` where a margin was in question. The release is
recorded in *Release 1.2*.

The cause of most padding
-------------------------

The measurement of release 1.1 found the top's 4,854 output buffers
unneeded, and the ECO's hold pass adding 4,840 buffers for 43 ends that
missed its margin. We loaded the ECO's input (release 1.1's ``5_3_fill``)
with the flow's settings and ran the ECO's two repairs once as they stood and
once with the layout tool's option that keeps nothing in hand at ends that
already meet the margin (``tools/README.rst`` names it)::

  as in release 1.1           4,840 hold buffers, hold at FF +3.7 -> +10.2 ps
  padding only misses            34 hold buffers, hold at FF +3.7 -> +10.1 ps
  the same, margin 3 ps           0 hold buffers, hold at FF +3.7 ps

Left to itself, the layout tool's hold repair also pads ends that meet the
margin, to keep slack in hand there. That is where the outputs' buffers came
from, and much of every other group's. Every hold repair of both levels now
pads only the ends that miss its margin (``repair_hold`` in the layout
hooks).

Lane runs
---------

Each lane run is the lane flow from its clock tree on, with release 1.1's
netlist and placement, then sign-off's slack check. Hold buffers are the
``hold*`` cells of the final DEF. Macro slack is ``make lane-checks``'s
worst setup slack into and out of the macros at SS (at least 50 ps).

================ ================================================= ======= ========= ========= =========== ===========
Run              Change from the row before                        Hold    Setup SS  Hold FF   Macro slack Routed
                                                                   buffers (ps)      (ps)      in / out    utilisation
================ ================================================= ======= ========= ========= =========== ===========
release 1.1      (``lane-signoff-9``)                              1,821   +14.8     +7.2      +223.2 /    52.0%
                                                                                               +241.9
``lane-hold-1``  hold repair pads only ends that miss              1,128   +25.1     +0.1      +245.7 /    51.2%
                                                                                               +254.1
``lane-hold-2``  each macro's BUFx4 fed one level above the        990     +23.6     -0.3      +214.6 /    51.2%
                 nearest register leaf's feed                                                  +291.2
``lane-hold-3``  macro clock buffer BUFx12f, one level up          1,176   +13.3     +7.7      +188.4 /    51.4%
                                                                                               +326.0
``lane-hold-4``  BUFx12f fed from the feed itself                  1,060   +20.4     +2.2      +202.8 /    51.1%
                                                                                               +283.6
``lane-hold-5``  ECO stage on extracted wires; all margins 5 ps    934     +15.5     +2.0      +198.0 /    50.9%
                                                                                               +281.6
``lane-hold-6``  the ECO repairs on its extraction read back from  928     +15.5     +4.6      +198.0 /    50.9%
                 a SPEF file (kept)                                                            +281.6
================ ================================================= ======= ========= ========= =========== ===========

In release 1.1 each macro's own clock buffer was a BUFx4, fed from the net
that feeds the nearest register leaf. The macros' two clock pins and their
wire load it with 50 fF: sign-off read 70 ps through it at FF and 79 ps of
slew at the macros, so the macros were clocked 22 to 29 ps after the
registers around them and their inputs needed padding. Fed one level higher
(``lane-hold-2``) the macros came earlier, but the slow edge stayed, and
sign-off found one macro input 0.3 ps short. A BUFx12f gives a sharp edge.
Fed one level higher it clocks the macros ahead of the registers, and the
macros' outputs then needed padding (``lane-hold-3``); fed from the feed
itself it clocks them with the registers (``lane-hold-4``), which we keep.

In ``lane-hold-5`` the ECO repaired on the extraction as the same session
had just made it. That session read hold at the macros' inputs 3 ps better
than the same wires read back from a SPEF file, and than sign-off, so the
ECO now reads its extraction back before it repairs (``lane-hold-6``).

Top runs
--------

Each top run is the whole top flow with the lane views named, then
sign-off's extraction and slack check, and where noted the project's
clock-slew check on that extraction.

================ ================================================ ======= ==================== =================================
Run              Change from the row before                       Hold    Inserted (tree,      Result
                                                                  buffers global route, ECO)
================ ================================================ ======= ==================== =================================
release 1.1      (``top-signoff-9``)                              13,058  4,299, 3,922, 4,840  setup +4.6 ps SS, hold +6.5 ps
                                                                                               FF; clock slew 66.2 ps at SS
                                                                                               (own check), open
``top-hold-1``   hold repair pads only ends that miss; tree wires 5,188   4,632, 544, 16       clock slew 51.0 ps at SS, 42.8 ps
                 at most 80 um; release 1.1's lane views                                       at FF: passes
``top-hold-2``   scan chains by clock gate; ``lane-hold-3`` views 4,469   3,498, 963, 12
``top-hold-3``   ``lane-hold-4`` views                            6,460   3,191, 3,273, 2      setup +6.4 ps SS, hold +9.8 ps FF
``top-hold-4``   hold margin 5 ps at every stage                  5,540   3,136, 2,404, 1      setup +0.7 ps SS, hold +5.0 ps FF
``top-hold-5``   margins -1.2 ps (tree) and -9.8 ps (global       3,811   3,139, 640, 35       the layout of ``top-signoff-10``:
                 route); ``lane-hold-6`` views (kept)                                          setup +28.7 ps SS, hold +0.5 ps
                                                                                               FF; flat hold +0.9 ps FF
================ ================================================ ======= ==================== =================================

The top's own clock-slew check failed in release 1.1 on four trunk and leaf
buffer inputs at the ends of vertical trunk nets of 106 to 168 um in the
west column, each a BUFx12f driving three or four more. The tree step's slew
aim holds at the registers only. The tree is now built with at most 80 um
between two of its cells, and ``repair_clock_nets`` cuts longer nets that
are left (``TOP_CLOCK_WIRE_MAX``).

The top's scan chains are bands of flops from the south. Within a band they
mixed the flops of the four threads' queues, whose clock gates part near the
root, so neighbours in a chain shared 11.7 ps of clock path and the scan
inputs took 2,536 buffers in release 1.1. The flops behind each clock gate
now follow each other within the band (``flow/isu/scan_stitch.tcl``); the
tree stage put in 3,498 buffers where ``top-hold-1`` put in 4,632. The
chains' lengths and clocks are unchanged (142 chains of 123 to 128 flops).

``top-hold-3`` and ``top-hold-4`` added over 2,300 buffers at the global
route, mostly on the write-back data into the lanes and the packet queues'
entries. The global route's estimate reads hold much lower than sign-off
(below), so that stage padded ends that sign-off finds met. The sign-off
slack run of ``top-hold-1`` read its lanes' views from the lane build, which
by then held ``lane-hold-3``, not the views that the top was built against;
it found one write-back tag at a lane pin 1.1 ps short at FF and says
nothing about the final layout.

Hold margins
------------

The repair margins are argued from the spread of the routed results.
``scripts/hold_spread.tcl`` times every end of a layout at FF as a
stage of the flow sees it, and ``scripts/hold_spread.py`` sets that against
sign-off's hold slack for the same end (the worst over ``func``, ``bist``
and ``shift``), over the ends that the stage reads near its margin.

==================================== ================ ====== =================== ============ ==========
Stage's timing                       Layout           Ends   Sign-off less than  99th         Worst
                                                             the stage, median   percentile
==================================== ================ ====== =================== ============ ==========
Top ECO, extraction read back        ``top-hold-3``   2,557  +0.2 ps             +1.1 ps      +4.0 ps
Top global-route estimate            ``top-hold-4``   1,150  -14.8 ps            +1.2 ps      +2.6 ps
Top placement estimate               ``top-hold-4``   1,144  -6.2 ps             +2.3 ps      +5.2 ps
Lane ECO, extraction read back       ``lane-hold-6``  997    +0.6 ps             +2.5 ps      +2.9 ps
Lane global-route estimate           ``lane-hold-4``  1,099  +0.3 ps             +6.1 ps      +11.1 ps
==================================== ================ ====== =================== ============ ==========

Ends near the margin are those under 20 ps at the stage (under 10 ps for the
top's estimates, whose timing of the final netlist was taken with each
estimate in turn). The global-route rows re-run the global route, so their
wires differ a little from the stage's own.

Each level now ends with an ECO on its routed, filled layout that repairs
hold on the layout tool's extraction, read back from a SPEF file. Sign-off
read that extraction at most 4.0 ps lower at the top and 2.9 ps lower in the
lane, so both ECOs repair to 5 ps. Without the ECO the lane's repair on the
global route's estimate had to cover up to 11.1 ps at the macros' inputs,
and sign-off's worst hold over four runs at a 10 ps margin was +0.1, -0.3,
+7.7 and +2.2 ps. The stages before routing aim at what each estimate would
read for 5 ps at sign-off. The lane's estimates are even with sign-off in the
median, so they repair to 5 ps. The top's read hold lower than sign-off, by a
median of 6.2 ps on placement and 14.8 ps on the global route, so its tree
stage repairs to -1.2 ps and its global-route stage to -9.8 ps, and the ECO
mends the ends whose estimate erred the other way (35 buffers in
``top-hold-5``).

The release's layouts are those of ``lane-hold-6`` and ``top-hold-5``, built
again from a clean checkout with the same DEFs, byte for byte. The sign-off
run of ``top-hold-5`` itself passed its slack check (69 of 69 items) and was
stopped during its clock check, to free the cores for the release, so its
figures are those of ``top-signoff-10``. There sign-off read the
top's worst hold end at FF, ``wb_mac0_data[425]`` into ``u_lane6``, 4.6 ps
below the ECO's 5.1 ps, at +0.5 ps: more than the 4.0 ps of the spread above,
which came from a run with other margins before routing. The lane's worst end
read +4.6 ps.

Tried and left
--------------

- Clocking the lane's write-back data registers (``u_writeback.data_q``)
  earlier was weighed and not run. They take the write-back data straight
  from the pins and feed the first forwarding stage directly, so an earlier clock that
  saves their input buffers takes hold slack from the stage behind them, 256
  paths that meet hold with about one buffer's delay to spare.
- A shallower top tree: the top's registers wait for the lanes, whose clock
  pins the tree reaches at 171.5 to 183.2 ps at FF in the flow's estimate
  over these runs, down from the clock pin at the north edge, and the lanes
  add their own. A spine over the west column and a faster lane tree would
  lower both. Not tried in this release.
- Placing the port registers beside their pins was not tried.

Runs and their figures are in ``runs/runs.csv``.
