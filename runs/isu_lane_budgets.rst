Lane budgets kept by the top
============================

A lane is hardened once and placed eight times, and its own sign-off times
every port against the budgets in its constraints (*Jinzhou-ISU plan*,
section Lane port budgets). Those budgets are the lane's contract: its
repairs and its timing views assume that the top delivers each input no
earlier than the -min and no later than the -max input delay, and takes each
output within the -max output delay. Until now nothing checked that the top
keeps them.

The check
---------

``make flat-timing`` now reads, for each mode and corner, the constraints
that the lane's own sign-off run read (``timing/MODE/CORNER/effective.sdc``
of its folder) and compares them, at every pin of all eight lane instances,
with the flat timing of both levels. Each budget counts from the clock at
the lane's reference register, the register that the constraints'
``at_mean_arrival`` picked, taken early for a -min and late for a -max, as
static timing applies an input delay with a reference pin::

  hold launch at an input    ref early + input -min     (lane sign-off: 0.1612 ns at SS)
  setup launch at an input   ref late  + input -max     (0.1913 ns)

For an input the check takes the earliest and latest flat arrival at the
cells behind the pin. For an output it takes the top's share of the cycle
from the required times at the lane's driver, with the same uncertainty as
the lane's own check. A pin that the top leaves untimed in a mode must be on
the mode's list in ``flow/isu/isu.mk`` (the scan ports outside shift, and in
shift the write-back and operand ports, whose paths the top declares false,
and the reset, which the test mode takes straight from the asynchronous
port); any other untimed pin fails, as does a line of the constraints that
the script cannot read.

While writing it we found that flat timing in shift gave no clock to any
register behind a clock gate: the kit's gate has a condition on its falling
arc that, with ``SE`` held at 1 by ``test_mode``, drops the rising edge at
``GCLK``. Flat timing and the clock slew check now read copies of the kit's
sequential libraries without that condition
(``scripts/mend_clock_gate_lib.py``, written into the build folder). In
shift this brings 310 port registers into the skew check, where 246 were
seen before.

Release 1.0 fails it
--------------------

On the layout of release 1.0, with the lane's release sign-off, the check
failed in every mode at SS and in two pins at FF, all of them on the -max
side::

  flat_timing: lane budgets: 8472 pins of 8 lanes checked, 2601 missed, 0 held constant, 240 idle in this mode, 0 untimed
  flat_timing: lane budget ctl_rd_en max: +818.7 ps at u_lane7/ctl_rd_en[5], short by 218.7 ps

=============================== ========= ============ ============ ==============
Pin group                       Budget    Latest, SS   Latest, FF   Earliest, FF
                                (ps)                                (-min)
=============================== ========= ============ ============ ==============
``ctl_sel*``                    600 in    780.8        441.1        +57.2 (-2)
``ctl_rd_*``                    600 in    818.7        469.0        +71.9 (25)
``mbist_*`` inputs              600 in    718.6        371.9        +54.1 (25)
``rst_n``                       600 in    619.9        355.4        +74.4 (25)
``wb_*_data*``                  600 in    658.1        601.1        +11.9 (3)
``wb_*_valid``                  800 in    785.9        686.1        +34.6 (15)
``wb_*_tag*``                   800 in    811.7        699.0        +30.8 (15)
``mbist_fail*``                 600 out   608.3        344.3
``opnd_*``                      520 out   508.2        480.2
``scan_in*``, shift             2000 in   2773.3       2409.8       +58.6 (17)
``scan_out*``, shift            2000 out  2734.3       2384.0
=============================== ========= ============ ============ ==============

