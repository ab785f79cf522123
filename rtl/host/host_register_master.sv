// Host register bus master

module host_register_master
  import host_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  register_request_t  request,
  input  logic               request_empty,
  output logic               request_pop,
  output register_response_t response,
  input  logic               response_full,
  output logic               response_push,

  output logic               psel,
  output logic               penable,
  output logic               pwrite,
  output logic [11:0]        paddr,
  output logic [31:0]        pwdata,
  input  logic [31:0]        prdata,
  input  logic               pready,
  input  logic               pslverr,

  output logic               register_write
);

  logic [7:0] sequence_number;
  logic       transfer_end;

  // Start a transfer only with room for its response, so the response is never held back.
  assign request_pop  = !request_empty && !response_full && !psel;
  assign transfer_end = psel && penable && pready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psel            <= 1'b0;
      penable         <= 1'b0;
      pwrite          <= 1'b0;
      paddr           <= '0;
      pwdata          <= '0;
      sequence_number <= '0;
    end else if (request_pop) begin
      psel            <= 1'b1;
      pwrite          <= request.write;
      paddr           <= request.address;
      pwdata          <= request.data;
      sequence_number <= request.sequence_number;
    end else if (psel && !penable) begin
      penable <= 1'b1;
    end else if (transfer_end) begin
      psel    <= 1'b0;
      penable <= 1'b0;
    end
  end

  // response capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_push  <= 1'b0;
      response       <= '0;
      register_write <= 1'b0;
    end else begin
      response_push  <= transfer_end;
      register_write <= transfer_end && pwrite;
      if (transfer_end) begin
        response.error           <= pslverr;
        response.data            <= pwrite ? '0 : prdata;
        response.sequence_number <= sequence_number;
      end
    end
  end

endmodule
