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
| `make sim-full` | three 1920 x 1080 frames per camera, the three acceptance runs and the record deadline run in Verilator, compared with the model |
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

STATUS_PLACEHOLDER
