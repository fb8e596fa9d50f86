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

Both levels are signed off: one `make signoff` on a clean checkout of
commit 45c80e3 gave SIGNOFF PASS on `isu_lane` (run `lane-signoff-8`, 28
checks) and on `isu` (run `top-signoff-8`, 29 checks), and every project
check that it runs passed (flat timing in every mode and corner, port-register
skew, scan shift, four-state reset, floorplan and scan, IR sum, clock slew,
east pin order, utilisation, BIST on the final netlists). `signoff/pending` is
empty. The RTL is frozen at commit 3250551. Later commits change documents,
records and one comment in the lane's grid script, and no file that the flow
reads otherwise. The release runs with the sign-off command's release bars
are recorded in `runs/isu_release.rst`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, lane | 1017.25 ps | +38.5 ps | lane sign-off |
| Core clock, setup at SS, top with lane views | 1017.25 ps | +12.7 ps | top sign-off |
| Core clock, flat over both levels, every mode | 1017.25 ps | +11.2 ps (func and bist at SS) | `make flat-timing` |
| Hold at FF, lane, top, flat | >= 0 | +8.7, +11.3, +8.7 ps | the same runs |
| Port registers against the mean clock, both levels | <= 50.9 ps | 21.5 ps at SS, 13.6 ps at FF | `make flat-timing` |
| Throughput | >= 3.9 G op/s | 3.932 G op/s | bench `workload` |
| Packet to operands | <= 7 cycles | 5 | bench `latency` |
| Write-back to dependent operand | <= 3 cycles | 2 | bench `latency` |
| Merge decision | 1 cycle | 1 (queue heads to bundle register) | RTL, `doc/plan.rst` |
| Macro functional paths, setup | >= 50 ps | +244.3 ps in, +247.2 ps out | `make lane-checks` |
| Memory BIST, all 64 macros | <= 15,000 cycles | 1,286, also on both final netlists | bench `bist`, `make bist-gate` |
| Scan chains | <= 400 flops, within 10% | 142 chains of 123 to 128 (3.9%) | `make top-checks`, `make scan-shift` |
| SLVT share | <= 35% | lane 0.5%, top 18.2% | `make lane-checks`, `make top-checks` |
| Lane utilisation | 52% +/- 2 | 51.4% routed (49.2% placed) | `make lane-checks` |
| Outline, top | <= 96,140 um2, height 2.98 to 3.02 x width | 179.01 x 537.03 um (96,134 um2, 3.00) | top sign-off |
| Outline, lane | <= 8,610 um2 | 134.676 x 62.640 um (8,436 um2) | lane sign-off |
| Channels between partitions | <= 12 um | 3.02 and 11.86 um | `make top-checks` |
| Static IR drop, lane share | <= 0.7% | 0.47% VDD, 0.45% VSS | lane sign-off |
| Static IR drop, top share | <= 2.3% | 1.97% VDD, 1.92% VSS | top sign-off |
| Static IR drop, both levels | <= 3% | 2.44% VDD, 2.37% VSS | `make top-checks` |
| DRC, both levels | no class beyond a stock block's | pass, no M4.W.3 marker | both sign-offs |
| Cells, lane | 38,000 | estimate about 12,000; synthesised 11,966; placed 16,715 | lane sign-off |
| Cells, top alone | 30,000 | estimate about 19,600 and port buffers; synthesised 20,186; placed 53,211 | top sign-off |
| Cells, whole design (eight lanes and the top) | about 167,000 | placed 186,931 (115,754 logic cells) | both sign-offs |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | top sign-off |
| Coverage, lines and branches | 90% | 100%, 100% | both sign-offs |

Placed cells are the placement check's count (`placed_cells`) in each level's
sign-off run. The history of each figure, with the run that changed it, is in
`runs/runs.csv` and the records beside it; `runs/isu_closure.rst` covers the
last round.

Open items: none in `signoff/pending`. Weaknesses that the sign-off does not
judge stay listed: the final top delivers some write-back data up to 9.6 ps
before the lanes' mean clock, below the 3 ps that the lane's hold repair
assumed, and three write-back tag pins 2 ps before their 15 ps, which flat
hold over both levels covers (`doc/plan.rst`, Lane port budgets); the top's
mean clock arrival reads 16 ps later in sign-off than in flat timing, for a
reason not yet found; DRC runs on a sample of windows, and the flow's own deck ran whole
on the lane but only its M4 and M5 rules on the top; dynamic drop and
current density are not checked; four mutants survive that no test at the
specified clocks can show (`doc/verification.rst`).

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, packet format, issue and merge rules, write-back, register ring and map, resets, BIST |
| [doc/plan.rst](doc/plan.rst) | The specification's implementation plan: pipeline, units, lane, clocking, crossings, test, floorplan, power grid, sizes |
| [doc/design_review.rst](doc/design_review.rst) | The review's failing cases, their fixes and the run that covers each |
| [doc/verification.rst](doc/verification.rst) | The test plan: bench runs, checks, mutants, coverage, scan shift, BIST on the netlists |
| [doc/integration.rst](doc/integration.rst) | For the chip team: outline, power, clocks, budgets, resets, ring, scan and BIST |
| [doc/release.rst](doc/release.rst) | What release 1.0 contains and its known limits |
| [views/](views/) | The east pin order and the test port map, generated from the signed-off layouts |
| [runs/](runs/) | The run table (`runs.csv`), a record of each run that decided something, pictures |
| [tools/README.rst](tools/README.rst) | The installed tools, their versions and which tool runs each step |

## Building and testing

The test command, which CI runs on every landing (`.ci/run`), is

    make ci

It runs the reference model's cases, the four-state reset check, the bench
with coverage and mutants (sign-off's `lock`, `design`, `bench`, `coverage`
and `mutants` checks), the lane from synthesis through global placement with
its floorplan and scan check and an equivalence proof against the RTL, and
sign-off's early run on both levels. It took 14 minutes in a fresh clone on this 15-core machine, with a sign-off run beside it.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on each and records their figures, then runs the project's
own checks: flat timing with the port-register skew, the floorplan, scan, IR
sum, clock-slew and pin-order checks, scan shift, the four-state reset check
and BIST on the final netlists. It runs outside CI and took 85 minutes on this machine.
`make handoff` then builds the chip team's views into `build/handoff/`: GDS,
LEF abstracts, Liberty at SS, TT and FF, routed netlists, SPEF, one
stand-alone SDC per mode, the east pin order and the test port map.

The project needs these installed tools: the sign-off command `signoff`
(the project's sign-off: only its SIGNOFF PASS signs a level off), the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD and OpenSTA (flat timing and
the hand-off's constraints), KLayout (GDS merge and pictures), Verilator,
Python 3 and GNU make. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

`build/` holds every output and is not committed.
