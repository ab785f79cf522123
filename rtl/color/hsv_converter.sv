// RGB to HSV conversion

module hsv_converter
  import tsd_pkg::*;
#(
  parameter int DIVIDER_STAGES = 3,
  localparam int LATENCY = 2 + DIVIDER_STAGES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clock_enable,

  input  logic                 in_valid,
  input  pair_tag_t            in_tag,
  input  logic [1:0][23:0]     in_pixels,

  output logic                 out_valid,
  output pair_tag_t            out_tag,
  output logic [1:0][7:0]      out_hue,
  output logic [1:0][7:0]      out_sat,
  output logic [1:0][7:0]      out_val,
  output logic                 idle
);

  // Latency is 2 cycles of operand setup plus the divider stages, so
  // LATENCY = 5 with the default DIVIDER_STAGES = 3.

  // Delay the stream flags
  pair_tag_delay #(.LATENCY(LATENCY)) u_delay (
    .clk         (clk),
    .rst_n       (rst_n),
    .clock_enable(clock_enable),
    .in_valid    (in_valid),
    .in_tag      (in_tag),
    .out_valid   (out_valid),
    .out_tag     (out_tag),
    .idle        (idle)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [7:0] red, green, blue;
    logic       red_max, green_max;

    assign red   = in_pixels[lane][23:16];
    assign green = in_pixels[lane][15:8];
    assign blue  = in_pixels[lane][7:0];

    // Stage 1: find max, min and the hue sector
    logic [7:0]        max_1, spread_1;
    logic signed [8:0] offset_1;
    logic              red_max_1, green_max_1;

    assign red_max   = red >= green && red >= blue;
    assign green_max = !red_max && green >= blue;

    always_ff @(posedge clk) begin
      logic [7:0] maximum, minimum;
      if (clock_enable) begin
        maximum = red_max ? red : (green_max ? green : blue);
        if (red <= green && red <= blue)
          minimum = red;
        else if (green <= blue)
          minimum = green;
        else
          minimum = blue;

        max_1       <= maximum;
        spread_1    <= maximum - minimum;
        red_max_1   <= red_max;
        green_max_1 <= green_max;
        if (red_max)
          offset_1 <= $signed({1'b0, green}) - $signed({1'b0, blue});
        else if (green_max)
          offset_1 <= $signed({1'b0, blue}) - $signed({1'b0, red});
        else
          offset_1 <= $signed({1'b0, red}) - $signed({1'b0, green});
      end
    end

    // Stage 2: form the dividends and divisors
    logic [15:0] sat_dividend_2;
    logic [7:0]  sat_divisor_2;
    logic [18:0] hue_dividend_2;
    logic [10:0] hue_divisor_2;
    logic [7:0]  val_2;

    always_ff @(posedge clk) begin
      logic [10:0] spread_x2, spread_x3, spread_x4, spread_x6, sector, sector_offset;
      if (clock_enable) begin
        spread_x2 = {2'b00, spread_1, 1'b0};
        spread_x3 = spread_x2 + 11'(spread_1);
        spread_x4 = {1'b0, spread_1, 2'b00};
        spread_x6 = spread_x4 + spread_x2;

        if (red_max_1)
          sector = offset_1[8] ? spread_x6 : '0;
        else if (green_max_1)
          sector = spread_x2;
        else
          sector = spread_x4;
        sector_offset = sector + 11'(offset_1);

        hue_dividend_2 <= {sector_offset, 8'h00} + 19'(spread_x3);
        // Divide by 1 when the spread or the maximum is zero, so the quotient is 0.
        hue_divisor_2  <= (spread_1 == 0) ? 11'd1 : spread_x6;
        sat_dividend_2 <= {spread_1, 8'h00} - 16'(spread_1) + 16'(max_1[7:1]);
        sat_divisor_2  <= (max_1 == 0) ? 8'd1 : max_1;
        val_2          <= max_1;
      end
    end

    // Stage 3 on: divide
    logic [8:0] hue_quotient;
    logic [7:0] sat_quotient;

    restoring_divider #(
      .DIVIDEND_BITS(19), .DIVISOR_BITS(11), .QUOTIENT_BITS(9), .STAGES(DIVIDER_STAGES)
    ) u_hue_divider (
      .clk, .clock_enable, .dividend(hue_dividend_2), .divisor(hue_divisor_2), .quotient(hue_quotient)
    );

    restoring_divider #(
      .DIVIDEND_BITS(16), .DIVISOR_BITS(8), .QUOTIENT_BITS(8), .STAGES(DIVIDER_STAGES)
    ) u_sat_divider (
      .clk, .clock_enable, .dividend(sat_dividend_2), .divisor(sat_divisor_2), .quotient(sat_quotient)
    );

    logic [DIVIDER_STAGES-1:0][7:0] val_pipe;

    always_ff @(posedge clk)
      if (clock_enable)
        val_pipe <= {val_pipe[DIVIDER_STAGES-2:0], val_2};

    // Wrap hue 256 to 0
    assign out_hue[lane] = hue_quotient[7:0];
    assign out_sat[lane] = sat_quotient;
    assign out_val[lane] = val_pipe[DIVIDER_STAGES-1];

    logic unused_hue_msb;
    assign unused_hue_msb = hue_quotient[8];
  end

endmodule
