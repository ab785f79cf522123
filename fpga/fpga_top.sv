// Prototype top level on the LFE5U-85F

/* verilator lint_off PINCONNECTEMPTY */
module fpga_top #(
  // SDRAM clock phase in steps of 7.5 degrees (1/8 of the 600 MHz VCO period)
  parameter int SDRAM_CLOCK_PHASE_STEPS = 24,

  // domain resets are held for 2**RESET_HOLD_BITS cycles of their clock after lock
  parameter int RESET_HOLD_BITS = 10
) (
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic        trigger_in,
  output logic        trigger_out,
  output logic        frame_done,
  output logic [2:0]  cam_reset,

  input  logic        cam0_pclk,
  input  logic [23:0] cam0_d,
  input  logic        cam0_vsync,
  input  logic        cam0_hsync,
  input  logic        cam0_de,

  input  logic        cam1_pclk,
  input  logic [23:0] cam1_d,
  input  logic        cam1_vsync,
  input  logic        cam1_hsync,
  input  logic        cam1_de,

  input  logic        cam2_pclk,
  input  logic [23:0] cam2_d,
  input  logic        cam2_vsync,
  input  logic        cam2_hsync,
  input  logic        cam2_de,

  output logic        sdram_clk_pad,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_addr,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  // generate the clocks
  logic sdram_clk;
  logic sdram_clk_out;
  logic main_pll_locked;
  logic usb_pll_clk;
  logic usb_clk;
  logic usb_pll_locked;

  // 25 MHz in, VCO at 600 MHz, 100 MHz out on CLKOP and a shifted copy on CLKOS
  ecp5_pll #(
    .CLKI_FREQUENCY ("25"),
    .CLKOP_FREQUENCY("100"),
    .CLKOS_FREQUENCY("100"),
    .CLKI_DIV       (1),
    .CLKFB_DIV      (4),
    .CLKOP_DIV      (6),
    .CLKOP_CPHASE   (2),
    .CLKOS_ENABLE   (1'b1),
    .CLKOS_DIV      (6),
    .CLKOS_CPHASE   (2 + SDRAM_CLOCK_PHASE_STEPS / 8),
    .CLKOS_FPHASE   (SDRAM_CLOCK_PHASE_STEPS % 8)
  ) u_pll (
    .reference(ref_clk),
    .feedback (sdram_clk),
    .clkop    (sdram_clk),
    .clkos    (sdram_clk_out),
    .locked   (main_pll_locked)
  );

  // deskew the USB clock, 60 MHz in and out, VCO at 600 MHz
  // The feedback is taken after the clock buffer, so the clock at the I/O registers follows
  // CLKOUT at the pin. The buffer is instantiated here because nextpnr leaves a CLKFB load
  // ahead of a buffer that it inserts itself.
  ecp5_pll #(
    .CLKI_FREQUENCY ("60"),
    .CLKOP_FREQUENCY("60"),
    .CLKI_DIV       (1),
    .CLKFB_DIV      (1),
    .CLKOP_DIV      (10),
    .CLKOP_CPHASE   (4)
  ) u_usb_pll (
    .reference(usb_clkout),
    .feedback (usb_clk),
    .clkop    (usb_pll_clk),
    .clkos    (),
    .locked   (usb_pll_locked)
  );

  DCCA u_usb_clock_buffer (
    .CLKI(usb_pll_clk),
    .CE  (1'b1),
    .CLKO(usb_clk)
  );

  // release each domain after its PLL locks
  // Each reset is held for 2**RESET_HOLD_BITS cycles after its request ends, so a glitch on
  // rst_n or a short loss of lock still gives the minimum reset pulse. Stretcher 0 releases
  // the main domains on sdram_clk, and the core domain also waits inside tsd_top for the
  // clock divider. Stretcher 1 releases the USB domain on usb_clk.
  logic [1:0] stretched_rst_n;
  logic       main_rst_n;
  logic       usb_domain_rst_n;

  for (genvar d = 0; d < 2; d++) begin : g_reset
    logic                     clk;
    logic                     request_n;
    logic [1:0]               sync;
    logic [RESET_HOLD_BITS:0] hold;

    assign clk       = (d == 0) ? sdram_clk : usb_clk;
    assign request_n = rst_n & ((d == 0) ? main_pll_locked : usb_pll_locked);

    always_ff @(posedge clk or negedge request_n) begin
      if (!request_n) begin
        sync <= '0;
        hold <= '0;
      end else begin
        sync <= {sync[0], 1'b1};
        if (sync[1] && !hold[RESET_HOLD_BITS])
          hold <= hold + 1'b1;
      end
    end

    assign stretched_rst_n[d] = hold[RESET_HOLD_BITS];
  end

  assign main_rst_n       = stretched_rst_n[0];
  assign usb_domain_rst_n = stretched_rst_n[1];

  // mark the first release after configuration as the SDRAM power-up
  // The flag takes its zero from the configuration and is never cleared, so a later rst_n
  // or loss of lock resets the SDRAM domain without repeating the device's power-up wait.
  /* verilator lint_off PROCASSINIT */
  logic power_on_done = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge sdram_clk) begin
    if (main_rst_n)
      power_on_done <= 1'b1;
  end

  // register the camera pins
  logic [2:0]       cam_pclk;
  logic [2:0][26:0] cam_pins;
  logic [2:0][26:0] cam_registered;
  logic [2:0][23:0] cam_data;
  logic [2:0]       cam_vsync;
  logic [2:0]       cam_hsync;
  logic [2:0]       cam_de;

  assign cam_pclk    = {cam2_pclk, cam1_pclk, cam0_pclk};
  assign cam_pins[0] = {cam0_de, cam0_hsync, cam0_vsync, cam0_d};
  assign cam_pins[1] = {cam1_de, cam1_hsync, cam1_vsync, cam1_d};
  assign cam_pins[2] = {cam2_de, cam2_hsync, cam2_vsync, cam2_d};

  for (genvar c = 0; c < 3; c++) begin : g_camera
    for (genvar i = 0; i < 27; i++) begin : g_pin
      IFS1P3DX u_input (
        .D   (cam_pins[c][i]),
        .SP  (1'b1),
        .SCLK(cam_pclk[c]),
        .CD  (1'b0),
        .Q   (cam_registered[c][i])
      );
    end

    assign cam_data[c]  = cam_registered[c][23:0];
    assign cam_vsync[c] = cam_registered[c][24];
    assign cam_hsync[c] = cam_registered[c][25];
    assign cam_de[c]    = cam_registered[c][26];
  end

  // forward the SDRAM clock through an output DDR cell
  ODDRX1F u_sdram_clock (
    .SCLK(sdram_clk_out),
    .RST (1'b0),
    .D0  (1'b1),
    .D1  (1'b0),
    .Q   (sdram_clk_pad)
  );

  // register the SDRAM command, address and masks
  // The command and mask registers come up high, so the SDRAM sees no command and no
  // write before the controller drives them.
  logic [12:0] core_sdram_addr;
  logic [1:0]  core_sdram_ba;
  logic        core_sdram_cs_n;
  logic        core_sdram_ras_n;
  logic        core_sdram_cas_n;
  logic        core_sdram_we_n;
  logic        core_sdram_cke;
  logic [3:0]  core_sdram_dqm;
  logic [31:0] core_sdram_dq_out;
  logic        core_sdram_dq_oe;
  logic [31:0] core_sdram_dq_in;

  logic [7:0]  command_in;
  logic [7:0]  command_out;

  assign command_in = {core_sdram_dqm, core_sdram_cs_n, core_sdram_ras_n, core_sdram_cas_n,
                       core_sdram_we_n};
  assign {sdram_dqm, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command_out;

  for (genvar i = 0; i < 8; i++) begin : g_sdram_command
    OFS1P3BX u_output (
      .D   (command_in[i]),
      .SP  (1'b1),
      .SCLK(sdram_clk),
      .PD  (1'b0),
      .Q   (command_out[i])
    );
  end

  logic [15:0] address_in;
  logic [15:0] address_out;

  assign address_in = {core_sdram_cke, core_sdram_ba, core_sdram_addr};
  assign {sdram_cke, sdram_ba, sdram_addr} = address_out;

  for (genvar i = 0; i < 16; i++) begin : g_sdram_address
    OFS1P3DX u_output (
      .D   (address_in[i]),
      .SP  (1'b1),
      .SCLK(sdram_clk),
      .CD  (1'b0),
      .Q   (address_out[i])
    );
  end

  // register the SDRAM data, enable and read data in each I/O cell
  registered_bidir #(.WIDTH(32)) u_sdram_dq (
    .clk          (sdram_clk),
    .data_out     (core_sdram_dq_out),
    .output_enable(core_sdram_dq_oe),
    .data_in      (core_sdram_dq_in),
    .pin          (sdram_dq)
  );

  // register the USB data bus
  logic [7:0] core_usb_data_in;
  logic [7:0] core_usb_data_out;
  logic       core_usb_data_oe;

  registered_bidir #(.WIDTH(8)) u_usb_data (
    .clk          (usb_clk),
    .data_out     (core_usb_data_out),
    .output_enable(core_usb_data_oe),
    .data_in      (core_usb_data_in),
    .pin          (usb_data)
  );

  // register the USB flags and strobes, which idle high
  logic [1:0] usb_flags_in;
  logic [1:0] core_usb_flags;
  logic [3:0] usb_strobes_in;
  logic [3:0] usb_strobes_out;

  assign usb_flags_in = {usb_txe_n, usb_rxf_n};
  assign {usb_siwu_n, usb_oe_n, usb_wr_n, usb_rd_n} = usb_strobes_out;

  for (genvar i = 0; i < 2; i++) begin : g_usb_flag
    IFS1P3DX u_input (
      .D   (usb_flags_in[i]),
      .SP  (1'b1),
      .SCLK(usb_clk),
      .CD  (1'b0),
      .Q   (core_usb_flags[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_usb_strobe
    OFS1P3BX u_output (
      .D   (usb_strobes_in[i]),
      .SP  (1'b1),
      .SCLK(usb_clk),
      .PD  (1'b0),
      .Q   (usb_strobes_out[i])
    );
  end

  // instantiate the subsystem
  tsd_top u_tsd (
    .sdram_clk    (sdram_clk),
    .usb_clk      (usb_clk),
    .cam_pclk     (cam_pclk),
    .power_on_rst_n(power_on_done),
    .core_rst_n   (main_rst_n),
    .sdram_rst_n  (main_rst_n),
    .usb_rst_n    (usb_domain_rst_n),
    .cam_rst_n    ({3{main_rst_n}}),
    .cam_data     (cam_data),
    .cam_vsync    (cam_vsync),
    .cam_hsync    (cam_hsync),
    .cam_de       (cam_de),
    .cam_reset_out(cam_reset),
    .sdram_addr   (core_sdram_addr),
    .sdram_ba     (core_sdram_ba),
    .sdram_cs_n   (core_sdram_cs_n),
    .sdram_ras_n  (core_sdram_ras_n),
    .sdram_cas_n  (core_sdram_cas_n),
    .sdram_we_n   (core_sdram_we_n),
    .sdram_cke    (core_sdram_cke),
    .sdram_dqm    (core_sdram_dqm),
    .sdram_dq_out (core_sdram_dq_out),
    .sdram_dq_oe  (core_sdram_dq_oe),
    .sdram_dq_in  (core_sdram_dq_in),
    .usb_data_in  (core_usb_data_in),
    .usb_data_out (core_usb_data_out),
    .usb_data_oe  (core_usb_data_oe),
    .usb_rxf_n    (core_usb_flags[0]),
    .usb_txe_n    (core_usb_flags[1]),
    .usb_rd_n     (usb_strobes_in[0]),
    .usb_wr_n     (usb_strobes_in[1]),
    .usb_oe_n     (usb_strobes_in[2]),
    .usb_siwu_n   (usb_strobes_in[3]),
    .trigger_in   (trigger_in),
    .trigger_out  (trigger_out),
    .frame_done   (frame_done)
  );

endmodule
/* verilator lint_on PINCONNECTEMPTY */
