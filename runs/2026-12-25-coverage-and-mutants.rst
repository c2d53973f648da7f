Block start coverage and the surviving mutants
==============================================

This record follows up two open items of the verification record (Testbench,
coverage and mutants). The coverage report listed a sequencer arm that the
retry run seemed to reach. Five mutants survived with reasons that had not
been checked.

Block start under a stop
------------------------

The coverage check reported one unreached sequencer branch::

   rtl/sequencer.sv:452	sequencer	else	end else if (!stop_now) begin

The verification record took this for the step from a block's start straight
to its end. That step is the ``if`` point of line 452 (lines 452 to 453). The
simulator counts the case in which no condition of an ``if`` and ``else if``
chain holds as the ``else`` point of the last ``else if``, and the report
prints it with that line's text. Here that case is ``PHASE_BLOCK_BEGIN`` with
a stop pending (``stop_now`` high): no word line begins, the block does not
end, and the phase holds until the stop ends the test. No run had an abort or
a time-out arrive in a block-start cycle.

The points of line 452 in the retry run's coverage data show it. The ``if``
point was passed 5 times, once for each of the 3 blocks without planes and the
2 blocks without word lines, so the block records of those cases did come from
the arm in question.

.. list-table::
   :header-rows: 1

   * - Point in the retry run
     - Before
     - After
   * - ``sequencer.sv:452 if`` (block start to block end)
     - 5
     - 230
   * - ``sequencer.sv:452 else`` (block start held under a stop)
     - 0
     - 10

The retry run now also aborts a test of 400 blocks with no word line tested,
four times, 0, 25, 50 and 75 core cycles after the start write. A block takes
three to four cycles when nothing is tested. 25 core cycles are four ring
cycles, so each abort reaches the sequencer one core cycle later in the block
step than the one before. Each test must end aborted and done, with between 1
and 399 block records that match the model's and no command at the
controller. Two of the four aborts arrive in a block start. The test is the
task ``aborted_blocks`` and its four calls at the end of ``test_retry`` in the
testbench's test file. It adds about 0.58 ms of simulated time to the retry
run.

.. list-table::
   :header-rows: 1

   * - Coverage check
     - Before
     - After
   * - Lines
     - 1,167 of 1,169 (99.83%)
     - 1,167 of 1,169 (99.83%)
   * - Branches
     - 584 of 586 (99.66%)
     - 585 of 586 (99.83%)
   * - Listed as unreached
     - ``ring_node.sv:142``, ``sequencer.sv:452 else``
     - ``ring_node.sv:142``

Both columns come from this command, run once before and once after the
change, on CPUs 12 to 14::

   signoff run signoff/lampung_bist.toml --only design,coverage --out build/verif-coverage

The ring node arm that remains is a request that stops before its seventh
byte, which the interface forbids.

Surviving mutants
-----------------

Each mutant was first compared with the original at the ports of the module
that holds it. Where that was not possible, or not enough, it was compared one
level up or at the top ports. A proof starts both copies from zeros, SRAM
contents included, and uses ABC's property-directed reachability (``abc
pdr``), or bounded model checking (``abc bmc3``) where only a difference is
sought. The clock-gate mutants were compared at the top ports in every
testbench run, since the module that holds them is the top itself.

.. list-table::
   :header-rows: 1

   * - Mutant
     - At the unit
     - At the top ports
   * - 12, record writer ``source_upper`` loaded in every cycle (lane 3)
     - Differs at step 3. Proved equal under the lane's page order.
     - Cannot differ while the controller keeps the interface's page timing.
   * - 16, page table read tracking with ``enable`` inverted (lane 2)
     - Differs at step 4 at the wrapper and at step 6 at the lane's
       ``rd_data``.
     - Can differ: a ring read of lane 2's page table that meets a record
       write returns the previous read's data. No test yet.
   * - 1, lane 2 gate enable with ``rd_busy`` held at 1
     - The gated clock runs, so no proof applies.
     - Ring responses leave up to 50 ns earlier, in 8 of 12 runs.
   * - 21, lane 3 gate ``GATE`` pin held at 1
     - As for mutant 1.
     - As for mutant 1, in 7 of 12 runs.
   * - 110, shared gate enable with ``log_rd_busy`` held at 1
     - As for mutant 1.
     - ``ac_req`` rises one core cycle earlier after a start, in 9 of 12 runs.

**Mutant 12.** Alone, the record writer differs at step 3: a record write two
cycles after a sense page that ended with ``page_upper`` high clears the
word line's protocol flag in the mutant only. In the lane that input never
occurs. The proof therefore assumes the lane's page order, and under it the
mutant changes no output of the unit. The assumptions are these:

* every record write follows a read page's end, with no other page end or
  start clear in between;
* ``page_upper`` holds from that page end until the record write;
* a record write and a page end never fall in the same cycle.

They hold because ``page_upper`` is the page bit of the last word through S3,
a record write needs the result of every lane of the mask, and in the verify
phase the read is the only data command outstanding. The next command is
presented at the decision, a cycle before the record write, and the
interface (Commands) puts its first word at least 32 cycles after its
acknowledge. A retry reads the same page, so the page bit does not change.
These assumptions were read from the RTL and the interface. They were not
proven at the top.

