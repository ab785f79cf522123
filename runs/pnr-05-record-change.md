# Place and route of the record change before the release

The first place and route of the 320-bit record ran on the four release
seeds side by side (`make pnr-seeds`), on the working tree after commit
8422d88. Its RTL is that of commit 3358f72, and its FPGA files those of
commit 4220945. The synthesis mapped 197 DP16KD, 99 MULT18X18D, 61,245
logic cells and 34,566 flip-flops, against 173, 99, 56,249 and 30,074 in
release 1.0.

Placement took about as long as in release 1.0, but router1 slowed down
sharply. Release 1.0 routed 222,663 arcs on seed 2 in 1,868 s. This design
had 254,524 arcs, and after 2,000 s still had 112,000 of them to route,
twice as many as release 1.0 at the same point. Seed 4 finished routing
after 7,203 s, 8,304 s after synthesis, and met every clock with no hold
violation. The other three seeds were stopped after about 8,000 s of routing,
with 12,500 to 14,600 arcs left and still converging.

| Clock | Target | Release 1.0, seed 4 | Record change, seed 4 |
|---|---|---|---|
| `sdram_clk` | 100 MHz | 124.22 | 112.70 |
| `core_clk` | 50 MHz | 66.42 | 65.67 |
| `usb_clk` | 60 MHz | 85.38 | 83.04 |
| `cam0_pclk` | 75 MHz | 153.23 | 142.69 |
| `cam1_pclk` | 75 MHz | 153.96 | 141.40 |
| `cam2_pclk` | 75 MHz | 162.34 | 159.54 |
| time after synthesis | | 2,758 s | 8,304 s |

    Info:     584000 |   143829     431574 |   65   768 |       768|       3.10    7202.95|
    Info: Routing complete.
    hold: nextpnr reported no hold or minimum-delay violation

## Cause

nextpnr 0.11.1 reports no congestion map for router1, so the routing demand
was estimated from the placement instead. A placement-only run of seed 2
(`--no-route`) was compared with the routed placement of release 1.0 by
spreading each net's half perimeter evenly over its bounding box, tile by
tile. The total estimate rose by 10 %. In the hottest region (columns 48 to
63, rows 32 to 47), between channel 0's second class pipeline and the middle
of the die, it rose by 17 %:

| Nets in columns 48 to 63, rows 32 to 47 | Release 1.0 | Record change |
|---|---|---|
| labeler | 13,378 | 14,460 |
| drain record buses to the result writer | 4,492 | 5,625 |
| class configuration registers | 3,791 | 4,418 |
| channel-level nets | 503 | 4,277 |
| trace | 3,632 | 213 |
| all nets | 28,201 | 33,089 |

The drain record buses run from the six class pipelines to the result
writer on the far side of the die, so they cross the middle. Each class
pipeline had its own bus, 1,920 bits in all, though the writer reads only
one class at a time.

## Fix

Each channel now answers its drain port with the class that was read, so
one 320-bit bus per channel reaches the result writer, 960 bits in all
(commit 8713fed). The basic, replay and hue_straddle scenarios passed
before the release run was started from that commit. The estimate of the
fix's effect is the table above: the drain buses made 17 % of the hottest
region's demand, and halving them removes about 8 % of it. Whether that
brings the routing time back was left to the release run.

## Result

The release run at commit 8713fed routed seed 2's 253,939 arcs in 3,519 s
and met every clock, 4,602 s after synthesis (`runs/release-2.0.md`). The
same estimate on its routed placement gave 30,635 in the hottest region
(drain record buses 2,927 of it) and 743,210 in all, against 33,089 and
759,541 before the fix. Seed 2 is now routed, but still about twice as slow
as in release 1.0, because most of the added demand is the labeler's own
wider datapath, which the fix does not touch.

| Seed 2 | Release 1.0 | Record change, first run | Record change, with the fix |
|---|---|---|---|
| arcs | 222,663 | 254,524 | 253,939 |
| routing | 1,868 s | stopped after 7,964 s, 13,192 arcs left | 3,519 s |
| estimate in the hottest region | 28,201 | 33,089 | 30,635 |

## Not done

The placement was not repeated with the fix before the release. Most of
the channel-level nets of the table (3,163 of 4,277) are nets that yosys
named after channel 0's `replay_active` signal, in logic that it mapped
across the channel. Their source was not traced further.
