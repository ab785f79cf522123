# Release 2.1 runs at commit b88a6a9

`make release` ran from a clean clone of commit b88a6a9, with the Python
packages installed into its own `build/venv`, on the developer machine (15
cores). `.ci/run` ran beside it from a second clean clone of the same
commit, with an empty HOME. Release 2.1 keeps the record format, the pins,
the clocks and the floorplan of release 2.0. It registers the record sink's
head flags and write flag, sums a pair's saturation and hue offset where it
enters the labeler, gives each unit of a channel a copy of the enable
register, and adds the top-level worst cases of `runs/sim-07-worst-cases.md`.

It finished in 6,328 s with status 0, and CI passed in 4,760 s.

    release: finished in 6328 s with status 0
    ci: rc 0 in 4760 s

Every simulation, the four-state run, coverage, the labeler sweeps and the
netlist smoke test passed. All four seeds met every clock with no hold
violation. The bitstream of seed 2 packed and passed the I/O register check,
and `doc/figures/placement.png` is its placement.

An earlier release run at 86ebbf5 missed `sdram_clk` on seeds 2, 1 and 3,
and CI failed on it. `runs/pnr-07-sink-write-flag.md` keeps that run and the
fix in the record sink between the two commits.

## Full-size simulations

| Scenario | Contents | Blocks matched | Worst header after the last pixel | Wall time |
|---|---|---|---|---|
| `full` | three cameras at CEA-861 1080p30, three frames each | 9 of 9 | 124.7 us | 656 s |
| `acceptance0` | busy_0 replayed into channel 0, its sensor held, two cameras at CEA timing | 9 of 9 | 188.9 us | 1,826 s |
| `acceptance1` | busy_1 replayed into channel 1, its sensor running, two cameras | 9 of 9 | 189.0 us | 1,874 s |
| `acceptance2` | busy_2 replayed into channel 2, its sensor running, two cameras | 9 of 9 | 162.5 us | 1,832 s |
| `deadline` | full tables on all three channels ending within 58 us, replay into channel 2, host reading | 10 of 10 | 369.0 us | 1,175 s |
| `deadline_line_rate` | full tables on cameras 0 and 1 ending at line 540 of a frame replayed into channel 2 | 10 of 10 | 561.7 us | 1,147 s |
| `host_wait_drain` | full tables on all three cameras ending within 15 us, replay at its line rate, host read and write at each drain start | 9 of 9 | 852.8 us | 787 s |
| `merge_comb` | the densest legal merge comb at 1920 x 1080 on all three cameras at CEA timing, both classes | 9 of 9 | | 649 s |

    top: full: camera 0: 64.80 Mpixel/s within a frame, 62.20 Mpixel/s sustained over 3 frames
    top: host_wait_drain: worst: block 2 (channel 1 camera), last record word 851.9 us and header 852.8 us after the last pixel, 2000 us allowed
    top: host_wait_drain: memory read at drain 2 to 0x03feb800: ... status 0, host wait 69.6 us against 1500 us in the specification and a bridge time-out of 2185 us
    top: merge_comb: channel 0: at most 511 merges in a row, 183960 in the frame, legal, line bridge peak 258 words against 263 counted

Every camera sent 62.20 Mpixel/s sustained. The worst record deadline of the release is 852.8 us, in
`host_wait_drain`, where three full tables drain at once beside replay at
its line rate, against the drain bound of 1.49 ms and the 2 ms limit. The
longest host wait of any run is 93.6 us (`deadline_line_rate`, a background
read), and the host accesses issued at the start of each drain waited 45.4
to 69.6 us. No host response timed out. `runs/sim-07-worst-cases.md` gives
the worst-case runs in detail.

## Four-state run, coverage, labeler sweeps and netlist

