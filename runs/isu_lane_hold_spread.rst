Lane hold spread at the slow corner
===================================

The lane's last stage, the ECO on the routed and filled layout, repairs hold
at the slow and fast corners together to ``LANE_HOLD_MARGIN`` (5 ps) on the
layout tool's extraction, read back from a SPEF file. Release 2.0's routed
lane (``6_2_eco`` of commit c153fc6's build) ends that stage with hold at
+7.3 ps at SS and +5.1 ps at FF in the ECO's own log::

  after: corner slow, setup 20.2 ps, hold 7.3 ps
  after: corner fast, setup 58.0 ps, hold 5.1 ps

Sign-off reads the same layout at +1.4 ps at SS, at
``u_writeback.tag_q[30]`` from ``wb_perm_tag[6]``, and at +3.0 ps at FF, at
``u_writeback.tag_q[0]`` from ``wb_mac0_tag[0]``, at both grades. The 5 ps
margin was argued from the spread at FF alone (*Hold recovery for release
1.2*, section Hold margins). This record measures the spread at SS and finds
its cause.

How the figures were taken
--------------------------

Every figure below comes from release 2.0's routed lane, ``6_2_eco`` of
commit c153fc6's build, with its own ``6_2_eco.spef`` unless a row says
otherwise, and from sign-off's tables and reports of that build at
1105.92 MHz. The spread is ``scripts/hold_spread.tcl`` and
``scripts/hold_spread.py``, run by the new make file ``flow/hold_spread.mk``::

  make -f Makefile -f flow/hold_spread.mk lane-hold-spread THREADS=4 \
    SPREAD_STAGE=<release 2.0 build>/isu_lane/6_2_eco \
    SPREAD_SIGNOFF=<release 2.0 build>/signoff/isu_lane_1106 SPREAD_BUILD=... \
    [SPREAD_CONSTRAINTS=last] [SPREAD_CORNERS=slow|fast SPREAD_TIMED=slow|fast] \
    [SPREAD_PARASITICS=spef SPREAD_SPEF=<sign-off's SS.spef>] [SPREAD_MODE=func|bist|shift]

By default it loads the stage's two corners as the ECO did, times mode
``flow`` at ``CORE_PERIOD`` 904.22 ps, and sets each corner against the worst
of sign-off's ``func``, ``bist`` and ``shift`` tables at the same corner. The
scripts gained four settings for this work: ``SPREAD_CORNER`` (one corner of
a session with several), ``SPREAD_CONSTRAINTS`` (constraints read before the
parasitics, as every stage reads them, or after), ``SPREAD_PARASITICS=spef``
(any SPEF file) and ``SPREAD_PATHS`` (full path reports). The Python report
takes ``--ends`` groups, here the ends whose worst hold path starts at the
write-back tag inputs (``tag_q[0]`` to ``tag_q[31]``) and valid inputs
(``valid_q[0]`` to ``valid_q[3]``).

Hold does not depend on the grade. Sign-off's hold tables at 983.04 and
1105.92 MHz agree at every end to 1 fs in every mode at SS and FF, and the
spread with ``CORE_PERIOD=1017.25`` against sign-off's 983.04 MHz tables
gives every figure of the 1105.92 MHz rows below.

The midpoints and early clock arrivals of single registers quoted below come
from one further session of the layout tool on the same database and SPEF,
which printed them with the constraints' own measure of the mean. That probe
script was not kept.

Cause
-----

The lane's constraints count every input delay from the register nearest the
mean clock arrival (``at_mean_arrival`` in the port budgets), so each input's
hold path launches at that register's early clock arrival plus its ``-min``
budget. The register is chosen when the constraints are read. Every stage
reads them in ``load_stage``, before it sets up any parasitics, so the choice
is made on a clock tree timed with pin loads alone. In the ECO the choice fell
on ``g_macro[4].u_regfile.expect_even_q``. On the extracted wires that
register is clocked 5.4 ps after the mean at SS (midpoint of early and late
163.5 ps against a mean of 158.1 ps) and 2.3 ps after it at FF (106.4 against
104.1 ps). Sign-off reads its SPEF first, then the constraints, one corner at
a time, and chose ``u_crossbar.g_operand[8].operand_q[33]`` at SS and
``u_crossbar.g_operand[7].operand_q[2]`` at FF.

The two reports of the worst SS path show it. The layout tool, with the
stage's SPEF (run ``stage`` below)::

  150.1448 ^ g_macro[4].u_regfile.expect_even_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   20.0000  170.1448 v input external delay
   15.7458  188.0792 v input2057/Y (BUFx6f_ASAP7_75t_SL)
            188.2497   data arrival time
  161.9727 ^ u_writeback.tag_q[30]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
   10.9583  180.9310   library hold time
              7.3187   slack (MET)

Sign-off, ``timing/func/SS/hold.rpt`` (ns)::

  0.1433 ^ u_crossbar.g_operand[8].operand_q[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  0.0200    0.1633 v input external delay
  0.0156    0.1811 v input2057/Y (BUFx6f_ASAP7_75t_SL)
            0.1813   data arrival time
  0.1612 ^ u_writeback.tag_q[30]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
  0.0108    0.1800   library hold time
            0.0014   slack (MET)

Part by part, with the stage's figure less sign-off's (a positive figure is
slack that the stage reads and sign-off does not):

========================================== ================ ================
Part of the path                           ``tag_q[30]``,   ``tag_q[0]``,
                                           SS (ps)          FF (ps)
========================================== ================ ================
Reference register, the choice itself      +6.0             +2.7
Clock wires to the reference register      +0.8             -0.1
Input delay (``-min`` 20 ps in both)       0.0              0.0
Port driver and data net to D              +0.1             0.0
Clock arrival at the capturing register    -0.8             -0.1
CRPR, uncertainty and derates              0.0              0.0
Library hold time                          -0.2             -0.1
Sum                                        +6.0             +2.5
Slack, stage less sign-off                 +5.9             +2.6
========================================== ================ ================

The choice is timed as the early arrival of the stage's register against
sign-off's register, both on the stage's extraction (150.1 against 144.1 ps
at SS, 98.4 against 95.7 ps at FF). The clock wires row is sign-off's
register on the two extractions. Sign-off's report resolves 0.1 ps, so the sum
and the slack can differ by that. Both analyses read ``BUFx4_ASAP7_75t_R`` as the
driver, the same 20 ps and the same derates, and report no reconvergence
pessimism on these paths.

The other candidates account for little or none of the gap at the input paths:

- Parasitics. The layout tool's extraction puts more capacitance on the
  clock nets than sign-off's (53.6 against 52.7 fF on ``clkbuf_leaf_2_clk``),
  which delays the reference and the capturing register alike, by 0.8 ps at
  SS. On the paths that start at a register, which do not depend on the
  reference, the stage's extraction reads hold higher than sign-off's by
  0.5 ps in the median and 2.4 ps at worst at FF (763 ends near the margin,
  each corner alone with the constraints read after the SPEF). That is the
  extraction's own spread, which release 1.2 measured.
- Mode. At each of the 5,001 ends that sign-off times, mode ``flow`` reads no
  more slack than the worst of ``func``, ``bist`` and ``shift``, each run in
  turn on the stage (up to 70 ps less where the test pins are free). Mode
  ``flow`` also times 1,604 scan-enable pins (``SE``) that are held in every
  sign-off mode, all above 22 ps at the stage.
- Library set. Sign-off's libraries at SS and FF, its own copies of the
  sequential libraries included, gave every end the same slack as the flow's
  libraries, to 0.01 ps.
- Grade, above.

What remains when the constraints are read after the SPEF is the register
itself. A session with both corners chooses one register for both
(``spare_c01_sdfh_0``, 2.4 ps after sign-off's at SS, 0.7 ps at FF), and on
the same wires and libraries the layout tool chose another register than
sign-off's timer (1.3 ps after it at SS, 0.7 ps at FF).

Spread
------

Shortfall is the stage's slack less sign-off's, over the ends that the stage
reads under 20 ps. Tag and valid columns cover every end of the group, near
the margin or not. All rows use ``6_2_eco`` of commit c153fc6's build.

===================================== ====== ===== ====== ==== ===== =========== ============ =====
Stage's timing                        Corner Ends  Median 99th Worst Tag inputs  Valid inputs Least
                                             near  (ps)   (ps) (ps)  median /    median /     stage
                                                                     worst (ps)  worst (ps)   slack
===================================== ====== ===== ====== ==== ===== =========== ============ =====
As the ECO read it (``stage``)        SS     46    +6.0   +6.9 +6.9  +6.0 / +6.4 +6.2 / +6.3  +7.3
Constraints after the SPEF (``last``) SS     82    +2.0   +2.5 +2.5  +1.5 / +1.9 +1.7 / +1.9  +2.9
The same, SS alone                    SS     82    +0.0   +0.5 +0.5  -0.5 / -0.0 -0.3 / -0.1  +0.9
Sign-off's SPEF, SS alone             SS     82    +1.4   +1.4 +1.4  +1.2 / +1.4 +1.2 / +1.2  +2.6
As the ECO read it (``stage``)        FF     1,061 +0.6   +3.2 +3.5  +2.6 / +2.8 +2.5 / +2.6  +5.1
Constraints after the SPEF (``last``) FF     1,111 +0.6   +2.1 +2.4  +0.7 / +0.8 +0.6 / +0.6  +3.6
The same, FF alone                    FF     1,113 +0.5   +2.1 +2.4  +0.3 / +0.5 +0.2 / +0.3  +3.3
Sign-off's SPEF, FF alone             FF     1,157 +0.0   +0.8 +0.8  +0.8 / +0.8 +0.5 / +0.6  +3.7
===================================== ====== ===== ====== ==== ===== =========== ============ =====

The worst ends near the margin are the ``select_q`` registers behind
``ctl_sel`` at SS (``select_q[13]``, stage +19.1 ps, sign-off +12.1 ps) and
``u_writeback.data_q[36]`` behind the write-back data at FF (stage +12.6,
sign-off +9.1 ps). Every end near the margin at SS is an input path. With the
constraints read after the SPEF, the worst FF end is a macro read address
(``g_macro[7].u_regfile.u_macro/raddr_in[5]``, +2.4 ps), the extraction's
own spread, as in release 1.2. Sign-off's least slack is +1.4 ps at SS and
+3.0 ps at FF throughout.

Margin
------

As the top's margins were argued, the margin is the worst shortfall at the
ends near it, rounded up with about a picosecond in hand.

================================== ============== ============== ====================
Constraints read                   SS             FF             Margin for both
================================== ============== ============== ====================
Before the parasitics (as now)     6.9 -> 8 ps    3.5 -> 5 ps    8 ps
After the parasitics               2.5 -> 4 ps    2.4 -> 4 ps    5 ps (kept)
================================== ============== ============== ====================

The ECO repairs both corners in one call with one margin, so the larger
figure serves both. As the flow stands, the lane needs 8 ps, and at 8 ps the
ECO would pad the 5 ends at SS and the 80 ends at FF that now read under
8 ps, although FF needs no more than 3.5 ps. With the constraints read after
the parasitics, 4 ps would do at either corner. We keep 5 ps, which leaves a
further picosecond for the register that a two-corner session chooses, since
that choice moves with the tree.

Fix
---

The choice of reference register is the one difference that the flow can
remove. The stages should read their constraints once their parasitics are
in place, as sign-off does. In ``flow/common/stage.tcl``, ``load_stage``
would be split into the loading of views, database and wire settings, and a
second step that reads the constraints and propagates the clock, which
``load_stage`` still calls in turn for the stages that need no change. The
ECO would load the database, extract, write and read back its SPEF, then read
the constraints and read the SPEF once more, since the timer keeps each
net's reduced model from the arrivals that the constraints timed. The
sessions that time a routed lane with its SPEF (timing reports, the macro
slack check) would read it before the constraints in the same way.

On this layout that takes the stage's SS reading of the tag inputs from
+7.3 ps to +2.9 ps (row ``last``), so the ECO would find 19 tag inputs under
5 ps at SS and 21 ends under 5 ps at FF (18 tag inputs and 3 write-back data
registers), and sign-off would then read about +2.5 ps or more at SS. The tag
inputs have at least +28.2 ps of setup at SS at 1105.92 MHz in sign-off's
tables (``tag_q[6]``), room for the few picoseconds of delay. ``LANE_HOLD_MARGIN``
stays at 5 ps. Without the fix it would have to be 8 ps.

Not run
-------

- No ECO was run with the constraints read after the extraction, so the
  buffers it would add, and sign-off's reading of the result, are estimates
  from the spread above.
- No sign-off run. Sign-off's figures are those of release 2.0.
- The typical corner, and the spread of the estimates that the stages before
  routing repair on, were not measured at SS.
- The top's stages read their constraints in the same order. The top was not
  measured.
