Jinzhou-ISU integration notes
=============================

Jinzhou-ISU is the issue unit and vector register file of one DSP core. It
takes decoded packets from four threads on its west edge, issues one bundle
per cycle and drives ten 512-bit operands and the control of four execution
slots on its east edge, where the slots return their results. Eight hardened
lanes ``isu_lane`` hold the register file in 64 register-file macros. The
block runs on ``clk`` at 983.04 MHz, or at 1105.92 MHz in the faster speed
grade, and its configuration ring on ``ring_clk`` at 100 MHz, asynchronous
to it, and it has memory BIST and full scan. The chip places 24 of these
blocks, and these notes give what is needed to place, supply, clock,
constrain and test them. What the ports do is in *Jinzhou-ISU interface*,
and how the block is built in *Jinzhou-ISU plan*.

Release 2.2 is one layout of both levels on release 1.3's outline, pins
and pin order, which release 2.0 kept. The lanes are release 2.1's, and the
top, laid out again, came out as release 2.1's but for the names of two
flops (see `Masks of release 2.2`_). It serves both speed grades and is
signed off at each. Its figures come from the sign-off runs of one ``make
signoff`` at commit 898bc3a, named here by their sign-off configurations:
``isu_lane`` and ``isu`` at 983.04 MHz, ``isu_lane_1106`` and ``isu_1106`` at
1105.92 MHz. All four ended SIGNOFF PASS. Rows that name a make target come
from the same build. Where a figure does not depend on the clock, the runs of
both grades give the same value and it is given once.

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
Constraints by mode and grade    ``sdc/isu_func.sdc``, ``sdc/isu_bist.sdc``,
                                 ``sdc/isu_shift.sdc`` at 983.04 MHz, and
                                 ``sdc/isu_func_1106.sdc``, ``_bist_1106``,
                                 ``_shift_1106`` at 1105.92 MHz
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

Masks of release 2.2
--------------------

