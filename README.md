# Jinzhou-ISU

Jinzhou-ISU is the issue unit and vector register file of one DSP core of a
5G base-station SoC. Four threads hand it decoded VLIW packets on the west
edge. The top level `isu` queues them, tracks pending registers and merges
the ready packets of up to four threads into one bundle per cycle. Eight
hardened lane partitions `isu_lane` hold the register file (4 threads x 64
registers x 512 bits in 64 `fakeregfile_64x64` macros), forward recent
results and drive ten 512-bit operands and the slot control to the execution
slots on the east edge. It is built in ASAP7 with memory BIST and full scan,
and one layout serves two speed grades: 983.04 MHz and 1105.92 MHz, eight
and nine times the 122.88 Msps sample rate. A derivative for the small-cell
SoC puts the same RTL on an outline four times as tall as it is wide, at
983.04 MHz.

<img src="doc/isu_layout.png" alt="Routed top level on the 3:1 outline, u_lane0 at the south" height="420"> <img src="doc/isu_tall_layout.png" alt="Routed top level of the derivative on the 4:1 outline, u_lane0 at the south" height="420">

The routed tops of the 3:1 outline (left, 179.01 x 537.03 um) and of the
derivative (right, 154.98 x 619.92 um), each lane drawn from its own routed
layout with its eight macros (blue), its cells (grey) and its signal wires,
and the top's own logic in the west column. The supply mesh is left out. One
routed lane of each outline beside the congestion map of its global route is
in `runs/isu_lane_layout.png` and `runs/isu_lane_tall_layout.png`.

## Status

