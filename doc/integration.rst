Jinzhou-ISU integration notes
=============================

Jinzhou-ISU is the issue unit and vector register file of one DSP core. It
takes decoded packets from four threads on its west edge, issues one bundle
per cycle and drives ten 512-bit operands and the control of four execution
slots on its east edge, where the slots return their results. Eight hardened
lanes ``isu_lane`` hold the register file in 64 register-file macros. The
block runs on ``clk`` at 983.04 MHz and its configuration ring on
``ring_clk`` at 100 MHz, asynchronous to it, and it has memory BIST and full
scan. The chip places 24 of these blocks, and these notes give what is
needed to place, supply, clock, constrain and test them. What the ports do
is in *Jinzhou-ISU interface*, and how the block is built in *Jinzhou-ISU
plan*.

Figures come from the top's sign-off run ``top-signoff-11`` and the lane's run
``lane-signoff-11``, both SIGNOFF PASS, made by one ``make signoff`` on a clean
checkout of commit a2a6ab0 (release 1.3), unless their row names another run. Rows that
name a make target come from the same build, which ran those targets after
the two sign-off runs. Release 1.3 is release 1.2's layout with a metal-only
ECO, so most figures are release 1.2's; those that moved are listed in
*Release 1.3*, section Release 1.2 and 1.3.

Deliverables
------------

``make handoff`` writes the views below into ``build/handoff/`` from the
signed-off layouts of both levels, checks each file and lists it with its
size, checksum and sources in ``MANIFEST``.

================================ ============================================================
Item                             File in ``build/handoff/``
================================ ============================================================
GDS, lanes merged, and the lane  ``gds/isu.gds``, ``gds/isu_lane.gds``
LEF abstracts                    ``lef/isu.lef``, ``lef/isu_lane.lef``
Liberty at SS, TT and FF         ``lib/isu_slow.lib``, ``_typical``, ``_fast``, and
                                 ``lib/isu_lane_slow.lib``, ``_typical``, ``_fast``
Routed netlists                  ``netlist/isu.v``, ``netlist/isu_lane.v``, and with supply
                                 connections ``netlist/isu.pg.v``, ``netlist/isu_lane.pg.v``
Parasitics                       ``spef/isu.spef``, ``spef/isu_lane.spef``, one file for
                                 all corners
Constraints, one file a mode     ``sdc/isu_func.sdc``, ``sdc/isu_bist.sdc``,
                                 ``sdc/isu_shift.sdc``
Scan chain order                 ``scan/isu.chains``, ``scan/isu_lane.chains``
East pin order, south to north   ``isu_east_pins.csv``
Test port map                    ``isu_test_ports.rst`` (*Jinzhou-ISU test ports*)
================================ ============================================================

The kit's ``fakeregfile_64x64`` has no layout, so the GDS holds the 64 macros
of each block as empty cells, which the chip's merge must fill. The top's
abstract blocks M1 to M7 over the whole die, with a hole at each signal pin
that only its own wire fits, and gives the supply pins as M9 rectangles at
the bumps' feed points (see `Power`_). The top's Liberty views are timing
models of the routed top with its parasitics in ``func``, written without
input drivers, and the lane's are the views that the top's sign-off read.
Each constraints file is the mode's constraints as sign-off resolves them on
the routed top at SS, the budgets' reference arrival included, so a
chip-level timer reads it alone. Read back into a fresh timer it must give
the same worst slack as the original.

Masks of release 1.3
--------------------

Release 1.3 is a metal-only ECO on release 1.2: the chip keeps release 1.2's
masks below M1 and M1 itself, and takes new ones for the layers below. The
list comes from the merged GDS of both releases, flattened over the whole
die (``scripts/changed_masks.py``), and the layers below M1 were compared the
same way by ``make top-base-layers``.

========================================== ===============================================
Layers                                     Release 1.3 against release 1.2
========================================== ===============================================
Every layer below M1 (wells, fins, active,  identical (``make top-base-layers``)
gate, GCUT, selects, LIG, LISD, V0, SDT,
threshold layers, boundary)
M1                                         identical
V1, M2, V2, M3, V3, M4, V5, M6, V6, M7     new: the ECO's wires and vias for ``PKT_THREAD``
V4, M5                                     new: the ECO's wires and vias, and the grid's
                                           M4 to M5 arrays at six cuts with their M5 fill
