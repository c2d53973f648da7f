Lampung-BIST specification
==========================

Lampung-BIST is the array built-in self-test engine of a 2-bit-per-cell NAND
flash die, one per die, in IHP SG13G2. It reads a page from each of four
planes at once, compares every bit with the pattern that was programmed,
counts ones and fail bits, finds the three read-level valleys, and keeps page
and block results in ten SRAMs. The core runs at 125 MHz from the die
oscillator, and the die's register ring configures it at 20 MHz.

What is seen at the ports and registers is specified in the interface
document (Lampung-BIST interface). This document covers how the engine is
built: its units, pipeline, memories, clocks, floorplan and power grid.

The design is one flat level. The four plane lanes keep their hierarchy names
in the netlist so that the floorplan can place them by query, but no lane is
hardened.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Work
   * - Plane lane, one per plane
     - ``plane_lane``
     - lane root gate
     - Input register, page window, expected pattern, both counting trees,
       codeword accumulator, page totals
   * - Start-state expansion
     - ``seed_expander``
     - lane root gate
     - The next page's 521-bit start state from the page key
   * - Pattern generator
     - ``pattern_generator``
     - lane root gate
     - 512 expected bits per accepted word
   * - Step accumulator
     - ``step_accumulator``
     - lane root gate
     - Ones count of each level sense into the lane's step table
   * - Lane record writer
     - ``lane_record_writer``
     - lane root gate
     - Page records into the lane's page table
   * - Cross-lane sum
     - ``cross_lane_sum``
     - shared root gate
     - Sum of the masked lanes' ones counts, uncorrectable lanes, with up to
       two page results a lane held in command order
   * - Sequencer
     - ``sequencer``
     - shared root gate
     - Blocks, passes, word lines, levels, offsets, retry, bad-block marks
   * - Valley search
     - ``valley_search``
     - shared root gate
     - Coarse sweep and bisection on the live sums
   * - Log writer
     - ``log_writer``
     - shared root gate
     - Failing-page and block records into the two log SRAMs
   * - Command port
     - ``command_port``
     - ``clk``
     - ``ac_*`` registers at the east edge
   * - Ring node
     - ``ring_node``, ``ring_handshake``
     - ``ring_clk``
     - Packet parsing, pass-through buffer, responses, ring side of the
       access handshake
   * - Core access
     - ``core_access``
     - ``clk``
     - Core side of the handshake, address decoding, table reads
   * - Register file
     - ``register_file``
     - register-file gate
     - Configuration registers

Plane lane
----------

Each lane takes one 512-bit word per cycle. The window bit is high while a
page of the lane is outstanding. It is registered next to the input AND gates,
so customer reads toggle only the port buffers while the engine is idle. The
lane keeps a queue of two sense entries, one per outstanding page, each with
the page address, level and step of its command, so the counts of every page
go to its own step-table entry and record.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - Input register next to the pins: data, column and valid, gated by the
       window bit
   * - S1
     - Expected word from the pattern generator, fail bits (data XOR
       expected), first compression of both trees
   * - S2, S3
     - Rest of both compressor trees and the carry-propagate adders, giving
       10-bit ones and fail counts
   * - S4
     - Codeword accumulator and limit compare in one cycle, page totals, worst
       codeword
   * - S5
     - Lane result register at the north end of the column, driving the
       cross-lane sum

The pattern generator holds the 521-bit state of the x^521 + x^32 + 1
sequence and advances it by 512 steps per accepted word. Each new bit is
s[t] XOR s[t + 32] of the current state for the first 489 bits, and two XOR
gates for the rest. The start state comes from the page key through 17 rounds
of the MurmurHash3 finalizer. A plain sparse expansion would give the two
pages of one cell nearly the same pattern, so that two of the four cell
states would be almost empty and the valleys could not be found. The
expansion runs during the previous page, since a page starts at least 32
cycles after its command is acknowledged.

The codeword accumulator adds each word's fail count and compares the sum
with the limit in the same cycle, because it is a loop. Its enable is one
signal, computed from the column index that travels with the word.

Latency and throughput
----------------------

The array controller's read-retry budget is 9 cycles from a page's last word
to the next sense request, counted at the ports.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - The last word is sampled into S0
   * - 4
     - Page totals and codeword flags in S4
   * - 5
     - Lane result in S5 at each column's north end
   * - 6
     - Cross-lane sum registered near the centre (about 1.6 ns of wire and a
       four-input 17-bit add)
   * - 7
     - The sequencer's decision registered in ``ac_req`` and ``ac_cmd``
   * - 8
     - The controller samples ``ac_req`` high

