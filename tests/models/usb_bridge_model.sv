// Synchronous 245-style USB FIFO bridge model

`timescale 1ns / 1ps

module usb_bridge_model #(
  parameter int  STALL_PERCENT    = 10,
  parameter int  STALL_MAX        = 16,
  parameter int  RESPONSE_TIMEOUT = 200_000,
  parameter int  TX_BUFFER_BYTES  = 512,
  parameter real CLOCK_PERIOD     = 16.667,
  parameter real OUTPUT_DELAY     = 1.0
) (
  output logic       clkout,
  inout  wire  [7:0] data,
  output logic       rxf_n,
  output logic       txe_n,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,
  input  logic       siwu_n,
  // FPGA output enable of the data pins, seen only by the contention check
  input  logic       fpga_data_oe
);

  localparam logic [7:0] MARKER = 8'h7E;
  localparam logic [7:0] ESCAPE = 8'h7D;

  localparam logic [7:0] CODE_REGISTER_WRITE = 8'h01;
  localparam logic [7:0] CODE_REGISTER_READ  = 8'h02;
  localparam logic [7:0] CODE_MEMORY_WRITE   = 8'h03;
  localparam logic [7:0] CODE_MEMORY_READ    = 8'h04;

  // status returned by a task when no response came at all
  localparam logic [7:0] STATUS_NO_RESPONSE = 8'hFF;

  int          errors = 0;
  int          stall_percent = STALL_PERCENT;
  int          bytes_to_fpga = 0;
  int          bytes_from_fpga = 0;
  int          siwu_pulses = 0;
  int          discarded_responses = 0;
  logic [7:0]  sequence_number = 8'h00;
  bit          busy = 1'b0;

  byte unsigned rx_bytes [$];
  byte unsigned tx_bytes [$];

  task automatic report(input string text);
    errors++;
    $error("usb bridge model at %0t: %s", $time, text);
  endtask

  initial begin
    if ($value$plusargs("usb_stall=%d", stall_percent))
      $display("usb bridge model: stalls in %0d%% of cycles", stall_percent);
  end

  // clock
  initial clkout = 1'b0;
  always #(CLOCK_PERIOD / 2.0) clkout = ~clkout;

  // Follow OE# after the output delay in both directions. The bus is still driven just after
  // the edge that raises OE#, so the FPGA may drive only from the next edge on.
  logic       bridge_drives = 1'b0;
  logic [7:0] bus_value = 8'h00;

  always @(oe_n) bridge_drives <= #(OUTPUT_DELAY) (oe_n === 1'b0);

  assign data = bridge_drives ? bus_value : 8'hzz;

  // bus contention, checked on every change
  always @(bridge_drives or fpga_data_oe) begin
    if (bridge_drives && fpga_data_oe === 1'b1)
      report("FPGA drives the data bus while the bridge drives it");
  end

  always @(negedge clkout) begin
    if (bridge_drives && $isunknown(data))
      report("data bus unknown while the bridge drives it");
    if (fpga_data_oe === 1'b1 && oe_n === 1'b0)
      report("FPGA drives the data bus with OE# low");
  end

  // flow control with random stalls
  int  rx_stall = 0;
  int  tx_stall = 0;
  int  tx_space = TX_BUFFER_BYTES;
  bit  oe_was_low = 1'b0;

  initial begin
    rxf_n = 1'b1;
    txe_n = 1'b1;
  end

  always @(posedge clkout) begin
    // host to FPGA: a byte moves on an edge with RD# and RXF# low
    if (rd_n === 1'b0) begin
      if (!oe_was_low || oe_n !== 1'b0)
        report("RD# asserted without OE# low in the cycle before");
      if (rxf_n === 1'b0 && rx_bytes.size() != 0) begin
        void'(rx_bytes.pop_front());
        bytes_to_fpga++;
      end
    end
    oe_was_low = (oe_n === 1'b0);

    // FPGA to host: a byte moves on an edge with WR# and TXE# low
    if (wr_n === 1'b0 && txe_n === 1'b0) begin
      if (oe_n === 1'b0)
        report("WR# asserted while OE# is low");
      else if (fpga_data_oe !== 1'b1)
        report("WR# asserted while the FPGA does not drive the data bus");
      else if ($isunknown(data))
        report("WR# asserted with unknown data");
      tx_bytes.push_back(data);
      bytes_from_fpga++;
      tx_space--;
    end

    if (rd_n === 1'bx || wr_n === 1'bx || oe_n === 1'bx)
      report("RD#, WR# or OE# unknown");

    // the host drains the transmit buffer one byte per cycle
    if (tx_space < TX_BUFFER_BYTES && $urandom_range(99) >= stall_percent)
      tx_space++;

    // stalls mimic the gaps between USB packets
    if (rx_stall > 0)
      rx_stall--;
    else if ($urandom_range(99) < stall_percent)
      rx_stall = $urandom_range(STALL_MAX, 1);
    if (tx_stall > 0)
      tx_stall--;
    else if ($urandom_range(99) < stall_percent)
      tx_stall = $urandom_range(STALL_MAX, 1);

    rxf_n     <= #(OUTPUT_DELAY) !(rx_bytes.size() != 0 && rx_stall == 0);
    txe_n     <= #(OUTPUT_DELAY) !(tx_space > 0 && tx_stall == 0);
    bus_value <= #(OUTPUT_DELAY) (rx_bytes.size() != 0) ? rx_bytes[0] : 8'h00;
  end

  // SIWU# only wakes the host side, count it
  always @(negedge siwu_n) siwu_pulses++;

  // ------------------------------------------------------------------
  // packet coding
  // ------------------------------------------------------------------
  task automatic push_escaped(input logic [7:0] value);
    if (value == MARKER || value == ESCAPE) begin
      rx_bytes.push_back(ESCAPE);
      rx_bytes.push_back(value ^ 8'h20);
    end else begin
      rx_bytes.push_back(value);
    end
  endtask

  // a request is built in packet_bytes, then sent escaped behind the marker
  byte unsigned packet_bytes [$];

  task automatic add_field(input logic [31:0] value, input int bytes);
    for (int i = 0; i < bytes; i++)
      packet_bytes.push_back(value[8 * i +: 8]);
  endtask

  task automatic start_packet(input logic [7:0] code);
    packet_bytes = {};
    sequence_number++;
    add_field(32'(code), 1);
    add_field(32'(sequence_number), 1);
  endtask

  task automatic send_packet();
    rx_bytes.push_back(MARKER);
    foreach (packet_bytes[i])
      push_escaped(packet_bytes[i]);
  endtask

  // Decode transmitted bytes: a data byte, MARKER_SEEN at a marker, or TIMED_OUT.
  localparam int MARKER_SEEN = 256;
  localparam int TIMED_OUT   = -1;

  int response_budget = 0;

  task automatic next_tx_byte(output int value);
    while (tx_bytes.size() == 0 && response_budget > 0) begin
      @(posedge clkout);
      response_budget--;
    end
    if (tx_bytes.size() == 0)
      value = TIMED_OUT;
    else
      value = 32'(tx_bytes.pop_front());
  endtask

  task automatic next_decoded_byte(output int value);
    next_tx_byte(value);
    if (value == 32'(MARKER)) begin
      value = MARKER_SEEN;
    end else if (value == 32'(ESCAPE)) begin
      next_tx_byte(value);
      if (value == 32'(MARKER))
        value = MARKER_SEEN;
      else if (value != TIMED_OUT)
        value = value ^ 32'h20;
    end
  endtask

  byte unsigned response_bytes [$];

  // Skip anything that is not the awaited response, because a late response of an earlier request may arrive first.
  task automatic receive_response(input logic [7:0] code, input logic [7:0] sequence_byte, input int data_bytes,
                                  output logic [7:0] status);
    int value;
    int needed;
    bit done;
    bit in_packet;
    response_budget = RESPONSE_TIMEOUT;
    status    = STATUS_NO_RESPONSE;
    done      = 1'b0;
    in_packet = 1'b0;
    needed    = 3;
    while (!done) begin
      if (in_packet) begin
        next_decoded_byte(value);
      end else begin
        next_tx_byte(value);
        if (value == 32'(MARKER)) value = MARKER_SEEN;
      end

      if (value == TIMED_OUT) begin
        report($sformatf("no response to command %02x sequence %02x", code, sequence_byte));
        done = 1'b1;
      end else if (value == MARKER_SEEN) begin
        // a marker always starts a new packet
        if (in_packet) discarded_responses++;
        in_packet      = 1'b1;
        needed         = 3;
        response_bytes = {};
      end else if (in_packet) begin
        response_bytes.push_back(value[7:0]);
        if (response_bytes.size() == 3) begin
          if (response_bytes[0] != (code | 8'h80) || response_bytes[1] != sequence_byte) begin
            discarded_responses++;
            in_packet = 1'b0;
          end else if (response_bytes[2] == 8'h00) begin
            needed = 3 + data_bytes;
          end
        end
        if (in_packet && response_bytes.size() == needed) begin
          status = response_bytes[2];
          void'(response_bytes.pop_front());
          void'(response_bytes.pop_front());
          void'(response_bytes.pop_front());
          done = 1'b1;
        end
      end
    end
  endtask

  // one request at a time
  task automatic claim();
    while (busy) @(posedge clkout);
    busy = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // host side
  // ------------------------------------------------------------------
  task automatic register_write(input logic [15:0] address, input logic [31:0] value, output logic [7:0] status);
    claim();
    start_packet(CODE_REGISTER_WRITE);
    add_field(32'(address), 2);
    add_field(value, 4);
    send_packet();
    receive_response(CODE_REGISTER_WRITE, sequence_number, 0, status);
    busy = 1'b0;
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value, output logic [7:0] status);
    claim();
    start_packet(CODE_REGISTER_READ);
    add_field(32'(address), 2);
    send_packet();
    receive_response(CODE_REGISTER_READ, sequence_number, 4, status);
    value = 32'h0;
    if (status == 8'h00)
      value = {response_bytes[3], response_bytes[2], response_bytes[1], response_bytes[0]};
    busy = 1'b0;
  endtask

  task automatic memory_write(input logic [31:0] byte_address, input int count,
                              input logic [255:0][31:0] words, output logic [7:0] status);
    if (count < 1 || count > 256) begin
      report($sformatf("memory write of %0d words", count));
      status = STATUS_NO_RESPONSE;
      return;
    end
    claim();
    start_packet(CODE_MEMORY_WRITE);
    add_field(byte_address, 4);
    add_field(32'(count - 1), 1);
    for (int i = 0; i < count; i++)
      add_field(words[i], 4);
    send_packet();
    receive_response(CODE_MEMORY_WRITE, sequence_number, 0, status);
    busy = 1'b0;
  endtask

  task automatic memory_read(input logic [31:0] byte_address, input int count,
                             output logic [255:0][31:0] words, output logic [7:0] status);
    words = '0;
    if (count < 1 || count > 256) begin
      report($sformatf("memory read of %0d words", count));
      status = STATUS_NO_RESPONSE;
      return;
    end
    claim();
    start_packet(CODE_MEMORY_READ);
    add_field(byte_address, 4);
    add_field(32'(count - 1), 1);
    send_packet();
    receive_response(CODE_MEMORY_READ, sequence_number, 4 * count, status);
    if (status == 8'h00)
      for (int i = 0; i < count; i++)
        words[i] = {response_bytes[4 * i + 3], response_bytes[4 * i + 2], response_bytes[4 * i + 1], response_bytes[4 * i]};
    busy = 1'b0;
  endtask

  // raw bytes for malformed-packet tests, sent as they are, first byte in 7:0
  task automatic send_raw(input logic [63:0] bytes, input int count);
    for (int i = 0; i < count; i++)
      rx_bytes.push_back(bytes[8 * i +: 8]);
  endtask

endmodule
