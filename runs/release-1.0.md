# Release 1.0 runs at commit a8d963a

`make release` ran from a clean clone of commit a8d963a, with the Python
packages installed into its own `build/venv`, on the developer machine (15
cores). It runs the full-size simulations, the four-state run, coverage,
the long labeler sweeps, the netlist smoke test and the four seeds side by
side, then packs the committed seed, checks its I/O registers and draws the
placement. It finished in 3,798 s with status 0.

    release: finished in 3798 s with status 0

## Full-size simulations

`make sim-full` ran five Verilator simulations side by side. Every block of
every channel matched the model word for word, timestamp word excepted.

| Scenario | Contents | Blocks matched | Worst last record word after the last pixel | Wall time |
|---|---|---|---|---|
| `full` | three cameras at CEA-861 1080p30, three frames each | 9 of 9 | header 100.0 us | 560 s |
| `acceptance0` | city_day replayed into channel 0, its sensor held, two cameras at CEA timing | 9 of 9 | 164.1 us | 2,056 s |
| `acceptance1` | forest_road replayed into channel 1, its sensor running, two cameras | 9 of 9 | 164.1 us | 2,013 s |
| `acceptance2` | plain_signs replayed into channel 2, its sensor running, two cameras | 9 of 9 | 127.6 us | 2,012 s |
| `deadline` | full tables on all three channels ending within 58 us, replay into channel 2, host reading | 10 of 10 | 291.2 us | 1,256 s |

Each acceptance run first writes three 1920 x 1080 frames into frame slots
0 to 2 through the host port. Every camera sent its frames at 62.20
Mpixel/s sustained (64.80 Mpixel/s within a frame), and replay read 186.5 to
186.7 MB/s over each replayed frame period.

    top: full: camera 0: 64.80 Mpixel/s within a frame, 62.20 Mpixel/s sustained over 3 frames
    top: acceptance0: 9 blocks read, 9 expected, 6 testbench checks, 0 failures
    top: deadline: worst: block 8 (channel 2 replay), last record word 291.2 us and header 291.7 us after the last pixel, 2000 us allowed
    top: deadline: frame ends at 252.072 ms, 3 blocks, last pixels within 51.0 us, to the last header, 342.7 us: replay read 33.6, host write 0.0, record write 280.3, host read 15.0 MB/s, total 329.0 MB/s (82% of 400), 45 refreshes

The worst block of the deadline run took 291.7 us against 1.06 ms in the
specification's derivation and the 2 ms limit. While the three blocks
drained, the SDRAM carried 327 to 336 MB/s (82 to 84 % of its 400 MB/s
peak), most of it record writes. Over a whole replayed frame period it
carried 192.2 to 192.6 MB/s, of which 186.5 to 186.7 MB/s was replay. Note
that the replayed channel's own frame end falls in the replay's vertical
blanking, so replay read only 34 to 36 MB/s while the blocks drained. The
case of two full camera blocks draining while replay reads a frame for the
third channel at its line rate was not run.

## Four-state run, coverage and labeler sweeps

| Run | Result |
|---|---|
| `make xcheck` | no unknown control output after reset, 3 of 3 blocks matched, 395 s |
| `make coverage` | 17 of 17 CI scenarios passed, 97.4 % of lines (1,433 of 1,472), lowest file `replay_pacer.sv` at 91.9 % |
| `make labeler-full` | 17 passed, 449 s |

Coverage is measured with the prototype's pass-through clock gate in place
of the ASIC one, because only there do the registers behind a gate see an
edge with their clock enable low. The ASIC clock gate itself is run by the
CI scenarios, where `channel_enable` counts the gated clock edges. Every RTL
file reaches 90 %:

    top: coverage: rtl/memory/replay_pacer.sv                         79      86    91.9%
    top: coverage: rtl/memory/result_writer.sv                        72      77    93.5%
    top: coverage: rtl/memory/host_memory_port.sv                     43      46    93.5%
    top: coverage: total                                            1433    1472    97.4%

## Netlist smoke test

The `basic` scenario passed on the ECP5 netlist of `tsd_top`, 12 of 12
blocks, in 57.6 min: 36.8 min of Verilator build and 13.6 min of
simulation, beside the other runs.

    netlist: cells: 6576 CCU2C, 173 DP16KD, 39261 LUT4, 99 MULT18X18D, 112 TRELLIS_DPR16X4, 30130 TRELLIS_FF
    top: basic: 12 blocks read, 12 expected, 14 testbench checks, 0 failures

## Place and route on four seeds

All four seeds met every clock, and nextpnr reported no hold or
minimum-delay violation on any of them. The seeds ran with the floorplan,
the static placer and router1, one thread each.

| Clock | Target | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `sdram_clk` | 100 MHz | 113.57 | 118.99 | 125.68 | 124.22 |
| `core_clk` | 50 MHz | 68.17 | 68.44 | 68.28 | 66.42 |
| `usb_clk` | 60 MHz | 85.94 | 84.90 | 89.65 | 85.38 |
| `cam0_pclk` | 75 MHz | 145.90 | 153.63 | 149.25 | 153.23 |
| `cam1_pclk` | 75 MHz | 155.84 | 142.92 | 155.26 | 153.96 |
| `cam2_pclk` | 75 MHz | 157.31 | 158.73 | 155.64 | 162.34 |
| hold | | met | met | met | met |
| time after synthesis | | 3,056 s | 3,274 s | 3,365 s | 2,758 s |

    PASS seed 2 and seed 1 meet every clock
    hold: nextpnr reported no hold or minimum-delay violation

Seed 2 uses 56,540 of 83,640 logic cells (67.6 %), 30,156 flip-flops, 173 of
208 block RAMs, 99 of 156 multipliers, 3 of 4 PLLs and 164 I/O pins. Every
listed clock crossing has its longest routed path below the period of the
faster clock. The largest on seed 2 are:

    crossing u_tsd.core_clk               -> <async>                        9.90 ns, bound  20.00 ns ok (pins to each domain)
    crossing <async>                      -> usb_clk                        8.89 ns, bound  16.67 ns ok (pins to each domain)
    crossing sdram_clk                    -> u_tsd.core_clk                 5.62 ns, bound  10.00 ns ok (sdram_clk to core_clk)
    crossing cam1_pclk                    -> u_tsd.core_clk                 1.21 ns, bound  13.33 ns ok (cam1_pclk to core_clk)

The bitstream of seed 2 packed, and the I/O register check passed on every
camera, SDRAM and USB pin:

    check_io_registers: 83 inputs, 28 outputs and 40 bidirectional pins registered in I/O cells, 1 output DDR cell, 12 pins without registers
    PASS

`doc/figures/placement.png` is the placement of seed 2 from this run.

## Not run

The wider region record of the later change was not built or routed. The
model of the whole design at full size (`make model-full`) is not part of
the release set and was not rerun.
