// Behavioral camera

`timescale 1ns/1ps

module camera_model #(
  parameter string NAME            = "camera",
  parameter real   PERIOD_NS       = 1.0e3 / 74.25,
  parameter real   DRIFT_PPM       = 0.0,
  parameter real   DRIFT_PERIOD_NS = 0.0,
  parameter int    ACTIVE_WIDTH    = 1920,
  parameter int    HBLANK          = 280,
  parameter int    ACTIVE_HEIGHT   = 1080,
  parameter int    VBLANK          = 45,
  parameter int    HSYNC_CLOCKS    = 44,
  parameter int    HFRONT          = 88,
  parameter int    VSYNC_LINES     = 5,
  parameter int    VFRONT          = 4,
  parameter int    MAX_FILES       = 1024,
  parameter int    MAX_FAULTS      = 16,
  parameter bit    AUTO_START      = 1'b0,
  parameter bit    VERBOSE         = 1'b1
) (
  input  logic        sensor_reset = 1'b0,
  output logic        pclk,
  output logic [23:0] data,
  output logic        vsync,
  output logic        hsync,
  output logic        de
);

  // settings
  real period_ns       = PERIOD_NS;
  real drift_ppm       = DRIFT_PPM;
  real drift_period_ns = DRIFT_PERIOD_NS;
  int  width           = ACTIVE_WIDTH;
  int  hblank          = HBLANK;
  int  height          = ACTIVE_HEIGHT;
  int  vblank          = VBLANK;
  int  hsync_clocks    = HSYNC_CLOCKS;
  int  hfront          = HFRONT;
  int  vsync_lines     = VSYNC_LINES;
  int  vfront          = VFRONT;
  int  frames          = 0;
  string list_name     = "";

  // timing requested for the next frame
  bit  timing_pending = 1'b0;
  int  next_width, next_hblank, next_height, next_vblank;

  // status for testbenches
  int  frames_started   = 0;
  int  frames_completed = 0;
  int  pixels_sent      = 0;
  int  current_frame    = -1;
  int  current_line     = -1;

  // frame files
  string frame_files [MAX_FILES];
  int    file_count = 0;
  int    file_index = 0;
  int    frame_fd   = 0;

  // faults, each entry used once
  int  stop_frame  [MAX_FAULTS];
  int  stop_line   [MAX_FAULTS];
  int  stop_pixel  [MAX_FAULTS];
  real stop_ns     [MAX_FAULTS];
  int  stop_count  = 0;
  int  delta_frame [MAX_FAULTS];
  int  delta_line  [MAX_FAULTS];
  int  delta_pixels[MAX_FAULTS];
  int  delta_count = 0;
  int  cut_frame_number [MAX_FAULTS];
  int  cut_lines   [MAX_FAULTS];
  int  cut_count   = 0;
  real stop_pending_ns = 0.0;

  // control tasks
  event start;
  bit   running = 1'b0;

  // Start the clock and the first frame, after loading list_name if it is set.
  task automatic run();
    if (running)
      return;
    if (list_name != "")
      load_file_list(list_name);
    if (VERBOSE && file_count == 0)
      $display("%t %s: %0d x %0d, blanking %0d and %0d, %0.4f ns, test pattern", $realtime, NAME, width,
               height, hblank, vblank, period_ns);
    else if (VERBOSE)
      $display("%t %s: %0d x %0d, blanking %0d and %0d, %0.4f ns, %0d frame files", $realtime, NAME, width,
               height, hblank, vblank, period_ns, file_count);
    running = 1'b1;
    -> start;
  endtask

  task automatic set_frequency(input real hz);
    period_ns = 1.0e9 / hz;
  endtask

  task automatic set_drift(input real ppm, input real swing_period_ns);
    drift_ppm       = ppm;
    drift_period_ns = swing_period_ns;
  endtask

  // Change the geometry from the next frame start on.
  task automatic set_timing(input int new_width, input int new_hblank, input int new_height, input int new_vblank);
    next_width     = new_width;
    next_hblank    = new_hblank;
    next_height    = new_height;
    next_vblank    = new_vblank;
    timing_pending = 1'b1;
  endtask

  task automatic add_frame_file(input string path);
    if (file_count >= MAX_FILES)
      $fatal(1, "%s: more than %0d frame files", NAME, MAX_FILES);
    frame_files[file_count] = path;
    file_count++;
  endtask

  task automatic clear_frame_files();
    file_count = 0;
    file_index = 0;
  endtask

  // Read frame file names, one a line, from a list file.
  task automatic load_file_list(input string list_path);
    int    fd;
    int    status;
    string line;
    string path;
    fd = $fopen(list_path, "r");
    if (fd == 0)
      $fatal(1, "%s: cannot open frame list %s", NAME, list_path);
    while (!$feof(fd)) begin
      line = "";
      status = $fgets(line, fd);
      if (status > 0 && $sscanf(line, "%s", path) == 1)
        add_frame_file(path);
    end
    $fclose(fd);
  endtask

  // Hold the clock low for a while, starting before its next rising edge.
  task automatic stop_clock(input real duration_ns);
    stop_pending_ns = stop_pending_ns + duration_ns;
  endtask

  task automatic schedule_stop_clock(input int frame, input int line, input int pixel, input real duration_ns);
    if (stop_count >= MAX_FAULTS)
      $fatal(1, "%s: too many clock stops", NAME);
    stop_frame[stop_count] = frame;
    stop_line[stop_count]  = line;
    stop_pixel[stop_count] = pixel;
    stop_ns[stop_count]    = duration_ns;
    stop_count++;
  endtask

  task automatic drop_pixels(input int frame, input int line, input int count);
    if (delta_count >= MAX_FAULTS)
      $fatal(1, "%s: too many line length faults", NAME);
    delta_frame[delta_count]  = frame;
    delta_line[delta_count]   = line;
    delta_pixels[delta_count] = -count;
    delta_count++;
  endtask

  task automatic add_pixels(input int frame, input int line, input int count);
    drop_pixels(frame, line, -count);
  endtask

  task automatic cut_frame(input int frame, input int lines);
    if (cut_count >= MAX_FAULTS)
      $fatal(1, "%s: too many cut frames", NAME);
    cut_frame_number[cut_count] = frame;
    cut_lines[cut_count]        = lines;
    cut_count++;
  endtask

  // Read +<NAME>_<key>=<value>.
  function automatic string plusarg(input string key);
    string value;
    value = "";
    if (!$value$plusargs({NAME, "_", key, "=%s"}, value))
      value = "";
    return value;
  endfunction

  // Return one item of a list split at the separator.
  function automatic string list_item(input string list, input int item, input byte separator);
    int start;
    int found;
    start = 0;
    found = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == separator) begin
        if (found == item)
          return list.substr(start, i - 1);
        found++;
        start = i + 1;
      end
    end
    return "";
  endfunction

  initial begin
    string text;
    string item;
    int    a, b, c;
    real   r;
    bit    go;

    go = AUTO_START;

    text = plusarg("files");
    for (int i = 0; text != ""; i++) begin
      item = list_item(text, i, ",");
      if (item == "")
        break;
      add_frame_file(item);
      go = 1'b1;
    end
    text = plusarg("list");
    if (text != "") begin
      list_name = text;
      go = 1'b1;
    end
    if ($test$plusargs({NAME, "_run"}))
      go = 1'b1;

    text = plusarg("frames");
    if (text != "" && $sscanf(text, "%d", a) == 1)
      frames = a;
    text = plusarg("period");
    if (text != "" && $sscanf(text, "%f", r) == 1)
      period_ns = r;
    text = plusarg("drift");
    if (text != "" && $sscanf(text, "%f", r) == 1)
      drift_ppm = r;
    text = plusarg("drift_period");
    if (text != "" && $sscanf(text, "%f", r) == 1)
      drift_period_ns = r;

    text = plusarg("timing");
    if (text != "") begin
      int d;
      if ($sscanf(text, "%d,%d,%d,%d", a, b, c, d) != 4)
        $fatal(1, "%s: timing plusarg needs width,hblank,height,vblank", NAME);
      width  = a;
      hblank = b;
      height = c;
      vblank = d;
    end

    text = plusarg("stop_clock");
    for (int i = 0; text != ""; i++) begin
      int d;
      item = list_item(text, i, ";");
      if (item == "")
        break;
      if ($sscanf(item, "%d,%d,%d,%f", a, b, d, r) != 4)
        $fatal(1, "%s: stop_clock needs frame,line,pixel,ns", NAME);
      schedule_stop_clock(a, b, d, r);
    end
    text = plusarg("drop_pixels");
    for (int i = 0; text != ""; i++) begin
      item = list_item(text, i, ";");
      if (item == "")
        break;
      if ($sscanf(item, "%d,%d,%d", a, b, c) != 3)
        $fatal(1, "%s: drop_pixels needs frame,line,count", NAME);
      drop_pixels(a, b, c);
    end
    text = plusarg("add_pixels");
    for (int i = 0; text != ""; i++) begin
      item = list_item(text, i, ";");
      if (item == "")
        break;
      if ($sscanf(item, "%d,%d,%d", a, b, c) != 3)
        $fatal(1, "%s: add_pixels needs frame,line,count", NAME);
      add_pixels(a, b, c);
    end
    text = plusarg("cut_frame");
    for (int i = 0; text != ""; i++) begin
      item = list_item(text, i, ";");
      if (item == "")
        break;
      if ($sscanf(item, "%d,%d", a, b) != 2)
        $fatal(1, "%s: cut_frame needs frame,lines", NAME);
      cut_frame(a, b);
    end

    if (go)
      run();
  end

  // A positive drift lengthens the period. Without a drift period the offset is constant,
  // otherwise it swings between -drift_ppm and +drift_ppm in a triangle.
  function automatic real half_period_ns();
    real phase;
    real offset;
    offset = 1.0;
    if (drift_period_ns > 0.0) begin
      phase  = $realtime / drift_period_ns - $floor($realtime / drift_period_ns);
      offset = (phase < 0.5) ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase;
    end
    return 0.5 * period_ns * (1.0 + drift_ppm * 1.0e-6 * offset);
  endfunction

  // Schedule every edge from an absolute time, so rounding to the time precision never accumulates.
  real next_edge_ns = 0.0;

  initial begin
    pclk = 1'b0;
    if (!running)
      @(start);
    next_edge_ns = $realtime;
    forever begin
      next_edge_ns = next_edge_ns + half_period_ns();
      #(next_edge_ns - $realtime);
      if (stop_pending_ns > 0.0) begin
        if (VERBOSE)
          $display("%t %s: clock stopped for %0.1f ns", $realtime, NAME, stop_pending_ns);
        #(stop_pending_ns);
        stop_pending_ns = 0.0;
        next_edge_ns    = $realtime;
      end
      pclk = 1'b1;
      next_edge_ns = next_edge_ns + half_period_ns();
      #(next_edge_ns - $realtime);
      pclk = 1'b0;
    end
  end

  // raster position
  int h = 0;
  int v = 0;
  int line_length;
  int line_pixels;
  int active_line;
  int frame_lines;
  int first_active_line;
  int first_active_pixel;
  int hsync_length;
  int vsync_length;
  int bytes_read;
  logic [23:0] last_pixel;
  bit          finished = 1'b0;

  initial begin
    data  = '0;
    vsync = 1'b0;
    hsync = 1'b0;
    de    = 1'b0;
  end

  function automatic logic [23:0] pattern_pixel(input int x, input int y, input int frame);
    return {8'(x + frame), 8'(y), 8'((x >> 8) ^ (y >> 4) ^ (frame << 3))};
  endfunction

  task automatic close_frame_file();
    if (frame_fd != 0)
      $fclose(frame_fd);
    frame_fd = 0;
  endtask

  task automatic open_frame_file();
    int size;
    if (file_count == 0)
      return;
    frame_fd = $fopen(frame_files[file_index], "rb");
    if (frame_fd == 0)
      $fatal(1, "%s: cannot open frame file %s", NAME, frame_files[file_index]);
    void'($fseek(frame_fd, 0, 2));
    size = $ftell(frame_fd);
    void'($fseek(frame_fd, 0, 0));
    if (size != 3 * width * height)
      $fatal(1, "%s: %s has %0d bytes, a %0d x %0d frame needs %0d", NAME, frame_files[file_index], size,
             width, height, 3 * width * height);
    if (VERBOSE)
      $display("%t %s: frame %0d from %s", $realtime, NAME, frames_started - 1, frame_files[file_index]);
    file_index = (file_index + 1) % file_count;
  endtask

  // Take the effective blanking split, keeping the sync pulses inside the blanking.
  task automatic start_frame();
    if (timing_pending) begin
      width          = next_width;
      hblank         = next_hblank;
      height         = next_height;
      vblank         = next_vblank;
      timing_pending = 1'b0;
    end
    hsync_length       = (hsync_clocks < hblank) ? hsync_clocks : hblank;
    vsync_length       = (vsync_lines < vblank) ? vsync_lines : vblank;
    first_active_pixel = hblank - ((hfront < hblank - hsync_length) ? hfront : hblank - hsync_length);
    first_active_line  = vblank - ((vfront < vblank - vsync_length) ? vfront : vblank - vsync_length);
    frame_lines        = height + vblank;
    current_frame      = frames_started;
    frames_started++;
    close_frame_file();
    open_frame_file();
  endtask

  task automatic start_line();
    int cut;
    if (v == 0) begin
      if (frames > 0 && frames_started >= frames) begin
        if (!finished && VERBOSE)
          $display("%t %s: all %0d frames sent", $realtime, NAME, frames);
        finished = 1'b1;
        return;
      end
      start_frame();
    end

    active_line = (v >= first_active_line && v < first_active_line + height) ? v - first_active_line : -1;

    // Cut the frame by skipping to its front porch.
    cut = -1;
    for (int i = 0; i < cut_count; i++)
      if (cut_frame_number[i] == current_frame)
        cut = i;
    if (cut >= 0 && active_line == cut_lines[cut]) begin
      if (VERBOSE)
        $display("%t %s: frame %0d cut after %0d lines", $realtime, NAME, current_frame, active_line);
      cut_frame_number[cut] = -1;
      close_frame_file();
      v           = first_active_line + height;
      active_line = -1;
    end

    line_pixels = (active_line >= 0) ? width : 0;
    for (int i = 0; i < delta_count; i++)
      if (active_line >= 0 && delta_frame[i] == current_frame && delta_line[i] == active_line) begin
        if (VERBOSE)
          $display("%t %s: frame %0d line %0d changed by %0d pixels", $realtime, NAME, current_frame,
                   active_line, delta_pixels[i]);
        line_pixels  = line_pixels + delta_pixels[i];
        delta_frame[i] = -1;
      end
    if (line_pixels < 0)
      line_pixels = 0;
    line_length  = hblank + ((active_line >= 0) ? line_pixels : width);
    current_line = active_line;
    bytes_read   = 0;
  endtask

  // Skip the unread part of a short line, so the next line starts at its own bytes.
  task automatic end_line();
    if (active_line >= 0 && frame_fd != 0 && bytes_read < 3 * width)
      void'($fseek(frame_fd, 3 * width - bytes_read, 1));
    if (active_line == height - 1) begin
      close_frame_file();
      frames_completed++;
    end
  endtask

  function automatic logic [23:0] next_pixel(input int x);
    int red, green, blue;
    if (bytes_read >= 3 * width)
      return last_pixel;
    if (file_count == 0) begin
      bytes_read = bytes_read + 3;
      return pattern_pixel(x, active_line, current_frame);
    end
    red   = $fgetc(frame_fd);
    green = $fgetc(frame_fd);
    blue  = $fgetc(frame_fd);
    if (blue < 0)
      $fatal(1, "%s: frame file ended early", NAME);
    bytes_read = bytes_read + 3;
    return {8'(red), 8'(green), 8'(blue)};
  endfunction

  // Drive the outputs half a period away from the sampling edge.
  always @(negedge pclk or posedge sensor_reset) begin
    int x;
    if (!sensor_reset && h == 0)
      start_line();

    if (sensor_reset || finished) begin
      if (sensor_reset) begin
        close_frame_file();
        h            = 0;
        v            = 0;
        current_line = -1;
      end
      data  <= '0;
      vsync <= 1'b0;
      hsync <= 1'b0;
      de    <= 1'b0;
    end else begin
      x = h - first_active_pixel;
      hsync <= h < hsync_length;
      vsync <= v < vsync_length;
      if (active_line >= 0 && x >= 0 && x < line_pixels) begin
        last_pixel = next_pixel(x);
        data <= last_pixel;
        de   <= 1'b1;
        pixels_sent++;
      end else begin
        data <= '0;
        de   <= 1'b0;
      end

      for (int i = 0; i < stop_count; i++)
        if (active_line >= 0 && stop_frame[i] == current_frame && stop_line[i] == active_line
            && stop_pixel[i] == x) begin
          stop_frame[i] = -1;
          stop_clock(stop_ns[i]);
        end

      h++;
      if (h >= line_length) begin
        end_line();
        h = 0;
        v++;
        if (v >= frame_lines)
          v = 0;
      end
    end
  end

endmodule
