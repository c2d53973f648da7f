# Valley margin netlist edit

The final revision adds the valley margin to the eco1 database. The edit adds 37 flops and the
logic of the delta module (eco/final_delta.sv), changes the next state of 16 existing valley search
registers, and gives the search's decision a new driver. Names are the RTL names of the patched
valley search, sequencer and register file.

## New registers

| Register | Bits | Clock | Reset | Loaded | Output |
|---|---|---|---|---|---|
| `u_register_file.margin` | 8 | register file gate | core, 0 | on a write to `0x000A`, bits 7:0 | Q and Q_N |
| `u_register_file.widen_start` | 8 | register file gate | core, 0 | on a write to `0x000A`, bits 15:8 | Q and Q_N |
| `u_valley_search.margin_set` | 1 | shared gate | core, 0 | every cycle, `MARGIN != 0` | Q |
| `u_valley_search.widened` | 1 | shared gate | core, 0 | cleared by `level_begin`, set by `restart` | Q |
| `u_valley_search.issue_done` | 1 | shared gate | core, 0 | cleared by `level_begin` or `restart`, set by a sweep sense whose next offset passes +127 | Q |
| `u_valley_search.test_run`, `test_side`, `test_end`, `test_bit[4:0]` | 8 | shared gate | core, 0 | the margin test's sequence | Q |
| `u_valley_search.carry`, `neighbour_ge`, `neighbour_ones`, `test_fails` | 4 | shared gate | none | the bit-serial compare | Q |
| `u_valley_search.level_flags` | 3 | shared gate | core, 0 | shift in `test_fails` at each level's last test, cleared while `MARGIN` is 0 | Q |
| `u_sequencer.valley_flags` | 3 | sequencer gate | core, 0 | with `u_sequencer.valleys` (`line_final`) | Q and Q_N |

The valley search flops join its clock leaves, the sequencer flops the leaves of
`u_sequencer.valleys`, and the `MARGIN` and `WIDEN_START` flops the register file's leaves. The
inverted outputs feed the read-back, which needs the inverted value.

## Parts of the delta

| Part | Function |
|---|---|
| `u_fields` | write muxes of `MARGIN` and `WIDEN_START`, their read-back in place of the `SEED` read term at bits 15:0, `MARGIN != 0` |
| `u_range_end` | `stride_exp = s + widened`, `issue_last` from the sign bit of the base's next issue offset, `issue_done`, `sweep_remaining` and the range end of a sweep on its last outstanding sense |
| `u_start_select` | `issue_offset` from `WIDEN_START` at a restart, `previous_offset` from the sweep's start before its first result and from `low_offset` while the test runs |
| `u_test` | bit-serial test: bit select by 4:1 muxes, floor `bin_min + MARGIN` by a carry, compare by a greater-or-equal bit, missing neighbour by an all-ones bit |
| `u_wait` | `can_widen`, release or restart at the test's end, the decision with the held first sweep, the clear of the counters and `widened` |
| `u_flags` | the level flags' shift, `VALLEYS[26:24]` and its read-back |

## Changed nets and registers

| Net or register | Change |
|---|---|
| decision (`search_result` and `bisecting` or the sweep's last step) | driven by the delta: the first sweep with a margin holds, and the test's release decides. The two old gates are removed |
| `level_begin` into `issue_step`, `result_step`, `bisecting`, `bisect_count`, `right_pending` | `level_begin` or `restart` |
| `sweep_stride_exp` into the search, sequencer and command port | `stride_exp`; the register's read-back and hold keep the register |
| `sweep_remaining` compare | and not `issue_done` |
| `issue_offset` D | `WIDEN_START` at a restart |
| `previous_offset` D | the sweep's start before its first result, `low_offset` in the wait |
| read terms of `SEED` at bits 15:0, 26:24 | replaced by the read-back muxes |

## Pins that were tied

| Pins | Now driven by |
|---|---|
| Page table data bits 37, 38, 39 of each lane's 512x64 | `u_valley_search.level_flags[0]`, `[1]`, `[2]` (A, B, C) |
