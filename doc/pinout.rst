FPGA pinout
===========

The prototype places ``fpga_top`` on an LFE5U-85F-8 in the CABGA381 package.
It uses 164 pins in seven banks. The cameras sit on the 1.8 V banks of the
left and top edges, and the SDRAM and the USB bridge on the 3.3 V banks of
the right edge, with five SDRAM address pins in the configuration bank at the
bottom. The constraints are in ``fpga/tsd.lpf``. ``make pincheck`` compares
them, and the clock and pin tables of this document, with the bank plan, the
ports of ``fpga_top`` and the device database.


Bank plan
---------

.. list-table::
   :header-rows: 1

   * - Bank
     - Edge
     - VCCIO
     - Interface
     - Pins used
     - Pins in bank
   * - 0
     - top
     - 1.8 V
     - reference clock, reset, trigger, frame done, camera resets
     - 8
     - 27
   * - 1
     - top
     - 1.8 V
     - camera 2
     - 28
     - 33
   * - 2
     - right
     - 3.3 V
     - USB bridge (15), SDRAM address and command (19)
     - 34
     - 34
   * - 3
     - right
     - 3.3 V
     - SDRAM data and clock
     - 33
     - 33
   * - 6
     - left
     - 1.8 V
     - camera 1
     - 28
     - 33
   * - 7
     - left
     - 1.8 V
     - camera 0
     - 28
     - 32
   * - 8
     - bottom
     - 3.3 V
     - SDRAM address (5), configuration flash
     - 5
     - 13

Every bank must be supplied at the VCCIO in the table, because the I/O type
of each pin follows its bank: LVCMOS18 in banks 0, 1, 6 and 7, and LVCMOS33
in banks 2, 3 and 8. Bank 8 also carries the configuration interface, so the
configuration flash must be a 3.3 V part. The constraints set the I/O type
only, so drive strength, slew rate, pull mode and termination are the
defaults of nextpnr-ecp5.

Every group fits its bank, but banks 2 and 3 have no pin to spare and bank 7
has four. If you add a signal to the SDRAM or the USB bridge, put it in bank 8,
where R3 (DOUT/CSON) and T3 (WRITEN) are still free of the configuration
flash.

The SDRAM address and command pins in bank 2 are ``sdram_addr[8:0]``,
``sdram_addr[10]``, the four command strobes, ``sdram_cke`` and
``sdram_dqm[3:0]``. Bank 8 carries ``sdram_addr[9]``, ``sdram_addr[12:11]``
and ``sdram_ba[1:0]``, which have no command meaning of their own, so the
whole command stays in one bank. These five pins use D4 to D7 and CS1N. The
configuration flash is taken to be one SPI flash of up to four data lines,
which uses CCLK, CSSPIN (R2) and IO0 to IO3 (W2, V2, Y2, W1). SN (T2) is left
free as well, because boards usually tie it off.


Clock pins
----------

Every clock input uses a dedicated clock pin, on the true (T) pin of its
pair. A PCLKT pin drives the primary clock network directly, and a GPLL input
pin drives the reference input of its PLL without fabric routing. The general
routing clock pins (GR_PCLK) and the complement (C) pins carry ordinary
signals.

.. list-table::
   :header-rows: 1

   * - Clock
     - Site
     - Bank
     - Pin function
     - Use
     - Frequency
   * - ``ref_clk``
     - A6
     - 0
     - ULC_GPLL1T_IN
     - reference of the main PLL
     - 25 MHz (assumed board oscillator)
   * - ``cam0_pclk``
     - F2
     - 7
     - PCLKT7_0
     - primary clock network
     - 75 MHz at most
   * - ``cam1_pclk``
     - H2
     - 6
     - PCLKT6_0
     - primary clock network
     - 75 MHz at most
   * - ``cam2_pclk``
     - B12
     - 1
     - PCLKT1_0
     - primary clock network
     - 75 MHz at most
   * - ``usb_clkout``
     - C18
     - 2
     - URC_GPLL0T_IN
     - reference of the USB deskew PLL
     - 60 MHz
   * - ``sdram_clk_pad``
     - T16
     - 3
     -
     - output DDR cell on ``sdram_clk_out``
     - 100 MHz

