// Clock gate for the ECP5, a plain pass-through

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Gating a clock in the fabric would put it on local routing, so the clock passes
  // through and the registers behind it must also use the enable.
  assign gated_clk = clk;

  logic unused;
  assign unused = enable ^ test_enable;

endmodule
