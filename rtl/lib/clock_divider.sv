// Clock divider by two

module clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      divided_clk <= 1'b0;
    else
      divided_clk <= ~divided_clk;
  end

endmodule
