// Camera capture

module camera_capture
  import tsd_pkg::*;
(
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         hold,

  input  logic [23:0]  data,
  input  logic         vsync,
  input  logic         hsync,
  input  logic         de,

  output logic         bridge_rst_n,
  output logic         bridge_write,
  output bridge_word_t bridge_word,
  input  logic         bridge_full,

  output logic         overflow,
  output logic         alive,
  output logic         hsync_trace
);

  // camera domain reset
  logic camera_rst_n;

  reset_sync u_camera_reset (.clk(pclk), .rst_in_n(rst_n), .rst_out_n(camera_rst_n));

  // hold from the core domain
  logic hold_synced;

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_hold_sync (
    .clk(pclk), .rst_n(camera_rst_n), .d(hold), .q(hold_synced)
  );

  // Drive the capture and bridge reset from a flop, so the async reset input never sees a glitch.
  // The bridge also synchronizes it into the core domain as data.
  /* verilator lint_off SYNCASYNCNET */
  logic capture_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge pclk or negedge camera_rst_n) begin
    if (!camera_rst_n)
      capture_rst_n <= 1'b0;
    else
      capture_rst_n <= !hold_synced;
  end

  assign bridge_rst_n = capture_rst_n;

  // clock-alive toggle, kept running while held
  logic [2:0] alive_count;

  always_ff @(posedge pclk or negedge camera_rst_n) begin
    if (!camera_rst_n) begin
      alive_count <= '0;
      alive       <= 1'b0;
    end else begin
      alive_count <= alive_count + 1'b1;
      if (alive_count == 3'd7)
        alive <= !alive;
    end
  end

  // second pin register
  logic [23:0] data_q;
  logic        vsync_q;
  logic        de_q;

  always_ff @(posedge pclk)
    data_q <= data;

  always_ff @(posedge pclk or negedge capture_rst_n) begin
    if (!capture_rst_n) begin
      vsync_q <= 1'b0;
      de_q    <= 1'b0;
    end else begin
      vsync_q <= vsync;
      de_q    <= de;
    end
  end

  // Reset the hsync register with the camera domain only, so the trace also shows hsync while
  // the capture is held. It carries no timing.
  always_ff @(posedge pclk or negedge camera_rst_n) begin
    if (!camera_rst_n)
      hsync_trace <= 1'b0;
    else
      hsync_trace <= hsync;
  end

  // edges
  logic vsync_prev;
  logic de_prev;
  logic vsync_rise;
  logic vsync_fall;
  logic de_rise;
  logic de_fall;

  always_ff @(posedge pclk or negedge capture_rst_n) begin
    if (!capture_rst_n) begin
      // vsync_q resets low, so a vsync still high at release rises one edge later.
      vsync_prev <= 1'b1;
      de_prev    <= 1'b1;
    end else begin
      vsync_prev <= vsync_q;
      de_prev    <= de_q;
    end
  end

  assign vsync_rise = vsync_q && !vsync_prev;
  assign vsync_fall = !vsync_q && vsync_prev;
  assign de_rise    = de_q && !de_prev;
  assign de_fall    = !de_q && de_prev;

  // arming on the first complete vsync pulse
  typedef enum logic [1:0] {
    WAIT_RISE,
    WAIT_FALL,
    ARMED
  } arm_state_t;

  arm_state_t arm_state;
  logic       armed;

  always_ff @(posedge pclk or negedge capture_rst_n) begin
    if (!capture_rst_n)
      arm_state <= WAIT_RISE;
    else
      case (arm_state)
        WAIT_RISE: if (vsync_rise) arm_state <= WAIT_FALL;
        WAIT_FALL: if (vsync_fall) arm_state <= ARMED;
        default:   arm_state <= ARMED;
      endcase
  end

  assign armed = (arm_state == ARMED);

  // pairing state
  logic         in_line;
  logic         pixel_valid;
  logic         line_end;
  logic         half;
  logic [23:0]  even_pixel;
  logic         pair_valid;
  bridge_word_t pair_word;
  logic         sof_pending;
  logic         marker_pending;

  // Only lines that start while armed are captured.
  assign pixel_valid = de_q && (de_rise ? armed : in_line);
  assign line_end    = de_fall && in_line;

  // select the word to write
  logic         data_emit;
  bridge_word_t data_word;
  logic         marker_request;
  logic         emit;
  bridge_word_t emit_word;

  always_comb begin
    data_emit = 1'b0;
    data_word = pair_word;

    if (pixel_valid && !half && pair_valid) begin
      data_emit = 1'b1;
    end else if (line_end && half) begin
      data_emit        = 1'b1;
      data_word        = '0;
      data_word.sof    = sof_pending;
      data_word.eol    = 1'b1;
      data_word.odd    = 1'b1;
      data_word.pixel0 = even_pixel;
    end else if (line_end && pair_valid) begin
      data_emit     = 1'b1;
      data_word.eol = 1'b1;
    end
  end

  // A marker that meets a data word waits one cycle, and the next cycle is always free.
  assign marker_request = marker_pending || (armed && vsync_rise);
  assign emit           = data_emit || marker_request;

  always_comb begin
    emit_word = data_word;
    if (!data_emit) begin
      emit_word       = '0;
      emit_word.vsync = 1'b1;
    end
  end

  // pack pairs
  always_ff @(posedge pclk or negedge capture_rst_n) begin
    if (!capture_rst_n) begin
      in_line        <= 1'b0;
      half           <= 1'b0;
      pair_valid     <= 1'b0;
      sof_pending    <= 1'b0;
      marker_pending <= 1'b0;
    end else begin
      if (de_rise)
        in_line <= armed;
      else if (de_fall)
        in_line <= 1'b0;

      marker_pending <= data_emit && marker_request;

      if (pixel_valid) begin
        half       <= !half;
        pair_valid <= half;
      end else if (line_end) begin
        half       <= 1'b0;
        pair_valid <= 1'b0;
      end

      if ((pixel_valid && half) || (line_end && half))
        sof_pending <= 1'b0;

      if (arm_state == WAIT_FALL && vsync_fall)
        sof_pending <= 1'b1;
      else if (armed && vsync_rise)
        sof_pending <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (pixel_valid && !half)
      even_pixel <= data_q;

    if (pixel_valid && half) begin
      pair_word        <= '0;
      pair_word.sof    <= sof_pending;
      pair_word.pixel0 <= even_pixel;
      pair_word.pixel1 <= data_q;
    end
  end

  // bridge write
  always_ff @(posedge pclk or negedge capture_rst_n) begin
    if (!capture_rst_n)
      bridge_write <= 1'b0;
    else
      bridge_write <= emit;
  end

  always_ff @(posedge pclk) begin
    if (emit)
      bridge_word <= emit_word;
  end

  // sticky overflow, cleared only by hold or reset
  always_ff @(posedge pclk or negedge capture_rst_n) begin
    if (!capture_rst_n)
      overflow <= 1'b0;
    else if (bridge_write && bridge_full)
      overflow <= 1'b1;
  end

endmodule
