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
  ecp5_pll #(
    .CLKI_FREQUENCY ("100"),
    .CLKOP_FREQUENCY("50"),
    .CLKI_DIV       (2),
    .CLKFB_DIV      (1),
    .CLKOP_DIV      (12),
    .CLKOP_CPHASE   (5)
  ) u_pll (
    .reference(clk),
    .feedback (feedback),
    .clkop    (feedback),
    .clkos    (),
    .locked   (ready)
  );

endmodule
/* verilator lint_on PINCONNECTEMPTY */
