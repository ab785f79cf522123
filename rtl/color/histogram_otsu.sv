// Gray histogram, Otsu threshold and foreground decision

module histogram_otsu
  import tsd_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  localparam int LATENCY    = 1,
  // verilator lint_on UNUSEDPARAM
  localparam int COUNT_BITS = 21
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clock_enable,

  input  logic             in_valid,
  input  pair_tag_t        in_tag,
  input  logic [1:0][7:0]  in_gray,
  input  pixel_color_t [1:0] in_color,

  input  logic [7:0]       default_threshold,
  input  logic             frame_use_default,

  output logic             out_valid,
  output pair_tag_t        out_tag,
  output logic [1:0]       out_foreground,
  output pixel_color_t [1:0] out_color,

  output logic [7:0]       threshold_in_use,
  output logic             threshold_ready,
  output logic             idle
);

  // Foreground decision, one cycle
  logic [7:0] next_threshold;
  logic [7:0] pair_threshold;

  assign pair_threshold = !(in_valid && in_tag.sof) ? threshold_in_use :
                          frame_use_default ? default_threshold : next_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid        <= 1'b0;
      out_tag          <= '0;
      out_foreground   <= '0;
      threshold_in_use <= '0;
    end else if (clock_enable) begin
      out_valid        <= in_valid;
      out_tag          <= in_tag;
      threshold_in_use <= pair_threshold;
      for (int lane = 0; lane < 2; lane++)
        out_foreground[lane] <= in_valid && in_gray[lane] > pair_threshold;
    end
  end

  always_ff @(posedge clk)
    if (clock_enable)
      out_color <= in_color;

  // Bank control
  logic       count_bank;
  logic       frame_end;
  logic       engine_start;
  logic       engine_busy;
  logic       engine_done;
  logic       engine_found;
  logic [7:0] engine_threshold;

  logic       clear_busy;
  logic [1:0] clear_banks;
  logic [7:0] clear_index;

  assign frame_end = in_valid && in_tag.eof;

  // Swap banks at the last pair and start the engine once its count is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_bank   <= 1'b0;
      engine_start <= 1'b0;
    end else if (clock_enable) begin
      engine_start <= frame_end;
      if (frame_end)
        count_bank <= !count_bank;
    end
  end

  // Clear both banks after reset and a restart, and the counting bank after an abort.
  // A restart also cuts the Otsu run short, because the next frame takes the default.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy  <= 1'b1;
      clear_banks <= 2'b11;
      clear_index <= '0;
    end else if (clock_enable) begin
      if (in_tag.restart) begin
        clear_busy  <= 1'b1;
        clear_banks <= 2'b11;
        clear_index <= '0;
      end else if (in_tag.abort) begin
        clear_busy  <= 1'b1;
        clear_banks <= count_bank ? 2'b10 : 2'b01;
        clear_index <= '0;
      end else if (clear_busy) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == 8'hff)
          clear_busy <= 1'b0;
      end
    end
  end

  // Keep the threshold in use when the frame has no valid candidate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      next_threshold <= '0;
    else if (clock_enable && engine_done)
      next_threshold <= engine_found ? engine_threshold : threshold_in_use;
  end

  // Hold off the next frame until the new threshold is stored. The ready
  // output is high again 31,374 cycles after the last pair of a frame enters,
  // and 257 cycles after an abort or a restart.
  assign threshold_ready = !(engine_start || engine_busy || engine_done || clear_busy);

  // Count pipeline
  logic [1:0]       stage_valid;
  logic [1:0]       forward;
  logic [1:0]       stage_forward;
  logic [1:0][7:0]  stage_bin;
  logic             stage_bank;
  logic [1:0][COUNT_BITS-1:0] stage_count;
  logic [1:0][COUNT_BITS-1:0] written_count;

  // Forward the count when a pair hits the bin that the pair ahead is writing,
  // because the memory cannot read and write one address in a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= '0;
      stage_forward <= '0;
    end else if (clock_enable) begin
      stage_valid   <= {2{in_valid}};
      stage_forward <= forward;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_forward
    assign forward[lane] = in_valid && stage_valid[lane] && stage_bank == count_bank &&
                           stage_bin[lane] == in_gray[lane];
  end

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      stage_bin     <= in_gray;
      stage_bank    <= count_bank;
      written_count <= stage_count;
    end
  end

  // Memories, one per lane and bank
  logic                  engine_read;
  logic [7:0]            engine_read_address;
  logic                  engine_clear;
  logic [7:0]            engine_clear_address;
  logic [COUNT_BITS-1:0] engine_bin;

  logic [1:0][1:0][COUNT_BITS-1:0] read_data;

  // Share the addresses and write data of a lane between its banks. Pairs
  // never arrive while the engine or the clear runs, so they never compete.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [7:0]            read_address, write_address;
    logic [COUNT_BITS-1:0] write_data;

    assign stage_count[lane] = (stage_forward[lane] ? written_count[lane] : read_data[lane][stage_bank]) +
                               1'b1;

    assign read_address  = engine_read ? engine_read_address : in_gray[lane];
    assign write_address = stage_valid[lane] ? stage_bin[lane] :
                           engine_clear ? engine_clear_address : clear_index;
    assign write_data    = stage_valid[lane] ? stage_count[lane] : '0;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic read_enable, write_enable;

      assign read_enable  = clock_enable && ((count_bank != 1'(bank)) ? engine_read :
                                             in_valid && !forward[lane]);
      assign write_enable = clock_enable && ((stage_valid[lane] && stage_bank == 1'(bank)) ||
                                             (engine_clear && count_bank != 1'(bank)) ||
                                             (clear_busy && clear_banks[bank]));

      sram_1r1w #(.WIDTH(COUNT_BITS), .DEPTH(256)) u_bins (
        .clk,
        .wr_en   (write_enable),
        .wr_addr (write_address),
        .wr_data (write_data),
        .rd_en   (read_enable),
        .rd_addr (read_address),
        .rd_data (read_data[lane][bank])
      );
    end
  end

  // Otsu engine on the bank that is not counting
  assign engine_bin = read_data[0][!count_bank] + read_data[1][!count_bank];

  otsu_engine #(.COUNT_BITS(COUNT_BITS)) u_engine (
    .clk,
    .rst_n,
    .clock_enable,
    .start         (engine_start),
    .cancel        (in_tag.restart),
    .busy          (engine_busy),
    .read_enable   (engine_read),
    .read_address  (engine_read_address),
    .bin_count     (engine_bin),
    .clear_enable  (engine_clear),
    .clear_address (engine_clear_address),
    .done          (engine_done),
    .found         (engine_found),
    .threshold     (engine_threshold)
  );

  // nothing in flight and the engine finished
  assign idle = !out_valid && !out_tag.abort && !out_tag.restart && stage_valid == '0 && threshold_ready;

endmodule
