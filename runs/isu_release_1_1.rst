Release 1.1
===========

Release 1.1 was built from a clean checkout of commit fa22c70 in three
steps, as release 1.0 was, each on the outputs of the one before::

  make signoff                                              83 min, exit 2 (one project check)
  make handoff                                              5 min, exit 0
  signoff run signoff/isu_lane.toml --release -j 8 --out build/signoff/isu_lane.release
  signoff run signoff/isu.toml --release -j 8 --out build/signoff/isu.release

The hand-off and the lane's release run overlapped the last project checks
of ``make signoff``, which read the same layouts and write only their own
reports.

Verdicts
--------

``make signoff`` (runs ``lane-signoff-9`` and ``top-signoff-9``)::

  SIGNOFF PASS isu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS isu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project check that it runs passed but the clock-slew part of ``make
top-checks``, so ``make signoff`` ended in an error (exit 2)::

  clock_slew: over the limit: clkbuf_4_1__f_clk/A 64.9 ps
  clock_slew: over the limit: clkbuf_6_1_0_clk/A 62.3 ps
  clock_slew: over the limit: clkbuf_leaf_1_clk/A 66.2 ps
  clock_slew: over the limit: clkbuf_leaf_2_clk/A 60.9 ps
  clock_slew: mode func, corner slow: 3382 clock pins, worst 66.2 ps at clkbuf_leaf_1_clk/A (limit 60 ps)
  clock_slew: FAIL, 4 pins over

Since this release the check reads sign-off's extraction, which gives the
top's clock trunk about 10% more capacitance than the layout tool's
extraction that the tree was built against (*Top: one clock reference for the port budgets*).
On release 1.0 it read 54.4 ps with the layout tool's extraction. The four
pins are inputs of trunk and leaf buffers, not registers' clock pins, which
sign-off holds to 60 ps at TT and finds at 27.0 ps. FF passes at 57.4 ps.
The miss stays open; a tree built with a slew aim that leaves room for the
10% (the tree step aims at 45 ps), or with stronger trunk buffers, should
clear it.

Every other check passed: ``make lane-checks`` (utilisation 52.0% routed,
macro paths +223.2 and +241.9 ps, spares), ``make top-checks`` (channels,
SLVT 22.6%, east pins, 142 chains, spares, drop 2.44% and 2.38%), ``make
flat-timing`` in three modes at SS and FF with every lane pin within its
budgets, ``make scan-shift``, ``make four-state`` and ``make bist-gate``.

``make handoff`` built and checked every view. The pin order, the test port
map and the two spare-cell views it wrote from the signed-off layouts equal
the committed ones in ``views/``.

The release runs, with the release bars, on the same layouts (11 and
33 minutes)::

  SIGNOFF PASS isu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS isu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their ``record`` check found every figure equal to the one that ``make
signoff`` recorded in ``runs/signoff.csv``.

Release 1.0 and release 1.1
---------------------------

=========================================== ========================== ==========================
Figure                                      Release 1.0 (45c80e3)      Release 1.1 (fa22c70)
=========================================== ========================== ==========================
Verdict, lane and top                       PASS, PASS                 PASS, PASS
Release runs, lane and top                  PASS, PASS                 PASS, PASS
Setup at SS, top with lane views, lane      +12.7, +38.5 ps            +4.6, +14.8 ps
Hold at FF, top with lane views, lane       +11.3, +8.7 ps             +6.5, +7.2 ps
Flat setup at SS, flat hold at FF           +11.2, +8.7 ps             +4.6, +6.6 ps
Worst port register off the flat mean, SS   21.5 ps                    16.3 ps
Lane pins outside the lane's budgets        2,601 at SS (not checked   0 in every mode and corner
                                            then)
Top's mean clock, sign-off and flat, SS     445.5, 429.3 ps            425.5, 425.5 ps
Clock slew, every clock pin at SS (own)     54.4 ps (layout tool's     66.2 ps (sign-off's
                                            extraction)                extraction), open
Static drop, both levels, VDD and VSS       2.44%, 2.37%               2.44%, 2.38%
Lane utilisation, routed                    51.4%                      52.0%
Lane hold buffers, top hold buffers         1,794, 12,755              1,821, 13,058
Spare cells, lane and top                   none                       336, 1,012 (1.48%, 1.45%)
Placed cells, lane, top, whole design       16,715, 53,211, 186,931    17,338, 54,144, 192,848
Power, bench workload at TT                 531 mW                     532 mW
=========================================== ========================== ==========================

What is not covered by these verdicts is listed in the release note and the
integration notes: the own clock-slew miss above, DRC on a sample of windows
with the flow's whole deck on the lane and part of the merged top
(*Top DRC: the flow's whole deck on the merged GDS*), no dynamic drop or current density, a
typical-only view of the register-file macro, no scan capture patterns, no
ECO tried on the spares, and four surviving mutants.