V7, M8, V8, M9                             identical
The lane ``isu_lane``                      identical on every layer
========================================== ===============================================

So 12 masks change, V1 to M7. The pins, the outline, the abstracts' pin
shapes and the lane are as in release 1.2.

Outline and pin sides
---------------------

The outline is three times as tall as it is wide, because the lanes' east
pins set its height (*Jinzhou-ISU plan*, section Floorplan). The lanes stand
in one column at x = 40.068 um, all R0 and ``u_lane0`` at the south, with
the top's logic in a 40.1 um west column, a 4.27 um east strip of port
buffers and a 5.9 um north strip for the test and ring ports.

======================================= ==================== ==============================
Figure                                  Value                Run
======================================= ==================== ==============================
Die                                     179.01 x 537.03 um   ``top-signoff-11``
Die area, aspect (height / width)       96,133.7 um2, 3.00   ``top-signoff-11``
Lane                                    134.676 x 62.640 um  ``lane-signoff-11``
Channels, and between lanes 3 and 4     3.024, 11.856 um     ``make top-checks``
Top signal layers                       M2 to M7             ``top-signoff-11`` routing
Lane signal layers                      M2 to M6             ``lane-signoff-11`` routing
Supply mesh                             M8 and M9, pins M9   ``top-signoff-11`` grid
======================================= ==================== ==============================

No signal is routed above M7. M8 and M9 carry the supply mesh over the whole
die, with two thirds of each layer covered by straps.

=========== ================================================== ====== =========================
Side        Ports                                              Layers Position (um)
=========== ================================================== ====== =========================
West        ``pkt<t>_*``, thread 0 at the south                M4, M6 y = 179.1 to 357.9
East        ``opnd_*``, ``wb_<s>_data``                        M4, M6 level with the lanes' pins
East        ``slot_<s>_*``, ``wb_<s>_valid``, ``wb_<s>_tag``   M4, M6 y = 259.7 to 271.4
North       ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,    M5     x = 1.2 to 16.7
            ``mbist_*``, ``ring_clk``, ``ring_rst_n``,
            ``ring_in_*``, ``ring_out_*``
North       ``scan_in[i]``, ``scan_out[i]`` in pairs           M5     x = 17.1 to 175.4
South       none
=========== ================================================== ====== =========================

Positions are those of the layout of ``top-signoff-11``. Pins alternate
between M4 and M6, starting on M4, and the north pins keep 0.5 um clear of
the M7 supply pairs.

The east pins are ordered by the lanes. The top's pin for bit *b* of lane
*L* is bit ``64*L + b`` of its port, level with the lane's pin. From south to
north each lane carries ``opnd_mac0_a``, ``_b``, ``_c``, ``wb_mac0_data``,
``opnd_mac1_a``, ``_b``, ``_c``, a gap for the lane's write-back valid and
tag pins, then ``wb_mac1_data``, ``opnd_alu_a``, ``_b``, ``wb_alu_data``,
``opnd_perm_a``, ``_b`` and ``wb_perm_data``, each from bit 0 up. In the
middle channel each slot in turn (MAC0, MAC1, ALU, PERM) has its
``slot_<s>_valid``, ``_write``, ``_func``, ``_tag``, then ``wb_<s>_valid`` and
``wb_<s>_tag``. The east pin check of ``make top-checks`` passes, and the
hand-off lists every east pin with its layer and y.

===== ============================ ========================
Lane  Data pins, y (um)            Top bits
===== ============================ ========================
0     0.540 to 62.076              0 to 63
1     66.204 to 127.740            64 to 127
2     131.868 to 193.404           128 to 191
3     197.532 to 259.068           192 to 255
4     272.028 to 333.564           256 to 319
5     337.692 to 399.228           320 to 383
6     403.356 to 464.892           384 to 447
7     469.020 to 530.556           448 to 511
===== ============================ ========================

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no switched domain. A
lane has its supply pins on twelve M6 straps of each rail. The top's grid has
M1 and M2 rails, pairs of 0.544 um M7 straps that the lanes' M6 pins join,
and a mesh of 2 um straps with 1 um spacing on a 6 um pitch on M8 and M9.
The supply pins are the M9 straps, which the hand-off abstract cuts down to
the bumps' feed points below.

