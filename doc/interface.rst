Jinzhou-ISU interface
=====================

Jinzhou-ISU takes decoded VLIW packets from four threads on its west edge,
packs the packets of up to four threads into one bundle per cycle, reads the
bundle's source registers from a vector register file of 4 threads x 64
registers x 512 bits, and drives ten 512-bit operands and the control of four
execution slots on its east edge. The slots return their results four cycles
later on the same edge, and we write them into the register file. A
configuration ring on its own clock reads and writes a small register map.

This document says what is seen at the ports and registers, exactly enough to
verify the block from. *Jinzhou-ISU plan* says how it is built.

Conventions
-----------

All ports of the core domain are synchronous to the rising edge of ``clk``,
and the ring ports to the rising edge of ``ring_clk``. We number the edges of
``clk``. Cycle *n* is the time between edge *n* and edge *n+1*. An input is
sampled at the edge that ends its cycle, and a transfer on a valid/ready port
happens in a cycle in which both are high. Until the transfer, the sender may
lower valid or change the data. Every output of the block comes
straight from a register.

The block comes in two speed grades, which differ only in the frequency of
``clk``. Both have the same ports and behave the same, cycle for cycle, so
every figure in cycles below holds at either grade.

==================================== ================== ==================
Clock                                983.04 MHz grade   1105.92 MHz grade
==================================== ================== ==================
``clk``, frequency                   983.04 MHz         1105.92 MHz
``clk``, period                      1017.25 ps         904.22 ps
``clk``, multiple of 122.88 Msps     8                  9
``ring_clk``                         100 MHz            100 MHz
==================================== ================== ==================

The small-cell SoC takes a derivative of the block on an outline four times
as tall as it is wide (154.98 x 619.92 um against 179.01 x 537.03 um), at
983.04 MHz only. It has the same ports, the same behaviour, cycle for cycle,
and the same budgets at 983.04 MHz, and its pins keep their sides, layers and
order along each edge. Only their positions change, since the east data pins
stand level with each lane's own. *Jinzhou-ISU integration notes*, section
Derivative on a 4:1 outline, gives the positions of both outlines.

Register numbers are written ``v0`` to ``v63``. A *tag* is the 8-bit value
``{thread[1:0], register[5:0]}``.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
clk            in    1     Core clock, 983.04 or 1105.92 MHz by speed grade
ring_clk       in    1     Ring clock, 100 MHz, asynchronous to ``clk``
rst_n          in    1     Core reset, active low, asserted asynchronously
ring_rst_n     in    1     Ring reset, active low, asserted asynchronously
test_mode      in    1     Static. 1 in scan test: bypasses the reset synchronisers
                           and enables every clock gate
scan_en        in    1     Static in each mode. 1 selects the scan shift path
scan_in        in    142   One bit per scan chain
scan_out       out   142   One bit per scan chain
mbist_mode     in    1     Static. 1 selects memory BIST. Changes only while ``rst_n`` is low
mbist_start    in    1     Starts a BIST run on its rising edge. Asynchronous, synchronised inside
mbist_done     out   1     1 once a BIST run has ended, until the next run or a core reset
mbist_pass     out   1     1 with ``mbist_done`` when no macro failed
============== ===== ===== ==========================================================

Packet ports, west
~~~~~~~~~~~~~~~~~~

One valid/ready port per thread *t* = 0 to 3.

================ ===== ===== ==================================================
Port             Dir   Width Description
================ ===== ===== ==================================================
pkt<t>_valid     in    1     A packet is offered
pkt<t>_data      in    160   The packet
pkt<t>_ready     out   1     The thread's queue takes a packet in this cycle
================ ===== ===== ==================================================

Operands and slot control, east
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slots are ``mac0``, ``mac1``, ``alu`` and ``perm`` (slot numbers 0 to 3).

