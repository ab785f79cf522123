# Pin constraints of fpga_top with usb_clkout on a PCLKT pin instead of a PLL input

# bank supplies
BANK 0 VCCIO 1.8 V;
BANK 1 VCCIO 1.8 V;
BANK 6 VCCIO 1.8 V;
BANK 7 VCCIO 1.8 V;
BANK 2 VCCIO 3.3 V;
BANK 3 VCCIO 3.3 V;
BANK 8 VCCIO 3.3 V;

# reference clock, bank 0
# nextpnr derives sdram_clk, sdram_clk_out and core_clk from the PLL settings.
FREQUENCY PORT "ref_clk" 25 MHZ;
LOCATE COMP "ref_clk" SITE "A6";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS18;

# board control, bank 0
LOCATE COMP "rst_n" SITE "E6";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS18;
LOCATE COMP "trigger_in" SITE "D6";
IOBUF PORT "trigger_in" IO_TYPE=LVCMOS18;
LOCATE COMP "trigger_out" SITE "E7";
IOBUF PORT "trigger_out" IO_TYPE=LVCMOS18;
LOCATE COMP "frame_done" SITE "D7";
IOBUF PORT "frame_done" IO_TYPE=LVCMOS18;
LOCATE COMP "cam_reset[0]" SITE "C6";
IOBUF PORT "cam_reset[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam_reset[1]" SITE "C7";
IOBUF PORT "cam_reset[1]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam_reset[2]" SITE "E8";
IOBUF PORT "cam_reset[2]" IO_TYPE=LVCMOS18;

# camera 0 on cam0_pclk, bank 7
FREQUENCY PORT "cam0_pclk" 75 MHZ;
LOCATE COMP "cam0_pclk" SITE "F2";
IOBUF PORT "cam0_pclk" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[0]" SITE "B5";
IOBUF PORT "cam0_d[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[1]" SITE "C5";
IOBUF PORT "cam0_d[1]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[2]" SITE "C4";
IOBUF PORT "cam0_d[2]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[3]" SITE "B4";
IOBUF PORT "cam0_d[3]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[4]" SITE "A3";
IOBUF PORT "cam0_d[4]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[5]" SITE "B3";
IOBUF PORT "cam0_d[5]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[6]" SITE "E4";
IOBUF PORT "cam0_d[6]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[7]" SITE "D5";
IOBUF PORT "cam0_d[7]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[8]" SITE "C3";
IOBUF PORT "cam0_d[8]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[9]" SITE "D3";
IOBUF PORT "cam0_d[9]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[10]" SITE "F4";
IOBUF PORT "cam0_d[10]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[11]" SITE "E3";
IOBUF PORT "cam0_d[11]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[12]" SITE "E5";
IOBUF PORT "cam0_d[12]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[13]" SITE "F5";
IOBUF PORT "cam0_d[13]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[14]" SITE "A2";
IOBUF PORT "cam0_d[14]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[15]" SITE "B1";
IOBUF PORT "cam0_d[15]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[16]" SITE "C2";
IOBUF PORT "cam0_d[16]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[17]" SITE "C1";
IOBUF PORT "cam0_d[17]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[18]" SITE "D1";
IOBUF PORT "cam0_d[18]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[19]" SITE "D2";
IOBUF PORT "cam0_d[19]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[20]" SITE "E1";
IOBUF PORT "cam0_d[20]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[21]" SITE "H4";
IOBUF PORT "cam0_d[21]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[22]" SITE "G5";
IOBUF PORT "cam0_d[22]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_d[23]" SITE "H5";
IOBUF PORT "cam0_d[23]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_vsync" SITE "H3";
IOBUF PORT "cam0_vsync" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_hsync" SITE "F3";
IOBUF PORT "cam0_hsync" IO_TYPE=LVCMOS18;
LOCATE COMP "cam0_de" SITE "E2";
IOBUF PORT "cam0_de" IO_TYPE=LVCMOS18;

