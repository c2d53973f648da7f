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

Release 1.1 ([release notes](doc/release-1.1.rst)): the 150 MHz grade is
signed off and passes the release bars, beside the three revisions of release
1.0, whose RTL, layout scripts and constraints are unchanged. Clean-clone runs
of continuous integration at commits 383ba06 and bf77f3e rebuilt the base,
eco1 and final layouts byte-identical to the release builds (DEF and
netlists, and at 383ba06 the SPEF apart from its date line), and the second
rebuilt the grade's byte-identical too. The grade's figures in the last column of the table below come
from commit 924844e: the layout, project checks and hand-off views of `make
grade-layout`, `grade-flow`, `grade-checks`, `grade-simulation` and
`grade-handoff`, and the sign-off runs `make grade-signoff` (SIGNOFF PASS,
recorded) and `make grade-release`
([150 MHz grade](runs/2026-12-27-grade.rst)).

Release 1.0: the base, eco1 and final revisions are signed off. Every figure
in the table below comes from one `make signoff` of a clean checkout of
commit a0769ed with an empty build folder, which signed off and recorded all
three revisions, and from the `make release` that followed it, which passed
the release bars (`signoff run --release`) on all three. The run record
[Release 1.0 sign-off](runs/2026-12-26-release.rst) gives each step's verdict
and wall time. The final revision is the round of commit 11cd0de, which
joins the new flops' scan enables and resets at their reference's depth, so
that every port of the block keeps its base timing.

Since release 1.0 the revisions' RTL, layout scripts and constraints are
unchanged, and these changes landed:

- The testbench takes its core clock period in picoseconds (`+period_ps`,
  default 8000), and every wait and time-out that follows `clk` follows it.
  At 8,000 ps every bench run prints the same lines as before on all three
  revisions; at 6,666 ps every run passes on the final revision's RTL with
  the same cycle figures. The sign-off function group, power and IR drop of
  the three revisions and the idle-power checks were run again with the
  changed bench, and every figure equals its record
  ([Bench period in picoseconds](runs/2026-12-26-bench-period.rst)).
- `make ci` runs its parts side by side, with every check kept
  ([Continuous integration in parallel parts](runs/2026-12-26-ci.rst)).
- `make grade-trial` synthesizes the final revision's RTL at 6.666 ns and
  lays it out in the base's outline and pins through global routing, the
  first run of the 150 MHz grade
  ([150 MHz grade trial](runs/2026-12-26-grade-trial.rst)), which led to the
  grade of release 1.1.

