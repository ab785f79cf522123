// Subsystem top-level testbench

`timescale 1ns / 1ps

module tb_top;

  // global registers
  localparam logic [15:0] REG_ID             = 16'h000;
  localparam logic [15:0] REG_VERSION        = 16'h004;
  localparam logic [15:0] REG_TIMESTAMP      = 16'h008;
  localparam logic [15:0] REG_RING_RESERVED  = 16'h00C;
  localparam logic [15:0] REG_RING_COMPLETED = 16'h010;
  localparam logic [15:0] REG_CAMERA_CONTROL = 16'h014;
  localparam logic [15:0] REG_RING_GEOMETRY  = 16'h018;
  localparam logic [15:0] REG_REPLAY_CONTROL = 16'h020;
  localparam logic [15:0] REG_REPLAY_TIMING  = 16'h024;
  localparam logic [15:0] REG_REPLAY_STATUS  = 16'h028;
  localparam logic [15:0] REG_TRACE_CONTROL  = 16'h040;
  localparam logic [15:0] REG_TRACE_STATUS   = 16'h044;
  localparam logic [15:0] REG_TRACE_PRETRIGGER = 16'h048;
  localparam logic [15:0] REG_TRACE_MATCH_MASK  = 16'h04C;
  localparam logic [15:0] REG_TRACE_MATCH_VALUE = 16'h050;
  localparam logic [15:0] REG_TRACE_READ_INDEX = 16'h054;
  localparam logic [15:0] REG_TRACE_READ_DATA  = 16'h058;

  // channel and class register offsets
  localparam logic [15:0] CH_CONTROL       = 16'h00;
  localparam logic [15:0] CH_STATUS        = 16'h04;
  localparam logic [15:0] CH_GEOMETRY      = 16'h08;
  localparam logic [15:0] CH_CLOCK_TIMEOUT = 16'h0C;
  localparam logic [15:0] CH_CLOCK_SETTLE  = 16'h10;
  localparam logic [15:0] CH_FRAME_COUNT   = 16'h14;
  localparam logic [15:0] CH_LOSS_COUNT    = 16'h18;
  localparam logic [15:0] CH_SKIP_COUNT    = 16'h1C;
  localparam logic [15:0] CH_LOSS_CAUSE    = 16'h20;
  localparam logic [15:0] CLASS_HUE_WINDOW     = 16'h00;
  localparam logic [15:0] CLASS_SAT_WINDOW     = 16'h04;
  localparam logic [15:0] CLASS_VAL_WINDOW     = 16'h08;
  localparam logic [15:0] CLASS_THRESHOLD      = 16'h0C;
  localparam logic [15:0] CLASS_REGION_COUNT   = 16'h10;
  localparam logic [15:0] CLASS_OVERFLOW_COUNT = 16'h14;

  localparam logic [31:0] ID_VALUE    = 32'h5453_4431;
  localparam logic [15:0] BLOCK_MAGIC = 16'h5453;

  // the block version of the previous release, whose ring rule must reject every block
  localparam logic [7:0] OLD_VERSION = 8'd1;

  // response status
  localparam logic [7:0] STATUS_DONE      = 8'd0;
  localparam logic [7:0] STATUS_BUS_ERROR = 8'd1;
  localparam logic [7:0] STATUS_TIMEOUT   = 8'd2;

  // record ring
  localparam int unsigned RING_BASE        = 32'd62_208_000;
  localparam int unsigned FRAME_SLOT_BYTES = 32'd6_220_800;
  localparam int unsigned SCRATCH_ADDRESS  = FRAME_SLOT_BYTES * 9;

  // ring geometry and block format, given by the runner from the model
  int unsigned ring_slots;
  int unsigned ring_slot_bytes;
  int          record_words;
  logic [7:0]  block_version;

  localparam int CAMERAS = 3;

  // ------------------------------------------------------------------
  // run options
  // ------------------------------------------------------------------
  string       scenario;
  string       out_name;
  int          out;
  int          errors;
  real         limit_us;
  int          clock_settle;
  int          clock_timeout;
  real         drain_us;
  int          poll_registers;
  int          hold_cameras;
  int          late_cameras;
  int          replay_channel;
  int          replay_frames;
  int          replay_hblank;
  int          replay_vblank;
  string       replay_list;
  bit          check_unknown;
  int          new_width;
  int          new_height;

  initial begin
    scenario = "basic";
    out_name = "tb_top.out";
    limit_us = 20_000.0;
    clock_settle = 500;
    clock_timeout = 0;
    drain_us = 2_500.0;
    poll_registers = 0;
    hold_cameras = 0;
    late_cameras = 0;
    replay_channel = -1;
    replay_frames = 0;
    replay_hblank = 280;
    replay_vblank = 45;
    replay_list = "";
    check_unknown = 1'b0;
    new_width = 0;
    new_height = 0;
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("out=%s", out_name));
    void'($value$plusargs("limit_us=%f", limit_us));
    void'($value$plusargs("clock_settle=%d", clock_settle));
    void'($value$plusargs("clock_timeout=%d", clock_timeout));
    void'($value$plusargs("drain_us=%f", drain_us));
    void'($value$plusargs("poll=%d", poll_registers));
    void'($value$plusargs("hold_cameras=%d", hold_cameras));
    void'($value$plusargs("late_cameras=%d", late_cameras));
    void'($value$plusargs("replay_channel=%d", replay_channel));
    void'($value$plusargs("replay_frames=%d", replay_frames));
    void'($value$plusargs("replay_hblank=%d", replay_hblank));
    void'($value$plusargs("replay_vblank=%d", replay_vblank));
    void'($value$plusargs("replay_list=%s", replay_list));
    void'($value$plusargs("new_width=%d", new_width));
    void'($value$plusargs("new_height=%d", new_height));
    if ($test$plusargs("check_unknown"))
      check_unknown = 1'b1;
    errors = 0;
    out = $fopen(out_name, "w");
    if (out == 0) begin
      $display("tb_top: cannot open %s", out_name);
      $fatal(1);
    end
    $fdisplay(out, "scenario %s", scenario);

    // Take the format from the runner, and stop without it.
    if (!$value$plusargs("ring_slots=%d", ring_slots) || !$value$plusargs("ring_slot_bytes=%d", ring_slot_bytes) ||
        !$value$plusargs("record_words=%d", record_words) || !$value$plusargs("block_version=%d", block_version)) begin
      $fdisplay(out, "error the ring geometry and block format were not given");
      $fclose(out);
      $fatal(1, "tb_top: +ring_slots, +ring_slot_bytes, +record_words and +block_version are needed");
    end
  end

  // ------------------------------------------------------------------
  // clocks and resets
  // ------------------------------------------------------------------
  logic sdram_clk = 1'b0;
  always #5.0 sdram_clk = ~sdram_clk;

  wire        usb_clk;
  wire  [2:0] cam_pclk;

  logic       core_rst_n  = 1'b1;
  logic       sdram_rst_n = 1'b1;
  logic       usb_rst_n   = 1'b1;
  logic [2:0] cam_rst_n   = 3'b111;

  // Assert every reset with a falling edge, which the asynchronous reset flops need to see.
  initial begin
    #(1.0);
    core_rst_n  = 1'b0;
    sdram_rst_n = 1'b0;
    usb_rst_n   = 1'b0;
    cam_rst_n   = 3'b000;
  end

  // ------------------------------------------------------------------
  // subsystem
  // ------------------------------------------------------------------
  logic [2:0][23:0] cam_data_pin;
  logic [2:0]       cam_vsync_pin;
  logic [2:0]       cam_hsync_pin;
  logic [2:0]       cam_de_pin;
  logic [2:0][23:0] cam_data;
  logic [2:0]       cam_vsync;
  logic [2:0]       cam_hsync;
  logic [2:0]       cam_de;
  logic [2:0]       cam_reset_out;

  logic [12:0] sdram_addr;
  logic [1:0]  sdram_ba;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic        sdram_cke;
  logic [3:0]  sdram_dqm;
  logic [31:0] sdram_dq_out;
  logic        sdram_dq_oe;
  logic [31:0] sdram_dq_in;

  logic [7:0]  usb_data_in;
  logic [7:0]  usb_data_out;
  logic        usb_data_oe;
  logic        usb_rxf_n;
  logic        usb_txe_n;
  logic        usb_rd_n;
  logic        usb_wr_n;
  logic        usb_oe_n;
  logic        usb_siwu_n;

  logic        trigger_in = 1'b0;
  logic        trigger_out;
  logic        frame_done;

  // Assert the power-on reset with the domain resets and release it with the first SDRAM release.
  logic power_on_rst_n = 1'b1;

  initial begin
    #(1.0);
    power_on_rst_n = 1'b0;
    @(posedge sdram_rst_n);
    power_on_rst_n = 1'b1;
  end

  tsd_top dut (
    .sdram_clk    (sdram_clk),
    .usb_clk      (usb_clk),
    .cam_pclk     (cam_pclk),
    .power_on_rst_n(power_on_rst_n),
    .core_rst_n   (core_rst_n),
    .sdram_rst_n  (sdram_rst_n),
    .usb_rst_n    (usb_rst_n),
    .cam_rst_n    (cam_rst_n),
    .cam_data     (cam_data),
    .cam_vsync    (cam_vsync),
    .cam_hsync    (cam_hsync),
    .cam_de       (cam_de),
    .cam_reset_out(cam_reset_out),
    .sdram_addr   (sdram_addr),
    .sdram_ba     (sdram_ba),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_cke    (sdram_cke),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq_out (sdram_dq_out),
    .sdram_dq_oe  (sdram_dq_oe),
    .sdram_dq_in  (sdram_dq_in),
    .usb_data_in  (usb_data_in),
    .usb_data_out (usb_data_out),
    .usb_data_oe  (usb_data_oe),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .usb_siwu_n   (usb_siwu_n),
    .trigger_in   (trigger_in),
    .trigger_out  (trigger_out),
    .frame_done   (frame_done)
  );

  // ------------------------------------------------------------------
  // I/O cells of the prototype top level
  // ------------------------------------------------------------------
  // The command and mask registers come up high and the rest low, as in the I/O cells.
  logic [12:0] pad_sdram_addr  = '0;
  logic [1:0]  pad_sdram_ba    = '0;
  logic        pad_sdram_cs_n  = 1'b1;
  logic        pad_sdram_ras_n = 1'b1;
  logic        pad_sdram_cas_n = 1'b1;
  logic        pad_sdram_we_n  = 1'b1;
  logic        pad_sdram_cke   = 1'b0;
  logic [3:0]  pad_sdram_dqm   = 4'hf;
  logic [31:0] pad_sdram_dq    = '0;
  logic        pad_sdram_dq_oe = 1'b0;
  logic [31:0] sdram_dq_capture = '0;
  wire  [31:0] sdram_dq;

  always @(posedge sdram_clk) begin
    pad_sdram_addr   <= sdram_addr;
    pad_sdram_ba     <= sdram_ba;
    pad_sdram_cs_n   <= sdram_cs_n;
    pad_sdram_ras_n  <= sdram_ras_n;
    pad_sdram_cas_n  <= sdram_cas_n;
    pad_sdram_we_n   <= sdram_we_n;
    pad_sdram_cke    <= sdram_cke;
    pad_sdram_dqm    <= sdram_dqm;
    pad_sdram_dq     <= sdram_dq_out;
    pad_sdram_dq_oe  <= sdram_dq_oe;
    sdram_dq_capture <= sdram_dq;
  end

  assign sdram_dq    = pad_sdram_dq_oe ? pad_sdram_dq : 32'hzzzz_zzzz;
  assign sdram_dq_in = sdram_dq_capture;

  // USB bus, flags and strobes, with the strobes idle high
  logic [7:0] pad_usb_data    = '0;
  logic       pad_usb_data_oe = 1'b0;
  logic [7:0] usb_data_capture = '0;
  logic       pad_usb_rxf_n   = 1'b1;
  logic       pad_usb_txe_n   = 1'b1;
  logic       pad_usb_rd_n    = 1'b1;
  logic       pad_usb_wr_n    = 1'b1;
  logic       pad_usb_oe_n    = 1'b1;
  logic       pad_usb_siwu_n  = 1'b1;
  wire  [7:0] usb_data;
  wire        bridge_rxf_n;
  wire        bridge_txe_n;

  always @(posedge usb_clk) begin
    pad_usb_data     <= usb_data_out;
    pad_usb_data_oe  <= usb_data_oe;
    usb_data_capture <= usb_data;
    pad_usb_rxf_n    <= bridge_rxf_n;
    pad_usb_txe_n    <= bridge_txe_n;
    pad_usb_rd_n     <= usb_rd_n;
    pad_usb_wr_n     <= usb_wr_n;
    pad_usb_oe_n     <= usb_oe_n;
    pad_usb_siwu_n   <= usb_siwu_n;
  end

  assign usb_data    = pad_usb_data_oe ? pad_usb_data : 8'hzz;
  assign usb_data_in = usb_data_capture;
  assign usb_rxf_n   = pad_usb_rxf_n;
  assign usb_txe_n   = pad_usb_txe_n;

  // ------------------------------------------------------------------
  // models
  // ------------------------------------------------------------------
  sdram_model sdram (
    .clk  (sdram_clk),
    .cke  (pad_sdram_cke),
    .cs_n (pad_sdram_cs_n),
    .ras_n(pad_sdram_ras_n),
    .cas_n(pad_sdram_cas_n),
    .we_n (pad_sdram_we_n),
    .ba   (pad_sdram_ba),
    .addr (pad_sdram_addr),
    .dqm  (pad_sdram_dqm),
    .dq   (sdram_dq)
  );

  usb_bridge_model usb (
    .clkout      (usb_clk),
    .data        (usb_data),
    .rxf_n       (bridge_rxf_n),
    .txe_n       (bridge_txe_n),
    .rd_n        (pad_usb_rd_n),
    .wr_n        (pad_usb_wr_n),
    .oe_n        (pad_usb_oe_n),
    .siwu_n      (pad_usb_siwu_n),
    .fpga_data_oe(pad_usb_data_oe)
  );

  // ------------------------------------------------------------------
  // cameras
  // ------------------------------------------------------------------
  int  camera_width  [CAMERAS];
  int  camera_height [CAMERAS];
  int  camera_frames [CAMERAS];
  real camera_period [CAMERAS];
  real camera_phase  [CAMERAS];
  bit  cameras_running = 1'b0;

  // per-camera state seen at the pins, for timing the scenario events
  int  vsync_rises     [CAMERAS];
  real vsync_rise_time [CAMERAS];
  real vsync_fall_time [CAMERAS];
  real vsync_history [$];
  int  vsync_source  [$];
  int  frame_index     [CAMERAS];
  int  line_index      [CAMERAS];
  bit  frame_open      [CAMERAS];
  int  frames_complete [CAMERAS];
  real last_pixel_time [CAMERAS];
  real frame_end_time  [CAMERAS];
  int  phase_first     [CAMERAS];

  for (genvar c = 0; c < CAMERAS; c++) begin : g_camera
    logic [23:0] data_q  = '0;
    logic        vsync_q = 1'b0;
    logic        hsync_q = 1'b0;
    logic        de_q    = 1'b0;
    bit          vsync_last = 1'b0;
    bit          armed      = 1'b0;
    bit          in_line    = 1'b0;
    int          pixel      = 0;
    real         first_time = 0.0;
    real         last_edge  = 0.0;

    // Name each model by a literal, which every simulator takes as a string parameter.
    if (c == 0) begin : g_model
      camera_model #(.NAME("camera0"), .VERBOSE(1'b0)) camera (
        .sensor_reset(cam_reset_out[c]), .pclk(cam_pclk[c]), .data(cam_data_pin[c]),
        .vsync(cam_vsync_pin[c]), .hsync(cam_hsync_pin[c]), .de(cam_de_pin[c]));
    end else if (c == 1) begin : g_model
      camera_model #(.NAME("camera1"), .VERBOSE(1'b0)) camera (
        .sensor_reset(cam_reset_out[c]), .pclk(cam_pclk[c]), .data(cam_data_pin[c]),
        .vsync(cam_vsync_pin[c]), .hsync(cam_hsync_pin[c]), .de(cam_de_pin[c]));
    end else begin : g_model
      camera_model #(.NAME("camera2"), .VERBOSE(1'b0)) camera (
        .sensor_reset(cam_reset_out[c]), .pclk(cam_pclk[c]), .data(cam_data_pin[c]),
        .vsync(cam_vsync_pin[c]), .hsync(cam_hsync_pin[c]), .de(cam_de_pin[c]));
    end

    // Take the geometry once the model has read its own options.
    initial begin
      string text;
      real   number;
      vsync_rises[c]     = 0;
      vsync_rise_time[c] = 0.0;
      vsync_fall_time[c] = 0.0;
      frame_index[c]     = -1;
      line_index[c]      = -1;
      frame_open[c]      = 1'b0;
      frames_complete[c] = 0;
      last_pixel_time[c] = 0.0;
      frame_end_time[c]  = -1.0e9;
      phase_first[c]     = 0;
      camera_phase[c]    = 0.0;
      if ($value$plusargs($sformatf("phase%0d=%%f", c), number))
        camera_phase[c] = number;
      if ($value$plusargs($sformatf("list%0d=%%s", c), text))
        g_model.camera.list_name = text;
      #(1.0);
      camera_width[c]  = g_model.camera.width;
      camera_height[c] = g_model.camera.height;
      camera_frames[c] = g_model.camera.frames;
      camera_period[c] = real'((g_model.camera.width + g_model.camera.hblank) *
                               (g_model.camera.height + g_model.camera.vblank)) * g_model.camera.period_ns;
    end

    always @(posedge cameras_running)
      g_model.camera.run();

    // Follow the frame structure at the pins and register them as the I/O cells do.
    always @(posedge cam_pclk[c]) begin
      if (cameras_running && $realtime - last_edge > 1_000.0 && frame_open[c])
        record($sformatf("lose %0d %0d clock stopped for %0.1f us in line %0d", c, frame_index[c],
                         ($realtime - last_edge) / 1000.0, line_index[c]));
      last_edge = $realtime;

      if (cam_vsync_pin[c] && !vsync_last) begin
        vsync_rises[c]++;
        vsync_rise_time[c] = $realtime;
        vsync_history.push_back($realtime);
        vsync_source.push_back(c);
        armed = 1'b1;
        if (frame_open[c])
          frame_open[c] = 1'b0;
      end
      if (!cam_vsync_pin[c] && vsync_last)
        vsync_fall_time[c] = $realtime;
      vsync_last = cam_vsync_pin[c];

      if (cam_de_pin[c]) begin
        if (!in_line) begin
          in_line = 1'b1;
          pixel   = 0;
          if (armed) begin
            armed         = 1'b0;
            frame_open[c] = 1'b1;
            frame_index[c]++;
            line_index[c] = 0;
            first_time    = $realtime;
          end else begin
            line_index[c]++;
          end
        end else begin
          pixel++;
        end
        last_pixel_time[c] = $realtime;
      end else if (in_line) begin
        in_line = 1'b0;
        if (frame_open[c] && pixel + 1 != camera_width[c])
          record($sformatf("lose %0d %0d line %0d has %0d pixels", c, frame_index[c], line_index[c],
                           pixel + 1));
        if (frame_open[c] && line_index[c] == camera_height[c] - 1) begin
          frame_open[c] = 1'b0;
          frames_complete[c]++;
          frame_end_time[c] = last_pixel_time[c];
          record($sformatf("frame %0d %0d %0.1f %0.1f %0d", c, frame_index[c], first_time,
                           last_pixel_time[c], line_index[c] + 1));
        end
      end

      data_q  <= cam_data_pin[c];
      vsync_q <= cam_vsync_pin[c];
      hsync_q <= cam_hsync_pin[c];
      de_q    <= cam_de_pin[c];
    end

    assign cam_data[c]  = data_q;
    assign cam_vsync[c] = vsync_q;
    assign cam_hsync[c] = hsync_q;
    assign cam_de[c]    = de_q;
  end

  // ------------------------------------------------------------------
  // reporting
  // ------------------------------------------------------------------
  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("tb_top: %0.3f us: error: %s", now_us(), text);
    $fdisplay(out, "error %s", text);
    $fflush(out);
  endfunction

  function automatic void note(string text);
    $display("tb_top: %0.3f us: %s", now_us(), text);
  endfunction

  function automatic void record(string text);
    $fdisplay(out, "%s", text);
    $fflush(out);
  endfunction

  function automatic void check(string name, bit passed, string detail);
    record($sformatf("check %s %s %s", name, passed ? "pass" : "fail", detail));
    if (!passed)
      fail($sformatf("check %s failed: %s", name, detail));
    else
      note($sformatf("check %s passed: %s", name, detail));
  endfunction

  // ------------------------------------------------------------------
  // host access
  // ------------------------------------------------------------------
  // Every request goes through one serving process, because Verilator copies the bridge
  // model's tasks into each call site and the sequences would take minutes to compile.
  localparam int HOST_REGISTER_WRITE = 1;
  localparam int HOST_REGISTER_READ  = 2;
  localparam int HOST_MEMORY_WRITE   = 3;
  localparam int HOST_MEMORY_READ    = 4;

  bit                 host_claimed = 1'b0;
  bit                 host_pending = 1'b0;
  int                 host_kind;
  logic [31:0]        host_address;
  int                 host_count;
  logic [255:0][31:0] host_words;
  logic [7:0]         host_status;
  bit                 host_timeout_allowed;

  // Time each request from its last byte taken by the bridge to the end of its response, as
  // the bridge time-out counts, and count the time-outs.
  int          usb_bytes_seen      = 0;
  real         usb_last_byte_ns    = 0.0;
  real         host_wait_ns        = 0.0;
  int          host_wait_kind      = 0;
  logic [31:0] host_wait_address   = '0;
  real         host_wait_at_ns     = 0.0;
  int          host_responses      = 0;
  int          timeouts_expected   = 0;
  int          timeouts_unexpected = 0;

  always @(posedge usb_clk)
    if (usb.bytes_to_fpga != usb_bytes_seen) begin
      usb_bytes_seen   = usb.bytes_to_fpga;
      usb_last_byte_ns = $realtime;
    end

  initial forever begin
    wait (host_pending);
    case (host_kind)
      HOST_REGISTER_WRITE: usb.register_write(host_address[15:0], host_words[0], host_status);
      HOST_REGISTER_READ:  usb.register_read(host_address[15:0], host_words[0], host_status);
      HOST_MEMORY_WRITE:   usb.memory_write(host_address, host_count, host_words, host_status);
      default:             usb.memory_read(host_address, host_count, host_words, host_status);
    endcase
    host_responses++;
    if ($realtime - usb_last_byte_ns > host_wait_ns) begin
      host_wait_ns      = $realtime - usb_last_byte_ns;
      host_wait_kind    = host_kind;
      host_wait_address = host_address;
      host_wait_at_ns   = $realtime;
    end

    // A time-out is an error unless the caller expects one, as in a core or SDRAM reset.
    if (host_status == STATUS_TIMEOUT && host_timeout_allowed) begin
      timeouts_expected++;
    end else if (host_status == STATUS_TIMEOUT) begin
      timeouts_unexpected++;
      fail($sformatf("request %0d to 0x%08h answered with status 2 (time-out)", host_kind, host_address));
    end
    host_pending = 1'b0;
  end

  // Keep this task short, because Verilator copies it into every call site.
  task automatic host_access(input int kind, input logic [31:0] address, input int count,
                             inout logic [255:0][31:0] words, output logic [7:0] status,
                             input bit timeout_allowed);
    while (host_claimed)
      @(posedge usb_clk);
    host_claimed = 1'b1;
    host_kind    = kind;
    host_address = address;
    host_count   = count;
    host_words   = words;
    host_timeout_allowed = timeout_allowed;
    host_pending = 1'b1;
    wait (!host_pending);
    words        = host_words;
    status       = host_status;
    host_claimed = 1'b0;
  endtask

  task automatic host_register_write(input logic [15:0] address, input logic [31:0] value,
                                     output logic [7:0] status);
    logic [255:0][31:0] words;
    words    = '0;
    words[0] = value;
    host_access(HOST_REGISTER_WRITE, 32'(address), 1, words, status, 1'b0);
  endtask

  task automatic host_register_read(input logic [15:0] address, output logic [31:0] value,
                                    output logic [7:0] status);
    logic [255:0][31:0] words;
    words = '0;
    host_access(HOST_REGISTER_READ, 32'(address), 1, words, status, 1'b0);
    value = words[0];
  endtask

  task automatic host_memory_write(input logic [31:0] address, input int count,
                                   input logic [255:0][31:0] words, output logic [7:0] status);
    logic [255:0][31:0] copy;
    copy = words;
    host_access(HOST_MEMORY_WRITE, address, count, copy, status, 1'b0);
  endtask

  task automatic host_memory_read(input logic [31:0] address, input int count,
                                  output logic [255:0][31:0] words, output logic [7:0] status);
    words = '0;
    host_access(HOST_MEMORY_READ, address, count, words, status, 1'b0);
  endtask

  // accesses that a domain reset may cut
  task automatic register_read_in_reset(input logic [15:0] address, output logic [31:0] value,
                                        output logic [7:0] status);
    logic [255:0][31:0] words;
    words = '0;
    host_access(HOST_REGISTER_READ, 32'(address), 1, words, status, 1'b1);
    value = words[0];
  endtask

  task automatic memory_read_in_reset(input logic [31:0] address, input int count,
                                      output logic [255:0][31:0] words, output logic [7:0] status);
    words = '0;
    host_access(HOST_MEMORY_READ, address, count, words, status, 1'b1);
  endtask

  function automatic logic [15:0] channel_register(int channel, logic [15:0] offset);
    return 16'h100 + 16'(channel) * 16'h100 + offset;
  endfunction

  function automatic logic [15:0] class_register(int channel, int class_index, logic [15:0] offset);
    return 16'h140 + 16'(channel) * 16'h100 + 16'(class_index) * 16'h20 + offset;
  endfunction

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] status;
    host_register_write(address, value, status);
    if (status != STATUS_DONE)
      fail($sformatf("register write 0x%03h = 0x%08h returned status %0d", address, value, status));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    host_register_read(address, value, status);
    if (status != STATUS_DONE)
      fail($sformatf("register read 0x%03h returned status %0d", address, status));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask,
                                 input logic [31:0] want, input string name);
    logic [31:0] value;
    read_register(address, value);
    check(name, (value & mask) == want,
          $sformatf("0x%03h reads 0x%08h, 0x%08h under mask 0x%08h expected", address, value, want, mask));
  endtask

  // Record a register as the runner compares it against the model.
  task automatic report_register(input string name, input int index, input logic [15:0] address);
    logic [31:0] value;
    logic [7:0]  status;
    host_register_read(address, value, status);
    if (status != STATUS_DONE)
      fail($sformatf("register read of %s %0d returned status %0d", name, index, status));
    record($sformatf("register %s %0d %08h", name, index, value));
  endtask

  task automatic configure_channel(input int channel);
    write_register(channel_register(channel, CH_CLOCK_SETTLE), 32'(clock_settle));
    if (clock_timeout != 0)
      write_register(channel_register(channel, CH_CLOCK_TIMEOUT), 32'(clock_timeout));
    write_register(channel_register(channel, CH_GEOMETRY),
                   {5'd0, 11'(camera_height[channel]), 5'd0, 11'(camera_width[channel])});
  endtask

  // Write the hue windows given as +hue_window_<channel>_<class>, once before any frame.
  task automatic write_hue_windows();
    logic [31:0] window;
    for (int c = 0; c < CAMERAS; c++)
      for (int k = 0; k < 2; k++)
        if ($value$plusargs($sformatf("hue_window_%0d_%0d=%%h", c, k), window)) begin
          write_register(class_register(c, k, CLASS_HUE_WINDOW), window);
          expect_register(class_register(c, k, CLASS_HUE_WINDOW), '1, window, "hue_window");
        end
  endtask

  task automatic configure_all();
    for (int c = 0; c < CAMERAS; c++)
      configure_channel(c);
  endtask

  // ------------------------------------------------------------------
  // record ring reader
  // ------------------------------------------------------------------
  int  ring_next      = 0;
  int  ring_phase     = 0;
  int  blocks_read    = 0;
  int  block_frame [4] = '{0, 0, 0, 0};
  bit  reader_run     = 1'b0;
  bit  reader_hold    = 1'b0;
  bit  reader_busy    = 1'b0;

  // version read from VERSION before the first block, and the blocks put to the old rule
  logic [7:0] ring_version    = '0;
  bit         ring_identified = 1'b0;
  int         old_rule_blocks = 0;
  int         old_rule_accepted = 0;

  function automatic bit ring_rule_accepts(logic [31:0] first, logic [31:0] last, int k, logic [31:0] reserved,
                                           logic [7:0] version);
    return first[31:16] == BLOCK_MAGIC && first[15:8] == version && reserved <= 32'(k) + ring_slots &&
           last == 32'(k);
  endfunction

  // Read VERSION and RING_GEOMETRY as a reader must before its first block.
  task automatic identify_ring();
    logic [31:0] value;
    read_register(REG_VERSION, value);
    check("version", value == {8'd0, block_version, 16'd0},
          $sformatf("0x%03h reads 0x%08h, block version %0d expected", REG_VERSION, value, block_version));
    ring_version    = value[23:16];
    ring_identified = 1'b1;
    read_register(REG_RING_GEOMETRY, value);
    check("ring_geometry", value == {16'(ring_slots), 16'(ring_slot_bytes)},
          $sformatf("0x%03h reads 0x%08h, %0d slots of %0d bytes expected", REG_RING_GEOMETRY, value, ring_slots,
                    ring_slot_bytes));
  endtask

  task automatic read_block(input int k);
    logic [255:0][31:0] words;
    logic [7:0]         status;
    logic [31:0]        header [8];
    logic [31:0]        reserved;
    int unsigned        address;
    int                 total;
    int                 red_count;
    int                 blue_count;
    int                 done_words;
    int                 chunk;
    bit                 header_ok;
    string              line;

    if (!ring_identified)
      fail($sformatf("block %0d read before VERSION", k));
    address = RING_BASE + (k % ring_slots) * ring_slot_bytes;
    host_memory_read(address, 8, words, status);
    if (status != STATUS_DONE) begin
      fail($sformatf("memory read of block %0d header returned status %0d", k, status));
      return;
    end
    for (int i = 0; i < 8; i++)
      header[i] = words[i];
    red_count  = int'(header[5][9:0]);
    blue_count = int'(header[5][25:16]);

    // A header of another version means that this reader does not match the design.
    header_ok = header[0][31:16] == BLOCK_MAGIC && header[0][15:8] == ring_version && red_count <= 512 &&
                blue_count <= 512;
    if (!header_ok)
      fail($sformatf("block %0d has a bad header %08h %08h, magic %04h and version %0d expected", k, header[0],
                     header[5], BLOCK_MAGIC, ring_version));

    // header, then the records in chunks of 256 words
    line  = $sformatf("block %0d %0d", ring_phase, k);
    for (int i = 0; i < 8; i++)
      line = {line, $sformatf(" %08h", header[i])};
    total = header_ok ? record_words * (red_count + blue_count) : 0;
    done_words = 0;
    while (done_words < total) begin
      chunk = (total - done_words > 256) ? 256 : total - done_words;
      host_memory_read(address + 32 + 4 * done_words, chunk, words, status);
      if (status != STATUS_DONE) begin
        fail($sformatf("memory read of block %0d records returned status %0d", k, status));
        return;
      end
      for (int i = 0; i < chunk; i++)
        line = {line, $sformatf(" %08h", words[i])};
      done_words += chunk;
    end

    // A reader of the previous version must reject the block whatever else holds.
    read_register(REG_RING_RESERVED, reserved);
    old_rule_blocks++;
    if (ring_rule_accepts(header[0], header[7], k, reserved, OLD_VERSION)) begin
      old_rule_accepted++;
      fail($sformatf("the ring rule of version %0d accepts block %0d (header word 0 %08h)", OLD_VERSION, k,
                     header[0]));
    end
    if (!header_ok)
      return;

    // check that the slot was not reused while it was read
    if (!ring_rule_accepts(header[0], header[7], k, reserved, ring_version)) begin
      record($sformatf("discard %0d %0d reserved %0d sequence %0d", ring_phase, k, reserved, header[7]));
      note($sformatf("block %0d discarded", k));
      return;
    end
    record(line);
    blocks_read++;
    block_frame[header[0][1:0]] = int'(header[1]);
    note($sformatf("block %0d: channel %0d frame %0d, %0d red and %0d blue records",
                   k, header[0][1:0], header[1], red_count, blue_count));
  endtask

  // Read every block in one serving process, which keeps a single copy of read_block in the
  // compiled model, as for the host requests.
  bit block_claimed = 1'b0;
  bit block_pending = 1'b0;
  int block_number;

  initial forever begin
    wait (block_pending);
    read_block(block_number);
    block_pending = 1'b0;
  end

  task automatic fetch_block(input int k);
    while (block_claimed)
      @(posedge usb_clk);
    block_claimed = 1'b1;
    block_number  = k;
    block_pending = 1'b1;
    wait (!block_pending);
    block_claimed = 1'b0;
  endtask

  task automatic read_new_blocks();
    logic [31:0] completed;
    read_register(REG_RING_COMPLETED, completed);
    while (32'(ring_next) < completed) begin
      fetch_block(ring_next);
      ring_next++;
    end
  endtask

  // Poll the ring until stopped, and pause between blocks while held.
  task automatic ring_reader();
    while (reader_run) begin
      if (!reader_hold) begin
        reader_busy = 1'b1;
        read_new_blocks();
        reader_busy = 1'b0;
      end
      #(20_000.0);
    end
  endtask

  task automatic hold_reader();
    reader_hold = 1'b1;
    while (reader_busy)
      #(100.0);
  endtask

  // ------------------------------------------------------------------
  // register polling during frames
  // ------------------------------------------------------------------
  bit poller_run = 1'b0;
  int polls      = 0;

  task automatic register_poller();
    logic [31:0] value;
    logic [31:0] last_timestamp;
    logic [31:0] last_frames [CAMERAS];
    last_timestamp = '0;
    for (int c = 0; c < CAMERAS; c++)
      last_frames[c] = '0;
    while (poller_run) begin
      read_register(REG_ID, value);
      if (value != ID_VALUE)
        fail($sformatf("ID reads 0x%08h while polling", value));
      read_register(REG_TIMESTAMP, value);
      if (polls > 0 && value - last_timestamp > 32'h8000_0000)
        fail($sformatf("TIMESTAMP went back from %0d to %0d", last_timestamp, value));
      last_timestamp = value;
      for (int c = 0; c < CAMERAS; c++) begin
        read_register(channel_register(c, CH_FRAME_COUNT), value);
        if (value < last_frames[c])
          fail($sformatf("FRAME_COUNT of channel %0d went back from %0d to %0d", c, last_frames[c], value));
        last_frames[c] = value;
        read_register(channel_register(c, CH_STATUS), value);
      end
      polls++;
      #($urandom_range(20_000, 2_000) * 1.0);
    end
  endtask

  // ------------------------------------------------------------------
  // frame-done pulses
  // ------------------------------------------------------------------
  int  frame_done_count = 0;
  logic frame_done_last = 1'b0;

  always @(posedge sdram_clk) begin
    frame_done_last <= frame_done;
    if (frame_done && !frame_done_last) begin
      record($sformatf("frame_done %0d %0.1f", frame_done_count, $realtime));
      frame_done_count++;
    end
  end

  // ------------------------------------------------------------------
  // probes inside the RTL
  // ------------------------------------------------------------------
  // The names exist only in the RTL, so the runner defines RTL_PROBES for the Verilator build of
  // the RTL alone. A scenario that needs a probe fails when its value lines are missing.
  localparam real DRAIN_GAP_NS = 100_000.0;

  int  drain_starts       = 0;
  real drain_start_ns     = -1.0;
  real drain_read_last_ns = -1.0e9;
  bit  resets_released    = 1'b0;

`ifdef RTL_PROBES
  // Take a drain read after a quiet gap as the start of a drain, at the edge that takes it.
  always @(posedge dut.u_memory.u_result_writer.clk)
    if (|dut.u_memory.u_result_writer.drain_read) begin
      if ($realtime - drain_read_last_ns > DRAIN_GAP_NS) begin
        drain_start_ns = $realtime;
        record($sformatf("value drain_start_%0d %0.1f", drain_starts, $realtime));
        drain_starts++;
      end
      drain_read_last_ns = $realtime;
    end

  for (genvar c = 0; c < CAMERAS; c++) begin : g_probe
    int bridge_peak = 0;

    // line bridge level on its read side
    always @(posedge dut.g_channel[c].u_channel.u_bridge.clk)
      if (int'(dut.g_channel[c].u_channel.u_bridge.unused_rd_count) > bridge_peak)
        bridge_peak = int'(dut.g_channel[c].u_channel.u_bridge.unused_rd_count);

    // cycles with a merge bypass term true, counted on enabled edges only
    for (genvar k = 0; k < 2; k++) begin : g_class
      longint new_hits  = 0;
      longint held_hits = 0;
      always @(posedge dut.g_channel[c].u_channel.g_class[k].u_labeler.clk)
        if (dut.g_channel[c].u_channel.g_class[k].u_labeler.clock_enable) begin
          if (dut.g_channel[c].u_channel.g_class[k].u_labeler.d_new_hit)
            new_hits++;
          if (dut.g_channel[c].u_channel.g_class[k].u_labeler.held_hit)
            held_hits++;
        end
    end
  end

  function automatic string probe_line(int c);
    case (c)
      0: return $sformatf("%0d %0d %0d %0d %0d", g_probe[0].bridge_peak, g_probe[0].g_class[0].new_hits,
                          g_probe[0].g_class[0].held_hits, g_probe[0].g_class[1].new_hits,
                          g_probe[0].g_class[1].held_hits);
      1: return $sformatf("%0d %0d %0d %0d %0d", g_probe[1].bridge_peak, g_probe[1].g_class[0].new_hits,
                          g_probe[1].g_class[0].held_hits, g_probe[1].g_class[1].new_hits,
                          g_probe[1].g_class[1].held_hits);
      default: return $sformatf("%0d %0d %0d %0d %0d", g_probe[2].bridge_peak, g_probe[2].g_class[0].new_hits,
                                g_probe[2].g_class[0].held_hits, g_probe[2].g_class[1].new_hits,
                                g_probe[2].g_class[1].held_hits);
    endcase
  endfunction

  // record sink outputs against their definition
  localparam int SINK_ENTRY_BITS = tsd_pkg::RING_ENTRY_BITS;
  localparam int SINK_SHOWN      = 5;

  longint sink_cycles           = 0;
  longint sink_valid_cycles     = 0;
  longint sink_valid_mismatches = 0;
  longint sink_data_mismatches  = 0;

  // Sample at the falling edge, half a cycle away from the rising edge whose nonblocking
  // updates set these registers, so no value is read while the edge is being applied.
  always @(negedge dut.u_memory.u_record_sink.clk)
    if (dut.u_memory.u_record_sink.rst_n === 1'b1) begin : sink_sample
      logic                       in_burst;
      logic [SINK_ENTRY_BITS-1:0] head;
      logic                       head_valid;
      logic [3:0]                 word_index;
      logic                       burst_start;
      logic                       valid_read;
      logic [31:0]                data_read;
      logic                       valid_expected;
      logic [31:0]                data_expected;

      // take the sink's registers
      in_burst    = dut.u_memory.u_record_sink.state == dut.u_memory.u_record_sink.REQUEST ||
                    dut.u_memory.u_record_sink.state == dut.u_memory.u_record_sink.STREAM;
      head        = dut.u_memory.u_record_sink.staged[dut.u_memory.u_record_sink.current];
      head_valid  = dut.u_memory.u_record_sink.staged_valid[dut.u_memory.u_record_sink.current];
      word_index  = dut.u_memory.u_record_sink.word_index;
      burst_start = dut.u_memory.u_record_sink.burst_start;
      valid_read  = dut.u_memory.u_record_sink.write_valid;
      data_read   = dut.u_memory.u_record_sink.write_data;

      // form the expected outputs
      valid_expected = in_burst && head_valid &&
                       (word_index != 0 || burst_start || (!head[SINK_ENTRY_BITS-1] && !head[SINK_ENTRY_BITS-2]));
      data_expected  = head[32 * word_index +: 32];

      // compare and count
      sink_cycles++;
      if (valid_read === 1'b1)
        sink_valid_cycles++;
      if (valid_read !== valid_expected) begin
        sink_valid_mismatches++;
        if (sink_valid_mismatches <= SINK_SHOWN)
          fail($sformatf("sink check write_valid at %0.1f ns: %b read, %b expected", $realtime, valid_read,
                         valid_expected));
      end
      if (data_read !== data_expected) begin
        sink_data_mismatches++;
        if (sink_data_mismatches <= SINK_SHOWN)
          fail($sformatf("sink check write_data at %0.1f ns: %08h read, %08h expected (word %0d)", $realtime,
                         data_read, data_expected, word_index));
      end
    end

  // client resets in front of the SDRAM controller
  localparam int CLIENT_REPLAY = 0;
  localparam int CLIENT_RECORD = 1;
  localparam int CLIENT_SHOWN  = 5;

  real        sdram_rise_ns     = -1.0;
  logic [2:0] client_request    = '0;
  logic [2:0] client_write      = '0;
  int         client_resets [2] = '{0, 0};
  int         client_off_edge   = 0;
  int         client_busy       = 0;

  always @(posedge sdram_clk)
    sdram_rise_ns = $realtime;

  // Outside an SDRAM-domain reset these inputs change only at rising edges, so the values at the
  // falling edge are those that the next rising edge samples.
  always @(negedge sdram_clk) begin
    client_request = dut.u_memory.u_sdram_controller.request_valid;
    client_write   = dut.u_memory.u_sdram_controller.write_valid;
  end

  // A client reset must fall in the time step of a rising edge, with the client's request and
  // write flags low at the controller just before that edge.
  function automatic void client_reset_asserted(int client, string name);
    bit on_edge;
    bit quiet;
    if (!resets_released || dut.u_memory.sdram_domain_rst_n !== 1'b1)
      return;
    on_edge = sdram_clk === 1'b1 && $realtime == sdram_rise_ns;
    quiet   = client_request[client] === 1'b0 && client_write[client] === 1'b0;
    client_resets[client]++;
    if (!on_edge) begin
      client_off_edge++;
      if (client_off_edge <= CLIENT_SHOWN)
        fail($sformatf("%s reset asserted at %0.3f ns, %0.3f ns after the last rising sdram_clk edge", name,
                       $realtime, $realtime - sdram_rise_ns));
    end
    if (!quiet) begin
      client_busy++;
      if (client_busy <= CLIENT_SHOWN)
        fail($sformatf("%s reset asserted at %0.3f ns with request_valid %b and write_valid %b at the controller",
                       name, $realtime, client_request[client], client_write[client]));
    end
  endfunction

  always @(negedge dut.u_memory.record_reset_n)
    client_reset_asserted(CLIENT_RECORD, "record sink");

  always @(negedge dut.u_memory.replay_reset_n)
    client_reset_asserted(CLIENT_REPLAY, "replay reader");
`endif

  // Report per channel the line bridge peak and the bypass counts (red d_new_hit, red held_hit,
  // blue d_new_hit, blue held_hit), then the record sink and client reset checks.
  function automatic void report_probes();
`ifdef RTL_PROBES
    for (int c = 0; c < CAMERAS; c++) begin
      record($sformatf("value probe_%0d %s", c, probe_line(c)));
      note($sformatf("channel %0d: line bridge peak, then red and blue d_new_hit and held_hit: %s", c,
                     probe_line(c)));
    end
    record($sformatf("value drain_starts %0d", drain_starts));

    // report the sink checks, and fail when they never ran
    record($sformatf("value sink_checks %0d %0d %0d %0d", sink_cycles, sink_valid_cycles, sink_valid_mismatches,
                     sink_data_mismatches));
    note($sformatf("record sink: %0d cycles checked, write_valid high in %0d, mismatches %0d write_valid, %0d write_data",
                   sink_cycles, sink_valid_cycles, sink_valid_mismatches, sink_data_mismatches));
    if (sink_cycles == 0)
      fail("record sink checks ran in no cycle");

    // report the client reset checks, which the runner needs in a run with a core reset or replay
    record($sformatf("value client_resets %0d %0d %0d %0d", client_resets[CLIENT_RECORD],
                     client_resets[CLIENT_REPLAY], client_off_edge, client_busy));
    note($sformatf("client resets: %0d record sink and %0d replay reader assertions checked, %0d between edges, %0d with the client busy",
                   client_resets[CLIENT_RECORD], client_resets[CLIENT_REPLAY], client_off_edge, client_busy));
`endif
  endfunction

  // ------------------------------------------------------------------
  // unknown control outputs after reset
  // ------------------------------------------------------------------
  localparam int OUTPUT_GROUPS = 12;

  int unknown_reports = 0;
  bit sdram_checked   = 1'b0;
  bit usb_checked     = 1'b0;
  bit core_checked    = 1'b0;
  bit output_unknown [OUTPUT_GROUPS];

  function automatic string output_name(int group);
    case (group)
      0:  return "sdram_addr and sdram_ba";
      1:  return "sdram command";
      2:  return "sdram_cke";
      3:  return "sdram_dqm";
      4:  return "sdram_dq_oe";
      5:  return "sdram_dq_out while enabled";
      6:  return "cam_reset_out";
      7:  return "trigger_out";
      8:  return "frame_done";
      9:  return "usb_data_oe";
      10: return "usb strobes";
      default: return "usb_data_out while enabled";
    endcase
  endfunction

  // Report each output when it turns unknown and when it is known again, and count samples.
  function automatic void sample_output(int group, bit unknown);
    if (unknown)
      unknown_reports++;
    if (unknown != output_unknown[group]) begin
      output_unknown[group] = unknown;
      if (unknown)
        fail($sformatf("control output %s is unknown from %0.1f ns", output_name(group), $realtime));
      else
        note($sformatf("control output %s is known again from %0.1f ns", output_name(group), $realtime));
    end
  endfunction

  // Use a reduction, because $isunknown gives false results on some simulators.
  function automatic bit unknown(logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  // Sample a nanosecond after the falling edge, when the events of that edge have settled.
  always @(negedge sdram_clk) begin
    #(1.0);
    if (check_unknown && sdram_checked) begin
      sample_output(0, unknown({sdram_addr, sdram_ba}));
      sample_output(1, unknown({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n}));
      sample_output(2, unknown(sdram_cke));
      sample_output(3, unknown(sdram_dqm));
      sample_output(4, unknown(sdram_dq_oe));
      sample_output(5, sdram_dq_oe === 1'b1 && unknown(sdram_dq_out));
    end
    if (check_unknown && core_checked) begin
      sample_output(6, unknown(cam_reset_out));
      sample_output(7, unknown(trigger_out));
      sample_output(8, unknown(frame_done));
    end
  end

  always @(negedge usb_clk) begin
    #(1.0);
    if (check_unknown && usb_checked) begin
      sample_output(9, unknown(usb_data_oe));
      sample_output(10, unknown({usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n}));
      sample_output(11, usb_data_oe === 1'b1 && unknown(usb_data_out));
    end
  end

  // ------------------------------------------------------------------
  // sequences
  // ------------------------------------------------------------------
  task automatic release_resets();
    #(200.0);
    sdram_rst_n = 1'b1;
    usb_rst_n   = 1'b1;
    core_rst_n  = 1'b1;
    cam_rst_n   = 3'b111;
    resets_released = 1'b1;
    note("resets released");
  endtask

  task automatic start_reader();
    reader_run  = 1'b1;
    reader_hold = 1'b0;
    fork
      ring_reader();
    join_none
  endtask

  task automatic stop_reader();
    reader_run = 1'b0;
    hold_reader();
    reader_hold = 1'b0;
  endtask

  // Poll instead of waiting on array words, because such a wait inside an automatic task
  // crashes Icarus when the word changes.
  task automatic wait_frames_sent();
    for (int c = 0; c < CAMERAS; c++)
      while (!hold_cameras[c] && frames_complete[c] < camera_frames[c])
        #(1_000.0);
    note("every camera has sent its frames");
  endtask

  // Read the rest of the ring once the last blocks are past their deadline.
  task automatic finish_phase(input int phase);
    #(drain_us * 1000.0);
    stop_reader();
    read_new_blocks();
    for (int c = 0; c < CAMERAS; c++)
      record($sformatf("range %0d %0d %0d %0d", phase, c, phase_first[c], frames_complete[c]));
  endtask

  task automatic report_registers();
    report_register("RING_RESERVED", 0, REG_RING_RESERVED);
    report_register("RING_COMPLETED", 0, REG_RING_COMPLETED);
    report_register("CAMERA_CONTROL", 0, REG_CAMERA_CONTROL);
    for (int c = 0; c < CAMERAS; c++) begin
      report_register("CH_STATUS", c, channel_register(c, CH_STATUS));
      report_register("FRAME_COUNT", c, channel_register(c, CH_FRAME_COUNT));
      report_register("LOSS_COUNT", c, channel_register(c, CH_LOSS_COUNT));
      report_register("SKIP_COUNT", c, channel_register(c, CH_SKIP_COUNT));
      report_register("LOSS_CAUSE", c, channel_register(c, CH_LOSS_CAUSE));
      for (int k = 0; k < 2; k++) begin
        report_register("THRESHOLD", 2 * c + k, class_register(c, k, CLASS_THRESHOLD));
        report_register("REGION_COUNT", 2 * c + k, class_register(c, k, CLASS_REGION_COUNT));
        report_register("OVERFLOW_COUNT", 2 * c + k, class_register(c, k, CLASS_OVERFLOW_COUNT));
      end
    end
  endtask

  task automatic finish_run();
    poller_run = 1'b0;
    report_registers();
    if (check_unknown)
      check("unknown_outputs", unknown_reports == 0,
            $sformatf("%0d unknown control output samples after reset", unknown_reports));
    check("sdram_model", sdram.error_count == 0, $sformatf("%0d SDRAM model errors", sdram.error_count));
    check("usb_bridge_model", usb.errors == 0, $sformatf("%0d bridge model errors", usb.errors));
    check("old_version_rule", old_rule_blocks > 0 && old_rule_accepted == 0,
          $sformatf("%0d of %0d blocks rejected by the ring rule of version %0d", old_rule_blocks - old_rule_accepted,
                    old_rule_blocks, OLD_VERSION));
    report_probes();
    record($sformatf("value host_timeouts %0d %0d", timeouts_unexpected, timeouts_expected));
    record($sformatf("value host_wait %0.3f %0d 0x%08h %0.1f %0d", host_wait_ns / 1000.0, host_wait_kind,
                     host_wait_address, host_wait_at_ns, host_responses));
    record($sformatf("value polls %0d", polls));
    record($sformatf("done errors %0d", errors));
    note($sformatf("finished with %0d errors", errors));
    $fclose(out);
    $finish;
  endtask

  // Allow this long after a clock start, a clock restart or a reset release before the next
  // vsync edge, for the synchronizers, CLOCK_SETTLE and the register writes that follow.
  localparam real SETTLE_MARGIN_US = 60.0;

  function automatic bit vsync_quiet(int camera, real from_ns, real to_ns);
    for (int i = 0; i < vsync_history.size(); i++)
      if (vsync_source[i] == camera && vsync_history[i] >= from_ns && vsync_history[i] <= to_ns)
        return 1'b0;
    return 1'b1;
  endfunction

  // Hold the sensors in reset while their clocks settle, then release them a phase apart.
  task automatic start_cameras();
    logic [31:0] held;
    real         started;
    held = 32'h7;
    write_register(REG_CAMERA_CONTROL, held);
    cameras_running = 1'b1;
    #(SETTLE_MARGIN_US * 1000.0);
    started = $realtime;
    for (int c = 0; c < CAMERAS; c++) begin
      if (started + camera_phase[c] * camera_period[c] > $realtime)
        #(started + camera_phase[c] * camera_period[c] - $realtime);
      if (hold_cameras[c] || late_cameras[c])
        continue;
      held[c] = 1'b0;
      write_register(REG_CAMERA_CONTROL, held);
      note($sformatf("camera %0d started", c));
    end
  endtask

  // ------------------------------------------------------------------
  // domain resets
  // ------------------------------------------------------------------
  localparam real DRAIN_US = 150.0;

  logic [255:0][31:0] scratch_pattern;

  function automatic bit frame_near_end(int camera);
    return frame_open[camera] && line_index[camera] >= camera_height[camera] - 2;
  endfunction

  // Tell whether no block is in progress, every camera being past its drain time and away
  // from the end of a frame.
  function automatic bit blocks_quiet(int except);
    for (int c = 0; c < CAMERAS; c++) begin
      if (c == except)
        continue;
      if ($realtime - frame_end_time[c] < DRAIN_US * 1000.0 || frame_near_end(c))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Every vsync is low, has been for a while, and its next pulse is beyond the settle margin.
  function automatic bit vsync_far();
    real next_edge;
    for (int c = 0; c < CAMERAS; c++) begin
      next_edge = vsync_rise_time[c] + camera_period[c];
      if (next_edge - $realtime < (SETTLE_MARGIN_US + 20.0) * 1000.0 || cam_vsync_pin[c] ||
          $realtime - vsync_fall_time[c] < 5_000.0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int frames_sent_total();
    int total;
    total = 0;
    for (int c = 0; c < CAMERAS; c++)
      total += frames_complete[c] - phase_first[c];
    return total;
  endfunction

  // pads show a READ command
  function automatic bit sdram_read_command();
    return !pad_sdram_cs_n && pad_sdram_ras_n && !pad_sdram_cas_n && pad_sdram_we_n;
  endfunction

  // The SDRAM model keeps every timing check on, refresh included, through these resets.
  // The restart limit is the specification's 68 cycles from the release to the first ACTIVE,
  // plus the pad register.
  localparam int SDRAM_RESTART_CYCLES = 69;
  localparam int SDRAM_RESTART_WINDOW = 1_000;

  bit sdram_reset_hold = 1'b0;

  // Hold the SDRAM-domain reset for the given cycles and while sdram_reset_hold is set.
  task automatic sdram_reset_pulse(input int cycles);
    @(negedge sdram_clk);
    sdram_rst_n = 1'b0;
    repeat (cycles) @(negedge sdram_clk);
    while (sdram_reset_hold)
      @(negedge sdram_clk);
    sdram_rst_n = 1'b1;
  endtask

  // Follow the SDRAM pads from the release up to the first ACTIVE. The first command must close
  // every bank, the catch-up refreshes follow, the mode register is not set again, and a waiting
  // access opens its row within the restart limit.
  task automatic sdram_reinitialized(input string name, input bit access_waiting);
    logic [3:0] command;
    int         first_cycle;
    int         active_cycle;
    int         refreshes;
    int         modes;
    bit         precharge_all;
    first_cycle   = -1;
    active_cycle  = -1;
    refreshes     = 0;
    modes         = 0;
    precharge_all = 1'b0;
    for (int cycle = 1; cycle <= SDRAM_RESTART_WINDOW && active_cycle < 0; cycle++) begin
      @(negedge sdram_clk);
      command = {pad_sdram_cs_n, pad_sdram_ras_n, pad_sdram_cas_n, pad_sdram_we_n};
      if (pad_sdram_cs_n !== 1'b0 || command == 4'b0111)
        continue;
      if (first_cycle < 0) begin
        first_cycle   = cycle;
        precharge_all = command == 4'b0010 && pad_sdram_addr[10] === 1'b1;
      end
      if (command == 4'b0001)
        refreshes++;
      if (command == 4'b0000)
        modes++;
      if (command == 4'b0011)
        active_cycle = cycle;
    end
    note($sformatf("SDRAM restart: first command in cycle %0d, %0d refreshes, first ACTIVE in cycle %0d",
                   first_cycle, refreshes, active_cycle));
    check({name, "_precharge"}, first_cycle > 0 && precharge_all,
          $sformatf("first command after the release in cycle %0d, PRECHARGE ALL %0d", first_cycle,
                    precharge_all));
    check({name, "_refresh"}, refreshes >= 8,
          $sformatf("%0d refreshes before the first ACTIVE, 8 catch-up refreshes expected", refreshes));
    check({name, "_mode"}, modes == 0,
          $sformatf("mode register set %0d times after the release", modes));
    if (access_waiting)
      check({name, "_access"}, active_cycle > 0 && active_cycle <= SDRAM_RESTART_CYCLES,
            $sformatf("waiting access opens its row at the pads in cycle %0d, %0d allowed",
                      active_cycle, SDRAM_RESTART_CYCLES));
  endtask

  task automatic core_reset_event();
    logic [31:0] value;
    logic [7:0]  status;
    real         released;
    int          camera_in_frame;

    // Reset inside a frame of one camera when every other block is written and read.
    hold_reader();
    camera_in_frame = -1;
    while (camera_in_frame < 0) begin
      read_new_blocks();
      for (int c = 0; c < CAMERAS; c++)
        if (frames_complete[0] >= 2 && frames_complete[1] >= 2 && frames_complete[2] >= 2 &&
            frame_open[c] && line_index[c] >= 2 && line_index[c] <= camera_height[c] - 3 &&
            blocks_quiet(c) && ring_next == frames_sent_total())
          camera_in_frame = c;
      if (camera_in_frame < 0)
        #(2_000.0);
    end
    core_rst_n = 1'b0;
    record($sformatf("event core_reset %0.1f camera %0d frame %0d", $realtime, camera_in_frame,
                     frame_index[camera_in_frame]));
    note($sformatf("core reset asserted in frame %0d of camera %0d", frame_index[camera_in_frame],
                   camera_in_frame));
    for (int c = 0; c < CAMERAS; c++)
      record($sformatf("range 0 %0d 0 %0d", c, frames_complete[c]));

    // registers time out while the core is in reset
    register_read_in_reset(REG_ID, value, status);
    check("core_reset_read", status == STATUS_TIMEOUT,
          $sformatf("register read in core reset returned status %0d, %0d expected", status, STATUS_TIMEOUT));

    // release away from every vsync edge, then access a register at once
    while (!vsync_far())
      #(2_000.0);
    @(negedge sdram_clk);
    core_rst_n = 1'b1;
    released = $realtime;
    record($sformatf("event core_release %0.1f", $realtime));
    for (int c = 0; c < CAMERAS; c++)
      phase_first[c] = vsync_rises[c];
    host_register_read(channel_register(0, CH_GEOMETRY), value, status);
    check("core_reset_first_access", status == STATUS_DONE && value == 32'h0438_0780,
          $sformatf("GEOMETRY read right after the core reset: status %0d value 0x%08h", status, value));
    ring_phase = 1;
    ring_next  = 0;
    expect_register(REG_RING_COMPLETED, 32'hffff_ffff, 32'd0, "core_reset_ring");
    configure_all();
    check("core_reset_configured", $realtime - released < SETTLE_MARGIN_US * 1000.0,
          $sformatf("registers written again %0.1f us after the release", ($realtime - released) / 1000.0));
    #(SETTLE_MARGIN_US * 1000.0 - ($realtime - released));
    for (int c = 0; c < CAMERAS; c++)
      check("core_reset_window", vsync_quiet(c, released, $realtime),
            $sformatf("camera %0d has no vsync edge within %0.0f us of the release, restarts at frame %0d",
                      c, SETTLE_MARGIN_US, phase_first[c]));
    reader_hold = 1'b0;
  endtask

  task automatic camera_reset_event(input int camera);
    logic [31:0] value;
    logic [7:0]  status;
    real         asserted;
    int          lost;

    while (!(frame_index[camera] >= phase_first[camera] + 1 && frame_open[camera] && line_index[camera] == 6))
      #(200.0);
    lost = frame_index[camera];
    @(negedge cam_pclk[camera]);
    asserted = $realtime;
    cam_rst_n[camera] = 1'b0;
    #(1_000.0);
    @(negedge cam_pclk[camera]);
    cam_rst_n[camera] = 1'b1;
    host_register_read(channel_register(camera, CH_STATUS), value, status);
    check("camera_reset_first_access", status == STATUS_DONE,
          $sformatf("CH_STATUS read right after the camera reset: status %0d value 0x%08h", status, value));
    record($sformatf("lose %0d %0d camera reset", camera, lost));
    note($sformatf("camera %0d reset in frame %0d", camera, lost));
    #(SETTLE_MARGIN_US * 1000.0);
    check("camera_reset_window", vsync_quiet(camera, asserted, $realtime),
          $sformatf("camera %0d has no vsync edge around its reset", camera));
  endtask

  // Write a block of words through the host port and read it back.
  task automatic memory_check(input string name, input int unsigned address, input int count);
    logic [255:0][31:0] words;
    logic [255:0][31:0] back;
    logic [7:0]         status;
    int                 wrong;
    int                 first_wrong;
    for (int i = 0; i < count; i++)
      words[i] = $urandom();
    host_memory_write(address, count, words, status);
    if (status != STATUS_DONE) begin
      check(name, 1'b0, $sformatf("memory write of %0d words returned status %0d", count, status));
      return;
    end
    host_memory_read(address, count, back, status);
    wrong = 0;
    first_wrong = -1;
    for (int i = 0; i < count; i++)
      if (back[i] != words[i]) begin
        if (first_wrong < 0)
          first_wrong = i;
        wrong++;
      end
    check(name, status == STATUS_DONE && wrong == 0,
          $sformatf("%0d words at 0x%08h written and read back with status %0d, %0d differ from word %0d",
                    count, address, status, wrong, first_wrong));
  endtask

  // A write cut by a USB reset must leave memory and registers as they were.
  task automatic usb_reset_event();
    logic [255:0][31:0] words;
    logic [31:0]        value;
    logic [7:0]         status;
    logic [63:0]        header;
    int                 consumed;
    int                 wrong;

    hold_reader();
    for (int i = 0; i < 64; i++)
      scratch_pattern[i] = {8'(i), 8'hC3, 8'(i * 7), 8'h5A};
    host_memory_write(SCRATCH_ADDRESS, 64, scratch_pattern, status);
    check("usb_reset_prefill", status == STATUS_DONE, $sformatf("memory write status %0d", status));
    host_memory_read(SCRATCH_ADDRESS, 64, words, status);
    wrong = 0;
    for (int i = 0; i < 64; i++)
      if (words[i] != scratch_pattern[i])
        wrong++;
    check("usb_reset_prefill_read", status == STATUS_DONE && wrong == 0,
          $sformatf("64 words written before the cut write read back with status %0d, %0d differ",
                    status, wrong));
    scratch_pattern = words;

    // Payload words look like a register write of CAMERA_CONTROL = 7 with sequence 0x5A.
    consumed = usb.bytes_to_fpga;
    header = {8'd63, SCRATCH_ADDRESS[31:24], SCRATCH_ADDRESS[23:16], SCRATCH_ADDRESS[15:8],
              SCRATCH_ADDRESS[7:0], 8'hA5, 8'h03, 8'h7E};
    usb.send_raw(header, 8);
    for (int i = 0; i < 32; i++)
      usb.send_raw(64'h0000_0007_0014_5A01, 8);
    while (usb.bytes_to_fpga < consumed + 100)
      @(posedge usb_clk);
    @(negedge usb_clk);
    usb_rst_n = 1'b0;
    note($sformatf("USB reset after %0d of 264 bytes", usb.bytes_to_fpga - consumed));
    repeat (8) @(negedge usb_clk);
    usb_rst_n = 1'b1;
    host_register_read(REG_CAMERA_CONTROL, value, status);
    record($sformatf("event usb_reset %0.1f after %0d bytes", $realtime, usb.bytes_to_fpga - consumed));
    check("usb_reset_first_access", status == STATUS_DONE && value == 32'd0,
          $sformatf("CAMERA_CONTROL read right after the USB reset: status %0d value 0x%08h", status, value));
    check("usb_reset_camera_pins", cam_reset_out == 3'b000,
          $sformatf("cam_reset_out is %b", cam_reset_out));
    for (int c = 0; c < CAMERAS; c++) begin
      expect_register(channel_register(c, CH_GEOMETRY), 32'hffff_ffff,
                      {5'd0, 11'(camera_height[c]), 5'd0, 11'(camera_width[c])}, "usb_reset_geometry");
      expect_register(channel_register(c, CH_CLOCK_SETTLE), 32'hffff_ffff, 32'(clock_settle),
                      "usb_reset_settle");
    end
    host_memory_read(SCRATCH_ADDRESS, 64, words, status);
    for (int i = 0; i < 64; i++)
      if (words[i] != scratch_pattern[i])
        note($sformatf("scratch word %0d is 0x%08h, 0x%08h written before", i, words[i], scratch_pattern[i]));
    check("usb_reset_memory", status == STATUS_DONE && words[63:0] == scratch_pattern[63:0],
          $sformatf("scratch words unchanged by the cut write: status %0d", status));
    reader_hold = 1'b0;
  endtask

  task automatic sdram_reset_event();
    logic [255:0][31:0] pattern;
    logic [255:0][31:0] words;
    logic [31:0]        value;
    logic [7:0]         status;
    int                 consumed;
    bit                 read_queued;
    bit                 read_finished;
    bit                 held_in_reset;

    // fill the scratch words that must survive the resets
    hold_reader();
    read_new_blocks();
    pattern = '0;
    for (int i = 0; i < 64; i++)
      pattern[i] = {8'(i), 8'h3C, 8'(i * 5), 8'hA5};
    host_memory_write(SCRATCH_ADDRESS, 64, pattern, status);
    check("sdram_reset_prefill", status == STATUS_DONE, $sformatf("memory write status %0d", status));
    while (!blocks_quiet(-1))
      #(2_000.0);

    // Reset alone, with a register read during it and a memory read waiting at its release.
    // The request FIFO is reset with the SDRAM side and reports full meanwhile, so no request
    // can wait in it across the release. The read is therefore parked in the bridge before the
    // release, enters the FIFO as soon as its write side leaves reset and reaches the controller
    // while it restarts. The restart check counts from the release to the read's ACTIVE.
    read_queued      = 1'b0;
    read_finished    = 1'b0;
    held_in_reset    = 1'b0;
    consumed         = 0;
    sdram_reset_hold = 1'b1;
    fork
      begin
        sdram_reset_pulse(100);
        record($sformatf("event sdram_reset %0.1f", $realtime));
        check("sdram_reset_held", held_in_reset && !read_finished,
              "memory read still waiting when the SDRAM-domain reset is released");
        sdram_reinitialized("sdram_reset_restart", 1'b1);
      end
      begin
        while (sdram_rst_n !== 1'b0)
          @(negedge sdram_clk);
        host_register_read(REG_RING_COMPLETED, value, status);
        check("sdram_reset_register_access", status == STATUS_DONE && sdram_rst_n === 1'b0,
              $sformatf("RING_COMPLETED read during the SDRAM reset: status %0d", status));
        consumed    = usb.bytes_to_fpga;
        read_queued = 1'b1;
        host_memory_read(SCRATCH_ADDRESS, 64, words, status);
        read_finished = 1'b1;
        check("sdram_reset_first_access", status == STATUS_DONE && words[63:0] == pattern[63:0],
              $sformatf("memory read waiting at the SDRAM reset release: status %0d, contents kept %0d",
                        status, words[63:0] == pattern[63:0]));
      end
      begin
        while (!read_queued)
          @(posedge usb_clk);
        while (usb.bytes_to_fpga < consumed + 8)
          @(posedge usb_clk);
        repeat (40)
          @(posedge usb_clk);
        held_in_reset    = sdram_rst_n === 1'b0;
        sdram_reset_hold = 1'b0;
      end
    join

    // reset while a host read is in the SDRAM
    read_new_blocks();
    while (!blocks_quiet(-1))
      #(2_000.0);
    fork
      begin
        memory_read_in_reset(SCRATCH_ADDRESS, 256, words, status);
        check("sdram_reset_read_dropped", status == STATUS_TIMEOUT,
              $sformatf("memory read cut by the SDRAM reset returned status %0d, %0d expected",
                        status, STATUS_TIMEOUT));
      end
      begin
        do
          @(posedge sdram_clk);
        while (!sdram_read_command());
        sdram_reset_pulse(100);
        record($sformatf("event sdram_reset_read %0.1f", $realtime));
        sdram_reinitialized("sdram_reset_read_restart", 1'b0);
      end
    join
    host_memory_read(SCRATCH_ADDRESS, 8, words, status);
    check("sdram_reset_recovered", status == STATUS_DONE && words[7:0] == pattern[7:0],
          $sformatf("memory read after the SDRAM resets: status %0d, contents kept %0d", status,
                    words[7:0] == pattern[7:0]));
    reader_hold = 1'b0;
  endtask

  task automatic run_resets();
    for (int c = 0; c < CAMERAS; c++)
      phase_first[c] = 0;
    configure_all();
    start_reader();
    start_cameras();
    memory_check("memory_before_resets", SCRATCH_ADDRESS, 64);

    // pick the domains to reset, all of them unless told otherwise
    if (!$test$plusargs("no_core_reset")) begin
      core_reset_event();
      memory_check("memory_after_core_reset", SCRATCH_ADDRESS, 64);
    end
    if (!$test$plusargs("no_camera_reset")) begin
      camera_reset_event(2);
      memory_check("memory_after_camera_reset", SCRATCH_ADDRESS, 64);
    end
    if (!$test$plusargs("no_usb_reset"))
      usb_reset_event();
    if (!$test$plusargs("no_sdram_reset"))
      sdram_reset_event();
    check("resets_in_time", frames_complete[0] <= camera_frames[0] - 2 &&
          frames_complete[1] <= camera_frames[1] - 2 && frames_complete[2] <= camera_frames[2] - 2,
          $sformatf("every reset done with frames %0d %0d %0d sent", frames_complete[0], frames_complete[1],
                    frames_complete[2]));
    wait_frames_sent();
    finish_phase(ring_phase);
  endtask

  // ------------------------------------------------------------------
  // register map
  // ------------------------------------------------------------------
  // The checks are table driven, because Verilator copies the bridge model's tasks into every
  // call site and a long list of calls takes minutes to compile.
  logic [15:0] map_address [$];
  logic [31:0] map_data    [$];
  logic [31:0] map_kept    [$];
  logic [31:0] map_mask    [$];
  logic [31:0] map_reset   [$];
  logic [7:0]  map_status  [$];
  bit          map_write   [$];

  function automatic void reset_entry(logic [15:0] address, logic [31:0] mask, logic [31:0] value);
    map_address.push_back(address);
    map_mask.push_back(mask);
    map_reset.push_back(value);
  endfunction

  // A write whose read-back keeps only the writable fields, restored to the reset value after.
  function automatic void field_entry(logic [15:0] address, logic [31:0] data, logic [31:0] kept,
                                      logic [31:0] mask, logic [31:0] reset_value);
    map_address.push_back(address);
    map_data.push_back(data);
    map_kept.push_back(kept);
    map_mask.push_back(mask);
    map_reset.push_back(reset_value);
  endfunction

  function automatic void status_entry(bit write, logic [15:0] address, logic [31:0] data, logic [7:0] status);
    map_write.push_back(write);
    map_address.push_back(address);
    map_data.push_back(data);
    map_status.push_back(status);
  endfunction

  function automatic void clear_map();
    map_address.delete();
    map_data.delete();
    map_kept.delete();
    map_mask.delete();
    map_reset.delete();
    map_status.delete();
    map_write.delete();
  endfunction

  // Reset values, field widths and error responses of the interface register map.
  task automatic register_map_check();
    logic [31:0] value;
    logic [7:0]  status;
    logic [31:0] window [4];
    logic [31:0] refused [5];
    int          wrong;

    // hue of red and blue, saturation, value
    window[0] = {8'd16, 8'd16, 8'd8, 8'd240};
    window[1] = {8'd16, 8'd16, 8'd184, 8'd156};
    window[2] = {8'd0, 8'd4, 8'd255, 8'd96};
    window[3] = {8'd0, 8'd4, 8'd255, 8'd64};

    // reset values
    clear_map();
    reset_entry(REG_CAMERA_CONTROL, '1, 32'd0);
    reset_entry(REG_REPLAY_CONTROL, '1, 32'd0);
    reset_entry(REG_REPLAY_TIMING, '1, {16'd45, 16'd280});
    reset_entry(REG_RING_RESERVED, '1, 32'd0);
    reset_entry(REG_RING_COMPLETED, '1, 32'd0);
    reset_entry(REG_RING_GEOMETRY, '1, {16'(ring_slots), 16'(ring_slot_bytes)});
    reset_entry(REG_VERSION, '1, {8'd0, block_version, 16'd0});
    for (int c = 0; c < CAMERAS; c++) begin
      reset_entry(channel_register(c, CH_CONTROL), '1, 32'd1);
      reset_entry(channel_register(c, CH_GEOMETRY), '1, {16'd1080, 16'd1920});
      reset_entry(channel_register(c, CH_CLOCK_TIMEOUT), '1, 32'd5_000);
      reset_entry(channel_register(c, CH_CLOCK_SETTLE), '1, 32'd50_000);
      for (logic [15:0] offset = CH_FRAME_COUNT; offset <= CH_LOSS_CAUSE; offset += 4)
        reset_entry(channel_register(c, offset), '1, 32'd0);
      for (int k = 0; k < 2; k++) begin
        reset_entry(class_register(c, k, CLASS_HUE_WINDOW), '1, window[k]);
        reset_entry(class_register(c, k, CLASS_SAT_WINDOW), '1, window[2]);
        reset_entry(class_register(c, k, CLASS_VAL_WINDOW), '1, window[3]);
        reset_entry(class_register(c, k, CLASS_THRESHOLD), 32'h0000_00ff, 32'd64);
        reset_entry(class_register(c, k, CLASS_REGION_COUNT), '1, 32'd0);
        reset_entry(class_register(c, k, CLASS_OVERFLOW_COUNT), '1, 32'd0);
      end
    end
    wrong = 0;
    foreach (map_address[i]) begin
      read_register(map_address[i], value);
      if ((value & map_mask[i]) != map_reset[i]) begin
        wrong++;
        note($sformatf("register 0x%03h reads 0x%08h after reset, 0x%08h expected", map_address[i], value,
                       map_reset[i]));
      end
    end
    check("register_reset_values", wrong == 0,
          $sformatf("%0d of %0d registers differ from their reset values", wrong, map_address.size()));

    // fields keep only their listed bits
    clear_map();
    field_entry(REG_REPLAY_TIMING, '1, 32'h0fff_0fff, '1, {16'd45, 16'd280});
    field_entry(REG_TRACE_PRETRIGGER, '1, 32'h0000_07ff, '1, 32'd0);
    field_entry(REG_TRACE_MATCH_MASK, 32'h5a5a_c3c3, '1, '1, 32'd0);
    field_entry(REG_TRACE_MATCH_VALUE, 32'h3c3c_a5a5, '1, '1, 32'd0);
    field_entry(REG_TRACE_READ_INDEX, '1, 32'h0007_07ff, '1, 32'd0);
    for (int c = 0; c < CAMERAS; c++) begin
      field_entry(channel_register(c, CH_CLOCK_TIMEOUT), 32'hffab_cdef, 32'h00ff_ffff, '1, 32'd5_000);
      for (int k = 0; k < 2; k++) begin
        field_entry(class_register(c, k, CLASS_HUE_WINDOW), 32'h1234_5678, '1, '1, window[k]);
        field_entry(class_register(c, k, CLASS_SAT_WINDOW), 32'h8765_4321, '1, '1, window[2]);
        field_entry(class_register(c, k, CLASS_VAL_WINDOW), 32'h0f1e_2d3c, '1, '1, window[3]);
        field_entry(class_register(c, k, CLASS_THRESHOLD), 32'hffff_ff7b, 32'h0000_00ff, 32'h0000_00ff, 32'd64);
      end
    end
    wrong = 0;
    foreach (map_address[i]) begin
      write_register(map_address[i], map_data[i]);
      read_register(map_address[i], value);
      if ((value & map_mask[i]) != (map_data[i] & map_kept[i])) begin
        wrong++;
        note($sformatf("register 0x%03h reads 0x%08h after writing 0x%08h", map_address[i], value,
                       map_data[i]));
      end
      write_register(map_address[i], map_reset[i]);
    end
    check("register_fields", wrong == 0,
          $sformatf("%0d of %0d registers keep other bits than their fields", wrong, map_address.size()));

    // Read-only writes are ignored without an error, unmapped addresses and a GEOMETRY outside
    // its limits are refused.
    refused[0] = {16'd24, 16'd129};
    refused[1] = {16'd24, 16'd14};
    refused[2] = {16'd24, 16'd1922};
    refused[3] = {16'd1, 16'd128};
    refused[4] = {16'd1081, 16'd128};
    clear_map();
    status_entry(1'b1, REG_ID, 32'h0, STATUS_DONE);
    status_entry(1'b1, channel_register(1, CH_FRAME_COUNT), 32'h55, STATUS_DONE);
    status_entry(1'b1, REG_RING_GEOMETRY, 32'h0, STATUS_DONE);
    status_entry(1'b1, REG_VERSION, 32'h0, STATUS_DONE);
    status_entry(1'b0, 16'h01C, 32'h0, STATUS_BUS_ERROR);
    status_entry(1'b0, 16'h05C, 32'h0, STATUS_BUS_ERROR);
    status_entry(1'b0, channel_register(0, 16'h24), 32'h0, STATUS_BUS_ERROR);
    status_entry(1'b0, 16'h400, 32'h0, STATUS_BUS_ERROR);
    status_entry(1'b1, 16'h0FC, 32'h1, STATUS_BUS_ERROR);
    status_entry(1'b0, 16'h1000, 32'h0, STATUS_BUS_ERROR);
    foreach (refused[i])
      status_entry(1'b1, channel_register(2, CH_GEOMETRY), refused[i], STATUS_BUS_ERROR);
    wrong = 0;
    foreach (map_address[i]) begin
      if (map_write[i])
        host_register_write(map_address[i], map_data[i], status);
      else
        host_register_read(map_address[i], value, status);
      if (status != map_status[i]) begin
        wrong++;
        note($sformatf("%s of 0x%03h returned status %0d, %0d expected", map_write[i] ? "write" : "read",
                       map_address[i], status, map_status[i]));
      end
    end
    check("register_status", wrong == 0,
          $sformatf("%0d of %0d accesses returned the wrong status", wrong, map_address.size()));
    expect_register(REG_ID, '1, ID_VALUE, "read_only_kept");
    expect_register(REG_RING_GEOMETRY, '1, {16'(ring_slots), 16'(ring_slot_bytes)}, "read_only_kept");
    expect_register(REG_VERSION, '1, {8'd0, block_version, 16'd0}, "read_only_kept");
    expect_register(channel_register(1, CH_FRAME_COUNT), '1, 32'd0, "read_only_kept");
    expect_register(channel_register(2, CH_GEOMETRY), '1, {16'd1080, 16'd1920}, "geometry_kept");
  endtask

  // ------------------------------------------------------------------
  // trace
  // ------------------------------------------------------------------
  int  trigger_out_cycles = 0;
  bit  trigger_out_seen   = 1'b0;

  always @(posedge sdram_clk)
    if (trigger_out === 1'b1) begin
      trigger_out_cycles++;
      trigger_out_seen = 1'b1;
    end

  function automatic logic [31:0] sample_timestamp(logic [31:0] word3, logic [31:0] word4);
    return {word4[15:0], word3[31:16]};
  endfunction

  // Force a trigger, then check that the readout holds consecutive core cycles, oldest first.
  task automatic trace_check();
    logic [31:0] value;
    logic [31:0] word3;
    logic [31:0] word4;
    logic [31:0] previous;
    int          gaps;
    int          polls_left;
    write_register(REG_TRACE_PRETRIGGER, 32'd1024);
    write_register(REG_TRACE_CONTROL, 32'h1);
    #(50_000.0);
    trigger_out_cycles = 0;
    write_register(REG_TRACE_CONTROL, 32'h2);
    polls_left = 100;
    do begin
      read_register(REG_TRACE_STATUS, value);
      polls_left--;
    end while (!value[2] && polls_left > 0);
    check("trace_done", value[2:1] == 2'b11, $sformatf("TRACE_STATUS reads 0x%08h", value));

    gaps = 0;
    previous = '0;
    for (int sample = 0; sample < 2048; sample += 127) begin
      write_register(REG_TRACE_READ_INDEX, {13'd0, 3'd3, 5'd0, 11'(sample)});
      read_register(REG_TRACE_READ_DATA, word3);
      write_register(REG_TRACE_READ_INDEX, {13'd0, 3'd4, 5'd0, 11'(sample)});
      read_register(REG_TRACE_READ_DATA, word4);
      if (sample > 0 && sample_timestamp(word3, word4) - previous != 32'd127)
        gaps++;
      previous = sample_timestamp(word3, word4);
    end
    check("trace_timestamps", gaps == 0,
          $sformatf("%0d of 15 steps of 127 samples are not 127 core cycles apart", gaps));
    check("trigger_out", trigger_out_cycles == 32,
          $sformatf("trigger_out high for %0d SDRAM cycles, 16 core cycles expected", trigger_out_cycles));
  endtask

  // ------------------------------------------------------------------
  // frame replay
  // ------------------------------------------------------------------
  // Keep the packed bytes at module level, because Icarus crashes on the size of an automatic queue.
  byte unsigned packed_bytes [$];

  // Pack a frame file (red, green, blue per pixel) blue first into whole words.
  task automatic pack_frame_file(input string path, input int bytes, output bit opened);
    int file;
    int value [3];
    packed_bytes.delete();
    file   = $fopen(path, "rb");
    opened = file != 0;
    if (!opened) begin
      fail($sformatf("cannot open replay frame %s", path));
      return;
    end
    for (int p = 0; p < bytes / 3; p++) begin
      for (int k = 0; k < 3; k++)
        value[k] = $fgetc(file);
      packed_bytes.push_back(8'(value[2]));
      packed_bytes.push_back(8'(value[1]));
      packed_bytes.push_back(8'(value[0]));
    end
    $fclose(file);
    while (packed_bytes.size() % 4 != 0)
      packed_bytes.push_back(8'd0);
  endtask

  // Load a packed frame into its slot through the host port.
  task automatic load_replay_slot(input int slot, input string path, input int bytes);
    logic [255:0][31:0] words;
    logic [7:0]         status;
    bit                 opened;
    int                 index;
    int                 chunk;
    int unsigned        address;
    pack_frame_file(path, bytes, opened);
    if (!opened)
      return;

    address = FRAME_SLOT_BYTES * slot;
    index   = 0;
    while (index < packed_bytes.size()) begin
      chunk = (packed_bytes.size() - index) / 4;
      if (chunk > 256)
        chunk = 256;
      for (int w = 0; w < chunk; w++)
        words[w] = {packed_bytes[index + 4 * w + 3], packed_bytes[index + 4 * w + 2],
                    packed_bytes[index + 4 * w + 1], packed_bytes[index + 4 * w]};
      host_memory_write(address + index, chunk, words, status);
      if (status != STATUS_DONE)
        fail($sformatf("memory write into frame slot %0d returned status %0d", slot, status));
      index += 4 * chunk;
    end
  endtask

  task automatic run_replay();
    int          file;
    string       path;
    logic [31:0] value;
    int          polls_left;
    int          bytes;

    file = $fopen(replay_list, "r");
    if (file == 0) begin
      fail($sformatf("cannot open replay list %s", replay_list));
      return;
    end
    bytes = 3 * camera_width[replay_channel] * camera_height[replay_channel];
    for (int slot = 0; slot < replay_frames; slot++) begin
      if ($fscanf(file, "%s\n", path) != 1) begin
        fail($sformatf("replay list %s has fewer than %0d frames", replay_list, replay_frames));
        break;
      end
      load_replay_slot(slot, path, bytes);
    end
    $fclose(file);
    note($sformatf("%0d frames loaded for replay", replay_frames));

    // select replay on a channel with no frame in progress, then run
    write_register(REG_REPLAY_TIMING, {4'd0, 12'(replay_vblank), 4'd0, 12'(replay_hblank)});
    write_register(channel_register(replay_channel, CH_CONTROL), 32'h3);
    read_register(channel_register(replay_channel, CH_STATUS), value);
    check("replay_selected", value[3] == 1'b0, $sformatf("CH_STATUS reads 0x%08h after the select", value));
    write_register(REG_REPLAY_CONTROL,
                   {16'd0, 4'(replay_frames - 1), 4'd0, 2'd0, 2'(replay_channel), 3'd0, 1'b1});

    // wait for the last replayed frame
    polls_left = 400;
    do begin
      #(20_000.0);
      read_register(REG_REPLAY_STATUS, value);
      polls_left--;
    end while ((value[0] || value[31:16] < 16'(replay_frames)) && polls_left > 0);
    check("replay_status", value[0] == 1'b0 && value[31:16] == 16'(replay_frames),
          $sformatf("REPLAY_STATUS reads 0x%08h, %0d frames replayed expected", value, replay_frames));
    record($sformatf("replay 0 %0d %0d", replay_channel, replay_frames));
  endtask

  // ------------------------------------------------------------------
  // source select, replay control and channel enable
  // ------------------------------------------------------------------
  localparam int GATED_CHANNEL = 1;

  int gated_edges   = 0;
  bit gate_counting = 1'b0;
  bit gate_probe    = 1'b0;

`ifdef CHANNEL_CLOCK_GATE
  initial gate_probe = 1'b1;

  // The prototype's pass-through gate lets every edge through, so there an edge counts only
  // while the gate enable is high, which is when the registers behind it may change.
  always @(posedge dut.g_channel[GATED_CHANNEL].u_channel.u_clock_gate.gated_clk)
`ifdef CLOCK_GATE_PASS_THROUGH
    if (gate_counting && dut.g_channel[GATED_CHANNEL].u_channel.u_clock_gate.enable)
`else
    if (gate_counting)
`endif
      gated_edges++;
`endif

  // Tell the runner what a channel was given, in order.
  function automatic void feed(int channel, string item);
    record($sformatf("feed %0d %0d %s", ring_phase, channel, item));
  endfunction

  function automatic logic [31:0] replay_command(bit run, bit loop, int channel, int first, int last);
    return {16'd0, 4'(last), 4'(first), 2'd0, 2'(channel), 2'd0, loop, run};
  endfunction

  function automatic real clock_idle_ns(int camera);
    case (camera)
      0:       return $realtime - g_camera[0].last_edge;
      1:       return $realtime - g_camera[1].last_edge;
      default: return $realtime - g_camera[2].last_edge;
    endcase
  endfunction

  // The next vsync edge of one camera is beyond the settle margin and its vsync is low.
  function automatic bit vsync_far_from(int camera);
    return vsync_rise_time[camera] + camera_period[camera] - $realtime > (SETTLE_MARGIN_US + 20.0) * 1000.0 &&
           !cam_vsync_pin[camera] && $realtime - vsync_fall_time[camera] > 5_000.0;
  endfunction

  // Bytes a slot must hold for the channel's geometry and for a geometry written later
  function automatic int replay_slot_bytes(int channel);
    int pixels;
    pixels = camera_width[channel] * camera_height[channel];
    if (new_width * new_height > pixels)
      pixels = new_width * new_height;
    return 3 * pixels;
  endfunction

  task automatic fill_replay_slots(input int channel, input int count);
    int    file;
    string path;
    file = $fopen(replay_list, "r");
    if (file == 0) begin
      fail($sformatf("cannot open replay list %s", replay_list));
      return;
    end
    for (int slot = 0; slot < count; slot++) begin
      if ($fscanf(file, "%s\n", path) != 1) begin
        fail($sformatf("replay list %s has fewer than %0d frames", replay_list, count));
        break;
      end
      load_replay_slot(slot, path, replay_slot_bytes(channel));
    end
    $fclose(file);
    note($sformatf("%0d frames loaded for replay into channel %0d", count, channel));
  endtask

  task automatic wait_replayed(input int frames);
    logic [31:0] value;
    do begin
      #(10_000.0);
      read_register(REG_REPLAY_STATUS, value);
    end while (value[31:16] < 16'(frames));
  endtask

  task automatic wait_replay_stopped(input int frames, input string name);
    logic [31:0] value;
    int          polls_left;
    polls_left = 1_000;
    do begin
      #(10_000.0);
      read_register(REG_REPLAY_STATUS, value);
      polls_left--;
    end while ((value[0] || value[31:16] < 16'(frames)) && polls_left > 0);
    check(name, value[0] == 1'b0 && value[31:16] == 16'(frames),
          $sformatf("REPLAY_STATUS reads 0x%08h, stopped after %0d frames expected", value, frames));
  endtask

  // Poll CH_STATUS until a frame is in progress. A short frame keeps it for tens of us.
  task automatic wait_channel_frame(input int channel);
    logic [31:0] value;
    do
      read_register(channel_register(channel, CH_STATUS), value);
    while (!value[0]);
  endtask

  task automatic start_channels();
    for (int c = 0; c < CAMERAS; c++)
      phase_first[c] = 0;
    configure_all();
    start_reader();
    start_cameras();
  endtask

  // Loop over the slots, stop inside a frame of the third pass, then run the first two slots once.
  task automatic run_replay_loop();
    logic [31:0] value;
    int          last_slot;
    int          stop_after;
    int          replayed;
    int          file;
    string       path;
    start_channels();
    fill_replay_slots(replay_channel, replay_frames);
    last_slot  = replay_frames - 1;
    stop_after = 2 * replay_frames + 1;
    write_register(REG_REPLAY_TIMING, {4'd0, 12'(replay_vblank), 4'd0, 12'(replay_hblank)});
    write_register(channel_register(replay_channel, CH_CONTROL), 32'h3);
    feed(replay_channel, "source replay");
    write_register(REG_REPLAY_CONTROL, replay_command(1'b1, 1'b1, replay_channel, 0, last_slot));

    // stop early in a frame
    wait_replayed(stop_after);
    wait_channel_frame(replay_channel);
    write_register(REG_REPLAY_CONTROL, replay_command(1'b0, 1'b1, replay_channel, 0, last_slot));
    read_register(REG_REPLAY_STATUS, value);
    replayed = int'(value[31:16]);
    note($sformatf("replay stopped after %0d frames", replayed));
    for (int i = 0; i < replayed; i++)
      feed(replay_channel, $sformatf("replay %0d", i % replay_frames));
    feed(replay_channel, "lose");
    check("replay_stopped", !value[0] && replayed == stop_after,
          $sformatf("REPLAY_STATUS reads 0x%08h after the stop, %0d frames expected", value, stop_after));
    read_register(channel_register(replay_channel, CH_STATUS), value);
    check("replay_stop_lost", value[2] && !value[0],
          $sformatf("CH_STATUS reads 0x%08h after the stop inside a frame", value));
    read_register(channel_register(replay_channel, CH_LOSS_CAUSE), value);
    check("replay_stop_cause", value == 32'h20,
          $sformatf("LOSS_CAUSE reads 0x%08h after the stop, 0x20 (replay stopped) expected", value));

    // Start again over the first two slots. In the blanking after the first frame, move the
    // target to channel 2, which keeps its camera and drops the stream, and the vertical
    // blanking to zero. The frame queued at the last line of the first frame stays on channel 1.
    // The range runs from slot 9 to slot 0 and wraps, slot 9 holding the first frame again.
    file = $fopen(replay_list, "r");
    if (file == 0 || $fscanf(file, "%s\n", path) != 1)
      fail($sformatf("cannot read the first frame of replay list %s", replay_list));
    else
      load_replay_slot(9, path, 3 * camera_width[replay_channel] * camera_height[replay_channel]);
    if (file != 0)
      $fclose(file);
    #(100_000.0);
    write_register(REG_REPLAY_CONTROL, replay_command(1'b1, 1'b1, replay_channel, 9, 0));
    wait_replayed(replayed + 1);
    write_register(REG_REPLAY_CONTROL, replay_command(1'b1, 1'b1, 2, 9, 0));

    // Write the blanking well after the vsync marker of the second frame, which takes it.
    #(50_000.0);
    write_register(REG_REPLAY_TIMING, {4'd0, 12'd0, 4'd0, 12'(replay_hblank)});
    wait_replayed(replayed + 4);
    write_register(REG_REPLAY_CONTROL, replay_command(1'b0, 1'b1, 2, 9, 0));
    #(20_000.0);
    read_register(REG_REPLAY_STATUS, value);
    check("replay_target_moved", !value[0] && value[31:16] >= 16'(replayed + 4),
          $sformatf("REPLAY_STATUS reads 0x%08h after the frames for channel 2", value));
    feed(replay_channel, "replay 0");
    feed(replay_channel, "replay 0");
    record($sformatf("replay 0 %0d %0d", replay_channel, replayed + 2));
    wait_frames_sent();
    finish_phase(0);
  endtask

  // Replay with a vertical blanking shorter than the Otsu engine's run. The channel holds the
  // first pair of every later frame, so the pair FIFO runs dry and the frame is retried.
  task automatic run_replay_underrun();
    logic [31:0] value;
    start_channels();
    fill_replay_slots(replay_channel, replay_frames);
    write_register(REG_REPLAY_TIMING, {4'd0, 12'(replay_vblank), 4'd0, 12'(replay_hblank)});
    write_register(channel_register(replay_channel, CH_CONTROL), 32'h3);
    feed(replay_channel, "source replay");
    write_register(REG_REPLAY_CONTROL, replay_command(1'b1, 1'b0, replay_channel, 0, replay_frames - 1));
    wait_replay_stopped(replay_frames, "replay_underrun_status");
    feed(replay_channel, "replay 0");
    for (int i = 1; i < replay_frames; i++) begin
      feed(replay_channel, "lose_idle");
      feed(replay_channel, $sformatf("replay %0d", i));
    end
    read_register(channel_register(replay_channel, CH_LOSS_CAUSE), value);
    check("replay_underrun_cause", value == 32'h10,
          $sformatf("LOSS_CAUSE reads 0x%08h, 0x10 (replay underrun) expected", value));
    record($sformatf("replay 0 %0d %0d", replay_channel, replay_frames));
    wait_frames_sent();
    finish_phase(0);
  endtask

  // Select replay while the camera's clock is stopped, and the camera again once a range
  // without loop has ended.
  task automatic run_select_dead_camera();
    logic [31:0] value;
    int          channel;
    int          stopped_frame;
    int          first;
    real         switched;
    channel = replay_channel;
    start_channels();
    fill_replay_slots(channel, replay_frames);
    write_register(REG_REPLAY_TIMING, {4'd0, 12'(replay_vblank), 4'd0, 12'(replay_hblank)});

    // wait for the clock loss, then select replay at once
    do begin
      #(5_000.0);
      read_register(channel_register(channel, CH_LOSS_CAUSE), value);
    end while (!value[0]);
    stopped_frame = frame_index[channel];
    write_register(channel_register(channel, CH_CONTROL), 32'h3);
    read_register(channel_register(channel, CH_STATUS), value);
    check("dead_camera_select", !value[3] && value[1] && clock_idle_ns(channel) > 20_000.0,
          $sformatf("CH_STATUS reads 0x%08h after selecting replay, pixel clock idle for %0.1f us", value,
                    clock_idle_ns(channel) / 1000.0));
    feed(channel, $sformatf("camera 0 %0d", stopped_frame + 1));
    feed(channel, "source replay");

    // replay the slots once
    write_register(REG_REPLAY_CONTROL, replay_command(1'b1, 1'b0, channel, 0, replay_frames - 1));
    wait_replay_stopped(replay_frames, "dead_camera_replay_status");
    for (int i = 0; i < replay_frames; i++)
      feed(channel, $sformatf("replay %0d", i));
    record($sformatf("replay 0 %0d %0d", channel, replay_frames));

    // back to the camera, away from its vsync
    while (!vsync_far_from(channel))
      #(2_000.0);
    write_register(channel_register(channel, CH_CONTROL), 32'h1);
    switched = $realtime;
    first    = vsync_rises[channel];
    read_register(channel_register(channel, CH_STATUS), value);
    check("camera_select", !value[3] && !value[1],
          $sformatf("CH_STATUS reads 0x%08h after selecting the camera with no frame in progress", value));
    feed(channel, "source camera");
    resume_camera(channel, "camera_select_window", "select", switched, first);
  endtask

  // Check that the camera's next frame start comes after the settle time that followed a select
  // or enable written at `switched`, then feed the frames from that one on.
  task automatic resume_camera(input int channel, input string name, input string action,
                               input real switched, input int first);
    #(SETTLE_MARGIN_US * 1000.0);
    check(name, vsync_quiet(channel, switched, $realtime),
          $sformatf("camera %0d has no vsync edge within %0.0f us of the %s, restarts at frame %0d", channel,
                    SETTLE_MARGIN_US, action, first));
    wait_frames_sent();
    feed(channel, $sformatf("camera %0d %0d", first, frames_complete[channel]));
    finish_phase(0);
  endtask

  // Clear ENABLE inside a frame, count gated clock edges once its block is written, then set
  // ENABLE again away from a vsync edge.
  task automatic run_channel_enable();
    logic [31:0] value;
    int          channel;
    int          last_frame;
    int          running_edges;
    int          polls_left;
    int          first;
    real         switched;
    channel = GATED_CHANNEL;
    start_channels();
    check("gate_probe", gate_probe, $sformatf("channel %0d %s a u_clock_gate to probe", channel,
                                              gate_probe ? "has" : "has no"));

    // disable inside frame 2, with the clock seen running just before
    while (!(frame_index[channel] == 2 && frame_open[channel] && line_index[channel] >= 2))
      #(200.0);
    gated_edges   = 0;
    gate_counting = 1'b1;
    #(2_000.0);
    gate_counting = 1'b0;
    running_edges = gated_edges;
    write_register(channel_register(channel, CH_CONTROL), 32'h0);
    last_frame = frame_index[channel];
    feed(channel, $sformatf("camera 0 %0d", last_frame + 1));
    check("gated_clock_running", running_edges > 0,
          $sformatf("%0d gated clock edges in 2 us of a frame before the disable", running_edges));

    // the frame in progress ends and its block is written
    polls_left = 300;
    while (block_frame[channel] < last_frame + 1 && polls_left > 0) begin
      #(10_000.0);
      polls_left--;
    end
    check("disable_last_block", block_frame[channel] == last_frame + 1,
          $sformatf("last block of channel %0d has frame number %0d, %0d expected", channel,
                    block_frame[channel], last_frame + 1));

    // no edge while disabled and idle, for two frame periods
    // The clock stops about 31,400 core cycles after the last pair, when the Otsu run ends,
    // and the block was seen after that pair, so counting starts that long after it with
    // 100 us of margin.
    #(31_400 * 20.0 + 100_000.0);
    gated_edges   = 0;
    gate_counting = 1'b1;
    #(2.0 * camera_period[channel]);
    gate_counting = 1'b0;
    check("gated_clock_idle", gate_probe && gated_edges == 0,
          $sformatf("%0d gated clock edges in %0.0f us while disabled and idle", gated_edges,
                    2.0 * camera_period[channel] / 1000.0));
    read_register(channel_register(channel, CH_FRAME_COUNT), value);
    check("disabled_frame_count", value == 32'(last_frame + 1),
          $sformatf("FRAME_COUNT reads %0d while disabled, %0d expected", value, last_frame + 1));

    // enable away from vsync, the clock running at once
    while (!vsync_far_from(channel))
      #(2_000.0);
    gated_edges   = 0;
    gate_counting = 1'b1;
    write_register(channel_register(channel, CH_CONTROL), 32'h1);
    switched = $realtime;
    first    = vsync_rises[channel];
    #(1_000.0);
    gate_counting = 0;
    check("gated_clock_restart", gate_probe && gated_edges > 0,
          $sformatf("%0d gated clock edges up to 1 us after the enable write returned", gated_edges));
    feed(channel, "restart");
    resume_camera(channel, "enable_window", "enable", switched, first);
  endtask

  // Load the SDRAM with a looping replay into a channel that keeps its camera selected. The
  // channel drops the stream, so only the read traffic remains, beside the other cameras' blocks.
  task automatic run_replay_load();
    logic [31:0] value;
    logic [31:0] start_frames;
    real         started;
    for (int c = 0; c < CAMERAS; c++)
      phase_first[c] = 0;
    configure_all();
    start_reader();
    fill_replay_slots(replay_channel, 1);
    write_register(REG_REPLAY_TIMING, {4'd0, 12'(replay_vblank), 4'd0, 12'(replay_hblank)});
    write_register(REG_REPLAY_CONTROL, replay_command(1'b1, 1'b1, replay_channel, 0, 0));
    #(100_000.0);
    read_register(REG_REPLAY_STATUS, start_frames);
    started = $realtime;
    start_cameras();
    wait_frames_sent();

    // replay read rate over the camera frames
    read_register(REG_REPLAY_STATUS, value);
    check("replay_load_running", value[0] == 1'b1, $sformatf("REPLAY_STATUS reads 0x%08h", value));
    record($sformatf("value replay_load %0d frames in %0.1f us, %0.1f MB/s", value[31:16] - start_frames[31:16],
                     ($realtime - started) / 1000.0, 3.0 * camera_width[replay_channel] *
                     camera_height[replay_channel] * (value[31:16] - start_frames[31:16]) /
                     (($realtime - started) / 1000.0)));
    write_register(REG_REPLAY_CONTROL, replay_command(1'b0, 1'b1, replay_channel, 0, 0));
    record($sformatf("replay 0 %0d 0", replay_channel));
    finish_phase(0);
  endtask

  // Check the control outputs from a few cycles after each domain leaves reset.
  task automatic watch_unknown_outputs();
    fork
      begin
        repeat (4) @(posedge sdram_clk);
        sdram_checked = 1'b1;
        repeat (8) @(posedge sdram_clk);
        core_checked = 1'b1;
      end
      begin
        repeat (4) @(posedge usb_clk);
        usb_checked = 1'b1;
      end
    join_none
  endtask

  // ------------------------------------------------------------------
  // SDRAM reset longer than two frame periods
  // ------------------------------------------------------------------
  localparam int  LONG_RESET_CAMERA = 0;
  localparam real OTSU_RUN_US       = 627.0;

  // A slot header that no block writes, so an abandoned slot can be told by its old header
  function automatic logic [31:0] old_header_word(int slot, int index);
    return {16'hDEAD, 8'(slot), 8'(index)};
  endfunction

  function automatic bit sdram_banks_closed();
    for (int b = 0; b < 4; b++)
      if (sdram.bank_open[b])
        return 1'b0;
    return {pad_sdram_cs_n, pad_sdram_ras_n, pad_sdram_cas_n, pad_sdram_we_n} != 4'b0011;
  endfunction

  function automatic bit frames_pending();
    for (int c = 0; c < CAMERAS; c++)
      if (!hold_cameras[c] && frames_complete[c] < camera_frames[c])
        return 1'b1;
    return 1'b0;
  endfunction

  // Read the ring like read_new_blocks, taking a slot without its own header as abandoned. Only
  // the block cut by the reset may be abandoned, and its slot must keep the old header.
  task automatic read_ring_after_cut(input int abandoned);
    logic [255:0][31:0] words;
    logic [31:0]        completed;
    logic [7:0]         status;
    bit                 kept;
    int                 slot;
    read_register(REG_RING_COMPLETED, completed);
    while (32'(ring_next) < completed) begin
      slot = ring_next % ring_slots;
      host_memory_read(RING_BASE + slot * ring_slot_bytes, 8, words, status);
      if (status != STATUS_DONE) begin
        fail($sformatf("memory read of block %0d header returned status %0d", ring_next, status));
      end else if (words[7] == 32'(ring_next)) begin
        fetch_block(ring_next);
      end else begin
        kept = 1'b1;
        for (int i = 0; i < 8; i++)
          kept &= words[i] == old_header_word(slot, i);
        if (ring_next == abandoned)
          check("skip_reset_old_header", kept,
                $sformatf("abandoned block %0d leaves slot %0d with header words %08h ... %08h", ring_next, slot,
                          words[0], words[7]));
        else
          record($sformatf("discard %0d %0d has no header of its own (words %08h ... %08h), and only block %0d was in progress at the SDRAM reset",
                           ring_phase, ring_next, words[0], words[7], abandoned));
      end
      ring_next++;
    end
  endtask

  // Cut a block of one camera with an SDRAM reset held for more than two frame periods, while
  // every camera keeps sending frames.
  task automatic run_skip_reset();
    logic [31:0] value;
    real         hold_us;
    real         asserted;
    int          camera;
    int          frame;
    int          cut_block;
    int          done_before;
    longint      words_before;
    bit          cut;
    camera  = LONG_RESET_CAMERA;
    hold_us = 3_000.0;
    void'($value$plusargs("sdram_hold_us=%f", hold_us));
    for (int c = 0; c < CAMERAS; c++)
      check("skip_reset_length", hold_us * 1000.0 > 2.0 * camera_period[c] + OTSU_RUN_US * 1000.0,
            $sformatf("reset of %0.0f us against two frame periods of camera %0d and the Otsu run, %0.0f us",
                      hold_us, c, (2.0 * camera_period[c]) / 1000.0 + OTSU_RUN_US));
    for (int slot = 0; slot < ring_slots; slot++)
      for (int i = 0; i < 8; i++)
        sdram.write_word(RING_BASE + slot * ring_slot_bytes + 4 * i, old_header_word(slot, i));
    start_channels();

    // stop reading the ring, which no host memory access may cross during the reset
    while (frames_complete[camera] < 2)
      #(2_000.0);
    stop_reader();
    read_new_blocks();

    // Assert the reset between two record bursts of the camera's block, once its first records
    // are in SDRAM. A bank left open would exceed tRAS maximum during the reset.
    cut = 1'b0;
    while (!cut) begin
      frame = frames_complete[camera];
      while (frames_complete[camera] == frame)
        #(100.0);
      if (!blocks_quiet(camera))
        continue;
      done_before  = frame_done_count;
      words_before = sdram.ring_write_words;
      asserted     = $realtime;
      while (!cut && frame_done_count == done_before && $realtime - asserted < 200_000.0) begin
        @(negedge sdram_clk);
        if (sdram.ring_write_words - words_before >= 64 && sdram_banks_closed() &&
            frame_done_count == done_before) begin
          // The refresh check stays off through the reset, because the controller cannot refresh
          // in reset, and the specification keeps the contents only for resets up to 60 us.
          sdram.refresh_check_on = 1'b0;
          sdram_rst_n = 1'b0;
          cut = 1'b1;
        end
      end
    end
    asserted = $realtime;
    cut_block = done_before;
    record($sformatf("event sdram_long_reset %0.1f camera %0d frame %0d block %0d", asserted, camera,
                     frame_index[camera], cut_block));
    record($sformatf("abandon %0d %0d %0d %0d", ring_phase, cut_block, camera, frame_index[camera]));
    note($sformatf("SDRAM reset asserted in block %0d of camera %0d frame %0d after %0d record words", cut_block,
                   camera, frame_index[camera], sdram.ring_write_words - words_before));

    // the ring counters as seen in the reset
    read_register(REG_RING_RESERVED, value);
    check("skip_reset_reserved", value == 32'(cut_block + 1),
          $sformatf("RING_RESERVED reads %0d in the reset, %0d expected", value, cut_block + 1));
    read_register(REG_RING_COMPLETED, value);
    check("skip_reset_completed", value == 32'(cut_block),
          $sformatf("RING_COMPLETED reads %0d in the reset, %0d expected", value, cut_block));

    // release, then count the refresh interval again from the catch-up refreshes
    #(asserted + hold_us * 1000.0 - $realtime);
    @(negedge sdram_clk);
    sdram_rst_n = 1'b1;
    record($sformatf("event sdram_long_release %0.1f", $realtime));
    note($sformatf("SDRAM reset released after %0.1f us", ($realtime - asserted) / 1000.0));
    sdram_reinitialized("skip_reset_restart", 1'b0);
    sdram.refresh_debt     = 0.0;
    sdram.refresh_check_on = 1'b1;

    // read the ring up to the last frame's block
    do begin
      #(20_000.0);
      read_ring_after_cut(cut_block);
    end while (frames_pending());
    note("every camera has sent its frames");
    #(drain_us * 1000.0);
    read_ring_after_cut(cut_block);
    for (int c = 0; c < CAMERAS; c++)
      record($sformatf("range %0d %0d %0d %0d", ring_phase, c, phase_first[c], frames_complete[c]));
  endtask

  // Start a replay while the SDRAM domain is in reset. The reset lasts longer than the pacer's
  // prime wait (2,048 core cycles) but stays within the 60 us that keep the SDRAM contents.
  localparam int REPLAY_RESET_CYCLES = 5_500;

  task automatic run_replay_sdram_reset();
    logic [31:0] value;
    start_channels();
    fill_replay_slots(replay_channel, replay_frames);
    write_register(REG_REPLAY_TIMING, {4'd0, 12'(replay_vblank), 4'd0, 12'(replay_hblank)});
    write_register(channel_register(replay_channel, CH_CONTROL), 32'h3);
    feed(replay_channel, "source replay");

    // no host memory access may cross the reset
    stop_reader();
    fork
      begin
        sdram_reset_pulse(REPLAY_RESET_CYCLES);
        record($sformatf("event sdram_reset_replay %0.1f", $realtime));
        sdram_reinitialized("replay_reset_restart", 1'b0);
      end
      begin
        while (sdram_rst_n !== 1'b0)
          @(negedge sdram_clk);
        write_register(REG_REPLAY_CONTROL, replay_command(1'b1, 1'b0, replay_channel, 0, replay_frames - 1));
        read_register(channel_register(replay_channel, CH_STATUS), value);
        check("replay_reset_no_frame", sdram_rst_n === 1'b0 && !value[0] && !value[2],
              $sformatf("CH_STATUS reads 0x%08h after the replay start in the SDRAM reset", value));
      end
    join
    start_reader();

    // every slot replayed in full once the SDRAM is back
    wait_replay_stopped(replay_frames, "replay_reset_status");
    for (int i = 0; i < replay_frames; i++)
      feed(replay_channel, $sformatf("replay %0d", i));
    record($sformatf("replay 0 %0d %0d", replay_channel, replay_frames));
    finish_phase(0);
  endtask

  task automatic run_traffic();
    for (int c = 0; c < CAMERAS; c++)
      phase_first[c] = 0;
    if (scenario == "basic")
      register_map_check();
    configure_all();
    start_reader();
    if (poll_registers != 0) begin
      poller_run = 1'b1;
      fork
        register_poller();
      join_none
    end
    start_cameras();
    while (frames_complete[0] < 1)
      #(1_000.0);
    memory_check("memory_traffic", SCRATCH_ADDRESS, 256);
    if (replay_channel >= 0)
      run_replay();
    if (scenario == "basic")
      trace_check();
    wait_frames_sent();
    finish_phase(0);
  endtask

  // ------------------------------------------------------------------
  // full-size replay runs
  // ------------------------------------------------------------------
  // Replay primes its FIFO with 512 pairs (768 words) before the first marker.
  localparam longint PRIME_WORDS     = 768;
  localparam real    TRAFFIC_STEP_NS = 10_000.0;

  int  replay_slots;
  bit  align_cameras;
  real align_ns [CAMERAS];
  real core_release_ns = 0.0;
  bit  traffic_run     = 1'b0;
  int  traffic_samples = 0;

  initial begin
    string text;
    real   delay [CAMERAS];
    replay_slots  = 0;
    align_cameras = 1'b0;
    void'($value$plusargs("replay_slots=%d", replay_slots));
    if ($value$plusargs("align_us=%s", text)) begin
      if ($sscanf(text, "%f,%f,%f", delay[0], delay[1], delay[2]) != 3)
        $fatal(1, "align_us needs three delays in us");
      for (int c = 0; c < CAMERAS; c++)
        align_ns[c] = 1000.0 * delay[c];
      align_cameras = 1'b1;
    end
  end

  always @(posedge core_rst_n)
    core_release_ns = $realtime;

  function automatic logic [31:0] replay_control(bit loop);
    return {16'd0, 4'(replay_slots - 1), 4'd0, 2'd0, 2'(replay_channel), 2'd0, loop, 1'b1};
  endfunction

  // Sample the SDRAM model's traffic counters at a fixed step.
  task automatic sample_traffic();
    while (traffic_run) begin
      record($sformatf("value traffic_%0d %0.1f %0d %0d %0d %0d %0d %0d", traffic_samples, $realtime,
                       sdram.slot_read_words, sdram.slot_write_words, sdram.ring_read_words,
                       sdram.ring_write_words, sdram.activate_count, sdram.refresh_count));
      traffic_samples++;
      #(TRAFFIC_STEP_NS);
    end
  endtask

  task automatic load_replay_slots();
    int    file;
    string path;
    file = $fopen(replay_list, "r");
    if (file == 0) begin
      fail($sformatf("cannot open replay list %s", replay_list));
      return;
    end
    for (int slot = 0; slot < replay_slots; slot++) begin
      if ($fscanf(file, "%s\n", path) != 1) begin
        fail($sformatf("replay list %s has fewer than %0d frames", replay_list, replay_slots));
        break;
      end
      load_replay_slot(slot, path, 3 * camera_width[replay_channel] * camera_height[replay_channel]);
      note($sformatf("frame slot %0d loaded through the host port", slot));
    end
    $fclose(file);
  endtask

  // Start the replay, then release every camera at its delay after the pacer starts.
  task automatic start_aligned(input bit loop);
    logic [31:0] held;
    real         run_start;
    real         next;
    int          camera;
    bit          released [CAMERAS];
    held = 32'h7;
    write_register(REG_CAMERA_CONTROL, held);
    cameras_running = 1'b1;
    #(SETTLE_MARGIN_US * 1000.0);
    write_register(REG_REPLAY_CONTROL, replay_control(loop));
    while (sdram.slot_read_words < PRIME_WORDS)
      #(20.0);
    run_start = $realtime;
    record($sformatf("value replay_start %0.1f", run_start));
    note("replay primed");

    for (int c = 0; c < CAMERAS; c++)
      released[c] = hold_cameras[c];
    forever begin
      camera = -1;
      for (int c = 0; c < CAMERAS; c++)
        if (!released[c] && (camera < 0 || align_ns[c] < align_ns[camera]))
          camera = c;
      if (camera < 0)
        break;
      next = run_start + align_ns[camera];
      if (next > $realtime)
        #(next - $realtime);
      for (int c = 0; c < CAMERAS; c++)
        if (!released[c] && align_ns[c] <= align_ns[camera]) begin
          released[c] = 1'b1;
          held[c]     = 1'b0;
        end
      write_register(REG_CAMERA_CONTROL, held);
      note($sformatf("cameras released, CAMERA_CONTROL 0x%0h", held));
    end
  endtask

  // Clear the loop bit inside the last frame, then wait for the replay to stop.
  task automatic wait_replay_done(input bit loop, output int replayed);
    logic [31:0] value;
    int          polls_left;
    bit          looping;
    looping    = loop;
    polls_left = 400 * replay_frames + 400;
    do begin
      #(100_000.0);
      read_register(REG_REPLAY_STATUS, value);
      if (looping && value[31:16] >= 16'(replay_frames - 1)) begin
        write_register(REG_REPLAY_CONTROL, replay_control(1'b0));
        looping = 1'b0;
        note($sformatf("loop cleared after %0d replayed frames", value[31:16]));
      end
      polls_left--;
    end while ((value[0] || value[31:16] < 16'(replay_frames)) && polls_left > 0);
    replayed = int'(value[31:16]);
    check("replay_status", value[0] == 1'b0 && value[31:16] == 16'(replay_frames),
          $sformatf("REPLAY_STATUS reads 0x%08h, %0d frames replayed expected", value, replay_frames));
  endtask

  // Give the SDRAM write times of every block's records and header.
  task automatic report_block_times();
    logic [31:0] completed;
    logic [31:0] counts;
    int unsigned slot;
    int          words;
    real         time_ns;
    real         first_record;
    real         latest_record;
    real         header;
    read_register(REG_RING_COMPLETED, completed);
    for (int k = 0; k < int'(completed); k++) begin
      slot  = RING_BASE + (k % ring_slots) * ring_slot_bytes;
      counts = sdram.read_word(slot + 20);
      words = record_words * (int'(counts[9:0]) + int'(counts[25:16]));
      first_record  = 1.0e18;
      latest_record = -1.0;
      for (int i = 0; i < words; i++) begin
        time_ns = sdram.ring_write_ns(slot + 32 + 4 * i);
        if (time_ns < first_record)
          first_record = time_ns;
        if (time_ns > latest_record)
          latest_record = time_ns;
      end
      header = -1.0;
      for (int i = 0; i < 8; i++) begin
        time_ns = sdram.ring_write_ns(slot + 4 * i);
        if (time_ns > header)
          header = time_ns;
      end
      if (words == 0)
        first_record = -1.0;
      record($sformatf("value block_time_%0d %0d %0.1f %0.1f %0.1f %0.1f", k, words,
                       words > 0 ? sdram.ring_write_ns(slot + 28 + 4 * words) : -1.0, latest_record,
                       first_record, header));
    end
  endtask

  // Replay full-size frames loaded through the host port into one channel, with the other
  // cameras running. The replayed channel takes no camera frame, whether its sensor runs or not.
  task automatic run_replay_acceptance();
    logic [31:0] value;
    bit          loop;
    int          replayed;
    for (int c = 0; c < CAMERAS; c++)
      phase_first[c] = 0;
    if (replay_slots == 0)
      replay_slots = replay_frames;
    loop = replay_slots < replay_frames;
    configure_all();
    load_replay_slots();

    // select replay before any frame
    write_register(REG_REPLAY_TIMING, {4'd0, 12'(replay_vblank), 4'd0, 12'(replay_hblank)});
    write_register(channel_register(replay_channel, CH_CONTROL), 32'h3);
    read_register(channel_register(replay_channel, CH_STATUS), value);
    check("replay_selected", value[3] == 1'b0, $sformatf("CH_STATUS reads 0x%08h after the select", value));

    // Keep the longest host wait from here on, past the SDRAM power-up and the slot loading.
    host_wait_ns = 0.0;
    start_reader();
    traffic_run = 1'b1;
    fork
      sample_traffic();
    join_none
    if (align_cameras) begin
      start_aligned(loop);
    end else begin
      start_cameras();
      write_register(REG_REPLAY_CONTROL, replay_control(loop));
    end
    wait_replay_done(loop, replayed);
    wait_frames_sent();

    // read the last blocks once they are past their deadline
    #(drain_us * 1000.0);
    stop_reader();
    read_new_blocks();
    traffic_run = 1'b0;
    for (int c = 0; c < CAMERAS; c++)
      record($sformatf("range 0 %0d %0d %0d", c, c == replay_channel ? frames_complete[c] : 0,
                       frames_complete[c]));
    record($sformatf("replay 0 %0d %0d", replay_channel, replayed));
    record($sformatf("value core_release %0.1f", core_release_ns));
    report_block_times();
  endtask

  // ------------------------------------------------------------------
  // host accesses at the start of the worst drain
  // ------------------------------------------------------------------
  localparam int DRAIN_ACCESS_WORDS = 256;

  int drain_accesses_done = 0;

  // Reserve the host port before the frames end, so no other request can hold it, and send the
  // request at the edge that takes the first drain read.
  task automatic drain_access(input int group, input int kind, input logic [31:0] address,
                              inout logic [255:0][31:0] words, output logic [7:0] status);
    real issued;
    while (host_claimed)
      @(posedge usb_clk);
    host_claimed = 1'b1;
    wait (drain_starts > group);
    issued       = $realtime;
    host_kind    = kind;
    host_address = address;
    host_count   = DRAIN_ACCESS_WORDS;
    host_words   = words;
    host_timeout_allowed = 1'b0;
    host_pending = 1'b1;
    wait (!host_pending);
    words  = host_words;
    status = host_status;
    record($sformatf("value drain_access_%0d %0d 0x%08h %0d %0.1f %0.1f %0.1f %0.1f", group, kind, address,
                     status, drain_start_ns, issued, usb_last_byte_ns, $realtime));
    note($sformatf("%s at drain %0d: status %0d, %0.1f us from the request's last byte to the response",
                   kind == HOST_MEMORY_WRITE ? "memory write" : "memory read", group, status,
                   ($realtime - usb_last_byte_ns) / 1000.0));
    host_claimed = 1'b0;
  endtask

  function automatic bit frames_ending(int frame);
    for (int c = 0; c < CAMERAS; c++)
      if (!hold_cameras[c] && !(frame_index[c] == frame && frame_open[c] &&
                                line_index[c] >= camera_height[c] - 4))
        return 1'b0;
    return 1'b1;
  endfunction

  // Read a known pattern at the first drain, write at the second and read again at the third,
  // each as three full blocks start to drain.
  task automatic drain_accesses(input logic [31:0] read_address, input logic [255:0][31:0] pattern,
                                input logic [255:0][31:0] written);
    logic [255:0][31:0] words;
    logic [7:0]         status;
    int                 wrong;
    bit                 write;
    for (int group = 0; group < 3; group++) begin
      while (!frames_ending(group))
        #(1_000.0);
      write = group == 1;
      words = write ? written : '0;
      drain_access(group, write ? HOST_MEMORY_WRITE : HOST_MEMORY_READ, write ? SCRATCH_ADDRESS : read_address,
                   words, status);
      wrong = 0;
      for (int i = 0; i < DRAIN_ACCESS_WORDS; i++)
        if (!write && words[i] != pattern[i])
          wrong++;
      check("drain_access", status == STATUS_DONE && wrong == 0,
            $sformatf("memory %s of %0d words at drain %0d returned status %0d, %0d words differ",
                      write ? "write" : "read", DRAIN_ACCESS_WORDS, group, status, wrong));
      drain_accesses_done++;
    end
  endtask

  // Pack a frame file into its slot through the model's backdoor, for a replay stream that the
  // channel drops. Loading it through the host port would add 100 ms of simulated time.
  task automatic backdoor_replay_slot(input int slot, input string path, input int bytes);
    bit opened;
    pack_frame_file(path, bytes, opened);
    if (!opened)
      return;
    for (int w = 0; w < packed_bytes.size() / 4; w++)
      sdram.write_word(FRAME_SLOT_BYTES * slot + 4 * w,
                       {packed_bytes[4 * w + 3], packed_bytes[4 * w + 2], packed_bytes[4 * w + 1], packed_bytes[4 * w]});
  endtask

  // Three full tables end together on the cameras, while replay loops into a channel that keeps
  // its camera and drops the stream, so replay reads at its line rate through the drain.
  task automatic run_host_wait_drain();
    logic [255:0][31:0] pattern;
    logic [255:0][31:0] written;
    logic [255:0][31:0] words;
    logic [31:0]        read_address;
    logic [7:0]         status;
    int                 file;
    string              path;
    int                 replayed;
    int                 wrong;
    int                 once;
    bit                 loop;
    for (int c = 0; c < CAMERAS; c++)
      phase_first[c] = 0;
    if (replay_slots == 0)
      replay_slots = replay_frames;
    loop = replay_slots < replay_frames;
    configure_all();
    file = $fopen(replay_list, "r");
    if (file == 0 || $fscanf(file, "%s\n", path) != 1)
      fail($sformatf("cannot read the first frame of replay list %s", replay_list));
    else
      backdoor_replay_slot(0, path, 3 * camera_width[replay_channel] * camera_height[replay_channel]);
    if (file != 0)
      $fclose(file);
    write_register(REG_REPLAY_TIMING, {4'd0, 12'(replay_vblank), 4'd0, 12'(replay_hblank)});

    // The reads take a pattern from the last ring slot, which no block of the run reaches.
    read_address = RING_BASE + (ring_slots - 1) * ring_slot_bytes;
    for (int i = 0; i < DRAIN_ACCESS_WORDS; i++) begin
      pattern[i] = {16'hA5C3, 16'(i)};
      written[i] = $urandom();
    end
    host_memory_write(read_address, DRAIN_ACCESS_WORDS, pattern, status);
    check("drain_access_prefill", status == STATUS_DONE, $sformatf("memory write status %0d", status));
    sdram.watch_base  = SCRATCH_ADDRESS;
    sdram.watch_bytes = 4 * DRAIN_ACCESS_WORDS;

    // Keep the longest host wait from here on.
    host_wait_ns = 0.0;
    start_reader();
    traffic_run = 1'b1;
    fork
      sample_traffic();
      drain_accesses(read_address, pattern, written);
    join_none
    start_aligned(loop);
    wait_replay_done(loop, replayed);
    wait_frames_sent();
    #(drain_us * 1000.0);
    stop_reader();
    read_new_blocks();
    traffic_run = 1'b0;
    check("drain_accesses", drain_accesses_done == 3,
          $sformatf("%0d of 3 host accesses at a drain start finished", drain_accesses_done));

    // The write must read back and have reached each word exactly once.
    host_memory_read(SCRATCH_ADDRESS, DRAIN_ACCESS_WORDS, words, status);
    wrong = 0;
    once  = 0;
    for (int i = 0; i < DRAIN_ACCESS_WORDS; i++) begin
      if (words[i] != written[i])
        wrong++;
      if (sdram.watch_count(SCRATCH_ADDRESS + 4 * i) == 1)
        once++;
    end
    check("drain_write_read_back", status == STATUS_DONE && wrong == 0,
          $sformatf("memory read of the words written at drain 1 returned status %0d, %0d words differ", status,
                    wrong));
    check("drain_write_once", once == DRAIN_ACCESS_WORDS,
          $sformatf("%0d of %0d words written exactly once in SDRAM (first word %0d times)", once,
                    DRAIN_ACCESS_WORDS, sdram.watch_count(SCRATCH_ADDRESS)));

    for (int c = 0; c < CAMERAS; c++)
      record($sformatf("range 0 %0d 0 %0d", c, frames_complete[c]));
    feed(replay_channel, $sformatf("camera 0 %0d", frames_complete[replay_channel]));
    record($sformatf("replay 0 %0d %0d", replay_channel, replayed));
    record($sformatf("value core_release %0.1f", core_release_ns));
    report_block_times();
  endtask

  // ------------------------------------------------------------------
  // source switches, replay geometry and replay stops
  // ------------------------------------------------------------------
  localparam real REPLAY_TICK_NS = 20.0 * 400.0 / 297.0;

  // The pacer starts about this long after the run bit, once the reader has filled 512 pairs.
  localparam real PRIME_NS = 12_000.0;

  // The new source's first pixel or vsync is aimed at this long after the old source's last pair,
  // well inside the old source's Otsu run of 627 us.
  localparam real SWITCH_AIM_NS  = 250_000.0;
  localparam real SWITCH_LOW_NS  = 180_000.0;
  localparam real SWITCH_HIGH_NS = 320_000.0;

  // lines from a camera's vsync edge to its first active line after a switch to it
  localparam int  SWITCH_BACK_PORCH = 20;
  localparam real RELEASE_NS        = 2_000.0;

  localparam real GEOMETRY_WRITE_NS = 1_000_000.0;
  localparam int  PRIME_STOPS       = 3;

  function automatic real replay_line_ns(int width);
    return real'(width / 2 + (replay_hblank + 1) / 2) * REPLAY_TICK_NS;
  endfunction

  // Poll REPLAY_STATUS every few microseconds until it counts the frames, and give the time of the
  // read that saw the count. The count steps at the frame's last pair.
  task automatic wait_replay_count(input int frames, input real budget_ns, output real seen_ns);
    logic [31:0] value;
    real         deadline;
    deadline = $realtime + budget_ns;
    do begin
      #(2_000.0);
      read_register(REG_REPLAY_STATUS, value);
    end while (value[31:16] < 16'(frames) && $realtime < deadline);
    seen_ns = $realtime;
    if (value[31:16] < 16'(frames))
      fail($sformatf("REPLAY_STATUS reads 0x%08h after %0.0f us, %0d frames expected", value, budget_ns / 1000.0,
                     frames));
  endtask

  // Move a camera's first active line close to its vsync pulse, keeping the vertical blanking.
  task automatic shorten_back_porch(input int camera, input int lines);
    case (camera)
      0:       g_camera[0].g_model.camera.vfront = g_camera[0].g_model.camera.vblank - lines;
      1:       g_camera[1].g_model.camera.vfront = g_camera[1].g_model.camera.vblank - lines;
      default: g_camera[2].g_model.camera.vfront = g_camera[2].g_model.camera.vblank - lines;
    endcase
  endtask

  // Select replay during a camera frame whose end leaves the next replayed first pair inside the
  // camera frame's Otsu run. The replay loops into the channel, which drops it until the switch.
  task automatic run_switch_to_replay();
    logic [31:0] value;
    int          channel;
    int          aimed;
    int          replayed;
    int          later;
    real         line_ns;
    real         period_ns;
    real         gap_ns;
    real         start_ns;
    real         last_pair_ns;
    real         seen_ns;
    real         end_ns;
    real         first_pair_ns;
    real         offset_ns;
    channel = replay_channel;
    start_channels();
    fill_replay_slots(channel, 1);
    write_register(REG_REPLAY_TIMING, {4'd0, 12'(replay_vblank), 4'd0, 12'(replay_hblank)});

    // pacing of the slot, from one frame's last pair to the next first pair
    line_ns   = replay_line_ns(camera_width[channel]);
    period_ns = real'(replay_vblank + camera_height[channel]) * line_ns;
    gap_ns    = real'(replay_vblank + 1) * line_ns - real'(camera_width[channel] / 2 - 1) * REPLAY_TICK_NS;

    // Start so that the second replayed first pair comes 250 us after camera frame 3. The ring
    // reader pauses meanwhile, because a block read holds the host port for tens of microseconds.
    while (frames_complete[channel] < 2)
      #(1_000.0);
    hold_reader();
    start_ns = frame_end_time[channel] + 2.0 * camera_period[channel] + SWITCH_AIM_NS - PRIME_NS -
               real'(replay_vblank) * line_ns - period_ns;
    if (start_ns > $realtime)
      #(start_ns - $realtime);
    write_register(REG_REPLAY_CONTROL, replay_command(1'b1, 1'b1, channel, 0, 0));
    wait_replay_count(1, 2.0 * period_ns, last_pair_ns);
    reader_hold = 1'b0;

    // pick the camera frame, allowing for a prime that took longer than planned
    aimed    = -1;
    replayed = 0;
    for (int frame = frame_index[channel] + 1; frame < camera_frames[channel] - 3 && aimed < 0; frame++) begin
      end_ns = frame_end_time[channel] + real'(frame - frames_complete[channel] + 1) * camera_period[channel];
      later  = 0;
      while (last_pair_ns + gap_ns + real'(later) * period_ns < end_ns)
        later++;
      offset_ns = last_pair_ns + gap_ns + real'(later) * period_ns - end_ns;
      if (offset_ns >= SWITCH_LOW_NS && offset_ns <= SWITCH_HIGH_NS) begin
        aimed    = frame;
        replayed = later + 1;
      end
    end
    if (aimed < 0) begin
      fail("no camera frame ends inside the switch window before the last frames");
      return;
    end
    first_pair_ns = last_pair_ns + gap_ns + real'(replayed - 1) * period_ns;
    record($sformatf("value switch_first_pair %0.1f", first_pair_ns));
    record($sformatf("value core_release %0.1f", core_release_ns));

    // select replay early in that frame
    hold_reader();
    while (!(frame_index[channel] == aimed && frame_open[channel] && line_index[channel] >= 1))
      #(200.0);
    write_register(channel_register(channel, CH_CONTROL), 32'h3);
    read_register(channel_register(channel, CH_STATUS), value);
    reader_hold = 1'b0;
    check("switch_pending", value[3] && value[0] && frame_index[channel] == aimed && frame_open[channel],
          $sformatf("CH_STATUS reads 0x%08h after selecting replay in camera frame %0d", value, aimed));
    while (frames_complete[channel] <= aimed)
      #(1_000.0);
    offset_ns = first_pair_ns - frame_end_time[channel];
    check("switch_window", offset_ns >= SWITCH_LOW_NS && offset_ns <= SWITCH_HIGH_NS,
          $sformatf("replayed first pair %0.1f us after the last pixel of camera frame %0d, %0.0f to %0.0f us wanted",
                    offset_ns / 1000.0, aimed, SWITCH_LOW_NS / 1000.0, SWITCH_HIGH_NS / 1000.0));
    feed(channel, $sformatf("camera 0 %0d", aimed + 1));
    feed(channel, "source replay");

    // clear the loop after the first frame taken, so one more frame follows
    wait_replay_count(replayed + 1, 4.0 * period_ns, seen_ns);
    write_register(REG_REPLAY_CONTROL, replay_command(1'b1, 1'b0, channel, 0, 0));
    wait_replay_stopped(replayed + 2, "switch_replay_status");
    feed(channel, "replay 0");
    feed(channel, "replay 0");
    record($sformatf("replay 0 %0d 2", channel));
    wait_frames_sent();
    finish_phase(0);
  endtask

  // Replay one frame, select the camera at once after it and release the sensor so that its vsync
  // comes inside the replayed frame's Otsu run.
  task automatic run_switch_to_camera();
    logic [31:0] value;
    int          channel;
    real         last_pair_ns;
    real         offset_ns;
    channel = replay_channel;
    shorten_back_porch(channel, SWITCH_BACK_PORCH);
    start_channels();
    fill_replay_slots(channel, 1);
    write_register(REG_REPLAY_TIMING, {4'd0, 12'(replay_vblank), 4'd0, 12'(replay_hblank)});
    write_register(channel_register(channel, CH_CONTROL), 32'h3);
    feed(channel, "source replay");
    hold_reader();
    write_register(REG_REPLAY_CONTROL, replay_command(1'b1, 1'b0, channel, 0, 0));

    // back to the camera right after the replayed frame's last pair
    wait_replay_count(1, 3_000_000.0, last_pair_ns);
    write_register(channel_register(channel, CH_CONTROL), 32'h1);
    read_register(channel_register(channel, CH_STATUS), value);
    check("switch_at_once", !value[3] && !value[1] && !value[0],
          $sformatf("CH_STATUS reads 0x%08h after selecting the camera with no frame in progress", value));
    feed(channel, "replay 0");
    feed(channel, "source camera");
    record($sformatf("replay 0 %0d 1", channel));

    // release the sensor, whose raster starts with the vsync pulse
    #(last_pair_ns + SWITCH_AIM_NS - RELEASE_NS - $realtime);
    write_register(REG_CAMERA_CONTROL, 32'(hold_cameras));
    reader_hold = 1'b0;
    while (vsync_rises[channel] == 0)
      #(1_000.0);
    offset_ns = vsync_rise_time[channel] - last_pair_ns;
    check("switch_camera_window", offset_ns >= SWITCH_LOW_NS && offset_ns <= SWITCH_HIGH_NS,
          $sformatf("camera vsync %0.1f us after the replayed last pair, %0.0f to %0.0f us wanted",
                    offset_ns / 1000.0, SWITCH_LOW_NS / 1000.0, SWITCH_HIGH_NS / 1000.0));
    wait_frames_sent();
    feed(channel, $sformatf("camera 0 %0d", frames_complete[channel]));
    finish_phase(0);
  endtask

  // Loop one slot and write the channel's GEOMETRY in the blanking after the next frame is queued.
  // That frame keeps the old geometry and the later ones take the new one.
  task automatic run_replay_geometry();
    logic [31:0] count_before;
    logic [31:0] channel_status;
    logic [31:0] count_after;
    int          channel;
    real         last_pair_ns;
    real         seen_ns;
    channel = replay_channel;
    start_channels();
    fill_replay_slots(channel, 1);
    write_register(REG_REPLAY_TIMING, {4'd0, 12'(replay_vblank), 4'd0, 12'(replay_hblank)});
    write_register(channel_register(channel, CH_CONTROL), 32'h3);
    feed(channel, "source replay");
    write_register(REG_REPLAY_CONTROL, replay_command(1'b1, 1'b1, channel, 0, 0));

    wait_replay_count(2, 10_000_000.0, last_pair_ns);
    #(last_pair_ns + GEOMETRY_WRITE_NS - $realtime);
    read_register(REG_REPLAY_STATUS, count_before);
    write_register(channel_register(channel, CH_GEOMETRY), {5'd0, 11'(new_height), 5'd0, 11'(new_width)});
    read_register(channel_register(channel, CH_STATUS), channel_status);
    read_register(REG_REPLAY_STATUS, count_after);
    check("geometry_in_blanking", count_before[31:16] == 16'd2 && count_after[31:16] == 16'd2 &&
          !channel_status[0], $sformatf("REPLAY_STATUS 0x%08h and 0x%08h around the GEOMETRY write, CH_STATUS 0x%08h",
                                        count_before, count_after, channel_status));
    for (int frame = 0; frame < 3; frame++)
      feed(channel, $sformatf("replay 0 %0d %0d", camera_width[channel], camera_height[channel]));

    // two frames of the new geometry, then the range ends
    wait_replay_count(4, 5_000_000.0, seen_ns);
    write_register(REG_REPLAY_CONTROL, replay_command(1'b1, 1'b0, channel, 0, 0));
    wait_replay_stopped(5, "geometry_replay_status");
    for (int frame = 3; frame < 5; frame++)
      feed(channel, $sformatf("replay 0 %0d %0d", new_width, new_height));
    record($sformatf("replay 0 %0d 5", channel));
    wait_frames_sent();
    finish_phase(0);
  endtask

  // Start replay into a channel that keeps its held camera, and stop it while the reader fills the
  // pair FIFO, when its next burst request mostly waits at the controller.
  task automatic run_replay_prime_stop();
    logic [31:0] value;
    int          channel;
    int          polls;
    channel = replay_channel;
    start_channels();
    fill_replay_slots(channel, 1);
    write_register(REG_REPLAY_TIMING, {4'd0, 12'(replay_vblank), 4'd0, 12'(replay_hblank)});
    for (int stop = 0; stop < PRIME_STOPS; stop++) begin
      write_register(REG_REPLAY_CONTROL, replay_command(1'b1, 1'b1, channel, 0, 0));
`ifdef RTL_PROBES
      polls = 0;
      while (dut.u_memory.u_sdram_controller.request_valid[CLIENT_REPLAY] !== 1'b1 && polls < 2_000) begin
        @(posedge sdram_clk);
        polls++;
      end
`endif
      write_register(REG_REPLAY_CONTROL, replay_command(1'b0, 1'b1, channel, 0, 0));
      read_register(REG_REPLAY_STATUS, value);
      check("prime_stop_status", !value[0] && value[31:16] == 16'd0,
            $sformatf("REPLAY_STATUS reads 0x%08h after stop %0d in the prime", value, stop));
      #(20_000.0);
    end
`ifdef RTL_PROBES
    check("prime_stop_resets", client_resets[CLIENT_REPLAY] == PRIME_STOPS,
          $sformatf("%0d replay reader resets checked after %0d stops", client_resets[CLIENT_REPLAY], PRIME_STOPS));
`endif
    record($sformatf("replay 0 %0d 0", channel));
    wait_frames_sent();
    finish_phase(0);
  endtask

  initial begin : main
    #(1.0);
    note($sformatf("scenario %s", scenario));
    release_resets();
    watch_unknown_outputs();
    expect_register(REG_ID, 32'hffff_ffff, ID_VALUE, "id");
    identify_ring();
    write_hue_windows();
    if (scenario == "resets" || scenario == "sdram_reset")
      run_resets();
    else if (scenario == "basic" || scenario == "stalls" || scenario == "bad_line" ||
             scenario == "stopped_clock" || scenario == "replay" || scenario == "full" || scenario == "xcheck")
      run_traffic();
    else if (scenario == "acceptance0" || scenario == "acceptance1" || scenario == "acceptance2" ||
             scenario == "deadline" || scenario == "deadline_line_rate")
      run_replay_acceptance();
    else if (scenario == "row_budget" || scenario == "row_budget_over" || scenario == "row_budget_wide" ||
             scenario == "row_budget_wide_over")
      run_traffic();
    else if (scenario == "replay_loop")
      run_replay_loop();
    else if (scenario == "replay_underrun")
      run_replay_underrun();
    else if (scenario == "select_dead_camera")
      run_select_dead_camera();
    else if (scenario == "channel_enable")
      run_channel_enable();
    else if (scenario == "skip" || scenario == "no_skip")
      run_replay_load();
    else if (scenario == "skip_reset")
      run_skip_reset();
    else if (scenario == "replay_sdram_reset")
      run_replay_sdram_reset();
    else if (scenario == "masks" || scenario == "hue_straddle" || scenario == "merge_bypass" ||
             scenario == "merge_comb")
      run_traffic();
    else if (scenario == "host_wait_drain")
      run_host_wait_drain();
    else if (scenario == "switch_to_replay")
      run_switch_to_replay();
    else if (scenario == "switch_to_camera")
      run_switch_to_camera();
    else if (scenario == "replay_geometry")
      run_replay_geometry();
    else if (scenario == "replay_prime_stop")
      run_replay_prime_stop();
    else
      fail($sformatf("unknown scenario %s", scenario));
    finish_run();
  end

  // time limit
  initial begin
    #(1.0);
    #(limit_us * 1000.0);
    fail($sformatf("time limit of %0.0f us reached", limit_us));
    $fclose(out);
    $finish;
  end

endmodule
