// Tap delay line of x12 and q12
//
// Tap 0 is the basis output itself, and taps 1 to M-1 hold the samples that left it before. Only
// valid samples advance the line. The history is cleared in reset, so the first outputs after
// reset see silence in the older taps instead of whatever the line held before.
module taps #(
  parameter M = 2
) (
  input  wire            clk,
  input  wire            reset,

  input  wire            in_valid,
  input  wire [11:0]     x12_re,
  input  wire [11:0]     x12_im,
  input  wire [11:0]     q12_re,
  input  wire [11:0]     q12_im,

  output wire            out_valid,
  output wire [M*12-1:0] tap_x_re,
  output wire [M*12-1:0] tap_x_im,
  output wire [M*12-1:0] tap_q_re,
  output wire [M*12-1:0] tap_q_im
);

  reg [11:0] history_x_re [1:M-1];
  reg [11:0] history_x_im [1:M-1];
  reg [11:0] history_q_re [1:M-1];
  reg [11:0] history_q_im [1:M-1];

  assign out_valid = in_valid;

  assign tap_x_re[11:0] = x12_re;
  assign tap_x_im[11:0] = x12_im;
  assign tap_q_re[11:0] = q12_re;
  assign tap_q_im[11:0] = q12_im;

  genvar tap;
  generate
    for (tap = 1; tap < M; tap = tap + 1) begin : g_tap
      always @(posedge clk) begin
        if (reset) begin
          history_x_re[tap] <= 12'd0;
          history_x_im[tap] <= 12'd0;
          history_q_re[tap] <= 12'd0;
          history_q_im[tap] <= 12'd0;
        end else if (in_valid) begin
          history_x_re[tap] <= tap_x_re[(tap-1)*12 +: 12];
          history_x_im[tap] <= tap_x_im[(tap-1)*12 +: 12];
          history_q_re[tap] <= tap_q_re[(tap-1)*12 +: 12];
          history_q_im[tap] <= tap_q_im[(tap-1)*12 +: 12];
        end
      end

      assign tap_x_re[tap*12 +: 12] = history_x_re[tap];
      assign tap_x_im[tap*12 +: 12] = history_x_im[tap];
      assign tap_q_re[tap*12 +: 12] = history_q_re[tap];
      assign tap_q_im[tap*12 +: 12] = history_q_im[tap];
    end
  endgenerate

endmodule
