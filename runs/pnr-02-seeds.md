# Place and route of the whole top level on several seeds

These runs placed and routed `fpga_top` synthesized at commit 162e784,
after the FIFO pointer decode, the SRAM wrapper change and the labeler
landed. Later commits changed the channel's camera-reset check, the bridge's
idle data and the top level's I/O module, which these runs do not include.

## What happened

Four seeds started side by side with the static placer and router2. The
static placer did not legalize the block RAMs on seeds 1, 3 and 4 within
about an hour: their RAM overlap stayed near 20 % at 172 of 208 block RAMs,
above the placer's 70 % target density. Seed 2 placed in 11 minutes, but
router2 did not converge on it: its overused wires went from 37 at
iteration 100 to 558 at iteration 291, and the run was stopped.

Seeds 3 and 5 were then placed with the heap placer and routed with router1.
Both placements were worse for timing (estimates of 65 and 76 MHz on
`sdram_clk`, 44 and 50 MHz on `core_clk`) and routed slowly (50,000 and
125,000 arcs still open after an hour), so they were stopped.

Seed 2 was finally placed with the static placer again and routed with
router1. Placement took 666 s and routing about 23 minutes, and every clock
was met. It used 56,205 logic cells, 30,068 flip-flops, 172 of 208 block
RAMs, 99 of 156 multipliers and 164 I/O pins.

| Clock | Target | Achieved, seed 2 | First run, seed 1 |
|---|---|---|---|
| `sdram_clk` | 100 MHz | 114.92 MHz | 87.80 MHz |
| `core_clk` | 50 MHz | 70.40 MHz | 62.20 MHz |
| `usb_clkout` | 60 MHz | 100.86 MHz | 100.69 MHz |
| `cam0_pclk` | 75 MHz | 144.36 MHz | 99.98 MHz |
| `cam1_pclk` | 75 MHz | 117.00 MHz | 101.14 MHz |
| `cam2_pclk` | 75 MHz | 144.13 MHz | 92.70 MHz |

nextpnr reported no hold or minimum-delay violation. Every clock crossing's
routed delay is below the period of the faster clock; the largest is
4.96 ns from the reset pins into `sdram_clk` against 10 ns, and the Gray
pointers of the line bridges take 1.06 to 1.14 ns against 13.33 ns. The
bitstream packed with ecppack in 5 s.

    Info: Max frequency for clock                '$glbnet$sdram_clk': 114.92 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock           '$glbnet$u_tsd.core_clk': 70.40 MHz (PASS at 50.00 MHz)
    hold: nextpnr reported no hold or minimum-delay violation
    crossing cam0_pclk -> u_tsd.core_clk  1.13 ns, bound 13.33 ns ok

The I/O register check of the routed design failed on three pins:

    ERROR cam1_hsync has no I/O register
    check_io_registers: 80 inputs, 28 outputs and 40 bidirectional pins registered in I/O cells, 1 output DDR cell, 12 pins without registers
    FAIL 3 errors

The capture unit registers `hsync` but uses it nowhere, so synthesis removes
the register and the pin goes straight into the fabric. The specification
puts `hsync` into the trace only, and the probe vector has no bit for it
yet; adding it there is the fix.

## What changed after

The flow places with the static placer and routes with router1, and seed 2
is the committed seed. The release criterion of a second seed meeting
timing is not met, because no other seed has legalized with the static
placer at this block RAM fill.

`doc/figures/placement.png` shows this placement, coloured by unit: channel
0 red, channel 1 green, channel 2 blue, memory subsystem yellow, host bridge
and registers purple, trace cyan.
