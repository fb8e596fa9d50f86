Release 2.2
===========

Release 2.2 puts the BIST start's synchroniser behind the synchroniser
wrapper, adds a check of every synchroniser's first stage, and lays the top
out again. The lanes are release 2.1's. The layout is signed off at both
clocks, 983.04 MHz (``isu_lane``, ``isu``) and 1105.92 MHz
(``isu_lane_1106``, ``isu_1106``).

The fault
---------

The first stage of a synchroniser may feed only its second stage, so no
scan chain may end on one. The top's stitching step keeps first stages off
the ends of its chains by name (``TOP_SCAN_NO_END``, ``*.meta*``, the first
flop of ``isu_sync`` and ``isu_reset_sync``), and the top's scan check reports
a chain that ends on such a name. Release 2.1 wrote the BIST start's
synchroniser out in ``isu_mbist_ctrl`` as two flops of its own,
``start_meta`` and ``start_sync``, because it needed them without a reset,
and ``isu_sync`` always had one. Its first stage therefore fell outside the
name, and neither the stitcher nor the scan check covered it. The plan's
crossings table still gave ``isu_sync`` for ``mbist_start``.

No chain of release 2.1's layouts ended on it. Traced through the routed
netlists of commit 65ba80c, ``u_control.u_mbist.start_meta`` is the 110th of
127 flops of chain 140, on both outlines.

The mend
--------

``isu_sync`` takes a parameter ``RESET``; at 0 its two stages have no reset
and ``rst_n`` is not read. ``isu_mbist_ctrl`` instantiates it as
``u_start_sync`` with ``RESET`` at 0, followed by ``start_late`` and
``start_before`` as before (commit ed76fd4). The first stage is now
``u_control.u_mbist.u_start_sync.meta``. Behaviour does not change: the
bench's runs pass on the RTL (``signoff run signoff/isu.toml --only
lock,design,bench``, BIST 1,287 cycles), and both outlines' routed top
netlists, made by the flow from synthesis on, equal release 2.1's line for
line once the two flops of release 2.1 are renamed (``diff`` of the routed
netlists: no other line differs).

The check
---------

``scripts/check_sync_stages.py`` (commit 898bc3a) finds the first stages
from the netlist's structure, as *Jinzhou-ISU verification*, section
Synchroniser first-stage check, describes, and fails unless the scan rule's
name finds exactly those flops and there are as many as the plan gives:
eight in the top (``TOP_SYNC_STAGES``), none in the lane. It runs on the
synthesised top in CI (``ci-top-early``) and on the routed netlists of both
levels in ``make top-checks``.

Seen to fail on release 2.1's routed top of the 3:1 outline (commit 65ba80c,
kept from that build), and in the same words on the derivative's::

   first stage on clk: u_control.u_mbist.start_meta$_DFF_P_ (asynchronous input mbist_start) NOT MATCHED by *.meta*
   check_sync_stages: isu: 8 first stages, 7 flops match *.meta*
   check_sync_stages: u_control.u_mbist.start_meta$_DFF_P_ is a first stage (asynchronous input mbist_start) that *.meta* does not match
   check_sync_stages: FAIL, 1 faults

On the mended RTL's synthesised top it passes: eight first stages, all
matched. The first version of the check also took the ring's registers that
read the core reset's synchronised copy for first stages, because the reset
synchroniser's test bypass passes the raw ``rst_n`` while ``test_mode`` is
high; the check now follows that bypass through its synchronised input
alone (``--follow``), as it follows a scan multiplexer through its data
input. ``tests/test_sync_stages.py`` runs in CI and sees the check fail on
seven kinds of bad netlist.

Layout and sign-off
-------------------

One ``make signoff SIGNOFF_CORES=5`` at commit 898bc3a (256 minutes) built
both outlines and ran every sign-off configuration with ``--record`` and
every project check. The checkout was new, so every source was younger than
the build, and make ran every lane stage again as well; each lane stage
wrote a database equal byte for byte to the one it had, which the flow
keeps, so the lanes are release 2.1's. The top of each outline was built
from synthesis on. ``runs/signoff.csv``, written again by ``--record``,
equals release 2.1's in every figure.

=================== ============ ================================================
Configuration       Clock        Verdict
=================== ============ ================================================
``isu_lane``        983.04 MHz   SIGNOFF PASS, 28 checks
``isu_lane_1106``   1105.92 MHz  SIGNOFF PASS, 28 checks
``isu``             983.04 MHz   SIGNOFF PASS, 30 checks, ``frozen`` included
``isu_1106``        1105.92 MHz  SIGNOFF PASS, 30 checks, ``frozen`` included
``isu_lane_tall``   983.04 MHz   SIGNOFF PASS, 28 checks (derivative)
``isu_tall``        983.04 MHz   SIGNOFF PASS, 30 checks (derivative)
=================== ============ ================================================

From the logs of ``isu`` and ``isu_1106`` (``build/signoff/NAME.log``)::

   PASS  frozen       4 of 4 items passed, 134 s
   PASS  crossings    10 of 10 items passed, 446 s
   PASS  slack        69 of 69 items passed, 608 s
   PASS  mutants      2 of 2 items passed, 5891 s
   PASS  clocks       24 of 24 items passed, 8654 s
   SIGNOFF PASS isu: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS isu_1106: 30 passed; not applicable: antenna, rebuilt, faults, record

