Jinzhou-ISU plan
================

Jinzhou-ISU is the issue unit and vector register file of one DSP core of a
5G baseband SoC. Four threads hand it decoded packets on the west edge. The
top level ``isu`` keeps a queue and a scoreboard for each thread, and its
merger packs the ready packets of up to four threads into one bundle per
cycle. Eight identical lane partitions ``isu_lane`` (``u_lane0`` at the south
to ``u_lane7`` at the north) hold 64 bits of every vector register each, read
the bundle's sources, forward recent results and drive ten 512-bit operands
to the execution slots on the east edge. The slots return four results with
their tags, which the lanes write into their banks. The core clock is
983.04 MHz (1017.25 ps), eight times the 122.88 Msps NR sample rate, or
1105.92 MHz (904.22 ps), nine times, in the faster speed grade. One layout
serves both grades, and we build in ASAP7.

What the ports and registers do is in *Jinzhou-ISU interface*. This plan
says how we build it, cycle by cycle, and derives the sizes and margins.

Targets
-------

================================ ===========================================
Item                             Target
================================ ===========================================
Core clock                       983.04 MHz, and 1105.92 MHz in the faster
                                 grade, at SS, 0.63 V, 100 C, 5% OCV;
                                 hold also at FF. Uncertainty setup 30 ps,
                                 hold 8 ps
Ring clock                       100 MHz, asynchronous
Modes                            ``func``, ``bist`` (at speed), ``shift``
                                 (100 MHz)
Throughput                       One bundle per cycle, up to four operations
                                 (3.9 G operations/s at 983.04 MHz,
                                 4.3875 G operations/s at 1105.92 MHz)
Packet to operands               At most 7 cycles (we build 5)
Write-back to dependent operand  At most 3 cycles (we build 2)
Merge decision                   One cycle
Macro functional paths           At least 50 ps setup slack with BIST and
                                 scan in place, at both grades
Memory BIST                      All 64 macros at speed within 15,000 cycles
                                 (we build about 1,290)
Scan chains                      At most 400 flip-flops each, lengths within
                                 10% of each other
SLVT                             At most 35% of cells; LVT free
Utilisation                      Lanes 52%; channels between partitions at
                                 most 12 um
Layers                           Lanes M1 to M6, top to M7, M8 and M9 for
                                 power
Static IR drop                   3% per rail: 0.7% in a lane, 2.3% in the top
================================ ===========================================

Pipeline
--------

