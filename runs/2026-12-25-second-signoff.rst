Second whole sign-off
=====================

The second whole sign-off ran on the layout that the flow builds at commit
192e679, after the fanout limit, the crossing entries and the scan stitching
fix of the first run's record. It took 41 minutes, recorded its figures in
``runs/signoff.csv``, and passed.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 344 s
   PASS  slack        57 of 57 items passed, 348 s
   PASS  coverage     4 of 4 items passed, 348 s
   PASS  gatesim      22 of 22 items passed, 519 s
   PASS  crossings    9 of 9 items passed, 565 s
   PASS  ir           2 of 2 items passed, 824 s
   PASS  lvs          11 of 11 items passed, 1029 s
   PASS  drc          3 of 3 items passed, 2451 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS lampung_bist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (e04dcff)
     - Second run (192e679)
   * - Setup slack, worst mode and corner (ns)
     - +0.872
     - +0.592
   * - Hold slack (ns)
     - +0.051
     - +0.074
   * - Clock skew (ns)
     -
     - 0.171
   * - Clock slew, typical corner (ps)
     -
     - 66
   * - Port skew (ns)
     -
     - 0.098
   * - Static IR drop (%)
     -
     - 0.08
   * - Workload power (mW)
     - 40.4
     - 40.7
   * - Placed cell area (um2)
     - 1,581,900
     - 1,590,200

The setup slack fell by 0.28 ns between the runs, whose layouts differ in
the design repair after each timing repair and in the order of chain 23. The
path behind the change was not traced. The worst path is in the functional
mode at the slow corner, and the test modes keep about 13.9 ns.

Not checked by this run: the DRC density rules, the inside of the kit's
SRAMs (black boxes for DRC and LVS), and static IR drop with any source other
than the block's own TopMetal2 pins.
