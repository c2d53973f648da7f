Design review
=============

The plan was reviewed against the requirements before design work, and read
again later for hazards that the first review missed. Its engineering-change
sections were reviewed once more before the first round, and the valley
margin's again after that round. Each entry below was shown with a failing
case. The plan was then changed as stated. The last column names the test or
run that covers the entry. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Entry
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - After a test all root gates close, and a ring read of a page table
       then gets no clock edge, so it never finishes.
     - High
     - A ring access to a table raises its owner's root-gate enable for the
       access and its capture edge.
     - Bench run ``ring``: every table read over the ring after a test, with
       the engine idle.
   * - DR-2
     - Where counts fall as the offset rises, raw differences are negative,
       so an unsigned minimum picks a slope and a noisy floor wraps. A
       bisection routed through the step table misses the retry budget.
     - High
     - Level senses read one level, differences are signed and their
       magnitude is used, the bracket's end counts stay in registers, and the
       search never reads the step table.
     - Bench run ``valley``: falling counts, a noisy floor, a valley at each
       end of the sweep, a flat histogram.
   * - DR-3
     - Records of one lane come at least 4,608 cycles apart, so a throughput
       figure defined on records can never meet 128 cycles, and what a full
       table does was unstated.
     - Medium
     - ``page_cycles`` is the interval between page ends of one lane under
       back-to-back streams. A record is written per tested page, and a full
       table drops records and sets a status bit.
     - Bench runs ``workload`` (``FIGURE page_cycles``) and ``full``.
   * - DR-4
     - A search reading the step table every other cycle meets the next
       page's step write, which cannot stall.
     - Medium
     - The search no longer reads the table, and the step write has a
       one-entry buffer and wins over a ring read.
     - Bench run ``ring``: step-table reads during back-to-back pages.
   * - DR-5
     - At two lanes, lane 0 took planes 0 and 2, whose pins lie 1,272 um
       apart, and at three lanes the pass rule named planes 4 and 5.
     - High
     - A lane serves planes whose pins lie under it, and idle lanes are
       masked out of the sums.
     - Regression of the reference model and RTL at two and three lanes
       (``make regress``), outside the sign-off bench.
   * - DR-6
     - A ring reset during a write cleared the address and data while the
       core still used them, and an asynchronous clear of ``ac_cmd`` skewed
       against ``ac_req``.
     - High
     - Four-phase handshake, holding registers without reset, the core reset
       synchronized into the ring domain for the error status, a ring-side
       time-out, and a synchronous clear of the output registers.
     - Bench runs ``resets`` (each reset alone in mid-traffic, an access
       in the first cycle after each) and ``reset_minimum`` (both resets at
       minimum length, alone and together, from a random start, in each
       cycle of a ring transfer).
   * - DR-7
     - With one leaf gate per register, the register of the second change had
       no gate to join.
     - Medium
     - One register-file gate enabled on any ring write, a load enable per
       register, and chains of at most 790 flip-flops.
     - Floorplan and scan target check.
   * - DR-8
     - Starting the engine in the middle of a customer read made the lane
       take a false page.
     - High
     - A page window, opened by the acknowledge of a sense for the plane.
     - Bench run ``abort``: start and abort in the middle of customer
       pages.
   * - DR-9
     - Counted at the ports, the retry path used all nine cycles.
     - Medium
     - No transport register: S5 drives the cross-lane sum directly and
       ``ac_req`` is registered on edge 7.
     - Bench run ``workload`` (``FIGURE retry_cycles``) and placed timing of
       the S5 to sequencer paths.
   * - DR-10
     - A page table and a step table stacked in one strip do not fit the
       core's height.
     - High
     - The strip holds the page table alone, and the step tables join the
       logs in the top band.
     - Floorplan target check and the first global route.
   * - DR-11
     - Customer reads toggling 2,048 input bits take about 9 mW against an
       idle limit of about 12 mW.
     - High
     - An AND gate after each port buffer, driven by the lane's registered
       window bit.
     - Idle power measurement on the routed netlist.
   * - DR-12
     - The planned size was twice the likely count, so outline, scan and idle
       budgets were sized wrongly.
     - Medium
     - Outline, scan and idle budgets follow the first synthesis, with four
       lanes and no padding.
     - First synthesis count in the run table.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Entry
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - With only the release synchronized, ``rst_n`` falling just before an
       edge clears some ``ac_cmd`` bits an edge before ``ac_req``, which the
       controller can take as a bad-block mark for another block. If the
       reset also closed the shared root gate, the ``ac_*`` registers would
       never clear.
     - High
     - Reset assertion is synchronized as well as release, and the ``ac_*``
       registers run on the free clock, outside the shared root gate.
     - Bench run ``resets``: ``ac_req`` and every ``ac_cmd`` bit clear on
       one edge.
   * - SR-2
     - A window closed by column 127 and opened by the next acknowledge drops
       every second page of a back-to-back stream.
     - High
     - Each lane counts its outstanding pages and keeps a two-entry queue of
       their addresses, so the window stays open across back-to-back pages.
     - Bench run ``workload``: back-to-back pages with the next acknowledge
       during the previous page.
   * - SR-3
     - After a ring-side time-out, a late acknowledge of access A completes
       access B.
     - High
     - The core state is returned as a Gray code, and after a time-out the
       ring side holds its request and holding registers until A completes,
       answering other requests with an error.
     - Bench run ``clock_stop``.
   * - SR-4
     - A sparse seed expansion gives the two pages of one cell nearly equal
       patterns, so two of the four cell states are almost empty.
     - High
     - The start state is expanded by 17 rounds of a dense mixing function,
       prepared during the previous page.
     - Reference model self-check of the state balance, run in every bench
       run.

