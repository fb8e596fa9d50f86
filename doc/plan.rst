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
983.04 MHz (1017.25 ps), eight times the 122.88 Msps NR sample rate, and we
build in ASAP7.

What the ports and registers do is in the interface document
(doc/interface.rst). This plan says how we build it, cycle by cycle, and
derives the sizes and margins.

Targets
-------

================================ ===========================================
Item                             Target
================================ ===========================================
Core clock                       983.04 MHz at SS, 0.63 V, 100 C, 5% OCV;
                                 hold also at FF. Uncertainty setup 30 ps,
                                 hold 8 ps
Ring clock                       100 MHz, asynchronous
Modes                            ``func``, ``bist`` (at speed), ``shift``
                                 (100 MHz)
Throughput                       One bundle per cycle, up to four operations
                                 (3.9 G operations/s)
Packet to operands               At most 7 cycles (we build 5)
Write-back to dependent operand  At most 3 cycles (we build 2)
Merge decision                   One cycle
Macro functional paths           At least 50 ps setup slack with BIST and
                                 scan in place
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
macros of the bank at edge *t+*\ ``FWD_DEPTH``, from stage ``FWD_DEPTH``-2 (with
the planned depth of 2, straight from stage 0). A macro read at the next edge
returns the new value.

The crossbar works in cycle *m+3* for a packet that issued in cycle *m*. In
that cycle stage *d* holds the result of cycle *m+2-d*, and a bank read
(issued at edge *m+3*) sees every result of cycle *m+2-*\ ``FWD_DEPTH`` or
earlier. A producer that issued in cycle *p* returns in cycle *p+8*, so a
consumer with *m-p* = 6 takes stage 0, *m-p* = 7 takes stage 1, and from
*m-p* = 6+``FWD_DEPTH`` on the bank has it. The window meets the bank's first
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
``isu_tag_check``       Write-back tags back to the west, compare with the issued bundles
``isu_ring``            Ring receiver, sender and register map (``ring_clk``)
``isu_cdc_handshake``   Holding register and four-phase handshake between the clocks
``isu_mbist_ctrl``      March C- controller, broadcast to the lanes' collars
``isu_reset_sync``      Reset synchroniser wrapper, bypassed in ``test_mode``
``isu_sync``            Two-stage synchroniser wrapper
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
unless a later packet of the line also writes the register. The delay line
holds the write tags of the last 6+``FWD_DEPTH`` bundles. The merger's
forwarded check and the dispatch's forwarding match compare sources with the
delay line entries of cycles *m-6* and *m-7*. The youngest match wins.

Merger
~~~~~~

From the registered heads and scoreboard state the merger computes, per
head, ready, the slot mask, the reads per bank of non-forwarded first
occurrences and the writes per bank, then walks the heads in pointer order
and takes each that fits what is already taken. Bank reads of different
threads always name different words. The result is registered as the bundle
(per slot: valid, thread, operation) at edge *m+1*, with the pending bits
and the pointer.

Dispatch
~~~~~~~~

In cycle *m+1* the dispatch compares each of the bundle's ten sources with
the delay line, picks the forwarding stage and slot for forwarded sources,
and gives each bank's first different word port 0 (the bank's south macro)
and its second port 1. It drives to every lane, through a fan-out over the
full height, the read enable and address of each of the eight macros and a
5-bit select per operand.

======== ===============================================
Select   Operand source
======== ===============================================
0        Zero
1 to 8   Read data of macro *select-1* (``2*bank+port``)
9 to 16  Forwarding stage *d* of slot *s*, select
         ``9+4*d+s``
======== ===============================================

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

========== ================================================ =========================
Mode       Static pins                                      Clocks
========== ================================================ =========================
``func``   ``test_mode`` 0, ``scan_en`` 0, ``mbist_mode`` 0 ``clk`` 1017.25 ps,
                                                            ``ring_clk`` 10 ns
``bist``   ``test_mode`` 0, ``scan_en`` 0, ``mbist_mode`` 1 ``clk`` 1017.25 ps,
                                                            ``ring_clk`` 10 ns
``shift``  ``test_mode`` 1, ``scan_en`` 1                   ``clk`` 10 ns,
                                                            ``ring_clk`` 10 ns
========== ================================================ =========================

Each reset is asserted asynchronously and released through a two-stage
synchroniser (``isu_reset_sync``) in its own domain, which ``test_mode``
bypasses so that scan controls every flip-flop. The lanes take the
synchronised core reset from the top.

Crossings
~~~~~~~~~

Configuration goes from the ring to the core, and status from the core to
the ring, each through ``isu_cdc_handshake``: a holding register with no
reset, a request level that is synchronised into the other domain, and an
acknowledge level that is synchronised back. The sender loads the holding
register only while its request and the synchronised acknowledge are both
low, so the holding register never changes while the other side may sample
it, whatever either reset does. The raw ``rst_n`` is also synchronised into
the ring domain, as the ring's view of a core reset. ``mbist_start`` is
synchronised into the core domain.

Test
----

Every flip-flop is on a scan chain. Chains hold at most 400 flip-flops, lie
within 10% of each other in length and never mix the two clocks. Each lane
has four chains, and the top has ten chains of ``clk`` flip-flops and one of
``ring_clk`` flip-flops (see the interface document for the port map).
Flip-flops are swapped for scan flip-flops after the floorplan and stitched
by placement after a first global placement, so the RTL has the scan ports
but no chains. Clock gates are the ``isu_clock_gate`` wrapper, whose test
enable is ``test_mode``.

Memory BIST
~~~~~~~~~~~

The controller sits in the top, at the north end of the west column, and
broadcasts one operation per cycle to all 64 collars: write or read, word
address and pattern. March C- is ten operations per word, so one background
over 64 words takes 640 cycles and the two backgrounds 1,280. With the
synchroniser on ``mbist_start`` and the pipeline to the collars the run takes
about 1,290 cycles against the limit of 15,000. Each collar compares read data
with the pattern and keeps a sticky fail bit, which the ring reads.
