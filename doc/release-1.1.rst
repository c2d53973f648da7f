Lampung-BIST 1.1 release notes
==============================

Release 1.1 adds the 150 MHz grade to the three revisions of release 1.0.
The grade is the final revision's function, laid out anew with ``clk`` at
6.666 ns in the base's outline, with the base's pins, supply pins and floorplan,
so that it takes the base's place on the die unchanged. The base, eco1 and
final revisions are those of release 1.0: their RTL, layout scripts and
constraints are unchanged and rebuild byte-identical.

What ships
----------

``make grade-handoff`` builds the grade's views into ``build/grade/handoff/``,
the same set as for the base and the final revision (Lampung-BIST integration
notes, Views): GDS, abstract, netlist, parasitics and timing views at three
corners, constraints of the three modes at the grade's period, and the ring
register map, which is the final revision's.

.. list-table::
   :header-rows: 1

   * - Item
     - 150 MHz grade
   * - Function and register map
     - The final revision's (eco1 and the valley margin)
   * - RTL
     - The final revision's, with each reset synchronizer's test-mode bypass
       a library multiplexer (``grade/grade.patch``)
   * - ``clk`` in the functional mode
     - 6.666 ns; ``ring_clk`` 50 ns; shift and capture 40 ns
   * - Port budgets
     - The base's, in nanoseconds
   * - Command edges
     - The final revision's: page every 128 cycles, retry 8 cycles, margin
       waits on edges 47 and 48
   * - Outline and pins
     - The base's, compared by sign-off's frozen check
   * - Build
     - ``make grade-layout`` into ``build/grade``; sign-off configuration
       ``signoff/lampung_bist_150.toml`` (level ``lampung_bist_150``)

Sign-off
--------

``make grade-signoff`` (``signoff run signoff/lampung_bist_150.toml
--record``) on the grade's layout of commit 924844e ended SIGNOFF PASS with 30
checks and recorded its figures in ``runs/signoff.csv``. ``make grade-release``
then passed the release bars (SIGNOFF PASS, 31 checks, the record check 20 of
20).

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz grade
   * - Setup slack, every mode and corner
     - +0.230 ns (functional, slow corner); shift and capture +13.906 ns
   * - Hold slack
     - +0.047 ns (fast corner)
   * - Power at full load, static IR drop
     - 157.2 mW, 1.03% per rail
   * - Idle standard-cell power
     - 3.70% of full load (``make grade-checks``)
   * - Starting utilization
     - 55.01%
   * - Cells
     - 98,220 placed, 81,302 from synthesis, 12,281 flip-flops
   * - Coverage, mutants
     - 99.8% of lines and branches; 26 of 30 and 20 of 20
   * - Hand-off timing views against flat timing
     - within 5.3 ps at every port

The DRC check of this sign-off also ran the kit's extra rule decks, which the
release 1.0 runs had left out, and found nothing.

Open items
----------

- The base's flow constraints give ``scan_en`` paths 39.5 ns against the
  capture mode's 32 ns, because ``scan_en`` keeps the 0.5 ns input delay of a
  free test control there. The capture mode's sign-off times every such path
  at 32 ns and passed on all three revisions of release 1.0. Their
  constraints stay as built, so this is a pending row
  (``scan_enable_budget_flow``). The grade's flow constraints use the
  capture budget.
- The grade's clock tree costs about 0.2 ns of the 5% derate on its 2 ns
  insertion delay, because the tree branches at its root gates and the
  common trunk gives back only about 30 ps. The grade keeps the base's
  clock-tree script, so that the base's layout stays as released.
- ``make signoff`` and ``make release`` with all four levels were not run
  whole from a clean checkout for this release. The grade's sign-off and
  release bars ran by their own make targets, and release 1.0's three
  revisions keep the records of their release 1.0 runs.
- Four of the 30 mutants survive in the grade's sign-off (26 of 30, and 20
  of 20 control mutants). Two hold a lane's clock gate open and one forces the
  record writer's condition, as in release 1.0. The fourth is new to the
  grade's draw: it inverts the page-table wrapper's enable in its read
  tracking (``read_first`` of lane 2's ``sram_512x64``), so the wrapper also
  captures the macro's output after idle cycles. The bench does not catch it
  and has not been analysed for why; the testbench is frozen for this
  release, so the mutant gets no better test here.
- The grade's command digests were compared with the final revision's at
  6,666 ps once, from the logs of both runs, by a command that is not a make
  target.
- Every open item of release 1.0 stands (Lampung-BIST 1.0 release notes,
  Open items).
