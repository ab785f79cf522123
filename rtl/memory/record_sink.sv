// Record and header writes into the ring

module record_sink
  import tsd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // record FIFO head, show-ahead
  input  logic [RING_ENTRY_BITS-1:0] entry,
  input  logic         entry_empty,
  output logic         entry_pop,

  // header written
  output logic         header_written,

  // controller client
  output logic         request_valid,
  input  logic         request_ready,
  output logic [23:0]  request_address,
  output logic [5:0]   request_length,
  input  logic         request_done,
  output logic         write_valid,
  output logic [31:0]  write_data,
  input  logic         write_pop
);

  // ring slots are whole rows, 21 rows of 512 words each
  localparam logic [23:0] RING_WORD_BASE = 24'(RING_BASE / 4);
  localparam logic [23:0] SLOT_WORDS     = 24'(RING_SLOT_BYTES / 4);
  localparam logic [13:0] FIRST_RECORD   = 14'(HEADER_WORDS);
  localparam logic [3:0]  HEADER_LAST    = 4'(HEADER_WORDS - 1);
  localparam logic [3:0]  RECORD_LAST    = 4'(RECORD_WORDS - 1);
  localparam int          SLOT_LSB       = RECORD_BITS;

  typedef enum logic [2:0] {
    IDLE,
    BASE,
    SETUP,
    REQUEST,
    STREAM
  } state_t;

  state_t       state;
  logic [7:0]   slot;
  logic [13:0]  offset;
  logic [3:0]   word_index;
  logic         header_burst;
  logic         burst_start;
  logic [23:0]  slot_base;

  // Two staged entries: the FIFO is read from flops only, so the controller's word pop
  // never reaches the wide FIFO output register.
  logic [1:0][RING_ENTRY_BITS-1:0] staged;
  logic [1:0]        staged_valid;
  logic              current;
  logic              load_into;
  logic [RING_ENTRY_BITS-1:0] head;
  logic              head_valid;
  logic              head_first;
  logic              head_header;
  logic              at_last_word;
  logic              word_last;
  logic              index_next;
  logic              start_next;
  logic              streaming_next;
  logic              write_valid_next;
  logic [1:0]        valid_next;
  logic [1:0]        header_next;
  logic [1:0]        first_next;
  logic              current_next;

  assign head       = staged[current];
  assign load_into  = staged_valid[current] ? !current : current;
  assign entry_pop  = !entry_empty && staged_valid != 2'b11;
  assign word_last  = write_pop && at_last_word;

  // Find the next head's flags. The head flags and the last-word flag are registered, so
  // the controller's word pop never passes the slot select on its way back into the sink.
  always_comb begin
    valid_next  = staged_valid;
    header_next = {staged[1][RING_ENTRY_BITS-1], staged[0][RING_ENTRY_BITS-1]};
    first_next  = {staged[1][RING_ENTRY_BITS-2], staged[0][RING_ENTRY_BITS-2]};
    if (entry_pop) begin
      valid_next[load_into]  = 1'b1;
      header_next[load_into] = entry[RING_ENTRY_BITS-1];
      first_next[load_into]  = entry[RING_ENTRY_BITS-2];
    end
    if (word_last)
      valid_next[current] = 1'b0;
    current_next = current ^ word_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged       <= '0;
      staged_valid <= '0;
      current      <= 1'b0;
      head_valid   <= 1'b0;
      head_header  <= 1'b0;
      head_first   <= 1'b0;
    end else begin
      if (entry_pop)
        staged[load_into] <= entry;
      staged_valid <= valid_next;
      current      <= current_next;
      head_valid   <= valid_next[current_next];
      head_header  <= header_next[current_next];
      head_first   <= first_next[current_next];
    end
  end


  // Stop a record burst at a header or at the next block, so each block starts its own burst.
  // Form the flag from the next state and register it, so the controller's word pop starts
  // the loop back into the sink from a flip-flop.
  always_comb begin
    index_next     = write_pop ? !at_last_word : word_index != 0;
    start_next     = (state == IDLE && head_valid) || (burst_start && !write_pop);
    streaming_next = state == SETUP || state == REQUEST || (state == STREAM && !request_done);
    write_valid_next = streaming_next && valid_next[current_next] &&
                       (index_next || start_next || (!header_next[current_next] && !first_next[current_next]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= write_valid_next;
  end

  assign write_data = head[32 * word_index +: 32];

  assign request_valid = (state == REQUEST);
  assign request_length = header_burst ? 6'd8 : 6'd32;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      slot            <= '0;
      offset          <= FIRST_RECORD;
      word_index      <= '0;
      at_last_word    <= 1'b0;
      header_burst    <= 1'b0;
      burst_start     <= 1'b0;
      request_address <= '0;
      slot_base       <= '0;
      header_written  <= 1'b0;
    end else begin
      header_written <= 1'b0;

      // With a tRCD of one cycle the first word leaves before the grant is seen.
      if (write_pop) begin
        burst_start  <= 1'b0;
        word_index   <= word_last ? 4'd0 : word_index + 1'b1;
        at_last_word <= !word_last && (word_index + 1'b1 == (head_header ? HEADER_LAST : RECORD_LAST));
        if (!header_burst)
          offset <= offset + 1'b1;
        if (header_burst && word_index == HEADER_LAST)
          header_written <= 1'b1;
      end

      unique case (state)
        // take the slot of the next entry
        IDLE: begin
          if (head_valid) begin
            slot         <= head[SLOT_LSB +: RING_SLOT_BITS];
            header_burst <= head_header;
            burst_start  <= 1'b1;
            if (head_first)
              offset <= FIRST_RECORD;
            state <= BASE;
          end
        end

        // form the burst address at the slot or record position
        BASE: begin
          slot_base <= RING_WORD_BASE + 24'(slot) * SLOT_WORDS;
          state     <= SETUP;
        end

        SETUP: begin
          request_address <= slot_base + (header_burst ? 24'd0 : {10'd0, offset});
          state           <= REQUEST;
        end

        REQUEST: begin
          if (request_ready)
            state <= STREAM;
        end

        // hand out words until the controller ends the burst
        STREAM: begin
          if (request_done)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
