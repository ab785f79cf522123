// Client reset hand-off

// The client reset is also state of the hand-off, by design.
/* verilator lint_off SYNCASYNCNET */
module client_reset (
  input  logic clk,
  input  logic domain_rst_n,
  input  logic hold_n,
  output logic client_enable,
  output logic client_rst_n
);

  logic hold_released;
  logic allowed;
  logic releasing;

  // catch a hold of any length, then take it onto this clock
  reset_sync u_hold (.clk, .rst_in_n(domain_rst_n & hold_n), .rst_out_n(hold_released));
  sync_bits  u_sync (.clk, .rst_n(domain_rst_n), .d(hold_released), .q(allowed));

  // Drop the enable a cycle before the reset asserts and raise it a cycle after the release,
  // so logic that the client reset does not reach never samples an output that it changes.
  // Every drop of the enable is followed by a reset, so a short hold also resets the client.
  always_ff @(posedge clk or negedge domain_rst_n) begin
    if (!domain_rst_n) begin
      client_enable <= 1'b0;
      client_rst_n  <= 1'b0;
      releasing     <= 1'b0;
    end else begin
      client_enable <= allowed && client_rst_n && (client_enable || releasing);
      client_rst_n  <= client_enable || (allowed && (!client_rst_n || releasing));
      releasing     <= allowed && !client_rst_n;
    end
  end

endmodule
/* verilator lint_on SYNCASYNCNET */