| Run | Result |
|---|---|
| `make xcheck` | RTL in Icarus, no unknown control output after reset, 3 of 3 blocks matched, 223 s |
| `make coverage` | 19 of 19 CI scenarios passed, 97.3 % of lines (1,458 of 1,499), lowest file `replay_pacer.sv` at 91.9 % |
| `make labeler-full` | 21 passed, 435 s |
| `make netlist-smoke` | `basic` passed on the ECP5 netlist of `tsd_top`, 12 of 12 blocks, 45.7 min |

    top: coverage: rtl/labeler/region_labeler.sv                     238     242    98.3%
    top: coverage: total                                            1458    1499    97.3%
    netlist: cells: 6913 CCU2C, 197 DP16KD, 42691 LUT4, 99 MULT18X18D, 128 TRELLIS_DPR16X4, 33927 TRELLIS_FF

`merge_bypass` now reaches the labeler's bypass lines at the top level.

## Place and route

The seeds ran side by side with the floorplan, the static placer and router1,
one thread each, on the netlist of 197 DP16KD, 99 MULT18X18D, 60,973 logic
cells and 33,953 flip-flops, beside the CI run.

| Clock | Target | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `sdram_clk` | 100 MHz | 109.47 (0.86 ns) | 113.66 (1.20 ns) | 111.82 (1.06 ns) | 102.05 (0.20 ns) |
| `core_clk` | 50 MHz | 66.83 | 67.02 | 69.24 | 70.61 |
| `usb_clk` | 60 MHz | 82.84 | 78.61 | 83.42 | 84.39 |
| `cam0_pclk` | 75 MHz | 152.39 | 143.70 | 150.56 | 134.86 |
| `cam1_pclk` | 75 MHz | 160.54 | 155.86 | 148.90 | 146.84 |
| `cam2_pclk` | 75 MHz | 158.28 | 156.47 | 157.04 | 161.29 |
| hold | | met | met | met | met |
| router1 | | 3,155 s | 4,697 s | 4,118 s | 4,220 s |
| time after synthesis | | 4,473 s | 5,898 s | 5,251 s | 5,546 s |

       2  met
       1  met
       3  met
       4  met
    PASS seed 2 and seed 1 meet every clock
    $glbnet$sdram_clk                                 109.47 MHz 100.00 MHz   0.86 ns PASS
    hold: nextpnr reported no hold or minimum-delay violation

Seed 2 has 0.86 ns of `sdram_clk` slack, short of the 1 ns aimed at. Its
critical path, and that of seed 3, is now the record sink's write data: from
the word index, through the 10-word select of the staged entry, into the
controller's data output register. The select's LUTs are placed in the middle
of the die (columns 69 to 77), where the placer put part of the memory
subsystem (the yellow cluster in the middle of the placement picture), while
the sink's control and the controller sit at columns 111 to 113, so 7.48 ns of the 9.14 ns is routing.

    Info:   clk-to-q  0.40  0.40 Source u_tsd.u_memory.u_record_sink.head_header_LUT4_A_D_..._TRELLIS_FF_Q.Q
    Info:    routing  2.37  2.76 Net ... (111,72) -> (69,67)
    Info:    routing  2.00  8.84 Net ... (77,61) -> (113,61)
    Info:      setup  0.00  9.14 Source u_tsd.u_memory.u_sdram_controller.sdram_dq_out_TRELLIS_FF_Q_24.DI
    Info: 1.65 ns logic, 7.48 ns routing

Seed 4's path is the loop that remains between the controller and the sink:
from the controller's timing counters through its word issue, the word pop,
the sink's next-head select and back into its registered write flag, 9.80
ns. Registering the selected write word in the sink, and the controller's
"ready to issue" term, would take both out. They were not tried, because
each needs another four-seed run.

The memory subsystem out of context (`make ooc UNIT=memory_subsystem
FREQ=133`) reached 131.15 MHz for `sdram_clk` with the registered write
flag, against 137.91 MHz with the head flags alone and the 133 MHz aimed
at. Its critical path there is the controller's word pop into the host
port's write buffer address, with the controller and the host port placed
20 columns apart on the empty die.

