150 MHz grade trial
===================

The plan's table of failing paths at 6.666 ns came from release 1.0's
routed layouts, which were built for 8 ns. This trial synthesized the final
revision's RTL (the patched copy that the final round builds from),
unchanged, with ``clk`` at 6.666 ns, and laid it out with the base's
floorplan, power grid, scan and placement scripts in the base's outline and
pins, through global routing. It is the first row of the grade's run table.
``make grade-trial`` runs it in ``build/grade``, with the grade's
constraints (``constraints/grade_flow.sdc``: the base's constraint files with
a 6.666 ns core period, crossings and reset wires bounded by that period,
and the ``scan_en`` multicycle raised from five to six core cycles, so that
it stays at the 40 ns test period). The figures come from the working tree
of commit 07a7dec with the grade's targets as committed with this record,
at eight threads.

Size and utilization
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 1.0)
     - Grade trial
   * - Synthesized cells
     - 80,530
     - 81,446
   * - Flip-flops
     - 12,239
     - 12,281
   * - Standard cells at placement start
     - 80,520, 1,447,082 um2
     - 81,436, 1,455,345 um2
   * - Starting utilization (cells and SRAMs over the core)
     - 54.84%
     - 55.02%
   * - Standard cells after placement repair
     - not recorded
     - 92,967, 1,542,291 um2
   * - Design area after global route
     - 2,687,030 um2 (58%)
     - 2,717,686 um2 (59%)

The grade starts at 55.02% of the 4,641,678 um2 core, 8,263 um2 above the
base and below the plan's bound of 56%. No stage of the grade's own RTL is
in this figure yet.

Placed timing
-------------

Slow corner, 5% derate, 240 ps setup uncertainty, scan flip-flops and clock
gates in, clocks ideal, wires estimated from placement. The table is the
scan-stitched placement after the long nets were buffered as placement
buffers them (``scripts/endpoint_groups.tcl`` with ``REPORT_BUFFER``), before
any timing repair: 701 failing endpoints, worst -2.683 ns, TNS -493.3 ns.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ns)
     - Cause
   * - ``u_command_port.ac_cmd``, ``ac_req``
     - 49
     - -2.683
     - Lane 0's ``u_sense_queue.pending`` through the sequencer's decision
       to the command register, 24 cells and 8.7 ns. An ``a22oi_1`` drives
       0.11 pF from the lane to the top band (1.05 ns).
   * - ``u_valley_search`` (issue offset and step, bin and sum registers,
       valleys, flags)
     - 195
     - -2.509
     - The same start and the same ``a22oi_1``, 26 cells into the search's
       next-step logic.
   * - ``u_sequencer`` (record fields, block and word-line counters, phase,
       lane mask)
     - 133
     - -1.780
     - The same start, 25 cells.
   * - ``u_core_access.access_read_data``
     - 16
     - -1.390
     - ``table_select`` through the flat read multiplexer, ``nand2_1`` stages
       of 0.69 to 0.74 ns on fanout 3 to 6.
   * - ``u_cross_lane_sum.sum_ones``
     - 4
     - -0.625
     - Lane 0's ``res_ones`` into the four-lane sum, 27 cells.
   * - Pattern generator ``state``, all lanes
     - 265
     - -0.360
     - Each lane's ``u_sense_queue.pending`` through the state's load
       enable, 19 cells.
   * - Seed expander partial products and products, all lanes
     - 39
     - -0.245
     - ``word_key`` through the constant product (28 cells), and the partial
       products into the sum (31 cells).

The log SRAMs' data pins, the codeword accumulators and the page columns
into S0 had no failing endpoint.

The placement stage's own repair (``flow/detail_place.tcl``, unchanged)
closed every endpoint: it resized 16,707 cells, added 4,378 buffers and
rebuilt 748 cones of logic, and placed timing ended at +0.76 ns. After the
clock tree the worst setup slack was -0.18 ns (TNS -0.18 ns), and the global
route's repair left +0.32 ns setup and +0.10 ns hold with no failing
endpoint.

.. code-block:: text

   stage 5_scan_stitch, clk 6.666000 ns, 701 failing endpoints, worst -2.683 ns, TNS -493.3 ns
   stage 6_place, clk 6.666000 ns, 0 failing endpoints, worst 0.000 ns, TNS 0.0 ns
   8_global_route: worst slack max 0.32, worst slack min 0.10, tns max 0.00

Global route
------------

The global route reported no gcell edge over its adjusted capacity (no
``GRT-9010`` line and no congestion report, where the base reported one
edge over by one track). Global routing stops with an error on overflow
unless it is allowed, and this stage does not allow it, so the overflow is
zero. Its antenna repair inserted 124 diodes.

Outline and pins
----------------

The die is 3,067.20 x 1,546.02 um as in the base. The 2,202 signal pins of
the trial's floorplan and global-routed DEF were compared with the base's
routed DEF by name, layer, shape, position and orientation, with a one-off
comparison that is not part of the make targets. All were equal.

What this answers
-----------------

The grade's own failing paths (GR-1) are the control paths from the lanes'
sense-queue flags into the sequencer, the valley search and the command
port, then the ring read multiplexer, the cross-lane sum, the pattern
generators' load enables and the seed expander. The plan's margin-wait path
ends at the ``ac_cmd`` registers of the first group, which were reported by
their worst path only. With the final revision's RTL unchanged, the
flow's own repair closes all of them at placement and the global route ends
with +0.32 ns. The starting utilization (GR-4) is 55.02%. These are
placement and global-route estimates. The clock tree cost 0.9 ns of slack
on the way, and the routed and extracted timing at both corners is not
known yet.

Not run: detailed routing, extraction, sign-off, the bench on the trial's
netlist and equivalence of the trial's netlist. The grade's constraints have
no per-mode files yet (``func``, ``shift``, ``capture``), and the grade has
no sign-off configuration or lock of its own.
