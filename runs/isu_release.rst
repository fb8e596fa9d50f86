Release 1.0
===========

Release 1.0 was built from a clean checkout of commit 45c80e3 in three
steps, each on the outputs of the one before::

  make signoff                                              85 min, exit 0
  make handoff                                              6 min, exit 0
  signoff run signoff/isu_lane.toml --release -j 8 --out build/signoff/isu_lane.release
  signoff run signoff/isu.toml --release -j 8 --out build/signoff/isu.release

Verdicts
--------

``make signoff`` (runs ``lane-signoff-8`` and ``top-signoff-8``)::

  SIGNOFF PASS isu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS isu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and every project check that it runs passed: ``make lane-checks``,
``make top-checks`` (channels, SLVT, east pins, scan chains, IR sum, clock
slew), ``make flat-timing`` in three modes at SS and FF, ``make
scan-shift``, ``make four-state`` and ``make bist-gate``.

``make handoff`` built and checked every view (GDS, LEF, Liberty at three
corners, netlists, SPEF, one SDC per mode, pin order and test port map); the
pin order and test port map it wrote equal the committed ones in ``views/``.

The release runs, with the release bars, on the same layouts::

  SIGNOFF PASS isu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS isu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their ``record`` check found every figure equal to the one that ``make
signoff`` recorded in ``runs/signoff.csv``.

Before and after closure
------------------------

=========================================== ========================== =======================
Figure                                      Before (last whole runs)   Release 1.0
=========================================== ========================== =======================
Verdict, lane and top                       PASS, FAIL                 PASS, PASS
Static drop of the top, VDD and VSS         5.52%, 5.15%               1.97%, 1.92%
Both levels' drop, VDD and VSS              5.96%, 5.57%               2.44%, 2.37%
DRC rules failing at the top                M4.W.3 (1,030)             none
Setup at SS, top with lane views, lane      +14.0, +24.2 ps            +12.7, +38.5 ps
Hold at FF, top with lane views, lane       +10.4, +6.3 ps             +11.3, +8.7 ps
Flat setup at SS, flat hold at FF           -16.9, +10.3 ps            +11.2, +8.7 ps
Worst port register off the flat mean, SS   44.7 ps                    21.5 ps
Lane outline                                137.322 x 62.640 um        134.676 x 62.640 um
Lane utilisation, routed                    50.4%                      51.4%
Lane hold buffers                           1,986                      1,794
Power, bench workload at TT                 531 mW                     531 mW
=========================================== ========================== =======================

What is not covered by these verdicts is listed in the release note and the
integration notes: DRC on a sample of windows, no dynamic drop or current
density, a typical-only view of the register-file macro, no scan capture
patterns, four surviving mutants, and the lanes' earliest-arrival budgets
that the final top does not keep (flat hold covers them).
