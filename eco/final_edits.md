# Valley margin netlist edit

The final revision adds the valley margin to the eco1 database. The edit adds 20 flops and the
gates listed below, and changes the next state of 12 existing valley search registers. The
sequencer's registers keep their own logic and see three changed valley search outputs. Names are
the RTL names of the patched valley search, sequencer and register file.

## New registers

| Register | Bits | Clock | Reset | Loaded | Placed next to |
|---|---|---|---|---|---|
| `u_register_file.margin` | 8 | register file gate | core, 0 | on a write to `0x000A`, like `LIMIT` (mux2 and flop per bit) | `u_register_file.limit` |
| `u_valley_search.widened` | 1 | shared gate | core, 0 | cleared by `level_begin`, set by `widen_now` | `u_valley_search.bisecting` |
| `u_valley_search.restart` | 1 | shared gate | core, 0 | every cycle, from `widen_now` | `u_valley_search.bisecting` |
| `u_valley_search.widen_on_stay` | 1 | shared gate | none | every cycle | `u_valley_search.candidate_stay` |
| `u_valley_search.left_ok` | 1 | shared gate | none | while `right_pending` is set, from `left_now` | `u_valley_search.bin_left` |
| `u_valley_search.issue_done` | 1 | shared gate | core, 0 | cleared by `level_begin`, set on a widened sense transfer at the last offset in range | `u_valley_search.issue_step` |
| `u_valley_search.valley_stored` | 1 | shared gate | core, 0 | every cycle, from `store_valley` | `u_valley_search.valley_a` |
| `u_valley_search.level_flags` | 3 | shared gate | core, 0 | shifts in `margin_fails` when `valley_stored` is set | `u_valley_search.valley_a` |
| `u_sequencer.valley_flags` | 3 | shared gate | core, 0 | with `u_sequencer.valleys` (its load enable is `line_final`) | `u_sequencer.valleys` |

The 9 valley search flops join its clock leaves, the 3 sequencer flops the leaves of
`u_sequencer.valleys`, and the 8 `MARGIN` flops the register file's leaves.

## New logic in the valley search

| Net | Function | From |
|---|---|---|
| `stride_exp` | `sweep_stride_exp + widened` | config, `widened` |
| `stride_below` | `stride - 1`, the bits below the stride | `stride_exp` |
| `margin_set` | `MARGIN != 0` | `margin` |
| `bin_floor` | `bin_min + margin`, 20 bits with the carry | `bin_min`, `margin` |
| `neighbour` | `right_pending ? bin_left : bin_right` | |
| `neighbour_low` | `neighbour` below `bin_floor`, the one compare of the test | `neighbour`, `bin_floor` |
| `left_now` | not `neighbour_low`, and `result_step != 2` (no lower neighbour) | |
| `margin_fails` | `margin_set` and (`right_pending`, not `left_ok`, or `neighbour_low`) | |
| `can_widen` | not all of `{~half[7], half[6:0]}` bits from s + 1 up set | `half`, `stride_below` |
| `widen_armed` | `margin_set`, not `widened`, not `bisecting`, `sweep_last`, `can_widen` | |
| `floor_armed` | `widen_armed` and `right_pending` | |
| `bound_bin` | `floor_armed ? bin_floor : bin_min`, 20 bits | |
| `widen_now` | `search_result`, `widen_armed` and (`new_minimum` or `widen_on_stay`) | |
| `start_moving` | `margin_set`, `sense_taken`, not `bisecting`, not `widened` | |
| `start_next` | `half` lowered by `half_first`, or by 1 at even steps for s = 0, held at `0x80` | `half`, `issue_step[0]` |
| `issue_last`, `range_last` | offset binary all ones from bit e, or e + 1, up | `issue_offset`, `previous_offset` |
| `widened_first` | `search_result`, not `bisecting`, `widened`, `result_step == 0` | |

`new_minimum` keeps its single window compare on the sum, and `bisect_offset` keeps its mux, so
the path from the cross-lane sum through `bisect_offset` to `ac_cmd` is unchanged. `widen_now`
adds one mux behind `new_minimum`, toward `result_bisects` (and through it the sequencer's
command select for s = 0), the `half` load enable and the `widened` and `restart` flops.

