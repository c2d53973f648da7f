# Lampung-BIST

Lampung-BIST is the array built-in self-test engine of a 2-bit-per-cell NAND
flash die in IHP SG13G2. It reads a page from each of four planes at once,
compares every bit with the programmed pattern, counts ones and fail bits,
finds the three read-level valleys, and keeps page and block results in ten
SRAMs. It runs at 125 MHz and is configured over the die's register ring at
20 MHz. Three revisions ship: the base, eco1 (spare exclusion) and final
(eco1 with the valley margin). A 150 MHz grade of the final revision, laid out
anew in the base's outline and pins, ships beside them.

![Floorplan of the routed base](doc/layout.png)

The picture shows the routed base (`make doc/layout.png`): the cells of
lanes 0 to 3 in blue, red, green and purple, the shared units in orange, the
port, repair and clock buffers in grey, the SRAM outlines, and the pins in
yellow, the page streams along the south edge. The page tables stand
rotated in the lane columns, and the step tables and the two logs lie in the
top band.

## Status

Release 1.2 ([release notes](doc/release-1.2.rst)) repairs four faults of the
engine that every level carried: a plane whose pages lag the others' by a
page hung the engine, a page time-out left the lanes waiting for the page,
page ends on consecutive edges gave the valley search stale sums, and an
abort in the margin test's wait moved the next test's first sweep. It also
gives the capture mode's hold exception between the clocks and the reset
bound their true reasons. The repair changes the base's RTL, so the base,
eco1, final and the 150 MHz grade are each synthesized and laid out anew by
the flow, in the base's outline with the base's pins (the plan, Revisions).
The engineering-change rounds that built release 1.0's eco1 and final on the
base's routed database (`eco/rounds.mk`, `eco/eco1.tcl`, `eco/final.tcl`,
`eco/final_delta.sv`, `flow/eco_round.tcl`, `tools/synth_delta.tcl` and their
checks) stay in the tree outside the build and continuous integration, and
run at commit 00ef0d1.

The layouts are those of commit 02824ac, which added slew and capacitance
margins to the global-route design repair after the base's first layout of
the repaired RTL failed sign-off's electrical check on one pin (301.3 fF
against 300 fF). One `make signoff` run at commit 79eafff signed off all
four levels on those layouts, each level's project checks passed, and the
hand-off views of the base, the final revision and the grade were built and
checked ([One sign-off run of release 1.2](runs/2026-12-28-signoff.rst)):

- base: SIGNOFF PASS, 29 checks.
- eco1: SIGNOFF PASS, 30 checks (with the frozen outline and pins).
- final: SIGNOFF PASS, 30 checks (with the frozen outline and pins).
- 150 MHz grade: SIGNOFF PASS, 30 checks (with the frozen outline and pins).

Each run's figures are recorded in `runs/signoff.csv`. Release 1.2 is
therefore signed off at every level, with one project check item open in
`signoff/pending` (`scan_enable_budget_flow`, Open items). No `make
release` ran for release 1.2, so its release bars were not applied. The
run's layout steps found every routed layout up to date in a build folder
kept from earlier builds, since stages are redone by the content of their
inputs, and ran only the extraction and the GDS stream again. A `make
signoff` from an empty build folder was not run for release 1.2.

Figures come from that run and from the project checks on the layouts of
02824ac, except where a cell names another source. Later commits change only
documents and run records. A blank cell was not measured for release 1.2.

