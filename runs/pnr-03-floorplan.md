# Place and route with a floorplan on four seeds

These runs placed and routed `fpga_top` synthesized from commit 16c6822,
exported into a build folder of its own so that edits in the checkout could
not reach a run. The flow was that of `fpga/fpga.mk` with the floorplan
script `fpga/floorplan.py` passed to nextpnr 0.11.1 as `--pre-place`, the
static placer, router1 and one thread per seed. Seeds 2, 1, 3 and 4 ran side
by side, beside one run of `make ci-bitstream` and other simulation jobs,
at a load average of about 14 on 15 cores.

## Cause of the stalled seeds

The logs of the earlier seeds 1, 3 and 4 show why the static placer never
finished. Before spreading, it reports the block RAM group at 82.69 %
utilization against its 70 % target density:

    Info: ⌁   group RAM pre-spacer utilisation 82.69% (target 70.00%)
    Info: overlap: COMB=2.2%, FF=0.1%, RAM=16.3%, MUL=0.0%

The placer legalizes block RAMs and multipliers only once their overlap is
below 15 %, and the logic only after that. At this fill the block RAM
overlap settled at about 16 %, so no seed but seed 2 ever got past this
step. More iterations or other seeds do not change the fill, so the fix is
to take the block RAMs out of the spreading.

## Fix

`fpga/floorplan.py` binds every block RAM and multiplier to a site before
placement, by unit: each camera channel next to its camera bank, the memory
subsystem and host next to banks 3 and 2, the trace in the middle of the
lower rows, and four spare block RAM sites after each class pipeline's
region table for the wider region record. The static placer treats bound
cells as fixed. The floorplan's output and the placer's log now show the
block RAM overlap at zero from the first iteration, and the placer
legalizes the 322 cells outside the groups at once:

    floorplan: DP16KD 172 placed, 24 spare, 12 free of 208
    floorplan: MULT18X18D 99 placed, 0 spare, 57 free of 156
    Info: overlap: COMB=99.7%, FF=99.2%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 322 cells...

A short test with a 7,000-cell design showed that the static placer keeps
cells inside a region constraint (all 7,114 inside), but only through its
final legalization, since the global placement ignores regions. The
floorplan therefore binds sites and puts no region on the logic.

## Results

Every seed met every clock after routing, with no hold or minimum-delay
violation in the log.

| Clock | Target | Seed 2 | Seed 1 | Seed 3 | Seed 4 | Seed 2 before |
|---|---|---|---|---|---|---|
| `sdram_clk` | 100 MHz | 122.82 | 119.72 | 127.70 | 120.03 | 114.92 |
| `core_clk` | 50 MHz | 71.39 | 69.61 | 69.94 | 70.21 | 70.40 |
| `usb_clkout` | 60 MHz | 85.43 | 82.80 | 84.70 | 87.14 | 100.86 |
| `cam0_pclk` | 75 MHz | 144.18 | 145.10 | 136.20 | 138.20 | 144.36 |
| `cam1_pclk` | 75 MHz | 137.76 | 146.69 | 151.08 | 152.11 | 117.00 |
| `cam2_pclk` | 75 MHz | 168.04 | 157.55 | 174.31 | 172.18 | 144.13 |
| hold | | met | met | met | met | met |

    PASS seed 2 and seed 1 meet every clock
    Info: Max frequency for clock           '$glbnet$u_tsd.core_clk': 71.39 MHz (PASS at 50.00 MHz)
    hold: nextpnr reported no hold or minimum-delay violation

The placement estimates were pessimistic. Before routing, `core_clk` was
estimated at 47.3 to 49.2 MHz on every seed, and router1 reached 69.6 to
71.4 MHz. The critical `core_clk` path of seed 2 runs from the Otsu frame
end of channel 0 class 0 to the clock enable of the front end's pixel
register, 1.65 ns logic and 12.35 ns routing. The placed wire length is
about 482,000 on every seed, against 403,000 before the floorplan.

| Seed | Before routing | of which SA refinement | Router1 | Total |
|---|---|---|---|---|
| 2 | 1,213 s | 673 s | 1,871 s | 3,084 s |
| 1 | 925 s | 381 s | 1,568 s | 2,493 s |
| 3 | 1,066 s | 530 s | 1,486 s | 2,552 s |
| 4 | 1,152 s | 617 s | 1,523 s | 2,675 s |

