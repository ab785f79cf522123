// Frame slot reader for replay

module replay_reader
  import tsd_pkg::*;
#(
  parameter int PAIR_DEPTH_LOG2 = 10
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // frame commands: slot, pairs per line, height
  input  logic [24:0]               command_entry,
  input  logic                      command_empty,
  output logic                      command_pop,

  // pair FIFO tail
  output logic                      pair_push,
  output bridge_word_t              pair_word,
  input  logic [PAIR_DEPTH_LOG2:0]  pair_count,

  // controller client
  output logic                      request_valid,
  input  logic                      request_ready,
  output logic [23:0]               request_address,
  output logic [5:0]                request_length,
  input  logic                      read_valid,
  input  logic [31:0]               read_data
);

  localparam int PAIR_DEPTH = 1 << PAIR_DEPTH_LOG2;

  // frame slot f starts at word 1,555,200 f
  function automatic logic [23:0] slot_word_base(logic [3:0] slot);
    return 24'(32'(slot) * (FRAME_SLOT_BYTES / 4));
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    SIZE,
    TOTAL,
    MARKER,
    STREAM
  } state_t;

  state_t       state;
  logic [3:0]   slot;
  logic [9:0]   pairs_per_line;
  logic [10:0]  height;
  logic [20:0]  pairs_total;
  logic [21:0]  words_left;
  logic [23:0]  frame_base;
  logic [10:0]  outstanding;
  logic [5:0]   chunk;
  logic [10:0]  free_entries;
  logic         room;

  // unpacking
  logic [1:0]   phase;
  logic [31:0]  held_word;
  logic [9:0]   column;
  logic [20:0]  pairs_written;
  logic         unpack_pair;
  logic [47:0]  unpack_pixels;

  assign command_pop = (state == IDLE) && !command_empty;

  // Reserve a FIFO entry for every word in flight, because a word never yields more than one pair.
  // The space check is registered in two steps, so it keeps two bursts of margin for its age.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_entries <= '0;
      room         <= 1'b0;
      chunk        <= '0;
    end else begin
      chunk        <= (words_left > 22'd32) ? 6'd32 : words_left[5:0];
      free_entries <= 11'(PAIR_DEPTH) - 11'(pair_count);
      room         <= (free_entries - outstanding - (request_ready ? 11'(chunk) : 11'd0)) >= 11'd66;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else if (request_ready)
      request_valid <= 1'b0;
    else if (state == STREAM && words_left != 0 && room && !request_valid)
      request_valid <= 1'b1;
  end

  assign request_length = chunk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      slot            <= '0;
      pairs_per_line  <= '0;
      height          <= '0;
      pairs_total     <= '0;
      words_left      <= '0;
      frame_base      <= '0;
      request_address <= '0;
    end else begin
      unique case (state)
        // take the next frame
        IDLE: begin
          if (!command_empty) begin
            slot           <= command_entry[24:21];
            pairs_per_line <= command_entry[20:11];
            height         <= command_entry[10:0];
            state          <= SIZE;
          end
        end

        // size the frame in pairs, then in words of 4 bytes
        SIZE: begin
          pairs_total <= 21'(pairs_per_line * height);
          frame_base  <= slot_word_base(slot);
          state       <= TOTAL;
        end

        TOTAL: begin
          words_left      <= ({pairs_total, 1'b0} + 22'(pairs_total) + 22'd1) >> 1;
          request_address <= frame_base;
          state           <= MARKER;
        end

        MARKER: begin
          if (room)
            state <= STREAM;
        end

        // request bursts while there is room, end when every pair is out
        STREAM: begin
          if (request_ready) begin
            words_left      <= words_left - 22'(chunk);
            request_address <= request_address + 24'(chunk);
          end
          if (unpack_pair && pairs_written == pairs_total - 1'b1)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // words in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      outstanding <= '0;
    else
      outstanding <= outstanding + (request_ready ? 11'(chunk) : 11'd0) - 11'(read_valid);
  end

  // Three words carry two pairs: bytes 0-5 and 6-11, little-endian.
  always_comb begin
    unpack_pair   = read_valid && (phase != 2'd0);
    unpack_pixels = (phase == 2'd1) ? {read_data[15:0], held_word}
                                    : {read_data, held_word[31:16]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= '0;
      held_word     <= '0;
      column        <= '0;
      pairs_written <= '0;
    end else if (state == MARKER) begin
      phase         <= '0;
      column        <= '0;
      pairs_written <= '0;
    end else if (read_valid) begin
      held_word <= read_data;
      phase     <= (phase == 2'd2) ? 2'd0 : phase + 1'b1;
      if (unpack_pair) begin
        pairs_written <= pairs_written + 1'b1;
        column        <= (column == pairs_per_line - 1'b1) ? 10'd0 : column + 1'b1;
      end
    end
  end

  // marker, then tagged pairs
  always_comb begin
    pair_push = 1'b0;
    pair_word = '0;
    if (state == MARKER && room) begin
      pair_push        = 1'b1;
      pair_word.vsync  = 1'b1;
      pair_word.pixel0 = {3'd0, pairs_per_line, height};
    end else if (unpack_pair) begin
      pair_push        = 1'b1;
      pair_word.pixel0 = unpack_pixels[23:0];
      pair_word.pixel1 = unpack_pixels[47:24];
      pair_word.sof    = (pairs_written == 0);
      pair_word.eol    = (column == pairs_per_line - 1'b1);
    end
  end

endmodule
