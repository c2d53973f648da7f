# Lampung-BIST

Lampung-BIST is the array built-in self-test engine of a 2-bit-per-cell NAND
flash die in IHP SG13G2. It reads a page from each of four planes at once,
compares every bit with the programmed pattern, counts ones and fail bits,
finds the three read-level valleys, and keeps page and block results in ten
SRAMs. It runs at 125 MHz and is configured over the die's register ring at
20 MHz.

![Routed layout](doc/layout.png)

The picture shows the routed block: four lane columns with their page tables
rotated in the strips, the step tables and the two log SRAMs in the top band,
and the page buses entering along the south edge.

## Status

The RTL is frozen and the layout is routed. The figures below come from the layout that
the flow builds at commit 192e679 (later commits change no input of the flow),
from a whole run of the sign-off command on it, and from `make ci`, `make
checks` and `make check-idle-power` on the same layout (2026-12-25).

| Target | Requirement | Measured | Source |
| --- | --- | --- | --- |
| Core clock, slow corner, OCV 5% | 8 ns, setup slack >= 0 | +0.592 ns (`func`, slow corner) | sign-off, every mode and corner |
| Hold, slow and fast corners | slack >= 0 | +0.074 ns (fast corner) | sign-off |
| Scan shift and capture | 40 ns | +14.12 ns setup slack | `make timing` |
| Page throughput | <= 128 cycles a page | 128 (`FIGURE page_cycles`) | bench run `workload` |
| Read-retry latency | <= 9 cycles | 8 (`FIGURE retry_cycles`) | bench run `workload` |
| Idle standard-cell power | <= 15% of the workload's | 3.86% (4.72 of 122.46 mW, typical corner, routed, SRAMs excluded) | `make check-idle-power` |
| Static IR drop | <= 3% per rail | 0.08% (0.93 mV), fed over the 20 TopMetal2 pin shapes of each rail | sign-off |
| Starting utilization | 55% | 54.84% | `make checks` |
| Outline | 2:1, long edge south | core 3,047.04 x 1,523.34 um, die 3,067.20 x 1,546.02 um | flow settings, frozen at RTL freeze |
| Size | about 100,000 cells planned | 80,520 cells, 12,239 flip-flops, 112 leaf clock gates, ten SRAMs | synthesis |
| Clock skew (`clk`) | balanced, fanout <= 8 | 0.14 ns at 1.85 to 1.99 ns insertion | `make checks` |
| Routing | no overflow, no DRC | overflow 0, 0 router violations, DRC and LVS clean | flow, sign-off |
| Scan | chains <= 790, one clock each | 23 chains of 522 to 523 on `clk`, one of 217 on `ring_clk`, all shift | `make checks` |
| Equivalence | final netlist equals RTL | proved | `make equiv`, sign-off |
| Coverage and mutants | 90% lines and branches; mutant bars | 99.7% lines, 99.5% branches; 26 of 30 and 19 of 20 | sign-off |

`signoff run signoff/lampung_bist.toml` gives **SIGNOFF PASS** on this layout:
29 checks passed, and frozen, rebuilt, levels and faults do not apply to a
base revision. `runs/signoff.csv` records its figures, and no item is
pending. The run record is
[runs/2026-12-25-second-signoff.rst](runs/2026-12-25-second-signoff.rst).

Open items and known weaknesses:

- Five mutants survive, each explained in [runs/2026-12-25-verification.rst](runs/2026-12-25-verification.rst): three clock-gate enables held open and one SRAM read-tracking inversion change only power or timing, and one record-writer condition cannot change any port.
- The Liberty views carry the 5% derates inside their arcs and model the functional mode only.
- The two planned engineering changes have not been made yet.
- The kit's SRAMs are checked as black boxes by DRC and LVS, and their timing rests on the kit's Liberty views.
- The static IR drop is fed over every TopMetal2 pin of the block, as the integration notes state. The die's own grid drop comes on top of it.
- The DRC density rules were not checked by the sign-off run.

## Documents

| Document | Content |
| --- | --- |
| [doc/plan.rst](doc/plan.rst) | The specification: units, pipeline, memories, clocks, floorplan, power grid |
| [doc/interface.rst](doc/interface.rst) | Ports, protocols, register map, records and resets, complete enough to verify from |
| [doc/integration.rst](doc/integration.rst) | What the die must provide: placement, clocks, budgets, test, power |
| [doc/design_review.rst](doc/design_review.rst) | The review table: each failing case, its fix and the test that covers it |
| [runs/](runs/) | The run table and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | The tools, their versions and which one runs each step |

## Building and testing

You need the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), OpenROAD-flow-scripts'
IHP platform (`$FLOW_HOME`), OpenROAD, KLayout's Python, Verilator, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the `signoff` command, which is
the project's sign-off.

The test command, which continuous integration runs, is

    make ci

It runs the sign-off's lock, design, bench and mutant checks, the flow at
full size through detailed routing, the routed-layout checks (router DRC,
unrouted nets, supplies, macros, unconstrained endpoints, slack against
`signoff/pending`), timing in every mode, equivalence of the final netlist
with the RTL, the early sign-off on the placed layout, the floorplan and scan
target check, the project checks, the two- and three-lane regression and the
four-state check.

Other targets: `make synth`, `place`, `route`, `final`, `gds`, `checks`,
`picture`, and `make signoff` for the whole sign-off. Stages are redone when
the content of their inputs changes. `build/` holds every result and is never
committed.