Router1 routed seed 2's 253,184 arcs in 3,155 s, against 3,519 s for
253,939 arcs in release 2.0. Seed 2 took 4,473 s after synthesis, against
4,602 s. The other seeds took longer than in release 2.0 (5,898, 5,251 and
5,546 s against 5,581, 5,640 and 6,925 s for seeds 1, 3 and 4), but they
shared the machine with the CI run, which release 2.0's seeds did not.

Every listed clock crossing of seed 2 has its longest routed path below the
period of the faster clock. The largest are:

    crossing u_tsd.core_clk               -> <async>                       10.94 ns, bound  20.00 ns ok (pins to each domain)
    crossing <async>                      -> usb_clk                       10.38 ns, bound  16.67 ns ok (pins to each domain)
    crossing sdram_clk                    -> u_tsd.core_clk                 4.84 ns, bound  10.00 ns ok (sdram_clk to core_clk)

The bitstream of seed 2 packed, and the I/O register check passed:

    check_io_registers: 83 inputs, 28 outputs and 40 bidirectional pins registered in I/O cells, 1 output DDR cell, 12 pins without registers
    PASS

`fpga/tsd.lpf` and `fpga/floorplan.py` are unchanged since release 2.0.

## Against release 2.0

| Figure | Release 2.0 (8713fed) | Release 2.1 (b88a6a9) |
|---|---|---|
| logic cells | 60,941 (72.9 %) | 60,973 (72.9 %) |
| flip-flops | 34,566 | 33,953 |
| block RAMs | 197 of 208 | 197 of 208 |
| multipliers | 99 of 156 | 99 of 156 |
| `sdram_clk`, seeds 2, 1, 3, 4 | 106.01, 107.43, **98.76**, 111.38 MHz | 109.47, 113.66, 111.82, 102.05 MHz |
| `sdram_clk` slack, seed 2 | 0.57 ns | 0.86 ns |
| `core_clk`, seeds 2, 1, 3, 4 | 60.93, 63.03, 65.86, 60.13 MHz | 66.83, 67.02, 69.24, 70.61 MHz |
| `usb_clk`, seeds 2, 1, 3, 4 | 81.64, 82.60, 86.63, 77.85 MHz | 82.84, 78.61, 83.42, 84.39 MHz |
| `cam0_pclk`, seeds 2, 1, 3, 4 | 147.04, 151.22, 139.88, 144.86 MHz | 152.39, 143.70, 150.56, 134.86 MHz |
| `cam1_pclk`, seeds 2, 1, 3, 4 | 155.55, 160.00, 139.37, 155.18 MHz | 160.54, 155.86, 148.90, 146.84 MHz |
| `cam2_pclk`, seeds 2, 1, 3, 4 | 165.15, 161.13, 166.31, 166.17 MHz | 158.28, 156.47, 157.04, 161.29 MHz |
| hold, every seed | met | met |
| time after synthesis, seeds 2, 1, 3, 4 | 4,602, 5,581, 5,640, 6,925 s | 4,473, 5,898, 5,251, 5,546 s (beside CI) |
| router1 on seed 2 | 3,519 s | 3,155 s |
| worst record deadline | 561.7 us (`deadline_line_rate`) | 852.8 us (`host_wait_drain`, three full tables beside replay at its line rate), 561.7 us in `deadline_line_rate` |
| longest host wait | 93.6 us (`deadline_line_rate`) | 93.6 us (`deadline_line_rate`), 69.6 us for an access issued at a drain start (`host_wait_drain`) |
| line coverage | 97.4 % | 97.3 % |
| four-state run | on the netlist | on the RTL |
| CI duration | 5,322 s (landing run on 44e8320) | 4,760 s, beside the release run |
| `make release` | 7,230 s, status 0 (seed 3 missed) | 6,328 s, status 0 |

## Not run

The model of the whole design at full size (`make model-full`) is not part
of the release set and was not rerun. CI was measured beside the release
run, so its duration includes the wait for shared cores. The four-seed run
of the eight enable copies (`runs/pnr-06-closure-margin.md`) was stopped
after placement.