Cycle numbers below count from the cycle *m* in which the merger takes a
packet (the interface document's "issues in cycle *m*").

======== ===================== =========================================== ===================
Cycle    Place                 Work                                        Registered at edge
======== ===================== =========================================== ===================
*m-1*    top, west             packet taken at the port, legality check    *m*, queue entry
*m*      top, merger           scoreboard lookup of the four heads, slot,  *m+1*, bundle
                               bank read and write checks, rotating
                               priority
*m+1*    top to lanes          forwarding match, bank read port            *m+2*, lane input
                               assignment, operand selects, fan-out over   registers
                               the full height
*m+2*    lane                  read address through the BIST collar        *m+3*, inside the
                                                                           macros
*m+3*    lane                  macro access, collar compare, operand       *m+4*, operand
                               crossbar over macro outputs and forwarding  output registers
                               registers
*m+4*    east edge             operands and slot control to the slots
*m+8*    east edge             results return                              *m+9*, lane
                                                                           write-back registers
======== ===================== =========================================== ===================

Slot control leaves the bundle register at edge *m+1*, crosses the lanes in
the middle channel and is registered at the east edge at edge *m+4*, beside
the operands, through three registers (edges *m+2*, *m+3*, *m+4*).

Write-back
~~~~~~~~~~

A result on the east edge in cycle *t* is registered in its lane at edge
*t+1* (forwarding stage 0), and its tag in the top's east register at the same
edge. Stage *d* of the forwarding shift register holds in cycle *t+1+d* the
result of cycle *t*, for *d* = 0 to ``FWD_DEPTH``-1. The lane writes both
macros of the bank at edge *t+*\ ``FWD_DEPTH``, from stage ``FWD_DEPTH``-2. With
the chosen depth of 3 that is stage 1, which gives the bank write multiplexers
a full cycle of their own. A macro read at the next edge returns the new
value.

The crossbar works in cycle *m+3* for a packet that issued in cycle *m*. In
that cycle stage *d* holds the result of cycle *m+2-d*, and a bank read
(issued at edge *m+3*) sees every result of cycle *m+2-*\ ``FWD_DEPTH`` or
earlier. A producer that issued in cycle *p* returns in cycle *p+8*, so a
consumer with *m-p* = 6 takes stage 0, *m-p* = 7 stage 1, *m-p* = 8 stage 2,
and from *m-p* = 6+``FWD_DEPTH`` on the bank has it. The window meets the bank's first
valid read with no gap, and the pending rule (*m-p* >= 6) makes every source
either forwarded or in the bank.

Top level units
---------------

======================= ====================================================================
Module                  Work
======================= ====================================================================
``isu``                 Top: the units below and the eight lanes
``isu_queue``           A thread's two-entry packet queue, legality check and predecode
``isu_scoreboard``      Pending bits per register and thread, delay line of issued writes
``isu_merger``          Ready and fit checks of the four heads, rotating priority, bundle
``isu_dispatch``        Forwarding match, bank read port assignment, operand selects to lanes
``isu_slot_pipe``       Slot control from the bundle to the east edge
``isu_tag_check``       Write-back tags against the slot control sent, error back to the west
``isu_ring``            Ring receiver, sender and register map (``ring_clk``)
``isu_cdc_handshake``   Holding register and four-phase handshake between the clocks
``isu_mbist_ctrl``      March C- controller, broadcast to the lanes' collars
``isu_reset_sync``      Reset synchroniser wrapper, bypassed in ``test_mode``
``isu_sync``            Two-stage synchroniser wrapper, with or without a reset
``isu_clock_gate``      Clock gate wrapper (ICG cell, test enable ``test_mode``)
======================= ====================================================================

Queue and legality
~~~~~~~~~~~~~~~~~~

The legality check runs on the port's data in the cycle the packet is taken.
It counts, per bank, the different registers among the packet's sources and
the writes of its operations. The queue entry keeps, besides the packet, the
predecoded per-source bank and a "first occurrence" bit (no earlier source of
the packet names the same register), so that the merger counts different
registers by adding bits.

Scoreboard
~~~~~~~~~~

A pending bit per register and thread (256 bits) is set at edge *m+1* for the
destinations of a packet that issued in cycle *m*, and cleared at edge *m+6*
unless a younger packet still in flight also writes the register, which a
"superseded" flag per delay line entry tracks. The delay line holds the
write tags of the four bundles after the bundle register and then a window
of ``FWD_DEPTH`` bundles whose results can be forwarded, each with its
thread as a one-hot code. The merger compares every source of the four heads
with the window, so the forwarded check (which frees a bank read) and the
choice of forwarding stage and slot are made once, in the merge cycle. The
youngest match wins.

Merger
~~~~~~

From the registered heads and scoreboard state the merger computes, per
head, ready, the slot mask, the reads per bank of non-forwarded first
occurrences and the writes per bank, then walks the heads in pointer order
and takes each that fits what is already taken. Bank reads of different
threads always name different words. The result is registered as the bundle
(per slot: valid, thread, operation, and per source its forwarding stage and
slot) at edge *m+1*, with the pending bits and the pointer.

The merge decision is the top's longest path: about 22 to 25 cells from the
queue head to the bundle register. Each queue keeps its read pointer in
eight copies, because one flip-flop cannot drive all 160 head multiplexers
in time.

Dispatch
~~~~~~~~

In cycle *m+1* the dispatch takes the forwarding choice from the bundle and
assigns the read ports of the other sources. Each bank's words are ranked by
thread and then by their order in the packet, and the first gets port 0 (the
bank's south macro), the second port 1. It drives to every lane, through a fan-out over the
full height, the read enable and address of each of the eight macros and a
5-bit select per operand.

======== ===============================================
Select   Operand source
======== ===============================================
0        Zero
1 to 8   Read data of macro *select-1* (``2*bank+port``)
9 to 20  Forwarding stage *d* of slot *s*, select
         ``9+4*d+s``
======== ===============================================

Slot control and tag check
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot control pipeline carries each bundle's valid, write, function and
tag through the middle channel to the east edge in three registers. The tag
check sits at the east end too: it keeps the slot control that was sent for
five more cycles and compares it with the write-back valid and tag of the
cycle in which the result is due. Only the one-bit mismatch travels back
west, in two registers, to the sticky ``TAG_ERR``. Comparing at the east edge
saves sending 36 tag bits back across the lanes. The check is off while
``mbist_active`` is high.

Lane
----

========================= =================================================================
Module                    Work
========================= =================================================================
``isu_lane``              The lane partition: input registers, banks, crossbar, write path
``isu_lane_crossbar``     Ten 64-bit operand multiplexers over eight macros and the
                          forwarding stages, into the operand output registers
``isu_lane_writeback``    Write-back registers, forwarding shift register, bank write
                          multiplexers
``isu_regfile``           Wrapper of one ``fakeregfile_64x64`` macro with its BIST collar
========================= =================================================================

Lane ports and timing
~~~~~~~~~~~~~~~~~~~~~

All inputs of the west edge are registered at the lane's input at the edge
that ends their cycle. For a bundle that issued in cycle *m*, the top drives
``ctl_rd_en``, ``ctl_rd_addr`` and ``ctl_sel`` in cycle *m+1*. The lane
registers them at edge *m+2*. The read address goes through the collar to
the macro, which samples it at edge *m+3*. The select is registered once more
at edge *m+3* and steers the crossbar in cycle *m+3*, and the operand is
registered at edge *m+4*.

==================== ===== ============================ =================================================
Port                 Dir   Width                        Description
==================== ===== ============================ =================================================
clk, rst_n           in    1                            Core clock and the top's synchronised core reset
test_mode, scan_en   in    1                            Test controls
scan_in, scan_out    in,   4                            The lane's scan chains
                     out
ctl_rd_en            in    8                            Read enable of macro *m*
ctl_rd_addr          in    48                           Word address of macro *m* in bits 6m+5:6m
ctl_sel              in    50                           Select of operand *o* in bits 5o+4:5o
mbist_active         in    1                            BIST mode: the collars drive the macros
mbist_clear          in    1                            Clears the fail bits
mbist_write          in    1                            Write the pattern to all macros
mbist_read           in    1                            Read and compare all macros
mbist_addr           in    6                            Word of the BIST operation
mbist_data           in    2                            ``{checkerboard, value}`` of the pattern
mbist_fail           out   8                            Sticky fail bit of macro *m*
opnd_*               out   64                           The lane's slice of each operand
wb_<s>_valid, _tag,  in    1, 8, 64                     The lane's slice of each write-back port
_data
==================== ===== ============================ =================================================

Operand *o* is numbered as in ``isu_pkg``: MAC0 a, b, c, MAC1 a, b, c, ALU a,
b, PERM a, b.

The write-back ports are registered at the lane's east edge. For each bank,
the bank write multiplexer takes the lowest slot whose registered valid is
set and whose tag names the bank (``tag[1:0]``), and writes word
``{tag[7:6], tag[5:2]}`` of both macros of the bank, with the write mask all
ones. Write-back is ignored in reset and while ``mbist_active`` is high.

BIST collar
~~~~~~~~~~~

The BIST operation of cycle *k* is registered at the lane input at edge
*k+1*. While ``mbist_active`` is high the collar drives both ports of its
macro from it: a write puts the pattern of ``mbist_data`` at ``mbist_addr``
at edge *k+2*, and a read reads it at edge *k+2*. In cycle *k+2* the collar
compares the read data with the expected pattern and sets its fail bit at
edge *k+3* on a mismatch. The compare is a load on the read path, which
already carries the macro access and the bank select, so the collar adds an
XOR and a reduction tree beside the crossbar and nothing in its path.

Pattern bit *i* of word *w* is ``value XOR (checkerboard AND (i[0] XOR w[0]))``.

Register-file macro model
~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's model of ``fakeregfile_64x64`` has the wrong ports, so we use our
own (tb/fakeregfile_64x64.sv), with the ports of the kit's LEF and Liberty:
``rclk``, ``ren_in``, ``raddr_in[5:0]``, ``rdata_out[63:0]``, ``wclk``,
``wen_in``, ``waddr_in[5:0]``, ``wdata_in[63:0]``, ``wmask_in[63:0]``. On a
rising ``rclk`` with ``ren_in`` high it reads the word into ``rdata_out``,
which holds it until the next read. On a rising ``wclk`` with ``wen_in`` high
it writes the bits selected by ``wmask_in``. A read of a word that is written
at the same edge returns X. A bench can make one bit of one macro stuck
through variables of the package ``fakeregfile_fault`` in the same file, to
show a BIST failure.

Clocks, resets and modes
------------------------

``clk`` runs the queues, scoreboards, merger, lanes and the BIST controller.
``ring_clk`` is a 100 MHz clock, asynchronous to ``clk``, and runs only the
ring and the ring side of the crossings. Nothing else crosses between them.

========== ================================================ ===============================
Mode       Static pins                                      Clocks
========== ================================================ ===============================
``func``   ``test_mode`` 0, ``scan_en`` 0, ``mbist_mode`` 0 ``clk`` 1017.25 or 904.22 ps,
                                                            ``ring_clk`` 10 ns
``bist``   ``test_mode`` 0, ``scan_en`` 0, ``mbist_mode`` 1 ``clk`` 1017.25 or 904.22 ps,
                                                            ``ring_clk`` 10 ns
``shift``  ``test_mode`` 1, ``scan_en`` 1                   ``clk`` 10 ns,
                                                            ``ring_clk`` 10 ns
========== ================================================ ===============================

Each reset is asserted asynchronously and released through a two-stage
synchroniser (``isu_reset_sync``) in its own domain, which ``test_mode``
bypasses so that scan controls every flip-flop. The lanes take the
synchronised core reset from the top.

Ring node
~~~~~~~~~

The ring node keeps one three-byte buffer, whose head byte is also the
``ring_out_data`` register. The node is either receiving (``ring_in_ready``
high) or sending (``ring_out_valid`` high), and after a ring reset both are
low for one cycle before it receives.

========= ====== ======================== =====================================
State     Count  Event                    Next
========= ====== ======================== =====================================
Receive   0      byte with ``first``      head taken, count 1
Receive   0      byte without ``first``   dropped
Receive   1      byte                     address taken, count 2
Receive   2      byte                     message carried out or rewritten,
                                          then Send with count 0
Receive   any    byte with ``first``      new message, count 1
Send      0 to 2 byte taken downstream    buffer shifts; after the third byte,
                                          Receive with count 0
========= ====== ======================== =====================================

In the cycle the last byte arrives, a request with hop 0 is carried out and
turned into its response, a request with a higher hop has it decreased, and
a response is left as it is. CTRL and SCRATCH live in the ring domain.
STATUS and MBIST_FAIL are read from a mirror of the core's status, and read as
0 (STATUS as 0x01) while the ring's core-in-reset flag is high. That flag is
the ring's synchronised copy of ``rst_n``, or'ed with a "not configured" bit
that comes with the status. A configuration transfer is owed after a ring
reset, after a write of CTRL or ERR_CLEAR, and for as long as the flag is
high. An ERR_CLEAR write sets a clear bit that travels once with the next
configuration word, so no reset repeats it, and a ring reset before it
reaches the core cancels it.

Crossings
~~~~~~~~~

Configuration goes from the ring to the core (5 bits), and status from the
core to the ring (70 bits), each through ``isu_cdc_handshake``: a holding
register with no reset, a request level that is synchronised into the other
domain, and an acknowledge level that is synchronised back. The sender loads
the holding register only while its request and the synchronised acknowledge
are both low, and the receiver takes it in the cycle after its synchronised
request rises. The core sends its status again every time the handshake goes
idle, about every four ring cycles.

================================ =================== ==========================================
Signal                           From, to            Structure
================================ =================== ==========================================
``rst_n``                        pin, ``clk``        ``isu_reset_sync``
``ring_rst_n``                   pin, ``ring_clk``   ``isu_reset_sync``
``rst_n``                        pin, ``ring_clk``   ``isu_reset_sync``, the ring's view of a
                                                     core reset
``mbist_start``                  pin, ``clk``        ``isu_sync`` with no reset, then edge
                                                     detection
``mbist_mode``                   static pin, ``clk`` one register; changes only in reset
request of each handshake        sender, receiver    ``isu_sync``, reset value 1
acknowledge of each handshake    receiver, sender    ``isu_sync``, reset value 1
holding registers                sender, receiver    taken under the synchronised request
================================ =================== ==========================================

The receiver's request synchroniser resets to 1, so a receiver in reset
acknowledges at once and the sender cannot load while it is down, and the
receiver ignores a request that is already high when it leaves reset. The
sender's acknowledge synchroniser also resets to 1, so after its own reset the
sender waits for a low acknowledge before it loads.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

*T* is the ring period, 10 ns, about ten core cycles at either grade (9.8
and 11.1).

``rst_n`` must stay low for at least 3\ *T*. A core reset drops the status
request at once, but the ring's first synchroniser stage may have sampled it
high just before, so the ring can still take that last transfer at its third
edge after the fall. The mirror's "configured" bit is held low from the fall
of ``rst_n`` until two ring edges after its rise, so with 3\ *T* the
configured bit always comes from a transfer loaded after the reset. The core
reloads its holding register only three cycles after its own release, which
the same window covers. The core's two-stage release takes two core cycles.

``ring_rst_n`` must stay low for at least 2\ *T*. Every ring flip-flop resets
at once. After the release the ring's acknowledge synchroniser starts at 1, so
the ring cannot load for two ring edges, and by then the core has long seen
the request fall, which takes it three core cycles. The status handshake is
safe for any length because a ring receiver in reset acknowledges at once.
Two ring periods make sure that at least one ring edge passes with the reset
asserted, so the neighbours see ``ring_in_ready`` and ``ring_out_valid`` low,
and that the release passes through both synchroniser stages.

Test
----

Every flip-flop is on a scan chain, and the RTL has the scan ports but no
chains: flip-flops are swapped for scan flip-flops after the floorplan and
stitched by placement after a first global placement. Chains hold at most
400 flip-flops, lie within 10% of each other in length over both levels, and
never mix the two clocks. The ``ring_clk`` domain has 128 flip-flops, all on
one chain, so that chain sets the length of every other. With the first
synthesis counts (1,856 flip-flops per lane at a forwarding depth of 3, and
2,664 ``clk`` flip-flops in the top) we get the following.

============== ====== ==================== ==================
Part           Chains Flip-flops per chain Scan ports
============== ====== ==================== ==================
Each lane      15     about 124            ``15*L`` to ``15*L+14``
Top, ``clk``   21     about 127            120 to 140
Top, ring      1      128                  141
============== ====== ==================== ==================

The spread is 4%, inside the 10% limit, and a chain shifts in 128 cycles.
Each chain of the top takes a band of flip-flops from the south, and within
the band the flip-flops behind each clock gate follow each other, so that
neighbours in a chain share their clock's path down to the gate. Mixed, the
four threads' queues, whose gates part near the root, left neighbours
11.7 ps of common clock path and their scan inputs needed 2,536 hold buffers
(*Hold buffers and clock trees of release 1.1*).
Clock gates are the ``isu_clock_gate`` wrapper, whose test enable is
``test_mode``. The reset synchronisers are bypassed in ``test_mode`` through
a kit AND-OR cell, so that the raw reset reaches no flip-flop while
``test_mode`` is low.

The first stage of a synchroniser may feed only its second stage, so no chain
ends on one. Every synchroniser is an ``isu_sync`` or ``isu_reset_sync``, whose
first stage is the flip-flop ``meta``, and the stitching step finds first
stages by that name. The top holds eight: the three reset synchronisers, the
BIST start's, and the request and acknowledge of each of the two handshakes;
the lanes hold none. ``scripts/check_sync_stages.py`` finds the first stages
from the netlist's structure instead, as the flip-flops whose data reaches an
asynchronous input or a register of the other clock through logic alone, or
whose reset comes from an asynchronous input through buffers alone and whose
data comes from no flip-flop reset so. It fails unless they are exactly the
flip-flops that the name finds and there are eight of them. It reads the
holding registers as qualified crossings, follows a reset synchroniser's test
bypass through its synchronised input alone and the scan path not at all, and
it runs on the synthesised top in CI and on both final netlists in ``make
top-checks``.

Memory BIST
~~~~~~~~~~~

The controller sits in the top, at the north end of the west column, and
broadcasts one operation per cycle to all 64 collars: write or read, word
address and pattern. March C- is ten operations per word, so one background
over 64 words takes 640 cycles and the two backgrounds 1,280. With the
synchroniser on ``mbist_start`` and the pipeline to the collars the run takes
about 1,290 cycles against the limit of 15,000. Each collar compares read data
with the pattern and keeps a sticky fail bit, which the ring reads.

Floorplan
---------

The outline is three times as tall as it is wide, and the lanes' east pins
set its height. We derive it in this order from the first full layout (the
scripts that do it are ``flow/isu_lane/floorplan.tcl`` and
``flow/isu/floorplan.py``).

1. A lane holds 1,692 um2 of synthesised cells and 1,873 um2 of macros. The
   routed cells, taps included, came to 1.36 times the synthesised area
   (scan multiplexers, about 1,800 hold buffers on the port registers and
   the macro inputs, port buffers and repair). Sized for exactly that, the
   lane left 15 router violations beside the macros, so we size for 1.40
   times. At 52% utilisation of that routed content the core needs
   8,158 um2, and the routed lane comes to 51.4%.
2. A lane's east edge carries 932 pins: 896 operand and write-back data pins
   and the 36 write-back valid and tag pins. On every second track of M4
   (48 nm pitch) and M6 (64 nm pitch), less the M6 tracks under the supply
   straps, and filled to 90%, they need 61.0 um, more than the 57.7 um that
   the area would give at an aspect of 2.5. The lane core is therefore 228
   rows (61.56 um) tall, and the lane is 134.676 x 62.640 um. The pins lie
   at about 15 per micron.
3. Eight lanes, six 3.024 um channels, the 11.856 um middle channel between
   ``u_lane3`` and ``u_lane4`` and a 5.9 um north strip make 537.03 um. The
   die is 179.01 x 537.03 um. The lanes stand at x = 40.07 um, which leaves a
   40.1 um west column and a 4.27 um east strip.

======================== ====================== ===========================================
Region                   Size (um)              Contents
======================== ====================== ===========================================
Die                      179.01 x 537.03        3:1
Lane                     134.676 x 62.640       eight, all R0, ``u_lane0`` at the south
Channels                 3.024                  six, between neighbouring lanes
Middle channel           11.856                 slot control eastward, write-back tags,
                                                the east registers
West column              40.1 wide              packet ports and queues, scoreboards and
                                                merger, the dispatch trunk, clock trunk,
                                                ring and BIST controller at the north end
East strip               4.27 wide              a buffer for every east port, the tag
                                                fan-out, taps in every row
North strip              5.9 tall               ring, clock, scan and BIST ports
======================== ====================== ===========================================

The west column is wider than the plan's estimate of 18 um because the
lanes came out narrower (135 um against 156 um) while the pins fix their
height, so the 3:1 outline leaves it more room than the top's cells need.
Inside a lane the eight macros stand in two staggered rows in the west 55%
of the core, port 0 of each bank against the south edge and port 1 against
the north edge, 9.85 um apart, each mirrored so that its pins face east. An
earlier spread over 4 to 66% of the width overflowed 29 tracks beside the
eastmost macros (*Lane: first synthesis and placement*).

Power grid
~~~~~~~~~~

A lane has M1 rails, M5 and M6 straps and its supply pins on twelve M6
straps of each rail across its width. The top adds M7 pairs (0.544 um
straps, 0.48 um apart), which meet the lanes' M6 pins through V6 cuts at
80 nm, and an M8 and M9 mesh of 2 um straps at 6 um, with the block's pins on
M9. Sign-off's drop analysis sees a lane through its abstract and draws the
whole lane's current (91 mA a rail at 983.04 MHz in release 1.3) from the
middle of each M6 pin, so the grid feeds the lanes' centre line
(x = 107.406 um):

* one M7 pair stands over the centre line, 0.512 um each side of it, with a
  second strap of each rail 1.536 um away on the other side;
* the other pairs follow at a pitch near 10.8 um (10.675 um) into the west column, as near its edge as
  the pitch allows, each 2.5 um clear of the lanes' edges, and one pair
  stands in the middle of the east strip;
* the bumps of the core above stand on a 35.8 um grid, VDD and VSS
  alternating, with one column over the lanes' centre line.

The 3% static drop is shared as 0.7% inside a lane and 2.3% in the top
(*Top: static IR drop at the lanes' supply pins*).

Lane port budgets
~~~~~~~~~~~~~~~~~

A lane is closed once on its own budgets and placed eight times, so its
budgets are the contract between the lane and the top. The latest arrival is
the share of the cycle that the top takes before the pin, and the earliest
arrival is the soonest the top may deliver after the clock edge, which the
lane's hold repair pads for. Both count from the clock at the lane's
reference register, the register nearest the lane's mean clock arrival:
static timing takes that clock early for a -min and late for a -max.

We took each budget from what the top really delivers. Three layouts of the
top (release 1.0 and two built against lanes with new budgets) were timed
flat over all eight lanes in every mode at SS and FF, and they differed by up
to 40 ps at a pin group. Each latest budget is the latest of them plus 10 to
45 ps, as far as the lane's own setup allows, and each earliest budget the
earliest less 10 to 15 ps. One lane
layout must hold the whole window from the earliest lane to the latest, so an
earliest budget below what any lane sees costs hold buffers that squeeze the
setup of the same path.

This gave release 1.3's budgets at 983.04 MHz. The constraints keep each
latest budget as its share of the cycle and each earliest budget in ps, and
section Speed grade 1105.92 MHz gives both at each grade.

====================================== ===== ===============================================
Lane ports                             Dir   Driven from
====================================== ===== ===============================================
``ctl_sel*``                           in    the dispatch logic after the bundle register,
                                             then up to 270 um of the west column
``ctl_rd_*``                           in    the dispatch logic and the west column
``mbist_*`` inputs                     in    the BIST controller at the north end
``rst_n``                              in    the core reset synchroniser
``mbist_fail*``                        out   to the status register at the north end
``wb_*_data*``                         in    the top's write-back budget, its port buffer
                                             and the east strip
``wb_*_valid``                         in    the fan-out from the middle channel along the
                                             east strip, up to 270 um
``wb_*_tag*``                          in    as the valids
``opnd_*``                             out   the top's operand budget, one east-strip buffer
                                             and its wire
``scan_in*``, ``scan_out*``            both  in ``shift`` the top's scan ports, 2 ns
                                             outside, and the west column
``test_mode``, ``scan_en``             in    held by case analysis in every mode
====================================== ===== ===============================================

The top keeps the budgets in two ways. Its copies of the lane's
timing views hold every setup arc at a budgeted pin to at least the latest
budget (the period less the setup uncertainty, the late latency of the
reference register and the budget), so the top's own repair delivers no later
than the budget. On the derivative the copies also hold the clock-to-output
arcs of every budgeted output (``mbist_fail*``, ``opnd_*``, ``scan_out*``)
no earlier than the period less the setup uncertainty and the budget after
the early clock at the reference register, each through a parallel copy of
the lane's arc, so that the top's repair gives its path from the pin no more
than the budget; setup reads the latest of parallel arcs and hold the
earliest, so hold still reads the lane's own arcs. The 3:1 outline's views
hold the input budgets alone, and its layouts keep the output budgets by
their margin. The earliest budgets are not built into the views, because
the lane pads its own hold 5 ps beyond them and a view raised to the budget
would only add hold buffers at the top. They hold by their margin below what
the top delivers, which the check below confirms. ``make flat-timing`` checks every pin of all eight lanes in
``func``, ``bist`` and ``shift`` at SS and FF against the budgets as the
lane's sign-off read them (*Lane budgets kept by the top*).

Lane clock latency in the top's tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's clock tree treats each lane's ``clk`` pin as a sink with an
insertion delay, which it takes from the top's own copies of the lane's SS and
FF timing views. ``make top-lane-views`` times the routed lane alone, in one
session for each corner, and takes the mean clock latency of the registers on
its port paths (the capturing registers of ``wb_*`` and ``ctl_*`` and the
launching registers of ``opnd_*``), each midway between early and late as the
port budgets take it. For the lane of release 1.1 that is 177.6 ps at SS and
108.9 ps at FF. It writes that latency, plus 20 ps at SS scaled by the
insertion at FF, into the clock tree path tables of the ``clk`` pin in the
copies, and the tree step balances each lane's pin plus that latency against
the top's registers. The same session takes the early and late latency of
the lane's reference register, which the copies' setup arcs use for the
lane's budgets (section Lane port budgets).

The extra 20 ps is there because the lanes' pins already sit at the least
latency the trunk can reach them with, down from the clock port at the north
edge, and the tree builder then brings the top's registers up to the lanes
only to within its skew limit. With the latency alone, the top's registers came
out 19 ps before the lanes' at SS, and since the lanes hold five in six of all
registers, the mean over both levels follows the lanes. Sign-off counts the
budgets from the top's registers alone, so the two means differ by as much.
In release 1.1 the top's registers come out 3.5 ps after the mean of both
levels at SS (425.5 ps against 422.0 ps) and 0.4 ps before it at FF, and the
worst port register of both levels lies 16.3 ps from that mean (``make
flat-timing``). Sign-off and flat timing read the same 425.5 ps for the top's
registers, because flat timing reads sign-off's extraction
(*Top: one clock reference for the port budgets*). The tree step prints each lane's pin
arrival against the top's mean at both corners (``lane clock:`` lines in its
log), and flat timing prints each lane's pin and register mean and the top's
register mean, and checks every port register against the mean.

Hold repair
~~~~~~~~~~~

Every hold repair of both levels pads only the ends that miss its margin;
left to itself the layout tool also pads ends that already meet it, which
put in most of release 1.1's 27,626 hold buffers (*Hold recovery for release
1.2*). Each level ends with an ECO round on its routed, filled layout that
repairs hold on the layout tool's extraction, read back from a SPEF file, to
5 ps. Sign-off's extraction read hold at most 4.0 ps lower than that at the
ends near the margin in the tuning runs (``scripts/hold_spread.py``), so 5 ps
covers it, and the constraints' 8 ps of hold uncertainty come on top. In
release 1.2 one end of the top read 4.6 ps lower and met hold by 0.5 ps. The repairs before
routing aim at the same 5 ps as the estimate of each stage would see it: the
lane's estimates are about even with sign-off, so its earlier stages repair
to 5 ps; the top's read hold lower than sign-off at the ends near the margin,
by a median of 6.2 ps on placement and 14.8 ps on the global route, so its
tree stage repairs to -1.2 ps and its global-route stage to -9.8 ps, and its
ECO does the rest.

Each register-file macro takes its clock from its own BUFx12f beside its
clock pins, fed from the net that feeds the nearest register leaf, so that
it is clocked with the registers around it. The BUFx4 of release 1.1 took
70 ps at FF into the macros' 50 fF and put them 22 to 29 ps after the
registers. The nets that feed the macros' buffers take five or six of their
2.3 fF inputs after the tree is sized, so their drivers become BUFx24, and
the lane's tree bounds its wires to 50 um (the top's to 60 um). Without
these, release 2.1's first layout read up to 68.7 ps of clock slew at SS in
the lanes and 63.2 ps at the top.

