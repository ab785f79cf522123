// Subsystem register file

module register_file
  import tsd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // register bus
  input  logic               psel,
  input  logic               penable,
  input  logic               pwrite,
  input  logic [11:0]        paddr,
  input  logic [31:0]        pwdata,
  output logic [31:0]        prdata,
  output logic               pready,
  output logic               pslverr,
  output logic               register_write,

  // global status and control
  input  logic [31:0]        timestamp,
  input  logic [31:0]        ring_reserved,
  input  logic [31:0]        ring_completed,
  output logic [2:0]         camera_reset,

  // replay
  output logic               replay_run,
  output logic               replay_loop,
  output logic [1:0]         replay_target,
  output logic [3:0]         replay_first_slot,
  output logic [3:0]         replay_last_slot,
  output logic [11:0]        replay_hblank,
  output logic [11:0]        replay_vblank,
  input  logic               replay_running,
  input  logic [3:0]         replay_slot,
  input  logic [15:0]        replay_frames,

  // trace
  output logic               trace_arm,
  output logic               trace_force,
  output logic [4:0]         trace_trigger_enable,
  output logic [10:0]        trace_pretrigger,
  output logic [31:0]        trace_match_mask,
  output logic [31:0]        trace_match_value,
  output logic [10:0]        trace_read_sample,
  output logic [2:0]         trace_read_word,
  input  logic               trace_armed,
  input  logic               trace_triggered,
  input  logic               trace_done,
  input  logic [10:0]        trace_trigger_index,
  input  logic [31:0]        trace_read_data,

  // channel configuration
  output channel_cfg_t       channel_cfg [NUM_CHANNELS],
  output class_cfg_t         class_cfg [NUM_CHANNELS][NUM_CLASSES],
  output logic [5:0]         loss_cause_clear [NUM_CHANNELS],

  // channel status
  input  logic [NUM_CHANNELS-1:0] channel_frame_active,
  input  logic [NUM_CHANNELS-1:0] channel_replay_active,
  input  logic [NUM_CHANNELS-1:0] channel_lost,
  input  logic [NUM_CHANNELS-1:0] channel_select_pending,
  input  logic [31:0]        channel_frame_count [NUM_CHANNELS],
  input  logic [31:0]        channel_loss_count [NUM_CHANNELS],
  input  logic [31:0]        channel_skip_count [NUM_CHANNELS],
  input  logic [5:0]         channel_loss_cause [NUM_CHANNELS],

  // class status
  input  logic [7:0]         class_threshold [NUM_CHANNELS][NUM_CLASSES],
  input  logic [9:0]         class_region_count [NUM_CHANNELS][NUM_CLASSES],
  input  logic [15:0]        class_dropped_runs [NUM_CHANNELS][NUM_CLASSES],
  input  logic [31:0]        class_overflow_count [NUM_CHANNELS][NUM_CLASSES]
);

  // global addresses
  localparam logic [7:0] ADDRESS_ID                = 8'h00;
  localparam logic [7:0] ADDRESS_VERSION           = 8'h04;
  localparam logic [7:0] ADDRESS_TIMESTAMP         = 8'h08;
  localparam logic [7:0] ADDRESS_RING_RESERVED     = 8'h0C;
  localparam logic [7:0] ADDRESS_RING_COMPLETED    = 8'h10;
  localparam logic [7:0] ADDRESS_CAMERA_CONTROL    = 8'h14;
  localparam logic [7:0] ADDRESS_RING_GEOMETRY     = 8'h18;
  localparam logic [7:0] ADDRESS_REPLAY_CONTROL    = 8'h20;
  localparam logic [7:0] ADDRESS_REPLAY_TIMING     = 8'h24;
  localparam logic [7:0] ADDRESS_REPLAY_STATUS     = 8'h28;
  localparam logic [7:0] ADDRESS_TRACE_CONTROL     = 8'h40;
  localparam logic [7:0] ADDRESS_TRACE_STATUS      = 8'h44;
  localparam logic [7:0] ADDRESS_TRACE_PRETRIGGER  = 8'h48;
  localparam logic [7:0] ADDRESS_TRACE_MATCH_MASK  = 8'h4C;
  localparam logic [7:0] ADDRESS_TRACE_MATCH_VALUE = 8'h50;
  localparam logic [7:0] ADDRESS_TRACE_READ_INDEX  = 8'h54;
  localparam logic [7:0] ADDRESS_TRACE_READ_DATA   = 8'h58;

  // channel offsets
  localparam logic [7:0] OFFSET_CONTROL       = 8'h00;
  localparam logic [7:0] OFFSET_STATUS        = 8'h04;
  localparam logic [7:0] OFFSET_GEOMETRY      = 8'h08;
  localparam logic [7:0] OFFSET_CLOCK_TIMEOUT = 8'h0C;
  localparam logic [7:0] OFFSET_CLOCK_SETTLE  = 8'h10;
  localparam logic [7:0] OFFSET_FRAME_COUNT   = 8'h14;
  localparam logic [7:0] OFFSET_LOSS_COUNT    = 8'h18;
  localparam logic [7:0] OFFSET_SKIP_COUNT    = 8'h1C;
  localparam logic [7:0] OFFSET_LOSS_CAUSE    = 8'h20;

  // class offsets
  localparam logic [4:0] OFFSET_HUE_WINDOW    = 5'h00;
  localparam logic [4:0] OFFSET_SAT_WINDOW    = 5'h04;
  localparam logic [4:0] OFFSET_VAL_WINDOW    = 5'h08;
  localparam logic [4:0] OFFSET_THRESHOLD     = 5'h0C;
  localparam logic [4:0] OFFSET_REGION_COUNT  = 5'h10;
  localparam logic [4:0] OFFSET_OVERFLOW      = 5'h14;

  localparam logic [31:0] ID_VALUE      = 32'h5453_4431;
  localparam logic [31:0] VERSION_VALUE = {8'd0, BLOCK_VERSION, 16'd0};
  localparam logic [31:0] RING_GEOMETRY_VALUE = {16'(RING_SLOTS), 16'(RING_SLOT_BYTES)};

  // reset values
  function automatic channel_cfg_t channel_reset();
    channel_cfg_t cfg;
    cfg.enable        = 1'b1;
    cfg.source_replay = 1'b0;
    cfg.width         = X_BITS'(MAX_WIDTH);
    cfg.height        = Y_BITS'(MAX_HEIGHT);
    cfg.clock_timeout = 24'd5_000;
    cfg.clock_settle  = 24'd50_000;
    return cfg;
  endfunction

  function automatic window_t window(logic [7:0] slope_hi, logic [7:0] slope_lo, logic [7:0] hi,
                                     logic [7:0] lo);
    window_t trapezoid;
    trapezoid.slope_hi = slope_hi;
    trapezoid.slope_lo = slope_lo;
    trapezoid.hi       = hi;
    trapezoid.lo       = lo;
    return trapezoid;
  endfunction

  function automatic class_cfg_t class_reset(window_t hue, window_t sat, window_t val,
                                             logic [7:0] threshold_default);
    class_cfg_t cfg;
    cfg.hue               = hue;
    cfg.sat               = sat;
    cfg.val               = val;
    cfg.threshold_default = threshold_default;
    return cfg;
  endfunction

  localparam channel_cfg_t CHANNEL_RESET = channel_reset();

  localparam class_cfg_t RED_RESET = class_reset(window(8'd16, 8'd16, 8'd8, 8'd240),
                                                 window(8'd0, 8'd4, 8'd255, 8'd96),
                                                 window(8'd0, 8'd4, 8'd255, 8'd64), 8'd64);

  localparam class_cfg_t BLUE_RESET = class_reset(window(8'd16, 8'd16, 8'd184, 8'd156),
                                                  window(8'd0, 8'd4, 8'd255, 8'd96),
                                                  window(8'd0, 8'd4, 8'd255, 8'd64), 8'd64);

  // address fields
  logic       out_of_range;
  logic [1:0] channel_field;
  logic [1:0] channel;
  logic [7:0] offset;
  logic       class_index;
  logic [4:0] class_offset;
  logic       in_class;

  assign out_of_range  = paddr[11:10] != 2'b00 || paddr[1:0] != 2'b00;
  assign channel_field = paddr[9:8];
  assign channel       = channel_field - 1'b1;
  assign offset        = paddr[7:0];
  assign in_class      = offset[7:6] == 2'b01 && offset[4:0] <= OFFSET_OVERFLOW;
  assign class_index   = offset[5];
  assign class_offset  = offset[4:0];

  // geometry limits
  logic [X_BITS-1:0] write_width;
  logic [Y_BITS-1:0] write_height;
  logic              geometry_bad;

  assign write_width  = pwdata[X_BITS-1:0];
  assign write_height = pwdata[16 +: Y_BITS];
  assign geometry_bad = write_width[0] || write_width < X_BITS'(16) || write_width > X_BITS'(MAX_WIDTH)
                        || write_height < Y_BITS'(2) || write_height > Y_BITS'(MAX_HEIGHT);

  // replay limits
  logic replay_bad;

  assign replay_bad = pwdata[5:4] >= 2'(NUM_CHANNELS) || pwdata[11:8] >= 4'(NUM_FRAME_SLOTS)
                      || pwdata[15:12] >= 4'(NUM_FRAME_SLOTS);

  // read decode
  logic [31:0]  read_value;
  logic         mapped;
  logic         is_geometry;
  logic         is_replay_control;
  logic         value_bad;
  channel_cfg_t read_channel;
  class_cfg_t   read_class;

  // Copy the addressed words before taking their fields, because Icarus cannot select a
  // field of an unpacked array word.
  assign read_channel = channel_cfg[channel];
  assign read_class   = class_cfg[channel][class_index];

  always_comb begin
    read_value  = '0;
    mapped            = 1'b0;
    is_geometry       = 1'b0;
    is_replay_control = 1'b0;

    if (out_of_range) begin
      mapped = 1'b0;
    end else if (channel_field == 2'd0) begin
      mapped = 1'b1;
      case (offset)
        ADDRESS_ID:                read_value = ID_VALUE;
        ADDRESS_VERSION:           read_value = VERSION_VALUE;
        ADDRESS_TIMESTAMP:         read_value = timestamp;
        ADDRESS_RING_RESERVED:     read_value = ring_reserved;
        ADDRESS_RING_COMPLETED:    read_value = ring_completed;
        ADDRESS_RING_GEOMETRY:     read_value = RING_GEOMETRY_VALUE;
        ADDRESS_CAMERA_CONTROL:    read_value = {29'd0, camera_reset};
        ADDRESS_REPLAY_CONTROL: begin
          read_value        = {16'd0, replay_last_slot, replay_first_slot,
                               2'd0, replay_target, 2'd0, replay_loop, replay_run};
          is_replay_control = 1'b1;
        end
        ADDRESS_REPLAY_TIMING:     read_value = {4'd0, replay_vblank, 4'd0, replay_hblank};
        ADDRESS_REPLAY_STATUS:     read_value = {replay_frames, 8'd0, replay_slot, 3'd0, replay_running};
        ADDRESS_TRACE_CONTROL:     read_value = {23'd0, trace_trigger_enable, 3'd0, trace_armed};
        ADDRESS_TRACE_STATUS:      read_value = {5'd0, trace_trigger_index, 13'd0,
                                                 trace_done, trace_triggered, trace_armed};
        ADDRESS_TRACE_PRETRIGGER:  read_value = {21'd0, trace_pretrigger};
        ADDRESS_TRACE_MATCH_MASK:  read_value = trace_match_mask;
        ADDRESS_TRACE_MATCH_VALUE: read_value = trace_match_value;
        ADDRESS_TRACE_READ_INDEX:  read_value = {13'd0, trace_read_word, 5'd0, trace_read_sample};
        ADDRESS_TRACE_READ_DATA:   read_value = trace_read_data;
        default:                   mapped = 1'b0;
      endcase
    end else if (in_class) begin
      mapped = 1'b1;
      case (class_offset)
        OFFSET_HUE_WINDOW:   read_value = read_class.hue;
        OFFSET_SAT_WINDOW:   read_value = read_class.sat;
        OFFSET_VAL_WINDOW:   read_value = read_class.val;
        OFFSET_THRESHOLD:    read_value = {16'd0, class_threshold[channel][class_index],
                                           read_class.threshold_default};
        OFFSET_REGION_COUNT: read_value = {class_dropped_runs[channel][class_index], 6'd0,
                                           class_region_count[channel][class_index]};
        OFFSET_OVERFLOW:     read_value = class_overflow_count[channel][class_index];
        default:             mapped = 1'b0;
      endcase
    end else begin
      mapped = 1'b1;
      case (offset)
        OFFSET_CONTROL:       read_value = {30'd0, read_channel.source_replay, read_channel.enable};
        OFFSET_STATUS:        read_value = {28'd0, channel_select_pending[channel], channel_lost[channel],
                                            channel_replay_active[channel], channel_frame_active[channel]};
        OFFSET_GEOMETRY: begin
          read_value  = {5'd0, read_channel.height, 5'd0, read_channel.width};
          is_geometry = 1'b1;
        end
        OFFSET_CLOCK_TIMEOUT: read_value = {8'd0, read_channel.clock_timeout};
        OFFSET_CLOCK_SETTLE:  read_value = {8'd0, read_channel.clock_settle};
        OFFSET_FRAME_COUNT:   read_value = channel_frame_count[channel];
        OFFSET_LOSS_COUNT:    read_value = channel_loss_count[channel];
        OFFSET_SKIP_COUNT:    read_value = channel_skip_count[channel];
        OFFSET_LOSS_CAUSE:    read_value = {26'd0, channel_loss_cause[channel]};
        default:              mapped = 1'b0;
      endcase
    end
  end

  // Register the read data and the error in the setup phase, so the access phase
  // completes at once from flops.
  logic        setup_phase;
  logic        access_phase;
  logic        write_enable;
  logic [31:0] read_data;
  logic        read_error;

  assign setup_phase  = psel && !penable;
  assign access_phase = psel && penable;
  assign value_bad    = (is_geometry && geometry_bad) || (is_replay_control && replay_bad);
  assign write_enable = access_phase && pwrite && mapped && !value_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data  <= '0;
      read_error <= 1'b0;
    end else if (setup_phase) begin
      read_data  <= pwrite ? '0 : read_value;
      read_error <= !mapped || (pwrite && value_bad);
    end
  end

  assign pready  = 1'b1;
  assign prdata  = read_data;
  assign pslverr = access_phase && read_error;

  // global registers
  logic global_write;

  assign global_write = write_enable && channel_field == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_write       <= 1'b0;
      camera_reset         <= '0;
      replay_run           <= 1'b0;
      replay_loop          <= 1'b0;
      replay_target        <= '0;
      replay_first_slot    <= '0;
      replay_last_slot     <= '0;
      replay_hblank        <= 12'd280;
      replay_vblank        <= 12'd45;
      trace_arm            <= 1'b0;
      trace_force          <= 1'b0;
      trace_trigger_enable <= '0;
      trace_pretrigger     <= '0;
      trace_match_mask     <= '0;
      trace_match_value    <= '0;
      trace_read_sample    <= '0;
      trace_read_word      <= '0;
    end else begin
      register_write <= access_phase && pwrite;
      trace_arm      <= 1'b0;
      trace_force    <= 1'b0;

      if (global_write) begin
        case (offset)
          ADDRESS_CAMERA_CONTROL:
            camera_reset <= pwdata[2:0];
          ADDRESS_REPLAY_CONTROL: begin
            replay_run        <= pwdata[0];
            replay_loop       <= pwdata[1];
            replay_target     <= pwdata[5:4];
            replay_first_slot <= pwdata[11:8];
            replay_last_slot  <= pwdata[15:12];
          end
          ADDRESS_REPLAY_TIMING: begin
            replay_hblank <= pwdata[11:0];
            replay_vblank <= pwdata[27:16];
          end
          ADDRESS_TRACE_CONTROL: begin
            trace_arm            <= pwdata[0];
            trace_force          <= pwdata[1];
            trace_trigger_enable <= pwdata[8:4];
          end
          ADDRESS_TRACE_PRETRIGGER:
            trace_pretrigger <= pwdata[10:0];
          ADDRESS_TRACE_MATCH_MASK:
            trace_match_mask <= pwdata;
          ADDRESS_TRACE_MATCH_VALUE:
            trace_match_value <= pwdata;
          ADDRESS_TRACE_READ_INDEX: begin
            trace_read_sample <= pwdata[10:0];
            trace_read_word   <= pwdata[18:16];
          end
          default: ;
        endcase
      end
    end
  end

  // channel and class registers
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic         channel_write;
    channel_cfg_t channel_register;

    assign channel_write  = write_enable && channel_field != 2'd0 && channel == 2'(c);
    assign channel_cfg[c] = channel_register;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_register    <= CHANNEL_RESET;
        loss_cause_clear[c] <= '0;
      end else begin
        loss_cause_clear[c] <= '0;
        if (channel_write && !in_class) begin
          case (offset)
            OFFSET_CONTROL: begin
              channel_register.enable        <= pwdata[0];
              channel_register.source_replay <= pwdata[1];
            end
            OFFSET_GEOMETRY: begin
              channel_register.width  <= write_width;
              channel_register.height <= write_height;
            end
            OFFSET_CLOCK_TIMEOUT:
              channel_register.clock_timeout <= pwdata[23:0];
            OFFSET_CLOCK_SETTLE:
              channel_register.clock_settle <= pwdata[23:0];
            OFFSET_LOSS_CAUSE:
              loss_cause_clear[c] <= pwdata[5:0];
            default: ;
          endcase
        end
      end
    end

    for (genvar k = 0; k < NUM_CLASSES; k++) begin : g_class
      class_cfg_t class_register;

      assign class_cfg[c][k] = class_register;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          class_register <= (k == 0) ? RED_RESET : BLUE_RESET;
        end else if (channel_write && in_class && class_index == 1'(k)) begin
          case (class_offset)
            OFFSET_HUE_WINDOW: class_register.hue <= pwdata;
            OFFSET_SAT_WINDOW: class_register.sat <= pwdata;
            OFFSET_VAL_WINDOW: class_register.val <= pwdata;
            OFFSET_THRESHOLD:  class_register.threshold_default <= pwdata[7:0];
            default: ;
          endcase
        end
      end
    end
  end

endmodule
