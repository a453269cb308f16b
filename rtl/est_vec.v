// Vector registers of the estimator
// This unit holds the regressor taps, the loopback sample, the accumulator file that carries the
// scattered partial sums of g and then g itself, the gains k, the weights w and the a priori error.
// It selects the operands of both lanes from them, serves the file reads of their accumulate stages
// and takes their rounded results back.
module est_vec #(
  parameter M = 2
) (
  input  wire        clk,

  // block control and regressor load
  input  wire        weight_clear,
  input  wire        tap_shift,
  input  wire [31:0] capture_x,
  input  wire [31:0] capture_q,
  input  wire [31:0] capture_f,

  // operand selection, lane 0 and lane 1
  input  wire [2:0]  a_select_0,
  input  wire [4:0]  a_index_0,
  input  wire [2:0]  b_select_0,
  input  wire [4:0]  b_index_0,
  input  wire [2:0]  a_select_1,
  input  wire [4:0]  a_index_1,
  input  wire [2:0]  b_select_1,
  input  wire [4:0]  b_index_1,
  input  wire [27:0] cov_re_0,
  input  wire [27:0] cov_im_0,
  input  wire [27:0] cov_re_1,
  input  wire [27:0] cov_im_1,
  input  wire [15:0] loop_gain_re,
  input  wire [15:0] loop_gain_im,
  input  wire [17:0] y_signed,
  output reg  [27:0] operand_a_re_0,
  output reg  [27:0] operand_a_im_0,
  output reg  [17:0] operand_b_re_0,
  output reg  [17:0] operand_b_im_0,
  output reg  [27:0] operand_a_re_1,
  output reg  [27:0] operand_a_im_1,
  output reg  [17:0] operand_b_re_1,
  output reg  [17:0] operand_b_im_1,

  // accumulate stage reads
  input  wire [4:0]  base_tag_0,
  input  wire [4:0]  base_tag_1,
  output wire [47:0] file_re_0,
  output wire [47:0] file_im_0,
  output wire [47:0] file_re_1,
  output wire [47:0] file_im_1,
  output wire [27:0] weight_re_0,
  output wire [27:0] weight_im_0,
  output wire [27:0] weight_re_1,
  output wire [27:0] weight_im_1,
  output wire [15:0] sample_re,
  output wire [15:0] sample_im,

  // scattered partial sums from lane 1
  input  wire        scatter_valid,
  input  wire [4:0]  scatter_tag,
  input  wire [47:0] scatter_re,
  input  wire [47:0] scatter_im,

  // rounded results, lane 0 and lane 1
  input  wire        result_valid_0,
  input  wire [2:0]  result_mode_0,
  input  wire [4:0]  result_tag_0,
  input  wire [27:0] rounded_re_0,
  input  wire [27:0] rounded_im_0,
  input  wire [17:0] short_re_0,
  input  wire [17:0] short_im_0,
  input  wire [27:0] weight_new_re_0,
  input  wire [27:0] weight_new_im_0,
  input  wire        result_valid_1,
  input  wire [2:0]  result_mode_1,
  input  wire [4:0]  result_tag_1,
  input  wire [27:0] rounded_re_1,
  input  wire [27:0] rounded_im_1,
  input  wire [17:0] short_re_1,
  input  wire [17:0] short_im_1,
  input  wire [27:0] weight_new_re_1,
  input  wire [27:0] weight_new_im_1
);

  localparam N = 4 * M + 1;

  localparam A_COV       = 3'd0;
  localparam A_GAIN      = 3'd1;
  localparam A_WEIGHT    = 3'd2;
  localparam A_ERROR     = 3'd3;
  localparam A_LOOP_GAIN = 3'd4;

  localparam B_REGRESSOR = 3'd0;
  localparam B_KALMAN    = 3'd1;
  localparam B_RECIPROCAL = 3'd2;
  localparam B_LOOPBACK  = 3'd3;
  localparam B_ONE       = 3'd4;

  localparam POST_ROUND  = 3'd1;
  localparam POST_GAIN   = 3'd3;
  localparam POST_WEIGHT = 3'd5;

  // regressor taps and loopback sample
  reg  [31:0] tap_x [0:M-1];
  reg  [31:0] tap_q [0:M-1];
  reg  [31:0] loopback;

  integer tap;

  always @(posedge clk) begin
    if (tap_shift) begin
      tap_x[0] <= capture_x;
      tap_q[0] <= capture_q;
      for (tap = 1; tap < M; tap = tap + 1) begin
        tap_x[tap] <= tap_x[tap - 1];
        tap_q[tap] <= tap_q[tap - 1];
      end
      loopback <= capture_f;
    end
  end

  assign sample_re = tap_x[0][15:0];
  assign sample_im = tap_x[0][31:16];

  // files, one register set per coefficient
  wire g_write_0 = result_valid_0 && (result_mode_0 == POST_ROUND);
  wire k_write_0 = result_valid_0 && (result_mode_0 == POST_GAIN);
  wire k_write_1 = result_valid_1 && (result_mode_1 == POST_GAIN);
  wire w_write_0 = result_valid_0 && (result_mode_0 == POST_WEIGHT);
  wire w_write_1 = result_valid_1 && (result_mode_1 == POST_WEIGHT);
  wire error_write = result_valid_1 && (result_mode_1 == POST_ROUND);

  // The files are read with 5-bit indices, so they are padded to 32 entries that read as zero and no
  // read can fall past their end.
  localparam ENTRIES = 32;

  wire [48*ENTRIES-1:0] file_re_all;
  wire [48*ENTRIES-1:0] file_im_all;
  wire [18*ENTRIES-1:0] gain_re_all;
  wire [18*ENTRIES-1:0] gain_im_all;
  wire [28*ENTRIES-1:0] weight_re_all;
  wire [28*ENTRIES-1:0] weight_im_all;

  assign file_re_all[48*ENTRIES-1:48*N] = {48*(ENTRIES-N){1'b0}};
  assign file_im_all[48*ENTRIES-1:48*N] = {48*(ENTRIES-N){1'b0}};
  assign gain_re_all[18*ENTRIES-1:18*N] = {18*(ENTRIES-N){1'b0}};
  assign gain_im_all[18*ENTRIES-1:18*N] = {18*(ENTRIES-N){1'b0}};
  assign weight_re_all[28*ENTRIES-1:28*N] = {28*(ENTRIES-N){1'b0}};
  assign weight_im_all[28*ENTRIES-1:28*N] = {28*(ENTRIES-N){1'b0}};

  genvar entry;
  generate
    for (entry = 0; entry < N; entry = entry + 1) begin : g_entry
      reg [47:0] sum_re;
      reg [47:0] sum_im;
      reg [17:0] k_re;
      reg [17:0] k_im;
      reg [27:0] w_re;
      reg [27:0] w_im;

      // partial sums from the scatter lane, then g from the row lane in the low bits
      always @(posedge clk) begin
        if (scatter_valid && (scatter_tag == entry)) begin
          sum_re <= scatter_re;
          sum_im <= scatter_im;
        end else if (g_write_0 && (result_tag_0 == entry)) begin
          sum_re[27:0] <= rounded_re_0;
          sum_im[27:0] <= rounded_im_0;
        end
      end

      always @(posedge clk) begin
        if (k_write_0 && (result_tag_0 == entry)) begin
          k_re <= short_re_0;
          k_im <= short_im_0;
        end else if (k_write_1 && (result_tag_1 == entry)) begin
          k_re <= short_re_1;
          k_im <= short_im_1;
        end
      end

      always @(posedge clk) begin
        if (weight_clear) begin
          w_re <= 28'd0;
          w_im <= 28'd0;
        end else if (w_write_0 && (result_tag_0 == entry)) begin
          w_re <= weight_new_re_0;
          w_im <= weight_new_im_0;
        end else if (w_write_1 && (result_tag_1 == entry)) begin
          w_re <= weight_new_re_1;
          w_im <= weight_new_im_1;
        end
      end

      assign file_re_all[48*entry +: 48] = sum_re;
      assign file_im_all[48*entry +: 48] = sum_im;
      assign gain_re_all[18*entry +: 18] = k_re;
      assign gain_im_all[18*entry +: 18] = k_im;
      assign weight_re_all[28*entry +: 28] = w_re;
      assign weight_im_all[28*entry +: 28] = w_im;
    end
  endgenerate

  reg [27:0] error_re;
  reg [27:0] error_im;

  always @(posedge clk) begin
    if (error_write) begin
      error_re <= rounded_re_1;
      error_im <= rounded_im_1;
    end
  end

  // accumulate stage reads
  assign file_re_0 = file_re_all[48*base_tag_0 +: 48];
  assign file_im_0 = file_im_all[48*base_tag_0 +: 48];
  assign file_re_1 = file_re_all[48*base_tag_1 +: 48];
  assign file_im_1 = file_im_all[48*base_tag_1 +: 48];
  assign weight_re_0 = weight_re_all[28*base_tag_0 +: 28];
  assign weight_im_0 = weight_im_all[28*base_tag_0 +: 28];
  assign weight_re_1 = weight_re_all[28*base_tag_1 +: 28];
  assign weight_im_1 = weight_im_all[28*base_tag_1 +: 28];

  // regressor entry: x << 1 or q << 2 of tap index/4, the constant 1.0 last
  function [35:0] regressor;
    input [4:0]  index;
    input [31:0] x_word;
    input [31:0] q_word;
    begin
      if (index == 4 * M) begin
        regressor = {18'd0, 18'd65536};
      end else if (index[0]) begin
        regressor = {q_word[31:16], 2'd0, q_word[15:0], 2'd0};
      end else begin
        regressor = {x_word[31], x_word[31:16], 1'b0, x_word[15], x_word[15:0], 1'b0};
      end
    end
  endfunction

  // padded to the eight taps that a 3-bit tap number can name
  wire [32*8-1:0] tap_x_all;
  wire [32*8-1:0] tap_q_all;

  assign tap_x_all[32*8-1:32*M] = {32*(8-M){1'b0}};
  assign tap_q_all[32*8-1:32*M] = {32*(8-M){1'b0}};

  genvar position;
  generate
    for (position = 0; position < M; position = position + 1) begin : g_tap
      assign tap_x_all[32*position +: 32] = tap_x[position];
      assign tap_q_all[32*position +: 32] = tap_q[position];
    end
  endgenerate

  // the constant entry reads past the last tap, so its tap number is cleared
  wire [2:0] tap_number_0 = (b_index_0 == 4 * M) ? 3'd0 : b_index_0[4:2];
  wire [2:0] tap_number_1 = (b_index_1 == 4 * M) ? 3'd0 : b_index_1[4:2];

  wire [35:0] regressor_0 = regressor(b_index_0, tap_x_all[32*tap_number_0 +: 32],
                                      tap_q_all[32*tap_number_0 +: 32]);
  wire [35:0] regressor_1 = regressor(b_index_1, tap_x_all[32*tap_number_1 +: 32],
                                      tap_q_all[32*tap_number_1 +: 32]);

  wire [55:0] g_read_0 = {file_im_all[48*a_index_0 +: 28], file_re_all[48*a_index_0 +: 28]};
  wire [55:0] g_read_1 = {file_im_all[48*a_index_1 +: 28], file_re_all[48*a_index_1 +: 28]};
  wire [55:0] w_read_0 = {weight_im_all[28*a_index_0 +: 28], weight_re_all[28*a_index_0 +: 28]};
  wire [55:0] w_read_1 = {weight_im_all[28*a_index_1 +: 28], weight_re_all[28*a_index_1 +: 28]};
  wire [35:0] k_read_0 = {gain_im_all[18*b_index_0 +: 18], gain_re_all[18*b_index_0 +: 18]};
  wire [35:0] k_read_1 = {gain_im_all[18*b_index_1 +: 18], gain_re_all[18*b_index_1 +: 18]};

  wire [55:0] loop_gain_shifted = {loop_gain_im[15], loop_gain_im, 11'd0,
                                   loop_gain_re[15], loop_gain_re, 11'd0};
  wire [35:0] loopback_extended = {{2{loopback[31]}}, loopback[31:16],
                                   {2{loopback[15]}}, loopback[15:0]};

  // operand a: covariance entry, g, w, error or loop gain << 11
  function [55:0] operand_a;
    input [2:0]  select;
    input [55:0] cov_value;
    input [55:0] g_value;
    input [55:0] w_value;
    input [55:0] error_value;
    input [55:0] gain_value;
    begin
      case (select)
        A_GAIN:      operand_a = g_value;
        A_WEIGHT:    operand_a = w_value;
        A_ERROR:     operand_a = error_value;
        A_LOOP_GAIN: operand_a = gain_value;
        default:     operand_a = cov_value;
      endcase
    end
  endfunction

  // operand b: regressor entry, k, reciprocal, loopback sample or one
  function [35:0] operand_b;
    input [2:0]  select;
    input [35:0] regressor_value;
    input [35:0] k_value;
    input [17:0] y_value;
    input [35:0] loopback_value;
    begin
      case (select)
        B_KALMAN:     operand_b = k_value;
        B_RECIPROCAL: operand_b = {18'd0, y_value};
        B_LOOPBACK:   operand_b = loopback_value;
        B_ONE:        operand_b = {18'd0, 18'd1};
        default:      operand_b = regressor_value;
      endcase
    end
  endfunction

  always @(*) begin
    {operand_a_im_0, operand_a_re_0} = operand_a(a_select_0, {cov_im_0, cov_re_0}, g_read_0, w_read_0,
                                                 {error_im, error_re}, loop_gain_shifted);
    {operand_a_im_1, operand_a_re_1} = operand_a(a_select_1, {cov_im_1, cov_re_1}, g_read_1, w_read_1,
                                                 {error_im, error_re}, loop_gain_shifted);
    {operand_b_im_0, operand_b_re_0} = operand_b(b_select_0, regressor_0, k_read_0, y_signed,
                                                 loopback_extended);
    {operand_b_im_1, operand_b_re_1} = operand_b(b_select_1, regressor_1, k_read_1, y_signed,
                                                 loopback_extended);
  end

endmodule
