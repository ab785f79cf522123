FPGA interface timing budget
============================

The prototype registers every camera, SDRAM and USB pin in its I/O cell, so
the timing at the pins does not depend on placement. nextpnr times only the
paths inside the device, and the LPF file gives it no input or output delays.
This document budgets the external paths by hand. Where a figure is not fixed
by the design, it is marked as assumed, and you should replace it with the
value from the data sheet of the part on your board before you trust a
margin.

A margin below is the slack left after the worst combination of the minimum
and maximum figures. Time zero is a rising clock edge at the place named in
each section.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period
   * - ``ref_clk``
     - board oscillator on a PLL input pin (A6)
     - 25 MHz (assumed)
     - 40 ns
   * - ``sdram_clk``
     - PLL output CLKOP, VCO at 600 MHz
     - 100 MHz
     - 10 ns
   * - ``sdram_clk_out``
     - PLL output CLKOS, 180 degrees after ``sdram_clk``
     - 100 MHz
     - 10 ns
   * - ``core_clk``
     - second PLL fed from ``sdram_clk`` (the clock divider)
     - 50 MHz
     - 20 ns
   * - ``cam_pclk[c]``
     - camera, on a PCLKT pin
     - 75 MHz at most
     - 13.33 ns
   * - ``usb_clkout``
     - USB bridge CLKOUT, on a PLL input pin (C18)
     - 60 MHz
     - 16.67 ns
   * - ``usb_clk``
     - deskew PLL locked to ``usb_clkout``, VCO at 600 MHz, through a
       global buffer
     - 60 MHz
     - 16.67 ns

nextpnr derives the constraints of the PLL outputs from the 25 MHz
constraint of ``ref_clk`` and the 60 MHz constraint of ``usb_clkout``,
including the 50 MHz of the cascaded second PLL. Every domain reset is held
until the PLLs that clock the domain are locked, as the clock and reset plan
describes.

The phase of ``sdram_clk_out`` is set in steps of 7.5 degrees (1/8 of a VCO
period, 208 ps) by the ``SDRAM_CLOCK_PHASE_STEPS`` parameter of ``fpga_top``.
The default of 24 steps gives 180 degrees.


Assumed figures
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Minimum
     - Maximum
     - Note
   * - FPGA output, clock at the I/O cell to pad (tOUT)
     - 1.5 ns
     - 4.0 ns
     - assumed, LVCMOS33 and LVCMOS18
   * - FPGA input, pad to input register (tIN)
     - 0.8 ns
     - 2.0 ns
     - assumed
   * - FPGA input register setup and hold
     - 0.2 ns
     - 0.3 ns
     - assumed, setup and hold
   * - FPGA clock insertion, PCLKT pin to I/O cell (tCLK)
     - 2.5 ns
     - 4.0 ns
     - assumed, primary clock network without a PLL
   * - FPGA clock offset with the deskew PLL, CLKOUT pin to I/O cell
     - −0.5 ns
     - 0.5 ns
     - assumed, PLL phase error and jitter, reference path against
       feedback path, clock branch skew
   * - FPGA skew between two outputs on the PLL clocks
     - −0.5 ns
     - 0.5 ns
     - assumed, includes the PLL output skew
   * - board flight time of one trace
     - 0.5 ns
     - 1.0 ns
     - assumed
   * - board skew between a clock and its data traces
     - −0.2 ns
     - 0.2 ns
     - assumed, length-matched
   * - SDRAM access time from clock (tAC), CL 2 or 3
     -
     - 6.0 ns
     - assumed
   * - SDRAM output hold from clock (tOH)
     - 2.5 ns
     -
     - assumed
   * - SDRAM input setup and hold (tIS, tIH)
     - 1.5 ns
     - 0.8 ns
     - assumed, setup and hold
   * - camera output change after the falling edge of ``pclk``
     - 1.0 ns
     - 5.0 ns
     - assumed, data sampled on the rising edge
   * - USB bridge output valid after CLKOUT
     - 1.0 ns
     - 7.15 ns
     - assumed
   * - USB bridge input setup and hold to CLKOUT
     - 8.0 ns
     - 0.0 ns
     - assumed, setup and hold


Camera input at 75 MHz
----------------------