The earliest arrivals, read this way, kept every -min with at least 8.9 ps to
spare. The figures that the previous records gave for them (write-back data
9.6 ps before the lane's mean clock) measured against the midway mean, which
sits about 15 ps after the reference register's early clock at SS. The
latest arrivals were never checked: the lane's -max budgets were the plan's
estimates, and the top takes up to 219 ps more of the cycle on the read
control and 773 ps more on the scan ports in shift, where the lane's 2 ns
budget left nothing for the top's wire down the west column. Flat setup
passed all along because the lane's own paths from those pins are short.

Fix
---

The budgets now come from what the top delivers, with a margin, and the lane
is closed again on them. Two layouts of the top (release 1.0, and one built
against a lane with the first new budgets) differed by up to 40 ps at a pin
group, so each -max is the later of the two plus 25 to 45 ps and each -min
the earlier less 10 to 15 ps.

A first set kept the old -min budgets. The lane with spares then missed
setup on ``ctl_sel[38]`` by 3.6 ps: that path carried five hold buffers for
the -2 ps -min and had to fit under an 810 ps -max as well. One lane layout
serves the lane beside the bundle register and the one 270 um away, so its
window is the earliest of all eight to the latest of all eight, and a -min
below what any lane really sees costs setup. With -min budgets taken from the
top as well, the lane met setup at +20.1 ps in sign-off's slack check.

A second layout of the top, timed against views that left the lanes' own
setup arcs, delivered ``ctl_sel`` at 813.9 ps and ``ctl_rd_*`` at 847.8 ps,
30 ps later than the first, because its tree clocked the dispatch registers
later against the lanes. Budgets with a margin alone did not hold the top,
so the top's copies of the lane's views now hold each setup arc at a budgeted
pin to at least the budget (``flow/isu/lane_views.py``): the period less the
setup uncertainty, the late latency of the lane's reference register and the
pin's -max, so that the top's own repair delivers no later than the budget.
With the control budgets at 810 and 850 ps, that repair left 16 tracks of
global-route overflow in the west column and detailed routing did not end
clean, so the control budgets rose to 850 and 870 ps, as far as the lane's
setup allowed (49.9 and 33.7 ps of slack before). The earliest budgets are not
put into the views: the lane pads 10 ps beyond them, so a view raised to them
would only add hold buffers at the top.

============================== ============== ============== ===============
Budget (ps)                    Release 1.0    Release 1.1    Driven from
============================== ============== ============== ===============
``ctl_sel*``                   -2 to 600      45 to 850      west
``ctl_rd_*``                   25 to 600      60 to 870      west
``mbist_*`` inputs             25 to 600      40 to 760      west
``rst_n``                      25 to 600      60 to 660      west
``mbist_fail*`` out            0 to 600       0 to 680       west
``wb_*_data*``                 3 to 600       -5 to 740      east
``wb_*_valid``                 15 to 800      20 to 820      east
``wb_*_tag*``                  15 to 800      20 to 850      east
``opnd_*`` out                 0 to 520       0 to 560       east
``scan_in*``, ``shift``        17 to 2000     17 to 2840     west
``scan_out*``, ``shift``       0 to 2000      0 to 2800      west
============================== ============== ============== ===============

Release 1.1
-----------

The lane closed on the new budgets with spares at +14.8 ps setup and
+7.2 ps hold (``lane-signoff-9``). The top of release 1.1 keeps every budget
at every pin of all eight lanes, in every mode at SS and FF (``make
flat-timing`` in the release's ``make signoff``)::

  flat_timing: lane budgets: 8472 pins of 8 lanes checked, 0 missed, 0 held constant, 240 idle in this mode, 0 untimed
  flat_timing: lane budgets: 1248 pins of 8 lanes checked, 0 missed, 0 held constant, 7464 idle in this mode, 0 untimed

================================ ================= ================= ================= =================
Pin group                        Latest, SS        Margin            Earliest, FF      Margin
================================ ================= ================= ================= =================
``ctl_sel*``                     763.1             86.9              +61.4             16.4
``ctl_rd_*``                     799.5             70.5              +80.7             20.7
``mbist_*`` inputs               571.6             188.4             +54.8             14.8
``rst_n``                        461.2             198.8             +83.5             23.5
``mbist_fail*`` out              607.4             72.6
``wb_*_data*``                   635.1             104.9             +1.2              6.2
``wb_*_valid``                   747.0             73.0              +40.5             20.5
``wb_*_tag*``                    783.3             66.7              +40.8             20.8
``opnd_*`` out                   494.2             65.8
``scan_in*``, ``shift``          2740.5            99.5              +67.9             50.9
``scan_out*``, ``shift``         2700.8            99.2
================================ ================= ================= ================= =================

The write-back data hold the least margin, 6.2 ps at FF on
``u_lane0/wb_mac0_data[61]``. The earliest arrival at SS is the later one in
every group, so it is not listed.

======================================= ============ ============
Hold buffers                            Release 1.0  Release 1.1
======================================= ============ ============
Lane                                    1,794        1,821
Top                                     12,755       13,058
======================================= ============ ============

The lane's count includes the hold repair's response to the spare cells,
which moved the lane's tree (*Jinzhou-ISU integration notes*, section Spare
cells), so the budgets' own share cannot be told apart. A lane built with
the first new budgets and no spares took 1,767.

What was not checked
--------------------

The check reads each input's arrival at the cells behind the pin, so the
lane's own short wire from the pin to its input buffer counts on the top's
side. The views' setup arcs take the reference register's latency from the
layout tool's extraction, while sign-off and flat timing use sign-off's.

