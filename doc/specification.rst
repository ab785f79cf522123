Traffic-sign detection subsystem specification
=================================================

The subsystem finds red and blue sign-border candidates in the video of three
1080p30 cameras. Each camera channel converts its pixels to HSV and feeds two
class pipelines, one for red and one for blue. A class pipeline weights every
pixel into a gray value, thresholds it with the Otsu threshold of the previous
frame, labels its connected regions in a single pass and accumulates one
320-bit record of moments, bounding box and color sums per region. When a frame ends, the channel writes one
record block with both classes to SDRAM. You read the records, the registers
and the trace buffer over the USB FIFO bridge. Frame replay feeds a recorded
sequence from SDRAM into any one channel at camera timing.

The detection chain and its moment set follow *A Hardware Accelerated
Configurable ASIP Architecture for Embedded Real-Time Video-Based Driver
Assistance Applications*, Section IV.A (color splitting, histogram generation
and analysis, thresholding and labeling, Eq. 1) and Section IV.B (the 256-bit
feature vector of moments and bounding box). The hue and saturation sums that
extend it to 320 bits are defined here.

The Python model in ``model/`` is bit-exact with this specification. Where the
text and the model disagree, the disagreement is a defect of one of them and
is listed as a known issue until it is fixed.

This document gives the behaviour that verification needs. Top-level ports,
registers and the outcome of colliding requests are in the interface
document (``doc/interface.rst``).


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Logic
   * - ``cam_pclk[c]``
     - 75 MHz at most
     - capture and line bridge write side of camera c
   * - ``core_clk``
     - 50 MHz
     - all pixel processing, registers, trace
   * - ``sdram_clk``
     - 100 MHz
     - SDRAM controller, arbiter, replay reader
   * - ``usb_clk``
     - 60 MHz
     - host bridge packet engine

The subsystem treats every pair of clocks as asynchronous. In the ASIC,
``core_clk`` is divided from ``sdram_clk`` by the clock divider wrapper. Every
crossing is one of the asynchronous FIFOs or synchronizers listed in the
interface document, and no path between clocks is timed as synchronous.

Each clock domain has its own active-low reset input. It is asserted
asynchronously and released through a two-stage synchronizer on its own
clock. A reset pulse must last at least four cycles of the slowest clock
that its domain crosses to, so that every FIFO side sees it. A crossing FIFO is reset as a whole when either of its sides is in
reset: while it is reset, its write side reports full and its read side
reports empty, so no transfer is accepted. A reset of one domain alone has
the following effect.

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Effect
   * - core
     - Registers return to their reset values and every channel, class
       pipeline, region bank, histogram, trace buffer and the timestamp
       restart. The ring counters restart at zero. The capture units are held
       in reset by their channel front ends. A host register request that
       has crossed to the core and is not yet answered times out, and one
       that has not crossed waits in the bridge and is performed after the
       reset (interface document, section Colliding requests). The SDRAM
       keeps refreshing and its content is kept. A running replay stops.
   * - sdram
     - The controller, the record sink, the replay reader and the host
       memory port restart, and every FIFO with a side in this domain is
       emptied. Meanwhile the core and USB sides see those FIFOs full or
       empty, so no record word, replay pair or host memory request
       crosses. A record block in progress is abandoned without its header,
       so its slot keeps the old header, and the ring counters go on.
       Finished banks wait for the end of the reset before they are
       drained, so a frame that starts meanwhile without a drained bank is
       skipped. While replay runs, the reset can make the next replayed
       frame underrun, whether it comes inside a frame or between frames.
       The channel is then lost and that frame is retried. A host memory
       access in progress (interface document, section Colliding requests)
       is dropped and times out, and one that has not crossed yet waits in
       the bridge and is performed after the reset. Register accesses are
       served as usual. The SDRAM keeps its contents and its mode register
       (see Initialization and restart).
   * - usb
     - The packet parser discards bytes until the next packet marker. A
       register or memory access whose request has not fully crossed is
       dropped whole, and one that has crossed completes but its response is
       discarded.
   * - camera c
     - The capture unit and the line bridge of camera c restart. Channel c
       loses the frame in progress at once, reports it as a frame-length
       loss and waits for a clean frame start. Other channels are not
       affected.

The power-on reset ``power_on_rst_n`` is asserted at power-up together with
every domain reset. It resets the SDRAM domain as ``sdram_rst_n`` does, and it
also makes the controller run the power-up sequence of the SDRAM. Assert it
only when the SDRAM itself is powered up, because that sequence waits 200 us
before it closes a row that the reset may have left open.


Camera input
------------

Supported timing
~~~~~~~~~~~~~~~~

A camera drives 24 data bits (red on ``d[23:16]``, green on ``d[15:8]``, blue
on ``d[7:0]``), ``vsync``, ``hsync`` and ``de`` at 1.8 V, all sampled on the
rising edge of its pixel clock. Active video is the set of pixel clocks with
``de`` high. ``hsync`` is not used for timing and is recorded in the trace
only. A frame starts with the first ``de`` high after the rising edge of
``vsync``.

The pixel clock can be at most 75 MHz. The active width and height must be
the values in the channel's geometry register. The width must be even. The
blanking that the channel needs follows from the labeler's row time and the
Otsu engine's run time, both derived below. In summary, at 75 MHz:

.. list-table::
   :header-rows: 1

   * - Blanking
     - Minimum for any mask
     - CEA-861 1080p30 (74.25 MHz)
   * - horizontal
     - a line period that covers the heaviest row (see Row time and
       horizontal blanking), 321 pixel clocks at 1920 pixels and 511 merges.
       At 1920 pixels the line bridge alone needs none (at most 407 of 512
       words).
     - 280 pixel clocks (at most 263 words in the line bridge)
   * - vertical
     - 800 us (28 lines of 2200 pixel clocks)
     - 45 lines (1.33 ms)