Speed grade 1105.92 MHz
-----------------------

The SoC's faster bin runs ``clk`` at 1105.92 MHz, nine times the 122.88 Msps
sample rate, which is a period of 904.22 ps. It takes the block as a
drop-in, with the same outline, pins and pin order and the same function
cycle for cycle. We build one layout of both levels for both grades. The
flow times the faster grade (``CORE_PERIOD`` 904.22 ps), and each level is
signed off at both, at 983.04 MHz under the sign-off configurations
``isu_lane`` and ``isu`` and at 1105.92 MHz under ``isu_lane_1106`` and
``isu_1106``. Release 2.0 builds both levels afresh from the current RTL. The
lane keeps its outline of 134.676 x 62.640 um, and the top's outline, which
follows from it (section Floorplan), stays release 1.3's.

Both constraint files take the period in ps as ``CORE_PERIOD``, and every
figure below that follows from it is derived again here. Some things do not
follow the period and stay as they are: the ring clock and scan shift at
100 MHz, 30 ps of setup and 8 ps of hold uncertainty, 5% OCV with 10% on the
macros (which have a typical view only), and every latency and count in
cycles. The throughput target grows with the clock, from 3.9 to
4.3875 G operations/s.

Interface budgets
~~~~~~~~~~~~~~~~~

