# Release 2.2 runs at commit 0a8183e

`make release` ran from a clean clone of commit 0a8183e, with the Python
packages installed into its own `build/venv`, on the developer machine (15
cores), with no other job beside it. Release 2.2 keeps the record format,
the pins, the clocks and the floorplan of release 2.1. It takes the
controller's word pop off the memory subsystem's long paths, writes the
record sink from one next-state block with a registered write word
(`runs/pnr-08-memory-margin.md`), checks the sink's outputs against their
definition in every top-level scenario (`runs/sim-08-sink-checks.md`), and
restates the row-time rule of the specification (`runs/sim-09-keep-up.md`).

It finished in 6,755 s with status 0. Every simulation, the four-state run,
coverage, the labeler sweeps and the netlist smoke test passed. All four
seeds met every clock with no hold violation, and `sdram_clk` had 2.01 to
2.36 ns of slack. The bitstream of seed 2 packed and passed the I/O register
check, and `doc/figures/placement.png` is its placement.

    release: finished in 6755 s with status 0
    PASS seed 2 and seed 1 meet every clock
    check_io_registers: reading build/fpga/seed2/fpga_top_routed.json
    PASS

Commit 0a8183e has the RTL, constraints and flow settings of 98364bd. The
commits between them change documents, run records and the test script
only. A first release run at 98364bd passed every simulation and check but
was stopped while its seeds were still routing, seed 2 with 47,509 wires
overused after 3,662 s of router1, so its place and route, pack, I/O check
and placement picture never ran. Two earlier attempts were stopped as well.
The one at e341f96 failed in the floorplan script on every seed, and the one
at 3bf81e5 ran with a logic region for the memory subsystem that slowed
routing about fourfold. `runs/pnr-08-memory-margin.md` keeps both.

## CI duration

`.ci/run` ran twice on a clean clone of 0a8183e. The first run, started
after every other job had been stopped, passed in 8,212 s, and only its
duration and status were kept. The second ran alone after the release, with
an empty HOME, and passed in 6,610 s. Its place and route of seed 2 gave
the release's `sdram_clk` figure again, after 5,441 s of router1.

    ci-bitstream: seed 2 placed, routed, packed and checked in 6597 s
    test: CI set passed in 6597 s
    ci: rc 0 in 6610 s

A third run, on commit 63359dc (documents only against 0a8183e), ran on a
replacement machine of the same kind with the same tool versions, with an
empty HOME and four out-of-context runs beside it in its first minutes. It
passed in 3,928 s. Seed 2 gave the same `sdram_clk` figure after 3,330 s of
router1, so the router's time depends on the machine.

    Info: Max frequency for clock               '$glbnet$sdram_clk': 125.09 MHz (PASS at 100.00 MHz)
    ci-bitstream: seed 2 placed, routed, packed and checked in 3923 s
    ci: rc 0 in 3928 s

Most of the time is the place and route of the committed seed in
`make ci-bitstream`, which runs on one core while the simulations and checks
finish beside it.

## Full-size simulations

| Scenario | Contents | Blocks matched | Worst header after the last pixel | Wall time |
|---|---|---|---|---|
| `full` | three cameras at CEA-861 1080p30, three frames each | 9 of 9 | 124.7 us | 409 s |
| `acceptance0` | busy_0 replayed into channel 0, its sensor held, two cameras at CEA timing | 9 of 9 | 188.9 us | 1,447 s |
| `acceptance1` | busy_1 replayed into channel 1, its sensor running, two cameras | 9 of 9 | 189.0 us | 1,435 s |
| `acceptance2` | busy_2 replayed into channel 2, its sensor running, two cameras | 9 of 9 | 162.5 us | 1,425 s |
| `deadline` | full tables on all three channels ending within 58 us, replay into channel 2, host reading | 10 of 10 | 369.0 us | 886 s |
| `deadline_line_rate` | full tables on cameras 0 and 1 ending at line 540 of a frame replayed into channel 2 | 10 of 10 | 561.7 us | 880 s |
| `host_wait_drain` | full tables on all three cameras ending within 15 us, replay at its line rate, host read and write at each drain start | 9 of 9 | 852.8 us | 520 s |
| `merge_comb` | the densest legal merge comb at 1920 x 1080 on all three cameras at CEA timing, both classes | 9 of 9 | | 418 s |

    top: full: camera 0: 64.80 Mpixel/s within a frame, 62.20 Mpixel/s sustained over 3 frames
    top: host_wait_drain: worst: block 2 (channel 1 camera), last record word 851.9 us and header 852.8 us after the last pixel, 2000 us allowed
    top: deadline_line_rate: longest host wait: 93.6 us, a memory read at 0x03b7d820 answered at 236.544 ms, 0 of 13274 responses timed out
    top: merge_comb: channel 0: at most 511 merges in a row, 183960 in the frame, legal, line bridge peak 258 words against 263 counted

