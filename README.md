# Traffic-sign detection subsystem

This repository holds the RTL, the bit-exact model and the prototype flow of
the traffic-sign detection subsystem of an automotive camera SoC. The
subsystem takes three 1080p30 RGB cameras, converts every pixel to HSV,
weights it into a red and a blue gray value, thresholds each with the Otsu
threshold of the previous frame, labels the connected regions in one pass
and writes a 320-bit record of moments, bounding box and hue and saturation
sums per region to SDRAM. A host reads the
records, the registers and a trace buffer over a USB FIFO bridge, and can
replay recorded frames from SDRAM into any camera input.

The RTL in `rtl/` is written for an ASIC and contains no FPGA primitive.
SRAMs, clock gates and clock dividers sit behind wrappers in `rtl/lib/`. The
prototype in `fpga/` maps them to block RAM, pass-through clocks and PLL
outputs on one ECP5 LFE5U-85F-8 CABGA381.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | behaviour, arithmetic and data formats |
| `doc/interface.rst` | ports, registers, clock crossings and colliding requests |
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `doc/pinout.rst` | pin and bank plan |
| `doc/clocks_and_resets.rst` | clock and reset plan |
| `doc/floorplan.rst` | floorplan of the prototype, with its picture |
| `doc/timing_budget.rst` | external interface timing budgets |
| `model/README.rst` | the Python model and its command line |
| `tests/top/README.rst` | the top-level testbench and its scenarios |
| `tests/labeler/README.rst` | the labeler unit tests |
| `runs/` | records of the runs that decided something |

## Running the tests

The continuous-integration set runs with

    make test

It lints the RTL with Verilator, runs the model tests, the labeler unit
tests, the pin check, the clock-enable check of the gated units and the
top-level scenarios, checks that planted faults are caught, and beside them
synthesizes, places and routes the committed seed, checks its timing and I/O
registers and packs the bitstream (`make ci-bitstream`). It needs yosys
(with `read_slang`), nextpnr-ecp5, ecppack, Verilator 5 and Icarus Verilog
13 on the path, and Python 3 with numpy and pytest. `.ci/run` checks the
tools, installs the Python packages into `build/venv` and calls `make test`.

The full-size runs are one target each, and `make release` runs them all
side by side, then packs the committed seed and draws the placement.

| Target | Run |
|---|---|
| `make sim-full` | three 1920 x 1080 frames per camera, the three acceptance runs and the two record deadline runs in Verilator, compared with the model |
| `make xcheck` | four-state run in Icarus, no unknown control output after reset |
| `make coverage` | line coverage of the CI scenarios, 90 % target per file |
| `make labeler-full` | the long labeler sweeps |
| `make netlist-smoke` | the `basic` scenario on the synthesized ECP5 netlist of `tsd_top` |
| `make pnr-seeds` | place and route on four seeds side by side, with the crossing delays |
| `make pack` | bitstream of the committed seed |
| `make placement` | placement picture |
| `make model-full` | the model on four full frames of three cameras |
| `make ooc UNIT=<module> FREQ=<MHz>` | out-of-context timing of one module |

## Status

This is release 2.0, which adds the hue and saturation sums to the region
record. Every figure below comes from `make release` run from a clean
checkout of commit 8713fed (`runs/release-2.0.md`), unless its row names
another run. Later commits change no RTL, constraint or place-and-route
setting. They add run records, this status, the placement picture of that
run, and the shared delay line to the file list of the clock-enable check.
`runs/release-2.0.md` compares every figure with release 1.0.

### Met