Capture and line bridge
~~~~~~~~~~~~~~~~~~~~~~~

The capture unit registers the camera pins in the I/O cells and packs two
consecutive active pixels of a line into one 52-bit word. It writes the words
into an asynchronous FIFO of 512 words, the line bridge. The same word format
carries the replay stream.

.. list-table:: Bridge word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``pixel0``
     - even pixel, red in 23:16, green in 15:8, blue in 7:0
   * - 47:24
     - ``pixel1``
     - odd pixel, same layout
   * - 48
     - ``sof``
     - first pair of a frame
   * - 49
     - ``eol``
     - last pair of a line
   * - 50
     - ``odd``
     - with ``eol``, the line had an odd number of pixels and ``pixel1`` is
       not valid
   * - 51
     - ``vsync``
     - marker word written at each rising edge of ``vsync``, with all other
       bits zero. A replay marker carries its frame's geometry in
       ``pixel0`` (section Frame replay)

After its reset, the capture unit writes nothing until it has seen one
complete ``vsync`` pulse (rising and then falling edge). A pulse that is
still high when the capture unit leaves reset counts as complete when it
falls. A ``vsync`` marker word is written at every later rising edge of
``vsync``.

The capture unit also toggles a clock-alive signal every 8 pixel clocks. This
logic is reset only by the camera domain reset, not by the loss recovery, so
the channel can see a running clock while it holds the capture unit in
reset.

If the line bridge is full when a word must be written, the word is dropped
and a sticky overflow flag is set, which the channel reads as a loss.


Channel front end
-----------------

The front end reads one word per core cycle from the selected source and
checks the frame structure against the frame's geometry. For a camera this
is the geometry register, whose value is taken at each frame start, and for
replay it is the geometry carried by the frame's ``vsync`` marker (section
Frame replay). A frame is good when it begins with ``sof``, every
line has exactly ``width / 2`` words with ``eol`` on the last and ``odd``
clear, and exactly ``height`` lines arrive before the next ``vsync`` marker or
``sof``.

A frame starts for the channel (``FRAME_COUNT``, the header's frame number and
the frame in progress of a loss) when the front end takes its first pair. The
capture unit writes that pair into the line bridge on the pixel clock edge at
which the I/O cells sample the frame's sixth pixel. At the ports of
``tsd_top``, behind the I/O cells, this is the edge that samples the fifth. A
frame whose pixel clock stops before that edge, or whose camera is reset
before the pair is taken, is not counted, and the camera reset then reports no
loss. The frame ends with the ``eol`` of its last line, and the pipeline sees
the end of frame at once, without waiting for the next ``vsync``. Lines that
follow the last line of a frame before the next ``vsync`` marker make the
channel lost with a frame-length loss, and the frame before them has already
ended and is written.

The front end emits pixel pairs tagged with the pair column ``x`` (0 to
``width / 2 - 1``), the line ``y`` and the flags ``sof``, ``eol`` and ``eof``.
Within a line, it emits one pair in every cycle in which a word is available,
so the pipeline behind it never applies back-pressure. At a line start it
waits until both labelers have finished the previous row, and at a frame
start it waits until both Otsu engines have produced the thresholds of the
previous frame, except after a source select (section Histogram and Otsu
threshold). Words wait in the line bridge meanwhile.

A check that fails makes the channel lost. The front end then emits an abort
marker into the pipeline, which discards the frame in progress, including its
histogram bank and region bank, and no block is written for it.


Color conversion
----------------

Each of the two lanes converts one pixel per cycle. With ``r``, ``g`` and
``b`` as 8-bit values, ``v = max(r, g, b)``, ``m = min(r, g, b)`` and
``d = v - m``:

* ``V = v``.
* ``S = 0`` if ``v = 0``, otherwise ``S = floor((255 d + floor(v / 2)) / v)``.
* ``H = 0`` if ``d = 0``. Otherwise, with the first matching case of

  - ``r = v``: ``q = g - b``, plus ``6 d`` if that is negative,
  - ``g = v``: ``q = 2 d + b - r``,
  - otherwise: ``q = 4 d + r - g``,

  ``H = floor((256 q + 3 d) / (6 d)) mod 256``.

``q`` lies in ``[0, 6d)``, so the quotient is at most 256, and 256 wraps to
0. Red is therefore near 0 and 255, green near 85 and blue near 171. Each
lane has two restoring dividers, one per quotient.

.. list-table:: Divider operands
   :header-rows: 1

   * - Divider
     - Dividend
     - Divisor
     - Quotient
   * - ``S``
     - at most 65,152 (16 bits)
     - at most 255 (8 bits)
     - at most 255 (8 bits)
   * - ``H``
     - at most 392,189 (19 bits)
     - at most 1,530 (11 bits)
     - at most 256 (9 bits)


Class split
-----------

Each class maps ``H``, ``S`` and ``V`` through one trapezoid each. A trapezoid
has a plateau from ``lo`` to ``hi`` and a ramp on each side with slopes
``slope_lo`` and ``slope_hi``. For an input ``u``:

* ``S`` and ``V`` are linear: ``dl = max(lo - u, 0)`` and
  ``dh = max(u - hi, 0)``.
* ``H`` is circular: ``u`` is inside when ``lo <= u <= hi`` for ``lo <= hi``,
  and when ``u >= lo`` or ``u <= hi`` for ``lo > hi``. Inside, ``dl = dh = 0``.
  Outside, ``dl = (lo - u) mod 256`` and ``dh = (u - hi) mod 256``.
