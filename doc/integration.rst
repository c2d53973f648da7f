Integration notes
=================

Lampung-BIST is delivered as one hardened block, ``lampung_bist``, with its
GDS, LEF, Liberty views, netlist, extracted parasitics and constraints. This
document tells you what the die around it must provide. The behaviour at the
ports is specified in the interface document (Lampung-BIST interface).

Views
-----

``make handoff`` writes the base's views into ``build/flow/handoff/``, and
``make final-handoff`` writes the final revision's into
``build/final/handoff/``. ``make grade-handoff`` writes the
150 MHz grade's into ``build/grade/handoff/``. The grade takes the base's
place on the die with the same outline, pins and supply pins, and the final
revision's function and register map, so its register map file equals the
final revision's. Its timing views and constraints are written at its 6.666 ns
core period.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``lampung_bist.gds``
   * - Abstract
     - ``lampung_bist.lef``, with the pins on Metal2 and Metal3, Metal1 to
       Metal5 obstructed, and ``VDD`` and ``VSS`` on TopMetal1 and TopMetal2
   * - Timing
     - ``lampung_bist_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
   * - Netlist
     - ``lampung_bist.v``
   * - Parasitics
     - ``lampung_bist_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``,
       ``_fast_1p32V_m40C.spef``
   * - Constraints
     - ``lampung_bist_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
   * - Register map
     - ``lampung_bist_registers.csv``

Placement on the die
--------------------

The block is a rectangle twice as wide as it is tall. Its pins sit on the
edge that faces their source, so that the long page buses need no channel
routing:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - South
     - ``pg0_*`` to ``pg3_*``, one group under each lane column from west to
       east, bits in order
   * - East
     - ``ac_req``, ``ac_cmd``, ``ac_ack``, in the upper band
   * - West
     - ``ring_*``, ``scan_*``, ``scan_en``, ``test_mode``, ``ring_clk``,
       ``ring_rst_n``, in the upper band
   * - North
     - ``clk`` and ``rst_n`` at the centre

Place the block with its south edge toward the plane page buffers and its
east edge toward the array controller. Signals inside the block use Metal1 to
Metal5, and Metal5 also carries the block's SRAM straps, so do not route die
signals over the block below TopMetal1.

Clocks and resets
-----------------

``clk`` comes from the die oscillator at 125 MHz (150 MHz for the grade) and
``ring_clk`` from the register ring at 20 MHz. They are asynchronous. Both
resets are active low and asynchronous to the clocks, and each takes effect
through two flip-flops of its clock. Each must stay low for at least four
cycles of both clocks, and both clocks must run during that time. The
constraints time every port from the mean clock arrival at the block's
registers, so the die's clock tree can treat the block's clock pins as single
sinks with the insertion delay given in the Liberty view.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Port group
     - Clock
     - Modes
     - Input delay (ns)
     - Output delay (ns)
   * - ``pg*``
     - ``clk``
     - func
     - 4.4
     -
   * - ``ac_ack``
     - ``clk``
     - func
     - 3.2
     -
   * - ``ac_req``, ``ac_cmd``
     - ``clk``
     - func
     -
     - 3.6
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - func
     - 20
     - 20
   * - ``scan_in[22:0]``, ``scan_out[22:0]``
     - ``clk``
     - shift, capture
     - 8.0
     - 8.0
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``ring_clk``
     - shift, capture
     - 8.0
     - 8.0
   * - ``scan_en``
     - ``clk``
     - capture
     - 8.0
     -
   * - ``test_mode``
     - ``clk``
     - none
     -
     -

The budgets are the same in nanoseconds for the 150 MHz grade, because they
are the die's wires and its neighbours' logic. Every minimum delay is 0. In
the functional mode the scan ports keep a budget of 2.0 ns, which no
functional path uses. ``scan_en`` is held
at 1 in shift and at 0 in the functional mode, and is timed only in capture,
where it falls ahead of the capture edge. ``test_mode`` is held in every mode
(1 in shift and capture, 0 in the functional mode), so no mode times it.

The die must hold its side of these budgets. The constraints also assume a
driver no weaker than ``sg13g2_buf_4`` on every input and a load of 5 fF on
every output.

Hold of the test controls
-------------------------

