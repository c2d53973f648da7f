Runs
====

One row per layout run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% derate and 240 ps setup uncertainty. Up to placement
the clocks are ideal and wires estimated. From the clock tree on, hold is the
worse of the slow and fast corners. Routed rows are extracted. Area is the
placed standard cells and SRAMs. The records beside this file give the cause
and fix of each change.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router DRC
     - Area (um2)
     - Record
   * - Place 1, timing-driven placement
     - placement
     - -12.97
     - -2385
     - -0.61
     - 0.098
     -
     -
     - `placed timing <2026-12-25-placed-timing.rst>`_
   * - Place 2, wire-length placement
     - placement
     - -4.60
     - -146.6
     - -0.57
     -
     -
     -
     - `placed timing <2026-12-25-placed-timing.rst>`_
   * - Place 4, ring read round trip
     - placement
     - -2.52
     - -31.6
     - -0.58
     - 0.098
     -
     - 2,483,191
     - `placed timing <2026-12-25-placed-timing.rst>`_
   * - Place 5, lane read registers
     - placement
     - -1.41
     - -14.9
     - -0.58
     -
     -
     - 2,498,402
     - `placed timing <2026-12-25-placed-timing.rst>`_
   * - Place 6, split multipliers
     - placement
     - -3.02
     - -78.2
     - -0.65
     -
     -
     - 2,625,088
     - `placed timing <2026-12-25-placed-timing.rst>`_
   * - Place 7, lane copies of clear, seed, limit
     - placement
     - -0.04
     - -0.04
     - -0.62
     -
     -
     - 2,631,152
     - `placed timing <2026-12-25-placed-timing.rst>`_
   * - Route 0, lanes fenced through all steps
     - global route
     -
     -
     -
     - 38% of the die
     -
     -
     - `routing <2026-12-25-routing.rst>`_
   * - Route 1, fences lifted after placement
     - detailed route
     - +1.15
     - 0
     - -0.029
     - 0
     - 0
     - 2,685,798
     - `routing <2026-12-25-routing.rst>`_
   * - Route 2, port buffers on scan inputs
     - detailed route
     - +1.078
     - 0
     - +0.062
     - 0
     - 0
     -
     - `routing <2026-12-25-routing.rst>`_
   * - Route 3, leaf gating, skew bound 0.08 ns
     - detailed route
     - +1.005
     - 0
     - +0.069
     - 0
     - 0
     - 2,680,448
     - `routing <2026-12-25-routing.rst>`_
   * - Route 4, fanout limit, chain 23 end fixed
     - detailed route
     - +0.971
     - 0
     - +0.081
     - 0
     - 0
     - 2,688,758
     - `second sign-off <2026-12-25-second-signoff.rst>`_
   * - Route 5, ECO headroom padding, RCX extraction by corner
     - detailed route
     - +0.804
     - 0
     - +0.060
     - 0
     - 0
     - 2,687,030
     - `closure <2026-12-25-closure.rst>`_
   * - Round eco1, spare exclusion on the routed base
     - ECO, routed
     - +0.803
     - 0
     - +0.060
     - 0
     - 0
     -
     - `ECO rounds <2026-12-25-eco-rounds.rst>`_
   * - Round final, valley margin on eco1 (595 instances added)
     - ECO, routed
     - -2.238
     - -23.72
     - -0.259
     - 0
     - 0
     -
     - `ECO rounds <2026-12-25-eco-rounds.rst>`_
   * - Round final, first draw of the redesigned margin (332 instances added)
     - ECO, placement
     - -0.933
     - -6.4
     -
     -
     -
     -
     - `final redrawn <2026-12-25-final-redraw.rst>`_
   * - Round final, redrawn (274 instances added)
     - ECO, routed
     - +0.155
     - 0
     - +0.060
     - 0
     - 0
     -
     - `final redrawn <2026-12-25-final-redraw.rst>`_
   * - Round final, scan enables and resets at the reference's depth (274 instances added)
     - ECO, routed
     - +0.160
     - 0
     - +0.060
     - 0
     - 0
     -
     - `release 1.0 <2026-12-26-release.rst>`_
   * - 150 MHz grade trial, final revision's RTL at 6.666 ns, placement before timing repair
     - placement
     - -2.683
     - -493.3
     - -
     - -
     - -
     - -
     - `grade trial <2026-12-26-grade-trial.rst>`_
   * - 150 MHz grade trial, the same through global route
     - global route
     - +0.32
     - 0
     - +0.10
     - 0
     - -
     - 2,717,686
     - `grade trial <2026-12-26-grade-trial.rst>`_
   * - 150 MHz grade, layout 1, ``test_mode`` held in the flow (sign-off: partial parasitics on one net)
     - routed
     - +0.445
     - 0
     - +0.046
     - 0
     - 0
     - 2,695,471
     - `150 MHz grade <2026-12-27-grade.rst>`_
   * - 150 MHz grade, layout 2, ``test_mode`` over six cycles (sign-off: crossing check failed)
     - routed
     - +0.438
     - 0
     - +0.030
     - 0
     - 0
     - 2,693,471
     - `150 MHz grade <2026-12-27-grade.rst>`_
   * - 150 MHz grade, layout 3, library reset bypass (signed off)
     - routed
     - +0.228
     - 0
     - +0.048
     - 0
     - 0
     - 2,713,824
     - `150 MHz grade <2026-12-27-grade.rst>`_
   * - Repair, base, first layout (sign-off: electrical failed on one pin)
     - routed
     - +0.653
     - 0
     - +0.060
     - 0
     - 0
     - 2,721,624
     - `repair <2026-12-27-repair.rst>`_
   * - Repair, base, repair margins at global route
     - routed
     - +0.965
     - 0
     - +0.035
     - 0
     - 0
     - 2,721,586
     - `repair <2026-12-27-repair.rst>`_
   * - Repair, eco1, laid out anew
     - routed
     - +0.951
     - 0
     - +0.065
     - 0
     - 0
     - 2,714,509
     - `repair <2026-12-27-repair.rst>`_
   * - Repair, final, laid out anew
     - routed
     - +1.121
     - 0
     - +0.053
     - 0
     - 0
     - 2,727,691
     - `repair <2026-12-27-repair.rst>`_
   * - Repair, 150 MHz grade, 6.666 ns
     - routed
     - +0.425
     - 0
     - +0.065
     - 0
     - 0
     - 2,725,378
     - `repair <2026-12-27-repair.rst>`_

