Derivative: first layouts on the 4:1 outline
============================================

The derivative is the same RTL on a die four times as tall as it is wide,
at 983.04 MHz (*Jinzhou-ISU plan*, section Derivative on a 4:1 outline).
``make OUTLINE=tall`` builds it from ``designs/outline_tall.mk`` in
``build/isu_lane_tall`` and ``build/isu_tall``, and the same scripts build
release 2.0's outline from ``designs/outline_base.mk``. Every run below is a
build at the commit named, with the flow's own timing at 1017.25 ps unless a
row says sign-off. The run table (``runs.csv``) gives each with its outline
and clock.

Release 2.0's outline through the same scripts
----------------------------------------------

With ``OUTLINE=base`` the scripts that now take the outline as an input
rebuilt release 2.0's lane and top: the lane's ``6_2_eco.def`` and
``6_2_eco.spef``, and the top's outline, lane views and ``6_3_vt.def``,
came out byte for byte as those of commit c153fc6's build (``cmp``), before
and after the changes below, which the base outline leaves off. Its verdicts
and figures are therefore release 2.0's.

Lane
----

``lane-tall-1`` (commit ca95460's settings with the macros at 4% to 54%
and spares on a 7 by 3 grid). The lane floorplan is 115.776 x 72.900 um with
a 266-row core. 932 east pins at 13.0 per micron and 160 west pins. Global
route had no overflow, and detailed route left no violation. The floorplan
check failed on its macro rule: it read any two macros that share an x range
as blocking it, which only holds where the two rows nearly touch. Here they
stand 15.7 um apart. The check now tests the rule itself, that no x range is
covered over the full height by macros and their keep-outs, and was seen to
fail on a copy with a third macro moved into the band.

``lane-tall-2`` (the ECO reads the SDC after its extraction, from the
hold spread of release 2.0's lane, *Lane hold spread at the slow corner*).
The spare check failed: the south-west cluster stepped round the first
macro, which stood 2.5 um in from the core's edge, too little for a 3 um
cluster, and the core's corner lay 28.3 um from it against 25 um. On a 6 by
4 grid (``lane-tall-3``) the corner was still 25.3 um from a cluster.

``lane-tall-4`` (commit bd68991). The first macro stands at 5% of the width
(x = 6.76 um), so that a cluster fits west of it. Every lane check passed:

::

  routed utilisation 50.5% of a 113.62 x 71.82 um core (target 52% of the routed content)
  spares: 288 gates (24 flops) and 96 ties in 24 clusters, 1.81% of 15941 other logic cells (limits 1 to 2%)
  spares: reach over core, 38206 points: farthest (18.9, 0.7) um is 24.8 um from c01 (at most 25 um)
  macro_slack: mode func, into the macros 223.6 ps (at least 50.0)
  macro_slack: mode func, out of the macros 378.4 ps (at least 50.0)
  congestion: 0 crowded regions, overflow 0 tracks, setup 28.6 ps, tns 0.0 ps, hold 4.9 ps
  after: corner slow, setup 33.9 ps, hold 9.3 ps
  after: corner fast, setup 68.3 ps, hold 5.1 ps

The global route's congestion map, beside the routed lane, is in
``runs/isu_lane_tall_layout.png`` and ``runs/isu_lane_tall_congestion.png``.
The crossbar east of the macros is the busiest part, as in release 2.0, and
the band between the macro rows carries the read data east.

Its sign-off run, ``isu_lane_tall`` (``make OUTLINE=tall signoff-lane``,
``lane-signoff-tall-1``), gave SIGNOFF PASS with 28 checks: setup +33.5 ps
at SS (``ctl_rd_en[3]``), hold +8.4 ps at SS and +3.1 ps at FF, static drop
0.46% on VDD and 0.45% on VSS. The SS hold at the write-back tag inputs,
+1.4 ps in release 2.0, is no longer the worst end. The FF end is a macro
read address, at the extraction's own spread.

Top
---

``top-tall-1`` (commit ca95460). The outline came out as the plan derives
it: 154.98 x 619.92 um, lanes at x = 34.938 um on a pitch of 76.032 um,
channels of 3.132 um and a middle channel of 11.964 um, a 5.964 um north
strip, and 8,252 pins. The global route stage failed on congestion in the
east strip beside ``u_lane4`` (overflow 1,099 after repair, up to 287% near
(148.2, 318.1) um). Its repair had padded 6,032 hold buffers, against 18 in
release 2.0's same stage, at the lanes' operand ports. The cause was the
reference register of the port budgets. The SDC picks the register nearest
the mean clock arrival when it is read, and every stage read it before its
wires had parasitics. On the global route's wires the register it took,
``u_slot_pipe.tag[86]``, was clocked at 389.9 ps at FF against a mean of
about 277 ps, so every port path counted from a clock 113 ps late::

  188.4  188.4   clock network delay (propagated)
  170.1  358.4 ^ u_lane4/opnd_mac1_b[24] (isu_lane)
         373.5   data arrival time
  389.9  389.9   clock network delay (propagated)
         384.2 ^ u_slot_pipe.tag[86]$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
         -10.7   slack (VIOLATED)

The same late clock made the write-back tags to the end lanes miss setup
by 56 ps. The top's stages behind the tree (``4_2_repair``,
``5_1_global_route``, ``6_1_eco``, ``6_3_vt`` and the stage timing reports)
now read the SDC once their parasitics are set when ``TOP_LATE_SDC`` is 1,
the derivative's setting. Release 2.0's outline keeps the old order, so that
its top stays as released.

