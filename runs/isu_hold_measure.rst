Hold buffers and clock trees of release 1.1
===========================================

Release 1.1 (commit fa22c70) carries 13,058 hold buffers at the top and
1,821 in each lane, 27,626 over the whole design. They are 24% of the top's
placed cells (54,144) and 11% of the lane's (17,338), and 1,053 um2 of the
top's 5,836 um2 of cells. We traced every one of them to the endpoint that it
pads, sorted them by the path group, and estimated what each group would read
without them. Nothing in the design was changed.

The top's largest group pads paths that do not need it. The 4,854 buffers on
the operand and slot outputs (37% of the top's) leave those outputs at
+32.9 ps or more at FF with the buffers taken out, and the layout tool itself
timed every output at +26.2 ps or more before its ECO added 2,447 of them. The
groups that do need padding are the inputs that the constraints hold at 0 ps
against the mean clock arrival (packets at the top, write-back data in the
lane) and the lane's macro inputs, whose clock comes 29 ps after the
registers' at FF and 61 ps after at SS.

Method
------

``scripts/hold_paths.tcl`` times one level in an OpenROAD session on
sign-off's routed database and sign-off's SPEF, with the libraries of
sign-off's sessions. The SDC is read in the mode ``flow``, which the hold
repair saw. The top reads its own copies of the lane views, which the repair
read too. Sign-off reads the lane's own views, and with those the top's hold
figures at FF came out the same to 0.1 ps (setup differs, +125.7 against
+228.1 ps). The session writes the worst hold path of every endpoint. Each
hold buffer that lies on none of them is timed through its own output.

=================== ========= ============ ============================= ===============
Run                 Corner    Hold (ps)    Buffers on endpoint paths     Timed through
=================== ========= ============ ============================= ===============
``hold-lane-FF``    FF        +7.2         1,590 of 1,821                231
``hold-lane-SS``    SS        +15.2        1,585 of 1,821                236
``hold-top-FF``     FF        +6.4         12,981 of 13,058              77
``hold-top-SS``     SS        +22.5        12,971 of 13,058              87
=================== ========= ============ ============================= ===============

The worst hold slack of each session matches sign-off's worst over its modes
for the same level and corner (the top's at SS is its ``shift`` figure, since
``flow`` leaves the scan paths timed). ``scripts/hold_groups.py`` gives each
buffer to the path through it that would miss hold by most without its chain,
and sorts that path by its startpoint (an input port) or else its endpoint (a
scan input, a macro pin, a lane pin or an output port). The bare slack is the
slack less the chain's delay, from the arrival at the first buffer's input to
the arrival at the last buffer's output on that path. The chain was not taken
out of the netlist, so the change of wire and load is not in the figure. The
stage of each buffer comes from the hold buffers named in each stage's DEF.

Hold buffers by group
---------------------

Slack and bare slack are the worst over the group's padded endpoints, and the
median of the bare slack follows it. Chain is the mean chain delay at FF.

Lane (one lane, ``hold-lane-FF`` and ``hold-lane-SS``):

========================== ======= ========= ======= ======== ============== ============== ======================
Group                      Buffers Endpoints Chain   Slack    Bare at FF     Bare at SS     Inserted (CTS, hold,
                                             (ps)    FF / SS  worst / median worst / median global route)
========================== ======= ========= ======= ======== ============== ============== ======================
Write-back data            717     256       36.1    +10.9 /  -35.8 / -19.7  -53.2 / -18.3  0, 687, 30
                                                     +39.9
Macro inputs               634     255       34.9    +17.3 /  -57.4 / +33.1  -62.5 / +133.8 45, 404, 185
                                                     +71.5
Scan (``scan_in``, SI)     180     154       15.5    +15.3 /  -7.6 / +8.6    -8.7 / +27.2   1, 123, 56
                                                     +37.7
Selects and controls       133     90        16.1    +40.9 /  +13.7 / +28.6  -1.9 / +28.2   0, 0, 133
(``ctl_*``)                                          +46.9
Register to register       91      65        21.5    +28.5 /  +18.5 / +48.1  +52.2 / +101.9 0, 50, 41
                                                     +71.5
Write-back valids and tags 32      32        12.7    +12.4 /  -0.5 / +0.8    -7.5 / -3.9    1, 30, 1
                                                     +15.2
BIST and reset inputs      29      11        30.4    +46.9 /  +6.8 / +19.8   -5.4 / +20.2   0, 0, 29
                                                     +71.8
``scan_en`` to SE          5       2         60.5    +61.3 /  -1.7 / +1.6    +3.5 / +10.3   0, 0, 5
                                                     +125.1
Total                      1,821                                                            47, 1,294, 480
========================== ======= ========= ======= ======== ============== ============== ======================

Top (``hold-top-FF`` and ``hold-top-SS``):

========================== ======= ========= ======= ======== ============== ============== ======================
Group                      Buffers Endpoints Chain   Slack    Bare at FF     Bare at SS     Inserted (repair,
                                             (ps)    FF / SS  worst / median worst / median global route, ECO)
========================== ======= ========= ======= ======== ============== ============== ======================
Outputs (``opnd_*``,       4,854   3,157     19.4    +54.5 /  +32.9 / +52.9  +69.8 / +104.8 5, 2,402, 2,447
``slot_*``)                                          +115.6
Packet inputs (``pkt*``)   3,618   941       53.1    +6.5 /   -56.3 / -29.0  -77.4 / -35.3  2,785, 316, 517
                                                     +26.9
Scan (SI)                  2,536   1,066     29.2    +14.1 /  -22.6 / +1.8   -16.9 / +10.6  1,303, 462, 771
                                                     +30.8
Write-back data to the     1,521   1,299     13.3    +13.1 /  -9.7 / +10.0   +19.4 / +51.5  2, 490, 1,029
lane pins                                            +59.0
Register to register       345     154       25.4    +19.2 /  -27.1 / +16.3  -26.1 / +44.3  71, 240, 34
                                                     +41.1
Write-back valids and tags 184     60        38.1    +19.3 /  -52.4 / -13.7  -81.8 / -3.0   130, 12, 42
                                                     +49.1
Total                      13,058                                                           4,296, 3,922, 4,840
========================== ======= ========= ======= ======== ============== ============== ======================

No top buffer pads a lane's ``ctl_*``, BIST, reset or scan pin, and none pads
a ring path. Three buffers inserted at the top's repair stage were later
removed, so that stage shows 4,299 in its DEF. The SS session gives a few
buffers to another group than the FF session does (the lane's macro inputs
607, register to register 115), and the tables keep the FF assignment. The
hold buffers are ``BUFx2`` and ``BUFx4`` (``_L``), with 53 ``_SL`` cells at
the top. A buffer takes 12.4 to 12.9 ps at FF and 23.3 to 25.5 ps at SS.

Why they pad
------------

=========================== ============================================================ ====== ======= ==== =====
Group, worst bare path (FF) Path                                                         Launch Capture Hold Bare
                                                                                         (ps)   (ps)    (ps) (ps)
=========================== ============================================================ ====== ======= ==== =====
Lane write-back data        ``wb_mac0_data[60]`` to ``data_q[60]``                       99.7   121.8   6.4  -35.8
Lane macro inputs           ``read_address_q[4]`` to ``g_macro[0]`` ``raddr_in[4]``      105.1  148.7   50.0 -57.4
Lane scan                   ``scan_in[10]`` to ``select_q[46]`` SI                       121.7  123.7   8.8  -7.6
Lane valids and tags        ``wb_perm_tag[0]`` to ``tag_q[24]``                          124.7  120.6   6.7  -0.5
Top packet inputs           ``pkt0_data[48]`` to ``g_thread[0]`` entry 1 ``stored[103]`` 247.0  289.2   6.9  -56.3
Top scan                    ``g_thread[1]`` entry 1 ``stored[134]`` to                   239.5  289.1   7.0  -22.6
                            ``g_thread[0]`` entry 1 ``stored[100]`` SI
Top valids and tags         ``wb_perm_valid`` to ``returned_valid[3]``                   247.0  280.4   11.6 -52.4
Top register to register    entry 1 ``stored[103]`` to ``read_pointer[7]``               238.0  285.7   12.1 -27.1
Top write-back data         ``wb_perm_data[506]`` to ``u_lane7``                         247.0  167.3   82.1 -9.7
=========================== ============================================================ ====== ======= ==== =====

Launch is the early clock arrival at the launching register, or at the
reference register of the port's input delay. Capture is the late arrival at
the capturing pin. Every check adds 8 ps of uncertainty.

The top's inputs carry a hold budget of 0 ps against the reference register
near the mean, and the timer takes that register's clock early (0.95) and the
capturing register's late (1.05), with no common path to credit. The top's
registers sit 12 to 14 buffer levels down a tree of 264.9 ps at FF and
425.5 ps at SS, because the tree holds them back to the lanes' latency, so
the window grows to 42 ps at FF and 63 ps at SS on the worst packet path.
With 8 ps of uncertainty, 7 ps of hold time and the repair's 10 ps margin a
packet bit needs about 67 ps at FF, four buffers. The write-back valid and
tag inputs of the top see the same. The top's scan and register paths cross
between the four threads' queues, whose clock gates part from each other near
the root, so they keep only 11.7 ps of common path.

In the lane the write-back data arrive with a budget of -5 ps against the
mean, and the capturing registers are clocked 9 ps after the mean (late), so
a data bit needs 36 ps at FF and 53 ps at SS. The register-file macros take
their clock from their own buffer behind the register tree, which puts their
clock pins at 141.9 ps against the registers' 112.8 ps at FF (247.0 against
186.2 ps at SS). Their typical-only model asks 50 ps of hold and carries a
10% derate. Together they cost up to 57 ps at FF and 63 ps at SS.