``usb_clkout`` must stay on C18. The deskew PLL that removes the clock
insertion delay of the USB bridge needs its reference on a PLL input, and
C18 is the only true PLL input pin in bank 2 (see the FPGA interface timing
budget, section USB bridge at 60 MHz). Its complement pin D17 carries
``usb_data[1]``.

The prototype uses three of the four PLLs, and nextpnr chooses their sites.
A PLL whose reference comes from a pin is placed at the nearest free PLL,
which for A6 and C18 is the PLL that the pin serves, so the main PLL takes the upper left site (EHXPLL_UL) next to ``ref_clk`` and
the deskew PLL the upper right site (EHXPLL_UR) next to ``usb_clkout``. The
PLL of the clock divider takes its reference from the clock network and is
placed at the lower left site (EHXPLL_LL). The lower right PLL stays free,
but its inputs U16 and T17 carry SDRAM data.

The PLL inputs of the camera banks (A4 and A5 in bank 7, A19 and B20 in bank
1, P3 and P4 in bank 6) and the VREF pins K5 and B2 are left unused, together
with the second PCLKT pin of each camera bank (D11, G2, G3). A4, A5, A19 and
B20 lead to PLLs that are in use, so only camera 1 can still move its clock
onto a PLL, on P3. Before you do that, pin the clock-divider PLL to the lower
right site with the attribute ``BEL = "X124/Y94/EHXPLL_LR"``. nextpnr places
and routes the same pair of cascaded PLLs with that attribute in a small
test design.


Pins by interface
-----------------

Every camera, SDRAM and USB pin other than a clock input has a register in
its I/O cell (see the FPGA interface timing budget). The pins of bank 0 have
none. The pin function is the special function of the pin in the device
database, left blank for a plain I/O.


.. list-table:: Reference clock and board control
   :header-rows: 1
   :widths: 24 8 8 8 12 10 30

   * - Signal
     - Site
     - Bank
     - VCCIO
     - I/O type
     - Direction
     - Pin function
   * - ``ref_clk``
     - A6
     - 0
     - 1.8 V
     - LVCMOS18
     - in
     - ULC_GPLL1T_IN
   * - ``rst_n``
     - E6
     - 0
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``trigger_in``
     - D6
     - 0
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``trigger_out``
     - E7
     - 0
     - 1.8 V
     - LVCMOS18
     - out
     -
   * - ``frame_done``
     - D7
     - 0
     - 1.8 V
     - LVCMOS18
     - out
     -
   * - ``cam_reset[0]``
     - C6
     - 0
     - 1.8 V
     - LVCMOS18
     - out
     -
   * - ``cam_reset[1]``
     - C7
     - 0
     - 1.8 V
     - LVCMOS18
     - out
     -
   * - ``cam_reset[2]``
     - E8
     - 0
     - 1.8 V
     - LVCMOS18
     - out
     -

.. list-table:: Camera 0
   :header-rows: 1
   :widths: 24 8 8 8 12 10 30

   * - Signal
     - Site
     - Bank
     - VCCIO
     - I/O type
     - Direction
     - Pin function
   * - ``cam0_pclk``
     - F2
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     - PCLKT7_0
   * - ``cam0_d[0]``
     - B5
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[1]``
     - C5
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[2]``
     - C4
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[3]``
     - B4
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[4]``
     - A3
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[5]``
     - B3
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[6]``
     - E4
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[7]``
     - D5
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[8]``
     - C3
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[9]``
     - D3
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[10]``
     - F4
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[11]``
     - E3
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[12]``
     - E5
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[13]``
     - F5
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[14]``
     - A2
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[15]``
     - B1
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[16]``
     - C2
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[17]``
     - C1
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[18]``
     - D1
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[19]``
     - D2
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[20]``
     - E1
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[21]``
     - H4
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     - GR_PCLK7_1
   * - ``cam0_d[22]``
     - G5
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_d[23]``
     - H5
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     - GR_PCLK7_0
   * - ``cam0_vsync``
     - H3
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam0_hsync``
     - F3
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     - PCLKC7_1
   * - ``cam0_de``
     - E2
     - 7
     - 1.8 V
     - LVCMOS18
     - in
     - PCLKC7_0

