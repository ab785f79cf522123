// Single-clock SRAM for the ECP5, one read and one write port

module sram_1r1w #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 512,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [WIDTH-1:0]     wr_data,
  input  logic                 rd_en,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic [WIDTH-1:0]     rd_data
);

  // Memories of 32 words or fewer go to LUT RAM, so small FIFOs do not take a DP16KD each.
  // No read-during-write logic is built, because the design never reads the word being written.
  if (DEPTH <= 32) begin : g_distributed
    (* ram_style = "distributed", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk) begin
      if (wr_en)
        memory[wr_addr] <= wr_data;
    end

    always_ff @(posedge clk) begin
      if (rd_en)
        rd_data <= memory[rd_addr];
    end
  end else begin : g_block
    (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk) begin
      if (wr_en)
        memory[wr_addr] <= wr_data;
    end

    always_ff @(posedge clk) begin
      if (rd_en)
        rd_data <= memory[rd_addr];
    end
  end

`ifndef SYNTHESIS
  // Flag a read of the word being written, because block RAM returns undefined data for it.
  always_ff @(posedge clk) begin
    if (wr_en && rd_en && wr_addr == rd_addr)
      $error("%m: read and write of address %0d in one cycle", rd_addr);
  end
`endif

endmodule
