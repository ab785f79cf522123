# Traffic-sign detection subsystem

This repository holds the RTL, the bit-exact model and the prototype flow of
the traffic-sign detection subsystem of an automotive camera SoC. The
subsystem takes three 1080p30 RGB cameras, converts every pixel to HSV,
weights it into a red and a blue gray value, thresholds each with the Otsu
threshold of the previous frame, labels the connected regions in one pass
and writes a 256-bit moment record per region to SDRAM. A host reads the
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
| `doc/timing_budget.rst` | external interface timing budgets |
| `model/README.rst` | the Python model and its command line |
| `tests/top/README.rst` | the top-level testbench and its scenarios |
| `tests/labeler/README.rst` | the labeler unit tests |
| `runs/` | records of the runs that decided something |

## Running the tests

The continuous-integration set runs with

    make test

It lints the RTL with Verilator, runs the model tests, the labeler unit
tests, the pin check, the top-level scenarios, synthesizes the whole
prototype with yosys and checks that planted faults are caught. It needs
yosys (with `read_slang`), nextpnr-ecp5, ecppack, Verilator 5 and Icarus
Verilog 13 on the path, and Python 3 with numpy and pytest. `.ci/run` checks
the tools, installs the Python packages into `build/venv` and calls
`make test`.

The full-size runs are one target each, and `make release` runs them all.

| Target | Run |
|---|---|
| `make sim-full` | three 1920 x 1080 frames per camera in Verilator, compared with the model |
| `make xcheck` | four-state run in Icarus, no unknown control output after reset |
| `make coverage` | line coverage of the CI scenarios, 90 % target |
| `make labeler-full` | the long labeler sweeps |
| `make netlist-smoke` | the `basic` scenario on the synthesized ECP5 netlist of `tsd_top` |
| `make pnr-seeds` | place and route on four seeds side by side, with the crossing delays |
| `make pack` | bitstream of the committed seed |
| `make placement` | placement picture |
| `make model-full` | the model on four full frames of three cameras |
| `make ooc UNIT=<module> FREQ=<MHz>` | out-of-context timing of one module |

## Status

Each figure below names the run that made it, and each run record names its
commit. The simulations ran at commit f473754 and the place and route at
commit 162e784. The RTL changes between them (a camera reset inside a frame
is now lost at once, and the bridge drives zero on an idle bus) were
simulated but not yet placed and routed.

### Met

- The model passes its 123 tests, among them labeling against an
  independent flood fill on every 4 x 4 and 5 x 4 mask, the review's masks
  at 1920 pixels with hand-derived overflow counts, an exact Otsu search and
  every RGB value.
- The labeler RTL matches the model record for record on the review's masks
  at every pair alignment, on random, scene and overflowing masks, and on
  60,000 dense small masks. A row finishes at most M + 11 cycles after its
  last pair, M being its merges, within the 40 cycles allowed to it.
- At the top level, every record block of all three channels matches the
  model with drifting camera clocks, bridge stalls, a short line, a stopped
  pixel clock, replay into one channel, and core, camera and USB resets in
  mid-traffic (`runs/sim-01-top-level.md`).
- Three 1080p frames per camera, with all three cameras at CEA-861 timing,
  match the model. The record header is in SDRAM at most 100 us after the
  last pixel, against 2 ms (`runs/sim-01-top-level.md`).
- Line coverage of the CI scenarios is 95.2 % (`runs/sim-01-top-level.md`).
  `replay_pacer.sv` is the one file below 90 % (78.3 %).
- The four-state run shows no unknown control output after reset
  (`runs/sim-01-top-level.md`).
- The `basic` scenario passes on the synthesized ECP5 netlist of `tsd_top`,
  12 of 12 blocks (`runs/sim-02-netlist.md`).
- The CI set takes about 12 minutes in a clean clone.
- Every unit meets a third above its clock out of context
  (`runs/ooc-01-units.md`).
- The whole design meets every clock on seed 2, with no hold violation
  reported: `sdram_clk` 114.92 MHz, `core_clk` 70.40 MHz, `usb_clkout`
  100.86 MHz and the pixel clocks 117 to 144 MHz. It uses 56,205 logic
  cells, 172 of 208 block RAMs and 99 of 156 multipliers, and the
  bitstream packs (`runs/pnr-02-seeds.md`, `doc/figures/placement.png`).
- All 164 pins are checked against the bank plan and the Trellis database.
- Every clock crossing's routed delay is below the period of the faster
  clock (`runs/pnr-02-seeds.md`).
- Three planted faults are caught. A fourth was shown to be equivalent and
  stays listed in `tests/mutation/equivalent.tsv`.

### Known issues

| Item | Reason |
|---|---|
| Second seed | Only seed 2 has met timing. The static placer did not legalize 172 block RAMs on seeds 1, 3 and 4 within an hour, and the heap placer's placements routed too slowly to finish (`runs/pnr-02-seeds.md`). A floorplan or fewer block RAMs is the next step. |
| I/O register on `hsync` | The camera `hsync` pins reach the fabric without an I/O register, because the capture unit registers `hsync` but nothing uses it, so synthesis removes the register. It belongs in the trace probe, which has no bit for it yet. |
| CI does not pack the bitstream | Place and route of the whole design takes about 35 minutes on the seed that places, against a 20-minute CI. Packing runs in `make release`. |
| SDRAM-domain reset | The controller cannot tell a reset of its domain from power-up, so the row of a cut access stays open through the 200 us power-up wait, beyond tRAS maximum. The `sdram_reset` scenario runs as an expected failure. |
| USB FIFO interface timing | With the assumed bridge figures the budget fails by 2.7 ns of input hold and 1.33 ns of output setup (`doc/timing_budget.rst`). The fix needs a deskew PLL on the bridge clock, which the bank plan's PCLK pin cannot feed. |
| Host transmit rate | The bridge sends one byte every two USB cycles, because the I/O registers make the TXE# to WR# loop two cycles long and TXE# can rise for a single cycle. |
| Camera timing at CEA-861 1080p30 | Its 280 pixel clocks of horizontal blanking keep up with rows of up to 457 merges. The worst row (511 merges) needs 383 at 75 MHz, and a mask that keeps exceeding 457 merges per row overflows the line bridge and is handled as a loss. |
| Single-pass labeling capacity | At most 512 labels can be in use at once, so a row with more than 512 isolated runs overflows even when the runs later join into one region. |
| Four-state run | Icarus 13 cannot read the RTL's named assignment patterns, so `make xcheck` simulates the netlist that yosys writes after elaboration instead of the RTL source. |
| Netlist smoke test | It passes (12 of 12 blocks on the ECP5-mapped netlist), but its first run takes 36 minutes, most of it the Verilator build, against 20 minutes for one run. The block RAM and multiplier models it needs are written in `tests/netlist/ecp5_cells.v`, because the tool's own models of those two cells have no behaviour. |
| Clock gates | The wrapper exists, but no register of the subsystem is behind a clock gate yet. |
| Replay corner cases | Looping, a stop inside a frame, skipped frames and a source switch with a stopped camera are not exercised at the top level. |
| Front-end row cost | The labeler's share of the 64-cycle row budget is tested. The roughly 24 cycles of the front end and color pipeline in front of it are not. |
| Hue and saturation sums | The later record change is not built. |