No budget row gives the hold of ``scan_en`` and ``test_mode``, since each
reaches thousands of scan multiplexers and reset bypasses through its own
buffer tree. The die must give them the hold that flat timing of the shipped
layouts asks for at the block's pins. The figures below are the worst hold
slack of each port with the port changing exactly at the ``clk`` edge at the
block's ``clk`` pin, both controls free, no derate and no clock uncertainty,
from the flat timing that ``make port-timing`` and ``make final-port-timing``
ran on the layouts of commit 02824ac (run record Repair of four engine
faults).
A negative figure is the time for which the die must hold the port stable
after that edge, before its own derate and uncertainty. The hand-off timing
views give the same figures within 1 ps (Timing views, below).

.. list-table::
   :header-rows: 1

   * - Port
     - Revision
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``scan_en``
     - base
     - -0.986
     - -0.636
     - -0.433
   * - ``scan_en``
     - final
     - -0.829
     - -0.543
     - -0.367
   * - ``test_mode``
     - base
     - +0.293
     - +0.167
     - +0.108
   * - ``test_mode``
     - final
     - -0.146
     - -0.130
     - -0.091

So ``scan_en`` must stay stable for at least 0.99 ns after the ``clk`` edge
at the block's pin at the slow corner, and ``test_mode`` for at least
0.15 ns on the final revision (the base's ``test_mode`` may change at the
edge).

Timing views
------------

The Liberty views are written from the routed layout and the parasitics of
their corner, one corner in each tool session, so that every view holds the
clock-to-output delays of its own corner. The clocks are propagated, and the
insertion delay of ``clk`` and ``ring_clk`` is given as clock tree arcs and
counted into every arc. The views hold no on-chip-variation derate, no clock
uncertainty and no input driving cell, so that none of them is counted twice.
You apply them at the top:

.. list-table::
   :header-rows: 1

   * - Item
     - What you apply
   * - On-chip variation
     - ``set_timing_derate`` of 1.05 late and 0.95 early on cell and net
       delays over the whole die, as the block was signed off. A cell delay
       derate reaches the block's clock-to-output arcs but not its setup and
       hold arcs, which take it with ``-cell_check``
   * - Clock uncertainty
     - The die's own. The block was signed off with 240 ps for setup and 50 ps
       for hold
   * - Input drivers and output loads
     - The die's own cells and wires, which take the place of the driver and
       load under Timing budgets
   * - Mode
     - Case analysis on ``scan_en`` and ``test_mode``, as the block's
       constraints of that mode set it

The views were written with ``scan_en`` and ``test_mode`` free, so they hold
the arcs of every mode: setup and hold arcs on ``scan_en``, ``test_mode`` and
``scan_in``, and clock-to-output arcs on ``scan_out``. Every other port reaches
the same registers in every mode, so its arcs are the functional ones. The
exception is ``rst_n`` and ``ring_rst_n``, whose setup arcs include the
recovery of every register through the test-mode reset bypass. In functional
operation the resets are asynchronous and need only the bound of one core
period (8 ns, or 6.666 ns for the grade) on their
wires that ``lampung_bist_func.sdc`` sets, so do not time them by those arcs.

``make check-handoff-timing`` times the block from each view and compares it
with flat timing of the hand-off netlist and parasitics at the same corner.
Both use the same clock periods and port delays, referred to the clock edge at
the block's pins. The functional ports are compared with flat timing in the
functional mode, and the test ports with ``scan_en`` and ``test_mode`` free.
The check fails where the worst setup or hold slack at any port differs by more
than 20 ps. On the base and final layouts it gave the same largest
differences:

.. list-table::
   :header-rows: 1

   * - View
     - Largest difference (ps)
     - At
   * - ``slow_1p08V_125C``
     - 7.4
     - ``ring_in_dat[5]``, hold
   * - ``typ_1p20V_25C``
     - 4.3
     - ``ring_in_dat[1]``, hold
   * - ``fast_1p32V_m40C``
     - 2.2
     - ``ring_in_dat[6]``, hold

Register map
------------

``lampung_bist_registers.csv`` holds the ring register map. It is generated
from the RTL by ``scripts/register_map.py``, which reads the register file's
address constants, read decoder and reset values and the table windows of the
core access decoder. The meaning of each field is given in the interface
document (Lampung-BIST interface, Register map). The file has one row for each
field and one for each table window:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``address``
     - First ring address, in hexadecimal
   * - ``words``
     - 1 for a register, the size of the window for a table
   * - ``register``
     - Register or table name
   * - ``access``
     - ``RO``, ``RW``, or ``W`` for a register that reads 0
   * - ``reset``
     - Register value after a core reset, or ``-`` for a table
   * - ``field``
     - Field name, or ``-`` for a register or table without fields
   * - ``bits``
     - Field bits, high and low

