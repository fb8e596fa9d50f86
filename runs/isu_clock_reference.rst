Top: one clock reference for the port budgets
=============================================

The port budgets of the top count from the mean clock arrival at its
registers. The top's sign-off run of release 1.0 (``release-1.0``) reads that
mean at 445.5 ps at SS, 338.7 ps at TT and 277.8 ps at FF. Flat timing of the
same build (``make flat-timing``) read the same registers at 429.3 ps at SS
and 265.3 ps at FF, 16.2 and 12.5 ps earlier::

  flat_timing: top clk registers 429.3 ps            (func, slow)
  clock_arrival_clk_func_SS_ns 0.44553264827327327   (report.json)

The two analyses now read the same figure, and the integration notes can name
sign-off's.

Cause
-----

We timed the top of release 1.0 in sta sessions that change one input at a
time, and averaged its ``clk`` registers with the measure of sign-off's own
helper, the one that the constraints source. With the flow's SPEF and the
lanes as their views, the sessions give 429.25 ps at SS and 265.31 ps at FF,
flat timing's figures. With sign-off's SPEF and nothing else changed, they
give 445.53 and 277.83 ps, sign-off's figures, and 338.74 ps at TT. Every
other candidate moves the mean by less than 0.01 ps.

=========================================== ========= ========= ===========================================
Candidate                                   SS (ps)   FF (ps)   How it was measured
=========================================== ========= ========= ===========================================
Registers averaged                          0.00      0.00      Sign-off's sinks and flat timing's own
                                                                selection of the top's ``clk`` registers
                                                                both count 2,664, with equal means.
Early and late averaging                    0.00      0.00      The helper's midpoint and the midpoint of
                                                                ``arrival_min_rise`` and ``arrival_max_rise``
                                                                differ by at most 0.001 ps per register.
Lane views' ``clk`` pin                     0.00      not run   The view gives 2.367 fF. The routed lane has
                                                                2.258 fF of clock buffer and 0.109 fF of
                                                                wire. The top's registers read the same to
                                                                0.0001 ps with the views or with the routed
                                                                lanes and their SPEF.
Clock tree path tables of the view copies   0.00      not run   The timer does not read them. The top's
                                                                copies and the lane's own views give the
                                                                same arrivals.
Driving cell on ``clk``                     0.00      0.00      Both read the same ``BUFx4_ASAP7_75t_R``.
Libraries and corners                       0.00      0.00      Flat timing's libraries with sign-off's
                                                                SPEF give sign-off's mean to 0.001 ps.
Derates                                     0.00      0.00      The same 5% early and late in both.
Parasitics                                  +16.28    +12.52    The flow's ``6_1_eco.spef`` against
                                                                sign-off's extraction.
=========================================== ========= ========= ===========================================

The whole difference lies in the clock nets. The flow's SPEF with only its
clock nets taken from sign-off's gives 445.53 ps at SS. Both extractions read
the kit's rules file with the same via resistances, but sign-off extracts
with OpenROAD and the flow with the layout tool's own extractor. The two agree
on resistance within 2% but not on capacitance.

============================ ====== ============ ============ =========== ===========
``clk`` nets                 Nets   C flow (fF)  C sign-off   R flow      R sign-off
============================ ====== ============ ============ =========== ===========
Trunk, levels 0 to 8         17     202.3        222.7 (+10%) 23.5 kohm   23.6 kohm
Levels 9 and 10              32     101.0        97.0 (-4%)   20.0 kohm   20.4 kohm
Leaf nets                    80     342.8        300.5 (-12%) 118.6 kohm  121.1 kohm
Roots behind clock gates     26     134.1        139.7 (+4%)  21.0 kohm   21.3 kohm
Leaf nets behind clock gates 70     316.8        274.5 (-13%) 112.9 kohm  115.5 kohm
============================ ====== ============ ============ =========== ===========

The trunk wires are long, so their extra capacitance counts most. At FF the
wire from ``clkbuf_0_clk`` to the next buffer takes 11.6 ps instead of
10.3 ps, and the slew at the end of ``clknet_2_0_0_clk`` is 45.4 ps instead
of 36.8 ps. Sign-off also keeps a long straight wire as one resistor with its
capacitance at both ends, where the flow cuts it into pieces of 50 ohm.
When we cut sign-off's clock nets back into such pieces the mean drops only to
444.59 ps, so that lumping accounts for 0.9 ps of the 16.3 ps.

================================================= ======== ======== ======== ========
Register clock pin (ps)                           Flow SS  Sign-off Flow FF  Sign-off
                                                           SS                FF
================================================= ======== ======== ======== ========
``g_thread[0].u_queue.g_entry[0].stored[31]``     432.0    445.5    266.4    276.9
``g_thread[3].u_queue.g_entry[0].stored[84]``     438.7    456.7    273.3    287.2
``u_scoreboard.window_thread[40]``                432.1    445.2    263.6    273.9
``u_control.u_core_reset.release_n``              428.0    443.0    261.3    273.1
================================================= ======== ======== ======== ========

