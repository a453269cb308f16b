// Widely linear filter
//
// Every tap feeds its x12 and q12 sample through a 2x2 real matrix of active entries, which takes
// 8M multipliers. The products are registered, rounded to Q.15, summed per tap, across tap pairs and
// in total over three adder stages, and the DC term is added as 2*c on the way out to the saturator.
// Entry k of pair p (p = 2m for x of tap m, 2m+1 for q) sits at bits (4p+k)*12, k = 0 to 3 being
// e11, e12, e21 and e22.
module filter #(
  parameter M = 2
) (
  input  wire               clk,
  input  wire               reset,

  input  wire               in_valid,
  input  wire [M*12-1:0]    tap_x_re,
  input  wire [M*12-1:0]    tap_x_im,
  input  wire [M*12-1:0]    tap_q_re,
  input  wire [M*12-1:0]    tap_q_im,

  input  wire [M*96-1:0]    entries,
  input  wire signed [15:0] dc_re,
  input  wire signed [15:0] dc_im,

  output wire               out_valid,
  output wire signed [22:0] sum_re,
  output wire signed [22:0] sum_im
);

  localparam PAIRS = (M + 1) / 2;

  // valid pipeline: products, rounding, tap sums, pair sums, total
  reg [4:0] valid_stage;

  always @(posedge clk) begin
    if (reset) begin
      valid_stage <= 5'd0;
    end else begin
      valid_stage <= {valid_stage[3:0], in_valid};
    end
  end

  assign out_valid = valid_stage[4];

  wire signed [20:0] tap_sum_re [0:M-1];
  wire signed [20:0] tap_sum_im [0:M-1];

  genvar tap;
  generate
    for (tap = 0; tap < M; tap = tap + 1) begin : g_tap
      wire signed [11:0] x_re = tap_x_re[tap*12 +: 12];
      wire signed [11:0] x_im = tap_x_im[tap*12 +: 12];
      wire signed [11:0] q_re = tap_q_re[tap*12 +: 12];
      wire signed [11:0] q_im = tap_q_im[tap*12 +: 12];

      wire signed [11:0] x_e11 = entries[(8*tap + 0)*12 +: 12];
      wire signed [11:0] x_e12 = entries[(8*tap + 1)*12 +: 12];
      wire signed [11:0] x_e21 = entries[(8*tap + 2)*12 +: 12];
      wire signed [11:0] x_e22 = entries[(8*tap + 3)*12 +: 12];
      wire signed [11:0] q_e11 = entries[(8*tap + 4)*12 +: 12];
      wire signed [11:0] q_e12 = entries[(8*tap + 5)*12 +: 12];
      wire signed [11:0] q_e21 = entries[(8*tap + 6)*12 +: 12];
      wire signed [11:0] q_e22 = entries[(8*tap + 7)*12 +: 12];

      // multiply
      reg signed [23:0] x_product_11;
      reg signed [23:0] x_product_12;
      reg signed [23:0] x_product_21;
      reg signed [23:0] x_product_22;
      reg signed [23:0] q_product_11;
      reg signed [23:0] q_product_12;
      reg signed [23:0] q_product_21;
      reg signed [23:0] q_product_22;

      always @(posedge clk) begin
        x_product_11 <= x_e11 * x_re;
        x_product_12 <= x_e12 * x_im;
        x_product_21 <= x_e21 * x_re;
        x_product_22 <= x_e22 * x_im;
        q_product_11 <= q_e11 * q_re;
        q_product_12 <= q_e12 * q_im;
        q_product_21 <= q_e21 * q_re;
        q_product_22 <= q_e22 * q_im;
      end

      // round to Q.15: shift 6 on x, 5 on q
      wire signed [23:0] x_biased_11 = x_product_11 + 24'd32 - {23'd0, x_product_11[23]};
      wire signed [23:0] x_biased_12 = x_product_12 + 24'd32 - {23'd0, x_product_12[23]};
      wire signed [23:0] x_biased_21 = x_product_21 + 24'd32 - {23'd0, x_product_21[23]};
      wire signed [23:0] x_biased_22 = x_product_22 + 24'd32 - {23'd0, x_product_22[23]};
      wire signed [23:0] q_biased_11 = q_product_11 + 24'd16 - {23'd0, q_product_11[23]};
      wire signed [23:0] q_biased_12 = q_product_12 + 24'd16 - {23'd0, q_product_12[23]};
      wire signed [23:0] q_biased_21 = q_product_21 + 24'd16 - {23'd0, q_product_21[23]};
      wire signed [23:0] q_biased_22 = q_product_22 + 24'd16 - {23'd0, q_product_22[23]};

      reg signed [17:0] x_rounded_11;
      reg signed [17:0] x_rounded_12;
      reg signed [17:0] x_rounded_21;
      reg signed [17:0] x_rounded_22;
      reg signed [18:0] q_rounded_11;
      reg signed [18:0] q_rounded_12;
      reg signed [18:0] q_rounded_21;
      reg signed [18:0] q_rounded_22;

      always @(posedge clk) begin
        x_rounded_11 <= x_biased_11[23:6];
        x_rounded_12 <= x_biased_12[23:6];
        x_rounded_21 <= x_biased_21[23:6];
        x_rounded_22 <= x_biased_22[23:6];
        q_rounded_11 <= q_biased_11[23:5];
        q_rounded_12 <= q_biased_12[23:5];
        q_rounded_21 <= q_biased_21[23:5];
        q_rounded_22 <= q_biased_22[23:5];
      end

      // tap sum
      reg signed [20:0] sum_re_q;
      reg signed [20:0] sum_im_q;

      always @(posedge clk) begin
        sum_re_q <= {{3{x_rounded_11[17]}}, x_rounded_11} + {{3{x_rounded_12[17]}}, x_rounded_12}
                  + {{2{q_rounded_11[18]}}, q_rounded_11} + {{2{q_rounded_12[18]}}, q_rounded_12};
        sum_im_q <= {{3{x_rounded_21[17]}}, x_rounded_21} + {{3{x_rounded_22[17]}}, x_rounded_22}
                  + {{2{q_rounded_21[18]}}, q_rounded_21} + {{2{q_rounded_22[18]}}, q_rounded_22};
      end

      assign tap_sum_re[tap] = sum_re_q;
      assign tap_sum_im[tap] = sum_im_q;
    end
  endgenerate

  // pair sums
  wire signed [21:0] pair_sum_re [0:PAIRS-1];
  wire signed [21:0] pair_sum_im [0:PAIRS-1];

  genvar pair;
  generate
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair
      reg signed [21:0] sum_re_q;
      reg signed [21:0] sum_im_q;

      if (2*pair + 1 < M) begin : g_two
        always @(posedge clk) begin
          sum_re_q <= tap_sum_re[2*pair] + tap_sum_re[2*pair + 1];
          sum_im_q <= tap_sum_im[2*pair] + tap_sum_im[2*pair + 1];
        end
      end else begin : g_one
        always @(posedge clk) begin
          sum_re_q <= {tap_sum_re[2*pair][20], tap_sum_re[2*pair]};
          sum_im_q <= {tap_sum_im[2*pair][20], tap_sum_im[2*pair]};
        end
      end

      assign pair_sum_re[pair] = sum_re_q;
      assign pair_sum_im[pair] = sum_im_q;
    end
  endgenerate

  // total
  reg signed [22:0] total_re;
  reg signed [22:0] total_im;
  reg signed [22:0] total_re_next;
  reg signed [22:0] total_im_next;
  integer index;

  always @(*) begin
    total_re_next = 23'sd0;
    total_im_next = 23'sd0;
    for (index = 0; index < PAIRS; index = index + 1) begin
      total_re_next = total_re_next + pair_sum_re[index];
      total_im_next = total_im_next + pair_sum_im[index];
    end
  end

  always @(posedge clk) begin
    total_re <= total_re_next;
    total_im <= total_im_next;
  end

  // DC term, 2*c in Q.15
  wire signed [22:0] dc_re_twice = {{6{dc_re[15]}}, dc_re, 1'b0};
  wire signed [22:0] dc_im_twice = {{6{dc_im[15]}}, dc_im, 1'b0};

  assign sum_re = total_re + dc_re_twice;
  assign sum_im = total_im + dc_im_twice;

endmodule
