Design review
=============

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it and worked concrete cases through it. A
second reading of the plan added cases S1 to S3. Every fix below is in the
specification (the interface document and the plan). The last column names
the bench run, assertion or layout run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a read-data register after each macro and the bank written at
       *t+2*, a forwarding depth of 2 left one operand edge uncovered. A MAC
       whose sources came from an ALU, a PERM and a MAC of one earlier
       packet waited five cycles after its last result.
     - High
     - No read-data register: stage X reads the macros straight into the
       crossbar, and the bank is written at *t+*\ ``FWD_DEPTH``, so the
       forwarding window meets the bank's first valid read for every depth.
     - Bench run ``latency`` (``FIGURE forward_latency``, at most 3)
   * - R2
     - With MAC, ALU and PERM latencies of 4, 2 and 3 cycles, one cycle's
       writes came from three bundles. One thread alternating two legal
       packets issued every third cycle, 1.31 G operations/s.
     - High
     - Every slot returns its result four cycles after its operands, so a
       bundle's writes happen together and the merger checks bank writes
       within the bundle only.
     - Bench run ``workload`` (``FIGURE gops``, at least 3.9)
   * - R3
     - Rotating priority with write reservations refused one thread on every
       cycle, and a pointer that moved every cycle gave one of two threads
       three quarters of the grants.
     - High
     - No reservations. The head at the pointer always issues when ready, and
       the pointer moves to the thread after the first one taken.
     - Bench run ``contention``: a ready head issues within four cycles
       (assertion), equal shares of two and of three competing threads
   * - R4
     - A core reset in the middle of a configuration transfer left the two
       copies different. A ring read of core status during a long core reset
       waited for an acknowledge that could not come. A core reset shorter
       than a ring period could pass unseen.
     - Medium
     - The core reloads its configuration after every core reset before it
       raises ``pkt*_ready``. Ring reads come from a ring-side mirror and show
       ``CORE_RESET`` at once. ``rst_n`` lasts at least three ring periods.
     - Bench run ``resets``: core reset in each cycle of a transfer, ring
       read during a core reset, both resets at minimum length, alone and
       together, from a random start state
   * - R5
     - With ``mbist_mode`` high and ``rst_n`` high, a store packet was taken
       and left the east edge with the March background, and write-back
       corrupted the March sequence.
     - Medium
     - ``mbist_mode`` changes only in reset, the ports behave as in reset
       while it is high, and BIST is left through a core reset.
     - Bench run ``bist`` (ports quiet throughout, then every register read
       back after leaving BIST through a reset), bench assertion on
       ``mbist_mode`` changing outside reset
   * - R6
     - Two macros stacked in a 58 um lane blocked M1 to M4 over its height.
       The data crossing the eastmost column needed 637 tracks against 570.
     - High
     - Two staggered rows of macros, one of each bank in each half, at
       different x positions.
     - The lane's global route with no overflow and its congestion map
       (``runs/isu_lane_route.rst``)
   * - R7
     - 64 macros and the clock gave 1.3 to 1.8 W/mm2. The kit's notes record
       2.7% of drop at 1.6 W/mm2 with one feed point per bump, above a top
       share of 2.0%.
     - High
     - 0.7% in a lane and 2.3% in the top, bumps modelled as the straps under
       each pad, an M8 and M9 mesh sized from a power map.
     - Sign-off's ir check at both levels and the project's sum of the two
       (``make top-checks``)
   * - R8
     - Lanes sized at 52% of synthesised cells ended at 54 to 59% once scan
       flops, hold buffers and routing growth were counted.
     - Medium
     - Lanes are sized for 52% of routed content.
     - The floorplan check of lane utilisation on the placed and the routed
       lane
   * - R9
     - The top needed about 25,000 cells against its estimate of 15,000.
     - Medium
     - A pending bit per register with a short delay line, two-entry queues,
       and port buffers counted apart. The first synthesis corrects the plan.
     - Cell count of each level at the first synthesis
   * - S1
     - A packet naming one register in three sources of one bank was counted
       as three reads. It never fitted, even alone, and its thread hung; if
       the first head skipped the check, three sources met two read ports.
     - High
     - Sources that name the same register use one bank read, in the
       compiler rule, the legality check, the merger's count, the dispatch's
       port assignment and the reference model. An illegal packet is dropped
       at the port and sets ``PKT_ERR``, so no packet can hang its thread.
     - Bench runs ``random`` (repeated registers in several sources),
       ``errors`` and ``legality`` (every triple of source positions and
       every pair of writes, with legal near misses)
   * - S2
     - A ring reset just before the core loaded its copy changed the ring's
       registers under the core's capture, which could take a mix of old and
       default bits. Status read by the ring had the same fault on a core
       reset.
     - High
     - Configuration and status cross from holding registers without reset,
       loaded only while the handshake is idle on both sides. After a ring
       reset the defaults are sent through the same handshake.
     - Bench run ``resets`` (ring and core reset stepped over each cycle of a
       transfer), crossings check of sign-off
   * - S3
     - With only a valid signal, bytes sent to a core in ring reset were
       lost, and a receiver released in mid-message took payload for a
       command.
     - High
     - ``ring_in_ready`` and ``ring_out_ready``, low in ring reset, and a
       first-byte marker. After reset the receiver drops bytes until a first
       byte, and a first byte always starts a new message. The ring's
       controller repeats a request whose response does not return.
     - Bench runs ``resets`` (ring reset in mid-message) and ``ring``
       (dropped partial messages)

