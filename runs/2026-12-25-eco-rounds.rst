ECO rounds: spare exclusion and valley margin
=============================================

Both rounds run as scripted stages on the routed, filled database of the
revision before them, at the pinned eight threads: ``make eco REVISION=eco1``
from the base in ``build/flow``, then ``make eco REVISION=final`` from
``build/eco1``. Each applies its patch from ``eco/`` to a copy of the RTL,
synthesizes it with the base's script to list new and removed registers,
edits the database by the round's script, places the new cells on free sites
next to what they serve with every other cell locked, routes the touched
nets incrementally, repairs antennas, puts fill back and extracts as the base
does.

eco1: spare exclusion
---------------------

The patch adds ``LIMIT[16]`` in the register file, a copy of it beside each
lane's S4 (``spare_copy``, loaded every cycle like the limit copy) and the
accumulator enable ``load && !(spare && column[6:4] == 7)``. The flag term
also takes the enable, so that a sum carried into columns 113 to 127 by a
protocol error cannot flag codeword 7.

The base maps the accumulator's addend as an AND of the valid bit with each
fail-count bit, merged into the adder, and the accumulator reads the count
only through it. The round therefore gates each count bit with the lane's
``keep`` decode on its loads that reach the accumulator alone, and the page
total keeps the ungated bit. The script finds every net by query from
register names and checks each cell that it edits around before changing
anything.

.. list-table::
   :header-rows: 1

   * - Added
     - Count
   * - Flip-flops on spare sinks (``u_register_file.spare_exclude``, four ``spare_copy``)
     - 5
   * - Register file load multiplexer and read term
     - 2
   * - Per lane: ``keep`` decode, ten fail-count gates, flag gate
     - 48
   * - Repair buffers (``keep`` fanout, the long ``spare_exclude`` net)
     - 10
   * - Total added, moved, removed, resized
     - 65, 0, 0, 0

Each new flip-flop joins a spare sink of a leaf under the same gate as its
neighbour register (the register-file gate, or each lane's root gate without
a leaf gate) and the nearest scan chain of its clock, which then holds 523 or
524 flip-flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - eco1
   * - Setup, func, slow (ns)
     - +0.804
     - +0.803
   * - Setup, shift and capture (ns)
     - +13.754
     - +13.724
   * - Hold, slow and fast (ns)
     - +0.181, +0.060
     - +0.181, +0.060
   * - Router violations, antennas
     - 0, 0
     - 0, 0
   * - Nets rerouted
     -
     - 164