| Target | Requirement | Base | eco1 | final | 150 MHz grade | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) | SIGNOFF PASS (30 checks) | SIGNOFF PASS (30 checks) | `signoff run` |
| Core clock, slow corner, OCV 5% | 8 ns (grade 6.666 ns), setup slack >= 0 | +0.965 ns | +0.951 ns | +1.121 ns | +0.425 ns | sign-off, every mode and corner |
| Hold, slow and fast corners | slack >= 0 | +0.035 ns | +0.065 ns | +0.053 ns | +0.065 ns | sign-off |
| Scan shift and capture | 40 ns | +13.977 ns setup slack | +13.712 ns | +13.754 ns | +13.655 ns | sign-off |
| Page throughput | <= 128 cycles a page | 128 | 128 | 128 | 128 | `FIGURE page_cycles`, simulator's bench on each RTL |
| Read-retry latency | <= 9 cycles | 8 | 8 | 8 | 8 | `FIGURE retry_cycles` (verify attempts) |
| Wait after a first sweep with a margin | stated, <= 48 cycles | | | edge 47 or 48 | edge 47 or 48 at 6,666 ps | bench run `eco` |
| Idle standard-cell power | <= 15% of full load | 4.80% (6.346 of 132.276 mW) | 3.91% (5.102 of 130.616 mW) | 3.79% (5.082 of 134.003 mW) | 3.49% (5.442 of 156.053 mW) at 150 MHz | `make check-idle-power`, typical corner, SRAMs excluded |
| Static IR drop | <= 3% per rail | 0.84% at 132.7 mW | 0.83% at 131.1 mW | 0.85% at 134.4 mW | 1.00% at 156.6 mW | sign-off, fed at the 80 TopMetal2 strap ends |
| Outline | 2:1, long edge south, fixed at RTL freeze | die 3,067.20 x 1,546.02 um (4,741,953 um2) | the base's die and all pins (sign-off `frozen`) | the same | the same | lock goal `die_area_um2` |
| Starting utilization | 55% (grade at most 56%) | 55.34% | 55.34% | 55.46% | 55.49% | `make checks` |
| Size | about 100,000 cells as placed | 97,922 placed (81,739 from synthesis), 12,423 flip-flops | 81,669 from synthesis, 12,428 flip-flops | 82,284 from synthesis, 12,465 flip-flops | 82,519 from synthesis, 12,465 flip-flops | sign-off, synthesis |
| Equivalence | netlist equals its RTL | proved | proved | proved | proved | sign-off, `equiv` |
| Clock skew (`clk`) | fanout <= 8 | 0.230 ns at 1.92 to 2.15 ns insertion | 0.191 ns at 1.99 to 2.18 ns | 0.189 ns at 2.00 to 2.19 ns | 0.171 ns at 1.95 to 2.12 ns | sign-off, `make check-clocks` |
| Clock-pin slew | <= 150 ps | 89 ps | 102 ps | 96 ps | 107 ps | `make check-clocks` |
| Root-gate enables | setup slack >= 0 | 5.69 to 5.85 ns | 5.84 to 5.99 ns | 5.67 to 5.93 ns | 4.38 to 4.55 ns at 6.666 ns | `make check-clocks` |
| ECO room | about 100 cells beside each unit | passed | passed | passed | passed | `make check-eco-room` |
| Routing | no overflow, no DRC | 0 router violations, DRC and LVS clean | 0 router violations, DRC and LVS clean | 0 router violations, DRC and LVS clean | 0 router violations, DRC and LVS clean | flow, sign-off |
| Scan | chains <= 790 | 23 chains of 530 to 531, one of 217, all shift | 23 chains of 530 to 531, one of 217, all shift | 23 chains of 532 to 533, one of 217, all shift | 23 chains of 532 to 533, one of 217, all shift | `make check-scan` |
| Four-state check and simulator's bench | no unknown control output; bench passes | pass | pass | pass | pass at 8,000 and 6,666 ps | `make xcheck`, `make eco1-simulation`, `final-simulation`, `grade-simulation` |
| Hand-off views | every view present, timing views within 20 ps of flat timing | pass, within 7.9 ps | | pass, within 8.7 ps | pass, within 8.7 ps | `make handoff` |
| Coverage and mutants | 90% lines and branches; mutant bars | 99.8% lines, 99.8% branches; 27 of 30 and 19 of 20 | 99.8% lines, 99.8% branches; 27 of 30 and 19 of 20 | 99.8% lines, 99.8% branches; 27 of 30 and 20 of 20 | 99.8% lines, 99.8% branches; 26 of 30 and 20 of 20 | sign-off |

### 150 MHz grade

![Floorplan of the routed 150 MHz grade](doc/layout-150.png)

