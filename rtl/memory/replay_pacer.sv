// Replay sequencing and pixel pacing

module replay_pacer
  import tsd_pkg::*;
#(
  parameter int PAIR_DEPTH_LOG2 = 10,
  parameter int PRIME_LEVEL     = 512,
  parameter int PRIME_TIMEOUT   = 2048,
  parameter int FLUSH_CYCLES    = 64,
  parameter int FINISH_TIMEOUT  = 65_535
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // control and status
  input  logic                      replay_run,
  input  logic                      replay_loop,
  input  logic [1:0]                replay_target,
  input  logic [3:0]                replay_first_slot,
  input  logic [3:0]                replay_last_slot,
  input  logic [11:0]               replay_hblank,
  input  logic [11:0]               replay_vblank,
  input  logic [2:0][10:0]          geometry_width,
  input  logic [2:0][10:0]          geometry_height,
  output logic                      replay_running,
  output logic [1:0]                replay_channel,
  output logic [3:0]                replay_slot,
  output logic [15:0]               replay_frames,

  // stream to the channels
  output bridge_word_t              replay_word,
  output logic [2:0]                replay_empty,
  input  logic [2:0]                replay_read,
  output logic [2:0]                replay_underrun,

  // reader side: enable, frame commands and pairs
  output logic                      replay_active,
  output logic                      command_push,
  output logic [24:0]               command_entry,
  input  logic                      command_full,
  input  bridge_word_t              pair_word,
  input  logic                      pair_empty,
  input  logic [PAIR_DEPTH_LOG2:0]  pair_count,
  output logic                      pair_pop
);

  // One pair leaves in each cycle in which this accumulator wraps, 74.25 Mpixel/s at 50 MHz.
  localparam logic [8:0] PHASE_STEP    = 9'd297;
  localparam logic [8:0] PHASE_MODULUS = 9'd400;

  typedef enum logic [2:0] {
    IDLE,
    FLUSH,
    PRIME,
    RUN,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    MARKER,
    BLANK,
    ACTIVE
  } position_t;

  state_t       state;
  position_t    position;
  logic         run_armed;
  logic         restart;
  logic [1:0]   target;
  logic [15:0]  state_timer;

  // frame queued at the reader and frame being paced
  logic [3:0]   queued_slot;
  logic [1:0]   queued_target;
  logic [10:1]  queued_width;
  logic [10:0]  queued_height;
  logic         queued_valid;
  logic         command_pending;
  logic [3:0]   current_slot;
  logic [9:0]   pairs_per_line;
  logic [10:0]  height;
  logic [11:0]  line_slots;
  logic [11:0]  blank_lines;

  // pacing
  logic [8:0]   phase;
  logic [9:0]   phase_sum;
  logic         tick;
  logic [11:0]  column;
  logic [11:0]  line;
  logic         release_item;
  logic         underrun;
  logic         frame_last_pair;
  logic         last_line_start;
  logic [PAIR_DEPTH_LOG2:0] credits;
  logic [PAIR_DEPTH_LOG2:0] discard;
  logic         target_change;
  logic         deliver;
  logic         drop_pop;
  logic         stop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0]  target_width;
  /* verilator lint_on UNUSEDSIGNAL */

  assign target_width = geometry_width[replay_target];

  assign phase_sum = {1'b0, phase} + {1'b0, PHASE_STEP};
  assign tick      = (state == RUN) && (phase_sum >= {1'b0, PHASE_MODULUS});

  // released items wait in the pair FIFO until the channel reads them
  assign release_item    = tick && ((position == MARKER && queued_valid) ||
                                    (position == ACTIVE && column < {2'b00, pairs_per_line}));
  assign underrun        = release_item && ({1'b0, pair_count} <= {1'b0, credits} + {1'b0, discard});

  // report an underrun inside a frame to the target channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      replay_underrun <= '0;
    else
      replay_underrun <= (state == RUN && underrun && position != MARKER) ? 3'(1 << target) : 3'b000;
  end
  assign frame_last_pair = release_item && position == ACTIVE &&
                           column == {2'b00, pairs_per_line - 1'b1} && line == {1'b0, height - 1'b1};
  assign last_line_start = tick && position == ACTIVE && column == 0 && line == {1'b0, height - 1'b1};
  assign target_change   = release_item && position == MARKER && queued_target != target;

  // Words the old target left unread are dropped when the target changes.
  assign drop_pop = (state == RUN || state == FINISH) && discard != 0 && !pair_empty;
  assign deliver  = (state == RUN || state == FINISH) && discard == 0 && credits != 0 && !pair_empty;
  assign pair_pop = drop_pop || (deliver && replay_read[target]);
  assign stop     = !replay_run && state != IDLE && !(state == FLUSH && !restart);

  always_comb begin
    replay_empty = 3'b111;
    replay_empty[target] = !deliver;
  end

  assign replay_word    = pair_word;
  assign replay_running = (state != IDLE) && !(state == FLUSH && !restart);
  assign replay_channel = target;
  assign replay_slot    = current_slot;
  assign command_push   = command_pending && !command_full && replay_active;
  assign command_entry  = {queued_slot, queued_width, queued_height};

  // slot after the given one in the range, which wraps past the last frame slot when first is above last
  function automatic logic in_range(logic [3:0] slot);
    if (replay_first_slot <= replay_last_slot)
      return slot >= replay_first_slot && slot <= replay_last_slot;
    return slot >= replay_first_slot || slot <= replay_last_slot;
  endfunction

  function automatic logic [3:0] next_frame_slot(logic [3:0] slot);
    return (slot == 4'(NUM_FRAME_SLOTS - 1)) ? 4'd0 : slot + 1'b1;
  endfunction

  function automatic logic [4:0] following_slot(logic [3:0] slot);
    if (slot == replay_last_slot)
      return replay_loop ? {1'b1, replay_first_slot} : 5'd0;
    if (in_range(slot) && in_range(next_frame_slot(slot)))
      return {1'b1, next_frame_slot(slot)};
    return {1'b1, replay_first_slot};
  endfunction

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      run_armed       <= 1'b1;
      restart         <= 1'b0;
      target          <= '0;
      state_timer     <= '0;
      replay_active   <= 1'b0;
      queued_slot     <= '0;
      queued_target   <= '0;
      queued_width    <= '0;
      queued_height   <= '0;
      queued_valid    <= 1'b0;
      command_pending <= 1'b0;
      current_slot    <= '0;
      replay_frames   <= '0;
    end else begin
      if (command_push)
        command_pending <= 1'b0;
      if (!replay_run)
        run_armed <= 1'b1;

      if (stop) begin
        replay_active   <= 1'b0;
        restart         <= 1'b0;
        command_pending <= 1'b0;
        state_timer     <= '0;
        state           <= FLUSH;
      end else begin
        unique case (state)
          // start the range at its first slot
          IDLE: begin
            if (replay_run && run_armed) begin
              run_armed       <= 1'b0;
              target          <= replay_target;
              queued_slot     <= replay_first_slot;
              queued_target   <= replay_target;
              queued_width    <= target_width[10:1];
              queued_height   <= geometry_height[replay_target];
              queued_valid    <= 1'b1;
              command_pending <= 1'b1;
              replay_active   <= 1'b1;
              state_timer     <= '0;
              state           <= PRIME;
            end
          end

          // Hold the reader and both FIFOs in reset long enough to drop every word in flight.
          FLUSH: begin
            state_timer <= state_timer + 1'b1;
            if (state_timer == 16'(FLUSH_CYCLES - 1)) begin
              state_timer <= '0;
              if (restart) begin
                queued_target   <= replay_target;
                queued_width    <= target_width[10:1];
                queued_height   <= geometry_height[replay_target];
                queued_valid    <= 1'b1;
                command_pending <= 1'b1;
                replay_active   <= 1'b1;
                state           <= PRIME;
              end else begin
                state <= IDLE;
              end
            end
          end

          // let the reader get ahead before the first marker
          PRIME: begin
            if (state_timer != 16'(PRIME_TIMEOUT))
              state_timer <= state_timer + 1'b1;
            if (!command_pending && (pair_count >= (PAIR_DEPTH_LOG2 + 1)'(PRIME_LEVEL) ||
                                     state_timer == 16'(PRIME_TIMEOUT)))
              state <= RUN;
          end

          // On an underrun drop everything and retry the frame, so the channel sees a fresh vsync.
          RUN: begin
            if (underrun) begin
              if (position != MARKER)
                queued_slot <= current_slot;
              replay_active   <= 1'b0;
              restart         <= 1'b1;
              command_pending <= 1'b0;
              state_timer     <= '0;
              state           <= FLUSH;
            end else if (tick && position == MARKER && !queued_valid) begin
              state_timer <= '0;
              state       <= FINISH;
            end else begin
              // the queued frame starts
              if (release_item && position == MARKER) begin
                current_slot <= queued_slot;
                target       <= queued_target;
                queued_valid <= 1'b0;
              end

              // Queue the next frame one line ahead, so writes of the slots, the target and its geometry
              // apply to the next frame.
              if (last_line_start) begin
                logic [4:0] following;
                following = following_slot(current_slot);
                if (following[4]) begin
                  queued_slot     <= following[3:0];
                  queued_target   <= replay_target;
                  queued_width    <= target_width[10:1];
                  queued_height   <= geometry_height[replay_target];
                  queued_valid    <= 1'b1;
                  command_pending <= 1'b1;
                end
              end

              if (frame_last_pair)
                replay_frames <= replay_frames + 1'b1;
            end
          end

          // wait for the channel to take the last words
          FINISH: begin
            state_timer <= state_timer + 1'b1;
            if (credits == 0 || state_timer == 16'(FINISH_TIMEOUT)) begin
              replay_active <= 1'b0;
              restart       <= 1'b0;
              state_timer   <= '0;
              state         <= FLUSH;
            end
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

  // frame position, one step per accumulator wrap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= '0;
      position       <= MARKER;
      column         <= '0;
      line           <= '0;
      pairs_per_line <= '0;
      height         <= '0;
      line_slots     <= '0;
      blank_lines    <= '0;
    end else if (state != RUN) begin
      phase    <= '0;
      position <= MARKER;
      column   <= '0;
      line     <= '0;
    end else begin
      phase <= tick ? 9'(phase_sum - {1'b0, PHASE_MODULUS}) : phase_sum[8:0];

      if (tick) begin
        unique case (position)
          // take the geometry and blanking of the new frame
          MARKER: begin
            pairs_per_line <= queued_width;
            height         <= queued_height;
            line_slots     <= {2'b00, queued_width} + {1'b0, replay_hblank[11:1]} + 12'(replay_hblank[0]);
            blank_lines    <= replay_vblank;
            line           <= '0;
            if (replay_vblank == 0) begin
              column   <= '0;
              position <= ACTIVE;
            end else begin
              column   <= 12'd1;
              position <= BLANK;
            end
          end

          BLANK: begin
            if (column >= line_slots - 1'b1) begin
              column <= '0;
              if (line == blank_lines - 1'b1) begin
                line     <= '0;
                position <= ACTIVE;
              end else begin
                line <= line + 1'b1;
              end
            end else begin
              column <= column + 1'b1;
            end
          end

          ACTIVE: begin
            if (column >= line_slots - 1'b1) begin
              column <= '0;
              if (line == {1'b0, height - 1'b1}) begin
                line     <= '0;
                position <= MARKER;
              end else begin
                line <= line + 1'b1;
              end
            end else begin
              column <= column + 1'b1;
            end
          end

          default: position <= MARKER;
        endcase
      end
    end
  end

  // released but unread items, and unread items of a previous target
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= '0;
      discard <= '0;
    end else if (!(state == RUN || state == FINISH) || (state == RUN && underrun)) begin
      credits <= '0;
      discard <= '0;
    end else if (target_change) begin
      credits <= (PAIR_DEPTH_LOG2 + 1)'(1);
      discard <= discard + credits - (PAIR_DEPTH_LOG2 + 1)'(pair_pop);
    end else begin
      credits <= credits + (PAIR_DEPTH_LOG2 + 1)'(release_item) - (PAIR_DEPTH_LOG2 + 1)'(deliver && replay_read[target]);
      discard <= discard - (PAIR_DEPTH_LOG2 + 1)'(drop_pop);
    end
  end

endmodule