Sign-off draws each lane's current from the middle of its M6 pins, on the
lanes' centre line at x = 107.406 um, so the grid feeds that line. One M7
pair stands over it, VDD 0.512 um to the west and VSS 0.512 um to the east,
and a second strap of each rail stands beside the pair on the other side
(VSS at x = 105.870 um, VDD at x = 108.942 um). The other pairs stand on a
10.675 um pitch from x = 11.331 um in the west column to 171.456 um, and one
more pair stands in the east strip at x = 176.877 um (*Jinzhou-ISU plan*,
section Power grid).

Sign-off feeds the grid at the bumps of the core above the block: 38 VDD
and 37 VSS bumps of 16 um on a 35.80 x 35.80 um grid (5 columns by 15 rows,
the nearest fit to a 35 um pitch). The columns stand at x = 0, 35.80, 71.60,
107.41 and 143.21 um, so that one of them lies over the lanes' centre line,
and the rows at y = 17.90 um and every 35.80 um above it. The rails alternate
in a checkerboard, with VDD centred at (0, 17.90) um on the west edge, so
bumps of one rail lie about 50 um apart on the diagonal. Each bump feeds the
M9 straps of its rail under the pad, 612 VDD and 603 VSS feed points in all.
The supply is held ideal at these points, so the drop in the bumps, the
package and the chip's grid is not in the figures below.

The chip's bumps must stand at these positions, with a column over x =
107.406 um of each block. On an earlier layout, the same grid with its bump
columns at x = 17.9 um and every 35.8 um read 2.93% on VDD and 3.00% on VSS
in the top (*Top: static IR drop at the lanes' supply pins*, section Runs),
above the top's 2.3%. If the chip's bumps fall elsewhere, the drop must be
checked again with their positions.

The specification allows 3% of static drop per rail inside the block, 0.7%
in a lane and 2.3% in the top. Whatever the chip's budget allows beyond that
is the chip's share.

========================== ======== ======================== =============================
Static drop                Limit    VDD, VSS                 Run
========================== ======== ======================== =============================
Lane, from its M6 pins     0.7%     0.467%, 0.447%           ``lane-signoff-11``
                                    (3.27, 3.13 mV)
Top, from the bumps        2.3%     1.966%, 1.921%           ``top-signoff-11``
                                    (13.8, 13.4 mV)
Both levels                3%       2.434%, 2.368%           ``make top-checks``, sum of the
                                                             two runs
Bumps, package, chip grid  chip     not modelled here
========================== ======== ======================== =============================

The top's drop is worst on the lanes' centre line, for VDD in ``u_lane0`` at
(107.406, 31.137) um and for VSS in ``u_lane7`` at (107.406, 499.233) um. The
lane's is worst at a register-file macro, ``g_macro[2]`` at (29.87, 14.50) um
in lane coordinates, on both rails.

=================================== =============== ====================
Power, bench run ``workload``       Value           Run
=================================== =============== ====================
Block, mode func, TT                528.1 mW        ``top-signoff-11``
Eight lanes                         511.4 mW        ``top-signoff-11``
One lane                            63.92 mW        ``lane-signoff-11``
Register files, one lane            55.9 mW         ``lane-signoff-11``
Top's cells                         16.7 mW         ``top-signoff-11``
Density                             5.5 W/mm2       ``top-signoff-11``
24 blocks                           12.7 W          from the block figure
=================================== =============== ====================

The workload fills all four slots in each cycle (3.932 G operations/s), the
block's full issue rate. Its activity comes from a simulation without cell
delays, which leaves out glitch power.

Clocks
------

``clk`` runs at 983.04 MHz (1017.25 ps) in ``func`` and ``bist`` and at
100 MHz in ``shift``. ``ring_clk`` runs at 100 MHz in all modes. The
constraints carry 30 ps of setup and 8 ps of hold uncertainty on both
clocks, 5% derates and a 60 ps limit on clock slew.
The insertion delay below is the mean register clock arrival from the clock
pin, the reference that the port budgets count from. Sign-off measures it
with the lanes by their timing views, and flat timing over both levels reads
the same figure for the same registers, since both now time sign-off's own
extraction (*Top: one clock reference for the port budgets*).

================================================= ======= ======= ======= ======================
Figure (ps)                                       SS      TT      FF      Run
================================================= ======= ======= ======= ======================
``clk``, mean register arrival                    448.2   338.4   275.9   ``top-signoff-11``
``clk``, the same registers in flat timing        448.2           275.9   ``make flat-timing``
``clk``, port registers off the mean (limit 50.9) 11.6    9.3     8.5     ``top-signoff-11``
``clk``, port registers of both levels off the    24.1            18.5    ``make flat-timing``
mean of both levels (limit 50.9)
``ring_clk``, mean register arrival               124.7   94.8    78.2    ``top-signoff-11``
Slew on the registers' clock pins (limit 60)              29.6            ``top-signoff-11``
Slew on every clock pin of the top (own limit 60) 50.8            42.2    ``make top-checks``
================================================= ======= ======= ======= ======================

The port budgets count from the block's mean register clock arrival, not
from the ``clk`` pin. The chip's tree should therefore treat the ``clk`` pin
of each block as a sink with the insertion delay above, at SS and at FF, and
balance it so that this mean lines up with the clock at the registers that
drive the packet ports and at the execution slots' registers. Any skew left
between them comes out of the outside's share of the budgets. The figures
hold for this build only: the top's mean arrival at SS moved by up to 44 ps
between layouts that differed only in a scan chain's order or in the spare
cells, so a new layout needs its own figures.

Inside the block the top's tree takes each lane's ``clk`` pin as a sink with
the lane's mean latency at its port registers plus 20 ps (177.5 ps plus 20 ps
at SS and 108.8 ps plus 12.3 ps at FF in this build), so that the top's
registers are clocked with the lanes' (*Jinzhou-ISU plan*, section Lane clock
latency in the top's tree). Flat timing puts the mean over both levels'
registers at 448.5 ps at SS and 279.2 ps at FF, 0.7 ps after the top's own
registers at SS and 3.5 ps after them at FF. Release 1.1's top registers
were clocked 22.3 ps earlier at SS and 10.8 ps earlier at FF: the tree now
has a buffer at least every 80 um, which keeps the slew of every clock pin
under the limit.

