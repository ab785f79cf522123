# Source switch, replay geometry and client resets

Three faults of release 2.2 lost frames or could hang the record path. Each
now has a top-level scenario or check that failed on the RTL of e9b25d9 and
passes on the RTL of 00ef5f7. The runs used the testbench and runner of
89f1d37, with `TOP_RTL_DIR` pointing at an export of each RTL tree.

## Faults and fixes

A source switch held the new source's first frame until the old source's
Otsu run ended, 627 us after the last pair, although that frame takes the
default thresholds. Into replay, the pacer's FIFO filled meanwhile, the
pacer declared an underrun and sent the slot again, and the channel, still
in its start state, kept the flushed stream's first pair and later began a
frame with it. Into a camera, the line bridge overflowed. A select that
enables a source now sends a restart marker down the pair tags, which cuts
the Otsu engine short and clears both histogram banks, and the first frame
waits only for that clear. The front end also drops its head word when
replay flushes between frames, after an underrun or a stop.

The replay pacer took the target's `GEOMETRY` when it queued a frame, and
the front end took it at its own frame start, so a write between the two
made them differ. The replay reader now writes the queued geometry into the
frame's `vsync` marker, the channel keeps the last marker's geometry on its
free-running clock, and the front end checks a replayed frame with it.

The record sink and the replay reader were reset at once from the core
reset and from the pacer's `replay_active` flop, at any point of an
`sdram_clk` cycle, in front of a controller that is not reset with them. A
client reset hand-off (`rtl/memory/client_reset.sv`) now brings the cause
onto `sdram_clk`, masks the client's request, write flag and FIFO strobes
for one cycle, asserts the client's reset on the next edge and unmasks the
client one cycle after the release. A zero-delay simulation cannot show the
split grant itself, so the check asserts the structure: every client reset
falls at a rising `sdram_clk` edge, with the client's request and write flag
low at the controller just before it.

## Results

| Scenario | e9b25d9 | 00ef5f7 |
|---|---|---|
| `switch_to_replay` | lost (`LOSS_CAUSE` 0x04), retried frame numbered 6 instead of 5 with one loss, first replayed pair taken 1,019.3 us after its predicted release | no loss, first pair taken 1.4 us before the predicted release |
| `switch_to_camera` | lost (`LOSS_CAUSE` 0x08), 3 of 4 blocks, bridge peak 513 words | no loss, 4 of 4 blocks |
| `replay_geometry` | lost (`LOSS_CAUSE` 0x02), 4 of 5 blocks | no loss, 5 of 5 blocks, 3 at 64 x 16 and 2 at 48 x 24 |
| `resets` | record sink reset 5.642 ns after an `sdram_clk` edge | 1 record sink reset checked, on an edge |
| `replay_prime_stop` | reader reset with its request valid, 3 of 3 stops | 3 reader resets checked, none busy |
| CI set (25 scenarios) | not run | 25 passed |

    top: switch_to_replay: FAIL register LOSS_CAUSE 0 reads 0x00000004, 0x0 expected under mask 0xffffffff
    top: switch_to_camera: FAIL register LOSS_CAUSE 0 reads 0x00000008, 0x0 expected under mask 0xffffffff
    top: replay_geometry: FAIL register LOSS_CAUSE 1 reads 0x00000002, 0x0 expected under mask 0xffffffff
    top: resets: FAIL testbench error: record sink reset asserted at 2779080.642 ns, 5.642 ns after the last rising sdram_clk edge
    top: replay_prime_stop: FAIL testbench error: replay reader reset asserted at 930985.000 ns with request_valid 1 and write_valid 0 at the controller

    top: replay_prime_stop: client resets: 0 record sink and 3 replay reader assertions checked
    top: replay_prime_stop: passed in 26 s

The runner fails a scenario with a core reset or a replay in which no client
reset was checked, and a netlist run that would need the check, since the
netlist has no RTL probes. Its self-test plants each of these cases.

## Out of context

`make ooc` on the RTL of 00ef5f7, which the release RTL equals:

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 2.2 |
|---|---|---|---|---|---|---|---|
| `memory_subsystem` | `sdram_clk` | 133 MHz | 140.63 (0.41 ns) | 139.53 (0.35 ns) | 148.99 (0.81 ns) | 143.23 (0.54 ns) | 144.47, 136.07, 149.59, 147.89 |
| `memory_subsystem` | `core_clk` | 66.7 MHz | 117.63 | 119.73 | 120.66 | 116.56 | 118.91, 116.08, 118.33, 123.43 |
| `memory_subsystem` | `usb_clk` | 80 MHz | 181.79 | 186.71 | 201.25 | 180.38 | 184.64, 181.46, 193.01, 179.79 |
| `channel` | `clk` (`core_clk`) | 66.7 MHz | | 80.77 (2.61 ns) | | | not recorded |

    clock                                              achieved   required     slack
    sdram_clk                                         139.53 MHz 133.00 MHz   0.35 ns PASS
    clk                                                80.77 MHz  66.70 MHz   2.61 ns PASS

The memory subsystem takes 6,173 logic cells and 3,662 flip-flops out of
context, against 6,135 and 3,652 in release 2.2. The message of commit
00ef5f7 gives 75.09 MHz for the channel, which is the placer's estimate. The
routed figure is 80.77 MHz.

## Not checked

- The record sink's reset was never seen to fail with its request waiting
  on e9b25d9, because no scenario asserts the core reset while a record
  request waits. `resets` fails only on the reset between edges.
- `replay_prime_stop` relies on the reader's request usually waiting while
  it fills its FIFO. It did at 3 of 3 stops, and the simulation is
  deterministic.
- The check samples the controller's inputs at the falling edge before the
  reset, which is valid because they change only at rising edges outside an
  SDRAM-domain reset.
- `replay_geometry` writes `GEOMETRY` in the blanking only, not during the
  last line of a frame.
- `switch_to_camera` moves the camera model's first active line to 20 lines
  after its `vsync`, keeping the blanking of 250 lines, so that the frame
  lands inside the old Otsu run.
