// Integrated clock gate with test enable
module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire reset,
  input  wire test_enable,
  output wire gated_clk
);

  // The local reset opens the gate, so gated registers always see the synchronous reset.
  wire open_gate = enable | reset;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
