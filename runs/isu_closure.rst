Closure of both levels
======================

The last whole sign-off of the top (``runs/isu_final.rst``) failed on the
static drop and on one DRC rule, and flat timing over both levels missed
setup by 16.9 ps. Each class was traced to its cause and fixed there, and
the design was then built again from a clean checkout with one
``make signoff``.

Static drop
-----------

Sign-off draws each lane's current from the middle of its M6 supply pins,
3.8 um from the nearest M7 strap of the top. An M7 pair now stands over the
lanes' centre line with a second strap of each rail beside it, and a bump
column of the core above stands over the same line. The diagnosis and the
runs that judged each step are in ``runs/isu_ir.rst``.

DRC rule M4.W.3
---------------

Every marker was the 96 nm M4 landing of the lane grid's wide M4 to M5 vias
on the macros' supply bars, which the macro's empty GDS cell leaves standing
alone. Those vias now keep one row of cuts and no M4 beyond it. The record
is ``runs/isu_drc_m4w3.rst``.

Flat timing and the port registers
----------------------------------

The miss on the write-back tags into ``u_lane7`` had two parts. The lane's
hold repair had padded every input for an arrival at the lane's mean clock
(a ``-min`` of 0), about 49 ps behind the tag pins, while the top never
delivers those inputs that early. And the tree builder had brought the top's
registers only to within its skew limit of the lanes', 29 to 39 ps before
them with the 25 ps lag that the lane views carried. The lanes hold five in
six of all registers, so flat timing's mean follows them, while the top with
the lane views counts from its own registers alone.

* The lanes' input budgets now take the top's earliest arrival at each pin
  group, timed flat over all eight lanes at SS and FF, less 5 ps (the plan's
  lane port budgets). The lane's hold buffers fell from 1,986 to 1,794.
* The lane's latency at its port registers is measured in one session per
  corner, midway between early and late, and the top's copies of the lane
  views carry it plus 20 ps, so the top's registers clock with the lanes'.
  Without the 20 ps they came out 19 ps early; at 30 ps the top's global
  route overflowed in the east strip.
* ``scripts/flat_timing.tcl`` checks every register that a port of ``isu``
  reaches, the lanes' included, against the mean arrival that the budgets
  count from, at 5% of the period (50.9 ps). On the layout of the last whole
  run, with the limit set to 30 ps, it failed as it should::

    flat_timing: port register skew -44.7 ps at u_slot_pipe.tag[85]$_DFF_PN0_/CLK
      (clk at 385.9 ps, mean 430.7 ps), 165 of 8913 over 30.0 ps
    flat_timing: FAIL

  At 50.9 ps the old layout passed the skew check (its worst register was
  the top's own, 44.7 ps early) and failed only on setup.

Lane utilisation
----------------

With fewer hold buffers the routed lane fell to 50.1% on its old core. Sized
for exactly its new content (1.36 times the synthesised cells) it left 15
router violations beside the macros, so it is sized for 1.40 times: the lane
is now 134.676 x 62.640 um and routes to 51.4%. The top's outline stays, and
its west column grows to 40.1 um. The floorplan check now fails below
50% as well as above 54%, and failed on the placed lane at 48.1% given as
routed.

Before and after
----------------

The "after" column is one ``make signoff`` on a clean checkout of commit
45c80e3 (``lane-signoff-8`` and ``top-signoff-8``, both SIGNOFF PASS, and
``make top-checks`` and ``make flat-timing`` in the same run)::

  SIGNOFF PASS isu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS isu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  flat_timing: mode func, corner slow: setup 11.2 ps (tns 0.0 ps), hold 21.9 ps
  flat_timing: mode func, corner fast: setup 198.9 ps (tns 0.0 ps), hold 8.7 ps

============================================ ================== ==================
Figure                                       Before             After
============================================ ================== ==================
Static drop of the top, VDD and VSS          5.52%, 5.15%       1.97%, 1.92%
Both levels' drop, VDD and VSS (limit 3%)    5.96%, 5.57%       2.44%, 2.37%
DRC M4.W.3 markers at the top                1,030              0 (drc passes)
Flat setup, worst mode at SS                 -16.9 ps           +11.2 ps
Flat hold, worst mode at FF                  +10.3 ps           +8.7 ps
Worst port register against the mean, SS     -44.7 ps           -21.5 ps (limit 50.9)
Top setup with lane views, SS                +14.0 ps           +12.7 ps
Lane setup at SS, hold at FF                 +24.2, +6.3 ps     +38.5, +8.7 ps
Lane static drop, VDD                        0.44%              0.47%
Lane hold buffers                            1,986              1,794
Lane utilisation, routed                     50.4%              51.4%
Lane outline                                 137.322 x 62.640   134.676 x 62.640
============================================ ================== ==================

What went unchecked
-------------------

The flow's own KLayout deck ran whole on the lane but only its M4 and M5
rules on the merged top. The lane's budgets for the write-back data no
longer bound that group from below on the final top (the plan's lane port
budgets say by how much), which flat hold covers. Dynamic drop and current
density were not checked.
