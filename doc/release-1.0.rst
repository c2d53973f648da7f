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

Each revision was signed off whole by the ``signoff`` command with the same
locked limits, its own configuration and, for the rounds, a frozen table that
holds ports, pins, pin order, outline and clock tree, and goals on the cells
added and moved. Each run's figures stand in ``runs/signoff.csv``.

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
     - SIGNOFF PASS
     - +0.155, +0.060
     - 3.60%
     - 274, 0

The release bars (``signoff run --release``), which also hold each run's main
figures within 2% of the recorded ones and let nothing stand open, passed on
the base (SIGNOFF PASS, 30 checks, with the current bench, which reads page
tables next to record writes in the ``full`` run) and on the final revision
(SIGNOFF PASS, 31 checks). They were not run on eco1 at this state. Its whole
sign-off, recorded at commit b3e57f5, ran the ``full`` run with the page-table
reads; the bench has changed since, in the final revision's cases and the
watchdog.

Open items
----------

- The final revision's hand-off timing views miss their check: the hold of
  ``scan_en`` and ``test_mode`` in the Liberty views is 85 to 254 ps worse than
  flat timing of the routed netlist (slow: ``scan_en`` -1.033 against -0.779 ns,
  ``test_mode`` -0.133 against +0.101 ns), so ``make handoff BUILD=build/final``
  fails its timing-view check; every other port matches within 20 ps, and the
  base's views pass. The round joins the new flops' scan enables to copies of
  the ``scan_en`` tree with free fanout near them, which made the flat hold of
  ``scan_en`` 83 ps worse than the base's; why the view differs further is not
  traced. The row stands in ``signoff/pending``.
- One ``make signoff`` of a clean checkout, about three and a half hours, was
  not run as a single command in this state. Each revision was signed off by
  its own runs at this checkout, as the sign-off section says.
- The final round ties off the ``level_begin`` pins of the valley search's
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
  lane's page order, as the run record Block start coverage and the
  surviving mutants shows.
- The kit's SRAMs are checked as black boxes by DRC and LVS, and their timing
  rests on the kit's Liberty views. The DRC density rules were not run.
- The block's IR drop is its own share; the die's drop up to the strap ends
  adds to it.
