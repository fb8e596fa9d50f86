Release 2.0
===========

Release 2.0 adds the 1105.92 MHz speed grade. Both levels are synthesised
from release 1.3's RTL and laid out afresh at 904.22 ps, on release 1.3's
outline, pins, pin shapes and pin order, and the one layout is signed off at
both clocks: ``isu_lane`` and ``isu`` hold the 983.04 MHz limits,
``isu_lane_1106`` and ``isu_1106`` the grade's. How the layout reached the
faster clock, run by run, is in *Speed grade 1105.92 MHz: timing work*.

Verdicts
--------

One ``make signoff`` on a clean checkout of commit 1de9cf4 built both levels
and ran the four sign-off configurations, each grade's two side by side:

=================== ============ ================================================
Configuration       Clock        Verdict
=================== ============ ================================================
``isu_lane``        983.04 MHz   SIGNOFF PASS, 28 checks
``isu_lane_1106``   1105.92 MHz  SIGNOFF PASS, 28 checks
``isu``             983.04 MHz   SIGNOFF PASS, 30 checks, ``frozen`` included
``isu_1106``        1105.92 MHz  SIGNOFF PASS, 30 checks, ``frozen`` included
=================== ============ ================================================

Of the project's checks that it then ran, one failed: ``make top-checks``
read the top's SLVT share at 39.9% (19,142 of 47,936 cells) against the
specification's 35%. Everything else passed at both clocks: the top's
equivalence proof, channels, pin order, scan and spares, the IR sum and
clock slew, flat timing, scan shift, the four-state check and BIST and the
``errors`` run on the final netlists (the make was stopped during the
mutant proofs, which then finished and passed).

Commit c153fc6 adds the last stage ``6_3_vt``, which returns SLVT cells with
slack to spare to LVT cells of the same footprint, so that the routing
stands: 2,844 cells in four rounds, to 16,298 of 47,936 (34.0%). In the same
checkout that stage was built, the top's timing and power figures were
recorded again at both clocks (``--only parasitics,slack,power --record``),
and the release runs followed:

=================== ============ ========= ================================================
Release run         Clock        Commit    Verdict
=================== ============ ========= ================================================
``isu_lane``        983.04 MHz   1de9cf4   SIGNOFF PASS, 29 checks, record matched
``isu_lane_1106``   1105.92 MHz  1de9cf4   SIGNOFF PASS, 29 checks, record matched
``isu``             983.04 MHz   c153fc6   SIGNOFF PASS, 31 checks, record matched
``isu_1106``        1105.92 MHz  c153fc6   SIGNOFF PASS, 31 checks, record matched
=================== ============ ========= ================================================

