Jinzhou-ISU release 1.0
=======================

Release 1.0 is the issue unit and vector register file of one DSP core,
built in ASAP7 at 983.04 MHz from the RTL frozen at commit 3250551, with
both levels laid out and signed off from commit 45c80e3. The chip team
takes the views that ``make handoff`` builds from that layout.

Contents
--------

========================= =====================================================
Item                      Where
========================= =====================================================
RTL and testbench         ``rtl/``, ``tb/``, the reference model in ``model/``
Constraints               ``sdc/`` for the flow and sign-off, and one
                          stand-alone SDC per mode in the hand-off
Layouts                   merged GDS of ``isu`` with its eight lanes, and the
                          lane's own GDS
Abstracts and timing      LEF of both levels, Liberty at SS, TT and FF
Netlists and parasitics   routed netlists and SPEF of both levels
East pin order            ``views/isu_east_pins.csv``
Test port map             ``views/isu_test_ports.rst``
Documents                 interface, plan, design review, verification and
                          integration notes
========================= =====================================================

Results
-------

================================== ================== =====================================
Figure                             Target             Release 1.0
================================== ================== =====================================
Sign-off, lane and top             SIGNOFF PASS       PASS, PASS (release bars as well)
Setup at SS, flat over both levels 0 ps               +11.2 ps
Hold at FF, flat                   0 ps               +8.7 ps
Port registers off the mean clock  at most 50.9 ps    21.5 ps
Throughput                         3.9 G op/s         3.932 G op/s
Packet to operands                 7 cycles           5 cycles
Static drop, both levels           3% per rail        2.44% VDD, 2.37% VSS
Memory BIST                        15,000 cycles      1,286 cycles
Scan                               400 flops a chain  142 chains of 123 to 128 flops
Die                                96,140 um2, 3:1    179.01 x 537.03 um
Power, bench workload at TT                           531 mW
Cells, placed                      about 167,000      186,931
================================== ================== =====================================

The figures come from one ``make signoff`` on a clean checkout (runs
``lane-signoff-8`` and ``top-signoff-8``) and the release runs that
followed it (``runs/isu_release.rst``).

Known limits
------------

* The register-file macros are the kit's ``fakeregfile_64x64``. They have no
  layout, so their cells are empty in the GDS and the chip's merge must fill
  them, and they have a typical Liberty view only, which timing derates by
  10%.
* The GDS was checked by the sign-off command's DRC on a sample of windows
  (195 of the top's 972, 36 of the lane's 98), and by the flow's own deck
  whole on the lane and for its M4 and M5 rules on the top. LVS traces metal
  to the cells' pins and extracts no devices.
* The static drop assumes the bumps of the core above on a 35.8 um grid with
  one column over the lanes' centre line (*Jinzhou-ISU integration notes*,
  section Power). Dynamic drop and current density were not checked.
* The lanes' budgets for the earliest write-back data and tags (3 and 15 ps
  after their mean clock) do not bound the final top's arrivals, which come
  up to 9.6 ps before it and at 12.9 ps. Flat hold over both levels covers
  them (*Jinzhou-ISU plan*, section Lane port budgets).
* Scan shift is verified, scan capture is not, and no test patterns exist.
* Every simulation runs without delays, at the specified clock pair only.
* Four mutants survive that no test at the specified clocks can show
  (*Jinzhou-ISU verification*, section Mutants and coverage).
