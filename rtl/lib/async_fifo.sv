// Asynchronous FIFO with Gray pointers and show-ahead read

// The resets also feed the other side's synchronizers as data, by design.
/* verilator lint_off SYNCASYNCNET */
module async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_count,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty,
  output logic [DEPTH_LOG2:0]   rd_count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // Each side resets itself at once and follows a reset of the other side
  // synchronously, so no flop of the other domain is cleared in mid-cycle.
  // The pointer synchronizers and their decode stage are longer than the reset
  // synchronizers, so the clear always arrives before the reset pointer value.
  // A domain reset must last at least four cycles of the other side's clock.
  logic wr_own_rst_n;
  logic rd_own_rst_n;
  logic rd_reset_at_wr_n;
  logic wr_reset_at_rd_n;

  reset_sync u_wr_reset (.clk(wr_clk), .rst_in_n(wr_rst_n), .rst_out_n(wr_own_rst_n));
  reset_sync u_rd_reset (.clk(rd_clk), .rst_in_n(rd_rst_n), .rst_out_n(rd_own_rst_n));

  sync_bits u_rd_reset_sync (.clk(wr_clk), .rst_n(wr_own_rst_n), .d(rd_rst_n), .q(rd_reset_at_wr_n));
  sync_bits u_wr_reset_sync (.clk(rd_clk), .rst_n(rd_own_rst_n), .d(wr_rst_n), .q(wr_reset_at_rd_n));

  // pointers of both sides
  pointer_t wr_pointer;
  pointer_t rd_pointer;
  pointer_t rd_pointer_gray;
  pointer_t wr_pointer_gray;
  pointer_t rd_pointer_gray_synced;
  pointer_t rd_pointer_at_wr;
  logic     wr_accept;

  // Convert the synchronized pointer in a register stage of its own, which only delays the
  // full flag and keeps the Gray decode off the write path.
  always_ff @(posedge wr_clk or negedge wr_own_rst_n) begin
    if (!wr_own_rst_n)
      rd_pointer_at_wr <= '0;
    else if (!rd_reset_at_wr_n)
      rd_pointer_at_wr <= '0;
    else
      rd_pointer_at_wr <= from_gray(rd_pointer_gray_synced);
  end

  assign wr_count         = wr_pointer - rd_pointer_at_wr;
  assign wr_full          = !rd_reset_at_wr_n || (wr_count == pointer_t'(DEPTH));
  assign wr_accept        = wr_en && !wr_full;

  always_ff @(posedge wr_clk or negedge wr_own_rst_n) begin
    if (!wr_own_rst_n) begin
      wr_pointer      <= '0;
      wr_pointer_gray <= '0;
    end else if (!rd_reset_at_wr_n) begin
      wr_pointer      <= '0;
      wr_pointer_gray <= '0;
    end else if (wr_accept) begin
      wr_pointer      <= wr_pointer + 1'b1;
      wr_pointer_gray <= to_gray(wr_pointer + 1'b1);
    end
  end

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(3)) u_rd_pointer_sync (
    .clk(wr_clk), .rst_n(wr_own_rst_n), .d(rd_pointer_gray), .q(rd_pointer_gray_synced)
  );

  // read side
  pointer_t wr_pointer_gray_synced;
  pointer_t wr_pointer_at_rd;
  logic     memory_empty;
  logic     memory_read;
  logic     output_valid;

  // convert the synchronized pointer in its own stage
  always_ff @(posedge rd_clk or negedge rd_own_rst_n) begin
    if (!rd_own_rst_n)
      wr_pointer_at_rd <= '0;
    else if (!wr_reset_at_rd_n)
      wr_pointer_at_rd <= '0;
    else
      wr_pointer_at_rd <= from_gray(wr_pointer_gray_synced);
  end

  assign memory_empty     = (wr_pointer_at_rd == rd_pointer);
  assign memory_read      = wr_reset_at_rd_n && !memory_empty && (!output_valid || rd_en);
  assign rd_empty         = !output_valid;
  assign rd_count         = (wr_pointer_at_rd - rd_pointer) + pointer_t'(output_valid);

  always_ff @(posedge rd_clk or negedge rd_own_rst_n) begin
    if (!rd_own_rst_n) begin
      rd_pointer      <= '0;
      rd_pointer_gray <= '0;
      output_valid    <= 1'b0;
    end else if (!wr_reset_at_rd_n) begin
      rd_pointer      <= '0;
      rd_pointer_gray <= '0;
      output_valid    <= 1'b0;
    end else begin
      if (memory_read) begin
        rd_pointer      <= rd_pointer + 1'b1;
        rd_pointer_gray <= to_gray(rd_pointer + 1'b1);
        output_valid    <= 1'b1;
      end else if (rd_en) begin
        output_valid    <= 1'b0;
      end
    end
  end

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(3)) u_wr_pointer_sync (
    .clk(rd_clk), .rst_n(rd_own_rst_n), .d(wr_pointer_gray), .q(wr_pointer_gray_synced)
  );

  // storage
  sram_2c #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_memory (
    .wr_clk (wr_clk),
    .wr_en  (wr_accept),
    .wr_addr(wr_pointer[DEPTH_LOG2-1:0]),
    .wr_data(wr_data),
    .rd_clk (rd_clk),
    .rd_en  (memory_read),
    .rd_addr(rd_pointer[DEPTH_LOG2-1:0]),
    .rd_data(rd_data)
  );

endmodule
/* verilator lint_on SYNCASYNCNET */
