// Bidirectional pins registered in their I/O cells

module registered_bidir #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_out,
  input  logic             output_enable,
  output logic [WIDTH-1:0] data_in,
  inout  wire  [WIDTH-1:0] pin
);

  // register output, enable and input of each bit
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic pad_out;
    logic tristate;
    logic pad_in;

    OFS1P3DX u_output (
      .D   (data_out[i]),
      .SP  (1'b1),
      .SCLK(clk),
      .CD  (1'b0),
      .Q   (pad_out)
    );

    OFS1P3BX u_tristate (
      .D   (!output_enable),
      .SP  (1'b1),
      .SCLK(clk),
      .PD  (1'b0),
      .Q   (tristate)
    );

    BB u_buffer (
      .I(pad_out),
      .T(tristate),
      .O(pad_in),
      .B(pin[i])
    );

    IFS1P3DX u_input (
      .D   (pad_in),
      .SP  (1'b1),
      .SCLK(clk),
      .CD  (1'b0),
      .Q   (data_in[i])
    );
  end

endmodule