That leaves one spare cycle of the nine. Any stage added for timing comes out
of it. Pages may arrive back to back on all four streams. The sequencer
issues sweep senses ahead, up to two outstanding, so the sweep runs at one
page per plane every 128 cycles. The lanes have no stall, and a page ends
early when the controller breaks the column rule, down to one word, so every
unit that takes page results accepts one on every cycle. The streams are
independent, so a lane can end both outstanding pages before a slower lane
ends the first. The cross-lane sum therefore holds up to two results a lane
and forms a command's sum when every lane of the mask has its result for it,
and the valley search loads the terms that judge the next sweep result from
the current result itself.

A time-out stops the test at once. The sequencer flushes every lane, which
empties its sense queue, closes its window and drops the words in its
pipeline and its seed expansion, so nothing of the stopped test remains for
the next one.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Kit macro
     - Count
     - Size (um)
   * - Step table
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 4
     - 416.64 x 118.78
   * - Page table
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - 784.48 x 191.34
   * - Log
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - 784.48 x 191.34

The ten SRAMs take 1.098 mm2. Each stands behind a wrapper, with ``A_DLY``
tied to 1 and the BIST port off. The 512x64 has a clock-to-output of 6.4 to
6.7 ns at the slow corner, which leaves about half a nanosecond of the cycle
after derate and uncertainty. Every SRAM read therefore takes two cycles. The
wrapper's capture register at the macro pins loads on the second edge only,
and nothing accesses that SRAM in the cycle after a read. The constraints
give the read data a multicycle of 2, and assertions in the wrapper hold both
rules in every simulation.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 8 ns
     - 50 ns
     - 0
     - 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1
     - 1
   * - ``capture``
     - 40 ns
     - 40 ns
     - 0
     - 1

The two clocks are asynchronous. Each reset passes two flip-flops in its own
domain, which synchronize its assertion as well as its release. An
asynchronous clear of the output registers would let some ``ac_cmd`` bits
clear one edge before ``ac_req``, which the controller could take as a valid
command for another block. The ``ac_*`` registers are therefore clocked by
the free-running ``clk``, outside the shared root gate, and clear
synchronously on the synchronized reset. The ``ring_out_*`` registers do the
same in the ring domain. In ``test_mode`` the synchronizers are bypassed.

Configuration and status registers are in the ``clk`` domain. The ring node
reaches them through a four-phase handshake with two-flop synchronizers. The
core side returns its state (idle, busy, done, clearing) as a two-bit Gray
code, so the ring side can tell a finished access from one still running after
its own reset or a time-out. The holding registers have no reset, so a reset
of either side cannot change them while the other side still uses them.

Clock gating
~~~~~~~~~~~~

Leaf gating alone misses the idle limit, so clock gating has two levels.

.. list-table::
   :header-rows: 1

   * - Gate
     - Instance
     - Enable
   * - Lane root gate, one per lane
     - ``g_lane[L].u_lane_gate``
     - Test running, a page of the lane outstanding, or a ring read of the
       lane's tables
   * - Shared root gate
     - ``u_shared_gate``
     - Test running or starting, or a ring read of the log
   * - Register-file gate
     - ``u_register_gate``
     - A ring write reaching the core
   * - Leaf gates
     - inserted by synthesis
     - Register load enables

A root gate sees the clock early, while its enable register is clocked after
the full insertion delay. Each enable is therefore a register next to its
gate, computed one cycle ahead. In idle only the ring node, the core access
unit, the command port and the synchronizers are clocked.

The base tree keeps spare sinks for the engineering changes, whose flip-flops
join existing leaves under the fanout limit of 8 and add no buffer. At least
one spare sink stays free on each lane's S4 leaves, six on the valley
search's leaves and twelve on the register file's. The clock report counts
them on the routed base and fails where fewer are free.

Scan
----

Full scan uses muxed scan flip-flops (``sg13g2_sdfrbp``), swapped in after the
floorplan and stitched by location after the first global placement. There
are 24 chains: 23 in the ``clk`` domain and one in the ``ring_clk`` domain. A
chain holds at most 790 flip-flops, so that the flip-flops of an engineering
change keep it under 800, and never ends on a synchronizer's first stage.
Clock gates are ``sg13g2_slgcp_1`` with ``SCE`` driven by ``scan_en``, which
gets a buffer tree.

