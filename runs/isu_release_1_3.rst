Release 1.3
===========

Release 1.3 adds ``PKT_THREAD`` to STATUS (bits 7:6, the thread whose port
dropped the packet that set ``PKT_ERR``) as a metal-only ECO on release
1.2's routed top, and makes the two metal and GDS fixes that the whole-deck
record found: the top grid's M5 width (``M5.W.2``) and the shapes that the
GDS merge drew twice. Every layer below M1 is release 1.2's, and the lane
does not change. It was built from a clean checkout of commit a2a6ab0 in
three steps, as release 1.2 was, each on the outputs of the one before::

  make signoff                                              87 min, exit 0
  make handoff                                              5 min, exit 0
  signoff run signoff/isu_lane.toml --release -j 8 --out build/signoff/isu_lane.release
  signoff run signoff/isu.toml --release -j 8 --out build/signoff/isu.release

``make signoff`` builds the top exactly as release 1.2 was, from release
1.2's versions of the three changed RTL files, then runs the two ECO stages
on it (*Jinzhou-ISU plan*, section Metal-only ECO). ``make handoff`` and the
release runs ran in the same checkout at commit 66df0f9, which adds only the
spare views with the used spares marked, the recorded figures and the layout
picture that ``make signoff`` wrote; later commits change documents and
records.

Verdicts
--------

``make signoff`` (runs ``lane-signoff-11`` and ``top-signoff-11``)::

  SIGNOFF PASS isu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS isu: 30 passed; not applicable: antenna, rebuilt, faults, record

Sign-off's ``frozen`` check now applies at the top: start
``build/isu/6_1_eco.def``, keeping ports, placement, base layers, pins, pin
order and outline. It passed with 0 cells added, removed, moved or resized,
and 70 nets rerouted. Every project check that ``make signoff`` runs passed:

* ``make top-base-check``: 55 of 55 digest entries equal to release 1.2's;
* ``make top-base-figures``: 49 of 49 sign-off figures equal to
  ``top-signoff-10``'s;
* ``make top-base-layers``: 0 differences on the 18 layers below M1 and the
  lane's 34 layers;
* ``make top-equiv``: equivalent; ``make top-equiv-base``: release 1.2's top
  found different, as it must be;
* ``make top-checks``: channels, SLVT 22.4%, east pins, 142 chains, spares
  (30 used, as the change list says), drop 2.43% and 2.37%, clock slew 50.8 ps
  at SS and 42.2 ps at FF;
* ``make flat-timing``: setup +28.8 ps and hold +0.8 ps in func and bist,
  port registers 24.1 ps (SS) and 18.5 ps (FF) off the mean, every lane pin
  within its budgets;
* ``make scan-shift`` (15 lane chains, 142 top chains), ``make four-state``,
  and ``make bist-gate`` (pass run 1,286 cycles, stuck bit caught in
  ``u_lane7`` macro 7, ``errors`` run passed).

The release runs, with the release bars, on the same layouts::

  SIGNOFF PASS isu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS isu: 31 passed; not applicable: antenna, rebuilt, faults

The lane's took 8 minutes and the top's 36. Their ``record`` check found
every figure equal to the one that ``make signoff`` recorded in
``runs/signoff.csv``.

The change
----------

The interface document gives the field (*Jinzhou-ISU interface*, section
Register map). The RTL keeps the thread of the lowest dropping port in a
register without reset, loaded whenever ``PKT_ERR`` is clear or being
cleared, and sends it to the ring masked by ``PKT_ERR``, in two new bits at
the top of the status word (71:70), so that no existing register is renamed.
The register needs no reset: it takes a nonzero value only at the edge that
sets ``PKT_ERR``, and the mask makes the field 0 whenever ``PKT_ERR`` is,
whose own reset therefore covers it, from power-up on. The bench asserts
these rules: with ``PKT_THREAD`` at 3 it resets the core, reads STATUS during
the reset (0x01) and after it (0x00), and then drops a packet on thread 2;
the four-state check finds no control output unknown after reset. The model, its tests
(22) and the bench follow the same text; the bench's ``errors`` run ends with
the new cases (*Jinzhou-ISU verification*, section Runs). All 12 runs pass,
coverage is 100% of lines and branches, and sign-off's mutants are caught
28 of 30 and 18 of 20, as before; its draw holds none of the new logic.