* The weight is ``255`` when ``dl = dh = 0``. Otherwise it is
  ``max(rl, rh)``, where ``rl = max(255 - slope_lo * dl, 0)`` if ``dl > 0``
  and 0 otherwise, and ``rh`` likewise with ``slope_hi`` and ``dh``.

A red window with ``lo > hi`` wraps across zero. For a linear axis with
``lo > hi``, no input is on the plateau, and the two ramps overlap.

The hue centre of a class is the middle of the plateau of its hue window,
``c = (lo + ((hi - lo) mod 256) / 2) mod 256`` with the division rounded
down. Only the plateau limits count, not the points where the ramps reach
zero, so a window with asymmetric slopes keeps the centre of its plateau. The
default red window (240 to 8) has ``c = 252`` and the default blue window (156
to 184) has ``c = 170``. Each pixel carries its hue offset
``dH = ((H - c) mod 256) - 256`` when that exceeds 127, and
``(H - c) mod 256`` otherwise, so ``dH`` lies in -128 to 127. In 8-bit
arithmetic this is ``H - c`` read as a two's-complement byte. ``dH`` and
``S`` travel with the pixel's mask bit into the labeler.

A class takes its three windows, and with them ``c``, at the first pixel of a
frame, so a register write during a frame acts from the next one. The block
header carries each class's ``c`` beside its threshold, so the mean hue of a
region is ``c + sum_dh / count`` (mod 256) without the register values of
that frame.

The gray value is ``G = (wh * ws * wv) >> 16``, with the product formed as
``(wh * ws) * wv``. It lies in 0 to 253.


Histogram and Otsu threshold
----------------------------

A pixel is foreground when ``G > T``, where ``T`` is the threshold in use for
the frame. Each class counts the gray values of every pixel of a good frame
in 256 bins. There is one bin memory per lane and two banks, so one bank
counts frame *n* while the Otsu engine reads and clears the other. A bin count
needs 21 bits (2,073,600 pixels).

After the last pixel of frame *n*, the Otsu engine computes the threshold for
frame *n + 1* from the sum ``h[i]`` of both lanes' bins. With
``N = sum h[i]`` and ``M = sum i h[i]``, and for each candidate ``t`` from 0
to 254

* ``w0 = sum h[i]`` and ``m0 = sum i h[i]`` over ``i <= t``, and
  ``w1 = N - w0``,
* ``D = M w0 - N m0``,
* the candidate is valid when ``w0 > 0`` and ``w1 > 0``, and its score is the
  rational number ``D^2 / (w0 w1)``.

The threshold is the smallest valid ``t`` with the largest score. Scores are
compared exactly, as ``D_a^2 w0_b w1_b`` against ``D_b^2 w0_a w1_a``. When no
candidate is valid, because fewer than two bins are occupied, the threshold in
use is kept.

.. list-table:: Otsu operand widths
   :header-rows: 1

   * - Value
     - Largest value
     - Bits
   * - ``N``, ``w0``, ``w1``
     - 2,073,600
     - 21
   * - ``M``, ``m0``
     - 524,620,800
     - 29
   * - ``D``
     - 2.72e14 (``N^2 / 4 * 253``)
     - 48
   * - ``D^2``
     - 7.4e28
     - 96
   * - ``w0 w1``
     - 1.07e12
     - 40
   * - cross product
     - 7.9e40
     - 136

``D`` is never negative, because the mean of the upper class exceeds ``t``
and the mean of the lower class does not.

The engine takes 31,374 core cycles (627 us) from the last pair of the frame,
whatever the histogram, and its budget is 40,000 cycles (800 us). The front
end holds the first pixel of the next frame until it is done, and the line
bridge absorbs only 512 words, so the vertical blanking must be at least
800 us. After an abort, the discarded bank is cleared in 256 core cycles, and
the next frame waits for the clear in the same way. A select that takes
effect with the channel enabled sends a restart marker into the pipeline
instead. Because the first frame of the new source takes the default
threshold, the marker cuts the Otsu run short and clears both banks in 256
core cycles, and that frame waits only for the clear. Before the first frame
after a reset, the threshold in use reads 0.

The threshold in use is the default threshold register of the class for the
first frame after a reset, after a loss and after a source switch. Otherwise
it is the result of the previous good frame. A frame that is not labeled
because its region bank was busy still updates its histogram and threshold.


Connected-component labeling
----------------------------

Runs and contacts
~~~~~~~~~~~~~~~~~

The labeler uses 8-connectivity and works on runs, the maximal horizontal
sequences of foreground pixels in a row. A run ``[s, e]`` in row ``y``
touches a run ``[s', e']`` of row ``y - 1`` when ``s' <= e + 1`` and
``e' >= s - 1``. A run's contacts are taken in increasing order of ``s'``.

The row buffer holds, for each pixel pair of the previous row, the foreground
bits and the index of the run that the pair belongs to. A pair never holds
pixels of two runs: its two pixels are neighbours, so if both are foreground
they lie in one run, and a run can only end or start inside a pair next to a
background pixel, which leaves one foreground pixel in the pair. The runs of a row are numbered from 0 in order of their start. The run
table maps each run index of the previous row to the label that the run
received, or to none when the run was dropped.

Labels and allocation
~~~~~~~~~~~~~~~~~~~~~

There are 512 labels (9 bits). At the start of every frame the free list holds
0, 1, ..., 511 in this order. A run takes a new label only if it ends without
touching a labeled run of the previous row. It then takes the label at the
head of the free list when it ends, and the label's start position is the
run's first pixel ``(y, s)``. A dropped run of the previous row is no
contact.

