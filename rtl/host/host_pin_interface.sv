// Host bridge pin sequencer

module host_pin_interface #(
  parameter int ROUND_TRIP   = 2,
  parameter int WRITE_WINDOW = 1
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [7:0] usb_data_in,
  output logic [7:0] usb_data_out,
  output logic       usb_data_oe,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,

  output logic [7:0] rx_data,
  output logic       rx_valid,
  input  logic       rx_ready,

  input  logic [7:0] tx_data,
  input  logic       tx_valid,
  output logic       tx_ready,

  input  logic       send_immediate
);

  localparam int RX_DEPTH_LOG2 = 3;
  localparam int TX_DEPTH_LOG2 = 4;
  localparam int RX_DEPTH      = 1 << RX_DEPTH_LOG2;
  localparam int TX_DEPTH      = 1 << TX_DEPTH_LOG2;

  typedef logic [RX_DEPTH_LOG2:0] rx_pointer_t;
  typedef logic [TX_DEPTH_LOG2:0] tx_pointer_t;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_READ,
    BUS_WRITE
  } bus_mode_t;

  bus_mode_t bus_mode;

  logic read_strobe;
  logic write_strobe;
  logic output_enable;
  logic output_enable_last;

  // Keep one strobe history bit per cycle of the round trip through the I/O registers,
  // because a byte is moved only when the bridge saw the strobe and its own flag together.
  logic [ROUND_TRIP:1] read_history;
  logic [ROUND_TRIP:1] write_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_history  <= '0;
      write_history <= '0;
    end else begin
      read_history  <= (read_history << 1) | ROUND_TRIP'(read_strobe);
      write_history <= (write_history << 1) | ROUND_TRIP'(write_strobe);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      output_enable_last <= 1'b0;
    else
      output_enable_last <= output_enable;
  end

  // receive queue
  logic [7:0]  rx_memory [RX_DEPTH];
  rx_pointer_t rx_head;
  rx_pointer_t rx_tail;
  rx_pointer_t rx_count;
  logic        rx_arrival;
  logic        rx_room;

  assign rx_count   = rx_tail - rx_head;
  assign rx_arrival = read_history[ROUND_TRIP] && !usb_rxf_n;
  assign rx_room    = rx_count <= rx_pointer_t'(RX_DEPTH - ROUND_TRIP - 1);
  assign rx_valid   = rx_count != '0;
  assign rx_data    = rx_memory[rx_head[RX_DEPTH_LOG2-1:0]];

  always_ff @(posedge clk) begin
    if (rx_arrival)
      rx_memory[rx_tail[RX_DEPTH_LOG2-1:0]] <= usb_data_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_head <= '0;
      rx_tail <= '0;
    end else begin
      if (rx_arrival)
        rx_tail <= rx_tail + 1'b1;
      if (rx_valid && rx_ready)
        rx_head <= rx_head + 1'b1;
    end
  end

  // transmit queue with a speculative read pointer
  logic [7:0]  tx_memory [TX_DEPTH];
  tx_pointer_t tx_head;
  tx_pointer_t tx_sent;
  tx_pointer_t tx_tail;
  logic        tx_pending;
  logic        tx_unsent;
  logic        write_result;
  logic        write_accepted;
  logic        write_refused;

  assign tx_pending     = tx_tail != tx_head;
  assign tx_unsent      = tx_tail != tx_sent;
  assign tx_ready       = (tx_tail - tx_head) != tx_pointer_t'(TX_DEPTH);
  assign write_result   = write_history[ROUND_TRIP];
  assign write_accepted = write_result && !usb_txe_n;
  assign write_refused  = write_result && usb_txe_n;

  always_ff @(posedge clk) begin
    if (tx_valid && tx_ready)
      tx_memory[tx_tail[TX_DEPTH_LOG2-1:0]] <= tx_data;
  end

  // Rewind to the oldest unacknowledged byte when one is refused. A write strobe needs
  // TXE# low and a refusal needs it high, so the two never meet in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_head <= '0;
      tx_sent <= '0;
      tx_tail <= '0;
    end else begin
      if (tx_valid && tx_ready)
        tx_tail <= tx_tail + 1'b1;
      if (write_accepted)
        tx_head <= tx_head + 1'b1;
      if (write_refused)
        tx_sent <= tx_head;
      else if (write_strobe)
        tx_sent <= tx_sent + 1'b1;
    end
  end

  // Allow one unresolved write strobe by default. TXE# can rise for a single cycle, and a
  // byte taken after a refused one would leave the stream out of order.
  logic [$clog2(ROUND_TRIP + 1):0] writes_in_flight;

  always_comb begin
    writes_in_flight = '0;
    for (int i = 1; i < ROUND_TRIP; i++)
      writes_in_flight = writes_in_flight + ($bits(writes_in_flight))'(write_history[i]);
  end

  // bus direction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_mode <= BUS_IDLE;
    end else begin
      case (bus_mode)
        BUS_IDLE:
          if (tx_pending)
            bus_mode <= BUS_WRITE;
          else if (!usb_rxf_n && rx_room)
            bus_mode <= BUS_READ;
        BUS_READ:
          if (tx_pending)
            bus_mode <= BUS_IDLE;
        BUS_WRITE:
          if (!tx_pending)
            bus_mode <= BUS_IDLE;
        default:
          bus_mode <= BUS_IDLE;
      endcase
    end
  end

  // Assert OE# one cycle ahead of RD#. The write side drives the bus only in BUS_WRITE,
  // which is entered from BUS_IDLE with OE# already high for a cycle.
  assign output_enable = bus_mode == BUS_READ;
  assign read_strobe   = output_enable && output_enable_last && !usb_rxf_n && rx_room;
  assign write_strobe  = bus_mode == BUS_WRITE && tx_unsent && !usb_txe_n
                         && writes_in_flight < ($bits(writes_in_flight))'(WRITE_WINDOW);

  assign usb_oe_n     = !output_enable;
  assign usb_rd_n     = !read_strobe;
  assign usb_wr_n     = !write_strobe;
  assign usb_data_oe  = bus_mode == BUS_WRITE;
  // drive zero while every queued byte has been sent, since the entry at tx_sent is unwritten
  assign usb_data_out = tx_unsent ? tx_memory[tx_sent[TX_DEPTH_LOG2-1:0]] : 8'h00;

  // send immediate after a response has left the queue
  logic flush_pending;

  assign usb_siwu_n = !(flush_pending && !tx_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flush_pending <= 1'b0;
    else if (send_immediate)
      flush_pending <= 1'b1;
    else if (!tx_pending)
      flush_pending <= 1'b0;
  end

`ifndef SYNTHESIS
  // Flag a byte taken right after a refusal, because it was sent out of order. Only a
  // write window above one can do this.
  logic refused_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      refused_last <= 1'b0;
    else
      refused_last <= write_refused;
  end

  always_ff @(posedge clk) begin
    if (refused_last && write_accepted)
      $error("%m: TXE# was high for a single cycle and a byte went out of order");
  end
`endif

endmodule
