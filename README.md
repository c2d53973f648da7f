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

The base, eco1 and final revisions are signed off. The base's figures come
from the layout that the flow builds at commit 0f2d062 (later commits change
no input of the base flow) and its whole sign-off recorded at commit 0da3a45,
the eco1 column from the round of commit 173af01 and its sign-off recorded at
commit b3e57f5. The final column comes from the redrawn round of commit
20a7588 on eco1's layout (commit f22607a changed the round's scripts and
rebuilds both rounds byte-identical), its whole sign-off recorded at commit
d5063bc, and the round's own checks
(run record [Final round, redrawn](runs/2026-12-25-final-redraw.rst)).
The release bars (`signoff run --release`, against the recorded figures)
passed on the base (SIGNOFF PASS, 30 checks, with the current bench) and on
the final revision (SIGNOFF PASS, 31 checks). eco1's release run is described
in the release notes.

| Target | Requirement | Base | eco1 | final | Source |
| --- | --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | PASS (29 checks) | PASS (30 checks) | PASS (30 checks) | `signoff run` |
| Core clock, slow corner, OCV 5% | 8 ns, setup slack >= 0 | +0.805 ns | +0.805 ns | +0.155 ns (`ac_cmd[18]`, through the held decision) | sign-off, every mode and corner |
| Hold, slow and fast corners | slack >= 0 | +0.060 ns | +0.060 ns | +0.060 ns | sign-off |
| Flow's routed report against sign-off | within 50 ps | 1 ps setup, 0 ps hold | | 0 ps setup, 0 ps hold | `make timing`, `make eco-timing` |
| Scan shift and capture | 40 ns | +13.755 ns setup slack | | +13.719 ns | sign-off, `make eco-timing` |
| Page throughput | <= 128 cycles a page | 128 | 128 | 128 | `FIGURE page_cycles` |
| Read-retry latency | <= 9 cycles | 8 | 8 | 8 | `FIGURE retry_cycles` (verify attempts) |
| Wait after a first sweep with a margin | stated, <= 48 cycles | | | 39 or 40 cycles (edge 47 or 48) | bench run `eco` |
| Idle standard-cell power | <= 15% of full load | 3.61% (4.65 of 128.96 mW) | 3.61% (4.65 of 129.01 mW) | 3.60% (4.65 of 129.33 mW) | `make check-idle-power`, `make eco-idle-power`, typical corner, SRAMs excluded |
| Static IR drop | <= 3% per rail | 0.81% at 129.4 mW | 0.81% at 129.4 mW | 0.81% (VDD), 0.77% (VSS) at 129.8 mW | sign-off, fed at the 80 TopMetal2 strap ends |
| Outline | 2:1, long edge south, fixed at RTL freeze | die 3,067.20 x 1,546.02 um (4,741,953 um2) | same | same | lock goal `die_area_um2` |
| Starting utilization | 55% | 54.84% | | | `make checks` |
| Size | about 100,000 cells as placed | 96,035 placed (80,520 from synthesis), 12,239 flip-flops, 112 leaf gates | 96,100 placed (80,545 from synthesis) | 96,372 placed (80,923 from synthesis), 12,281 flip-flops | sign-off `placed_cells`, synthesis |
| ECO round | <= 300 instances added, <= 1% moved | | 66 added, 0 moved | 274 added, 0 moved (26 under the limit, against a plan of 30) | `make check-eco-counts`, sign-off goals |
| Equivalence | netlist equals its RTL | proved | proved | proved | `make equiv`, `make eco-equiv`, sign-off |
| Clock skew (`clk`) | fanout <= 8 | 0.191 ns at 1.98 to 2.17 ns insertion | | 0.191 ns | sign-off, `make check-clocks`, `make eco-clocks` |
| Clock-pin slew | <= 150 ps | | | 130 ps at the worst new sink (slow corner) | `make eco-clocks` |
| Root-gate enables | setup slack >= 0 | 5.67 to 6.21 ns | | 5.67 to 6.19 ns | `make check-clocks`, `make eco-clocks` |
| ECO room | about 100 cells beside each unit | 378 to 4,473 cells | | | `make check-eco-room` |
| Routing | no overflow, no DRC | 0 router violations, DRC and LVS clean | 0 router violations, DRC and LVS clean | 0 router violations, DRC and LVS clean | flow, sign-off |
| Scan | chains <= 790 (<= 800 after an ECO) | 23 chains of 522 to 523, one of 217, all shift | 523 to 524, all shift | all shift | `make check-scan`, `make eco-scan` |
| Coverage and mutants | 90% lines and branches; mutant bars | 99.8% lines, 99.8% branches; 26 of 30 and 19 of 20 | 99.8% and 99.8%; 27 of 30 and 19 of 20 | 99.8% lines, 99.8% branches; 27 of 30 and 20 of 20 | sign-off |

