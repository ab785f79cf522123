// Host memory requests on the SDRAM side

module host_memory_port #(
  parameter int READ_DEPTH_LOG2 = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // low while the USB domain is in reset, seen on this clock
  input  logic                       usb_running,

  // request FIFO head: write, word address, count - 1
  input  logic [32:0]                request_entry,
  input  logic                       request_empty,
  output logic                       request_pop,

  // write data FIFO head
  input  logic [31:0]                write_entry,
  input  logic                       write_empty,
  output logic                       write_entry_pop,

  // read data FIFO tail
  output logic                       read_push,
  output logic [31:0]                read_entry,
  input  logic [READ_DEPTH_LOG2:0]   read_count,

  // completed write requests
  output logic                       done_push,

  // controller client
  output logic                       request_valid,
  input  logic                       request_ready,
  output logic                       request_write,
  output logic [23:0]                request_address,
  output logic [5:0]                 request_length,
  input  logic                       request_done,
  output logic                       write_valid,
  output logic [31:0]                write_data,
  input  logic                       write_pop,
  input  logic                       read_valid,
  input  logic [31:0]                read_data
);

  localparam int READ_DEPTH = 1 << READ_DEPTH_LOG2;

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    PLAN,
    WAIT_SPACE,
    REQUEST,
    STREAM,
    FINISH
  } state_t;

  state_t       state;
  logic [8:0]   total;
  logic [8:0]   remaining;
  logic [8:0]   collected;
  logic [5:0]   chunk;
  logic [5:0]   next_chunk;
  logic [8:0]   outstanding;
  logic         usb_reset_seen;
  logic         read_ready_to_go;
  logic [8:0]   read_free;

  // A write is kept whole in the buffer before it starts, so a USB reset either drops it or lets it finish.
  logic         buffer_write;
  logic         buffer_read;
  logic [7:0]   buffer_read_address;
  logic [7:0]   buffer_index;
  logic [31:0]  buffer_data;

  sram_1r1w #(.WIDTH(32), .DEPTH(256)) u_write_buffer (
    .clk    (clk),
    .wr_en  (buffer_write),
    .wr_addr(collected[7:0]),
    .wr_data(write_entry),
    .rd_en  (buffer_read),
    .rd_addr(buffer_read_address),
    .rd_data(buffer_data)
  );

  assign request_pop     = (state == IDLE) && !request_empty && usb_running;
  assign write_entry_pop = (state == COLLECT) && !write_empty && usb_running && collected != total;
  assign buffer_write    = write_entry_pop;

  // Show the buffer word at buffer_index, moving on with every pop. The read is enabled from
  // the state alone, so the late word pop reaches only the address.
  assign buffer_read         = (state != IDLE) && (state != COLLECT);
  assign buffer_read_address = write_pop ? buffer_index + 1'b1 : buffer_index;

  assign next_chunk      = (remaining > 9'd32) ? 6'd32 : remaining[5:0];
  assign request_valid   = (state == REQUEST);
  assign request_length  = chunk;
  assign write_valid     = (state == REQUEST || state == STREAM) && request_write;
  assign write_data      = buffer_data;
  assign read_entry      = read_data;

  // The response of a request that crossed before a USB reset is dropped, the access itself completes.
  assign read_push = read_valid && !usb_reset_seen;

  // Start a read burst once the read FIFO has room for it. The level is registered twice, so the
  // check keeps two words of margin for words pushed meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_free        <= '0;
      read_ready_to_go <= 1'b0;
    end else begin
      read_free        <= 9'(READ_DEPTH) - 9'(read_count);
      read_ready_to_go <= (read_free - outstanding) >= ({3'b000, next_chunk} + 9'd2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      total           <= '0;
      remaining       <= '0;
      collected       <= '0;
      chunk           <= '0;
      outstanding     <= '0;
      usb_reset_seen  <= 1'b0;
      buffer_index    <= '0;
      request_write   <= 1'b0;
      request_address <= '0;
      done_push       <= 1'b0;
    end else begin
      done_push <= 1'b0;

      if (!usb_running && state != IDLE)
        usb_reset_seen <= 1'b1;

      if (request_ready && !request_write)
        outstanding <= outstanding + 9'(chunk) - 9'(read_valid);
      else if (read_valid)
        outstanding <= outstanding - 1'b1;

      if (write_pop)
        buffer_index <= buffer_index + 1'b1;

      unique case (state)
        // take the next request
        IDLE: begin
          usb_reset_seen <= 1'b0;
          if (request_pop) begin
            request_write   <= request_entry[32];
            request_address <= request_entry[31:8];
            total           <= {1'b0, request_entry[7:0]} + 1'b1;
            remaining       <= {1'b0, request_entry[7:0]} + 1'b1;
            collected       <= '0;
            buffer_index    <= '0;
            state           <= state_t'(request_entry[32] ? COLLECT : PLAN);
          end
        end

        // gather the write data, or drop the request if the USB side resets first
        COLLECT: begin
          if (!usb_running)
            state <= IDLE;
          else if (collected == total)
            state <= PLAN;
          else if (write_entry_pop)
            collected <= collected + 1'b1;
        end

        // size the next burst of at most 32 words
        PLAN: begin
          chunk <= next_chunk;
          state <= state_t'((remaining == 0) ? FINISH : WAIT_SPACE);
        end

        WAIT_SPACE: begin
          if (request_write || read_ready_to_go)
            state <= REQUEST;
        end

        REQUEST: begin
          if (request_ready) begin
            remaining       <= remaining - 9'(chunk);
            request_address <= request_address + 24'(chunk);
            state           <= state_t'(request_write ? STREAM : PLAN);
          end
        end

        STREAM: begin
          if (request_done)
            state <= PLAN;
        end

        // report writes, let reads drain
        FINISH: begin
          if (request_write) begin
            done_push <= !usb_reset_seen;
            state     <= IDLE;
          end else if (outstanding == 0) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
