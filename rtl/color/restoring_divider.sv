// Pipelined restoring divider

module restoring_divider #(
  parameter int DIVIDEND_BITS = 16,
  parameter int DIVISOR_BITS  = 8,
  parameter int QUOTIENT_BITS = 8,
  parameter int STAGES        = 3,
  localparam int STEPS        = (QUOTIENT_BITS + STAGES - 1) / STAGES,
  localparam int TOP_BITS     = DIVIDEND_BITS - QUOTIENT_BITS
) (
  input  logic                     clk,
  input  logic                     clock_enable,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  // The quotient must fit in QUOTIENT_BITS, so the top dividend bits are
  // already below the divisor and start as the remainder.
  if (TOP_BITS > DIVISOR_BITS || STAGES < 2) begin : g_parameter_check
    $error("dividend top bits must fit in the divisor width, and STAGES must be 2 or more");
  end

  logic [DIVISOR_BITS-1:0]  remainder [1:STAGES-1];
  logic [DIVISOR_BITS-1:0]  divisor_stage [1:STAGES-1];
  logic [QUOTIENT_BITS-1:0] bits [1:STAGES];

  // Shift in one dividend bit per step and keep the difference when it fits
  always_ff @(posedge clk) begin
    if (clock_enable) begin
      for (int s = 0; s < STAGES; s++) begin
        logic [DIVISOR_BITS-1:0]  current_remainder, current_divisor;
        logic [QUOTIENT_BITS-1:0] current_bits;
        logic [DIVISOR_BITS:0]    partial;
        logic [DIVISOR_BITS+1:0]  difference;

        if (s == 0) begin
          current_remainder = DIVISOR_BITS'(dividend[DIVIDEND_BITS-1:QUOTIENT_BITS]);
          current_bits      = dividend[QUOTIENT_BITS-1:0];
          current_divisor   = divisor;
        end else begin
          current_remainder = remainder[s];
          current_bits      = bits[s];
          current_divisor   = divisor_stage[s];
        end

        for (int i = 0; i < STEPS; i++) begin
          if (s * STEPS + i < QUOTIENT_BITS) begin
            partial      = {current_remainder, current_bits[QUOTIENT_BITS-1]};
            difference   = {1'b0, partial} - {2'b00, current_divisor};
            current_bits = {current_bits[QUOTIENT_BITS-2:0], ~difference[DIVISOR_BITS+1]};
            if (!difference[DIVISOR_BITS+1])
              current_remainder = difference[DIVISOR_BITS-1:0];
            else
              current_remainder = partial[DIVISOR_BITS-1:0];
          end
        end

        bits[s+1] <= current_bits;
        if (s < STAGES - 1) begin
          remainder[s+1]     <= current_remainder;
          divisor_stage[s+1] <= current_divisor;
        end
      end
    end
  end

  assign quotient = bits[STAGES];

endmodule
