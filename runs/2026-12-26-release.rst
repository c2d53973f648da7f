Release 1.0 sign-off
====================

The redrawn final round of the run record Final round, redrawn was signed
off, but its hand-off timing views missed their check, its flat hold of
``scan_en`` at the block's pins was worse than the base's, and ``make
signoff`` had never run as one command. This record covers the cause of the
views' miss, a new draw of the final round's scan-enable and reset joins, the
check that now holds each round's port timing to its start, and the one
``make signoff`` and ``make release`` of a clean checkout.

Hand-off views of the final revision
------------------------------------

The views held ``scan_en`` and ``test_mode`` 85 to 254 ps worse than flat
timing. The hand-off folder's netlist, parasitics and GDS were those of the
first final round (written on the first day), while the Liberty views had
been written again from the redrawn database. The copies followed the
layout's date, and ``make handoff`` marks a round's layout files as made
(``-o``), so make never compared their dates and never renewed them. The
view writer then read the redrawn database with the first round's
parasitics, whose nets lacked some of the new pins (``STA-1654``
warnings), and flat timing read the first round's netlist. Neither figure described the redrawn
round.

Every hand-off view now follows a record of the layout's content
(``handoff/stamps/layout.inputs``), as the flow's stages do. The views of the
redrawn round, built again, matched flat timing:

.. list-table::
   :header-rows: 1

   * - ``scan_en`` hold, slow corner
     - Flat (ns)
     - View (ns)
     - Difference (ps)
   * - Stale copies
     - -0.779
     - -1.033
     - -253.5
   * - Copies of the redrawn round
     - -0.741
     - -0.741
     - +0.9

The flat figure of the stale copies, -0.779 ns, was the first round's, so the
83 ps by which the final revision was said to be worse than the base was the
first round's too. The redrawn round was 45 ps worse, which the next section
takes up.

Scan-enable and reset joins
---------------------------

Flat timing of the redrawn round against eco1, with both test controls free
and no derate, as the hand-off check times them:

::

   MISS scan_en    hold  start  -0.6960 round  -0.7413 ns,  -45.3 ps
   MISS test_mode  hold  start   0.0829 round  -0.0353 ns, -118.2 ps
   FAIL the round worsens scan_en hold, test_mode hold at slow_1p08V_125C by more than 20 ps

The worst paths ended at new flops. ``u_valley_search.test_end`` took its
scan enable from a net eight buffers below the port (arrival 1.100 ns)
while its clock came at 2.074 ns, and
``u_register_file.widen_start[2]`` took its reset from the second buffer
after the test-mode reset bypass (arrival 1.810 ns against a clock of
2.054 ns). The round joined each new flop to the copy of the tree with a
free input whose driver stood nearest, wherever that copy sat in the tree.

The round now joins a new flop's scan enable and reset at the depth of its
reference register's own pin: the reference's net, or a net at the same depth
with a sink in the flop's clock leaf box, the one with the most sinks on that
leaf first, then the nearest sink. Only the final round sets this
(``eco_join_at_depth``), and eco1 rebuilds byte-identical. A first try
asked for the same-depth net's driver inside the leaf box. It held the ports
(-7.8 and -6.9 ps) but found such a net for only 26 of the 69 joins that are
not tie cells; asking for a sink in the box found one for 43.

.. list-table::
   :header-rows: 1

   * - Slow corner, against eco1
     - ``scan_en`` hold (ps)
     - ``test_mode`` hold (ps)
     - Added, moved
     - Setup, hold (ns)
   * - Redrawn round, nearest copy
     - -45.3
     - -118.2
     - 274, 0
     - +0.155, +0.060
   * - Driver of a same-depth net in the leaf box
     - -7.8
     - -6.9
     - 274, 0
     - +0.32, +0.10 (round's estimate)
   * - Sink of a same-depth net in the leaf box
     - -1.4
     - -7.5
     - 274, 0
     - +0.159, +0.060

The last draw is the final revision. Its own routed timing (``make
eco-timing``, in the working build on the same layout) read +0.159 ns of
setup and +0.060 ns of hold slack, within 1 ps of its sign-off. At the typical and fast corners its
changes are 0.0 and -4.1 ps, and 0.0 and -2.5 ps. Its other port changes are
on the scan chains that took new flops (``scan_out[17]`` setup 234 ps less, at
2.18 ns of slack against a 2 ns budget) and on ``ring_in_dat``, all within
their budgets, with the worst path of each in the check's log. The round
proves equal to its RTL, meets the routing, parasitics and timing checks, and
its worst new clock sink has 133 ps of slew against 150.

Of the 69 joins, 26 found no same-depth net with a sink in the leaf box and
took the nearest one beyond it, up to about 570 um from the flop for two
register-file resets. Those wires are within the slew and capacitance limits
that sign-off checks; they are the cost of holding the ports.

``make eco-ports`` now runs this comparison on every round, at the three
corners of the hand-off check, and fails where the hold of ``scan_en`` or
``test_mode`` gets more than 20 ps worse. On a start whose ``scan_en`` hold
was raised by 50 ps (``tests/cases/port_timing_start_better.py``) it fails for
both rounds. eco1 changes the held ports by 0.2 ps at most.

Simulation of the rounds' RTL
-----------------------------

``make eco-simulation`` runs the four-state check and the simulator's
``workload`` and ``eco`` runs of the bench on each round's RTL, with the
revision's defines. All pass on eco1 and final. Run without the final
revision's defines, the ``eco`` run fails on the command order, as it must.

One make signoff and make release
---------------------------------

``make signoff`` now runs eleven steps, with the sign-off runs one at a time
and each revision's checks and views after its sign-off, beside the next
sign-off run. It ran once in a clean clone of commit a0769ed with an empty
build folder, an empty home folder and only the tool paths set, from 05:49:02
to 09:07:18 UTC (3 h 18 min), and ended with every step at status 0. It
rebuilt the three layouts byte-identical to the ones that the rounds of this
record had built, and its records of the base and eco1 equal the committed
ones. The final revision's record changed with the new joins (setup
0.155472 to 0.159705 ns, hold 0.060198 to 0.06004 ns, wire length
5.60219e+06 to 5.60452e+06 um), and ``runs/signoff.csv`` holds the new
figures.

