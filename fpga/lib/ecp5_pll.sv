// ECP5 PLL with static phase

/* verilator lint_off PINCONNECTEMPTY */
module ecp5_pll #(
  // frequencies in MHz, passed on only as cell attributes
  /* verilator lint_off UNUSEDPARAM */
  parameter string CLKI_FREQUENCY  = "",
  parameter string CLKOP_FREQUENCY = "",
  parameter string CLKOS_FREQUENCY = "",
  /* verilator lint_on UNUSEDPARAM */

  parameter int    CLKI_DIV        = 1,
  parameter int    CLKFB_DIV       = 1,
  parameter string FEEDBK_PATH     = "CLKOP",
  parameter int    CLKOP_DIV       = 8,
  parameter int    CLKOP_CPHASE    = 0,
  parameter int    CLKOP_FPHASE    = 0,
  parameter bit    CLKOS_ENABLE    = 1'b0,
  parameter int    CLKOS_DIV       = 8,
  parameter int    CLKOS_CPHASE    = 0,
  parameter int    CLKOS_FPHASE    = 0
) (
  input  logic reference,
  input  logic feedback,
  output logic clkop,
  output logic clkos,
  output logic locked
);

  // The instance is written once and placed in one of two branches, because a PLL without
  // CLKOS must carry neither a CLKOS frequency attribute nor a net on its CLKOS pin.
  `define ECP5_PLL_INSTANCE(CLKOS_NET) \
    (* ICP_CURRENT = "12" *) \
    (* LPF_RESISTOR = "8" *) \
    (* MFG_ENABLE_FILTEROPAMP = "1" *) \
    (* MFG_GMCREF_SEL = "2" *) \
    EHXPLLL #( \
      .PLLRST_ENA      ("DISABLED"), \
      .INTFB_WAKE      ("DISABLED"), \
      .STDBY_ENABLE    ("DISABLED"), \
      .DPHASE_SOURCE   ("DISABLED"), \
      .OUTDIVIDER_MUXA ("DIVA"), \
      .OUTDIVIDER_MUXB ("DIVB"), \
      .OUTDIVIDER_MUXC ("DIVC"), \
      .OUTDIVIDER_MUXD ("DIVD"), \
      .CLKI_DIV        (CLKI_DIV), \
      .CLKFB_DIV       (CLKFB_DIV), \
      .FEEDBK_PATH     (FEEDBK_PATH), \
      .CLKOP_ENABLE    ("ENABLED"), \
      .CLKOP_DIV       (CLKOP_DIV), \
      .CLKOP_CPHASE    (CLKOP_CPHASE), \
      .CLKOP_FPHASE    (CLKOP_FPHASE), \
      .CLKOS_ENABLE    (CLKOS_ENABLE ? "ENABLED" : "DISABLED"), \
      .CLKOS_DIV       (CLKOS_DIV), \
      .CLKOS_CPHASE    (CLKOS_CPHASE), \
      .CLKOS_FPHASE    (CLKOS_FPHASE) \
    ) u_pll ( \
      .CLKI        (reference), \
      .CLKFB       (feedback), \
      .PHASESEL1   (1'b0), \
      .PHASESEL0   (1'b0), \
      .PHASEDIR    (1'b1), \
      .PHASESTEP   (1'b1), \
      .PHASELOADREG(1'b1), \
      .STDBY       (1'b0), \
      .PLLWAKESYNC (1'b0), \
      .RST         (1'b0), \
      .ENCLKOP     (1'b0), \
      .ENCLKOS     (1'b0), \
      .ENCLKOS2    (1'b0), \
      .ENCLKOS3    (1'b0), \
      .CLKOP       (clkop), \
      .CLKOS       (CLKOS_NET), \
      .CLKOS2      (), \
      .CLKOS3      (), \
      .LOCK        (locked), \
      .INTLOCK     (), \
      .REFCLK      (), \
      .CLKINTFB    () \
    );

  if (CLKOS_ENABLE) begin : g_clkos
    (* FREQUENCY_PIN_CLKI = CLKI_FREQUENCY *)
    (* FREQUENCY_PIN_CLKOP = CLKOP_FREQUENCY *)
    (* FREQUENCY_PIN_CLKOS = CLKOS_FREQUENCY *)
    `ECP5_PLL_INSTANCE(clkos)
  end else begin : g_clkop
    (* FREQUENCY_PIN_CLKI = CLKI_FREQUENCY *)
    (* FREQUENCY_PIN_CLKOP = CLKOP_FREQUENCY *)
    `ECP5_PLL_INSTANCE()

    assign clkos = 1'b0;
  end

  `undef ECP5_PLL_INSTANCE

endmodule
/* verilator lint_on PINCONNECTEMPTY */
