// Memory and read port of a macro model over an edge with ce_in low, attached to the model by bind
module macro_hold_check #(
  parameter WIDTH = 28,
  parameter DEPTH = 64
) (
  input wire             clk,
  input wire             ce_in,
  input wire [WIDTH-1:0] rd_out,
  input wire [WIDTH-1:0] memory [0:DEPTH-1]
);

  // The sby script drives this undriven net with a constant of any value, which selects one word
  // for the whole trace. Slang has no $anyconst.
  wire [$clog2(DEPTH)-1:0] watch;

  // previous edge
  reg             started = 1'b0;
  reg             ce_before;
  reg [WIDTH-1:0] read_before;
  reg [WIDTH-1:0] word_before;

  always @(posedge clk) begin
    started     <= 1'b1;
    ce_before   <= ce_in;
    read_before <= rd_out;
    word_before <= memory[watch];
  end

  always @* begin
    if (started && !ce_before) begin
      read_held: assert (rd_out == read_before);
      word_held: assert (memory[watch] == word_before);
    end
  end

endmodule
