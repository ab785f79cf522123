// Traffic-sign detection subsystem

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

endmodule
