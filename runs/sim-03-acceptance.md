# Full-size acceptance and record deadline runs

These runs were made with
`python3 tests/top/test_top.py acceptance0 acceptance1 acceptance2 deadline`
on the working tree after commit 16c6822, on the developer machine (15
cores) with other runs beside them. The tree also held uncommitted RTL
changes that were still in progress, so the four simulations share one
build of that moment (`sim_ca65f88da0766cfb`). A release needs them again
from a clean checkout, which it got at commit a8d963a
(`runs/release-1.0.md`).

## Acceptance

Each acceptance scenario writes three 1920 x 1080 frames of one sequence
into frame slots 0 to 2 with host memory writes through the USB bridge
model, 152 ms of simulated time per frame (40.9 MB/s). It then selects
replay on its channel, starts the other two cameras at CEA-861 1080p30
timing (74.25 MHz, 100 to 200 ppm triangular drift) and replays the three
frames. Every block of every channel matched the model word for word,
timestamp word excepted, and every final register matched.

| Scenario | Replayed into | Its sensor | Other cameras | Blocks matched | Simulated | Wall time |
|---|---|---|---|---|---|---|
| acceptance0 | city_day, channel 0 | held in reset | forest_road, dusk | 9 of 9 | 581 ms | 1,762 s |
| acceptance1 | forest_road, channel 1 | running (cluttered) | city_day, dusk | 9 of 9 | 567 ms | 1,691 s |
| acceptance2 | plain_signs, channel 2 | running (blue_sky) | city_day, forest_road | 9 of 9 | 565 ms | 1,709 s |

Each camera sent its three frames at 62.20 Mpixel/s, the running sensor of
the replayed channel included, and its frames were ignored as the
specification requires. Over each replayed frame period the replay read
186.5 to 186.7 MB/s. The slowest block was a full dusk table (512 and 512
regions, both classes overflowing) on a camera channel:

    top: acceptance0: block 2: channel 0 replay frame 1, 135 red and 146 blue records, last record word 81.4 us, header 87.3 us after the last pixel
    top: acceptance0: worst: block 1 (channel 2 camera), last record word 164.1 us and header 164.2 us after the last pixel, 2000 us allowed
    top: acceptance1: replayed frame period from 496.323 ms, 33333.3 us: replay read 186.7, host write 0.0, record write 1.6, host read 1.6 MB/s, total 189.9 MB/s (47% of 400), 4446 refreshes
    top: acceptance1: 9 blocks read, 9 expected, 6 testbench checks, 0 failures

## Record deadline

Cameras 0 and 1 and the replay into channel 2 all send the generated
`full_table` scene, which gives exactly 512 red and 512 blue regions with no
overflow and no dropped run in the model. One frame slot is loaded and
replayed four times in a loop. The testbench releases the two sensors so
that their frames end two lines (59 us) before the replayed frame, which
they did to within 8 us, and the host reads the ring throughout. The run took 288 ms of simulated time and
938 s of wall time, and all ten blocks matched.

| Frame end | Last pixels within | Header after last pixel (ch 0, ch 1, ch 2 replay) | Drain window | Replay read | Record write | Host read | Total |
|---|---|---|---|---|---|---|---|
| 185.398 ms | 57.6 us | 132.0, 238.3, 287.3 us | 344.9 us | 33.8 MB/s | 278.5 MB/s | 14.9 MB/s | 327.2 MB/s |
| 218.735 ms | 54.3 us | 130.8, 232.9, 289.1 us | 343.4 us | 36.2 MB/s | 284.4 MB/s | 15.0 MB/s | 335.6 MB/s |
| 252.072 ms | 51.0 us | 128.8, 231.7, 291.7 us | 342.7 us | 33.6 MB/s | 280.3 MB/s | 15.0 MB/s | 329.0 MB/s |

The drain window runs from the first last pixel to the last header. The
last record word of every block landed 0.1 to 0.5 us before its header.
The worst block took 291.7 us, against 1.06 ms in the specification's
derivation (98,400 bytes at the 93.4 MB/s left with replay running) and its
drain bound of 1.11 ms, and against the 2 ms limit.

Over a whole replayed frame period the SDRAM carried 186.5 to 186.7 MB/s of
replay reads, 2.8 to 3.0 MB/s of record writes and 3.0 MB/s of host reads,
192.2 to 192.6 MB/s in all (48 % of 400 MB/s), with 4,444 to 4,445 refreshes.

    top: deadline: block 8: channel 2 replay frame 3, 512 red and 512 blue records, last record word 291.2 us, header 291.7 us after the last pixel
    top: deadline: worst: block 8 (channel 2 replay), last record word 291.2 us and header 291.7 us after the last pixel, 2000 us allowed
    top: deadline: frame ends at 252.072 ms, 3 blocks, last pixels within 51.0 us, to the last header, 342.7 us: replay read 33.6, host write 0.0, record write 280.3, host read 15.0 MB/s, total 329.0 MB/s (82% of 400), 45 refreshes
    top: deadline: replayed frame period from 218.789 ms, 33333.3 us: replay read 186.6, host write 0.0, record write 2.9, host read 3.0 MB/s, total 192.5 MB/s (48% of 400), 4444 refreshes

The margin is wider than the derivation because the derivation reserves
186.6 MB/s for replay through the whole drain. When the replayed frame ends
with the others, its reader fetches the rest of that frame and the first
line of the next one and then waits out the 45 lines of vertical blanking,
so it read only 34 to 36 MB/s in the window and the writer took 278 to
284 MB/s. With the replayed channel among the three, replay at the line rate
through the whole drain of three full blocks cannot occur.

## Failed trial

A first trial of these scenarios at 128 x 24 failed in both replayed
channels with lost frames (`LOSS_CAUSE` replay underrun and frame length)
and an assertion on the Otsu bins. The task had
left `REPLAY_TIMING` at its reset value, so the short frames were replayed
with 45 lines of vertical blanking (266 us), less than the Otsu engine's run.
Each frame after the first underran once and was retried. The task now
writes `REPLAY_TIMING` before the select, as the CI replay scenario does.

## Checks seen to fail

The checks were each run once on a bad input. The deadline run's output
with 1.8 ms added to one header time failed with
`block 8: header 2091.7 us after the last pixel, 0 to 2000 us allowed`, and
the acceptance0 output with one record bit flipped failed with
`1 words differ: word 17: 17800000 expected, 17800100 read`. The 128 x 24
trial of `deadline` failed its premise with `full tables False`, because
those frames hold 128 regions per class. A grid of 511 regions per class
fails the scene test, and one of 513 overflows both tables in the model.

## Not checked

The last pixel of a replayed frame is not seen at a pin. It is placed from
the header timestamp and the pacing, and the same mapping puts every
camera frame's first pixel 0.15 to 0.16 us after the pins. The traffic is
sampled every 10 us, so a drain window's rates are uncertain by about
10 us at each end (3 % of a 343 us window), and the counts are column
accesses, with activates and precharges not counted as bytes. Two full camera
blocks draining while the replay reads its next frame at the line rate (the
replayed frame ending 45 lines earlier) was not run.
