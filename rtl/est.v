// RLS estimator
// The estimator runs one block of 257-M recursive least-squares updates on a capture set and adds
// the resulting correction to the shadow coefficients through the update port, then requests a
// swap. Two complex multiply-accumulate lanes share the work of each update, the reciprocal unit
// forms 1/d, and the covariance matrix lives in sixteen single-port macros, four banks in two copies
// that take turns being read and written. The estimator's clock is stopped between blocks.
module est #(
  parameter M = 2
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire [3:0]  lambda_shift,
  input  wire [2:0]  step,
  input  wire [15:0] delta,
  input  wire [15:0] glb_re,
  input  wire [15:0] glb_im,

  input  wire        start,
  input  wire        start_set,
  input  wire        abort,
  output wire        busy,
  output wire        owns_shadow,

  output wire        cap_rd_en,
  output wire        cap_rd_set,
  output wire [7:0]  cap_rd_addr,
  input  wire [31:0] cap_rd_x,
  input  wire [31:0] cap_rd_q,
  input  wire [31:0] cap_rd_f,

  output wire        upd_valid,
  output wire [4:0]  upd_index,
  output wire [17:0] upd_re,
  output wire [17:0] upd_im,
  output wire        swap_req,

  output wire        cov_overflow,
  output wire [15:0] upd_interval,
  output wire [15:0] upd_cycles
);

  // clock, running from start until the swap request
  wire gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  wire        flush;
  wire [15:0] loop_gain_re;
  wire [15:0] loop_gain_im;
  wire [17:0] lambda_int;
  wire [3:0]  lambda_shift_held;
  wire [4:0]  round_position;
  wire [4:0]  reciprocal_position;
  wire [17:0] y_signed;
  wire        weight_clear;
  wire        tap_shift;

  // lane operations
  wire        op_valid_0;
  wire [2:0]  a_select_0;
  wire [4:0]  a_index_0;
  wire [2:0]  b_select_0;
  wire [4:0]  b_index_0;
  wire        conj_a_0;
  wire        conj_b_0;
  wire        negate_0;
  wire [2:0]  base_mode_0;
  wire [2:0]  post_mode_0;
  wire [4:0]  tag_0;
  wire        diagonal_0;
  wire        op_valid_1;
  wire [2:0]  a_select_1;
  wire [4:0]  a_index_1;
  wire [2:0]  b_select_1;
  wire [4:0]  b_index_1;
  wire        conj_a_1;
  wire        conj_b_1;
  wire        negate_1;
  wire [2:0]  base_mode_1;
  wire [2:0]  post_mode_1;
  wire [4:0]  tag_1;
  wire        diagonal_1;
  wire        scatter_1;

  wire [27:0] operand_a_re_0;
  wire [27:0] operand_a_im_0;
  wire [17:0] operand_b_re_0;
  wire [17:0] operand_b_im_0;
  wire [27:0] operand_a_re_1;
  wire [27:0] operand_a_im_1;
  wire [17:0] operand_b_re_1;
  wire [17:0] operand_b_im_1;

  // accumulate stage
  wire [4:0]  base_tag_0;
  wire [4:0]  base_tag_1;
  wire [47:0] file_re_0;
  wire [47:0] file_im_0;
  wire [47:0] file_re_1;
  wire [47:0] file_im_1;
  wire [27:0] weight_re_0;
  wire [27:0] weight_im_0;
  wire [27:0] weight_re_1;
  wire [27:0] weight_im_1;
  wire [15:0] sample_re;
  wire [15:0] sample_im;
  wire [47:0] acc_re_0;
  wire [47:0] acc_im_0;
  wire [47:0] acc_re_1;
  wire [47:0] acc_im_1;
  wire        scatter_valid;
  wire [4:0]  scatter_tag;
  wire [47:0] scatter_re;
  wire [47:0] scatter_im;

  // results
  wire        result_valid_0;
  wire [2:0]  result_mode_0;
  wire [4:0]  result_tag_0;
  wire [27:0] rounded_re_0;
  wire [27:0] rounded_im_0;
  wire [17:0] short_re_0;
  wire [17:0] short_im_0;
  wire [27:0] weight_new_re_0;
  wire [27:0] weight_new_im_0;
  wire        cov_valid_0;
  wire [27:0] cov_new_re_0;
  wire [27:0] cov_new_im_0;
  wire        cov_saturated_0;
  wire        result_valid_1;
  wire [2:0]  result_mode_1;
  wire [4:0]  result_tag_1;
  wire [27:0] rounded_re_1;
  wire [27:0] rounded_im_1;
  wire [31:0] denominator;
  wire [17:0] short_re_1;
  wire [17:0] short_im_1;
  wire [27:0] weight_new_re_1;
  wire [27:0] weight_new_im_1;
  wire        cov_valid_1;
  wire [27:0] cov_new_re_1;
  wire [27:0] cov_new_im_1;
  wire        cov_saturated_1;

  // covariance macros
  wire [5:0]  address_a;
  wire        write_a;
  wire [3:0]  enable_a;
  wire [5:0]  address_b;
  wire        write_b;
  wire [3:0]  enable_b;
  wire [27:0] write_re_0;
  wire [27:0] write_im_0;
  wire [27:0] write_re_1;
  wire [27:0] write_im_1;
  wire [28*4-1:0] read_re_a;
  wire [28*4-1:0] read_im_a;
  wire [28*4-1:0] read_re_b;
  wire [28*4-1:0] read_im_b;
  wire [27:0] cov_re_0;
  wire [27:0] cov_im_0;
  wire [27:0] cov_re_1;
  wire [27:0] cov_im_1;

  est_seq #(.M(M)) u_est_seq (
    .clk                 (gated_clk),
    .reset               (reset),
    .flush               (flush),
    .lambda_shift        (lambda_shift),
    .step                (step),
    .delta               (delta),
    .glb_re              (glb_re),
    .glb_im              (glb_im),
    .start               (start),
    .start_set           (start_set),
    .abort               (abort),
    .busy                (busy),
    .owns_shadow         (owns_shadow),
    .loop_gain_re        (loop_gain_re),
    .loop_gain_im        (loop_gain_im),
    .lambda_int          (lambda_int),
    .lambda_shift_held   (lambda_shift_held),
    .round_position      (round_position),
    .reciprocal_position (reciprocal_position),
    .weight_clear        (weight_clear),
    .cap_rd_en           (cap_rd_en),
    .cap_rd_set          (cap_rd_set),
    .cap_rd_addr         (cap_rd_addr),
    .tap_shift           (tap_shift),
    .op_valid_0          (op_valid_0),
    .a_select_0          (a_select_0),
    .a_index_0           (a_index_0),
    .b_select_0          (b_select_0),
    .b_index_0           (b_index_0),
    .conj_a_0            (conj_a_0),
    .conj_b_0            (conj_b_0),
    .negate_0            (negate_0),
    .base_mode_0         (base_mode_0),
    .post_mode_0         (post_mode_0),
    .tag_0               (tag_0),
    .diagonal_0          (diagonal_0),
    .op_valid_1          (op_valid_1),
    .a_select_1          (a_select_1),
    .a_index_1           (a_index_1),
    .b_select_1          (b_select_1),
    .b_index_1           (b_index_1),
    .conj_a_1            (conj_a_1),
    .conj_b_1            (conj_b_1),
    .negate_1            (negate_1),
    .base_mode_1         (base_mode_1),
    .post_mode_1         (post_mode_1),
    .tag_1               (tag_1),
    .diagonal_1          (diagonal_1),
    .scatter_1           (scatter_1),
    .result_valid_0      (result_valid_0),
    .result_mode_0       (result_mode_0),
    .result_tag_0        (result_tag_0),
    .short_re_0          (short_re_0),
    .short_im_0          (short_im_0),
    .cov_valid_0         (cov_valid_0),
    .cov_new_re_0        (cov_new_re_0),
    .cov_new_im_0        (cov_new_im_0),
    .cov_saturated_0     (cov_saturated_0),
    .cov_valid_1         (cov_valid_1),
    .cov_new_re_1        (cov_new_re_1),
    .cov_new_im_1        (cov_new_im_1),
    .cov_saturated_1     (cov_saturated_1),
    .address_a           (address_a),
    .write_a             (write_a),
    .enable_a            (enable_a),
    .address_b           (address_b),
    .write_b             (write_b),
    .enable_b            (enable_b),
    .write_re_0          (write_re_0),
    .write_im_0          (write_im_0),
    .write_re_1          (write_re_1),
    .write_im_1          (write_im_1),
    .read_re_a           (read_re_a),
    .read_im_a           (read_im_a),
    .read_re_b           (read_re_b),
    .read_im_b           (read_im_b),
    .cov_re_0            (cov_re_0),
    .cov_im_0            (cov_im_0),
    .cov_re_1            (cov_re_1),
    .cov_im_1            (cov_im_1),
    .upd_valid           (upd_valid),
    .upd_index           (upd_index),
    .upd_re              (upd_re),
    .upd_im              (upd_im),
    .swap_req            (swap_req),
    .cov_overflow        (cov_overflow),
    .upd_interval        (upd_interval),
    .upd_cycles          (upd_cycles)
  );

  est_vec #(.M(M)) u_est_vec (
    .clk             (gated_clk),
    .weight_clear    (weight_clear),
    .tap_shift       (tap_shift),
    .capture_x       (cap_rd_x),
    .capture_q       (cap_rd_q),
    .capture_f       (cap_rd_f),
    .a_select_0      (a_select_0),
    .a_index_0       (a_index_0),
    .b_select_0      (b_select_0),
    .b_index_0       (b_index_0),
    .a_select_1      (a_select_1),
    .a_index_1       (a_index_1),
    .b_select_1      (b_select_1),
    .b_index_1       (b_index_1),
    .cov_re_0        (cov_re_0),
    .cov_im_0        (cov_im_0),
    .cov_re_1        (cov_re_1),
    .cov_im_1        (cov_im_1),
    .loop_gain_re    (loop_gain_re),
    .loop_gain_im    (loop_gain_im),
    .y_signed        (y_signed),
    .operand_a_re_0  (operand_a_re_0),
    .operand_a_im_0  (operand_a_im_0),
    .operand_b_re_0  (operand_b_re_0),
    .operand_b_im_0  (operand_b_im_0),
    .operand_a_re_1  (operand_a_re_1),
    .operand_a_im_1  (operand_a_im_1),
    .operand_b_re_1  (operand_b_re_1),
    .operand_b_im_1  (operand_b_im_1),
    .base_tag_0      (base_tag_0),
    .base_tag_1      (base_tag_1),
    .file_re_0       (file_re_0),
    .file_im_0       (file_im_0),
    .file_re_1       (file_re_1),
    .file_im_1       (file_im_1),
    .weight_re_0     (weight_re_0),
    .weight_im_0     (weight_im_0),
    .weight_re_1     (weight_re_1),
    .weight_im_1     (weight_im_1),
    .sample_re       (sample_re),
    .sample_im       (sample_im),
    .scatter_valid   (scatter_valid),
    .scatter_tag     (scatter_tag),
    .scatter_re      (scatter_re),
    .scatter_im      (scatter_im),
    .result_valid_0  (result_valid_0),
    .result_mode_0   (result_mode_0),
    .result_tag_0    (result_tag_0),
    .rounded_re_0    (rounded_re_0),
    .rounded_im_0    (rounded_im_0),
    .short_re_0      (short_re_0),
    .short_im_0      (short_im_0),
    .weight_new_re_0 (weight_new_re_0),
    .weight_new_im_0 (weight_new_im_0),
    .result_valid_1  (result_valid_1),
    .result_mode_1   (result_mode_1),
    .result_tag_1    (result_tag_1),
    .rounded_re_1    (rounded_re_1),
    .rounded_im_1    (rounded_im_1),
    .short_re_1      (short_re_1),
    .short_im_1      (short_im_1),
    .weight_new_re_1 (weight_new_re_1),
    .weight_new_im_1 (weight_new_im_1)
  );

  // row lane
  est_lane #(.ROLE(0)) u_est_lane0 (
    .clk            (gated_clk),
    .flush          (flush),
    .op_valid       (op_valid_0),
    .operand_a_re   (operand_a_re_0),
    .operand_a_im   (operand_a_im_0),
    .operand_b_re   (operand_b_re_0),
    .operand_b_im   (operand_b_im_0),
    .conj_a         (conj_a_0),
    .conj_b         (conj_b_0),
    .negate         (negate_0),
    .base_mode      (base_mode_0),
    .post_mode      (post_mode_0),
    .tag            (tag_0),
    .diagonal       (diagonal_0),
    .scatter        (1'b0),
    .base_tag       (base_tag_0),
    .file_re        (file_re_0),
    .file_im        (file_im_0),
    .weight_re      (weight_re_0),
    .weight_im      (weight_im_0),
    .cov_re         (cov_re_0),
    .cov_im         (cov_im_0),
    .sample_re      (sample_re),
    .sample_im      (sample_im),
    .other_re       (48'd0),
    .other_im       (48'd0),
    .round_position (round_position),
    .lambda_int     (lambda_int),
    .lambda_shift   (lambda_shift_held),
    .scatter_valid  (),
    .scatter_tag    (),
    .scatter_re     (),
    .scatter_im     (),
    .acc_re         (acc_re_0),
    .acc_im         (acc_im_0),
    .result_valid   (result_valid_0),
    .result_mode    (result_mode_0),
    .result_tag     (result_tag_0),
    .rounded_re     (rounded_re_0),
    .rounded_im     (rounded_im_0),
    .denominator    (),
    .short_re       (short_re_0),
    .short_im       (short_im_0),
    .weight_new_re  (weight_new_re_0),
    .weight_new_im  (weight_new_im_0),
    .cov_valid      (cov_valid_0),
    .cov_new_re     (cov_new_re_0),
    .cov_new_im     (cov_new_im_0),
    .cov_saturated  (cov_saturated_0)
  );

  // scatter lane
  est_lane #(.ROLE(1)) u_est_lane1 (
    .clk            (gated_clk),
    .flush          (flush),
    .op_valid       (op_valid_1),
    .operand_a_re   (operand_a_re_1),
    .operand_a_im   (operand_a_im_1),
    .operand_b_re   (operand_b_re_1),
    .operand_b_im   (operand_b_im_1),
    .conj_a         (conj_a_1),
    .conj_b         (conj_b_1),
    .negate         (negate_1),
    .base_mode      (base_mode_1),
    .post_mode      (post_mode_1),
    .tag            (tag_1),
    .diagonal       (diagonal_1),
    .scatter        (scatter_1),
    .base_tag       (base_tag_1),
    .file_re        (file_re_1),
    .file_im        (file_im_1),
    .weight_re      (weight_re_1),
    .weight_im      (weight_im_1),
    .cov_re         (cov_re_1),
    .cov_im         (cov_im_1),
    .sample_re      (16'd0),
    .sample_im      (16'd0),
    .other_re       (acc_re_0),
    .other_im       (acc_im_0),
    .round_position (round_position),
    .lambda_int     (lambda_int),
    .lambda_shift   (lambda_shift_held),
    .scatter_valid  (scatter_valid),
    .scatter_tag    (scatter_tag),
    .scatter_re     (scatter_re),
    .scatter_im     (scatter_im),
    .acc_re         (acc_re_1),
    .acc_im         (acc_im_1),
    .result_valid   (result_valid_1),
    .result_mode    (result_mode_1),
    .result_tag     (result_tag_1),
    .rounded_re     (rounded_re_1),
    .rounded_im     (rounded_im_1),
    .denominator    (denominator),
    .short_re       (short_re_1),
    .short_im       (short_im_1),
    .weight_new_re  (weight_new_re_1),
    .weight_new_im  (weight_new_im_1),
    .cov_valid      (cov_valid_1),
    .cov_new_re     (cov_new_re_1),
    .cov_new_im     (cov_new_im_1),
    .cov_saturated  (cov_saturated_1)
  );

  recip u_recip (
    .clk               (gated_clk),
    .flush             (flush),
    .denominator_valid (result_valid_1 && (result_mode_1 == 3'd2)),
    .denominator       (denominator),
    .y_signed          (y_signed),
    .position          (reciprocal_position)
  );

  // covariance banks: entry t in bank t mod 4 at address t div 4, copies A and B
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire [27:0] write_re = bank[0] ? write_re_1 : write_re_0;
      wire [27:0] write_im = bank[0] ? write_im_1 : write_im_0;

      sram_cov u_cov_re_a (
        .clk        (gated_clk),
        .enable     (enable_a[bank]),
        .write      (write_a),
        .address    (address_a),
        .write_data (write_re),
        .read_data  (read_re_a[28*bank +: 28])
      );

      sram_cov u_cov_im_a (
        .clk        (gated_clk),
        .enable     (enable_a[bank]),
        .write      (write_a),
        .address    (address_a),
        .write_data (write_im),
        .read_data  (read_im_a[28*bank +: 28])
      );

      sram_cov u_cov_re_b (
        .clk        (gated_clk),
        .enable     (enable_b[bank]),
        .write      (write_b),
        .address    (address_b),
        .write_data (write_re),
        .read_data  (read_re_b[28*bank +: 28])
      );

      sram_cov u_cov_im_b (
        .clk        (gated_clk),
        .enable     (enable_b[bank]),
        .write      (write_b),
        .address    (address_b),
        .write_data (write_im),
        .read_data  (read_im_b[28*bank +: 28])
      );
    end
  endgenerate

endmodule
