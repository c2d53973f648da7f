# Lampung-BIST

Lampung-BIST is the array built-in self-test engine of a 2-bit-per-cell NAND
flash die in IHP SG13G2. It reads a page from each of four planes at once,
compares every bit with the programmed pattern, counts ones and fail bits,
finds the three read-level valleys, and keeps page and block results in ten
SRAMs. It runs at 125 MHz and is configured over the die's register ring at
20 MHz. Three revisions ship: the base, eco1 (spare exclusion) and final
(eco1 with the valley margin).

![Floorplan of the routed base](doc/layout.png)

The picture shows the routed base (`make doc/layout.png`): the cells of
lanes 0 to 3 in blue, red, green and purple, the shared units in orange, the
port, repair and clock buffers in grey, the SRAM outlines, and the pins in
yellow, the page streams along the south edge. The page tables stand
rotated in the lane columns, and the step tables and the two logs lie in the
top band.

## Status

The base and eco1 are signed off; the final revision is not. The base's
figures come from the layout that the flow builds at commit 0f2d062 (later
commits change no input of the base flow), from a whole sign-off run on it,
recorded at commit 0da3a45, and from `make checks` and `make
check-idle-power` on the same layout. The eco1 column comes from the round of
commit 173af01 on that layout and its whole sign-off, recorded at commit
b3e57f5; the final column from the round of commit 3e74c67 on eco1's
layout. [runs/2026-12-25-eco-rounds.rst](runs/2026-12-25-eco-rounds.rst)
describes both rounds.