Checks: ``make check-eco-counts`` passes (65 added, at most 300; 0 moved, at
most 960, 1% of the base's 96,046 placed instances without fill) and fails
on a settings file with a limit of 10; ``make eco-equiv`` proves the routed
netlist equal to the patched RTL (exit 0); sign-off's frozen check passes with
the five new flip-flops excepted from the clock tree; the scan shift passes
through all 24 chains; the revision's bench passes its twelve runs. Without
the flag gate in lane 0 the equivalence run ended undecided after 14 minutes
(exit 2), with its diagnosis at ``failed[7]``.

The round takes about a minute from patch to GDS, equivalence about two,
the count check one.

The first whole sign-off of eco1 failed one item::

   FAIL  electrical   27 of 28 items passed, 482 s
         port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   SIGNOFF FAIL lampung_bist-eco1 (not signed off): 29 passed; failed: electrical

The round had joined two lane copies' scan enables to the ``scan_en`` port's
own net, ahead of its port buffer, because the search for the nearest copy of
a net with a free input counted the port's net at distance zero, and repair
then put a buffer on that net. The search now skips a net that a port drives.
The round then added 65 instances (one buffer fewer), and the second whole
run (``signoff run signoff/lampung_bist-eco1.toml -D start=build/flow
--record``, 43 minutes) passed::

   PASS  frozen       6 of 6 items passed, 357 s
   PASS  electrical   28 of 28 items passed, 757 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS lampung_bist-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - eco1
   * - Setup, hold (ns)
     - +0.805, +0.060
     - +0.805, +0.060
   * - Power at full load (mW), IR drop
     - 129.4, 0.81%
     - 129.4, 0.81%
   * - Idle power (``make check-idle-power``)
     - 3.61% (4.651 of 128.956 mW)
     - 3.61% (4.651 of 129.010 mW)
   * - Placed cells, synthesis
     - 96,035, 80,520
     - 96,100, 80,545
   * - cells_added, cells_moved, nets_rerouted
     -
     - 65, 0, 167
   * - Coverage, lines and branches
     - 99.8%, 99.8%
     - 99.8%, 99.8%
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20

final: valley margin
--------------------

The patch adds ``MARGIN[7:0]``, the margin test at the end of each level's
coarse sweep, one widened sweep and the level flags in the record and
``VALLEYS``. With ``MARGIN`` at 0 the bench's base runs give the same command
digest as on the base. The new logic is kept as a delta module
(``eco/final_delta.sv``) whose inputs are nets of eco1's database, mostly
register outputs. The round synthesizes it alone for area, imports its cells,
adds 20 flip-flops on spare sinks and in the nearest chains, overrides the
next state of the changed valley-search registers with a multiplexer at their
D pins, and joins the page tables' record bits 37 to 39 to the flags.

The patch was drawn three times against the limit of 300 instances:

.. list-table::
   :header-rows: 1

   * - Design
     - Instances
     - Measured by
   * - Two neighbour compares, floor adder, live test of the last bin
     - about 450
     - the new logic synthesized alone
   * - One shared compare with a registered left result, bound operand select
     - about 395
     - the new logic synthesized alone
   * - The second design built into eco1's database
     - 595 (415 delta cells, 20 flip-flops, 2 gates, about 158 repair cells)
     - ``make check-eco-counts``

What limits it: a page shortened by a protocol error can be one word long, so
two sweep results can come two cycles apart and the margin test cannot be
made serially; the floor adder and a 20-bit compare (about 140 cells), the
widened start (about 80) and the overrides are needed as the specification
stands. A software-written widened start, or a guaranteed gap between sweep
results, would cut it, but both change the specification.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence with the patched RTL
     - proved (exit 0)
   * - Instances added, moved
     - 595 (over 300), 0
   * - Setup, func, slow
     - -2.238 ns, TNS -23.72 ns, at ``u_valley_search.bound_high[20]``
   * - Setup, shift and capture; hold slow, fast
     - +13.756 ns; +0.180, +0.052 ns
   * - Router violations, antennas, unrouted nets
     - 0, 0, 0
   * - Scan shift, frozen items, bench (twelve runs)
     - pass, pass (6 of 6), pass

The failing path runs from the step-count compare through the widen decision
and the bound operand select into the 20-bit bound adders in one cycle. The
delta was synthesized for area without a clock. Registering the "next result
is the last" condition a cycle ahead would take this path off the adders, but
it is a change of the patch and was not made.

The whole sign-off of the final round (``signoff run
signoff/lampung_bist-final.toml -D start=build/eco1 --record``, 40 minutes)
failed::

   FAIL  parasitics   0 of 3 items passed, 538 s
         55 of 99070 loaded nets have no or partial parasitics (unrouted or open?):
         clknet_leaf_4__00609_, clknet_leaf_51__00610_, ... and 50 more
   ERROR power        0 of 1 items passed, 1079 s
         the parasitics do not fit the layout (net u_register_file.margin\[5\]$_DFFE_PP0P_ not found)
   OPEN  slack        47 of 57 items passed, 546 s
         setup/func/slow: -2.2374 ns, u_register_file.sweep_steps[3] to u_valley_search.bound_high[20]
         hold/func/slow: -0.25851 ns, u_valley_search.level_flags[0] to g_lane[2].u_lane.u_page_table.u_macro/A_DIN[37]
   FAIL  clocks       21 of 24 items passed, 1531 s
         slew/func/typ: 238.17 ps (at most 150), u_valley_search.valley_stored/CLK; 8 of 12264 pins over
   OPEN  goals        4 of 5 items passed, 0 s
         cells_added: 595 (at most 300)
   SIGNOFF FAIL lampung_bist-final (not signed off): 24 passed; failed: power, ir, parasitics, clocks; open: slack, goals

Equivalence, the RTL check, frozen, routing, DRC, LVS, bench, coverage
(99.8% of lines) and mutants (27 of 30, 19 of 20) passed. ``make
check-idle-power`` on the round's layout passes at 3.60% (4.652 of 129.130
mW), and its hand-off views build and pass their checks. The hold miss comes
from the flags, which the round wires straight from the valley search to the
page tables' record bits without hold repair; the round's own timing report
read +0.180 ns of hold at the slow corner there, so for this round the flow
and sign-off disagree, and the cause was not traced; the slew miss from the leaves
that the new flip-flops joined. The partial parasitics and the net name that
stops the power run were not traced further. Each miss stands in
``signoff/pending`` with its figure.
