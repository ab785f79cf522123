// Subsystem types and constants

package tsd_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // frame geometry limits
  localparam int NUM_CHANNELS = 3;
  localparam int NUM_CLASSES  = 2;
  localparam int MAX_WIDTH    = 1920;
  localparam int MAX_HEIGHT   = 1080;
  localparam int X_BITS       = 11;
  localparam int Y_BITS       = 11;
  localparam int PAIR_BITS    = 10;

  // labeling limits
  localparam int LABEL_BITS   = 9;
  localparam int NUM_LABELS   = 512;
  localparam int RUN_BITS     = 10;

  // record format
  localparam int RECORD_BITS  = 320;
  localparam int RECORD_WORDS = RECORD_BITS / 32;
  localparam int HEADER_WORDS = 8;

  // record FIFO entry: header flag, first record of a block, ring slot, data
  localparam int RING_SLOT_BITS   = 8;
  localparam int RING_ENTRY_BITS  = 2 + RING_SLOT_BITS + RECORD_BITS;

  // SDRAM map, in bytes
  localparam int unsigned FRAME_SLOT_BYTES = 32'd6_220_800;
  localparam int unsigned NUM_FRAME_SLOTS  = 10;
  localparam int unsigned RING_BASE        = 32'd62_208_000;
  localparam int unsigned RING_SLOT_BYTES  = 32'd43_008;
  localparam int unsigned RING_SLOTS       = 113;

  // line bridge word, also used by the replay stream
  typedef struct packed {
    logic        vsync;
    logic        odd;
    logic        eol;
    logic        sof;
    logic [23:0] pixel1;
    logic [23:0] pixel0;
  } bridge_word_t;

  localparam int BRIDGE_WORD_BITS = $bits(bridge_word_t);

  // A replay vsync marker carries its frame's geometry in the low bits of pixel0.
  typedef struct packed {
    logic [PAIR_BITS-1:0] pairs;
    logic [Y_BITS-1:0]    height;
  } replay_geometry_t;

  // pair stream tags behind the channel front end
  typedef struct packed {
    logic                 restart;
    logic                 abort;
    logic                 sof;
    logic                 eol;
    logic                 eof;
    logic [PAIR_BITS-1:0] x;
    logic [Y_BITS-1:0]    y;
  } pair_tag_t;

  // one trapezoid of the class split
  typedef struct packed {
    logic [7:0] slope_hi;
    logic [7:0] slope_lo;
    logic [7:0] hi;
    logic [7:0] lo;
  } window_t;

  typedef struct packed {
    window_t    hue;
    window_t    sat;
    window_t    val;
    logic [7:0] threshold_default;
  } class_cfg_t;

  typedef struct packed {
    logic              enable;
    logic              source_replay;
    logic [X_BITS-1:0] width;
    logic [Y_BITS-1:0] height;
    logic [23:0]       clock_timeout;
    logic [23:0]       clock_settle;
  } channel_cfg_t;

  // hue offset from the class's window centre and saturation of one pixel
  typedef struct packed {
    logic signed [7:0] hue_offset;
    logic [7:0]        saturation;
  } pixel_color_t;

  // saturation and hue offset sums over the foreground pixels of one pair
  typedef struct packed {
    logic signed [8:0] sum_dh;
    logic [8:0]        sum_s;
  } pair_color_t;

  // region record, bit 0 is the LSB of count
  typedef struct packed {
    logic [2:0]        reserved_dh;
    logic [28:0]       sum_dh;
    logic [2:0]        reserved_s;
    logic [28:0]       sum_s;
    logic [6:0]        flags;
    logic [Y_BITS-1:0] y_max;
    logic [Y_BITS-1:0] y_min;
    logic [X_BITS-1:0] x_max;
    logic [X_BITS-1:0] x_min;
    logic [39:0]       sum_xy;
    logic [39:0]       sum_yy;
    logic [41:0]       sum_xx;
    logic [30:0]       sum_y;
    logic [30:0]       sum_x;
    logic [20:0]       count;
  } region_record_t;

  // record flags
  localparam int FLAG_VALID   = 0;
  localparam int FLAG_CLASS   = 1;
  localparam int FLAG_CHANNEL = 2;

  // block header status word
  typedef struct packed {
    logic [7:0] zero_high;
    logic [7:0] lost_frames;
    logic [7:0] skipped_frames;
    logic [4:0] zero_low;
    logic       blue_overflow;
    logic       red_overflow;
    logic       source_replay;
  } block_status_t;

  // frame summary handed to the result writer
  typedef struct packed {
    logic [1:0]        channel;
    logic              bank;
    logic [31:0]       frame_number;
    logic [31:0]       timestamp;
    block_status_t     status;
    logic [7:0]        red_threshold;
    logic [7:0]        blue_threshold;
    logic [7:0]        red_hue_centre;
    logic [7:0]        blue_hue_centre;
    logic [9:0]        red_regions;
    logic [9:0]        blue_regions;
    logic [15:0]       red_dropped_runs;
    logic [15:0]       blue_dropped_runs;
  } block_info_t;

  localparam logic [15:0] BLOCK_MAGIC   = 16'h5453;
  localparam logic [7:0]  BLOCK_VERSION = 8'd2;

  /* verilator lint_on UNUSEDPARAM */

endpackage