From Route 5 on, routed slack is read from RCX parasitics with the corners'
capacitance scale, as sign-off reads it; the rows before read one nominal
extraction of the layout tool and are about 0.38 ns optimistic against
sign-off. The whole sign-off runs are recorded apart: `first sign-off
<2026-12-25-first-signoff.rst>`_ (three misses) and `second sign-off
<2026-12-25-second-signoff.rst>`_ (SIGNOFF PASS), and the one ``make
signoff`` and ``make release`` of all three revisions in `release 1.0
<2026-12-26-release.rst>`_, and the 150 MHz grade's sign-off and release
runs in `150 MHz grade <2026-12-27-grade.rst>`_, and the repair's layouts and
sign-off runs in `repair <2026-12-27-repair.rst>`_, and the whole sign-off
runs of those layouts in `sign-off of release 1.2
<2026-12-27-signoff.rst>`_, and the one ``make signoff`` of all four levels
of release 1.2 in `one sign-off run of release 1.2
<2026-12-28-signoff.rst>`_. The testbench's coverage and mutants are in `verification <2026-12-25-verification.rst>`_, the
bench's change to a period in picoseconds in `bench period
<2026-12-26-bench-period.rst>`_, and the wall times of continuous
integration before and after its parts were set side by side in
`continuous integration <2026-12-26-ci.rst>`_.