Every figure matches release 2.1. The record sink hands the controller the
same word and flag in every cycle as before (the miter of
`runs/pnr-08-memory-margin.md`), and the controller issues the same
commands, so the simulations see the same SDRAM traffic. The host accesses
issued at the drain starts of `host_wait_drain` again waited 68.8, 45.4 and
69.6 us, and the longest host wait of any run is 93.6 us. Release 2.1 ran
beside a CI run and this release alone, so the wall times are shorter.

## Four-state run, coverage, labeler sweeps and netlist

| Run | Result |
|---|---|
| `make xcheck` | RTL in Icarus, no unknown control output after reset, 3 of 3 blocks matched, 62 s |
| `make coverage` | 21 of 21 CI scenarios passed, 97.3 % of lines (1,465 of 1,506), lowest file `replay_pacer.sv` at 91.9 % |
| `make labeler-full` | 21 passed, 257 s |
| `make netlist-smoke` | `basic` passed on the ECP5 netlist of `tsd_top`, 33.7 min |

    top: coverage: rtl/memory/record_sink.sv                          51      52    98.1%
    top: coverage: rtl/memory/sdram_controller.sv                     82      83    98.8%
    top: coverage: total                                            1465    1506    97.3%
    netlist: cells: 6934 CCU2C, 197 DP16KD, 43325 LUT4, 98 MULT18X18D, 128 TRELLIS_DPR16X4, 33975 TRELLIS_FF

## Place and route

The four seeds were placed and routed side by side with the floorplan, the
static placer and router1, one thread each, on 61,614 logic cells (73.7 %),
34,001 flip-flops, 197 of 208 DP16KD, 98 of 156 MULT18X18D and 3 of 4 PLLs.

| Clock | Target | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `sdram_clk` | 100 MHz | 125.09 (2.01 ns) | 126.82 (2.11 ns) | 130.87 (2.36 ns) | 130.92 (2.36 ns) |
| `core_clk` | 50 MHz | 68.60 | 64.29 | 64.39 | 66.26 |
| `usb_clk` | 60 MHz | 84.36 | 78.60 | 81.06 | 83.18 |
| `cam0_pclk` | 75 MHz | 147.38 | 163.40 | 153.19 | 148.57 |
| `cam1_pclk` | 75 MHz | 164.39 | 163.72 | 147.30 | 162.58 |
| `cam2_pclk` | 75 MHz | 155.13 | 163.37 | 154.15 | 164.10 |
| hold | | met | met | met | met |
| router1 | | 5,337 s | 5,611 s | 5,634 s | 5,309 s |

    Info: Max frequency for clock               '$glbnet$sdram_clk': 125.09 MHz (PASS at 100.00 MHz)
    Info: Router1 time 5336.59s
    hold: nextpnr reported no hold or minimum-delay violation
    crossing u_tsd.core_clk               -> <async>                       10.56 ns, bound  20.00 ns ok (pins to each domain)
    crossing sdram_clk                    -> u_tsd.core_clk                 5.92 ns, bound  10.00 ns ok (sdram_clk to core_clk)

Every seed meets `sdram_clk` with more than the 1 ns aimed at, and every
listed crossing has its longest routed path below the period of the faster
clock on every seed. Router1 took 5,309 to 5,634 s, against 3,155 to 4,697 s
in release 2.1, which ran beside a CI run.

The worst `sdram_clk` path of seed 2 starts at a register at column 121,
next to the controller, runs through the write pop logic at column 77 and
back to the record sink's slot offset at column 111. It has 6.88 ns of
routing in its 7.99 ns. As in the four-seed run of 036546a, the placer draws
the record FIFO (10 to 90 % of its cells in columns 55 to 85) and part of the
record sink (61 to 120) towards the middle of the device, while the
controller sits in columns 114 to 123 (`doc/floorplan.rst`).

## Against release 2.1

