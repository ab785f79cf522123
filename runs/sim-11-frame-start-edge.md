# Pixel clock edge that starts a frame

The specification now says when a frame starts for the channel, and this
run fixed which pixel clock edge that is at the pins. The scenario
`stopped_clock` was run on fc944c0 with its clock stop moved to line 0 of
frame 2 on camera 1, at pixel k. The camera model drives pixel k and stops
the clock before the edge that samples it, for 200 us, longer than the
clock time-out. The testbench registers the pins once, as the I/O cells do.

| k (pixel on the pins at the stop) | `FRAME_COUNT` of channel 1 | header word 1 of frames 3 and 4 | Result |
|---|---|---|---|
| 4 | 4 | 3, 4 | frame not counted |
| 5 | 4 | 3, 4 | frame not counted |
| 6 | 5 | 4, 5 | frame counted, scenario passes |

The `stopped_clock` checks expect the frame to count, so k = 4 and 5
failed with lines such as:

```
FAIL phase 0 channel 1 block 2 (ring 9, frame 3): 1 words differ: word 1: 00000004 expected, 00000003 read
FAIL register FRAME_COUNT 1 reads 0x00000004, 0x5 expected under mask 0xffffffff
```

The first pair reaches the line bridge on the edge at which the I/O cells
sample the sixth pixel. At the ports of `tsd_top`, one register later, that
edge samples the fifth. The same count follows from `camera_capture.sv`.
The pair's second pixel, sampled by the I/O cells on the second edge, passes
the second pin register, the pair register and the write register, and the
FIFO write follows on the fourth edge after that, the sixth of the line. The
specification states both edges.

The edited scenario was not committed, and a camera reset in the first
pixels of a frame was not run.
