# Worst cases at the top level

Release 2.0 left four cases untested at the top level: a host access issued
as three full tables start to drain, the worst legal merge sequence at
CEA-861 timing, the labeler's merge bypasses, and a four-state run on the
RTL source. Each now has its scenario. The figures below come from the
release 2.1 run at commit b88a6a9 (`runs/release-2.1.md`), which ran
`make sim-full`, `make xcheck` and `make coverage` from a clean clone. The
first release run at 86ebbf5, whose record sink differs only in a register
proved equivalent (`runs/pnr-07-sink-write-flag.md`), printed the same
figures.

## Host wait at the start of a drain

`host_wait_drain` ends full tables (512 red and 512 blue regions) on all
three cameras within 15 us, while replay loops one slot into channel 2 at its
line rate and the channel drops the stream. In the cycle in which the result
writer starts the drain, the bench sends a 256-word memory read at drains 0
and 2 and a 256-word memory write at drain 1, with no other host traffic
queued. The SDRAM model counts the writes to the written window, and the
bench reads the window back after the run.

| Drain | Access | Request sent after drain start | Status | Host wait | Specification | Bridge time-out |
|---|---|---|---|---|---|---|
| 0 | read 256 words | 0 ns | 0 | 68.8 us | 1.50 ms | 2.18 ms |
| 1 | write 256 words | 0 ns | 0 | 45.4 us | 1.50 ms | 2.18 ms |
| 2 | read 256 words | 0 ns | 0 | 69.6 us | 1.50 ms | 2.18 ms |

    top: host_wait_drain: memory read at drain 0 to 0x03feb800: drain start 0.7 us after the first last pixel, request sent 0 ns after it, its last byte taken 0.21 us after it, first record word in SDRAM 0.38 us after it, last header 857.1 us after it; status 0, host wait 68.8 us against 1500 us in the specification and a bridge time-out of 2185 us
    top: host_wait_drain: worst: block 2 (channel 1 camera), last record word 851.9 us and header 852.8 us after the last pixel, 2000 us allowed
    top: host_wait_drain: 9 blocks read, 9 expected, 14 testbench checks, 0 failures

The write landed exactly once, 256 of 256 words, and the read-back matched.
Every block matched the model. The three drains took 857.1 to 857.5 us to
the last header, with replay reading 192.2 to 194.9 MB/s and records written
at 142 to 143 MB/s. The run took 787 s. The worst header came 852.8 us after its last pixel,
against the drain bound of 1.49 ms and the 2 ms limit.

The wait stays far below the specification's 1.50 ms, which assumes that the
host is served only after the whole drain. The controller grants by strict
priority, but the record sink asks for the SDRAM only while an entry is
waiting in the record FIFO, and the result writer fills it at about 142 MB/s,
below what is left beside replay. The controller serves the host's chunks in
those gaps. The derivation was not exceeded, so it stays as the bound. The
longest wait of the whole run, 92.5 us, came from the background reader.

## Worst legal merge sequence at CEA-861 timing

The merge bound of consecutive rows, `M(y-2) + M(y-1) + M(y) <= 511`, is
derived in the specification from the model's allocation and release rules.
`model/tests/test_merge_bound.py` checks it against the model with a reduced
label table: every 3 x 5 mask with 2 labels, searched masks up to 12 x 8
with 4 to 6 labels (more in the `FULL=1` set), and the comb, which reaches
the bound in every window and breaks a bound one lower. `scripts/merge_backlog.py`
counts the line bridge fill cycle by cycle for a merge sequence and searches
for the worst legal one:

    74.25 MHz, line 2200, blanking 280: comb sequence: peak 261 words (263 seen by the writer) in row 3, longest wait 345 cycles
    75 MHz, line 2200, blanking 280: comb sequence: peak 265 words (267 seen by the writer) in row 3, longest wait 347 cycles
    75 MHz, no overflow: 0 pixel clocks of blanking: comb sequence: peak 405 words (407 seen by the writer)

The search found no legal sequence above the comb. No legal mask overflows
the bridge, with or without blanking.

`merge_comb` runs the comb at 1920 x 1080 on all three cameras at once, at
CEA-861 timing (2200 pixel clocks a line) with the cameras' own drifts, both
classes, three frames each. Every row of teeth merges 511 regions in each
class, 183,960 merges per class and frame.

    top: merge_comb: channel 0: at most 511 merges in a row, 183960 in the frame, legal, line bridge peak 258 words against 263 counted
    top: merge_comb: 9 blocks read, 9 expected, 7 testbench checks, 0 failures

All nine blocks matched the model, with no loss and no dropped run. The
bridge peaked at 258 words on every channel, against the 263 words counted
at 74.25 MHz. The run checks the peak against the count at the fastest
drift clock of the run. It took 649 s.

## Labeler merge bypasses

`merge_bypass` (CI) drives two cameras at 128 x 48 with short horizontal
blanking, so the next row's words wait in the line bridge and reach the
labelers back to back. Its masks (`tests/cases/merge_bypass.py`) join two
arms of one region as loser in consecutive pairs and join a younger left
upper run to an older right one. The bench counts the cycles in which each
bypass term is asserted, and the run fails unless each targeted labeler
asserts both and every block matches.

    top: merge_bypass: channel 0: line bridge peak 20 of 512 words, red d_new_hit 256 held_hit 320, blue d_new_hit 0 held_hit 0
    top: merge_bypass: channel 1: line bridge peak 18 of 512 words, red d_new_hit 0 held_hit 0, blue d_new_hit 256 held_hit 320
    top: merge_bypass: 24 blocks read, 24 expected, 7 testbench checks, 0 failures

With masks that never make the terms true the scenario failed on the counts,
as it must. `merge_comb` asserts `d_new_hit` about 192,000 times per labeler
and `held_hit` 1,080 times in the blue class.

## Four-state run on the RTL

The RTL's 22 assignment patterns were rewritten as field assignments and
small functions, and the other constructs that Icarus 13 rejects or aborts
on (`inside`, a field select of an unpacked array word, a select within a
word picked by a variable index) were written out, so Icarus now compiles
the RTL source. Yosys equivalence checking proved each changed module equal
to its previous version, except one black-box SRAM cell in `channel`, whose
inputs it left unproven. Every CI scenario matched the model after the
change. `make xcheck` runs the RTL in Icarus, where every register starts as
X, and fails on any unknown control output after reset.

    top: xcheck: 3 blocks read, 3 expected, 8 testbench checks, 0 failures
    top: xcheck: passed in 223 s

It passed in 223 s. A clone of commit 86ebbf5 with the reset of the
`frame_done` pulse counter in `tsd_top` removed failed it, as it must:

    top: xcheck: FAIL testbench error: control output frame_done is unknown from 321.0 ns
    top: xcheck: FAILED with 3 failures in 110 s

No construct needed the netlist, so the netlist run was dropped from
`make xcheck`.
