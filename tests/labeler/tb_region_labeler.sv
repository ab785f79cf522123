// Region labeler testbench

`timescale 1ns / 1ps

module tb_region_labeler
  import tsd_pkg::*;
#(
  parameter int CHANNEL_INDEX = 0,
  parameter int CLASS_INDEX   = 0
);

  localparam int ROW_TIMEOUT   = 5000;
  localparam int FRAME_TIMEOUT = 20000;
  localparam int DRAIN_TIMEOUT = 200;
  localparam int ABORT_GRACE   = 200;
  localparam int ROW_PAIRS     = 1 << PAIR_BITS;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           in_valid = 1'b0;
  pair_tag_t      in_tag = '0;
  logic [1:0]     in_foreground = '0;
  pixel_color_t [1:0] in_color = '0;
  logic           frame_label = 1'b0;
  logic           frame_bank = 1'b0;
  logic           row_done;
  logic           frame_done;
  logic [9:0]     frame_regions;
  logic           frame_overflow;
  logic [15:0]    frame_dropped_runs;
  logic           drain_bank = 1'b0;
  logic           drain_read = 1'b0;
  logic [8:0]     drain_label = '0;
  logic           drain_valid;
  logic           drain_live;
  region_record_t drain_record;

  always #10 clk = ~clk;

  region_labeler #(
    .CHANNEL_INDEX(CHANNEL_INDEX),
    .CLASS_INDEX  (CLASS_INDEX)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .clock_enable      (1'b1),
    .in_valid          (in_valid),
    .in_tag            (in_tag),
    .in_foreground     (in_foreground),
    .in_color          (in_color),
    .frame_label       (frame_label),
    .frame_bank        (frame_bank),
    .row_done          (row_done),
    .frame_done        (frame_done),
    .frame_regions     (frame_regions),
    .frame_overflow    (frame_overflow),
    .frame_dropped_runs(frame_dropped_runs),
    .drain_bank        (drain_bank),
    .drain_read        (drain_read),
    .drain_label       (drain_label),
    .drain_valid       (drain_valid),
    .drain_live        (drain_live),
    .drain_record      (drain_record)
  );

  // files and options
  int     stim;
  int     colors;
  int     out;
  logic   noise = 1'b1;
  longint max_cycles = 64'd50_000_000;
  longint inject_error = -1;

  // stream state shared with the monitor
  int     stream_fid = -1;
  logic   stream_labeled = 1'b0;
  longint cycle = 0;

  // monitor state
  logic   eol_pending = 1'b0;
  longint eol_cycle;
  int     eol_fid;
  int     eol_y;
  logic   frame_expected = 1'b0;
  int     frame_fid;
  longint frame_eof_cycle;
  longint grace_until = -1;
  int     error_count = 0;

  // drain state
  typedef struct {
    int fid;
    int bank;
    int seed;
  } drain_request_t;

  typedef struct {
    int     fid;
    int     label;
    longint issued;
  } drain_read_t;

  drain_request_t drain_queue[$];
  drain_read_t    reads_pending[$];
  logic           drain_busy = 1'b0;
  int             drain_fid = -1;
  int             drain_live_count = 0;
  int             drain_latency = -1;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic report_error(string message);
    error_count++;
    $fdisplay(out, "error %0d %s", cycle, message);
    $display("tb: error at cycle %0d: %s", cycle, message);
  endtask

  task automatic stop_fatal(string message);
    $fdisplay(out, "fatal %0d %s", cycle, message);
    $display("tb: fatal at cycle %0d: %s", cycle, message);
    $fflush(out);
    $finish;
  endtask

  // Check every handshake and log its timing
  always @(posedge clk) begin
    if (cycle == inject_error)
      $error("injected error at cycle %0d", cycle);
    if (cycle > max_cycles)
      stop_fatal($sformatf("cycle limit %0d reached", max_cycles));

    if (rst_n) begin
      // abort marker
      if (in_tag.abort && !in_valid) begin
        $fdisplay(out, "abort %0d %0d", stream_fid, cycle);
        if (eol_pending) begin
          eol_pending = 1'b0;
          grace_until = cycle + longint'(ABORT_GRACE);
        end
      end
      if (in_tag.abort && in_valid)
        report_error("testbench drove abort with in_valid");

      // row handshake
      if (row_done) begin
        if (eol_pending) begin
          $fdisplay(out, "row %0d %0d %0d", eol_fid, eol_y, cycle - eol_cycle);
          eol_pending = 1'b0;
        end else if (grace_until >= cycle) begin
          $fdisplay(out, "row_after_abort %0d %0d", eol_fid, eol_y);
          grace_until = -1;
        end else begin
          report_error($sformatf("row_done without a pending eol (frame %0d)", stream_fid));
        end
      end
      if (in_valid && in_tag.eol) begin
        if (eol_pending)
          report_error($sformatf("testbench sent eol of row %0d before row_done", in_tag.y));
        eol_pending = 1'b1;
        eol_cycle   = cycle;
        eol_fid     = stream_fid;
        eol_y       = int'(in_tag.y);
      end

      // frame handshake
      if (frame_done) begin
        if (frame_expected) begin
          $fdisplay(out, "frame %0d %0d %0d %0d %0d", frame_fid, frame_regions, frame_overflow,
                    frame_dropped_runs, cycle - frame_eof_cycle);
          frame_expected = 1'b0;
        end else begin
          report_error($sformatf("frame_done without a labeled frame end (frame %0d)", stream_fid));
        end
      end
      if (in_valid && in_tag.eof && stream_labeled) begin
        frame_expected  = 1'b1;
        frame_fid       = stream_fid;
        frame_eof_cycle = cycle;
      end

      // drain port
      if (drain_read)
        reads_pending.push_back('{fid: drain_fid, label: int'(drain_label), issued: cycle});
      if (drain_valid) begin
        if (reads_pending.size() == 0) begin
          report_error("drain_valid without a read");
        end else begin
          drain_read_t read_item;
          int          latency;
          read_item = reads_pending.pop_front();
          latency   = int'(cycle - read_item.issued);
          if (drain_latency < 0)
            drain_latency = latency;
          else if (latency != drain_latency)
            report_error($sformatf("drain latency %0d, earlier %0d", latency, drain_latency));
          if (drain_live) begin
            drain_live_count++;
            $fdisplay(out, "record %0d %0d %h", read_item.fid, read_item.label, drain_record);
          end
        end
      end
    end
    cycle = cycle + 1;
  end

`ifdef BYPASS_COUNTS
  // merge bypass and record path counts
  longint d_new_hit_cycles           = 0;
  longint held_hit_cycles            = 0;
  longint fetch_from_write_cycles    = 0;
  longint fetch_from_previous_cycles = 0;
  longint held_from_write_cycles     = 0;
  longint fetched_from_write_cycles  = 0;
  longint hold_from_write_cycles     = 0;

  always @(posedge clk) begin
    if (dut.clock_enable) begin
      if (dut.d_new_hit)
        d_new_hit_cycles++;
      if (dut.held_hit)
        held_hit_cycles++;
      if (dut.u_accumulator.fetch_from_write)
        fetch_from_write_cycles++;
      if (dut.u_accumulator.fetch_from_previous)
        fetch_from_previous_cycles++;
      if (dut.u_accumulator.add_valid && dut.u_accumulator.add_run_start && dut.u_accumulator.add_held
          && dut.u_accumulator.held_from_write)
        held_from_write_cycles++;
      if (dut.u_accumulator.add_valid && dut.u_accumulator.add_fetched && dut.u_accumulator.fetched_from_write)
        fetched_from_write_cycles++;
      if (!dut.u_accumulator.hold_fetched && dut.u_accumulator.hold_from_write)
        hold_from_write_cycles++;
    end
  end

  final
    $display("labeler: bypass counts d_new_hit %0d held_hit %0d fetch_from_write %0d fetch_from_previous %0d",
             d_new_hit_cycles, held_hit_cycles, fetch_from_write_cycles, fetch_from_previous_cycles,
             " held_from_write %0d fetched_from_write %0d hold_from_write %0d", held_from_write_cycles,
             fetched_from_write_cycles, hold_from_write_cycles);
