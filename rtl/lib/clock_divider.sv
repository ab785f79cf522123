// Clock divider by two

module clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk,
  output logic ready
);

  // The domain reset also crosses into other domains as data, through their FIFOs.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      divided_clk <= 1'b0;
    else
      divided_clk <= ~divided_clk;
  end
  /* verilator lint_on SYNCASYNCNET */

  // The divided clock toggles from the first edge after the reset, so it is ready as soon
  // as the reset is released.
  assign ready = rst_n;

endmodule