``ring_clk`` has no phase relation to ``clk``. It clocks only the ring node
and the ring side of two handshakes, which cross through two-stage
synchronisers. The constraints bound each path between the clocks by
1017.25 ps, ignoring clock latency, and check no hold across them, and the
chip should time the pair the same way. Only the
specified pair of frequencies was verified, and the handshakes rely on
``ring_clk`` being the slower clock (*Jinzhou-ISU verification*, section What
is not covered). Neighbouring blocks exchange ring bytes on ``ring_clk``, so
its arrival should be balanced between them too.

Port budgets
------------

Each budget is the share of the cycle that the outside takes, counted from
the block's mean register clock arrival. The packet, east and BIST status
ports are timed in ``func`` and ``bist``, the ring ports in all three modes
and the scan ports in ``shift``. Hold is budgeted at 0 ps on every
synchronous port, so each side must meet hold by itself against that edge.
The constraints assume each input driven by a ``BUFx4_ASAP7_75t_R`` and a
load of 4 fF on each output, 10 fF on the ring outputs. In the hand-off
constraints each budget is already resolved against the mean arrival at SS.

========================================== ============ ========== ======================================
Ports                                      Clock        Outside    What the outside covers
========================================== ============ ========== ======================================
``pkt<t>_valid``, ``pkt<t>_data`` in       ``clk``      400 ps     the thread's register and wire
``pkt<t>_ready`` out                       ``clk``      450 ps     wire, logic and setup in the thread
``opnd_*``, ``slot_<s>_*`` out             ``clk``      460 ps     wire to the slots and their setup
``wb_<s>_valid``, ``_tag``, ``_data`` in   ``clk``      550 ps     results from the slots' far end
``mbist_done``, ``mbist_pass`` out         ``clk``      500 ps     wire and setup at the test controller
``ring_in_*``, ``ring_out_ready`` in       ``ring_clk`` 4 ns       the neighbour's register and wire
``ring_in_ready``, ``ring_out_*`` out      ``ring_clk`` 4 ns       wire and setup at the neighbour
``scan_in``, ``scan_out`` [0] to [140]     ``clk``      2 ns       the tester, both directions
``scan_in[141]``, ``scan_out[141]``        ``ring_clk`` 2 ns       the tester, both directions
``rst_n``, ``ring_rst_n``, ``mbist_start`` none         1017.25 ps asynchronous, bound to the synchroniser
``test_mode``, ``scan_en``, ``mbist_mode`` none         static     constant in each mode, see `Scan`_
========================================== ============ ========== ======================================

