# Merge bypasses in the labeler unit tests

No top-level scenario makes the labeler's merge-bypass terms `d_new_hit`
and `held_hit` true, so the lines behind them stay unreached in the
top-level coverage (`runs/sim-04-scenarios.md`). These runs measured whether
the labeler unit tests reach them. The bench counts the cycles in which each
term is asserted when it is built with `LABELER_BYPASS_COUNTS=1`, in a build
folder of its own, and a run that ends without printing the counts fails.

The counter was first checked on three small masks whose counts follow from
the pipeline: a lower run that joins a younger left upper run to an older
right one gave `held_hit` 1 and `d_new_hit` 0, two arms of one region merged
as loser in consecutive pairs gave `d_new_hit` 1 and `held_hit` 0, and a
solid block gave 0 and 0. Each matched the model.

| Test | CI `d_new_hit` | CI `held_hit` | `FULL=1` `d_new_hit` | `FULL=1` `held_hit` |
|---|---|---|---|---|
| `test_pathological_alignments` | 1,257 | 1,636 | 1,257 | 1,636 |
| `test_random_masks` | 1,650 | 899 | 36,469 | 13,962 |
| `test_full_width_masks` | 4,145 | 11,800 | 5,735 | 30,636 |
| `test_dense_small_masks` | 47,406 | 3,791 | 236,767 | 19,451 |
| `test_merge_beside_second_arm` | 1,408 | 1,408 | 1,408 | 1,408 |
| `test_every_small_mask` (`FULL=1` only) | | | 147,125 | 17,376 |

    14 passed, 3 deselected in 50.51s
    17 passed in 306.93s (0:05:06)

Every test that asserts either term compares its records with the model and
passed, so both bypasses are exercised and checked at the unit level. The
output files of the counting and the normal builds were identical for the
13 tests that write one. The runs were made on the working tree after
commit a9dd2ff, whose labeler RTL is that of the release.

The top-level scenarios still never assert them, although the unit tests
assert them on scene masks too (185 and 61 cycles in `test_scene_masks`).
Note that the unit bench can feed a pair in every cycle, while a camera at
75 MHz fills at most three core cycles in four. Whether that is the reason
was not investigated.
