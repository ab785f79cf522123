// ECP5 block RAM and multiplier models for netlist simulation

// The yosys ECP5 library declares DP16KD and MULT18X18D as black boxes, so these
// models cover the modes that synth_ecp5 writes and stop on any other mode.

module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";

  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0;
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0;
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0;
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0;
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0;
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0;
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0;
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0;
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0;
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0;
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0;
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0;
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0;
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0;
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0;
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0;

  localparam [64*320-1:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  // pins as buses
  wire [17:0] di_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                      DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] di_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                      DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ad_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] ad_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        clk_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire        clk_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

  // 1024 rows of two 9-bit bytes, the wide port taking two rows
  reg  [17:0] rows [0:1023];
  reg  [17:0] out_a;
  reg  [35:0] out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = (DATA_WIDTH_B == 36) ? out_b[17:0] : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = (DATA_WIDTH_B == 36) ? out_b[35:18] : out_b[17:0];

  // Bit position of a narrow word in its row, skipping the ninth bit of byte 0
  function integer lane;
    input integer width;
    input [13:0] address;
    integer first;
    begin
      if (width == 9)
        lane = address[3] ? 9 : 0;
      else if (width >= 18)
        lane = 0;
      else begin
        first = address[3:0] & ~(width - 1);
        lane = (first >= 8) ? first + 1 : first;
      end
    end
  endfunction

  function [17:0] lane_mask;
    input integer width;
    input [13:0] address;
    input [1:0] bytes;
    begin
      if (width >= 18)
        lane_mask = {{9{bytes[1]}}, {9{bytes[0]}}};
      else
        lane_mask = ((18'd1 << width) - 18'd1) << lane(width, address);
    end
  endfunction

  function [17:0] narrow_read;
    input integer width;
    input [13:0] address;
    input [17:0] row;
    begin
      if (width >= 18)
        narrow_read = row;
      else
        narrow_read = (row >> lane(width, address)) & ((18'd1 << width) - 18'd1);
    end
  endfunction

  function chip_selected;
    input [39:0] decode;
    input [2:0] pins;
    begin
      chip_selected = pins == {decode[16], decode[8], decode[0]};
    end
  endfunction

  // check modes and load contents
  integer index;
  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG") begin
      $display("%%Error: DP16KD %m: output register mode %0s/%0s has no model", REGMODE_A, REGMODE_B);
      $finish;
    end
    if (DATA_WIDTH_A != 1 && DATA_WIDTH_A != 2 && DATA_WIDTH_A != 4 && DATA_WIDTH_A != 9 &&
        DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36) begin
      $display("%%Error: DP16KD %m: width %0d has no model", DATA_WIDTH_A);
      $finish;
    end
    if (DATA_WIDTH_B != 1 && DATA_WIDTH_B != 2 && DATA_WIDTH_B != 4 && DATA_WIDTH_B != 9 &&
        DATA_WIDTH_B != 18 && DATA_WIDTH_B != 36) begin
      $display("%%Error: DP16KD %m: width %0d has no model", DATA_WIDTH_B);
      $finish;
    end
    if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36) begin
      $display("%%Error: DP16KD %m: a 36-bit read port needs a 36-bit write port");
      $finish;
    end
    for (index = 0; index < 1024; index = index + 1)
      rows[index] <= INITVAL[(index / 16) * 320 + (index % 16) * 20 +: 18];
    out_a <= 18'd0;
    out_b <= 36'd0;
  end

  // Write port A, the 36-bit mode taking DIB as the upper half and ADA[3:0] as byte enables
  wire       select_a = chip_selected(CSDECODE_A, {CSA2, CSA1, CSA0});
  wire       write_a  = CEA && select_a && (DATA_WIDTH_A == 36 || WEA);
  wire [9:0] row_a    = (DATA_WIDTH_A == 36) ? {ad_a[13:5], 1'b0} : ad_a[13:4];
  wire [1:0] bytes_a  = (DATA_WIDTH_A >= 18) ? ad_a[1:0] : 2'b11;

  // Read-during-write on a port follows WRITEMODE, and a sync reset blocks the write.
  generate
    if (RESETMODE == "ASYNC") begin : g_async_a
      always @(posedge clk_a or posedge RSTA)
        if (RSTA)
          out_a <= 18'd0;
        else
          port_a_cycle;
    end else begin : g_sync_a
      always @(posedge clk_a)
        if (RSTA)
          out_a <= 18'd0;
        else
          port_a_cycle;
    end
  endgenerate

  reg [17:0] mask_a;
  reg [17:0] next_a;

  task port_a_cycle;
    begin
      mask_a = lane_mask(DATA_WIDTH_A, ad_a, bytes_a);
      next_a = (rows[row_a] & ~mask_a) | ((di_a << lane(DATA_WIDTH_A, ad_a)) & mask_a);
      if (write_a) begin
        rows[row_a] <= next_a;
        if (DATA_WIDTH_A == 36)
          rows[row_a + 10'd1] <= (rows[row_a + 10'd1] & ~lane_mask(18, 14'd0, ad_a[3:2])) |
                                 (di_b & lane_mask(18, 14'd0, ad_a[3:2]));
      end
      if (DATA_WIDTH_A != 36 && CEA && select_a) begin
        if (!write_a)
          out_a <= narrow_read(DATA_WIDTH_A, ad_a, rows[row_a]);
        else if (WRITEMODE_A == "WRITETHROUGH")
          out_a <= narrow_read(DATA_WIDTH_A, ad_a, next_a);
        else if (WRITEMODE_A == "READBEFOREWRITE")
          out_a <= narrow_read(DATA_WIDTH_A, ad_a, rows[row_a]);
      end
    end
  endtask

  // Port B, which reads 36 bits over DOA and DOB in the wide mode
  wire       select_b = chip_selected(CSDECODE_B, {CSB2, CSB1, CSB0});
  wire       write_b  = CEB && select_b && WEB && DATA_WIDTH_B != 36;
  wire [9:0] row_b    = (DATA_WIDTH_B == 36) ? {ad_b[13:5], 1'b0} : ad_b[13:4];
  wire [1:0] bytes_b  = (DATA_WIDTH_B >= 18) ? ad_b[1:0] : 2'b11;

  generate
    if (RESETMODE == "ASYNC") begin : g_async_b
      always @(posedge clk_b or posedge RSTB)
        if (RSTB)
          out_b <= 36'd0;
        else
          port_b_cycle;
    end else begin : g_sync_b
      always @(posedge clk_b)
        if (RSTB)
          out_b <= 36'd0;
        else
          port_b_cycle;
    end
  endgenerate

  reg [17:0] mask_b;
  reg [17:0] next_b;

  task port_b_cycle;
    begin
      mask_b = lane_mask(DATA_WIDTH_B, ad_b, bytes_b);
      next_b = (rows[row_b] & ~mask_b) | ((di_b << lane(DATA_WIDTH_B, ad_b)) & mask_b);
      if (write_b)
        rows[row_b] <= next_b;
      if (CEB && select_b) begin
        if (DATA_WIDTH_B == 36)
          out_b <= {rows[row_b + 10'd1], rows[row_b]};
        else if (!write_b)
          out_b <= {18'd0, narrow_read(DATA_WIDTH_B, ad_b, rows[row_b])};
        else if (WRITEMODE_B == "WRITETHROUGH")
          out_b <= {18'd0, narrow_read(DATA_WIDTH_B, ad_b, next_b)};
        else if (WRITEMODE_B == "READBEFOREWRITE")
          out_b <= {18'd0, narrow_read(DATA_WIDTH_B, ad_b, rows[row_b])};
      end
    end
  endtask

endmodule


module MULT18X18D (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  parameter REG_INPUTA_CLK = "NONE";
  parameter REG_INPUTA_CE = "CE0";
  parameter REG_INPUTA_RST = "RST0";
  parameter REG_INPUTB_CLK = "NONE";
  parameter REG_INPUTB_CE = "CE0";
  parameter REG_INPUTB_RST = "RST0";
  parameter REG_INPUTC_CLK = "NONE";
  parameter REG_INPUTC_CE = "CE0";
  parameter REG_INPUTC_RST = "RST0";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_PIPELINE_CE = "CE0";
  parameter REG_PIPELINE_RST = "RST0";
  parameter REG_OUTPUT_CLK = "NONE";
  parameter REG_OUTPUT_CE = "CE0";
  parameter REG_OUTPUT_RST = "RST0";
  parameter CLK0_DIV = "ENABLED";
  parameter CLK1_DIV = "ENABLED";
  parameter CLK2_DIV = "ENABLED";
  parameter CLK3_DIV = "ENABLED";
  parameter HIGHSPEED_CLK = "NONE";
  parameter GSR = "ENABLED";
  parameter CAS_MATCH_REG = "FALSE";
  parameter SOURCEB_MODE = "B_SHIFT";
  parameter MULT_BYPASS = "DISABLED";
  parameter RESETMODE = "SYNC";

  // check modes
  initial begin
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE" ||
        REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE" || MULT_BYPASS != "DISABLED") begin
      $display("%%Error: MULT18X18D %m: registered or bypass mode has no model");
      $finish;
    end
  end

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  // multiply, each operand sign-extended when its SIGNED pin is high
  wire [35:0] a_wide = {{18{SIGNEDA & a[17]}}, a};
  wire [35:0] b_wide = {{18{SIGNEDB & b[17]}}, b};
  wire [35:0] product = a_wide * b_wide;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product;
  assign SIGNEDP = SIGNEDA | SIGNEDB;

endmodule
