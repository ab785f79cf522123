// Pair valid and tag delay line

module pair_tag_delay
  import tsd_pkg::*;
#(
  parameter int LATENCY = 4
) (
  input  logic      clk,
  input  logic      rst_n,
  input  logic      clock_enable,

  input  logic      in_valid,
  input  pair_tag_t in_tag,

  output logic      out_valid,
  output pair_tag_t out_tag,
  output logic      idle
);

  logic [LATENCY-1:0]      valid_pipe;
  pair_tag_t [LATENCY-1:0] tag_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      tag_pipe   <= '0;
    end else if (clock_enable) begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
      tag_pipe   <= {tag_pipe[LATENCY-2:0], in_tag};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag   = tag_pipe[LATENCY-1];

  // empty pipeline, markers included
  always_comb begin
    idle = (valid_pipe == '0);
    for (int i = 0; i < LATENCY; i++)
      if (tag_pipe[i].abort || tag_pipe[i].restart)
        idle = 1'b0;
  end

endmodule
