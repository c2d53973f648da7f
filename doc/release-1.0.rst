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
     - ``MARGIN[7:0]``, the margin test, one widened sweep and the level flags
     - ``eco/final.patch``, round script ``eco/final.tcl`` on eco1

With ``LIMIT[16]`` and ``MARGIN`` at 0, eco1 and final behave exactly as the
base, cycle for cycle. Software tells the revisions apart by writing both
fields while the engine is idle and reading them back (Lampung-BIST
interface, Revisions).

Sign-off
--------

Each revision was signed off whole by the ``signoff`` command with the same
locked limits, its own configuration and, for the rounds, a frozen table that
holds ports, pins, pin order, outline and clock tree, and goals on the cells
added and moved.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Setup, hold (ns)
     - Idle power
     - Cells added, moved
   * - base
     - SIGNOFF PASS
     - +0.805, +0.060
     - 3.61%
     -
   * - eco1
     - SIGNOFF PASS
     - +0.805, +0.060
     - 3.61%
     - 65, 0
   * - final
     - SIGNOFF FAIL
     - -2.238, +0.052
     - 3.60%
     - 595, 0

The release bars (``signoff run --release``) were not run on any revision.

Open items
----------

- The final revision misses several targets: its round adds 595 instances
  against 300, setup misses by 2.238 ns on the valley search's bound adders
  and hold by 0.259 ns into the page tables' flag bits, 8 clock pins are over
  the slew limit, 55 nets have partial parasitics, and sign-off's power and
  IR runs stop on a net name. Three designs of the patch could not bring the valley margin under
  the instance limit as the specification stands. The final revision is
  therefore not signed off, and its views are handed over as the best routed
  state, with the misses listed in ``signoff/pending``.
- Continuous integration runs the eco1 round, not the final one.
- Three clock-gate mutants survive because they change only latencies that
  the interface leaves open.
- The DRC density rules were not run, and the SRAMs are black boxes in DRC
  and LVS.
- The die's own supply drop to the strap ends adds to the block's.
