Top level: first whole sign-off
===============================

The routed top of ``runs/isu_route.rst`` (final stage ``6_1_eco``) went through
the whole sign-off run with the lanes' routed views and GDS of the lane's
latest run::

  signoff run signoff/isu.toml -j 4 --out build/signoff/isu

It took 64 minutes, most of it in ``drc`` (195 windows of the merged GDS) and
in the constraint audits of the three modes. The verdict was SIGNOFF FAIL,
with 23 checks passed.

Passed
------

lock, placement, size, design, grid, crossings, macros, parasitics,
electrical, corners, lvs, rtl, equiv, bench, power, coverage, routing,
gatesim, clocks, exceptions, constrained and goals. Crossings now pass with
the kit cell as the reset bypass: the earlier failure ``reset/rst_n`` is gone,
and ``other/pkt*_valid`` went once its entry for the shift mode, which the
check does not search, was removed. The goals read 3.932 G operations/s,
an issue latency of 5, a forwarding latency of 2 and 1,286 BIST cycles.

Failed
------

================= =========================================================== ===================================
Check             Report                                                      Action
================= =========================================================== ===================================
structure         56 unread inputs: ``pkt*_data`` bits 103 to 108, 117, 143   listed under ``[[allow]]``, since the
                  to 148 and 157                                              interface ignores the use-c bit and
                                                                              source c of ALU and permute operations
sdc               ``scan_in[130]`` has an input delay in func and bist, and   the scan budget now covers every mode
                  the scan budget covered only shift
slack             setup -45.3 ps in func and bist at SS,                      open, see below
                  ``u_merger.bundle_source[0]`` to ``u_lane7/ctl_sel[6]``,
                  109 endpoints, -1.633 ns in all
ir                VDD 6.67% and VSS 6.52% at the lanes (limit 2.3%)           M8 and M9 widened, open
drc               ``V6.S.1-2-3`` 24,244, ``M4.W.3`` 1,096, ``M4.S.2`` 10      V6 cut pitch set, the rest open
levels            the lane's own run says FAIL, and its write-back RTL        open, the lane's
                  changed since
record            ``runs/signoff.csv`` has no row for the top                 needs a whole run with ``--record``
================= =========================================================== ===================================

The drop is worst at the lanes, which sign-off feeds as one load each of
64.1 mW, 55.9 mW of it in the register-file macros. The eight lanes and the
top draw 531 mW over 0.096 mm2, over 5 W/mm2, three times the density that
the plan's 2.3% share was sized for::

  fail drop/VDD: 6.6716 % (at most 2.3), 46.7 mV at u_lane0 (105.948, 31.137)

The top's own cells saw at most 21 mV, so about half the drop lies between
the M7 straps and the lanes' M6 pins. The grid now has 2 um M8 and M9 straps
on a 6 um pitch, in place of 1.6 um on 8 um.

The V6 markers sit in the stacks from the M2 rails to the M7 straps, whose
cuts stood 34 nm apart::

  V6.S.1-2-3: 24244 of 'Min. spacing between V6 : 45nm' at (17.92, 273.51)

``add_pdn_connect`` now gives that stack a cut pitch of 80 nm. ``M4.S.2``
lies at the lanes' east edge (x = 174.71), between a top wire that ends in
a pin's hole of the abstract and the lane's own metal behind the pin.
``M4.W.3`` lies 1 to 4 um inside the lanes, under their obstructions, where
the top draws no M4, and the lane's own run checks a different sample of
windows.

The failing setup paths are the dispatch fan-out and the write-back tags
into lanes 0 and 7, timed with the lane's views of its latest run. The
flat timing of the same layout (``make flat-timing``) gives -61.7 ps at
func and SS, on the write-back tags into ``u_lane0/u_writeback``.

Second layout
-------------

The layout was built again with the lane's views of its run at 01:32, the
wider M8 and M9 mesh, the 80 nm V6 cut pitch and the two configuration
fixes, and checked by a partial run::

  signoff run signoff/isu.toml -j 4 --only structure,sdc,slack,power,ir,routing,grid,electrical,clocks,lvs,placement,macros --out build/signoff/isu-final

============ ================================= =================================
Check        Whole run                         Partial run, second layout
============ ================================= =================================
structure    fail, 56 unread inputs            pass
slack        -45.3 ps, 109 endpoints           -55.7 ps, 42 endpoints
ir, VDD      6.67%                             2.17%
ir, VSS      6.52%                             2.302% (limit 2.3)
lvs          pass                              7,454 opens at the lanes' pins
============ ================================= =================================

The drop now sits at the west edge of the die, 17 um from the first M7 pair,
and no longer at the lanes::

  fail drop/VSS: 2.3021 % (at most 2.3), 16.1 mV at hold21432 (0.297, 313.2)

With the lane's own 0.44% and 0.42%, the two levels drop 2.61% on VDD and
2.72% on VSS, inside the 3% of the plan.

The failing setup paths are now only the write-back tags into lanes 0 and
7. The lane has since moved those pins straight into flops, which its views
do not show yet.

The LVS opens come from the lane, which was routed again at 02:50: its GDS is
137.322 um wide, while its LEF and timing views, and so the top's floorplan,
are those of the 137.592 um lane. The top must be built again from
``make top-lane-views`` once the lane writes its views.

Not checked
-----------

``drc`` did not run on the second layout, so the V6 fix is unverified. The
constraint audits (sdc, clocks) of the partial run were stopped unfinished
after 56 minutes, so the wider scan budget is unverified too. No ``[[fault]]`` is listed.
