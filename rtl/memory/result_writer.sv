// Result writer for the record ring

module result_writer
  import tsd_pkg::*;
#(
  parameter int RECORD_DEPTH_LOG2 = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // low while the SDRAM domain is in reset, seen on this clock
  input  logic                        sdram_running,

  // finished frames
  input  logic [2:0]                  block_ready,
  input  block_info_t                 block_info [3],
  output logic [2:0]                  bank_release,

  // drain ports
  output logic [2:0]                  drain_bank,
  output logic [2:0][1:0]             drain_read,
  output logic [2:0][8:0]             drain_label,
  input  logic [2:0][1:0]             drain_valid,
  input  logic [2:0]                  drain_live,
  input  region_record_t              drain_record [3],

  // ring counters
  output logic [31:0]                 ring_reserved,
  output logic [31:0]                 ring_completed,
  output logic                        block_written,

  // record FIFO tail: header, first record, slot, data
  output logic                        entry_push,
  output logic [RING_ENTRY_BITS-1:0]  entry,
  input  logic                        entry_full,
  input  logic [RECORD_DEPTH_LOG2:0]  entry_count,

  // header written, from the SDRAM side
  input  logic                        written_empty,
  output logic                        written_pop
);

  localparam int RECORD_DEPTH = 1 << RECORD_DEPTH_LOG2;

  // Copy each arrival before taking its fields, because Icarus aborts on a field select of
  // an unpacked array word.
  logic [2:0]      arrival_bank;
  logic [2:0][1:0] arrival_channel;

  for (genvar c = 0; c < 3; c++) begin : g_arrival
    /* verilator lint_off UNUSEDSIGNAL */
    block_info_t arrival;
    /* verilator lint_on UNUSEDSIGNAL */

    assign arrival            = block_info[c];
    assign arrival_bank[c]    = arrival.bank;
    assign arrival_channel[c] = arrival.channel;
  end

  // finished banks, kept per channel and bank, served in arrival order
  block_info_t  pending_info [3][2];
  logic [2:0]   order [8];
  logic [3:0]   order_count;
  logic         order_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++)
        for (int b = 0; b < 2; b++)
          pending_info[c][b] <= '0;
    end else begin
      for (int c = 0; c < 3; c++)
        if (block_ready[c])
          pending_info[c][arrival_bank[c]] <= block_info[c];
    end
  end

  // Append simultaneous arrivals in channel order behind the ones already waiting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_count <= '0;
      for (int i = 0; i < 8; i++)
        order[i] <= '0;
    end else begin
      logic [2:0] next_order [8];
      logic [3:0] next_count;
      for (int i = 0; i < 8; i++)
        next_order[i] = order[i];
      next_count = order_count;
      if (order_pop) begin
        for (int i = 0; i < 7; i++)
          next_order[i] = order[i + 1];
        next_count = next_count - 1'b1;
      end
      for (int c = 0; c < 3; c++) begin
        if (block_ready[c]) begin
          next_order[next_count[2:0]] = {2'(c), arrival_bank[c]};
          next_count = next_count + 1'b1;
        end
      end
      for (int i = 0; i < 8; i++)
        order[i] <= next_order[i];
      order_count <= next_count;
    end
  end

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    HEADER,
    WAIT_WRITTEN,
    RELEASE
  } state_t;

  state_t       state;
  logic [1:0]   channel;
  logic         bank;
  block_info_t  info;
  logic [7:0]   ring_slot;
  logic [7:0]   block_slot;
  logic [31:0]  sequence_number;
  logic         abandon;
  logic         completed;
  logic [10:0]  next_label;
  logic [RECORD_DEPTH_LOG2:0] in_flight;
  logic [9:0]   red_count;
  logic [9:0]   blue_count;
  logic         record_pushed;

  logic         issue;
  logic         returned;
  logic         returned_class;
  logic         returned_live;
  region_record_t returned_record;
  region_record_t tagged_record;
  logic [7:0][31:0] header_words;

  // Hold finished banks while the SDRAM domain is in reset, so later frames are skipped and
  // counted instead of losing their blocks.
  assign order_pop = (state == IDLE) && (order_count != 0) && sdram_running;

  // Read one label per cycle while every answer has a FIFO entry waiting for it.
  assign issue = (state == DRAIN) && !next_label[10] &&
                 (abandon || ({1'b0, entry_count} + {1'b0, in_flight}) < (RECORD_DEPTH_LOG2 + 2)'(RECORD_DEPTH));

  // Build the class pair and the flags in plain vectors, because Icarus cannot select
  // within a word picked by a variable index or assign a part of a struct field.
  always_comb begin
    logic [1:0] class_read;
    class_read                = '0;
    class_read[next_label[9]] = issue;
    drain_bank                = '0;
    drain_read                = '0;
    drain_label               = '0;
    drain_bank[channel]       = bank;
    drain_label[channel]      = next_label[8:0];
    drain_read[channel]       = class_read;
  end

  always_comb begin
    logic [1:0] class_valid;
    logic [6:0] flags;
    class_valid     = drain_valid[channel];
    returned        = |class_valid;
    returned_class  = class_valid[1];
    returned_live   = drain_live[channel];
    returned_record = drain_record[channel];
    flags                     = '0;
    flags[FLAG_VALID]         = 1'b1;
    flags[FLAG_CLASS]         = returned_class;
    flags[FLAG_CHANNEL +: 2]  = channel;
    tagged_record       = returned_record;
    tagged_record.flags = flags;
  end

  // header words
  always_comb begin
    header_words[0] = {BLOCK_MAGIC, BLOCK_VERSION, 6'd0, channel};
    header_words[1] = info.frame_number;
    header_words[2] = info.timestamp;
    header_words[3] = {8'd0, info.status.lost_frames, info.status.skipped_frames, 5'd0,
                       info.status.blue_overflow, info.status.red_overflow, info.status.source_replay};
    header_words[4] = {info.blue_hue_centre, info.red_hue_centre, info.blue_threshold,
                       info.red_threshold};
    header_words[5] = {6'd0, blue_count, 6'd0, red_count};
    header_words[6] = {info.blue_dropped_runs, info.red_dropped_runs};
    header_words[7] = sequence_number;
  end

  always_comb begin
    entry_push = 1'b0;
    entry      = '0;
    if (state == DRAIN && returned && returned_live && !abandon) begin
      entry_push = 1'b1;
      entry      = {1'b0, !record_pushed, block_slot, tagged_record};
    end else if (state == HEADER && !abandon) begin
      entry_push = !entry_full;
      entry      = {1'b1, 1'b0, block_slot, (RECORD_BITS)'(header_words)};
    end
  end

  assign written_pop = !written_empty;
  assign completed   = (state == WAIT_WRITTEN) && !written_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      channel         <= '0;
      bank            <= 1'b0;
      info            <= '0;
      ring_slot       <= '0;
      block_slot      <= '0;
      ring_reserved   <= '0;
      ring_completed  <= '0;
      sequence_number <= '0;
      abandon         <= 1'b0;
      next_label      <= '0;
      in_flight       <= '0;
      red_count       <= '0;
      blue_count      <= '0;
      record_pushed   <= 1'b0;
      bank_release    <= '0;
      block_written   <= 1'b0;
    end else begin
      bank_release  <= '0;
      block_written <= 1'b0;

      if (state != IDLE && !sdram_running)
        abandon <= 1'b1;

      in_flight <= in_flight + (RECORD_DEPTH_LOG2 + 1)'(issue) - (RECORD_DEPTH_LOG2 + 1)'(returned);

      unique case (state)
        // take the slot of the oldest finished bank
        IDLE: begin
          if (order_pop) begin
            channel         <= order[0][2:1];
            bank            <= order[0][0];
            info            <= pending_info[order[0][2:1]][order[0][0]];
            sequence_number <= ring_reserved;
            block_slot      <= ring_slot;
            ring_reserved   <= ring_reserved + 1'b1;
            ring_slot       <= (ring_slot == 8'(RING_SLOTS - 1)) ? 8'd0 : ring_slot + 1'b1;
            abandon         <= 1'b0;
            next_label      <= '0;
            red_count       <= '0;
            blue_count      <= '0;
            record_pushed   <= 1'b0;
            state           <= DRAIN;
          end
        end

        // read red labels 0 to 511, then blue
        DRAIN: begin
          if (issue)
            next_label <= next_label + 1'b1;
          if (returned && returned_live) begin
            record_pushed <= 1'b1;
            if (returned_class)
              blue_count <= blue_count + 1'b1;
            else
              red_count <= red_count + 1'b1;
          end
          if (next_label[10] && in_flight == 0 && !returned)
            state <= state_t'(abandon ? RELEASE : HEADER);
        end

        HEADER: begin
          if (abandon)
            state <= RELEASE;
          else if (!entry_full)
            state <= WAIT_WRITTEN;
        end

        // publish once the header is in SDRAM
        WAIT_WRITTEN: begin
          if (completed) begin
            ring_completed <= sequence_number + 1'b1;
            block_written  <= 1'b1;
            state          <= RELEASE;
          end else if (abandon) begin
            state <= RELEASE;
          end
        end

        RELEASE: begin
          bank_release[channel] <= 1'b1;
          state                 <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // channel and bank come from the arrival order, the status padding is written as zero
  logic unused_info;
  assign unused_info = &{1'b0, info.channel, info.bank, info.status.zero_high, info.status.zero_low};

`ifndef SYNTHESIS
  // Track banks between arrival and release to catch a third finished bank.
  logic [2:0][1:0] waiting;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        logic [1:0] channel_waiting;
        channel_waiting = waiting[c];
        if (bank_release[c])
          channel_waiting[bank] = 1'b0;
        if (block_ready[c])
          channel_waiting[arrival_bank[c]] = 1'b1;
        waiting[c] <= channel_waiting;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      for (int c = 0; c < 3; c++) begin
        logic [1:0] channel_waiting;
        channel_waiting = waiting[c];
        if (block_ready[c] && arrival_channel[c] != 2'(c))
          $error("%m: block of channel %0d reports channel %0d", c, arrival_channel[c]);
        if (block_ready[c] && channel_waiting[arrival_bank[c]])
          $error("%m: bank %0d of channel %0d finished again before it was released", arrival_bank[c], c);
        if (drain_valid[c] != 2'b00 && (state != DRAIN || c != 32'(channel)))
          $error("%m: drain answer on channel %0d without a read", c);
      end
      if (state == DRAIN && drain_valid[channel] == 2'b11)
        $error("%m: drain answers from both classes in one cycle");
      if (state == DRAIN && returned && in_flight == 0)
        $error("%m: drain answer without a read in flight");
      if (state == DRAIN && returned && returned_live && entry_full && !abandon)
        $error("%m: record FIFO full, record lost");
      if (state == HEADER && !abandon &&
          (red_count != info.red_regions || blue_count != info.blue_regions))
        $error("%m: block %0d has %0d red and %0d blue records, the channel reported %0d and %0d",
               sequence_number, red_count, blue_count, info.red_regions, info.blue_regions);
      if (!written_empty && state != WAIT_WRITTEN)
        $error("%m: header written while none was pending");
    end
  end
`endif

endmodule
