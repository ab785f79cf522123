# Release 2.0 runs at commit 8713fed

`make release` ran from a clean clone of commit 8713fed, with the Python
packages installed into its own `build/venv`, on the developer machine (15
cores). It runs the full-size simulations, the four-state run, coverage,
the long labeler sweeps, the netlist smoke test and the four seeds side by
side, then packs the committed seed, checks its I/O registers and draws the
placement. Release 2.0 adds the hue and saturation sums to the region
record, which grows to 320 bits, with header version 2 and a ring of 113
slots.

It finished in 7,230 s with status 0.

    release: finished in 7230 s with status 0

The simulations, the four-state run, coverage, the labeler sweeps and the
netlist smoke test all passed. Seeds 2 (committed), 1 and 4 met every clock
with no hold violation, and the bitstream of seed 2 packed and passed the
I/O register check. Seed 3 missed `sdram_clk` by 0.13 ns (98.76 MHz). The
release passes when the committed seed and at least one other meet every
clock, so its status is 0 with seed 3 missed. The pack, I/O check and
placement picture of seed 2 were also run by hand in the same clone with the
same make targets before seed 4 had finished, and gave the same results.

## Full-size simulations

`make sim-full` ran six Verilator simulations side by side. Every block of
every channel matched the model word for word, all ten words of every
record included, timestamp word excepted.

| Scenario | Contents | Blocks matched | Worst header after the last pixel | Wall time |
|---|---|---|---|---|
| `full` | three cameras at CEA-861 1080p30, three frames each | 9 of 9 | 124.7 us | 476 s |
| `acceptance0` | busy_0 replayed into channel 0, its sensor held, two cameras at CEA timing | 9 of 9 | 188.9 us | 1,556 s |
| `acceptance1` | busy_1 replayed into channel 1, its sensor running, two cameras | 9 of 9 | 189.0 us | 1,578 s |
| `acceptance2` | busy_2 replayed into channel 2, its sensor running, two cameras | 9 of 9 | 162.5 us | 1,587 s |
| `deadline` | full tables on all three channels ending within 58 us, replay into channel 2, host reading | 10 of 10 | 369.0 us | 900 s |
| `deadline_line_rate` | full tables on cameras 0 and 1 ending at line 540 of a frame replayed into channel 2 | 10 of 10 | 561.7 us | 870 s |

Each acceptance run first writes three 1920 x 1080 frames of a busy scene
into frame slots 0 to 2 through the host port, and replays them into its
channel beside two cameras at CEA timing. The runner labels the replayed
frames with the model before it simulates, and every frame stays below the
512 labels with hundreds of regions and merges per class:

| Sequence | Red regions | Red merges | Blue regions | Blue merges | Most labels in use |
|---|---|---|---|---|---|
| busy_0 | 304 | 289 | 385 | 337 | 393 |
| busy_1 | 291 | 269 | 354 | 293 | 360 |
| busy_2 | 385 | 323 | 346 | 303 | 391 |

    top: acceptance0: 9 blocks read, 9 expected, 8 testbench checks, 0 failures
    top: full: camera 0: 64.80 Mpixel/s within a frame, 62.20 Mpixel/s sustained over 3 frames
    top: acceptance0: replayed frame period from 496.028 ms, 33333.3 us: replay read 186.7, host write 0.0, record write 2.2, host read 2.2 MB/s, total 191.1 MB/s (48% of 400), 4445 refreshes

Every camera sent its frames at 62.20 Mpixel/s sustained, and replay read
186.5 to 186.7 MB/s over each replayed frame period.

## Record deadline and host wait

| Run | Worst header | Derivation | Limit | SDRAM while the blocks drain | Longest host wait | Time-outs |
|---|---|---|---|---|---|---|
| `deadline` | 369.0 us | 1.49 ms | 2 ms | 328 to 335 MB/s, replay 27 to 29 MB/s | 42.6 us | 0 of 13,477 responses |
| `deadline_line_rate` | 561.7 us | 1.49 ms | 2 ms | 342 to 345 MB/s, replay 193.0 to 195.0 MB/s | 93.6 us | 0 of 13,274 responses |

    top: deadline_line_rate: worst: block 2 (channel 1 camera), last record word 561.5 us and header 561.7 us after the last pixel, 2000 us allowed
    top: deadline_line_rate: frame ends at 236.157 ms, 2 blocks, last pixels within 3.3 us, to the last header, 562.0 us: replay read 195.0, host write 0.0, record write 144.1, host read 5.5 MB/s, total 344.6 MB/s (86% of 400), 75 refreshes
    top: deadline_line_rate: longest host wait: 93.6 us, a memory read at 0x03b7d820 answered at 236.544 ms, 0 of 13274 responses timed out; specification: drain bound 1490 us, longest host wait 1500 us, limit 2000 us, bridge time-out 2185 us

