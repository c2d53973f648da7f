Sign-off of release 1.2
=======================

Release 1.2's layouts (layout scripts of commit 02824ac, RTL of commit
56e8257) were signed off at commit abbc064, whose only change after them is
a check in the page time-out test. This record covers that check, the
sign-off runs of the four levels, the project checks on the new layouts and
the cause of the base's higher idle power.

Step tables after a page time-out
---------------------------------

The base's first whole sign-off of the repaired RTL left control mutant 103
alive: ``s1_valid`` set instead of cleared at a lane flush, in lane 0 only.
At a page time-out the lane's first stage then repeats the last accepted
word, whose tag is the last column of the page before, so the lane ends
that page a second time and writes its step table entry again with a wrong
count. No check read the step tables after a time-out, and the next test of
the timeout run writes the same entries anew.

The two page time-out cases (a late page and a lost page) now read back
every step table entry that the stopped test wrote and compare it with the
count of the last level sense written there, as the interface states for
the step table. With the mutant built into the bench's RTL the timeout run
fails in both cases::

    BENCH ERROR at 1433829.0 ns: step table 0 entry 000000b0 is 0000c006 after the time-out, expected 0be8f
    BENCH ERROR at 1691429.0 ns: step table 0 entry 000000b0 is 0000bfad after the time-out, expected 0be2d
    BENCH FAIL 2 errors in timeout

On the repaired RTL the run passes on base, eco1 and final at 8,000 ps and
on the grade's RTL at 6,666 ps, each case reading 60 entries. In the base's
sign-off below, mutant 103 is caught.

Sign-off runs
-------------

``make signoff`` found every layout up to date and ran the base's whole
sign-off first. During the eco1 sign-off a partial sign-off of the grade
(layout checks) ran beside it, and 31 minutes into the eco1 run the machine
ran out of memory: the kernel stopped the eco1 run's main process at
9.1 GB. ``make signoff`` then had one job slot fewer and was stopped, and
its remaining steps ran by hand in its order. Each whole sign-off ran alone,
with partial runs and project checks beside it at the lowest priority for
the kernel's memory killer.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Wall time
   * - base
     - whole, recorded
     - SIGNOFF PASS, 29 checks
     - 84 min
   * - eco1
     - whole
     - stopped by the memory killer after 13 checks had passed
     - 31 min
   * - final
     - whole, recorded
     - SIGNOFF PASS, 30 checks (frozen outline and pins included)
     - 83 min
   * - eco1
     - whole, recorded
     - SIGNOFF PASS, 30 checks (frozen outline and pins included)
     - 71 min
   * - grade
     - partial, three runs beside the others (the second stopped by the
       memory killer before its DRC ended)
     - lock, design, size, placement, structure, antenna, grid, macros,
       equiv, LVS, DRC, routing, SDC, clocks, exceptions and constrained
       passed; crossings, frozen, parasitics, electrical, slack and corners
       had passed on the same layout before
     - 

The verdict lines of the three whole runs, and of the grade's last partial
run::

    SIGNOFF PASS lampung_bist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lampung_bist-final: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lampung_bist-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PARTIAL lampung_bist_150 (not signed off): 8 passed; not run: bench, coverage, mutants, ...

The figures as sign-off recorded them in ``runs/signoff.csv``. The first
column is the base's first layout of the repaired RTL, whose run failed
electrical on one pin:

.. list-table::
   :header-rows: 1

   * - Figure
     - base, first layout
     - base
     - eco1
     - final
   * - Setup slack, every mode and corner
     - +0.653 ns
     - +0.965 ns
     - +0.951 ns
     - +1.121 ns
   * - Hold slack
     - +0.060 ns
     - +0.035 ns
     - +0.065 ns
     - +0.053 ns
   * - Shift and capture setup slack
     - 
     - +13.977 ns
     - +13.712 ns
     - +13.754 ns
   * - Power, workload, typical corner
     - 132.71 mW
     - 132.72 mW
     - 131.05 mW
     - 134.44 mW
   * - Static IR drop, VDD and VSS
     - 0.84%
     - 0.84%, 0.78%
     - 0.83%, 0.77%
     - 0.85%, 0.79%
   * - Coverage, lines and branches
     - 99.8%, 99.8%
     - 99.8%, 99.8%
     - 99.8%, 99.8%
     - 99.8%, 99.8%
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 20 of 20
   * - Largest capacitance over the limit
     - 301.3 fF (one pin)
     - none
     - none
     - none

The surviving mutants are those of release 1.0: 1 and 21 hold a lane's
clock-gate enable open and 11 loads the record writer's upper-page source
in every cycle. The control survivor 111 of the base and eco1 holds the
shared clock gate's enable open. The project's mutant proofs, run on the
base, treat each of them as in release 1.0 (``MUTANT PROOFS PASS: 10 cases
as expected``), under release 1.0's draw numbers (12 and 110 for this
draw's 11 and 111).

Project checks
--------------