==================== ===== ===== ===========================================================
Port                 Dir   Width Description
==================== ===== ===== ===========================================================
opnd_mac0_a, _b, _c  out   512   Sources a, b and c of the MAC0 operation
opnd_mac1_a, _b, _c  out   512   Sources a, b and c of the MAC1 operation
opnd_alu_a, _b       out   512   Sources a and b of the ALU operation
opnd_perm_a, _b      out   512   Sources a and b of the permute/store operation
slot_<s>_valid       out   1     The slot has an operation in this cycle
slot_<s>_write       out   1     The operation writes a result
slot_<s>_func        out   11    Function field, passed through unchanged
slot_<s>_tag         out   8     ``{thread, destination register}``
wb_<s>_valid         in    1     The slot returns a result in this cycle
wb_<s>_tag           in    8     The tag that the slot received with the operation
wb_<s>_data          in    512   The result
==================== ===== ===== ===========================================================

Register ring, north
~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ======================================================
Port           Dir   Width Description
============== ===== ===== ======================================================
ring_in_valid  in    1     A byte is offered by the upstream core
ring_in_first  in    1     The byte is the first of a message
ring_in_data   in    8     The byte
ring_in_ready  out   1     The ring takes a byte in this cycle. Low during ring reset
ring_out_valid out   1     A byte is offered to the downstream core
ring_out_first out   1     The byte is the first of a message
ring_out_data  out   8     The byte
ring_out_ready in    1     The downstream core takes the byte
============== ===== ===== ======================================================

Scan chains
~~~~~~~~~~~

``scan_in[i]`` and ``scan_out[i]`` are the ends of chain *i*. Chains
``15*L`` to ``15*L+14`` run through lane *L* (``u_lane0`` to ``u_lane7``),
chains 120 to 140 through the top's ``clk`` flip-flops and chain 141 through
its ``ring_clk`` flip-flops. A chain never mixes the two clocks. In RTL the chains
are not yet stitched and ``scan_out`` is 0.

Packets and operations
----------------------

A packet is 160 bits, ``{perm_op, alu_op, mac1_op, mac0_op}``, with ``mac0_op``
in bits 39:0. Operation *s* of a packet always goes to slot *s*.

====== ============================================================
Bits   Field of an operation
====== ============================================================
39     valid: the operation exists
38     write: the operation writes a result to its destination
37     use c (MAC operations only)
36     use b
35     use a
34:29  destination register
28:23  source c (MAC operations only)
22:17  source b
16:11  source a
10:0   function, passed to the slot unchanged
====== ============================================================

Fields of an operation whose valid bit is 0 are ignored. The use-c bit and
the source c field of the ALU and permute operations are ignored. A *source*
of a packet is a source field whose use bit is 1, in a valid operation.

Register *r* of thread *t* lives in bank ``r[1:0]``. A packet is *legal* if,
for every bank, its sources name at most two different registers of that bank,
and at most one of its valid operations with the write bit set has a
destination in that bank. Sources that name the same register count once: the
packet ``mac0 a = v4, mac0 b = v4, alu a = v4`` needs one read of bank 0.

An illegal packet is taken from the port like any other packet but is never
queued and never issued, and it sets the sticky error ``PKT_ERR``. Packets
with no valid operation are legal and are queued and issued like the others;
they take no slot.

Register values
---------------

Each operand of an issued operation carries the value of its source register
as written by the latest result of an earlier packet of the same thread that
writes that register. A packet never sees its own results. Registers that
were never written since power-up hold no defined value. A core reset leaves
the registers as they are, except for the results it loses. If ``rst_n``
falls in cycle *f*, the results returned in cycles *f-2* to *f* are lost, as
are those returned during the reset, and their registers keep their old
values. A fall within the macros' setup or hold time of an edge (50 ps on
either side) can leave undefined the one word written at that edge: the
result of cycle *f-3* at edge *f*, or of cycle *f-2* at edge *f+1*. A BIST run
that passes leaves every register with the last March background (see
`Memory BIST`_): in each 64-bit lane slice, bit *i* of register *r* is
``i[0] XOR r[2]``, so registers with ``r[2]`` = 0 read
``0xAAAA_AAAA_AAAA_AAAA`` in every slice and the others
``0x5555_5555_5555_5555``.

Operands are defined only while every result returns as `Write-back`_ says.
After a result that sets ``TAG_ERR`` or is lost to a lower slot, operands that
read the registers it named or should have written are undefined until those
registers are written again.

