Traffic-sign detection subsystem interface
=============================================

This document lists what you see at the ports and registers of the
subsystem, and what happens when two requests meet on one address or
resource. The behaviour behind it is in the specification
(``doc/specification.rst``).


Subsystem ports
---------------

The subsystem top is ``tsd_top``. Its ports are those of the chip-level
block. The prototype top level ``fpga_top`` adds the PLL, the I/O cells and
the pins.

.. list-table:: Clocks and resets
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``sdram_clk``
     - in
     - 100 MHz. ``core_clk`` is derived from it by the clock divider wrapper
   * - ``usb_clk``
     - in
     - 60 MHz from the host bridge
   * - ``cam_pclk[2:0]``
     - in
     - camera pixel clocks, 75 MHz at most
   * - ``core_rst_n``, ``sdram_rst_n``, ``usb_rst_n``, ``cam_rst_n[2:0]``
     - in
     - asynchronous domain resets, active low, each released on its own clock
   * - ``power_on_rst_n``
     - in
     - asynchronous power-on reset, active low, released on ``sdram_clk``.
       Asserted at power-up with the domain resets. It also resets the SDRAM
       domain and makes the SDRAM controller run the power-up sequence

.. list-table:: Camera c (``cam_`` prefix, sampled on ``cam_pclk[c]``)
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cam_data[c][23:0]``
     - in
     - red in 23:16, green in 15:8, blue in 7:0
   * - ``cam_vsync[c]``, ``cam_hsync[c]``, ``cam_de[c]``
     - in
     - active high
   * - ``cam_reset_out[c]``
     - out
     - sensor reset, high while asserted, from ``CAMERA_CONTROL``

.. list-table:: SDRAM (``sdram_`` prefix, ``sdram_clk`` domain)
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``sdram_addr[12:0]``, ``sdram_ba[1:0]``
     - out
     - row or column address and bank
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_cke``
     - out
     - command
   * - ``sdram_dqm[3:0]``
     - out
     - byte masks
   * - ``sdram_dq_out[31:0]``, ``sdram_dq_oe``
     - out
     - write data and its output enable
   * - ``sdram_dq_in[31:0]``
     - in
     - read data, registered in the I/O cells by the top level

.. list-table:: Host bridge (``usb_`` prefix, ``usb_clk`` domain)
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``usb_data_in[7:0]``, ``usb_data_out[7:0]``, ``usb_data_oe``
     - in, out, out
     - bidirectional data bus
   * - ``usb_rxf_n``, ``usb_txe_n``
     - in
     - receive data available, transmit space available
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - out
     - read strobe, write strobe, bus turn-around, send immediate

The top level registers every USB pin once in each direction in its I/O
cells, outside ``tsd_top``. The packet engine's two-cycle round trip assumes
exactly these registers.

.. list-table:: Miscellaneous
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``trigger_in``
     - in
     - asynchronous, synchronized into ``core_clk`` and sampled as a level.
       Hold it high for at least 40 ns (two ``core_clk`` periods), because a
       shorter pulse can fall between two edges and be missed without a flag
   * - ``trigger_out``
     - out
     - high for 16 core cycles on a trace trigger
   * - ``frame_done``
     - out
     - high for 16 core cycles when ``RING_COMPLETED`` increments


Registers
---------

Registers are 32 bits wide at byte addresses, and an address that is not a
multiple of 4 is unmapped. Unlisted bits read as zero and ignore writes. A write to a read-only register is ignored without an error,
and an access to an unmapped address returns the bus error status.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x54534431``
   * - ``0x004``
     - ``VERSION``
     - RO
     - ``0x00020000``: 23:16 block header version (2), 15:0 zero
   * - ``0x008``
     - ``TIMESTAMP``
     - RO
     - core cycle counter
   * - ``0x00C``
     - ``RING_RESERVED``
     - RO
     - blocks whose ring slot has been taken
   * - ``0x010``
     - ``RING_COMPLETED``
     - RO
     - blocks whose header has been written
   * - ``0x014``
     - ``CAMERA_CONTROL``
     - RW
     - 2:0 sensor reset outputs, reset value 0
   * - ``0x018``
     - ``RING_GEOMETRY``
     - RO
     - ``0x0071A800``: 15:0 ring slot size in bytes (43,008), 31:16 ring
       slots (113)
   * - ``0x020``
     - ``REPLAY_CONTROL``
     - RW
     - 0 run, 1 loop, 5:4 target channel, 11:8 first slot, 15:12 last slot.
       A write with target 3 or a slot above 9 is ignored and returns the
       bus error status
   * - ``0x024``
     - ``REPLAY_TIMING``
     - RW
     - 11:0 horizontal blanking in pixels (reset 280), 27:16 vertical
       blanking in lines (reset 45). The vertical blanking must last at
       least 800 us, as a camera's must. Below that the reader cannot queue
       the next frame in time, and replay runs slower than the stated pace
       even into a channel that discards it
   * - ``0x028``
     - ``REPLAY_STATUS``
     - RO
     - 0 running, 7:4 current slot, 31:16 frames replayed (wraps)
   * - ``0x040``
     - ``TRACE_CONTROL``
     - RW
     - 0 arm (write 1, reads as armed), 1 force trigger (write 1), 8:4
       trigger enables (pin, loss, overflow, register write, probe match).
       The write that sets arm cannot trigger, so a force trigger in the
       same write is ignored
   * - ``0x044``
     - ``TRACE_STATUS``
     - RO
     - 0 armed, 1 triggered, 2 done, 26:16 trigger sample index
   * - ``0x048``
     - ``TRACE_PRETRIGGER``
     - RW
     - 10:0 samples kept before the trigger
   * - ``0x04C``
     - ``TRACE_MATCH_MASK``
     - RW
     - mask on probe bits 31:0
   * - ``0x050``
     - ``TRACE_MATCH_VALUE``
     - RW
     - value of the masked probe bits
   * - ``0x054``
     - ``TRACE_READ_INDEX``
     - RW
     - 10:0 sample, 18:16 word (0 to 4)
   * - ``0x058``
     - ``TRACE_READ_DATA``
     - RO
     - the selected 32 bits of the sample, word 4 holding bits 143:128