The base's project checks passed on its layout (``make -k checks
check-idle-power check-mutant-proofs``): starting utilization 55.34%,
TopMetal2 spacing, the clock report (routed ``clk`` skew 0.230 ns at 1.92
to 2.15 ns insertion, clock-pin slew 89 ps, root-gate enables 5.69 to
6.25 ns of setup slack), 24 scan chains (530 and 531 flip-flops, one of 217)
that all shift, the scan-enable multicycle, ECO room and idle power. Each
check failed on its bad input as before.

eco1, final and the grade had not run their project checks on the new
layouts before. ``make <revision>-checks`` gave:

.. list-table::
   :header-rows: 1

   * - Check
     - eco1
     - final
     - grade
   * - Starting utilization (grade at most 56%)
     - 55.34%
     - 55.46%
     - 55.49%
   * - Routed ``clk`` skew and insertion
     - 0.191 ns, 1.99 to 2.18 ns
     - 0.189 ns, 2.00 to 2.19 ns
     - 0.171 ns, 1.95 to 2.12 ns
   * - Clock-pin slew (at most 150 ps)
     - 102 ps
     - 96 ps
     - 107 ps
   * - Lane and shared root-gate enable slack
     - 5.84 to 5.99 ns
     - 5.67 to 5.93 ns
     - 4.38 to 4.55 ns
   * - Scan chains
     - 24, all shift
     - 24, all shift
     - 24, all shift
   * - TopMetal2 spacing, ECO room
     - pass
     - pass
     - pass
   * - Idle power (at most 15%)
     - 3.91% (5.102 of 130.616 mW)
     - 3.79% (5.082 of 134.003 mW)
     - 3.49% (5.442 of 156.053 mW)

The grade's checks first stopped at its review-path report, which failed on
its layout with ``FAIL GR-1: no timed path from
{g_lane*.u_lane.u_sense_queue.pending*} to {u_sequencer.*/D}`` (and the same
into the valley search and the command port). Since the repair the
sequencer counts from each lane's registered ``waiting`` and word flags,
and a sense queue's ``pending`` flag reaches only its lane's root-gate
enable, so those paths no longer exist. GR-1's lane row now runs from the
lanes' ``waiting`` and first-stage valid registers to the sequencer:
+1.203 ns at 6.666 ns. The report still fails on the base's layout, as its
bad input.

Idle power of the base
----------------------

The base's idle standard-cell power rose from 4.651 mW (3.61% of 128.956 mW)
in release 1.0 to 6.346 mW (4.80% of 132.276 mW) on the layout of 02824ac,
still under the 15% limit. Both layouts were rebuilt in folders of their own
(the rebuilt release 1.0 gave its recorded figures exactly, and the 02824ac
rebuild is byte-identical to the build), each ran its own gate-level idle
and workload runs, and the timing tool reported idle power per instance.

.. list-table::
   :header-rows: 1

   * - Idle power (uW)
     - Release 1.0
     - Release 1.2
   * - Page-data port buffers and their hold delay cells
     - 2,545
     - 3,563
   * - Page-data isolation gates
     - about 0 (2,048 ``and2_1``)
     - 828 (1,675 ``nor2b_1``)
   * - Clock tree up to the root gates
     - 1,101
     - 930
   * - Page-column path
     - 21
     - 47
   * - Flip-flops (ring node, core access, command port, lanes)
     - about 920
     - about 920

The rise lies on the page-data input paths, which carry customer reads in
idle, and comes from how synthesis and placement took the repaired netlist:

- Synthesis now drives the lane's ``pending`` through three inverters
  instead of two and maps 420 of the 512 isolation gates of each lane as
  ``nor2b_1`` with the page bit on the inverted input ``B_N``. That input's
  own inverter switches with every customer bit, about 0.49 uW a gate. The
  gate outputs stay 0, so the isolation holds.
- The S0 registers and their isolation gates lie further north (mean
  height 156 to 178 um against 95 to 128 um), so the wires from the port
  buffers to the gates grew from 14.7 pF to 43.2 pF in all.

Nothing that the idle definition wants quiet toggles in the repaired idle
activity: every root and leaf clock-gate enable stays low, ``pending``,
``s0_window`` and ``lane_flush`` stay constant, and no lane, sequencer,
cross-lane sum or valley-search flip-flop toggles beyond one count at the
window start, which release 1.0 shows too. The margins of 02824ac moved idle
power by 9 uW. Why the placer put S0 further from its pins, and the
workload's 3.3 mW rise (mostly clock power, 24.4 to 27.0 mW), were not
analysed.

Not run, and open
-----------------

- The grade's whole sign-off. Partial runs on its layout passed every check
  but the bench, gate-level bench, coverage, mutants, RTL comparison, power
  and IR drop.
- One ``make signoff`` over all four levels, and ``make release``.
- An acknowledge on the second edge of a withdrawn request, and the exact
  edge up to which a request time-out drops words already taken.
- Why the placer moved the S0 registers further from their pins, and the
  workload's 3.3 mW rise.
