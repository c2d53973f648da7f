Repair of four engine faults
============================

Four faults of the RTL, each found against the interface document, were
carried by every revision, and two written reasons of the constraints were
false. This record covers the causes, the tests that show each fault, the
new layout of every revision and the sign-off runs that followed.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Fault
     - Cause
     - Fix
   * - A plane a page behind the others hangs the engine
     - The cross-lane sum kept one arrival bit per lane. A lane that ended
       the pages of both outstanding commands before a slower lane ended
       the first ORed the second end into a bit already set, and the sum
       read its live count, already the second page's. The sequencer's
       outstanding count never fell, so no search step, abort or time-out
       could end the test.
     - Up to two results a lane (ones count and codeword flag) in command
       order. A command's sum is formed once every lane of the mask has its
       own result, and a result that completes its command is used at once.
   * - A page time-out leaves the lanes waiting for the page
     - The sequencer cleared its own counts at a time-out while the lanes
       kept their sense queues, so their windows stayed open with the engine
       idle.
     - The sequencer flushes every lane one edge after the time-out: sense
       queue, window, S1 to S3 valids, column state and seed expansion. The
       protocol flag is taken from S1, so a flush drops it with its word. A
       transfer that meets the time-out opens no window. The page count runs
       over edges on which some masked lane waits and no masked lane takes a
       word.
   * - Page ends on consecutive edges give the search wrong sums
     - The valley search loaded the windows that judge the next sweep result
       one cycle after their sources.
     - The windows are loaded from the current result. A new minimum lies
       inside both the window of the least bin up to the previous result and
       that of the previous bin, whose edges are the previous sum and its
       reflection about the current sum. The bisection candidates are
       combinational.
   * - An abort in the margin wait moves the next sweep to ``WIDEN_START``
       (final and grade)
     - A stop did not end the margin test. Its registered end acted on the
       next test's first ``level_begin``, and the restart won.
     - A stop (an abort, or the engine leaving busy) ends the test and drops
       its end, and clears ``widened`` and ``issue_done``.

The capture mode's hold false paths between ``clk`` and ``ring_clk`` now
carry the capture mode's reason, that a capture cycle pulses only one of the
two clocks, which the integration notes (Test) require of the tester. The
reset bound's reason now says that each reset passes two flip-flops of its
clock on assertion as well as on release.

Tests
-----

Each test was run on the RTL of commit 00ef0d1 and on the repaired RTL, in
the simulator's bench at 8,000 ps. Each new test follows the run of its topic
from a fresh reset, since the sign-off bench takes at most twelve runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Base before
     - Final before
     - Both after
   * - ``valley`` then ``lagging``
     - BENCH FAIL 2 errors in lagging
     - BENCH FAIL 2 errors in lagging
     - BENCH PASS
   * - ``abort`` then ``timeout``
     - BENCH FAIL too many errors
     - BENCH FAIL too many errors
     - BENCH PASS
   * - ``protocol`` then ``page_ends``
     - BENCH FAIL too many errors
     - BENCH FAIL too many errors
     - BENCH PASS
   * - ``eco`` then ``wait_abort``
     - BENCH PASS (the base has no margin)
     - BENCH FAIL 7 errors in wait_abort
     - BENCH PASS

The first failing lines before the repair:

.. code-block:: text

   lagging: test not done after 20000 cycles, status 00000001, 3 of 17 commands
   timeout page on the last edge: 16 commands issued, expected 18
   page ends stride 1: lower page read at offset0 -16, valley B of the sums as accepted is -20
   wait abort: first sense at offset0 -100 after an abort in the margin wait, expected the sweep start 20

The ``wait_abort`` test moves the abort across the wait in eight steps of
four edges. Before the repair only one of the eight points failed in this
bench, where the fault's report had it fail at every point of four runs. The
twelve earlier runs print the same transcripts and command digests as before
on base and final. The lane-count regression adds ``lagging`` at two lanes,
where lane 1 serves the lagging plane 2 in its first pass, and passes.

Not tested: an acknowledge on the second edge of a withdrawn request, which
the interface allows and the bench's handshake check would report as
``ac_req`` falling after a transfer. The exact edge up to which words already
taken are dropped at a request time-out is neither stated nor tested.

Layouts
-------