The flow times ``scan_en`` over several core cycles, five in the base and six
in the 150 MHz grade, so that its buffer tree is repaired for the 40 ns test
period and not for the core period. The multicycle is sound because sign-off
never depends on it. The functional mode holds ``scan_en`` at 0 and the shift
mode at 1 by case analysis, so only the capture mode times its paths, in one
40 ns cycle with the tester's 8 ns input budget. Five cycles of 8 ns and six
of 6.666 ns both end at the test period, and the hold check stays at the
launching edge. The grade's flow constraints also give ``scan_en`` the 8 ns
budget and its ``ring_clk`` loads the same 40 ns window, so the flow never
gives a ``scan_en`` path more time than the capture mode does. The base's
flow constraints keep the 0.5 ns input delay of a free test control and give
those paths 39.5 ns against the capture mode's 32 ns. The capture mode's
sign-off still times them at 32 ns. The grade's flow also times ``test_mode`` over six core
cycles. Every signed-off mode holds ``test_mode`` by case analysis, so no
signed-off path depends on that either, and ``rst_n`` keeps its bound of one
core period through the test-mode reset bypass. ``make check-scan-enable``
reads both flow files as the timer holds them and checks each multiple, its
hold edge and the ``scan_en`` budget, with the base's budget as a listed miss.

Floorplan
---------

The core is a 2:1 rectangle with the long edge south. Its area is the
standard-cell area at placement start plus the SRAM area, divided by 0.55.
The outline was fixed at RTL freeze from the frozen RTL's synthesis: 1.447
mm2 of cells at placement start (flip-flops counted as their scan versions)
and 1.099 mm2 of SRAM give a core of 3,047.04 by 1,523.34 um and, with a 10
um margin, a die of 3,067.20 by 1,546.02 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - Lane columns
     - Four columns in plane order from west to east, each a quarter of the
       width
   * - Lane logic
     - West part of each column, S0 at the south edge, the trees above it,
       S4 and S5 toward the north
   * - SRAM strip
     - East part of each column, the page table rotated (191 um wide, 784 um
       tall), pins facing the lane logic
   * - Top band
     - Along the north edge: the shared units, each step table unrotated
       above its lane with pins facing south, and the two log SRAMs at the
       north edge with pins facing south

A row band of 40 um runs along the south edge under the strips, for the port
buffers. Page stream P enters along the south edge under lane P, bits in
order. ``ac_*`` sits on the east edge, ``ring_*`` and ``scan_*`` on the west
edge, all within the top band. ``clk`` and ``rst_n`` enter at the north edge
centre. The ring node lies at the west end of the band, the ``ac_*``
registers within 300 um of the east edge, and the sequencer and cross-lane
sum near the centre. Halos of 40 um surround the SRAMs.

The SRAMs block Metal1 to Metal4. Signals cross them only on Metal5, which
the grid shares, so the lane outputs leave each column northward into the top
band rather than across a strip.

Placement keeps density headroom next to each lane's S4 logic, the valley
search and the register file, where an engineering change on a routed
database would place its cells. Global placement pads the cells of these
groups, so that each group keeps room for about a hundred new cells within
20 um and such a change moves only the few cells in its way.

Power grid
----------

Metal1 rails are strapped by TopMetal1 (vertical) and TopMetal2 (horizontal)
across the core, with via stacks at each crossing. The unrotated SRAMs' Metal4
supply pins are crossed by Metal5 straps. The rotated SRAMs' Metal4 pins run
horizontally, so TopMetal1 straps cross them with stacked vias through
Metal5. TopMetal2 lines wider than 5 um keep 5 um of spacing where they run
side by side for over 50 um. Static IR drop is at most 3% per rail.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Page data pin to S0
     - 8.0 - 4.4 - 0.24 = 3.36 ns, so S0 lies within about 300 um of its pin
   * - ``ac_ack`` to its register
     - 8.0 - 3.2 - 0.24 = 4.56 ns
   * - Register to ``ac_req``, ``ac_cmd``
     - 8.0 - 3.6 - 0.24 = 4.16 ns
   * - Ring ports
     - 50 - 20 - 0.24 ns, not critical
   * - Codeword loop at S4
     - One cycle, add and compare
   * - SRAM read
     - Two cycles, by the multicycle above
   * - Lane S5 to the sequencer
     - Up to 1.8 mm and the four-input sum in one cycle
   * - Root-gate enable
     - About 4 ns of slack against a 2.5 to 3.3 ns insertion delay

The slow corner is 1.08 V and 125 C, with 5% OCV derate. Hold is also checked
at the fast corner. Setup uncertainty is 240 ps and hold uncertainty 50 ps in
every mode.

Engineering-change provisions
-----------------------------

The register map keeps a configuration bit (``LIMIT[16]``) and an 8-bit
field (``MARGIN[7:0]``) free, both reading zero in the base. Configuration
registers are written only while the engine is idle, so a new field never
changes during a test. The codeword accumulator's single enable and the
valley search's registers (minimum bin, both neighbours, start and stride)
keep each change small. The spare clock sinks and the placement headroom are
described with the clock gating and the floorplan.