The grade (`make doc/layout-150.png`, same colours as above, layout of
02824ac) keeps the base's outline, pins, SRAM places and power grid, and its
cells fill the same lane columns and top band. Its RTL is the final
revision's with each reset synchronizer's test-mode bypass a library
multiplexer. No stage was added and every command edge is the final
revision's. The run record [150 MHz grade](runs/2026-12-27-grade.rst) gives
its first layouts and checks for release 1.1.

### Power figures

Sign-off and the idle check both take the workload's full-load window
(`FIGURE full_load_start_ns` and `full_load_end_ns`), from the second to the
last page of the first coarse sweep, in which all four streams carry
back-to-back pages. Sign-off counts the SRAMs (132.7 mW on the base), the
idle check standard cells only (132.276 mW).

### Open items and known weaknesses

- `make release` did not run for release 1.2, so the release bars were not
  applied. A whole sign-off run takes 68 to 83 minutes here, and four in
  a row take about five hours.
- The engineering-change rules of the requirements (at most 300 instances
  added and 1% moved, clock tree frozen) no longer describe eco1 and final,
  which are laid out anew (design review RR-1). Rounds on the repaired base
  were not attempted.
- Idle power on the base rose from 3.61% of full load in release 1.0 to
  4.80% (6.346 of 132.276 mW), still under 15%. The rise lies on the
  page-data input paths, which carry customer reads in idle. Synthesis now
  maps most isolation gates as `nor2b_1` with the page bit on the inverted
  input, whose own inverter switches with the data, and the S0 registers lie
  further from their pins, so the wires ahead of the isolation gates are
  about three times as long (run record Sign-off of release 1.2). No enable,
  window or pipeline register toggles in idle. Why the placer moved S0, and
  the workload's 3.3 mW rise (mostly clock), were not analysed.
  eco1, final and the grade idle at 3.91%, 3.79% and 3.49%.
- Flat port hold on the new layouts asks more of the die than in release
  1.0: `scan_en` must stay stable 0.99 ns after the `clk` edge (0.70 ns
  before), and the final revision's `test_mode` 0.15 ns, where it could
  change at the edge before (integration notes, Test budgets).
- Mutant survivors: base and eco1 27 of 30 and 19 of 20 control mutants
  caught, final 27 of 30 and 20 of 20, the grade 26 of 30 and 20 of 20.
  Survivors 1 and 21 hold a lane's clock-gate enable open and 11 loads the
  record writer's upper-page source in every cycle, as in release 1.0, and
  control survivor 111 (base, eco1) holds the shared gate's enable open.
  The project's mutant proofs, run on the base, treat each of them as in
  release 1.0, but their case names still carry release 1.0's draw numbers
  (12 and 110 for this draw's 11 and 111). The grade's fourth survivor, 16,
  inverts the enable of lane 2's page-table read tracking (`read_first`).
  The mutant proofs show that it can change what the lane returns (a ring
  read of lane 2's page table that meets a record write returns the
  previous read's data), and no bench test makes that case yet. Control
  mutant 103 (a lane's first-stage valid set at a flush) survived the first
  sign-off of the repaired RTL and is caught since the page time-out cases
  read the step tables back.
- Not tested: an acknowledge on the second edge of a withdrawn request, and
  the exact edge up to which a request time-out drops words already taken.
  The `wait_abort` test caught the margin-wait fault at one of its eight
  abort points before the repair.
- The final revision's margin test ends at a time-out only when the engine
  leaves busy, a few cycles after the stop; only a flag shift of a word line
  that writes no record can fall in that gap.
- The bench does not run the case that the specification leaves undefined
  (a start above +127 - 2^s with a margin set).
- The kit's SRAMs are checked as black boxes by DRC and LVS, and their timing
  rests on the kit's Liberty views. The DRC density rules were not run (they
  apply after metal fill, which the block leaves to the die).
- The block's IR drop is its own share; the die's drop up to the strap ends
  adds to it.
- The base's flow constraints give `scan_en` paths 39.5 ns against the
  capture mode's 32 ns, since `scan_en` keeps the 0.5 ns input delay of a free
  test control there (pending row `scan_enable_budget_flow`). The capture
  mode's sign-off times those paths at 32 ns and passed.
- The grade's clock tree costs about 0.2 ns of the 5% derate on its
  insertion delay, because the tree branches at its root gates.
- Continuous integration passed in 7,579 s (126 minutes) at the landing
  of commit 79eafff. Its bound of 180 minutes holds, its aim of 30 does
  not. In the one clean-clone run of this work, on a machine that also ran
  sign-off, the layout parts ended after 63 minutes, and the sign-off bench
  parts took 105 (base, five jobs), 110 (eco1, one job) and 123 minutes
  (final, one job). The grade's bench part was stopped there after
  132 minutes, before it ended. The bench parts on cores 8 to 14 bound the
  run while cores 0 to 7 stand idle after the layouts.

## Documents

| Document | Content |
| --- | --- |
| [doc/plan.rst](doc/plan.rst) | The specification: units, pipeline, memories, clocks, floorplan, power grid, revisions |
| [doc/interface.rst](doc/interface.rst) | Ports, protocols, register map by revision, records and resets, complete enough to verify from |
| [doc/integration.rst](doc/integration.rst) | What the die must provide: placement, clocks, budgets, test, supply feed, hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | The review table: each failing case, its fix and the test that covers it |
| [doc/release-1.0.rst](doc/release-1.0.rst) | Release notes: what ships, the three revisions, open items |
| [doc/release-1.1.rst](doc/release-1.1.rst) | Release notes of the 150 MHz grade |
| [doc/release-1.2.rst](doc/release-1.2.rst) | Release notes of the repair of four engine faults |
| [runs/](runs/) | The run table and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | The tools, their versions and which one runs each step |

## Building and testing

You need the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), OpenROAD-flow-scripts'
IHP platform (`$FLOW_HOME`), OpenROAD, KLayout's Python, Verilator, Yosys
with SymbiYosys, the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), and the `signoff` command,
which is the project's sign-off.

