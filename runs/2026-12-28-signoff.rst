One sign-off run of release 1.2
===============================

``make signoff`` ran once at commit 79eafff over all four levels, on the
layouts of commit 02824ac. The checkout was new, and its build folder held
every stage of the earlier builds. Each stage is redone when the content of
its inputs changes, so the layout steps found every routed layout up to
date. They ran only the extraction and the GDS stream again for the base,
eco1 and the final revision (28 to 40 seconds each), and nothing for the
grade. The run signed off the base, eco1, the final
revision and the 150 MHz grade one at a time, and ran each level's project
checks and hand-off views beside the next sign-off run. Nothing else ran on
the machine. Sampled every 30 seconds, the most memory in use at
once was 32.9 GiB of 47 GiB.

Steps
-----

The step table that ``make signoff`` printed at its end (it exited with
status 0 after 5 hours 21 minutes):

.. code-block:: text

   step                 status  wall time
   base-layout               0  0 min 28 s
   base-signoff              0  70 min 33 s
   base-checks               0  78 min 03 s
   base-handoff              0  1 min 40 s
   eco1-layout               0  0 min 40 s
   eco1-signoff              0  68 min 08 s
   eco1-checks               0  17 min 44 s
   final-layout              0  0 min 35 s
   final-signoff             0  82 min 21 s
   final-checks              0  24 min 39 s
   final-handoff             0  1 min 49 s
   grade-layout              0  0 min 01 s
   grade-signoff             0  83 min 02 s
   grade-checks              0  14 min 13 s
   grade-handoff             0  2 min 00 s

The verdict lines of the four sign-off runs::

    SIGNOFF PASS lampung_bist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lampung_bist-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lampung_bist-final: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lampung_bist_150: 30 passed; not applicable: rebuilt, levels, faults, record

Figures
-------

Each run recorded its figures in ``runs/signoff.csv``. The base's, eco1's
and the final revision's equal those of their runs in the record Sign-off
of release 1.2, since the layouts and the testbench are the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco1
     - final
     - 150 MHz grade
   * - Setup slack, every mode and corner
     - +0.965 ns
     - +0.951 ns
     - +1.121 ns
     - +0.425 ns
   * - Hold slack
     - +0.035 ns
     - +0.065 ns
     - +0.053 ns
     - +0.065 ns
   * - Shift and capture setup slack
     - +13.977 ns
     - +13.712 ns
     - +13.754 ns
     - +13.655 ns
   * - Power, workload, typical corner
     - 132.72 mW
     - 131.05 mW
     - 134.44 mW
     - 156.58 mW
   * - Static IR drop, VDD and VSS
     - 0.84%, 0.78%
     - 0.83%, 0.77%
     - 0.85%, 0.79%
     - 1.00%, 0.92%
   * - Coverage, lines and branches
     - 99.8%, 99.8%
     - 99.8%, 99.8%
     - 99.8%, 99.8%
     - 99.8%, 99.8%
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 20 of 20
     - 26 of 30, 20 of 20

The grade's run is its first whole sign-off of the repaired RTL. Its row in
``runs/signoff.csv`` replaces release 1.1's: setup slack +0.230 to
+0.425 ns, hold slack +0.047 to +0.065 ns, power 157.17 to 156.58 mW, and
82,519 cells from synthesis against 81,302. Its setup and hold slack equal
those of the grade's repair layout in the record Repair of four engine
faults. Four mutants survive in the grade: 1, 11 and 21 as at the other
levels, and 16, which inverts the enable of lane 2's page-table read
tracking (``read_first``) and survived in release 1.1's grade too. The
mutant proofs find that it changes the lane's read data, so it is a gap of
the testbench that no test closes yet.

Project checks
--------------

Each level's project checks passed, and each check failed on its bad input.
Their figures equal those in the record Sign-off of release 1.2: starting
utilization 55.34%, 55.34%, 55.46% and 55.49%, routed ``clk`` skew 0.230,
0.191, 0.189 and 0.171 ns, 24 scan chains that shift at every level, and
idle power 4.80%, 3.91%, 3.79% and 3.49% of full load. The hand-off views of
the base, the final revision and the grade passed their checks.

Not run
-------

- ``make release`` (the release bars of all four levels against these
  records). Four whole runs take about five hours here.
- A ``make signoff`` from an empty build folder. Its layout steps reused the
  stages of the earlier builds, which a rebuild from the same commit gives
  again.
