# Top-level simulations at commit f473754

These runs were made with `make sim-full`, `make xcheck` and
`make coverage` at commit f473754, on the developer machine with other runs
beside them.

## Full-size run

Three 1920 x 1080 frames of a generated scene per camera, all three cameras
at CEA-861 1080p30 timing (74.25 MHz with drift, 2200 x 1125), in one
Verilator simulation. All nine blocks matched the model word for word
(timestamp word excepted), channel 2 with a full table of 512 red and 512
blue regions. The simulation took 312 s.

| Camera | Rate within a frame | Sustained over 3 frames |
|---|---|---|
| 0 | 64.80 Mpixel/s | 62.20 Mpixel/s |
| 1 | 64.80 Mpixel/s | 62.20 Mpixel/s |
| 2 | 64.79 Mpixel/s | 62.20 Mpixel/s |

The time from the last pixel of a frame to the `frame_done` pulse, which
follows the header write and so bounds the time to the last record word,
was 24.1 to 100.0 us against the 2 ms limit. Blocks of channel 2 (1,024
records each) took the longest:

    top: full: block 2: camera 2 frame 0, header written 99.9 us after the last pixel
    top: full: block 6: camera 0 frame 2, header written 24.1 us after the last pixel
    top: full: 9 blocks read, 9 expected, 5 testbench checks, 0 failures

No replay traffic ran beside these blocks, so the worst case of the
specification (three full blocks with replay running) is bounded by its
derivation, not by this run.

## Four-state run

One 128 x 8 frame per camera in Icarus on the netlist that yosys writes
after elaborating the RTL. No control output of `tsd_top` was X or Z after
reset, and all three blocks matched the model. The run before the fix in
f473754 had found `usb_data_out` unknown for three samples while its enable
was high: the bridge drove a queue entry that was never written.

    top: xcheck: 3 blocks read, 3 expected, 6 testbench checks, 0 failures

## Line coverage

The CI scenarios with Verilator line coverage reached 95.2 % (1,286 of 1,351
points) against the 90 % target. One file is below the target:

    top: coverage: rtl/memory/replay_pacer.sv                         65      83    78.3%  below target
    top: coverage: total                                            1286    1351    95.2%

Its uncovered lines are the loop, the stop inside a frame and the underrun
retry, which no scenario drives yet. The `make coverage` target failed at
this commit only because its runner counted the expected failure of the
`sdram_reset` scenario as a failure; that was fixed in the commit after.