The rounds of release 1.0 edit nets of the base's and eco1's databases by
their synthesized numbers, and the repair changes the base's netlist, so
every level was synthesized and laid out anew at eight threads, about two
minutes each (``make final``, ``eco1-layout``, ``final-layout``,
``grade-layout``). eco1 and final use the base's scripts at 8 ns in their own
folders; their sign-off holds outline and pins to the base layout's.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells from synthesis
     - Flip-flops
     - Release 1.1
   * - base
     - 81,739
     - 12,423
     - 80,520 and 12,239
   * - eco1
     - 81,679
     - 12,428
     - round on the base, 65 instances added
   * - final
     - 82,294
     - 12,465
     - round on eco1, 274 instances added
   * - grade
     - 82,529
     - 12,465
     - 81,302 and 12,281

The base's whole sign-off on its first layout of the repaired RTL passed 28
checks and failed one:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 8329 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[0].u_lane.res_fails[4]$_DFFE_PP_/Q 301.3 fF (at most 300)
   PASS  slack        57 of 57 items passed, 8333 s
   PASS  mutants      2 of 2 items passed, 9363 s
   PASS  drc          3 of 3 items passed, 9407 s
   SIGNOFF FAIL lampung_bist (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The lane's result register drives its count north to the log writer in the
top band. The design repair on the global routes ran without the margins of
the placement stage's repair, and the detailed route came out a little
longer. With ``-slew_margin 10 -cap_margin 10`` there (commit 02824ac), all
four levels were laid out again, and sign-off's partial run on the base's new
layout passed parasitics, electrical (28 of 28), slack and corners.

.. list-table::
   :header-rows: 1

   * - Base, sign-off
     - First layout
     - Layout of 02824ac
   * - Setup slack (functional, slow)
     - +0.653 ns
     - +0.965 ns
   * - Hold slack (fast)
     - +0.060 ns
     - +0.035 ns
   * - Electrical
     - 1 pin over (301.3 fF)
     - 28 of 28

The base's whole run also gave: coverage 99.8% of lines and branches,
mutants 27 of 30 and 18 of 20 control mutants, 132.7 mW at full load and
0.84% IR drop, 97,922 placed cells, DRC and LVS clean, gate-level bench 24
of 24. Its figures are in ``runs/signoff.csv`` (``--record``). It ran with the
testbench of commit 940e1dc; the later change to the
margin-wait test moves its aborts only at periods other than 8 ns.

Sign-off's partial runs on the layouts of 02824ac (``--only lock, design,
crossings, frozen, parasitics, electrical, slack, corners``; the base's
without crossings and frozen, the grade's before its clock check was
stopped):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Shift and capture (ns)
   * - base
     - 6 of 6 checks passed
     - +0.965
     - +0.035
     - 
   * - eco1
     - 8 of 8 passed
     - +0.951
     - +0.065
     - +13.712
   * - final
     - 8 of 8 passed
     - +1.121
     - +0.053
     - +13.754
   * - grade (6.666 ns)
     - 8 of 8 passed
     - +0.425
     - +0.065
     - +13.655

The hand-off views of base, final and grade were rebuilt on these layouts
and match flat timing within 7.9, 8.7 and 8.7 ps at the slow corner. Flat
port hold asks the die to keep ``scan_en`` stable 0.99 ns after the ``clk``
edge (base, slow corner; 0.70 ns in release 1.0) and the final revision's
``test_mode`` 0.15 ns.

A whole sign-off of the final revision was started on its layout of 02824ac
and stopped unfinished after its frozen check, so that the work could land.
No whole sign-off of eco1 or the grade ran. The base's idle power on its
first layout was 4.80% of full load (6.355 of 132.270 mW), against 3.61% in
release 1.0, for a reason not analysed.

Continuous integration ran once in a clean clone of commit 4c99885 while the
base's sign-off ran beside it. Every part passed but one, with these wall
times: base layout 403 s, regression 572 s, base checks 712 s, eco1 layout
1,541 s, final layout 1,272 s, grade round 566 s, base bench with mutants and
coverage 6,319 s, eco1 bench 6,587 s, final bench 7,367 s. The grade's bench,
mutant and coverage part was stopped after about 135 minutes by a command of
this work that ended the grade's partial sign-off and matched it too; it had
reported no failure.