The base's whole run is described in the run record
[Base closure](runs/2026-12-25-closure.rst), with the timing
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

- The final revision's hand-off timing views miss their check: the hold of
  `scan_en` and `test_mode` in the Liberty views is 85 to 254 ps worse than
  flat timing of the routed netlist (slow: `scan_en` -1.033 against -0.779 ns,
  `test_mode` -0.133 against +0.101 ns), so `make handoff BUILD=build/final`
  fails its timing-view check; every other port matches within 20 ps, and the
  base's views pass. The round joins the new flops' scan enables to copies of
  the `scan_en` tree with free fanout near them, which made the flat hold of
  `scan_en` 83 ps worse than the base's; why the view differs further is not
  traced. The row stands in `signoff/pending`.
- One `make signoff` of a clean checkout, about three and a half hours, was
  not run as a single command in this state. Each revision was signed off by
  its own runs at this checkout: the final revision recorded and through the
  release bars, the base through the release bars with the current bench,
  and eco1 as the release notes say.
- The final round ties off the `level_begin` pins of the valley search's
  previous offset, since each sweep now takes its start before its first
  result. The base's start-less-stride logic behind those pins stays in the
  netlist and drives nothing that is read (the equivalence run lets off 151
  cells of the round's netlist that only load a net).
- The bench does not run the case that the specification leaves undefined
  (a start above +127 - 2^s with a margin set). Its abort in the margin
  test's wait is placed by timing, and its time-out case reads the time-out
  as counted from the last acknowledge; the exact abort edge is not observed.
- The four-state check and the simulator's run of the bench cover the base
  RTL only.
- The worst new clock sink of the final round has 130 ps of slew against
  150 ps.
- Three mutants survive in the final revision's sign-off: two hold a lane's
  clock-gate enable open, which changes only the latency of a ring response or
  of the first request after a start, which the interface leaves open, and one
  forces a record-writer condition, proved to change no output under the
  lane's page order. See the run record
  [Block start coverage and the surviving mutants](runs/2026-12-25-coverage-and-mutants.rst).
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
target check, the project checks, the two- and three-lane regression with the two-lane `full` run, the
four-state check, and both ECO rounds from the base it built (the edit, its
instance counts and names, equivalence with the patched RTL, timing, routing,
parasitics and clock tree, and the revision's bench and frozen items).

`make signoff` builds every revision from a clean checkout and signs each one
off whole, recording its figures in `runs/signoff.csv`, with the project checks
on each: the base, then the eco1 and final rounds (`make signoff-round
REVISION=...`). `make release` applies the release bars (`signoff run
--release`) to all three against those records. `make handoff` builds the
hand-off views of the base; `make handoff BUILD=build/final
HANDOFF_RTL=build/final/rtl -o build/final/final.def -o build/final/final.gds
-o build/final/final.spef` builds those of the final revision. Other targets:
`make synth`, `place`, `route`, `final`, `gds`, `checks`, `picture`. Stages
are redone when the content of their inputs changes. `build/` holds every
result and is never committed.
