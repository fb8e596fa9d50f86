Release 1.2
===========

Release 1.2 recovers area and power from the hold repair and mends the top's
clock slew. It was built from a clean checkout of commit 4d3cc13 in three
steps, as release 1.1 was, each on the outputs of the one before::

  make signoff                                              70 min, exit 0
  make handoff                                              4 min, exit 0
  signoff run signoff/isu_lane.toml --release -j 8 --out build/signoff/isu_lane.release
  signoff run signoff/isu.toml --release -j 8 --out build/signoff/isu.release

How the hold buffers came down, run by run, is in *Hold recovery for
release 1.2*. Commits after 4d3cc13 change documents, records and the measurement script ``scripts/hold_paths.tcl``, which no make target runs.

Verdicts
--------

``make signoff`` (runs ``lane-signoff-10`` and ``top-signoff-10``)::

  SIGNOFF PASS isu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS isu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project check that it runs passed, so ``make signoff`` ended with
exit 0: ``make lane-checks`` (utilisation 50.9% routed, macro paths +198.0
and +281.6 ps, spares), ``make top-checks`` (channels, SLVT 22.4%, east
pins, 142 chains, spares, drop 2.43% and 2.37%, and the slew at every clock
pin, 50.8 ps at SS and 42.2 ps at FF against 60 ps), ``make flat-timing`` in
three modes at SS and FF with every lane pin within its budgets, ``make
scan-shift`` (15 lane chains and 142 top chains), ``make four-state`` and
``make bist-gate`` (pass run 1,286 cycles, stuck bit caught in ``u_lane7``
macro 7).

``make handoff`` built and checked every view. The pin order, the test port
map and the two spare-cell views it wrote from the signed-off layouts equal
the committed ones in ``views/``.

The release runs, with the release bars, on the same layouts (7 and
33 minutes)::

  SIGNOFF PASS isu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS isu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their ``record`` check found every figure equal to the one that ``make
signoff`` recorded in ``runs/signoff.csv``.

Recovery
--------

Both columns are the sign-off runs of a ``make signoff`` on a clean checkout
(release 1.1: ``lane-signoff-9`` and ``top-signoff-9`` of fa22c70; release
1.2: ``lane-signoff-10`` and ``top-signoff-10`` of 4d3cc13) and the project's
checks in the same build. Hold buffers are the ``hold*`` cells of each final
DEF. The whole design counts eight lanes and the top. Power is sign-off's
figure for the bench workload at TT; the top's figure holds the lanes as
their timing views and the macros as their Liberty gives them, as in release
1.1.

================================================ ===================== ===================== ==========
Figure                                           Release 1.1           Release 1.2           Change
================================================ ===================== ===================== ==========
Hold buffers, lane                               1,821                 928                   -49.0%
Hold buffers, top                                13,058                3,811                 -70.8%
Hold buffers, whole design (target: at most      27,626                11,235                -59.3%
13,813, half of release 1.1)
Placed cells, lane                               17,338                16,450                -5.1%
Placed cells, top                                54,144                44,465                -17.9%
Placed cells, whole design                       192,848               176,065               -8.7%
Cell area, lane                                  2,299.1 um2           2,209.3 um2           -3.9%
Cell area, top                                   5,836.1 um2           5,025.4 um2           -13.9%
Cell area, whole design                          24,228.7 um2          22,700.0 um2          -6.3%
Leakage at TT, lane                              1.060 mW              1.053 mW              -0.7%
Leakage at TT, top                               0.208 mW              0.170 mW              -18.3%
Power, bench workload at TT, lane                64.19 mW              63.92 mW              -0.4%
Power, bench workload at TT, top                 532.30 mW             528.11 mW             -0.8%
Clock power at TT, lane                          1.365 mW              1.405 mW              +3.0%
Clock power at TT, top                           1.746 mW              1.757 mW              +0.6%
Mean register clock arrival, top, SS / TT / FF   425.5 / 322.5 /       447.8 / 338.1 /       +22.3 ps
                                                 264.9 ps              275.7 ps              at SS
Mean register clock arrival, lane, SS / TT / FF  186.2 / 139.1 /       187.3 / 140.0 /       +1.1 ps
                                                 112.8 ps              113.6 ps              at SS
Setup at SS: lane, top with lane views, flat     +14.8, +4.6, +4.6 ps  +15.5, +28.7, +28.9   met
                                                                       ps
Hold at FF: lane, top with lane views, flat      +7.2, +6.5, +6.6 ps   +4.6, +0.5, +0.9 ps   met
Port registers off the flat mean, SS / FF        16.3 / 15.7 ps        24.1 / 18.5 ps        met (50.9)
Lane pins outside the lane's budgets             0                     0; least margin       met
                                                                       5.5 ps