An operand whose source is not used, and all operands of a slot that is not
valid in a cycle, are zero (see `Resets and start-up`_ for the first cycles of
a core reset). ``slot_<s>_write``, ``_func`` and ``_tag`` are
zero when ``slot_<s>_valid`` is 0.

Issue
-----

Queues
~~~~~~

Each thread has a queue of two packets. ``pkt<t>_ready`` is high in cycle *n*
exactly when the core is running (see `Resets and start-up`_), bit *t* of
``THREAD_EN`` is set, and the queue holds fewer than two packets in cycle *n*.
It does not depend on ``pkt<t>_valid`` or on what issues in cycle *n*. A
packet taken in cycle *n* is in the queue from cycle *n+1* and can issue from
then on. Clearing a bit of ``THREAD_EN`` stops the port but leaves queued
packets to issue.

Pending registers
~~~~~~~~~~~~~~~~~

We say a packet *issues in cycle m* when the merger takes it in cycle *m*.
Its operations are on the east edge in cycle *m+4*, and their results come
back in cycle *m+8*. Register *r* of thread *t* is *pending* in cycle *k* if
a packet of thread *t* that writes *r* issued in one of the cycles *k-5* to
*k-1*. The head of a queue is *ready* when none of its sources is pending.
A dependent packet can therefore issue six cycles after the packet it depends
on, and its operands reach the east edge two cycles after the result came
back.

A source is *forwarded* in cycle *k* if the latest packet of its thread that
writes it issued in one of the cycles *k-8* to *k-6* (``FWD_DEPTH`` = 3). Forwarded
sources need no bank read. Every other source reads the bank.

Merging
~~~~~~~

In each cycle the merger looks at the head of every non-empty queue, in the
order *P*, *P+1*, *P+2*, *P+3* (modulo 4), where *P* is the priority pointer.
It takes a head if the head is ready and, together with the heads it has
already taken in this cycle,

* no slot is used twice,
* no bank is read for more than two different registers, counting only
  sources that are not forwarded, and registers of different threads as
  different, and
* no bank is written by more than one operation.

The heads it takes issue in this cycle and form the bundle. If it took any
head, *P* moves to the thread after the first one taken, otherwise it stays.
*P* is 0 after reset. The head at the pointer always issues when it is
ready, so a ready head issues within four cycles (it waits at most three).

Example: *P* = 2. Thread 2's head uses MAC0 and ALU, thread 3's head uses
MAC0, thread 0's head uses PERM and thread 1's head uses MAC1, all ready and
within the bank limits. Threads 2, 0 and 1 issue, thread 3 waits, and *P*
becomes 3.

Operations of a bundle on the east edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each slot used by a packet that issued in cycle *m*, in cycle *m+4*:
``slot_<s>_valid`` is 1, ``slot_<s>_write`` and ``slot_<s>_func`` are the
operation's write bit and function, ``slot_<s>_tag`` is ``{t, destination}``,
and the slot's operands carry the values of its sources. A packet accepted
at the port in cycle *n* issues in cycle *n+1* at the earliest, so its
operands reach the east edge in cycle *n+5*.

Write-back
----------

A slot that received an operation with the write bit set in cycle *c* returns
its result in cycle *c+4* with ``wb_<s>_valid`` high and ``wb_<s>_tag`` equal
to ``slot_<s>_tag``. Slots return nothing for other operations. When
``wb_<s>_valid`` is high, we write ``wb_<s>_data`` to register ``tag[5:0]`` of
thread ``tag[7:6]``, whatever was expected. If two valid results name the
same bank in one cycle, the lower-numbered slot's write takes place and the
other is lost. Write-back is ignored while the core is in reset or in BIST
mode.

Results are compared with what the issued bundles expect. A result that
arrives where none is expected, that carries another tag than expected, or
that does not arrive when expected sets the sticky error ``TAG_ERR``.

Register ring
-------------

Cores on the ring are daisy-chained, ``ring_out`` of one core to ``ring_in``
of the next. A message is three bytes, each a valid/ready transfer, and its
first byte has ``ring_*_first`` set.