Each budget of the block's ports keeps its share of the cycle. The share is
release 1.3's budget over 1017.25 ps, given to 0.01%, and the constraints
round the period times the share up to 0.1 ps, so that no budget falls below
its share. For example, the packet inputs get 39.33% of 904.22 ps, which is
355.63 ps and becomes 355.7 ps. At 983.04 MHz the rounding gives each of
these ports 0.1 ps more than release 1.3 did (400.1 against 400 ps for the
packet inputs), because 0.01% of that cycle is already 0.1 ps. The BIST
status outputs had 500 ps of the 983.04 MHz cycle and keep it as a share in
the same way.

========================================== ======= ============ ============
Figure (ps)                                Share   983.04 MHz   1105.92 MHz
========================================== ======= ============ ============
``clk`` period                                     1017.25      904.22
``pkt<t>_valid``, ``pkt<t>_data`` in       39.33%  400.1        355.7
``pkt<t>_ready`` out                       44.24%  450.1        400.1
``opnd_*``, ``slot_<s>_*`` out             45.22%  460.1        408.9
``wb_<s>_valid``, ``_tag``, ``_data`` in   54.07%  550.1        489.0
``mbist_done``, ``mbist_pass`` out         49.16%  500.1        444.6
Ring ports, on ``ring_clk``                        4000         4000
Scan ports in ``shift``                            2000         2000
Crossings and asynchronous inputs, bound           1017.25      904.22
========================================== ======= ============ ============

