# Row budget at both measured edges

The front end of a channel starts a labeler row only when both labelers have
finished the row before it, and the line bridge of 512 words takes up the
difference between the camera's line period and the labeler's row time. The
sweep of `runs/sim-04-scenarios.md` found the shortest horizontal blanking
that keeps up with 1,080 rows of a steady merge count: 30 pixel clocks at
128 pixels and 20 merges, 18 at 640 pixels and 100 merges. Read as "23
cycles a row, and the bridge absorbs 690 cycles of backlog", the row cost
gives 30 and 17, one pixel clock short at 640 pixels. These runs found why,
restated the rule in the specification, and made both edges CI scenarios.

The history holds no script or scenario for the sweep, only `row_budget` and
`row_budget_over` at fixed blanking (commit 46cad80), so all four edge points
were measured again here.

## Cause

The row cost is exact, and the bridge capacity is as counted. What the
690-cycle reading leaves out is the wait that every row starts with. The
pairs of a row arrive at the pixel rate, so the labelers begin the merges and
the fixed cost of a row only after its last pair. The first pair of the next
row then waits `M + C + 1` cycles after that last pair, less the blanking, and
the bridge already holds the pairs written meanwhile before any excess builds
up. At 640 pixels, 100 merges and 17 pixel clocks that start is 118 cycles.
The excess of 0.576 cycles a row brings it to about 700 cycles, with 512 words
in the bridge, in row 1,016. The reading that starts the backlog at zero and
converts 512 words at the active pair rate got 622 of 690 cycles by the last
row, and so a frame that keeps up.

At 128 pixels the same start is only 29 cycles, and a line of 64 pairs and
30 pixel clocks of blanking writes 0.60 words a cycle, so 512 words hold
about 850 cycles. The edge there is set by the excess alone (0.60 cycles a
row at 30 pixel clocks, 1.28 at 29), and the reading happened to match.

The three other candidates were ruled out:

| Candidate | Measurement | Verdict |
|---|---|---|
| Capacity below 690 cycles | the write side counted 512 words when the overflow was set, after a wait of about 700 cycles at 640 pixels | no |
| Fixed cost quantized by the pixel clock phase | last pair to next first pair was exactly `M + 24` cycles in every waiting row of each run (641 to 1,078 rows) | no |
| Fixed cost of 23 cycles and a fraction | the wait grew by 0.5758 cycles a row against an excess of 443 - 442.4242 = 0.5758 | no |

## Evidence

A monitor was bound into `tb_top` from a build folder outside the
repository. It logged, for channel 0, the core edge of every first and last
pair that the front end accepts, each `row_done` edge, every write into the
bridge with the write side's word count, and the overflow flag. It ran one
frame of each edge point with the committed RTL and testbench (commit
7bdd570). No file of the repository holds it. The rows below compare the
log with `scripts/merge_backlog.py`, whose wait counts from the sixth core
edge after the write:

    640 pixels, 100 merges, 17 pixel clocks: 1016 rows taken, 325319 pairs written, peak write-side count 512
      overflow at 9833.691 us, after 325315 pairs (row 1016), write-side count 512
      last pair to next first pair, less the merges: {22: 1, 24: 1014} (cycles: rows)
      labeler 0: row_done after the last pair, less its merges: {21: 1, 23: 1014}
        row    2:   117.84 measured,  111 counted
        row  600:   462.14 measured,  455 counted
        row 1010:   698.20 measured,  691 counted
      wait grows 0.5758 cycles a row from row 20 to 1013, row cost 443 against a line of 442.4242 cycles (+0.5758)
    640 pixels, 100 merges, 18 pixel clocks: 1080 rows taken, 345600 pairs written, peak write-side count 87
      wait grows -0.0002 cycles a row from row 20 to 1077, row cost 443 against a line of 443.0976 cycles (-0.0976)
    128 pixels, 20 merges, 30 pixel clocks: 1080 rows taken, 69120 pairs written, peak write-side count 411
        row 1079:   678.16 measured,  671 counted
    128 pixels, 20 merges, 29 pixel clocks: 643 rows taken, 41607 pairs written, peak write-side count 512
      overflow at 2240.371 us, after 41603 pairs (row 650), write-side count 512

The cycle count agrees with the RTL at all four points. It keeps or loses the
same frames, its peaks are one or two words high (412 against 411, 89
against 87), and it puts the first overflow two rows early at 640 pixels
(row 1,014 against 1,016) and one row early at 128 (649 against 650). The
measured wait exceeds the counted one by 6.4 to 6.9 cycles, the six edges
of the count plus the write's phase. A row without merges costs 21 cycles
after its last pair instead of 23, because the flattening pass is skipped.