`endif

  // Drive one cycle of the pair input, with random content when idle
  logic [31:0] noise_state = 32'h1234_5678;

  task automatic drive(logic valid, logic abort, logic [9:0] x, logic [10:0] y, logic [1:0] fg,
                       pixel_color_t [1:0] color, logic sof, logic eol, logic eof, logic label,
                       logic bank);
    if (valid || abort || !noise) begin
      in_valid      = valid;
      in_tag.abort  = abort;
      in_tag.sof    = sof;
      in_tag.eol    = eol;
      in_tag.eof    = eof;
      in_tag.x      = x;
      in_tag.y      = y;
      in_foreground = fg;
      in_color      = color;
    end else begin
      noise_state   = next_random(noise_state);
      in_valid      = 1'b0;
      in_tag        = pair_tag_t'(noise_state);
      in_tag.abort  = 1'b0;
      in_foreground = noise_state[31:30];
      noise_state   = next_random(noise_state);
      in_color      = noise_state;
    end

    // give background pixels random colors, which no sum may take
    if (valid && noise) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (!fg[lane]) begin
          noise_state    = next_random(noise_state);
          in_color[lane] = noise_state[15:0];
        end
      end
    end
    if (valid && sof) begin
      frame_label = label;
      frame_bank  = bank;
    end else if (noise) begin
      noise_state = next_random(noise_state);
      frame_label = noise_state[0];
      frame_bank  = noise_state[1];
    end
    @(negedge clk);
  endtask

  task automatic idle_cycles(int count);
    repeat (count) drive(1'b0, 1'b0, '0, '0, '0, '0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  // Wait for the row handshake of the last eol
  task automatic wait_row_done();
    int waited = 0;
    while (eol_pending) begin
      if (waited == ROW_TIMEOUT)
        stop_fatal($sformatf("no row_done for frame %0d row %0d", eol_fid, eol_y));
      idle_cycles(1);
      waited++;
    end
  endtask

  task automatic wait_frame_done();
    int waited = 0;
    while (frame_expected) begin
      if (waited == FRAME_TIMEOUT)
        stop_fatal($sformatf("no frame_done for frame %0d", frame_fid));
      idle_cycles(1);
      waited++;
    end
  endtask

  task automatic wait_bank_drained(int bank);
    logic waiting = 1'b1;
    while (waiting) begin
      waiting = drain_busy && drain_bank == bank[0];
      foreach (drain_queue[i])
        if (drain_queue[i].bank == bank)
          waiting = 1'b1;
      if (waiting)
        idle_cycles(1);
    end
  endtask

  task automatic wait_drains_idle();
    while (drain_busy || drain_queue.size() != 0)
      idle_cycles(1);
  endtask

  // Read every label of a finished bank, one request at a time
  initial begin : drain_process
    drain_request_t request;
    logic [31:0]    state;
    int             waited;
    @(negedge clk);
    forever begin
      if (drain_queue.size() == 0) begin
        drain_read = 1'b0;
        @(negedge clk);
        continue;
      end
      request          = drain_queue.pop_front();
      drain_busy       = 1'b1;
      drain_fid        = request.fid;
      drain_live_count = 0;
      drain_bank       = request.bank[0];
      state            = request.seed == 0 ? 32'h9e37_79b9 : request.seed;

      for (int label = 0; label < NUM_LABELS; label++) begin
        state = next_random(state);
        if (state[2:0] >= 3'd5) begin
          repeat (int'(state[6:4]) + 1) begin
            drain_read  = 1'b0;
            drain_label = state[20:12];
            state       = next_random(state);
            @(negedge clk);
          end
        end
        drain_read  = 1'b1;
        drain_label = label[8:0];
        @(negedge clk);
      end
      drain_read = 1'b0;

      waited = 0;
      while (reads_pending.size() != 0) begin
        if (waited == DRAIN_TIMEOUT)
          stop_fatal($sformatf("drain of frame %0d left %0d reads unanswered", request.fid,
                               reads_pending.size()));
        @(negedge clk);
        waited++;
      end
      $fdisplay(out, "drained %0d %0d %0d", request.fid, drain_live_count, drain_latency);
      drain_busy = 1'b0;
    end
  end

  // Run the commands of the stimulus file
  initial begin : stream_process
    string  stim_path;
    string  colors_path;
    string  out_path;
    string  command;
    int     count;
    int     fid, pairs, height, label, bank, defer, seed, delay, hold;
    int     y, items, token;
    int     color_bytes;
    pixel_color_t [1:0] row_colors [ROW_PAIRS];
    int     previous_fid;
    logic   previous_labeled;
    logic   previous_defer;
    int     previous_bank;
    logic   previous_cut;
    logic   deferred;
    drain_request_t deferred_request;
    drain_request_t request;

    if (!$value$plusargs("stim=%s", stim_path))
      $fatal(1, "tb: +stim=<file> is missing");
    if (!$value$plusargs("colors=%s", colors_path))
      $fatal(1, "tb: +colors=<file> is missing");
    if (!$value$plusargs("out=%s", out_path))
      $fatal(1, "tb: +out=<file> is missing");
    if ($test$plusargs("quiet_idle"))
      noise = 1'b0;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("inject_error=%d", inject_error));
    stim = $fopen(stim_path, "r");
    if (stim == 0)
      $fatal(1, "tb: cannot read %s", stim_path);
    colors = $fopen(colors_path, "rb");
    if (colors == 0)
      $fatal(1, "tb: cannot read %s", colors_path);
    out = $fopen(out_path, "w");
    if (out == 0)
      $fatal(1, "tb: cannot write %s", out_path);
    $fdisplay(out, "config %0d %0d", CHANNEL_INDEX, CLASS_INDEX);
    previous_fid     = -1;
    previous_labeled = 1'b0;
    previous_defer   = 1'b0;
    previous_bank    = 0;
    previous_cut     = 1'b1;
    deferred         = 1'b0;

    // hold reset for a few cycles
    @(negedge clk);
    rst_n = 1'b0;
    idle_cycles(4);
    rst_n = 1'b1;

    forever begin
      count = $fscanf(stim, "%s", command);
      if (count != 1)
        stop_fatal("stimulus ends without an end command");

      if (command == "frame" || command == "end") begin
        // close the previous frame and hand its bank to the drain
        wait_row_done();
        if (previous_labeled && !previous_cut) begin
          wait_frame_done();
          request = '{fid: previous_fid, bank: previous_bank, seed: previous_fid * 7919 + 1};
        end
        if (deferred) begin
          drain_queue.push_back(deferred_request);
          deferred = 1'b0;
        end
        if (previous_labeled && !previous_cut) begin
          if (previous_defer) begin
            deferred_request = request;
            deferred = 1'b1;
          end else begin
            drain_queue.push_back(request);
          end
        end
        previous_fid = -1;

        if (command == "end") begin
          if ($fgetc(colors) != -1)
            stop_fatal("the color file holds more pairs than the stimulus");
          if (deferred)
            drain_queue.push_back(deferred_request);
          wait_drains_idle();
          idle_cycles(20);
          $fdisplay(out, "end %0d %0d", cycle, error_count);
          $fclose(out);
          $display("tb: finished at cycle %0d with %0d errors", cycle, error_count);
          $finish;
        end

        count = $fscanf(stim, "%d %d %d %d %d %d %d %d", fid, pairs, height, label, bank, defer,
                        seed, delay);
        if (count != 8)
          stop_fatal("bad frame command");
        if (label != 0 && deferred && deferred_request.bank == bank)
          stop_fatal($sformatf("frame %0d would label into the undrained bank %0d", fid, bank));
        if (label != 0)
          wait_bank_drained(bank);
        while (grace_until >= cycle)
          idle_cycles(1);
        idle_cycles(delay);
        stream_fid       = fid;
        stream_labeled   = label != 0;
        previous_fid     = fid;
        previous_labeled = label != 0;
        previous_defer   = defer != 0;
        previous_bank    = bank;
        previous_cut     = 1'b0;
        noise_state      = next_random(32'(seed) ^ 32'h5bd1_e995);
        $display("tb: frame %0d, %0d x %0d, label %0d, bank %0d, cycle %0d", fid, 2 * pairs,
                 height, label, bank, cycle);

      end else if (command == "row") begin
        count = $fscanf(stim, "%d %d %d", y, delay, items);
        if (count != 3)
          stop_fatal("bad row command");
        if (items > ROW_PAIRS)
          stop_fatal($sformatf("row %0d of frame %0d has %0d pairs", y, fid, items));

        // read the row's colors, one word per pair
        if (items > 0) begin
          color_bytes = $fread(row_colors, colors, 0, items);
          if (color_bytes != 4 * items)
            stop_fatal($sformatf("colors of row %0d of frame %0d are short", y, fid));
        end

        wait_row_done();
        idle_cycles(delay);
        for (int x = 0; x < items; x++) begin
          if ($fscanf(stim, "%h", token) != 1)
            stop_fatal($sformatf("row %0d of frame %0d is short", y, fid));
          idle_cycles(token >> 2);
          drive(1'b1, 1'b0, x[9:0], y[10:0], token[1:0], row_colors[x], y == 0 && x == 0,
                x == pairs - 1, x == pairs - 1 && y == height - 1, label != 0, bank[0]);
        end

      end else if (command == "abort") begin
        count = $fscanf(stim, "%d", delay);
        if (count != 1)
          stop_fatal("bad abort command");
        idle_cycles(delay);
        drive(1'b0, 1'b1, '0, '0, '0, '0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
        previous_cut = 1'b1;
        stream_labeled = 1'b0;

      end else if (command == "reset") begin
        count = $fscanf(stim, "%d %d", delay, hold);
        if (count != 2)
          stop_fatal("bad reset command");
        if (deferred) begin
          drain_queue.push_back(deferred_request);
          deferred = 1'b0;
        end
        wait_drains_idle();
        idle_cycles(delay);
        $fdisplay(out, "reset %0d %0d", stream_fid, cycle);
        rst_n = 1'b0;
        idle_cycles(hold);
        eol_pending    = 1'b0;
        frame_expected = 1'b0;
        grace_until    = -1;
        reads_pending.delete();
        rst_n          = 1'b1;
        previous_cut   = 1'b1;
        stream_labeled = 1'b0;

      end else begin
        stop_fatal($sformatf("unknown command %s", command));
      end
    end
  end

endmodule
