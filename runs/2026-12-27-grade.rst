150 MHz grade
=============

The grade is the final revision's function laid out anew at 6.666 ns in the
base's outline and pins. This record covers its constraints, the cost of the
clock tree that the trial showed, three layouts and what each decided, the
sign-off and the project's checks. Every layout below is ``make grade-layout``
at eight threads, each in about two minutes.

Constraints
-----------

The grade's functional mode (``constraints/grade_func.sdc``) runs ``clk`` at
6.666 ns and bounds crossings and reset wires by that period. Shift and
capture take the base's 40 ns files. The flow file
(``constraints/grade_flow.sdc``) differs from the trial's in two ways.

- ``scan_en`` keeps its multicycle of six core cycles (39.996 ns) and now
  gets the capture mode's 8 ns input budget, and its ``ring_clk`` loads the
  same window, so that no ``scan_en`` path gets more time in the flow than
  in the capture mode's sign-off. The trial's file gave those paths 39.5 ns
  against the capture mode's 32 ns, as the base's still does.
- ``test_mode`` gets the same six-cycle multicycle and ring window. Every
  signed-off mode holds it by case analysis.

``make check-scan-enable`` writes each flow file and its capture file as the
timer holds them and checks that each multicycle spans the test period, that
hold stays at the launching edge, and that ``scan_en``'s budget is no looser
than the capture mode's:

.. code-block:: text

   PASS constraints/grade_flow.sdc: 6 core cycles are 39.9960 ns against the test period of 40.0000 ns
   PASS constraints/grade_flow.sdc: test_mode's 6 core cycles are 39.9960 ns against the test period of 40.0000 ns
   PASS constraints/grade_flow.sdc: scan_en paths get 31.9960 ns against 32.0000 ns in the capture mode
   PENDING constraints/flow.sdc: scan_en paths get 39.5000 ns against 32.0000 ns in the capture mode (scan_enable_budget_flow)
   FAIL tests/cases/scan_enable_five_cycles.sdc: 5 core cycles are 33.3300 ns against the test period of 40.0000 ns

What the clock tree cost
------------------------

In the trial, placed timing ended at +0.76 ns and the clock tree stage at
-0.18 ns. ``make grade-tree-cost`` lists the endpoints under 1 ns before and
after the tree, with the worst path of each group in full. Run on the trial's
databases with the trial's constraints, it showed two causes.

- ``test_mode`` paths. The worst endpoint after the tree (-0.227 ns) was the
  recovery of lane 0's ``s0_valid`` from ``test_mode``, through the reset
  bypass multiplexer and about 30 buffers across the die, 5.7 ns of wire and
  buffers. Nine of the twelve worst groups after the tree started at
  ``test_mode``, which no signed-off mode times.
- OCV on the tree. Every launch had a late clock arrival of 2.15 to 2.17 ns
  and every capture an early one of 1.94 to 1.97 ns, whatever the unit. Both
  are the same 2.05 to 2.08 ns insertion with 5% derate on opposite sides,
  and the common trunk gives back only 28 ps (clock reconvergence
  pessimism), because the tree splits at its root gates. Lane and shared-unit
  leaves differ by about 30 ps in insertion, so the 0.2 ns is derate and not
  imbalance.

The ``test_mode`` share was fixed in the constraints. The derate share stays
with the tree as the base builds it, because a shorter tree, or one that
branches later, would change the base's clock-tree script, whose layout
release 1.0 keeps.

Three layouts
-------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed (ns)
     - After the tree (ns)
     - Global route (ns)
     - Routed, flow (ns)
     - Hold, routed (ns)
     - Design area (um2)
   * - Trial, ``test_mode`` at the core period
     - +0.76
     - -0.18
     - +0.32
     -
     - +0.10 (global route)
     - 2,717,686
   * - 1, ``test_mode`` held at 0
     - +0.46
     - +0.07
     - +0.43
     - +0.445
     - +0.046
     - 2,695,471
   * - 2, ``test_mode`` over six cycles
     - +0.77
     - +0.59
     - +0.52
     - +0.438
     - +0.030
     - 2,693,471
   * - 3, and a library multiplexer as the reset bypass (the grade)
     - +0.78
     - -0.06
     - +0.03
     - +0.228
     - +0.048
     - 2,713,824

Layout 1 was signed off whole. It failed one check: sign-off's parasitics
check found one net, ``g_lane[0].u_lane.u_ones_count.group_count[6][5]``,
with partial parasitics, although routing and LVS passed. The rounds' own
parasitics check finds it too, and now runs on the grade in continuous
integration (``make grade-parasitics``). Its hand-off views also failed
their check on ``rst_n`` and ``ring_rst_n``: with ``test_mode`` held, the
reset bypass from ``rst_n`` was never timed or repaired, its flat recovery at
6.666 ns was -3.10 ns, and the view differed from flat timing by 104 ps.

Layout 2 times the bypass again. Its parasitics were whole, but sign-off's
crossing check failed:

.. code-block:: text

   fail reset/rst_n: rst_n to u_ring_node.u_ring_handshake.hold_data[0]: stage 1 of 2
   (u_ring_node.u_ring_handshake.hold_data[0]) must feed one flip-flop of its own clock and nothing else

