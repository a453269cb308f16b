// Sequencer of the estimator
// A block starts with the configuration sampled, w cleared, DELTA*I written into covariance copy A
// and the first M-1 samples loaded as tap history. It then runs one update every INTERVAL cycles on
// a fixed schedule counted by tick, and ends with the shadow load and the swap request. The unit
// issues the lane operations, drives the covariance macros (each update reads one copy and writes
// the other), registers their read data and reads the next sample from the capture set.
module est_seq #(
  parameter M = 2
) (
  input  wire        clk,
  input  wire        reset,
  output wire        flush,

  // configuration and block control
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
  output reg  [15:0] loop_gain_re,
  output reg  [15:0] loop_gain_im,
  output reg  [17:0] lambda_int,
  output reg  [3:0]  lambda_shift_held,
  output wire [4:0]  round_position,
  input  wire [4:0]  reciprocal_position,
  output wire        weight_clear,

  // capture read port
  output reg         cap_rd_en,
  output wire        cap_rd_set,
  output reg  [7:0]  cap_rd_addr,
  output wire        tap_shift,

  // lane operations, lane 0
  output reg         op_valid_0,
  output reg  [2:0]  a_select_0,
  output reg  [4:0]  a_index_0,
  output reg  [2:0]  b_select_0,
  output reg  [4:0]  b_index_0,
  output reg         conj_a_0,
  output reg         conj_b_0,
  output reg         negate_0,
  output reg  [2:0]  base_mode_0,
  output reg  [2:0]  post_mode_0,
  output reg  [4:0]  tag_0,
  output reg         diagonal_0,

  // lane operations, lane 1
  output reg         op_valid_1,
  output reg  [2:0]  a_select_1,
  output reg  [4:0]  a_index_1,
  output reg  [2:0]  b_select_1,
  output reg  [4:0]  b_index_1,
  output reg         conj_a_1,
  output reg         conj_b_1,
  output reg         negate_1,
  output reg  [2:0]  base_mode_1,
  output reg  [2:0]  post_mode_1,
  output reg  [4:0]  tag_1,
  output reg         diagonal_1,
  output reg         scatter_1,

  // lane results used here
  input  wire        result_valid_0,
  input  wire [2:0]  result_mode_0,
  input  wire [4:0]  result_tag_0,
  input  wire [17:0] short_re_0,
  input  wire [17:0] short_im_0,
  input  wire        cov_valid_0,
  input  wire [27:0] cov_new_re_0,
  input  wire [27:0] cov_new_im_0,
  input  wire        cov_saturated_0,
  input  wire        cov_valid_1,
  input  wire [27:0] cov_new_re_1,
  input  wire [27:0] cov_new_im_1,
  input  wire        cov_saturated_1,

  // covariance macros, copies A (0) and B (1); banks 0 and 2 take lane 0's data, 1 and 3 lane 1's
  output reg  [5:0]  address_a,
  output reg         write_a,
  output reg  [3:0]  enable_a,
  output reg  [5:0]  address_b,
  output reg         write_b,
  output reg  [3:0]  enable_b,
  output reg  [27:0] write_re_0,
  output reg  [27:0] write_im_0,
  output reg  [27:0] write_re_1,
  output reg  [27:0] write_im_1,
  input  wire [28*4-1:0] read_re_a,
  input  wire [28*4-1:0] read_im_a,
  input  wire [28*4-1:0] read_re_b,
  input  wire [28*4-1:0] read_im_b,
  output reg  [27:0] cov_re_0,
  output reg  [27:0] cov_im_0,
  output reg  [27:0] cov_re_1,
  output reg  [27:0] cov_im_1,

  // shadow update and status
  output reg         upd_valid,
  output reg  [4:0]  upd_index,
  output reg  [17:0] upd_re,
  output reg  [17:0] upd_im,
  output reg         swap_req,
  output reg         cov_overflow,
  output reg  [15:0] upd_interval,
  output reg  [15:0] upd_cycles
);

  localparam N = 4 * M + 1;
  localparam T = N * (N + 1) / 2;
  localparam C = 2 * M + 1;
  localparam PAIRS = (T + 1) / 2;
  localparam INTERVAL = (M == 2) ? 122 : (M == 4) ? 438 : 256;

  // schedule of one update, in cycles from its start: g, s and d, error, k, w, write-back
  localparam G_FIRST = 3;
  localparam G_LAST = T + 2;
  localparam S_FIRST = T + 3;
  localparam E_FIRST = S_FIRST + C;
  localparam K_FIRST = S_FIRST + C + 17;
  localparam W_FIRST = K_FIRST + C;
  localparam B_FIRST = W_FIRST + C;
  localparam LAST_WRITE = B_FIRST + PAIRS + 5;
  localparam INIT_LENGTH = PAIRS + 2;
  localparam SWAP_CYCLE = N + 6;

  localparam IDLE   = 2'd0;
  localparam INIT   = 2'd1;
  localparam UPDATE = 2'd2;
  localparam SHADOW = 2'd3;

  localparam A_COV       = 3'd0;
  localparam A_GAIN      = 3'd1;
  localparam A_WEIGHT    = 3'd2;
  localparam A_ERROR     = 3'd3;
  localparam A_LOOP_GAIN = 3'd4;

  localparam B_REGRESSOR  = 3'd0;
  localparam B_KALMAN     = 3'd1;
  localparam B_RECIPROCAL = 3'd2;
  localparam B_LOOPBACK   = 3'd3;
  localparam B_ONE        = 3'd4;

  localparam BASE_ZERO   = 3'd0;
  localparam BASE_ACC    = 3'd1;
  localparam BASE_FILE   = 3'd2;
  localparam BASE_WEIGHT = 3'd3;
  localparam BASE_COV    = 3'd4;
  localparam BASE_BIAS   = 3'd5;
  localparam BASE_SAMPLE = 3'd6;
  localparam BASE_MERGE  = 3'd7;

  localparam POST_NONE        = 3'd0;
  localparam POST_ROUND       = 3'd1;
  localparam POST_DENOMINATOR = 3'd2;
  localparam POST_GAIN        = 3'd3;
  localparam POST_UPDATE      = 3'd4;
  localparam POST_WEIGHT      = 3'd5;
  localparam POST_COVARIANCE  = 3'd6;

  reg  [1:0] state;
  reg  [8:0] tick;
  reg        parity;
  reg  [7:0] current_sample;

  assign flush = reset | abort;
  assign busy = (state != IDLE);
  assign owns_shadow = (state == SHADOW);
  assign weight_clear = (state == IDLE) && start;

  // cycle that the registered controls below take effect in
  wire [9:0] cycle = {1'b0, tick} + 10'd1;

  wire in_init = (state == INIT);
  wire in_update = (state == UPDATE);
  wire last_update = (current_sample == 8'd255);

  // block state
  always @(posedge clk) begin
    if (flush) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= INIT;
          end
        end
        INIT: begin
          if (tick == INIT_LENGTH - 1) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          if (last_update && (tick == LAST_WRITE)) begin
            state <= SHADOW;
          end
        end
        default: begin
          if (tick == SWAP_CYCLE) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if ((state == IDLE) || (in_init && (tick == INIT_LENGTH - 1))
        || (in_update && ((tick == INTERVAL - 1) || (last_update && (tick == LAST_WRITE))))) begin
      tick <= 9'd0;
    end else begin
      tick <= tick + 9'd1;
    end
  end

  always @(posedge clk) begin
    if (in_init) begin
      parity <= 1'b0;
      current_sample <= M - 1;
    end else if (in_update && (tick == INTERVAL - 1)) begin
      parity <= ~parity;
      current_sample <= current_sample + 8'd1;
    end
  end

  // configuration, sampled at the start of a block
  reg [2:0] step_held;
  reg [15:0] delta_held;
  reg set_held;

  always @(posedge clk) begin
    if ((state == IDLE) && start) begin
      lambda_shift_held <= lambda_shift;
      step_held <= step;
      delta_held <= delta;
      loop_gain_re <= glb_re;
      loop_gain_im <= glb_im;
      set_held <= start_set;
      case (lambda_shift)
        4'd8:    lambda_int <= 18'd261124;
        4'd9:    lambda_int <= 18'd261633;
        4'd10:   lambda_int <= 18'd261888;
        4'd11:   lambda_int <= 18'd262016;
        default: lambda_int <= 18'd262080;
      endcase
    end
  end

  assign cap_rd_set = set_held;
  assign round_position = owns_shadow ? (5'd9 + {2'd0, step_held}) : reciprocal_position;

  // entry walkers: one entry a cycle for g, two for the write-back and the initial write
  reg [4:0] g_row;
  reg [4:0] g_column;
  reg [4:0] pair_row;
  reg [4:0] pair_column;

  wire g_issue = in_update && (cycle >= G_FIRST) && (cycle <= G_LAST);
  wire pair_issue = (in_init && (cycle >= 1) && (cycle <= PAIRS))
                    || (in_update && (cycle >= B_FIRST) && (cycle < B_FIRST + PAIRS));

  wire [4:0] second_row = (pair_column == N - 1) ? pair_row + 5'd1 : pair_row;
  wire [4:0] second_column = (pair_column == N - 1) ? pair_row + 5'd1 : pair_column + 5'd1;
  wire       second_exists = (pair_row != N - 1);

  always @(posedge clk) begin
    if (!g_issue) begin
      g_row <= 5'd0;
      g_column <= 5'd0;
    end else if (g_column == N - 1) begin
      g_row <= g_row + 5'd1;
      g_column <= g_row + 5'd1;
    end else begin
      g_column <= g_column + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (!pair_issue) begin
      pair_row <= 5'd0;
      pair_column <= 5'd0;
    end else if (second_column == N - 1) begin
      pair_row <= second_row + 5'd1;
      pair_column <= second_row + 5'd1;
    end else begin
      pair_row <= second_row;
      pair_column <= second_column + 5'd1;
    end
  end

  // lane operations
  wire [9:0] s_step = cycle - S_FIRST;
  wire [9:0] e_step = cycle - E_FIRST;
  wire [9:0] k_step = cycle - K_FIRST;
  wire [9:0] w_step = cycle - W_FIRST;
  wire [9:0] shadow_step = cycle - 10'd1;
  wire [4:0] e_index_1 = e_step[4:0] + (C - 2);

  reg        valid_next_0;
  reg  [2:0] a_select_next_0;
  reg  [4:0] a_index_next_0;
  reg  [2:0] b_select_next_0;
  reg  [4:0] b_index_next_0;
  reg        conj_a_next_0;
  reg        conj_b_next_0;
  reg        negate_next_0;
  reg  [2:0] base_next_0;
  reg  [2:0] post_next_0;
  reg  [4:0] tag_next_0;
  reg        diagonal_next_0;

  always @(*) begin
    valid_next_0 = 1'b0;
    a_select_next_0 = A_COV;
    a_index_next_0 = 5'd0;
    b_select_next_0 = B_REGRESSOR;
    b_index_next_0 = 5'd0;
    conj_a_next_0 = 1'b0;
    conj_b_next_0 = 1'b0;
    negate_next_0 = 1'b0;
    base_next_0 = BASE_ZERO;
    post_next_0 = POST_NONE;
    tag_next_0 = 5'd0;
    diagonal_next_0 = 1'b0;
    if (g_issue) begin
      // g_i += P_ij * phi_j along the row, started from the scattered sum of column i
      valid_next_0 = 1'b1;
      b_index_next_0 = g_column;
      conj_b_next_0 = g_column[1];
      if (g_column != g_row) begin
        base_next_0 = BASE_ACC;
      end else if (g_row != 5'd0) begin
        base_next_0 = BASE_FILE;
      end
      tag_next_0 = g_row;
      if (g_column == N - 1) begin
        post_next_0 = POST_ROUND;
      end
    end else if (in_update && (cycle >= S_FIRST) && (cycle < S_FIRST + C)) begin
      // s += Re conj(phi_i) * g_i, even i
      valid_next_0 = 1'b1;
      a_select_next_0 = A_GAIN;
      a_index_next_0 = {s_step[3:0], 1'b0};
      b_index_next_0 = {s_step[3:0], 1'b0};
      conj_b_next_0 = ~s_step[0];
      base_next_0 = (s_step == 10'd0) ? BASE_ZERO : BASE_ACC;
    end else if (in_update && (cycle == E_FIRST)) begin
      // error: (x << 25) - (g_lb * f) << 11
      valid_next_0 = 1'b1;
      a_select_next_0 = A_LOOP_GAIN;
      b_select_next_0 = B_LOOPBACK;
      negate_next_0 = 1'b1;
      base_next_0 = BASE_SAMPLE;
    end else if (in_update && (cycle > E_FIRST) && (cycle < E_FIRST + C)) begin
      // error -= conj(w_i) * phi_i, first half of i
      valid_next_0 = 1'b1;
      a_select_next_0 = A_WEIGHT;
      a_index_next_0 = e_step[4:0] - 5'd1;
      b_index_next_0 = e_step[4:0] - 5'd1;
      conj_a_next_0 = 1'b1;
      conj_b_next_0 = a_index_next_0[1];
      negate_next_0 = 1'b1;
      base_next_0 = BASE_ACC;
    end else if (in_update && (cycle >= K_FIRST) && (cycle < K_FIRST + C)) begin
      // k_i = g_i * y, even i
      valid_next_0 = 1'b1;
      a_select_next_0 = A_GAIN;
      a_index_next_0 = {k_step[3:0], 1'b0};
      b_select_next_0 = B_RECIPROCAL;
      base_next_0 = BASE_BIAS;
      post_next_0 = POST_GAIN;
      tag_next_0 = {k_step[3:0], 1'b0};
    end else if (in_update && (cycle >= W_FIRST) && (cycle < W_FIRST + C)) begin
      // w_i += k_i * conj(err), even i
      valid_next_0 = 1'b1;
      a_select_next_0 = A_ERROR;
      conj_a_next_0 = 1'b1;
      b_select_next_0 = B_KALMAN;
      b_index_next_0 = {w_step[3:0], 1'b0};
      base_next_0 = BASE_WEIGHT;
      post_next_0 = POST_WEIGHT;
      tag_next_0 = {w_step[3:0], 1'b0};
    end else if (in_update && pair_issue) begin
      // P_ij - k_i * conj(g_j), first entry of the pair
      valid_next_0 = 1'b1;
      a_select_next_0 = A_GAIN;
      a_index_next_0 = pair_column;
      conj_a_next_0 = 1'b1;
      b_select_next_0 = B_KALMAN;
      b_index_next_0 = pair_row;
      negate_next_0 = 1'b1;
      base_next_0 = BASE_COV;
      post_next_0 = POST_COVARIANCE;
      diagonal_next_0 = (pair_row == pair_column);
    end else if (owns_shadow && (cycle >= 1) && (cycle <= N)) begin
      // shadow increment rnd(conj(w_i), 10 + s)
      valid_next_0 = 1'b1;
      a_select_next_0 = A_WEIGHT;
      a_index_next_0 = shadow_step[4:0];
      conj_a_next_0 = 1'b1;
      b_select_next_0 = B_ONE;
      base_next_0 = BASE_BIAS;
      post_next_0 = POST_UPDATE;
      tag_next_0 = shadow_step[4:0];
    end
  end

  reg        valid_next_1;
  reg  [2:0] a_select_next_1;
  reg  [4:0] a_index_next_1;
  reg  [2:0] b_select_next_1;
  reg  [4:0] b_index_next_1;
  reg        conj_a_next_1;
  reg        conj_b_next_1;
  reg        negate_next_1;
  reg  [2:0] base_next_1;
  reg  [2:0] post_next_1;
  reg  [4:0] tag_next_1;
  reg        diagonal_next_1;
  reg        scatter_next_1;

  always @(*) begin
    valid_next_1 = 1'b0;
    a_select_next_1 = A_COV;
    a_index_next_1 = 5'd0;
    b_select_next_1 = B_REGRESSOR;
    b_index_next_1 = 5'd0;
    conj_a_next_1 = 1'b0;
    conj_b_next_1 = 1'b0;
    negate_next_1 = 1'b0;
    base_next_1 = BASE_ZERO;
    post_next_1 = POST_NONE;
    tag_next_1 = 5'd0;
    diagonal_next_1 = 1'b0;
    scatter_next_1 = 1'b0;
    if (g_issue) begin
      // g_j += conj(P_ij) * phi_i into the file, diagonal skipped
      valid_next_1 = (g_column != g_row);
      conj_a_next_1 = 1'b1;
      b_index_next_1 = g_row;
      conj_b_next_1 = g_row[1];
      base_next_1 = (g_row == 5'd0) ? BASE_ZERO : BASE_FILE;
      tag_next_1 = g_column;
      scatter_next_1 = 1'b1;
    end else if (in_update && (cycle >= S_FIRST) && (cycle < S_FIRST + C - 1)) begin
      // s, odd i
      valid_next_1 = 1'b1;
      a_select_next_1 = A_GAIN;
      a_index_next_1 = {s_step[3:0], 1'b1};
      b_index_next_1 = {s_step[3:0], 1'b1};
      conj_b_next_1 = ~s_step[0];
      base_next_1 = (s_step == 10'd0) ? BASE_ZERO : BASE_ACC;
    end else if (in_update && (cycle == E_FIRST)) begin
      // s from both lanes, then d
      valid_next_1 = 1'b1;
      base_next_1 = BASE_MERGE;
      post_next_1 = POST_DENOMINATOR;
    end else if (in_update && (cycle > E_FIRST) && (cycle <= E_FIRST + C)) begin
      // error, second half of i
      valid_next_1 = 1'b1;
      a_select_next_1 = A_WEIGHT;
      a_index_next_1 = e_index_1;
      b_index_next_1 = e_index_1;
      conj_a_next_1 = 1'b1;
      conj_b_next_1 = e_index_1[1];
      negate_next_1 = 1'b1;
      base_next_1 = (cycle == E_FIRST + 1) ? BASE_ZERO : BASE_ACC;
    end else if (in_update && (cycle == E_FIRST + C + 1)) begin
      // error from both lanes
      valid_next_1 = 1'b1;
      base_next_1 = BASE_MERGE;
      post_next_1 = POST_ROUND;
    end else if (in_update && (cycle >= K_FIRST) && (cycle < K_FIRST + C - 1)) begin
      // k, odd i
      valid_next_1 = 1'b1;
      a_select_next_1 = A_GAIN;
      a_index_next_1 = {k_step[3:0], 1'b1};
      b_select_next_1 = B_RECIPROCAL;
      base_next_1 = BASE_BIAS;
      post_next_1 = POST_GAIN;
      tag_next_1 = {k_step[3:0], 1'b1};
    end else if (in_update && (cycle >= W_FIRST) && (cycle < W_FIRST + C - 1)) begin
      // w, odd i
      valid_next_1 = 1'b1;
      a_select_next_1 = A_ERROR;
      conj_a_next_1 = 1'b1;
      b_select_next_1 = B_KALMAN;
      b_index_next_1 = {w_step[3:0], 1'b1};
      base_next_1 = BASE_WEIGHT;
      post_next_1 = POST_WEIGHT;
      tag_next_1 = {w_step[3:0], 1'b1};
    end else if (in_update && pair_issue) begin
      // write-back, second entry of the pair
      valid_next_1 = second_exists;
      a_select_next_1 = A_GAIN;
      a_index_next_1 = second_column;
      conj_a_next_1 = 1'b1;
      b_select_next_1 = B_KALMAN;
      b_index_next_1 = second_row;
      negate_next_1 = 1'b1;
      base_next_1 = BASE_COV;
      post_next_1 = POST_COVARIANCE;
      diagonal_next_1 = (second_row == second_column);
    end
  end

  always @(posedge clk) begin
    if (flush) begin
      op_valid_0 <= 1'b0;
      op_valid_1 <= 1'b0;
    end else begin
      op_valid_0 <= valid_next_0;
      op_valid_1 <= valid_next_1;
    end
  end

  always @(posedge clk) begin
    a_select_0 <= a_select_next_0;
    a_index_0 <= a_index_next_0;
    b_select_0 <= b_select_next_0;
    b_index_0 <= b_index_next_0;
    conj_a_0 <= conj_a_next_0;
    conj_b_0 <= conj_b_next_0;
    negate_0 <= negate_next_0;
    base_mode_0 <= base_next_0;
    post_mode_0 <= post_next_0;
    tag_0 <= tag_next_0;
    diagonal_0 <= diagonal_next_0;
    a_select_1 <= a_select_next_1;
    a_index_1 <= a_index_next_1;
    b_select_1 <= b_select_next_1;
    b_index_1 <= b_index_next_1;
    conj_a_1 <= conj_a_next_1;
    conj_b_1 <= conj_b_next_1;
    negate_1 <= negate_next_1;
    base_mode_1 <= base_next_1;
    post_mode_1 <= post_next_1;
    tag_1 <= tag_next_1;
    diagonal_1 <= diagonal_next_1;
    scatter_1 <= scatter_next_1;
  end

  // covariance macro accesses
  wire       g_read = in_update && (cycle >= 1) && (cycle <= T);
  wire       pair_read = in_update && (cycle > B_FIRST) && (cycle <= B_FIRST + PAIRS);
  wire       pair_write = in_update && (cycle > B_FIRST + 5) && (cycle <= B_FIRST + PAIRS + 5);
  wire       init_write = in_init && (cycle >= 1) && (cycle <= PAIRS);

  wire [9:0] g_entry = cycle - 10'd1;
  wire [9:0] read_pair = cycle - (B_FIRST + 1);
  wire [9:0] write_pair = init_write ? cycle - 10'd1 : cycle - (B_FIRST + 6);

  wire [5:0] read_address = g_read ? g_entry[7:2] : read_pair[6:1];
  wire [5:0] write_address = write_pair[6:1];

  // banks of a pair: 0 and 1 for an even pair, 2 and 3 for an odd one; the last pair has one entry
  function [3:0] pair_banks;
    input [9:0] pair;
    reg         both;
    begin
      both = ({pair[8:0], 1'b1} < T);
      pair_banks = pair[0] ? {both, 1'b1, 2'b00} : {2'b00, both, 1'b1};
    end
  endfunction

  wire [3:0] read_banks = g_read ? (4'd1 << g_entry[1:0]) : pair_banks(read_pair);
  wire [3:0] write_banks = pair_banks(write_pair);

  wire read_a = (g_read || pair_read) && !parity;
  wire read_b = (g_read || pair_read) && parity;
  wire write_into_a = init_write || (pair_write && parity);
  wire write_into_b = pair_write && !parity;

  always @(posedge clk) begin
    if (flush) begin
      write_a <= 1'b0;
      write_b <= 1'b0;
      enable_a <= 4'd0;
      enable_b <= 4'd0;
    end else begin
      write_a <= write_into_a;
      write_b <= write_into_b;
      enable_a <= ({4{read_a}} & read_banks) | ({4{write_into_a}} & write_banks);
      enable_b <= ({4{read_b}} & read_banks) | ({4{write_into_b}} & write_banks);
    end
  end

  always @(posedge clk) begin
    address_a <= read_a ? read_address : write_address;
    address_b <= read_b ? read_address : write_address;
  end

  // write data: DELTA*I at the start of a block, else the lanes' write-back
  wire [27:0] delta_diagonal = {delta_held, 12'd0};

  always @(posedge clk) begin
    if (in_init) begin
      write_re_0 <= (pair_row == pair_column) ? delta_diagonal : 28'd0;
      write_im_0 <= 28'd0;
      write_re_1 <= (second_row == second_column) ? delta_diagonal : 28'd0;
      write_im_1 <= 28'd0;
    end else begin
      write_re_0 <= cov_new_re_0;
      write_im_0 <= cov_new_im_0;
      write_re_1 <= cov_new_re_1;
      write_im_1 <= cov_new_im_1;
    end
  end

  always @(posedge clk) begin
    if (flush) begin
      cov_overflow <= 1'b0;
    end else begin
      cov_overflow <= (cov_valid_0 && cov_saturated_0) || (cov_valid_1 && cov_saturated_1);
    end
  end

  // read data: bank of each lane, registered before any arithmetic
  reg       select_copy;
  reg [1:0] select_bank_0;
  reg [1:0] select_bank_1;
  reg       source_copy;
  reg [1:0] source_bank_0;
  reg [1:0] source_bank_1;

  always @(posedge clk) begin
    select_copy <= parity;
    select_bank_0 <= g_read ? g_entry[1:0] : {read_pair[0], 1'b0};
    select_bank_1 <= g_read ? g_entry[1:0] : {read_pair[0], 1'b1};
    source_copy <= select_copy;
    source_bank_0 <= select_bank_0;
    source_bank_1 <= select_bank_1;
  end

  always @(posedge clk) begin
    cov_re_0 <= source_copy ? read_re_b[28*source_bank_0 +: 28] : read_re_a[28*source_bank_0 +: 28];
    cov_im_0 <= source_copy ? read_im_b[28*source_bank_0 +: 28] : read_im_a[28*source_bank_0 +: 28];
    cov_re_1 <= source_copy ? read_re_b[28*source_bank_1 +: 28] : read_re_a[28*source_bank_1 +: 28];
    cov_im_1 <= source_copy ? read_im_b[28*source_bank_1 +: 28] : read_im_a[28*source_bank_1 +: 28];
  end

  // capture reads: tap history at the start of a block, then the next sample near the end of each
  // interval. The capture unit registers the address before its macro and the data after it, so
  // the data arrives three cycles after the address and shifts the taps in that cycle.
  wire history_read = in_init && (cycle >= 1) && (cycle <= M - 1);
  wire first_read = in_init && (cycle == INIT_LENGTH - 4);
  wire next_read = in_update && (cycle == INTERVAL - 4) && !last_update;

  reg capture_wait_1;
  reg capture_wait_2;
  reg capture_wait_3;

  always @(posedge clk) begin
    if (flush) begin
      cap_rd_en <= 1'b0;
      capture_wait_1 <= 1'b0;
      capture_wait_2 <= 1'b0;
      capture_wait_3 <= 1'b0;
    end else begin
      cap_rd_en <= history_read || first_read || next_read;
      capture_wait_1 <= cap_rd_en;
      capture_wait_2 <= capture_wait_1;
      capture_wait_3 <= capture_wait_2;
    end
  end

  always @(posedge clk) begin
    if (history_read) begin
      cap_rd_addr <= g_entry[7:0];
    end else if (first_read) begin
      cap_rd_addr <= M - 1;
    end else begin
      cap_rd_addr <= current_sample + 8'd1;
    end
  end

  assign tap_shift = capture_wait_3;

  // shadow load and swap
  always @(posedge clk) begin
    if (flush) begin
      upd_valid <= 1'b0;
      swap_req <= 1'b0;
    end else begin
      upd_valid <= result_valid_0 && (result_mode_0 == POST_UPDATE);
      swap_req <= owns_shadow && (cycle == SWAP_CYCLE);
    end
  end

  always @(posedge clk) begin
    upd_index <= result_tag_0;
    upd_re <= short_re_0;
    upd_im <= short_im_0;
  end

  // measured interval and update length
  wire [9:0] elapsed = cycle;

  always @(posedge clk) begin
    if (reset) begin
      upd_interval <= 16'd0;
    end else if (in_update && (tick == INTERVAL - 1)) begin
      upd_interval <= {6'd0, elapsed};
    end
  end

  always @(posedge clk) begin
    if (reset || ((state == IDLE) && start)) begin
      upd_cycles <= 16'd0;
    end else if (in_update && (write_a || write_b) && ({6'd0, elapsed} > upd_cycles)) begin
      upd_cycles <= {6'd0, elapsed};
    end
  end

endmodule
