// Reset synchronizer and registered reset copy
module reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire reset
);

  reg sync_first;
  reg sync_second;
  reg reset_q;

  always @(posedge clk) begin
    sync_first  <= rst_n;
    sync_second <= sync_first;
    reset_q     <= ~sync_second;
  end

  assign reset = reset_q;

endmodule
