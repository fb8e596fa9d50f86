Jinzhou-ISU releases
====================

Jinzhou-ISU is the issue unit and vector register file of one DSP core,
built in ASAP7 at 983.04 MHz and, from release 2.0, also at 1105.92 MHz.
Releases 1.0 to 1.2 come from the RTL frozen at commit 3250551, release 1.3
adds ``PKT_THREAD`` to it as a metal-only ECO, release 2.0 lays both levels
out afresh from release 1.3's RTL for both speed grades, release 2.1
mends two reset faults of the RTL and lays both levels out again, and
release 2.2 puts the BIST start's synchroniser behind its wrapper and lays
the top out again, which gave release 2.1's layout. Each release
is one layout of both levels, signed off and handed off from a clean
checkout of its commit. The chip team takes the views that ``make handoff``
builds from that layout.

================ ========= ===================================================== ==============================
Release          Commit    What changed                                          Record
================ ========= ===================================================== ==============================
1.0              45c80e3   both levels signed off, hand-off views                *Release 1.0*
1.1              fa22c70   the lanes' budgets kept by the top and checked at     *Release 1.1*
                           every pin, one clock reference for the port budgets,
                           spare cells in both levels
1.2              4d3cc13   hold buffers of the whole design cut from 27,626 to   *Release 1.2*
                           11,235 (repair pads only ends that miss, hold ECO on
                           both levels, margins from sign-off's spread, macros'
                           clock buffer, top's scan chains by clock gate); the
                           top's clock slew mended
1.3              a2a6ab0   ``PKT_THREAD`` in STATUS as a metal-only ECO on 30    *Release 1.3*
                           spare cells of release 1.2's top, every layer below
                           M1 and the lane unchanged; the grid's M5 under its
                           maximum width; the GDS merge draws each cell once
2.0              c153fc6   the 1105.92 MHz speed grade: both levels laid out     *Release 2.0*
                           afresh at 904.22 ps on release 1.3's outline, pins
                           and pin order, and signed off at both clocks; SLVT
                           clock trees; ``PKT_THREAD``'s flops on the scan
                           chains
2.1              5736b6d   a core reset moves no macro address or data input     *Release 2.1*
                           between clock edges; a held ``mbist_start`` starts
                           no BIST run after a reset; clock slew checked and
                           met at every clock pin of both levels; both levels
                           laid out afresh on release 2.0's outline and pins
2.2              898bc3a   the BIST start's synchroniser is an ``isu_sync``      *Release 2.2*
                           without a reset, so that the scan rule for first
                           stages covers it; a check of every synchroniser's
                           first stage; the top laid out again, the same
                           layout as release 2.1's but for two flops' names
================ ========= ===================================================== ==============================

The derivative on a 4:1 outline for the small-cell SoC is built by
``make OUTLINE=tall`` and is not released, since its release runs were not
made. Its layouts of commit 18c4ab2, whose flow holds the lanes' output and
shift budgets at the top, pass sign-off and every project check. Its state
is in the README, in *Derivative: first layouts on the 4:1 outline* and in
*Derivative: lane budgets held by the top*.

An earlier release is built again from its own commit with the same
commands. Its records stay in ``runs/``. Release 1.3's ECO stages, its
digest of release 1.2's base and the checks of the base's layers exist only
in commit a2a6ab0 and its records, since release 2.0 builds the top in one
flow again: ``git checkout a2a6ab0 && make signoff`` rebuilds release 1.3.

Contents
--------

========================= =====================================================
Item                      Where
========================= =====================================================
RTL and testbench         ``rtl/``, ``tb/``, the reference model in ``model/``
Constraints               ``sdc/`` for the flow and sign-off, with the core
                          period as a parameter, and one stand-alone SDC per
                          mode and speed grade in the hand-off
Layouts                   merged GDS of ``isu`` with its eight lanes, and the
                          lane's own GDS
Abstracts and timing      LEF of both levels, Liberty at SS, TT and FF
Netlists and parasitics   routed netlists and SPEF of both levels
East pin order            ``views/isu_east_pins.csv``
Test port map             ``views/isu_test_ports.rst``
Spare cells               ``views/isu_lane_spares.csv``, ``views/isu_spares.csv``
Outline, lanes and pins   ``views/isu_outline_pins.def``, release 1.3's, which
                          release 2.0 keeps
Documents                 interface, plan, design review, verification and
                          integration notes
========================= =====================================================

Results
-------

================================== ================== ===================== ===================== ===================== ===================== ==================================== ====================================
Figure                             Target             Release 1.0           Release 1.1           Release 1.2           Release 1.3           Release 2.0, 983.04 / 1105.92 MHz    Releases 2.1 and 2.2, 983.04 / 1105.92 MHz
================================== ================== ===================== ===================== ===================== ===================== ==================================== ====================================
Sign-off, lane and top             SIGNOFF PASS       PASS, PASS            PASS, PASS            PASS, PASS            PASS, PASS            PASS, PASS at each clock             PASS, PASS at each clock
Release runs, lane and top         SIGNOFF PASS       PASS, PASS            PASS, PASS            PASS, PASS            PASS, PASS            PASS, PASS at each clock             not made
Setup at SS, flat over both levels 0 ps               +11.2 ps              +4.6 ps               +28.9 ps              +28.8 ps              +93.8 / +9.1 ps                      +81.7 / +11.4 ps
Hold at FF, flat                   0 ps               +8.7 ps               +6.6 ps               +0.9 ps               +0.8 ps               +3.1 ps                              +4.9 ps
Port registers off the mean clock  at most 50.9 ps    21.5 ps               16.3 ps               24.1 ps               24.1 ps               26.1 ps                              20.4 ps
Lanes' budgets at every lane pin   kept               not checked           kept (6.2 ps least)   kept (5.5 ps least)   kept (5.5 ps least)   kept (8.3 ps least)                  kept (9.5 ps least)
Clock slew, every clock pin, SS    60 ps (own check)  54.4 ps (layout        66.2 ps, 4 pins over  50.8 ps              50.8 ps               48.4 ps                              56.1 ps, both levels
                                                      tool's extraction)
Throughput                         3.9 G op/s         3.932 G op/s          3.932 G op/s          3.932 G op/s          3.932 G op/s          3.932 / 4.424 G op/s                 3.932 / 4.424 G op/s
Packet to operands                 7 cycles           5 cycles              5 cycles              5 cycles              5 cycles              5 cycles                             5 cycles
Static drop, both levels           3% per rail        2.44% VDD, 2.37% VSS  2.44% VDD, 2.38% VSS  2.43% VDD, 2.37% VSS  2.43% VDD, 2.37% VSS  2.44 / 2.73% VDD                     2.44 / 2.73% VDD
Memory BIST                        15,000 cycles      1,286 cycles          1,286 cycles          1,286 cycles          1,286 cycles          1,286 cycles                         1,287 cycles
Scan                               400 flops a chain  142 chains of 123 to  142 chains of 123 to  142 chains of 123 to  142 chains of 123 to  142 chains of 123 to                 142 chains of 123 to
                                                      128 flops             128 flops             128 flops             128 flops             130 flops                            130 flops
Die                                96,140 um2, 3:1    179.01 x 537.03 um    179.01 x 537.03 um    179.01 x 537.03 um    179.01 x 537.03 um    179.01 x 537.03 um                   179.01 x 537.03 um
Power, bench workload at TT                           531 mW                532 mW                528 mW                528 mW                530 / 593 mW                         530 / 593 mW
Mean register clock arrival, top,                     445.5 ps (sign-off)   425.5 ps              447.8 ps              448.2 ps              403.8 ps                             428.2 ps
SS
Hold buffers, whole design                            27,107 (1,794 a lane) 27,626 (1,821 a lane) 11,235 (928 a lane)   11,235 (928 a lane)   8,983 (504 a lane)                   not counted
Cells, placed                      about 167,000      186,931               192,848 (3,700 spare) 176,065 (3,700 spare) 176,065 (3,700 spare, 175,840 (3,700 spare)                176,709 (3,700 spare)
                                                                                                                        30 used)
================================== ================== ===================== ===================== ===================== ===================== ==================================== ====================================

The figures of each release come from its ``make signoff`` on a clean
checkout and the release runs that followed it.

Known limits
------------

* The register-file macros are the kit's ``fakeregfile_64x64``. They have no
  layout, so their cells are empty in the GDS and the chip's merge must fill
  them, and they have a typical Liberty view only, which timing derates by
  10%.
* The GDS was checked by the sign-off command's DRC on a sample of windows
  (195 of the top's 972, 36 of the lane's 98). The flow's whole deck ran on
  the merged tops of release 1.0 and release 1.2, on the lane of release 1.1
  and on 11 of the 152 windows of release 1.1's merged top; every marker
  lies in a rule that stock blocks break (*Top DRC: the flow's whole deck on
  the merged GDS*).
  Up to release 1.2 the merge of the lanes' GDS drew the shapes of 78 shared
  cells twice, with the same geometry; release 1.3 draws them once. LVS
  traces metal to the cells' pins and extracts no devices.
* Release 1.1 only: four buffer inputs on the top's clock trunk reach up to
  66.2 ps of slew at SS against the 60 ps that the constraints set on every
  clock pin. The registers' clock pins meet the limit. Release 1.2 mends it.
* Release 1.2: each hold repair pads an end only to its margin, so hold is
  met with little to spare (+0.5 ps at the top's worst end at FF, +0.9 ps
  flat). The top's mean register clock arrival is 22.3 ps later at SS than
  in release 1.1, and the clock power 3.0% higher in the lane and 0.6% at
  the top.
* The static drop assumes the bumps of the core above on a 35.8 um grid with
  one column over the lanes' centre line (*Jinzhou-ISU integration notes*,
  section Power). Dynamic drop and current density were not checked.
* Release 1.0 only: the lanes' budgets were not checked against the top, and
  the top delivered some inputs up to 219 ps after the lane's latest budget
  (*Lane budgets kept by the top*, section Release 1.0 fails it).
* Scan shift is verified, scan capture is not, and no test patterns exist.
* Every simulation runs without delays. The bench runs at 983.04 MHz, and
  at 1105.92 MHz only for the workload that gives the faster grade's power;
  being zero-delay and counted in cycles, its verdicts hold at both.
* Release 1.3 only: it uses 30 of the top's spare cells, and their six flops
  are outside the scan chains, so scan neither sets nor observes
  ``PKT_THREAD``. It keeps every mask below M1, and M1, of release 1.2, and
  needs new masks for V1 to M7. Release 2.0 puts the six flops on the chains
  and needs every mask new.
* Release 2.0: the three mutants of ``PKT_THREAD`` that the bench misses
  are proved to change no output by PDR alone, on the assumption that
  ``pkt_error`` is the OR of ``packet_error``, as the top wires it.
* Release 2.0: hold is met with little to spare at both levels and flat
  (*Release 2.0*, section Release 1.3 and 2.0), and the lane's worst hold
  end at SS fell from +17.7 to +1.4 ps with its SLVT tree. Setup at
  1105.92 MHz is met by +9.1 ps at the top with the lanes' views, +25.2 ps in the lane and +9.1 ps flat.
* Release 2.0: flat timing and the timing-class report pick the port
  budgets' reference register with OpenSTA, which counts the macros' clock
  pins into the mean arrival where sign-off's timer does not. On release
  1.3's lane the two registers were 1.8 ps apart at SS, so port slacks near
  zero in those reports are good to about 2 ps.
* Release 2.0: the start file of the top's ``frozen`` check places the eight
  lanes as well as the die, rows and pins, since the check stops on a start
  with no cell.
* Releases 1.0 to 2.0: a fall of ``rst_n`` within the macros' setup or
  hold time of a write edge can write a wrong word of the register file,
  because the lanes' write stage clears its bank selects, from which the
  macros' write address and data are made, asynchronously. A level of
  ``mbist_start`` that is high when a core reset ends starts a BIST run,
  which leaves every register with the March background. Release 2.1
  mends both.
* Releases 1.0 to 2.0: the own clock slew check read the top's clock pins
  alone and stopped at each lane's clock pin. On release 2.1's first layout
  the lanes' trees read up to 68.7 ps at SS against the 60 ps limit; the
  lanes of earlier releases were not measured. Release 2.1 checks and meets
  the limit at every clock pin of both levels.
* Releases 2.1 and 2.2: setup at 1105.92 MHz is met by +9.6 ps at the top
  with the lanes' views and +11.4 ps flat, and hold by +4.9 ps in the lane
  and flat and +8.5 ps at the top, at FF. The release runs with the release
  bars were not made for either. ``make handoff`` was not run on release
  2.1's layouts; its test port map and spare cell views were written again
  from them (*Release 2.1*). ``make handoff`` built and checked every view
  from release 2.2's layouts (*Release 2.2*).
* Release 2.1 only: the BIST start's synchroniser is written out in the
  controller (``start_meta``, ``start_sync``) instead of being an
  ``isu_sync``, so the stitching step's rule for first stages, which finds
  them by the name ``*.meta*``, does not cover it, and the top's scan check
  would not report a chain that ended on it. No chain of either outline's
  layout ends on it: it is the 110th of 127 flops of chain 140 in both.
  Release 2.2 mends it (*Release 2.2*).
* Mutants of sign-off's draw survive that no test at the specified clocks
  can show (*Jinzhou-ISU verification*, section Mutants and coverage).