| Figure | Release 2.1 (b88a6a9) | Release 2.2 (0a8183e) |
|---|---|---|
| logic cells | 60,973 (72.9 %) | 61,614 (73.7 %) |
| flip-flops | 33,953 | 34,001 |
| block RAMs | 197 of 208 | 197 of 208 |
| multipliers | 99 of 156 | 98 of 156 |
| `sdram_clk`, seeds 2, 1, 3, 4 | 109.47, 113.66, 111.82, 102.05 MHz | 125.09, 126.82, 130.87, 130.92 MHz |
| `sdram_clk` slack, seeds 2, 1, 3, 4 | 0.86, 1.20, 1.06, 0.20 ns | 2.01, 2.11, 2.36, 2.36 ns |
| `core_clk`, seeds 2, 1, 3, 4 | 66.83, 67.02, 69.24, 70.61 MHz | 68.60, 64.29, 64.39, 66.26 MHz |
| `usb_clk`, seeds 2, 1, 3, 4 | 82.84, 78.61, 83.42, 84.39 MHz | 84.36, 78.60, 81.06, 83.18 MHz |
| pixel clocks, lowest of any seed | 134.86 MHz | 147.30 MHz |
| hold, every seed | met | met |
| router1, seeds 2, 1, 3, 4 | 3,155, 4,697, 4,118, 4,220 s | 5,337, 5,611, 5,634, 5,309 s |
| memory subsystem out of context, `sdram_clk` at 133 MHz | 131.15 MHz (seed 2) | 136.07 MHz (seed 2), 136.07 to 149.59 MHz on seeds 1 to 4 |
| worst record deadline | 852.8 us (`host_wait_drain`) | 852.8 us (`host_wait_drain`) |
| longest host wait | 93.6 us (`deadline_line_rate`) | 93.6 us (`deadline_line_rate`) |
| line coverage | 97.3 % (1,458 of 1,499) | 97.3 % (1,465 of 1,506) |
| CI scenarios | 19 | 21 |
| planted faults caught | 9, 2 equivalent | 10, 2 equivalent |
| netlist smoke test | 45.7 min | 33.7 min |
| CI duration | 4,760 s, beside the release run | 6,610 and 8,212 s, alone; 3,928 s on a replacement machine (63359dc) |
| `make release` | 6,328 s, status 0 | 6,755 s, status 0 |

The out-of-context figures of release 2.2 come from the runs described
below, on the RTL of 0a8183e.

## Memory subsystem out of context

`make ooc UNIT=memory_subsystem FREQ=133` ran on seeds 1 to 4 side by side,
after the release, on commit 63359dc. That commit changes only documents
against 0a8183e. The release set does not include these runs. Every seed
meets 133 MHz for `sdram_clk` and the clock plan's targets for `core_clk`
and `usb_clk`. The subsystem takes 6,135 logic cells, 3,652 flip-flops, 6
block RAMs and 2 multipliers.

| Seed | `sdram_clk` | slack at 133 MHz | `core_clk` | `usb_clk` |
|---|---|---|---|---|
| 1 | 144.47 MHz | 0.60 ns | 118.91 MHz | 184.64 MHz |
| 2 (default) | 136.07 MHz | 0.17 ns | 116.08 MHz | 181.46 MHz |
| 3 | 149.59 MHz | 0.83 ns | 118.33 MHz | 193.01 MHz |
| 4 | 147.89 MHz | 0.76 ns | 123.43 MHz | 179.79 MHz |

    clock                                              achieved   required     slack
    core_clk                                          116.08 MHz  66.70 MHz   6.38 ns PASS
    sdram_clk                                         136.07 MHz 133.00 MHz   0.17 ns PASS
    usb_clk                                           181.46 MHz  80.00 MHz   6.99 ns PASS

Seed 2 reached 153.66 MHz on the RTL of 036546a
(`runs/pnr-08-memory-margin.md`), whose sink differs from 0a8183e only in
how it writes two word selects. Its worst path at 0a8183e is a different
one. It starts at the synchronized USB-running flag, passes six LUTs through
the read enable of the host write buffer and ends at a clock enable in that
buffer, with 5.51 ns of routing in its 7.35 ns. The worst paths of the other
seeds end in the record sink's state (seed 1), the SDRAM data output
register (seed 3) and the replay pair FIFO's write pointer (seed 4). The
four paths have 4.33 to 5.51 ns of routing. The placer spreads the unit
freely out of context, so the worst path changes with the seed.

## Not run

The model of the whole design at full size (`make model-full`) is not part
of the release set and was not rerun.
