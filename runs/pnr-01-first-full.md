# First place and route of the whole top level

This run placed and routed `fpga_top` for the first time, to find the
critical paths in context and the flow's run time. It ran on the working
tree just after commit 324609f, with the labeler, memory subsystem and host
bridge still uncommitted and older than what landed, so its figures describe
that state only. Synthesis needed slang's `--allow-use-before-declare`,
because two files then used signals ahead of their declarations. Both have
been fixed since.

Flow: yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 `--placer static`
(router1, seed 1). Synthesis took 288 s, placement about 12 minutes and
routing 240,085 arcs about 33 minutes, 45 minutes in all.

| Clock | Target | Achieved | Result |
|---|---|---|---|
| `core_clk` | 50 MHz | 62.20 MHz | met |
| `sdram_clk` | 100 MHz | 87.80 MHz | missed |
| `usb_clkout` | 60 MHz | 100.69 MHz | met |
| `cam0_pclk` | 75 MHz | 99.98 MHz | met |
| `cam1_pclk` | 75 MHz | 101.14 MHz | met |
| `cam2_pclk` | 75 MHz | 92.70 MHz | met |

nextpnr reported no hold figures, and the run stopped with an error on the
missed clock, so no bitstream was packed.

Utilization against the architecture's counts (finding R9):

| Resource | Used | Device | Architecture estimate |
|---|---|---|---|
| logic cells (`TRELLIS_COMB`) | 59,581 | 83,640 | 52,600 LUTs |
| flip-flops | 33,877 | 83,640 | |
| block RAMs (`DP16KD`) | 171 | 208 | 180 |
| multipliers (`MULT18X18D`) | 101 | 156 | 84 |
| I/O | 164 | 365 | 164 pins |

Report excerpts:

    ERROR: Max frequency for clock                '$glbnet$sdram_clk': 87.80 MHz (FAIL at 100.00 MHz)
    Info: Max frequency for clock           '$glbnet$u_tsd.core_clk': 62.20 MHz (PASS at 50.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source u_tsd.u_memory.u_sdram_controller.active_client_TRELLIS_FF_Q.Q
    Info:    routing  1.09  9.46 Net u_tsd.u_memory.u_record_fifo.memory_read (89,59) -> (100,53)

The SDRAM critical path runs from the controller's client select through
the show-ahead read enables of the host and record FIFOs into the FIFO read
pointers, with the Gray decode of the synchronized pointer in the same
cycle. The fixes that followed:

- The FIFO decodes its synchronized pointer in a register stage of its own
  (out of context, the memory subsystem went from 113 to 145 MHz at a target
  of 133 MHz).
- The ECP5 SRAM wrapper no longer builds read-during-write logic, which
  saved about 600 LUTs and 600 flops per labeler.
- Routing uses router2 from now on, because router1 needed 33 minutes for
  this design.
