Testbench, coverage and mutants
===============================

The testbench was written from the interface document and checks the RTL
against the reference model in eleven runs, about 11 s together. The
sign-off's coverage check reads all runs together.

.. list-table::
   :header-rows: 1

   * - Figure
     - First count
     - After the second pass
   * - Lines covered
     - 99.49% (1,165 of 1,171)
     - 99.66% (1,165 of 1,169)
   * - Branches covered
     - 98.98% (581 of 587)
     - 99.49% (583 of 586)
   * - Mutants caught, all modules
     - 26 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 18 of 20
     - 19 of 20

One branch is excluded: the sequencer's second pass, which exists only below
four lanes. The two- and three-lane regression runs it. The coverage report
lists two arms as unreached. One is a ring request that stops before its
seventh byte, which the interface forbids. The other is the sequencer's step
from the start of a block straight to its end, taken when no word line is
tested. The retry run's cases with ``PLANES`` 0 and a word-line count of 0
pass there by their expected records, yet the arm is still reported
unreached. The cause has not been found, so it stays listed here.

The second pass added a case with blocks 40 and 41 to the retry run, which
caught the survivor that inverted bit 5 of the block counter, since no test
had used a block at or above 32 before. Five mutants still survive. None of
them can be caught at the ports, for these reasons:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - A lane's root-gate enable held at 1, and its ``rd_busy`` term held at 1
     - An open gate only adds clock edges while the engine idles, and every
       register then holds or reloads its value. Only the idle power check
       sees it (68% of the workload with every lane clock running).
   * - The log's ``rd_busy`` term of the shared root-gate enable held at 1
     - The same, for the shared datapath.
   * - A page table's read tracking with ``enable`` inverted
     - The kit's SRAM model holds its output between reads, so capturing on
       any later edge gives the same value. Only timing differs.
   * - The record writer's word-line source condition held at 1
     - The source is read three cycles after a page read ends, and no level
       sense can end before the next command's page, which comes at least 32
       cycles after its acknowledge.

The second pass also made three checks stricter: the workload run now fails
unless every plane shows back-to-back pages with the next sense acknowledged
while the previous page streams, the resets run confirms that a reset met a
raised request, and the clock_stop run tries a second access with the core
clock resuming at every point from 0 to 916 ns (102 refused, 110 completed
correctly, the timed-out write always applied late).
