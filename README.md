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
| `make sim-full` | three 1920 x 1080 frames per camera, the three acceptance runs, the two record deadline runs, the host wait at a drain start and the densest legal merge comb in Verilator, compared with the model |
| `make xcheck` | four-state run of the RTL in Icarus, no unknown control output after reset |
| `make coverage` | line coverage of the CI scenarios, 90 % target per file |
| `make labeler-full` | the long labeler sweeps |
| `make netlist-smoke` | the `basic` scenario on the synthesized ECP5 netlist of `tsd_top` |
| `make pnr-seeds` | place and route on four seeds side by side, with the crossing delays |
| `make pack` | bitstream of the committed seed |
| `make placement` | placement picture |
| `make model-full` | the model on four full frames of three cameras |
| `make ooc UNIT=<module> FREQ=<MHz>` | out-of-context timing of one module |

## Status

This is release 2.2. It keeps the record format, pins, clocks and floorplan
of release 2.1. It takes the controller's word pop off the memory subsystem's
long paths, writes the record sink from one next-state block with a
registered write word, checks the sink's outputs against their definition in
every top-level scenario, and restates the specification's row-time rule so
that it never gives too little horizontal blanking. Every figure below comes
from `make release` run from a clean checkout of commit 0a8183e
(`runs/release-2.2.md`), unless its row names another run. Later commits
change no RTL, constraint or place-and-route setting. They add the run
records, this status and the placement picture of the release.
`runs/release-2.2.md` compares every figure with release 2.1.

### Met