**Mutant 16.** The lane's trace shows how the difference reaches a port. A
record write is requested at step 0 and written on the next edge, while a
ring read request arrives. The lane issues the read on the edge right after
the write, since ``table_free`` looks only at ``record_busy`` in the current
cycle. The original captures the new record two edges later (``rd_data``
0x04000000). The mutant's tracking starts from an idle cycle instead of a
read, so after a write and a read back to back it captures nothing and
``rd_data`` keeps the previous read's value (0). The interface (Register map)
says that a read of a table returns the entry as it is when the read reaches
the SRAM, so this is a visible fault, and the reason given in the
verification record does not hold. The testbench reads page tables only after
a test, so no read has met a record write. A test that catches it reads two
lane 2 entries with different records from an earlier test, in turn, while a
test with many verify pages runs, with each read timed to reach the core just
after a verify page's decision, which the interface (Verify read and retry)
places seven cycles after the page's last word. That test is not written yet.

**Mutants 1, 21 and 110.** The verification record says an open gate only
adds clock edges while the engine idles. That misses the gate's own enable
register. With the gate in place, a lane takes a table read request on the
second edge after it rises, because the request first has to open the gate.
With the gate held open, it takes it on the first edge, the read ends one
core cycle earlier, and where the done state crosses to the ring just before
a ``ring_clk`` edge the response leaves one ring cycle earlier. The shared
clock takes a start one cycle earlier in the same way, so the whole test runs
one cycle ahead. No value changes and every run passes. The interface fixes
neither latency (a table read must only end within the 64-cycle ring
time-out, and Clock gating says that gating changes no result), so no test
written from it can catch these mutants. They stay survivors for that reason.

Controls and the failing input
------------------------------

Unchanged copies of the record writer and of the page table wrapper prove
equal, and the original design run a second time gives the same port trace in
all 12 runs, so the comparisons do not report differences of their own. The
input in ``tests/cases/mutant_proof_wrong_claim.tcl`` claims that the page
order also hides a mutant that loads ``source_uncorrectable`` in every cycle.
That proof fails at step 1, and the script exits with 1.

To repeat the proofs and comparisons (about 10 minutes, most of it the
testbench build), run::

   taskset -c 12-14 tclsh scripts/mutant_proofs/prove.tcl -out build/verif-proofs/final
   taskset -c 12-14 tclsh scripts/mutant_proofs/prove.tcl -out build/verif-proofs/bad \
       -cases tests/cases/mutant_proof_wrong_claim.tcl

Each case states the verdict that it is expected to give, and the script
exits with 1 when a verdict differs or a solver gives none. The first command
printed these verdicts, shown here without the trace paths and with long
lines wrapped::

   FAIL mutant 12 source_upper_unit: outputs differ at step 3
   PASS mutant 12 source_upper_page_order: proved
   FAIL mutant 16 page_table_unit: outputs differ at step 4
   FAIL mutant 16 page_table_lane: outputs differ at step 6
   FAIL mutant 1 lane2_gate_rd_busy: 8 of 12 runs differ, '+test=workload' first at
        [156179.0 ns ring_out_vld 1 ring_out_dat 59] against [156229.0 ns ring_out_vld 1 ring_out_dat 59]
   FAIL mutant 21 lane3_gate_pin: 7 of 12 runs differ, '+test=workload' first at
        [166779.0 ns ring_out_vld 1 ring_out_dat 59] against [166829.0 ns ring_out_vld 1 ring_out_dat 59]
   FAIL mutant 110 shared_gate_rd_busy: 9 of 12 runs differ, '+test=workload' first at
        [9636.0 ns ac_req 1 ac_cmd 1f0500c60000] against [9644.0 ns ac_req 1 ac_cmd 1f0500c60000]
   PASS mutant none record_writer_unchanged: proved
   PASS mutant none page_table_unchanged: proved
   PASS mutant 999 rerun: same port trace in all 12 runs
   MUTANT PROOFS PASS: 10 cases as expected

Page table reads next to record writes
--------------------------------------

The ``full`` run now reads page-table entries that are already written, in
every lane, aimed at the cycle after each record write: each read is posted
40 edges before the page that triggers the write ends, and the stream holds
that page's last word for 35 to 43 edges after the read's first ring byte.
Each half read differs from the lane's previous read, so stale data shows as
a mismatch. In a traced run 208 of 606 aimed reads met a write exactly. The
run takes about 1.3 s more.

A copy of the page-table wrapper with the read-tracking condition inverted
(``read_first <= !enable && !write``), on one lane's table at a time, fails
``full`` in every lane (lane 2: 7 errors, first ``page table 2 record 8 half 0
read 002400e6 next to a record write, expected 00350166``), and the other
eleven runs pass. The wrapper's own assertion (``read_first |-> !enable``)
fires first on that copy, so the copy was run without it; sign-off's mutant
runs leave assertions out. The sign-off mutants check was not run again
with this test.

Not checked
-----------

* The sign-off mutants check was not run again with the new retry case.
* The page order behind mutant 12 rests on reading the RTL and the interface.
* The clock-gate comparisons cover the testbench's runs, not every input.
* The port comparisons used the testbench as it stood in the checkout,
  including changes made for the engineering changes at the same time.
