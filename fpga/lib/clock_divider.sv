// Clock divider for the ECP5, a PLL at half the input frequency

/* verilator lint_off PINCONNECTEMPTY */
module clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk,
  output logic ready
);

  // The PLL runs free and ignores rst_n, so the divided clock keeps running through a
  // reset. The clock is ready while the PLL is locked.
  logic feedback;
  logic unused;

  assign divided_clk = feedback;
  assign unused      = rst_n;

  // 100 MHz in, VCO at 600 MHz, 50 MHz out
  (* FREQUENCY_PIN_CLKI = "100" *)
  (* FREQUENCY_PIN_CLKOP = "50" *)
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (2),
    .CLKFB_DIV       (1),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (12),
    .CLKOP_CPHASE    (5),
    .CLKOP_FPHASE    (0)
  ) u_pll (
    .CLKI        (clk),
    .CLKFB       (feedback),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b1),
    .PHASESTEP   (1'b1),
    .PHASELOADREG(1'b1),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (feedback),
    .CLKOS       (),
    .CLKOS2      (),
    .CLKOS3      (),
    .LOCK        (ready),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );

endmodule
/* verilator lint_on PINCONNECTEMPTY */