| Requirement | Result | Run |
|---|---|---|
| Bit-exact model | 221 model and scene tests, labeling against an independent flood fill on every 4 x 4 and 5 x 4 mask, the review's masks at 1920 pixels, an exact Otsu search, every RGB value, and the hue and saturation sums against flood-fill sums | CI |
| Labeler RTL | matches the model's 320-bit records on the review's masks at every pair alignment, with random and extreme colors, on random, scene and overflowing masks, on a full 1080p frame with the largest sums, and on 300,000 dense small masks | `make labeler-full`, CI |
| Hue and saturation sums | a red region split between H = 250 and H = 6 under a window with slopes 16 and 64 gives its plateau centre (252) in the header and a mean offset of +4 in the model, the labeler bench and the `hue_straddle` scenario. Every header carries version 2, `VERSION` and `RING_GEOMETRY` read as specified, and a reader of version 1 rejects every block | CI |
| Three 1080p30 cameras in real time | three frames per camera at CEA-861 timing match the model, 62.20 Mpixel/s sustained per camera | `runs/release-2.0.md` |
| Acceptance | three replayed busy 1080p sequences (291 to 385 regions and 269 to 337 merges per class and frame), one per channel, written through the host port, match the model record for record beside two cameras at CEA timing (27 of 27 blocks) | `runs/release-2.0.md` |
| Records within 2 ms | worst block 369.0 us after its last pixel with full tables on all three channels, replay running and the host reading, and 561.7 us with two full camera tables draining while replay reads 193 to 195 MB/s for the third channel. The specification derives 1.49 ms | `runs/release-2.0.md` |
| Host wait | no host response timed out in the record deadline and acceptance runs, longest memory access wait 93.6 us, against 1.50 ms in the specification and the bridge time-out of 2.18 ms | `runs/release-2.0.md` |
| Loss, replay, resets and gating at the top level | 18 CI scenarios match the model: stalls, a short line, a stopped clock, replay loops, stops and underruns, a select with a stopped camera, the channel enable, skipped frames, the row budget, the straddling hue, and every domain reset alone in mid-traffic with an access in the first cycle after it | CI |
| Every clock, hold included, on the committed seed and one other | seeds 2 (committed), 1 and 4 meet every clock with no hold violation. Seed 2: `sdram_clk` 106.01 MHz, `core_clk` 60.93 MHz, `usb_clk` 81.64 MHz, pixel clocks 147.04 to 165.15 MHz. Seed 3 misses `sdram_clk` (see the known issues) | `runs/release-2.0.md` |
| Clock crossings | every crossing of the interface document synchronized and its routed delay on seed 2 below the faster clock's period | `runs/release-2.0.md` |
| Pins and I/O | 164 pins checked against the bank plan and the Trellis database, every camera, SDRAM and USB pin registered in its I/O cell. `fpga/tsd.lpf` is unchanged since release 1.0 | CI, `runs/release-2.0.md` |
| External interface budgets | SDRAM read capture and the USB FIFO pass with their assumed figures marked, the USB clock through a deskew PLL | `doc/timing_budget.rst` |
| Line coverage | 97.4 %, every file at 90 % or more (lowest `replay_pacer.sv`, 91.9 %) | `runs/release-2.0.md` |
| Four-state run | no unknown control output after reset | `runs/release-2.0.md` |
| Netlist smoke test | the `basic` scenario passes on the ECP5 netlist of `tsd_top`, 12 of 12 blocks | `runs/release-2.0.md` |
| Clock gates | each channel's front end and class pipelines are gated while the host disables it, every register behind a gate also takes its enable (checked by `scripts/check_clock_enables.py`) | CI |
| Planted faults | eight faults caught (three in the labeler, one of them in the new sums, the hue centre of the class split, one each in the histogram, memory and host RTL through the top-level scenarios, one in the constraints), two more listed as equivalent | CI |
| Utilization | 60,941 logic cells, 197 of 208 block RAMs, 99 of 156 multipliers, 3 of 4 PLLs | `runs/release-2.0.md` |
| Bitstream | packs for the LFE5U-85F-8 CABGA381 in CI and in the release | CI, `runs/release-2.0.md` |

### Known issues

