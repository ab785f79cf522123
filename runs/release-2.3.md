# Release 2.3 runs at commit 89f1d37

`make release` ran from a clean clone of commit 89f1d37, with the Python
packages installed into its own `build/venv`, on the developer machine (15
cores). Release 2.3 keeps the record format, the pins, the clocks and the
floorplan of release 2.2. It mends three faults of release 2.2: a source
switch that held the new source's first frame for the old source's Otsu
run, a `GEOMETRY` write that made replay and the channel use different
geometries, and client resets asserted in front of the SDRAM controller at
any point of an `sdram_clk` cycle (`runs/sim-10-switch-geometry-resets.md`).
A `.ci/run` of the same commit ran beside the release for most of its
time, and so did the end of a four-seed run of 00ef5f7, which has the same
RTL (its seed 2 routed to the same file as the release's seed 2, and the
other seeds were stopped).

Every simulation, the four-state run, coverage and the labeler sweeps
passed. The netlist smoke test failed in the release run and in two reruns
because its simulation ran past the runner's 20-minute guard, and passed
after the guard was raised (below). Seeds 2 (committed), 3 and
4 met every clock with no hold violation, and `sdram_clk` had 2.15, 1.96
and 2.02 ns of slack. Seed 1 was stopped after 9,563 s of router1 with
18,633 wires still overused and the count rising for the last hour, so it
has no timing report and the seed summary lists it as missed. The bitstream
of seed 2 packed and passed the I/O register check. `make release` finished
in 11,312 s with status 2, from the netlist smoke test.

    release: finished in 11312 s with status 2
    PASS seed 2 and seed 3 meet every clock

## CI duration

`.ci/run` ran on a clean clone of 89f1d37 with an empty HOME, beside the
release run, and passed in 6,406 s. Router1 took 3,855 s on seed 2 and gave
the release's figures.

    Info: Max frequency for clock               '$glbnet$sdram_clk': 127.36 MHz (PASS at 100.00 MHz)
    ci-bitstream: seed 2 placed, routed, packed and checked in 6406 s
    test: CI set passed in 6406 s

## Full-size simulations

| Scenario | Blocks matched | Worst header after the last pixel | Wall time |
|---|---|---|---|
| `full` | 9 of 9 | | 1,132 s |
| `acceptance0` | 9 of 9 | 188.9 us | 3,112 s |
| `acceptance1` | 9 of 9 | 189.0 us | 3,103 s |
| `acceptance2` | 9 of 9 | 162.5 us | 3,093 s |
| `deadline` | 10 of 10 | 369.0 us | 2,090 s |
| `deadline_line_rate` | 10 of 10 | 561.7 us | 2,166 s |
| `host_wait_drain` | 9 of 9 | 852.8 us | 1,430 s |
| `merge_comb` | 9 of 9 | | 1,103 s |

    top: full: camera 0: 64.80 Mpixel/s within a frame, 62.20 Mpixel/s sustained over 3 frames
    top: host_wait_drain: worst: block 2 (channel 1 camera), last record word 851.9 us and header 852.8 us after the last pixel, 2000 us allowed
    top: deadline_line_rate: longest host wait: 93.6 us, a memory read at 0x03b7d820 answered at 236.544 ms, 0 of 13274 responses timed out
    top: merge_comb: channel 0: at most 511 merges in a row, 183960 in the frame, legal, line bridge peak 258 words against 263 counted
    top: 8 passed, 0 failed

Every figure matches release 2.2, the host waits at the drain starts of
`host_wait_drain` included (68.8, 45.4 and 69.6 us). None of the full-size
runs switches a source or writes `GEOMETRY` during replay, and the
hand-off delays a client reset by a few `sdram_clk` cycles only when the
core is reset or replay stops. The wall times are two to three times those
of release 2.2, which ran alone on another machine.

## Four-state run, coverage, labeler sweeps and netlist

| Run | Result |
|---|---|
| `make xcheck` | RTL in Icarus, no unknown control output after reset, 3 of 3 blocks matched, 131 s |
| `make coverage` | 25 of 25 CI scenarios passed, 97.3 % of lines (1,482 of 1,523), lowest file `replay_pacer.sv` at 91.9 %, `client_reset.sv` 100 % |
| `make labeler-full` | 21 passed, 349 s |
| `make netlist-smoke` | failed three times at the 1,200 s guard, passed at 98e0437 with the guard at 2,400 s, 29.1 min |

    top: coverage: rtl/channel/channel_front_end.sv                  146     148    98.6%
    top: coverage: rtl/memory/client_reset.sv                          3       3   100.0%
    top: coverage: total                                            1482    1523    97.3%
    netlist: cells: 6934 CCU2C, 197 DP16KD, 43495 LUT4, 98 MULT18X18D, 128 TRELLIS_DPR16X4, 34087 TRELLIS_FF

The netlist build took 3,085 s in the release run. Its `basic` simulation
read all 12 blocks after about 1,000 s and was stopped at 1,200 s in the
2.5 ms drain wait that follows the last block, at about 4.7 us of simulated
time per second. Two reruns in the same clone, which reused the build, one
beside five place-and-route jobs and one beside three, stopped at the same
point.

    top: basic: 1170 s, 12 blocks read so far
    netlist: FAIL simulation: basic: simulation exceeded 1200 s

The guard exists to stop a hung simulation, so commit 98e0437 sets it to
twice the measured need of about 1,550 s. Only `tests/netlist/run_netlist.py`
changed, so `make netlist-smoke` ran again in the release clone, pulled to
98e0437, and reused the netlist build of the release run.

    top: basic: 12 blocks read, 12 expected, 18 testbench checks, 0 failures
    top: basic: passed in 1743 s
    netlist: passed in 29.1 min

