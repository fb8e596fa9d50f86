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