``top-tall-2`` (commit bd68991). 2,110 hold buffers at the global route
stage, and the incremental route's overflow of 213 cleared. Detailed route
left no violation. The flow's own timing of the final stage read setup at SS
+0.4 ps in ``func`` and hold at FF +11.9 ps. The worst setup path is the
merge decision, from a queue's read pointer to the bundle register, 952 ps
of logic with the launching register clocked 30 ps after the capturing one;
the top was built at 1017.25 ps, and its repair stops once the flow's slack
reaches zero. Its sign-off run, stopped once flat timing had failed, had read
setup +8.7 ps at SS and hold +9.1 ps at FF, but flat timing over both levels read hold at FF 2.0 ps short in
``func``::

  264.3  264.3   clock network delay (propagated)
   0.0  264.3 v input external delay
   0.8  265.1 v wb_alu_data[40] (in)
  ...
   0.1  318.9 v u_lane0/u_writeback.data_q[168]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
 306.5  306.5   clock network delay (propagated)
        -2.0   slack (VIOLATED)

The tree from the north edge clocks the south lanes late. At FF the lanes'
clock pins came at 170.0 ps (``u_lane4``) to 193.9 ps (``u_lane1``), and
``u_lane0``'s port registers 0 to 18 ps after the mean, so the write-back
data that the east ports hand straight to ``u_lane0`` met the ECO's 12 ps in
the top's own timing with the lanes' views and missed hold flat.