Before routing counts packing, the floorplan, global placement,
legalization and refinement. The totals are wall-clock times of
`make pnr` at the load above, with one thread.

Utilization on seed 2: 56,249 of 83,640 logic cells (67.3 %), 30,074
flip-flops, 172 of 208 block RAMs, 99 of 156 multipliers, 112 LUT RAM
cells, 2 of 4 PLLs, 164 I/O pins.

Every clock crossing of the interface description has its longest routed
path below the period of the faster clock. The seed summary now also fails
when a listed crossing has no routed path in the log, or when a crossing is
in neither the table nor a domain reset. On seed 2:

    crossing cam0_pclk  -> u_tsd.core_clk   1.17 ns, bound  13.33 ns ok (cam0_pclk to core_clk)
    crossing sdram_clk  -> u_tsd.core_clk   4.76 ns, bound  10.00 ns ok (sdram_clk to core_clk)
    crossing u_tsd.core_clk -> sdram_clk    2.04 ns, bound  10.00 ns ok (core_clk to sdram_clk)
    crossing <async>    -> sdram_clk        7.37 ns, bound  10.00 ns ok (pins to each domain)

The paths from `sdram_clk` to the three pixel clocks are the release of the
camera reset synchronizers by the reset generator of `fpga_top` (3.27 to
3.64 ns against 10 ns). They end on the synchronizers' reset pins and are
counted as domain resets.

The bitstream of seed 2 packed with ecppack in 3.7 s.

## CI target

`make ci-bitstream` ran from the same commit in a folder of its own, with
two placer threads, beside the four seeds. It took 55 min 23 s of wall-clock
time (synthesis 5 min, placement 19 min, routing 31 min, ecppack and the
checks a few seconds) and at most 1.9 GB of memory. Its routed design has
the checksum of seed 2 (0x327a2944), so the second thread changed neither
the result nor, at 100 % CPU on average, the time. That is almost three
times the 20 minutes that CI aims at. The target failed in its I/O register
check, for the reason below.

## Newer working tree

To see whether the floorplan survives the uncommitted changes to the
channels, the trace, the SDRAM controller and the USB clocking (`hsync` in
the trace, the USB deskew PLL with its pin swap), a copy of the working tree
was synthesized and routed on seed 2 with the same flow. It has 173 block RAMs
(16 in the trace) and three PLLs. The floorplan placed it without a change,
and every clock was met with no hold violation:

| Clock | Target | Seed 2, newer tree |
|---|---|---|
| `sdram_clk` | 100 MHz | 129.84 MHz |
| `core_clk` | 50 MHz | 68.90 MHz |
| `usb_clk` | 60 MHz | 84.42 MHz |
| `cam0_pclk` | 75 MHz | 146.03 MHz |
| `cam1_pclk` | 75 MHz | 175.93 MHz |
| `cam2_pclk` | 75 MHz | 140.21 MHz |

    floorplan: trace                DP16KD         16     0   71-98   70,82
    found usb_clk|usb_clkout as usb_clk
    crossing <async>  -> usb_clk   9.71 ns, bound  16.67 ns ok (pins to each domain)
    check_io_registers: 83 inputs, 28 outputs and 40 bidirectional pins registered in I/O cells, 1 output DDR cell, 12 pins without registers
    PASS

With `hsync` in the trace, the I/O register check passes on every camera,
SDRAM and USB pin. Routing took 2,926 s, against 1,486 to 1,871 s for the
commit, and the whole run 3,930 s. This tree was a snapshot of work in
progress, so the run shows only that the floorplan and the checks fit it.

## What failed or was not checked

The I/O register check of seed 2 of the commit fails on the same three pins
as before, because the commit does not yet carry `hsync` into the trace (the
newer tree above passes):

    ERROR cam0_hsync has no I/O register
    check_io_registers: 80 inputs, 28 outputs and 40 bidirectional pins registered in I/O cells, 1 output DDR cell, 12 pins without registers
    FAIL 3 errors

The router2 divergence of the earlier seed 2 was not investigated again,
because router1 meets timing on all four seeds.

The wider region record was not routed. Its block RAMs have reserved sites,
and the floorplan stops with an error if a class pipeline needs more than 28.
