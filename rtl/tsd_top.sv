// Traffic-sign detection subsystem

module tsd_top
  import tsd_pkg::*;
(
  input  logic              sdram_clk,
  input  logic              usb_clk,
  input  logic [2:0]        cam_pclk,

  input  logic              power_on_rst_n,
  input  logic              core_rst_n,
  input  logic              sdram_rst_n,
  input  logic              usb_rst_n,
  input  logic [2:0]        cam_rst_n,

  input  logic [2:0][23:0]  cam_data,
  input  logic [2:0]        cam_vsync,
  input  logic [2:0]        cam_hsync,
  input  logic [2:0]        cam_de,
  output logic [2:0]        cam_reset_out,

  output logic [12:0]       sdram_addr,
  output logic [1:0]        sdram_ba,
  output logic              sdram_cs_n,
  output logic              sdram_ras_n,
  output logic              sdram_cas_n,
  output logic              sdram_we_n,
  output logic              sdram_cke,
  output logic [3:0]        sdram_dqm,
  output logic [31:0]       sdram_dq_out,
  output logic              sdram_dq_oe,
  input  logic [31:0]       sdram_dq_in,

  input  logic [7:0]        usb_data_in,
  output logic [7:0]        usb_data_out,
  output logic              usb_data_oe,
  input  logic              usb_rxf_n,
  input  logic              usb_txe_n,
  output logic              usb_rd_n,
  output logic              usb_wr_n,
  output logic              usb_oe_n,
  output logic              usb_siwu_n,

  input  logic              trigger_in,
  output logic              trigger_out,
  output logic              frame_done
);

  // core clock from the SDRAM clock
  logic core_clk;
  logic core_clock_ready;

  clock_divider u_core_clock (
    .clk        (sdram_clk),
    .rst_n      (core_rst_n),
    .divided_clk(core_clk),
    .ready      (core_clock_ready)
  );

  // core reset release, held until the divided clock runs
  logic core_reset_request_n;
  logic core_rst_sync_n;

  assign core_reset_request_n = core_rst_n & core_clock_ready;

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (core_reset_request_n),
    .rst_out_n(core_rst_sync_n)
  );

  // timestamp
  logic [31:0] timestamp;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n)
      timestamp <= '0;
    else
      timestamp <= timestamp + 1'b1;
  end

  // register bus
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        register_write;

  // configuration and status
  channel_cfg_t   channel_cfg [NUM_CHANNELS];
  class_cfg_t     class_cfg [NUM_CHANNELS][NUM_CLASSES];
  logic [5:0]     loss_cause_clear [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] channel_frame_active;
  logic [NUM_CHANNELS-1:0] channel_replay_active;
  logic [NUM_CHANNELS-1:0] channel_lost;
  logic [NUM_CHANNELS-1:0] channel_select_pending;
  logic [31:0]    channel_frame_count [NUM_CHANNELS];
  logic [31:0]    channel_loss_count [NUM_CHANNELS];
  logic [31:0]    channel_skip_count [NUM_CHANNELS];
  logic [5:0]     channel_loss_cause [NUM_CHANNELS];
  logic [7:0]     class_threshold [NUM_CHANNELS][NUM_CLASSES];
  logic [9:0]     class_region_count [NUM_CHANNELS][NUM_CLASSES];
  logic [15:0]    class_dropped_runs [NUM_CHANNELS][NUM_CLASSES];
  logic [31:0]    class_overflow_count [NUM_CHANNELS][NUM_CLASSES];
  logic [NUM_CHANNELS-1:0] channel_loss;
  logic [NUM_CHANNELS-1:0] channel_overflow;
  logic [31:0]    channel_probe [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] channel_hsync;

  // replay
  logic        replay_run;
  logic        replay_loop;
  logic [1:0]  replay_target;
  logic [3:0]  replay_first_slot;
  logic [3:0]  replay_last_slot;
  logic [11:0] replay_hblank;
  logic [11:0] replay_vblank;
  logic        replay_running;
  logic [1:0]  replay_channel;
  logic [3:0]  replay_slot;
  logic [15:0] replay_frames;
  bridge_word_t replay_word;
  logic [2:0]  replay_empty;
  logic [2:0]  replay_read;
  logic [2:0]  replay_underrun;
  logic [2:0][10:0] geometry_width;
  logic [2:0][10:0] geometry_height;

  // result writer
  logic [2:0]       block_ready;
  block_info_t      block_info [3];
  logic [2:0]       bank_release;
  logic [2:0]       drain_bank;
  logic [2:0][1:0]  drain_read;
  logic [2:0][8:0]  drain_label;
  logic [2:0][1:0]  drain_valid;
  logic [2:0]       drain_live;
  region_record_t   drain_record [3];
  logic [31:0]      ring_reserved;
  logic [31:0]      ring_completed;
  logic             block_written;

  // host memory port
  logic        host_request_valid;
  logic        host_request_ready;
  logic        host_request_write;
  logic [25:2] host_request_word_address;
  logic [7:0]  host_request_count_minus_one;
  logic        host_write_valid;
  logic        host_write_ready;
  logic [31:0] host_write_data;
  logic        host_read_valid;
  logic        host_read_ready;
  logic [31:0] host_read_data;
  logic        host_write_done;

  // trace
  logic        trace_arm;
  logic        trace_force;
  logic [4:0]  trace_trigger_enable;
  logic [10:0] trace_pretrigger;
  logic [31:0] trace_match_mask;
  logic [31:0] trace_match_value;
  logic [10:0] trace_read_sample;
  logic [2:0]  trace_read_word;
  logic        trace_armed;
  logic        trace_triggered;
  logic        trace_done;
  logic [10:0] trace_trigger_index;
  logic [31:0] trace_read_data;
  logic        trigger_pin;
  logic [143:0] probe;
  logic        probe_refresh;
  logic        probe_replay_read;
  logic        probe_record_write;
  logic        probe_host_access;

  // camera channels
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    channel_cfg_t cfg;
    class_cfg_t channel_class_cfg [2];
    logic [7:0]  threshold_in_use [2];
    logic [9:0]  region_count [2];
    logic [15:0] dropped_runs [2];
    logic [31:0] overflow_count [2];

    assign cfg                  = channel_cfg[c];
    assign channel_class_cfg[0] = class_cfg[c][0];
    assign channel_class_cfg[1] = class_cfg[c][1];

    channel #(.CHANNEL_INDEX(c)) u_channel (
      .clk              (core_clk),
      .rst_n            (core_rst_sync_n),
      .pclk             (cam_pclk[c]),
      .cam_rst_n        (cam_rst_n[c]),
      .cam_data         (cam_data[c]),
      .cam_vsync        (cam_vsync[c]),
      .cam_hsync        (cam_hsync[c]),
      .cam_de           (cam_de[c]),
      .replay_word      (replay_word),
      .replay_empty     (replay_empty[c]),
      .replay_read      (replay_read[c]),
      .replay_running   (replay_running && replay_channel == 2'(c)),
      .replay_underrun  (replay_underrun[c]),
      .cfg              (cfg),
      .class_cfg        (channel_class_cfg),
      .loss_cause_clear (loss_cause_clear[c]),
      .timestamp        (timestamp),
      .frame_in_progress(channel_frame_active[c]),
      .replay_active    (channel_replay_active[c]),
      .lost             (channel_lost[c]),
      .select_pending   (channel_select_pending[c]),
      .frame_count      (channel_frame_count[c]),
      .loss_count       (channel_loss_count[c]),
      .skip_count       (channel_skip_count[c]),
      .loss_cause       (channel_loss_cause[c]),
      .threshold_in_use (threshold_in_use),
      .region_count     (region_count),
      .dropped_runs     (dropped_runs),
      .overflow_count   (overflow_count),
      .loss             (channel_loss[c]),
      .overflow         (channel_overflow[c]),
      .probe            (channel_probe[c]),
      .hsync            (channel_hsync[c]),
      .block_ready      (block_ready[c]),
      .block_info       (block_info[c]),
      .bank_release     (bank_release[c]),
      .drain_bank       (drain_bank[c]),
      .drain_read       (drain_read[c]),
      .drain_label      (drain_label[c]),
      .drain_valid      (drain_valid[c]),
      .drain_live       (drain_live[c]),
      .drain_record     (drain_record[c])
    );

    for (genvar k = 0; k < NUM_CLASSES; k++) begin : g_class
      assign class_threshold[c][k]      = threshold_in_use[k];
      assign class_region_count[c][k]   = region_count[k];
      assign class_dropped_runs[c][k]   = dropped_runs[k];
      assign class_overflow_count[c][k] = overflow_count[k];
    end

    assign geometry_width[c]  = cfg.width;
    assign geometry_height[c] = cfg.height;
  end

  // SDRAM, result writer and replay
  memory_subsystem u_memory (
    .core_clk                    (core_clk),
    .core_rst_n                  (core_reset_request_n),
    .sdram_clk                   (sdram_clk),
    .sdram_rst_n                 (sdram_rst_n),
    .power_on_rst_n              (power_on_rst_n),
    .usb_clk                     (usb_clk),
    .usb_rst_n                   (usb_rst_n),
    .block_ready                 (block_ready),
    .block_info                  (block_info),
    .bank_release                (bank_release),
    .drain_bank                  (drain_bank),
    .drain_read                  (drain_read),
    .drain_label                 (drain_label),
    .drain_valid                 (drain_valid),
    .drain_live                  (drain_live),
    .drain_record                (drain_record),
    .ring_reserved               (ring_reserved),
    .ring_completed              (ring_completed),
    .block_written               (block_written),
    .replay_run                  (replay_run),
    .replay_loop                 (replay_loop),
    .replay_target               (replay_target),
    .replay_first_slot           (replay_first_slot),
    .replay_last_slot            (replay_last_slot),
    .replay_hblank               (replay_hblank),
    .replay_vblank               (replay_vblank),
    .geometry_width              (geometry_width),
    .geometry_height             (geometry_height),
    .replay_word                 (replay_word),
    .replay_empty                (replay_empty),
    .replay_read                 (replay_read),
    .replay_underrun             (replay_underrun),
    .replay_running              (replay_running),
    .replay_channel              (replay_channel),
    .replay_slot                 (replay_slot),
    .replay_frames               (replay_frames),
    .host_request_valid          (host_request_valid),
    .host_request_ready          (host_request_ready),
    .host_request_write          (host_request_write),
    .host_request_word_address   (host_request_word_address),
    .host_request_count_minus_one(host_request_count_minus_one),
    .host_write_valid            (host_write_valid),
    .host_write_ready            (host_write_ready),
    .host_write_data             (host_write_data),
    .host_read_valid             (host_read_valid),
    .host_read_ready             (host_read_ready),
    .host_read_data              (host_read_data),
    .host_write_done             (host_write_done),
    .sdram_addr                  (sdram_addr),
    .sdram_ba                    (sdram_ba),
    .sdram_cs_n                  (sdram_cs_n),
    .sdram_ras_n                 (sdram_ras_n),
    .sdram_cas_n                 (sdram_cas_n),
    .sdram_we_n                  (sdram_we_n),
    .sdram_cke                   (sdram_cke),
    .sdram_dqm                   (sdram_dqm),
    .sdram_dq_out                (sdram_dq_out),
    .sdram_dq_oe                 (sdram_dq_oe),
    .sdram_dq_in                 (sdram_dq_in),
    .probe_refresh               (probe_refresh),
    .probe_replay_read           (probe_replay_read),
    .probe_record_write          (probe_record_write),
    .probe_host_access           (probe_host_access)
  );

  // host bridge
  host_bridge u_host (
    .usb_clk                     (usb_clk),
    .usb_rst_n                   (usb_rst_n),
    .core_clk                    (core_clk),
    .core_rst_n                  (core_reset_request_n),
    .usb_data_in                 (usb_data_in),
    .usb_data_out                (usb_data_out),
    .usb_data_oe                 (usb_data_oe),
    .usb_rxf_n                   (usb_rxf_n),
    .usb_txe_n                   (usb_txe_n),
    .usb_rd_n                    (usb_rd_n),
    .usb_wr_n                    (usb_wr_n),
    .usb_oe_n                    (usb_oe_n),
    .usb_siwu_n                  (usb_siwu_n),
    .psel                        (psel),
    .penable                     (penable),
    .pwrite                      (pwrite),
    .paddr                       (paddr),
    .pwdata                      (pwdata),
    .prdata                      (prdata),
    .pready                      (pready),
    .pslverr                     (pslverr),
    .host_request_valid          (host_request_valid),
    .host_request_ready          (host_request_ready),
    .host_request_write          (host_request_write),
    .host_request_word_address   (host_request_word_address),
    .host_request_count_minus_one(host_request_count_minus_one),
    .host_write_valid            (host_write_valid),
    .host_write_ready            (host_write_ready),
    .host_write_data             (host_write_data),
    .host_read_valid             (host_read_valid),
    .host_read_ready             (host_read_ready),
    .host_read_data              (host_read_data),
    .host_write_done             (host_write_done),
    /* verilator lint_off PINCONNECTEMPTY */
    .probe_register_write        ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // registers
  register_file u_registers (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .psel                  (psel),
    .penable               (penable),
    .pwrite                (pwrite),
    .paddr                 (paddr),
    .pwdata                (pwdata),
    .prdata                (prdata),
    .pready                (pready),
    .pslverr               (pslverr),
    .register_write        (register_write),
    .timestamp             (timestamp),
    .ring_reserved         (ring_reserved),
    .ring_completed        (ring_completed),
    .camera_reset          (cam_reset_out),
    .replay_run            (replay_run),
    .replay_loop           (replay_loop),
    .replay_target         (replay_target),
    .replay_first_slot     (replay_first_slot),
    .replay_last_slot      (replay_last_slot),
    .replay_hblank         (replay_hblank),
    .replay_vblank         (replay_vblank),
    .replay_running        (replay_running),
    .replay_slot           (replay_slot),
    .replay_frames         (replay_frames),
    .trace_arm             (trace_arm),
    .trace_force           (trace_force),
    .trace_trigger_enable  (trace_trigger_enable),
    .trace_pretrigger      (trace_pretrigger),
    .trace_match_mask      (trace_match_mask),
    .trace_match_value     (trace_match_value),
    .trace_read_sample     (trace_read_sample),
    .trace_read_word       (trace_read_word),
    .trace_armed           (trace_armed),
    .trace_triggered       (trace_triggered),
    .trace_done            (trace_done),
    .trace_trigger_index   (trace_trigger_index),
    .trace_read_data       (trace_read_data),
    .channel_cfg           (channel_cfg),
    .class_cfg             (class_cfg),
    .loss_cause_clear      (loss_cause_clear),
    .channel_frame_active  (channel_frame_active),
    .channel_replay_active (channel_replay_active),
    .channel_lost          (channel_lost),
    .channel_select_pending(channel_select_pending),
    .channel_frame_count   (channel_frame_count),
    .channel_loss_count    (channel_loss_count),
    .channel_skip_count    (channel_skip_count),
    .channel_loss_cause    (channel_loss_cause),
    .class_threshold       (class_threshold),
    .class_region_count    (class_region_count),
    .class_dropped_runs    (class_dropped_runs),
    .class_overflow_count  (class_overflow_count)
  );

  // trace probe vector
  assign probe = {timestamp,
                  6'd0, channel_hsync,
                  trigger_pin, register_write, replay_running,
                  probe_host_access, probe_record_write, probe_replay_read, probe_refresh,
                  channel_probe[2], channel_probe[1], channel_probe[0]};

  trace_unit u_trace (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .probe         (probe),
    .trigger_in    (trigger_in),
    .trigger_pin   (trigger_pin),
    .loss_event    (|channel_loss),
    .overflow_event(|channel_overflow),
    .register_write(register_write),
    .arm           (trace_arm),
    .force_trigger (trace_force),
    .trigger_enable(trace_trigger_enable),
    .pretrigger    (trace_pretrigger),
    .match_mask    (trace_match_mask),
    .match_value   (trace_match_value),
    .armed         (trace_armed),
    .triggered     (trace_triggered),
    .done          (trace_done),
    .trigger_index (trace_trigger_index),
    .read_sample   (trace_read_sample),
    .read_word     (trace_read_word),
    .read_data     (trace_read_data),
    .trigger_out   (trigger_out)
  );

  // frame-done pulse, from a register so the pin never glitches
  logic [4:0] frame_done_count;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      frame_done_count <= '0;
      frame_done       <= 1'b0;
    end else begin
      if (block_written)
        frame_done_count <= 5'd16;
      else if (frame_done_count != 0)
        frame_done_count <= frame_done_count - 1'b1;
      frame_done <= block_written || frame_done_count > 5'd1;
    end
  end

endmodule
