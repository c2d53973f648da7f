Integration notes
=================

Lampung-BIST is delivered as one hardened block, ``lampung_bist``, with its
GDS, LEF, Liberty views, netlist, extracted parasitics and constraints. This
document tells you what the die around it must provide. The behaviour at the
ports is specified in the interface document (Lampung-BIST interface).

Views
-----

``make handoff`` writes the views into ``build/flow/handoff/``:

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
   * - Netlist and parasitics
     - ``lampung_bist.v``, ``lampung_bist.spef``
   * - Constraints
     - ``lampung_bist_func.sdc``, ``_shift.sdc``, ``_capture.sdc``

The Liberty views model the functional mode. Their arcs already hold the 5%
on-chip-variation derate, so do not derate the block again at the top.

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

``clk`` comes from the die oscillator at 125 MHz and ``ring_clk`` from the
register ring at 20 MHz. They are asynchronous. Both resets are active low and
may be asserted at any time without a clock. Each must stay low for at least
four cycles of both clocks, and both clocks must run during that time. The
constraints time every port from the mean clock arrival at the block's
registers, so the die's clock tree can treat the block's clock pins as single
sinks with the insertion delay given in the Liberty view.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Port group
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``pg*``
     - ``clk``
     - 4.4
     -
   * - ``ac_ack``
     - ``clk``
     - 3.2
     -
   * - ``ac_req``, ``ac_cmd``
     - ``clk``
     -
     - 3.6
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 20
     - 20

The die must hold its side of these budgets. The constraints also assume a
driver no weaker than ``sg13g2_buf_4`` on every input and a load of 5 fF on
every output.

Test
----

The block has full scan with 24 muxed chains, ``scan_in[23:0]`` and
``scan_out[23:0]``. Chains 0 to 22 are clocked by ``clk`` and chain 23 by
``ring_clk``. In shift and capture modes both clocks run at 25 MHz,
``test_mode`` is high, and ``scan_en`` selects shift. ``test_mode`` bypasses
both reset synchronizers, so the resets act directly during a test. The
SRAMs' own BIST ports are tied off and are not reachable from the pins.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V. Its grid ends
in TopMetal1 (vertical) and TopMetal2 (horizontal) straps across the whole
core, and the die's grid joins it on TopMetal2. The block's static IR drop is
at most 3% per rail, measured with the die's feed on the TopMetal2 straps, so
the die's own drop adds to that figure.

Idle power
----------

The engine idles through all customer operation. While it idles, its lane and
datapath clocks stop and the page inputs are gated at the first cell, so
customer reads on the page streams toggle only the input buffers. The idle
standard-cell power is at most 15% of the power while the engine runs.
