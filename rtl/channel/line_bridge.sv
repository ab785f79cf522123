// Line bridge

module line_bridge
  import tsd_pkg::*;
(
  input  logic         pclk,
  input  logic         wr_rst_n,
  input  logic         write,
  input  bridge_word_t write_word,
  output logic         full,
  input  logic         overflow,
  input  logic         alive,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         read,
  output bridge_word_t word,
  output logic         empty,
  output logic         overflow_synced,
  output logic         alive_synced,
  output logic         writer_reset
);

  logic [9:0] unused_wr_count;
  logic [9:0] unused_rd_count;

  async_fifo #(.WIDTH(BRIDGE_WORD_BITS), .DEPTH_LOG2(9)) u_fifo (
    .wr_clk  (pclk),
    .wr_rst_n(wr_rst_n),
    .wr_en   (write),
    .wr_data (write_word),
    .wr_full (full),
    .wr_count(unused_wr_count),
    .rd_clk  (clk),
    .rd_rst_n(rst_n),
    .rd_en   (read),
    .rd_data (word),
    .rd_empty(empty),
    .rd_count(unused_rd_count)
  );

  // Carry the status and the writer's reset into the core domain. The reset tells the front
  // end at once that the write side restarted, so a frame cut by a camera reset is lost
  // immediately and not only when the next start of frame arrives.
  logic writer_running;

  /* verilator lint_off SYNCASYNCNET */
  sync_bits #(.WIDTH(3)) u_status_sync (
    .clk(clk), .rst_n(rst_n), .d({wr_rst_n, overflow, alive}),
    .q({writer_running, overflow_synced, alive_synced})
  );
  /* verilator lint_on SYNCASYNCNET */

  assign writer_reset = !writer_running;

endmodule
