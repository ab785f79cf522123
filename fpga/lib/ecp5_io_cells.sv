// ECP5 I/O cell declarations for synthesis and lint

(* blackbox *)
module IFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);
endmodule

(* blackbox *)
module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);
endmodule

(* blackbox *)
module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);
endmodule

(* blackbox *)
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);
endmodule