Release 2.2's masks are release 2.1's. Its lanes are release 2.1's, and its
top's routed DEF equals release 2.1's line for line once release 2.1's two
BIST start flops take their new names, ``u_start_sync.meta`` and
``u_start_sync.q``; release 2.1 was a new layout of both levels, so against
release 2.0 every mask is new. The
outline, the pins, their shapes and their order are release 1.3's: the
top's sign-off holds the final layout to ``views/isu_outline_pins.def``
(release 1.3's die, rows and pins) with its ``frozen`` check, which found
0 changes to the ports, pins, pin order and outline at both grades. The lane
keeps its outline, 134.676 x 62.640 um, and its pins.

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
Die                                     179.01 x 537.03 um   ``isu``, ``isu_1106``
Die area, aspect (height / width)       96,133.7 um2, 3.00   ``isu``, ``isu_1106``
Lane                                    134.676 x 62.640 um  ``isu_lane``, ``isu_lane_1106``
Channels, and between lanes 3 and 4     3.024, 11.856 um     ``make top-checks``
Top signal layers                       M2 to M7             top sign-off, routing
Lane signal layers                      M2 to M6             lane sign-off, routing
Supply mesh                             M8 and M9, pins M9   top sign-off, grid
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

Positions are those of release 2.2's layout, which keeps release 1.3's pins
(see `Masks of release 2.2`_). Pins alternate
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
is the chip's share. The drop grows with the clock, since the current does.

========================== ======== ================= ================= ===========================
Static drop, VDD and VSS   Limit    983.04 MHz        1105.92 MHz       Run
========================== ======== ================= ================= ===========================
Lane, from its M6 pins     0.7%     0.467%, 0.447%    0.524%, 0.502%    lane sign-off
                                    (3.27, 3.13 mV)   (3.67, 3.51 mV)
Top, from the bumps        2.3%     1.972%, 1.926%    2.206%, 2.155%    top sign-off
                                    (13.8, 13.5 mV)   (15.4, 15.1 mV)
Both levels                3%       2.439%, 2.373%    2.731%, 2.657%    ``make top-checks``, sum of
                                                                        the two runs of the grade
Bumps, package, chip grid  chip     not modelled here
========================== ======== ================= ================= ===========================

The top's drop is worst on the lanes' centre line, for VDD in ``u_lane0`` at
(107.406, 31.137) um and for VSS in ``u_lane7`` at (107.406, 499.233) um. The
lane's is worst at a register-file macro, ``g_macro[2]`` at (29.87, 14.50) um
in lane coordinates, on both rails. The places are the same at both grades.

============================== ============ ============= =====================
Power, bench run ``workload``  983.04 MHz   1105.92 MHz   Run
============================== ============ ============= =====================
Block, mode func, TT           530.2 mW     593.0 mW      top sign-off
Eight lanes                    512.8 mW     573.8 mW      top sign-off
One lane                       64.10 mW     71.73 mW      lane sign-off
Register files, one lane       55.9 mW      62.7 mW       lane sign-off
Top's cells                    17.4 mW      19.1 mW       top sign-off
Density                        5.5 W/mm2    6.2 W/mm2     top sign-off
24 blocks                      12.7 W       14.2 W        from the block figure
============================== ============ ============= =====================

Each top configuration counts the eight lanes with the power of the lane's
run at its own grade, 64.10 mW a lane in ``isu`` and 71.73 mW in
``isu_1106``. The workload fills all four slots in each cycle, the block's
full issue rate (3.932 G operations/s at 983.04 MHz, 4.424 G operations/s at
1105.92 MHz). Its activity comes from a simulation without cell delays,
which leaves out glitch power. The faster grade's power runs start the bench
with ``+period_ns=0.90422``, so the workload runs ``clk`` at 904.22 ps, and
take the register-file macros at 1.6875 mW each, against 1.5 mW at
983.04 MHz.

Clocks
------

``clk`` runs at the grade's frequency in ``func`` and ``bist`` and at
100 MHz in ``shift``. ``ring_clk`` runs at 100 MHz in all modes. Both grades
share one layout, so they have one clock tree and differ only in the period
and the limits that follow from it (*Jinzhou-ISU plan*, section Speed grade
1105.92 MHz).

=============================================== ================ =================
Clock constraint                                983.04 MHz grade 1105.92 MHz grade
=============================================== ================ =================
``clk`` period in ``func`` and ``bist``         1017.25 ps       904.22 ps
``clk`` period in ``shift``                     10 ns            10 ns
``ring_clk`` period, every mode                 10 ns            10 ns
Uncertainty on both clocks, setup and hold      30 ps, 8 ps      30 ps, 8 ps
Derates, early and late                         5%               5%
Derates on the register-file macros             10%              10%
Slew limit at every clock pin                   60 ps            60 ps
Port registers off the mean arrival, limit      50.8 ps          45.2 ps
Bound between the clocks, asynchronous inputs   1017.25 ps       904.22 ps
=============================================== ================ =================

Both levels' clock trees are built of SLVT buffers, from
``BUFx4_ASAP7_75t_SL`` to ``BUFx16f_ASAP7_75t_SL``, and the lane's tree
drives the feed nets of its macros' clock buffers with
``BUFx24_ASAP7_75t_SL``. The insertion delay below is the mean register
clock arrival from the clock pin, the reference that the port budgets count
from. Sign-off measures it with the lanes by their timing
views, and flat timing over both levels reads the same figure for the same
registers, since both time sign-off's own extraction (*Top: one clock
reference for the port budgets*). The tree's delays do not depend on the
period, so one set of figures serves both grades, and only the limits differ.

============================================================== ======= ======= ======= ======================
Figure (ps)                                                    SS      TT      FF      Run
============================================================== ======= ======= ======= ======================
``clk``, mean register arrival                                 428.2   330.3   278.5   top sign-off
``clk``, the same registers in flat timing                     428.2           278.5   ``make flat-timing``
``clk``, port registers of both levels off their mean          20.4            16.9    ``make flat-timing``
``ring_clk``, mean register arrival                            114.4   87.2    73.4    top sign-off
Slew on the registers' clock pins (limit 60)                           29.7            top sign-off
Slew on every clock pin of both levels (own limit 60)          56.1            39.6    ``make top-checks``
============================================================== ======= ======= ======= ======================

