// Host packet engine

module host_packet_engine
  import host_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // byte streams from and to the pin sequencer
  input  logic [7:0]          rx_data,
  input  logic                rx_valid,
  output logic                rx_ready,
  output logic [7:0]          tx_data,
  output logic                tx_valid,
  input  logic                tx_ready,
  output logic                send_immediate,

  // register crossing
  output logic                register_request_push,
  output register_request_t   register_request,
  input  logic                register_request_full,
  output logic                register_response_pop,
  input  register_response_t  register_response,
  input  logic                register_response_empty,

  // memory port
  output logic                host_request_valid,
  input  logic                host_request_ready,
  output logic                host_request_write,
  output logic [25:2]         host_request_word_address,
  output logic [7:0]          host_request_count_minus_one,
  output logic                host_write_valid,
  input  logic                host_write_ready,
  output logic [31:0]         host_write_data,
  input  logic                host_read_valid,
  output logic                host_read_ready,
  input  logic [31:0]         host_read_data,
  input  logic                host_write_done
);

  typedef enum logic [3:0] {
    HUNT,
    CODE,
    SEQUENCE,
    FIELDS,
    CHECK,
    WRITE_PAYLOAD,
    REGISTER_PUSH,
    REGISTER_WAIT,
    MEMORY_REQUEST,
    MEMORY_WRITE,
    MEMORY_DONE,
    MEMORY_READ,
    RESPOND
  } state_t;

  state_t state;

  logic [7:0]  command;
  logic [7:0]  sequence_number;
  logic [7:0]  status;
  logic [7:0]  fields [6];
  logic [2:0]  field_index;
  logic [2:0]  field_last;
  logic [7:0]  word_index;
  logic [1:0]  byte_index;
  logic [23:0] word_low_bytes;
  logic [8:0]  response_words;
  logic [2:0]  header_index;
  logic [16:0] timer;
  logic        write_done_seen;
  logic        escape;

  // field views
  logic [15:0] register_address;
  logic [31:0] register_data;
  logic [31:0] memory_address;
  logic [7:0]  count_minus_one;
  logic        memory_range_bad;

  assign register_address = {fields[1], fields[0]};
  assign register_data    = {fields[5], fields[4], fields[3], fields[2]};
  assign memory_address   = {fields[3], fields[2], fields[1], fields[0]};
  assign count_minus_one  = fields[4];

  // The burst must stay inside the 64 MB SDRAM and start on a word.
  assign memory_range_bad = memory_address[1:0] != 2'b00 || memory_address[31:26] != '0
                            || memory_address[25:2] > 24'hFF_FFFF - {16'd0, count_minus_one};

  // de-stuffing
  logic       consuming;
  logic       byte_taken;
  logic       byte_is_marker;
  logic       byte_is_escape;
  logic       escape_bad;
  logic       data_byte;
  logic [7:0] byte_value;

  assign consuming      = state == HUNT || state == CODE || state == SEQUENCE || state == FIELDS
                          || state == WRITE_PAYLOAD;
  assign rx_ready       = consuming;
  assign byte_taken     = rx_valid && consuming;
  assign byte_is_marker = rx_data == MARKER;
  assign byte_is_escape = rx_data == ESCAPE && !escape;
  assign escape_bad     = escape && !(rx_data == (MARKER ^ ESCAPE_FLIP) || rx_data == (ESCAPE ^ ESCAPE_FLIP));
  assign byte_value     = escape ? rx_data ^ ESCAPE_FLIP : rx_data;
  assign data_byte      = byte_taken && !byte_is_marker && !byte_is_escape && !escape_bad
                          && state != HUNT;

  // request field sizes
  always_comb begin
    case (command)
      COMMAND_REGISTER_WRITE: field_last = 3'd5;
      COMMAND_REGISTER_READ:  field_last = 3'd1;
      default:                field_last = 3'd4;
    endcase
  end

  // waiting states share the time-out
  logic waiting;
  logic timed_out;

  assign waiting   = state == REGISTER_PUSH || state == REGISTER_WAIT || state == MEMORY_REQUEST
                     || state == MEMORY_WRITE || state == MEMORY_DONE || state == MEMORY_READ;
  assign timed_out = waiting && timer == '1;

  // register crossing
  logic response_match;

  assign register_request.write           = command == COMMAND_REGISTER_WRITE;
  assign register_request.address         = register_address[11:0];
  assign register_request.data            = register_data;
  assign register_request.sequence_number = sequence_number;
  assign register_request_push            = state == REGISTER_PUSH && !register_request_full
                                            && !timed_out;
  assign register_response_pop            = !register_response_empty;
  assign response_match                   = state == REGISTER_WAIT && !register_response_empty
                                            && register_response.sequence_number == sequence_number;

  // memory port
  logic memory_request_taken;
  logic memory_word_sent;
  logic memory_word_received;

  assign host_request_valid           = state == MEMORY_REQUEST;
  assign host_request_write           = command == COMMAND_MEMORY_WRITE;
  assign host_request_word_address    = memory_address[25:2];
  assign host_request_count_minus_one = count_minus_one;
  assign host_write_valid             = state == MEMORY_WRITE;
  assign host_read_ready              = 1'b1;
  assign memory_request_taken         = host_request_valid && host_request_ready && !timed_out;
  assign memory_word_sent             = host_write_valid && host_write_ready && !timed_out;
  assign memory_word_received         = state == MEMORY_READ && host_read_valid && !timed_out;

  // response generator and stuffing
  logic       raw_valid;
  logic       raw_ready;
  logic       raw_marker;
  logic [7:0] raw_byte;
  logic       raw_last;
  logic       raw_needs_escape;
  logic       escape_pending;
  logic [7:0] escape_byte;
  logic       response_end_pending;
  logic       data_phase;
  logic [31:0] buffer_read_data;

  assign data_phase = header_index == 3'd4;
  assign raw_valid  = state == RESPOND;
  assign raw_marker = header_index == 3'd0;
  assign raw_last   = data_phase ? (byte_index == 2'd3 && {1'b0, word_index} == response_words - 1'b1)
                                 : (header_index == 3'd3 && response_words == '0);

  always_comb begin
    case (header_index)
      3'd0:    raw_byte = MARKER;
      3'd1:    raw_byte = command | RESPONSE_FLAG;
      3'd2:    raw_byte = sequence_number;
      3'd3:    raw_byte = status;
      default: raw_byte = buffer_read_data[8*byte_index +: 8];
    endcase
  end

  assign raw_needs_escape = !raw_marker && (raw_byte == MARKER || raw_byte == ESCAPE);
  assign raw_ready        = !escape_pending && tx_ready;
  assign tx_valid         = escape_pending || raw_valid;
  assign tx_data          = escape_pending ? escape_byte : raw_needs_escape ? ESCAPE : raw_byte;
  assign send_immediate   = response_end_pending && !escape_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      escape_pending       <= 1'b0;
      escape_byte          <= '0;
      response_end_pending <= 1'b0;
    end else begin
      if (raw_valid && raw_ready && raw_needs_escape) begin
        escape_pending <= 1'b1;
        escape_byte    <= raw_byte ^ ESCAPE_FLIP;
      end else if (escape_pending && tx_ready) begin
        escape_pending <= 1'b0;
      end

      if (raw_valid && raw_ready && raw_last)
        response_end_pending <= 1'b1;
      else if (!escape_pending)
        response_end_pending <= 1'b0;
    end
  end

  // payload buffer, shared by memory writes, memory reads and register reads
  logic        buffer_write;
  logic [7:0]  buffer_write_address;
  logic [31:0] buffer_write_data;
  logic        buffer_read;
  logic [7:0]  buffer_read_address;

  always_comb begin
    buffer_write         = 1'b0;
    buffer_write_address = word_index;
    buffer_write_data    = {byte_value, word_low_bytes};
    if (state == WRITE_PAYLOAD && data_byte && byte_index == 2'd3) begin
      buffer_write = 1'b1;
    end else if (memory_word_received) begin
      buffer_write      = 1'b1;
      buffer_write_data = host_read_data;
    end else if (response_match) begin
      buffer_write         = 1'b1;
      buffer_write_address = '0;
      buffer_write_data    = register_response.data;
    end
  end

  // Read one word ahead, so the next word is on the buffer output when it is needed.
  always_comb begin
    buffer_read         = 1'b0;
    buffer_read_address = '0;
    if (state == MEMORY_REQUEST) begin
      buffer_read = memory_request_taken;
    end else if (state == MEMORY_WRITE) begin
      buffer_read         = memory_word_sent;
      buffer_read_address = word_index + 1'b1;
    end else if (state == RESPOND) begin
      if (!data_phase) begin
        buffer_read = 1'b1;
      end else begin
        buffer_read         = raw_ready && byte_index == 2'd3;
        buffer_read_address = word_index + 1'b1;
      end
    end
  end

  sram_1r1w #(.WIDTH(32), .DEPTH(256)) u_buffer (
    .clk    (clk),
    .wr_en  (buffer_write),
    .wr_addr(buffer_write_address),
    .wr_data(buffer_write_data),
    .rd_en  (buffer_read),
    .rd_addr(buffer_read_address),
    .rd_data(buffer_read_data)
  );

  assign host_write_data = buffer_read_data;

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= HUNT;
      escape          <= 1'b0;
      command         <= '0;
      sequence_number <= '0;
      status          <= '0;
      field_index     <= '0;
      word_index      <= '0;
      byte_index      <= '0;
      word_low_bytes  <= '0;
      response_words  <= '0;
      header_index    <= '0;
      timer           <= '0;
      write_done_seen <= 1'b0;
      for (int i = 0; i < 6; i++)
        fields[i] <= '0;
    end else begin
      timer <= waiting ? timer + 1'b1 : '0;

      if (host_write_done && (state == MEMORY_WRITE || state == MEMORY_DONE))
        write_done_seen <= 1'b1;

      // A marker starts a new packet from any receiving state, and a bad escape
      // drops the packet until the next marker.
      if (byte_taken) begin
        if (byte_is_marker) begin
          state  <= CODE;
          escape <= 1'b0;
        end else if (state == HUNT) begin
          escape <= 1'b0;
        end else if (escape_bad) begin
          state  <= HUNT;
          escape <= 1'b0;
        end else if (byte_is_escape) begin
          escape <= 1'b1;
        end else begin
          escape <= 1'b0;
        end
      end

      if (data_byte) begin
        case (state)
          CODE: begin
            command <= byte_value;
            state   <= SEQUENCE;
          end

          SEQUENCE: begin
            sequence_number <= byte_value;
            field_index     <= '0;
            if (command == COMMAND_REGISTER_WRITE || command == COMMAND_REGISTER_READ
                || command == COMMAND_MEMORY_WRITE || command == COMMAND_MEMORY_READ) begin
              state <= FIELDS;
            end else begin
              status         <= STATUS_UNKNOWN;
              response_words <= '0;
              header_index   <= '0;
              state          <= RESPOND;
            end
          end

          FIELDS: begin
            fields[field_index] <= byte_value;
            field_index         <= field_index + 1'b1;
            if (field_index == field_last)
              state <= CHECK;
          end

          WRITE_PAYLOAD: begin
            word_low_bytes <= {byte_value, word_low_bytes[23:8]};
            byte_index     <= byte_index + 1'b1;
            if (byte_index == 2'd3) begin
              word_index <= word_index + 1'b1;
              if (word_index == count_minus_one) begin
                word_index <= '0;
                state      <= MEMORY_REQUEST;
              end
            end
          end

          default: ;
        endcase
      end

      case (state)
        CHECK: begin
          word_index      <= '0;
          byte_index      <= '0;
          header_index    <= '0;
          response_words  <= '0;
          write_done_seen <= 1'b0;
          if (command == COMMAND_REGISTER_WRITE || command == COMMAND_REGISTER_READ) begin
            if (register_address[15:12] != '0) begin
              status <= STATUS_BUS_ERROR;
              state  <= RESPOND;
            end else begin
              state <= REGISTER_PUSH;
            end
          end else if (memory_range_bad) begin
            status <= STATUS_ADDRESS_RANGE;
            state  <= RESPOND;
          end else if (command == COMMAND_MEMORY_WRITE) begin
            state <= WRITE_PAYLOAD;
          end else begin
            state <= MEMORY_REQUEST;
          end
        end

        REGISTER_PUSH:
          if (register_request_push)
            state <= REGISTER_WAIT;

        REGISTER_WAIT:
          if (response_match) begin
            status <= register_response.error ? STATUS_BUS_ERROR : STATUS_DONE;
            if (command == COMMAND_REGISTER_READ && !register_response.error)
              response_words <= 9'd1;
            state <= RESPOND;
          end

        MEMORY_REQUEST:
          if (memory_request_taken)
            state <= state_t'(host_request_write ? MEMORY_WRITE : MEMORY_READ);

        MEMORY_WRITE:
          if (memory_word_sent) begin
            word_index <= word_index + 1'b1;
            if (word_index == count_minus_one)
              state <= MEMORY_DONE;
          end

        MEMORY_DONE:
          if ((write_done_seen || host_write_done) && !timed_out) begin
            status <= STATUS_DONE;
            state  <= RESPOND;
          end

        MEMORY_READ:
          if (memory_word_received) begin
            word_index <= word_index + 1'b1;
            if (word_index == count_minus_one) begin
              status         <= STATUS_DONE;
              response_words <= {1'b0, count_minus_one} + 1'b1;
              state          <= RESPOND;
            end
          end

        RESPOND:
          if (raw_ready) begin
            if (raw_last) begin
              state <= HUNT;
            end else if (!data_phase) begin
              header_index <= header_index + 1'b1;
              word_index   <= '0;
              byte_index   <= '0;
            end else begin
              byte_index <= byte_index + 1'b1;
              if (byte_index == 2'd3)
                word_index <= word_index + 1'b1;
            end
          end

        default: ;
      endcase

      if (timed_out) begin
        status         <= STATUS_TIMEOUT;
        response_words <= '0;
        header_index   <= '0;
        state          <= RESPOND;
      end
    end
  end

endmodule