Derivative on a 4:1 outline
---------------------------

The plan's section on the derivative was reviewed in the same way, against
the requirements and release 2.0's figures, before its first layout. The
fixes are in the plan (section Derivative on a 4:1 outline) and in the
derivative's design configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - On the core's 35.8 um grid, 16 um pads fit five columns across
       179.01 um but only four across 155.0 um, and 17 rows along 620 um, so
       68 bumps feed the top against 75. Scaled from release 2.0's 1.97%, the
       top's drop comes to about 2.17% against its 2.3% share, and a die
       offset that loses a row or a column gives 64 bumps (2.31%) or 51
       (2.90%).
     - Medium
     - The bumps stand on the core's own 35.8 um pitch, one column over the
       lanes' centre line and the rows centred, which lands four columns by
       17 rows, 68 bumps. The split of 0.7% and 2.3% stays.
     - Sign-off's ``ir`` check of ``isu_tall`` and ``make top-checks`` (sum
       of both levels' drops) on the derivative
   * - D2
     - 584 um over eight lanes gives 73.02 um, 270.46 rows, and with
       3.024 um channels a lane pitch of 75.924 um, 395.44 steps of the
       0.192 um grid that M4 and M6 share. Lanes 1 to 7 and all their east
       pins then sit off the top's tracks.
     - Medium
     - Lanes of 270 rows (72.90 um) and a pitch rounded up to 396 steps
       (76.032 um): 3.132 um channels and an 11.964 um middle channel.
     - ``make top-checks`` (``check_top.py channels``: every lane origin on
       the 0.192 um grid, channels at most 12 um), sign-off's routing check
       of ``isu_tall``
   * - D3
     - Slot control and tag return run east and west, so they get about 13%
       shorter. The vertical paths grow: the write-back tag fan-out to
       ``u_lane0`` (266 to 307 um, where the lane's worst hold end already
       is), the BIST broadcast and the reset release to ``u_lane0``, and the
       lanes' control inputs from about 310 um against the 250 um that the
       lane budgets assumed.
     - Low
     - The plan lists the growing paths, and the lanes' budgets are derived
       again from release 2.0's flat timing scaled to the derivative's
       distances (section Lane budgets of the derivative). Every group keeps
       its budget.
     - ``make flat-timing`` of the derivative in ``func`` and ``bist`` at SS
       and FF, the lanes' budgets at every lane pin, the BIST broadcast to
       ``u_lane0`` among them
   * - D4
     - Two rows of 28 um macros 9.85 um apart need 65.85 um, more than the
       released lane's 61.56 um core, so the plan's rows did not describe
       the released lane. Keeping its x spread in a 115.7 um lane leaves the
       crossbar and east registers about 20% less area.
     - Low
     - The plan gives the released rows (5.46 um apart, x pitch 9.655 um)
       and places the derivative's macros again against its 266 rows: the
       stagger is kept, the rows stand 15.73 um apart, and the east bound
       keeps the crossbar's area (x pitch 7.953 um).
     - Global route of the derivative's lane with no overflow, its
       congestion map in ``runs/isu_lane_tall_congestion.png``, and the lane's
       floorplan check (no x range blocked over the full height)