The lane is the same at both commits, since ``6_3_vt`` is a stage of the top
alone. The project's checks of the top ran again on the final top:
``make top-equiv`` (equivalent), ``make top-checks`` (channels, SLVT 34.0%,
pin order, scan, spares, and at each clock the IR sum and clock slew),
``make flat-timing`` at both clocks, ``make scan-shift``, ``make
four-state``, ``make bist-gate`` and ``make mutant-proofs``, all passing.
``make handoff`` then built and checked every view from these layouts (the release runs' exports at 983.04 MHz of the top and the lane, whose layouts serve both clocks), with each mode's stand-alone SDC at both clocks: ``isu_func.sdc``, ``isu_bist.sdc`` and ``isu_shift.sdc`` at 983.04 MHz and the same names with ``_1106`` at 1105.92 MHz.

What changed
------------

* Constraints. Both SDCs take the core period as ``CORE_PERIOD`` and keep
  every interface budget, and each lane input's latest arrival and output's
  required time, as its share of the cycle; earliest arrivals stay in ps.
  The BIST status outputs keep the plan's 500 ps as a share. Each grade has
  its own sign-off configuration, and the two share a file for the build
  they judge.
* Layout. The flow times 904.22 ps. Both clock trees are built of SLVT
  buffers. The top's global-route and ECO stages repair setup and hold in
  one call, since a setup repair alone was taken back whole when it cost any
  hold slack. The top's ECO repairs hold to 12 ps rather than 5, and the
  lane's ECO keeps 5 ps of setup in hand for its hold repair rather than 20.
* The top is built in one flow again. Release 1.3's ECO stages, its base
  digest and its base-layer checks stay in commit a2a6ab0, which builds
  release 1.3 again. The grid's M4 to M5 arrays are narrowed by the last
  stage, ``6_2_grid``, as in release 1.3.
* Outline and pins. The top's floorplan must derive release 1.3's die, and
  sign-off's ``frozen`` check, at both grades, holds the final layout's
  ports, pins, pin order and outline to ``views/isu_outline_pins.def``. That
  file is written by ``scripts/outline_pins.py`` (``make top-frozen-view``)
  from release 1.3's routed top, rebuilt from commit 9c270b3, and holds the
  die, the rows, the eight lanes' places and the pins, with no standard cell
  and no wire. A start with no cell at all stopped the check ("start.v holds
  no cell in isu"), so the lanes stay in it. Its east pin order equals
  release 1.3's committed ``views/isu_east_pins.csv``. The lane keeps its
  outline, 134.676 x 62.640 um.
* ``PKT_THREAD``. Its six flops are ordinary registers, on the scan chains,
  and the three mutants of its logic that the bench misses are proved to
  change no output (``make mutant-proofs``, *Jinzhou-ISU verification*,
  section PKT_THREAD).
* The RTL is release 1.3's, unchanged.

Release 1.3 and 2.0
-------------------

Release 1.3's figures at 983.04 MHz are its release run's; at 1105.92 MHz
they are release 1.3's layouts, rebuilt from commit 9c270b3, timed with the
grade's constraints (*Speed grade 1105.92 MHz: timing work*). Release
2.0's are the sign-off runs and checks of that checkout (commit 1de9cf4, the top at c153fc6).

============================================ ================ ================ ================ ================
Figure                                       1.3, 983.04 MHz  2.0, 983.04 MHz  1.3, 1105.92 MHz 2.0, 1105.92 MHz
============================================ ================ ================ ================ ================
Setup at SS, lane                            +15.5 ps         +41.5 ps         -0.9 ps          +25.2 ps
Setup at SS, top with the lanes' views       +27.2 ps         +81.8 ps         -66.4 ps         +9.1 ps
Setup at SS, flat                            +28.8 ps         +93.8 ps         -66.4 ps         +9.1 ps
Hold, lane: SS, TT, FF                       +17.7, +10.3,    +1.4, +4.1,      as at 983.04     as at 983.04
                                             +4.6 ps          +3.0 ps          MHz              MHz
Hold at FF: top, flat                        +0.5, +0.8 ps    +5.5, +3.1 ps    +0.5, +0.8 ps    +5.5, +3.1 ps
Port registers off the flat mean, SS         24.1 ps          26.1 ps          not timed        26.1 ps
Lane pins over their budgets, flat           0                0 (8.3 ps least) not timed        0 (8.3 ps least)
Macro paths, into / out of the macros        +198.0 /         +289.0 /         not timed        +176.0 /
                                             +281.6 ps        +308.1 ps                         +195.1 ps
Mean register clock arrival, top, SS / FF    448.2 /          403.8 /          the same         the same
                                             275.9 ps         266.2 ps
Mean register clock arrival, lane, SS        187.3 ps         157.7 ps         the same         the same
Clock slew, every clock pin of the top, SS   50.8 ps          48.4 ps          the same         48.4 ps
Static drop, top, VDD / VSS                  1.97 / 1.92%     1.97 / 1.92%     not timed        2.20 / 2.15%
Static drop, lane, VDD / VSS                 0.47 / 0.45%     0.47 / 0.45%     not timed        0.52 / 0.50%
Static drop, both levels, VDD / VSS          2.43 / 2.37%     2.44 / 2.37%     not timed        2.73 / 2.66%
Power, bench workload at TT, whole block     528.1 mW         530.5 mW         not timed        593.2 mW
Power, one lane                              63.92 mW         64.02 mW         not timed        71.63 mW
Clock power, top / lane                      1.755 /          1.661 /          not timed        1.859 /
                                             1.405 mW         1.595 mW                          1.766 mW
Leakage at TT, top                           0.170 mW         0.259 mW         not timed        0.260 mW
Hold buffers: top, a lane, whole design      3,811, 928,      4,951, 504,      the same         the same
                                             11,235           8,983
SLVT share: top, lane                        22.4%, 0.8%      34.0%, 4.5%      the same         the same
Placed cells: top, lane                      44,465,          47,936,          the same         the same
                                             16,450           15,988
Cell area: top, lane                         5,025.4,         5,440.3,         the same         the same
                                             2,209.3 um2      2,186.9 um2
Signal wire: top, lane                       455,269,         479,044,         the same         the same
                                             213,692 um       218,117 um
Scan chains                                  142 of 123 to    142 of 123 to    the same         the same
                                             128, six flops   130, every
                                             off the chains   flop
Bench: throughput, latencies, BIST cycles    3.932, 5, 2,     3.932, 5, 2,     not met          4.424 G op/s,
                                             1,286            1,286                             5, 2, 1,286
Mutants caught                               28 of 30,        28 of 30,        the same         the same
                                             18 of 20         18 of 20
============================================ ================ ================ ================ ================

Setup at 983.04 MHz rose at both levels, since the layout was built for
904.22 ps. Hold fell in the lane at SS and TT, from +17.7 to +1.4 ps and
+10.3 to +4.1 ps, with the worst end at the write-back tag input
``wb_perm_tag[6]``. The lane's repair pads each end only to its 5 ps margin on
the layout tool's extraction, and with the SLVT tree sign-off reads these
ends lower than that; the cause was not traced further. Hold at FF held in the lane (+4.6 to +3.0 ps) and
rose at the top (+0.5 to +5.5 ps) with the 12 ps margin of its ECO. The hold
buffers of the whole design fell from 11,235 to 8,983. The faster trees put
the top's registers 44.4 ps earlier at SS and the lane's 29.6 ps earlier,
and cost clock power, in the lane only: the lane's clock power rose from 1.405 to 1.595 mW at 983.04 MHz, while the top's fell from 1.755 to 1.661 mW with its shorter tree; the top's leakage rose from 0.170 to 0.259 mW with its SLVT cells. The static drop of both levels at 1105.92 MHz,
with the macros at 1.6875 mW, is within every limit, the top's 2.20% on VDD
closest to its 2.3%.

Release 1.3's layouts at 1105.92 MHz were timed by sign-off's timing checks
alone; their drop, power and checks of the project were not run at that
clock.

Still open
----------

* Hold margins are thin by design: the lane's worst end +1.4 ps at SS, the
  top's +5.5 ps at FF, flat +3.1 ps at FF.
* Setup at 1105.92 MHz is met by +9.1 ps at the top and +9.1 ps flat. The
  top's repair varied by about 20 ps between runs of the same settings
  (*Speed grade 1105.92 MHz: timing work*), so any change must be signed
  off again at both clocks.
* The start file of the ``frozen`` check places the eight lanes besides the
  die, rows and pins, since the check stops on a start without any cell.
* Flat timing picks the port budgets' reference register with OpenSTA,
  which counts the macros' clock pins into the mean where sign-off's timer
  does not: port slacks near zero there are good to about 2 ps.
* The proofs of the three ``PKT_THREAD`` mutants rest on PDR alone and on
  ``pkt_error`` being the OR of ``packet_error``.
* The flow's whole DRC deck has not run on release 2.0's merged top, and
  sign-off's DRC checks a sample of windows. Dynamic drop and current
  density are not checked. Four mutants of sign-off's draw survive, as in
  release 1.3.

One uninterrupted run of the 3:1 outline
----------------------------------------

After the flow came to take the outline as an input, one ``make signoff
OUTLINES=base SIGNOFF_RECORD=--release`` ran without a stop on a clean
checkout of commit 6df4718 (started 17:44), on the build inputs of release
2.0's outline. It rebuilt both levels from the sources, and the lane's
``6_2_eco.def`` and ``6_2_eco.spef`` and the top's ``6_3_vt.def`` equal those
of commit c153fc6's build byte for byte (``cmp``; the merged GDS differs in
its header's date only). The four sign-off runs took the release bars, each
against this record:

=================== ============ ====================================================
Run                 Clock        Verdict
=================== ============ ====================================================
``isu_lane``        983.04 MHz   SIGNOFF PASS, 29 checks, record 18 of 18
``isu_lane_1106``   1105.92 MHz  SIGNOFF PASS, 29 checks, record 18 of 18
``isu``             983.04 MHz   SIGNOFF PASS, 31 checks, record 20 of 20
``isu_1106``        1105.92 MHz  SIGNOFF PASS, 31 checks, record 21 of 21
=================== ============ ====================================================

Every project check it runs passed: ``make top-equiv`` (equivalent),
``make top-checks`` (channels, SLVT 34.0%, pin order, 142 scan chains, spares
of both levels, and at each clock the drop of both levels and clock slew at
every clock pin), ``make flat-timing`` at both clocks (12 of 12 mode and
corner runs, 0 of 8,472 lane pins missed, least margin 8.3 ps), ``make
scan-shift``, ``make bist-gate``, ``make four-state`` and ``make
mutant-proofs`` (three mutants proved equal, the control mutant different).
The call ended with exit 0 after 3 hours 29 minutes, beside the
derivative's development runs and a CI run. Release 2.0's figures therefore
stand as recorded above, now from one uninterrupted run of the sign-off and
the project's checks.
