// Trace buffer

module trace_unit #(
  parameter int PROBE_BITS   = 144,
  parameter int DEPTH_LOG2   = 11,
  parameter int PULSE_CYCLES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [PROBE_BITS-1:0] probe,
  input  logic                  trigger_in,
  output logic                  trigger_pin,
  input  logic                  loss_event,
  input  logic                  overflow_event,
  input  logic                  register_write,

  // control and status
  input  logic                  arm,
  input  logic                  force_trigger,
  input  logic [4:0]            trigger_enable,
  input  logic [DEPTH_LOG2-1:0] pretrigger,
  input  logic [31:0]           match_mask,
  input  logic [31:0]           match_value,
  output logic                  armed,
  output logic                  triggered,
  output logic                  done,
  output logic [DEPTH_LOG2-1:0] trigger_index,

  // readout
  input  logic [DEPTH_LOG2-1:0] read_sample,
  input  logic [2:0]            read_word,
  output logic [31:0]           read_data,

  output logic                  trigger_out
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2-1:0] address_t;

  // trigger enable bits
  localparam int ENABLE_PIN      = 0;
  localparam int ENABLE_LOSS     = 1;
  localparam int ENABLE_OVERFLOW = 2;
  localparam int ENABLE_REGISTER = 3;
  localparam int ENABLE_MATCH    = 4;

  // pin synchronizer
  sync_bits #(.WIDTH(1)) u_pin_sync (.clk(clk), .rst_n(rst_n), .d(trigger_in), .q(trigger_pin));

  // Delay the probe and every trigger source by one flop, so the trigger decision
  // and the sample it belongs to meet in the same cycle.
  logic [PROBE_BITS-1:0] sample;
  logic                  pin_seen;
  logic                  loss_seen;
  logic                  overflow_seen;
  logic                  register_seen;
  logic                  arm_seen;
  logic                  force_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample        <= '0;
      pin_seen      <= 1'b0;
      loss_seen     <= 1'b0;
      overflow_seen <= 1'b0;
      register_seen <= 1'b0;
      arm_seen      <= 1'b0;
      force_seen    <= 1'b0;
    end else begin
      sample        <= probe;
      pin_seen      <= trigger_pin;
      loss_seen     <= loss_event;
      overflow_seen <= overflow_event;
      register_seen <= register_write;
      arm_seen      <= arm;
      force_seen    <= force_trigger;
    end
  end

  logic match_seen;
  logic trigger_event;

  assign match_seen    = ((sample[31:0] ^ match_value) & match_mask) == '0;
  assign trigger_event = force_seen
                         || (trigger_enable[ENABLE_PIN]      && pin_seen)
                         || (trigger_enable[ENABLE_LOSS]     && loss_seen)
                         || (trigger_enable[ENABLE_OVERFLOW] && overflow_seen)
                         || (trigger_enable[ENABLE_REGISTER] && register_seen)
                         || (trigger_enable[ENABLE_MATCH]    && match_seen);

  // capture state
  address_t write_address;
  address_t trigger_address;
  address_t samples_left;
  logic     wrapped;
  logic     recording;
  logic     trigger_now;
  logic     last_sample;

  assign recording   = armed;
  assign trigger_now = armed && !triggered && !arm_seen && trigger_event;
  assign last_sample = triggered ? samples_left == '0 : trigger_now && pretrigger == address_t'(DEPTH - 1);

  // An arm while recording restarts the capture, and the trigger sources of the
  // arming cycle are ignored, so the write that arms cannot trigger.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed           <= 1'b0;
      triggered       <= 1'b0;
      done            <= 1'b0;
      write_address   <= '0;
      trigger_address <= '0;
      samples_left    <= '0;
      wrapped         <= 1'b0;
    end else if (arm_seen) begin
      armed         <= 1'b1;
      triggered     <= 1'b0;
      done          <= 1'b0;
      write_address <= '0;
      wrapped       <= 1'b0;
    end else if (recording) begin
      write_address <= write_address + 1'b1;
      if (write_address == address_t'(DEPTH - 1))
        wrapped <= 1'b1;

      if (trigger_now) begin
        triggered       <= 1'b1;
        trigger_address <= write_address;
        samples_left    <= address_t'(DEPTH - 2) - pretrigger;
      end else if (triggered) begin
        samples_left <= samples_left - 1'b1;
      end

      if (last_sample) begin
        armed <= 1'b0;
        done  <= 1'b1;
      end
    end
  end

  // Sample 0 of the readout is the oldest sample, which is the next write position
  // once the buffer has wrapped.
  address_t start_address;

  assign start_address = wrapped ? write_address : '0;
  assign trigger_index = trigger_address - start_address;

  // trigger output
  logic [$clog2(PULSE_CYCLES+1)-1:0] pulse_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pulse_count <= '0;
    else if (trigger_now)
      pulse_count <= ($bits(pulse_count))'(PULSE_CYCLES);
    else if (pulse_count != '0)
      pulse_count <= pulse_count - 1'b1;
  end

  assign trigger_out = pulse_count != '0;

  // sample memory
  logic [PROBE_BITS-1:0] read_sample_data;
  address_t              read_address;
  logic [2:0]            read_word_held;

  assign read_address = start_address + read_sample;

  sram_1r1w #(.WIDTH(PROBE_BITS), .DEPTH(DEPTH)) u_samples (
    .clk    (clk),
    .wr_en  (recording),
    .wr_addr(write_address),
    .wr_data(sample),
    .rd_en  (!recording),
    .rd_addr(read_address),
    .rd_data(read_sample_data)
  );

  // readout word select
  localparam int WORDS = (PROBE_BITS + 31) / 32;

  logic [32*WORDS-1:0] read_sample_padded;

  assign read_sample_padded = {{(32*WORDS - PROBE_BITS){1'b0}}, read_sample_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word_held <= '0;
      read_data      <= '0;
    end else begin
      read_word_held <= read_word;
      read_data      <= (32'(read_word_held) < WORDS) ? read_sample_padded[32*read_word_held +: 32] : '0;
    end
  end

endmodule