.. list-table:: Camera 1
   :header-rows: 1
   :widths: 24 8 8 8 12 10 30

   * - Signal
     - Site
     - Bank
     - VCCIO
     - I/O type
     - Direction
     - Pin function
   * - ``cam1_pclk``
     - H2
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     - PCLKT6_0
   * - ``cam1_d[0]``
     - F1
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     - PCLKC6_1
   * - ``cam1_d[1]``
     - G1
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     - PCLKC6_0
   * - ``cam1_d[2]``
     - J4
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     - GR_PCLK6_0
   * - ``cam1_d[3]``
     - J5
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_d[4]``
     - J3
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     - GR_PCLK6_1
   * - ``cam1_d[5]``
     - K3
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_d[6]``
     - K2
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_d[7]``
     - J1
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_d[8]``
     - H1
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_d[9]``
     - K1
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_d[10]``
     - K4
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_d[11]``
     - L4
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_d[12]``
     - L5
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_d[13]``
     - M5
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_d[14]``
     - M4
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_d[15]``
     - N5
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_d[16]``
     - N4
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_d[17]``
     - P5
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_d[18]``
     - N3
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_d[19]``
     - M3
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_d[20]``
     - L3
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_d[21]``
     - L2
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_d[22]``
     - N2
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_d[23]``
     - M1
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_vsync``
     - L1
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_hsync``
     - N1
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam1_de``
     - P1
     - 6
     - 1.8 V
     - LVCMOS18
     - in
     -

.. list-table:: Camera 2
   :header-rows: 1
   :widths: 24 8 8 8 12 10 30

   * - Signal
     - Site
     - Bank
     - VCCIO
     - I/O type
     - Direction
     - Pin function
   * - ``cam2_pclk``
     - B12
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     - PCLKT1_0
   * - ``cam2_d[0]``
     - E11
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     - PCLKC1_1
   * - ``cam2_d[1]``
     - C12
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     - PCLKC1_0
   * - ``cam2_d[2]``
     - D12
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     - GR_PCLK1_0
   * - ``cam2_d[3]``
     - E12
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     - GR_PCLK1_1
   * - ``cam2_d[4]``
     - A12
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_d[5]``
     - A13
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_d[6]``
     - B13
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_d[7]``
     - C13
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_d[8]``
     - D13
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_d[9]``
     - E13
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_d[10]``
     - A14
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_d[11]``
     - C14
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_d[12]``
     - D14
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_d[13]``
     - E14
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_d[14]``
     - A15
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_d[15]``
     - B15
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_d[16]``
     - C15
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_d[17]``
     - D15
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_d[18]``
     - E15
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_d[19]``
     - A16
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_d[20]``
     - B16
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_d[21]``
     - C16
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_d[22]``
     - D16
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_d[23]``
     - B17
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_vsync``
     - C17
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_hsync``
     - A17
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -
   * - ``cam2_de``
     - B18
     - 1
     - 1.8 V
     - LVCMOS18
     - in
     -

