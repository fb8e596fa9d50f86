Derivative: lane budgets held by the top
========================================

Since release 2.1's layouts, flat timing of the derivative (4:1 outline,
983.04 MHz) missed two of ``u_lane0``'s budgets at SS, while the 3:1
outline kept every budget. This record finds the cause, mends the
derivative's flow, and lays out and signs off the derivative's top again.
The lanes of both outlines and the 3:1 outline's top are release 2.2's
layouts.

The misses
----------

``make OUTLINE=tall flat-timing`` on the layouts of commit 898bc3a
(release 2.2's call, build of that run)::

  flat_timing: lane budget mbist_fail max: +689.7 ps at u_lane0/mbist_fail[7], short by 9.6 ps
  flat_timing: lane budgets: 8472 pins of 8 lanes checked, 1 missed, 0 held constant, 240 idle in this mode, 0 untimed
  flat_timing: lane budget scan_in max: +2959.1 ps at u_lane0/scan_in[13], short by 39.1 ps
  flat_timing: lane budgets: 1248 pins of 8 lanes checked, 1 missed, 0 held constant, 7464 idle in this mode, 0 untimed

The first two lines are ``func`` and ``bist`` at SS, the last two ``shift``
at SS.

The cause
---------

The paths were read in static timing on the same build, flat (both routed
netlists with sign-off's extraction) and at the top with its copies of the
lane views (the flow's netlist and extraction).

The clocks did not move. Every lane's registers sit 160.0 to 161.0 ps behind
its clock pin in flat timing, ``u_lane0``'s clock pin (277.2 ps at SS) lies
within the other lanes' 260.3 to 280.4 ps, and the top's view-based timing
puts ``u_lane0``'s ``mbist_fail[7]`` on its pin at 610.0 ps where flat
timing puts it at 617.3 ps.

The paths did. ``mbist_fail[7]`` leaves the lane 147 ps after its register's
clock and then runs 480 ps through twelve BUFx2 that the top's slew repair
had placed along about 600 um of the west column (``load_slew*`` and
``rebuffer*`` cells), into the OR tree before ``u_control.u_mbist.mbist_pass``,
whose clock comes 43 ps before the mean of the top's registers. The scan
wire from ``scan_in[13]`` on the north edge to ``u_lane0`` runs 952 ps
through 28 BUFx2.

Neither path was ever held to its budget by the top's flow:

- The top's copies of the lane views raise each budgeted input's setup arc to
  the budget, but leave the clock-to-output arcs as the lane gives them. The
  lane drives ``mbist_fail[7]`` 325.6 ps after its clock pin, where the
  budget allows 451.7 ps, so the top's own timing read the path with 78.8 ps
  to spare and did not repair it, and flat timing, which checks the budget,
  found it 9.6 ps long.
- The flow's constraints leave the scan ports false, since they carry data
  only in ``shift``, so the scan wires are buffered for slew alone and
  their delay is whatever that buffering gives. The derivative's shift
  budgets (2,920 ps in, 2,910 ps out) were set from the first layout's
  wires plus 45 ps; release 2.1's new layout came out 84 ps slower than
  that one.

The 3:1 outline has the same gaps and keeps its budgets by margin (least
margin 9.5 ps, on a write-back data input), so it is left as released.

The mend
--------

Commits 9670b89 and b553e4a, with the derivative's settings in
``designs/outline_tall.mk``:

- ``flow/isu/lane_views.py --output-budgets``: each clock-to-output arc of a
  budgeted output (``mbist_fail*``, ``opnd_*``, ``scan_out*``) gains a
  parallel copy whose delays are no lower than the reference register's
  early latency plus the period, less the setup uncertainty and the budget.
  Static timing takes the latest of parallel arcs for setup and the earliest
  for hold, but keeps only the first of two arcs with the same type and
  condition, so each copy carries a condition of its own. With the copies
  appended without one, static timing of the derivative's top ignored them
  (setup through ``mbist_fail[7]`` stayed at +78.8 ps); with their own
  conditions it read -70.0 ps for setup on the raised arc and the lane's own
  279.7 ps arc for hold.
- ``sdc/isu.sdc``: with ``ISU_FLOW_SCAN_DELAY`` the flow's mode times the
  core chains' scan ports for setup at the functional period with that
  outside delay, and leaves their hold unchecked as before. The derivative
  sets -320 ps: the lane's 600 ps scan budget of the functional cycle less
  the 920 ps that its 2,920 ps shift budget leaves the top after the 2 ns
  outside. The first run of the flow gave the scan ports only a latest
  delay of -320 ps under the earliest of 0 ps; the layout tool then took
  -320 ps for hold too, read -310.4 ps of hold at ``u_lane7/scan_in[6]`` after
  the tree and padded 4,698 hold buffers, and was stopped. The constraints
  now give one delay for both bounds and no hold check (commit b553e4a).

Both checks count from the early clock at the top's copy of the lane's pin,
where flat timing counts from the lane's own reference register, so they are
stricter than flat timing by the spread of the top's tree to the pin, about
27 ps at SS. On the 3:1 outline neither setting is set, and the top's copies
of the lane views, written again by the changed script, equal release 2.2's.

``tests/test_lane_views.py`` (CI) checks the raised copies on a small view
and sees the script fail without an output budget, on a budgeted pin
without a pin group and on an unread budget.

Layout and sign-off
-------------------

The derivative's top was laid out again from synthesis with both settings
(``top-tall-5``, build /var/cache/jz28 of commit b553e4a's flow, which
commits 9b15919, 18c4ab2 and b8e7177 leave as it is): synthesis 20,016
cells, 7,422 hold buffers in the tree, global-route and ECO stages, flow
timing at SS +7.4 ps and hold at FF +16.0 ps, SLVT 25.4%, and a detailed
route with no violation. The global route's log gives no overflow after its
incremental reroute (373 before its passes), so the run table leaves that
column empty. Flat timing of that layout, read with the flow's own extraction of
the top ahead of sign-off, kept every budget in ``func`` and ``shift`` at
SS and FF and in ``bist`` at SS (``bist`` at FF was not run then), and the
runs below with sign-off's extraction confirmed it in every mode.

Both outlines then went through the project's whole sign-off at commit
18c4ab2, each outline's part as ``make signoff`` runs it
(``make OUTLINE=base signoff-outline`` and ``make OUTLINE=tall
signoff-outline``, side by side, ``SIGNOFF_CORES=5``; the 3:1 lanes' part
began at commit 9670b89, whose lane inputs are the same), followed by
``make four-state mutant-proofs`` and ``make OUTLINE=tall handoff``:

- ``lane-signoff-tall-5``: ``isu_lane_tall`` SIGNOFF PASS, 28 checks, every
  figure release 2.2's (the lane's stages rewrote equal databases).
- ``top-signoff-tall-5``: ``isu_tall`` SIGNOFF PASS, 30 checks: setup
  +14.0 ps at SS, hold +11.4 ps at FF, drop 1.70% on VDD and 1.86% on VSS,
  clock slew at the registers 30.3 ps at TT, DRC in its sampled windows with
  markers only in the rules that stock blocks break.
- The derivative's project checks in the same call all passed: top-equiv
  EQUIVALENT; channels; SLVT 12,630 of 49,729 cells (25.4%); east pins;
  142 chains of 123 to 130 flops (5.4%), 17,615 flops; synchroniser first
  stages 8 in the top and 0 in the lane; spares 1.58% of the top's logic
  cells, every point within 23.0 um of a cluster; IR sum 2.166% on VDD and
  2.307% on VSS; clock slew at every clock pin of both levels 59.8 ps at SS
  and 52.1 ps at FF (``u_lane1/clkbuf_0_clk/A``, limit 60 ps); scan shift
  of all 142 chains; BIST on the final netlists in 1,287 cycles with the
  stuck bit in ``u_lane7`` caught, and the bench's ``errors`` run.
- ``make OUTLINE=tall flat-timing``::

    flat_timing: mode func, corner slow: setup 19.2 ps (tns 0.0 ps), hold 21.4 ps
    flat_timing: lane budgets: 8472 pins of 8 lanes checked, 0 missed, 0 held constant, 240 idle in this mode, 0 untimed
    flat_timing: mode func, corner fast: setup 221.9 ps (tns 0.0 ps), hold 4.2 ps
    flat_timing: lane budgets: 8472 pins of 8 lanes checked, 0 missed, 0 held constant, 240 idle in this mode, 0 untimed
    flat_timing: mode shift, corner slow: setup 5561.7 ps (tns 0.0 ps), hold 21.4 ps
    flat_timing: lane budgets: 1248 pins of 8 lanes checked, 0 missed, 0 held constant, 7464 idle in this mode, 0 untimed
    flat_timing: mode shift, corner fast: setup 5743.0 ps (tns 0.0 ps), hold 4.2 ps
    flat_timing: lane budgets: 1248 pins of 8 lanes checked, 0 missed, 0 held constant, 7464 idle in this mode, 0 untimed

  ``bist`` read as ``func``. Port registers lie within 31.7 ps (SS) and
  16.0 ps (FF) of the mean, against 50.8 ps. The two pins that missed now
  keep their budgets with room: the top's share after ``u_lane0``'s
  ``mbist_fail[7]`` is 456.4 ps against 680.1 ps (``mbist_fail*`` at most
  500.1 ps, at ``u_lane0/mbist_fail[3]``), ``scan_in[13]`` arrives at
  2,722.8 ps against 2,920 ps, and ``scan_out*`` leave by 2,669.6 ps against
  2,910 ps.
  The least margin of any lane pin is 6.7 ps, the earliest arrival of
  ``ctl_sel[3]`` at ``u_lane4`` at FF, which neither setting touches.

========================================= ================== ==================
Figure, 4:1 outline at 983.04 MHz         Release 2.2's      Commit 18c4ab2
                                          layouts            layouts
========================================= ================== ==================
Lane budgets missed, every pin and mode   2 (SS)             0
``u_lane0`` ``mbist_fail[7]``, top's      689.7 ps           456.4 ps
share (budget 680.1 ps)
``u_lane0`` ``scan_in[13]`` in ``shift``  2,959.1 ps         2,722.8 ps
(budget 2,920 ps)
Setup at SS, top with lane views / flat   +14.0 / +8.4 ps    +14.0 / +19.2 ps
Hold at FF, top / flat                    +11.8 / +4.2 ps    +11.4 / +4.2 ps
Clock slew at SS, every clock pin         59.8 ps            59.8 ps
Top's cells, synthesised / placed         20,264 / 52,412    20,016 / 49,729
Top's cell area                           5,679 um2          5,487 um2
========================================= ================== ==================

The 3:1 outline
---------------

The changed scripts are shared, so the 3:1 outline was signed off again in
the same call. Its lanes and tops came out of the flow equal to release
2.2's (every stage's database compared equal), and its runs gave release
2.2's figures: ``lane-signoff-15`` (``isu_lane`` and ``isu_lane_1106``,
SIGNOFF PASS, 28 checks each) and ``top-signoff-17`` (``isu`` and
``isu_1106``, SIGNOFF PASS, 30 checks each), and every project check passed
at both clocks: top-equiv EQUIVALENT, channels, SLVT, east pins, the 142
chains, synchroniser first stages 8 and 0, spares, the IR sum (2.44% and
2.37% at 983.04 MHz, 2.73% and 2.66% at 1105.92 MHz), clock slew at every
clock pin 56.1 ps at SS, flat timing with every lane budget kept (setup
+81.7 ps and +11.4 ps at SS, hold +4.9 ps at FF), scan shift, and BIST and
the bench's ``errors`` run on the final netlists. The top's copies of the
lane views, written again by the changed script without its new setting,
equal release 2.2's, and so does every figure in ``runs/signoff.csv``.