If the free list is empty when a run needs a label, the run is dropped: its
pixels are not counted, its run table entry is none, the class's overflow
flag for the frame is set and its dropped-run count is incremented.

Merges and the survivor rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A label is translated to its root, the surviving label of its region. A run
keeps a current survivor, which is none at its start. For each contact in
order, with ``r`` the root of the contacted run's label:

1. If the current survivor is none, it becomes ``r``.
2. If ``r`` equals the current survivor, nothing happens.
3. Otherwise the two regions merge. The one whose start position comes
   earlier in raster order (smaller ``y``, then smaller ``s``) survives and
   becomes the current survivor. The other label is the loser: it points to
   the survivor from now on, and it is appended to the row's loser list.

When the run ends with a survivor, the run's pixels are added to the
survivor's region, and its run table entry is the survivor.

A label stays in use from its allocation until the end of the row after the
row in which it lost, and it is never freed while the frame goes on
otherwise. At the end of row ``y``, the losers of row ``y - 1`` are appended
to the tail of the free list, in the order in which they lost.

Translation and flattening
~~~~~~~~~~~~~~~~~~~~~~~~~~

The hardware translates a run table label with two reads of the equivalence
table (two copies of it), and every merge that is still being written is
bypassed to the translations issued since. Two reads are enough because of
two facts.

* At the end of each row, the links written in that row are flattened. The
  losers of the row are processed in reverse order, each one set to point to
  the root of its survivor. In that order the survivor's entry already holds
  its root, so one read of it is enough. After this pass, every label in the run table of
  the finished row is either a root or points directly to one.
* Within a row, a label that was a root at the start of the row is at most
  one link from its root when it is read again. Suppose that root ``Q`` is
  read at two upper runs and, between them, ``Q`` lost to ``S`` and ``S``
  lost to ``T``. Then ``T``'s upper run lies between the two runs of ``Q``,
  which are joined above row ``y``, so ``T`` lies inside ``Q``'s outline and
  starts in a later row than ``Q``. ``T`` would be younger than ``Q`` and
  could not have survived against ``S``, which survived against ``Q``.

The model checks both facts on every translation: it computes each root by
following the links to the end and asserts that the two-read result is the
same.

Row time and horizontal blanking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The labeler takes one pixel pair per cycle. Row ``y`` occupies the channel for
``width / 2 + M_y + C`` core cycles, where ``M_y`` is the number of merges in
the row (at most 511, since at most 512 regions can be open) and ``C`` is the
fixed cost of a row. The front end starts a row only when both labelers have
finished the row before it, so ``C`` covers the pipeline from the front end
to the labelers and the flattening pass. It is 23 cycles in a row with
merges and 21 in a row without, whatever the phase of the pixel clock.

Set the horizontal blanking so that the line period covers the cost of the
heaviest row:

    ``hblank >= ceil((width / 2 + M + 23) * f_pixel / 50 MHz) - width``

Here ``M`` is the largest number of merges in a row and ``f_pixel`` is the
pixel clock. Every row then finishes within its own line, and no mask
overflows the line bridge. At 1920 pixels the worst row takes
``960 + 511 + 23 = 1,494`` cycles, or 29.9 us. At a pixel clock of 75 MHz
that is 2,241 pixel clocks, so 321 pixel clocks of blanking are needed.

A shorter blanking keeps up only when lighter rows follow the heavy ones, as
the label table bound below ensures, and only the cycle count below can show
that the bridge holds the backlog. The 512 words of the bridge do not absorb a
steady excess by themselves. The pairs of a row arrive at the pixel rate, so
the merges and the fixed cost of a row start only after its last pair has
arrived. The first pair of the next row therefore waits about ``M + C`` cycles
less the blanking before any backlog builds up, and the bridge holds the pairs
written meanwhile. If every row takes longer than the line, each one adds its
excess to that wait, and an excess of a fraction of a cycle a row fills the
bridge within a frame. At the two points that were measured, the rule is exact
or one pixel clock long:

.. list-table:: Rows 1 to 1,079 with the same merge count, 1,080 rows at 74.25 MHz
   :header-rows: 1

   * - Width
     - Merges a row
     - Blanking from the rule
     - Shortest blanking that keeps up
   * - 128
     - 20
     - 31 pixel clocks
     - 30 pixel clocks
   * - 640
     - 100
     - 18 pixel clocks
     - 18 pixel clocks

The label table also bounds the merges of consecutive rows together. For
every row ``y``, with ``M_y = 0`` above the frame,

    ``M_(y-2) + M_(y-1) + M_y <= 511``

Every merge of row ``y`` turns a root that was the label of a run of row
``y - 1`` into a loser, and leaves at least one root. Those runs were
labeled while the losers of rows ``y - 2`` and ``y - 1`` were still in use,
because a loser is released only at the end of the row after the one in
which it lost. So row ``y - 1`` holds at most ``512 - M_(y-2) - M_(y-1)``
roots, and ``M_y`` is at most that number less one. Any ``k`` consecutive
rows therefore hold at most ``511 * ceil(k / 3)`` merges. The bound is
reached: beside a spine that starts in row 0, a row of 511 one-pixel teeth
takes the last free labels, the row below joins each pair of neighbouring
teeth diagonally and merges all of them into the spine, and the next row
holds only the spine while the losers wait. The rows repeat 0, 0 and 511
merges with all 512 labels in use and no run dropped, and the red and blue
combs fit side by side in 1,024 columns, so both labelers reach the bound
in the same rows.

