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
and nine times the 122.88 Msps sample rate.

<img src="doc/isu_layout.png" alt="Routed top level with its eight lanes, u_lane0 at the south" height="420">

The routed top, each lane drawn from its own routed layout with its eight
macros (blue), its cells (grey) and its signal wires, and the top's own logic
in the west column. The supply mesh is left out. One routed lane beside the
congestion map of its global route is in `runs/isu_lane_layout.png`.

## Status

Release 2.0 is built from commit c153fc6. One `make signoff` on a clean
checkout of commit 1de9cf4 gave SIGNOFF PASS on all four sign-off
configurations, `isu_lane` and `isu` at 983.04 MHz and `isu_lane_1106` and
`isu_1106` at 1105.92 MHz, and every project check that it runs passed at
both clocks but one: the top's SLVT share was 39.9% against the
specification's 35%. Commit c153fc6 adds a last stage of the top that puts
SLVT cells with slack to spare back to LVT in place (34.0%). In the same
checkout that stage was built, the top's timing and power figures were
recorded again, and the top's project checks ran again on the final top, all
passing. The release runs with the sign-off command's release bars passed
on all four, each record matched: the lanes' at commit 1de9cf4 (29 checks
each) and the top's on the final top at c153fc6 (31 checks each). `make
handoff` then built and checked every view from the final layouts, with
each mode's constraints at both clocks (`runs/isu_release_2_0.rst`).
`signoff/pending` is empty. Releases 1.3
(commit a2a6ab0), 1.2 (4d3cc13), 1.1 (fa22c70) and 1.0 (45c80e3) are
recorded beside it, and each builds again from its own commit.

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

| Target (specification) | Limit | 983.04 MHz | 1105.92 MHz | Run |
|---|---|---|---|---|
| Core clock period | | 1017.25 ps | 904.22 ps | |
| Setup at SS, 5% OCV, lane | >= 0 | +41.5 ps | +25.2 ps | lane sign-off |
| Setup at SS, top with lane views | >= 0 | +81.8 ps | +9.1 ps | top sign-off |
| Setup at SS, flat over both levels, every mode | >= 0 | +93.8 ps (func and bist at SS) | +9.1 ps (func and bist at SS) | `make flat-timing` |
| Hold, lane (worst corner, SS) | >= 0 | +1.4 ps | +1.4 ps | lane sign-off |
| Hold at FF, top, flat | >= 0 | +5.5 ps, +3.1 ps | +5.5 ps, +3.1 ps | top sign-off, `make flat-timing` |
| Port registers against the mean clock, both levels | <= 5% of the period | 26.1 ps at SS, 18.0 ps at FF (limit 50.8 ps) | 26.1 ps at SS, 18.0 ps at FF (limit 45.2 ps) | `make flat-timing` |
| Lane budgets at every lane pin, every mode | kept | 0 of 8,472 pins missed; least margin 8.3 ps | 0 of 8,472 pins missed; least margin 8.3 ps | `make flat-timing` |
| Throughput | >= 3.9 and 4.3875 G op/s | 3.932 G op/s | 4.424 G op/s | bench `workload` |
| Packet to operands | <= 7 cycles | 5 | 5 | bench `latency` |
| Write-back to dependent operand | <= 3 cycles | 2 | 2 | bench `latency` |
| Merge decision | 1 cycle | 1 (queue heads to bundle register) | 1 | RTL, `doc/plan.rst` |
| Macro functional paths, setup | >= 50 ps | +289.0 ps in, +308.1 ps out | +176.0 ps in, +195.1 ps out | `make lane-checks` |
| Memory BIST, all 64 macros | <= 15,000 cycles | 1,286, also on both final netlists | 1,286 | bench `bist`, `make bist-gate` |
| Scan chains | <= 400 flops, within 10% | 142 chains of 123 to 130 (5.4%), 17,582 flops, `PKT_THREAD`'s six among them | the same | `make top-checks`, `make scan-shift` |
| SLVT share | <= 35% | lane 4.5%, top 34.0% (39.9% before its last stage) | the same | `make lane-checks`, `make top-checks` |
| Lane utilisation | 52% +/- 2 | 50.6% routed | the same | `make lane-checks` |
| Outline, top | release 1.3's; <= 96,140 um2, 3:1 | 179.01 x 537.03 um (96,134 um2, 3.00); ports, pins, pin order and outline equal release 1.3's | the same | top sign-off `frozen` |
| Outline, lane | <= 8,610 um2 | 134.676 x 62.640 um (8,436 um2) | the same | lane sign-off |
| Channels between partitions | <= 12 um | 3.02 and 11.86 um | the same | `make top-checks` |
| Static IR drop, lane share | <= 0.7% | 0.47% VDD, 0.45% VSS | 0.52% VDD, 0.50% VSS | lane sign-off |
| Static IR drop, top share | <= 2.3% | 1.97% VDD, 1.92% VSS | 2.20% VDD, 2.15% VSS | top sign-off |
| Static IR drop, both levels | <= 3% | 2.44% VDD, 2.37% VSS | 2.73% VDD, 2.66% VSS | `make top-checks` |
| Clock slew, registers' clock pins at TT | <= 60 ps | 33.0 ps | the same | top sign-off |
| Clock slew, every clock pin at SS and FF (own check) | <= 60 ps | 48.4 ps at SS, 38.4 ps at FF | 48.4 ps at SS, 38.4 ps at FF | `make top-checks` |
| DRC, both levels | no class beyond a stock block's | pass | pass | sign-off |
| Cells, lane | 38,000 | synthesised 11,976; placed 15,988, of them 336 spare cells | the same | lane sign-off |
| Cells, top alone | 30,000 | synthesised 20,687; placed 47,936, of them 1,012 spare cells | the same | top sign-off |
| Cells, whole design (eight lanes and the top) | about 167,000 | placed 175,840 (116,335 logic cells) | the same | both sign-offs |
| Spare cells, share of logic cells | 1% to 2% | lane 1.61%, top 1.64% | the same | `make lane-checks`, `make top-checks` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (the four survivors of release 1.3) | | top sign-off |
| Coverage, lines and branches | 90% | 100%, 100% | | both sign-offs |

Placed cells are the placement check's count (`placed_cells`) in each level's
sign-off run, spare cells and their ties included. Logic cells are sign-off's
`logic_cells`, eight lanes and the top. The history of each figure, with the
run that changed it and the clock it was timed at, is in `runs/runs.csv` and
the records beside it.

Open items: none in `signoff/pending`, and every project check passes on
the final top at both clocks (the top's SLVT share failed at commit 1de9cf4
and was mended by c153fc6). Release 2.0's own weaknesses: hold is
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
| [views/](views/) | Release 1.3's outline, lanes and pins that the top keeps, the east pin order, the test port map and the spare cells' positions |
| [runs/](runs/) | The run table (`runs.csv`), a record of each run that decided something, pictures |
| [tools/README.rst](tools/README.rst) | The installed tools, their versions and which tool runs each step |

## Building and testing

The test command, which CI runs on every landing (`.ci/run`), is

    make ci

It runs the reference model's cases, the four-state reset check, the bench
with coverage and mutants (sign-off's `lock`, `design`, `bench`, `coverage`
and `mutants` checks), the lane from synthesis through global placement with
its floorplan and scan check and an equivalence proof against the RTL, and
sign-off's early run on both levels at both clocks. It took 27.0 minutes in a fresh clone of commit c153fc6 on this 15-core machine, beside two of the top's sign-off runs (release 1.3's took 11.2 minutes on a quiet machine).

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on each at both clocks (the two clocks' runs of a level
side by side) and records their figures, then runs the project's own checks:
the equivalence proof of the routed top, the floorplan, scan, spare-cell and
pin-order checks, at each clock the IR sum of both levels, clock slew and
flat timing with the port-register skew and the lanes' budgets at every lane
pin, then scan shift, the four-state reset check, BIST and the bench's
`errors` run on the final netlists, and the proofs of the `PKT_THREAD`
mutants. It runs outside CI and took 2 hours 20 minutes, beside other runs, on this machine for
release 2.0. `make timing-classes FLAT_GRADE=1106` reports setup and hold by
class of path, flat, at one clock. `make drc-deck` runs the flow's whole DRC
deck on the merged top in windows, a diagnosis outside sign-off that takes 9
to 13 CPU hours (`runs/isu_drc_deck.rst`).
`make handoff` then builds the chip team's views into `build/handoff/`: GDS,
LEF abstracts, Liberty at SS, TT and FF, routed netlists, SPEF, one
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