With these budgets ``top-signoff-11`` meets setup by 27.2 ps at SS, on
``pkt3_data[99]`` into the queue of thread 3, and hold by 0.5 ps at FF, on
``wb_mac0_data[425]`` into ``u_lane6``. The worst output has 220.2 ps to
spare. Hold is met with little to spare by design: each repair pads an end
only to its margin (*Jinzhou-ISU plan*, section Hold repair). The ring ports meet their 4 ns budgets in every
mode, which leave the other 6 ns of the ring period to the wire and the
``ring_clk`` skew between two neighbours. The lanes have
budgets of their own inside the block (*Jinzhou-ISU plan*, section Lane port
budgets), which the chip does not see.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchroniser in their own domain. Both clocks must run during
reset (*Jinzhou-ISU interface*, section Resets and start-up).

============== ============ ==========================================================
Reset          Minimum low  Effect
============== ============ ==========================================================
``rst_n``      30 ns, three Empties the queues, pipeline and scoreboards, clears the
               ``ring_clk`` sticky errors and ends a BIST run. The register file
               periods      keeps its contents, except a word written at the edge
                            where the reset is asserted. After the release the core
                            loads its configuration from the ring and raises
                            ``pkt<t>_ready`` within 10 ``ring_clk`` cycles
``ring_rst_n`` 20 ns, two   Returns the ring registers to their reset values, drops
               ``ring_clk`` any part of a message and holds ``ring_in_ready`` and
               periods      ``ring_out_valid`` low. The core keeps running on its
                            configuration, then loads the reset values
============== ============ ==========================================================

The two may be asserted together, in either order, and released in either
order. ``mbist_mode`` may change only while ``rst_n`` is low. The operand
outputs have no reset of their own and are zero from the second ``clk``
edge after ``rst_n`` falls. The register file holds no defined value after
power-up. With ``test_mode`` at 1 the synchronisers are bypassed and both
resets reach the flops straight from the pins.

Register ring between blocks
----------------------------

The chip links the blocks in a daisy chain, ``ring_out_*`` of one block to
``ring_in_*`` of the next, and the ring's controller feeds the first block
and takes what the last one sends. Each byte is a valid/ready transfer, and
``ring_*_first`` marks the first byte of each three-byte message
(*Jinzhou-ISU interface*, section Register ring). A block carries out a
request with hop 0 and sends its response on, and passes a request with a
higher hop on with the hop decreased by one. The block at position *k* after
the controller is therefore reached with hop *k* (0 to 23 when all 24 blocks
share one ring). Responses pass on unchanged.

A block receives a whole message before it sends it on, and holds
``ring_in_ready`` low while it sends and during a ring reset. After a ring
reset it drops bytes until one with ``first`` set, so a message can be lost
when a block is reset in its middle, and the controller repeats a request
whose response does not come back. ``ring_in_*`` sits at x = 5.4 to 9.5 um
and ``ring_out_*`` at x = 9.9 to 16.7 um on the north edge.

Scan
----

Every flop but the spare flops is on one of 142 chains, and a chain never
mixes the two clocks. Six spare flops carry ``PKT_THREAD`` since release 1.3
and are on no chain (see `Spares used by release 1.3`_). Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``.

========================= ============ ============ ===========
Chains                    Part         Clock        Flops each
========================= ============ ============ ===========
``15*L`` to ``15*L+14``   lane *L*     ``clk``      123 or 124
120 to 140                top          ``clk``      126 or 127
141                       top, ring    ``ring_clk`` 128
========================= ============ ============ ===========

Over all 142 chains the lengths run from 123 to 128 flops, a spread of 3.9%
(``make top-checks``, 17,576 flops in all). The scan shift check passes on
the final netlists, through all 142 chains in 192 cycles and through the
lane's 15 chains alone in 188 (``make scan-shift``).

========== ============= =========== ============== ================ ==============
Mode       ``test_mode`` ``scan_en`` ``mbist_mode`` ``clk``          ``ring_clk``
========== ============= =========== ============== ================ ==============
``func``   0             0           0              1017.25 ps       10 ns
``bist``   0             0           1              1017.25 ps       10 ns
``shift``  1             1           0              10 ns            10 ns
========== ============= =========== ============== ================ ==============

