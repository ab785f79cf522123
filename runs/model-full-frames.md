# Model run on four full frames of three cameras

The full-length RTL comparison runs the model on the same frames, so its run
time bounds how long the expected blocks take to produce. This run used
`make model-full` at commit 706ab14 on the developer machine (15 cores, one
core used by the model).

Each camera got four 1920 x 1080 frames of its own generated scene. The
model wrote one block per frame and channel.

| Channel | Scene | Model time, 4 frames | Regions per frame (red, blue) |
|---|---|---|---|
| 0 | city_day | 2.44 s | 135 146, then 6 to 7 and 56 to 66 |
| 1 | forest_road | 2.07 s | 288 305, then 57 to 82 and 97 to 113 |
| 2 | dusk | 4.31 s | 512 512 in every frame (overflow) |

The whole target, including the scene generation, took 22.4 s of wall time.
The first frame of each channel uses the default thresholds (64), so it
labels more noise fragments than the frames after it, which use the Otsu
thresholds of the frame before.

The dusk scene overflows the label table in both classes on every frame.
Its noise breaks the dark background into more than 512 open fragments, so
it exercises the overflow path at full size. The scene is kept for that
reason, and the acceptance runs use scenes that do not overflow.

Log excerpt:

    frame 2/4 city_day_1920x1080_1.rgb: thresholds 126 87, block 1, regions 6 red 66 blue, 0.47 s
    model-full: channel 0 took 2.44 s
    frame 1/4 dusk_1920x1080_0.rgb: thresholds 64 64, block 0, regions 512 red 512 blue, 0.95 s
    model-full: channel 2 took 4.31 s