The camera launches its pins on the falling edge of ``pclk``, and the I/O
register samples them on the next rising edge of the same clock after it has
crossed the primary clock network. Time zero is a rising edge of ``pclk`` at
the FPGA pin, and the data traces are matched to the clock.

* The pins change at the FPGA from 6.67 + 1.0 − 0.2 = 7.47 ns to
  6.67 + 5.0 + 0.2 = 11.87 ns, and again one period later.
* At the input register, the data are stable from 11.87 + 2.0 = 13.87 ns to
  13.33 + 7.47 + 0.8 = 21.60 ns.
* The capturing edge (at 13.33 ns at the pin) reaches the register between
  15.83 ns and 17.33 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Margin
   * - setup: 15.83 − 13.87 − 0.2
     - 1.76 ns
   * - hold: 21.60 − 17.33 − 0.3
     - 3.97 ns

The capture holds at 75 MHz. Note that setup is the smaller margin, so a
camera that changes its pins later than 5.0 ns after the falling edge needs a
shorter clock insertion. Only camera 1 can still get one from a PLL, on its
free PLL input P3, after the clock-divider PLL is moved to the lower right
site (see the FPGA pinout, section Clock pins).


SDRAM at 100 MHz
----------------

The command, address, mask and data outputs leave from I/O registers on
``sdram_clk``. The SDRAM clock pin is driven by an output DDR cell on
``sdram_clk_out``, so it follows ``sdram_clk`` by the PLL phase θ (5.0 ns at
180 degrees). Both paths leave the device through the same kind of I/O cell,
so only their skew, ±0.5 ns in the device and ±0.2 ns on the board, enters the
write budget. Read data are captured by I/O registers on ``sdram_clk``. Time
zero is a rising edge of ``sdram_clk`` at the I/O cells.

Commands and write data
~~~~~~~~~~~~~~~~~~~~~~~

The SDRAM captures an output launched at time zero with the clock edge that
arrives θ later.

.. list-table::
   :header-rows: 1

   * - Check
     - Expression
     - Margin at θ = 5.0 ns
   * - setup at the SDRAM
     - θ − 0.7 − tIS
     - 2.80 ns
   * - hold at the SDRAM
     - 10 − θ − 0.7 − tIH
     - 3.50 ns

Any θ from 2.2 ns to 8.5 ns (79 to 306 degrees) meets the write budget.

Read data
~~~~~~~~~

The SDRAM clock edge that outputs a read word reaches the SDRAM at
θ + tOUT + flight. The word is valid at the FPGA input register from
θ + 4.0 + 1.0 + 6.0 + 1.0 + 2.0 = θ + 14.0 ns and stays there until
θ + 10 + 1.5 + 0.5 + 2.5 + 0.5 + 0.8 = θ + 15.8 ns, when the next word
arrives. The round trip is longer than one period, so the second
``sdram_clk`` edge after the SDRAM edge, at 20 ns, captures the word.

.. list-table::
   :header-rows: 1

   * - Check
     - Expression
     - Margin at θ = 5.0 ns
   * - setup at the input register
     - 20 − (θ + 14.0) − 0.2
     - 0.80 ns
   * - hold at the input register
     - (θ + 15.8) − 20 − 0.3
     - 0.50 ns

The read budget holds for θ from 4.5 ns to 5.8 ns (162 to 209 degrees). The
chosen 180 degrees lies inside both the read and the write windows. The read
window is narrow because the assumed spreads of tOUT, tIN and the flight time
add up, so if reads fail on the board, sweep ``SDRAM_CLOCK_PHASE_STEPS`` from
22 to 27 and take the middle of the passing range.

Read latency at ``tsd_top``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With one output register, one input register and the capture edge above, the
first word of a READ is on ``sdram_dq_in`` in the cycle CL + 2 after the
cycle in which the READ command is on the ``tsd_top`` outputs. Write data and
``sdram_dq_oe`` go out in the same cycle as their WRITE command, because they
pass through the same kind of register.

A zero-delay simulation of ``fpga_top`` with the SDRAM model does not
reproduce this. There, the model drives a word right at its shifted clock
edge, and the input register takes it one cycle earlier, at CL + 1. To make
such a simulation match the board, delay the data that the model drives
toward the FPGA by 5 ns to 15 ns (10 ns is the middle of that range).


USB bridge at 60 MHz
--------------------