A row that takes longer than the line period leaves a backlog in the line
bridge, and a lighter row works it off. At CEA-861 1080p30 timing (280 pixel
clocks of blanking, a line period of 1,481 core cycles), rows of up to 498
merges keep up. A heavier row is followed by two rows with at most 12
merges together, and three rows take at most ``3 * 983 + 511 = 3,460``
cycles against 4,444 cycles of three lines, so the backlog is gone within
the next row. The bridge fill of the worst legal sequence is counted cycle
by cycle under these rules: a pair is written at the pixel clock of its odd
pixel, the front end can take it at the sixth core clock edge after the
write, the first pair of row ``y + 1`` is taken no earlier than
``M_y + C + 1`` cycles after the last pair of row ``y``, and a pair counts
against the 512 words until the write side sees it taken, four pixel clocks
late.

.. list-table:: Worst legal rows (0, 0 and 511 merges in both classes), 2200 pixel clocks per line
   :header-rows: 1

   * - Pixel clock
     - Line period
     - Longest wait of a pair
     - Peak bridge fill
   * - 74.25 MHz
     - 1,481.5 cycles
     - 346 cycles
     - 263 words
   * - 75 MHz
     - 1,466.7 cycles
     - 347 cycles
     - 267 words

No legal mask overflows the bridge at CEA-861 timing. At 1920 pixels and
75 MHz without any blanking, the worst legal sequence fills 407 of the 512
words, so the label table, not the bridge, sets the limit, and no mask of that
width needs horizontal blanking to avoid an overflow. Narrower frames can
overflow the bridge without blanking, and the rule above gives them enough.
Rows of 511 merges back to back, which the label table rules out, would
overflow the bridge at CEA-861 timing after 30 rows.

Capacity limit
~~~~~~~~~~~~~~

At most 512 labels can be in use at once. A single row with more than 512
runs without upper contact cannot be labeled: a row of 1920 pixels has up to
960 runs (one-pixel columns at every even ``x``), and the first row of a
checkerboard has 960 one-pixel runs. Such a mask overflows even if all its
runs join below into a single region. The dropped runs are defined exactly
by the rules above, so the model predicts the overflow result, but the
records of such a frame are incomplete. This is a limit of single-pass
labeling with a 512-entry table.


Region records
--------------

A region's record holds the sums over its counted pixels ``(x, y)``, with
``x`` below 1920 and ``y`` below 1080. The counted pixels are the pixels of
the runs that were added to the region, so a dropped run adds to none of its
sums. The widths come from a region covering the whole frame, which gives the
largest value of every sum: 2,073,600 pixels of ``S = 255`` for ``sum_s``,
and 2,073,600 pixels of ``dH = -128`` for ``sum_dh``. Because a pair never
holds two runs, the labeler adds the ``S`` and ``dH`` of a pair's foreground
pixels where the pair enters, and carries one 9-bit sum of each per pair.

.. list-table:: Region record, bit 0 first
   :header-rows: 1

   * - Bits
     - Field
     - Largest value
     - Width
   * - 20:0
     - ``count``
     - 2,073,600
     - 21
   * - 51:21
     - ``sum_x``
     - 1,989,619,200
     - 31
   * - 82:52
     - ``sum_y``
     - 1,118,707,200
     - 31
   * - 124:83
     - ``sum_xx``
     - 2,546,049,369,600
     - 42
   * - 164:125
     - ``sum_yy``
     - 805,096,281,600
     - 40
   * - 204:165
     - ``sum_xy``
     - 1,073,399,558,400
     - 40
   * - 215:205
     - ``x_min``
     - 1919
     - 11
   * - 226:216
     - ``x_max``
     - 1919
     - 11
   * - 237:227
     - ``y_min``
     - 1079
     - 11
   * - 248:238
     - ``y_max``
     - 1079
     - 11
   * - 255:249
     - ``flags``
     -
     - 7
   * - 284:256
     - ``sum_s``, sum of ``S``
     - 528,768,000
     - 29
   * - 287:285
     - zero
     -
     - 3
   * - 316:288
     - ``sum_dh``, sum of ``dH``, two's complement
     - -265,420,800
     - 29
   * - 319:317
     - zero
     -
     - 3

The flags are ``valid`` (bit 0, always 1 in a written record), ``class``
(bit 1, 0 for red and 1 for blue) and ``channel`` (bits 3:2). Bits 6:4 are
zero. In SDRAM, a record is ten 32-bit words, word ``i`` holding record bits
``32 i + 31`` to ``32 i``. Words 0 to 7 have the layout of the 256-bit record
of version 1. Word 8 holds ``sum_s`` and word 9 holds ``sum_dh``, which you
sign-extend from bit 28.

Region banks and skipped frames
-------------------------------

Each class pipeline has two region banks of 512 records. Both classes of a
channel label frame *n* into the same bank number, while the result writer
drains the other bank. When frame *n* ends, the writer takes the records of
every root still in use in the finished bank, in ascending label order.

The labeler starts a frame only in a bank that has been drained. If the other
bank is still draining at the first pixel of a frame, the frame is not
labeled, no block is written for it, its histogram and Otsu still run, and
the next block counts it as skipped. Frame *n + 2* starts ``2P - A`` after
frame *n* ends, where ``P`` is the frame period and ``A`` the active time.
No frame is skipped while ``2P - A`` exceeds the drain time, which is at most
1.49 ms (see the record deadline below). At 1080p30 ``2P - A`` is 34.7 ms, so
it exceeds the drain bound by 33.2 ms.
Within the blanking limits above, ``P - A`` is at least 800 us, so
``2P - A`` is at least ``A`` + 1.6 ms and no frame is skipped in normal
operation. A frame is skipped only when the drain is held up, which happens
during a reset of the SDRAM domain alone.


SDRAM
-----

Map
~~~

