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
| `doc/interface.rst` | ports, registers and colliding requests |
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `doc/pinout.rst` | pin and bank plan |
| `doc/timing_budget.rst` | external interface timing budgets |
| `model/README.rst` | the Python model and its command line |
| `runs/` | records of the runs that decided something |

## Running the tests

The continuous-integration set runs with

    make test

It needs yosys (with `read_slang`), nextpnr-ecp5, ecppack, Verilator 5 and
Icarus Verilog 13 on the path, and Python 3 with numpy and pytest.
`.ci/run` checks the tools, installs the Python packages into `build/venv`
and calls `make test`.

## Status

This section is updated with each change and names the commit its figures
come from.

### Met

Nothing is claimed yet.

### Known issues

| Item | Reason |
|---|---|
| Camera timing at CEA-861 1080p30 | Its 280 pixel clocks of horizontal blanking keep up with rows of up to 457 merges. The worst row (511 merges) needs 383 at 75 MHz, and a mask that keeps exceeding 457 merges per row overflows the line bridge and is handled as a loss. |
| Single-pass labeling capacity | At most 512 labels can be in use at once, so a row with more than 512 isolated runs overflows even when the runs later join into one region. |
