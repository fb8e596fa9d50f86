Lane: sign-off after the write-back pin change
==============================================

The routed top missed setup on the write-back valid and tag pins of the
lanes at both ends of the stack (``runs/isu_route.rst``): the fan-out from
the middle channel reaches ``u_lane0`` and ``u_lane7`` about 740 ps after
the clock, and the lane decoded the bank select ahead of its first register,
which asked for about 100 ps behind the pin. With ``FWD_DEPTH`` = 3 the bank
write leaves from stage 1, so the decode now sits between stages 0 and 1,
and those pins go straight into flops. Their lane budget became the plan's
800 ps.

We rebuilt the lane from synthesis (``make lane-route lane-views lane-gds
lane-checks lane-pictures``) and ran the whole sign-off with the record::

  signoff run signoff/isu_lane.toml -j 8 --out build/signoff/isu_lane --record
  SIGNOFF PASS isu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================================= ==================== ====================
Figure                                  Run 4 (before)       This run
======================================= ==================== ====================
Setup slack, worst mode at SS           +66.5 ps             +24.2 ps
Hold slack, worst mode at FF            +8.8 ps              +6.3 ps
Static drop                             0.44%                0.44%
Cell area                               2,287 um2            2,249 um2
Utilisation (placement check)           50.8%                50.4%
Clock latency, skew, pin slew           182, 15, 34 ps       190, 22, 34 ps
Power (bench workload)                  64.1 mW              64.0 mW
Router and DRC violations               0                    0
Gate-level runs                         failed (bench)       24 of 24 pass
======================================= ==================== ====================

Setup is now set by the crossbar and the east-edge port registers rather
than by the write-back pins. The macro figures rest on the register file's
typical-only Liberty with sign-off's 10% derate, and are estimates. The deck
ran on 36 of the lane's 98 windows, which sign-off draws by its seed.