The SDRAM has 64 MB in 4 banks of 8192 rows of 512 columns of 32 bits. Byte
addresses are used throughout, and a 32-bit word is little-endian.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Contents
   * - 0 to 62,207,999
     - ten frame slots of 6,220,800 bytes, slot ``f`` at ``f * 6,220,800``
   * - 62,208,000 to 67,067,903
     - record ring, 113 slots of 43,008 bytes
   * - 67,067,904 to 67,108,863
     - unused

A byte address maps to the SDRAM as row (bits 25:13), bank (bits 12:11),
column (bits 10:2) and byte (bits 1:0), so a 2 KB block of consecutive
addresses stays in one row of one bank.

A frame slot holds 1920 x 1080 packed 24-bit pixels in raster order. Pixel
``p`` takes bytes ``3p`` (blue), ``3p + 1`` (green) and ``3p + 2`` (red). A
replayed frame of a smaller geometry uses the start of the slot with the same
packing.

Record blocks
~~~~~~~~~~~~~

A block holds one labeled frame of one channel: a header of eight words, the
red records from byte 32 on and the blue records right after them. The
largest block is 32 + 1,024 x 40 = 40,992 bytes. A ring slot is the 21 SDRAM
rows of 2 KB that hold it, 43,008 bytes, and 113 slots fit between the frame
slots and the end of the SDRAM.

.. list-table:: Block header
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:16, 15:8, 1:0
     - magic ``0x5453``, version 2, channel
   * - 1
     - 31:0
     - frame number: frames started on the channel since its reset,
       counting this one, so the first frame after a reset is 1
   * - 2
     - 31:0
     - timestamp: the core cycle in which the front end takes the frame's
       first pair
   * - 3
     - 0, 1, 2, 15:8, 23:16
     - source is replay, red overflow, blue overflow, frames skipped since the
       previous block, losses since the previous block (both saturate at
       255)
   * - 4
     - 7:0, 15:8, 23:16, 31:24
     - red threshold used, blue threshold used, red hue centre ``c``, blue
       hue centre ``c``
   * - 5
     - 9:0, 25:16
     - red region count, blue region count
   * - 6
     - 15:0, 31:16
     - red dropped runs, blue dropped runs (saturating)
   * - 7
     - 31:0
     - block sequence number ``k``

Unlisted header bits are zero.

Ring rule
~~~~~~~~~

Block ``k`` goes to ring slot ``k mod 113``. The writer never waits for the
host and overwrites the oldest blocks. It publishes two running counts:
``RING_RESERVED`` is incremented when a block's slot is taken, and
``RING_COMPLETED`` is set to ``k + 1`` when the header of block ``k`` has been
written. After a block abandoned by an SDRAM reset, the completed count
therefore jumps past it. A block whose completion is still crossing to the
core when the SDRAM domain is reset is counted only with the next block, and
``frame_done`` does not pulse for it. A block counts as
written when its last record word and then its header are in SDRAM.

Before you read any block, read ``VERSION`` and ``RING_GEOMETRY``. A reader
written for another version must stop there, because the record size and
the ring geometry differ between versions.

To read block ``k``, wait until ``RING_COMPLETED > k``, read the block, and
then check that header word 0 holds the magic and version 2, that
``RING_RESERVED <= k + 113`` and that header word 7 equals ``k``. If the
version check fails, the reader does not match the design. If one of the
other checks fails, the slot was reused or the block was abandoned by an
SDRAM reset, and the block must be discarded. Three cameras with full tables
fill the ring in 1.26 s.

The version check matters because a ring slot of version 1 (140 slots of
34,816 bytes) can start at the same address as a slot of version 2: 21 x
34,816 = 17 x 43,008, so block ``k`` of both versions lies at the same address
for ``k = 0`` and for some later ``k`` (2,345 and 4,102, for example), and
header word 7 then equals ``k`` in both.

Arbitration and bandwidth
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Client
     - Rate
     - Priority
   * - refresh
     - 8192 rows in 64 ms, one command per 7.8 us
     - 1
   * - replay read
     - 222.75 MB/s within a line, 186.6 MB/s per frame
     - 2
   * - record write
     - up to 40,992 bytes per camera frame
     - 3
   * - host read and write
     - up to about 40 MB/s
     - 4

At 100 MHz and 32 bits the SDRAM gives 400 MB/s, and 280 MB/s at 70%
efficiency. Within an active line, replay reads 222.75 x 1920 / 2200 =
194.4 MB/s, so 85.6 MB/s is left for records while replay runs (its frame
average of 186.6 MB/s would leave more, but a drain can fall entirely inside
active lines). If all three channels end their frames together with 512
regions in every class, the 122,976 bytes of their blocks are written within
1.44 ms. The drain bound of 1.49 ms adds the bank read time (1,024 cycles,
20 us) and the labeler's last row (30.7 us), and the deadline of 2 ms after
the last pixel holds.

Host memory accesses have the lowest priority, so a host access issued when
three such frames end can wait for the whole drain. The record sink requests
the SDRAM only while an entry waits in its FIFO, so in practice the host is
also served in the gaps between record entries. The longest wait is bounded
by the drain bound plus the access's own transfer. 256 words at 85.6 MB/s
take 12 us, so the longest wait is 1.50 ms. The bridge time-out of 131,072
``usb_clk`` cycles (2.18 ms) is above it and above the 2 ms deadline, so a
host access never times out while the design meets its deadline.

Timing
~~~~~~

The controller keeps one row open at a time and uses the following timing,
in ``sdram_clk`` cycles. The SDRAM on a board must allow it at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Cycles
   * - tRCD
     - 2
   * - tRP
     - 2
   * - tRAS
     - 5
   * - tRC
     - 7
   * - tWR
     - 2
   * - tRFC
     - 7
   * - tMRD
     - 2

