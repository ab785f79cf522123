Clock and reset plan
====================

The subsystem ``tsd_top`` runs on six clocks: the three camera pixel clocks,
``sdram_clk``, ``usb_clk`` and ``core_clk``. The chip supplies the first five
at the ports, and ``core_clk`` is made from ``sdram_clk`` inside ``tsd_top``
by the clock divider wrapper. Every clock domain has its own reset input,
asserted asynchronously and released on its own clock. Every pair of domains
is asynchronous, and every signal between them passes through one of the
FIFOs or synchronizers listed in the interface document (section Clock
crossings).

The prototype top level ``fpga_top`` makes ``sdram_clk`` with a PLL from the
board oscillator, maps the clock divider to a second PLL, and passes the
clock of the USB bridge through a third PLL that removes its insertion
delay. It makes the domain resets from the reset pin and the lock outputs of
these PLLs.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Logic
   * - ``ref_clk``
     - board oscillator on A6 (ULC_GPLL1T_IN)
     - 25 MHz (assumed)
     - reference of the main PLL only
   * - ``sdram_clk``
     - main PLL, CLKOP
     - 100 MHz
     - SDRAM controller, arbiter, replay reader, SDRAM I/O registers
   * - ``sdram_clk_out``
     - main PLL, CLKOS, 180 degrees after ``sdram_clk``
     - 100 MHz
     - output DDR cell of the SDRAM clock pin
   * - ``core_clk``
     - clock divider on ``sdram_clk``
     - 50 MHz
     - pixel processing, registers, trace
   * - ``cam_pclk[c]``
     - camera c on F2, H2 and B12 (PCLKT pins)
     - 75 MHz at most
     - capture unit, write side of the line bridge, camera I/O registers
   * - ``usb_clkout``
     - USB bridge CLKOUT on C18 (URC_GPLL0T_IN)
     - 60 MHz
     - reference of the deskew PLL only
   * - ``usb_clk``
     - deskew PLL, CLKOP through a global buffer
     - 60 MHz
     - host bridge packet engine and pin sequencer, USB I/O registers

In the ASIC, the clock divider is a divide-by-two flop on ``sdram_clk``. In
the prototype it is a PLL, so ``core_clk`` has no phase relation to
``sdram_clk``, which the design never relies on. Each channel gates
``core_clk`` with its own clock gate, as the specification describes in
section Channel enable and clock gating.

No port of ``tsd_top`` is timed to ``core_clk``. ``trigger_in`` is
synchronized into ``core_clk``, and ``trigger_out`` and ``frame_done`` are
pulses of 16 core cycles that the receiver must treat as asynchronous. If a
port is ever made synchronous to ``core_clk``, the boundary must carry
``core_clk`` or its phase with it.


PLLs
----

The prototype uses three of the four PLLs of the device. nextpnr places a PLL
whose reference comes from a pin at the nearest free PLL, which for A6 and C18
is the PLL that the pin serves, and the clock divider's PLL at another free
site. Every PLL runs free: RST and STDBY are tied
low, the phase is static, and LOCK goes to the reset logic.

Each PLL is an instance of the wrapper ``ecp5_pll`` in ``fpga/lib``, which
holds everything that the three have in common: the tie-offs, the output
divider multiplexers, the disabled standby and dynamic phase, and the loop
filter attributes. Its parameters give the dividers, the phases, whether
CLKOS is used, the feedback path and the frequency attributes. A PLL without
CLKOS has no net on that pin and no CLKOS frequency attribute, so the
wrapper places the primitive in one of two generate branches. nextpnr
therefore names the cells ``u_pll.g_clkos.u_pll``,
``u_usb_pll.g_clkop.u_pll`` and ``u_tsd.u_core_clock.u_pll.g_clkop.u_pll``.