| Target | Requirement | Base | eco1 | final | 150 MHz grade | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | PASS (29 checks) | PASS (30 checks) | PASS (30 checks) | PASS (30 checks) | `make signoff` |
| Release bars | SIGNOFF PASS, nothing open | PASS (30 checks) | PASS (31 checks) | PASS (31 checks) | PASS (31 checks) | `make release` |
| Core clock, slow corner, OCV 5% | 8 ns (grade 6.666 ns), setup slack >= 0 | +0.805 ns | +0.805 ns | +0.160 ns | +0.230 ns | sign-off, every mode and corner |
| Hold, slow and fast corners | slack >= 0 | +0.060 ns | +0.060 ns | +0.060 ns | +0.047 ns | sign-off |
| Scan shift and capture | 40 ns | +13.755 ns setup slack | +13.755 ns | +13.758 ns | +13.906 ns | sign-off |
| Page throughput | <= 128 cycles a page | 128 | 128 | 128 | 128 | `FIGURE page_cycles` |
| Read-retry latency | <= 9 cycles | 8 | 8 | 8 | 8 | `FIGURE retry_cycles` (verify attempts) |
| Wait after a first sweep with a margin | stated, <= 48 cycles | | | 39 or 40 cycles (edge 47 or 48) | edge 47 or 48, digests equal to final at 6,666 ps | bench run `eco` |
| Idle standard-cell power | <= 15% of full load | 3.61% (4.651 of 128.956 mW) | 3.61% (4.651 of 129.010 mW) | 3.60% (4.653 of 129.328 mW) | 3.70% (5.795 of 156.645 mW) | `make check-idle-power`, `make eco-idle-power`, typical corner, SRAMs excluded |
| Static IR drop | <= 3% per rail | 0.81% at 129.4 mW | 0.81% at 129.4 mW | 0.81% (VDD), 0.77% (VSS) at 129.8 mW | 1.03% at 157.2 mW | sign-off, fed at the 80 TopMetal2 strap ends |
| Outline | 2:1, long edge south, fixed at RTL freeze | die 3,067.20 x 1,546.02 um (4,741,953 um2) | same | same | the base's die and all pins (sign-off `frozen`) | lock goal `die_area_um2` |
| Starting utilization | 55% (grade at most 56%) | 54.84% | | | 55.01% (at most 56%) | `make checks` |
| Size | about 100,000 cells as placed | 96,035 placed (80,520 from synthesis), 12,239 flip-flops | 96,100 placed (80,545 from synthesis) | 96,372 placed (80,923 from synthesis), 12,281 flip-flops | 98,220 placed (81,302 from synthesis), 12,281 flip-flops | sign-off |
| ECO round | <= 300 instances added, <= 1% moved | | 65 added, 0 moved | 274 added, 0 moved (26 under the limit) |  | sign-off goals, `make check-eco-counts` |
| Port timing against the start | `scan_en`, `test_mode` hold within 20 ps | | within 0.2 ps at every corner | `scan_en` within 1.4 ps, `test_mode` within 7.5 ps |  | `make eco-ports`, three corners |
| Equivalence | netlist equals its RTL | proved | proved | proved | proved (sign-off, `make grade-flow`) | sign-off, `make eco-equiv` |
| Clock skew (`clk`) | fanout <= 8 | 0.191 ns at 2.05 ns insertion | 0.191 ns | 0.191 ns | 0.166 ns at 1.80 to 1.97 ns insertion (`make grade-checks`) | sign-off |
| Clock-pin slew | <= 150 ps | 68 ps | 68 ps; new sinks 104 ps at most | 84 ps; new sinks 133 ps at most | 87 ps | sign-off; new sinks `make eco-clocks` |
| Root-gate enables | setup slack >= 0 | 5.67 to 6.21 ns | | 5.67 to 6.20 ns | 4.31 to 4.78 ns | `make check-clocks`, `make eco-clocks` |
| ECO room | about 100 cells beside each unit | 378 to 4,473 cells | | | 415 to 5,015 cells | `make check-eco-room` |
| Routing | no overflow, no DRC | 0 router violations, DRC and LVS clean | 0 router violations, DRC and LVS clean | 0 router violations, DRC and LVS clean | 0 router violations, DRC (the kit's extra rules too) and LVS clean | flow, sign-off |
| Scan | chains <= 790 (<= 800 after an ECO) | 23 chains of 522 to 523, one of 217, all shift | 523 to 524, all shift | all 24 shift | 23 chains of 524 to 525, one of 217, all shift | `make check-scan`, `make eco-scan` |
| Four-state check and simulator's bench | no unknown control output; bench passes | pass | pass | pass | pass at 8,000 and 6,666 ps (`make grade-simulation`) | `make xcheck` (CI), `make eco-simulation` |
| Hand-off views | every view present, timing views within 20 ps of flat timing | pass, within 7.4 ps | | pass, within 7.4 ps | pass, within 5.3 ps | `make handoff` |
| Coverage and mutants | 90% lines and branches; mutant bars | 99.8% lines, 99.8% branches; 27 of 30 and 19 of 20 | 99.8% and 99.8%; 27 of 30 and 19 of 20 | 99.8% lines, 99.8% branches; 27 of 30 and 20 of 20 | 99.8% lines, 99.8% branches; 26 of 30 and 20 of 20 | sign-off |

The base's flow is described in the run record
[Base closure](runs/2026-12-25-closure.rst), with the timing
correlation, the worst paths by mode, the clock branches, the supply feed and
the room for the ECO rounds. `runs/signoff.csv` holds each revision's
recorded figures. Continuous integration (`make ci`) took 6,598 s (110 min)
in one timed run of a clean clone of commit 1469b90, and 1,952 s (33 min)
in one of commit be9c127, after its parts were set side by side, on a
machine that ran nothing else; the run record
[Continuous integration in parallel parts](runs/2026-12-26-ci.rst) gives each
part's wall time before and after.

### 150 MHz grade

![Floorplan of the routed 150 MHz grade](doc/layout-150.png)

The grade (`make doc/layout-150.png`, same colours as above) keeps the base's
outline, pins, SRAM places and power grid, and its cells fill the same lane
columns and top band. Its RTL is the final revision's with one change: each
reset synchronizer's test-mode bypass is a library multiplexer, so that
synthesis cannot merge it into the logic that reads the reset, which had
failed sign-off's crossing check on an earlier layout. No stage was added
and every command edge is the final revision's. The run record
[150 MHz grade](runs/2026-12-27-grade.rst) gives the three layouts, what the
clock tree cost and why, and each check. From the report of its release run
(`make grade-release`, commit b857547):

```
PASS  frozen       4 of 4 items passed
PASS  crossings    9 of 9 items passed
PASS  slack        57 of 57 items passed
PASS  ir           2 of 2 items passed
PASS  drc          3 of 3 items passed
PASS  lvs          11 of 11 items passed
PASS  record       20 of 20 items passed
SIGNOFF PASS lampung_bist_150: 31 passed; not applicable: rebuilt, levels, faults
```

### Power figures

Sign-off and the idle check both take the workload's full-load window
(`FIGURE full_load_start_ns` and `full_load_end_ns`), from the second to the
last page of the first coarse sweep, in which all four streams carry
back-to-back pages. Sign-off counts the SRAMs (129.4 mW on the base), the
idle check standard cells only (128.956 mW).

### Open items and known weaknesses

- The final round ties off the `level_begin` pins of the valley search's
  previous offset, since each sweep now takes its start before its first
  result. The base's start-less-stride logic behind those pins stays in the
  netlist and drives nothing that is read (the equivalence run lets off 151
  cells of the round's netlist that only load a net).
- Of the final round's 69 scan-enable and reset joins that are not tie
  cells, 26 found no net at their reference's depth with a sink in the new
  flop's clock leaf box and took the nearest such net beyond it, up to about
  570 um away for two register-file resets. They meet the slew and
  capacitance limits.
- The bench does not run the case that the specification leaves undefined
  (a start above +127 - 2^s with a margin set). Its abort in the margin
  test's wait is placed by timing, and its time-out case reads the time-out
  as counted from the last acknowledge; the exact abort edge is not observed.
- The worst new clock sink of the final round has 133 ps of slew against
  150 ps.
- Three of the 30 mutants survive in each revision's sign-off, and one of the
  20 control mutants in the base's and eco1's: three hold a clock-gate enable
  open (two lanes' gates and the shared gate), which changes only the latency
  of a ring response or of the first request after a start, which the
  interface leaves open, and one forces a record-writer condition, proved to
  change no output under the lane's page order. See the run record
  [Block start coverage and the surviving mutants](runs/2026-12-25-coverage-and-mutants.rst).
- The kit's SRAMs are checked as black boxes by DRC and LVS, and their timing
  rests on the kit's Liberty views. The DRC density rules were not run (they
  apply after metal fill, which the block leaves to the die). The release 1.0
  runs left out the kit's extra DRC rules, which that sign-off left out of a
  design of over 10,000 cells; the grade's sign-off ran them and passed.
- The block's IR drop is its own share; the die's drop up to the strap ends
  adds to it.
- Continuous integration took 33 minutes (commit be9c127) before the grade
  joined it. With the grade's flow and sign-off bench it took 3,983 s
  (66 min) in one clean-clone run of commit bf77f3e on a machine that was
  also running the grade's release sign-off, against an aim of 30 and a bound
  of 60 minutes; a run on an unloaded machine has not been timed. Its longest
  part is the grade's sign-off bench, mutant and coverage run (66 min at three
  jobs), then the base's (40 min at five). The base's equivalence proof once took
  363 s against 101 to 116 s in the other runs of the same netlist, for a
  reason not found.
- The base's flow constraints give `scan_en` paths 39.5 ns against the
  capture mode's 32 ns, since `scan_en` keeps the 0.5 ns input delay of a free
  test control there (pending row `scan_enable_budget_flow`). The capture
  mode's sign-off times those paths at 32 ns and passed. Release 1.0's
  constraints stay as built; the grade's flow uses the capture budget.
- The grade's clock tree costs 0.2 ns of the 5% derate on its insertion
  delay, because the tree branches at its root gates and the common trunk
  gives back about 30 ps. The grade keeps the base's clock-tree script.
- Four of the 30 mutants survive in the grade's sign-off (26 of 30, and 20
  of 20 control mutants). Two hold a lane's clock gate open and one forces the
  record writer's condition, as in release 1.0. The fourth is new to the
  grade's draw: it inverts the page-table wrapper's enable in its read
  tracking (`read_first` of lane 2's `sram_512x64`), so the wrapper also
  captures the macro's output after idle cycles. The bench does not catch it
  and has not been analysed for why; the testbench is frozen for this
  release, so the mutant gets no better test here.
- The grade's command digests were compared with the final revision's at
  6,666 ps once, from the logs of both runs, by a command that is not a make
  target.
- `make signoff` and `make release` with all four levels were not run whole
  from a clean checkout for release 1.1. The grade's sign-off and release
  bars ran by their own targets, and the three revisions of release 1.0 keep
  the records of their release 1.0 runs.

## Documents

| Document | Content |
| --- | --- |
| [doc/plan.rst](doc/plan.rst) | The specification: units, pipeline, memories, clocks, floorplan, power grid, ECO rounds |
| [doc/interface.rst](doc/interface.rst) | Ports, protocols, register map by revision, records and resets, complete enough to verify from |
| [doc/integration.rst](doc/integration.rst) | What the die must provide: placement, clocks, budgets, test, supply feed, hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | The review table: each failing case, its fix and the test that covers it |
| [doc/release-1.0.rst](doc/release-1.0.rst) | Release notes: what ships, the three revisions, open items |
| [doc/release-1.1.rst](doc/release-1.1.rst) | Release notes of the 150 MHz grade |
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
`signoff/pending`), timing in every mode, equivalence of the final netlist
with the RTL, the early sign-off on the placed layout, the floorplan and scan
target check, the project checks, the two- and three-lane regression with the
two-lane `full` run, the four-state check, and both ECO rounds from the base
it built (the edit, its instance counts and names, equivalence with the
patched RTL, timing, routing, parasitics, clock tree, port timing against its
start, the four-state check and the simulator's bench runs on its RTL, and
the revision's bench and frozen items), and the 150 MHz grade after the final
round (its flow through detailed routing with parasitics, routing, timing and
equivalence checks, the early sign-off and target check, and its frozen
outline and pins) with its own sign-off bench, mutant and coverage run. These
run as eleven parts side by side: the layout parts on cores 0 to 7 at eight
threads, the sign-off bench runs and the regressions on cores 8 to 14. Each part's log is
in `build/ci-steps`, and the run ends with a table of each part's status and
wall time.

`make signoff` builds every level from a clean checkout and signs each one
off whole, recording its figures in `runs/signoff.csv`: the base, then the
eco1 and final rounds, then the 150 MHz grade, one sign-off run at a time.
Each level's project checks follow its sign-off, and so do the hand-off views
of the base, the final revision and the grade, beside the next sign-off run. A failed step stops no other
step (one that needs its files then fails too); the command ends with a table of every step's
status and wall time and fails if any step failed. `make release` applies the
release bars (`signoff run --release`) to all four against those records, in
the same way. `make handoff` builds the hand-off views of the base; `make
handoff BUILD=build/final HANDOFF_RTL=build/final/rtl -o build/final/final.def
-o build/final/final.odb -o build/final/final.gds -o build/final/final.spef`
builds those of the final revision. Other targets:
`make synth`, `place`, `route`, `final`, `gds`, `checks`, `picture`, and for
the grade in `build/grade` `make grade-layout`, `grade-flow`, `grade-checks`,
`grade-simulation`, `grade-handoff`, `grade-signoff`, `grade-release` and
`grade-tree-cost`. The bench
runs at `SIM_PERIOD_PS` (default 8000), for example `make sim-runs
SIM_PERIOD_PS=6666`. Stages
are redone when the content of their inputs changes. `build/` holds every
result and is never committed.