====== =============================================================
Byte   Content
====== =============================================================
0      ``{op[1:0], hop[5:0]}``: op 0 read, 1 write, 2 read response,
       3 write response
1      register address
2      data: the write data, or the read data in a read response
====== =============================================================

A core receives a whole message before it sends anything on. A request with
hop 0 is for this core: the core carries it out and sends on a response with
op 2 or 3, hop 0, the same address, and the register's value after the
access as data. A request with hop above 0 is sent on with hop decreased by
one. A response is sent on unchanged. While a core receives, a byte with
``first`` set always starts a new message and drops any part-received one,
and bytes without ``first`` outside a message are taken and dropped. While
the core sends, ``ring_in_ready`` is low. A message can be lost when a core
of the ring is reset in its middle. Reads have no side effects and every
write but ERR_CLEAR is idempotent, so the ring's controller repeats a request
whose response does not come back. A repeated ERR_CLEAR also clears errors
raised since the first one took effect.

Register map
~~~~~~~~~~~~

Addresses that are not listed read 0, and writes to them and to read-only
registers change nothing.

========= ========== ====== ======= ======================================================
Address   Name       Access Reset   Fields
========= ========== ====== ======= ======================================================
0x00      ID         R      0x49    Block identifier
0x01      CTRL       R/W    0x0F    [3:0] ``THREAD_EN``, one bit per thread. [7:4] read 0
0x02      ERR_CLEAR  W      0x00    Any write clears ``TAG_ERR`` and ``PKT_ERR``. Reads 0
0x03      SCRATCH    R/W    0x00    No effect
0x04      STATUS     R      0x01    See below
0x08-0x0F MBIST_FAIL R      0x00    Bit *m* of register 0x08+*L*: macro *m* of lane *L* failed
========= ========== ====== ======= ======================================================

=====  ============== ================================================================
Bit    STATUS field   Meaning
=====  ============== ================================================================
0      CORE_RESET     The core is in reset or has not yet loaded its configuration
1      TAG_ERR        Sticky: a write-back did not match the issued bundles
2      PKT_ERR        Sticky: an illegal packet was dropped at a packet port
3      MBIST_MODE     ``mbist_mode`` is high
4      MBIST_DONE     ``mbist_done``
5      MBIST_PASS     ``mbist_pass``
7:6    PKT_THREAD     The thread whose packet port dropped the packet that set ``PKT_ERR``
=====  ============== ================================================================

``PKT_THREAD`` tells software which thread to stop after ``PKT_ERR``. It is
taken in the cycle in which an illegal packet sets ``PKT_ERR``: if several
ports drop a packet in that cycle, it names the lowest-numbered thread. Later
illegal packets leave it alone until ``PKT_ERR`` is cleared. A write of
ERR_CLEAR clears it with ``PKT_ERR``, and a packet that is dropped in the
same core cycle as the clear takes effect sets both again, with its own
thread. A write-back error in that cycle sets ``TAG_ERR`` again. ``PKT_THREAD`` reads 0 while ``PKT_ERR`` is 0, and a core reset
clears it with ``PKT_ERR``.

While ``CORE_RESET`` is 1, bits 7:1 of STATUS and every MBIST_FAIL register
read 0. ``CORE_RESET`` follows the fall of ``rst_n`` at once: a read of
STATUS whose last byte is taken at a ``ring_clk`` edge after ``rst_n`` has
fallen returns ``CORE_RESET`` = 1. Status read through the ring follows the core's state with a delay of
at most 10 ``ring_clk`` cycles. A write of CTRL or ERR_CLEAR takes effect in
the core within 10 ``ring_clk`` cycles after the byte that ends the request.
A ring reset in those 10 cycles can cancel an ERR_CLEAR.
Macro *m* of a lane is macro ``2*bank + port``: port 0 of a bank is the macro
in the lane's south half, port 1 the one in its north half.

Resets and start-up
-------------------

Both resets are asserted asynchronously and released through a two-stage
synchroniser in their own domain. Both clocks run during reset.

