// Channel front end

module channel_front_end
  import tsd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clock_enable,

  input  channel_cfg_t      cfg,
  input  logic [31:0]       timestamp,

  // camera line bridge
  input  bridge_word_t      camera_word,
  input  logic              camera_empty,
  output logic              camera_read,
  input  logic              camera_alive,
  input  logic              camera_overflow,
  input  logic              camera_reset,
  output logic              camera_hold,

  // replay stream
  input  bridge_word_t      replay_word,
  input  logic              replay_empty,
  output logic              replay_read,
  input  logic              replay_running,
  input  logic              replay_underrun,
  input  replay_geometry_t  replay_geometry,

  // pair stream
  output logic              out_valid,
  output pair_tag_t         out_tag,
  output logic [1:0][23:0]  out_pixels,
  output logic              frame_use_default,
  output logic              frame_label,
  output logic              frame_bank,

  // class pipelines, index 0 red and 1 blue
  input  logic [1:0]        row_done,
  input  logic [1:0]        threshold_ready,
  input  logic [1:0]        frame_done,
  input  logic [1:0]        restart_done,

  // result writer
  output logic              block_ready,
  output logic              block_bank,
  output logic [31:0]       block_frame_number,
  output logic [31:0]       block_timestamp,
  output logic              block_replay,
  output logic [7:0]        block_skipped,
  output logic [7:0]        block_lost,
  input  logic              bank_release,

  // status and counters
  output logic              frame_in_progress,
  output logic              replay_active,
  output logic              lost,
  output logic              select_pending,
  output logic [31:0]       frame_count,
  output logic [31:0]       loss_count,
  output logic [31:0]       skip_count,
  output logic [5:0]        loss_cause_set,
  output logic              loss,
  output logic              idle
);

  // loss cause bits
  localparam int CAUSE_CLOCK    = 0;
  localparam int CAUSE_LINE     = 1;
  localparam int CAUSE_FRAME    = 2;
  localparam int CAUSE_OVERFLOW = 3;
  localparam int CAUSE_UNDERRUN = 4;
  localparam int CAUSE_STOPPED  = 5;

  // OFF: disabled, SETTLE: capture held until the pixel clock runs,
  // START: waiting for a clean sof, RUN: frames follow each other
  typedef enum logic [1:0] {
    OFF,
    SETTLE,
    START,
    RUN
  } state_t;

  state_t state;
  logic   active_enable;
  logic   active_replay;
  logic   in_frame;

  function automatic logic [7:0] saturating_increment(logic [7:0] value);
    return (value == 8'hFF) ? value : value + 8'd1;
  endfunction

  // shadowed source select
  logic request_enable;
  logic request_replay;
  logic apply_select;
  logic restart;

  assign request_enable = cfg.enable;
  assign request_replay = cfg.enable && cfg.source_replay;
  assign select_pending = (request_enable != active_enable) || (request_replay != active_replay);
  assign apply_select   = select_pending && !in_frame;
  assign restart        = apply_select && request_enable;

  // source multiplexer
  logic         live;
  logic         live_camera;
  logic         live_replay;
  bridge_word_t source_word;
  logic         source_empty;
  bridge_word_t word;
  logic         head_valid;
  logic [5:0]   cause;
  logic         fail;

  assign live         = (state == START) || (state == RUN);
  assign live_camera  = live && !active_replay;
  assign live_replay  = live && active_replay;
  assign source_word  = active_replay ? replay_word : camera_word;
  assign source_empty = active_replay ? replay_empty : camera_empty;

  // handshakes from the class pipelines, taken on rising edges
  logic [1:0] row_done_prev;
  logic [1:0] threshold_ready_prev;
  logic [1:0] frame_done_prev;
  logic [1:0] row_edge;
  logic [1:0] threshold_edge;
  logic [1:0] done_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_done_prev        <= '1;
      threshold_ready_prev <= '1;
      frame_done_prev      <= '1;
    end else if (clock_enable) begin
      row_done_prev        <= row_done;
      threshold_ready_prev <= threshold_ready;
      frame_done_prev      <= frame_done;
    end
  end

  assign row_edge       = row_done & ~row_done_prev;
  assign threshold_edge = threshold_ready & ~threshold_ready_prev;
  assign done_edge      = frame_done & ~frame_done_prev;

  // line and frame gating
  logic [1:0] row_pending;
  logic [1:0] threshold_pending;
  logic [1:0] done_pending;
  logic [1:0] restart_pending;
  logic       line_start;
  logic       frame_gate;
  logic       stall;

  // The Otsu engines report ready as a level, which only drops some cycles after the last
  // pair has left, so a new frame also waits for the rising edge that follows its eof.
  // After a select that enables a source, the first frame needs no threshold. It waits only
  // until the restart marker has cut the Otsu run short and the bank clear behind it has ended.
  assign frame_gate = (row_pending != '0) || (threshold_pending != '0) || (done_pending != '0)
                   || (restart_pending != '0) || (threshold_ready != 2'b11);
  assign stall      = in_frame ? (line_start && row_pending != '0)
                               : (word.sof && !word.vsync && frame_gate);

  // Hold the head word in a register, so the checks start from a flop and not from the
  // bridge memory output, and the read enable depends on flops only.
  logic take;
  logic fill;
  logic flush_head;

  // Drop the head word when replay flushes its stream between frames, after an underrun
  // or a stop, because a stale start of frame would begin a frame.
  assign flush_head  = live_replay && !in_frame && (replay_underrun || !replay_running);
  assign take        = live && head_valid && !stall && !apply_select && !flush_head;
  assign fill        = live && !apply_select && !source_empty && (!head_valid || take);
  assign camera_read = live_camera ? fill : !camera_empty;
  assign replay_read = live_replay ? fill : !replay_empty;

  // Drop the head word on a replay underrun inside a frame too, because replay sends the
  // frame again from a new marker.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (clock_enable) begin
      if (!live || apply_select || flush_head || (fail && cause[CAUSE_UNDERRUN]))
        head_valid <= 1'b0;
      else if (fill)
        head_valid <= 1'b1;
      else if (take)
        head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clock_enable && fill)
      word <= source_word;
  end

  // frame structure checks
  logic [PAIR_BITS-1:0] pairs_left;
  logic [Y_BITS-1:0]    lines_left;
  logic                 last_pair;
  logic                 last_line;
  logic                 take_sof;
  logic                 take_data;
  logic                 shape_error;
  logic                 frame_error;

  assign last_pair   = (pairs_left == '0);
  assign last_line   = (lines_left == '0);
  assign take_sof    = take && !word.vsync && word.sof && !in_frame;
  assign take_data   = take && !word.vsync && !word.sof && in_frame;
  assign shape_error = (take_sof || take_data) && (last_pair ? (!word.eol || word.odd) : word.eol);
  assign frame_error = take && (state == RUN)
                    && (in_frame ? (word.vsync || word.sof) : (!word.vsync && !word.sof));

  // loss checks
  logic       clock_stopped;
  logic       count_loss;
  logic       abort;

  always_comb begin
    cause                 = '0;
    cause[CAUSE_CLOCK]    = live_camera && clock_stopped;
    cause[CAUSE_LINE]     = shape_error;
    cause[CAUSE_FRAME]    = frame_error || (live_camera && in_frame && camera_reset);
    cause[CAUSE_OVERFLOW] = live_camera && camera_overflow;
    cause[CAUSE_UNDERRUN] = live_replay && (state == RUN) && replay_underrun;
    cause[CAUSE_STOPPED]  = live_replay && in_frame && !replay_running && !head_valid && replay_empty;
  end

  assign fail       = (cause != '0) && !apply_select;
  assign count_loss = fail && !lost;
  assign abort      = fail && in_frame;

  // accepted pairs
  logic accept;
  logic accept_sof;
  logic line_end;
  logic frame_end;

  assign accept     = (take_sof || take_data) && !fail;
  assign accept_sof = accept && take_sof;
  assign line_end   = accept && last_pair;
  assign frame_end  = line_end && last_line;

  // bank choice at the frame start
  logic [1:0] busy;
  logic       oldest_busy;
  logic       last_bank;
  logic       candidate_bank;
  logic       candidate_free;
  logic       label_now;

  assign candidate_bank = !last_bank;
  assign candidate_free = !busy[candidate_bank];
  assign label_now      = accept_sof ? candidate_free : frame_label;

  // clock-alive watch
  logic        alive_prev;
  logic        alive_edge;
  logic [23:0] alive_timer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_prev    <= 1'b0;
      alive_timer   <= '0;
      clock_stopped <= 1'b0;
    end else if (clock_enable) begin
      alive_prev <= camera_alive;
      if (alive_edge)
        alive_timer <= '0;
      else if (alive_timer != '1)
        alive_timer <= alive_timer + 1'b1;
      clock_stopped <= (alive_timer >= cfg.clock_timeout);
    end
  end

  assign alive_edge = camera_alive ^ alive_prev;

  // Count the settle time only after three toggles, so the hold has reached the capture and
  // reset the bridge even when the toggle seen first was already in flight.
  logic [1:0]  alive_edges;
  logic [23:0] settle_timer;
  logic        settle_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_edges  <= '0;
      settle_timer <= '0;
    end else if (clock_enable) begin
      if (state != SETTLE || clock_stopped) begin
        alive_edges  <= '0;
        settle_timer <= '0;
      end else begin
        if (alive_edge && alive_edges != 2'd3)
          alive_edges <= alive_edges + 1'b1;
        if (alive_edges == 2'd3 && settle_timer != '1)
          settle_timer <= settle_timer + 1'b1;
      end
    end
  end

  assign settle_done = (alive_edges == 2'd3) && (settle_timer >= cfg.clock_settle);

  // channel state
  logic use_default_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= OFF;
      active_enable     <= 1'b0;
      active_replay     <= 1'b0;
      in_frame          <= 1'b0;
      lost              <= 1'b0;
      use_default_next  <= 1'b1;
      frame_use_default <= 1'b1;
      camera_hold       <= 1'b1;
    end else if (clock_enable) begin
      camera_hold <= !live_camera;

      if (apply_select) begin
        active_enable    <= request_enable;
        active_replay    <= request_replay;
        use_default_next <= 1'b1;
        if (!request_enable)
          state <= OFF;
        else if (request_replay)
          state <= START;
        else
          state <= SETTLE;
      end else if (fail) begin
        state            <= state_t'(active_replay ? START : SETTLE);
        in_frame         <= 1'b0;
        lost             <= 1'b1;
        use_default_next <= 1'b1;
      end else begin
        if (state == SETTLE && settle_done)
          state <= START;

        if (accept_sof) begin
          state             <= RUN;
          lost              <= 1'b0;
          in_frame          <= !frame_end;
          use_default_next  <= 1'b0;
          frame_use_default <= use_default_next;
        end else if (frame_end) begin
          in_frame <= 1'b0;
        end
      end
    end
  end

  // position in the frame, following the geometry between frames
  // A replayed frame takes the geometry of its marker, which replay paced it with.
  logic [PAIR_BITS-1:0] line_pairs;
  logic [PAIR_BITS-1:0] x;
  logic [Y_BITS-1:0]    y;
  logic [PAIR_BITS-1:0] frame_pairs;
  logic [Y_BITS-1:0]    frame_height;

  assign frame_pairs  = active_replay ? replay_geometry.pairs : cfg.width[X_BITS-1:1];
  assign frame_height = active_replay ? replay_geometry.height : cfg.height;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pairs <= '0;
      pairs_left <= '0;
      lines_left <= '0;
      x          <= '0;
      y          <= '0;
      line_start <= 1'b1;
    end else if (clock_enable) begin
      if (accept) begin
        if (last_pair) begin
          x          <= '0;
          pairs_left <= line_pairs;
          line_start <= 1'b1;
          if (last_line) begin
            y <= '0;
          end else begin
            y          <= y + 1'b1;
            lines_left <= lines_left - 1'b1;
          end
        end else begin
          x          <= x + 1'b1;
          pairs_left <= pairs_left - 1'b1;
          line_start <= 1'b0;
        end
      end else if (!in_frame || abort) begin
        line_pairs <= frame_pairs - 1'b1;
        pairs_left <= frame_pairs - 1'b1;
        lines_left <= frame_height - 1'b1;
        x          <= '0;
        y          <= '0;
        line_start <= 1'b1;
      end
    end
  end

  // pending handshakes
  logic [1:0] done_left;
  logic       block_complete;

  assign done_left      = done_pending & ~done_edge;
  assign block_complete = (done_pending != '0) && (done_left == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pending       <= '0;
      threshold_pending <= '0;
      done_pending      <= '0;
      restart_pending   <= '0;
    end else if (clock_enable) begin
      if (abort)
        row_pending <= '0;
      else if (line_end && label_now)
        row_pending <= '1;
      else
        row_pending <= row_pending & ~row_edge;

      if (frame_end)
        threshold_pending <= '1;
      else if (restart)
        threshold_pending <= '0;
      else
        threshold_pending <= threshold_pending & ~threshold_edge;

      if (restart)
        restart_pending <= '1;
      else
        restart_pending <= restart_pending & ~restart_done;

      if (frame_end && label_now)
        done_pending <= '1;
      else
        done_pending <= done_left;
    end
  end

  // region banks
  logic [1:0] busy_released;

  always_comb begin
    busy_released = busy;
    if (bank_release)
      busy_released[oldest_busy] = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= '0;
      oldest_busy <= 1'b0;
      last_bank   <= 1'b1;
      frame_label <= 1'b0;
      frame_bank  <= 1'b0;
    end else if (clock_enable) begin
      if (accept_sof) begin
        frame_label <= candidate_free;
        frame_bank  <= candidate_bank;
      end

      busy <= busy_released;
      if (bank_release)
        oldest_busy <= !oldest_busy;

      if (block_complete) begin
        busy[frame_bank] <= 1'b1;
        last_bank        <= frame_bank;
        if (busy_released == '0)
          oldest_busy <= frame_bank;
      end
    end
  end

  // frame summary for the block header
  logic [31:0] frame_number;
  logic [31:0] frame_timestamp;
  logic        frame_replay;
  logic [7:0]  frame_skipped;
  logic [7:0]  frame_lost;
  logic [7:0]  skipped_since;
  logic [7:0]  lost_since;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number    <= '0;
      frame_timestamp <= '0;
      frame_replay    <= 1'b0;
      frame_skipped   <= '0;
      frame_lost      <= '0;
      skipped_since   <= '0;
      lost_since      <= '0;
    end else if (clock_enable) begin
      if (accept_sof) begin
        frame_number    <= frame_count + 1'b1;
        frame_timestamp <= timestamp;
        frame_replay    <= active_replay;
        if (candidate_free) begin
          frame_skipped <= skipped_since;
          frame_lost    <= lost_since;
          skipped_since <= '0;
          lost_since    <= '0;
        end else begin
          skipped_since <= saturating_increment(skipped_since);
        end
      end

      // An aborted labeled frame hands its counts back to the next block.
      if (count_loss) begin
        if (abort && frame_label) begin
          skipped_since <= frame_skipped;
          lost_since    <= saturating_increment(frame_lost);
        end else begin
          lost_since <= saturating_increment(lost_since);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_ready        <= 1'b0;
      block_bank         <= 1'b0;
      block_frame_number <= '0;
      block_timestamp    <= '0;
      block_replay       <= 1'b0;
      block_skipped      <= '0;
      block_lost         <= '0;
    end else if (clock_enable) begin
      block_ready <= block_complete;
      if (block_complete) begin
        block_bank         <= frame_bank;
        block_frame_number <= frame_number;
        block_timestamp    <= frame_timestamp;
        block_replay       <= frame_replay;
        block_skipped      <= frame_skipped;
        block_lost         <= frame_lost;
      end
    end
  end

  // counters and loss causes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      loss_count  <= '0;
      skip_count  <= '0;
      loss        <= 1'b0;
    end else if (clock_enable) begin
      if (accept_sof)
        frame_count <= frame_count + 1'b1;
      if (accept_sof && !candidate_free)
        skip_count <= skip_count + 1'b1;
      if (count_loss)
        loss_count <= loss_count + 1'b1;
      loss <= count_loss;
    end
  end

  // The sticky causes are kept by the channel on the free-running clock, so a clear
  // written while this clock is stopped is not lost.
  assign loss_cause_set = (clock_enable && count_loss) ? cause : 6'd0;

  assign frame_in_progress = in_frame;
  assign replay_active     = active_enable && active_replay;

  // disabled, with every frame, handshake, bank and pulse finished
  assign idle = (state == OFF) && !in_frame && row_pending == '0 && threshold_pending == '0
             && done_pending == '0 && restart_pending == '0 && busy == '0 && !block_ready
             && !loss && !out_valid && !out_tag.abort && !out_tag.restart;

  // The abort and restart markers are tags without out_valid, so no stage counts them as pairs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag   <= '0;
    end else if (clock_enable) begin
      out_valid <= accept;
      out_tag   <= '0;
      out_tag.restart <= restart;
      if (abort) begin
        out_tag.abort <= 1'b1;
      end else begin
        out_tag.sof <= take_sof;
        out_tag.eol <= last_pair;
        out_tag.eof <= last_pair && last_line;
        out_tag.x   <= x;
        out_tag.y   <= y;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clock_enable && accept)
      out_pixels <= {word.pixel1, word.pixel0};
  end

endmodule
