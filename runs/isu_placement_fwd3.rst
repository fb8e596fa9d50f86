Top level: placement with forwarding depth 3
============================================

This run took the top RTL with ``FWD_DEPTH`` = 3, 142 scan ports and the new
clock gate and reset bypass cells through synthesis, floorplan, scan swap,
power grid, global placement, scan stitch and repair at the slow and fast
corners (``make top-lane-views top-place``). The lanes are placed from the
routed lane's LEF and timing views, and clocks are still ideal, so the slack
below is an estimate.

Synthesis
---------

================================= ============ ============
Figure                            Depth 2      Depth 3
================================= ============ ============
Cells                             18,106       20,253
Flip-flops                        2,752        2,792
Clock gates                       8            8
Cell area (um2)                   2,528.5      2,752.1
SLVT share                        14.2%        18.0%
================================= ============ ============

The ``mbist_done`` and ``mbist_pass`` outputs now carry the plan's 2 ns budget
as an output delay. That is longer than the core period, so synthesis first
saw the status registers miss by 1,089 ps and relaxed the whole clock. The
SDC now gives those two outputs a multicycle path of three cycles, and
synthesis then met the clock by its own estimate.

Floorplan and scan
------------------

The routed lane is 131.22 by 62.64 um, 11 um wider than at the first
placement, so the west column shrinks from 54.9 to 43.5 um and the die stays
at 179.01 by 537.03 um. The channels between lanes are 3.02 um, and the middle
channel 11.86 um.

Scan swap gave 1,970 scan flops and 822 scan multiplexers for the flops with
an asynchronous reset. The stitch made 21 ``clk`` chains of 126 or 127 flops
(ports 120 to 140) and one ``ring_clk`` chain of 128 (port 141). With the
lane's 15 chains of 123 to 124 flops, the 142 chains spread by 3.9%.

Timing
------

``make build/isu/reports/3_3_resize.timing`` times the placed top in every
mode at both corners:

====== ======= ========= ========= ==========
Mode   Corner  WNS (ps)  TNS (ps)  Hold (ps)
====== ======= ========= ========= ==========
func   slow    -5.4      -8.2      +13.3
func   fast    +161.0    0         +0.9
bist   slow    -5.4      -8.2      +13.3
bist   fast    +161.0    0         +0.9
shift  slow    +5,609.5  0         +25.5
shift  fast    +5,764.1  0         +9.5
====== ======= ========= ========= ==========

The worst paths are the write-back valid and tag, which arrive 550 ps into
the cycle at the middle channel and fan out to the lanes at both ends::

  wb_mac0_valid (in)            555.2
  rebuffer9757/Y (BUFx12f)      741.9
  u_lane7/wb_mac0_valid         743.8   required 738.4   slack -5.4
  wb_mac0_valid ... u_lane0                                slack -2.8
  wb_mac0_tag[0] ... u_lane7                               slack +7.5

The 194 ps from the port to lane 7 is wire over 265 um. This is within the
5% target (-51 ps). The placed top holds 36,285 cells (4,324 um2), of which
8,102 are port buffers and 6,913 (19.1%) are SLVT, besides 9,121 taps.

The dispatch stage, which missed by 35 ps at the first placement, now meets
with 41 ps to spare (``u_merger.bundle_source[49]`` to ``u_lane7/ctl_rd_en[2]``).

Not run
-------

Clock tree, routing, parasitics and sign-off. The slack rests on ideal clocks
and on the lanes' timing views.
