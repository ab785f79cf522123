# Record deadline with replay at its line rate

The `deadline` run of the release ends all three full tables within two
lines, one of them on the replayed channel, so the replayed frame's own end
puts the replay reader into its vertical blanking while the blocks drain.
It read only 34 to 36 MB/s in those windows, and the case of two full camera
blocks draining while replay reads for the third channel at its line rate
was not run.

`deadline_line_rate` covers that case. It is `deadline` with one change:
the testbench releases cameras 0 and 1 so that their frames end at line 540
of the next replayed frame on channel 2. The run was made with
`python3 tests/top/test_top.py deadline_line_rate` on the working tree after
commit a9dd2ff, whose RTL is that of the release commit a8d963a. Only the
testbench and its script differ. It took 999 s of wall time after a build of
645 s.

## Result

All ten blocks matched the model (three per camera, four replayed), every
block with 512 red and 512 blue records. Each camera frame end had both
camera tables within 5 us and replay reading at its line rate through the
whole drain.

| Camera frame end | Last pixels within | Header after last pixel (ch 0, ch 1) | Drain window | Replay read | Record write | Host read | Total |
|---|---|---|---|---|---|---|---|
| 202.820 ms | 1.7 us | 217.1, 448.0 us | 449.7 us | 193.8 MB/s | 144.7 MB/s | 5.2 MB/s | 343.7 MB/s |
| 236.157 ms | 3.3 us | 219.6, 448.8 us | 452.1 us | 193.9 MB/s | 144.2 MB/s | 6.0 MB/s | 344.1 MB/s |
| 269.494 ms | 5.0 us | 219.7, 443.0 us | 448.0 us | 193.9 MB/s | 144.9 MB/s | 4.6 MB/s | 343.5 MB/s |

    top: deadline_line_rate: worst: block 5 (channel 1 camera), last record word 447.9 us and header 448.8 us after the last pixel, 2000 us allowed
    top: deadline_line_rate: frame ends at 236.157 ms, 2 blocks, last pixels within 3.3 us, to the last header, 452.1 us: replay read 193.9, host write 0.0, record write 144.2, host read 6.0 MB/s, total 344.1 MB/s (86% of 400), 60 refreshes
    top: deadline_line_rate: replayed frame period from 218.789 ms, 33333.3 us: replay read 186.6, host write 0.0, record write 3.0, host read 3.0 MB/s, total 192.5 MB/s (48% of 400), 4444 refreshes
    top: deadline_line_rate: passed in 999 s

Replay read 193.8 to 193.9 MB/s in the drain windows, its rate over active
lines (194.4 MB/s), and the records took 144 MB/s of what was left. The
worst header came 448.8 us after the last pixel, against 0.70 ms for two
blocks (65,600 bytes) at the 93.4 MB/s that the specification leaves for
records with replay running, and against the 2 ms limit. The replayed
frames, which end in the replay's blanking, each drained in 99.7 us.

| Run | Drain with | Worst header |
|---|---|---|
| `deadline` (release) | three full blocks, replay in its blanking (34 to 36 MB/s) | 291.7 us |
| `deadline_line_rate` | two full blocks, replay at its line rate (194 MB/s) | 448.8 us |

## Checks

The report now fails a frame end of the planned channels unless every table
is full, the last pixels lie within five lines, the host reads and, for this
scenario, replay reads above 90 % of its line rate. The checker self-test
feeds both scenarios made-up runs with each of these faults (replay slowed
to 1.9 MB/s, a table of 511 regions, frames 1 ms apart, a late or early
header, a wrong timestamp mapping), and each is rejected.

## Not run

The run was not repeated from a clean checkout, and the three-block case
with replay at its line rate cannot occur, because replay feeds one of the
three channels and its own frame end is followed by its blanking.