``test_mode`` at 1 enables all clock gates and bypasses the reset
synchronisers. The shift check held both resets inactive and ran both
clocks at 100 MHz in phase. Each scan element drives the next from its
inverting output, so a chain of *L* flops returns each bit *L* cycles later,
inverted when *L* is odd. No capture mode is constrained or verified, and
no test patterns exist yet.

Memory BIST
-----------

The BIST controller in the top runs March C- on all 64 macros at once, at
speed, with a solid and then a checkerboard background (*Jinzhou-ISU
interface*, section Memory BIST). A run goes as follows.

#. Hold ``rst_n`` low for at least 30 ns, set ``mbist_mode`` to 1, then
   release ``rst_n``. The packet and slot ports stay quiet while
   ``mbist_mode`` is high, and the ring works.
#. Raise ``mbist_start``. It is asynchronous and must stay high and then low
   for at least three ``clk`` cycles each. Its rising edge clears the fail
   bits, ``mbist_done`` and ``mbist_pass``.
#. Wait for ``mbist_done``. The run takes 1,286 cycles from the rising edge
   of ``mbist_start`` (bench run ``bist`` in ``top-signoff-11``), 1.31 us at
   983.04 MHz. The interface bounds it by 1,400 cycles and the specification
   by 15,000.
#. ``mbist_pass`` is 1 with ``mbist_done`` when no macro failed.
#. After a fail, wait 10 ``ring_clk`` cycles, since status reaches the ring
   that much later, and read registers 0x08 to 0x0F over the ring (op 0, the
   block's hop, the address) while ``rst_n`` is still high, because they
   read 0 during a core reset. Bit *m* of register ``0x08 + L`` is set when
   macro *m* of lane *L* failed, and macro *m* is bank ``m / 2``, in the
   lane's south half for even *m* and its north half for odd *m*. For
   example, a stuck bit in macro 5 of lane 1 reads 0x20 at 0x09.
#. Leave BIST through a core reset, with ``mbist_mode`` set to 0 while
   ``rst_n`` is low.

A passing run leaves each register with the last March background, which
gives the register file known contents after power-up.

The bench's two BIST runs also passed on the final netlists of both levels
together (``make bist-gate``), at zero delay from unknown start
values. The passing run took 1,286 cycles, as on the RTL, and read 00 from
every lane's fail register. With bit 21 of word 37 of macro 7 in ``u_lane7``
stuck at 1, ``mbist_pass`` stayed 0 and register 0x0F read 0x80, and with a
bit stuck in every macro all eight registers read 0xFF (*Memory BIST on the
final netlists of both levels*).

Spare cells
-----------

Both levels carry spare cells for metal-only ECOs, so that a fix found after
the base layers are frozen needs new masks for the wires and vias alone. They
stand in clusters spread over the logic area of each level. Every cluster is
placed, powered and fixed in the GDS, its inputs are tied low and its outputs
are open, so it does nothing until an ECO wires it in.

Synthesis does not see the spares. The layout flow creates them in its scan
step, right after the chains are stitched, so no chain holds a spare flop, and
before the netlists for the equivalence proof are written, so the proof
carries them as logic that reaches no output. They keep their cells and places
through repair, the clock tree, routing and fill.

A cluster holds the cells below, all of the LVT flavour that the design uses.
The kit has no 2:1 multiplexer cell, so ``AO22x1`` stands for one: with
``A1`` and ``B1`` as the data inputs, the select on ``B2`` and its complement
on ``A2`` from a spare inverter, ``Y`` is the selected input.

======================= ===== ======================================================
Cell                    Count Use
======================= ===== ======================================================
``INVx2_ASAP7_75t_L``   2     inverter, or the select complement of the multiplexer
``BUFx2_ASAP7_75t_L``   1     buffer
``BUFx4_ASAP7_75t_L``   1     buffer for a longer wire or a larger load
``NAND2x1_ASAP7_75t_L`` 2     two-input NAND
``NOR2x1_ASAP7_75t_L``  2     two-input NOR
``AOI21x1_ASAP7_75t_L`` 1     AND-OR-invert
``OAI21x1_ASAP7_75t_L`` 1     OR-AND-invert
``AO22x1_ASAP7_75t_L``  1     2:1 multiplexer
``SDFHx1_ASAP7_75t_L``  1     scan flop, rising edge, output ``QN`` only
``TIELOx1_ASAP7_75t_L`` 4     ties, at most 8 inputs each
======================= ===== ======================================================

The east strip of the top has no register and no clock branch, so its
clusters hold no flop and three ties. The kit's Liberty sets no load limit on
the tie cells, so a tie feeds at most 8 inputs, as the ties that synthesis
placed in the design do.

Where they are
~~~~~~~~~~~~~~

Each level's clusters stand on a grid over its logic area, and a cluster that
falls on a macro moves to the nearest rows that hold it. Every point of that
area lies within 25 um of route (the sum of the x and y distances) of a
cluster's middle. An ECO wire of that length adds about 4.3 fF and 2 ps at SS
with the platform's wire values.

============== ======================== ======== ======= ======= =============== ===============
Level          Area                     Clusters Gates   Flops   Share of logic  Farthest point
                                                                 cells
============== ======================== ======== ======= ======= =============== ===============
``isu_lane``   core, 7 x 3 grid         21       252     21      1.56%           21.7 um
``isu``        west column, 2 x 22 grid 44       528     44      1.77% (both)    22.3 um
``isu``        east strip, 1 x 22 grid  22       242     0                       14.3 um
============== ======================== ======== ======= ======= =============== ===============

The spares of one lane appear in all eight, so the whole block holds 3,700
spare cells and ties. The figures come from release 1.2 as ``make
lane-checks`` and ``make top-checks`` report them. The
positions of every spare and tie, by cluster, are in
``views/isu_lane_spares.csv`` (lane coordinates) and ``views/isu_spares.csv``,
which ``make spares-views`` writes from the final DEFs. The hand-off writes
them again from the signed-off layouts and stops if they differ.

Spares used by release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 carries ``PKT_THREAD`` (*Jinzhou-ISU interface*, section Register
map) on 30 of the top's spares in clusters ``w16``, ``w18``, ``w26`` and
``w30`` to ``w35``: 6 flops, 9 inverters, 7 NAND2, 2 NOR2, 1 AOI21, 3 OAI21
and 2 BUFx4. Two of the flops, in ``w34`` and ``w35``, moved from the
``clk`` tree to ``ring_clk``'s; the other four stay on ``clk``. The used
spares are marked in ``views/isu_spares.csv`` (column ``used_for``), and
each one's function and the metal it added are listed in *Release 1.3*.
The spares of the lanes and of the other top clusters are untouched, so
3,670 of the block's 3,700 spare cells and ties are still free, and every
cluster but these nine still has its whole mix.

Names
~~~~~

Every spare is named ``spare_<cluster>_<kind>_<n>``, such as
``spare_c04_nand2_1``, the second NAND of cluster ``c04``. Lane clusters are
``c00`` to ``c20``, from the south-west corner east and then north. The top's
are ``w00`` to ``w43`` in the west column and ``e00`` to ``e21`` in the east
strip, both from the south and west before east. The ties of a cluster are
``spare_<cluster>_tielo_<n>`` and drive the nets ``spare_<cluster>_low_<n>``.
Seen from the top, a lane's spares are named through its instance, as
``u_lane3/spare_c10_sdfh_0``.

Connecting a spare
~~~~~~~~~~~~~~~~~~

#. Pick the nearest cluster that still has the cell from the view of the
   level, and check in the netlist that the cell's output is still open.
#. Clear the ``dont_touch`` that the layout gave the cell and its tie net.
   Flops carry none, because the tree builder cannot connect a flop that
   has it.
#. Take each input that the change uses off its ``spare_<cluster>_low_<n>``
   net and connect it to the functional net, and connect the output to its
   loads. Inputs that the change does not use stay tied.
#. For a flop, connect ``D`` and take the result from ``QN``, which is
   inverted. ``CLK`` is already a sink of the clock tree of ``clk``, and
   ``SE`` and ``SI`` stay tied low, so the flop stays out of the chains and
   their balance. A flop that must be scanned is stitched by hand into the
   shortest chain, and the chain files of the hand-off change with it.
#. Route the touched nets again (``global_route -start_incremental``,
   ``odb::dbWire_destroy`` on each net whose pins changed, ``global_route
   -end_incremental``, ``detailed_route``), extract, and run sign-off on the
   changed level. Cells, fill and supply connections stay as they are.

