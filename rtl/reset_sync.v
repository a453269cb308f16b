// Reset synchronizer and registered reset copy
module reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire reset,
  output wire ready
);

  reg sync_first;
  reg sync_second;
  reg reset_q;
  reg ready_q;

  always @(posedge clk) begin
    sync_first  <= rst_n;
    sync_second <= sync_first;
    reset_q     <= ~sync_second;
    ready_q     <= sync_second;
  end

  // Ready is a register of its own, the complement of reset_q, so the port comes straight from a flop.
  assign reset = reset_q;
  assign ready = ready_q;

endmodule
