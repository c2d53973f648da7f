Lampung-BIST 1.2 release notes
==============================

Release 1.2 repairs four faults of the engine that the base, eco1, final and
the 150 MHz grade all carried, and two faults of the constraints. The repair
changes the base's RTL, so every level is synthesized and laid out anew by
the flow, in the base's outline with the base's pins, supply pins, macros
and power grid. The die's floorplan does not change.

What changed at the ports
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.1
     - Release 1.2
   * - A plane whose pages lag the others' by a page
     - The engine hangs with ``STATUS`` 0x00000001, and the sums mix the
       counts of two commands
     - Each sum is made of its own command's pages, and the commands keep
       their edges (the eighth edge after the last word of the last lane)
   * - A page time-out
     - The lanes keep their windows open while the engine idles, so
       customer reads set ``STATUS[9]`` and a late page enters the next test
     - Every lane closes its window at once and drops the stopped test's
       words. The interface (Block end, Handshake) gives the exact request
       and page edges, ``TIMEOUT`` 0 and the withdrawal of a request
   * - Page ends on consecutive edges (a one-word page after a column-rule
       error)
     - The valley search decides from stale sums
     - The search decides from the sums of the counts as accepted
   * - An abort in the margin test's wait (final revision and grade)
     - The next test's first sweep can start at ``WIDEN_START``
     - Nothing of the stopped test acts in the next one

Start a new test only after the controller has finished or abandoned every
command that it accepted, as the interface (Block end) now states. The
constraints' capture mode drops hold between ``clk`` and ``ring_clk``
because a capture cycle must pulse only one of the two clocks, which the
integration notes (Test) now require of the tester's patterns.

Revisions and their layouts
---------------------------

eco1 and final are the base's RTL with the patches of ``eco/``, each laid out
by the base's flow in its own folder (``make eco1-layout``, ``make
final-layout``). They no longer come from engineering-change rounds on the
base's routed database, so their cells and clock tree differ from the base's.
Their sign-off configurations hold the outline and every pin to the base
layout's. The round scripts of release 1.0 stay in the tree and run at commit
00ef0d1.

Sign-off
--------

One ``make signoff`` run signed off the base, eco1, the final revision and
the 150 MHz grade (SIGNOFF PASS at each level), and their project checks
and hand-off views passed. The release bars (``make release``) were not
applied to release 1.2. See the README's table for each level's figures and
the commit they come from, and the run records Repair of four engine
faults, Sign-off of release 1.2 and One sign-off run of release 1.2 for
each run.
