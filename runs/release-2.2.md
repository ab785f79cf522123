# Release 2.2 runs at commit 98364bd

`make release` ran from a clean clone of commit 98364bd, with the Python
packages installed into its own `build/venv`, on the developer machine (15
cores). Release 2.2 keeps the record format, the pins, the clocks and the
floorplan of release 2.1. It takes the controller's word pop off the memory
subsystem's long paths, writes the record sink from one next-state block
with a registered write word (`runs/pnr-08-memory-margin.md`), checks the
sink's outputs against their definition in every top-level scenario
(`runs/sim-08-sink-checks.md`), and restates the row-time rule of the
specification (`runs/sim-09-keep-up.md`).

The run started at 22:30 with no other job on the machine. Every simulation,
the four-state run, coverage, the labeler sweeps and the netlist smoke test
passed. Its place and route of the four seeds had not finished when this
record was written, so the release did not complete: the seeds were still in
router1 after about 3,600 s, seed 2 with 47,509 wires overused, and the work
had to land before they could end. Its pack, I/O register check and
placement picture did not run either. The place-and-route figures of this
record come from `make pnr-seeds` on the RTL of commit 036546a
(`runs/pnr-08-memory-margin.md`), which differs from 98364bd only in how the
record sink writes two word selects (38aaea4). Both versions of the sink are
proved equal to the release 2.1 sink in every cycle, but their netlists
differ, so those figures are not the figures of 98364bd.

    top: coverage: total                                            1465    1506    97.3%
    netlist: passed in 56.1 min
    Info:     427000 |    93406     328534 |  420   580 |     47509|      29.36    3661.61|

Two earlier attempts were stopped. The first, at e341f96, failed in the
floorplan script on every seed, and the second, at 3bf81e5, ran with a logic
region for the memory subsystem that slowed routing about fourfold.
`runs/pnr-08-memory-margin.md` keeps both. `.ci/run` was not run on 98364bd
in this session. Each of its attempts beside the release runs was stopped
with them, and the release left no time for a run alone, so the CI duration
of this commit is not measured here.

## Full-size simulations

| Scenario | Contents | Blocks matched | Worst header after the last pixel | Wall time |
|---|---|---|---|---|
| `full` | three cameras at CEA-861 1080p30, three frames each | 9 of 9 | 124.7 us | 697 s |
| `acceptance0` | busy_0 replayed into channel 0, its sensor held, two cameras at CEA timing | 9 of 9 | 188.9 us | 2,257 s |
| `acceptance1` | busy_1 replayed into channel 1, its sensor running, two cameras | 9 of 9 | 189.0 us | 2,307 s |
| `acceptance2` | busy_2 replayed into channel 2, its sensor running, two cameras | 9 of 9 | 162.5 us | 2,262 s |
| `deadline` | full tables on all three channels ending within 58 us, replay into channel 2, host reading | 10 of 10 | 369.0 us | 1,368 s |
| `deadline_line_rate` | full tables on cameras 0 and 1 ending at line 540 of a frame replayed into channel 2 | 10 of 10 | 561.7 us | 1,363 s |
| `host_wait_drain` | full tables on all three cameras ending within 15 us, replay at its line rate, host read and write at each drain start | 9 of 9 | 852.8 us | 878 s |
| `merge_comb` | the densest legal merge comb at 1920 x 1080 on all three cameras at CEA timing, both classes | 9 of 9 | | 697 s |

    top: full: camera 0: 64.80 Mpixel/s within a frame, 62.20 Mpixel/s sustained over 3 frames
    top: host_wait_drain: worst: block 2 (channel 1 camera), last record word 851.9 us and header 852.8 us after the last pixel, 2000 us allowed
    top: deadline_line_rate: longest host wait: 93.6 us, a memory read at 0x03b7d820 answered at 236.544 ms, 0 of 13274 responses timed out
    top: merge_comb: channel 0: at most 511 merges in a row, 183960 in the frame, legal, line bridge peak 258 words against 263 counted

Every figure matches release 2.1. The record sink hands the controller the
same word and flag in every cycle as before (the miter of
`runs/pnr-08-memory-margin.md`), and the controller issues the same
commands, so the simulations see the same SDRAM traffic. The host accesses
issued at the drain starts of `host_wait_drain` again waited 68.8, 45.4 and
69.6 us, and the longest host wait of any run is 93.6 us.

## Four-state run, coverage, labeler sweeps and netlist

| Run | Result |
|---|---|
| `make xcheck` | RTL in Icarus, no unknown control output after reset, 3 of 3 blocks matched, 155 s |
| `make coverage` | 21 of 21 CI scenarios passed, 97.3 % of lines (1,465 of 1,506), lowest file `replay_pacer.sv` at 91.9 % |
| `make labeler-full` | 21 passed, 433 s |
| `make netlist-smoke` | `basic` passed on the ECP5 netlist of `tsd_top`, 56.1 min |

    top: coverage: rtl/memory/record_sink.sv                          51      52    98.1%
    top: coverage: rtl/memory/sdram_controller.sv                     82      83    98.8%
    top: coverage: total                                            1465    1506    97.3%
    netlist: cells: 6934 CCU2C, 197 DP16KD, 43325 LUT4, 98 MULT18X18D, 128 TRELLIS_DPR16X4, 33975 TRELLIS_FF