and of the synchroniser first-stage check in ``make top-checks``::

   first stage on clk: u_control.u_mbist.u_start_sync.meta$_DFF_P_ (asynchronous input mbist_start) protected by *.meta*
   check_sync_stages: isu: 8 first stages, 8 flops match *.meta*
   check_sync_stages: PASS
   check_sync_stages: isu_lane: 0 first stages, 0 flops match *.meta*
   check_sync_stages: PASS

The top's routed DEF of each outline equals release 2.1's line for line
once release 2.1's two BIST start flops are renamed. Release 2.1's DEFs were
not kept, so commit 65ba80c's top flow ran again in a separate checkout on
this build's lanes (``make top-route`` for each outline, 3.7 and 6.4
minutes); its routed netlists equal the ones kept from release 2.1's build,
and its DEFs differ from release 2.2's in the two names alone. The masks of
both outlines are therefore release 2.1's.

Every project check of the 3:1 outline passed at both clocks in the same
call, with the figures of release 2.1: the top's equivalence proof
(EQUIVALENT), ``make top-checks`` (channels 3.024 and 11.856 um, SLVT 28.9%,
pin order, 142 scan chains of 123 to 130 flops, the synchroniser first-stage
check with eight first stages in the top and none in the lane, spares
1.67%, the IR sum of both levels 2.44% VDD and 2.37% VSS at 983.04 MHz and
2.73% and 2.66% at 1105.92 MHz, and clock slew at 21,161 clock pins, 17,688
of them in the lanes, worst 56.1 ps at SS and 39.6 ps at FF in every mode),
flat timing at both clocks, ``make scan-shift`` (15 lane chains and 142 top
chains, 1,852 and 17,615 flops in listed order), ``make bist-gate`` (1,287
cycles on both final netlists, the stuck bit caught, the bench's ``errors``
run passing), the four-state check and the proofs of the ``PKT_THREAD``
mutants.
``make mutant-proofs`` proved the three mutants of ``PKT_THREAD``'s logic
that the bench misses equal to the RTL and found the control mutant
different, as it must. The call's exit status is 2, from the derivative's
flat timing alone.

============================== ==================== ==================== ====================
Flat timing                    983.04 MHz           1105.92 MHz          Derivative
============================== ==================== ==================== ====================
Setup at SS, func and bist     +81.7 ps             +11.4 ps             +8.4 ps
Hold at FF                     +4.9 ps              +4.9 ps              +4.2 ps
Port registers off the mean    20.4 ps SS, 16.9 FF  20.4 ps SS, 16.9 FF  29.1 ps SS, 19.5 FF
Lane budgets                   0 of 8,472 missed    0 of 8,472 missed    2 missed at SS
============================== ==================== ==================== ====================

The derivative passed every project check but flat timing, which misses the
same two of ``u_lane0``'s budgets at SS as in release 2.1: ``mbist_fail[7]``
leaves the lane at 689.7 ps against 680.1 ps in ``func`` and ``bist``, and
``scan_in[13]`` arrives at 2,959.1 ps against 2,920 ps in ``shift``. Its clock
slew reads 59.8 ps at SS at ``u_lane0``'s macro clock buffer.

Hand-off
--------

``make handoff`` and ``make OUTLINE=tall handoff`` ran side by side on the
same build once the sign-off runs had ended (17.0 and 10.0 minutes, exit 0).
Each checked every view it wrote: the GDS and its cells, the abstracts,
the netlists and SPEF, each mode's SDC at each clock read back to the same
worst setup and hold as the original (3:1 outline: +78.3 ps at 983.04 MHz,
+9.6 ps at 1105.92 MHz in ``func`` and ``bist``), the Liberty views at SS,
TT and FF, the east pin order and the spare cell views, which equal the
committed ones. The 3:1 outline's committed views did not change. The
derivative's test port map, ``views/isu_tall_test_ports.rst``, was written
again: it now gives 1,287 BIST cycles and the chain lengths of its current
layout (chains 3 to 6 of each lane 124 flops, chain 121 128), where the
committed copy came from an earlier layout of the derivative.

What failed or went unchecked
-----------------------------

The release runs with the release bars were not made; the figures above
were written to ``runs/signoff.csv`` by ``--record`` and equal release
2.1's. The flow's whole DRC deck did not run; sign-off's DRC checked its
sampled windows. The derivative misses two lane budgets, as above, and is
not released. CI (``.ci/run`` with an empty HOME on a fresh clone of commit
d8e99e3, which holds every input of this run) passed 4 of 4 in 26.3
minutes beside the call's flat timing; the first attempt was stopped and
started again, because two copies of it had been started in one folder. On
a fresh clone of commit ca01d52, which adds the records, it passed 4 of 4 in
19.4 minutes with no other run on the machine.
The synchroniser first-stage check classes each top input by hand, and an
input that its list does not name counts as timed on ``clk``.