| Target | Requirement | Base | eco1 | final | Source |
| --- | --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | PASS (29 checks) | PASS (30 checks) | FAIL: 24 passed; open slack and goals; failed parasitics, clocks, power, ir | `signoff run` |
| Core clock, slow corner, OCV 5% | 8 ns, setup slack >= 0 | +0.805 ns | +0.805 ns | -2.238 ns | sign-off, every mode and corner |
| Hold, slow and fast corners | slack >= 0 | +0.060 ns | +0.060 ns | -0.259 ns (slow, into the page tables' flag bits) | sign-off |
| Flow's routed report against sign-off | within 50 ps | 1 ps setup, 0 ps hold | | | `make timing` |
| Scan shift and capture | 40 ns | +13.755 ns setup slack | | | sign-off |
| Page throughput | <= 128 cycles a page | 128 | 128 | 128 | `FIGURE page_cycles` |
| Read-retry latency | <= 9 cycles | 8 | 8 | 8 | `FIGURE retry_cycles` |
| Idle standard-cell power | <= 15% of full load | 3.61% (4.65 of 128.96 mW) | 3.61% (4.65 of 129.01 mW) | 3.60% (4.65 of 129.13 mW) | `make check-idle-power`, typical corner, SRAMs excluded |
| Static IR drop | <= 3% per rail | 0.81% at 129.4 mW | 0.81% at 129.4 mW | no figure (power run stopped) | sign-off, fed at the 80 TopMetal2 strap ends |
| Outline | 2:1, long edge south, fixed at RTL freeze | die 3,067.20 x 1,546.02 um (4,741,953 um2) | same | same | lock goal `die_area_um2` |
| Starting utilization | 55% | 54.84% | | | `make checks` |
| Size | about 100,000 cells as placed | 96,035 placed (80,520 from synthesis), 12,239 flip-flops, 112 leaf gates | 96,100 placed (80,545 from synthesis) | 96,695 placed (81,194 from synthesis) | sign-off `placed_cells`, synthesis |
| ECO round | <= 300 instances added, <= 1% moved | | 66 added, 0 moved | 595 added (open), 0 moved | `make check-eco-counts` |
| Equivalence | netlist equals its RTL | proved | proved | proved | `make equiv`, `make eco-equiv` |
| Clock skew (`clk`) | fanout <= 8 | 0.191 ns at 1.98 to 2.17 ns insertion | | | sign-off, `make check-clocks` |
| Root-gate enables | setup slack >= 0 | 5.67 to 6.21 ns | | | `make check-clocks` |
| ECO room | about 100 cells beside each unit | 378 to 4,473 cells | | | `make check-eco-room` |
| Routing | no overflow, no DRC | 0 router violations, DRC and LVS clean | 0 router violations, DRC and LVS clean | 0 router violations, DRC and LVS clean, 55 nets with partial parasitics | flow, sign-off |
| Scan | chains <= 790 (<= 800 after an ECO) | 23 chains of 522 to 523, one of 217, all shift | 523 to 524, all shift | all shift | `make check-scan`, `make eco-scan` |
| Coverage and mutants | 90% lines and branches; mutant bars | 99.8% lines, 99.8% branches; 26 of 30 and 19 of 20 | 99.8% and 99.8%; 27 of 30 and 19 of 20 | 99.8% lines; 27 of 30 and 19 of 20 | sign-off |

The base's whole run is described in
[runs/2026-12-25-closure.rst](runs/2026-12-25-closure.rst), with the timing
correlation, the worst paths by mode, the clock branches, the supply feed and
the room for the ECO rounds. `runs/signoff.csv` holds each revision's
recorded figures.

### Power figures

Sign-off used to give 40.7 mW of workload power and the idle check 122.46 mW,
because sign-off averaged the whole workload run, reset and register
writes included, while the idle check took the span from the first sense
request to the last page, with the searches' decision gaps and the verify
reads. Both now take the workload's full-load window (`FIGURE
full_load_start_ns` and `full_load_end_ns`), from the second to the last page
of the first coarse sweep, in which all four streams carry back-to-back
pages: 129.4 mW in sign-off and 128.96 mW in the idle check, which counts
standard cells only.

### Open items and known weaknesses

- The final revision is not signed off (SIGNOFF FAIL). Its round adds 595
  instances against the limit of 300, misses setup by 2.238 ns on the valley
  search's bound adders and hold by 0.259 ns into the page tables' flag bits,
  leaves 8 clock pins at 238 ps of slew against 150 ps, and leaves 55 nets
  with partial parasitics in sign-off's extraction; sign-off's power and IR
  runs stop on a net named after a new flip-flop, so the final revision has
  no IR figure. Each stands in `signoff/pending`. Three designs of the patch gave about 450, 395 and 595 instances;
  the margin compare, the widened start and the register overrides need that
  much logic as the specification stands, and the record gives the change
  that would address the setup path. Its routed netlist is proved equal to its RTL, its
  bench, scan chains and frozen items pass, and its hand-off views build and
  pass their checks.
- For the final round, the flow's own timing read +0.180 ns of hold at the
  slow corner where sign-off reads -0.259 ns; the agreement within 50 ps is
  shown for the base and eco1 only, and the cause is not traced.
- Continuous integration runs the eco1 round but not the final one, whose
  instance count and setup slack would fail it; `make signoff` runs both.
- `signoff run --release` was not run on any revision, so release 1.0 is
  described in [doc/release-1.0.rst](doc/release-1.0.rst) but not passed
  through the release bars.
- The base's whole sign-off ran before the page-table read test joined the
  `full` run; eco1's and final's include it.
- Three clock-gate mutants survive: holding a gate open changes only the
  latency of a ring response or of the first request after a start, which the
  interface leaves open. The record-writer mutant is proved to change no
  output under the lane's page order, an order taken from the RTL and the
  interface. See
  [runs/2026-12-25-coverage-and-mutants.rst](runs/2026-12-25-coverage-and-mutants.rst).
- The ECO rounds' make rules redo a round when an input file is newer, not
  when its content changes, as the base's stages do.
- The `full` run of the two-lane build (`tests/lane_count_tb.sv`, outside the
  regression) hits its watchdog; the two- and three-lane regression runs its
  own cases only.
- The kit's SRAMs are checked as black boxes by DRC and LVS, and their timing
  rests on the kit's Liberty views. The DRC density rules were not run.
- The block's IR drop is its own share; the die's drop up to the strap ends
  adds to it.

## Documents

| Document | Content |
| --- | --- |
| [doc/plan.rst](doc/plan.rst) | The specification: units, pipeline, memories, clocks, floorplan, power grid, ECO rounds |
| [doc/interface.rst](doc/interface.rst) | Ports, protocols, register map by revision, records and resets, complete enough to verify from |
| [doc/integration.rst](doc/integration.rst) | What the die must provide: placement, clocks, budgets, test, supply feed, hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | The review table: each failing case, its fix and the test that covers it |
| [doc/release-1.0.rst](doc/release-1.0.rst) | Release notes: what ships, the three revisions, open items |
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
target check, the project checks, the two- and three-lane regression, the
four-state check, and the ECO rounds from the base it built (the edit, its
instance counts, equivalence with the patched RTL, timing, routing, and the
revision's bench and frozen items).

`make signoff` builds every revision from a clean checkout and signs each one
off whole, with the project checks on each: the base, then the eco1 and final
rounds (`make signoff-round REVISION=...`). `make handoff` builds the
hand-off views of the base; `make handoff BUILD=build/final
HANDOFF_RTL=build/final/rtl -o build/final/final.def -o build/final/final.gds
-o build/final/final.spef` builds those of the final revision. Other targets:
`make synth`, `place`, `route`, `final`, `gds`, `checks`, `picture`. Stages
are redone when the content of their inputs changes. `build/` holds every
result and is never committed.
