// Region moment accumulator

module region_accumulator
  import tsd_pkg::*;
(
  input  logic                 clk,
  input  logic                 clock_enable,

  // pixel pair at the decision stage
  input  logic                 pair_valid,
  input  logic                 pair_first,
  input  logic [1:0]           pair_pixels,
  input  pair_color_t          pair_color,
  input  logic [PAIR_BITS-1:0] pair_x,
  input  logic [Y_BITS-1:0]    row,
  input  logic [2*Y_BITS-1:0]  row_square,

  // fetched record, taken at the decision stage
  input  region_record_t       fetch_record,
  input  logic                 fetch_from_write,
  input  logic                 fetch_from_previous,

  // add stage
  input  logic                 add_valid,
  input  logic                 add_run_start,
  input  logic                 add_held,
  input  logic                 add_fetched,
  input  logic                 held_from_write,
  input  logic                 fetched_from_write,
  input  logic                 hold_fetched,
  input  logic                 hold_from_write,

  output region_record_t       sums
);

  typedef struct packed {
    logic [1:0]        count;
    logic [11:0]       sum_x;
    logic [11:0]       sum_y;
    logic [23:0]       sum_xx;
    logic [23:0]       sum_yy;
    logic [23:0]       sum_xy;
    logic [X_BITS-1:0] x_min;
    logic [X_BITS-1:0] x_max;
    logic [Y_BITS-1:0] y;
    logic [8:0]        sum_s;
    logic [8:0]        sum_dh;
  } pair_sums_t;

  function automatic region_record_t empty_record();
    region_record_t record;
    record       = '0;
    record.x_min = '1;
    record.y_min = '1;
    return record;
  endfunction

  localparam region_record_t EMPTY = empty_record();

  // square and product terms, stepped along the row
  logic [2*PAIR_BITS-1:0]      x_square_reg;
  logic [PAIR_BITS+Y_BITS:0]   xy_reg;
  logic [2*PAIR_BITS-1:0]      x_square;
  logic [PAIR_BITS+Y_BITS:0]   xy;
  logic [X_BITS-1:0]           x_even;

  assign x_square = pair_first ? '0 : x_square_reg;
  assign xy       = pair_first ? '0 : xy_reg;
  assign x_even   = {pair_x, 1'b0};

  always_ff @(posedge clk) begin
    if (clock_enable && pair_valid) begin
      x_square_reg <= x_square + (2*PAIR_BITS)'({pair_x, 1'b1});
      xy_reg       <= xy + (PAIR_BITS + Y_BITS + 1)'({row, 1'b0});
    end
  end

  // sums of the pair's pixels
  pair_sums_t pair_sums;
  pair_sums_t pixels;
  logic       even;
  logic       odd;
  logic [23:0] even_xx;
  logic [23:0] odd_xx;
  logic [23:0] odd_xy;

  assign even    = pair_pixels[0];
  assign odd     = pair_pixels[1];
  assign even_xx = 24'(x_square) << 2;
  assign odd_xx  = even_xx + 24'({pair_x, 2'b01});
  assign odd_xy  = 24'(xy) + 24'(row);

  always_comb begin
    pair_sums.count  = 2'(even) + 2'(odd);
    pair_sums.sum_x  = (even ? 12'(x_even) : '0) + (odd ? 12'(x_even) + 12'd1 : '0);
    pair_sums.sum_y  = (even ? 12'(row) : '0) + (odd ? 12'(row) : '0);
    pair_sums.sum_xx = (even ? even_xx : '0) + (odd ? odd_xx : '0);
    pair_sums.sum_yy = (even ? 24'(row_square) : '0) + (odd ? 24'(row_square) : '0);
    pair_sums.sum_xy = (even ? 24'(xy) : '0) + (odd ? odd_xy : '0);
    pair_sums.x_min  = even ? x_even : {pair_x, 1'b1};
    pair_sums.x_max  = odd ? {pair_x, 1'b1} : x_even;
    pair_sums.y      = row;
    pair_sums.sum_s  = pair_color.sum_s;
    pair_sums.sum_dh = pair_color.sum_dh;
  end

  always_ff @(posedge clk) begin
    if (clock_enable)
      pixels <= pair_sums;
  end

  // fetched, held and previous records
  region_record_t fetched;
  region_record_t held;
  region_record_t previous;
  region_record_t fetched_now;

  assign fetched_now = fetched_from_write ? sums : fetched;

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      previous <= sums;

      if (fetch_from_write)
        fetched <= sums;
      else if (fetch_from_previous)
        fetched <= previous;
      else
        fetched <= fetch_record;

      if (hold_fetched)
        held <= fetched_now;
      else if (hold_from_write)
        held <= sums;
    end
  end

  // operands of the add, whose flags, zero fields and y_max are not used
  /* verilator lint_off UNUSEDSIGNAL */
  region_record_t first_operand;
  region_record_t second_operand;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    if (!add_run_start)
      first_operand = sums;
    else if (add_held)
      first_operand = held_from_write ? sums : held;
    else
      first_operand = EMPTY;

    second_operand = add_fetched ? fetched_now : EMPTY;
  end

  // add the two records and the pair
  function automatic logic [X_BITS-1:0] min3(logic [X_BITS-1:0] a, logic [X_BITS-1:0] b,
                                             logic [X_BITS-1:0] c);
    logic [X_BITS-1:0] m;
    m = (a < b) ? a : b;
    return (c < m) ? c : m;
  endfunction

  function automatic logic [X_BITS-1:0] max3(logic [X_BITS-1:0] a, logic [X_BITS-1:0] b,
                                             logic [X_BITS-1:0] c);
    logic [X_BITS-1:0] m;
    m = (a > b) ? a : b;
    return (c > m) ? c : m;
  endfunction

  region_record_t added;

  always_comb begin
    added        = '0;
    added.count  = first_operand.count + second_operand.count + 21'(pixels.count);
    added.sum_x  = first_operand.sum_x + second_operand.sum_x + 31'(pixels.sum_x);
    added.sum_y  = first_operand.sum_y + second_operand.sum_y + 31'(pixels.sum_y);
    added.sum_xx = first_operand.sum_xx + second_operand.sum_xx + 42'(pixels.sum_xx);
    added.sum_yy = first_operand.sum_yy + second_operand.sum_yy + 40'(pixels.sum_yy);
    added.sum_xy = first_operand.sum_xy + second_operand.sum_xy + 40'(pixels.sum_xy);
    added.x_min  = min3(first_operand.x_min, second_operand.x_min, pixels.x_min);
    added.x_max  = max3(first_operand.x_max, second_operand.x_max, pixels.x_max);
    added.y_min  = min3(first_operand.y_min, second_operand.y_min, pixels.y);
    added.y_max  = pixels.y;
    added.sum_s  = first_operand.sum_s + second_operand.sum_s + 29'(pixels.sum_s);
    added.sum_dh = first_operand.sum_dh + second_operand.sum_dh
                 + {{20{pixels.sum_dh[8]}}, pixels.sum_dh};
  end

  always_ff @(posedge clk) begin
    if (clock_enable && add_valid)
      sums <= added;
  end

`ifndef SYNTHESIS
  // Check the stepped terms against plain products.
  always_ff @(posedge clk) begin
    if (clock_enable && pair_valid && (32'(x_square) != 32'(pair_x) * 32'(pair_x)
                                       || 32'(xy) != 2 * 32'(pair_x) * 32'(row)))
      $error("%m: stepped terms wrong at pair %0d of row %0d (%0d %0d)", pair_x, row, x_square, xy);
  end
`endif

endmodule
