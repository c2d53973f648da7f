Clock tree and routing
======================

The first global route of the full design failed with 38% of the die over
capacity, and 10,798 nets crossed the row of step tables. The lanes were
placed in regions that stayed in force through every later step, so every
cell added after global placement was put outside them: 8,320 page port
buffers and about 2,100 lane clock buffers ended in the top band, and their
nets ran back down into the columns. The clock tree of that run had 1.8 m of
wire, insertion delays of 2.08 to 3.57 ns and 1.49 ns of skew.

The page port buffers now join their lane's group before global placement,
and the regions are removed once it is done. Global routing then had no
overflow, with the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 on Metal4 and Metal5. The clock tree fell to 0.22 m of wire and 119 ps
of skew.

.. list-table::
   :header-rows: 1

   * - Figure
     - Regions kept
     - Regions lifted
   * - Global route overflow
     - 38% of the die
     - 0
   * - Clock wire
     - 1.8 m
     - 0.22 m
   * - Clock skew (tree builder)
     - 1.49 ns
     - 0.119 ns

The first detailed route ended with no router violation, antenna fault or
open, but the fast corner missed hold by 29 ps at ``scan_in``, which went
straight into the first flip-flop of each chain. The scan stitching step now
puts a buffer on each scan input and keeps it from later repair.

On the routed, extracted layout the skew of ``clk`` first read 0.314 ns. The
tree builder's skew bound was tightened from 0.15 to 0.08 ns, which gave
0.138 ns on the routed layout at an insertion delay of 1.85 to 1.99 ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - ``func``
     - +1.005
     - +0.201
     - +0.069
   * - ``shift``
     - +1.539
     - +0.200
     - +0.069
   * - ``capture``
     - -4.924
     - +0.200
     - +0.069

Capture mode missed because ``scan_en`` arrives 8 ns into the cycle and its
loads in the ``ring_clk`` domain fell under the 8 ns bound of the functional
crossings. In the test modes both clocks come from the tester at 40 ns, so the
crossing bound there is now the test period.

The final netlist of this run was proved equal to the RTL, with ``scan_en``
held at 0.
