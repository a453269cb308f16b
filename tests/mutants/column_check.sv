// Bound on the column walker of the estimator's sequencer, attached to est_seq by bind
module column_check #(
  parameter N = 9,
  parameter LIMIT = N,
  parameter FIRST_RESET = 1
) (
  input wire       clk,
  input wire       reset,
  input wire       g_issue,
  input wire [4:0] g_row,
  input wire [4:0] g_column
);

  // cycles since the first, counted to 2
  reg [1:0] elapsed = 2'd0;

  always @(posedge clk) begin
    if (elapsed != 2'd2) begin
      elapsed <= elapsed + 2'd1;
    end
  end

  // The state is arbitrary in the first cycle, so g_column may load any value there. Reset makes the
  // next cycle idle, where nothing reads g_column.
  always @* begin
    if (elapsed == 2'd0 && FIRST_RESET) begin
      first_reset: assume (reset);
    end
    if (elapsed == 2'd1) begin
      first_idle: assert (!g_issue);
    end
    if (elapsed != 2'd0 && g_issue) begin
      issued_entry: assert (g_row <= g_column && g_column <= N - 1);
    end
  end

  // The walker stops on (N, N) for one cycle after the last entry of the triangle, so the bound is N
  // and not N - 1. At N = 13 that leaves bit 4 clear.
  always @* begin
    if (elapsed == 2'd2) begin
      column_bound: assert (g_column <= LIMIT);
    end
  end

endmodule