A core reset (``rst_n`` low) empties the queues, the pipeline, the
scoreboards and the sticky errors, ends any BIST run, and clears
``mbist_done`` and ``mbist_pass``. While it lasts, every ``pkt<t>_ready`` and
every ``slot_<s>_valid`` is low and write-back is ignored. The operand
registers have no reset of their own: they are zero from the second rising
edge of ``clk`` after ``rst_n`` falls, and undefined until then. The slots ignore operands while their
slot is not valid.
The ring keeps working: a ring read returns at once, and STATUS reads
``CORE_RESET`` = 1. After the release the core loads its copy of CTRL from the
ring domain, and only then is it *running* and raises ``pkt<t>_ready``. This
takes at most 10 ``ring_clk`` cycles after the later of the releases of
``rst_n`` and ``ring_rst_n``. ``rst_n`` must stay low for at least
three ``ring_clk`` periods (30 ns) so that the ring domain sees it.

A ring reset (``ring_rst_n`` low) returns the ring registers to their reset
values, drops any part-received or part-sent message, and holds
``ring_in_ready`` and ``ring_out_valid`` low. The core goes on running on the
configuration it holds, then loads the reset values of CTRL within 10
``ring_clk`` cycles of the release of ``ring_rst_n``. Traffic in the core is not interrupted. After the
release the ring drops incoming bytes until one with ``first`` set.
``ring_rst_n`` must stay low for at least two ``ring_clk`` periods (20 ns).

Both resets may be asserted together, in either order, and released in
either order.

Configuration and status cross between the clocks through holding registers
that have no reset and change only while their handshake is idle on both
sides, so a reset of either side, at any time, leaves the other side with the
complete old value or the complete new one.

Memory BIST
-----------

``mbist_mode`` is changed only while ``rst_n`` is low, and BIST mode is left
through a core reset. While ``mbist_mode`` is high the functional ports
behave as in reset: ``pkt<t>_ready`` and every ``slot_<s>_valid`` stay low,
operands are zero and write-back is ignored. The core still loads its
configuration and the ring works.

A rising edge of ``mbist_start`` in BIST mode, with no run in progress,
clears the fail bits, ``mbist_done`` and ``mbist_pass`` and starts a run on all
64 macros at once, at speed. The run applies March C- (up write 0; up read 0,
write 1; up read 1, write 0; down read 0, write 1; down read 1, write 0; down
read 0) twice, with a solid background and then a checkerboard (bit *i* of
word *w* is the data bit XOR ``i[0]`` XOR ``w[0]``). Each macro compares every
read with the expected word and keeps a sticky fail bit. At the end
``mbist_done`` rises and ``mbist_pass`` is 1 if no fail bit is set. A run
takes at most 1,400 cycles from the rising edge of ``mbist_start`` to the
rise of ``mbist_done``. ``mbist_start`` must stay high and then low for at
least three ``clk`` cycles each. Outside BIST mode it is ignored, and
``mbist_done`` and ``mbist_pass`` are 0. A rising edge while ``rst_n`` is low,
or a level that is already high when it rises, starts no run. Both pins are
sampled by ``clk``, so a rise after the last edge of ``clk`` before ``rst_n``
rises counts as a rise at the release and starts a run. A run that a core
reset ends leaves the registers undefined.

Where requests meet
-------------------

================================================ ===================================================
Case                                             Outcome
================================================ ===================================================
Several threads want one slot                    The first in pointer order issues, the others wait
Bank read or write limit reached by a later head That head waits; heads after it are still looked at
One register named by several sources            One bank read for all of them
Two results for one bank in a cycle              The lower slot's write takes place; ``TAG_ERR``
A read and a write of one word at one edge       Never happens while results return on time, since
                                                 forwarding covers that read; otherwise the operand
                                                 is undefined
Ring read during a core reset                    Answered at once; STATUS shows ``CORE_RESET``
Ring write during a core reset                   Held in the ring domain and loaded after the reset
Ring reset during a configuration transfer       The core keeps the complete old value, then loads the reset values
Core reset during a status transfer              The ring keeps the complete old value
``mbist_mode`` changed outside reset             Not allowed; a bench assertion fails
``mbist_start`` during a run                     Ignored
Packet and core reset in the same cycle          The packet is not taken (``pkt<t>_ready`` is already low)
================================================ ===================================================