| Item | Reason |
|---|---|
| CI duration | The CI set took 2,902 s in its run on commit a9dd2ff, against the 20 minutes it aims at, because the bitstream of the committed seed (`make ci-bitstream`) places and routes on one core. The wider labeler datapath of release 2.0 made routing slower: place and route of seed 2 took 4,602 s after synthesis in the release run, against 3,056 s in release 1.0, so the CI set now takes well over an hour. It was not measured on this commit. Three attempts at release 1.0 missed (a floorplan, a second placer thread, and four threads with parallel refinement and router2, which does not converge on this design, `runs/pnr-04-ci-time.md`), and halving the drain record buses brought seed 2 back under two hours (`runs/pnr-05-record-change.md`). The simulations and checks run beside it. |
| `sdram_clk` margin | Seed 3 misses `sdram_clk` at 98.76 MHz, and seeds 2, 1 and 4 meet it with 0.57, 0.69 and 1.02 ns of slack, against 113.57 to 125.68 MHz in release 1.0. The critical path runs from the record sink's word count, whose last word now depends on whether the head entry is a header of 8 words or a record of 10, through the controller's word pop into the sink's offset counter. Registering the last-word index when an entry becomes the head would take the header decision out of that loop. It was not done, because the place and route it needs takes over an hour per seed (`runs/release-2.0.md`). |
| Host transmit rate | The bridge sends one byte every two USB cycles (30 MB/s), because the I/O registers make the TXE# to WR# loop two cycles long. The 320-bit records need at most 7.4 MB/s with worst-case byte stuffing, 25 % of that rate (`doc/timing_budget.rst`). |
| USB deskew | The deskew PLL's residual offset of ±0.5 ns is an assumed figure. nextpnr does not time PLL compensation, and the feedback is taken from the clock branch next to the PLL, not at the I/O cells. |
| Skipped frames | Within the blanking limits no frame can be skipped, so the skip path is reached only through an SDRAM-domain reset held for 3 ms (`skip_reset`). The `skip` scenario, which tries it with full tables and replay load, stays outside CI as a failing run. |
| Row cost | The row cost of 23 cycles brackets both measured edges to within 0.06 cycles a row. At 100 merges and 640 pixels the design loses one pixel clock of blanking earlier than the backlog rule predicts (`runs/sim-04-scenarios.md`). |
| Camera timing at CEA-861 1080p30 | Its 280 pixel clocks of horizontal blanking keep up with rows of up to 498 merges. The worst row (511 merges) needs 321 at 75 MHz, and a mask that keeps exceeding 498 merges per row overflows the line bridge and is handled as a loss. |
| Single-pass labeling capacity | At most 512 labels can be in use at once, so a row with more than 512 isolated runs overflows even when the runs later join into one region. |
| Labeler bypass lines at the top level | No top-level scenario asserts the labeler's merge bypasses `d_new_hit` and `held_hit`, so the lines behind them are unreached there. The file is above 90 % all the same, and the labeler unit tests assert both thousands of times against the model (`runs/sim-06-labeler-bypass.md`). |
| Four-state run | Icarus 13 cannot read the RTL's named assignment patterns, so `make xcheck` simulates the netlist that yosys writes after elaboration instead of the RTL source. |
| Longest host wait | The record deadline runs report a longest memory access wait of 93.6 us, because their host reads are spread over the frame. No run issues a host access at the very start of a drain of three full tables, which is the case of the specification's 1.50 ms. |
| Netlist smoke test | It passes, but took 47 min beside the other release runs, most of it the Verilator build. The block RAM and multiplier models it needs are written in `tests/netlist/ecp5_cells.v`, because the tool's own models of those two cells have no behaviour. |
| SDRAM reset beyond 60 us | After a reset of the SDRAM domain alone, the controller catches up eight refreshes, so the SDRAM keeps its contents only if the reset lasts at most 60 us. A loss of lock of the main PLL takes the same restart, which assumes that `sdram_clk` kept running. |