Release 2.0 (commit c153fc6) is the released design, signed off at both
clocks on the 3:1 outline. Its figures in the table below come from release
2.0's own runs (`runs/isu_release_2_0.rst`). The flow now takes the outline
as an input, and on the 3:1 outline it rebuilds release 2.0's lane and top
byte for byte (DEF and SPEF compared with release 2.0's build). One
uninterrupted `make signoff OUTLINES=base SIGNOFF_RECORD=--release` on a
clean checkout of commit 6df4718 rebuilt both levels from the sources and
ran the sign-off command with the release bars: SIGNOFF PASS on `isu_lane`
and `isu_lane_1106` (29 checks each) and on `isu` and `isu_1106` (31 checks
each), every figure within its record, and every project check it runs
passed at both clocks, in 3 hours 29 minutes (`runs/isu_release_2_0.rst`,
section One uninterrupted run of the 3:1 outline). This closes release 2.0's
loose end of a sign-off split over two builds. The commits after 6df4718 change
the derivative's grid step and lane abstract behind its own settings; on the
3:1 outline they write the same `2_3_pdn.def` and the same abstract as
release 2.0's build (compared), but the whole call was not repeated on the
last commit.

The 4:1 derivative is laid out and not yet released. Its lane
(`isu_lane_tall`) and its top (`isu_tall`) gave SIGNOFF PASS (28 and 30
checks) in development runs of commit 5cf97cc's build, and every project
check passed on the same layouts: the top's equivalence, the floorplan, scan,
spare, pin-order and lane-grid checks, the drop of both levels, clock slew,
flat timing in every mode with the lanes' budgets at every pin, scan shift,
and BIST and the bench's `errors` run on the final netlists
(`runs/isu_tall_layout.rst`). It is not signed off as a release: no
uninterrupted `make signoff` of the derivative and no run with the release
bars has been made on it, and the flow's whole DRC deck has run on its lane
but not on its merged top.
Release 3.0 is not made, so `runs/isu_release_3_0.rst` does not exist yet;
what is open is listed at the end of this section and in
`runs/isu_tall_layout.rst`.

Release 2.0's own history: one `make signoff` on a clean checkout of commit
1de9cf4 gave SIGNOFF PASS on all four sign-off configurations and every
project check but the top's SLVT share (39.9% against 35%), which the last
stage of commit c153fc6 brought to 34.0%; that stage was built and the top's
checks run again in the same checkout, and the release runs passed on all
four. `make handoff` built and checked every view from the final layouts.
Releases 1.3 (commit a2a6ab0), 1.2 (4d3cc13), 1.1 (fa22c70) and 1.0
(45c80e3) are recorded beside it, and each builds again from its own commit.

Release 2.0 is a new layout of both levels from the current RTL, laid out
at 904.22 ps on release 1.3's outline, pins, pin shapes and pin order, which
the top's sign-off holds it to at both clocks. The RTL is release 1.3's, so
the block is the same cycle for cycle. The faster clock came from the
layout alone: synthesis and repair aimed at the new period, SLVT buffers in
both levels' clock trees, which took the top's registers from 448 to
403.8 ps at SS and with them the derate on every port path,
setup and hold repaired in one call, and the top's hold repaired to 12 ps on
its extraction; a last stage then put the top's SLVT share back under 35% (`runs/isu_speed_grade.rst`). The six flops of `PKT_THREAD`
are now on the scan chains, and the three mutants of that logic that the
bench misses are proved to change no output.

| Target (specification) | Limit | 3:1, 983.04 MHz | 3:1, 1105.92 MHz | 4:1 derivative, 983.04 MHz | Run |
|---|---|---|---|---|---|
| Core clock period |  | 1017.25 ps | 904.22 ps | 1017.25 ps |  |
| Setup at SS, 5% OCV, lane | >= 0 | +41.5 ps | +25.2 ps | +33.5 ps | lane sign-off |
| Setup at SS, top with lane views | >= 0 | +81.8 ps | +9.1 ps | +7.3 ps | top sign-off |
| Setup at SS, flat over both levels, every mode | >= 0 | +93.8 ps (func and bist at SS) | +9.1 ps (func and bist at SS) | +15.7 ps (func and bist at SS) | `make flat-timing` |
| Hold, lane (worst corner, SS) | >= 0 | +1.4 ps | +1.4 ps | +3.1 ps (FF; +8.4 ps at SS) | lane sign-off |
| Hold at FF, top, flat | >= 0 | +5.5 ps, +3.1 ps | +5.5 ps, +3.1 ps | +11.5 ps, +3.1 ps | top sign-off, `make flat-timing` |
| Port registers against the mean clock, both levels | <= 5% of the period | 26.1 ps at SS, 18.0 ps at FF (limit 50.8 ps) | 26.1 ps at SS, 18.0 ps at FF (limit 45.2 ps) | 30.4 ps at SS, 24.2 ps at FF (limit 50.8 ps) | `make flat-timing` |
| Lane budgets at every lane pin, every mode | kept | 0 of 8,472 pins missed; least margin 8.3 ps | 0 of 8,472 pins missed; least margin 8.3 ps | 0 of 8,472 pins missed (1,248 in shift); least margin 15.1 ps | `make flat-timing` |
| Throughput | >= 3.9 and 4.3875 G op/s | 3.932 G op/s | 4.424 G op/s | 3.932 G op/s | bench `workload` |
| Packet to operands | <= 7 cycles | 5 | 5 | 5 | bench `latency` |
| Write-back to dependent operand | <= 3 cycles | 2 | 2 | 2 | bench `latency` |
| Merge decision | 1 cycle | 1 (queue heads to bundle register) | 1 | 1 | RTL, `doc/plan.rst` |
| Macro functional paths, setup | >= 50 ps | +289.0 ps in, +308.1 ps out | +176.0 ps in, +195.1 ps out | +223.6 ps in, +378.4 ps out | `make lane-checks` |
| Memory BIST, all 64 macros | <= 15,000 cycles | 1,286, also on both final netlists | 1,286 | 1,286, also on both final netlists | bench `bist`, `make bist-gate` |
| Scan chains | <= 400 flops, within 10% | 142 chains of 123 to 130 (5.4%), 17,582 flops, `PKT_THREAD`'s six among them | the same | 142 chains of 123 to 130 (5.4%) | `make top-checks`, `make scan-shift` |
| SLVT share | <= 35% | lane 4.5%, top 34.0% (39.9% before its last stage) | the same | lane 2.0%, top 31.4% | `make lane-checks`, `make top-checks` |
| Lane utilisation | 52% +/- 2 | 50.6% routed | the same | 50.5% routed | `make lane-checks` |
| Outline, top | release 1.3's; <= 96,140 um2, 3:1 | 179.01 x 537.03 um (96,134 um2, 3.00); ports, pins, pin order and outline equal release 1.3's | the same | 154.98 x 619.92 um (96,075 um2, 4.00, limit 3.98 to 4.02); ports and pin order equal release 1.3's | top sign-off `frozen` |
| Outline, lane | <= 8,610 um2 | 134.676 x 62.640 um (8,436 um2) | the same | 115.776 x 72.900 um (8,440 um2) | lane sign-off |
| Channels between partitions | <= 12 um | 3.02 and 11.86 um | the same | 3.13 and 11.96 um, lanes on the 0.192 um grid | `make top-checks` |
| Static IR drop, lane share | <= 0.7% | 0.47% VDD, 0.45% VSS | 0.52% VDD, 0.50% VSS | 0.46% VDD, 0.45% VSS | lane sign-off |
| Static IR drop, top share | <= 2.3% | 1.97% VDD, 1.92% VSS | 2.20% VDD, 2.15% VSS | 1.70% VDD, 1.86% VSS (68 bumps) | top sign-off |
| Static IR drop, both levels | <= 3% | 2.44% VDD, 2.37% VSS | 2.73% VDD, 2.66% VSS | 2.17% VDD, 2.31% VSS | `make top-checks` |
| Clock slew, registers' clock pins at TT | <= 60 ps | 33.0 ps | the same | 31.9 ps | top sign-off |
| Clock slew, every clock pin at SS and FF (own check) | <= 60 ps | 48.4 ps at SS, 38.4 ps at FF | 48.4 ps at SS, 38.4 ps at FF | 50.8 ps at SS, 42.1 ps at FF | `make top-checks` |
| DRC, both levels | no class beyond a stock block's | pass | pass | pass in sign-off's sampled windows; the whole deck on the lane has no M4.W.3 or M4.S.2 | sign-off |
| Cells, lane | 38,000 | synthesised 11,976; placed 15,988, of them 336 spare cells | the same | synthesised 11,961; placed 16,040, of them 384 spare cells | lane sign-off |
| Cells, top alone | 30,000 | synthesised 20,687; placed 47,936, of them 1,012 spare cells | the same | synthesised 19,986; placed 48,814, of them 1,012 spare cells | top sign-off |
| Cells, whole design (eight lanes and the top) | about 167,000 | placed 175,840 (116,335 logic cells) | the same | placed 177,134 (115,514 logic cells) | both sign-offs |
| Spare cells, share of logic cells | 1% to 2% | lane 1.61%, top 1.64% | the same | lane 1.81%, top 1.61% | `make lane-checks`, `make top-checks` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (the four survivors of release 1.3) |  | 28 of 30, 18 of 20 | top sign-off |
| Coverage, lines and branches | 90% | 100%, 100% |  | 100%, 100% | both sign-offs |

Placed cells are the placement check's count (`placed_cells`) in each level's
sign-off run, spare cells and their ties included. Logic cells are sign-off's
`logic_cells`, eight lanes and the top. The history of each figure, with the
run that changed it and the clock it was timed at, is in `runs/runs.csv` and
the records beside it.

Open items: none in `signoff/pending`. The derivative still needs one
uninterrupted `make signoff` of both outlines on one commit, its release runs
(`SIGNOFF_RECORD=--release`), the flow's whole DRC deck on its merged top and
the record of release 3.0 (`runs/isu_release_3_0.rst`). CI's time on a quiet
machine is not measured. Its own weaknesses: the top's setup at SS is +7.3 ps,
since it was built at 983.04 MHz; its tree from the north edge clocks the
south lanes up to 23.5 ps after the middle ones, which the top's 16 ps hold
margin covers; its lanes' scan budgets in `shift` differ from the 3:1
outline's (2,920 and 2,910 ps against 2,840 and 2,800 ps); and its hold
buffers come to 11,151 against release 2.0's 8,983. The lane's hold gap at
SS was traced to the reference register of the input budgets, which the
SDC picked before the ECO's extraction (`runs/isu_lane_hold_spread.rst`).
The derivative's lane reads the SDC after it (+8.4 ps at SS, against
+1.4 ps), and release 2.0's lane stays as released with the gap. Release
2.0's own weaknesses: hold is
met with little to spare (the lane's worst end +1.4 ps at SS, down from
+17.7 ps in release 1.3 with the faster SLVT tree; the top +5.5 ps at FF;
flat +3.1 ps at FF), and setup at 1105.92 MHz with +9.1 ps at
the top and +9.1 ps flat; the top's repair varied by about
20 ps between runs of the same settings in this work
(`runs/isu_speed_grade.rst`), so a change to either level must be signed
off again at both clocks. The start file of the top's `frozen` check places
the eight lanes besides the die, rows and pins, because the check stops on
a start without any cell. Flat timing picks the port budgets' reference
register with OpenSTA, which counts the macros' clock pins into the mean
where sign-off's timer does not, so its port slacks near zero are good to
about 2 ps. The proofs of the three `PKT_THREAD` mutants rest on PDR alone
and on `pkt_error` being the OR of `packet_error`, as the top wires it. The
bench runs at 983.04 MHz, and at 1105.92 MHz only for the workload's power;
its verdicts, zero-delay and counted in cycles, hold at both. Clock power
rose in the lane with its SLVT tree (1.405 to 1.595 mW at 983.04 MHz) and
the top's leakage with its SLVT cells (0.170 to 0.259 mW); the top's clock
power fell with its shorter tree (1.755 to 1.661 mW). Weaknesses that the
sign-off does not judge stay listed: the flow's whole DRC deck has not run
on release 2.0's merged top (it ran on the merged tops of releases 1.0, 1.2
and 1.3 and on the lane of release 1.1, and every marker lies in rules that
stock blocks break, `runs/isu_drc_deck.rst`); sign-off's DRC checks a
sample of windows; dynamic drop and current density are not checked; four
mutants of sign-off's draw survive that no test at the specified clocks can
show (`doc/verification.rst`).

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, packet format, issue and merge rules, write-back, register ring and map, resets, BIST |
| [doc/plan.rst](doc/plan.rst) | The specification's implementation plan: pipeline, units, lane, clocking, crossings, test, floorplan, power grid, sizes, the speed grade's budgets and margins |
| [doc/design_review.rst](doc/design_review.rst) | The review's failing cases, their fixes and the run that covers each |
| [doc/verification.rst](doc/verification.rst) | The test plan: bench runs, checks, mutants and their proofs, coverage, scan shift, BIST on the netlists |
| [doc/integration.rst](doc/integration.rst) | For the chip team: outline, power, clocks and budgets at both grades, resets, ring, scan and BIST |
| [doc/release.rst](doc/release.rst) | Every release with its commit, what it contains and its known limits |
| [views/](views/) | Release 1.3's outline, lanes and pins that the top keeps, the east pin order, the test port map and the spare cells' positions, and the same views of the derivative (`isu_tall_*`, `isu_lane_tall_*`) |
| [runs/](runs/) | The run table (`runs.csv`), a record of each run that decided something, pictures |
| [tools/README.rst](tools/README.rst) | The installed tools, their versions and which tool runs each step |

