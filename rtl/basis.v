// Basis generator
//
// Each input rail is rounded to x12, then the squared magnitude m2 and the cubic term q12 = x12*m2
// are formed in four stages: round, sum of squares, product, round. The valid bit
// travels with the data, and x12 is delayed to stay aligned with q12.
module basis (
  input  wire               clk,
  input  wire               reset,

  input  wire               in_valid,
  input  wire [31:0]        in_data,

  output wire               out_valid,
  output wire signed [11:0] x12_re,
  output wire signed [11:0] x12_im,
  output wire signed [11:0] q12_re,
  output wire signed [11:0] q12_im
);

  // valid pipeline
  reg [3:0] valid_stage;

  always @(posedge clk) begin
    if (reset) begin
      valid_stage <= 4'd0;
    end else begin
      valid_stage <= {valid_stage[2:0], in_valid};
    end
  end

  assign out_valid = valid_stage[3];

  // stage 1: x12 = sat12(rnd(x, 4))
  wire signed [15:0] x_re = in_data[15:0];
  wire signed [15:0] x_im = in_data[31:16];
  wire signed [16:0] x_re_biased = {x_re[15], x_re} + 17'd8 - {16'd0, x_re[15]};
  wire signed [16:0] x_im_biased = {x_im[15], x_im} + 17'd8 - {16'd0, x_im[15]};
  wire signed [16:0] x_re_rounded = x_re_biased >>> 4;
  wire signed [16:0] x_im_rounded = x_im_biased >>> 4;

  reg signed [11:0] x12_re_1;
  reg signed [11:0] x12_im_1;

  always @(posedge clk) begin
    x12_re_1 <= (x_re_rounded > 17'sd2047) ? 12'sd2047 : x_re_rounded[11:0];
    x12_im_1 <= (x_im_rounded > 17'sd2047) ? 12'sd2047 : x_im_rounded[11:0];
  end

  // stage 2: m2 = rnd(x12r^2 + x12i^2, 11), at most 4096
  wire signed [23:0] square_re = x12_re_1 * x12_re_1;
  wire signed [23:0] square_im = x12_im_1 * x12_im_1;
  wire [23:0] magnitude_sum = square_re + square_im + 24'd1024;

  reg        [12:0] m2_2;
  reg signed [11:0] x12_re_2;
  reg signed [11:0] x12_im_2;

  always @(posedge clk) begin
    m2_2 <= magnitude_sum[23:11];
    x12_re_2 <= x12_re_1;
    x12_im_2 <= x12_im_1;
  end

  // stage 3: x12 * m2
  wire signed [13:0] m2_signed = {1'b0, m2_2};
  wire signed [25:0] cubic_re = x12_re_2 * m2_signed;
  wire signed [25:0] cubic_im = x12_im_2 * m2_signed;

  reg signed [24:0] cubic_re_3;
  reg signed [24:0] cubic_im_3;
  reg signed [11:0] x12_re_3;
  reg signed [11:0] x12_im_3;

  always @(posedge clk) begin
    cubic_re_3 <= cubic_re[24:0];
    cubic_im_3 <= cubic_im[24:0];
    x12_re_3 <= x12_re_2;
    x12_im_3 <= x12_im_2;
  end

  // stage 4: q12 = rnd(x12 * m2, 12), which spans -2048 to 2046 and needs no saturation
  wire signed [24:0] q_re_biased = cubic_re_3 + 25'd2048 - {24'd0, cubic_re_3[24]};
  wire signed [24:0] q_im_biased = cubic_im_3 + 25'd2048 - {24'd0, cubic_im_3[24]};
  wire signed [24:0] q_re_rounded = q_re_biased >>> 12;
  wire signed [24:0] q_im_rounded = q_im_biased >>> 12;

  reg signed [11:0] q12_re_4;
  reg signed [11:0] q12_im_4;
  reg signed [11:0] x12_re_4;
  reg signed [11:0] x12_im_4;

  always @(posedge clk) begin
    q12_re_4 <= q_re_rounded[11:0];
    q12_im_4 <= q_im_rounded[11:0];
    x12_re_4 <= x12_re_3;
    x12_im_4 <= x12_im_3;
  end

  assign x12_re = x12_re_4;
  assign x12_im = x12_im_4;
  assign q12_re = q12_re_4;
  assign q12_im = q12_im_4;

endmodule