``top-tall-3`` (commit c4f11b6). The top's ECO pads hold to 16 ps on the
derivative (12 ps on release 2.0's outline): 2,737 hold buffers in the ECO,
flow timing at SS +0.7 ps and at FF hold +15.6 ps. Flat timing, with
sign-off's extraction of this layout:

::

  flat_timing: mode func, corner slow: setup 7.3 ps (tns 0.0 ps), hold 10.6 ps
  flat_timing: mode func, corner fast: setup 222.4 ps (tns 0.0 ps), hold 2.6 ps
  flat_timing: port register skew 36.7 ps at u_tag_check.returned_tag[31]$_DFF_P_/CLK (clk at 454.0 ps, mean 417.3 ps), 0 of 8913 over 50.8 ps
  flat_timing: lane budgets: 8472 pins of 8 lanes checked, 0 missed, 0 held constant, 240 idle in this mode, 0 untimed

``bist`` read the same. In ``shift`` seven lane pins missed their budgets:

::

  flat_timing: lane budget scan_in max: +2875.0 ps at u_lane0/scan_in[4], short by 35.0 ps
  flat_timing: lane budget scan_out max: +2864.1 ps at u_lane1/scan_out[11], short by 64.1 ps
  flat_timing: lane budgets: 1248 pins of 8 lanes checked, 7 missed, 0 held constant, 7464 idle in this mode, 0 untimed

The scan wires run about 600 um from the north edge to ``u_lane0``, and the
flow repairs setup in ``func`` alone, so they were buffered for slew only.
The lane has about 6.9 ns of setup to spare in ``shift``, so the derivative's
lane budgets in ``shift`` become 2,920 ps in and 2,910 ps out (*Jinzhou-ISU
plan*, section Lane budgets of the derivative). The flow times the lane in
``func``, so neither layout changes.

The clock tree, fed from the north edge, put the top's registers at 439.2 ps
at SS in flat timing, against 403.8 ps in release 2.0. The 68 bumps land as
the plan derives them, four columns (x = 21.23, 57.03, 92.83 and
128.63 um) by 17 rows.

DRC of the derivative's top
---------------------------

``top-tall-3``'s sign-off run (``isu_tall``, commit c4f11b6) passed every
check it had finished when its DRC check failed on two rules that stock
blocks do not break, in the 199 windows of 992 that it drew::

  FAIL  drc          3 of 5 items passed, 3810 s
        fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (150.68, 48.40) in isu, (150.71, 48.40) in isu, (150.71, 423.37) in isu and 1 more; stock blocks have none
        fail rule/M4.W.3: 58 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (57.92, 300.14) in isu, (57.81, 300.14) in isu, (57.81, 611.57) in isu and 55 more; stock blocks have none

M4.W.3 lies in the lanes. Where an M5 strap crosses the east end of a
north-row macro's M4 supply bar, pdngen made a fixed via
(``VIA45_1_2_58_58``) of their overlap whose M4 spans the bar's 96 nm, four
times M4's minimum width. The lane's grid step narrows such M4 only on vias
with parameters, and this one has none. Release 2.0's routed lane has no via with such M4 (a search of its routed
DEF). The
lane's own sign-off run passed because its DRC drew none of those windows.
The grid step now gives each such via a copy whose M4 is one minimum width
tall around its cuts (19 instances in the derivative's lane, none in release
2.0's). The routed lane is otherwise the same, DEF line for line.

M4.S.2 lies at the lanes' east edge. The top's copy of the lane's abstract
opens a hole at each edge pin, 80 nm wider than the pin on each side, so the
holes of neighbouring pins merge and the track between them lies open to the
edge. A top wire ended there 34 nm from the lane's own wire end on the same
track, against the 40 nm that M4 needs end to end, at ``u_lane0`` and
``u_lane5``. The derivative's copy of the abstract now keeps a strip of
obstruction, one wire wide, on every track inside a hole that carries no pin
(``--close-free-tracks``: 958 M4 and 585 M6 tracks). Release 2.0's copy is
unchanged.

Sign-off of the derivative
--------------------------

``lane-signoff-tall-2`` signed off the lane with the narrowed vias
(``isu_lane_tall``, commit 5cf97cc's build, SIGNOFF PASS with 28 checks,
the same figures as ``lane-signoff-tall-1``). ``top-tall-4`` built the top
against it with the abstract's free tracks closed: route with no violation,
flow timing at SS +4.3 ps and at FF hold +16.0 ps. Its sign-off run
(``top-signoff-tall-3``, ``isu_tall``) ended SIGNOFF PASS with 30 checks:
setup +7.3 ps at SS, hold +11.5 ps at FF, drop 1.70% on VDD and 1.86% on
VSS, and DRC in the 199 windows that it drew with markers only in the 17
rules that stock blocks break (310,148), none of M4.W.3 or M4.S.2. The
project's checks on the same layout:

::

  flat_timing: mode func, corner slow: setup 15.7 ps (tns 0.0 ps), hold 19.8 ps
  flat_timing: mode func, corner fast: setup 218.3 ps (tns 0.0 ps), hold 3.1 ps
  flat_timing: port register skew -30.4 ps at u_lane3/u_writeback.data_q[21]$_DFF_P_/CLK (clk at 371.4 ps, mean 401.8 ps), 0 of 8913 over 50.8 ps
  scan shift isu: 142 of 142 chains shift in exactly their listed length and polarity, 17582 of 17582 flops in listed order
  top-equiv: EQUIVALENT (the routed top against the RTL, scan held off)

``make OUTLINE=tall top-checks`` passed on channels (3.132 and 11.964 um,
every lane origin on the 0.192 um grid), SLVT (15,317 of 48,814 cells,
31.4%), the east pin order, the 142 scan chains (123 to 130 flops, 5.4%),
the spares (66 clusters, 1.61%, every point within 23.0 um), the drop of
both levels (VDD 1.701% + 0.464% = 2.166%, VSS 1.859% + 0.447% = 2.306%,
against 3%) and clock slew at every clock pin (50.8 ps at SS, 42.1 ps at
FF). Flat timing passed in all three modes at SS and FF with the lanes'
budgets kept at every pin (least margin 15.1 ps, ``mbist_fail[1]`` of
``u_lane1`` at SS). ``make OUTLINE=tall bist-gate`` passed its BIST runs and
the bench's ``errors`` run on the final netlists (1,286 cycles, the stuck
bit in ``u_lane7`` caught). These are development runs on commit 5cf97cc's
build, not one uninterrupted ``make signoff``, and the release bars were not
run on the derivative.

