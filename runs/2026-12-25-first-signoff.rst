First whole sign-off
====================

The first whole sign-off ran on the routed layout of commit e04dcff, in every
mode (``func``, ``shift``, ``capture``) and at the slow, typical and fast
corners. It took 42 minutes. Of 30 checks, 27 passed and three failed.

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 346 s
         fail fanout/capture/slow_1p08V_125C: 11 pins over; worst rebuffer16114/Y 21 (at most 8), rebuffer15673/Y 15 (at most 8)
   FAIL  crossings    2 of 4 items passed, 567 s
         fail unlisted/func: 1513 crossings with no [[crossing]] entry
         fail unlisted/capture: 2407 crossings with no [[crossing]] entry
   PASS  slack        57 of 57 items passed, 354 s
   PASS  lvs          11 of 11 items passed, 1061 s
   PASS  drc          3 of 3 items passed, 2514 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL lampung_bist (not signed off): 27 passed; failed: crossings, electrical, record

Electrical. Timing repair after the clock tree had rebuffered the scan enable
tree into nets of 21 and 15 sinks. The functional mode holds ``scan_en`` at 0,
so only the capture mode, where it is live, counted them against the
library's fanout limit of 8. The implementation constraints now set that
limit, and a design repair follows each timing repair. No net of the next
layout drives more than 8 sinks.

Crossings. The configuration named no crossing yet. The entries now name the
handshake's two synchronizers (the Gray-coded core state and the request),
the holding registers and the response as qualified by them, and the reset
synchronizers in functional mode, with the test-mode reset bypass listed
apart. A check of the next layout then found chain 23 ending on the first
stage of the core reset's synchronizer in the ring domain. The stitcher had
looked only at the cell that drives a flip-flop's data, and that synchronizer
is fed from ``rst_n`` through three port buffers. The stitcher and the target
check now trace data through buffers and inverters. The target check fails
on the earlier layout.

Record. ``runs/signoff.csv`` did not exist yet. The next whole run records it.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - Setup slack, all modes and corners (ns)
     - +0.872
   * - Hold slack (ns)
     - +0.051
   * - Power, workload (mW)
     - 40.4
   * - Cells (synthesis)
     - 80,520
   * - Die area (um2)
     - 4,742,000
