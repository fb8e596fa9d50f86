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

Release 2.2 (commit 898bc3a, whose layouts and sign-off runs come from
that commit) is the released design, signed off at both clocks on
release 2.0's 3:1 outline, pins and pin order. Its RTL puts the BIST start's
synchroniser behind the synchroniser wrapper (`isu_sync`, here without a
reset), so that the scan flow's rule for synchroniser first stages, which
finds them by name, covers it as it covers the other seven. A new check,
`scripts/check_sync_stages.py`, finds the first stages from the netlist's
structure and fails unless the name finds exactly them: eight in the top,
none in the lane. It fails on release 2.1's routed tops and passes on the
synthesised and routed tops of this release, in CI and in `make top-checks`.
The behaviour at the ports is release 2.1's (*Jinzhou-ISU interface*,
section Memory BIST; a run takes 1,287 cycles), and the layout flow, run
again from synthesis, gave both outlines' routed tops, netlist and DEF,
equal to release 2.1's but for the two renamed flops
(`runs/isu_release_2_2.rst`). One `make signoff` at commit 898bc3a gave
SIGNOFF PASS on `isu_lane` and `isu_lane_1106` (28 checks each) and `isu`
and `isu_1106` (30 each), with every project check of the 3:1 outline
passing, and `make handoff` built and checked the chip team's views. The
release runs with the release bars were not made.

The commits after 898bc3a change one comment of the RTL, records and
documents, and the derivative's flow: on the 4:1 outline the top's copies of
the lane views hold the lanes' output budgets as well as their input
budgets, and the flow times the scan ports against the lanes' shift budgets
(*Jinzhou-ISU plan*, sections Lane port budgets and Settings of the
derivative). Without them the derivative's top had left the wire after
`u_lane0`'s `mbist_fail[7]` and the scan wire to its `scan_in[13]` to its
slew repair, and flat timing missed those two lane budgets by 9.6 and 39.1
ps at SS (`runs/isu_tall_budgets.rst`). Both outlines were then built and
signed off at commit 18c4ab2 (one `make OUTLINE=base signoff-outline` and
one `make OUTLINE=tall signoff-outline` side by side, as `make signoff` runs
them; the 3:1 lanes' sign-off runs began at commit 9670b89, whose lane
inputs are the same, and commit b8e7177 restructures the view script, which
writes the same views). The 3:1 outline's lanes and tops came out equal to
release 2.2's (every stage's database compared equal) and passed again with
release 2.2's figures: SIGNOFF PASS on all four configurations and every
project check at both clocks. The table's figures come from these runs. The derivative's top was laid out afresh
from synthesis; its lane is release 2.2's. SIGNOFF PASS on `isu_lane_tall`
(28 checks) and `isu_tall` (30), and every project check of the 4:1
outline passed: the top's equivalence proof, the floorplan, scan,
synchroniser first-stage, spare and pin-order checks, the IR sum of both
levels, clock slew at every clock pin of both levels (59.8 ps at SS),
flat timing in every mode with every lane budget kept at every pin
(least margin 6.7 ps), scan shift, and BIST and the bench's `errors` run on the
final netlists; the four-state check and the proofs of the `PKT_THREAD`
mutants passed. `make OUTLINE=tall handoff` then built and checked the
derivative's views from these layouts. The derivative is not released: its
release runs were not made.

Release 2.1 (commit 5736b6d), 2.0 (c153fc6) and releases 1.3 (a2a6ab0), 1.2
(4d3cc13), 1.1 (fa22c70) and 1.0 (45c80e3) are recorded beside it, and each
builds again from its own commit. Release 2.0 and earlier carry the two
reset faults that release 2.1 mended, and their clock slew check read the
top's pins alone; in release 2.1 the BIST start's first stage is outside the
name that keeps first stages off the ends of the chains, though no chain of
its layouts ends on it (*Jinzhou-ISU releases*, section Known limits).