The worst block, with replay reading at its line rate, took 561.7 us against
the drain bound of 1.49 ms in the specification and the 2 ms limit. The
drain bound assumes 70 % of the SDRAM's peak, while the controller carried
85 to 86 % of it. No host response timed out in any run, and the longest
wait for a memory access was 93.6 us, far below the 1.50 ms of the
derivation, because the host's reads in these runs are spread over the
frame and rarely meet a drain at its start. The derivation's worst case (a
host access issued at the moment three full tables start to drain) was
not constructed.

## Four-state run, coverage and labeler sweeps

| Run | Result |
|---|---|
| `make xcheck` | no unknown control output after reset, 3 of 3 blocks matched, 286 s |
| `make coverage` | 18 of 18 CI scenarios passed, 97.4 % of lines (1,442 of 1,480), lowest file `replay_pacer.sv` at 91.9 % |
| `make labeler-full` | 21 passed, 326 s |

    top: coverage: rtl/memory/replay_pacer.sv                         79      86    91.9%
    top: coverage: rtl/memory/host_memory_port.sv                     43      46    93.5%
    top: coverage: rtl/memory/result_writer.sv                        73      77    94.8%
    top: coverage: total                                            1442    1480    97.4%

## Netlist smoke test

The `basic` scenario passed on the ECP5 netlist of `tsd_top`, 12 of 12
blocks, in 47.0 min, 872 s of it simulation, beside the other runs.

    netlist: cells: 6913 CCU2C, 197 DP16KD, 42704 LUT4, 99 MULT18X18D, 128 TRELLIS_DPR16X4, 34540 TRELLIS_FF
    top: basic: 12 blocks read, 12 expected, 18 testbench checks, 0 failures

## Place and route

The seeds ran side by side with the floorplan, the static placer and router1,
one thread each, on the netlist of 197 DP16KD, 99 MULT18X18D, 60,941 logic
cells and 34,566 flip-flops.

| Clock | Target | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `sdram_clk` | 100 MHz | 106.01 | 107.43 | **98.76** | 111.38 |
| `core_clk` | 50 MHz | 60.93 | 63.03 | 65.86 | 60.13 |
| `usb_clk` | 60 MHz | 81.64 | 82.60 | 86.63 | 77.85 |
| `cam0_pclk` | 75 MHz | 147.04 | 151.22 | 139.88 | 144.86 |
| `cam1_pclk` | 75 MHz | 155.55 | 160.00 | 139.37 | 155.18 |
| `cam2_pclk` | 75 MHz | 165.15 | 161.13 | 166.31 | 166.17 |
| hold | | met | met | met | met |
| time after synthesis | | 4,602 s | 5,581 s | 5,640 s | 6,925 s |

       2  met
       1  met
       3  missed
       4  met
    PASS seed 2 and seed 1 meet every clock

    clock                                              achieved   required     slack
    $glbnet$sdram_clk                                 106.01 MHz 100.00 MHz   0.57 ns PASS
    $glbnet$u_tsd.core_clk                             60.93 MHz  50.00 MHz   3.59 ns PASS
    hold: nextpnr reported no hold or minimum-delay violation