Clock slew, every clock pin at SS (own check)    66.2 ps, open         50.8 ps               met (60)
Lane utilisation, routed                         52.0%                 50.9%                 met (52 +/- 2)
Static drop, both levels, VDD / VSS              2.44% / 2.38%         2.43% / 2.37%         met (3%)
Macro paths, setup into / out of the macros      +223.2 / +241.9 ps    +198.0 / +281.6 ps    met (50)
Outline, top and lane                            179.01 x 537.03 um,   the same              held
                                                 134.676 x 62.640 um
Scan chains                                      142 of 123 to 128     the same              held
DRC (sign-off)                                   pass                  pass                  held
================================================ ===================== ===================== ==========

Every target of this release is met. The hold buffers of the whole
design fell to 40.7% of release 1.1's, placed cells, cell area, leakage and
workload power fell at both levels, and every timing figure is at or above
0 in every mode and corner at both levels and flat. The mean register clock
arrival rose, by 22.3 ps at SS and 10.8 ps at FF at the top, and the clock
power by 3.0% in the lane and 0.6% at the top: the top's tree now has a
buffer at least every 80 um, which mended the clock slew, and each lane's
macros have a BUFx12f where a BUFx4 was. The release's targets ask only that
the arrival be reported; no shorter insertion delay was reached (*Hold recovery
for release 1.2*, section Tried and left).

The margins are thinner than in release 1.1. The repairs now pad each end
only to its margin, so the worst ends sit near it: the top's worst hold at
FF at sign-off is +0.5 ps, on ``wb_mac0_data[425]`` into ``u_lane6``, where
the top's ECO read 5.1 ps. That is 4.6 ps less, more than the 4.0 ps that
the spread of the tuning run showed at worst; the same path reads +0.9 ps in
flat timing. The lanes' budgets hold with 5.5 ps of least margin (6.2 ps in
release 1.1).

Hold buffers by group
---------------------

``scripts/hold_paths.tcl`` and ``scripts/hold_groups.py``, as in *Hold
buffers and clock trees of release 1.1*, on the sign-off databases and SPEF
of this release at FF in the mode ``flow`` (the top with its own copies of
the lane views). The SS sessions were not run this time, so the bare slack at
SS is not given. Release 1.1's counts are from that record.

=========================== =============== =============== ======================== ==================
Group                       Release 1.1     Release 1.2     Release 1.2, endpoints   Bare slack at FF,
                            buffers         buffers         padded                   worst / median
=========================== =============== =============== ======================== ==================
Top: outputs                4,854           0               0
Top: packet inputs          3,618           2,544           655                      -56.4 / -33.7 ps
Top: scan                   2,536           64              44                       -9.9 / -2.9 ps
Top: write-back data        1,521           1,056           553                      -12.1 / -2.8 ps
Top: register to register   345             3               3                        +4.1 / +5.8 ps
Top: valids and tags        184             144             43                       -32.8 / -19.3 ps
Top, all                    13,058          3,811
Lane: write-back data       717             678             256                      -31.8 / -19.4 ps
Lane: macro inputs          634             36              18                       -21.3 / +1.7 ps
Lane: scan                  180             71              43                       -8.4 / +4.9 ps
Lane: selects and controls  133             81              80                       +17.0 / +22.7 ps
Lane: register to register  91              4               3                        +20.2 / +25.1 ps
Lane: valids and tags       32              31              31                       +1.8 / +3.4 ps
Lane: BIST and reset inputs 29              20              11                       +16.9 / +18.3 ps
Lane: test pins             5               7               2                        -37.8 / -34.5 ps
Lane, all                   1,821           928
=========================== =============== =============== ======================== ==================

What is left is mostly what the constraints ask for: the packet inputs and
the write-back data and tags, whose hold budget is 0 ps at the top against a
reference register about 276 ps (FF) to 448 ps (SS) down the tree with 5%
derates on either side, and the lane's write-back data, whose budget lets
them arrive 5 ps before its mean. The lane's selects and controls and its
BIST and reset inputs read positive bare slack at FF; what their buffers pad
at SS, or on a path other than the worst at FF, this measurement did not
time.
The top's registers now sit 14 or 15 buffer levels down its tree (12 to 14
in release 1.1), since the tree's wires are bounded to 80 um.

After the release runs, ``make drc-deck`` ran the flow's whole DRC deck on
this release's merged top, all 152 parts in 62 minutes: 1,546,273 markers in
the same 18 rules that stock blocks break as release 1.0's 1,551,766, none
in ACTIVE.LUP.1 (*Top DRC: the flow's whole deck on the merged GDS*, section
Release 1.2's merged top).

