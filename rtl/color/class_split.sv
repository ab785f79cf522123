// Class weighting of HSV pixels

module class_split
  import tsd_pkg::*;
#(
  localparam int LATENCY = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clock_enable,

  input  logic                 in_valid,
  input  pair_tag_t            in_tag,
  input  logic [1:0][7:0]      in_hue,
  input  logic [1:0][7:0]      in_sat,
  input  logic [1:0][7:0]      in_val,

  input  class_cfg_t           cfg,

  output logic                 out_valid,
  output pair_tag_t            out_tag,
  output logic [1:0][7:0]      out_gray,
  output pixel_color_t [1:0]   out_color,
  output logic [7:0]           hue_centre,
  output logic                 idle
);

  localparam int HUE = 0;
  localparam int SAT = 1;
  localparam int VAL = 2;

  // Return the distances below and above the plateau as {low, high}
  function automatic logic [15:0] ramp_distances(input logic [7:0] u, input logic [7:0] lo,
                                                 input logic [7:0] hi, input logic circular);
    logic [7:0] below, above;
    logic       plateau;
    if (circular) begin
      if (lo <= hi)
        plateau = u >= lo && u <= hi;
      else
        plateau = u >= lo || u <= hi;
      below = plateau ? 8'd0 : lo - u;
      above = plateau ? 8'd0 : u - hi;
    end else begin
      below = (u < lo) ? lo - u : 8'd0;
      above = (u > hi) ? u - hi : 8'd0;
    end
    return {below, above};
  endfunction

  // Return max(255 - product, 0), or 0 when the ramp is not in use
  function automatic logic [7:0] ramp_weight(input logic [15:0] product, input logic active);
    if (!active || product >= 16'd255)
      return 8'd0;
    return 8'd255 - product[7:0];
  endfunction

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

  // Take the windows with the first pair of a frame
  window_t [2:0] window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window     <= '0;
      hue_centre <= '0;
    end else if (clock_enable && in_valid && in_tag.sof) begin
      window     <= {cfg.val, cfg.sat, cfg.hue};
      hue_centre <= cfg.hue.lo + ((cfg.hue.hi - cfg.hue.lo) >> 1);
    end
  end

  logic [7:0] unused_threshold;
  assign unused_threshold = cfg.threshold_default;

  // Stage 1: register the inputs
  logic [1:0][2:0][7:0] channel_1;

  always_ff @(posedge clk)
    if (clock_enable)
      for (int lane = 0; lane < 2; lane++)
        channel_1[lane] <= {in_val[lane], in_sat[lane], in_hue[lane]};

  // The slopes travel with the pair, so a window change never meets a pair in flight.
  logic [2:0][7:0] slope_lo_2, slope_hi_2;

  always_ff @(posedge clk) begin
    if (clock_enable)
      for (int axis = 0; axis < 3; axis++) begin
        slope_lo_2[axis] <= window[axis].slope_lo;
        slope_hi_2[axis] <= window[axis].slope_hi;
      end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [2:0][7:0] weight_3;

    // Offset the hue from the plateau centre, which wraps like the hue itself
    pixel_color_t color_2, color_3;

    always_ff @(posedge clk) begin
      if (clock_enable) begin
        color_2.hue_offset <= channel_1[lane][HUE] - hue_centre;
        color_2.saturation <= channel_1[lane][SAT];
        color_3            <= color_2;
        out_color[lane]    <= color_3;
      end
    end

    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      // Stage 2: find the distances to the plateau
      logic [7:0] below_2, above_2;

      always_ff @(posedge clk)
        if (clock_enable)
          {below_2, above_2} <= ramp_distances(channel_1[lane][axis], window[axis].lo,
                                               window[axis].hi, axis == HUE);

      // Stage 3: weight the axis
      logic [7:0] ramp_lo, ramp_hi;

      assign ramp_lo = ramp_weight(slope_lo_2[axis] * below_2, below_2 != 0);
      assign ramp_hi = ramp_weight(slope_hi_2[axis] * above_2, above_2 != 0);

      always_ff @(posedge clk) begin
        if (clock_enable) begin
          if (below_2 == 0 && above_2 == 0)
            weight_3[axis] <= 8'd255;
          else
            weight_3[axis] <= (ramp_lo > ramp_hi) ? ramp_lo : ramp_hi;
        end
      end
    end

    // Stage 4: form the gray value as (hue * sat) * val
    logic [15:0] hue_sat;

    assign hue_sat = weight_3[HUE] * weight_3[SAT];

    always_ff @(posedge clk)
      if (clock_enable)
        out_gray[lane] <= 8'((24'(hue_sat) * 24'(weight_3[VAL])) >> 16);
  end

endmodule
