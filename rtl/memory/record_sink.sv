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

  state_t       state, state_next;
  logic [7:0]   slot, slot_next;
  logic [13:0]  offset, offset_next;
  logic [3:0]   word_index, word_index_next;
  logic         at_last_word, at_last_word_next;
  logic         header_burst, header_burst_next;
  logic         burst_start, burst_start_next;
  logic [23:0]  slot_base, slot_base_next;
  logic [23:0]  address_next;
  logic         header_written_next;

  // Two staged entries: the FIFO is read from flops only, so the controller's word pop
  // never reaches the wide FIFO output register.
  logic [1:0][RING_ENTRY_BITS-1:0] staged, staged_next;
  logic [1:0]        staged_valid, valid_next;
  logic              current, current_next;
  logic              load_into;
  logic [RING_ENTRY_BITS-1:0] head;
  logic [RING_ENTRY_BITS-1:0] head_next;
  logic              head_valid, head_valid_next;
  logic              head_header, head_header_next;
  logic              head_first, head_first_next;
  logic              held_valid;
  logic              other_valid;
  logic              popped_valid;
  logic              popped_current;
  logic [3:0]        following_index;
  logic [3:0]        popped_index;
  logic [31:0]       popped_word;
  logic [31:0]       held_word;
  logic              streaming_next;
  logic              write_valid_next;
  logic [31:0]       write_data_next;

  // Offer a word in a request or a burst, but let a header and the first record of a block
  // wait for a burst of their own.
  function automatic logic offer_word(logic streaming, logic valid, logic [3:0] index, logic start,
                                      logic [RING_ENTRY_BITS-1:0] candidate);
    return streaming && valid &&
           (index != 0 || start || (!candidate[RING_ENTRY_BITS-1] && !candidate[RING_ENTRY_BITS-2]));
  endfunction

  function automatic logic [31:0] word_at(logic [RING_ENTRY_BITS-1:0] candidate, logic [3:0] index);
    return candidate[32 * index +: 32];
  endfunction

  // Place the slot base in the carry chains, from shifted copies of the slot, so no multiplier
  // block far from the sink is drawn into the path.
  function automatic logic [23:0] slot_words(logic [7:0] slot_number);
    slot_words = '0;
    for (int position = 0; position < 24; position++)
      if (SLOT_WORDS[position])
        slot_words = slot_words + (24'(slot_number) << position);
  endfunction

  assign head      = staged[current];
  assign load_into = staged_valid[current] ? !current : current;
  assign entry_pop = !entry_empty && staged_valid != 2'b11;

  assign request_valid  = (state == REQUEST);
  assign request_length = header_burst ? 6'd8 : 6'd32;

  always_comb begin
    state_next          = state;
    slot_next           = slot;
    offset_next         = offset;
    word_index_next     = word_index;
    at_last_word_next   = at_last_word;
    header_burst_next   = header_burst;
    burst_start_next    = burst_start;
    slot_base_next      = slot_base;
    address_next        = request_address;
    header_written_next = 1'b0;
    staged_next         = staged;
    valid_next          = staged_valid;
    current_next        = current;

    // stage the FIFO head
    if (entry_pop) begin
      staged_next[load_into] = entry;
      valid_next[load_into]  = 1'b1;
    end

    // Form the outcome of a word pop before the pop is known, because it arrives late from
    // the controller. A pop moves on within the head, or after its last word to the other entry.
    held_valid      = valid_next[current];
    other_valid     = valid_next[!current];
    following_index = word_index + 1'b1;
    popped_index    = at_last_word ? 4'd0 : following_index;
    popped_current  = at_last_word ? !current : current;
    popped_valid    = at_last_word ? other_valid : held_valid;
    popped_word     = at_last_word ? word_at(staged_next[!current], 4'd0) : word_at(head, following_index);

    // An empty head is loaded at word 0, so the FIFO word bypasses the word select.
    held_word = (entry_pop && load_into == current) ? entry[31:0] : word_at(head, word_index);

    // With a tRCD of one cycle the first word leaves before the grant is seen.
    if (write_pop) begin
      burst_start_next  = 1'b0;
      word_index_next   = popped_index;
      at_last_word_next = !at_last_word && (following_index == (head_header ? HEADER_LAST : RECORD_LAST));
      current_next      = popped_current;
      if (at_last_word)
        valid_next[current] = 1'b0;
      if (!header_burst)
        offset_next = offset + 1'b1;
      if (header_burst && word_index == HEADER_LAST)
        header_written_next = 1'b1;
    end

    unique case (state)
      // take the slot of the next entry
      IDLE: begin
        if (head_valid) begin
          slot_next         = head[SLOT_LSB +: RING_SLOT_BITS];
          header_burst_next = head_header;
          burst_start_next  = 1'b1;
          if (head_first)
            offset_next = FIRST_RECORD;
          state_next = BASE;
        end
      end

      // form the burst address at the slot or record position
      BASE: begin
        slot_base_next = RING_WORD_BASE + slot_words(slot);
        state_next     = SETUP;
      end

      SETUP: begin
        address_next = slot_base + (header_burst ? 24'd0 : {10'd0, offset});
        state_next   = REQUEST;
      end

      REQUEST: begin
        if (request_ready)
          state_next = STREAM;
      end

      // hand out words until the controller ends the burst
      STREAM: begin
        if (request_done)
          state_next = IDLE;
      end

      default: state_next = IDLE;
    endcase

    // register the flags of the next head
    head_next        = staged_next[current_next];
    head_valid_next  = valid_next[current_next];
    head_header_next = head_next[RING_ENTRY_BITS-1];
    head_first_next  = head_next[RING_ENTRY_BITS-2];

    // Select the next word and its flag with the pop last. Without a pop, burst_start changes
    // only in IDLE, where no word is offered.
    streaming_next   = (state_next == REQUEST || state_next == STREAM);
    write_valid_next = write_pop
                     ? offer_word(streaming_next, popped_valid, popped_index, 1'b0, staged_next[popped_current])
                     : offer_word(streaming_next, held_valid, word_index, burst_start, staged_next[current]);
    write_data_next  = write_pop ? popped_word : held_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      slot            <= '0;
      offset          <= FIRST_RECORD;
      word_index      <= '0;
      at_last_word    <= 1'b0;
      header_burst    <= 1'b0;
      burst_start     <= 1'b0;
      slot_base       <= '0;
      request_address <= '0;
      header_written  <= 1'b0;
      staged          <= '0;
      staged_valid    <= '0;
      current         <= 1'b0;
      head_valid      <= 1'b0;
      head_header     <= 1'b0;
      head_first      <= 1'b0;
      write_valid     <= 1'b0;
      write_data      <= '0;
    end else begin
      state           <= state_next;
      slot            <= slot_next;
      offset          <= offset_next;
      word_index      <= word_index_next;
      at_last_word    <= at_last_word_next;
      header_burst    <= header_burst_next;
      burst_start     <= burst_start_next;
      slot_base       <= slot_base_next;
      request_address <= address_next;
      header_written  <= header_written_next;
      staged          <= staged_next;
      staged_valid    <= valid_next;
      current         <= current_next;
      head_valid      <= head_valid_next;
      head_header     <= head_header_next;
      head_first      <= head_first_next;
      write_valid     <= write_valid_next;
      write_data      <= write_data_next;
    end
  end

endmodule