The ring and scan budgets belong to 10 ns cycles that do not change. The
crossings between the clocks and the asynchronous inputs are bounded by the
shorter of the two periods, which is the core clock's at both grades.

Lane budgets at both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane's latest budget splits the cycle between the top and the lane. It
keeps its share too, and at the faster grade both sides lose the same 11.1%
of their time. The shares are release 1.3's budgets over 1017.25 ps, rounded
up to 0.1 ps as at the top, and at 983.04 MHz five of them come out 0.1 ps
above release 1.3's. The earliest budget is the soonest that the top's wires
and cells deliver after the edge. The period does not change that, and the
budget stays in ps. Lowered with the period it would only make the lane pad
hold that the top never asks for, and those buffers would squeeze the setup
of the same paths (section Lane port budgets). In ``shift`` the scan ports
keep their budgets of the 10 ns cycle.

============================================ ===== ======= ========== =========== ========
Lane ports (ps)                              Dir   Share   Latest at  Latest at   Earliest
                                                           983.04 MHz 1105.92 MHz
============================================ ===== ======= ========== =========== ========
``ctl_sel*``                                 in    83.56%  850.1      755.6       45
``ctl_rd_*``                                 in    85.52%  870.0      773.3       60
``mbist_*`` inputs                           in    74.71%  760.0      675.6       40
``rst_n``                                    in    64.88%  660.0      586.7       60
``mbist_fail*``                              out   66.85%  680.1      604.5       0
``wb_*_data*``                               in    72.75%  740.1      657.9       -5
``wb_*_valid``                               in    80.61%  820.1      728.9       20
``wb_*_tag*``                                in    83.56%  850.1      755.6       20
``opnd_*``                                   out   55.05%  560.0      497.8       0
``scan_in*``, ``func`` and ``bist``          in    58.98%  600.0      533.4       17
``scan_out*``, ``func`` and ``bist``         out   58.98%  600.0      533.4       0
``scan_in*``, ``shift``                      in            2840       2840        17
``scan_out*``, ``shift``                     out           2800       2800        0
``test_mode``, ``scan_en``, flow only        in    58.98%  600.0      533.4       0
============================================ ===== ======= ========== =========== ========

``make flat-timing`` checks every pin of all eight lanes at each grade,
against the budgets that the lane's sign-off of the same grade read.

Margins
~~~~~~~

=================================== ========== =========== ==============================
Margin (ps)                         983.04 MHz 1105.92 MHz Rule
=================================== ========== =========== ==============================
Port registers off the mean arrival 50.8       45.2        5% of the period, rounded down
Macro functional paths, setup       50         50          specification, kept in ps
Hold repair, lane's ECO             5          5           kept in ps
Hold repair, top's ECO              12         12          kept in ps
Hold repair before routing, lane    5          5           kept in ps
Hold repair, top's tree stage       -1.2       -1.2        kept in ps
Hold repair, top's global route     -9.8       -9.8        kept in ps
Setup kept by the lane's ECO        5          5           kept in ps
Clock slew at every clock pin       60         60          kept in ps
=================================== ========== =========== ==============================

Sign-off holds every register on a port path within 5% of the period of the
mean clock arrival that the budgets count from, and our flat check holds the
port registers of both levels to the same figure, rounded down to 0.1 ps
to stay within 5%. That gives 50.8 ps and 45.2 ps, where release 1.3 rounded
to the nearest and used 50.9 ps. Both grades share one tree, and the faster
grade's 45.2 ps is the one that binds.

The 50 ps of setup slack on the macros' functional paths is the
specification's figure. It covers the macros' estimated timing, whose error
does not shrink with the cycle. We keep 50 ps at both grades, and ``make
lane-checks`` checks it at both periods.