# camera 1 on cam1_pclk, bank 6
FREQUENCY PORT "cam1_pclk" 75 MHZ;
LOCATE COMP "cam1_pclk" SITE "H2";
IOBUF PORT "cam1_pclk" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[0]" SITE "F1";
IOBUF PORT "cam1_d[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[1]" SITE "G1";
IOBUF PORT "cam1_d[1]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[2]" SITE "J4";
IOBUF PORT "cam1_d[2]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[3]" SITE "J5";
IOBUF PORT "cam1_d[3]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[4]" SITE "J3";
IOBUF PORT "cam1_d[4]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[5]" SITE "K3";
IOBUF PORT "cam1_d[5]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[6]" SITE "K2";
IOBUF PORT "cam1_d[6]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[7]" SITE "J1";
IOBUF PORT "cam1_d[7]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[8]" SITE "H1";
IOBUF PORT "cam1_d[8]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[9]" SITE "K1";
IOBUF PORT "cam1_d[9]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[10]" SITE "K4";
IOBUF PORT "cam1_d[10]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[11]" SITE "L4";
IOBUF PORT "cam1_d[11]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[12]" SITE "L5";
IOBUF PORT "cam1_d[12]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[13]" SITE "M5";
IOBUF PORT "cam1_d[13]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[14]" SITE "M4";
IOBUF PORT "cam1_d[14]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[15]" SITE "N5";
IOBUF PORT "cam1_d[15]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[16]" SITE "N4";
IOBUF PORT "cam1_d[16]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[17]" SITE "P5";
IOBUF PORT "cam1_d[17]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[18]" SITE "N3";
IOBUF PORT "cam1_d[18]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[19]" SITE "M3";
IOBUF PORT "cam1_d[19]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[20]" SITE "L3";
IOBUF PORT "cam1_d[20]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[21]" SITE "L2";
IOBUF PORT "cam1_d[21]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[22]" SITE "N2";
IOBUF PORT "cam1_d[22]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_d[23]" SITE "M1";
IOBUF PORT "cam1_d[23]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_vsync" SITE "L1";
IOBUF PORT "cam1_vsync" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_hsync" SITE "N1";
IOBUF PORT "cam1_hsync" IO_TYPE=LVCMOS18;
LOCATE COMP "cam1_de" SITE "P1";
IOBUF PORT "cam1_de" IO_TYPE=LVCMOS18;

# camera 2 on cam2_pclk, bank 1
FREQUENCY PORT "cam2_pclk" 75 MHZ;
LOCATE COMP "cam2_pclk" SITE "B12";
IOBUF PORT "cam2_pclk" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[0]" SITE "E11";
IOBUF PORT "cam2_d[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[1]" SITE "C12";
IOBUF PORT "cam2_d[1]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[2]" SITE "D12";
IOBUF PORT "cam2_d[2]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[3]" SITE "E12";
IOBUF PORT "cam2_d[3]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[4]" SITE "A12";
IOBUF PORT "cam2_d[4]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[5]" SITE "A13";
IOBUF PORT "cam2_d[5]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[6]" SITE "B13";
IOBUF PORT "cam2_d[6]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[7]" SITE "C13";
IOBUF PORT "cam2_d[7]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[8]" SITE "D13";
IOBUF PORT "cam2_d[8]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[9]" SITE "E13";
IOBUF PORT "cam2_d[9]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[10]" SITE "A14";
IOBUF PORT "cam2_d[10]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[11]" SITE "C14";
IOBUF PORT "cam2_d[11]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[12]" SITE "D14";
IOBUF PORT "cam2_d[12]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[13]" SITE "E14";
IOBUF PORT "cam2_d[13]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[14]" SITE "A15";
IOBUF PORT "cam2_d[14]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[15]" SITE "B15";
IOBUF PORT "cam2_d[15]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[16]" SITE "C15";
IOBUF PORT "cam2_d[16]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[17]" SITE "D15";
IOBUF PORT "cam2_d[17]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[18]" SITE "E15";
IOBUF PORT "cam2_d[18]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[19]" SITE "A16";
IOBUF PORT "cam2_d[19]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[20]" SITE "B16";
IOBUF PORT "cam2_d[20]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[21]" SITE "C16";
IOBUF PORT "cam2_d[21]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[22]" SITE "D16";
IOBUF PORT "cam2_d[22]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_d[23]" SITE "B17";
IOBUF PORT "cam2_d[23]" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_vsync" SITE "C17";
IOBUF PORT "cam2_vsync" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_hsync" SITE "A17";
IOBUF PORT "cam2_hsync" IO_TYPE=LVCMOS18;
LOCATE COMP "cam2_de" SITE "B18";
IOBUF PORT "cam2_de" IO_TYPE=LVCMOS18;

