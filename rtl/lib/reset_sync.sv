// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [1:0] stages;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      stages <= '0;
    else
      stages <= {stages[0], 1'b1};
  end

  assign rst_out_n = stages[1];

endmodule
