# Record sink write flag after the first release 2.1 run

The first `make release` for release 2.1 ran from a clean clone of commit
86ebbf5, and `.ci/run` ran beside it from a second clean clone of the same
commit with an empty HOME. Every simulation passed (`runs/sim-07-worst-cases.md`),
but three of the four seeds missed `sdram_clk`, the committed seed among
them, so CI failed in its bitstream step:

| Clock | Target | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `sdram_clk` | 100 MHz | **99.79** (-0.02 ns) | **98.90** (-0.11 ns) | **97.40** (-0.27 ns) | 109.28 (0.85 ns) |
| `core_clk` | 50 MHz | 62.63 | 66.45 | 67.00 | 68.52 |
| `usb_clk` | 60 MHz | 76.35 | 76.73 | 78.91 | 78.23 |
| `cam0_pclk` | 75 MHz | 144.45 | 150.40 | 162.42 | 155.13 |
| `cam1_pclk` | 75 MHz | 142.98 | 151.01 | 141.86 | 137.68 |
| `cam2_pclk` | 75 MHz | 158.88 | 154.06 | 162.52 | 163.11 |
| hold | | met | met | met | met |
| router1 | | 3,730 s | 4,151 s | 4,500 s | 4,368 s |
| time after synthesis | | 5,226 s | 5,356 s | 5,718 s | 5,672 s |

    FAIL seed 2 misses timing, 1 of the other seeds meet it
    ci: rc 2 in 5452 s

The run had 61,001 logic cells and 33,952 flip-flops, against 60,941 and
34,566 in release 2.0. The seeds shared the machine with the simulations and
with the CI run, which held the load near 33 on 15 cores for the first hour,
so the times are not comparable with release 2.0. Seed 2's time is that of
the release run and its router time that of the CI run, which routed the
same netlist with the same seed to the same result, because the pack step
of the release started seed 2 again and overwrote its log.

## Cause

The registered head flags (`runs/pnr-06-closure-margin.md`) moved the loop
but did not cut it. On seeds 1 and 2 it now starts at the `head_header`
flip-flop, passes two LUTs that form the sink's `write_valid`, three LUTs of
the controller's word issue, the word pop, and returns through the next-head
select into the sink's `valid_next` register. On seed 3 the same start ends
in the clock enable of the controller's address register. The first LUT is
placed 13 to 17 columns from the sink, so the path crosses that distance
twice before it reaches the controller.

    Info:   clk-to-q  0.40  0.40 Source u_tsd.u_memory.u_record_sink.head_header_LUT4_B_Z_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.Q
    Info:    routing  1.67  2.07 Net u_tsd.u_memory.u_record_fifo.rd_en_LUT4_C_D_LUT4_D_1_Z_TRELLIS_FF_DI_Q_LUT4_C_Z[0] (114,79) -> (101,69)
    Info:    routing  1.54  3.79 Net ..._LUT4_D_Z_LUT4_D_Z[0] (101,69) -> (114,79)
    Info: 2.02 ns logic, 8.01 ns routing

The out-of-context run of the memory subsystem met 137.91 MHz with the same
RTL, so a third of margin out of context was not enough for a loop that the
full device spreads across two units.

## Fix

The sink now registers `write_valid` itself. It forms the flag from the
next state (the next head's flags, the next word index, the next burst
start and the next state of its sequencer) and the controller's word pop,
so the controller sees a flip-flop and the loop back into the sink starts
there. A miter of the sink of 86ebbf5 and the new one, with the controller's
rule that a word is popped only while one is offered, asserted every output
equal each cycle. SymbiYosys proved it with `abc pdr` in 140 s. A copy
that kept the flag set through the cycle in which the controller ends the
burst failed at step 7.

    SBY 15:23:09 [sinkeq] DONE (PASS, rc=0)
    SBY 15:24:56 [sinkeq] engine_0: ##   0:00:00  Assert failed in miter: miter.sv:35.7-36.131 (_witness_.assert_239)

Out of context (`make ooc UNIT=memory_subsystem FREQ=133`) the memory
subsystem then reached 131.15 MHz for `sdram_clk`, 0.11 ns short of the
133 MHz aimed at, on the controller's word pop into the host port's write
buffer address. The release run of the fixed commit met every clock on all
four seeds, seed 2 with 0.86 ns of `sdram_clk` slack (`runs/release-2.1.md`).