## Rule

The specification now asks for a line period that covers the heaviest row:

    hblank >= ceil((width / 2 + M + 23) * f_pixel / 50 MHz) - width

Every row then finishes within its line, so the wait of a first pair never
grows, and no mask can overflow the bridge. It states that the 512 words do
not absorb a steady excess, and that a shorter blanking needs the cycle
count, as at CEA-861 timing. The summary under "Supported timing" no longer
claims that no mask needs horizontal blanking at any width. That holds at
1920 pixels only. At 75 MHz the cycle count gives the worst legal sequence
130 pixel clocks of blanking at 640 pixels and 34 at 1,024 pixels. The count
rule
"a row's first pair is taken no earlier than `width / 2 + M_y + C` cycles
after the first pair of the row before" was replaced by the rule that
`scripts/merge_backlog.py` already counted, `M_y + C + 1` cycles after the
last pair. `merge_backlog.py` did not change, so its full-width figures
stand (263 and 267 words at CEA-861 timing, 407 words without blanking,
321 pixel clocks for no backlog past a row). `shortest_hblank` in
`tests/top/test_top.py` computes the rule in exact fractions.

| Width, merges | Edge (keeps up, loses) | Before: 690 cycles from zero | After: rule | Cycle count |
|---|---|---|---|---|
| 128, 20 | 30, 29 | 30 | 31 | 30 |
| 640, 100 | 18, 17 | 17, one short | 18 | 18 |

## Runs

The four scenarios run camera 0 with `merge_rows` frames of 1,080 rows at
74.25 MHz beside two short cameras. The 640-pixel runs send one frame, so
each run costs about what `row_budget` did. All four are in CI. They ran
side by side from a clean export of commit 7bdd570 with the new
`test_top.py`, because the testbench and the memory RTL of the working tree
were being edited meanwhile.

| Scenario | Width, merges | Blanking | Result | Bridge peak | Wall time |
|---|---|---|---|---|---|
| `row_budget` | 128, 20 | 31 (rule) | 18 of 18 blocks, no loss | 18 words | 59 s |
| `row_budget_over` | 128, 20 | 29 | both frames lost, `LOSS_CAUSE` 0x8, `LOSS_COUNT` 2 | 511 words | 52 s |
| `row_budget_wide` | 640, 100 | 18 (rule) | 17 of 17 blocks, no loss | 84 words | 58 s |
| `row_budget_wide_over` | 640, 100 | 17 | frame lost, `LOSS_CAUSE` 0x8, `LOSS_COUNT` 1 | 509 words | 65 s |

    top: row_budget_over: phase 0 channel 0: camera frames 0 to 1, 0 blocks expected, 2 lost
    top: row_budget_over: 16 blocks read, 16 expected, 7 testbench checks, 0 failures
    top: row_budget_wide_over: channel 0: line bridge peak 509 of 512 words, red d_new_hit 364 held_hit 0, blue d_new_hit 0 held_hit 0
    top: row_budget: passed in 59 s
    top: row_budget_over: passed in 52 s
    top: row_budget_wide: passed in 58 s
    top: row_budget_wide_over: passed in 65 s

The over-edge runs list their lost frames and the overflow cause, so they
fail unless `LOSS_COUNT`, `LOSS_CAUSE` (exactly 0x8) and the lost state at
the end match, and unless the lost frames leave no block. The bridge peak
is the read side's count, which lags the write side's 512. In these runs the
640-pixel scenarios passed the names `row_budget` and `row_budget_over` to
the testbench, which picks its sequence by name. The testbench now takes all
four names.

The whole CI set of 21 top-level scenarios then ran from the same export,
on a machine loaded by other jobs (load average about 30 on 15 cores). All
passed in 3 min 24 s. The 640-pixel runs took 164 and 158 s, within the
range of the other scenarios, and `no_skip` was still the longest at 198 s.

    top: row_budget_wide: passed in 164 s
    top: row_budget_wide_over: passed in 158 s
    top: no_skip: passed in 198 s
    top: 21 passed, 0 failed

`test_row_budget_rule_is_never_short` checks without a simulation that the
rule is not below either edge, and that the cycle count keeps up at each
edge and overflows one pixel clock below it.

## Not run

The edges were measured at 74.25 MHz without drift, and not at 75 MHz or
other widths and merge counts, where the rule rests on the argument above
and the cycle count. The CI set was not run with the bitstream, and
`make sim-full` was not run, since no full-size scenario changed. The runs
used the committed RTL, not the memory subsystem being edited in the working
tree. The monitor of the evidence runs is not kept in the repository.
