Top: static IR drop at the lanes' supply pins
==============================================

The whole sign-off of the top failed ``ir`` on both rails::

  fail drop/VDD: 5.5193 % (at most 2.3), 38.6 mV at u_lane0 (106.083, 31.137)
  fail drop/VSS: 5.152 % (at most 2.3), 36.1 mV at u_lane0 (106.083, 30.753)

Cause
-----

Sign-off's drop analysis sees a lane only through its abstract. It draws each
lane's whole current (64 mW, 91 mA a rail) at one node in the middle of each
of its twelve M6 supply pins, at x = 106.083 um, the lane's centre line. We
read this off ``ir/VDD.current.csv``: along the pin at y = 12.237 um in
``u_lane0`` every M6 segment carries a few microamperes, except the two that
end at x = 106.083::

  M6 102.279 12.237 -> M6 106.083 12.237   4.914 mA
  M6 106.083 12.237 -> M6 112.823 12.237   2.781 mA

The nearest M7 VDD strap stood 3.8 um west of that node, so 4.9 mA ran
through 3.8 um of a 0.288 um M6 pin (5.0 ohm), about 25 mV of the 38.6 mV.
The rest sat in the V6 cuts under that one strap, in M7, and in the M8 mesh
that carries the current 15 to 18 um sideways from the bumps' columns at
x = 89.5 and 125.3 um. The M7 pitch and offset came from the west column and
the east strip alone, so where a strap fell relative to the lanes' middle
changed with the lane's width. That is why the second layout, on a lane of
another width, read 2.17%.

The floorplan also placed each pair half a strap width off its intended
centre, since the stripe offset names the VDD strap's centre line and not
the pair's west edge.

Fix
---

We kept the split between the levels, the workload and the 1.5 mW added to
each macro, and changed the grid and the feed points:

* One M7 pair stands over the lanes' middle (VDD 0.512 um west of it, VSS
  0.512 um east), the other pairs follow at 10.8 um into the west column, and
  a pair of its own stands in the middle of the east strip. Every pair keeps
  2.5 um clear of the lanes' edges; at 1.9 um the via stacks of a pair left a
  short on M6 beside the west pins.
* A second strap of each net stands beside that pair, VSS 1.536 um west and
  VDD 1.536 um east of the middle, so each rail meets the pins from both sides.
* The bumps of the core above keep their 35.8 um grid and count, and one
  column stands over the lanes' middle. The integration notes ask the chip
  for this alignment.

Runs
----

Each step was judged with the sign-off command's power and drop checks
alone, on a layout routed with the current lane. Such a partial run counts no
power for the lanes, so a scratch configuration (not committed) that includes
``signoff/isu.toml`` set ``[power] macro_mw.isu_lane = 63.95``, the lane's
own figure, which a whole run takes from the lane's report::

  signoff run build/ir-exp/isu_AB.toml -D top=build/irB/isu --only power,ir -j 6 --out build/signoff/ir-AB

=============================================== =========== =========== ===========
Layout                                          VDD         VSS         Worst at
=============================================== =========== =========== ===========
Final layout of the last whole run              5.52%       5.15%       ``u_lane0``
Pair over the middle, old bumps                 3.26%       3.35%       ``u_lane0``
Pair over the middle, bump column over it       2.44%       2.57%       ``u_lane1``
Pair and side straps, old bumps                 2.93%       3.00%       ``u_lane0``
Pair and side straps, bump column over it       1.92%       2.04%       ``u_lane1``
=============================================== =========== =========== ===========

The top's own cells read up to 2.4% in the first row, at the die's west edge
18.7 um from the first pair, and at most 1.4% once the pairs reach into the
west column. With the lane's 0.44% the last row sums to 2.36% and 2.48%
against the specification's 3%.

The lane was then resized (``runs/isu_closure.rst``), which moved the
centre line to x = 107.406 um and the pitch to 10.675 um. The whole sign-off
of the final layout (``top-signoff-8``) reads::

  drop/VDD 1.9686 % (at most 2.3), 13.8 mV at u_lane0 (107.406, 31.137)
  drop/VSS 1.9229 % (at most 2.3), 13.5 mV at u_lane7 (107.406, 499.233)

and with the lane's 0.47% and 0.45% the two levels sum to 2.44% and 2.37%.

What the analysis leaves out
----------------------------

The lane's current in a real die spreads over its macros, most of them in the
west half of the lane, and not at the centre line. Sign-off's model is the
harder case for this grid, and the lane's own run covers the drop inside it.
Dynamic drop and current density were not checked.