The port registers are held to 50.8 ps at 983.04 MHz and 45.2 ps at
1105.92 MHz. In the row for both levels each port register of the top and the
lanes counts from the mean over both levels. Sign-off reads the top's own port
registers within 11.8 ps of the top's mean at the worst corner.

The port budgets count from the block's mean register clock arrival, not
from the ``clk`` pin. The chip's tree should therefore treat the ``clk`` pin
of each block as a sink with the insertion delay above, at SS and at FF, and
balance it so that this mean lines up with the clock at the registers that
drive the packet ports and at the execution slots' registers. Any skew left
between them comes out of the outside's share of the budgets. The figures
hold for this layout only. Release 2.2 keeps release 2.1's trees, which put
the top's mean arrival
24.4 ps later at SS and 12.3 ps later at FF than release 2.0's (403.8 and
266.2 ps), so a new layout needs its own figures.

Inside the block the top's tree takes each lane's ``clk`` pin as a sink with
the lane's mean latency at its port registers plus 20 ps at SS, scaled by the
insertion at FF, so that the top's registers are clocked with the lanes'
(*Jinzhou-ISU plan*, section Lane clock latency in the top's tree). The tree
has a buffer at least every 60 um, and each lane's tree one every 50 um, to
keep the slew of every clock pin of both levels under the limit.

In release 2.2 the lane's mean latency at its port registers is 144.8 ps at
SS and 96.6 ps at FF, so the top's tree takes each lane's ``clk`` pin at
164.8 ps at SS and 109.9 ps at FF. Flat timing puts the mean over both
levels' registers at 423.9 ps at SS and 281.0 ps at FF, 4.3 ps before the
top's own registers at SS and 2.5 ps after them at FF.

``ring_clk`` has no phase relation to ``clk``. It clocks only the ring node
and the ring side of two handshakes, which cross through two-stage
synchronisers. The constraints bound each path between the clocks by the
grade's core period (1017.25 or 904.22 ps), ignoring clock latency, and
check no hold across them, and the chip should time the pair the same way.
The bench runs ``clk`` at 983.04 MHz with ``ring_clk`` at 100 MHz, and the
handshakes rely on ``ring_clk`` being the slower clock (*Jinzhou-ISU
verification*, section What is not covered), which it is at both grades.
Neighbouring blocks exchange ring bytes on ``ring_clk``, so its arrival
should be balanced between them too.

Port budgets
------------

Each budget is the share of the cycle that the outside takes, counted from
the block's mean register clock arrival. A budget on ``clk`` keeps the same
share at both grades, rounded up to 0.1 ps (*Jinzhou-ISU plan*, section
Speed grade 1105.92 MHz). The packet, east and BIST status ports are timed in
``func`` and ``bist``, the ring ports in all three modes and the scan ports
in ``shift``. Hold is budgeted at 0 ps on every synchronous port, so each
side must meet hold by itself against that edge. The constraints assume each
input driven by a ``BUFx4_ASAP7_75t_R`` and a load of 4 fF on each output,
10 fF on the ring outputs. In the hand-off constraints of each grade every
budget is already resolved against the mean arrival at SS.

========================================== ============ ========== =========== ======================================
Ports                                      Clock        983.04 MHz 1105.92 MHz What the outside covers
========================================== ============ ========== =========== ======================================
``pkt<t>_valid``, ``pkt<t>_data`` in       ``clk``      400.1 ps   355.7 ps    the thread's register and wire
``pkt<t>_ready`` out                       ``clk``      450.1 ps   400.1 ps    wire, logic and setup in the thread
``opnd_*``, ``slot_<s>_*`` out             ``clk``      460.1 ps   408.9 ps    wire to the slots and their setup
``wb_<s>_valid``, ``_tag``, ``_data`` in   ``clk``      550.1 ps   489.0 ps    results from the slots' far end
``mbist_done``, ``mbist_pass`` out         ``clk``      500.1 ps   444.6 ps    wire and setup at the test controller
``ring_in_*``, ``ring_out_ready`` in       ``ring_clk`` 4 ns       4 ns        the neighbour's register and wire
``ring_in_ready``, ``ring_out_*`` out      ``ring_clk`` 4 ns       4 ns        wire and setup at the neighbour
``scan_in``, ``scan_out`` [0] to [140]     ``clk``      2 ns       2 ns        the tester, both directions
``scan_in[141]``, ``scan_out[141]``        ``ring_clk`` 2 ns       2 ns        the tester, both directions
``rst_n``, ``ring_rst_n``, ``mbist_start`` none         1017.25 ps 904.22 ps   asynchronous, bound to the synchroniser
``test_mode``, ``scan_en``, ``mbist_mode`` none         static     static      constant in each mode, see `Scan`_
========================================== ============ ========== =========== ======================================

With these budgets the top meets setup at SS by 78.3 ps at 983.04 MHz and
by 9.6 ps at 1105.92 MHz, both on ``pkt1_data[134]`` into the queue of
thread 1. Hold at FF is met by 8.5 ps at both grades, on ``wb_perm_tag[5]``
into ``u_lane3``. The table gives the least slack of each group of ports, as
the top's sign-off runs list it (each register's or output's worst path).

========================================== ============== ============== ==============
Ports                                      Setup at SS,   Setup at SS,   Hold at FF,
                                           983.04 MHz     1105.92 MHz    both grades
========================================== ============== ============== ==============
``pkt<t>_valid``, ``pkt<t>_data`` in       78.3 ps        9.6 ps         11.1 ps
``pkt<t>_ready`` out                       317.6 ps       254.6 ps       59.3 ps
``opnd_*``, ``slot_<s>_*`` out             258.1 ps       196.3 ps       36.4 ps
``wb_<s>_valid``, ``_tag``, ``_data`` in   97.6 ps        45.7 ps        8.5 ps
``mbist_done``, ``mbist_pass`` out         200.5 ps       143.0 ps       101.6 ps
``ring_in_*``, ``ring_out_ready`` in       5,503.4 ps     5,503.4 ps     60.6 ps
``ring_in_ready``, ``ring_out_*`` out      5,602.1 ps     5,602.1 ps     109.4 ps
``scan_in``, ``scan_out``, in ``shift``    7,074.4 ps     7,074.4 ps     42.6 ps
========================================== ============== ============== ==============

So the worst output has 200.5 ps to spare at 983.04 MHz and 143.0 ps at
1105.92 MHz, both on ``mbist_done``, and the ring ports meet their 4 ns
budgets by at least 5.50 ns in ``func`` and ``shift``.

Hold is met with little to spare by design, because each repair pads an end
only to its margin (*Jinzhou-ISU plan*, section Hold repair). The ring ports'
4 ns budgets leave the other 6 ns of the ring period to the wire and the
``ring_clk`` skew between two neighbours. The lanes have budgets of their
own inside the block (*Jinzhou-ISU plan*, section Lane port budgets), which
the chip does not see.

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
               periods      keeps its contents, but the results of the last three
                            cycles are lost, and a fall within 50 ps of an edge can
                            leave the word written at that edge undefined (see
                            *Jinzhou-ISU interface*, Register values). After the
                            release the core
                            loads its configuration from the ring and raises
                            ``pkt<t>_ready`` within 10 ``ring_clk`` cycles after
                            the later of the releases of ``rst_n`` and
                            ``ring_rst_n``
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
mixes the two clocks. Since release 2.0 that includes the six flops of
``PKT_THREAD``. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``.

========================= ============ ============ ===========
Chains                    Part         Clock        Flops each
========================= ============ ============ ===========
``15*L`` to ``15*L+14``   lane *L*     ``clk``      123 or 124
120 to 140                top          ``clk``      127 or 128
141                       top, ring    ``ring_clk`` 130
========================= ============ ============ ===========

Over all 142 chains the lengths run from 123 to 130 flops, a spread of 5.4%
(``make top-checks``, 17,615 flops in all). The scan shift check passes on
the final netlists, through all 142 chains in 194 cycles and through the
lane's 15 chains alone in 188 (``make scan-shift``). No chain ends on the
first stage of a synchroniser, of which the top has eight (the three reset
synchronisers, the BIST start's and the four of the two handshakes) and
the lanes none (``make top-checks``, *Jinzhou-ISU verification*, section
Synchroniser first-stage check).

========== ============= =========== ============== ===================== ==============
Mode       ``test_mode`` ``scan_en`` ``mbist_mode`` ``clk``               ``ring_clk``
========== ============= =========== ============== ===================== ==============
``func``   0             0           0              1017.25 or 904.22 ps  10 ns
``bist``   0             0           1              1017.25 or 904.22 ps  10 ns
``shift``  1             1           0              10 ns                 10 ns
========== ============= =========== ============== ===================== ==============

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
#. Wait for ``mbist_done``. The run takes 1,287 cycles from the rising edge
   of ``mbist_start`` (bench run ``bist`` in the top's sign-off runs), 1.31 us at
   983.04 MHz and 1.16 us at 1105.92 MHz. The interface bounds it by 1,400
   cycles and the specification by 15,000.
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
values. The passing run took 1,287 cycles, as on the RTL, and read 00 from
every lane's fail register. With a bit of macro 7 in ``u_lane7`` stuck (the
bench's ``bist_fail`` run, seed 7), ``mbist_pass`` stayed 0 and register 0x0F
read 0x80, and with a bit stuck in every macro all eight registers read 0xFF
(*Memory BIST on the final netlists of both levels*).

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
``isu_lane``   core, 7 x 3 grid         21       252     21      1.59%           21.7 um
``isu``        west column, 2 x 22 grid 44       528     44      1.67% (both)    22.3 um
``isu``        east strip, 1 x 22 grid  22       242     0                       14.3 um
============== ======================== ======== ======= ======= =============== ===============

The spares of one lane appear in all eight, so the whole block holds 3,700
spare cells and ties, and every one of them is free in release 2.2. The
figures are release 2.2's as ``make lane-checks`` and ``make top-checks``
report them. The positions of every spare and tie, by cluster, are in
``views/isu_lane_spares.csv`` (lane coordinates) and ``views/isu_spares.csv``,
which ``make spares-views`` writes from the final DEFs. The hand-off writes
them again from the signed-off layouts and stops if they differ.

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
1,850 and 2,800 registers. The tree and the hold repair of each level are
built with the clusters in place.

Derivative on a 4:1 outline
---------------------------

The small-cell SoC takes the same block in a tile four times as tall as it is
wide, for slots whose pins lie along an east edge of about 620 um. The
derivative is the same RTL, cycle for cycle, with the same ports, modes and
budgets at 983.04 MHz. It is not built for 1105.92 MHz. Its sign-off
configurations are ``isu_lane_tall`` and ``isu_tall``, ``make OUTLINE=tall``
builds it, and ``make OUTLINE=tall handoff`` writes its views into
``build/handoff_tall/`` under the same names as the 3:1 block's, with its own
east pin order, test port map and spare cells in ``views/isu_tall_*`` and
``views/isu_lane_tall_spares.csv`` (*Jinzhou-ISU plan*, section Derivative on
a 4:1 outline).

====================================== ========================= =========================
Figure                                 3:1 (release 2.2)         4:1 (derivative)
====================================== ========================= =========================
Die                                    179.01 x 537.03 um        154.98 x 619.92 um
Die area, aspect                       96,133.7 um2, 3.00        96,075.2 um2, 4.00
Lane                                   134.676 x 62.640 um       115.776 x 72.900 um
Lanes at x                             40.068 um                 34.938 um
Lane pitch, channels, middle channel   65.664, 3.024, 11.856 um  76.032, 3.132, 11.964 um
West column, east strip, north strip   40.1, 4.27, 5.9 um        34.9, 4.27, 6.0 um
Signal and supply layers               M2 to M7, M8 and M9       the same
====================================== ========================= =========================

The pins keep their sides, layers and order. Only their positions change.

=========== ========================================== =========================== ==========================
Side        Ports                                      3:1, position (um)          4:1, position (um)
=========== ========================================== =========================== ==========================
West        ``pkt<t>_*``, thread 0 at the south        y = 179.1 to 357.9          y = 206.8 to 413.1
East        ``slot_<s>_*``, ``wb_<s>_valid``, ``_tag`` y = 259.7 to 271.4          y = 301.1 to 312.9
North       ``clk`` to ``ring_out_*``                  x = 1.2 to 16.7             x = 1.2 to 14.8
North       ``scan_in[i]``, ``scan_out[i]``            x = 17.1 to 175.4           x = 15.1 to 151.4
=========== ========================================== =========================== ==========================

The east data pins stand level with each lane's own pins, as in the 3:1
block, at about 13 per micron rather than 15:

===== ============================ ============================ ========================
Lane  3:1 data pins, y (um)        4:1 data pins, y (um)        Top bits
===== ============================ ============================ ========================
0     0.540 to 62.076              0.540 to 72.348              0 to 63
1     66.204 to 127.740            76.572 to 148.380            64 to 127
2     131.868 to 193.404           152.604 to 224.412           128 to 191
3     197.532 to 259.068           228.636 to 300.444           192 to 255
4     272.028 to 333.564           313.500 to 385.308           256 to 319
5     337.692 to 399.228           389.532 to 461.340           320 to 383
6     403.356 to 464.892           465.564 to 537.372           384 to 447
7     469.020 to 530.556           541.596 to 613.404           448 to 511
===== ============================ ============================ ========================

The core's bumps stand on its own 35.8 um grid. On the narrower die four
columns of 16 um pads fit, at x = 21.23, 57.03, 92.83 and 128.63 um, the
third over the lanes' centre line, and 17 rows, at y = 23.56 um and every
35.8 um above it: 34 VDD and 34 VSS bumps, against 75 on the 3:1 die, with
VDD at the south-west bump and the rails alternating. The chip's bumps must
stand at these positions over each derivative block. The grid inside is the
3:1 block's, with the M7 pairs on a 10.8 um pitch from x = 6.426 um and a
pair in the east strip at x = 152.847 um.

The budgets of every port are those of the 3:1 block at 983.04 MHz (see `Port
budgets`_), counted from the block's own mean register clock arrival, and the
lanes' budgets inside are the same too. The clock tree is fed from the north
edge and reaches further south, so its insertion delay is the derivative's
own (flat timing of its layouts):

====================================================== ============== ============== ======================
Figure (ps)                                            3:1, SS        4:1, SS        Run
====================================================== ============== ============== ======================
``clk``, mean register arrival over both levels, flat  423.9          471.5          ``make flat-timing``
``clk``, the top's own registers, flat                 428.2          483.9          ``make flat-timing``
Lanes' clock pins, flat                                268.4 to 280.3 302.3 to 317.0 ``make flat-timing``
Port registers of both levels off their mean           20.4           31.7           ``make flat-timing``
====================================================== ============== ============== ======================

The lanes' clock pins lie within 14.7 ps of each other at SS, from
``u_lane7`` to ``u_lane3``. The top's hold repair on this outline pads to
16 ps rather than 12 ps, so that the write-back data that the east ports
hand straight to the south lanes meet hold in flat timing (*Jinzhou-ISU
plan*, section Settings of the derivative).

The derivative's figures at 983.04 MHz come from its sign-off runs at
commit 18c4ab2 (``make OUTLINE=tall signoff-outline``, its top laid out
again there, its lane release 2.2's) and the project's checks on its
layouts, not from a release run:

=========================================== ================= ================= ===========================
Result at 983.04 MHz                        3:1 (release 2.2) 4:1 (derivative)  Run
=========================================== ================= ================= ===========================
Setup at SS, top with lane views            +78.3 ps          +14.0 ps          top sign-off
Hold at FF, top with lane views             +8.5 ps           +11.4 ps          top sign-off
Setup at SS, lane                           +35.6 ps          +33.3 ps          lane sign-off
Hold at SS and at FF, lane                  +7.5, +4.9 ps     +4.8, +4.2 ps     lane sign-off
Setup at SS, flat over both levels          +81.7 ps          +19.2 ps          ``make flat-timing``
Hold at FF, flat                            +4.9 ps           +4.2 ps           ``make flat-timing``
Lanes' budgets, every lane pin, every mode  kept              kept              ``make flat-timing``
Static drop, top, VDD and VSS (limit 2.3%)  1.97%, 1.93%      1.70%, 1.86%      top sign-off
Static drop, lane, VDD and VSS (limit 0.7%) 0.47%, 0.45%      0.46%, 0.45%      lane sign-off
=========================================== ================= ================= ===========================

The derivative's flat timing keeps every lane budget at every pin in every
mode at SS and FF, with 6.7 ps to spare at the least (``ctl_sel[3]`` of
``u_lane4``, earliest arrival at FF). Its top's flow holds the lanes' output
budgets and its scan wires to the lanes' shift budgets (*Jinzhou-ISU plan*,
section Settings of the derivative). Its clock slew at SS is 59.8 ps at
``u_lane1``'s clock input buffer, against the 60 ps limit.

The derivative's top was built at 983.04 MHz, where release 2.2's was built
at 1105.92 MHz, so its setup margin at 983.04 MHz is much smaller, and its
lanes' budgets in ``shift`` are 2,920 ps in and 2,910 ps out for the scan
ports. Every other budget, inside the block and at its ports, is release
2.2's at 983.04 MHz.

What was checked
----------------

The top's sign-off runs ``isu`` and ``isu_1106`` each passed all 30 of their
checks that apply: lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, levels and goals. Each one's ``levels`` check read
the lane's run of its own grade. The lane's runs ``isu_lane`` and
``isu_lane_1106`` each passed all 28 of theirs. The project's own checks in
the same build pass on the channels, the SLVT share, the east pin order, the
142 scan chains, the spare cells of both levels, the drop of both levels and
the slew at every clock pin of both levels at each grade, the lane's macro
paths and flat timing with the lanes' budgets at every pin at each grade,
the equivalence of the routed top with the RTL, the synchroniser first
stages of both levels, scan shift, the four-state reset check, BIST on the
final netlists and the proofs of the ``PKT_THREAD`` mutants. No check
failed in release 2.2's call, but for the derivative's flat timing of that
call's layouts, which its layouts of commit 18c4ab2 pass (see `Derivative
on a 4:1 outline`_). The 3:1 outline's layouts were signed off again at
commit 18c4ab2 with the same results.

========================================== ================ ================ ======================
Result                                     983.04 MHz       1105.92 MHz      Run
========================================== ================ ================ ======================
Setup at SS, top with lane views           +78.3 ps         +9.6 ps          top sign-off
Hold at FF, top with lane views            +8.5 ps          +8.5 ps          top sign-off
Setup at SS, lane                          +35.6 ps         +17.0 ps         lane sign-off
Hold at SS and at FF, lane                 +7.5, +4.9 ps    +7.5, +4.9 ps    lane sign-off
Setup at SS, flat over both levels         +81.7 ps         +11.4 ps         ``make flat-timing``
Hold at SS and at FF, flat                 +17.4, +4.9 ps   +17.4, +4.9 ps   ``make flat-timing``
Lane budgets, every pin of eight lanes     0 missed, 9.5 ps 0 missed, 9.5 ps ``make flat-timing``
                                           least margin     least margin
Macro paths at SS, lane, into / out of     +302.4 /         +189.3 /         ``make lane-checks``
the register-file macros                   +299.3 ps        +186.3 ps
SLVT share of the top's cells (limit 35%)  28.9%            28.9%            ``make top-checks``
Throughput, bench ``workload``             3.932 G op/s     4.424 G op/s     top sign-off
Packet to operands, bench ``latency``      5 cycles         5 cycles         top sign-off
========================================== ================ ================ ======================

The lanes' least margin is on ``wb_mac0_data[58]`` of ``u_lane3`` at FF,
which the top delivers 9.5 ps after the earliest time that the lane's budget
allows. ``make mutant-proofs`` proved that the three mutants of
``PKT_THREAD``'s logic that the bench misses change no output, and found the
control mutant different, as it must.

What was not checked
--------------------

* LVS traces the GDS's metal and vias to the cells' pins, because the kit
  has no LVS deck, and extracts no devices. At the top the lanes are traced
  to their pins only.
* Sign-off's DRC runs on a sample of windows, 195 of the top's 972 and 36 of
  the lane's 98. The kit has no antenna rules. The flow's whole DRC deck did
  not run on release 2.2's layouts in this build. On the merged tops of
  releases 1.0 and 1.3 and on release 1.1's lane every marker that it found
  lay in a rule that stock blocks break, and ACTIVE.LUP.1 had none (*Top
  DRC: the flow's whole deck on the merged GDS*).
* Only static drop was checked. Dynamic drop and current density were not.
* The register-file macros have a typical Liberty view only, so their
  timing takes a 10% derate and is an estimate. They have no layout.
* Simulations run without delays, and timing rests on the timing checks
  alone.
* Scan capture and test patterns, and macro faults other than one stuck
  bit, are not covered.
* Simulations run ``clk`` at 983.04 MHz and ``ring_clk`` at 100 MHz. Only
  the faster grade's power run simulates ``clk`` at 1105.92 MHz, and that
  grade rests on the same function, cycle for cycle, and on its own timing
  sign-off.
* No ECO uses the spare cells in release 2.2. Their ties, open outputs,
  clocks and reach are checked, but no spare has been wired in and signed
  off. The six flops of ``PKT_THREAD`` are on the scan chains (see `Scan`_).
* The proofs of the ``PKT_THREAD`` mutants assume that ``pkt_error`` is the
  OR of ``packet_error``, as the top wires it, and that ``rst_n`` is held
  low for the first five edges of ``clk``.
* Five mutants survive (27 of 30 and 18 of 20 caught in both top sign-off
  runs, 30 of 30 and 19 of 20 in both lane runs), none of which changes an
  output under the inputs and clocks that the interface allows
  (*Jinzhou-ISU verification*, section Mutants and coverage).

Open items
----------

The four sign-off runs pass, and the list of known failures that sign-off
may carry is empty. Every project check on release 2.2's layouts passes, and
``make handoff`` built and checked every view from them.

Hold is met at both levels and flat with little to spare, because each
repair pads an end only to its margin. The thinnest ends are the lane's
+7.5 ps at SS (``wb_perm_tag[7]``) and +4.9 ps at FF, the top's +8.5 ps at
FF, +4.9 ps at FF in flat timing, and the lanes' budgets with 9.5 ps at FF.
The hold repair put in 5,198 hold buffers in the top and 742 in each lane,
11,134 in the block. A change to the layout must be signed off again, and a
change to the east strip or to the top's hold repair must also be judged
with ``make flat-timing``, which checks the lanes' budgets (*Jinzhou-ISU
plan*, section Lane port budgets).

The faster grade leaves little to spare as well. Setup at SS is met by
9.6 ps at the top and 11.4 ps in flat timing, and the top's static drop
reads 2.206% on VDD against its 2.3% limit.