The bridge drives CLKOUT into C18, a dedicated input of the upper right PLL.
This deskew PLL runs its VCO at 600 MHz and divides it back to 60 MHz, and
the FPGA registers the data bus, the flags and the strobes on its output
``usb_clk``. The PLL takes its feedback after the global buffer, so the clock
at the I/O cells lines up with CLKOUT at the pin within the assumed offset
of ±0.5 ns. The packet engine sees ``usb_rxf_n`` and ``usb_txe_n`` one cycle
late, and its strobes reach the pins one cycle late, so it must allow a round
trip of two cycles between a strobe and the flag that qualifies it. Time zero
is a rising edge of CLKOUT at the FPGA pin for the inputs, and at the bridge
pin for the outputs.

* Inputs change at the FPGA from 1.0 − 0.2 = 0.8 ns to 7.15 + 0.2 = 7.35 ns,
  so a word is stable at the input register from 9.35 ns to
  16.67 + 0.8 + 0.8 = 18.27 ns.
* The next rising edge reaches the register between 16.17 ns and 17.17 ns.
* An output launched by the FPGA reaches the bridge between
  0.5 − 0.5 + 1.5 + 0.5 = 2.0 ns and 1.0 + 0.5 + 4.0 + 1.0 = 6.5 ns after
  CLKOUT left the bridge.

.. list-table::
   :header-rows: 1

   * - Check
     - Expression
     - Margin
   * - input setup
     - 16.17 − 9.35 − 0.2
     - 6.62 ns
   * - input hold
     - 18.27 − 17.17 − 0.3
     - 0.80 ns
   * - output setup at the bridge
     - 16.67 − 6.5 − 8.0
     - 2.17 ns
   * - output hold at the bridge
     - 2.0 − 0.0
     - 2.00 ns

The budget holds for any clock offset from 2.50 ns ahead of CLKOUT (output
hold) to 1.30 ns behind it (input hold). Input hold is the tighter side, so
check a measured offset against 1.30 ns first. Without the PLL, the primary
clock network alone delays the clock by 2.5 ns to 4.0 ns, and the input hold
fails by 2.70 ns and the output setup by 1.33 ns.

The PLL runs with ``FEEDBK_PATH`` set to CLKOP and its CLKFB input on
``usb_clk``, the output of a global buffer (DCCA) that ``fpga_top``
instantiates. nextpnr-ecp5 0.11.1 routes that feedback from the horizontal
clock branch of the tile next to the PLL into CLKFB, so the buffer, the
centre multiplexers and the spine are inside the loop. Note that a buffer
inserted by nextpnr itself would not do this, because nextpnr leaves a CLKFB
load on the net ahead of the buffer and feeds the PLL output back through
fabric routing. The feedback tap is not an I/O cell, and the assumed offset
covers the difference between the two branches as well as the difference
between the reference path from C18 and the feedback path.

If CLKOUT stops or its PLL loses lock, ``fpga_top`` resets the USB domain
until the PLL locks again, with the effect that the specification gives for
a USB reset.

Transfer rate
~~~~~~~~~~~~~

The bridge sends at most one byte every two ``usb_clk`` cycles, 30 MB/s,
because a write waits for the TXE# answer to the previous one. Three cameras
at 30 frames/s give at most 90 record blocks per second of 40,992 bytes
(header and 512 red and 512 blue records), 3.69 MB/s of data. A memory read
returns at most 256 words, so a block takes 41 reads. A response of w words
has 4 + 4w bytes, and in the worst case the byte stuffing of the host
protocol doubles every byte after the marker and the command code, which
gives 6 + 8w bytes. A block then costs 40 × 2,054 + 70 = 82,230 bytes, and
the records need 7.40 MB/s, 25 % of the half rate. A trace capture of 2,048
samples of 144 bits is read as 10,240 words, each a write of
``TRACE_READ_INDEX`` and a read of ``TRACE_READ_DATA``. Their responses take
at most 6 and 14 bytes, 204,800 bytes per capture or 6.8 ms at the half
rate. No capture rate is specified, so take one capture per frame period as
the assumed worst case. Records and trace then need 13.55 MB/s, 45 % of the
half rate. The requests share the bus, and if they too are counted at two
cycles per byte (14 bytes per memory read, 16 and 8 bytes per trace word),
the bus is busy 70 % of the time.
