// Camera channel

module channel
  import tsd_pkg::*;
#(
  parameter int CHANNEL_INDEX = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // camera pins, registered once in the I/O cells
  input  logic                    pclk,
  input  logic                    cam_rst_n,
  input  logic [23:0]             cam_data,
  input  logic                    cam_vsync,
  input  logic                    cam_hsync,
  input  logic                    cam_de,

  // replay stream
  input  bridge_word_t            replay_word,
  input  logic                    replay_empty,
  output logic                    replay_read,
  input  logic                    replay_running,
  input  logic                    replay_underrun,

  // configuration
  input  channel_cfg_t            cfg,
  input  class_cfg_t              class_cfg [2],
  input  logic [5:0]              loss_cause_clear,
  input  logic [31:0]             timestamp,

  // status and counters
  output logic                    frame_in_progress,
  output logic                    replay_active,
  output logic                    lost,
  output logic                    select_pending,
  output logic [31:0]             frame_count,
  output logic [31:0]             loss_count,
  output logic [31:0]             skip_count,
  output logic [5:0]              loss_cause,
  output logic [7:0]              threshold_in_use [2],
  output logic [9:0]              region_count [2],
  output logic [15:0]             dropped_runs [2],
  output logic [31:0]             overflow_count [2],
  output logic                    loss,
  output logic                    overflow,
  output logic [31:0]             probe,
  output logic                    hsync,

  // result writer
  output logic                    block_ready,
  output block_info_t             block_info,
  input  logic                    bank_release,
  input  logic                    drain_bank,
  input  logic [1:0]              drain_read,
  input  logic [LABEL_BITS-1:0]   drain_label,
  output logic [1:0]              drain_valid,
  output logic                    drain_live,
  output region_record_t          drain_record
);

  // capture and line bridge
  logic         camera_hold;
  logic         bridge_rst_n;
  logic         bridge_write;
  bridge_word_t bridge_write_word;
  logic         bridge_full;
  logic         capture_overflow;
  logic         capture_alive;
  bridge_word_t camera_word;
  logic         camera_empty;
  logic         camera_read;
  logic         camera_overflow;
  logic         camera_alive;
  logic         camera_reset;
  logic         capture_hsync;

  camera_capture u_capture (
    .pclk        (pclk),
    .rst_n       (cam_rst_n),
    .hold        (camera_hold),
    .data        (cam_data),
    .vsync       (cam_vsync),
    .hsync       (cam_hsync),
    .de          (cam_de),
    .bridge_rst_n(bridge_rst_n),
    .bridge_write(bridge_write),
    .bridge_word (bridge_write_word),
    .bridge_full (bridge_full),
    .overflow    (capture_overflow),
    .alive       (capture_alive),
    .hsync_trace (capture_hsync)
  );

  line_bridge u_bridge (
    .pclk           (pclk),
    .wr_rst_n       (bridge_rst_n),
    .write          (bridge_write),
    .write_word     (bridge_write_word),
    .full           (bridge_full),
    .overflow       (capture_overflow),
    .alive          (capture_alive),
    .clk            (clk),
    .rst_n          (rst_n),
    .read           (camera_read),
    .word           (camera_word),
    .empty          (camera_empty),
    .overflow_synced(camera_overflow),
    .alive_synced   (camera_alive),
    .writer_reset   (camera_reset)
  );

  // hsync for the trace only
  sync_bits #(.WIDTH(1)) u_hsync_sync (.clk(clk), .rst_n(rst_n), .d(capture_hsync), .q(hsync));

  // clock gate
  logic       gated_clk;
  logic       clock_enable;
  logic       front_idle;
  logic       hsv_idle;
  logic [1:0] split_idle;
  logic [1:0] otsu_idle;
  logic [1:0] labeler_idle;
  logic       channel_idle;

  assign channel_idle = front_idle && hsv_idle && split_idle == 2'b11 && otsu_idle == 2'b11
                     && labeler_idle == 2'b11;

  // Keep the clock running after the host clears the enable until the last frame has
  // left every unit and its region bank has been drained and released.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clock_enable <= 1'b1;
    else
      clock_enable <= cfg.enable || !channel_idle;
  end

  // Copy the enable register once per unit, so that no single enable net fans out to every
  // register of the channel. The keep attribute stops synthesis from merging the copies. The
  // two class splits and the two histograms share a copy, because registers that they hold
  // alike can then still be merged.
  localparam int UNIT_FRONT_END = 0;
  localparam int UNIT_HSV       = 1;
  localparam int UNIT_SPLIT     = 2;
  localparam int UNIT_OTSU      = 3;
  localparam int UNIT_LABELER   = 4;
  localparam int UNITS          = 6;

  logic [UNITS-1:0] unit_enable;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit_enable
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        unit_enable[unit] <= 1'b1;
      else
        unit_enable[unit] <= cfg.enable || !channel_idle;
    end
  end

  // The subsystem has no scan chain, so the test enable is tied low.
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(1'b0),
    .gated_clk  (gated_clk)
  );

  // front end
  logic             pair_valid;
  pair_tag_t        pair_tag;
  logic [1:0][23:0] pair_pixels;
  logic             frame_use_default;
  logic             frame_label;
  logic             frame_bank;
  logic [1:0]       row_done;
  logic [1:0]       threshold_ready;
  logic [1:0]       frame_done;
  logic [1:0]       restart_done;
  replay_geometry_t replay_geometry;
  logic             front_block_ready;
  logic             front_block_bank;
  logic [31:0]      front_block_frame_number;
  logic [31:0]      front_block_timestamp;
  logic             front_block_replay;
  logic [7:0]       front_block_skipped;
  logic [7:0]       front_block_lost;
  logic [5:0]       loss_cause_set;

  // Keep the geometry of the last replay marker on the free-running clock, because the
  // stream is read and dropped while the gated clock is stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      replay_geometry <= '0;
    else if (replay_read && !replay_empty && replay_word.vsync)
      replay_geometry <= replay_word.pixel0[$bits(replay_geometry_t)-1:0];
  end

  channel_front_end u_front_end (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .clock_enable      (unit_enable[UNIT_FRONT_END]),
    .cfg               (cfg),
    .timestamp         (timestamp),
    .camera_word       (camera_word),
    .camera_empty      (camera_empty),
    .camera_read       (camera_read),
    .camera_alive      (camera_alive),
    .camera_overflow   (camera_overflow),
    .camera_reset      (camera_reset),
    .camera_hold       (camera_hold),
    .replay_word       (replay_word),
    .replay_empty      (replay_empty),
    .replay_read       (replay_read),
    .replay_running    (replay_running),
    .replay_underrun   (replay_underrun),
    .replay_geometry   (replay_geometry),
    .out_valid         (pair_valid),
    .out_tag           (pair_tag),
    .out_pixels        (pair_pixels),
    .frame_use_default (frame_use_default),
    .frame_label       (frame_label),
    .frame_bank        (frame_bank),
    .row_done          (row_done),
    .threshold_ready   (threshold_ready),
    .frame_done        (frame_done),
    .restart_done      (restart_done),
    .block_ready       (front_block_ready),
    .block_bank        (front_block_bank),
    .block_frame_number(front_block_frame_number),
    .block_timestamp   (front_block_timestamp),
    .block_replay      (front_block_replay),
    .block_skipped     (front_block_skipped),
    .block_lost        (front_block_lost),
    .bank_release      (bank_release),
    .frame_in_progress (frame_in_progress),
    .replay_active     (replay_active),
    .lost              (lost),
    .select_pending    (select_pending),
    .frame_count       (frame_count),
    .loss_count        (loss_count),
    .skip_count        (skip_count),
    .loss_cause_set    (loss_cause_set),
    .loss              (loss),
    .idle              (front_idle)
  );

  // sticky loss causes, clearable while the gated clock is stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      loss_cause <= '0;
    else
      loss_cause <= (loss_cause & ~loss_cause_clear) | loss_cause_set;
  end

  // Freeze the class windows at the frame start. The previous frame has left the
  // class split by then, because the front end waits for its last row.
  class_cfg_t frame_class_cfg [2];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_class_cfg[0] <= '0;
      frame_class_cfg[1] <= '0;
    end else if (clock_enable && !frame_in_progress) begin
      frame_class_cfg[0] <= class_cfg[0];
      frame_class_cfg[1] <= class_cfg[1];
    end
  end

  // color conversion
  logic            hsv_valid;
  pair_tag_t       hsv_tag;
  logic [1:0][7:0] hsv_hue;
  logic [1:0][7:0] hsv_sat;
  logic [1:0][7:0] hsv_val;

  hsv_converter u_hsv (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .clock_enable(unit_enable[UNIT_HSV]),
    .in_valid    (pair_valid),
    .in_tag      (pair_tag),
    .in_pixels   (pair_pixels),
    .out_valid   (hsv_valid),
    .out_tag     (hsv_tag),
    .out_hue     (hsv_hue),
    .out_sat     (hsv_sat),
    .out_val     (hsv_val),
    .idle        (hsv_idle)
  );

  // class pipelines
  logic [1:0]        frame_done_prev;
  logic [1:0]        frame_done_edge;
  logic [9:0]        labeler_regions [2];
  logic [1:0]        labeler_overflow;
  logic [15:0]       labeler_dropped_runs [2];
  logic [1:0]        class_overflow;
  logic [7:0]        frame_threshold [2];
  logic [7:0]        split_hue_centre [2];
  logic [1:0]        class_drain_live;
  region_record_t    class_drain_record [2];
  logic [7:0]        frame_hue_centre [2];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      frame_done_prev <= '1;
    else if (clock_enable)
      frame_done_prev <= frame_done;
  end

  assign frame_done_edge = frame_done & ~frame_done_prev;

  for (genvar k = 0; k < 2; k++) begin : g_class
    class_cfg_t      frozen_cfg;
    logic            split_valid;
    pair_tag_t       split_tag;
    logic [1:0][7:0] split_gray;
    pixel_color_t [1:0] split_color;
    logic            otsu_valid;
    pair_tag_t       otsu_tag;
    logic [1:0]      otsu_foreground;
    pixel_color_t [1:0] otsu_color;

    // Copy the array word before taking its field, because Icarus aborts on a field select
    // of an unpacked array word.
    assign frozen_cfg = frame_class_cfg[k];

    class_split u_split (
      .clk         (gated_clk),
      .rst_n       (rst_n),
      .clock_enable(unit_enable[UNIT_SPLIT]),
      .in_valid    (hsv_valid),
      .in_tag      (hsv_tag),
      .in_hue      (hsv_hue),
      .in_sat      (hsv_sat),
      .in_val      (hsv_val),
      .cfg         (frozen_cfg),
      .out_valid   (split_valid),
      .out_tag     (split_tag),
      .out_gray    (split_gray),
      .out_color   (split_color),
      .hue_centre  (split_hue_centre[k]),
      .idle        (split_idle[k])
    );

    histogram_otsu u_otsu (
      .clk              (gated_clk),
      .rst_n            (rst_n),
      .clock_enable     (unit_enable[UNIT_OTSU]),
      .in_valid         (split_valid),
      .in_tag           (split_tag),
      .in_gray          (split_gray),
      .in_color         (split_color),
      .default_threshold(frozen_cfg.threshold_default),
      .frame_use_default(frame_use_default),
      .out_valid        (otsu_valid),
      .out_tag          (otsu_tag),
      .out_foreground   (otsu_foreground),
      .out_color        (otsu_color),
      .threshold_in_use (threshold_in_use[k]),
      .threshold_ready  (threshold_ready[k]),
      .idle             (otsu_idle[k])
    );

    region_labeler #(.CHANNEL_INDEX(CHANNEL_INDEX), .CLASS_INDEX(k)) u_labeler (
      .clk               (gated_clk),
      .rst_n             (rst_n),
      .clock_enable      (unit_enable[UNIT_LABELER + k]),
      .in_valid          (otsu_valid),
      .in_tag            (otsu_tag),
      .in_foreground     (otsu_foreground),
      .in_color          (otsu_color),
      .frame_label       (frame_label),
      .frame_bank        (frame_bank),
      .row_done          (row_done[k]),
      .frame_done        (frame_done[k]),
      .frame_regions     (labeler_regions[k]),
      .frame_overflow    (labeler_overflow[k]),
      .frame_dropped_runs(labeler_dropped_runs[k]),
      .drain_bank        (drain_bank),
      .drain_read        (drain_read[k]),
      .drain_label       (drain_label),
      .drain_valid       (drain_valid[k]),
      .drain_live        (class_drain_live[k]),
      .drain_record      (class_drain_record[k]),
      .idle              (labeler_idle[k])
    );

    assign restart_done[k] = otsu_tag.restart;

    // Take the threshold and the hue centre with the last pair of the frame, because
    // neither the Otsu engine nor the next frame start can have replaced them before then.
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_threshold[k]  <= '0;
        frame_hue_centre[k] <= '0;
      end else if (clock_enable && otsu_valid && otsu_tag.eof && !otsu_tag.abort) begin
        frame_threshold[k]  <= threshold_in_use[k];
        frame_hue_centre[k] <= split_hue_centre[k];
      end
    end

    // results of the last labeled frame
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        region_count[k]   <= '0;
        dropped_runs[k]   <= '0;
        class_overflow[k] <= 1'b0;
        overflow_count[k] <= '0;
      end else if (clock_enable && frame_done_edge[k]) begin
        region_count[k]   <= labeler_regions[k];
        dropped_runs[k]   <= labeler_dropped_runs[k];
        class_overflow[k] <= labeler_overflow[k];
        if (labeler_overflow[k])
          overflow_count[k] <= overflow_count[k] + 1'b1;
      end
    end
  end

  // Answer the drain port with the class that was read. Only one class is read at a time,
  // so one record bus per channel reaches the result writer instead of two.
  assign drain_live   = drain_valid[1] ? class_drain_live[1] : class_drain_live[0];
  assign drain_record = drain_valid[1] ? class_drain_record[1] : class_drain_record[0];

  // block summary for the result writer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_ready <= 1'b0;
      block_info  <= '0;
    end else if (clock_enable) begin
      block_ready <= front_block_ready;
      if (front_block_ready) begin
        block_info                       <= '0;
        block_info.channel               <= 2'(CHANNEL_INDEX);
        block_info.bank                  <= front_block_bank;
        block_info.frame_number          <= front_block_frame_number;
        block_info.timestamp             <= front_block_timestamp;
        block_info.status.source_replay  <= front_block_replay;
        block_info.status.red_overflow   <= class_overflow[0];
        block_info.status.blue_overflow  <= class_overflow[1];
        block_info.status.skipped_frames <= front_block_skipped;
        block_info.status.lost_frames    <= front_block_lost;
        block_info.red_threshold         <= frame_threshold[0];
        block_info.blue_threshold        <= frame_threshold[1];
        block_info.red_hue_centre        <= frame_hue_centre[0];
        block_info.blue_hue_centre       <= frame_hue_centre[1];
        block_info.red_regions           <= region_count[0];
        block_info.blue_regions          <= region_count[1];
        block_info.red_dropped_runs      <= dropped_runs[0];
        block_info.blue_dropped_runs     <= dropped_runs[1];
      end
    end
  end

  // trace probe and overflow trigger
  logic [1:0] overflow_flag;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_flag <= '0;
      overflow      <= 1'b0;
    end else if (clock_enable) begin
      overflow_flag <= frame_done_edge & labeler_overflow;
      overflow      <= (frame_done_edge & labeler_overflow) != '0;
    end
  end

  assign probe = {pair_tag.x, pair_tag.y, !frame_label, frame_bank, overflow_flag,
                  replay_active, lost, loss, pair_tag.eof, pair_tag.eol, pair_tag.sof, pair_valid};

endmodule