Several groups hold buffers that the final timing does not need at either
corner. The top's outputs, the lane's register paths, and most of the lane's
``ctl_*`` and macro chains read positive bare slack at both corners. The
top's output buffers came from the global-route repair and the ECO. When we
loaded the ECO's input (``5_3_fill``) in the layout tool with the flow's own
settings, every output port read +26.2 ps or more at FF and +66.4 ps or more
at SS, none under the 10 ps margin, and the port ``opnd_mac0_c[173]`` had
+38.7 ps before the ECO gave it a second buffer. The ECO's hold pass added
4,840 buffers and resized 782 cells, and raised the worst hold slack in the
tool's timing from +3.7 to +10.2 ps. Sign-off reads +6.45 ps at FF. We did not
find why the repair pads endpoints that already meet its margin.

Clock trees
-----------

====================================== =============================== ===================================
Figure                                 Lane                            Top
====================================== =============================== ===================================
``clk``, mean register arrival SS / FF 186.2 / 112.8 ps                425.5 / 264.9 ps
``ring_clk``, mean register arrival                                    126.6 / 79.6 ps
Depth, clock pin to register           4 or 5 cells, clock gates       12 to 14 (13 for most registers),
                                       counted                         lane ``clk`` pins 6, ``ring_clk`` 4