::

   step                 status  wall time
   base-layout               0  1 min 25 s
   base-signoff              0  45 min 04 s
   base-checks               0  70 min 15 s
   base-handoff              0  2 min 58 s
   eco1-layout               0  1 min 09 s
   eco1-signoff              0  46 min 58 s
   eco1-checks               0  43 min 53 s
   final-layout              0  1 min 06 s
   final-signoff             0  48 min 01 s
   final-checks              0  33 min 06 s
   final-handoff             0  1 min 35 s

   SIGNOFF PASS lampung_bist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lampung_bist-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS lampung_bist-final: 30 passed; not applicable: rebuilt, levels, faults, record

Lines of the final revision's sign-off report in that run:

::

   PASS  frozen       6 of 6 items passed, 338 s
   PASS  slack        57 of 57 items passed, 1127 s
   PASS  goals        5 of 5 items passed, 0 s
   slack setup/func/slow_1p08V_125C | 0.15971 ns (at least 0), u_register_file.widen_start[6]$_DFFE_PP0P_/Q to u_command_port.ac_cmd[18]$_DFFE_PP_/D
   goals cells_added | 274 (at most 300)
   goals cells_moved | 0 (at most 961)
   frozen clock_tree | 0 changes

The project's checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - base
     - eco1
     - final
   * - Idle power (``check-idle-power``, ``eco-idle-power``)
     - 3.61% (4.651 of 128.956 mW)
     - 3.61% (4.651 of 129.010 mW)
     - 3.60% (4.653 of 129.328 mW)
   * - Instances added, moved (``check-eco-counts``)
     -
     - 65, 0
     - 274, 0
   * - Port timing against the start, slow corner (``eco-ports``)
     -
     - ``scan_en`` -0.0 ps, ``test_mode`` -0.2 ps
     - ``scan_en`` -1.4 ps, ``test_mode`` -7.5 ps
   * - Equivalence with the RTL (``equiv`` in CI, ``eco-equiv``)
     -
     - proved
     - proved
   * - Clock-pin slew, worst new sink (``eco-clocks``)
     -
     - 104 ps
     - 133 ps
   * - Scan shift (``check-scan``, ``eco-scan``)
     - 24 chains
     - 24 chains
     - 24 chains
   * - Four-state check and the simulator's bench (``eco-simulation``)
     -
     - pass
     - pass
   * - Hand-off views (``handoff``)
     - pass, 7.4 ps at most
     -
     - pass, 7.4 ps at most

Each project check also failed, as it must, on its bad input in the same
run. The base's other checks (utilization 54.84%, TopMetal2 spacing, clock
report, ECO room, mutant proofs) passed.

``make release`` followed in the same clone, started at 08:14:55 UTC, once the
final revision's sign-off had ended; the last project checks and views of
``make signoff`` ran beside it and no two sign-off runs overlapped.

It ended at 10:28:12 UTC (2 h 13 min) with every revision through the
release bars, each run's main figures within 2% of the records that ``make
signoff`` had just written (the ``record`` check, 20 of 20 items on each):

::

   step                 status  wall time
   base-release              0  44 min 01 s
   eco1-release              0  41 min 53 s
   final-release             0  47 min 20 s

   SIGNOFF PASS lampung_bist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lampung_bist-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lampung_bist-final: 31 passed; not applicable: rebuilt, levels, faults

Every release run notes that the kit's extra DRC rules were not run, since
the design has over 10,000 cells.

Not run in this state: a clean-clone run of ``make ci``, which the landing
check runs.

Two later changes touch what this run ran, and were checked on the same
layouts: the simulator's bench target of a round now has one tool-neutral
name (``make eco-simulation`` passes on eco1 and final), and the port
check's worst-path report classes the scan ports by ``get_ports`` rather
than by a glob whose brackets matched no scan port, so their paths are now
reported with the test controls free, as their figures are timed (the
verdicts are unchanged, and ``scan_out[17]``'s printed path now gives its
compared slack of 2.178 ns).
