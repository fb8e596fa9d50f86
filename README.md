# Jinzhou-ISU

Jinzhou-ISU is the issue unit and vector register file of one DSP core of a
5G base-station SoC. Four threads hand it decoded VLIW packets on the west
edge. The top level `isu` queues them, tracks pending registers and merges
the ready packets of up to four threads into one bundle per cycle. Eight
hardened lane partitions `isu_lane` hold the register file (4 threads x 64
registers x 512 bits in 64 `fakeregfile_64x64` macros), forward recent
results and drive ten 512-bit operands and the slot control to the execution
slots on the east edge. It is built in ASAP7 at 983.04 MHz, with memory BIST
and full scan.

<img src="doc/isu_layout.png" alt="Routed top level with its eight lanes, u_lane0 at the south" height="420">

The routed top, each lane drawn from its own routed layout with its eight
macros (blue), its cells (grey) and its signal wires, and the top's own logic
in the west column. The supply mesh is left out. One routed lane beside the
congestion map of its global route is in `runs/isu_lane_layout.png`.

## Status

Release 1.3 is built from commit a2a6ab0: one `make signoff` on a clean
checkout gave SIGNOFF PASS on `isu_lane` (run `lane-signoff-11`, 28 checks)
and on `isu` (run `top-signoff-11`, 30 checks, with the `frozen` check of
the ECO), and every project check that it runs passed. `make handoff` then
built and checked every view, and the release runs with the sign-off
command's release bars passed on both levels (`runs/isu_release_1_3.rst`).
`signoff/pending` is empty. Release 1.2 (commit 4d3cc13), release 1.1
(commit fa22c70) and release 1.0 (commit 45c80e3) are recorded beside it, and
each builds again from its own commit.