Macro clock pins                       141.9 ps at FF, 247.0 ps at SS
Clock buffers                          145: ``BUFx3`` 4, ``BUFx4`` 29, 261: ``BUFx4`` 27, ``BUFx8`` 123,
                                       ``BUFx4f`` 35, ``BUFx5`` 7,     ``BUFx12f`` 107, ``BUFx16f`` 4
                                       ``BUFx6f`` 38, ``BUFx8`` 7,
                                       ``BUFx10`` 4, ``BUFx12f`` 19,
                                       ``BUFx16f`` 2
Clock gates                            18                              8
Clock wire                             5,924 um (M2 615, M3 1,238,     9,220 um (M2 736, M3 1,525,
                                       M4 1,245, M5 1,404, M6 1,423)   M4 1,402, M5 802, M6 1,094,
                                                                       M7 3,662)
Clock power                            1.365 mW                        1.746 mW
Tree settings                          skew 40 ps, slew 50 ps,         skew 30 ps, slew 45 ps,
                                       cluster 20                      cluster 20
Hold margin                            ``LANE_HOLD_MARGIN`` 10 ps      ``TOP_HOLD_MARGIN`` 10 ps, cap
                                                                       ``TOP_HOLD_BUFFER_PCT`` 60
Setup margin                           ``LANE_SETUP_MARGIN`` 20 ps     none (0 ps)
====================================== =============================== ===================================