## Place and route

The four seeds were placed and routed side by side with the floorplan, the
static placer and router1, one thread each, on 61,839 logic cells (73.9 %),
34,113 flip-flops, 197 of 208 DP16KD, 98 of 156 MULT18X18D and 3 of 4 PLLs.

| Clock | Target | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `sdram_clk` | 100 MHz | 127.36 (2.15 ns) | stopped | 124.44 (1.96 ns) | 125.30 (2.02 ns) |
| `core_clk` | 50 MHz | 70.16 | stopped | 71.29 | 67.55 |
| `usb_clk` | 60 MHz | 80.18 | stopped | 86.27 | 79.49 |
| `cam0_pclk` | 75 MHz | 167.34 | stopped | 143.25 | 142.23 |
| `cam1_pclk` | 75 MHz | 166.06 | stopped | 156.54 | 159.90 |
| `cam2_pclk` | 75 MHz | 151.17 | stopped | 143.68 | 152.39 |
| hold | | met | | met | met |
| router1 | | 4,597 s | stopped at 9,563 s | 5,468 s | 8,407 s |

Every listed crossing has its longest routed path below the period of the
faster clock on seeds 2, 3 and 4. Seed 1's router held between 15,700 and
18,600 overused wires from 6,400 s on while each thousand iterations took
longer, and it was stopped so that the release could be recorded. The
router times are longer than in release 2.2 (5,309 to 5,634 s), partly
because CI and another place-and-route run shared the machine.

    Info: Max frequency for clock               '$glbnet$sdram_clk': 127.36 MHz (PASS at 100.00 MHz)
    Info: Router1 time 4596.82s
    hold: nextpnr reported no hold or minimum-delay violation
    crossing u_tsd.core_clk               -> sdram_clk                      2.14 ns, bound  10.00 ns ok (core_clk to sdram_clk)
    crossing sdram_clk                    -> u_tsd.core_clk                 5.52 ns, bound  10.00 ns ok (sdram_clk to core_clk)

The worst `sdram_clk` path of seed 2 starts at the controller at column
115, runs through the record sink's write pop logic at column 79 and ends at
the sink's write flag at column 83, with 6.20 ns of routing in its 7.85 ns.
The record FIFO lies with 10 to 90 % of its cells in columns 57 to 86 and
the record sink in 64 to 111, while the controller sits in columns 114 to
123 (`doc/floorplan.rst`). The bitstream of seed 2 packed and passed the I/O
register check, and `doc/figures/placement.png` is its placement.

    check_io_registers: 83 inputs, 28 outputs and 40 bidirectional pins registered in I/O cells, 1 output DDR cell, 12 pins without registers
    PASS

## Against release 2.2

| Figure | Release 2.2 (0a8183e) | Release 2.3 (89f1d37) |
|---|---|---|
| logic cells | 61,614 (73.7 %) | 61,839 (73.9 %) |
| flip-flops | 34,001 | 34,113 |
| block RAMs | 197 of 208 | 197 of 208 |
| multipliers | 98 of 156 | 98 of 156 |
| `sdram_clk`, seeds 2, 1, 3, 4 | 125.09, 126.82, 130.87, 130.92 MHz | 127.36, stopped, 124.44, 125.30 MHz |
| `sdram_clk` slack, seeds 2, 1, 3, 4 | 2.01, 2.11, 2.36, 2.36 ns | 2.15, stopped, 1.96, 2.02 ns |
| `core_clk`, seeds 2, 1, 3, 4 | 68.60, 64.29, 64.39, 66.26 MHz | 70.16, stopped, 71.29, 67.55 MHz |
| `usb_clk`, seeds 2, 1, 3, 4 | 84.36, 78.60, 81.06, 83.18 MHz | 80.18, stopped, 86.27, 79.49 MHz |
| pixel clocks, lowest of any routed seed | 147.30 MHz | 142.23 MHz |
| hold, every routed seed | met | met |
| router1, seeds 2, 1, 3, 4 | 5,337, 5,611, 5,634, 5,309 s | 4,597, stopped at 9,563, 5,468, 8,407 s |
| memory subsystem out of context, `sdram_clk` at 133 MHz | 136.07 MHz (seed 2), 136.07 to 149.59 MHz on seeds 1 to 4 | 139.53 MHz (seed 2), 139.53 to 148.99 MHz on seeds 1 to 4 |
| worst record deadline | 852.8 us (`host_wait_drain`) | 852.8 us (`host_wait_drain`) |
| longest host wait | 93.6 us (`deadline_line_rate`) | 93.6 us (`deadline_line_rate`) |
| line coverage | 97.3 % (1,465 of 1,506) | 97.3 % (1,482 of 1,523) |
| CI scenarios | 21 | 25 |
| planted faults caught | 10, 2 equivalent | 10, 2 equivalent |
| netlist smoke test | 33.7 min | 29.1 min in a rerun with a cached build, after three runs stopped at the 20-minute guard |
| CI duration | 6,610 s alone; 3,928 s on the replacement machine | 6,406 s beside the release run |
| `make release` | 6,755 s, status 0 | 11,312 s, status 2 (netlist smoke test) |

The out-of-context figures come from `runs/sim-10-switch-geometry-resets.md`,
on the RTL of 00ef5f7, which equals that of 89f1d37.

## Not run

The model of the whole design at full size (`make model-full`) is not part
of the release set and was not rerun.