``make check-register-map`` simulates the RTL with a testbench that reads the
map and accesses the block over the ring. It reads every register's reset
value, writes ones and reads back the writable bits, expects an error from a
write to a read-only register and from a read of any unmapped register
address, and reads both ends of each table window. Status fields are read
only at their reset value, so their bit ranges rest on the generator alone.

Valley margin
-------------

In the final revision a test with a margin (``MARGIN[7:0]`` above 0) checks
each level's coarse minimum against it. When the check fails, the level is
swept once more with twice the stride, from the signed start in
``MARGIN[15:8]`` (``WIDEN_START``). Both fields are written by one write of
``MARGIN``, so write them together while the engine is idle. For a widened
sweep centred on the first one, write::

   WIDEN_START = max(-128, start - floor((steps - 1) * 2^s / 2))

with the signed start, s and steps of ``SWEEP``:

.. list-table::
   :header-rows: 1

   * - ``SWEEP`` start, s, steps
     - ``WIDEN_START``
     - Widened sweep
   * - -64, 3, 17
     - -128 (``0x80``)
     - -128 to +112 in steps of 16
   * - -40, 2, 8
     - -54 (``0xCA``)
     - -54 to +2 in steps of 8

Any other value is used as it is. The widened sweep starts there and ends at
its last offset at or below +127, so a valley below the start or above that
end is not swept again, and its level ends flagged unless the widened minimum
passes the check. A start above +127 - 2^(s + 1) leaves fewer than two
widened offsets, so a failed check flags the level at once and its offset
comes from the first sweep. A core reset clears ``WIDEN_START`` to 0, and a
write of the margin alone (``MARGIN`` = ``0x20``) also writes 0 there. A
failed check then widens from 0 upward, which misses every valley below 0.
With a margin set, the first sweep also ends at +127, so its start must leave
two offsets there (start + 2^s at most +127). With ``MARGIN[7:0]`` at 0,
``WIDEN_START`` is ignored.

The array controller sees one change. With a margin set, the command after
each level's first sweep waits for the check. Its ``ac_req`` is first seen
high on the 47th edge after the edge that sampled the sweep's last word (the
first bisection sense, or for s = 0 the next level's first sense or the lower
page read), or on the 48th when the level widens, instead of the eighth. That
is at most 40 cycles beyond the eighth-edge rule, once per level, with no
page outstanding and no request raised. Every other command, the verify
retries included, keeps the eighth edge and the read-retry budget of nine
cycles.

Test
----

The block has full scan with 24 muxed chains, ``scan_in[23:0]`` and
``scan_out[23:0]``. Chains 0 to 22 are clocked by ``clk`` and chain 23 by
``ring_clk``. In shift and capture modes both clocks run at 25 MHz,
``test_mode`` is high, and ``scan_en`` selects shift. In a capture cycle your
patterns must pulse only one of the two clocks (``clk`` or ``ring_clk``), never
both, because the capture mode checks no hold between them. ``test_mode``
bypasses both reset synchronizers, so the resets act directly during a test.
The SRAMs' own BIST ports are tied off and are not reachable from the pins.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V. Its grid ends
in TopMetal1 (vertical) and TopMetal2 (horizontal) straps across the whole
core. Each rail has 20 horizontal TopMetal2 straps, 4 um wide, with a pitch
of 75.6 um, and ``VDD`` and ``VSS`` straps alternate 37.8 um apart. The
straps are the block's supply pins and run from the west edge of the core to
its east edge.

The block uses both top metals, so the die's grid cannot cross it. The die's
grid must join each rail at both ends of every TopMetal2 strap, on the west
and east edges: continue the straps in TopMetal2 to the die's vertical
trunks beside the block, or land the die's TopMetal1 trunks on the strap
ends with TopVia2 arrays. Nothing feeds the block from above or from the
north and south edges.

The sign-off of the block takes exactly these 80 points as its supply sources
(2 um inside each strap end, listed in ``signoff/feed_points.toml``, which
``make signoff/feed_points.toml`` writes from the routed layout). The power
comes from the workload's full-load window, in which all four page streams
carry back-to-back sweep pages. The block's static drop is at most 3% per
rail under these conditions. The die's own drop up to the strap ends adds to
it, so the die must budget its share of the supply tolerance apart.

Idle power
----------

The engine idles through all customer operation. While it idles, its lane and
datapath clocks stop and the page inputs are gated at the first cell, so
customer reads on the page streams toggle only the input buffers. The idle
standard-cell power is at most 15% of the power while the engine runs.