Seed 3's failing path runs in the record sink: from its word count, whose
last word now depends on whether the head entry is a header (8 words) or a
record (10), through the controller's word pop and back into the sink's
offset counter, 10.13 ns with 8.29 ns of it routing. In release 1.0 both
entries had 8 words and the count simply wrapped. Seeds 2 and 1 have 0.57
and 0.69 ns of slack on the same clock, and seed 4 has 1.02 ns.

    ERROR: Max frequency for clock               '$glbnet$sdram_clk': 98.76 MHz (FAIL at 100.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source u_tsd.u_memory.u_record_sink.word_last_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    Info: 1.84 ns logic, 8.29 ns routing

Router1 routed seed 2's 253,939 arcs in 3,519 s, against 1,868 s for the
222,663 arcs of release 1.0. `runs/pnr-05-record-change.md` gives the
cause, the wider labeler datapath, and the fix of the drain buses that
brought seed 2 under two hours.

Every listed clock crossing of seed 2 has its longest routed path below the
period of the faster clock. The largest are:

    crossing <async>                      -> usb_clk                       10.39 ns, bound  16.67 ns ok (pins to each domain)
    crossing u_tsd.core_clk               -> <async>                        9.92 ns, bound  20.00 ns ok (pins to each domain)
    crossing sdram_clk                    -> u_tsd.core_clk                 4.93 ns, bound  10.00 ns ok (sdram_clk to core_clk)
    crossing sdram_clk                    -> usb_clk                        4.55 ns, bound  10.00 ns ok (sdram_clk to usb_clk|usb_clkout)

The bitstream of seed 2 packed, and the I/O register check passed on every
camera, SDRAM and USB pin:

    check_io_registers: 83 inputs, 28 outputs and 40 bidirectional pins registered in I/O cells, 1 output DDR cell, 12 pins without registers
    PASS

`doc/figures/placement.png` is the placement of seed 2 from this run.

The pins, banks, I/O standards and clock constraints are those of release
1.0: `fpga/tsd.lpf` is the same file at a8d963a and 8713fed
(`git diff a8d963a 8713fed -- fpga/tsd.lpf` is empty, SHA-256 964b4ffc...).
The floorplan keeps every unit's columns. Each class pipeline now fills
the 28 block RAM sites that release 1.0 reserved for it.

## Against release 1.0

| Figure | Release 1.0 (a8d963a) | Release 2.0 (8713fed) |
|---|---|---|
| region record | 256 bits | 320 bits |
| logic cells | 56,540 (67.6 %) | 60,941 (72.9 %) |
| flip-flops | 30,156 | 34,566 |
| block RAMs | 173 of 208 | 197 of 208 |
| multipliers | 99 of 156 | 99 of 156 |
| `sdram_clk`, seeds 2, 1, 3, 4 | 113.57, 118.99, 125.68, 124.22 MHz | 106.01, 107.43, **98.76**, 111.38 MHz |
| `core_clk`, seeds 2, 1, 3, 4 | 68.17, 68.44, 68.28, 66.42 MHz | 60.93, 63.03, 65.86, 60.13 MHz |
| `usb_clk`, seeds 2, 1, 3, 4 | 85.94, 84.90, 89.65, 85.38 MHz | 81.64, 82.60, 86.63, 77.85 MHz |
| `cam0_pclk`, seeds 2, 1, 3, 4 | 145.90, 153.63, 149.25, 153.23 MHz | 147.04, 151.22, 139.88, 144.86 MHz |
| `cam1_pclk`, seeds 2, 1, 3, 4 | 155.84, 142.92, 155.26, 153.96 MHz | 155.55, 160.00, 139.37, 155.18 MHz |
| `cam2_pclk`, seeds 2, 1, 3, 4 | 157.31, 158.73, 155.64, 162.34 MHz | 165.15, 161.13, 166.31, 166.17 MHz |
| place and route of seed 2 after synthesis | 3,056 s | 4,602 s |
| worst record deadline, all three channels | 291.7 us | 369.0 us |
| worst record deadline, replay at its line rate | 448.8 us (`runs/sim-05-deadline-line-rate.md`) | 561.7 us |
| acceptance | 27 of 27 blocks, channel 2 with 2 or 3 regions a frame | 27 of 27 blocks, 291 to 385 regions per class and frame on every channel |
| line coverage | 97.4 % | 97.4 % |
| CI duration | 2,902 s (a9dd2ff), 3,017 s in a clean clone | not measured on this commit |
| `make release` | 3,798 s, status 0 | 7,230 s, status 0 (seed 3 missed) |

## Not run

The CI set was not run as a whole on commit 8713fed. Its parts were: the
18 CI scenarios under coverage in this release run, and the lint, model,
labeler, pin and clock-enable tests at commit 8d9dedb, which changes only
the file list of the clock-enable check. That check had failed on 8713fed,
because its list lacked the new shared delay line. The planted-fault run
caught 8 of 8 faults at 8d9dedb. The model of the
whole design at full size (`make model-full`) is not part of the release
set and was not rerun.