.. list-table:: SDRAM
   :header-rows: 1
   :widths: 24 8 8 8 12 10 30

   * - Signal
     - Site
     - Bank
     - VCCIO
     - I/O type
     - Direction
     - Pin function
   * - ``sdram_clk_pad``
     - T16
     - 3
     - 3.3 V
     - LVCMOS33
     - out
     -
   * - ``sdram_cs_n``
     - F20
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     -
   * - ``sdram_ras_n``
     - G20
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     -
   * - ``sdram_cas_n``
     - G19
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     - GR_PCLK2_1
   * - ``sdram_we_n``
     - H20
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     -
   * - ``sdram_cke``
     - J18
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     - GR_PCLK2_0
   * - ``sdram_dqm[0]``
     - K18
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     -
   * - ``sdram_dqm[1]``
     - J19
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     - PCLKT2_1
   * - ``sdram_dqm[2]``
     - K19
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     - PCLKC2_1
   * - ``sdram_dqm[3]``
     - K20
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     - PCLKC2_0
   * - ``sdram_addr[0]``
     - J17
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     -
   * - ``sdram_addr[1]``
     - J16
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     -
   * - ``sdram_addr[2]``
     - K16
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     -
   * - ``sdram_addr[3]``
     - K17
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     -
   * - ``sdram_addr[4]``
     - C20
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     -
   * - ``sdram_addr[5]``
     - D19
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     -
   * - ``sdram_addr[6]``
     - D20
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     - VREF1_2
   * - ``sdram_addr[7]``
     - E19
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     -
   * - ``sdram_addr[8]``
     - E20
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     -
   * - ``sdram_addr[10]``
     - F19
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     -
   * - ``sdram_addr[9]``
     - T1
     - 8
     - 3.3 V
     - LVCMOS33
     - out
     - D6/IO6
   * - ``sdram_addr[11]``
     - R1
     - 8
     - 3.3 V
     - LVCMOS33
     - out
     - D7/IO7
   * - ``sdram_addr[12]``
     - U2
     - 8
     - 3.3 V
     - LVCMOS33
     - out
     - CS1N
   * - ``sdram_ba[0]``
     - V1
     - 8
     - 3.3 V
     - LVCMOS33
     - out
     - D4/MOSI2/IO4
   * - ``sdram_ba[1]``
     - U1
     - 8
     - 3.3 V
     - LVCMOS33
     - out
     - D5/MISO2/IO5
   * - ``sdram_dq[0]``
     - L20
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     - PCLKT3_1
   * - ``sdram_dq[1]``
     - M20
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     - PCLKC3_1
   * - ``sdram_dq[2]``
     - L19
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     - PCLKT3_0
   * - ``sdram_dq[3]``
     - M19
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     - PCLKC3_0
   * - ``sdram_dq[4]``
     - L16
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     - GR_PCLK3_0
   * - ``sdram_dq[5]``
     - L17
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[6]``
     - L18
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     - GR_PCLK3_1
   * - ``sdram_dq[7]``
     - M18
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[8]``
     - N16
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[9]``
     - M17
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[10]``
     - N18
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[11]``
     - P17
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[12]``
     - N17
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[13]``
     - P16
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     - VREF1_3
   * - ``sdram_dq[14]``
     - R16
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[15]``
     - R17
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[16]``
     - N19
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[17]``
     - N20
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[18]``
     - P19
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[19]``
     - P18
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[20]``
     - P20
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[21]``
     - R20
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[22]``
     - T20
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[23]``
     - U20
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[24]``
     - T19
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[25]``
     - R18
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[26]``
     - U19
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[27]``
     - T18
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[28]``
     - U18
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[29]``
     - U17
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``sdram_dq[30]``
     - U16
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     - LRC_GPLL0T_IN
   * - ``sdram_dq[31]``
     - T17
     - 3
     - 3.3 V
     - LVCMOS33
     - in, out
     - LRC_GPLL0C_IN

.. list-table:: USB bridge
   :header-rows: 1
   :widths: 24 8 8 8 12 10 30

   * - Signal
     - Site
     - Bank
     - VCCIO
     - I/O type
     - Direction
     - Pin function
   * - ``usb_clkout``
     - C18
     - 2
     - 3.3 V
     - LVCMOS33
     - in
     - URC_GPLL0T_IN
   * - ``usb_data[0]``
     - J20
     - 2
     - 3.3 V
     - LVCMOS33
     - in, out
     - PCLKT2_0
   * - ``usb_data[1]``
     - D17
     - 2
     - 3.3 V
     - LVCMOS33
     - in, out
     - URC_GPLL0C_IN
   * - ``usb_data[2]``
     - E16
     - 2
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``usb_data[3]``
     - F16
     - 2
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``usb_data[4]``
     - D18
     - 2
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``usb_data[5]``
     - E17
     - 2
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``usb_data[6]``
     - E18
     - 2
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``usb_data[7]``
     - F18
     - 2
     - 3.3 V
     - LVCMOS33
     - in, out
     -
   * - ``usb_rxf_n``
     - F17
     - 2
     - 3.3 V
     - LVCMOS33
     - in
     -
   * - ``usb_txe_n``
     - G18
     - 2
     - 3.3 V
     - LVCMOS33
     - in
     -
   * - ``usb_rd_n``
     - G16
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     -
   * - ``usb_wr_n``
     - H16
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     -
   * - ``usb_oe_n``
     - H18
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     -
   * - ``usb_siwu_n``
     - H17
     - 2
     - 3.3 V
     - LVCMOS33
     - out
     -