The derivative beside release 2.0 at 983.04 MHz, each from its own sign-off
runs and flat timing (release 2.0: *Release 2.0*):

=========================================== ================== ==================
Figure                                      Release 2.0 (3:1)  Derivative (4:1)
=========================================== ================== ==================
Die                                         179.01 x 537.03 um 154.98 x 619.92 um
Setup at SS, top / lane / flat              +81.8 / +41.5 /    +7.3 / +33.5 /
                                            +93.8 ps           +15.7 ps
Hold, top at FF / lane / flat at FF         +5.5 / +1.4 (SS) / +11.5 / +3.1 (FF) /
                                            +3.1 ps            +3.1 ps
Port registers off the flat mean (SS)       26.1 ps            30.4 ps
Top's registers, flat mean (SS)             403.8 ps           412.7 ps
Static drop, top VDD / lane VDD / sum       1.97 / 0.47 /      1.70 / 0.46 /
                                            2.44%              2.16%
Power, bench ``workload``, TT               530.5 mW           527.7 mW
SLVT, lane / top                            4.5% / 34.0%       2.0% / 31.4%
Placed cells, lane / top                    15,988 / 47,936    16,040 / 48,814
Wire, lane / top                            218,117 /          200,599 /
                                            479,040 um         491,721 um
Hold buffers, whole design                  8,983              11,151
=========================================== ================== ==================

Against the plan's expectations (*Jinzhou-ISU plan*, section Derivative on a
4:1 outline): the outline, the lane origins on the 0.192 um grid, the
channels and the 68 bumps came out as derived. The lane's routed
utilisation is 50.5% against the 50.6% expected from release 2.0's content.
The top's drop is 1.70% on VDD, not the 2.17% that scaling release 2.0's by
the bump count gave, and the mesh needed no change. Setup closed by
placement and the tree alone, as expected, with less in hand because the
top was built at 983.04 MHz. Hold needed its margin raised from 12 to 16 ps
at the top. The budget scaling held for every group but the scan ports in
``shift``, which the flow does not repair.

What was not run
----------------

The derivative has no uninterrupted ``make signoff`` yet, and no run with
the release bars: its sign-off and project checks above are development runs
of one build, started by hand in turn, and its record rows in
``runs/signoff.csv`` come from those runs. The four-state check and the
mutant proofs read only the RTL and ran with the 3:1 outline. The flow's
whole DRC deck ran on the derivative's lane but not on its merged top.
``make OUTLINE=tall handoff`` built and checked every view from these runs'
layouts into ``build/handoff_tall/`` (exit 0), with the east pin order and the
test port map in ``views/isu_tall_east_pins.csv`` and
``views/isu_tall_test_ports.rst``. No other macro arrangement was tried in the
lane, since the stagger met every check once the floorplan check tested its
rule. Release 2.0's outline was not rebuilt with any of the derivative's
settings, because they would change its layouts.
