# Memory subsystem margin

Release 2.1 met `sdram_clk` with 0.86 ns of slack on seed 2 and 0.20 ns on
seed 4, and the memory subsystem reached only 131.15 MHz out of context
against 133 MHz. Three paths set those figures: the record sink's 10-word
select of the staged entry into the controller's data register (seed 2),
the loop from the controller's timing counters through the word issue and
the word pop into the sink's next-head select (seed 4), and the word pop
into the host port's write buffer address (out of context). Commits 036546a
and 38aaea4 change the RTL. A logic region for the subsystem was tried and
dropped again (e341f96 to 98364bd).

## RTL

- The record sink computes every register in one next-state block. Its
  write word is a register. The word and the write flag are selected by the
  word pop last, from the outcome of a pop formed before the pop is known
  (the next word within the head, or the first word of the other entry).
- The slot base is formed from shifted copies of the slot in the carry
  chains. The product had been mapped to a multiplier block, which became
  the worst path of seed 2 out of context once the select was registered
  (7.70 ns from the slot register, 3.07 ns of it in the multiplier).
- The controller's wait counters run down to -1, so the sign bit ends a
  wait and the word issue is one LUT from flip-flops. The word pop is formed
  from a one-hot write client decoded at the grant.
- The host port enables its write buffer read from its state alone, so the
  late pop reaches only the buffer address.

A miter of the release 2.1 sink (a71ab2f) and the new one, with the
controller's rule that a word is popped only while one is offered, asserts
every output equal in every cycle, `write_data` included. SymbiYosys proved
it with `abc pdr` in 270 s. A copy whose held word ignored the FIFO pop
failed at step 2.

    SBY 19:49:47 [sinkeq] DONE (PASS, rc=0)
    SBY 19:28:24 [sinkeq] summary:   failed assertion miter._witness_.assert_258 at miter.sv:35.7-36.131 step 2

## Out of context

`make ooc` constrained every clock of a unit at `FREQ`, so the memory
subsystem's `core_clk` and `usb_clk` were held to 133 MHz as well and the
target's status said nothing about them. It now gives the other clocks the
clock plan's targets (66.7 MHz for `core_clk`, 80 MHz for `usb_clk`) through
`fpga/ooc_clocks.py`, and `FREQ` applies to the unit's main clock. A clock
name that the unit does not have stops the run:

    ooc_clocks: no net bogus_clk in this unit

| Seed | `sdram_clk` before | `sdram_clk` after | `core_clk` after | `usb_clk` after |
|---|---|---|---|---|
| 1 | | 143.47 MHz | 114.04 MHz | 176.55 MHz |
| 2 (default) | 131.15 MHz | 153.66 MHz | 111.12 MHz | 155.88 MHz |
| 3 | | 149.12 MHz | 116.77 MHz | 184.06 MHz |
| 4 | | 148.54 MHz | 116.51 MHz | 187.23 MHz |

    Info: Max frequency for clock 'sdram_clk': 153.66 MHz (PASS at 133.00 MHz)

The subsystem takes 6,166 LUTs, 3,652 flip-flops, 6 block RAMs and 2
multipliers out of context, against 5,497, 3,604, 6 and 3 before. The
candidates of the pop-last select cost about 670 LUTs. The worst path of
seed 2 is now the word select from the word index into the write word
register, inside the sink (6.51 ns, 4.67 ns routing). A first version that
formed the word from the next head and the next word index reached only
123.95 to 137.42 MHz, because the pop then passed the whole select.

## Full device without a region

`make pnr-seeds` ran on the working tree of 036546a, beside simulations and
a release run, with a load of 15 to 19 on 15 cores. Every seed met every
clock with no hold violation, and `sdram_clk` had 1.77 to 1.91 ns of slack,
against 0.20 to 1.20 ns in release 2.1. Seed 2 routed for 8,022 s against
3,155 s in release 2.1, most of it with about 20,000 overused wires left.

| Clock | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `sdram_clk` | 123.69 MHz (1.91 ns) | 122.40 MHz (1.83 ns) | 123.17 MHz (1.88 ns) | 121.58 MHz (1.77 ns) |
| `core_clk` | 61.61 MHz | 67.66 MHz | 69.94 MHz | 65.89 MHz |
| `usb_clk` | 85.62 MHz | 83.50 MHz | 84.29 MHz | 82.93 MHz |
| router1 | 8,022 s | 4,821 s | 4,976 s | 4,800 s |

The placement still drew the memory subsystem into the middle of the
device. On seed 4 the record FIFO's cells lay between columns 57 and 86 (10
to 90 %), and half of the record sink's between 64 and 75, beside the FIFO's
read side and far from the controller at column 119. The worst `sdram_clk`
path of seed 4 ran from the controller to the sink's logic at column 86 and
back:

    Info:   clk-to-q  0.40  0.40 Source u_tsd.u_memory.u_sdram_controller.active_client_..._Q_2.Q
    Info:    routing  2.56  4.05 Net u_tsd.u_memory.u_record_sink.write_valid_next_TRELLIS_FF_DI_Q[2] (116,89) -> (86,69)
    Info:    routing  1.31  5.54 Net u_tsd.u_memory.write_pop[1] (86,69) -> (87,84)
    Info:      setup  0.00  8.23 Source u_tsd.u_memory.u_record_sink.write_valid_next_TRELLIS_FF_DI.DI
    Info: 1.48 ns logic, 6.75 ns routing

## Logic region tried and dropped

The region that `doc/floorplan.rst` derives from the subsystem's 5,971 LUTs
(columns 92 to 124 and rows 50 to 93, 1,353 tiles for 747 tiles of logic)
was added in e341f96. The first release attempt at that commit stopped in
the floorplan script on every seed, because nextpnr's cell map iterator
cannot be used in a list comprehension:

    TypeError: 'nextpnrpy_ecp5."IdCellMap"Iterator' object is not iterable

Commit 3bf81e5 collected the cells in a plain loop, and the script then
constrained 7,904 cells. A trial on the netlist of 38aaea4, seeds 2 and 4,
ran beside it. The region raised the placer's `sdram_clk` estimate from
88.63 and 84.01 MHz to 107.74 MHz, with `core_clk` at 50.12 and 50.43 MHz
against 50.50 and 50.03 MHz, but the router slowed down by a factor of
about four:

| Run | Arcs routed | Router time | Overused wires left |
|---|---|---|---|
| seed 2, no region (036546a) | 120,000 | 605 s | 178,128 |
| seed 2, region | 120,000 | 2,317 s | 191,792 |
| seed 4, region | 120,000 | 2,224 s | 196,196 |

Seed 2 without the region needed 487,000 arcs and 8,022 s under the same
load, so the region would have routed for several hours on each seed and in
CI. The trial was stopped after about 2,500 s of routing and the second
release attempt during its placement, and commit 98364bd removed the
region. The floorplan keeps the logic free, and its document gives the
placement above as the reason. The release 2.2 run at 0a8183e has the RTL
and settings of 98364bd (`runs/release-2.2.md`).
