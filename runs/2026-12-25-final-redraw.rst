Final round, redrawn
====================

The first final round added 595 instances against 300 and failed sign-off
(see the ECO rounds record). Two constraints of its plan drove the size: a
widened start computed in hardware, and a margin test that could add no cycle
and so compared the live page sum in the bound adders. Both were lifted. The
widened start is now written by software in ``WIDEN_START``
(``MARGIN[15:8]``), and the test runs bit-serially on the registered bins
after a sweep's last result, for 39 cycles, while the command after a level's
first sweep waits for it (edge 47, or 48 for a widened sweep's first sense).
The round was redrawn on eco1's routed database with the same scripts as
before, after their faults were traced and fixed.

Instances by part
-----------------

The new logic is a delta module (``eco/final_delta.sv``) whose inputs are
nets and register outputs of the eco1 database. It was synthesized alone
against the core clock at the slow corner, with input and output delays that
leave it 3.76 ns of the period and mark the late inputs (the search result,
the sweep's last step, the stop request and ``level_begin``), before it was
built into the database. It met that clock with 0.41 ns to spare. Its parts
were kept apart for the count, and the round imports the same cells, its
buffers left to the layout's repair.

.. list-table::
   :header-rows: 1

   * - Part
     - Synthesized alone
     - In the database
   * - ``MARGIN`` and ``WIDEN_START``: write muxes, read-back, ``MARGIN != 0``
     - 41
     - 41
   * - Start select: restart of the issue offset, the sweep's start and the
       held low offset into the previous offset
     - 22
     - 22
   * - Range end: widened stride, last offset at or below +127, end of the
       sweep on its last outstanding sense
     - 28
     - 28
   * - Margin test: bit select, floor carry, compare, missing neighbour,
       sequence
     - 62
     - 62
   * - Wait in the sequencer: held decision, release, restart, clears
     - 26
     - 26, and 2 gates that clear counters which share logic with other
       registers
   * - Level flags and their read-back in ``VALLEYS``
     - 14
     - 14
   * - Flip-flops: 16 of the two fields, 18 of the valley search (one of
       them the registered ``MARGIN != 0``), 3 of the sequencer
     - 37
     - 37
   * - Repair
     - about 40 expected: the flags' fan-out to the four page tables and the
       bit select's fan-out
     - 42: 39 buffers on 10 nets that broke a slew, capacitance or fan-out
       limit (21 of them on the flags), 1 from timing repair, 2 for hold
   * - Total
     -
     - 274 added, 0 moved, 2 removed (the old decision gates)

The plan asked for at least 30 instances left under the limit of 300. The
round leaves 26: the repair took 42 cells, 21 of them on the flags' fan-out to
the four page tables.

The first draw of this design added 332 instances. Reading its repair showed
the cause: the buffer repair split 72 nets of which only 13 broke a limit,
because every base net that gained a load was open to it, and after that
repair the path from the ``MARGIN`` flops through the new decision gates still
missed setup by 0.93 ns, which timing repair closed with 29 more buffers. The round now repairs limits only on the changed nets that
break one (``eco_repair_scope``), registers ``MARGIN != 0``, keeps the
search result and the sweep's last step two gates from the decision as the
base had them, takes the stop request at the last gate, ties off the
``level_begin`` pins of the previous offset (whose start less a stride is now
never read, since each sweep takes its start before its first result), and
restarts the issue offset where ``level_begin`` loads it rather than at its D
pins. Setup then met before timing repair (+0.303 ns at the placement
estimate), and timing repair only resized.

The first draw also put five new flops of the register file on one leaf,
whose driver had been sized for three sinks: 157 ps of clock slew against
150 ps. The round now places at most two new flops on a leaf, trying the next
leaf of the same gate where the nearest has no free sites within reach: 130 ps
at the worst new sink.

The first round's faults
------------------------

Each fault of the first round was traced to the round's scripts and fixed
there, with a check that fails on the old round and is kept with its bad
input in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Check
   * - Power and IR stopped on a net named after a new flop
     - The round gave 14 new flops, their Q nets and 91 delta nets bare
       brackets where the base escapes them, so sign-off's reader lost 119
       names. No net bore a cell's name; the message named the pin's
       instance.
     - ``make eco-names``: FAIL 119 on the old round, PASS now
   * - 55 nets with partial parasitics
     - The nets of those 14 flops. Routing, DEF and extraction were whole
       (the round's extraction and sign-off's match byte for byte); the
       layout tool's reader matched the misspelled pins, sign-off's did not.
     - ``scripts/check_parasitics.tcl`` with sign-off's reader, in
       ``eco-route-checks`` and ahead of ``eco-timing``: FAIL 55, PASS now
   * - Clock slew 238 ps on 8 pins
     - The level flags and one state flop were placed by their data, 422 to
       595 um from their leaf's buffer.
     - ``make eco-clocks`` (slew of every new sink at the slow corner): FAIL
       0.398 ns on the old round, PASS 0.130 ns now
   * - Hold -0.259 ns into the page tables, +0.180 ns in the round's timing
     - The misread Q net: 13 fF in sign-off against 106 fF in the round,
       0.458 against 0.850 ns clock to output. With the names fixed, sign-off
       and the round agree within 1 ps.
     - ``eco-timing`` runs only where the parasitics check passes
   * - Rounds redone by date
     - The round rules depended on file dates.
     - The rules follow the content of their inputs; eco1 rebuilds
       byte-identical

Results
-------

Figures of the round built at the commit that adds this record, from
``make eco REVISION=final`` and the round's checks.

.. list-table::
   :header-rows: 1

   * - Item
     - First round
     - Redrawn
   * - Instances added, moved
     - 595, 0
     - 274, 0
   * - Equivalence with the patched RTL
     - proved
     - proved (85 s)
   * - Setup, func, slow corner (round's timing)
     - -2.238 ns
     - +0.155 ns at ``ac_cmd[18]``
   * - Hold, slow and fast
     - +0.180 and +0.060 ns (misread)
     - +0.180 and +0.060 ns
   * - Worst clock-pin slew, skew
     - 0.398 ns, 0.363 ns
     - 0.130 ns, 0.191 ns
   * - Parasitics, names, scan shift, router DRC
     - 55 partial, 119 names
     - all pass, 0 violations

Sign-off runs
-------------

Three whole sign-off runs passed on these layouts, one at a time. Before
them, two runs of the final revision (one without ``--record``) were stopped
once ``frozen`` failed, because the configuration's ``[frozen]`` exceptions
still named the first attempt's flops; the exceptions were renamed. The next
attempt failed ``equiv`` on three registers (the margin test's bit select read past
the bins' width in the RTL, see the commit that bounds it) and was stopped;
the RTL now states the select's mapping, the layout is unchanged, and the
third run passed and wrote its figures to ``runs/signoff.csv``.

::

   FAIL  equiv        5 of 6 items passed, 1112 s
           fail registers: 3 of 12286 registers' next states differ from the
           synthesised netlist: u_valley_search.carry, u_valley_search.neighbour_ge,
           u_valley_search.neighbour_ones

   signoff run signoff/lampung_bist-final.toml --record (commit 20a7588)
   SIGNOFF PASS lampung_bist-final: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=129.77 period_ns=8 setup_slack_ns=0.15547 hold_slack_ns=0.060198

   signoff run signoff/lampung_bist-final.toml --release
   PASS  goals        5 of 5 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS lampung_bist-final: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/lampung_bist.toml --release (the base, current bench)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS lampung_bist: 30 passed; not applicable: frozen, rebuilt, levels, faults

The IR drop of the final revision is 0.81% on VDD and 0.77% on VSS at
129.8 mW, coverage 99.84% of lines and branches, and 27 of 30 mutants and 20
of 20 control mutants are caught. eco1's release run was started last and
stopped unfinished at the end of the session, so eco1 has not passed the
release bars. One ``make signoff`` of a clean checkout was not run.

The final revision's hand-off views (``make handoff BUILD=build/final``) were
rebuilt from this layout. Every view builds, but the timing-view check fails
on two ports: the views hold ``scan_en`` at -1.033 ns and ``test_mode`` at
-0.133 ns at the slow corner, where flat timing gives -0.779 and +0.101 ns
(85 to 254 ps over the corners). The base's views, for comparison, give
``scan_en`` -0.696 ns flat and in the view. The cause is not traced, and the
miss stands in ``signoff/pending``.
