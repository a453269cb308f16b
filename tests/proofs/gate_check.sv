// Edges of the macro clock gate against its clock, enable and test input
module gate_check (
  input wire clk,
  input wire enable,
  input wire test_enable
);

  wire gated_clk;

  macro_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // previous step
  reg started = 1'b0;
  reg clk_before;
  reg gated_before;
  reg open_before;

  always @($global_clock) begin
    started      <= 1'b1;
    clk_before   <= clk;
    gated_before <= gated_clk;
    open_before  <= enable | test_enable;
  end

  // A step with clk low is the last of the low phase when clk is high in the next, so open_before at
  // a rising step is the enable the latch held at the edge.
  wire clk_rose   = started && !clk_before && clk;
  wire gated_rose = started && !gated_before && gated_clk;

  always @* begin
    low_with_clk: assert (clk || !gated_clk);
    if (started) begin
      edge_passed: assert (gated_rose == (clk_rose && open_before));
      rise_with_clk: assert (!gated_rose || clk_rose);
      high_held: assert (!(clk_before && clk) || gated_clk == gated_before);
    end
  end

endmodule
