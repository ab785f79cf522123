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

This is release 2.3. It keeps the record format, pins, clocks and floorplan
of release 2.2 and mends three faults. The first frame of a new source no
longer waits for the old source's Otsu run, a replayed frame is checked with
the geometry that replay paced it with, and the record sink and the replay
reader are reset through a hand-off on `sdram_clk` that first disables them
at the SDRAM controller (`runs/sim-10-switch-geometry-resets.md`). The
interface document and the specification also state the remaining rules at
the ports and registers. Every figure below comes from `make release` run
from a clean checkout of commit 89f1d37 (`runs/release-2.3.md`), unless its
row names another run. Later commits change no RTL, constraint or
place-and-route setting. One raises the netlist runner's time-out, and the
others add the run records, this status and the placement picture of the
release. `runs/release-2.3.md` compares every
figure with release 2.2.

### Met

| Requirement | Result | Run |
|---|---|---|
| Bit-exact model | model and scene tests, labeling against an independent flood fill on every 4 x 4 and 5 x 4 mask, the review's masks at 1920 pixels, an exact Otsu search, every RGB value, the hue and saturation sums against flood-fill sums, and the merge bound of consecutive rows against every 3 x 5 mask and searched masks with a reduced label table | CI |
| Labeler RTL | matches the model's 320-bit records on the review's masks at every pair alignment, with random and extreme colors, on random, scene and overflowing masks, on a full 1080p frame with the largest sums, and on 300,000 dense small masks | `make labeler-full`, CI |
| Hue and saturation sums | a red region split between H = 250 and H = 6 under a window with slopes 16 and 64 gives its plateau centre (252) in the header and a mean offset of +4 in the model, the labeler bench and the `hue_straddle` scenario. Every header carries version 2, `VERSION` and `RING_GEOMETRY` read as specified, and a reader of version 1 rejects every block | CI |
| Three 1080p30 cameras in real time | three frames per camera at CEA-861 timing match the model, 62.20 Mpixel/s sustained per camera | `runs/release-2.3.md` |
| Keep-up at CEA-861 timing for any legal mask | the label table allows at most 511 merges in any three consecutive rows. The densest legal comb (rows of 0, 0 and 511 merges in both classes) on all three cameras at 1920 x 1080 matches the model with no loss, line bridge peak 258 words against the 263 counted in the specification. No legal mask of 1920 pixels overflows the bridge, even without blanking | `runs/sim-07-worst-cases.md` |
| Horizontal blanking rule | the specification's rule (a line period that covers the heaviest row, `width / 2 + M + 23` core cycles) gives 31 and 18 pixel clocks at 128 pixels with 20 merges and 640 pixels with 100 merges, and both keep up. One pixel clock below each measured edge (29 and 17) loses the channel with a bridge overflow, as asserted in CI | `runs/sim-09-keep-up.md`, CI |
| Memory subsystem out of context | `make ooc UNIT=memory_subsystem FREQ=133` on the release RTL meets `sdram_clk` at 139.53 MHz on seed 2 (0.35 ns of slack) and at 139.53 to 148.99 MHz on seeds 1 to 4, `core_clk` and `usb_clk` at their own targets. `make ooc UNIT=channel FREQ=66.7` meets `core_clk` at 80.77 MHz on seed 2 | `runs/sim-10-switch-geometry-resets.md` |
| Record sink | one next-state block. Its registered write flag and write word equal their definition in every cycle of the 21 CI scenarios (22,889,722 cycles), and each check failed on a planted fault that the records comparison missed. A miter proves every output equal to the release 2.1 sink in every cycle | `runs/sim-08-sink-checks.md`, `runs/pnr-08-memory-margin.md`, CI |
| Acceptance | three replayed busy 1080p sequences (291 to 385 regions and 269 to 337 merges per class and frame), one per channel, written through the host port, match the model record for record beside two cameras at CEA timing (27 of 27 blocks) | `runs/release-2.3.md` |
| Records within 2 ms | worst block 852.8 us after its last pixel with full tables on all three cameras ending together while replay reads at its line rate, against the 1.49 ms derived in the specification | `runs/release-2.3.md` |
| Host wait | a host read and a host write issued in the cycle in which the drain of three full tables starts end with status 0 after 45.4 to 69.6 us, and the write lands exactly once. The longest wait of any run is 93.6 us, against 1.50 ms in the specification and the bridge time-out of 2.18 ms. No response timed out | `runs/release-2.3.md` |
| Loss, replay, resets and gating at the top level | 25 CI scenarios match the model: stalls, a short line, a stopped clock, replay loops, stops and underruns, a select with a stopped camera, source switches in both directions whose new source starts inside the old source's Otsu run, a `GEOMETRY` write after replay has queued its next frame, the channel enable, skipped frames, the row budget at two widths and one pixel clock below each edge, the straddling hue, both merge bypasses of the labeler, and every domain reset alone in mid-traffic with an access in the first cycle after it | CI |
| Client resets at the SDRAM controller | in every RTL scenario, each reset of the record sink and the replay reader falls at an `sdram_clk` edge with the client's request and write flag already low at the controller. The check failed on the RTL of release 2.2 for a core reset and for replay stops while the reader's request waited | `runs/sim-10-switch-geometry-resets.md`, CI |
| Every clock, hold included, on the committed seed and another | seeds 2 (committed), 3 and 4 meet every clock with no hold violation. `sdram_clk` has 2.15, 1.96 and 2.02 ns of slack, above the 1 ns aimed at. Seed 2: `sdram_clk` 127.36 MHz, `core_clk` 70.16 MHz, `usb_clk` 80.18 MHz, pixel clocks 151.17 to 167.34 MHz. Seed 1 did not finish routing (known issues) | `runs/release-2.3.md` |
| Clock crossings | every crossing of the interface document synchronized and its routed delay on seeds 2, 3 and 4 below the faster clock's period | `runs/release-2.3.md` |
| Pins and I/O | 164 pins checked against the bank plan and the Trellis database, every camera, SDRAM and USB pin registered in its I/O cell. `fpga/tsd.lpf` is unchanged since release 1.0 | CI |
| External interface budgets | SDRAM read capture and the USB FIFO pass with their assumed figures marked, the USB clock through a deskew PLL | `doc/timing_budget.rst` |
| Line coverage | 97.3 % (1,482 of 1,523 lines), every file at 90 % or more (lowest `replay_pacer.sv`, 91.9 %) | `runs/release-2.3.md` |
| Four-state run | the RTL itself in Icarus, no unknown control output after reset | `runs/release-2.3.md` |
| Netlist smoke test | the `basic` scenario passes on the ECP5 netlist of `tsd_top`, in a rerun with the simulation guard raised (known issues) | `runs/release-2.3.md` |
| Clock gates | each channel's front end and class pipelines are gated while the host disables it, every register behind a gate also takes its enable (checked by `scripts/check_clock_enables.py`) | CI |
| Planted faults | ten faults caught (three in the labeler, one of them in the new sums, the hue centre of the class split, one each in the histogram, the replay pacer and the host RTL, the record sink's held write word and its popped head flag through the top-level scenarios, one in the constraints), two more listed as equivalent. The record sink's word count fault left the table with its line | CI |
| Utilization | 61,839 logic cells, 34,113 flip-flops, 197 of 208 block RAMs, 98 of 156 multipliers, 3 of 4 PLLs | `runs/release-2.3.md` |
| Bitstream | packs for the LFE5U-85F-8 CABGA381 in CI | CI |

### Known issues

| Item | Reason |
|---|---|
| CI duration | The CI set took 6,406 s on commit 89f1d37, beside the release run. On commit 63359dc of release 2.2 it took 3,928 s on this machine with little beside it. Each is above the 20 minutes it aims at, because the bitstream of the committed seed (`make ci-bitstream`) places and routes on one core. Router1 took 3,855 s on seed 2 in that run and 4,597 s in the release run, against 3,155 s in release 2.1. Three attempts at release 1.0 missed (a floorplan, a second placer thread, and four threads with parallel refinement and router2, which does not converge on this design, `runs/pnr-04-ci-time.md`). The simulations and checks run beside it. |
| Memory subsystem placement | The placer still draws the record FIFO and part of the record sink towards the channels in the middle of the device, so the worst `sdram_clk` path of the committed seed is mostly routing between there and the controller. Every routed seed still has 1.96 ns or more of slack (placement and path in `doc/floorplan.rst`). A logic region beside the SDRAM pins, sized from the subsystem's 5,971 LUTs, raised the placer's estimate from 84 to 89 MHz to 108 MHz on seeds 2 and 4, but the router took about four times as long per arc, so the region was dropped (`runs/pnr-08-memory-margin.md`, `doc/floorplan.rst`). |
| Host transmit rate | The bridge sends one byte every two USB cycles (30 MB/s), because the I/O registers make the TXE# to WR# loop two cycles long. The 320-bit records need at most 7.4 MB/s with worst-case byte stuffing, 25 % of that rate (`doc/timing_budget.rst`). |
| USB deskew | The deskew PLL's residual offset of ±0.5 ns is an assumed figure. nextpnr does not time PLL compensation, and the feedback is taken from the clock branch next to the PLL, not at the I/O cells. |
| Skipped frames | Within the blanking limits no frame can be skipped, so the skip path is reached only through an SDRAM-domain reset held for 3 ms (`skip_reset`). The `skip` scenario, which tries it with full tables and replay load, stays outside CI as a failing run. |
| Single-pass labeling capacity | At most 512 labels can be in use at once, so a row with more than 512 isolated runs overflows even when the runs later join into one region. |
| Netlist smoke test | In the release run and two reruns the simulation read all 12 blocks but was stopped by the runner's 20-minute guard in the drain wait after them, because this machine simulates the netlist at about 4.7 us per second. The guard only stops a hung run, so it is now 40 minutes, and a rerun with the release's netlist build passed in 29.1 min. A run from a clean checkout also builds the netlist, which took 51 min beside the release's other runs. The block RAM and multiplier models it needs are written in `tests/netlist/ecp5_cells.v`, because the tool's own models of those two cells have no behaviour. |
| Seed 1 routing | Seed 1 of the release run was stopped after 9,563 s of router1 with 18,633 wires still overused and rising, so only three of the four seeds have timing figures. Seeds 3 and 4 took 5,468 and 8,407 s. The cause of the congestion on that seed was not traced. |
| Test gaps of the mended faults | The record sink's reset was never seen to fail with its request waiting, because no scenario asserts the core reset while a record request waits. `replay_geometry` writes `GEOMETRY` in the vertical blanking only, not during the last line of a frame. The client reset check asserts the structure (reset on an edge, client masked before it), because a zero-delay simulation cannot show a split grant (`runs/sim-10-switch-geometry-resets.md`). |
| SDRAM reset beyond 60 us | After a reset of the SDRAM domain alone, the controller catches up eight refreshes, so the SDRAM keeps its contents only if the reset lasts at most 60 us. A loss of lock of the main PLL takes the same restart, which assumes that `sdram_clk` kept running. |