Engineering-change review
-------------------------

The eco1 and final revisions are those of the specification (Revisions).
This review concerned the engineering-change rounds that built them on the
base's routed database. The make targets named below (``check-eco-counts``
counts each round's added and moved instances) run with those rounds at
commit 00ef0d1; the revisions are now laid out by the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Entry
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - On final with ``MARGIN`` at 0, a margin compare registered after the
       last sweep result delays the first bisection request from the eighth
       edge to the ninth on every level, so final no longer behaves as the
       base.
     - High
     - With ``MARGIN`` at 0 no test is made, and every command keeps the
       base's edge. The first design also kept the eighth edge with a margin
       set, by a live compare against bounds registered before the last
       result. Its size led to the redesign under ER-6, in which the command
       after a first sweep waits for the test only while ``MARGIN`` is set.
     - The base bench runs repeated on eco1 and final with ``MARGIN`` and
       ``WIDEN_START`` at 0, and the ``eco`` run's case at ``MARGIN`` 0 with
       ``WIDEN_START`` set.
   * - ER-2
     - With the spare-exclusion bit in ``CONTROL[8]``, every start or abort
       write clears it, software cannot read it back, and a write during a
       test could reach two lanes of one read on different cycles.
     - High
     - The bit is ``LIMIT[16]``, a read-write configuration bit that is
       refused with an error while a test runs. ``CONTROL`` keeps start and
       abort only.
     - Bench run ``eco``: the bit set before a start, kept through start
       and abort, read back, and written during a test.
   * - ER-3
     - A sweep from -64 with stride 8 and 17 steps widens to stride 16 from
       -128. Its last offset, +128, wraps to -128, so a minimum at the top
       of the range gets a false upper neighbour and the level is not
       flagged.
     - Medium
     - The widened sweep ends at its last offset at or below +127, and a bin
       past the range is a missing neighbour.
     - Reference model self-check and bench run ``eco``: minima at both ends
       of a first and a widened sweep, the widened one passing +127.
   * - ER-4
     - The base tree left two spare sinks on the valley search's leaves
       against at least five new flip-flops of final, and the nine on the
       register file's were all taken by the two rounds' register bits, so
       a new flip-flop could join the frozen tree only by breaking the
       fanout limit or adding a buffer. The base's stitching script cuts
       every chain anew and cannot insert one flip-flop.
     - High
     - The base tree keeps at least one spare sink at each lane's S4, six on
       the valley search's leaves and twelve on the register file's. A
       round inserts each new flip-flop into the nearest chain on the routed
       database.
     - The clock report on the base layout, and each round's frozen check
       in sign-off and scan shift simulation.
   * - ER-5
     - Taking the changed registers' fan-in cones from a new synthesis of
       eco1 brings each lane's adder, limit compare and worst compare,
       about 100 cells a lane, so over 400 instances against the limit of
       300.
     - High
     - A round builds only the difference into the database: new
       flip-flops and the gates that change an existing net.
     - ``make check-eco-counts`` on each round, and its equivalence proof
       with the patched RTL in sign-off.

Valley-margin review
--------------------

