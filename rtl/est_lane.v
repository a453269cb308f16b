// Complex multiply-accumulate lane of the estimator
// Each cycle the lane takes a 28-bit complex operand a and an 18-bit complex operand b, either of
// them conjugated and the product optionally negated, and adds the product into its 48-bit
// accumulator or onto a base value (a file entry, a shifted weight or covariance entry with its
// rounding constant, a rounding constant alone). The stages are operand, partial products in two
// 9-bit slices of b, complex sum, accumulate, and the rounding of the result for its destination,
// with one more stage for the covariance write-back. ROLE 0 is the row lane, which rounds g; ROLE 1
// is the scatter lane, which also merges the other lane's accumulator and rounds d and the error.
module est_lane #(
  parameter ROLE = 0
) (
  input  wire        clk,
  input  wire        flush,

  // operation
  input  wire        op_valid,
  input  wire [27:0] operand_a_re,
  input  wire [27:0] operand_a_im,
  input  wire [17:0] operand_b_re,
  input  wire [17:0] operand_b_im,
  input  wire        conj_a,
  input  wire        conj_b,
  input  wire        negate,
  input  wire [2:0]  base_mode,
  input  wire [2:0]  post_mode,
  input  wire [4:0]  tag,
  input  wire        diagonal,
  input  wire        scatter,

  // accumulate stage
  output wire [4:0]  base_tag,
  input  wire [47:0] file_re,
  input  wire [47:0] file_im,
  input  wire [27:0] weight_re,
  input  wire [27:0] weight_im,
  input  wire [27:0] cov_re,
  input  wire [27:0] cov_im,
  input  wire [15:0] sample_re,
  input  wire [15:0] sample_im,
  input  wire [47:0] other_re,
  input  wire [47:0] other_im,
  input  wire [4:0]  round_position,
  input  wire [17:0] lambda_int,
  input  wire [3:0]  lambda_shift,

  output wire        scatter_valid,
  output wire [4:0]  scatter_tag,
  output wire [47:0] scatter_re,
  output wire [47:0] scatter_im,

  output reg  [47:0] acc_re,
  output reg  [47:0] acc_im,

  // results of the accumulate stage
  output reg         result_valid,
  output reg  [2:0]  result_mode,
  output reg  [4:0]  result_tag,
  output wire [27:0] rounded_re,
  output wire [27:0] rounded_im,
  output wire [31:0] denominator,
  output wire [17:0] short_re,
  output wire [17:0] short_im,
  output wire [27:0] weight_new_re,
  output wire [27:0] weight_new_im,

  // covariance write-back
  output reg         cov_valid,
  output wire [27:0] cov_new_re,
  output wire [27:0] cov_new_im,
  output wire        cov_saturated
);

  localparam BASE_ZERO     = 3'd0;
  localparam BASE_ACC      = 3'd1;
  localparam BASE_FILE     = 3'd2;
  localparam BASE_WEIGHT   = 3'd3;
  localparam BASE_COV      = 3'd4;
  localparam BASE_BIAS     = 3'd5;
  localparam BASE_SAMPLE   = 3'd6;
  localparam BASE_MERGE    = 3'd7;

  localparam POST_COVARIANCE = 3'd6;

  // g is rounded by 18 bits on the row lane, d and the error by 16 on the scatter lane
  localparam ROUND_SHIFT = (ROLE == 0) ? 18 : 16;

  // operand stage
  reg        valid_1;
  reg [27:0] a_re_1;
  reg [27:0] a_im_1;
  reg [17:0] b_re_1;
  reg [17:0] b_im_1;
  reg        negate_rr_1;
  reg        negate_ii_1;
  reg        negate_ri_1;
  reg        negate_ir_1;
  reg [2:0]  base_1;
  reg [2:0]  post_1;
  reg [4:0]  tag_1;
  reg        diagonal_1;
  reg        scatter_1;

  always @(posedge clk) begin
    if (flush) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= op_valid;
    end
  end

  // re = ar*br - ai*bi, im = ar*bi + ai*br, with conjugates folded into the signs
  always @(posedge clk) begin
    a_re_1 <= operand_a_re;
    a_im_1 <= operand_a_im;
    b_re_1 <= operand_b_re;
    b_im_1 <= operand_b_im;
    negate_rr_1 <= negate;
    negate_ii_1 <= ~(conj_a ^ conj_b) ^ negate;
    negate_ri_1 <= conj_b ^ negate;
    negate_ir_1 <= conj_a ^ negate;
    base_1 <= base_mode;
    post_1 <= post_mode;
    tag_1 <= tag;
    diagonal_1 <= diagonal;
    scatter_1 <= scatter;
  end

  // partial products, b split into a low unsigned and a high signed 9-bit slice
  wire signed [27:0] ar = a_re_1;
  wire signed [27:0] ai = a_im_1;
  wire signed [9:0]  br_low = {1'b0, b_re_1[8:0]};
  wire signed [9:0]  bi_low = {1'b0, b_im_1[8:0]};
  wire signed [8:0]  br_high = b_re_1[17:9];
  wire signed [8:0]  bi_high = b_im_1[17:9];

  wire signed [37:0] rr_low_full = ar * br_low;
  wire signed [37:0] ii_low_full = ai * bi_low;
  wire signed [37:0] ri_low_full = ar * bi_low;
  wire signed [37:0] ir_low_full = ai * br_low;
  wire signed [36:0] rr_high_full = ar * br_high;
  wire signed [36:0] ii_high_full = ai * bi_high;
  wire signed [36:0] ri_high_full = ar * bi_high;
  wire signed [36:0] ir_high_full = ai * br_high;

  reg        valid_2;
  reg [36:0] rr_low_2;
  reg [36:0] ii_low_2;
  reg [36:0] ri_low_2;
  reg [36:0] ir_low_2;
  reg [36:0] rr_high_2;
  reg [36:0] ii_high_2;
  reg [36:0] ri_high_2;
  reg [36:0] ir_high_2;
  reg        negate_rr_2;
  reg        negate_ii_2;
  reg        negate_ri_2;
  reg        negate_ir_2;
  reg [2:0]  base_2;
  reg [2:0]  post_2;
  reg [4:0]  tag_2;
  reg        diagonal_2;
  reg        scatter_2;

  always @(posedge clk) begin
    if (flush) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always @(posedge clk) begin
    rr_low_2 <= rr_low_full[36:0];
    ii_low_2 <= ii_low_full[36:0];
    ri_low_2 <= ri_low_full[36:0];
    ir_low_2 <= ir_low_full[36:0];
    rr_high_2 <= rr_high_full;
    ii_high_2 <= ii_high_full;
    ri_high_2 <= ri_high_full;
    ir_high_2 <= ir_high_full;
    negate_rr_2 <= negate_rr_1;
    negate_ii_2 <= negate_ii_1;
    negate_ri_2 <= negate_ri_1;
    negate_ir_2 <= negate_ir_1;
    base_2 <= base_1;
    post_2 <= post_1;
    tag_2 <= tag_1;
    diagonal_2 <= diagonal_1;
    scatter_2 <= scatter_1;
  end

  // complex sum; a negated product is its inverted slices plus 2
  function [47:0] slice_sum;
    input [36:0] high;
    input [36:0] low;
    input        invert;
    reg   [47:0] high_term;
    reg   [47:0] low_term;
    begin
      high_term = {{2{high[36]}}, high, 9'd0};
      low_term = {{11{low[36]}}, low};
      slice_sum = (high_term ^ {48{invert}}) + (low_term ^ {48{invert}});
    end
  endfunction

  wire [47:0] sum_re_next = slice_sum(rr_high_2, rr_low_2, negate_rr_2)
                          + slice_sum(ii_high_2, ii_low_2, negate_ii_2)
                          + {46'd0, negate_rr_2, 1'b0} + {46'd0, negate_ii_2, 1'b0};
  wire [47:0] sum_im_next = slice_sum(ri_high_2, ri_low_2, negate_ri_2)
                          + slice_sum(ir_high_2, ir_low_2, negate_ir_2)
                          + {46'd0, negate_ri_2, 1'b0} + {46'd0, negate_ir_2, 1'b0};

  reg        valid_3;
  reg [47:0] sum_re;
  reg [47:0] sum_im;
  reg [2:0]  base_3;
  reg [2:0]  post_3;
  reg [4:0]  tag_3;
  reg        diagonal_3;
  reg        scatter_3;

  always @(posedge clk) begin
    if (flush) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always @(posedge clk) begin
    sum_re <= sum_re_next;
    sum_im <= sum_im_next;
    base_3 <= base_2;
    post_3 <= post_2;
    tag_3 <= tag_2;
    diagonal_3 <= diagonal_2;
    scatter_3 <= scatter_2;
  end

  // accumulate
  assign base_tag = tag_3;

  // rounding constant 2^position, less one for a negative value
  function [47:0] bias;
    input [4:0] position;
    input       below_zero;
    integer     bit_index;
    begin
      for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1) begin
        bias[bit_index] = below_zero ? (bit_index < {27'd0, position}) : (bit_index == {27'd0, position});
      end
    end
  endfunction

  function [47:0] base_value;
    input [2:0]  mode;
    input [47:0] accumulator;
    input [47:0] file_value;
    input [27:0] weight_value;
    input [27:0] cov_value;
    input [15:0] sample_value;
    input [4:0]  position;
    input        below_zero;
    begin
      case (mode)
        BASE_ACC:    base_value = accumulator;
        BASE_FILE:   base_value = file_value;
        BASE_WEIGHT: base_value = {{4{weight_value[27]}}, weight_value, below_zero ? 16'h7fff : 16'h8000};
        BASE_COV:    base_value = {{6{cov_value[27]}}, cov_value, below_zero ? 14'h1fff : 14'h2000};
        BASE_BIAS:   base_value = bias(position, below_zero);
        BASE_SAMPLE: base_value = (ROLE == 0) ? {{7{sample_value[15]}}, sample_value, 25'd0} : 48'd0;
        BASE_MERGE:  base_value = accumulator;
        default:     base_value = 48'd0;
      endcase
    end
  endfunction

  wire merge = (ROLE == 1) && (base_3 == BASE_MERGE);

  wire [47:0] base_re = base_value(base_3, acc_re, file_re, weight_re, cov_re, sample_re,
                                   round_position, sum_re[47]);
  wire [47:0] base_im = base_value(base_3, acc_im, file_im, weight_im, cov_im, sample_im,
                                   round_position, sum_im[47]);

  wire [47:0] acc_re_next = base_re + (merge ? other_re : sum_re);
  wire [47:0] acc_im_next = base_im + (merge ? other_im : sum_im);

  assign scatter_valid = (ROLE == 1) && valid_3 && scatter_3;
  assign scatter_tag = tag_3;
  assign scatter_re = acc_re_next;
  assign scatter_im = acc_im_next;

  reg diagonal_4;

  always @(posedge clk) begin
    if (flush) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_3;
    end
  end

  always @(posedge clk) begin
    if (valid_3) begin
      acc_re <= acc_re_next;
      acc_im <= acc_im_next;
    end
  end

  always @(posedge clk) begin
    result_mode <= post_3;
    result_tag <= tag_3;
    diagonal_4 <= diagonal_3;
  end

  // rounding of a sum: sat28(rnd(acc, ROUND_SHIFT))
  function [27:0] round_sum;
    input [47:0] value;
    reg   [48:0] biased;
    reg   [48:0] shifted;
    begin
      biased = {value[47], value} + (49'd1 << (ROUND_SHIFT - 1)) - {48'd0, value[47]};
      shifted = $signed(biased) >>> ROUND_SHIFT;
      if (shifted[48:27] != {22{shifted[27]}}) begin
        round_sum = shifted[48] ? 28'h8000000 : 28'h7ffffff;
      end else begin
        round_sum = shifted[27:0];
      end
    end
  endfunction

  assign rounded_re = round_sum(acc_re);
  assign rounded_im = round_sum(acc_im);

  // d = sat32(lambda + rnd(acc, 16)), the lambda term added as a multiple of 2^16
  wire [49:0] denominator_biased = {{2{acc_re[47]}}, acc_re} + {16'd0, lambda_int, 16'h8000}
                                   - {49'd0, acc_re[47]};
  wire [49:0] denominator_shifted = $signed(denominator_biased) >>> 16;

  assign denominator = (denominator_shifted[49:31] != {19{denominator_shifted[31]}})
                       ? (denominator_shifted[49] ? 32'h80000000 : 32'h7fffffff)
                       : denominator_shifted[31:0];

  // gain and shadow increment: sat18(acc >> (position + 1)), rounding constant added before
  function [17:0] round_short;
    input [47:0] value;
    input [4:0]  position;
    reg   [47:0] shifted;
    begin
      shifted = $signed(value) >>> (position + 6'd1);
      if (shifted[47:17] != {31{shifted[17]}}) begin
        round_short = shifted[47] ? 18'h20000 : 18'h1ffff;
      end else begin
        round_short = shifted[17:0];
      end
    end
  endfunction

  assign short_re = round_short(acc_re, round_position);
  assign short_im = round_short(acc_im, round_position);

  // weight: sat28(acc >> 16), the old weight and rounding constant added before
  function [27:0] round_weight;
    input [47:0] value;
    begin
      if (value[47:43] != {5{value[43]}}) begin
        round_weight = value[47] ? 28'h8000000 : 28'h7ffffff;
      end else begin
        round_weight = value[43:16];
      end
    end
  endfunction

  assign weight_new_re = round_weight(acc_re);
  assign weight_new_im = round_weight(acc_im);

  // covariance write-back: with t = acc >> 14, P' = sat28((t*2^L + t + 2^(L-1) - (t < 0)) >> L)
  function [46:0] scaled_sum;
    input [47:0] value;
    input [3:0]  shift;
    reg   [46:0] t;
    reg   [46:0] high;
    reg          below_zero;
    begin
      t = {{13{value[47]}}, value[47:14]};
      below_zero = value[47];
      case (shift)
        4'd8:    high = {t[38:0], below_zero ? 8'h7f : 8'h80};
        4'd9:    high = {t[37:0], below_zero ? 9'h0ff : 9'h100};
        4'd10:   high = {t[36:0], below_zero ? 10'h1ff : 10'h200};
        4'd11:   high = {t[35:0], below_zero ? 11'h3ff : 11'h400};
        default: high = {t[34:0], below_zero ? 12'h7ff : 12'h800};
      endcase
      scaled_sum = high + t;
    end
  endfunction

  reg [46:0] scaled_re;
  reg [46:0] scaled_im;
  reg        diagonal_5;

  always @(posedge clk) begin
    if (flush) begin
      cov_valid <= 1'b0;
    end else begin
      cov_valid <= result_valid && (result_mode == POST_COVARIANCE);
    end
  end

  always @(posedge clk) begin
    scaled_re <= scaled_sum(acc_re, lambda_shift);
    scaled_im <= scaled_sum(acc_im, lambda_shift);
    diagonal_5 <= diagonal_4;
  end

  function [28:0] saturate_scaled;
    input [46:0] value;
    input [3:0]  shift;
    reg   [46:0] shifted;
    begin
      case (shift)
        4'd8:    shifted = $signed(value) >>> 8;
        4'd9:    shifted = $signed(value) >>> 9;
        4'd10:   shifted = $signed(value) >>> 10;
        4'd11:   shifted = $signed(value) >>> 11;
        default: shifted = $signed(value) >>> 12;
      endcase
      if (shifted[46:27] != {20{shifted[27]}}) begin
        saturate_scaled = {1'b1, shifted[46] ? 28'h8000000 : 28'h7ffffff};
      end else begin
        saturate_scaled = {1'b0, shifted[27:0]};
      end
    end
  endfunction

  wire [28:0] written_re = saturate_scaled(scaled_re, lambda_shift);
  wire [28:0] written_im = saturate_scaled(scaled_im, lambda_shift);

  assign cov_new_re = written_re[27:0];
  assign cov_new_im = diagonal_5 ? 28'd0 : written_im[27:0];
  assign cov_saturated = written_re[28] | (written_im[28] & ~diagonal_5);

endmodule