# SDRAM clock from sdram_clk_out, bank 3
LOCATE COMP "sdram_clk_pad" SITE "T16";
IOBUF PORT "sdram_clk_pad" IO_TYPE=LVCMOS33;

# SDRAM command and address on sdram_clk, bank 2
LOCATE COMP "sdram_cs_n" SITE "F20";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ras_n" SITE "G20";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cas_n" SITE "G19";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_we_n" SITE "H20";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cke" SITE "J18";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[0]" SITE "K18";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[1]" SITE "J19";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[2]" SITE "K19";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[3]" SITE "K20";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[0]" SITE "J17";
IOBUF PORT "sdram_addr[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[1]" SITE "J16";
IOBUF PORT "sdram_addr[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[2]" SITE "K16";
IOBUF PORT "sdram_addr[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[3]" SITE "K17";
IOBUF PORT "sdram_addr[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[4]" SITE "C20";
IOBUF PORT "sdram_addr[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[5]" SITE "D19";
IOBUF PORT "sdram_addr[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[6]" SITE "D20";
IOBUF PORT "sdram_addr[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[7]" SITE "E19";
IOBUF PORT "sdram_addr[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[8]" SITE "E20";
IOBUF PORT "sdram_addr[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[10]" SITE "F19";
IOBUF PORT "sdram_addr[10]" IO_TYPE=LVCMOS33;

# SDRAM address on sdram_clk, bank 8
LOCATE COMP "sdram_addr[9]" SITE "T1";
IOBUF PORT "sdram_addr[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[11]" SITE "R1";
IOBUF PORT "sdram_addr[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[12]" SITE "U2";
IOBUF PORT "sdram_addr[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ba[0]" SITE "V1";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ba[1]" SITE "U1";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33;

# SDRAM data on sdram_clk, bank 3
LOCATE COMP "sdram_dq[0]" SITE "L20";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[1]" SITE "M20";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[2]" SITE "L19";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[3]" SITE "M19";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[4]" SITE "L16";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[5]" SITE "L17";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[6]" SITE "L18";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[7]" SITE "M18";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[8]" SITE "N16";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[9]" SITE "M17";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[10]" SITE "N18";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[11]" SITE "P17";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[12]" SITE "N17";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[13]" SITE "P16";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[14]" SITE "R16";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[15]" SITE "R17";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[16]" SITE "N19";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[17]" SITE "N20";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[18]" SITE "P19";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[19]" SITE "P18";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[20]" SITE "P20";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[21]" SITE "R20";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[22]" SITE "T20";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[23]" SITE "U20";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[24]" SITE "T19";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[25]" SITE "R18";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[26]" SITE "U19";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[27]" SITE "T18";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[28]" SITE "U18";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[29]" SITE "U17";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[30]" SITE "U16";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[31]" SITE "T17";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33;

# USB bridge on usb_clkout, bank 2
# usb_clkout feeds the deskew PLL, and nextpnr derives usb_clk from it.
FREQUENCY PORT "usb_clkout" 60 MHZ;
LOCATE COMP "usb_clkout" SITE "J20";
IOBUF PORT "usb_clkout" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[0]" SITE "C18";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[1]" SITE "D17";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[2]" SITE "E16";
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[3]" SITE "F16";
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[4]" SITE "D18";
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[5]" SITE "E17";
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[6]" SITE "E18";
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[7]" SITE "F18";
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rxf_n" SITE "F17";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_txe_n" SITE "G18";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rd_n" SITE "G16";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_wr_n" SITE "H16";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_oe_n" SITE "H18";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_siwu_n" SITE "H17";
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33;