Initialization and restart
~~~~~~~~~~~~~~~~~~~~~~~~~~

After a power-on reset, the controller runs the power-up sequence of the
SDRAM: CKE high and 200 us of NOP, PRECHARGE ALL, two refreshes and the mode
register set (CAS latency 3, burst length 1). It then serves requests. The
controller records that the SDRAM is initialized one cycle after the mode
register set has left it, and only ``power_on_rst_n`` clears this record and
drives CKE low. A reset that cuts the power-up sequence therefore repeats it
whole.

After a reset of the SDRAM domain alone, the record is still set and CKE stays
high, so the controller restarts without the power-up wait:

1. It issues NOP for 7 cycles after its reset synchronizer releases it, which
   is 9 cycles after ``sdram_rst_n`` rises.
2. It issues PRECHARGE ALL, which closes any row that the reset left open.
3. After tRP, it issues eight refreshes, tRFC apart.
4. It serves requests in the usual order.

The restart assumes that ``sdram_clk`` runs through the reset and that the
SDRAM has received only the controller's own commands, the last of them no
later than the reset was asserted. The 9 cycles before the precharge then
cover tRFC (7 cycles), the longest gap that any of those commands needs before
a precharge, and with it tRAS and tWR.

The controller cannot tell how long the reset lasted, so it issues the eight
refreshes that the SDRAM allows to be postponed. The last refresh before the
reset can be up to 8.3 us old (the controller's refresh interval of 7.5 us and
one transfer of 63 words), and the SDRAM allows 70.3 us (nine intervals of
7.8 us) between two refreshes. The SDRAM therefore keeps its contents if
``sdram_rst_n`` is low for at most 60 us, and a row left open by such a reset
is closed well within tRAS maximum (100 us).

The mode register is not set again. The SDRAM keeps it until it is written or
loses power, the controller always writes the same value, and the record of
the initialization is set only after the write has left the controller.

A request that is waiting when the reset ends opens its row 68 ``sdram_clk``
cycles after ``sdram_rst_n`` rises: 2 for the reset synchronizer, 7 of NOP,
the precharge and tRP (2), eight refreshes (56) and the ACTIVE. A host memory
request sent during the reset waits in the bridge, because the request FIFO
reports full, and it crosses while the controller restarts.


Frame replay
------------

Replay reads frame slots from ``first`` to ``last`` and feeds them into one
channel, looping over the range if ``loop`` is set. It unpacks the pixels,
crosses them into the core domain and paces them with the target channel's
geometry and the replay blanking registers, at 74.25 Mpixel/s: one pair is
released in each core cycle in which a phase accumulator that adds 297 modulo
400 wraps. With the default blanking (280 pixels and 45 lines) and 1920 x 1080
this is CEA-861 1080p30 timing, 2200 x 1125 at 74.25 MHz. Each replayed
frame is its ``vsync`` marker, its vertical blanking and then its lines, each
line its pairs followed by its horizontal blanking, all in that frame's
geometry. Replay runs one channel at a time.

The replay stream uses the bridge word format, with a ``vsync`` marker before
each frame. If the replay FIFO has no pair when the pacer releases one inside
a frame, or replay is stopped inside a frame, the target channel is lost.

After an underrun, replay drops every word in flight (the reader and both
replay FIFOs are held in reset for 64 core cycles), then reads the same slot
again from its start and sends it with a new ``vsync`` marker. The channel
takes that marker as its clean start, so the retried frame is labeled in
full. A stop inside a frame drops the words in the same way and does not
retry.

Replay queues the first frame of a run or a retry when it starts it, and
every further frame at the start of the last line of the frame before. A
frame is queued with the slot, the target and the target's ``GEOMETRY`` of
that moment, and its ``vsync`` marker carries that geometry in ``pixel0``
(pairs per line in bits 20:11, height in bits 10:0). The channel checks a
replayed frame with the geometry of its marker, so replay and the channel
always use the same one. A write of the slots, the target, ``loop`` or the
target's ``GEOMETRY`` therefore takes effect at the first frame queued after
it, and a write made after the start of a frame's last line acts one frame
later. When a range without ``loop`` has ended, ``REPLAY_STATUS`` shows
replay stopped while the ``run`` bit stays set. A new run needs ``run``
cleared and set again. The count of frames replayed is not cleared by a new
run.


Source select, loss and recovery
--------------------------------

Each channel selects a camera or replay as its source. A write of the source
select is pending until the current source reaches a frame boundary, or takes
effect at once if no frame is in progress or the channel is lost. The new
source is then released and the channel waits for its first clean frame
start. While replay is selected, the camera's capture and line bridge are
held in reset and its checks are masked.

The channel is lost when any of the following happens on its selected source.

.. list-table::
   :header-rows: 1

   * - Source
     - Loss condition
     - Clean frame start
   * - camera
     - no clock-alive toggle for ``CLOCK_TIMEOUT`` core cycles, a line or
       frame of the wrong length, or a line bridge overflow
     - capture and line bridge reset first, the pixel clock running for
       ``CLOCK_SETTLE`` core cycles, then a complete ``vsync`` pulse and the
       next ``sof``
   * - replay
     - the replay FIFO empty inside a frame, replay stopped inside a frame,
       or a frame of the wrong length
     - the next replay ``sof``

A loss discards the frame in progress with its histogram bank and region
bank, increments the channel's loss counter and sets its sticky loss cause.
While the channel is lost, further faults are neither counted nor recorded
in ``LOSS_CAUSE``. The other channels, the SDRAM traffic and the host bridge
are not disturbed. The first frame after a loss uses the default thresholds.


Channel enable and clock gating
-------------------------------