Hold compares a launch and a capture at the same clock edge, so the period
does not enter it. The repair margins cover the gap between the layout
tool's extraction and sign-off's at the ends near the margin, and the bias of
the estimates before routing (section Hold repair). Both come from wires and
cells and are the same at any clock, and the margins stay as they are in ps.
The repairs run once, in the flow at 904.22 ps, and sign-off then judges the
layout they leave at both grades. The top's ECO aims at 12 ps, not 5: at 5
ps sign-off read hold at FF 1.1 ps short at the lanes' write-back data pins,
and flat timing read the packet inputs 7.8 ps below the top's own sign-off
(*Speed grade 1105.92 MHz: timing work*).
The lane's ECO keeps only 5 ps of setup in hand, not the 20 ps of its earlier
stages, because at 904.22 ps it left hold misses at the write-back tag
registers rather than spend those 20 ps.

The 60 ps limit on clock slew bounds the edge at every clock pin of both
levels, the lanes' trees and macro clock pins included. It is not a share of
the cycle and stays at 60 ps. The trees keep their own aims of 45 ps at the
top and 50 ps in a lane.

The top's ECO also keeps 5 ps of setup in hand at SS. Its stages read the
constraints on their wires, as sign-off does, so that the port budgets count
from the same reference register; read before the wires, the first layout
of release 2.1 timed a packet input 9 ps better than sign-off did.

Power and IR drop
~~~~~~~~~~~~~~~~~

Switching power grows with the clock at the same activity per cycle. The
macros' power estimate of 1.5 mW at 983.04 MHz becomes 1.6875 mW at
1105.92 MHz (9/8 of it). Sign-off's power run at the faster grade runs the
bench's ``workload`` at that grade's period (``+period_ns=0.90422``), and
its activity is counted per 904.22 ps cycle. Leakage does not grow with the
clock, and the block's mean current grows by a little less than 9/8.

Static drop follows the mean current. The limits stay as they are, 0.7% in
a lane, 2.3% in the top and 3% over both levels, and the faster grade has
the least margin. Release 1.3's drops on VDD, scaled by 9/8, would come to
0.53%, 2.21% and 2.74%, which is inside the limits with 0.09 points to spare
at the top. The drops of the new layout at both grades are measured by
sign-off (see the release 2.0 record), and so are its setup, hold, port
register and slew figures.

Derivative on a 4:1 outline
---------------------------

The small-cell SoC takes the same core in a taller tile, whose execution slots
present their pins over an east edge of about 620 um. The derivative keeps
the RTL, the bench, the ports and the east pin order, and every budget, mode,
margin and limit of the 3:1 design at 983.04 MHz. Only the outline changes,
and with it the places of the lanes, macros, pins, bumps and straps and the
clock trees. The faster grade is not a target. Its sign-off configurations are
``isu_lane_tall`` and ``isu_tall``, and its builds sit in ``build/isu_lane_tall``
and ``build/isu_tall``.

The flow takes the outline as an input. Each outline has a design
configuration (``designs/outline_base.mk`` for release 2.0's 3:1 outline,
``designs/outline_tall.mk`` for the derivative) that gives the lane's outline
and macro span, the top's aspect, the bump pitch, the spare grids and the
speed grades, and ``make OUTLINE=tall`` builds the derivative. The
floorplan, pin, grid, bump and clock scripts derive every place from those
figures and from the lane's abstract, and find lanes, macros and pins by
query, so no script is copied per outline. With ``OUTLINE=base`` the flow
writes release 2.0's outline and bumps unchanged.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We size it in the same order as the 3:1 outline, from release 2.0's routed
lane (the floorplan check of commit c153fc6's lane: 50.6% of a 132.52 x
61.56 um core, 4,128 um2 of cells and macros).

1. Lane origins stay on the 0.192 um grid that the M4 (48 nm) and M6 (64 nm)
   tracks share, so that every lane's east pins sit on the top's tracks. A
   lane of 270 rows (72.90 um) with a 3.0 um channel rounds up to a pitch of
   396 steps (76.032 um), which leaves 3.132 um channels. The middle channel
   rounds down to 442 steps (84.864 um), 11.964 um, inside the 12 um limit.
   Eight lanes then stack to 613.956 um. A lane of 73 um, as an earlier sum
   had it, gives a pitch of 395.44 steps and puts lanes 1 to 7 off the grid.
2. The lane core is 266 rows (71.82 um), 10.26 um taller than release 2.0's.
   We keep its core area, 113.616 x 71.82 um (8,160 um2 against 8,158 um2),
   so that the routed content and its growth from synthesis carry over: the
   lane comes to 50.6%, inside the specification's 52% +/- 2. The lane is
   115.776 x 72.900 um, 8,440 um2 against the limit of 8,610 um2.
3. Release 2.0's macros do not overlap in height: port 0 of each bank sits
   against the south edge of the core (y 0.58 to 28.58 um) and port 1 against
   the north edge (34.03 to 62.03 um), 5.46 um apart, at an x pitch of
   9.655 um over 4% to 55% of the width. The derivative keeps the stagger and
   the edges, so the rows stand 15.73 um apart and leave a band across the
   whole width for the data that crosses the lane. The macros' east bound is
   set so that the crossbar and the east registers keep release 2.0's area
   (3,153 um2 against 3,157 um2), at 54% of the width. The first macro
   stands at 5% (x = 6.76 um), 3.7 um in from the core's edge, so that a
   spare cluster fits beside it and reaches the core's south-west corner.
   The x pitch is then 7.953 um. Scaling release 2.0's x spread to the
   narrower lane would have taken about 20% of the crossbar's area.
4. A lane's 932 east pins spread over the 71.82 um core at 13.0 per micron,
   against 15.1 in release 2.0, on the same every-second-track slots of M4
   and M6.
5. The die is four times as tall as it is wide and on the row grid. With the
   5.4 um north strip at least, the narrowest width is 154.98 um (574 rows),
   which leaves a 34.94 um west column and a 4.27 um east strip, and the die
   is 154.98 x 619.92 um (96,075 um2 against 96,140 um2), with a 5.96 um
   north strip. The west column holds 21,450 um2, against 21,640 um2 of
   release 2.0's 40.1 um column, for 2,790 um2 of the top's synthesised
   cells.
6. The supply bumps are the core's, 16 um pads on its 35.8 um grid, with
   VDD and VSS alternating. The columns count from the one over the lanes'
   centre line (x = 92.83 um), which puts the others at 21.23, 57.03 and
   128.63 um, every pad inside the die, and 17 rows centred on the height.
   That lands 68 bumps (34 of each rail) against release 2.0's 75, each
   feeding about 10% more area. A column lost to the offset would leave 51.
   Scaled from release 2.0's 1.97%, the top's drop comes to about 2.17%
   against its 2.3% share. The M8 and M9 mesh of release 2.0 (2 um straps at
   6 um, two thirds of each layer) is kept, and sign-off's drop analysis of
   the first layout decides whether it needs more.

========================== ====================== ====================== ===================
Figure                     Release 2.0 (3:1)      Derivative (4:1)       Rule
========================== ====================== ====================== ===================
Die (um)                   179.01 x 537.03        154.98 x 619.92        aspect, row grid
Lane (um)                  134.676 x 62.640       115.776 x 72.900       core area kept
Lane core rows             228                    266                    lane on the grid
Lane pitch (um)            65.664                 76.032                 0.192 um steps
Channels (um)              3.024, middle 11.856   3.132, middle 11.964   at most 12
West column (um)           40.07                  34.94
East strip (um)            4.27                   4.27
North strip (um)           5.91                   5.96                   at least 5.4
East pins per micron       15.1                   13.0
Macro x pitch (um)         9.655                  7.953                  crossbar area kept
Gap between macro rows     5.46                   15.73
Bumps                      75 (5 x 15)            68 (4 x 17)            core's 35.8 um grid
========================== ====================== ====================== ===================

Paths that grow
~~~~~~~~~~~~~~~

