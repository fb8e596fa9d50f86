Top level: clock tree, routing and the timing ECO
=================================================

These runs took the placed top through the clock tree, repair, global and
detailed routing, fill and one timing ECO on the extracted wires
(``make top-lane-views top-route top-gds``), against the routed lane's views
(137.59 by 62.64 um). Four problems decided the flow: where the tree
balances the lanes, the lanes' pin access, supply vias under the north pins,
and scan multiplexers that repair rebuilt.

Balancing the tree to the lanes
-------------------------------

The tree builder balances a lane's clock pin with the latency that its view
gives for the lane's latest register (240 to 290 ps at the slow corner). The
port budgets count from the top's own registers, and most ports end in the
lanes' port registers, which are clocked about 170 ps after the lane's pin.
Balanced to the latest register, the top's registers sat 100 ps after the
lanes' port registers, and every output operand missed hold at the fast
corner. Hold repair stopped at its cap of 9,052 buffers::

  u_lane1/opnd_alu_a ... opnd_alu_a[*]   hold, fast, 28 of 64 bits failing
  wb_mac0_valid ... u_lane0              setup -128.5 ps

``flow/isu/lane_insertion.tcl`` now measures the mean clock latency of the
lane's port registers on its routed, extracted database, and the top's copies
of the slow and fast views carry that figure in place of the latest
register's. The lanes are then set 25 ps later than the top at the slow
corner, because the write-back valid and tags reach lanes 0 and 7 late while
the write-back data has hold margin.

======================== ============ ============= ==============
After tree repair        Latest reg.  Port regs     Port regs
(slow setup, fast hold)  (240 ps)     (175 ps)      less 25 ps
======================== ============ ============= ==============
Setup WNS                -128.5 ps    -72.3 ps      -19.9 ps
Hold WNS                 -44.1 ps     +0.8 ps       +10.0 ps
Hold buffers             9,052 (cap)  4,188         7,881
======================== ============ ============= ==============

An early measurement read 115 ps, because extracted parasitics reach the
timer only through a SPEF. Every script that extracts now writes and reads
one.

Pin access at the lanes' edges
------------------------------

The lane's abstract covers M1 to M6 whole, its own edge pins included, so
the router counted every wire that reaches a lane pin as a short with the
lane. A pair of M7 straps also stood over the lanes' west edge. The first
route ended with 360 violations, 143 of them M6 shorts at the pins::

  Short net:net32454 inst:u_lane0 (43.524, 22.592) - (43.563, 22.624) M6

``flow/isu/lane_abstract.py`` writes the top's copy of the LEF with a hole in
each M4 and M6 obstruction at every edge pin, and the floorplan picks the M7
pitch that keeps every pair 1 um clear of the lanes' edges. Holes one
spacing wide left 8,970 violations, because the obstruction counts as wide
metal, which wants 72 nm. With 80 nm around each pin, 18 were left, all
between north pins on M5 and the supply vias under the M7 straps at the top
row. The north pins now keep 0.5 um clear of every strap pair.

================================= ========= ======== ======== ========
Detailed route                    Full OBS  24 nm    80 nm    Final
================================= ========= ======== ======== ========
Violations after routing          360       8,970    18       0
================================= ========= ======== ======== ========

Scan multiplexers
-----------------

Timing repair rebuilt some scan multiplexers in front of the flops with an
asynchronous reset into other gates, so that ``scripts/check_top_scan.py``
lost 11 chains in the routed netlist. The stitch now marks every scan
multiplexer dont-touch. That cost setup on the packet legality paths, which
end at such flops, and the final figures below are from that run.

Final figures
-------------

The last build takes the lane's views of its run at 01:32 and the wider
M8 and M9 mesh of ``runs/isu_signoff.rst``. An M7 pitch of 5.4 um was tried
for the lanes' drop and dropped, because the dispatch and write-back wires
that run the full height lost 60 ps on lower layers (-96.5 ps at global
route). ``make build/isu/reports/6_1_eco.timing`` (extracted wires, lanes by
their views):

====== ======= ========= ========== ==========
Mode   Corner  WNS (ps)  TNS (ps)   Hold (ps)
====== ======= ========= ========== ==========
func   slow    -58.4     -1,184.4   +23.8
func   fast    +145.1    0          +10.2
bist   slow    -58.4     -1,184.9   +23.8
bist   fast    +145.1    0          +10.2
shift  slow    +5,565.8  0          +23.8
shift  fast    +5,752.1  0          +10.2
====== ======= ========= ========== ==========

The misses are the write-back tags and valids into lanes 0 and 7, and with
these views the dispatch selects to lane 7. The tag wire from the middle
channel is fully buffered and still takes about 190 ps::

  wb_mac0_tag[1] (in)                  941.5
  max_length38196/Y (BUFx12f)         1128.2
  u_lane7/wb_mac0_tag[1]              1130.3   required 1096.5   slack -33.8

The lane budgets these inputs at 600 ps, as if they entered beside the lane,
and its view of 01:32 asks for 100 ps of setup behind the pin. The top
delivers them at about 740 ps to the end lanes. The lane has since moved
these pins straight into flops.

================================= =============== ===============
Figure                            Placement       Final (ECO)
================================= =============== ===============
Top cells (no taps or fill)       36,285          57,439
Cell area                         4,324 um2       6,074 um2
Port buffers                      8,102           8,064
Hold buffers                      0               14,029
SLVT share                        19.1%           24.6%
Clock latency, clk (slow)         ideal           251 to 409 ps
Router violations                 --              0
Wire length                       --              484,932 um
================================= =============== ===============

The ECO on the filled database (``flow/isu/eco.tcl``) adds a few hundred hold
buffers and routes clean. The hold buffers, mostly on the write-back data and packet
inputs, are the price of 5% derates on a tree 400 ps deep with no common
path credit between a port's reference register and its capturing register.

Not run here
------------

Sign-off, the drop and DRC of the merged GDS are in ``runs/isu_signoff.rst``.