Arrivals and clock power are sign-off's ``clock_arrival_*`` and
``clock_power_mw`` of release 1.1. The top's mean counts its own registers
with the lanes as views. Depth, buffers, gates and wire are read from the
final DEF (``scripts/clock_tree_stats.py`` on the nets marked as clock), and
the top's figures cover both clocks. The 8 lanes add 1,160 clock buffers and
47.4 mm of clock wire.

Fixes
-----

The estimates below count, for each padded endpoint, the buffers that its
bare slack needs at the worse corner to reach the margin, with the mean
buffer delay of that corner (``scripts/hold_need.py``). A shift moves the bare
slack of every endpoint of the group. Shared chains count once for each
endpoint, so the estimate overstates the packet inputs, whose bits fan out to
several queue entries. Compare the columns with each other, not with the
buffer counts above.

========================== ======= ============ =========== ============ ============
Group                      Buffers Margin 10    Margin 3    Margin 0     Margin 10,
                           now                                           shift +20 ps
========================== ======= ============ =========== ============ ============
Lane write-back data       717     701          542         497          284
Lane macro inputs          634     256          200         181          111
Lane scan                  180     109          9           8            0
Lane other groups          290     42           39          37           0
Top outputs                4,854   0            0           0            0
Top packet inputs          3,618   4,139        3,423       3,150        2,238
Top scan                   2,536   1,340        795         616          251
Top write-back data        1,521   668          125         18           0
Top other groups           529     201          140         125          74
========================== ======= ============ =========== ============ ============

1. Keep hold repair off the top's output ports, which meet hold by +32.9 ps
   or more without any buffer. That removes 4,854 buffers (387 um2) with no
   change to hold.
2. Let the ECO repair hold only where sign-off would fail, or drop its margin
   to 0 there. Of its 4,840 buffers, 2,447 are on the outputs and 1,029 on
   the top's write-back data, which need 18 buffers at margin 0.
3. Lower both hold margins from 10 to 3 ps, since the constraints already
   carry 8 ps of hold uncertainty. The estimate falls by about 1,870 at the
   top and 320 in each lane (2,540 over the eight lanes). The lane's margin
   covers the few ps that flat timing reads worse, so flat hold must be
   checked again.
4. Clock each lane macro with the registers around it, from the level above
   its present buffer. About 20 ps earlier brings the macro inputs from 256
   to 111 buffers in the estimate, 145 per lane and 1,160 over the design.
   The macro paths had setup to spare in release 1.0 (+244.3 ps in and
   +247.2 ps out, ``make lane-checks``).
5. Stitch the top's scan chains so that neighbours share a clock gate or a
   leaf. A shared leaf is worth about 20 ps of common path, which brings the
   top's scan from 1,340 to 251 in the estimate.
6. The packet and write-back budgets belong to the integration. A hold
   budget of +20 ps on the packet inputs, a register's clock to output delay
   at FF, would take the packet estimate from 4,139 to 2,238. Moving the
   lane's write-back budget alone only moves the padding to the top, because
   the final top of release 1.0 delivered the data as early as -9.6 ps at SS
   (*Jinzhou-ISU plan*, section Lane port budgets).

What was not measured
---------------------

Bare slack is an estimate, since no netlist with the chains taken out was
timed. Only the mode ``flow`` was timed, at SS and FF. Sign-off's ``func``,
``bist`` and ``shift`` sessions and TT were not timed again, so the lane's
BIST paths and the top's shift paths on the scan ports are judged only by
``flow``. Each endpoint was judged by its worst path, so a buffer that pads
an endpoint's second path counts where its worst path lies. The fixes were
not tried, and no flow or sign-off run was made. The cause of the padding on
the top's outputs, and why the global-route repair pads the lane's ``ctl_*``
inputs, were not found. Flat timing over both levels was not run.
