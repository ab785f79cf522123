# Out-of-context timing of the units

Each unit was synthesized alone with yosys `synth_ecp5 -nowidelut` and
placed and routed with nextpnr-ecp5 `--out-of-context --placer static` on
seed 1, at a third above its clock: 66.7 MHz for the core units, 100 MHz
for the camera capture, 133 MHz for the SDRAM logic and 80 MHz for the USB
logic. The runs were made on each unit as it was written, before it was
committed, so the figures describe those versions. `make ooc UNIT=<module>
FREQ=<MHz>` repeats any of them.

| Unit | Clock | Target | Achieved | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| `hsv_converter` | core | 66.7 MHz | 116.5 MHz | 1,098 | 604 | 0 | 0 |
| `class_split` | core | 66.7 MHz | 88.5 MHz | 612 | 456 | 0 | 16 |
| `histogram_otsu` | core | 66.7 MHz | 98.9 MHz | 1,464 | 904 | 4 | 0 |
| `region_labeler` | core | 66.7 MHz | 89.3 MHz | 4,255 | 2,778 | 20 | 0 |
| `channel_front_end` | core | 66.7 MHz | 159.1 MHz | 696 | 512 | 0 | 0 |
| `camera_capture` | pixel | 100 MHz | 303.7 MHz | 81 | 172 | 0 | 0 |
| `memory_subsystem` | sdram | 133 MHz | 144.9 MHz | 5,780 | 3,194 | 6 | 3 |
| `memory_subsystem` | core | 66.7 MHz | 119.1 MHz | | | | |
| `memory_subsystem` | usb | 80 MHz | 185.3 MHz | | | | |
| `host_bridge` | usb | 80 MHz | 101.5 MHz | 590 | 447 | 1 | 0 |
| `host_bridge` | core | 66.7 MHz | 188.6 MHz | | | | |
| `register_file` | core | 66.7 MHz | 211.1 MHz | 1,741 | 1,027 | 0 | 0 |
| `trace_unit` | core | 66.7 MHz | 138.1 MHz | 223 | 229 | 16 | 0 |

The labeler row is the version before the ECP5 SRAM wrapper stopped
building read-during-write logic. With that change the labeler takes 3,670
LUT4 and 2,170 flops.

The memory subsystem first reached only 113.4 MHz on `sdram_clk`:

    ERROR: Max frequency for clock 'sdram_clk': 113.39 MHz (FAIL at 133.01 MHz)

Its critical path ran from the Gray decode of the replay FIFO's synchronized
pointer through the fill count into the write address. The FIFO now decodes
the pointer in a register stage of its own, and the unit reached:

    Info: Max frequency for clock 'sdram_clk': 144.86 MHz (PASS at 133.01 MHz)

Worst paths of the others, from their reports:

    Info: Max frequency for clock 'clk': 89.33 MHz (PASS at 66.70 MHz)      region_labeler
    Info: Max frequency for clock 'clk': 88.53 MHz (PASS at 66.70 MHz)      class_split
    Info: Max frequency for clock 'clk': 116.50 MHz (PASS at 66.70 MHz)     hsv_converter

The labeler's worst path (11.19 ns) runs from the free-list read through the
new label and the equivalence write address into the read-bypass compare.
The class split's runs through the DSP multiply of a ramp into its weight
register.

## Record change

The units that the hue and saturation sums touch were run again on the RTL
of commit 3358f72, which later commits up to the release leave unchanged.
The labeler ran on seed 2 and the others on seed 1, beside other runs. The
memory subsystem ran with one target of 133 MHz for all its clocks, so its
core and USB rows are judged against their own targets.

| Unit | Clock | Target | Achieved | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| `region_labeler`, release 1.0 | core | 66.7 MHz | 86.7 MHz | 3,693 | 2,170 | 20 | 0 |
| `region_labeler` | core | 66.7 MHz | 87.7 MHz | 4,249 | 2,734 | 24 | 0 |
| `class_split` | core | 66.7 MHz | 89.8 MHz | 271 | 560 | 0 | 16 |
| `histogram_otsu` | core | 66.7 MHz | 93.4 MHz | 941 | 788 | 4 | 0 |
| `hsv_converter` | core | 66.7 MHz | 120.4 MHz | 502 | 604 | 0 | 0 |
| `memory_subsystem` | sdram | 133 MHz | 139.3 MHz | 4,613 | 3,599 | 6 | 3 |
| `memory_subsystem` | core | 66.7 MHz | 118.5 MHz | | | | |
| `memory_subsystem` | usb | 80 MHz | 185.1 MHz | | | | |
| `host_bridge` | usb | 80 MHz | 104.9 MHz | 607 | 460 | 1 | 0 |
| `register_file` | core | 66.7 MHz | 221.0 MHz | 1,738 | 1,027 | 0 | 0 |

The labeler's critical path does not pass through the new sums on either
seed that was run. On seed 2 it runs from the label list read through the
link write address into the read enable of the first link table (11.40 ns).
Its 564 new flip-flops are the color values carried with the pipeline steps
(256) and the 58 new bits of its fetched, held, previous, summed and drained
records.

    Info: Max frequency for clock 'clk': 89.83 MHz (PASS at 66.70 MHz)
    Info: Max frequency for clock 'sdram_clk': 139.30 MHz (PASS at 133.00 MHz)
