Continuous integration in parallel parts
========================================

``make ci`` ran its five groups one after the other: the base's sign-off
bench, mutant and coverage run, the base flow, the base's checks and
regressions, and the two rounds, each round ending with its revision's
sign-off bench and frozen items. It took 108 minutes in the landing check
of commit f5abf9e and 119 minutes (7,119 s) in that of 1469b90, against an
aim of 30. The grade will add a level, so the target here is 60 minutes on
an unloaded machine with every check kept.

Where the time went
-------------------

One ``bash .ci/run`` of a clean clone of 1469b90 with an empty build folder
and an empty home, each output line stamped with its time, took 6,598 s.
During its first 100 minutes other runs used cores 7 to 14 at times (the
grade trial's layouts, Verilator builds of the bench and short bench runs),
and from minute 100 on three sign-off runs used all cores, so these figures
are somewhat high.

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time (s)
     - Where the time goes
   * - Base sign-off bench, mutants, coverage
     - 1,061
     - Sign-off's Verilator builds of the bench, one generated C++ file of
       9.7 MB compiled by one process for most of it
   * - Base flow to routed, route checks, timing by mode, equivalence
     - 206
     - Synthesis, layout and the equivalence proof
   * - Early sign-off, target checks, project checks
     - 362
     - Early sign-off (73 s), scan shift build and run, clock reports
   * - Model check, two- and three-lane regression, four-state check
     - 1,892
     - Two Verilator builds of the lane-count bench, about 15 minutes each,
       one after the other
   * - eco1 round: edit, checks, port timing, simulation
     - 656
     - The round's layout, equivalence and flat port timing at three
       corners for the round and its start
   * - eco1 sign-off lock, design, bench, frozen
     - 870
     - Sign-off's Verilator build of the bench
   * - final round: edit, checks, port timing, simulation
     - 615
     - As eco1
   * - final sign-off lock, design, bench, frozen
     - 933
     - As eco1
   * - Total
     - 6,598
     -

Changes
-------

- The parts run side by side under one ``make -j``. The base layout, its
  checks and the two rounds keep cores 0 to 7 at eight threads, as ``make
  signoff`` lays out, so both build the same layouts. The base's checks
  start beside the eco1 round once the base is routed, and the final round
  follows eco1. The three sign-off bench runs start at once, since they need
  the sources alone (the rounds' patched RTL is made first), and share cores
  8 to 14 with the regressions, each with a fixed job count (5 for the base,
  1 for each round, 2 for the regressions).
- The rounds' sign-off run is split in two: lock, design and bench beside
  everything else (``make eco-bench``), and lock, design and frozen at the
  end of the round (``make eco-frozen``). The items are the same.
- The lane-count bench is compiled without C++ optimization. Its build takes
  about a minute instead of fifteen, and its three runs together about a
  minute and a half instead of a few seconds.
- The stage records are written through a temporary file of each make, so
  that two parts that read the same records at once cannot clash.
- Each part writes its own log in ``build/ci-steps``, prints the end of it if
  it fails, and records its status and wall time; a table of every part ends
  the run, and the run fails if any part did.

No check was dropped or shortened.

After
-----

One ``bash .ci/run`` of a clean clone of commit be9c127 with an empty build
folder and an empty home, on a machine that ran nothing else, passed in
1,952 s (32.5 minutes):

.. code-block:: text

   step                 status  wall time
   rtl                       0  0 min 00 s
   base-layout               0  7 min 37 s
   base-checks               0  5 min 24 s
   eco1-round                0  11 min 50 s
   final-round               0  11 min 32 s
   base-bench                0  32 min 30 s
   eco1-bench                0  14 min 19 s
   final-bench               0  15 min 53 s
   regress                   0  3 min 08 s
   all checks passed in 1952 s

.. list-table::
   :header-rows: 1

   * - Part
     - Before (s)
     - After (s)
   * - Base sign-off bench, mutants, coverage
     - 1,061
     - 1,950
   * - Base flow, route checks, timing, equivalence
     - 206
     - 457
   * - Early sign-off, target checks, project checks
     - 362
     - 324
   * - Model check, lane-count regression, four-state check
     - 1,892
     - 188
   * - eco1 round (with its frozen items after)
     - 656
     - 710
   * - eco1 sign-off lock, design, bench (and frozen before)
     - 870
     - 859
   * - final round (with its frozen items after)
     - 615
     - 692
   * - final sign-off lock, design, bench (and frozen before)
     - 933
     - 953
   * - Whole run
     - 6,598
     - 1,952

The parts overlap, so the whole run is the longest chain: the base layout,
the eco1 round and the final round end at 1,861 s, and the base's sign-off
bench run at 1,950 s. The base's run took longer than alone in the serial
run because, with five jobs, sign-off built its mutant bench after its
bench instead of beside it (bench 875 s, coverage 881 s, mutant runs from
minute 29 to 32). The base flow part took 457 s, 363 s of it the
equivalence proof, which took 101 to 116 s in the three other timed runs of
this day with the same netlist; the cause was not found.

Two earlier timed runs of the parallel ``make ci`` ran while three sign-off
runs of the bench's recheck shared the machine. The first, of commit
bed0a98 with jobs of 3, 2 and 2, passed in 2,996 s (base sign-off bench
2,994 s, its bench passing after 45 minutes beside the other runs). The
second, of the same commit, was stopped after 35 minutes with the base's
bench build in its 30th minute, which led to its five jobs.

After the parts were made to run through the same step macro as ``make
signoff``, one more clean-clone run of commit c85f699 on an idle machine
passed in 1,957 s. Its base flow part took 195 s, with the equivalence
proof back at its usual time, and the base's sign-off bench run 1,955 s.

The base, eco1 and final layouts that each clean run built are byte-identical
to the release build's DEF and netlists. The parasitics differ only in their
date line and the GDS only in the library and structure dates.