| Target (specification) | Limit | 3:1, 983.04 MHz | 3:1, 1105.92 MHz | 4:1 derivative, 983.04 MHz | Run |
|---|---|---|---|---|---|
| Core clock period |  | 1017.25 ps | 904.22 ps | 1017.25 ps |  |
| Setup at SS, 5% OCV, lane | >= 0 | +35.6 ps | +17.0 ps | +33.3 ps | lane sign-off |
| Setup at SS, top with lane views | >= 0 | +78.3 ps | +9.6 ps | +14.0 ps | top sign-off |
| Setup at SS, flat over both levels, every mode | >= 0 | +81.7 ps (func and bist at SS) | +11.4 ps (func and bist at SS) | +19.2 ps (func and bist at SS) | `make flat-timing` |
| Hold, lane (worst corner) | >= 0 | +4.9 ps (FF; +7.5 ps at SS) | the same | +4.2 ps (FF; +4.8 ps at SS) | lane sign-off |
| Hold at FF, top, flat | >= 0 | +8.5 ps, +4.9 ps | +8.5 ps, +4.9 ps | +11.4 ps, +4.2 ps | top sign-off, `make flat-timing` |
| Port registers against the mean clock, both levels | <= 5% of the period | 20.4 ps at SS, 16.9 ps at FF (limit 50.8 ps) | 20.4 ps at SS, 16.9 ps at FF (limit 45.2 ps) | 31.7 ps at SS, 16.0 ps at FF (limit 50.8 ps) | `make flat-timing` |
| Lane budgets at every lane pin, every mode | kept | 0 of 8,472 pins missed; least margin 9.5 ps | 0 of 8,472 pins missed; least margin 9.5 ps | 0 of 8,472 pins missed; least margin 6.7 ps | `make flat-timing` |
| Throughput | >= 3.9 and 4.3875 G op/s | 3.932 G op/s | 4.424 G op/s | 3.932 G op/s | bench `workload` |
| Packet to operands | <= 7 cycles | 5 | 5 | 5 | bench `latency` |
| Write-back to dependent operand | <= 3 cycles | 2 | 2 | 2 | bench `latency` |
| Merge decision | 1 cycle | 1 (queue heads to bundle register) | 1 | 1 | RTL, `doc/plan.rst` |
| Macro functional paths, setup | >= 50 ps | +302.4 ps in, +299.3 ps out | +189.3 ps in, +186.3 ps out | +239.8 ps in, +315.8 ps out | `make lane-checks` |
| Memory BIST, all 64 macros | <= 15,000 cycles | 1,287, also on both final netlists | 1,287 | 1,287, also on both final netlists | bench `bist`, `make bist-gate` |
| Scan chains | <= 400 flops, within 10% | 142 chains of 123 to 130 (5.4%), 17,615 flops | the same | 142 chains of 123 to 130 (5.4%), 17,615 flops | `make top-checks`, `make scan-shift` |
| SLVT share | <= 35% | lane 4.4%, top 28.9% | the same | lane 2.8%, top 25.4% | `make lane-checks`, `make top-checks` |
| Lane utilisation | 52% +/- 2 | 50.9% routed | the same | 50.4% routed | `make lane-checks` |
| Outline, top | release 1.3's; <= 96,140 um2, 3:1 | 179.01 x 537.03 um (96,134 um2, 3.00); ports, pins, pin order and outline equal release 1.3's | the same | 154.98 x 619.92 um (96,075 um2, 4.00, limit 3.98 to 4.02); ports and pin order equal release 1.3's | top sign-off `frozen` |
| Outline, lane | <= 8,610 um2 | 134.676 x 62.640 um (8,436 um2) | the same | 115.776 x 72.900 um (8,440 um2) | lane sign-off |
| Channels between partitions | <= 12 um | 3.02 and 11.86 um | the same | 3.13 and 11.96 um, lanes on the 0.192 um grid | `make top-checks` |
| Static IR drop, lane share | <= 0.7% | 0.47% VDD, 0.45% VSS | 0.52% VDD, 0.50% VSS | 0.47% VDD, 0.45% VSS | lane sign-off, `make top-checks` |
| Static IR drop, top share | <= 2.3% | 1.97% VDD, 1.93% VSS | 2.21% VDD, 2.16% VSS | 1.70% VDD, 1.86% VSS (68 bumps) | top sign-off, `make top-checks` |
| Static IR drop, both levels | <= 3% | 2.44% VDD, 2.37% VSS | 2.73% VDD, 2.66% VSS | 2.17% VDD, 2.31% VSS | `make top-checks` |
| Clock slew, registers' clock pins at TT | <= 60 ps | 29.7 ps | the same | 30.3 ps | top sign-off |
| Clock slew, every clock pin of both levels at SS and FF, every mode (own check) | <= 60 ps | 56.1 ps at SS (a lane macro's clock buffer), 39.6 ps at FF, 21,161 pins of which 17,688 in the lanes | the same | 59.8 ps at SS (u_lane1/clkbuf_0_clk/A), 52.1 ps at FF | `make top-checks` |
| DRC, both levels | no class beyond a stock block's | pass | pass | pass | sign-off (sampled windows) |
| Cells, lane | 38,000 | synthesised 11,976; placed 16,201, of them 336 spare cells | the same | synthesised 11,972; placed 16,041, of them 384 spare cells | lane sign-off |
| Cells, top alone | 30,000 | synthesised 20,653; placed 47,101, of them 1,012 spare cells | the same | synthesised 20,016; placed 49,729, of them 1,012 spare cells | top sign-off |
| Cells, whole design (eight lanes and the top) | about 167,000 | placed 176,709 (116,301 logic cells) | the same | placed 178,057 (115,632 logic cells) | both sign-offs |
| Spare cells, share of logic cells | 1% to 2% | lane 1.59%, top 1.67% | the same | lane 1.84%, top 1.58% | `make lane-checks`, `make top-checks` |
| Mutants caught, top's draw | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | top sign-off |
| Mutants caught, lane's draw | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | lane sign-off |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | both sign-offs |

Placed cells are the placement check's count (`placed_cells`) in each level's
sign-off run, spare cells and their ties included. Logic cells are sign-off's
`logic_cells`, eight lanes and the top. The history of each figure, with the
run that changed it and the clock it was timed at, is in `runs/runs.csv` and
the records beside it.

Open items: none in `signoff/pending`. Not done in this work: the release
runs with the release bars (`SIGNOFF_RECORD=--release`; the figures above
were recorded by `--record` in the same runs), the flow's whole DRC deck on
the merged tops (sign-off's DRC checks a sample of windows). The derivative
is not released, since its release runs were not made. Weaknesses: the
derivative's clock slew at SS is 59.8 ps at `u_lane1`'s clock input buffer
against the 60 ps limit, since its top's tree from the north edge delivers
a slow edge to the lanes' clock pins, and its lanes' least budget margin is
6.7 ps (`ctl_sel[3]` of `u_lane4`, earliest arrival at FF); the derivative's
flow holds the lanes' output and shift budgets with a check that is stricter
than flat timing by the spread of its tree to the lane's pin, but the 3:1
outline's flow does not hold them and its layouts keep them by their margin.
The 3:1 outline's setup at 1105.92 MHz is +9.6 ps at the
top, and the top's repair varied by about 20 ps between runs of near
settings (`runs/isu_release_2_1.rst`), so a change to either level must be
signed off again at both clocks; hold is met with little to spare (the lane
+4.9 ps at FF, the top +8.5 ps at FF). The lane's input budgets still pick
their reference register before the ECO's extraction on the 3:1 outline
(`runs/isu_lane_hold_spread.rst`); the derivative's lane and both tops read
the constraints on their wires. Five mutants of sign-off's draws survive
that no test at the specified clocks can show, argued and not proved
(`doc/verification.rst`); the bench checks that the registers named by a
lost write-back result keep their values, which the interface leaves
undefined. Flat timing picks the port budgets' reference register with
OpenSTA, which counts the macros' clock pins into the mean where sign-off's
timer does not, so its port slacks near zero are good to about 2 ps. The
start file of the top's `frozen` check places the eight lanes besides the
die, rows and pins, because the check stops on a start without any cell.
The proofs of the three `PKT_THREAD` mutants rest on PDR alone and on
`pkt_error` being the OR of `packet_error`, as the top wires it. The
synchroniser first-stage check classes each top input by hand
(`TOP_SYNC_PORTS`), with every input not named there taken as timed on
`clk`, so a new asynchronous input must be added to that list. The bench
runs at 983.04 MHz, and at 1105.92 MHz only for the workload's power; its
verdicts, zero-delay and counted in cycles, hold at both. Dynamic drop and
current density are not checked.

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
is the 3:1 outline of releases 2.0 and 2.1, signed off at both clocks, and `OUTLINE=tall`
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
the derivative. CI also runs the synchroniser first-stage check on each
outline's synthesised top, and the check's own tests with the model's.
`.ci/run` with an empty HOME passed all four steps in a fresh clone of
commit 3373479 in 23.9 minutes with no other run on this 15-core machine,
and in a fresh clone of commit b8e7177 in 26.1 minutes beside the project's
checks of two outlines.

`make signoff` rebuilds every level of both outlines from a clean checkout to
GDS, the two outlines side by side with their logs in
`build/signoff-base.log` and `build/signoff-tall.log`. For each outline it
runs the sign-off command on each level at each of the outline's clocks (the
two clocks' runs of a level side by side) and then the project's own checks:
the equivalence proof of the routed top, the floorplan, scan, synchroniser
first-stage, spare-cell and pin-order checks, at each clock the IR sum of both levels, the clock slew at every clock pin of both levels and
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