Release 1.3 adds `PKT_THREAD` to STATUS, the thread whose port dropped the
packet that set `PKT_ERR`, as a metal-only ECO on release 1.2's routed top.
The top is built exactly as release 1.2 was, from release 1.2's versions of
the three changed RTL files, and shown equal to it by a committed digest of
its placement and of its layers below M1 and by its sign-off figures. A
scripted stage then maps the change onto 30 of the spare cells that release
1.1 put in and routes it in metal and vias alone; the equivalence tool proves
the result equal to the RTL and finds release 1.2's routed top different.
Every layer below M1 is release 1.2's over the whole die, and the lane is
unchanged; the masks V1 to M7 change. A second stage narrows the grid's M5
below its maximum width, and the GDS merge no longer draws shared cells
twice. Setup at SS at the top fell from +28.7 to +27.2 ps, since the
register that the port budgets count from moved 1.8 ps later; every other
figure holds within 1.5 ps.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, lane | 1017.25 ps | +15.5 ps | lane sign-off |
| Core clock, setup at SS, top with lane views | 1017.25 ps | +27.2 ps | top sign-off |
| Core clock, flat over both levels, every mode | 1017.25 ps | +28.8 ps (func and bist at SS) | `make flat-timing` |
| Hold at FF, lane, top, flat | >= 0 | +4.6, +0.5, +0.8 ps | the same runs |
| Port registers against the mean clock, both levels | <= 50.9 ps | 24.1 ps at SS, 18.5 ps at FF | `make flat-timing` |
| Lane budgets at every lane pin, every mode | kept | 0 of 8,472 pins missed; least margin 5.5 ps | `make flat-timing` |
| Throughput | >= 3.9 G op/s | 3.932 G op/s | bench `workload` |
| Packet to operands | <= 7 cycles | 5 | bench `latency` |
| Write-back to dependent operand | <= 3 cycles | 2 | bench `latency` |
| Merge decision | 1 cycle | 1 (queue heads to bundle register) | RTL, `doc/plan.rst` |
| Macro functional paths, setup | >= 50 ps | +198.0 ps in, +281.6 ps out | `make lane-checks` |
| Memory BIST, all 64 macros | <= 15,000 cycles | 1,286, also on both final netlists | bench `bist`, `make bist-gate` |
| Scan chains | <= 400 flops, within 10% | 142 chains of 123 to 128 (3.9%) | `make top-checks`, `make scan-shift` |
| SLVT share | <= 35% | lane 0.8%, top 22.4% | `make lane-checks`, `make top-checks` |
| Lane utilisation | 52% +/- 2 | 50.9% routed (49.6% placed) | `make lane-checks` |
| Outline, top | <= 96,140 um2, height 2.98 to 3.02 x width | 179.01 x 537.03 um (96,134 um2, 3.00) | top sign-off |
| Outline, lane | <= 8,610 um2 | 134.676 x 62.640 um (8,436 um2) | lane sign-off |
| Channels between partitions | <= 12 um | 3.02 and 11.86 um | `make top-checks` |
| Static IR drop, lane share | <= 0.7% | 0.47% VDD, 0.45% VSS | lane sign-off |
| Static IR drop, top share | <= 2.3% | 1.97% VDD, 1.92% VSS | top sign-off |
| Static IR drop, both levels | <= 3% | 2.43% VDD, 2.37% VSS | `make top-checks` |
| Clock slew, registers' clock pins at TT | <= 60 ps | 29.6 ps | top sign-off |
| Clock slew, every clock pin at SS and FF (own check) | <= 60 ps | 50.8 ps at SS, 42.2 ps at FF | `make top-checks` |
| DRC, both levels | no class beyond a stock block's | pass | both sign-offs |
| Cells, lane | 38,000 | estimate about 12,000; synthesised 11,961; placed 16,450, of them 336 spare cells | lane sign-off |
| Cells, top alone | 30,000 | estimate about 19,600 and port buffers; the layout synthesised 20,089 (release 1.2's RTL), the release 1.3 RTL alone 20,273; placed 44,465, of them 1,012 spare cells, 30 used | top sign-off |
| Cells, whole design (eight lanes and the top) | about 167,000 | placed 176,065, of them 3,700 spare cells (115,801 logic cells, counted by sign-off from the synthesis of the release 1.3 RTL) | both sign-offs |
| Hold buffers, whole design (release 1.2 target) | <= 13,813, half of release 1.1's 27,626 | 11,235: 928 a lane, 3,811 at the top | final DEFs of both sign-offs |
| Spare cells, share of logic cells | 1% to 2% | lane 1.56%, top 1.77% | `make lane-checks`, `make top-checks` |
| PKT_THREAD, metal-only ECO (release 1.3) | spare cells only, layers below M1 unchanged | 30 spares used; 0 cells added, removed, moved or resized; every layer below M1 and the lane identical to release 1.2 | top sign-off `frozen`, `make top-base-layers` |
| Base equal to release 1.2 | digest and sign-off figures | 55 of 55 digest entries, 49 of 49 figures equal | `make top-base-check`, `make top-base-figures` |
| ECO'd top equal to the RTL | proved | equivalent; release 1.2's top found different | `make top-equiv`, `make top-equiv-base` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | top sign-off |
| Coverage, lines and branches | 90% | 100%, 100% | both sign-offs |

Placed cells are the placement check's count (`placed_cells`) in each level's
sign-off run, spare cells and their ties included. Logic cells are sign-off's
`logic_cells`, eight lanes and the top. The history of each figure, with the
run that changed it, is in `runs/runs.csv` and the records beside it.

Open items: none in `signoff/pending`, and every project check that `make
signoff` runs passes. Release 1.3's own weaknesses: the six flops that carry
`PKT_THREAD` are spares outside the scan chains, so scan neither sets nor
observes the field; three mutants of the new logic made by hand survive the
bench, and the argument that they change no output was not proved (the
equivalence tool gave no answer from a reset); the whole DRC deck ran on the
development build's GDS of release 1.3, equal in content to the release
build's, not on the release build's own file
(`runs/isu_release_1_3.rst`). Carried over from release 1.2: no shorter
insertion delay at the clock pin (the top's mean register arrival is
448.2 ps at SS) and no lower clock power; thin hold margins by design (the
top's worst hold end at FF reads +0.5 ps at sign-off where the top's ECO
read 5.1 ps, more than the 4.0 ps spread the margin was argued from). Weaknesses that the
sign-off does not judge stay listed: the flow's whole DRC deck ran on the
merged tops of releases 1.0, 1.2 and 1.3 and on the lane of release 1.1, and
every marker it found lies in rules that stock blocks break
(`runs/isu_drc_deck.rst`); sign-off's DRC checks a sample of windows;
dynamic drop and current density are not checked; four mutants of sign-off's
draw survive that no test at the specified clocks can show
(`doc/verification.rst`). The top's tree varied by up to 44 ps in mean
arrival between near-identical layouts in release 1.2's work
(`runs/isu_hold_recovery.rst`), so the clock figures of the integration
notes hold for this build only.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, packet format, issue and merge rules, write-back, register ring and map, resets, BIST |
| [doc/plan.rst](doc/plan.rst) | The specification's implementation plan: pipeline, units, lane, clocking, crossings, test, floorplan, power grid, sizes |
| [doc/design_review.rst](doc/design_review.rst) | The review's failing cases, their fixes and the run that covers each |
| [doc/verification.rst](doc/verification.rst) | The test plan: bench runs, checks, mutants, coverage, scan shift, BIST on the netlists |
| [doc/integration.rst](doc/integration.rst) | For the chip team: outline, power, clocks, budgets, resets, ring, scan and BIST |
| [doc/release.rst](doc/release.rst) | Every release with its commit, what it contains and its known limits |
| [views/](views/) | The east pin order, the test port map and the spare cells' positions, generated from the signed-off layouts |
| [runs/](runs/) | The run table (`runs.csv`), a record of each run that decided something, pictures |
| [tools/README.rst](tools/README.rst) | The installed tools, their versions and which tool runs each step |

## Building and testing

The test command, which CI runs on every landing (`.ci/run`), is

    make ci

It runs the reference model's cases, the four-state reset check, the bench
with coverage and mutants (sign-off's `lock`, `design`, `bench`, `coverage`
and `mutants` checks), the lane from synthesis through global placement with
its floorplan and scan check and an equivalence proof against the RTL, and
sign-off's early run on both levels. It took 11.2 minutes in a fresh clone of
release 1.3's last code commit on this 15-core machine, with sign-off checks beside it.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on each and records their figures, then runs the project's
own checks. The top is built as release 1.2 was, from release 1.2's versions
of the changed RTL files, and two metal-only ECO stages bring it to the
current RTL (`flow/isu/eco/`). The own checks are: the rebuilt base against
release 1.2's committed digest and sign-off figures, the ECO'd top against
the base on every layer below M1, the equivalence proofs of the ECO'd top
(which must pass) and of release 1.2's top (which must fail), flat timing
with the port-register skew and the lanes' budgets, the floorplan, scan,
spare-cell, IR sum, clock-slew and pin-order checks, scan shift, the
four-state reset check, and BIST and the bench's `errors` run on the final
netlists. It runs outside CI and took 87 minutes on this machine
for release 1.3. `make drc-deck` runs the flow's whole DRC deck on the
merged top in windows, a diagnosis outside sign-off that takes 9 to 13 CPU
hours (`runs/isu_drc_deck.rst`).
`make handoff` then builds the chip team's views into `build/handoff/`: GDS,
LEF abstracts, Liberty at SS, TT and FF, routed netlists, SPEF, one
stand-alone SDC per mode, the east pin order, the test port map and the spare
cells' positions.

The project needs these installed tools: the sign-off command `signoff`
(the project's sign-off: only its SIGNOFF PASS signs a level off), the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD and OpenSTA (flat timing and
the hand-off's constraints), KLayout (GDS merge and pictures), Verilator,
Python 3 and GNU make. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

`build/` holds every output and is not committed.
