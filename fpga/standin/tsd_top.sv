// Stand-in subsystem for bringing up the FPGA flow

/* verilator lint_off PINCONNECTEMPTY */
module tsd_top
  import tsd_pkg::*;
(
  input  logic              sdram_clk,
  input  logic              usb_clk,
  input  logic [2:0]        cam_pclk,

  input  logic              core_rst_n,
  input  logic              sdram_rst_n,
  input  logic              usb_rst_n,
  input  logic [2:0]        cam_rst_n,

  input  logic [2:0][23:0]  cam_data,
  input  logic [2:0]        cam_vsync,
  input  logic [2:0]        cam_hsync,
  input  logic [2:0]        cam_de,
  output logic [2:0]        cam_reset_out,

  output logic [12:0]       sdram_addr,
  output logic [1:0]        sdram_ba,
  output logic              sdram_cs_n,
  output logic              sdram_ras_n,
  output logic              sdram_cas_n,
  output logic              sdram_we_n,
  output logic              sdram_cke,
  output logic [3:0]        sdram_dqm,
  output logic [31:0]       sdram_dq_out,
  output logic              sdram_dq_oe,
  input  logic [31:0]       sdram_dq_in,

  input  logic [7:0]        usb_data_in,
  output logic [7:0]        usb_data_out,
  output logic              usb_data_oe,
  input  logic              usb_rxf_n,
  input  logic              usb_txe_n,
  output logic              usb_rd_n,
  output logic              usb_wr_n,
  output logic              usb_oe_n,
  output logic              usb_siwu_n,

  input  logic              trigger_in,
  output logic              trigger_out,
  output logic              frame_done
);

  // Every input reaches an output through registers in its own domain, a FIFO or a
  // synchronizer, so synthesis keeps the I/O registers, the clocks and the wrappers.
  logic core_clk;
  logic gated_core_clk;
  logic core_reset_n;
  logic sdram_reset_n;
  logic usb_reset_n;

  clock_divider u_clock_divider (.clk(sdram_clk), .rst_n(sdram_rst_n), .divided_clk(core_clk));
  clock_gate u_clock_gate (.clk(core_clk), .enable(1'b1), .test_enable(1'b0), .gated_clk(gated_core_clk));

  reset_sync u_core_reset (.clk(gated_core_clk), .rst_in_n(core_rst_n), .rst_out_n(core_reset_n));
  reset_sync u_sdram_reset (.clk(sdram_clk), .rst_in_n(sdram_rst_n), .rst_out_n(sdram_reset_n));
  reset_sync u_usb_reset (.clk(usb_clk), .rst_in_n(usb_rst_n), .rst_out_n(usb_reset_n));

  // camera pixels into the core domain
  logic [2:0][26:0] camera_word;
  logic [2:0]       camera_empty;
  logic [2:0]       camera_full;

  for (genvar c = 0; c < 3; c++) begin : g_camera
    logic        camera_reset_n;
    logic [26:0] captured;
    logic        captured_valid;

    reset_sync u_camera_reset (.clk(cam_pclk[c]), .rst_in_n(cam_rst_n[c]), .rst_out_n(camera_reset_n));

    always_ff @(posedge cam_pclk[c] or negedge camera_reset_n) begin
      if (!camera_reset_n) begin
        captured       <= '0;
        captured_valid <= 1'b0;
      end else begin
        captured       <= {cam_vsync[c], cam_hsync[c], cam_de[c], cam_data[c]};
        captured_valid <= cam_de[c];
      end
    end

    async_fifo #(.WIDTH(27), .DEPTH_LOG2(4)) u_fifo (
      .wr_clk  (cam_pclk[c]),
      .wr_rst_n(camera_reset_n),
      .wr_en   (captured_valid),
      .wr_data (captured),
      .wr_full (camera_full[c]),
      .wr_count(),
      .rd_clk  (gated_core_clk),
      .rd_rst_n(core_reset_n),
      .rd_en   (1'b1),
      .rd_data (camera_word[c]),
      .rd_empty(camera_empty[c]),
      .rd_count()
    );
  end

  // core domain accumulator and line memory
  logic [31:0] accumulator;
  logic [8:0]  line_address;
  logic [31:0] line_word;
  logic [1:0]  trigger_synced;

  sync_bits #(.WIDTH(2)) u_trigger_sync (
    .clk(gated_core_clk), .rst_n(core_reset_n), .d({trigger_in, usb_rxf_n}), .q(trigger_synced)
  );

  always_ff @(posedge gated_core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      accumulator  <= '0;
      line_address <= '0;
    end else begin
      accumulator  <= {accumulator[30:0], accumulator[31]} ^ {5'd0, camera_word[0]}
                      ^ {camera_word[1], 5'd0} ^ {2'd0, camera_word[2], 3'd0}
                      ^ {29'd0, camera_empty} ^ {27'd0, trigger_synced, camera_full} ^ line_word;
      line_address <= line_address + 1'b1;
    end
  end

  sram_1r1w #(.WIDTH(32), .DEPTH(512)) u_line_memory (
    .clk    (gated_core_clk),
    .wr_en  (accumulator[0]),
    .wr_addr(line_address),
    .wr_data(accumulator),
    .rd_en  (1'b1),
    .rd_addr(line_address + 9'd3),
    .rd_data(line_word)
  );

  always_ff @(posedge gated_core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cam_reset_out <= '0;
      trigger_out   <= 1'b0;
      frame_done    <= 1'b0;
    end else begin
      cam_reset_out <= accumulator[2:0];
      trigger_out   <= ^accumulator[15:0];
      frame_done    <= ^accumulator[31:16];
    end
  end

  // core words into the SDRAM domain
  logic [31:0] sdram_word;
  logic        sdram_empty;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) u_sdram_fifo (
    .wr_clk  (gated_core_clk),
    .wr_rst_n(core_reset_n),
    .wr_en   (accumulator[1]),
    .wr_data (accumulator),
    .wr_full (),
    .wr_count(),
    .rd_clk  (sdram_clk),
    .rd_rst_n(sdram_reset_n),
    .rd_en   (1'b1),
    .rd_data (sdram_word),
    .rd_empty(sdram_empty),
    .rd_count()
  );

  always_ff @(posedge sdram_clk or negedge sdram_reset_n) begin
    if (!sdram_reset_n) begin
      sdram_addr   <= '0;
      sdram_ba     <= '0;
      sdram_cs_n   <= 1'b1;
      sdram_ras_n  <= 1'b1;
      sdram_cas_n  <= 1'b1;
      sdram_we_n   <= 1'b1;
      sdram_cke    <= 1'b0;
      sdram_dqm    <= '1;
      sdram_dq_out <= '0;
      sdram_dq_oe  <= 1'b0;
    end else begin
      sdram_addr   <= sdram_word[12:0] ^ sdram_dq_in[12:0];
      sdram_ba     <= sdram_word[14:13];
      sdram_cs_n   <= sdram_empty;
      sdram_ras_n  <= sdram_word[15];
      sdram_cas_n  <= sdram_word[16];
      sdram_we_n   <= sdram_word[17];
      sdram_cke    <= 1'b1;
      sdram_dqm    <= sdram_word[21:18] ^ sdram_dq_in[31:28];
      sdram_dq_out <= sdram_dq_in + sdram_word;
      sdram_dq_oe  <= sdram_word[22];
    end
  end

  // USB domain echo
  always_ff @(posedge usb_clk or negedge usb_reset_n) begin
    if (!usb_reset_n) begin
      usb_data_out <= '0;
      usb_data_oe  <= 1'b0;
      usb_rd_n     <= 1'b1;
      usb_wr_n     <= 1'b1;
      usb_oe_n     <= 1'b1;
      usb_siwu_n   <= 1'b1;
    end else begin
      usb_data_out <= usb_data_in + 8'd1;
      usb_data_oe  <= !usb_txe_n;
      usb_rd_n     <= usb_rxf_n;
      usb_wr_n     <= usb_txe_n;
      usb_oe_n     <= usb_rxf_n | usb_data_in[0];
      usb_siwu_n   <= usb_data_in[7];
    end
  end

endmodule
/* verilator lint_on PINCONNECTEMPTY */