The paths that run east and west (slot control in the middle channel, the
tag return from the east strip, the operands leaving each lane) get about 13%
shorter with the narrower die. The vertical ones grow. The merge decision and
the dispatch trunk reach the farthest lane's west edge about 310 um from
mid-height, against 268 um. The write-back tag fan-out in the east strip runs
about 307 um from the middle channel to ``u_lane0``, against 266 um, and the
lane's worst hold end is already at those tags. The BIST broadcast and the
core reset release reach ``u_lane0`` from wherever the placement puts the
BIST controller and the reset synchroniser, up to about 620 um from the north
end, and the clock tree, fed from the north edge, reaches 83 um further south.
Release 2.0's top met 983.04 MHz by 81.8 ps and flat hold by 3.1 ps at FF, so
we expect setup to close by placement and the tree alone, and hold to need
the repair margins checked. Flat timing of ``isu_tall`` in ``func`` and
``bist`` at SS and FF checks the lanes' budgets at every lane pin, the BIST
broadcast to ``u_lane0`` among them.

Lane budgets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative can keep release 2.0's lane budgets at 983.04 MHz, and with
them the lane's constraint file, only if its top still delivers inside them
over the longer vertical wires of the 4:1 outline (*Jinzhou-ISU
architecture*, section Derivative on a 4:1 outline). We estimate what it
delivers from release 2.0's flat timing at 983.04 MHz (``make flat-timing``
on commit c153fc6's layouts), which reports every pin of all eight lanes in
``func``, ``bist`` and ``shift`` at SS and FF. For each pin group of the
budget table and each lane we take the latest and the earliest arrival over
the group's pins. For the outputs these are the top's share of the cycle
after the pin, as flat timing reports them. The ``func`` and ``bist`` tables
are the same pin for pin, and in both modes the scan ports are idle, so they
have figures in ``shift`` only. ``rst_n`` is idle in ``shift``.

The groups that run vertically grow with the distance between the lane and
the logic that drives or captures them. For the operand selects, the read
controls and the write-back valids and tags that is the middle channel
(y = 265.56 um in release 2.0). For the BIST inputs, ``mbist_fail*`` and
``rst_n`` it is the BIST controller and the reset synchroniser. The plan
puts them at the north end, but release 2.0's final top, the layout that
flat timing read, places their registers in the west column at y = 398.1 um
and 398.0 um, beside ``u_lane5`` and ``u_lane6``. The arrivals follow that
place, because ``u_lane5`` and ``u_lane6`` are the earliest lanes and not
``u_lane7``. Fitted against the distance from the north edge, the BIST inputs
and ``mbist_fail*`` reach an R² of only 0.42 to 0.71. Fitted against the
distance from the registers, they reach 0.81 to 0.95. The scan ports count
from the top's own scan ports on the north edge.

We fit each group's latest and earliest arrival per lane against the
distance from the lane's centre to its source, by least squares over the
eight lanes, at each mode and corner. The selects, read controls, valids and
tags fit well (R² 0.82 to 0.98, no lane more than 33 ps off the line). The
BIST inputs and ``mbist_fail*`` fit fairly (0.81 to 0.95, single lanes up to
96 ps off the line at SS), and so do the scan ports (0.86 to 0.95, up to
127 ps off at SS). ``rst_n`` fits poorly
(0.65 to 0.71, up to 97 ps off). It is one pin per lane fed by a buffered
tree, and ``u_lane3`` gets it 43 ps before ``u_lane4`` at SS although it lies
farther from the synchroniser.

Each lane's figure is then moved by the slope times the change in its own
distance on the derivative's outline. Its lanes are 72.9 um tall at origins
0, 76.032, 152.064, 228.096, 312.960, 388.992, 465.024 and 541.056 um, so the
middle channel is centred at 306.98 um and the north edge is at 619.92 um.
The BIST controller and the reset synchroniser stand at the north end of
the west column (613.96 um), as the architecture places them. The table
gives the worst lane of each group at the worst mode and corner, which is SS for the latest and FF for
the earliest arrival. The write-back data and the operands run east and
west and keep release 2.0's figures. With the architecture's 11.772 um
middle channel the upper four lanes sit 0.192 um lower, which moves no
figure by more than 0.3 ps. ``scripts/derive_budgets.py`` rebuilds every figure
below from the flat timing tables, the outline and the placed top.

====================================== ==== ======= ======== ====== ======== ========== ========== ====== ======== ====== ========
Lane ports (ps)                        Dir  2.0     2.0      ps/um  ps/um    Derivative Derivative Budget Budget   Margin Margin
                                            latest  earliest latest earliest latest     earliest   latest earliest latest earliest
====================================== ==== ======= ======== ====== ======== ========== ========== ====== ======== ====== ========
``ctl_sel*``                           in   701.1   72.5     0.727  0.380    727.5      74.5       850.1  45       122.6  29.5
``ctl_rd_*``                           in   726.3   81.3     0.603  0.323    748.2      83.0       870.0  60       121.8  23.0
``mbist_*`` inputs                     in   524.0   48.3     0.828  0.402    698.5      76.7       760.0  40       61.5   36.7
``rst_n``                              in   518.1   98.6     0.558  0.299    635.8      121.4      660.0  60       24.2   61.4
``mbist_fail*``                        out  568.7   25.9     1.072  0.431    794.6      83.3       680.1  0        -114.5 83.3
``wb_*_data*``                         in   614.4   5.0                      614.4      5.0        740.1  -5       125.7  10.0
``wb_*_valid``                         in   704.2   32.0     0.290  0.223    714.7      33.2       820.1  20       105.4  13.2
``wb_*_tag*``                          in   747.2   38.7     0.320  0.182    758.8      39.6       850.1  20       91.3   19.6
``opnd_*``                             out  447.2   44.7                     447.2      44.7       560.0  0        112.8  44.7
``scan_in*``, ``shift``                in   2668.2  67.9     1.012  0.340    2744.9     69.7       2840   17       95.1   52.7
``scan_out*``, ``shift``               out  2696.5  115.5    1.020  0.324    2765.2     117.2      2800   0        34.8   117.2
``scan_*``, ``func`` and ``bist``      both idle    idle                                           600.0  17, 0
====================================== ==== ======= ======== ====== ======== ========== ========== ====== ======== ====== ========

The latest margin is the budget less the expected latest arrival, and the
earliest margin is the expected earliest arrival less the budget. The
farthest lane from the BIST controller moves from 367 um to 578 um, so the
figures of the BIST inputs, ``mbist_fail*`` and ``rst_n`` are extrapolated
well beyond the distances that were fitted. Three things are left out.
Release 2.0's top was built and repaired at 904.22 ps, so at 983.04 MHz it
delivers well inside the budgets. Rebuilt at 983.04 MHz its repair only has
to reach those budgets, so the latest arrivals can come out later than the
table's, and the latest margins are what release 2.0's repair effort gives.
The derivative's clock tree reaches 83 um further south. Every budget counts
from the lane's own reference register, and in release 2.0 the lanes' clock
pins lay within 9.1 ps of each other at SS (230.3 to 239.4 ps) over the
whole stack, so we take the derivative's tree to balance the lanes as well.
The shorter east-west legs of the narrower die would lower the earliest
arrivals of the write-back data and the operands a little.

Every group but ``mbist_fail*`` keeps release 2.0's budgets at 983.04 MHz,
with the same shares and the same earliest figures, so the same constraint
file serves. Their earliest margins are 10.0 ps or more, within or above the
rule's 10 to 15 ps, and the write-back data keep the 10.0 ps that release
2.0 already had. The selects, read controls, valids, tags, write-back data
and operands keep at least 91 ps of their latest budgets, the scan inputs
95.1 ps and the BIST inputs 61.5 ps, all above the 45 ps that the rule adds
at most. ``rst_n`` keeps 24.2 ps and the scan outputs 34.8 ps of the 10 ns
cycle, both inside the rule. ``rst_n`` has the poorest fit, so the
derivative's first flat timing has to confirm it.

