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

<img src="doc/isu_layout.png" alt="Routed top level with its eight lanes" height="420"> <img src="runs/isu_lane_layout.png" alt="Routed lane" height="160">

The routed top (left, lanes as abstracts, `u_lane0` at the south) and one
routed lane (right, macros in two staggered rows on the west side, crossbar
and east-edge registers to the east).

## Status

The lane `isu_lane` is signed off (SIGNOFF PASS). The top `isu` is routed
to a merged GDS and is not signed off: its open items stand in
`signoff/pending` with their figures, and are listed below. The RTL is
frozen at commit 3250551. Figures come from the runs named in the last
column; the sources of every layout figure are those of commit 353b26e (no
file that the flow reads changed after it).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, lane | 1017.25 ps | +24.2 ps | lane sign-off, `runs/isu_lane_signoff.rst` |
| Core clock, setup at SS, top with lane views | 1017.25 ps | +14.0 ps | top sign-off, `runs/isu_final.rst` |
| Core clock, flat over both levels | 1017.25 ps | **-16.9 ps** (open) | `make flat-timing`, `runs/isu_final.rst` |
| Hold at FF, lane, top, flat | >= 0 | +6.3, +10.4, +10.3 ps | the same runs |
| Throughput | >= 3.9 G op/s | 3.932 G op/s | bench `workload` |
| Packet to operands | <= 7 cycles | 5 | bench `latency` |
| Write-back to dependent operand | <= 3 cycles | 2 | bench `latency` |
| Merge decision | 1 cycle | 1 (queue heads to bundle register) | RTL, `doc/plan.rst` |
| Macro functional paths, setup | >= 50 ps | +183.6 ps in, +236.7 ps out | `make lane-checks` |
| Memory BIST, all 64 macros | <= 15,000 cycles | 1,286 | bench `bist` |
| Scan chains | <= 400 flops, within 10% | 142 chains of 123 to 128 (3.9%) | `make top-checks`, `make scan-shift` |
| SLVT share | <= 35% | lane 0.4%, top 15.7% | `make lane-checks`, `make top-checks` |
| Lane utilisation | 52% | 48.1% placed, 50.4% routed | `make lane-checks` |
| Channels between partitions | <= 12 um | 3.02 and 11.86 um | `make top-checks` |
| Static IR drop, lane share | <= 0.7% | 0.44% | lane sign-off |
| Static IR drop, top share | <= 2.3% | **5.52% VDD, 5.15% VSS** (open) | top sign-off, `runs/isu_final.rst` |
| Static IR drop, both levels | <= 3% | **5.96% VDD, 5.57% VSS** (open) | `make top-checks` |
| Cells, lane (synthesis) | 38,000 planned | 11,966 | lane sign-off |
| Cells, top alone (synthesis) | 30,000 planned | 20,116 | `make top-synth` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `make ci` |
| Coverage, lines and branches | 90% | 100%, 100% | lane sign-off |

Open items, each a row of `signoff/pending` with its figure and cause:

- Static drop of the top, 5.52% on VDD and 5.15% on VSS against 2.3%, worst
  inside `u_lane0` between the bumps and the lane's M6 supply pins. The
  previous layout read 2.17%, and the cause of the change is not yet found.
- 1,030 markers of the DRC rule M4.W.3, 1 to 4 um inside the lanes' edges.
  The lane's own run samples 36 of its 98 windows and saw none.
- Flat timing over both levels misses setup by 16.9 ps on the write-back
  tags into `u_lane7`, which the top with the lane's views meets.

The top's whole sign-off run gives SIGNOFF FAIL on `ir` and `drc` alone: the
other 23 checks, LVS, routing, equivalence, gate-level simulation, crossings
and every timing check among them, pass. The four-state reset check and the
scan shift through all 142 chains pass. Weaknesses found and not closed by a
test are listed in `doc/verification.rst` (four mutants that no test at the
specified clocks can show).

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, packet format, issue and merge rules, write-back, register ring and map, resets, BIST |
| [doc/plan.rst](doc/plan.rst) | The specification's implementation plan: pipeline, units, lane, clocking, crossings, test, floorplan, sizes |
| [doc/design_review.rst](doc/design_review.rst) | The review's failing cases, their fixes and the run that covers each |
| [doc/verification.rst](doc/verification.rst) | The test plan: bench runs, checks, mutants, coverage, scan shift |
| [runs/](runs/) | The run table (`runs.csv`), a record of each run that decided something, pictures |
| [tools/README.rst](tools/README.rst) | The installed tools, their versions and which tool runs each step |

## Building and testing

The test command, which CI runs on every landing (`.ci/run`), is

    make ci

It runs the reference model's cases, the four-state reset check, the bench
with mutants (sign-off's `lock`, `design`, `bench` and `mutants` checks), the
lane from synthesis through global placement with its floorplan and scan
check and an equivalence proof against the RTL, and sign-off's early run on
both levels. It took 13 minutes on this 15-core machine.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs
the sign-off command on each, with the project's own checks (flat timing,
scan shift, the floorplan, scan, IR and pin-order checks). It runs outside CI.

The project needs these installed tools: the sign-off command `signoff`
(the project's sign-off: only its SIGNOFF PASS signs a level off), the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD and OpenSTA (pictures and
flat timing), KLayout (GDS merge), Verilator, Python 3 and GNU make. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

`build/` holds every output and is not committed.