The test command, which continuous integration runs, is

    make ci

It runs the sign-off's lock, design, bench, mutant and coverage checks, the
flow at full size through detailed routing, the routed-layout checks (router
DRC, unrouted nets, supplies, macros, unconstrained endpoints, slack against
`signoff/pending`), sign-off's reading of the parasitics, timing in every
mode, equivalence of the final netlist with the RTL, the early sign-off on
the placed layout, the floorplan and scan target check, the project checks,
the two- and three-lane regression with the two-lane `full` and `lagging`
runs, and the four-state check. It does the same for eco1 and final, each
laid out in its own folder from its patched RTL, with the four-state check,
the simulator's bench runs, the revision's sign-off bench and its frozen
outline and pins against the base layout, and for the 150 MHz grade, with
its own sign-off bench, mutant and coverage run. These run as eleven parts
side by side: the layout parts on cores 0 to 7 at eight threads, the sign-off
bench runs and the regressions on cores 8 to 14. Each part's log is in
`build/ci-steps`, and the run ends with a table of each part's status and
wall time.

`make signoff` builds every level from a clean checkout and signs each one
off whole, recording its figures in `runs/signoff.csv`: the base, then eco1
and final, then the 150 MHz grade, one sign-off run at a time. Each level's
project checks follow its sign-off, and so do the hand-off views of the base,
the final revision and the grade, beside the next sign-off run. A failed step
stops no other step (one that needs its files then fails too); the command
ends with a table of every step's status and wall time and fails if any step
failed. `make release` applies the release bars (`signoff run --release`) to
all four against those records, in the same way. `make handoff` builds the
hand-off views of the base and `make final-handoff` those of the final
revision. Other targets: `make synth`, `place`, `route`, `final`, `gds`,
`checks`, `picture`; for each revision in `build/eco1` and `build/final`
`make eco1-layout`, `eco1-flow`, `eco1-checks`, `eco1-simulation`,
`eco1-port-timing`, `eco1-signoff` and the same for `final`; and for the
grade in `build/grade` `make grade-layout`, `grade-flow`, `grade-checks`,
`grade-simulation`, `grade-handoff`, `grade-signoff`, `grade-release` and
`grade-tree-cost`. The bench runs at `SIM_PERIOD_PS` (default 8000), for
example `make sim-runs SIM_PERIOD_PS=6666`. Stages
are redone when the content of their inputs changes. `build/` holds every
result and is never committed.