.. list-table::
   :header-rows: 1

   * - PLL
     - Site
     - Reference
     - CLKI_DIV
     - CLKFB_DIV
     - Output divider
     - VCO
     - Outputs
   * - main (``u_pll``)
     - EHXPLL_UL
     - ``ref_clk``, 25 MHz
     - 1
     - 4
     - CLKOP 6, CLKOS 6
     - 600 MHz
     - ``sdram_clk`` and ``sdram_clk_out``, 100 MHz
   * - clock divider (``u_tsd.u_core_clock.u_pll``)
     - EHXPLL_LL
     - ``sdram_clk``, 100 MHz
     - 2
     - 1
     - CLKOP 12
     - 600 MHz
     - ``core_clk``, 50 MHz
   * - USB deskew (``u_usb_pll``)
     - EHXPLL_UR
     - ``usb_clkout``, 60 MHz
     - 1
     - 1
     - CLKOP 10
     - 600 MHz
     - ``usb_clk``, 60 MHz

Each PLL feeds CLKOP back (``FEEDBK_PATH`` set to CLKOP), so the output
frequency is the reference times CLKFB_DIV over CLKI_DIV, and the VCO runs at
the output frequency times the CLKOP divider. The VCO must stay between 400
and 800 MHz, and nextpnr checks that range. The phase of ``sdram_clk_out`` is
set in steps of 7.5 degrees by the ``SDRAM_CLOCK_PHASE_STEPS`` parameter of
``fpga_top`` (24 steps, CLKOS_CPHASE 5). The loop filter settings are the
same for all three (ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1,
MFG_GMCREF_SEL 2), the values that the Trellis PLL calculator gives for these
ratios. If a new PLL needs other loop filter values, they must become
parameters of the wrapper.

Where the feedback is taken matters only for the USB clock. The main PLL and
the divider's PLL feed CLKOP back through fabric routing ahead of the global
buffer that nextpnr inserts, so their outputs are not aligned with their
references. Nothing depends on that alignment, because the SDRAM budget uses
only the skew between ``sdram_clk`` and ``sdram_clk_out``. The deskew PLL
takes its feedback from the global network after a buffer that ``fpga_top``
instantiates, so the clock at the USB I/O registers follows CLKOUT at the
pin. The FPGA interface timing budget derives the offset this must meet
(section USB bridge at 60 MHz).

The FPGA pinout (section Clock pins) says which PLL input pins stay free.


Resets
------

.. list-table::
   :header-rows: 1

   * - Reset input
     - Domain
     - Prototype source
     - Held until
     - Synchronized in ``tsd_top`` on
   * - ``power_on_rst_n``
     - SDRAM power-up state
     - ``power_on_done``
     - the first release of ``main_rst_n`` after configuration
     - ``sdram_clk``
   * - ``sdram_rst_n``
     - SDRAM
     - ``main_rst_n``
     - ``rst_n`` high and the main PLL locked
     - ``sdram_clk``
   * - ``core_rst_n``
     - core
     - ``main_rst_n``
     - ``rst_n`` high and the main PLL locked, then the clock divider ready
     - ``core_clk``
   * - ``usb_rst_n``
     - USB
     - ``usb_domain_rst_n``
     - ``rst_n`` high and the deskew PLL locked
     - ``usb_clk``
   * - ``cam_rst_n[c]``
     - camera c
     - ``main_rst_n``
     - ``rst_n`` high and the main PLL locked
     - ``cam_pclk[c]``

Every reset is asserted asynchronously, so it acts at once even when the
clock of its domain has stopped. Each synchronizer releases it on the second
edge of its own clock after the input rises (``reset_sync``). A domain whose
clock does not run stays in reset.

``fpga_top`` builds two resets from the reset pin ``rst_n`` (E6, active
low), each in one pass of the generate loop ``g_reset``. Both are active low
and are asserted while ``rst_n`` is low or the PLL is unlocked.

.. list-table::
   :header-rows: 1

   * - Reset
     - Stretcher
     - Clock
     - PLL LOCK
     - Released after both inputs are high
   * - ``main_rst_n``
     - ``g_reset[0]``
     - ``sdram_clk``
     - main PLL
     - 2\ :sup:`10` + 2 cycles, 10.26 us
   * - ``usb_domain_rst_n``
     - ``g_reset[1]``
     - ``usb_clk``
     - deskew PLL
     - 2\ :sup:`10` + 2 cycles, 17.1 us

The length is set by the ``RESET_HOLD_BITS`` parameter of ``fpga_top``
(10). The stretch exists because a glitch on ``rst_n`` or a short loss of
lock must still give the specification's minimum reset pulse, four cycles of
the slowest clock that the domain crosses to. It covers every crossing clock
above 391 kHz. The PLL lock time itself is not relied on. In the ASIC, the
chip's reset controller takes this role: it must hold each reset input until
the clock of its domain is stable and give every assertion the minimum pulse.