The first is the reference register of the port budgets, and the second is
the port register farthest from sign-off's mean. The sessions give the same
arrivals as sign-off's own run to 0.001 ps.

Fix
---

Flat timing now reads sign-off's extraction of both levels, with the netlist
that sign-off wrote from the same layout (``flow/isu/isu.mk``). These are the
SPEF files that the hand-off gives the chip. Before it starts, the target
checks that sign-off's layout of the top is ``build/isu/final.def`` and that
sign-off's lane netlist is the top's copy, and it stops otherwise. We saw both
checks fail when pointed at the other level's sign-off folder.
``FLAT_TOP_SIGNOFF`` and ``FLAT_LANE_SIGNOFF`` can name a partial run. Run
with ``signoff run signoff/isu.toml -j 2 --only parasitics --out
build/signoff/isu-rc``, it passed in 469 s and wrote the same SS SPEF as the
release run, apart from its date line.

No layout changes, so nothing needs to be laid out again.

Runs
----

``make flat-timing FLAT_TOP_SIGNOFF=build/signoff/isu-rc`` on the release 1.0
build, with the lane's release sign-off, passed in all six sessions::

  flat_timing: mode func, corner slow: setup 17.4 ps (tns 0.0 ps), hold 20.4 ps
  flat_timing: clk mean register clock arrival 435.3 ps
  flat_timing: top clk registers 445.5 ps
  flat_timing: mode func, corner fast: setup 199.6 ps (tns 0.0 ps), hold 8.7 ps
  flat_timing: top clk registers 277.8 ps

=========================================== =========== ============ ============
Figure (ps)                                 Sign-off    Flat before  Flat after
=========================================== =========== ============ ============
Top's ``clk`` registers, SS                 445.5       429.3        445.5
Top's ``clk`` registers, FF                 277.8       265.3        277.8
All registers of both levels, SS                        419.9        435.3
All registers of both levels, FF                        265.4        277.8
Port registers off the mean, SS (50.9)      11.1        21.5         22.3
Port registers off the mean, FF (50.9)      9.4         13.6         14.6
Setup, ``func`` at SS                       12.7        11.2         17.4
Hold, ``func`` at FF                        11.3        8.7          8.7
Top's ``clk`` registers, ``shift`` SS       445.5       426.7        444.2
Top's ``clk`` registers, ``shift`` FF       277.8       263.2        276.5
=========================================== =========== ============ ============

``bist`` reads as ``func``. The top's registers still come 10.2 ps after the
mean of both levels at SS (9.4 ps before) and with it at FF, so the extra
20 ps of lane latency in the views still does its job.

The lanes' earliest inputs move by less than 3 ps. The write-back data come
at -9.4 ps at SS and -5.7 ps at FF (55 and 76 pins below the +3 ps budget,
were 55 and 85), the valids and tags at +13.3 ps at FF (3 pins below
+15 ps), and the control inputs at +34.7 ps at FF or later.

In ``shift`` the two still differ by 1.3 ps, because flat timing averages
only 1,384 of the top's 2,664 registers there. With ``test_mode`` at 1 the
clock gates' ``SE`` pin is 1. That meets the condition of the kit's falling
arc from ``CLK`` to ``GCLK``, the timer then drops the gate's plain arc, and
``GCLK`` gets no rising edge. Sign-off's copies of the sequential libraries
leave that arc without its condition, so all 2,664 registers keep their
clock. The same session with sign-off's copies gives 445.53 ps in
``shift``.

The integration notes should name sign-off's figures, 445.5 ps at SS,
338.7 ps at TT and 277.8 ps at FF. Those are what the hand-off constraints
resolve against. They count from the input of the ``BUFx4_ASAP7_75t_R`` that
the constraints put on ``clk``. That driver adds 9.6, 6.1 and 4.5 ps, so
from an ideal edge at the pin the mean is 435.9, 332.6 and 273.3 ps.

What was not checked
--------------------

We did not find out which part of the two extractors' models gives the trunk
its extra capacitance. Neither extraction was compared with a field solver.
Sign-off's figure is taken because it is the project's sign-off and the chip
gets its SPEF. The layout steps still time on the layout tool's extraction
(the tree, the ECO repair, the lane's insertion delay and its views). So the
layout sees the top's tree 16 ps faster at SS than sign-off does, although
the top-to-lane offset came out nearly the same. Flat timing has no TT
session, so the TT figure and the driver's share were measured only in the
sessions above. The lane views' clock pin was measured at SS alone. In
``shift``, flat timing leaves the registers behind clock gates without a
clock, so it does not check their shift paths. Only the ``parasitics`` check
of sign-off ran, and the hand-off was not built again.