The spare flops count in each level's mean register clock arrival, which the
port budgets count from: 21 flops in a lane and 44 in the top, against about
1,850 and 2,800 registers. Placing the clusters moved the lane's tree, whose port registers
came out about 10 ps later at SS than without spares, and the top's hold
repair answered the lane's new views; the hold buffers of both levels are
in *Lane budgets kept by the top*.

What was checked
----------------

The top's sign-off run ``top-signoff-11`` passed all 30 of its checks that
apply: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, frozen, placement, macros, grid, routing, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, levels and goals. The lane's run ``lane-signoff-11`` passed all 28
of its checks that apply, and both release runs passed with the release
bars. The project's own checks in the same build pass on the channels, the
SLVT share (22.4%), the east pin order, the 142 scan chains, the spare cells
of both levels, the drop of both levels, the slew at every clock pin, flat
timing with the lanes' budgets at every pin, scan shift, the four-state reset
check and BIST on the final netlists.

======================================== ===================== ====================
Result                                   Value                 Run
======================================== ===================== ====================
Setup at SS, top with lane views         +27.2 ps              ``top-signoff-11``
Hold at FF, top with lane views          +0.5 ps               ``top-signoff-11``
Setup at SS, lane                        +15.5 ps              ``lane-signoff-11``
Hold at FF, lane                         +4.6 ps               ``lane-signoff-11``
Setup at SS, flat over both levels       +28.8 ps              ``make flat-timing``
Hold at FF, flat over both levels        +0.8 ps               ``make flat-timing``
Lane budgets, every pin of eight lanes   0 missed, 5.5 ps      ``make flat-timing``
                                         least margin
