// Sequential Otsu threshold search

module otsu_engine #(
  parameter int COUNT_BITS = 21,
  localparam int SUM_BITS     = COUNT_BITS + 9,
  localparam int OFFSET_BITS  = COUNT_BITS + 10,
  localparam int SPREAD_BITS  = 2 * COUNT_BITS + 6,
  localparam int SQUARE_BITS  = 2 * SPREAD_BITS,
  localparam int WEIGHT_BITS  = 2 * COUNT_BITS - 2,
  localparam int CROSS_BITS   = WEIGHT_BITS + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clock_enable,

  input  logic                  start,
  input  logic                  cancel,
  output logic                  busy,

  output logic                  read_enable,
  output logic [7:0]            read_address,
  input  logic [COUNT_BITS-1:0] bin_count,
  output logic                  clear_enable,
  output logic [7:0]            clear_address,

  output logic                  done,
  output logic                  found,
  output logic [7:0]            threshold
);

  // Done rises a fixed 31,372 cycles after start: 1 to leave idle, 257 + 1
  // for the totals, 122 for each of the 255 candidates, 2 to clear bin 255
  // and 1 to finish.
  localparam int PRODUCT_CYCLES = COUNT_BITS;
  localparam int SQUARE_CYCLES  = SQUARE_BITS;

  typedef enum logic [3:0] {
    IDLE, TOTAL, MEAN, READ, FETCH, ACCUMULATE, PRODUCT, DIFFERENCE, SQUARE, DECIDE, FINISH
  } state_t;

  state_t     state;
  logic [8:0] index;
  logic [7:0] candidate;
  logic [6:0] step;

  // totals and class sums
  logic [COUNT_BITS-1:0]         total;
  logic                          total_valid;
  logic [COUNT_BITS-1:0]         bin;
  logic [COUNT_BITS-1:0]         weight0;
  logic signed [OFFSET_BITS-1:0] offset;
  logic                          candidate_valid;

  // D, accumulated as h[t] (M - N t) by shift-add
  logic [COUNT_BITS-1:0]         bin_bits;
  logic signed [SPREAD_BITS+2:0] offset_shifted;
  logic signed [SPREAD_BITS+2:0] spread;
  logic signed [SPREAD_BITS+2:0] spread_next;

  // w0 w1 by shift-add
  logic [COUNT_BITS-1:0]         weight_high;
  logic [COUNT_BITS-1:0]         weight_low;
  logic [COUNT_BITS-1:0]         weight1;
  logic [COUNT_BITS:0]           weight_sum;
  logic [WEIGHT_BITS-1:0]        candidate_weight;

  // D^2 by shift-add, then rotated to read out its upper half
  logic [SPREAD_BITS-1:0]        square_high;
  logic [SPREAD_BITS-1:0]        square_low;
  logic [SPREAD_BITS:0]          square_sum;
  logic                          rotating;

  // comparison
  logic [SQUARE_BITS-1:0]        best_square;
  logic [WEIGHT_BITS-1:0]        best_weight;
  logic signed [WEIGHT_BITS:0]   weight_difference;
  logic signed [CROSS_BITS-1:0]  cross_high;
  logic signed [CROSS_BITS:0]    cross_sum;
  logic                          cross_sticky;
  logic                          better;
  logic                          best_valid;
  logic [7:0]                    best_candidate;

  assign candidate_weight = {weight_high[WEIGHT_BITS-COUNT_BITS-1:0], weight_low};
  assign weight_sum       = {1'b0, weight_high} + (weight_low[0] ? {1'b0, weight1} : '0);

  // Reuse the D accumulator for the sum of w0(t) during the totals pass
  assign spread_next = spread + ((state == TOTAL) ? (SPREAD_BITS+3)'(total) :
                                 bin_bits[0] ? offset_shifted : '0);

  assign rotating   = step >= 7'(SPREAD_BITS);
  assign square_sum = {1'b0, square_high} +
                      ((!rotating && square_low[0]) ? {1'b0, spread[SPREAD_BITS-1:0]} : '0);

  // Take the D^2 bits of the candidate and of the best LSB first, and add the
  // best w0 w1 or subtract the candidate w0 w1 for each set bit.
  logic [1:0]                 cross_select;
  logic signed [CROSS_BITS:0] cross_addend;

  assign cross_select = {square_sum[0], best_square[0]};
  assign cross_addend = (cross_select == 2'b10) ? (CROSS_BITS+1)'({1'b0, best_weight}) :
                        (cross_select == 2'b01) ? ~(CROSS_BITS+1)'({1'b0, candidate_weight}) :
                        (cross_select == 2'b11) ? (CROSS_BITS+1)'(weight_difference) : '0;
  assign cross_sum    = (CROSS_BITS+1)'(cross_high) + cross_addend +
                        (CROSS_BITS+1)'(cross_select == 2'b01);

  assign better = !cross_high[CROSS_BITS-1] && (cross_high != 0 || cross_sticky);

  // Sequence the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      index          <= '0;
      candidate      <= '0;
      step           <= '0;
      total_valid    <= 1'b0;
      best_valid     <= 1'b0;
      best_candidate <= '0;
      done           <= 1'b0;
      found          <= 1'b0;
      threshold      <= '0;
    end else if (clock_enable && cancel) begin
      state <= IDLE;
      done  <= 1'b0;
    end else if (clock_enable) begin
      done <= 1'b0;
      case (state)
        IDLE:
          if (start) begin
            state <= TOTAL;
            index <= '0;
          end
        TOTAL: begin
          index       <= index + 1'b1;
          total_valid <= !index[8];
          if (index[8])
            state <= MEAN;
        end
        MEAN: begin
          candidate  <= '0;
          best_valid <= 1'b0;
          state      <= READ;
        end
        READ:
          state <= FETCH;
        FETCH:
          if (candidate == 8'd255)
            state <= FINISH;
          else
            state <= ACCUMULATE;
        ACCUMULATE: begin
          step  <= '0;
          state <= PRODUCT;
        end
        PRODUCT: begin
          step <= step + 1'b1;
          if (step == 7'(PRODUCT_CYCLES - 1))
            state <= DIFFERENCE;
        end
        DIFFERENCE: begin
          step  <= '0;
          state <= SQUARE;
        end
        SQUARE: begin
          step <= step + 1'b1;
          if (step == 7'(SQUARE_CYCLES - 1))
            state <= DECIDE;
        end
        DECIDE: begin
          if (candidate_valid && (!best_valid || better)) begin
            best_valid     <= 1'b1;
            best_candidate <= candidate;
          end
          candidate <= candidate + 1'b1;
          state     <= READ;
        end
        FINISH: begin
          done      <= 1'b1;
          found     <= best_valid;
          threshold <= best_candidate;
          state     <= IDLE;
        end
        default:
          state <= IDLE;
      endcase
    end
  end

  assign busy          = state != IDLE;
  assign read_enable   = (state == TOTAL && !index[8]) || state == READ;
  assign read_address  = (state == TOTAL) ? index[7:0] : candidate;
  assign clear_enable  = state == FETCH;
  assign clear_address = candidate;

  // Datapath
  always_ff @(posedge clk) begin
    if (clock_enable)
      case (state)
        TOTAL:
          if (index == 0) begin
            total  <= '0;
            spread <= '0;
          end else if (total_valid) begin
            // Sum w0(t) over t = 0 to 254, so M = 255 N minus that sum.
            total  <= total + bin_count;
            spread <= spread_next;
          end
        MEAN: begin
          offset  <= OFFSET_BITS'({total, 8'h00}) - OFFSET_BITS'(total) -
                     OFFSET_BITS'(spread[SUM_BITS-1:0]);
          weight0 <= '0;
          spread  <= '0;
        end
        FETCH:
          bin <= bin_count;
        ACCUMULATE: begin
          // D grows by h[t] (M - N t), and the offset steps down by N.
          weight0         <= weight0 + bin;
          candidate_valid <= weight0 + bin != 0 && weight0 + bin != total;
          bin_bits        <= bin;
          offset_shifted  <= (SPREAD_BITS+3)'(offset);
          offset          <= offset - OFFSET_BITS'(total);
          weight_high     <= '0;
          weight_low      <= weight0 + bin;
          weight1         <= total - (weight0 + bin);
        end
        PRODUCT: begin
          spread         <= spread_next;
          bin_bits       <= bin_bits >> 1;
          offset_shifted <= offset_shifted <<< 1;
          {weight_high, weight_low} <= {weight_sum, weight_low[COUNT_BITS-1:1]};
          square_high    <= '0;
          square_low     <= spread_next[SPREAD_BITS-1:0];
        end
        DIFFERENCE: begin
          weight_difference <= $signed({1'b0, best_weight}) - $signed({1'b0, candidate_weight});
          cross_high        <= '0;
          cross_sticky      <= 1'b0;
        end
        SQUARE: begin
          // Feed the low bit back to the top while rotating, so the square is kept.
          square_high  <= {square_sum[SPREAD_BITS] | (rotating & square_low[0]),
                           square_sum[SPREAD_BITS-1:1]};
          square_low   <= {square_sum[0], square_low[SPREAD_BITS-1:1]};
          best_square  <= {best_square[0], best_square[SQUARE_BITS-1:1]};
          cross_high   <= CROSS_BITS'(cross_sum >>> 1);
          cross_sticky <= cross_sticky | cross_sum[0];
        end
        DECIDE:
          if (candidate_valid && (!best_valid || better)) begin
            best_square <= {square_low, square_high};
            best_weight <= candidate_weight;
          end
        default: ;
      endcase
  end

endmodule