The first final round added 595 instances against the limit of 300 and missed
setup by 2.238 ns. The valley margin was then redesigned: software writes the
widened start in ``WIDEN_START``, and the test is made on the registered bins
while the command after a first sweep waits for it. The revised plan was
reviewed against the requirements and the design as built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Entry
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-6
     - With ``MARGIN`` at 16 and s = 3, the first bisection sense of a level
       is first seen as late as edge 56, while the interface, the bench and
       ``FIGURE retry_cycles`` hold every command after a page to edge 8
       within a budget of nine.
     - High
     - The budget of nine covers the counts' latency and the verify
       attempts, which keep edge 8 on every revision. Only the command after
       a level's first sweep with ``MARGIN`` set waits for the test, to edge
       47 or 48, and the integration notes state this wait for the array
       controller. After the widened sweep the test only sets the flag, and
       the bisection goes out on edge 8. ``FIGURE retry_cycles`` is taken
       from the verify attempts.
     - Bench run ``eco``: every margin case checks and prints the wait after
       each first sweep. Every other command of every run is held to the
       eighth edge.
   * - ER-7
     - A first sweep from -32 with stride 8 and 21 steps puts its last
       offset at +128, which wraps to -128. The last bin is then very large,
       so a minimum at k* = 19 passes any margin, and the level neither
       widens nor is flagged.
     - Medium
     - With ``MARGIN`` set, the first sweep also ends at its last offset at
       or below +127, and a bin past it is a missing neighbour.
     - Reference model self-check, and the ``eco`` run's case with that
       sweep and its minimum at k* = 19.
   * - ER-8
     - The parts that the second plan keeps (stride and control, range end,
       offset overrides, ``MARGIN``, the ``VALLEYS`` flags) measured 153
       cells alone, about 170 in the database. ``WIDEN_START`` adds about
       26, a bit-serial test about 60, and the wait changes the sequencer,
       so 260 to 280 instances before repair are likely against a plan of
       250.
     - High
     - The round is budgeted part by part from the first round's database
       figures, the sequencer's change and the repair included, with at
       least 30 instances left under 300 before it is drawn. Logic that only
       served the live compare (candidate overrides, the bound operand
       select, the held left result) is removed.
     - The round's table of instances by part, and ``make
       check-eco-counts``.
   * - ER-9
     - The flags, wired straight to bits 37 to 39 of the page tables, missed
       hold by 0.259 ns in sign-off while the round's own timing read
       +0.180 ns. New flip-flops placed by their data raised their leaf's
       clock slew to 238 ps against 150 ps.
     - High
     - Each new flip-flop is placed within the extent of its leaf. The round
       checks hold and leaf slew at sign-off's corners and with its
       parasitics, and repairs the flags' hold or registers them in the
       lane, whichever costs fewer instances.
     - The round's timing against sign-off, which must agree within 50 ps,
       and the slew of the new sinks in the clock report.
   * - ER-10
     - After a core reset, software writes only a margin (``MARGIN`` =
       ``0x20``) for a sweep from -64 with s = 3 and 17 steps. ``WIDEN_START``
       is then 0, so a failed test sweeps 0 to +112, narrower than the first
       sweep and above it, and a valley near -20 ends flagged.
     - Medium
     - The two fields share one register, so every margin write also sets
       ``WIDEN_START``. The interface states the outcome of the reset value,
       and the integration notes give the centred start.
     - The ``eco`` run's case after a core reset with a margin written
       alone: level A's valley near -20 is flagged, level B's above 0
       stands after widening.

150 MHz grade
-------------