Channel registers
~~~~~~~~~~~~~~~~~

Channel ``c`` starts at ``0x100 + 0x100 c``. Source select, geometry and the
class windows are shadowed and take effect at the channel's next frame start.
The source select follows the rule of the specification, and a replayed frame
keeps the geometry with which replay queued it (specification, Frame
replay).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - ``0x00``
     - ``CH_CONTROL``
     - RW
     - 0 enable (reset 1, while clear the channel's clock stops once its
       last frame is written), 1 source select (0 camera, 1 replay)
   * - ``0x04``
     - ``CH_STATUS``
     - RO
     - 0 frame in progress, 1 replay active (set while replay is the source
       in effect, whether or not replay runs), 2 lost, 3 select pending
   * - ``0x08``
     - ``GEOMETRY``
     - RW
     - 10:0 width (even, 16 to 1920), 26:16 height (2 to 1080), reset
       1920 x 1080. A write outside these limits is ignored and returns the
       bus error status
   * - ``0x0C``
     - ``CLOCK_TIMEOUT``
     - RW
     - 23:0 core cycles without a clock-alive toggle before a loss (reset
       5,000)
   * - ``0x10``
     - ``CLOCK_SETTLE``
     - RW
     - 23:0 core cycles of running pixel clock before a clean start (reset
       50,000)
   * - ``0x14``
     - ``FRAME_COUNT``
     - RO
     - frames started
   * - ``0x18``
     - ``LOSS_COUNT``
     - RO
     - losses
   * - ``0x1C``
     - ``SKIP_COUNT``
     - RO
     - frames not labeled because the bank was busy
   * - ``0x20``
     - ``LOSS_CAUSE``
     - RW1C
     - 0 clock stopped, 1 line length, 2 frame length, 3 bridge overflow, 4
       replay underrun, 5 replay stopped

Class ``k`` of channel ``c`` (0 red, 1 blue) starts at
``0x140 + 0x100 c + 0x20 k``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - ``0x00``
     - ``HUE_WINDOW``
     - RW
     - 7:0 lo, 15:8 hi, 23:16 slope_lo, 31:24 slope_hi
   * - ``0x04``
     - ``SAT_WINDOW``
     - RW
     - same layout
   * - ``0x08``
     - ``VAL_WINDOW``
     - RW
     - same layout
   * - ``0x0C``
     - ``THRESHOLD``
     - RW, RO
     - 7:0 default threshold (RW), 15:8 threshold in use (RO), which is that
       of the frame in progress, or between frames that of the last frame
       started (0 before the first)
   * - ``0x10``
     - ``REGION_COUNT``
     - RO
     - 9:0 regions of the last labeled frame, 31:16 its dropped runs
   * - ``0x14``
     - ``OVERFLOW_COUNT``
     - RO
     - labeled frames with an overflow

.. list-table:: Reset values of the class windows (lo, hi, slope_lo, slope_hi)
   :header-rows: 1

   * - Class
     - Hue
     - Saturation
     - Value
     - Default threshold
   * - red
     - 240, 8, 16, 16
     - 96, 255, 4, 0
     - 64, 255, 4, 0
     - 64
   * - blue
     - 156, 184, 16, 16
     - 96, 255, 4, 0
     - 64, 255, 4, 0
     - 64


Clock crossings
---------------