| Requirement | Result | Run |
|---|---|---|
| Bit-exact model | model and scene tests, labeling against an independent flood fill on every 4 x 4 and 5 x 4 mask, the review's masks at 1920 pixels, an exact Otsu search, every RGB value, the hue and saturation sums against flood-fill sums, and the merge bound of consecutive rows against every 3 x 5 mask and searched masks with a reduced label table | CI |
| Labeler RTL | matches the model's 320-bit records on the review's masks at every pair alignment, with random and extreme colors, on random, scene and overflowing masks, on a full 1080p frame with the largest sums, and on 300,000 dense small masks | `make labeler-full`, CI |
| Hue and saturation sums | a red region split between H = 250 and H = 6 under a window with slopes 16 and 64 gives its plateau centre (252) in the header and a mean offset of +4 in the model, the labeler bench and the `hue_straddle` scenario. Every header carries version 2, `VERSION` and `RING_GEOMETRY` read as specified, and a reader of version 1 rejects every block | CI |
| Three 1080p30 cameras in real time | three frames per camera at CEA-861 timing match the model, 62.20 Mpixel/s sustained per camera | `runs/release-2.2.md` |
| Keep-up at CEA-861 timing for any legal mask | the label table allows at most 511 merges in any three consecutive rows. The densest legal comb (rows of 0, 0 and 511 merges in both classes) on all three cameras at 1920 x 1080 matches the model with no loss, line bridge peak 258 words against the 263 counted in the specification. No legal mask of 1920 pixels overflows the bridge, even without blanking | `runs/sim-07-worst-cases.md` |
| Horizontal blanking rule | the specification's rule (a line period that covers the heaviest row, `width / 2 + M + 23` core cycles) gives 31 and 18 pixel clocks at 128 pixels with 20 merges and 640 pixels with 100 merges, and both keep up. One pixel clock below each measured edge (29 and 17) loses the channel with a bridge overflow, as asserted in CI | `runs/sim-09-keep-up.md`, CI |
| Memory subsystem out of context | `make ooc UNIT=memory_subsystem FREQ=133`, run after the release on its RTL, meets `sdram_clk` at 136.07 MHz on seed 2 (0.17 ns of slack) and at 136.07 to 149.59 MHz on seeds 1 to 4, `core_clk` and `usb_clk` at their own targets | `runs/release-2.2.md` |
| Record sink | one next-state block. Its registered write flag and write word equal their definition in every cycle of the 21 CI scenarios (22,889,722 cycles), and each check failed on a planted fault that the records comparison missed. A miter proves every output equal to the release 2.1 sink in every cycle | `runs/sim-08-sink-checks.md`, `runs/pnr-08-memory-margin.md`, CI |
| Acceptance | three replayed busy 1080p sequences (291 to 385 regions and 269 to 337 merges per class and frame), one per channel, written through the host port, match the model record for record beside two cameras at CEA timing (27 of 27 blocks) | `runs/release-2.2.md` |
| Records within 2 ms | worst block 852.8 us after its last pixel with full tables on all three cameras ending together while replay reads at its line rate, against the 1.49 ms derived in the specification | `runs/release-2.2.md` |
| Host wait | a host read and a host write issued in the cycle in which the drain of three full tables starts end with status 0 after 45.4 to 69.6 us, and the write lands exactly once. The longest wait of any run is 93.6 us, against 1.50 ms in the specification and the bridge time-out of 2.18 ms. No response timed out | `runs/release-2.2.md` |
| Loss, replay, resets and gating at the top level | 21 CI scenarios match the model: stalls, a short line, a stopped clock, replay loops, stops and underruns, a select with a stopped camera, the channel enable, skipped frames, the row budget at two widths and one pixel clock below each edge, the straddling hue, both merge bypasses of the labeler, and every domain reset alone in mid-traffic with an access in the first cycle after it | CI |
| Every clock, hold included, on all four seeds | seeds 2 (committed), 1, 3 and 4 meet every clock with no hold violation. `sdram_clk` has 2.01, 2.11, 2.36 and 2.36 ns of slack, above the 1 ns aimed at. Seed 2: `sdram_clk` 125.09 MHz, `core_clk` 68.60 MHz, `usb_clk` 84.36 MHz, pixel clocks 147.38 to 164.39 MHz | `runs/release-2.2.md` |
| Clock crossings | every crossing of the interface document synchronized and its routed delay on every seed below the faster clock's period | `runs/release-2.2.md` |
| Pins and I/O | 164 pins checked against the bank plan and the Trellis database, every camera, SDRAM and USB pin registered in its I/O cell. `fpga/tsd.lpf` is unchanged since release 1.0 | CI |
| External interface budgets | SDRAM read capture and the USB FIFO pass with their assumed figures marked, the USB clock through a deskew PLL | `doc/timing_budget.rst` |
| Line coverage | 97.3 % (1,465 of 1,506 lines), every file at 90 % or more (lowest `replay_pacer.sv`, 91.9 %) | `runs/release-2.2.md` |
| Four-state run | the RTL itself in Icarus, no unknown control output after reset | `runs/release-2.2.md` |
| Netlist smoke test | the `basic` scenario passes on the ECP5 netlist of `tsd_top` | `runs/release-2.2.md` |
| Clock gates | each channel's front end and class pipelines are gated while the host disables it, every register behind a gate also takes its enable (checked by `scripts/check_clock_enables.py`) | CI |
| Planted faults | ten faults caught (three in the labeler, one of them in the new sums, the hue centre of the class split, one each in the histogram, the replay pacer and the host RTL, the record sink's held write word and its popped head flag through the top-level scenarios, one in the constraints), two more listed as equivalent. The record sink's word count fault left the table with its line | CI |
| Utilization | 61,614 logic cells, 34,001 flip-flops, 197 of 208 block RAMs, 98 of 156 multipliers, 3 of 4 PLLs | `runs/release-2.2.md` |
| Bitstream | packs for the LFE5U-85F-8 CABGA381 in CI | CI |

### Known issues

| Item | Reason |
|---|---|
| CI duration | The CI set took 3,928 s on commit 63359dc, which changes only documents against release 2.2, on a replacement machine of the same kind with the same tool versions, with four out-of-context runs beside it in its first minutes. On the machine of the release it took 6,610 s alone and 8,212 s in an earlier run. Each is above the 20 minutes it aims at, because the bitstream of the committed seed (`make ci-bitstream`) places and routes on one core. Router1 took 3,330 s on seed 2 in that run and 5,337 s in the release run, against 3,155 s in release 2.1. Three attempts at release 1.0 missed (a floorplan, a second placer thread, and four threads with parallel refinement and router2, which does not converge on this design, `runs/pnr-04-ci-time.md`). The simulations and checks run beside it. |
| Memory subsystem placement | The placer still draws the record FIFO and part of the record sink towards the channels in the middle of the device, so the worst `sdram_clk` path of the committed seed is mostly routing between there and the controller. Every seed still has 2.01 ns or more of slack (placement and path in `doc/floorplan.rst`). A logic region beside the SDRAM pins, sized from the subsystem's 5,971 LUTs, raised the placer's estimate from 84 to 89 MHz to 108 MHz on seeds 2 and 4, but the router took about four times as long per arc, so the region was dropped (`runs/pnr-08-memory-margin.md`, `doc/floorplan.rst`). |
| Host transmit rate | The bridge sends one byte every two USB cycles (30 MB/s), because the I/O registers make the TXE# to WR# loop two cycles long. The 320-bit records need at most 7.4 MB/s with worst-case byte stuffing, 25 % of that rate (`doc/timing_budget.rst`). |
| USB deskew | The deskew PLL's residual offset of ±0.5 ns is an assumed figure. nextpnr does not time PLL compensation, and the feedback is taken from the clock branch next to the PLL, not at the I/O cells. |
| Skipped frames | Within the blanking limits no frame can be skipped, so the skip path is reached only through an SDRAM-domain reset held for 3 ms (`skip_reset`). The `skip` scenario, which tries it with full tables and replay load, stays outside CI as a failing run. |
| Single-pass labeling capacity | At most 512 labels can be in use at once, so a row with more than 512 isolated runs overflows even when the runs later join into one region. |
| Netlist smoke test | It passes, but took 33.7 min in the release run, most of it the Verilator build. The block RAM and multiplier models it needs are written in `tests/netlist/ecp5_cells.v`, because the tool's own models of those two cells have no behaviour. |
| SDRAM reset beyond 60 us | After a reset of the SDRAM domain alone, the controller catches up eight refreshes, so the SDRAM keeps its contents only if the reset lasts at most 60 us. A loss of lock of the main PLL takes the same restart, which assumes that `sdram_clk` kept running. |