The plan's section on the 150 MHz grade was reviewed before any of the
grade's RTL, layout or sign-off work. The trial that the last column names
first is recorded in the run record "150 MHz grade trial" (``make
grade-trial``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Entry
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - The table of failing paths at 6.666 ns was taken from the base's
       routed layout (-0.530 ns, 112 endpoints). The final revision's
       signed-off worst path, ``widen_start`` through the margin wait to
       ``ac_cmd[18]``, has +0.160 ns at 8 ns and so about -1.17 ns at
       6.666 ns. The final layout timed at 6.666 ns gave -1.175 ns and about
       190 failing endpoints, 42 of them on ``ac_cmd``.
     - High
     - The table lists both layouts, and a placed trial synthesis of the
       grade's RTL at 6.666 ns replaces it. The margin path closes with
       copies of ``MARGIN`` and ``WIDEN_START`` next to the sequencer, which
       are exact because both fields change only while the engine idles.
     - The grade's routed layout (run record "150 MHz grade"), with the
       final revision's stages unchanged: ``widen_start`` to ``ac_cmd``
       +1.643 ns, the lanes' ``u_sense_queue.pending`` into the sequencer
       +1.596 ns, into the valley search +1.564 ns and into the command port
       +1.342 ns (``make grade-review-paths``), and the grade's sign-off
       setup slack in every mode and corner.
   * - GR-2
     - A stage on the path from lane S5 to the sequencer's counts would take
       the retry budget's spare cycle. The interface puts bisection and
       verify commands on the eighth edge after a page's last word and the
       margin wait on edges 47 and 48, and the integration notes give these
       edges to the array controller. With the stage they become 9, 48 and
       49, and the bench fails the grade.
     - High
     - The grade keeps every command edge of the final revision, and S5 to
       the counts stays one cycle. Only ring read responses, whose latency
       the interface leaves free, may take longer.
     - The bench on the grade's RTL and netlist, with ``FIGURE
       retry_cycles`` and the ``eco`` run's margin-wait edges. ``make
       grade-simulation`` gives page cycles 128, retry cycles 8 and the
       margin waits on edges 47 and 48 at 6,666 ps, and every run's digest
       of commands and their edges equals the final revision's RTL at
       6,666 ps. The grade's sign-off runs the bench and the gate-level
       runs at 6.666 ns (run record "150 MHz grade").
   * - GR-3
     - The plan blamed a 0.73 ns setup at the log SRAMs' data pins, which the
       slow Liberty gives a negative setup. The miss is 17 cells with a
       ``nor2_1`` driving 0.1 pF across the top band. Registering address,
       data and write enable alone leaves the memory enable unregistered, so
       a write's enable edge sees the previous cycle's read controls, the
       write is lost, and a ring read then returns the previous entry.
     - High
     - The log writer's output logic is placed at the logs and sized first.
       If a stage is still needed, the wrapper registers address, data and
       all three enables together, and the read-capture tracking moves one
       edge later.
     - The bench's log and ring-read checks, and the grade's slack at the
       log macros: +0.797 ns at ``u_log0`` ``A_DIN[37]`` on the routed layout
       (``make grade-review-paths``), so neither fix was needed.
   * - GR-4
     - The base starts at 54.84% of its 4,641,680 um2 core, 7,430 um2 below
       55%. The final revision adds 37 flip-flops, a ring read register 32
       and one seed stage 256, about 27,650 um2, so the grade would start at
       55.4% before any other change.
     - Medium
     - The outline is the die's and stays. The grade's starting utilization
       is counted from its trial synthesis before any layout, fixes are
       chosen with their area in view, and it may start at up to 56% if
       global routing shows no overflow.
     - The grade's utilization check, 55.01% at placement start against at
       most 56% (``make grade-checks``), and its global route without
       overflow.
   * - GR-5
     - Lane 3's path from ``second_partial[1][0]`` to ``second_product[31]``,
       a four-term 32-bit sum of 38 cells, has +0.964 ns at 8 ns and
       -0.370 ns at 6.666 ns. Splitting the products by nibble makes that
       sum eight terms deep and adds 1,024 flip-flops.
     - Medium
     - The nibble split is dropped. The products and the sums each get a
       stage, the shifted operands registered and each sum split over two
       cycles. The start state loads about 25 edges after the acknowledge
       and a page's first word comes 32 or more edges after it, so the added
       cycles fit.
     - The bench's pattern checks, which fail on a late or wrong start
       state, and the grade's slack in the seed expander: +0.359 ns on the
       routed layout, from ``word_key`` to ``first_partial``
       (``make grade-review-paths``), without an added stage.

Repair review
-------------

The repair of four engine faults (the cross-lane sum's results of a lagging
plane, the time-out's flush of the lanes, the valley search's windows for
results on consecutive cycles and the stop of the margin test) and the new
layout of every revision were reviewed once, by reading, against the
requirements, the plan and the interface document as changed, with cycle
models of the cross-lane sum (3,000 random cases with lagging streams, masks
and one-cycle delays) and of the sweep compare (200,000 random sweeps).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Entry
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - The requirements build each engineering change as a script on the
       frozen, routed database (at most 300 instances added and 1% moved,
       clock tree frozen). The repaired eco1 and final are synthesized and
       laid out anew, so every instance is placed again and the clock tree
       is rebuilt, and their sign-off configurations no longer bound added
       and moved instances or freeze the clock tree.
     - High
     - None in this repair. The faults lie in the base's RTL, so no
       revision's netlist is the frozen one any more, and the round scripts
       name nets of release 1.0's databases by their synthesized numbers.
       Each revision keeps the base's outline, pins, macros, power grid and
       scripts, and its sign-off holds the outline and every pin to the base
       layout's. Rounds on the repaired base were not attempted.
     - Each revision's sign-off ``frozen`` items against the base layout.
   * - RR-2
     - The integration notes and the README gave port hold, instance counts
       and new-sink slew measured on the release 1.0 rounds, which the flow
       no longer builds.
     - Medium
     - The figures are measured again on the new layouts, and the rows that
       only a round has are removed.
     - The README's table and the integration notes' port table, each
       naming its run.
   * - RR-3
     - With ``TIMEOUT`` 0 the interface said that no command transfers, but
       ``ac_req`` is still sampled high on two edges after it rises, and an
       acknowledge on either transfers the command from the controller's
       side.
     - Low
     - The interface now says so, and that such a command's pages are
       dropped, as for any withdrawn request.
     - The ``timeout`` test's case at ``TIMEOUT`` 0, which counts the edges
       with ``ac_req`` high.
