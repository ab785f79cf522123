# Checks of the record sink outputs

The record sink registers `write_valid` and `write_data` from its next-state
block, so the outputs no longer follow their definition by construction. The
top-level testbench therefore checks both outputs in every scenario of the
RTL build. At each falling edge of the sink's
clock while its reset is released, it compares them with their definition on
the registers that the rising edge before has set:

| Output | Expected value |
|---|---|
| `write_valid` | `state` is `REQUEST` or `STREAM`, `staged_valid[current]` is set, and `word_index` is not 0, `burst_start` is set or `staged[current]` has neither the header bit (329) nor the first bit (328) set |
| `write_data` | `staged[current][32 * word_index +: 32]` |

The first five mismatches of each check are testbench errors with the time
and both values, so a single mismatch fails the scenario. At the end the
testbench writes `value sink_checks` with the cycles checked, the cycles with
`write_valid` high and the mismatches of each check, and it fails the run if
no cycle was checked. The states are compared with the sink's enum names by
hierarchical reference, which Verilator 5.046 and Icarus 13.0 both accepted
in a small test. The runs used the RTL of commit 036546a, with the testbench
and runner of the working tree.

## Planted faults

Two copies of the RTL tree were changed in one line of `record_sink.sv` each
and run on `basic` with `TOP_RTL_DIR` pointing at the copy. An unchanged copy
was run beside them.

| Copy | Change | Sink check mismatches | Blocks against the model |
|---|---|---|---|
| unchanged | none | 0 and 0 in 717,413 cycles | 12 of 12 match |
| `write_valid` | `streaming_next` formed from `state` instead of `state_next`, so the flag lags the state by one cycle | 701 `write_valid` | 12 of 12 match |
| `write_data` | the FIFO word no longer bypasses the word select when an empty head is loaded, so the old entry's word stays for one cycle | 37 `write_data` | 12 of 12 match |

    top: basic: FAIL testbench error: sink check write_valid at 1131500.0 ns: 0 read, 1 expected
    top: basic: FAIL testbench error: sink check write_valid at 1131850.0 ns: 1 read, 0 expected
    value sink_checks 717413 12944 701 0

    top: basic: FAIL testbench error: sink check write_data at 1131470.0 ns: 00000000 read, 2780003b expected (word 0)
    top: basic: FAIL testbench error: sink check write_data at 1166770.0 ns: 4b000005 read, 15c00003 expected (word 0)
    value sink_checks 717413 12981 0 37

Both faults failed the scenario through the sink checks alone, and the
records comparison passed in both. The controller samples `write_valid` only
in its transfer state, and the stale word was replaced before any pop.

## CI scenarios

All 21 CI scenarios passed on the unchanged tree, in 590 s including a
394 s build. Every scenario checked between 608,100 and 1,993,225 cycles
with no mismatch, 22,889,722 cycles in all, of which 663,947 had
`write_valid` high. The RTL files were unchanged between the start and the
end of the run.

    top: 21 passed, 0 failed

## Later runs

The RTL of 036546a did not compile in Icarus 13, which rejects a constant
word select of an array element picked by a variable index
(`staged_next[!current][31:0]` and `staged_next[current_next][...]`). Commit
38aaea4 moves those selects into a function and whole-element copies, and
`make xcheck` then passed (3 of 3 blocks, 144 s). The CI set ran again on
that RTL with the four row-budget scenarios under their own names, and every
scenario gave the same sink check counts as above, with no mismatch.

    top: 21 passed, 0 failed

## A run with no cycle checked

A clean clone of commit 56cc861 had the sampling condition of the checks
changed to `rst_n === 1'b1 && $realtime < 0`, which is never true, and ran
`basic`. The run failed on the empty check alone:

    top: basic: FAIL testbench error: record sink checks ran in no cycle
    top: basic: FAILED with 1 failures in 14 s

A first try with `rst_n === 1'bz` did not build, because Verilator 5.046
rejects a comparison with `z` on a signal referenced through the hierarchy.

## Not run

The xcheck build does not define `RTL_PROBES`, so the four-state run leaves
the checks out. The netlist build has no checks, and the full-size scenarios
were not run here.
