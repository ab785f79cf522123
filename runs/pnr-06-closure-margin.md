# Closure margin after the record change

Release 2.0 left `sdram_clk` with 0.57 ns of slack on seed 2 and a miss of
0.13 ns on seed 3, and seed 2 took 4,602 s to place and route against
3,056 s in release 1.0 (`runs/release-2.0.md`). Three changes went into the
release 2.1 netlist. Their place and route is the release run itself
(`runs/release-2.1.md`). The figures below come from out-of-context runs and
from the netlists, made on the working tree before each commit.

## Record sink word count

The failing path of seed 3 ran from the record sink's staged-entry select,
through the header-or-record compare of the word index, the controller's
word pop and back into the sink's offset counter. The sink now registers
the head entry's valid, header and first-record flags and a last-word flag
when the head changes, so the word pop meets only flip-flops and one
compare on its way back. The memory subsystem was placed and routed out of
context at 133 MHz (`make ooc UNIT=memory_subsystem FREQ=133`, seed 1), once
on release 2.0 and once with the change:

| `memory_subsystem` at 133 MHz | Release 2.0 | Registered head flags |
|---|---|---|
| `sdram_clk` | 128.92 MHz (fails) | 137.91 MHz |
| `core_clk` (target 66.7 MHz) | 121.09 MHz | 109.81 MHz |
| `usb_clk` (target 80 MHz) | 182.45 MHz | 162.87 MHz |
| LUT4 / flip-flops | 3,676 / 3,599 | 3,696 / 3,603 |

    before: 1.84 ns logic, 5.92 ns routing, through u_record_sink.write_pop and head_header into the offset counter
    after:  1.84 ns logic, 5.42 ns routing, from u_record_sink.head_header through the controller into the host port's write buffer

The run passes every clock at `--freq 133`, which is applied to all three
clocks. `core_clk` and `usb_clk` pass their own targets by a wide margin, so
their shifts come from placement and were not followed up.

A miter of the release 2.0 sink and the new one, with the same inputs and
the controller's rule that a word is popped only when one is offered,
asserted that every output is equal. SymbiYosys proved it with `abc pdr` in
467 s. A copy that compared the last word against the record length for
both kinds of entry failed at step 15 on the header words. The miter is not
committed, because it reads the old sink from the history. Mutant 11 of
`tests/mutation/mutants.tsv`, drawn over the sink's word count, is caught by
the top-level scenarios in CI.

## Color sums of a pair

The labeler carried each pixel's saturation and hue offset through its
eight steps, 32 bits a pair. Because a pair never holds pixels of two runs,
it now adds them under the mask bits where the pair enters and carries two
9-bit sums. `make ooc UNIT=region_labeler FREQ=66.7` (seed 1):

| `region_labeler` | Release 2.0 | Pair sums |
|---|---|---|
| flip-flops | 2,734 | 2,622 |
| LUT4 | 4,249 | 4,244 |
| `clk` | 87.70 MHz | 87.37 MHz |

The labeler bench (17 CI tests) and every CI scenario match the model with
the change.

## Nets named after `replay_active`

The channel-level nets that rose in the hottest region of release 2.0 were
traced in its synthesized and routed netlists. Yosys had named them after
channel 0's `replay_active`, but their drivers are two kinds of register:

| Net | Driver | Sinks | Extent on seed 2 |
|---|---|---|---|
| channel enable, one per channel | `clock_enable` of the channel | 4,596 to 4,605 (4,422 clock enables) | channel 0 from column 2 to 108 and row 2 to 81, 228 sinks in the hottest region |
| register bus request bits | the request FIFO's output register in the host bridge | 523 each | the front ends of channels 0 and 2 |

The channel enable is the functional enable that every register behind the
channel's clock gate takes. One register drove about 4,600 clock enables,
so its net spanned most of the die. Each unit now takes its own kept copy
of that register. The first version gave each class pipeline unit a copy of
its own, which stopped synthesis from merging the registers that the two
class splits and the two histograms hold alike (the delayed H, S and V, the
pair tags and the saturation), so the final version shares a copy there.
Out of context (`synth_ecp5` of `channel`):

| `channel` | Release 2.0 | Pair sums, 8 copies | Pair sums, 6 copies |
|---|---|---|---|
| flip-flops | 9,755 | 9,739 | 9,549 |
| LUT4 | 12,258 | 12,291 | 12,268 |

Sharing one copy between the two labelers as well saved only 11 more
flip-flops, so each labeler keeps its own.

## Left as is

The register bus request bits reach the configuration registers of every
channel by design, and were not changed. The core reset is the largest
non-clock net: `core_rst_sync_n` drives 9,980 reset inputs across the whole
die, and nextpnr promotes only clocks to the global network. A reset tree
per channel would shorten it, but it changes the reset structure that the
reset tests cover, and it was not tried. A four-seed run of the version
with eight enable copies was stopped after placement, when the cost of the
copies was found, so this record holds no routed result of its own.
