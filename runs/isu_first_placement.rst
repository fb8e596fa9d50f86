Top level: first synthesis and placement
========================================

This run took the first full top RTL through synthesis with the lanes as
hardened blocks, the floorplan, the power grid, global placement and one round
of timing repair, and then through sign-off's early checks. The lanes are
placed from the LEF abstract of the lane's floorplan and timed by a Liberty
view written from the lane's placed and stitched database with ideal clocks.
Every timing figure below therefore rests on an abstract and is an estimate.

Commands::

  make top-place
  signoff run signoff/isu.toml --early build/isu/3_1_global.def --out build/isu/signoff_early

Outline
-------

The lane came out at 119.88 x 62.64 um (10,313 cells, 8 macros, sized for 52%
of its routed content). Its height is set by its 932 east pins, so the stack
of eight lanes with six 3 um channels and the 12 um middle channel is 531.1 um
tall. A 3:1 outline that holds that stack is 179.01 x 537.03 um, and the west
column takes up what the narrow lanes leave: 54.9 um instead of the plan's
18 um. The top's cells fill only 10% of it.

============================ ============ ============
Item                         Plan         This run
============================ ============ ============
Lane                         156 x 61 um  119.88 x 62.64 um
Die                          178 x 534 um 179.01 x 537.03 um
West column                  18 um        54.86 um
North strip                  about 16 um  5.91 um
East strip                   4 um         4.27 um
Top cells at synthesis       15,000       17,873
Port buffers                 about 8,000  7,921
============================ ============ ============

Timing
------

The first placement missed by 35 ps on the operand selects. The dispatch
stage computes the read port assignment from the bundle register (about
620 ps of logic) and then drives all eight lanes over the full height, and
lane 0 at the south end is the farthest::

  u_merger.bundle_source[49]$_DFF_P_/QN  ...  u_lane0/ctl_rd_addr[25]
  data arrival 985.8, required 950.6 (setup of the lane input 36.6)
  slack -35.1

One round of repair_timing closed it. The worst path is then the write-back
tag, which arrives 550 ps into the cycle and fans out from the middle channel
to the tag pins of lanes 0 and 7::

  wb_mac0_tag[0] (input) ... u_lane7   slack 15.3
  wb_mac0_tag[0] (input) ... u_lane0   slack 17.0

======================== ============== ==============
Figure (slow corner,     After global   After timing
flow mode, ideal clock)  placement      repair
======================== ============== ==============
WNS setup                -35.15 ps      +15.26 ps
TNS setup                -179.53 ps     0
Worst hold               +2.25 ps       +3.55 ps
Top cells                23,915         23,960
Top cell area            3,129.9 um2    3,138.4 um2
Port buffer area         585.4 um2      584.9 um2
SLVT cells               2,235          2,725
West column utilisation  10.0%          10.0%
======================== ============== ==============

The cell counts leave out the 10,059 tap cells and count the port buffers
apart. Neither path has room yet for the clock tree's skew, and the plan's two
spare cycles allow a second distribution stage for the selects if the tree
takes the 15 ps.

Early sign-off
--------------

lock, placement (taps), constrained and exceptions passed in all three modes.
sdc failed on the scan ports in shift mode::

  fail input_delay/shift: scan_in[0], scan_in[10], scan_in[11] and 29 more:
    no [[timing.port]] gives input_ns (the SDC has [0, 2] ns as written at SS)

The limits give the scan ports no budget, and any port delay without one
fails. The SDC keeps the 2 ns of the test plan until the limits carry it.
Two earlier failures were mended in the SDC: the scan ports had no delay in
func and bist (they now have one, with false paths in those modes), and
mbist_done and mbist_pass had an output delay that no limit gives (they are
now bounded by set_max_delay, as quasi-static status).

Not run
-------

No clock tree, routing, scan insertion at the top, parasitics or other
corners. Crossings, power and the IR drop were not checked.
