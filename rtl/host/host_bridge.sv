// Host bridge

module host_bridge
  import host_pkg::*;
#(
  parameter int ROUND_TRIP   = 2,
  parameter int WRITE_WINDOW = 1
) (
  input  logic        usb_clk,
  input  logic        usb_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // bridge pins
  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  output logic        usb_data_oe,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  // register bus, core domain
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr,

  // memory port, usb domain
  output logic        host_request_valid,
  input  logic        host_request_ready,
  output logic        host_request_write,
  output logic [25:2] host_request_word_address,
  output logic [7:0]  host_request_count_minus_one,
  output logic        host_write_valid,
  input  logic        host_write_ready,
  output logic [31:0] host_write_data,
  input  logic        host_read_valid,
  output logic        host_read_ready,
  input  logic [31:0] host_read_data,
  input  logic        host_write_done,

  output logic        probe_register_write
);

  // domain resets
  logic usb_reset_n;
  logic core_reset_n;

  reset_sync u_usb_reset  (.clk(usb_clk),  .rst_in_n(usb_rst_n),  .rst_out_n(usb_reset_n));
  reset_sync u_core_reset (.clk(core_clk), .rst_in_n(core_rst_n), .rst_out_n(core_reset_n));

  // pins and byte queues
  logic [7:0] rx_data;
  logic       rx_valid;
  logic       rx_ready;
  logic [7:0] tx_data;
  logic       tx_valid;
  logic       tx_ready;
  logic       send_immediate;

  host_pin_interface #(.ROUND_TRIP(ROUND_TRIP), .WRITE_WINDOW(WRITE_WINDOW)) u_pins (
    .clk           (usb_clk),
    .rst_n         (usb_reset_n),
    .usb_data_in   (usb_data_in),
    .usb_data_out  (usb_data_out),
    .usb_data_oe   (usb_data_oe),
    .usb_rxf_n     (usb_rxf_n),
    .usb_txe_n     (usb_txe_n),
    .usb_rd_n      (usb_rd_n),
    .usb_wr_n      (usb_wr_n),
    .usb_oe_n      (usb_oe_n),
    .usb_siwu_n    (usb_siwu_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .send_immediate(send_immediate)
  );

  // packets
  register_request_t  usb_request;
  logic               usb_request_push;
  logic               usb_request_full;
  register_response_t usb_response;
  logic               usb_response_pop;
  logic               usb_response_empty;

  host_packet_engine u_engine (
    .clk                         (usb_clk),
    .rst_n                       (usb_reset_n),
    .rx_data                     (rx_data),
    .rx_valid                    (rx_valid),
    .rx_ready                    (rx_ready),
    .tx_data                     (tx_data),
    .tx_valid                    (tx_valid),
    .tx_ready                    (tx_ready),
    .send_immediate              (send_immediate),
    .register_request_push       (usb_request_push),
    .register_request            (usb_request),
    .register_request_full       (usb_request_full),
    .register_response_pop       (usb_response_pop),
    .register_response           (usb_response),
    .register_response_empty     (usb_response_empty),
    .host_request_valid          (host_request_valid),
    .host_request_ready          (host_request_ready),
    .host_request_write          (host_request_write),
    .host_request_word_address   (host_request_word_address),
    .host_request_count_minus_one(host_request_count_minus_one),
    .host_write_valid            (host_write_valid),
    .host_write_ready            (host_write_ready),
    .host_write_data             (host_write_data),
    .host_read_valid             (host_read_valid),
    .host_read_ready             (host_read_ready),
    .host_read_data              (host_read_data),
    .host_write_done             (host_write_done)
  );

  // register crossing
  register_request_t  core_request;
  logic               core_request_pop;
  logic               core_request_empty;
  register_response_t core_response;
  logic               core_response_push;
  logic               core_response_full;

  localparam int REQUEST_BITS  = $bits(register_request_t);
  localparam int RESPONSE_BITS = $bits(register_response_t);

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(REQUEST_BITS), .DEPTH_LOG2(2)) u_request_fifo (
    .wr_clk  (usb_clk),
    .wr_rst_n(usb_reset_n),
    .wr_en   (usb_request_push),
    .wr_data (usb_request),
    .wr_full (usb_request_full),
    .wr_count(),
    .rd_clk  (core_clk),
    .rd_rst_n(core_reset_n),
    .rd_en   (core_request_pop),
    .rd_data (core_request),
    .rd_empty(core_request_empty),
    .rd_count()
  );

  async_fifo #(.WIDTH(RESPONSE_BITS), .DEPTH_LOG2(2)) u_response_fifo (
    .wr_clk  (core_clk),
    .wr_rst_n(core_reset_n),
    .wr_en   (core_response_push),
    .wr_data (core_response),
    .wr_full (core_response_full),
    .wr_count(),
    .rd_clk  (usb_clk),
    .rd_rst_n(usb_reset_n),
    .rd_en   (usb_response_pop),
    .rd_data (usb_response),
    .rd_empty(usb_response_empty),
    .rd_count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // register bus
  host_register_master u_master (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .request       (core_request),
    .request_empty (core_request_empty),
    .request_pop   (core_request_pop),
    .response      (core_response),
    .response_full (core_response_full),
    .response_push (core_response_push),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .register_write(probe_register_write)
  );

endmodule