## Changed next state of existing registers

| Register | Change |
|---|---|
| `issue_step`, `result_step`, `bisecting`, `bisect_count` | clear on `level_begin` or `restart`, where the base clears on `level_begin` |
| `right_pending` | loads `new_minimum` on every sweep result after the first, also on the one that ends a level, and is no longer cleared by `level_begin`, so the level flag taken one cycle after the level's end still sees it. The first bin of every sweep sets it before it is read again |
| `issue_offset` | `restart ? half : base` |
| `previous_offset` | `widened_first ? half : base` |
| `half` | `start_moving ? (issue_step == 0 ? sweep_start : start_next) : base`, and the base load at the last sweep result is blocked by `widen_now` |
| `bound_low`, `bound_high` | the adders' bin operand is `bound_bin`, whose bit 19 is new |
| `candidate_stay` | `widen_on_stay ? half : base` |
| `candidate_move` | `widen_armed ? half : base` |

Inside the valley search, every load of the stride decode and of `sweep_stride_exp` moves to
`stride_exp` and its decode, except the subtractor that loads `previous_offset` with
`sweep_start - stride` at `level_begin`: it keeps the first stride, because `widened` is still set
on the `level_begin` that ends a widened level. The register file read path keeps the raw field.

Three outputs of the valley search change: `result_bisects` is ORed with `widen_now`,
`sweep_last` (and so `result_decides`) is ORed with `range_last`, and `sweep_remaining` is ANDed
with `!issue_done`.

## Pins that were tied

| Pins | Now driven by |
|---|---|
| Page table data bits 37, 38, 39 of each lane's 512x64 | `u_valley_search.level_flags[0]`, `[1]`, `[2]` (A, B, C) |
| Register file read data bits 7:0 at `MARGIN` (`0x000A`) | `u_register_file.margin` |
| Register file read data bits 26:24 at `VALLEYS` (`0x0016`) | `u_sequencer.valley_flags` |

The page table bits take the flags without a lane register. The flags change only when a level of
the next word line ends, hundreds of cycles after the word line's last page record.

## Margin test

The test uses a single compare, `neighbour` against `bin_floor`. While `right_pending` is set (the
minimum has no upper neighbour yet) it tests `bin_left`, and `left_ok` keeps the result. Once the
upper neighbour is registered it tests `bin_right`. A minimum at the first bin reads as a failing
lower neighbour, and a minimum at the last bin as a failing upper one, so neither all-ones value is
decoded. `widen_on_stay` registers the outcome from registered bins, so the widening decision in
the cycle of the last sweep result waits only for `new_minimum`.

When the minimum sits in the bin before the last, the upper neighbour arrives with the last result.
For that result `bound_bin` carries `bin_floor`, so the existing window compare on the sum tells
whether the last bin fails. The floor is taken only in a first sweep that can widen, because a firing
window then either finds a new minimum at the last bin or a failing neighbour, and both widen.

The compare is shared in time, so consecutive sweep results must be at least two cycles apart,
which the base's registered bounds and candidates already require. The level flag is taken one
cycle after the stored valley from `right_pending`, `left_ok` and the compare on `bin_right`, which
the next level's `level_begin` leaves in place.

## Size

Synthesizing the new logic alone, with the existing register outputs as inputs, gives:

| Part | Cells |
|---|---|
| Margin test: floor adder, neighbour select and one 20-bit compare | 140 |
| Live test of the last bin: bound operand select | 20 |
| Widened start in `half` | 82 |
| Candidate, `issue_offset` and `previous_offset` overrides | 32 |
| Range end of the widened sweep | 20 |
| Stride, `can_widen`, restart, decisions, flags and control, with the 9 flops | 66 |
| `MARGIN`: flops, load muxes, read gates | 26 |
| `VALLEYS` flags: flops, load muxes, read gates | 9 |
| Total | about 395 |

This is over the round's limit of 300 instances. The margin test needs a full compare within one
cycle, because the last two sweep results can follow each other within a few cycles when a page
is shortened by a protocol error, and the window compare can test the last bin but not a bin
registered before it.