Throughput, bench ``workload``           3.932 G op/s          ``top-signoff-11``
Packet to operands, bench ``latency``    5 cycles              ``top-signoff-11``
======================================== ===================== ====================

What was not checked
--------------------

* LVS traces the GDS's metal and vias to the cells' pins, because the kit
  has no LVS deck, and extracts no devices. At the top the lanes are traced
  to their pins only.
* Sign-off's DRC runs on a sample of windows, 195 of the top's 972 and 36 of
  the lane's 98. The kit has no antenna rules. The flow's whole DRC deck ran
  on the merged top of this release and of release 1.0 and on the lane of
  release 1.1 (on this release's lane only inside the merged top); every
  marker it found lies in a rule that stock blocks break, and ACTIVE.LUP.1
  has none (*Top DRC: the flow's whole deck on the merged GDS*).
* Only static drop was checked. Dynamic drop and current density were not.
* The register-file macros have a typical Liberty view only, so their
  timing takes a 10% derate and is an estimate. They have no layout.
* Simulations run without delays, and timing rests on the timing checks
  alone.
* Scan capture and test patterns, macro faults other than one stuck bit,
  and clock frequencies other than 983.04 and 100 MHz are not covered.
* Release 1.3's ECO uses 30 of the top's spares (see `Spares used by
  release 1.3`_). The free ones' ties, open outputs, clocks and reach are
  checked, and the used ones against the ECO's change list. The six flops of
  ``PKT_THREAD`` are outside the scan chains, so scan neither sets nor
  observes it.
* Four mutants survive (28 of 30 and 18 of 20 caught in ``top-signoff-11``),
  none of which changes an output under the inputs and clocks that the
  interface allows (*Jinzhou-ISU verification*, section Mutants and
  coverage).

Open items
----------

Both sign-off runs pass, and the list of known failures that sign-off may
carry is empty. ``make handoff`` was run after that ``make signoff`` in the
same clean checkout and built and checked every view, the spare cells'
positions included, from its layouts.

Every project check passes. The clock slew that release 1.1 left open is
mended (section Clocks). Hold is met at both levels and flat with little to
spare, 0.5 ps at the top's worst end at FF, because each repair now pads an
end only to its margin; a change to the layout must be signed off again.

The lanes' budgets are kept by the top at every pin in every mode and corner
(*Jinzhou-ISU plan*, section Lane port budgets). The write-back data keep the
least margin, 5.5 ps at FF, so a change to the east strip or to the top's
hold repair must be judged with ``make flat-timing``, which checks them.