With the BIST controller at the north end, ``mbist_fail*`` misses its latest
budget by 114.5 ps at ``u_lane0``. A new budget from the plan's rule would be
805 to 840 ps (79.1% to 82.5% of the cycle). That leaves the lane 178 to
213 ps of the cycle for its path to the pin, against 337 ps now, and these
figures do not show whether the lane's setup allows it. The other way is to
keep the budget and place the BIST controller and the reset synchroniser no
higher than about 498 um, where every latest budget of these groups keeps
10 ps and ``mbist_fail*`` is the one that binds.

The derivative's first layout that met every other check (``top-tall-3``,
*Derivative: first layouts on the 4:1 outline*) bore the table out in
``func`` and ``bist``, where all 8,472 lane pins kept their budgets, but not
for the scan ports in ``shift``. The top took up to 2,875 ps to bring
``scan_in`` down to ``u_lane0`` and 2,864 ps after ``scan_out`` of
``u_lane1``, against 2,840 and 2,800 ps. The scaling had given 2,744.9 and
2,765.2 ps. In ``shift`` the lane has about 6.9 ns of setup to spare, so the
derivative's lane takes 2,920 ps in and 2,910 ps out, the latest plus 45 ps.
The constraint file keeps one text for both outlines and chooses these two
figures by ``LANE_OUTLINE``. The flow times the lane in ``func``, so its
layout does not change.

Release 2.0's placement put the BIST controller and the reset synchroniser
beside ``u_lane5``, not at the north end, because the placer pulls them
toward the lanes they feed, and the derivative's placement is free to do the
same. We keep the budget of ``mbist_fail*`` and with it one lane constraint
file for both outlines, and the derivative's flat timing checks it at every
lane pin.

The top's flow holds both. On the 3:1 outline its views hold only the
input budgets and it leaves the scan ports untimed, so that the scan wires
are buffered for slew alone and the path after ``mbist_fail*`` is repaired
only against the lane's own clock-to-output arc, which leaves the pin well
before the budget. On the 4:1 outline that let the scan wire to
``u_lane0``'s ``scan_in[13]`` take 952 ps through 28 BUFx2 and the wire
after its ``mbist_fail[7]`` 480 ps through twelve. So the derivative's views
hold the output budgets too (section Lane port budgets), and its flow times
the core chains' scan ports for setup at the functional period, with an
outside delay of -320 ps: the lane's 600 ps scan budget of the functional
cycle less the 920 ps that the shift budget of 2,920 ps leaves the top after
the 2 ns outside (2,910 ps out leaves 910 ps, so outputs get 10 ps more than
they need). Hold stays unchecked on the scan ports in the flow, as with the
ports idle, and sign-off's ``shift`` mode checks it. Both of the flow's checks
count from the early clock at the top's copy of the lane's pin, where flat
timing counts from the lane's own reference register, so they are stricter
than flat timing by the spread of the top's tree to the pin, about 27 ps at
SS.

Settings of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative changes seven settings of its design configuration against
release 2.0's, each for a cause found in its layouts (*Derivative: first
layouts on the 4:1 outline* and *Derivative: lane budgets held by the top*).
Release 2.0's outline keeps its own, so that its layouts stay as released.

================================ ============== ============== ==================================================
Setting                          Release 2.0    Derivative     Cause
================================ ============== ============== ==================================================
SDC read after the extraction,   no             yes            the input budgets' reference register, picked
lane's ECO                                                     before the wires, read hold at SS 6 ps better
                                                               than sign-off (*Lane hold spread at the slow
                                                               corner*)
SDC read on the wires, top's     no             yes            picked before the wires, the reference register
stages behind the tree                                         sat 113 ps after the mean at FF, and the repair
                                                               padded 6,032 hold buffers into the east strip
Top's ECO hold margin            12 ps          16 ps          the south lanes are clocked late by the tree from
                                                               the north edge, and flat hold read 2.0 ps short
Lane's scan budgets in ``shift`` 2,840, 2,800   2,920, 2,910   the scan wires from the north edge to ``u_lane0``
                                 ps             ps
Top's abstract of the lane       holes open     free tracks    a top wire ended 34 nm from a lane wire end on a
                                                closed         track between two pins (M4.S.2)
Output budgets in the top's      no             yes            ``u_lane0``'s ``mbist_fail[7]`` left 9.6 ps after
copies of the lane views                                       its budget in flat timing, the top's wire from the
                                                               pin repaired for slew alone
Scan ports timed in the flow     no             -320 ps        the scan wire to ``u_lane0``'s ``scan_in[13]``
(outside delay)                                                took 952 ps of the 920 ps that its shift budget
                                                               leaves the top
================================ ============== ============== ==================================================

The lane's grid step also narrows the M4 of fixed vias that span a macro's
96 nm supply bar (M4.W.3). That case arises only where an M5 strap crosses a
bar's end, which release 2.0's lane does not have, so the step changes only
the derivative.

Release 1.3's metal-only ECO
----------------------------

Release 1.3 added ``PKT_THREAD`` to STATUS as a metal-only ECO on release
1.2's routed top: 30 spare cells carried the change, and every mask below M1
stayed release 1.2's. Its stages, the committed digest of release 1.2's base
and the checks of the base layers stand in commit a2a6ab0, which builds
release 1.3 again with ``make signoff``; *Release 1.3* records them. From
release 2.0 on, both levels are synthesised from the current RTL and laid
out afresh, so the six flops of ``PKT_THREAD`` are ordinary registers on the
scan chains. The grid's M4 to M5 arrays are still narrowed below M5's
maximum width by a last stage (``6_2_grid``), as release 1.3's ECO did.

RTL freeze
----------

The RTL is frozen at the commit 3250551, which moved the lane's write-back valid and
tag pins straight into flops ("Lane: write-back valid and tag pins straight
into flops", the last change under ``rtl/``). It was taken through both
levels' layouts and the lane's whole sign-off run after that. A later RTL
change needs a reason from a report, a review or a failing test. Release
1.3 changes it for ``PKT_THREAD``, a change of the specification, and took
it into the layout as a metal-only ECO. Release 2.0 changes no RTL: the
faster grade is met by the layout alone.

Sizes
-----

We counted cells at the first synthesis of each level, at the slow corner
with LVT and SLVT cells, before scan, hold buffers and timing repair.

============================ =========== =========== ============
Level                        Cells       Flip-flops  Cell area
============================ =========== =========== ============
``isu_lane``, depth 2        10,572      1,516       1,440 um2
``isu_lane``, depth 3        11,986      1,856       1,698 um2
``isu`` alone, depth 2       18,216      2,752       2,516 um2
``isu`` alone, depth 3       19,565      2,792       2,706 um2
============================ =========== =========== ============

The plan's rule keeps the depth whose lane lies nearest the 19,000-cell
estimate and meets timing. Both depths met the lane's clock at synthesis
with over 500 ps to spare on the crossbar, and the top's merge decision was
within 10 ps of zero for both, so we keep ``FWD_DEPTH`` = 3. The lane is
still well below the estimate, because its crossbar is an AND-OR tree over
one-hot selects rather than a tree of wide multiplexers, so the planned size
is corrected to about 12,000 cells per lane before scan and repair. The top
is above its 15,000-cell estimate, mostly in the merger (about 6,500 cells)
and the scoreboard (about 4,300), and is corrected to about 19,600 cells plus
its port buffers. At placement the top had 7,921 port buffers, counted apart.
Both stay well inside the specification's cell limits (38,000 for the lane,
30,000 for the top).
