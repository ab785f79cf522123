# New top-level scenarios and the defects they found

These runs added the CI scenarios for replay loops and underruns, a source
select with a stopped camera, the channel enable, skipped frames and the row
budget, on the working trees between commits 16c6822 and f2ed1ec. Each
scenario was written from the specification. Four of them failed at first,
and each failure led to a fix in the RTL, the test or the specification.

## Replay underrun

`replay_underrun` runs replayed frames whose vertical blanking (100 lines,
452 us) is shorter than the Otsu run, so the front end holds a start of
frame while the replay pacer underruns. The channel was lost twice per
underrun, first for the underrun and then for a frame-length error:

    LOSS_CAUSE reads 0x00000014, 0x10 (replay underrun) expected
    LOSS_COUNT 1 reads 0x4, 0x2 expected

The front end kept the start of frame of the failed attempt in its head
register and began a frame from it once the Otsu run ended, then met the
retry's `vsync` marker inside that frame. It now drops its head word on a
replay underrun, and the scenario passes.

## Channel enable

`channel_enable` counted 22,177 gated clock edges in 1,819 us after the
disabled channel's last block. The clock stops only when the Otsu run of
the last frame ends, about 31,400 core cycles after the last pair, so the
count window opened too early. It now opens 31,400 cycles and 100 us after
the last block is seen, and no edge is counted:

    top: channel_enable: 23 blocks read, 23 expected, 11 testbench checks, 0 failures

## Row budget

The specification gave the fixed cost of a row as at most 64 cycles, and
`row_budget_over` (two pixel clocks below the blanking that 64 cycles
needs) kept up. A sweep of the horizontal blanking on 1080 rows of 20
merges at 128 pixels, and of 100 merges at 640 pixels, found the edge:

| Width | Merges | Blanking kept up | Blanking lost |
|---|---|---|---|
| 128 | 20 | 30 pixel clocks and above | 29 and below |
| 640 | 100 | 18 and above | 17 |

Both edges fit a fixed cost of 23 cycles with the 690 cycles of backlog
that the line bridge absorbs, to within 0.06 cycles a row: the backlog rule
with 23 cycles predicts that 17 pixel clocks still keep up at 100 merges,
one pixel clock short of what the design does. The specification now gives
23 cycles, `row_budget` runs at the 31 pixel clocks that it allows and
`row_budget_over` at 29, where the channel is lost with a bridge overflow.
The checker also expected every channel to end outside the lost state,
which is wrong when the last frame is lost, and now follows the losses.

## Skipped frames

Within the blanking limits no frame can be skipped, because the front end
holds each frame start for the Otsu run, so frame n + 2 starts at least
A + 1.25 ms after frame n ends, and the longest drain is about 1.1 ms.
`skip` (outside CI) shows this with full tables on two channels and a
replay load: no frame was skipped, and the latest header came 651 us after
the last pixel of a frame period of 786 us.

`skip_reset` holds the SDRAM domain in reset for 3 ms. At first every
block that took its slot during the reset was abandoned at full speed and
its bank released, so ten blocks were lost and no frame was skipped:

    FAIL block 7 of phase 0 discarded: has no header of its own (words dead0700 ... dead0707)
    FAIL register SKIP_COUNT 1 reads 0x00000000, 0x4 expected

The result writer now takes no finished bank while the SDRAM domain is in
reset, so the waiting blocks are written after the restart and the frames
that find no drained bank are skipped and counted. Only the block in
progress at the reset is abandoned, as the specification says.

    top: skip_reset: passed in 52 s

## Not reached

Two merge-bypass lines of the labeler (`d_new_hit` and `held_hit`) were not
reached at the top level by any mask tried, including the labeler corner
cases at both pair alignments in `masks`. Whether the labeler unit tests reach
them was not measured, because they run without coverage.
