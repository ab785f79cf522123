// Host bridge types

package host_pkg;

  // packet framing
  localparam logic [7:0] MARKER      = 8'h7E;
  localparam logic [7:0] ESCAPE      = 8'h7D;
  localparam logic [7:0] ESCAPE_FLIP = 8'h20;

  // command codes
  localparam logic [7:0] COMMAND_REGISTER_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_REGISTER_READ  = 8'h02;
  localparam logic [7:0] COMMAND_MEMORY_WRITE   = 8'h03;
  localparam logic [7:0] COMMAND_MEMORY_READ    = 8'h04;
  localparam logic [7:0] RESPONSE_FLAG          = 8'h80;

  // response status
  localparam logic [7:0] STATUS_DONE          = 8'd0;
  localparam logic [7:0] STATUS_BUS_ERROR     = 8'd1;
  localparam logic [7:0] STATUS_TIMEOUT       = 8'd2;
  localparam logic [7:0] STATUS_UNKNOWN       = 8'd3;
  localparam logic [7:0] STATUS_ADDRESS_RANGE = 8'd4;

  // register request, usb to core
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [7:0]  sequence_number;
  } register_request_t;

  // register response, core to usb
  typedef struct packed {
    logic        error;
    logic [31:0] data;
    logic [7:0]  sequence_number;
  } register_response_t;

endpackage