RTL freeze
----------

The RTL was frozen once the first full pass (clock tree, routing, GDS and a
whole sign-off) had run and the testbench covered more than 90% of the RTL's
lines and branches. From the freeze on, the outline above stays fixed. A
functional change comes as a patch in ``eco/`` on the revision before it. A
repair of a fault that every revision carries changes ``rtl/`` and the
patches together, and every revision is then laid out anew.

Revisions
---------

Three revisions ship: base, eco1 (base with the spare exclusion) and final
(eco1 with the valley margin), whose function the interface document gives
(Lampung-BIST interface, Revisions). The directory ``rtl/`` always holds the
base. Each revision's RTL change is a patch in ``eco/`` on the revision before
it, and make applies it to a copy in the revision's build folder
(``build/eco1/rtl``, ``build/final/rtl``), so one checkout builds all three.
The reference model and the testbench are single sources that take the
revision as a define (``REVISION_ECO1``, and for final also
``REVISION_FINAL``).

.. list-table::
   :header-rows: 1

   * - Revision
     - Change
     - Placed next to
   * - eco1
     - ``SPARE_EXCLUDE`` register bit, a copy of it in each lane
       (``spare_copy``), and the accumulator enable, which leaves out
       columns 112 to 127 while the copy is set
     - Each lane's S4 codeword accumulator, the register file
   * - final
     - ``MARGIN`` register with ``WIDEN_START``, the margin test, one widened
       sweep and the level flags in the record and ``VALLEYS``
     - The valley search, the register file

The lane copy sits next to S4, so the long wire from the register file stays
out of the accumulator's one-cycle loop. It loads every cycle, like the
lane's copy of the limit, and the bit changes only while the engine is idle.
The margin test is made on the registered bins after a sweep's last result,
one bit of one neighbour a cycle, and software writes the widened sweep's
start, so the revision needs no live compare and no start arithmetic. The
command after a level's first sweep waits for the test while a margin is
set. With ``MARGIN`` at 0 no test is made and every command keeps the base's
edge.

Each revision is laid out by the base's flow in its own folder (``make
eco1-layout``, ``make final-layout``), with the base's floorplan, outline, pin,
grid, scan and clock-tree scripts at the base's period. Its sign-off
configuration holds the outline and every pin to the base layout's, so the
three revisions take the same place on the die. Each revision's netlist is
proved equivalent to its patched RTL, signed off whole and checked for the
idle limit. Base and final each get the hand-off views.

Size
----

The first synthesis counted 74,506 cells at four lanes, against the
requirements' estimate of 100,000. A lane holds about 2,400 flip-flops, most
of them in the input register, the pattern generator and the next page's
start state. Four lanes are the most that ``N_LANES`` allows, so the
parameter stays at 4 and the planned size is the counted one, with no
padding. After the timing changes of the first placements the design
synthesizes to about 80,500 cells and 12,240 flip-flops, with 112 leaf clock
gates. The outline, scan chains and idle budget are planned for that size.

150 MHz grade
-------------

The 150 MHz grade is the final revision's function with ``clk`` at 6.666 ns,
for dies whose oscillator runs the core at 150 MHz. It takes the base's place
on the die: the same outline, pins, supply pins, floorplan, power grid, scan
plan and clock structure, built by the same scripts in ``build/grade``. Its
port budgets are the base's in nanoseconds, and every command edge that the
interface states stays where the final revision puts it, so the testbench runs
unchanged at either period. Its timing budgets at 6.666 ns:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Page data pin to S0
     - 6.666 - 4.4 - 0.24 = 2.03 ns
   * - ``ac_ack`` to its register
     - 6.666 - 3.2 - 0.24 = 3.23 ns
   * - Register to ``ac_req``, ``ac_cmd``
     - 6.666 - 3.6 - 0.24 = 2.83 ns
   * - Ring crossings and reset wires
     - One core period, 6.666 ns
   * - SRAM read
     - Two cycles, 13.33 ns

The grade's RTL is the final revision's with one change, made for sign-off's
crossing check: each reset synchronizer's test-mode bypass is a library
multiplexer (``sg13g2_mux2_1``) inside the wrapper, as the clock gate is a
library cell inside its own. Built from an assignment, the bypass could be
merged into the logic that reads the synchronized reset, and the raw reset
then reached registers in functional mode through logic that only
reconverges to mask it. No timing change was needed: the grade's RTL keeps the
final revision's stages.

The grade starts placement at 55.01% of the base's core, above the base's
55% and below the bound of 56% that the die's floorplan leaves, with no
global-route overflow. Its flow constraints time ``scan_en`` and ``test_mode``
over six core cycles, as the scan section describes.