Synthesis had merged the reset synchronizers' test-mode bypass
(``test_mode ? reset_in_n : stage2``) into the logic that reads the
synchronized reset, and the raw ``rst_n`` reached the ring node's registers
at their D pins in functional mode through gates that only reconverge to mask
it. Keeping the module whole in synthesis was tried: the module then held
the multiplexer and a consensus term (``stage2`` and the raw reset), and the
crossing check failed on 751 registers of the lanes. The first layout's
netlist had happened to pass. Its hand-off views also missed by up to 45 ps
at four ``ring_in_dat`` ports.

Layout 3, the grade, makes the bypass an instance of ``sg13g2_mux2_1`` in the
grade's copy of the reset synchronizer (``grade/grade.patch``), as the clock
gate wrapper instantiates its cell. The crossing and structure checks pass,
every net carries its parasitics, and the hand-off views match flat timing
within 5.3 ps. Its worst path after the tree is the functional reset from
``u_core_reset.stage2`` to lane 0's ``s0_valid`` (-0.060 ns, launch 2.004 ns,
capture 1.796 ns, the derate share), which the repair at global route
closed. Routed, the worst flow path is the same recovery, +0.228 ns.

The patch changes no stage or edge: the simulator's bench on the grade's RTL
passes every run at 8,000 and at 6,666 ps, and at 6,666 ps each run's
figures, margin-wait edges and digest of commands and their edges equal those
of the final revision's RTL at 6,666 ps, taken from the runs of the record
"Bench period in picoseconds" (a one-off comparison of the logs). The
equivalence proof of the grade's netlist against its RTL passed.

Project checks
--------------

On layout 3, from commit 924844e (``make grade-flow``, ``grade-checks``,
``grade-simulation``, ``grade-handoff``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Starting utilization
     - 55.01% (81,302 cells, 1,454,608 um2, and the SRAMs), at most 56%
   * - Global-route overflow, router violations
     - none, 0
   * - Idle standard-cell power at 150 MHz
     - 3.70% (5.795 of 156.645 mW)
   * - ``clk`` on the routed layout
     - insertion 1.804 to 1.970 ns, skew 0.166 ns; clock-pin slew 87 ps at
       most
   * - Root-gate enables
     - setup slack 4.307 to 4.783 ns
   * - Scan
     - 23 chains of 524 or 525 flip-flops and one of 217, all shift
   * - ECO room
     - 415 to 5,015 cells beside each unit
   * - TopMetal2 spacing
     - pass
   * - Four-state check, simulator's bench
     - pass, at 8,000 and 6,666 ps
   * - Equivalence, parasitics, routing rules
     - proved; every one of 100,597 loaded nets annotated; pass
   * - Hand-off views
     - present; timing views within 5.3 ps (slow), 1.7 ps (typical) and
       1.3 ps (fast) of flat timing
   * - Paths of the design review
     - GR-1 +1.342 to +1.643 ns, GR-3 +0.797 ns, GR-5 +0.359 ns

Sign-off
--------

``signoff run signoff/lampung_bist_150.toml --record`` on layout 3 ended
SIGNOFF PASS with 30 checks passed, and its figures are in
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  crossings    9 of 9 items passed
   PASS  slack        57 of 57 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS lampung_bist_150: 30 passed; not applicable: rebuilt, levels, faults, record

Setup slack +0.230 ns and hold +0.047 ns over every mode and corner,
157.2 mW at full load with ``clk`` at 6.666 ns, 81,302 cells from synthesis.
The DRC check ran the kit's extra rule decks too, which release 1.0's runs
had left out. Four of the 30 mutants survived (26 of 30, and 20 of 20 control
mutants): two hold a lane's clock gate open and one forces the record
writer's condition, as in release 1.0, and one inverts the page-table
wrapper's enable in lane 2's read tracking, which was not analysed. Static IR drop was 1.03% per rail at that power,
and coverage 99.8% of lines and of branches.

``signoff run signoff/lampung_bist_150.toml --release`` at commit b857547,
with those figures recorded, ended ``SIGNOFF PASS lampung_bist_150: 31
passed``, its record check 20 of 20 items within 2% of the record.

Continuous integration
----------------------

One clean-clone run of ``.ci/run`` at commit bf77f3e passed in 3,983 s, on a
machine that was also running the grade's release sign-off on cores 4 to 14.
It rebuilt the base, eco1, final and grade layouts byte-identical to those
signed off (DEF and netlists).

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
   * - Base layout
     - 4 min 35 s
   * - Base checks
     - 7 min 51 s
   * - eco1 round
     - 16 min 02 s
   * - final round
     - 14 min 58 s
   * - Grade flow, early sign-off, frozen items
     - 7 min 49 s
   * - Base sign-off bench, mutants, coverage
     - 39 min 42 s
   * - eco1 sign-off bench
     - 18 min 17 s
   * - final sign-off bench
     - 20 min 42 s
   * - Grade sign-off bench, mutants, coverage
     - 66 min 20 s
   * - Regressions
     - 4 min 01 s

The grade's bench part, at three jobs, is the longest, so the run missed the
bound of 60 minutes under that load. A run on an unloaded machine has not
been timed. Two earlier runs of this session stopped for causes outside the
project: the stop of a sign-off run also stopped that run's grade bench, and
a full disk stopped one final round.
