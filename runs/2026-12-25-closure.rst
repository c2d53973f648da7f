Base closure: timing correlation, worst paths, clock branches and ECO room
==========================================================================

This record covers the base layout after the placement headroom for the
engineering changes was added (layout of commit 0f2d062 and later, which
change no input of the base flow). The figures come from the flow's own
reports, from ``signoff run signoff/lampung_bist.toml --only slack --out
build/signoff-slack``, from ``make check-clocks check-eco-room`` and from the
whole sign-off at the end of this record.

Timing correlation
------------------

On the layout of commit 192e679 the flow's routed report read +0.971 ns of
setup slack and sign-off +0.592 ns. Reading sign-off's slow-corner SPEF into
the flow's own timing script on the same database gave +0.591 ns, so the
constraints, libraries and clock propagation agreed and the whole difference
came from the parasitics. Two causes were found:

- Sign-off extracts each corner apart: the slow corner with 12% more
  capacitance than the nominal rules and the fast corner with 12% less
  (``*C_UNIT 1.12 PF`` and ``0.88 PF`` in its SPEF files). The flow read one
  nominal SPEF for both corners.
- The flow extracted with the layout tool's own extractor, which gave about
  3.5% more capacitance than OpenROAD's RCX with the same rules file (the net
  of the ``ring_in_dat[1]`` input buffer: 44.99 fF against 43.43 fF). The
  stage databases also hold the platform's estimated layer and via
  resistances (Metal2 five times the LEF's, each via a tenth), which
  extraction from the final DEF avoids.

``flow/extract.tcl`` now extracts the final DEF with RCX in a fresh database
and writes ``final_slow.spef`` and ``final_fast.spef`` with the corners'
capacitance scale. Routed timing, the route checks and the clock report read
them.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Flow, routed report
     - Sign-off
     - Difference
   * - func setup, slow
     - +0.804
     - +0.805
     - 1 ps
   * - shift and capture setup, slow
     - +13.754
     - +13.755
     - 1 ps
   * - hold, slow (every mode)
     - +0.181
     - +0.180
     - 1 ps
   * - hold, fast (every mode)
     - +0.060
     - +0.060
     - 0 ps

Before the fix the same layout read +0.946 ns in the flow (func setup), so
the first cause accounted for 0.16 ns and the second for the rest. The
layout itself changed with the headroom: sign-off's setup slack went from
+0.592 to +0.805 ns, because the old worst path (the ring read multiplexer
in ``u_core_access``) came out shorter.

Worst paths by mode
-------------------

``scripts/path_excerpt.py`` reads sign-off's path reports. Stages count the
cells of the data path, and the slowest stage is the cell with the largest
delay.

Setup, func mode, slow corner:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
     - Stages
     - Slowest stage (ns)
   * - 0.805
     - ``u_log_writer.page_pending[0]``
     - ``u_log_writer.u_log0.u_macro``
     - 17
     - ``sg13g2_nor2_1`` 1.155
   * - 0.831
     - ``u_core_access.core_state[0]``
     - ``u_core_access.access_read_data[2]``
     - 19
     - ``sg13g2_nand4_1`` 0.899
   * - 0.894
     - ``g_lane[2].u_lane.u_seed_expander.word_key[16]``
     - ``...first_partial[0][24]``
     - 30
     - ``sg13g2_xor2_1`` 0.513
   * - 0.900
     - ``u_ring_node.u_ring_handshake.hold_address[3]``
     - ``u_core_access.access_read_data[9]``
     - 20
     - ``sg13g2_a221oi_1`` 0.945
   * - 0.964
     - ``g_lane[3].u_lane.u_seed_expander.second_partial[1][0]``
     - ``...second_product[31]``
     - 38
     - ``sg13g2_sdfrbpq_2`` 0.440

What limits each:

- The log write address and enable leave the log writer in the centre of the
  top band and reach the log SRAM at the north edge through one weak gate
  (``nor2_1``) that drives the long wire. The SRAM's own setup time is large.
- The two ring read paths (from the core state and from the holding address,
  the second under the crossing's ``set_max_delay``) pass the read
  multiplexer over every register of the file, with weak four-input gates at
  0.9 ns each.
- The seed expander's two multiplier stages are the deepest logic of the
  lanes (30 and 38 cells), limited by their adder depth, not by wire.

Shift and capture modes, slow corner: the five worst paths are the ring
inputs ``ring_in_dat[1]`` into ``u_ring_node.buffer[7][*]`` at +13.755 to
+13.775 ns, 19 stages, slowest stage an ``inv_1`` at 0.57 ns. They carry the
20 ns input budget of the ring ports within the 40 ns test clock.

Hold, every mode, fast corner:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
     - Stages
   * - 0.060
     - ``g_lane[3].u_lane.res_ones[4]``
     - ``g_lane[3].u_lane.u_step_table.u_macro``
     - 3
   * - 0.061
     - ``g_lane[0].u_lane.res_ones[11]``
     - ``g_lane[0].u_lane.u_step_table.u_macro``
     - 2
   * - 0.064
     - ``g_lane[1].u_lane.u_lane_record_writer.source_worst_index[0]``
     - ``g_lane[1].u_lane.u_page_table.u_macro``
     - 4
   * - 0.067
     - ``g_lane[1].u_lane.u_lane_record_writer.source_worst_count[12]``
     - ``g_lane[1].u_lane.u_page_table.u_macro``
     - 4
   * - 0.069
     - ``u_sequencer.rec_retries[0]``
     - ``u_log_writer.u_log1.u_macro``
     - 5

Every worst hold path ends at an SRAM data pin, whose hold time at the fast
corner is large. The flow repairs hold with a 0.1 ns margin, and delay cells
(``dlygate4sd3_1``) fill the paths.

If the clock needed more margin, the next steps would be, in order: size up
the weak gates that drive the long wires to the log SRAMs and the ring read
multiplexer (both paths have slow single stages of 0.9 to 1.2 ns), place the
log writer's address register next to the log SRAMs, and split the ring read
multiplexer over two cycles, which the ring handshake allows because the
core side answers a request many core cycles later. The seed expander would
come next, with one more pipeline stage in the time before a page starts.

Clock tree branches
-------------------

The clock report now gives each root gate's branch and the registers that
sit on the free trunk. On the routed base with the slow corner's parasitics:

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Insertion (ns)
   * - Free trunk
     - 133
     - 1.981 to 2.172
   * - Lane 0 to 3 root gates
     - 2,748 each
     - 1.992 to 2.104
   * - Shared datapath gate
     - 775
     - 2.032 to 2.156
   * - Register file gate
     - 132
     - 2.088 to 2.127

The skew of 0.191 ns lies within the free trunk: its earliest register is
``u_command_port.ac_cmd[46]`` at the east edge (1.981 ns) and its latest
``g_lane[0].lane_gate_enable`` beside lane 0's root gate (2.172 ns). The
tree builder balances each clock net against its own skew target of 0.08
ns, and the gated branches are balanced against the trunk only coarsely, so
the trunk's leaves at the root-gate enable registers and at the command port
set the figure. The gated branches stay within 0.11 ns of each other.

Each root gate's enable register has 5.67 to 6.21 ns of setup slack at the
slow corner (lane gates 5.67 to 5.94 ns, shared gate 5.82 ns, register file
gate 6.21 ns), against about 4 ns planned.

Room for the ECO rounds
-----------------------

Global and detailed placement pad the registers of each lane's S4
accumulator, the valley search and the register file, and the cells that
drive them, by two sites on each side. ``make check-eco-room`` measures the
row area that no logic cell takes within 20 um of each unit's registers, in
mean logic cells (16.5 um2):

.. list-table::
   :header-rows: 1

   * - Unit
     - Density (%)
     - Room (cells)
     - Needed
   * - Lane 0 to 3 S4
     - 68.0 to 70.8
     - 378 to 490
     - 100
   * - Valley search
     - 56.2
     - 4,473
     - 100
   * - Register file
     - 62.0
     - 1,588
     - 100

Before the padding the S4 regions read 69.4 to 72.7% density and 351 to 411
cells of room. The check fails on a settings file that asks for 100,000
cells.

The clock report also counts spare sinks under the fanout limit of 8: 76 on
the register file's 26 leaves (12 needed), 26 to 56 on each lane's S4 leaves
(1 needed) and 245 on the valley search's 73 leaves (6 needed). It fails on a
settings file with a leaf limit of 4.

Supply feed and full load
-------------------------

The earlier IR figure (0.08%) fed each rail over all of its TopMetal2 pin
shapes, and took the power as the average of the whole workload run, start-up
and register writes included (40.7 mW). The integration notes now state that
the die's grid joins each rail only at both ends of its 20 TopMetal2 straps,
on the west and east edges, and sign-off takes those 80 points as its
sources (``signoff/feed_points.toml``). The workload run prints its
full-load window (``FIGURE full_load_start_ns`` 10,972 and
``full_load_end_ns`` 22,228), from the second to the last page of the first
coarse sweep, in which all four streams carry back-to-back pages. Sign-off's
power and the idle check's workload power both take that window.

.. list-table::
   :header-rows: 1

   * - Run
     - Power (mW)
     - Feed
     - Worst drop
   * - Second sign-off (192e679), whole workload
     - 40.7
     - every TopMetal2 pin shape
     - 0.08% (0.93 mV)
   * - ``--only power,ir``, whole workload
     - 40.6
     - 80 strap ends
     - 0.29% (3.44 mV)
   * - Whole sign-off below, full-load window
     - 129.4
     - 80 strap ends
     - 0.81% (9.75 mV), VDD; VSS 9.26 mV

The drop stays under the 3% limit, so the grid was not changed. The idle
check's earlier workload figure (122.46 mW) came from a window from the first
sense request to the last page, which held the valley searches' decision
gaps and the verify reads; the two figures now describe the same window.

Whole sign-off
--------------

``signoff run signoff/lampung_bist.toml --record`` ran on this layout in 41
minutes and recorded its figures in ``runs/signoff.csv``::

   PASS  slack        57 of 57 items passed, 561 s
   PASS  gatesim      24 of 24 items passed, 1102 s
   PASS  power        4 of 4 items passed, 1144 s
   PASS  ir           2 of 2 items passed, 1291 s
   PASS  mutants      2 of 2 items passed, 1343 s
   PASS  clocks       24 of 24 items passed, 1710 s
   SIGNOFF PASS lampung_bist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second sign-off (192e679)
     - This run
   * - Setup slack (ns)
     - +0.592
     - +0.805
   * - Hold slack (ns)
     - +0.074
     - +0.060
   * - Clock skew (ns)
     - 0.171
     - 0.191
   * - Power (mW)
     - 40.7
     - 129.4
   * - IR drop
     - 0.08%
     - 0.81%
   * - Cell area (um2)
     - 1,590,220
     - 1,588,480
   * - Wire length (m)
     - 5.477
     - 5.536

The layout has 96,035 placed cells without fill, against 80,520 from
synthesis. The project's clock report reads the same skew as sign-off now
(0.191 ns), since both read the same parasitics.