The clock divider has a ``ready`` output, and ``tsd_top`` holds the core
reset synchronizer ``u_core_reset`` until it is high.

.. list-table::
   :header-rows: 1

   * - Clock divider
     - ``ready``
   * - ASIC (divide-by-two flop)
     - ``core_rst_n`` itself, because the flop toggles from the first
       ``sdram_clk`` edge after the release
   * - prototype (PLL)
     - LOCK of the divider's PLL, which ignores ``core_rst_n`` and keeps
       running through a core reset

The core-domain synchronizers inside the host bridge and the memory
subsystem take the same held request as ``u_core_reset``, so no part of the
core domain leaves reset before the divider is ready.

``power_on_rst_n`` tells the SDRAM controller whether the device has just
been powered. In the prototype it comes from ``power_on_done``, a flag that
the configuration clears and the first release of ``main_rst_n`` sets. It is
never cleared again, so a later ``rst_n`` or a loss of lock resets the SDRAM
domain alone and the controller precharges all banks at once instead of
repeating the 200 us power-up wait. In the ASIC, the chip's power-on reset
drives it.

At power-up every domain is in reset until its PLL locks. The SDRAM domain
is then released first, and the camera domains follow as soon as their pixel
clocks run. The core domain waits for the divider's PLL to lock, and the USB
domain only for the deskew PLL, independently of the others. No order
between domains is required, because a crossing FIFO holds both of its sides
while either side is in reset. Inside the core domain, the divider must run
before the logic leaves reset, which ``ready`` guarantees.


Reset of one domain
-------------------

You can reset each domain alone while the others keep running. The
specification gives the full effect in section Clocks and resets, in short:

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Effect
   * - core
     - The registers, channels, class pipelines, trace and timestamp
       restart. The SDRAM content is kept and a running replay stops. A
       host register request that has crossed to the core times out unless
       it was answered, and one that has not crossed is performed after the
       reset.
   * - SDRAM
     - The controller restarts. A block in progress is abandoned without
       its header and a replay in progress underruns. A host memory access
       in progress is dropped and times out, and one that has not crossed is
       performed after the reset. The SDRAM keeps its contents.
   * - USB
     - The packet parser discards bytes until the next marker, and a host
       request in flight is dropped whole or loses its response.
   * - camera c
     - Channel c loses the frame in progress and waits for a clean frame
       start. The other channels are not affected.

In the prototype, ``main_rst_n`` drives the core, SDRAM and camera resets
together, so a push of ``rst_n`` or a loss of lock of the main PLL resets all
of them, and a loss of lock of the deskew PLL resets the USB domain alone.
The power-on reset follows only the first release after configuration, as
the specification allows it only when the SDRAM itself is powered up
(section Clocks and resets). The prototype has no pin that resets one domain
alone. The top-level testbench resets each
domain of ``tsd_top`` alone.


Transfers during a reset
------------------------

A port whose logic is in reset accepts no transfer. The interface document
gives the outcome of a host access that meets a reset (section Colliding
requests).

.. list-table::
   :header-rows: 1

   * - Port
     - While the domain behind it is in reset
   * - crossing FIFO
     - The write side reports full and the read side empty while either
       side is in reset.
   * - host register access (core reset)
     - A request that has crossed to the core times out with status 2
       unless it was answered. A later request waits in the bridge until
       the reset ends, unless the bridge time-out ends it first.
   * - host memory access (SDRAM reset)
     - An access in progress is dropped and times out with status 2. A
       later request waits in the bridge until the reset ends, unless the
       bridge time-out ends it first.
   * - USB pins (USB reset)
     - RD#, WR#, OE# and SIWU# stay high and the data bus is not driven,
       so no byte moves in either direction.
   * - SDRAM pins (SDRAM reset)
     - The command is DESELECT, the byte masks are high and the data bus is
       not driven.
   * - camera pins (camera reset)
     - The capture unit writes nothing into the line bridge, and after the
       release it waits for a complete ``vsync`` pulse. A pulse that is
       still high at the release counts as complete when it falls.