## Building and testing

The flow builds two outlines from the same RTL. `OUTLINE=base` (the default)
is release 2.0's 3:1 outline, signed off at both clocks, and `OUTLINE=tall`
the 4:1 derivative at 983.04 MHz. Each has a design configuration,
`designs/outline_base.mk` and `designs/outline_tall.mk`, its own build
folders (`build/isu_lane`, `build/isu`, and `build/isu_lane_tall`,
`build/isu_tall`) and its own sign-off configurations (`isu_lane`,
`isu_lane_1106`, `isu`, `isu_1106`, and `isu_lane_tall`, `isu_tall`).

The test command, which CI runs on every landing (`.ci/run`), is

    make ci

It runs the reference model's cases, the four-state reset check, the bench
with coverage and mutants (sign-off's `lock`, `design`, `bench`, `coverage`
and `mutants` checks on `isu`), and then both outlines side by side
(`make ci-layout`): for each, the lane from synthesis through global
placement with its floorplan and scan check and an equivalence proof against
the RTL, sign-off's early run on the placed lane, and sign-off's early run on
the top's netlist. The early runs are `isu_lane` and `isu_lane_1106`, `isu`
and `isu_1106` for the 3:1 outline, and `isu_lane_tall` and `isu_tall` for
the derivative. `.ci/run` with an empty HOME passed all four steps in a
fresh clone of commit 5cf97cc in 24.9 minutes, beside release runs of the
3:1 outline and a sign-off run of the derivative on this 15-core machine.
No quiet machine was available for it in this work, so its time alone is
not measured (release 1.3's took 11.2 minutes on a quiet machine, before
the derivative's steps joined).

`make signoff` rebuilds every level of both outlines from a clean checkout to
GDS, the two outlines side by side with their logs in
`build/signoff-base.log` and `build/signoff-tall.log`. For each outline it
runs the sign-off command on each level at each of the outline's clocks (the
two clocks' runs of a level side by side) and then the project's own checks:
the equivalence proof of the routed top, the floorplan, scan, spare-cell and
pin-order checks, at each clock the IR sum of both levels, clock slew and
flat timing with the port-register skew and the lanes' budgets at every lane
pin, then scan shift, BIST and the bench's `errors` run on the final
netlists. The four-state reset check and the proofs of the `PKT_THREAD`
mutants, which read the RTL alone, run once. `SIGNOFF_RECORD=--release`
judges every run with the release bars against `runs/signoff.csv` instead of
writing it, and `OUTLINES=base` (or `OUTLINES=tall OUTLINE=tall`) runs one
outline alone. It runs outside CI. `make timing-classes FLAT_GRADE=1106`
reports setup and hold by class of path, flat, at one clock. `make
lane-hold-spread` sets the lane's last stage's hold against sign-off's end by
end. `make drc-deck` runs the flow's whole DRC deck on a merged GDS in
windows, a diagnosis outside sign-off that takes 9 to 13 CPU hours for the
top (`runs/isu_drc_deck.rst`). `make handoff` then builds the chip team's
views into `build/handoff/` (`make OUTLINE=tall handoff`: `build/handoff_tall/`):
GDS, LEF abstracts, Liberty at SS, TT and FF, routed netlists, SPEF, one
stand-alone SDC per mode at each clock, the east pin order, the test port map
and the spare cells' positions.

Release 1.3 is a metal-only ECO on release 1.2's top, and its ECO stages and
base checks live in its own commit: `git checkout a2a6ab0 && make signoff`
builds it again.

The project needs these installed tools: the sign-off command `signoff`
(the project's sign-off: only its SIGNOFF PASS signs a level off), the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD and OpenSTA (flat timing and
the hand-off's constraints), KLayout (GDS merge and pictures), SymbiYosys
with Yosys and ABC (the mutant proofs), Verilator, Python 3 and GNU make.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

`build/` holds every output and is not committed.