Of 29 mutants of the new logic made by hand, 26 fail a run. Three survive
(the encoder's default value 3, the mask dropped, the mask on bit 1 alone):
each changes bits 7:6 only while ``PKT_ERR`` is 0 and ``pkt_thread`` is not,
which the argument above rules out. A proof was tried with the equivalence
tool from a reset (``mode: reset``, both resets low for 8 ticks) on each
mutant's synthesis against the RTL: the unmutated synthesis passed in 5 s,
but all three survivors and a mutant that the bench catches ended without an
answer after about 500 s, so the argument stands unproved.

The ECO
-------

``scripts/eco_spares.py`` maps the change, written as 30 gates of the spare
mix in ``flow/isu/eco/pkt_thread.toml``, onto spares of the base, and stage
``7_1_function`` reconnects them and routes the nets that gained or lost a
pin (93 connections, 67 nets) in under a minute, with no router violation. The
table is ``runs/isu_eco_pkt_thread.csv``, written by ``scripts/eco_metal.py``
from the base's and the ECO's DEFs; the metal is each new net's routed
length, counted with the cell that drives it.

=================== ======== ======= =================== ======== ==================================================
Spare               Cell     Cluster New function        Metal um Function
=================== ======== ======= =================== ======== ==================================================
spare_w16_buf_1     BUFx4    w16     dropped0_far        126.0    drives ``packet_error[0]`` up to the encoder
spare_w18_buf_1     BUFx4    w18     dropped1_far        103.0    drives ``packet_error[1]`` up to the encoder
spare_w26_nand2_0   NAND2x1  w26     dropped_low         1.5      ``packet_error[0] | packet_error[1]``
spare_w26_aoi21_0   AOI21x1  w26     first1              69.1     ``first_dropped[1]``
spare_w26_inv_0     INVx2    w26     dropped2            0.6      ``packet_error[2]``
spare_w26_oai21_0   OAI21x1  w26     odd                 1.0      ``packet_error[1] | !packet_error[2] & packet_error[3]``
spare_w26_nand2_1   NAND2x1  w26     first0_n            1.5      ``!first_dropped[0]``
spare_w26_inv_1     INVx2    w26     first0              49.1     ``first_dropped[0]``
spare_w31_oai21_0   OAI21x1  w31     thread_hold         19.8     hold select of ``pkt_thread``, or ``scan_en``
spare_w30_sdfh_0    SDFHx1   w30     thread0             2.8      register ``pkt_thread[0]``, on ``clk``
spare_w30_inv_0     INVx2    w30     thread0_feedback    0.7      its output back to its SI
spare_w30_nor2_0    NOR2x1   w30     status_thread0      42.5     ``pkt_thread[0] & pkt_err``, status bit 70
spare_w31_sdfh_0    SDFHx1   w31     thread1             2.8      register ``pkt_thread[1]``, on ``clk``
spare_w31_inv_0     INVx2    w31     thread1_feedback    0.7      its output back to its SI
spare_w31_nor2_0    NOR2x1   w31     status_thread1      46.6     ``pkt_thread[1] & pkt_err``, status bit 71
spare_w33_nand2_0   NAND2x1  w33     holding_hold        21.3     hold select of holding bits 71:70, or ``scan_en``
spare_w33_sdfh_0    SDFHx1   w33     held0               1.7      register ``u_status.holding[70]``, on ``clk``
spare_w33_inv_0     INVx2    w33     held0_feedback      25.3     its output, to SI and to the mirror
spare_w32_sdfh_0    SDFHx1   w32     held1               1.5      register ``u_status.holding[71]``, on ``clk``
spare_w32_inv_0     INVx2    w32     held1_feedback      25.2     its output, to SI and to the mirror
spare_w35_nand2_0   NAND2x1  w35     mirror_hold         20.9     hold select of mirror bits 71:70, or ``scan_en``
spare_w35_sdfh_0    SDFHx1   w35     mirrored0           1.6      register ``u_ring.mirror[70]``, on ``ring_clk``
spare_w35_inv_0     INVx2    w35     mirrored0_feedback  0.8      its output back to its SI
spare_w34_sdfh_0    SDFHx1   w34     mirrored1           1.6      register ``u_ring.mirror[71]``, on ``ring_clk``
spare_w34_inv_0     INVx2    w34     mirrored1_feedback  1.7      its output, to SI and to the read
spare_w35_nand2_1   NAND2x1  w35     status_read_n       1.2      ``!(message_address == STATUS && !core_reset)``
spare_w35_oai21_0   OAI21x1  w35     read6               17.8     read value bit 6 with ``PKT_THREAD[0]``
spare_w34_nand2_0   NAND2x1  w34     thread1_read_n      0.3      ``!(message_address == STATUS && mirror[71])``
spare_w34_inv_1     INVx2    w34     read7_fail_n        1.1      complement of bit 7's MBIST_FAIL term
spare_w34_nand2_1   NAND2x1  w34     read7               22.3     bit 7's MBIST_FAIL and STATUS terms
=================== ======== ======= =================== ======== ==================================================

Two pins of the base move: ``B2`` of ``_32675_`` and ``B3`` of ``_32683_``,
the AO33 gates that load ``message_data[6]`` and ``[7]``, take the new read
values. The inverter that drove ``B2`` before, ``_32674_``, now drives
nothing. New nets hold 611.8 um of metal; 37 existing nets were routed again
(the nets that gained or lost a pin, the spares' ties, two clock leaves and
neighbours that the router moved) and grew by 224.9 um in all. Sign-off
reads 455,269 um of signal wire against release 1.2's 454,432 (+837 um) and
470,317 vias against 470,029.

The four flops on ``clk`` were already on its tree; the two mirror flops in
``w34`` and ``w35`` moved from a ``clk`` leaf to ``clknet_leaf_0_ring_clk``,
the nearest ``ring_clk`` leaf. Each flop
holds through its own scan multiplexer, with SE as the hold select ORed with
``scan_en``, so that in scan shift it holds and takes nothing across the
clocks; with SE left as the hold select alone, sign-off's crossings check
searched the shift mode and found 2,344 unlisted paths there. The holding
flops are listed as a ``qualified`` crossing with the other holding
registers.

The cells stand in the clusters nearest the logic they join. The queues'
drop registers lie 75 to 200 um south of the control block, so the encoder
stands in ``w26``, beside the queues of threads 2 and 3, and the BUFx4 of
``w16`` and ``w18`` carry the drop bits of threads 0 and 1 to it. The nearest
spares of each kind closed timing, and no spare buffer was needed for hold.
In the stage's own timing the new paths have at least 25.5 ps of hold at FF
and 650 ps of setup at SS; the top's worst slack stayed where the base had
it (setup 18.8 ps, hold 5.0 ps against 5.1 ps).

Equivalence
-----------

``make top-equiv`` proves the ECO'd routed netlist equal to the RTL with the
equivalence tool (mode ``replace``, registers free, both clocks, ``scan_en``
held at 0, scan outputs left out) (exit 0, 20 s). ``make top-equiv-base`` runs the
same job on release 1.2's routed netlist, and it must end in a difference:
it did, at ``ring_out_data[6]`` (exit 1). Sign-off's ``equiv`` and ``rtl``
checks passed on the final netlist. The bench's ``errors`` run passed on the
final netlists of both levels together (``make bist-gate``) and failed on
release 1.2's routed top, where STATUS read 04 and 44 was expected.

The base against release 1.2
----------------------------

``make top-base-check`` computed the digest of the rebuilt base's placement,
of its 18 layers below M1 and of the lane's 34 layers, and found all 55
entries equal to ``views/isu_base_layers.digest``, which
``scripts/base_layers.py`` wrote from release 1.2's own clean build. The
rebuilt base's DEF is byte for byte release 1.2's (SHA-256 924456bc...).
``make top-base-figures`` ran sign-off's placement, routing, parasitics,
slack, power and drop checks on the base and found all 49 figures of
``views/isu_base_figures.txt`` (from ``top-signoff-10``) equal, the lane's power included.

``make top-base-layers`` then compared the ECO'd top with the base by XOR
over the whole die on each of the 18 layers below M1, and the lane's GDS on
each of its 34 layers: 0 differences. The line falls between V0 and M1. M1 is
the technology LEF's lowest routing layer and V0 has no via rule, so no
router or ECO can draw V0 or below: those shapes come only from the kit
cells' layouts, placed where the DEF puts them, and change only if a cell is
placed, moved or swapped. The check failed, as it must, on the release
layout with one inverter moved by three sites (15 of the 18 layers differ)
and with one NAND2x1 swapped for a NOR2x1 of the same width (7 layers), and
the digest check failed on the moved cell. It also failed on a missing file,
a GDS without the cells' layouts and a layer removed.

``scripts/changed_masks.py`` (written after the release commit; no make
target runs it) gives the metal layers that change, flattened over the whole
die, between the base's and the final GDS of the release build:

========= ==================== =================================================
Layer     XOR of the two files Cause
========= ==================== =================================================
M1        none                 the ECO's V1 landings lie inside the cells' pins
V1 to V3  0.07 to 0.09 um2     the ECO's vias
M2, M3    1.3, 2.7 um2         the ECO's wires
M4        5.9 um2              the ECO's wires
V4        72.1 um2             the grid's arrays at six cuts, the ECO's vias
M5        47.9 um2             the grid's fill cut to 0.424 um, the ECO's wires
V5, V6    0.04, 0.07 um2       the ECO's vias
M6, M7    2.9, 10.2 um2        the ECO's wires
V7 to M9  none
========= ==================== =================================================

So 12 masks change, V1 to M7, and M1, V7, M8, V8 and M9 are release 1.2's.

The grid's M5 width
-------------------

Stage ``7_2_grid`` gives the 9,626 M4 to M5 arrays of the grid's M2 to M7
stacks six cuts in place of seven, at the same 80 nm pitch and centred, and
cuts pdngen's M5 fill beside each to the same 0.424 um, under M5.W.2's
0.480 um; the arrays keep their M4. V2, V3 and V6 stay at seven cuts: no
other level of the stack meets a width limit (M4 0.526 um against 0.480
for vertical M4 only, M6 0.534 against 0.640). A first try that cut the
arrays' M4 back too broke the technology LEF's M4 corner spacing against 71
router wires at sign-off's ``routing`` check. Only V4 and M5 of the supply
nets change. The static drop is unchanged: 1.97% VDD and 1.92% VSS at the
top (limit 2.3%), 2.43% and 2.37% with the lane (limit 3%).

The GDS merge
-------------

``flow/common/stream_gds.py`` now reads the lane's GDS with KLayout's
``OverwriteCell``, so the 78 cells that both levels hold (73 kit cells and
VIA12 to VIA56) are drawn once, and it stops when a cell that a later file
replaces differs from its replacement on any layer. On release 1.2's DEFs
the new top GDS has the same merged shapes as release 1.2's in every cell and
layer, one copy each, 112.3 MB against 112.9 MB; the lane's GDS is
unchanged. The check failed on a lane GDS with one M1 box added to
``INVx2_ASAP7_75t_L`` and VIA23's cut moved by 10 nm. Sign-off's sampled DRC
found 311,080 stock markers on the top against release 1.2's 320,359.

The flow's whole DRC deck (``make drc-deck``) ran on release 1.3's merged top,
152 of 152 parts in 9.07 CPU hours (*Top DRC: the flow's whole deck on the
merged GDS*, section Release 1.3's merged top). Against release 1.2's run:
M5.W.2 went from 9,626 markers to 0 and V4.M5.AUX.2 from 51,266 to 41,640
(one cut fewer in each array); V5.M6.AUX.2 from 387,864 to 217,605, as each
cut is drawn once (the ECO adds 44 cuts); the ECO's new wires added 2
markers of M4.S.5 and 4 of M5.S.5, the router's parallel-run rules, and 720
of the grid section's off-track rules. Every rule of the cells and of the
layers below M1 kept its count, and ACTIVE.LUP.1 has none. In all,
1,356,768 markers in 17 rules that stock blocks break, against 1,546,273 in
18.

Release 1.2 and 1.3
-------------------

Both columns are the sign-off runs of a ``make signoff`` on a clean checkout
(``lane-signoff-10`` and ``top-signoff-10`` of 4d3cc13; ``lane-signoff-11``
and ``top-signoff-11`` of a2a6ab0) and the project's checks in the same
build.

================================================ ===================== ===================== ==========================
Figure                                           Release 1.2           Release 1.3           Change and cause
================================================ ===================== ===================== ==========================
Setup at SS: lane, top with lane views, flat     +15.5, +28.7, +28.9   +15.5, +27.2, +28.8   top -1.5 ps, flat -0.1 ps
                                                 ps                    ps                    (see below)
Hold at FF: lane, top with lane views, flat      +4.6, +0.5, +0.9 ps   +4.6, +0.5, +0.8 ps   flat -0.1 ps
Hold at SS and TT, top                           +9.5, +3.9 ps         +8.0, +3.2 ps         -1.5, -0.8 ps
Port registers off the flat mean, SS / FF        24.1 / 18.5 ps        24.1 / 18.5 ps        held (50.9)
Lane pins outside the lane's budgets             0                     0                     held
Mean register clock arrival, top, SS / TT / FF   447.8 / 338.1 /       448.2 / 338.4 /       +0.4 ps at SS
                                                 275.7 ps              275.9 ps
Clock slew, every clock pin at SS / FF           50.8 / 42.2 ps        50.8 / 42.2 ps        held (60)
Clock slew at registers, TT (sign-off)           29.6 ps               29.6 ps               held
Static drop, top, VDD / VSS                      1.97% / 1.92%         1.97% / 1.92%         held (2.3%)
Static drop, both levels, VDD / VSS              2.43% / 2.37%         2.43% / 2.37%         held (3%)
Power, bench workload at TT, top                 528.11 mW             528.10 mW             held
Clock power at TT, top                           1.757 mW              1.755 mW              held
Leakage at TT, top                               0.170 mW              0.170 mW              held
Placed cells, top; cell area                     44,465; 5,025.4 um2   the same              no cell added
Signal wire, top                                 454,432 um            455,269 um            +837 um, the ECO
Vias, top (signal)                               470,029               470,317               +288, the ECO
Crossings found by sign-off                      207                   211                   the 4 new bits
Top: synthesised cells, logic cells, registers   20,089, 20,065, 2,792 20,273, 20,249, 2,798 sign-off's size now reads
                                                                                             the synthesis of the new
                                                                                             RTL; the layout keeps
                                                                                             release 1.2's cells
Timed endpoints, top                             33,670                33,719                the ECO's flops
Sign-off DRC stock markers (sampled), top        320,359               311,080               cells drawn once
Lane                                             every figure          equal                 not rebuilt differently
Macro paths, lane, into / out of the macros      +198.0 / +281.6 ps    the same              lane unchanged
Scan chains                                      142 of 123 to 128     the same              no chain changed
Bench: throughput, latencies, BIST cycles        3.932, 5, 2, 1,286    the same              held
Mutants caught                                   28 of 30, 18 of 20    the same              held
================================================ ===================== ===================== ==========================

Setup at SS at the top fell by 1.5 ps on the same path as in release 1.2,
``pkt3_data[99]`` into ``g_thread[3].u_queue.pkt_ready``. The port budgets
count from the register nearest the mean clock arrival of all registers.
Two of the 44 spare flops left ``clk`` for ``ring_clk`` and the ECO's wires
loaded a few clock leaves, so the mean moved 0.4 ps later and the reference
became a register 1.8 ps later, while the capture flop's clock moved 0.4 ps.
Hold at SS and TT fell by the same kind of shift; the worst hold at FF, the
one that binds, held at +0.5 ps.

Scan
----

The six flops of the change are spares outside the scan chains, as the
spare flops have been since release 1.1, so the 142 chains and their order
are release 1.2's. Scan cannot set or observe these six flops, and so it
reaches the 24 spare gates around them only where they end at a chained
register: the read of bits 7:6 into ``message_data[7:6]``. The encoder, the
masks and the three hold selects feed only unscanned flops. The project has
no scan capture patterns in any case (*Jinzhou-ISU verification*, section
What is not covered).

Still open
----------

* No formal proof that the three surviving hand-made mutants are
  equivalent; the argument rests on reading the RTL.
* No full respin of the release 1.3 RTL was built for comparison. Its
  synthesis alone gives 20,273 cells against release 1.2's 20,089; the ECO
  needed 30 spares.
* The inverter ``_32674_`` of the base drives nothing after the ECO. It
  stays, as every cell of the base must.
* The figures of the hold recovery record and of release 1.2 otherwise hold,
  with the changes in the table above: hold at FF stays at +0.5 ps at the
  top, and the margins are as thin as release 1.2's.
