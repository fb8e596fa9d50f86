Top: layout with the final lane, and its whole sign-off
========================================================

The top was built again from synthesis against the signed-off lane
(``runs/isu_lane_signoff.rst``), whose write-back valid and tag pins now go
straight into flops, and with the BIST status outputs budgeted inside one
cycle in place of a three-cycle multicycle path::

  make top-lane-views top-route top-gds top-timing
  signoff run signoff/isu.toml -j 8 --out build/signoff/isu --record
  SIGNOFF FAIL isu (not signed off): 23 passed; failed: ir, drc, lvs, slack, sdc, levels, record

Of the seven failing checks, five failed only on rows of ``signoff/pending``
under which nothing failed any more (slack, lvs, sdc, levels, record), and
those rows are gone. The two real misses are the static drop and one DRC
rule.

========================================== ====================== ======================
Figure                                     First whole run        This run
========================================== ====================== ======================
Setup, worst mode at SS (lane views)       -45.3 ps               +14.0 ps
Hold, worst mode at FF                     +10.2 ps               +10.4 ps
Flat setup over both levels, func at SS    -80.7 ps               -16.9 ps
Flat hold over both levels, FF             +8.6 ps                +10.3 ps
LVS                                        pass                   pass
DRC rules failing                          V6.S.1-2-3, M4.W.3,    M4.W.3 (1,030)
                                           M4.S.2
Static drop, VDD and VSS (limit 2.3%)      6.67%, 6.52%           5.52%, 5.15%
Power (bench workload)                     531 mW                 531 mW
Top cell area                              5,587 um2              5,787 um2
SLVT share of the top's cells              24.6%                  15.7%
========================================== ====================== ======================

The flat timing, which times the lane's own netlist and parasitics inside
the top, misses by 16.9 ps on the write-back tags into ``u_lane7``::

  550.0   998.4 ^ input external delay        (clock at 448.4, the top's mean)
  ...    1370.6   u_lane7/u_writeback.tag_q[22]/D
          387.6   clock network delay at the capturing flop
          -16.9   slack (VIOLATED)

The budget counts from the top's mean clock arrival, while the end lanes'
port registers are clocked 61 ps earlier, and the lane's hold repair put two
buffers behind the pin. The lane's view carries neither fact exactly, so
the top with views meets while flat timing does not. A fix is to clock the
lanes' write-back registers later, or to drop those hold buffers, whose hold
margin flat timing shows as unused.

The drop is worst inside ``u_lane0``, between the bumps and the lane's M6
supply pins. The partial run on the previous layout read 2.17% there, and
the change has not been diagnosed. The sum of both levels' drops
(``make top-checks``) is 5.96% on VDD and 5.57% on VSS against 3%.

``M4.W.3`` lies 1 to 4 um inside the lanes' edges. The lane's own sign-off
checked 36 of its 98 windows and saw none, so the lane's GDS has not been
checked whole for this rule.

The project's own checks on this layout: channels 3.024 and 11.856 um, SLVT
15.7%, the east pins of all eight lanes in order, 142 scan chains of 123 to
128 flops (3.9%), scan shift through every chain, and clock-pin slew at most
54.1 ps at SS and 44.2 ps at FF in every mode, all pass.