Every signal that crosses between clocks goes through one of the following
structures. No path between clocks is timed as synchronous, and the routed
delay of every Gray pointer and held data bus must stay below one period of
the faster clock (checked in the place-and-route records).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Contents
     - Structure
   * - ``cam_pclk[c]``
     - core
     - bridge words, overflow flag, clock-alive toggle, ``hsync`` for the
       trace
     - line bridge asynchronous FIFO (512 x 52, Gray pointers), two-stage
       synchronizers
   * - core
     - ``cam_pclk[c]``
     - capture hold
     - two-stage synchronizer used as a reset
   * - core
     - sdram
     - record words and block ends
     - record FIFO
   * - sdram
     - core
     - replay pixels, block completion
     - replay FIFO, completion FIFO
   * - usb
     - core
     - register requests (address, data, direction, sequence)
     - request FIFO
   * - core
     - usb
     - register responses
     - response FIFO
   * - usb
     - sdram
     - host memory requests and write data
     - request and write-data FIFOs
   * - sdram
     - usb
     - host read data and write completions
     - read-data and completion FIFOs
   * - core
     - sdram
     - core reset and replay run flag, as resets of the record sink and the
       replay reader
     - reset synchronizer and two-stage synchronizer, then a client reset
       hand-off
   * - pins
     - each domain
     - domain resets, power-on reset, trigger input
     - reset synchronizers, two-stage synchronizer

Each FIFO side resets itself at once with its own domain reset and clears
synchronously two cycles after the other side's reset, so a reset of one
side never changes a status flag of the other side in mid-cycle. While either
side is in reset, the write side reports full and the read side empty.

The record sink is reset with the core as well as with the SDRAM domain, and
the replay reader also whenever replay stops, underruns or ends its range.
The SDRAM controller and the FIFO sides that these clients use are not reset
with them. The hand-off therefore first disables the client's request, write
flag and FIFO strobes for one ``sdram_clk`` cycle, then asserts the client's
reset on an ``sdram_clk`` edge, and enables the client again one cycle after
the release. No input that the controller samples changes in mid-cycle.


Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host memory write into a ring slot that the result writer is filling
     - The order is free. The SDRAM keeps whichever write the arbiter serves
       last. Record writes have the higher priority but can come on either
       side of a host burst. The host detects a damaged block by its header
       sequence word.
   * - Host memory read of a block that is being replaced
     - The order is free. The read returns a mix of old and new words. The
       ring rule of the specification (the header version, ``RING_RESERVED``
       and the header sequence word checked after the read) tells the host
       to discard it.
   * - Register write of a class window, ``GEOMETRY`` or ``CH_CONTROL``
       during a frame
     - The frame in progress keeps the values it started with, and its
       block header carries the hue centre of the hue window it started
       with. The new values take effect at the channel's next frame start,
       and the source select follows the rule of the specification.
   * - Register write of a default threshold during a frame
     - It is used by the next frame that takes the default threshold.
   * - ``CLOCK_TIMEOUT``, ``CLOCK_SETTLE``, ``CAMERA_CONTROL`` and the trace
       registers
     - Take effect in the cycle after the write.
   * - ``REPLAY_CONTROL`` written while replay runs
     - Clearing the run bit stops the replay at once, and a stop inside a
       frame makes the target channel lost. A change of target, slots or
       ``loop`` while the run bit stays set takes effect at the first frame
       queued after the write, which is one frame later for a write during
       the last line of a frame.
   * - Host memory write into a frame slot that replay is reading
     - The order is free. The replayed frame can mix old and new pixels, and
       nothing flags it.
   * - Replay running into a channel that has its camera selected, or is
       disabled
     - The channel reads and discards the replay stream, so replay neither
       stalls nor underruns, and the channel is not affected.
   * - A second host request before the response to the first
     - The bridge takes one request at a time. The second waits in the
       bridge until the first is answered or has timed out.
   * - ``LOSS_CAUSE`` cleared in the same cycle as a new loss sets a bit
     - The bit stays set.
   * - Two channels finish a frame in the same cycle
     - The result writer takes the lower channel first.
   * - Host register access and a core reset
     - A request whose last byte ``tsd_top`` takes from ``usb_data_in`` at
       least one ``usb_clk`` cycle before the reset starts has crossed to
       the core. It times out (status 2) unless it was answered before the
       reset. A request taken later, or sent during the reset, waits in the
       bridge and is performed after the reset ends, unless the bridge
       time-out ends it first. An access after the reset ends is performed
       normally, also in its first cycle.
   * - Host memory access and an SDRAM reset
     - A memory access is in progress when ``tsd_top`` has taken its last
       byte from ``usb_data_in`` at least one ``usb_clk`` cycle before the
       reset starts, with the same boundary as a register request at a core
       reset. It is dropped and times out (status 2) unless it was answered
       before the reset. A request taken later, or sent during the reset,
       waits in the bridge and is performed after the reset ends, also when
       it is waiting in the first cycle after the release, unless the bridge
       time-out ends it first.
   * - Host access and a USB reset
     - A request that has not fully crossed is dropped whole. One that has
       crossed is performed and its response is discarded. Bytes still in
       the bridge are discarded up to the next packet marker.