Each channel has its own clock gate on ``core_clk``. Behind it are the front
end, the color conversion, both class splits, both histograms with their Otsu
engines, both labelers with their region tables and accumulators, and the
channel's own pipeline registers. The capture unit and the write side of the
line bridge run on the pixel clock, and the read side of the line bridge, the
gate enable, the sticky loss causes, the geometry of the last replay marker
and the ``hsync`` synchronizer run on the ungated ``core_clk``.

The enable bit of ``CH_CONTROL`` is applied like a source select. When you
clear it, the frame in progress finishes and its block is written, and then
the clock stops. Once its last frame has ended, a disabled channel makes no
check and is never lost. The gate enable is a register on ``core_clk`` that stays set
until the channel is idle, which means that all of the following hold:

* the front end is off and no frame is in progress,
* no pixel pair and no abort or restart marker is left in the color, class
  and labeling pipelines,
* both Otsu engines have finished, including a bank clear after an abort or
  a restart,
* both labelers have finished their rows and their frame end,
* neither region bank is waiting to be drained by the result writer.

The Otsu run is normally the last of these, so the clock stops about 31,400
core cycles after the last pair of the last frame. The last edge of the gated
clock is the first ``core_clk`` edge after the
cycle in which the channel becomes idle. While the clock is stopped, the
status, counter and class registers keep their values, ``LOSS_CAUSE`` can
still be cleared, the capture unit is held in reset, and words arriving in
the line bridge or the replay FIFO for the channel are discarded.

When you set the enable again, the gated clock restarts with the second
``core_clk`` edge after the register write. The channel then waits for its
first clean frame start, as after a source select, and that frame uses the
default thresholds. If you set the enable before the clock has stopped, the
clock keeps running. A set before the clear has taken effect changes
nothing. Otherwise the next frame is a clean start with the default
thresholds, also when the clock had not yet stopped.

The prototype maps the clock gate to a plain clock, so every register and
memory port behind a gate also takes the gate enable as a clock enable. The
prototype therefore gives the same results as a gated clock. The test enable
of the clock gates is tied low, because the subsystem has no scan chain. The
units take that enable from copies of the gate enable register, one for the
front end, one for the color conversion, one shared by both class splits,
one shared by both histograms and one for each labeler. Every copy has the
same input and reset value, so all copies always hold the same value, and
no single enable net has to reach every register of the channel.


Host protocol
-------------

The host bridge is a synchronous FIFO of 8 data bits at 60 MHz. Every packet,
in both directions, starts with the marker byte ``0x7E``. Inside a packet, a
byte ``0x7E`` or ``0x7D`` is sent as ``0x7D`` followed by the byte XOR
``0x20``, so the marker never appears in a payload. A ``0x7D`` followed by
any byte other than ``0x5E`` or ``0x5D`` makes the packet malformed. After a
reset of the USB domain, and after any malformed packet, the parser discards
bytes until the next marker. Multi-byte fields are little-endian.

.. list-table:: Requests
   :header-rows: 1

   * - Command
     - Code
     - Fields after code and sequence byte
   * - register write
     - ``0x01``
     - address (2 bytes), data (4)
   * - register read
     - ``0x02``
     - address (2)
   * - memory write
     - ``0x03``
     - byte address (4, word-aligned), count - 1 (1), data (4 per word)
   * - memory read
     - ``0x04``
     - byte address (4, word-aligned), count - 1 (1)

A response starts with the marker, the command code with bit 7 set, the
sequence byte of the request and a status byte. A register read adds 4 data
bytes and a memory read adds 4 bytes per word when its status is 0.

.. list-table:: Response status
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - register bus error (unmapped address)
   * - 2
     - time-out: no response within 131,072 ``usb_clk`` cycles of the
       request's last byte
   * - 3
     - unknown command
   * - 4
     - memory address out of range or not word-aligned. An access whose
       last word lies beyond the SDRAM returns this status, and nothing of
       it is performed

Register requests cross into the core domain as whole words (address, data,
direction, sequence) through a request FIFO, and responses return through a
response FIFO. A response whose sequence byte does not match the request
being waited for is discarded. Memory requests cross into the SDRAM domain in
the same way. The bridge handles one request at a time.


Trace
-----

The trace unit records one 144-bit probe sample per core cycle into a buffer
of 2,048 samples. When armed, it records continuously. The first enabled
trigger (trigger pin, channel loss, region overflow, register write, or a
match of the probe bits 31:0 under a mask) ends the capture
``2048 - PRETRIGGER`` samples later. The trigger output pin is high for 16
core cycles from the trigger. Sample 0 of the readout is the oldest sample.
If fewer than ``TRACE_PRETRIGGER`` samples were recorded before the trigger,
the trigger sample index is their number, and the readout samples after the
last one recorded are stale.

.. list-table:: Probe vector
   :header-rows: 1

   * - Bits
     - Contents
   * - ``32c + 31`` to ``32c``
     - channel ``c``: pair valid (0), ``sof`` (1), ``eol`` (2), ``eof`` (3),
       loss (4), lost state (5), replay selected (6), red overflow (7), blue
       overflow (8), bank (9), frame skipped (10), line (21:11), pair column
       (31:22). Bits 1 to 3 and 11 to 31 are valid only in a cycle with bit
       0 set
   * - 96 to 102
     - refresh, replay read, record write, host access, replay running,
       register write, trigger pin
   * - 103 to 105
     - ``hsync`` of cameras 0, 1 and 2, registered on the pixel clock and
       synchronized into ``core_clk``, so it lags the port by one pixel clock
       and two to three core cycles
   * - 111 to 106
     - zero
   * - 143 to 112
     - timestamp bits 31:0
