Lampung-BIST 1.0 release notes
==============================

Release 1.0 hands Lampung-BIST to chip integration in three revisions, each
built from one checkout: the base laid out by the flow, eco1 with the spare
exclusion and final with the valley margin. The two later revisions are
engineering changes on the routed database of the revision before them, so
macros, pins, the outline and the clock tree are those of the base.

What ships
----------

For the base and for the final revision, ``make handoff`` builds the views
that the integration notes describe (Lampung-BIST integration notes, Views):

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``lampung_bist.gds``
   * - Abstract
     - ``lampung_bist.lef``
   * - Netlist
     - ``lampung_bist.v``
   * - Parasitics, slow, typical and fast
     - ``lampung_bist_CORNER.spef``
   * - Timing views without derates or driving cells, one a corner
     - ``lampung_bist_CORNER.lib``
   * - Constraints by mode
     - ``lampung_bist_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
   * - Ring register map, generated from the RTL
     - ``lampung_bist_registers.csv``

Each view is checked as it is built: the abstract against the netlist and the
die, each timing view against flat timing of the routed netlist with the same
boundary constraints, and the register map by reading and writing every
register over the ring in simulation.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Function
     - Build
   * - base
     - The engine as frozen at RTL freeze
     - ``rtl/`` through the flow
   * - eco1
     - ``LIMIT[16]`` leaves codeword 7 out of the codeword limit
     - ``eco/eco1.patch``, round script ``eco/eco1.tcl`` on the base
   * - final
     - ``MARGIN[7:0]`` and ``WIDEN_START`` (``MARGIN[15:8]``), the margin
       test after each sweep, one widened sweep and the level flags
     - ``eco/final.patch``, round script ``eco/final.tcl`` with the delta
       ``eco/final_delta.sv`` on eco1

With ``LIMIT[16]`` and ``MARGIN`` at 0, eco1 and final behave exactly as the
base, cycle for cycle. Software tells the revisions apart by writing both
fields while the engine is idle and reading them back (Lampung-BIST
interface, Revisions).

Sign-off
--------

One ``make signoff`` of a clean checkout of commit a0769ed, with an empty
build folder, built the three revisions and signed each one off whole with the
``signoff`` command, the same locked limits, its own configuration and, for
the rounds, a frozen table that holds ports, pins, pin order, outline and
clock tree, and goals on the cells added and moved. It recorded each run's
figures in ``runs/signoff.csv``. The ``make release`` that followed applied the
release bars, which also hold each run's main figures within 2% of the
recorded ones and let nothing stand open.

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off
     - Release bars
     - Setup, hold (ns)
     - Idle power
     - Cells added, moved
   * - base
     - SIGNOFF PASS
     - PASS (30 checks)
     - +0.805, +0.060
     - 3.61%
     -
   * - eco1
     - SIGNOFF PASS
     - PASS (31 checks)
     - +0.805, +0.060
     - 3.61%
     - 65, 0
   * - final
     - SIGNOFF PASS
     - PASS (31 checks)
     - +0.160, +0.060
     - 3.60%
     - 274, 0

The same run built the hand-off views of the base and the final revision
after their sign-off, and both pass their checks, the timing views within
7.4 ps of flat timing at every port. Every port of the final revision keeps
the base's timing: the hold of ``scan_en`` and ``test_mode`` at the block's
pins, which the die takes from the block's flat figures (Lampung-BIST
integration notes, Hold of the test controls), is within 7.5 ps of eco1's and
7.8 ps of the base's at every corner.

Open items
----------

- The final round ties off the ``level_begin`` pins of the valley search's
  previous offset, since each sweep now takes its start before its first
  result. The base's start-less-stride logic behind those pins stays in the
  netlist and drives nothing that is read (the equivalence run lets off 151
  cells of the round's netlist that only load a net).
- The bench does not run the case that the specification leaves undefined
  (a start above +127 - 2^s with a margin set), because the interface gives
  no outcome to check it against. Its abort in the margin test's wait is
  placed by timing, and its time-out case reads the time-out as counted from
  the last acknowledge, so the exact abort edge is not observed.
- Three of the 30 mutants survive in each revision's sign-off, and one of the
  20 control mutants in the base's and eco1's: three hold a clock-gate enable
  open (two lanes' gates and the shared gate), which changes only the latency
  of a ring response or of the first request after a start, which the
  interface leaves open, and one forces a record-writer condition, proved to
  change no output under the lane's page order, as the run record Block start
  coverage and the surviving mutants shows.
- The kit's extra DRC rules were not run: sign-off leaves them out of a
  design of over 10,000 cells and notes it on every run.
- The DRC density rules were not run. They apply after metal fill, and the
  block's layout has filler cells but no metal fill, which is left to the
  die.
- The kit's SRAMs are checked as black boxes by DRC and LVS: sign-off takes
  the kit's macros as drawn and compares only their pins, spacing and shorts
  to their metal. Their timing rests on the kit's Liberty views.
- Of the final round's 69 scan-enable and reset joins that are not tie cells,
  26 found no net at their reference's depth with a sink in the new flop's
  clock leaf box and took the nearest one beyond it, up to about 570 um away.
  They meet the slew and capacitance limits.
- The worst new clock sink of the final round has 133 ps of slew
  against 150 ps.
- The block's IR drop is its own share; the die's drop up to the strap ends
  adds to it.
- Continuous integration took 6,496 s (108 min) in the landing check of
  commit f5abf9e, on a machine that ran nothing else, against an aim of
  30 minutes. The rounds' port-timing checks of this release add a few
  minutes more.
