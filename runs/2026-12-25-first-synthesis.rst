First synthesis and the lane count
==================================

The whole design was synthesized at the slow corner with four lanes and all
ten SRAMs, to count cells before the outline was drawn.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan estimate
     - First synthesis
   * - Cells
     - about 60,000
     - 74,506
   * - Flip-flops
     - about 10,000
     - 10,793
   * - Standard-cell area
     - 1.1 to 1.2 mm2
     - 1.15 mm2
   * - SRAM area
     - 1.098 mm2
     - 1.099 mm2

A lane came to 15,000 to 16,000 cells and 2,415 flip-flops against the
plan's 8,000 to 10,000 cells and 1,700 flip-flops. The input register (520),
the pattern generator (521) and the next page's start state (521) take most
of the flip-flops. Four lanes are the most that the parameter allows, so
``N_LANES`` stays at 4, which comes nearest the requirements' 100,000 cells.
The planned size in the specification follows this count, with no padding.

The outline was derived from this run: 1,305,330 um2 of cells at placement
start (flip-flops counted as their scan versions) plus the SRAMs, divided by
0.55, gives a core of 2,963.52 by 1,481.76 um.
