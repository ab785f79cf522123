# Shortening the CI bitstream run

The CI set took 2,902 s in its run on commit a9dd2ff, against the 20 minutes it
aims at. The simulations finish in about 15 minutes, so the time is that of
`make ci-bitstream`, which synthesizes, places and routes the committed seed
on one core and packs it. These runs tried the two options of nextpnr-ecp5
0.11.1 that use more cores, on the design of the release commit a8d963a
(synthesized again from the working tree after commit a9dd2ff, whose RTL,
constraints and floorplan are the same).

## Runs

All three runs used seed 2, the floorplan, the static placer and four
threads, side by side on the developer machine beside one full-size
simulation.

| Run | Placement | Router | Result | Wall time |
|---|---|---|---|---|
| A | `--parallel-refine` | router2 | overuse fell to 29 wires at iteration 80, then grew to 760 at iteration 188, stopped | 41 min when stopped |
| B | `--parallel-refine` | router1 | every clock met, same figures as the release | 45 min 38 s |
| C | as before | router2 | same course as A, stopped at iteration 120 | 30 min when stopped |

    A: Info:     iter=80 wires=1062900 overused=29 overuse=29 archfail=NA
    A: Info:     iter=188 wires=1074201 overused=760 overuse=762 archfail=NA
    B: Info: SA placement time 415.36s
    B: Info: Router1 time 1900.27s
    B: $glbnet$u_tsd.core_clk                             68.17 MHz  50.00 MHz   5.33 ns PASS

## Findings

`--parallel-refine` does not act on the static placer. Runs A, B and C
printed the same placement (wire length 485,843 after ten refinement
iterations) and refinement took 415 to 430 s in each, as with one thread.
Run B routed to the same figures as seed 2 of the release, so more threads
changed neither the result nor the time.

router2 still does not converge on this design, as on the earlier
placement of seed 2 without a floorplan (`runs/pnr-02-seeds.md`). Its
overuse bottomed out after about 80 iterations and then grew, and it had
spent about 20 minutes of routing by iteration 188, so even a converging
router2 would not have been much faster than router1's 32 minutes. Which
wires stay overused was not found, because nextpnr 0.11.1 reports only
their number.

| Attempt | Change | CI bitstream time |
|---|---|---|
| 1 | floorplan of every block RAM and multiplier (`runs/pnr-03-floorplan.md`) | 55 min 23 s |
| 2 | second placer thread (`runs/pnr-03-floorplan.md`) | no change |
| 3 | four threads with parallel refinement and router2 (this record) | router2 diverges, router1 45 min 38 s |

The CI duration therefore stays in the known issues. Its time is set by
about 5 minutes of synthesis, 14 minutes of single-threaded placement and
32 minutes of router1.