## Place and route

The release run's seeds were placed and routed with the floorplan, the
static placer and router1, one thread each, on the netlist of 197 DP16KD,
98 MULT18X18D, 61,614 logic cells and 34,001 flip-flops, and did not finish.
Their placer estimates of `sdram_clk` were 88.63, 102.74, 98.42 and 84.01
MHz on seeds 2, 1, 3 and 4. The table gives the four-seed run at 036546a,
on a netlist of 61,597 logic cells and 34,001 flip-flops, which ran beside
simulations and a release attempt.

| Clock | Target | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `sdram_clk` | 100 MHz | 123.69 (1.91 ns) | 122.40 (1.83 ns) | 123.17 (1.88 ns) | 121.58 (1.77 ns) |
| `core_clk` | 50 MHz | 61.61 | 67.66 | 69.94 | 65.89 |
| `usb_clk` | 60 MHz | 85.62 | 83.50 | 84.29 | 82.93 |
| `cam0_pclk` | 75 MHz | 152.51 | 151.17 | 143.64 | 139.16 |
| `cam1_pclk` | 75 MHz | 160.49 | 153.12 | 154.80 | 157.95 |
| `cam2_pclk` | 75 MHz | 156.08 | 161.92 | 150.53 | 153.59 |
| hold | | met | met | met | met |
| router1 | | 8,022 s | 4,821 s | 4,976 s | 4,800 s |

    PASS seed 2 and seed 1 meet every clock
    crossing u_tsd.core_clk               -> <async>                       10.16 ns, bound  20.00 ns ok (pins to each domain)
    crossing sdram_clk                    -> u_tsd.core_clk                 6.19 ns, bound  10.00 ns ok (sdram_clk to core_clk)

Every seed meets `sdram_clk` with more than the 1 ns aimed at, and every
listed crossing has its longest routed path below the period of the faster
clock. Router1 took longer than in release 2.1 on every seed, and seed 2
spent most of its 8,022 s with about 20,000 wires overused. The machine
carried a load of 15 to 19 on 15 cores for most of that run, so the times
are not comparable with release 2.1's. The release run's seed 2, with only
the release's own simulations beside it, was no faster: it had 47,509 wires
overused after 3,662 s, where seed 2 of 036546a had 34,006 after 3,561 s. The floorplan output
of the release run is in `doc/floorplan.rst`. `fpga/tsd.lpf` and
`fpga/floorplan.py` are unchanged since release 2.1.

## Against release 2.1

| Figure | Release 2.1 (b88a6a9) | Release 2.2 (98364bd, place and route at 036546a) |
|---|---|---|
| logic cells | 60,973 (72.9 %) | 61,614 (73.7 %), 61,597 at 036546a |
| flip-flops | 33,953 | 34,001 |
| block RAMs | 197 of 208 | 197 of 208 |
| multipliers | 99 of 156 | 98 of 156 |
| `sdram_clk`, seeds 2, 1, 3, 4 | 109.47, 113.66, 111.82, 102.05 MHz | 123.69, 122.40, 123.17, 121.58 MHz |
| `sdram_clk` slack, seeds 2, 1, 3, 4 | 0.86, 1.20, 1.06, 0.20 ns | 1.91, 1.83, 1.88, 1.77 ns |
| `core_clk`, seeds 2, 1, 3, 4 | 66.83, 67.02, 69.24, 70.61 MHz | 61.61, 67.66, 69.94, 65.89 MHz |
| `usb_clk`, seeds 2, 1, 3, 4 | 82.84, 78.61, 83.42, 84.39 MHz | 85.62, 83.50, 84.29, 82.93 MHz |
| pixel clocks, lowest of any seed | 134.86 MHz | 139.16 MHz |
| hold, every seed | met | met |
| router1, seeds 2, 1, 3, 4 | 3,155, 4,697, 4,118, 4,220 s | 8,022, 4,821, 4,976, 4,800 s (under a load of 15 to 19) |
| memory subsystem out of context, `sdram_clk` at 133 MHz | 131.15 MHz (seed 2) | 153.66 MHz (seed 2), 143.47 to 153.66 MHz on seeds 1 to 4 |
| worst record deadline | 852.8 us (`host_wait_drain`) | 852.8 us (`host_wait_drain`) |
| longest host wait | 93.6 us (`deadline_line_rate`) | 93.6 us (`deadline_line_rate`) |
| line coverage | 97.3 % (1,458 of 1,499) | 97.3 % (1,465 of 1,506) |
| CI scenarios | 19 | 21 |
| planted faults caught | 9, 2 equivalent | 10, 2 equivalent |
| netlist smoke test | 45.7 min | 56.1 min |
| CI duration | 4,760 s, beside the release run | not measured |
| `make release` | 6,328 s, status 0 | did not finish (place and route) |

## Not run

The release's place and route, pack, I/O register check and placement
picture did not finish, and `.ci/run` was not run on 98364bd. The model of
the whole design at full size (`make model-full`) is not part of the release
set and was not rerun.
