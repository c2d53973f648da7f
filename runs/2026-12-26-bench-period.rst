Bench period in picoseconds
===========================

The bench read its core clock period from ``+period_ns`` as an integer, so it
could not run ``clk`` at 6,666 ps, and sign-off's power check runs the
workload at the constraints' period within 1%. The bench now takes the
period in picoseconds and runs every time-based step of ``clk`` from it. The
bench is frozen after this change for the 150 MHz grade.

What the change touched
-----------------------

- The period comes from ``+period_ps`` (8000 unless given). Sign-off appends
  ``+period_ns`` to every run, so that value is read too, now as a real
  number (``+period_ns=6.666`` gives 6,666 ps), and a run that gives both
  stops with ``BENCH FAIL`` where they differ by more than 0.5 ps.
- The watchdog counts a million core cycles for each pass instead of
  8,000,000 ns.
- Every reset pulse and the power-up reset take the interface's minimum
  length, four cycles of each clock, from both periods. With ``ring_clk`` at
  50 ns this is 200 ns at both core periods, as before.
- The ring clock and the ring-timed waits name the ring period (50 ns), which
  stays.
- The ``idle`` run keeps the foreign ring traffic on for at least 790 ring
  cycles. Its 5000 core cycles gave that only at 8 ns or more, and at
  6,666 ps the run failed with 97 packets through the node against 100.
- The simulator's bench, lane-count and idle-power runs pass
  ``+period_ps=$(SIM_PERIOD_PS)``, 8000 unless given, and the Verilator bench
  build takes the revision's defines (both in the tools' make include).

Nothing else in the bench changed. Its checks, runs and thresholds are as
before.

Runs at 8,000 ps
----------------

All twelve sign-off runs were built in Verilator from the bench before and
after the change and run at 8 ns on the three revisions' RTL (base, eco1 and
final, each with its defines). The new bench was run with ``+period_ns=8``,
with ``+period_ps=8000`` and with both. Every run passed, and every log
line was equal to the old bench's, apart from the new line that prints the
period, the line number of ``$finish`` and the simulator's wall time. The
figures (``page_cycles`` 128, ``retry_cycles`` 8, full-load window 10,972 to
22,228 ns), the margin-wait edges of the ``eco`` run and each run's digest
of commands and their edges are therefore unchanged. The two- and
three-lane regression (``make sim-lanes``) and the four-state workload run
(``make sim-bench-four-state``) pass with the new bench.

Runs at 6,666 ps
----------------

On the final revision's RTL, with ``+period_ps=6666``, ``+period_ns=6.666``
and both (``make sim-runs SIM_PERIOD_PS=6666`` with the final revision's RTL
and defines):

.. code-block:: text

   workload          0.3 s  BENCH PASS
   idle              0.0 s  BENCH PASS
   retry             0.7 s  BENCH PASS
   valley            0.8 s  BENCH PASS
   full              5.8 s  BENCH PASS
   ring              0.3 s  BENCH PASS
   abort             0.4 s  BENCH PASS
   resets            0.7 s  BENCH PASS
   reset_minimum     0.1 s  BENCH PASS
   clock_stop        0.7 s  BENCH PASS
   protocol          0.3 s  BENCH PASS
   eco               2.4 s  BENCH PASS
   FIGURE page_cycles 128
   FIGURE retry_cycles 8
   FIGURE full_load_start_ns 10716
   FIGURE full_load_end_ns 20095

The cycle figures are those of 8 ns. The ``eco`` run's margin waits end on
edges 47 and 48 as at 8 ns (for example ``edges from each first sweep's
last word to the next request: 48 48 47, expected 48 48 47``). The runs whose
timing mixes both clocks take other core cycles: ``idle`` ends after 6,695
cycles with 115 packets through the node, and the ``eco`` run's abort during
a sweep falls after 24 of 200 commands instead of 23, since the abort is
written over the ring. The four-state workload run in the simulator
(``make sim-bench-four-state SIM_PERIOD_PS=6666``) passes with the same
cycle figures.

The period check was seen to fail once on a bad input: ``+period_ps=6666
+period_ns=8`` ends at time 0 with ``BENCH FAIL +period_ps=6666 and
+period_ns=8.000 disagree``.

Sign-off checks that use the bench
----------------------------------

The function group (design, bench, gate-level simulation, coverage and
mutants), power and IR drop of the three released revisions were run again
with the changed bench, each in its own output folder
(``signoff run ... --only function,power,ir --out build/recheck/REVISION``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - eco1
     - final
     - Recorded (base, eco1, final)
   * - Verdict of the partial run
     - 7 passed
     - 7 passed
     - 7 passed
     -
   * - ``bench_page_cycles``, ``bench_retry_cycles``
     - 128, 8
     - 128, 8
     - 128, 8
     - 128, 8 each
   * - ``bench_full_load_start_ns``, ``_end_ns``
     - 10,972, 22,228
     - 10,972, 22,228
     - 10,972, 22,228
     - 10,972, 22,228 each
   * - ``power_mw``
     - 129.396
     - 129.450
     - 129.768
     - 129.396, 129.45, 129.768
   * - Lines and branches covered
     - 99.8%, 99.8%
     - 99.8%, 99.8%
     - 99.8%, 99.8%
     - 99.8%, 99.8% each
   * - Mutants caught (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 19 of 20; the same; 27 of 30, 20 of 20
   * - Static IR drop, VDD and VSS
     - 0.813%, 0.772%
     - 0.813%, 0.772%
     - 0.814%, 0.773%
     - 0.81%; 0.81%; 0.81%, 0.77%
   * - Gate-level runs
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - 24 of 24 each

Each run ended ``SIGNOFF PARTIAL`` with the seven checks of the three
groups passed (design, bench, gate-level simulation, coverage, mutants,
power, IR drop), and every figure that ``runs/signoff.csv`` records (the
bench's four and ``power_mw``) equals its record. The surviving mutants are
the ones listed in the README. The power check confirmed that the workload
runs ``clk`` at 8 ns, the period that the mode ``func`` signs off. The three
runs took 48, 97 and 106 minutes side by side on a shared machine.

The project's own idle-power checks (``make check-idle-power`` and ``make
eco-idle-power`` for eco1 and final), which run the bench's ``workload`` and
``idle`` runs on each routed netlist, were run again on the release layouts
with the changed bench. Each passed with the figures of release 1.0, and
each failed again on its bad input:

.. code-block:: text

   PASS idle power: idle 4.651 mW, workload 128.956 mW, ratio 3.61% (limit 15%)
   PASS idle power: idle 4.651 mW, workload 129.010 mW, ratio 3.61% (limit 15%)
   PASS idle power: idle 4.653 mW, workload 129.328 mW, ratio 3.60% (limit 15%)
