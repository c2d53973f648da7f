Placed timing at 8 ns
=====================

The first placements of the real RTL missed the clock by up to 3 ns at the
slow corner with ideal clocks. Every miss came from a signal that crossed the
die in one cycle, or from a path that synthesis could not fit and that made it
relax the whole clock.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst path
     - WNS (ns)
     - TNS (ns)
   * - Place 4
     - Ring read: ``core_access`` through a lane's read multiplexer and back
     - -2.52
     - -31.6
   * - Place 5
     - Start clear from the sequencer into all four lanes' record counters
     - -1.41
     - -14.9
   * - Place 6
     - Codeword limit from the register file into the S4 compare of each lane
     - -3.02
     - -78.2
   * - Place 7
     - Window bit to the S0 input gates
     - -0.04
     - -0.04

Synthesis first reported ``word_key`` to ``first_product`` in the start-state
expansion as its latest path, 1.36 ns over the clock, and relaxed the whole
clock around it. Each constant multiplier was split by the bytes of the
constant into registered partial products, so that the estimate fell to a
0.13 ns miss.

The lane now registers a ring read's table and address when it takes the
request, and registers the selected data before it returns. The start clear,
the seed and the codeword limit are copied into lane registers, which is
safe because configuration writes are refused while a test runs. The placed
netlist also timed ``scan_en`` into every flip-flop within one 8 ns cycle,
which no test mode needs. The implementation constraints now give it five
cycles, the test modes' 40 ns, and sign-off still times those paths in the
shift and capture modes at their own period.

After these changes the placed design has a WNS of -0.04 ns, inside the
target of about -0.4 ns. The remaining path is the window bit's fanout to the
512 input gates of one lane, which the clock tree and repair steps address.
