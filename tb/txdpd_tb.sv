// Self-checking top-level testbench of txdpd
`timescale 1ns/1ps

module txdpd_tb;

  // Register map
  localparam logic [7:0] REG_CAP          = 8'h00;
  localparam logic [7:0] REG_CTRL         = 8'h01;
  localparam logic [7:0] REG_STATUS       = 8'h02;
  localparam logic [7:0] REG_SWAP         = 8'h03;
  localparam logic [7:0] REG_LAMBDA_SHIFT = 8'h04;
  localparam logic [7:0] REG_STEP         = 8'h05;
  localparam logic [7:0] REG_DELTA        = 8'h06;
  localparam logic [7:0] REG_SETTLE       = 8'h07;
  localparam logic [7:0] REG_LB_DELAY     = 8'h08;
  localparam logic [7:0] REG_GLB_RE       = 8'h09;
  localparam logic [7:0] REG_GLB_IM       = 8'h0A;
  localparam logic [7:0] REG_BLOCKS       = 8'h0B;
  localparam logic [7:0] REG_UPD_INTERVAL = 8'h0C;
  localparam logic [7:0] REG_UPD_CYCLES   = 8'h0D;
  localparam logic [7:0] REG_COEF         = 8'h40;

  // STATUS bits
  localparam int ST_CAPTURING  = 0;
  localparam int ST_ESTIMATING = 1;
  localparam int ST_OWNED      = 2;
  localparam int ST_LAST_SET   = 3;
  localparam int ST_FRESH_A    = 4;
  localparam int ST_FRESH_B    = 5;
  localparam int ST_HOLD       = 6;
  localparam int ST_FW_DROP    = 8;
  localparam int ST_COV_OVF    = 9;
  localparam int ST_RB_OVF     = 10;
  localparam int ST_STALE      = 11;
  localparam int ST_CMD_ERR    = 12;
  localparam int ST_ABORTED    = 13;

  // Interface timing
  localparam int LATENCY     = 13;
  localparam int RESET_EDGES = 3;

  // Bench sizes
  localparam int HIST      = 65536;
  localparam int TAGS      = 65536;
  localparam int WORDS     = 262144;
  localparam int SLOTS     = 4096;
  localparam int SETS      = 256;
  localparam int MAX_N     = 17;
  localparam int CAND      = 8;
  localparam int UNK_MAX   = 16384;
  localparam int STIM_MAX  = 16384;
  localparam int CASE_MAX  = 16384;
  localparam int PRINT_MAX = 25;

  // Sample generators
  localparam int GEN_ZERO  = 0;
  localparam int GEN_TONES = 1;
  localparam int GEN_FULL  = 2;
  localparam int GEN_AMP   = 3;
  localparam int GEN_LIST  = 4;

  // Loopback sources
  localparam int LB_OFF     = 0;
  localparam int LB_CHANNEL = 1;
  localparam int LB_TAG     = 2;
  localparam int LB_FILE    = 3;

  // Ports
  logic        clk          = 1'b0;
  logic        rst_n        = 1'b0;
  logic [31:0] tx_in_tdata  = '0;
  logic        tx_in_tvalid = 1'b0;
  logic        tx_in_tuser  = 1'b0;
  logic        tx_in_tlast  = 1'b0;
  wire         tx_in_tready;
  wire  [31:0] tx_out_data;
  wire         tx_out_valid;
  logic [31:0] lb_in_data   = '0;
  logic        lb_in_valid  = 1'b0;
  wire  [31:0] status_data;
  wire         status_valid;
  wire         status_last;
  logic        scan_en      = 1'b0;
  logic [15:0] scan_in      = '0;
  wire  [15:0] scan_out;

  txdpd dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tx_in_tdata  (tx_in_tdata),
    .tx_in_tvalid (tx_in_tvalid),
    .tx_in_tuser  (tx_in_tuser),
    .tx_in_tlast  (tx_in_tlast),
    .tx_in_tready (tx_in_tready),
    .tx_out_data  (tx_out_data),
    .tx_out_valid (tx_out_valid),
    .lb_in_data   (lb_in_data),
    .lb_in_valid  (lb_in_valid),
    .status_data  (status_data),
    .status_valid (status_valid),
    .status_last  (status_last),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run selection and clock
  string test_name = "workload";
  string case_name = "";
  real   period_ns = 0.943;
  real   half_ns   = 0.4715;
  longint max_edges = 2000000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) period_ns = 0.943;
    half_ns = period_ns / 2.0;
    forever begin
      #(half_ns) clk = 1'b1;
      #(period_ns - half_ns) clk = 1'b0;
    end
  end

  // Bookkeeping shared by the monitor and the test program
  int     errors = 0;
  int     printed = 0;
  longint edge_no = 0;
  int     M = 3;
  int     N = 13;

  // reset tracking (edge labels; the first edge at which rst_n is seen low or high)
  longint rst_fall = 0;
  longint rst_rise = 0;
  bit     judging = 1'b0;
  bit     in_reset = 1'b1;

  // beat side channel, driven with the beat
  int     beat_tag = -1;
  bit     beat_drop = 1'b0;

  // accepted samples
  longint n_in = 0;
  longint n_out = 0;
  longint hist_start = 0;
  logic [31:0] in_word [HIST];
  longint in_edge [HIST];
  int     x12r [HIST];
  int     x12i [HIST];
  int     q12r [HIST];
  int     q12i [HIST];

  // latency
  int     lat_min = 1000;
  int     lat_max = -1;
  longint late_reported = -1;

  // commands and readback requests
  int     tag_next = 0;
  bit     tag_seen [TAGS];
  longint tag_edge [TAGS];
  int     req_kind [TAGS];
  int     req_addr [TAGS];
  int     req_count [TAGS];
  int     req_got [TAGS];
  int     req_base [TAGS];
  bit     req_done [TAGS];
  bit     req_lost [TAGS];
  longint req_first_edge [TAGS];
  longint req_last_edge [TAGS];
  int     exp_q [$];
  logic [31:0] word_store [WORDS];
  int     word_ptr = 0;
  int     words_unexpected = 0;

  // loopback scheduler
  int     lb_mode = LB_OFF;
  int     lb_delay = 1;
  bit          slot_valid [SLOTS];
  logic [31:0] slot_data [SLOTS];

  // coefficient sets: shadow values and the active entries they give
  int     set_re [SETS][MAX_N];
  int     set_im [SETS][MAX_N];
  int     set_ent [SETS][4][2][4];
  int     set_dc_re [SETS];
  int     set_dc_im [SETS];
  int     set_next = 0;

  // forward checker: candidate active sets, monotone
  int     cand_id [CAND];
  longint cand_from [CAND];
  longint cand_deadline [CAND];
  int     cand_n = 0;
  int     checked = 0;
  bit     allow_unknown = 1'b0;
  bit     unk_active = 1'b0;
  longint unk_first = -1;
  longint unk_n [UNK_MAX];
  logic [31:0] unk_word [UNK_MAX];
  int     unk_count = 0;
  longint last_switch_n = -1;

  // bench copy of the shadow bank, as firmware wrote it
  int     fw_re [MAX_N];
  int     fw_im [MAX_N];

  // stimulus generator
  int unsigned lcg_state = 32'h1234_5678;
  int     gen_mode = GEN_FULL;
  int     gen_amp = 32767;
  int     gen_tone_pos = 0;
  int     tone_re [8192];
  int     tone_im [8192];
  logic [31:0] gen_list [$];
  bit     fill_samples = 1'b0;

  // channel model (real arithmetic, rails scaled to full scale 1.0)
  real ch_a_re = 1.0, ch_a_im = 0.0;
  real ch_b_re = 0.0, ch_b_im = 0.0;
  real ch_m_re = 0.0, ch_m_im = 0.0;
  real ch_lo_re = 0.0, ch_lo_im = 0.0;
  real ch_g_re = 1.0, ch_g_im = 0.0;
  real ch_prev_re = 0.0, ch_prev_im = 0.0;

  // residual fit z = A x + B conj(x) + C over a window of samples
  bit     meas_on = 1'b0;
  longint meas_n0 = 0;
  longint meas_n1 = 0;
  int     meas_count = 0;
  real    ls_r_re [3][3];
  real    ls_r_im [3][3];
  real    ls_v_re [3];
  real    ls_v_im [3];
  real    ls_x_pow = 0.0;
  real    fit_re [3];
  real    fit_im [3];

  // throughput stretch
  longint tp_n0 = -1;
  longint tp_n1 = -1;
  longint tp_e0 = -1;
  longint tp_e1 = -1;

  // case run data
  bit     case_mode = 1'b0;
  logic [35:0] case_stim [STIM_MAX];
  logic [31:0] case_lb [CASE_MAX];
  logic [31:0] case_out [CASE_MAX];
  logic [31:0] case_alt [CASE_MAX];
  logic [35:0] case_status [CASE_MAX];
  int     case_steps = 0;
  int     case_samples = 0;
  int     case_status_n = 0;
  int     case_status_pos = 0;
  int     case_region [CASE_MAX];
  bit     case_after [CASE_MAX];
  bit     case_switched [CASE_MAX];
  int     case_poll_tags [$];

  // ---------------------------------------------------------------------------
  // Reporting

  // With its default error limit, Verilator ends the run at the first $error, so under it a mismatch
  // is printed and counted, and the run ends with BENCH FAIL.
  function automatic void fail(string text);
    errors++;
    if (printed < PRINT_MAX) begin
      printed++;
`ifdef VERILATOR
      $display("ERROR [edge %0d] %s", edge_no, text);
`else
      $error("[edge %0d] %s", edge_no, text);
`endif
    end
    else if (printed == PRINT_MAX) begin
      printed++;
      $display("ERROR further mismatches not printed");
    end
  endfunction

  function automatic void note(string text);
    $display("INFO %s", text);
  endfunction

  task automatic finish_run();
    if (unk_active) fail($sformatf("output of sample %0d onward matches no known coefficient set", unk_first));
    $display("INFO %0d samples checked bit-exactly", checked);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("INFO %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog: every run must finish well inside its edge budget.
  always @(posedge clk) begin
    if (edge_no > max_edges) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, max_edges));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Arithmetic of the forward path, as the specification states it

  function automatic longint rnd(longint v, int s);
    return (v + (longint'(1) <<< (s - 1)) - ((v < 0) ? 1 : 0)) >>> s;
  endfunction

  function automatic longint sat(longint v, int w);
    longint hi;
    longint lo;
    hi = (longint'(1) <<< (w - 1)) - 1;
    lo = -(longint'(1) <<< (w - 1));
    if (v > hi) return hi;
    if (v < lo) return lo;
    return v;
  endfunction

  function automatic int rail(logic [31:0] word, bit imag);
    return imag ? int'($signed(word[31:16])) : int'($signed(word[15:0]));
  endfunction

  function automatic logic [31:0] pack(longint re, longint im);
    logic [15:0] r16;
    logic [15:0] i16;
    r16 = re[15:0];
    i16 = im[15:0];
    return {i16, r16};
  endfunction

  function automatic void basis(logic [31:0] x, output int br, output int bi, output int qr, output int qi);
    longint m2;
    br = int'(sat(rnd(rail(x, 0), 4), 12));
    bi = int'(sat(rnd(rail(x, 1), 4), 12));
    m2 = rnd(longint'(br) * br + longint'(bi) * bi, 11);
    qr = int'(sat(rnd(longint'(br) * m2, 12), 12));
    qi = int'(sat(rnd(longint'(bi) * m2, 12), 12));
  endfunction

  // Active entries of a shadow set: e11, e12, e21, e22 for tap m and basis b
  function automatic void derive_set(int id);
    int a;
    int b;
    for (int m = 0; m < 4; m++) begin
      for (int k = 0; k < 2; k++) begin
        a = 4 * m + k;
        b = 4 * m + k + 2;
        if (m < M) begin
          set_ent[id][m][k][0] = int'(sat(rnd(set_re[id][a] + set_re[id][b], 4), 12));
          set_ent[id][m][k][1] = int'(sat(rnd(set_im[id][b] - set_im[id][a], 4), 12));
          set_ent[id][m][k][2] = int'(sat(rnd(set_im[id][a] + set_im[id][b], 4), 12));
          set_ent[id][m][k][3] = int'(sat(rnd(set_re[id][a] - set_re[id][b], 4), 12));
        end
        else begin
          for (int e = 0; e < 4; e++) set_ent[id][m][k][e] = 0;
        end
      end
    end
    set_dc_re[id] = set_re[id][4 * M];
    set_dc_im[id] = set_im[id][4 * M];
  endfunction

  function automatic int new_set(int re[MAX_N], int im[MAX_N]);
    int id;
    id = set_next;
    set_next = (set_next + 1) % SETS;
    for (int i = 0; i < MAX_N; i++) begin
      set_re[id][i] = re[i];
      set_im[id][i] = im[i];
    end
    derive_set(id);
    return id;
  endfunction

  function automatic int identity_set();
    int re[MAX_N];
    int im[MAX_N];
    for (int i = 0; i < MAX_N; i++) begin
      re[i] = 0;
      im[i] = 0;
    end
    re[0] = 16384;
    return new_set(re, im);
  endfunction

  function automatic int fw_set();
    return new_set(fw_re, fw_im);
  endfunction

  // Expected output of sample n under set id; reset clears the taps, so older samples count as zero
  function automatic logic [31:0] ref_output(int id, longint n);
    longint acc_re;
    longint acc_im;
    longint idx;
    int h;
    int ur;
    int ui;
    int sh;
    acc_re = 2 * longint'(set_dc_re[id]);
    acc_im = 2 * longint'(set_dc_im[id]);
    for (int m = 0; m < M; m++) begin
      idx = n - m;
      if (idx < hist_start) continue;
      h = int'(idx % HIST);
      for (int k = 0; k < 2; k++) begin
        ur = k ? q12r[h] : x12r[h];
        ui = k ? q12i[h] : x12i[h];
        sh = k ? 5 : 6;
        acc_re += rnd(longint'(set_ent[id][m][k][0]) * ur, sh) + rnd(longint'(set_ent[id][m][k][1]) * ui, sh);
        acc_im += rnd(longint'(set_ent[id][m][k][2]) * ur, sh) + rnd(longint'(set_ent[id][m][k][3]) * ui, sh);
      end
    end
    return pack(sat(acc_re, 16), sat(acc_im, 16));
  endfunction

  // ---------------------------------------------------------------------------
  // Forward checker

  function automatic void checker_reset(int id);
    cand_n = 1;
    cand_id[0] = id;
    cand_from[0] = 0;
    cand_deadline[0] = 0;
    unk_active = 1'b0;
    unk_count = 0;
  endfunction

  function automatic void checker_drop_front(int count);
    for (int j = 0; j + count < cand_n; j++) begin
      cand_id[j] = cand_id[j + count];
      cand_from[j] = cand_from[j + count];
      cand_deadline[j] = cand_deadline[j + count];
    end
    cand_n -= count;
  endfunction

  // A set that may take over from sample 'from' on and must have from 'deadline' on
  function automatic void checker_expect(int id, longint from, longint deadline);
    if (cand_n == CAND) checker_drop_front(1);
    cand_id[cand_n] = id;
    cand_from[cand_n] = from;
    cand_deadline[cand_n] = deadline;
    cand_n++;
  endfunction

  function automatic void check_sample(longint n, logic [31:0] got);
    bit found;
    int hit;
    logic [31:0] expected;
    logic [31:0] r;
    if (unk_active) begin
      if (unk_count < UNK_MAX) begin
        unk_n[unk_count] = n;
        unk_word[unk_count] = got;
        unk_count++;
      end
      return;
    end
    // sets whose deadline has passed take over
    for (int j = cand_n - 1; j > 0; j--) begin
      if (n >= cand_deadline[j]) begin
        checker_drop_front(j);
        break;
      end
    end
    found = 1'b0;
    hit = 0;
    expected = ref_output(cand_id[0], n);
    for (int j = 0; j < cand_n; j++) begin
      if (j > 0 && n < cand_from[j]) break;
      r = ref_output(cand_id[j], n);
      if (r === got) begin
        found = 1'b1;
        hit = j;
        break;
      end
    end
    if (found) begin
      checked++;
      if (hit > 0) begin
        last_switch_n = n;
        checker_drop_front(hit);
      end
    end
    else if (allow_unknown) begin
      unk_active = 1'b1;
      unk_first = n;
      unk_count = 1;
      unk_n[0] = n;
      unk_word[0] = got;
    end
    else begin
      fail($sformatf("sample %0d (input %08h): expected %08h, got %08h", n, in_word[n % HIST], expected, got));
    end
  endfunction

  // Names the sets that explain the buffered outputs, in order, and checks them
  function automatic void checker_resolve(int ids[$]);
    int held;
    bit keep;
    longint from;
    // the first set must be on air for every sample accepted from now on, later ones may follow
    from = unk_active ? unk_first : n_out;
    foreach (ids[k]) checker_expect(ids[k], from, (k == 0) ? n_in : 64'h7fff_ffff_ffff_ffff);
    keep = allow_unknown;
    allow_unknown = 1'b0;
    if (unk_active) begin
      unk_active = 1'b0;
      held = unk_count;
      for (int k = 0; k < held; k++) check_sample(unk_n[k], unk_word[k]);
      unk_count = 0;
    end
    allow_unknown = keep;
  endfunction

  // ---------------------------------------------------------------------------
  // Channel model and residual fit

  function automatic logic [31:0] channel(logic [31:0] y, longint n);
    real yr;
    real yi;
    real zr;
    real zi;
    real fr;
    real fi;
    yr = $itor(rail(y, 0)) / 32768.0;
    yi = $itor(rail(y, 1)) / 32768.0;
    zr = ch_a_re * yr - ch_a_im * yi + ch_b_re * yr + ch_b_im * yi
       + ch_m_re * ch_prev_re - ch_m_im * ch_prev_im + ch_lo_re;
    zi = ch_a_re * yi + ch_a_im * yr + ch_b_im * yr - ch_b_re * yi
       + ch_m_re * ch_prev_im + ch_m_im * ch_prev_re + ch_lo_im;
    ch_prev_re = yr;
    ch_prev_im = yi;
    if (meas_on && n >= meas_n0 && n <= meas_n1) fit_add(in_word[n % HIST], zr, zi);
    fr = ch_g_re * zr - ch_g_im * zi;
    fi = ch_g_re * zi + ch_g_im * zr;
    return pack(sat(longint'($floor(fr * 32768.0 + 0.5)), 16), sat(longint'($floor(fi * 32768.0 + 0.5)), 16));
  endfunction

  function automatic void fit_clear();
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        ls_r_re[i][j] = 0.0;
        ls_r_im[i][j] = 0.0;
      end
      ls_v_re[i] = 0.0;
      ls_v_im[i] = 0.0;
    end
    ls_x_pow = 0.0;
    meas_count = 0;
  endfunction

  // regressor [x, conj(x), 1]; R += conj(phi_i) phi_j, v += conj(phi_i) z
  function automatic void fit_add(logic [31:0] x, real zr, real zi);
    real pr[3];
    real pi[3];
    pr[0] = $itor(rail(x, 0)) / 32768.0;
    pi[0] = $itor(rail(x, 1)) / 32768.0;
    pr[1] = pr[0];
    pi[1] = -pi[0];
    pr[2] = 1.0;
    pi[2] = 0.0;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        ls_r_re[i][j] += pr[i] * pr[j] + pi[i] * pi[j];
        ls_r_im[i][j] += pr[i] * pi[j] - pi[i] * pr[j];
      end
      ls_v_re[i] += pr[i] * zr + pi[i] * zi;
      ls_v_im[i] += pr[i] * zi - pi[i] * zr;
    end
    ls_x_pow += pr[0] * pr[0] + pi[0] * pi[0];
    meas_count++;
  endfunction

  // Complex Gaussian elimination with partial pivoting on the 3x3 normal equations
  function automatic void fit_solve();
    real ar[3][4];
    real ai[3][4];
    real fr;
    real fi;
    real den;
    real tr;
    real ti;
    int p;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        ar[i][j] = ls_r_re[i][j];
        ai[i][j] = ls_r_im[i][j];
      end
      ar[i][3] = ls_v_re[i];
      ai[i][3] = ls_v_im[i];
    end
    for (int c = 0; c < 3; c++) begin
      p = c;
      for (int r = c + 1; r < 3; r++)
        if (ar[r][c] * ar[r][c] + ai[r][c] * ai[r][c] > ar[p][c] * ar[p][c] + ai[p][c] * ai[p][c]) p = r;
      for (int j = 0; j < 4; j++) begin
        tr = ar[c][j];
        ti = ai[c][j];
        ar[c][j] = ar[p][j];
        ai[c][j] = ai[p][j];
        ar[p][j] = tr;
        ai[p][j] = ti;
      end
      for (int r = 0; r < 3; r++) begin
        if (r == c) continue;
        den = ar[c][c] * ar[c][c] + ai[c][c] * ai[c][c];
        fr = (ar[r][c] * ar[c][c] + ai[r][c] * ai[c][c]) / den;
        fi = (ai[r][c] * ar[c][c] - ar[r][c] * ai[c][c]) / den;
        for (int j = 0; j < 4; j++) begin
          tr = fr * ar[c][j] - fi * ai[c][j];
          ti = fr * ai[c][j] + fi * ar[c][j];
          ar[r][j] -= tr;
          ai[r][j] -= ti;
        end
      end
    end
    for (int i = 0; i < 3; i++) begin
      den = ar[i][i] * ar[i][i] + ai[i][i] * ai[i][i];
      fit_re[i] = (ar[i][3] * ar[i][i] + ai[i][3] * ai[i][i]) / den;
      fit_im[i] = (ai[i][3] * ar[i][i] - ar[i][3] * ai[i][i]) / den;
    end
  endfunction

  function automatic real db10(real v);
    if (v < 1.0e-30) return -300.0;
    return 10.0 * $log10(v);
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor: acceptance, outputs, status words and the loopback, all sampled at the rising edge

  function automatic void accept_sample(logic [31:0] x);
    int h;
    h = int'(n_in % HIST);
    in_word[h] = x;
    in_edge[h] = edge_no;
    basis(x, x12r[h], x12i[h], q12r[h], q12i[h]);
    if ((lb_mode == LB_TAG || lb_mode == LB_FILE) && lb_delay == 0) schedule_lb(edge_no + LATENCY - 1, lb_value(n_in, 32'h0));
    n_in++;
  endfunction

  function automatic void accept_command(logic [31:0] word, int tag, bit drop);
    int op;
    int t;
    op = int'(word[31:28]);
    if (tag < 0) return;
    t = tag % TAGS;
    req_kind[t] = 0;
    if (op == 2) begin
      req_kind[t] = 1;
      req_addr[t] = int'(word[23:16]);
      req_count[t] = 1;
    end
    else if (op == 3 && word[26:25] != 2'd3) begin
      req_kind[t] = 2;
      req_addr[t] = -1;
      req_count[t] = int'(word[7:0]) + 1;
    end
    if (req_kind[t] != 0) begin
      req_got[t] = 0;
      req_done[t] = 1'b0;
      req_lost[t] = drop;
      if (!drop) exp_q.push_back(t);
    end
  endfunction

  function automatic logic [31:0] lb_value(longint n, logic [31:0] y);
    case (lb_mode)
      LB_CHANNEL: return channel(y, n);
      LB_TAG:     return {16'(n * 7 + 3), 16'(n ^ 16'h5a5a)};
      LB_FILE:    return (n < case_samples) ? case_lb[n] : 32'h0;
      default:    return 32'h0;
    endcase
  endfunction

  function automatic void schedule_lb(longint slot, logic [31:0] data);
    int s;
    s = int'(slot % SLOTS);
    if (slot_valid[s]) fail("bench loopback scheduler collision");
    slot_valid[s] = 1'b1;
    slot_data[s] = data;
  endfunction

  function automatic void take_output(logic [31:0] y);
    longint n;
    int lat;
    n = n_out;
    n_out++;
    lat = int'(edge_no - in_edge[n % HIST]);
    if (lat < lat_min) lat_min = lat;
    if (lat > lat_max) lat_max = lat;
    if (lat != LATENCY) fail($sformatf("sample %0d left after %0d cycles, the interface states %0d", n, lat, LATENCY));
    if (n == tp_n0) tp_e0 = edge_no;
    if (n == tp_n1) tp_e1 = edge_no;
    if (case_mode) case_check_sample(n, y);
    else check_sample(n, y);
    if (lb_mode == LB_CHANNEL || ((lb_mode == LB_TAG || lb_mode == LB_FILE) && lb_delay > 0)) begin
      if (lb_delay < 1) fail("bench: channel loopback needs LB_DELAY of at least 1");
      else schedule_lb(edge_no + lb_delay - 1, lb_value(n, y));
    end
  endfunction

  function automatic void take_status(logic [31:0] word, logic last);
    int t;
    if (exp_q.size() == 0) begin
      words_unexpected++;
      fail($sformatf("status word %08h (last %0d) with no request outstanding", word, last));
      return;
    end
    t = exp_q[0];
    // a capture read of a set never written may return unknown bits, so only register words are held to it
    if ($isunknown(last) || (req_kind[t] == 1 && $isunknown(word)))
      fail($sformatf("status word %08h (last %b) holds unknown bits", word, last));
    if (req_got[t] == 0) begin
      req_base[t] = word_ptr;
      req_first_edge[t] = edge_no;
    end
    word_store[word_ptr % WORDS] = word;
    word_ptr++;
    req_got[t]++;
    if (req_kind[t] == 1 && (word[31:24] != 8'(req_addr[t]) || word[23:16] != 8'h00))
      fail($sformatf("register read of %02h answered with %08h", req_addr[t], word));
    if (last !== (req_got[t] == req_count[t]))
      fail($sformatf("status_last %0d on word %0d of a %0d-word packet", last, req_got[t], req_count[t]));
    if (req_got[t] == req_count[t]) begin
      req_done[t] = 1'b1;
      req_last_edge[t] = edge_no;
      void'(exp_q.pop_front());
      if (case_mode) case_check_packet(t);
    end
  endfunction

  function automatic void fw_identity();
    for (int i = 0; i < MAX_N; i++) begin
      fw_re[i] = 0;
      fw_im[i] = 0;
    end
    fw_re[0] = 16384;
  endfunction

  // Everything in flight is lost once the internal reset acts
  function automatic void reset_acts();
    foreach (exp_q[k]) req_lost[exp_q[k]] = 1'b1;
    exp_q.delete();
    n_out = n_in;
    hist_start = n_in;
    unk_active = 1'b0;
    unk_count = 0;
    fw_identity();
    checker_reset(identity_set());
  endfunction

  always @(posedge clk) begin
    int s;
    if (judging) begin
      // reset window: the internal reset acts at rst_fall + 3 and ends at rst_rise + 2
      if (edge_no >= rst_fall + RESET_EDGES + 1 && (in_reset || edge_no <= rst_rise + RESET_EDGES - 1)) begin
        if (tx_in_tready !== 1'b0) fail($sformatf("tx_in_tready is %b in reset", tx_in_tready));
      end
      if (edge_no >= rst_fall + RESET_EDGES + 1 && (in_reset || edge_no <= rst_rise + RESET_EDGES)) begin
        if (tx_out_valid !== 1'b0) fail($sformatf("tx_out_valid is %b in reset", tx_out_valid));
        if (status_valid !== 1'b0) fail($sformatf("status_valid is %b in reset", status_valid));
      end
      if (!in_reset && edge_no >= rst_rise + RESET_EDGES && tx_in_tready !== 1'b1)
        fail($sformatf("tx_in_tready is %b out of reset", tx_in_tready));

      // TX in; the interface takes a beat at the fourth edge after rst_n rises whatever tready shows,
      // so that beat is counted and a low tready there is reported on its own
      if (tx_in_tvalid && (tx_in_tready === 1'b1 || (!in_reset && edge_no == rst_rise + RESET_EDGES))
          && !(in_reset && edge_no >= rst_fall + RESET_EDGES)) begin
        if (tx_in_tuser) accept_command(tx_in_tdata, beat_tag, beat_drop);
        else accept_sample(tx_in_tdata);
        if (beat_tag >= 0) begin
          tag_seen[beat_tag % TAGS] = 1'b1;
          tag_edge[beat_tag % TAGS] = edge_no;
        end
      end

      // TX out
      if (tx_out_valid === 1'b1) begin
        if (n_out < n_in) take_output(tx_out_data);
        else fail($sformatf("tx_out_valid with no sample outstanding (data %08h)", tx_out_data));
      end
      else if (tx_out_valid !== 1'b0) fail($sformatf("tx_out_valid is %b", tx_out_valid));
      if (n_out < n_in && edge_no > in_edge[n_out % HIST] + LATENCY + 3 && late_reported != n_out) begin
        late_reported = n_out;
        fail($sformatf("sample %0d accepted at edge %0d has not left", n_out, in_edge[n_out % HIST]));
      end

      // status
      if (status_valid === 1'b1) take_status(status_data, status_last);
      else if (status_valid !== 1'b0) fail($sformatf("status_valid is %b", status_valid));

      if (in_reset && edge_no == rst_fall + RESET_EDGES) reset_acts();
    end

    // loopback
    s = int'(edge_no % SLOTS);
    lb_in_valid <= slot_valid[s];
    lb_in_data <= slot_valid[s] ? slot_data[s] : 32'h0;
    slot_valid[s] = 1'b0;

    edge_no = edge_no + 1;
  end

  // ---------------------------------------------------------------------------
  // Stimulus primitives
  // Beats change at the falling edge. A process woken by the rising edge can race the design's
  // flops in Verilator, so nothing is driven at that edge except from the monitor's own block.

  function automatic int new_tag();
    int t;
    t = tag_next;
    tag_next = (tag_next + 1) % TAGS;
    tag_seen[t] = 1'b0;
    req_kind[t] = 0;
    req_done[t] = 1'b0;
    req_lost[t] = 1'b0;
    return t;
  endfunction

  task automatic beat(input bit valid, input bit user, input logic [31:0] data, input int tag, input bit drop);
    @(negedge clk);
    tx_in_tvalid = valid;
    tx_in_tuser = user;
    tx_in_tdata = data;
    tx_in_tlast = valid & ~user;
    beat_tag = tag;
    beat_drop = drop;
  endtask

  function automatic int unsigned lcg();
    lcg_state = lcg_state * 32'd1664525 + 32'd1013904223;
    return lcg_state;
  endfunction

  function automatic int rand_range(int lo, int hi);
    int unsigned r;
    r = lcg();
    return lo + int'((r >> 8) % (hi - lo + 1));
  endfunction

  function automatic logic [31:0] gen_next();
    case (gen_mode)
      GEN_ZERO: return 32'h0;
      GEN_TONES: begin
        gen_tone_pos = (gen_tone_pos + 1) % 8192;
        return pack(tone_re[gen_tone_pos], tone_im[gen_tone_pos]);
      end
      GEN_AMP: return pack(rand_range(-gen_amp, gen_amp), rand_range(-gen_amp, gen_amp));
      GEN_LIST: begin
        if (gen_list.size() > 0) return gen_list.pop_front();
        return pack(rand_range(-32768, 32767), rand_range(-32768, 32767));
      end
      default: return pack(rand_range(-32768, 32767), rand_range(-32768, 32767));
    endcase
  endfunction

  task automatic send_sample(logic [31:0] x);
    beat(1'b1, 1'b0, x, -1, 1'b0);
  endtask

  task automatic send_idle();
    beat(1'b0, 1'b0, 32'h0, -1, 1'b0);
  endtask

  task automatic fill();
    if (fill_samples) send_sample(gen_next());
    else send_idle();
  endtask

  task automatic fill_n(int count);
    repeat (count) fill();
  endtask

  task automatic samples(int count);
    repeat (count) send_sample(gen_next());
  endtask

  task automatic send_cmd(logic [31:0] word, output int tag);
    tag = new_tag();
    beat(1'b1, 1'b1, word, tag, 1'b0);
  endtask

  task automatic send_cmd_drop(logic [31:0] word, output int tag);
    tag = new_tag();
    beat(1'b1, 1'b1, word, tag, 1'b1);
  endtask

  function automatic logic [31:0] cmd_write(logic [7:0] address, int value);
    return {4'h1, 4'h0, address, 16'(value)};
  endfunction

  function automatic logic [31:0] cmd_read(logic [7:0] address);
    return {4'h2, 4'h0, address, 16'h0};
  endfunction

  function automatic logic [31:0] cmd_capture_read(bit set, int memory, int first, int count);
    return {4'h3, set, 2'(memory), 9'h0, 8'(first), 8'(count - 1)};
  endfunction

  task automatic write_reg(logic [7:0] address, int value);
    int tag;
    send_cmd(cmd_write(address, value), tag);
  endtask

  // Waits for a request's packet, feeding the filler meanwhile
  task automatic wait_req(int tag, int limit = 20000);
    int waited;
    waited = 0;
    while (!req_done[tag] && !req_lost[tag] && waited < limit) begin
      fill();
      waited++;
    end
    if (!req_done[tag]) fail($sformatf("readback request %0d not answered after %0d cycles", tag, waited));
  endtask

  function automatic logic [31:0] resp(int tag, int k = 0);
    return word_store[(req_base[tag] + k) % WORDS];
  endfunction

  task automatic read_reg(logic [7:0] address, output int value);
    int tag;
    send_cmd(cmd_read(address), tag);
    wait_req(tag);
    value = req_done[tag] ? int'(resp(tag)[15:0]) : -1;
  endtask

  task automatic expect_reg(logic [7:0] address, int value, int mask = 16'hffff);
    int got;
    read_reg(address, got);
    if ((got & mask) != (value & mask))
      fail($sformatf("register %02h reads %04h, expected %04h (mask %04h)", address, got, value & mask, mask));
  endtask

  task automatic read_status(output int value);
    read_reg(REG_STATUS, value);
  endtask

  // Polls STATUS until the bits in mask are clear; returns the OR of the sticky bits seen
  task automatic poll_idle(int mask, output int sticky, input int limit = 200000, input int gap = 16);
    int value;
    int waited;
    sticky = 0;
    waited = 0;
    forever begin
      read_status(value);
      sticky |= value & 16'hff00;
      if ((value & mask) == 0) break;
      if (waited > limit) begin
        fail($sformatf("STATUS still %04h after %0d cycles", value, waited));
        break;
      end
      fill_n(gap);
      waited += gap + 4;
    end
  endtask

  task automatic fw_write(int index, int re, int im);
    write_reg(REG_COEF + 8'(2 * index), re);
    write_reg(REG_COEF + 8'(2 * index + 1), im);
    fw_re[index] = int'(sat(re, 16));
    fw_im[index] = int'(sat(im, 16));
  endtask

  task automatic fw_write_all(int gap = 0);
    for (int i = 0; i < N; i++) begin
      write_reg(REG_COEF + 8'(2 * i), fw_re[i]);
      fill_n(gap);
      write_reg(REG_COEF + 8'(2 * i + 1), fw_im[i]);
      fill_n(gap);
    end
  endtask

  // Firmware swap; the new set may show on samples from 16 before the command and must by 16 after
  task automatic fw_swap();
    int tag;
    longint here;
    here = n_in;
    send_cmd(cmd_write(REG_SWAP, 0), tag);
    checker_expect(fw_set(), here - 16, here + 16);
  endtask


  // Reads the whole shadow bank back into fw_re/fw_im
  task automatic read_shadow();
    int tags[$];
    int tag;
    tags.delete();
    for (int i = 0; i < 2 * N; i++) begin
      send_cmd(cmd_read(REG_COEF + 8'(i)), tag);
      tags.push_back(tag);
      fill_n(3);
    end
    foreach (tags[k]) begin
      wait_req(tags[k]);
      if (k % 2 == 0) fw_re[k / 2] = int'($signed(resp(tags[k])[15:0]));
      else fw_im[k / 2] = int'($signed(resp(tags[k])[15:0]));
    end
  endtask

  // Reset: rst_n low for 'length' cycles while the filler keeps offering beats
  task automatic do_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    rst_fall = edge_no;
    in_reset = 1'b1;
    fill_n(length - 1);
    @(negedge clk);
    rst_n = 1'b1;
    rst_rise = edge_no;
    in_reset = 1'b0;
    fill_n(RESET_EDGES - 1);
  endtask

  // First reset from time zero; nothing is judged before it has acted
  task automatic first_reset();
    rst_n = 1'b0;
    repeat (24) @(negedge clk);
    judging = 1'b1;
    rst_fall = edge_no - 20;
    rst_n = 1'b1;
    rst_rise = edge_no;
    in_reset = 1'b0;
    fill_n(RESET_EDGES);
    n_out = n_in;
    hist_start = n_in;
    checker_reset(identity_set());
    fw_identity();
  endtask

  task automatic read_cap();
    int value;
    read_reg(REG_CAP, value);
    if (value[15:8] != 8'hD1 || value[3:0] < 2 || value[3:0] > 4) fail($sformatf("CAP reads %04h", value));
    else begin
      M = value[3:0];
      N = 4 * M + 1;
    end
    checker_reset(identity_set());
  endtask

  function automatic int spec_interval();
    case (M)
      2: return 122;
      4: return 438;
      default: return 256;
    endcase
  endfunction

  // Q2.14 of a real value
  function automatic int q14(real v);
    return int'(sat(longint'($floor(v * 16384.0 + 0.5)), 16));
  endfunction

  // Sets the channel: TX impairment z = a y + b conj(y) + m y(n-1) + lo, loopback f = g z
  function automatic void set_channel(real gain, real phase_deg, real lo_re, real lo_im,
                                      real mem_re, real mem_im, real loop_gain, real loop_deg);
    real ph;
    real ir;
    real ii;
    ph = phase_deg * 3.14159265358979 / 180.0;
    // imbalance k = gain * exp(-j ph); a = (1 + k) / 2, b = (1 - conj(k)) / 2
    ir = gain * $cos(ph);
    ii = -gain * $sin(ph);
    ch_a_re = (1.0 + ir) / 2.0;
    ch_a_im = ii / 2.0;
    ch_b_re = (1.0 - ir) / 2.0;
    ch_b_im = ii / 2.0;
    ch_lo_re = lo_re;
    ch_lo_im = lo_im;
    ch_m_re = mem_re;
    ch_m_im = mem_im;
    ch_g_re = loop_gain * $cos(loop_deg * 3.14159265358979 / 180.0);
    ch_g_im = loop_gain * $sin(loop_deg * 3.14159265358979 / 180.0);
    ch_prev_re = 0.0;
    ch_prev_im = 0.0;
  endfunction

  // g_lb = 1 / g, written to GLB_RE and GLB_IM
  task automatic write_glb();
    real mag;
    mag = ch_g_re * ch_g_re + ch_g_im * ch_g_im;
    write_reg(REG_GLB_RE, q14(ch_g_re / mag));
    write_reg(REG_GLB_IM, q14(-ch_g_im / mag));
  endtask

  // The loop delay of the bench's loopback changes only with nothing in flight
  task automatic set_lb_delay(int cycles);
    repeat (lb_delay + LATENCY + 4) send_idle();
    write_reg(REG_LB_DELAY, cycles);
    lb_delay = cycles;
  endtask

  function automatic void make_tones();
    real ph[6];
    real re;
    real im;
    int tone_bins[6];
    tone_bins = '{101, 547, 1103, 1709, 2311, 3109};
    for (int k = 0; k < 6; k++) ph[k] = $itor(lcg() >> 8) / 16777216.0 * 6.28318530717959;
    for (int n = 0; n < 8192; n++) begin
      re = 0.0;
      im = 0.0;
      for (int k = 0; k < 6; k++) begin
        re += 0.1 * $cos(6.28318530717959 * tone_bins[k] * n / 8192.0 + ph[k]);
        im += 0.1 * $sin(6.28318530717959 * tone_bins[k] * n / 8192.0 + ph[k]);
      end
      tone_re[n] = int'(sat(longint'($floor(re * 32768.0 + 0.5)), 16));
      tone_im[n] = int'(sat(longint'($floor(im * 32768.0 + 0.5)), 16));
    end
  endfunction

  // Residual fit over 'count' samples from sample n0
  task automatic measure(longint n0, int count, output real image_dbc, output real lo_dbc);
    fit_clear();
    meas_n0 = n0;
    meas_n1 = n0 + count - 1;
    meas_on = 1'b1;
    while (n_out <= meas_n1) fill();
    meas_on = 1'b0;
    fit_solve();
    image_dbc = db10((fit_re[1] * fit_re[1] + fit_im[1] * fit_im[1]) / (fit_re[0] * fit_re[0] + fit_im[0] * fit_im[0]));
    lo_dbc = db10((fit_re[2] * fit_re[2] + fit_im[2] * fit_im[2])
                  / ((fit_re[0] * fit_re[0] + fit_im[0] * fit_im[0]) * ls_x_pow / meas_count));
  endtask

  // ---------------------------------------------------------------------------
  // Helpers shared by the runs

  task automatic until_edge(longint target);
    while (edge_no + 1 < target) fill();
  endtask

  // Sends a command and waits until it has been accepted; returns its acceptance edge
  task automatic command_at(logic [31:0] word, output longint accepted);
    int tag;
    send_cmd(word, tag);
    fill();
    accepted = tag_seen[tag] ? tag_edge[tag] : -1;
    if (!tag_seen[tag]) fail("command word not accepted");
  endtask

  // First sample accepted after the command with this acceptance edge
  function automatic longint first_sample_after(longint accepted);
    longint n;
    n = n_in;
    while (n > hist_start && in_edge[(n - 1) % HIST] > accepted) n--;
    return n;
  endfunction

  task automatic gappy(int count, int gap_percent);
    repeat (count) begin
      if (rand_range(0, 99) < gap_percent) send_idle();
      else send_sample(gen_next());
    end
  endtask

  function automatic bit bit_of(int value, int position);
    return value[position];
  endfunction

  // Reads count words of a capture memory
  task automatic capture_read(bit set, int memory, int first, int count, output int tag);
    send_cmd(cmd_capture_read(set, memory, first, count), tag);
  endtask

  function automatic logic [31:0] expected_capture(int memory, longint n);
    int h;
    h = int'(n % HIST);
    case (memory)
      0: return in_word[h];
      1: return pack(q12r[h] * 16, q12i[h] * 16);
      default: return {16'(n * 7 + 3), 16'(n ^ 16'h5a5a)};
    endcase
  endfunction

  task automatic check_capture(int tag, int memory, longint n_first, int first, int count, string name);
    int bad;
    bad = 0;
    wait_req(tag);
    if (!req_done[tag]) return;
    for (int k = 0; k < count; k++) begin
      if (resp(tag, k) !== expected_capture(memory, n_first + (first + k) % 256)) begin
        bad++;
        if (bad <= 4)
          fail($sformatf("%s word %0d: expected %08h, got %08h", name, (first + k) % 256,
                         expected_capture(memory, n_first + (first + k) % 256), resp(tag, k)));
      end
    end
    if (bad > 4) fail($sformatf("%s: %0d words wrong in all", name, bad));
  endtask

  // Manual capture of 256 samples with the current generator; returns the first sample's index
  task automatic manual_capture(int gap_percent, output longint n_first);
    longint accepted;
    int sticky;
    command_at(cmd_write(REG_CTRL, 2), accepted);
    gappy(300, gap_percent);
    poll_idle(1 << ST_CAPTURING, sticky, 20000, 8);
    n_first = first_sample_after(accepted);
  endtask

  // ---------------------------------------------------------------------------
  // workload: closed loop through the channel model over three blocks

  // Thresholds. The channel starts with an image near -29.7 dBc and LO leakage near -30.5 dBc.
  // At STEP 0 one block removes the error up to the channel's own gain error |1 - a| (about
  // -29 dB), so each figure must fall by at least 15 dB in the first block. The floor is the
  // 12-bit active entries: a conjugate coefficient moves in steps of 2^-11 per rail, at most
  // -63 dBc of residual image, and the 16-bit DC term leaves LO far lower. After the third
  // block both must be at or below -50 dBc, and no later block may raise either by more than
  // 3 dB while it is above that.
  task automatic test_workload();
    real img[4];
    real lo[4];
    real ch_img;
    real ch_lo;
    int value;
    int blocks;
    int seen;
    int interval;
    int cycles;
    int tag;
    longint poll_edge;
    longint swap_edge[4];
    longint est_first[4];
    longint est_last[4];
    longint period;
    longint last_poll;
    longint span;
    longint updates_time;
    int measuring;
    real tput;

    max_edges = 400000;
    first_reset();
    read_cap();
    $display("FIGURE unknowns %0d", N);

    set_channel(1.04, 3.0, 0.0045, -0.0060, 0.03 * $cos(0.6), 0.03 * $sin(0.6), 0.6, 120.0);
    lb_mode = LB_CHANNEL;
    gen_mode = GEN_TONES;
    fill_samples = 1'b1;
    set_lb_delay(37);
    write_glb();
    write_reg(REG_STEP, 0);
    expect_reg(REG_STEP, 0, 7);
    expect_reg(REG_LB_DELAY, 37, 16'h03ff);

    // generation 0: identity
    samples(2000);
    measure(n_in + 16, 8192, img[0], lo[0]);
    ch_img = db10((ch_b_re * ch_b_re + ch_b_im * ch_b_im) / (ch_a_re * ch_a_re + ch_a_im * ch_a_im));
    ch_lo = db10((ch_lo_re * ch_lo_re + ch_lo_im * ch_lo_im) / ((ch_a_re * ch_a_re + ch_a_im * ch_a_im) * 0.06));
    note($sformatf("workload: identity image %.1f dBc, LO %.1f dBc (channel %.1f, %.1f)", img[0], lo[0], ch_img, ch_lo));
    if (img[0] > ch_img + 2.0 || img[0] < ch_img - 2.0) fail("workload: residual fit does not see the channel's image");

    // loop on; the first stretch, shorter than a block, has no command words at all
    allow_unknown = 1'b1;
    write_reg(REG_CTRL, 1);
    tp_n0 = n_in + 64;
    tp_n1 = tp_n0 + 19999;
    samples(20200);

    // polls of STATUS and BLOCKS every 1024 samples from here on
    seen = 0;
    measuring = 0;
    for (int k = 0; k < 4; k++) begin
      est_first[k] = -1;
      est_last[k] = -1;
      swap_edge[k] = -1;
    end
    last_poll = edge_no;
    period = 0;
    while (seen < 3 || measuring != 0) begin
      samples(1024);
      send_cmd(cmd_read(REG_STATUS), tag);
      wait_req(tag);
      value = int'(resp(tag)[15:0]);
      poll_edge = req_first_edge[tag];
      period = poll_edge - last_poll;
      last_poll = poll_edge;
      if ((value & 16'h3f00) != 0) fail($sformatf("workload: STATUS %04h shows a sticky event", value));
      if (bit_of(value, ST_ESTIMATING) && seen < 3) begin
        if (est_first[seen + 1] < 0) est_first[seen + 1] = poll_edge;
        est_last[seen + 1] = poll_edge;
      end
      read_reg(REG_BLOCKS, blocks);
      if (blocks != seen) begin
        if (blocks != seen + 1) fail($sformatf("workload: BLOCKS went from %0d to %0d", seen, blocks));
        seen = blocks;
        if (seen <= 3) swap_edge[seen] = edge_no;
        read_shadow();
        begin
          int ids[$];
          ids.push_back(fw_set());
          checker_resolve(ids);
        end
        if (seen <= 3 && measuring == 0) begin
          measuring = seen;
          fit_clear();
          meas_n0 = n_in + 512;
          meas_n1 = meas_n0 + 16383;
          meas_on = 1'b1;
        end
      end
      if (measuring != 0 && n_out > meas_n1) begin
        meas_on = 1'b0;
        fit_solve();
        img[measuring] = db10((fit_re[1] * fit_re[1] + fit_im[1] * fit_im[1]) / (fit_re[0] * fit_re[0] + fit_im[0] * fit_im[0]));
        lo[measuring] = db10((fit_re[2] * fit_re[2] + fit_im[2] * fit_im[2])
                             / ((fit_re[0] * fit_re[0] + fit_im[0] * fit_im[0]) * ls_x_pow / meas_count));
        note($sformatf("workload: after block %0d image %.1f dBc, LO %.1f dBc", measuring, img[measuring], lo[measuring]));
        measuring = 0;
      end
    end

    // update schedule
    read_reg(REG_UPD_INTERVAL, interval);
    read_reg(REG_UPD_CYCLES, cycles);
    $display("FIGURE update_interval_cycles %0d", interval);
    $display("FIGURE update_cycles %0d", cycles);
    if (interval != spec_interval()) fail($sformatf("UPD_INTERVAL %0d, the specification gives %0d at M = %0d", interval, spec_interval(), M));
    if (cycles <= 0 || cycles >= interval) fail($sformatf("UPD_CYCLES %0d is not below UPD_INTERVAL %0d", cycles, interval));
    updates_time = longint'(257 - M) * interval;
    for (int k = 2; k <= 3; k++) begin
      span = est_last[k] - est_first[k];
      note($sformatf("workload: block %0d seen estimating for %0d cycles (polls %0d apart), swap to swap %0d cycles, %0d updates take %0d",
                     k, span, period, swap_edge[k] - swap_edge[k - 1], 257 - M, updates_time));
      if (est_first[k] < 0 || span < updates_time - 2 * period - 64 || span > updates_time + 256)
        fail($sformatf("workload: block %0d estimation lasted about %0d cycles against %0d updates of %0d", k, span, 257 - M, interval));
      if (swap_edge[k] - swap_edge[k - 1] < updates_time + 256 - 2 * period
          || swap_edge[k] - swap_edge[k - 1] > updates_time + 64 + 256 + LATENCY + lb_delay + 2 * interval + 2 * period)
        fail($sformatf("workload: swaps of blocks %0d and %0d are %0d cycles apart", k - 1, k, swap_edge[k] - swap_edge[k - 1]));
    end

    // throughput over the gap-free stretch
    if (tp_e0 < 0 || tp_e1 < 0) fail("workload: throughput stretch not observed");
    else begin
      tput = $itor(tp_n1 - tp_n0 + 1) / $itor(tp_e1 - tp_e0 + 1);
      $display("FIGURE forward_samples_per_cycle %.3f", tput);
      if (tput < 0.9999) fail("workload: the forward path does not take one sample per cycle");
    end
    if (lat_min == lat_max) $display("FIGURE forward_latency_cycles %0d", lat_min);
    else fail($sformatf("workload: latency varied from %0d to %0d", lat_min, lat_max));

    // convergence
    if (img[1] > img[0] - 15.0 || lo[1] > lo[0] - 15.0) fail("workload: the first block did not reduce image and LO by 15 dB");
    for (int k = 2; k <= 3; k++) begin
      if (img[k] > -50.0 && img[k] > img[k - 1] + 3.0) fail($sformatf("workload: image rose in block %0d", k));
      if (lo[k] > -50.0 && lo[k] > lo[k - 1] + 3.0) fail($sformatf("workload: LO rose in block %0d", k));
    end
    if (img[3] > -50.0 || lo[3] > -50.0) fail("workload: image or LO above -50 dBc after the third block");
    read_status(value);
    if ((value & 16'h3f00) != 0) fail($sformatf("workload: STATUS %04h shows a sticky event", value));
  endtask

  // ---------------------------------------------------------------------------
  // forward: register map, rounding and saturation, swaps

  function automatic void push_ties_and_limits();
    int rails[$];
    // every tie of the 4-bit rounding, on both rails
    for (int k = 0; k < 4096; k++) gen_list.push_back(pack(16 * k - 32768 + 8, 16 * (4095 - k) - 32768 + 8));
    rails = '{32767, -32768, 32760, 32759, 32761, 32752, 32744, 32743, -32760, -32761, -32759, -32752,
              -32744, 8, -8, 24, -24, 0, 1, -1, 7, -7, 9, -9, 16392, -16392, 2047, -2048};
    foreach (rails[i])
      foreach (rails[j]) gen_list.push_back(pack(rails[i], rails[j]));
  endfunction

  function automatic void random_set(int kind);
    int value;
    for (int i = 0; i < N; i++) begin
      case (kind)
        0: begin
          fw_re[i] = rand_range(-32768, 32767);
          fw_im[i] = rand_range(-32768, 32767);
        end
        1: begin
          fw_re[i] = rand_range(-2000, 2000);
          fw_im[i] = rand_range(-2000, 2000);
        end
        default: begin
          // shadow pairs whose sums and differences sit on rounding ties
          fw_re[i] = 8 * rand_range(-500, 500);
          fw_im[i] = 8 * rand_range(-500, 500);
        end
      endcase
    end
    if (kind == 2) begin
      for (int m = 0; m < M; m++) begin
        for (int k = 0; k < 2; k++) begin
          value = 4 * m + k;
          fw_re[value + 2] = 8 - fw_re[value] + 16 * rand_range(-100, 100);
          fw_im[value + 2] = 8 + fw_im[value] + 16 * rand_range(-100, 100);
        end
      end
    end
    if (kind != 0) fw_re[0] += 14000;
  endfunction

  task automatic test_forward();
    int value;
    int tag;
    int tag_a;
    int tags[$];
    longint swap_n;

    max_edges = 200000;
    first_reset();
    read_cap();

    // reset values
    expect_reg(REG_CTRL, 0);
    expect_reg(REG_STATUS, 0);
    expect_reg(REG_LAMBDA_SHIFT, 8);
    expect_reg(REG_STEP, 2, 7);
    expect_reg(REG_DELTA, 16'h1000);
    expect_reg(REG_SETTLE, 64);
    expect_reg(REG_LB_DELAY, 0, 16'h03ff);
    expect_reg(REG_GLB_RE, 16'h4000);
    expect_reg(REG_GLB_IM, 0);
    expect_reg(REG_BLOCKS, 0);
    expect_reg(REG_UPD_INTERVAL, 0);
    expect_reg(REG_UPD_CYCLES, 0);
    for (int i = 0; i < 2 * N; i++) expect_reg(REG_COEF + 8'(i), (i == 0) ? 16'h4000 : 0);
    expect_reg(8'h20, 0);
    expect_reg(REG_COEF + 8'(2 * N), 0);
    expect_reg(8'hff, 0);

    // writes, clamps and read-only registers
    write_reg(REG_LAMBDA_SHIFT, 3);
    expect_reg(REG_LAMBDA_SHIFT, 8);
    write_reg(REG_LAMBDA_SHIFT, 200);
    expect_reg(REG_LAMBDA_SHIFT, 12);
    write_reg(REG_LAMBDA_SHIFT, 10);
    expect_reg(REG_LAMBDA_SHIFT, 10);
    write_reg(REG_STEP, 16'hfff5);
    expect_reg(REG_STEP, 5, 7);
    write_reg(REG_LB_DELAY, 16'hfc05);
    expect_reg(REG_LB_DELAY, 5, 16'h03ff);
    write_reg(REG_DELTA, 16'h8001);
    expect_reg(REG_DELTA, 16'h8001);
    write_reg(REG_GLB_IM, 16'hc123);
    expect_reg(REG_GLB_IM, 16'hc123);
    write_reg(REG_CAP, 0);
    write_reg(REG_BLOCKS, 5);
    write_reg(REG_UPD_INTERVAL, 7);
    write_reg(REG_UPD_CYCLES, 7);
    write_reg(REG_STATUS, 16'hffff);
    write_reg(8'h20, 16'h5555);
    expect_reg(REG_CAP, 16'hd100 | M);
    expect_reg(REG_BLOCKS, 0);
    expect_reg(REG_UPD_INTERVAL, 0);
    expect_reg(REG_UPD_CYCLES, 0);
    expect_reg(REG_STATUS, 0);
    expect_reg(8'h20, 0);

    // a write directly followed by a read of the same register
    send_cmd(cmd_write(REG_SETTLE, 77), tag);
    send_cmd(cmd_read(REG_SETTLE), tag);
    wait_req(tag);
    if (resp(tag)[15:0] != 16'd77) fail($sformatf("SETTLE read right after its write gives %0d", resp(tag)[15:0]));
    write_reg(REG_SETTLE, 64);
    write_reg(REG_LAMBDA_SHIFT, 8);

    // unknown opcodes and capture memory 3
    send_cmd(32'h0000_0000, tag);
    fill_n(20);
    read_status(value);
    if (!bit_of(value, ST_CMD_ERR)) fail($sformatf("opcode 0 did not set CMD_ERR (STATUS %04h)", value));
    read_status(value);
    if (bit_of(value, ST_CMD_ERR)) fail("CMD_ERR not cleared by the STATUS read");
    send_cmd(32'hf123_4567, tag);
    send_cmd(32'h4000_0000, tag);
    fill_n(20);
    read_status(value);
    if (!bit_of(value, ST_CMD_ERR)) fail("opcodes 4 and f did not set CMD_ERR");
    send_cmd(cmd_capture_read(0, 3, 0, 4), tag);
    fill_n(20);
    read_status(value);
    if (!bit_of(value, ST_CMD_ERR)) fail("capture read of memory 3 did not set CMD_ERR");
    if (words_unexpected != 0) fail("a dropped command produced status words");

    // a sticky event near a STATUS read, at every offset from 8 slots before to 12 after it, shows
    // in that read or the next one, never in neither, and a third read finds it cleared
    for (int kind = 0; kind < 2; kind++) begin
      int position;
      int first_word;
      int second_word;
      int third_word;
      int late;
      logic [31:0] event_word;
      position = kind ? ST_STALE : ST_CMD_ERR;
      event_word = kind ? cmd_write(REG_CTRL, 4) : 32'h5000_0000;
      late = 0;
      for (int offset = -8; offset <= 12; offset++) begin
        if (offset == 0) continue;
        read_status(value);
        if (offset > 0) begin
          send_cmd(cmd_read(REG_STATUS), tag_a);
          fill_n(offset - 1);
          send_cmd(event_word, tag);
        end
        else begin
          send_cmd(event_word, tag);
          fill_n(-offset - 1);
          send_cmd(cmd_read(REG_STATUS), tag_a);
        end
        wait_req(tag_a);
        first_word = int'(resp(tag_a)[15:0]);
        read_status(second_word);
        read_status(third_word);
        if (!bit_of(first_word, position) && !bit_of(second_word, position))
          fail($sformatf("sticky bit %0d lost: event %0d slots after a STATUS read, reads %04h then %04h",
                         position, offset, first_word, second_word));
        if (bit_of(third_word, position)) fail($sformatf("sticky bit %0d not cleared by a STATUS read", position));
        if (!bit_of(first_word, position)) late++;
      end
      note($sformatf("forward: sticky bit %0d near a STATUS read, %0d of 20 offsets shown by the next read only", position, late));
    end

    // identity: every rounding tie and the rail limits, with command words between samples
    fill_samples = 1'b1;
    gen_mode = GEN_LIST;
    push_ties_and_limits();
    while (gen_list.size() > 0) begin
      send_sample(gen_next());
      if (rand_range(0, 9) == 0) begin
        if (rand_range(0, 1) == 0) send_cmd(cmd_read(REG_SETTLE), tag);
        else send_cmd(cmd_write(REG_GLB_IM, rand_range(0, 65535)), tag);
      end
      else if (rand_range(0, 19) == 0) send_idle();
    end
    samples(1000);

    // firmware sets: full-range values, moderate values, entries on ties, a gain of two
    for (int kind = 0; kind < 4; kind++) begin
      if (kind < 3) random_set(kind);
      else begin
        fw_identity();
        fw_re[0] = 32767;
        fw_im[2] = -3000;
        fw_re[4 * M] = -20000;
        fw_im[4 * M] = 32767;
      end
      fw_write_all(1);
      samples(40);
      fw_swap();
      samples(60);
      push_ties_and_limits();
      while (gen_list.size() > 3000) void'(gen_list.pop_front());
      samples(3000);
      samples(500);
    end

    // R12: an old and a new set that no mix of products and DC term can imitate
    fw_identity();
    fw_write_all(0);
    samples(40);
    fw_swap();
    samples(200);
    fw_re[0] = 8192;
    fw_im[4] = 4096;
    fw_re[2] = 2048;
    fw_re[4 * M] = 4096;
    fw_im[4 * M] = -4096;
    fw_write_all(0);
    samples(100);
    swap_n = n_in;
    fw_swap();
    samples(300);
    note($sformatf("forward: swap command after sample %0d, first sample on the new set %0d", swap_n, last_switch_n));

    // R11: a partial write takes the newest values of the rest
    fw_write(4 * M, -1000, 1500);
    fw_write(5, 3000, -3000);
    samples(30);
    fw_swap();
    samples(300);

    // a write directly followed by a swap, and a coefficient read straight after
    fw_write(0, 15000, 0);
    fw_swap();
    send_cmd(cmd_read(REG_COEF), tag);
    samples(100);
    wait_req(tag);
    if (resp(tag)[15:0] != 16'd15000) fail("coefficient read after a swap does not return the shadow value");

    // a shadow write alone changes nothing on air
    fw_write(0, 9000, 100);
    samples(300);
    fw_swap();
    samples(200);
  endtask

  // ---------------------------------------------------------------------------
  // readback: capture alignment with gaps, the readback queue, order and timing of packets

  task automatic test_readback();
    int value;
    int tag;
    int tag_a;
    int tag_b;
    int tags[$];
    int sticky;
    longint accepted;
    longint first_a;
    longint first_b;
    longint first_c;
    longint first_d;

    max_edges = 60000;
    first_reset();
    read_cap();
    fill_samples = 1'b1;
    gen_mode = GEN_FULL;
    lb_mode = LB_TAG;
    set_lb_delay(7);

    // capture A with gaps before and during it, and readback requests just ahead of it
    gappy(60, 30);
    send_cmd(cmd_capture_read(1, 0, 0, 16), tag_a);
    gappy(2, 30);
    send_cmd(cmd_read(REG_SETTLE), tag_b);
    gappy(3, 30);
    command_at(cmd_write(REG_CTRL, 2), accepted);
    gappy(400, 30);
    poll_idle(1 << ST_CAPTURING, sticky, 20000, 8);
    first_a = first_sample_after(accepted);
    wait_req(tag_a);
    wait_req(tag_b);
    if (resp(tag_b)[15:0] != 16'd64) fail("SETTLE read next to a capture start gives a wrong value");
    read_status(value);
    if (bit_of(value, ST_LAST_SET) || !bit_of(value, ST_FRESH_A) || bit_of(value, ST_FRESH_B))
      fail($sformatf("STATUS %04h after the first capture", value));

    for (int memory = 0; memory < 3; memory++) begin
      capture_read(0, memory, 0, 256, tag);
      // a swap during the readback of f leaves the stored samples as they are
      if (memory == 2) begin
        gappy(20, 30);
        fw_swap();
      end
      check_capture(tag, memory, first_a, 0, 256, $sformatf("set A memory %0d", memory));
    end
    capture_read(0, 0, 250, 10, tag);
    check_capture(tag, 0, first_a, 250, 10, "set A x from word 250");
    read_status(value);
    if (bit_of(value, ST_FRESH_A)) fail($sformatf("STATUS %04h: set A still fresh after a swap", value));

    // capture B at a long loop delay
    set_lb_delay(300);
    gappy(50, 20);
    command_at(cmd_write(REG_CTRL, 2), accepted);
    gappy(700, 20);
    poll_idle(1 << ST_CAPTURING, sticky, 20000, 8);
    first_b = first_sample_after(accepted);
    read_status(value);
    if (!bit_of(value, ST_LAST_SET) || bit_of(value, ST_FRESH_A) || !bit_of(value, ST_FRESH_B))
      fail($sformatf("STATUS %04h after the second capture", value));
    for (int memory = 0; memory < 3; memory++) begin
      capture_read(1, memory, 0, 256, tag);
      check_capture(tag, memory, first_b, 0, 256, $sformatf("set B memory %0d", memory));
    end

    // capture A again at a loop delay of zero, the loopback in the cycle of its output
    set_lb_delay(0);
    gappy(30, 40);
    command_at(cmd_write(REG_CTRL, 2), accepted);
    gappy(400, 40);
    poll_idle(1 << ST_CAPTURING, sticky, 20000, 8);
    first_c = first_sample_after(accepted);
    capture_read(0, 2, 0, 256, tag);
    check_capture(tag, 2, first_c, 0, 256, "set A memory 2 at LB_DELAY 0");
    capture_read(0, 0, 0, 256, tag);
    check_capture(tag, 0, first_c, 0, 256, "set A memory 0 at LB_DELAY 0");

    set_lb_delay(7);

    // three register reads in consecutive cycles
    tags.delete();
    send_cmd(cmd_read(REG_SETTLE), tag);
    tags.push_back(tag);
    send_cmd(cmd_read(REG_DELTA), tag);
    tags.push_back(tag);
    send_cmd(cmd_read(REG_GLB_RE), tag);
    tags.push_back(tag);
    foreach (tags[k]) wait_req(tags[k]);
    if (resp(tags[0])[15:0] != 16'd64 || resp(tags[1])[15:0] != 16'h1000 || resp(tags[2])[15:0] != 16'h4000)
      fail("consecutive register reads return wrong values");
    for (int k = 1; k < 3; k++)
      if (req_first_edge[tags[k]] <= req_last_edge[tags[k - 1]]) fail("readback packets overlap");

    // a register read queued behind a capture read is taken when its word goes out
    capture_read(1, 0, 0, 256, tag_a);
    send_cmd(cmd_read(REG_SETTLE), tag_b);
    gappy(5, 0);
    write_reg(REG_SETTLE, 123);
    wait_req(tag_b);
    if (resp(tag_b)[15:0] != 16'd123) fail($sformatf("SETTLE read behind a capture read gives %0d, not the value written meanwhile", resp(tag_b)[15:0]));
    if (req_first_edge[tag_b] <= req_last_edge[tag_a]) fail("register word overtook the capture packet");
    check_capture(tag_a, 0, first_b, 0, 256, "set B memory 0 again");
    write_reg(REG_SETTLE, 64);

    // one request served and four queued; two more are dropped
    read_status(value);
    capture_read(1, 1, 0, 256, tag_a);
    gappy(8, 0);
    tags.delete();
    for (int k = 0; k < 4; k++) begin
      capture_read(1, 2, 16 * k, 4, tag);
      tags.push_back(tag);
    end
    send_cmd_drop(cmd_read(REG_CAP), tag);
    send_cmd_drop(cmd_capture_read(0, 0, 0, 4), tag);
    check_capture(tag_a, 1, first_b, 0, 256, "set B memory 1 ahead of a full queue");
    foreach (tags[k]) check_capture(tags[k], 2, first_b, 16 * k, 4, "queued capture read");
    gappy(20, 0);
    read_status(value);
    if (!bit_of(value, ST_RB_OVF)) fail($sformatf("STATUS %04h: RB_OVF not set by a full queue", value));
    read_status(value);
    if (bit_of(value, ST_RB_OVF)) fail("RB_OVF not cleared by the STATUS read");
    if (words_unexpected != 0) fail("dropped requests were answered");

    // LB_DELAY written during a capture, before its first sample and halfway, is used from the next
    // capture on; the bench's loop delay stays at 11 through this capture
    set_lb_delay(11);
    gappy(30, 20);
    send_cmd(cmd_write(REG_CTRL, 2), tag_a);
    write_reg(REG_LB_DELAY, 40);
    gappy(120, 20);
    write_reg(REG_LB_DELAY, 25);
    gappy(300, 20);
    poll_idle(1 << ST_CAPTURING, sticky, 20000, 8);
    first_d = first_sample_after(tag_edge[tag_a]);
    read_status(value);
    capture_read(bit_of(value, ST_LAST_SET), 2, 0, 256, tag);
    check_capture(tag, 2, first_d, 0, 256, "memory 2 of a capture with LB_DELAY written during it");
    repeat (lb_delay + LATENCY + 4) send_idle();
    lb_delay = 25;
    expect_reg(REG_LB_DELAY, 25, 16'h03ff);
    gappy(30, 20);
    command_at(cmd_write(REG_CTRL, 2), accepted);
    gappy(400, 20);
    poll_idle(1 << ST_CAPTURING, sticky, 20000, 8);
    first_d = first_sample_after(accepted);
    read_status(value);
    capture_read(bit_of(value, ST_LAST_SET), 2, 0, 256, tag);
    check_capture(tag, 2, first_d, 0, 256, "memory 2 of the capture after LB_DELAY was written");
  endtask

  // ---------------------------------------------------------------------------
  // reset: mid-traffic, in a readback packet, during a block; the first beat after each

  task automatic test_reset();
    int value;
    int tag;
    int tag_a;
    longint accepted;
    longint n_first;

    max_edges = 40000;
    first_reset();
    read_cap();
    fill_samples = 1'b1;
    gen_mode = GEN_FULL;
    lb_mode = LB_TAG;
    set_lb_delay(5);

    // state to be cleared: registers, a firmware set on air, a capture in progress
    write_reg(REG_SETTLE, 99);
    write_reg(REG_DELTA, 16'h0123);
    write_reg(REG_STEP, 5);
    random_set(1);
    fw_write_all(1);
    fw_swap();
    samples(100);
    command_at(cmd_write(REG_CTRL, 2), accepted);
    samples(100);

    // reset of minimum length in mid-traffic, with beats offered all through it
    @(negedge clk);
    rst_n = 1'b0;
    rst_fall = edge_no;
    in_reset = 1'b1;
    for (int k = 0; k < 15; k++) begin
      case (k % 4)
        0: send_cmd(cmd_write(REG_SETTLE, 5), tag);
        1: send_cmd(cmd_read(REG_CAP), tag);
        default: send_sample(gen_next());
      endcase
    end
    @(negedge clk);
    rst_n = 1'b1;
    rst_rise = edge_no;
    in_reset = 1'b0;
    tx_in_tvalid = 1'b1;
    tx_in_tuser = 1'b1;
    tx_in_tdata = cmd_write(REG_SETTLE, 6);
    beat_tag = -1;
    send_sample(gen_next());
    send_cmd(cmd_write(REG_SETTLE, 7), tag);
    // first beat after the reset: a sample, which must come out 13 cycles later
    send_sample(32'h1234_5678);
    samples(40);
    begin
      bit found;
      found = 1'b0;
      for (longint n = n_in - 1; n >= hist_start && n >= n_in - 100; n--)
        if (in_edge[n % HIST] == rst_rise + RESET_EDGES && in_word[n % HIST] == 32'h1234_5678) found = 1'b1;
      if (!found) fail("the sample in the first cycle after reset was not taken");
    end
    expect_reg(REG_SETTLE, 64);
    expect_reg(REG_DELTA, 16'h1000);
    expect_reg(REG_STEP, 2, 7);
    expect_reg(REG_STATUS, 0);
    expect_reg(REG_CTRL, 0);
    expect_reg(REG_COEF, 16'h4000);
    expect_reg(REG_COEF + 8'd1, 0);
    expect_reg(REG_LB_DELAY, 0, 16'h03ff);
    set_lb_delay(5);
    samples(200);

    // reset in the middle of a readback packet, with two requests queued behind it
    capture_read(0, 0, 0, 256, tag_a);
    send_cmd(cmd_read(REG_SETTLE), tag);
    send_cmd(cmd_read(REG_DELTA), tag);
    while (req_got[tag_a] < 40) send_sample(gen_next());
    @(negedge clk);
    rst_n = 1'b0;
    rst_fall = edge_no;
    in_reset = 1'b1;
    fill_n(15);
    @(negedge clk);
    rst_n = 1'b1;
    rst_rise = edge_no;
    in_reset = 1'b0;
    fill_n(RESET_EDGES - 1);
    // first beat after the reset: a register read
    send_cmd(cmd_read(REG_CAP), tag);
    wait_req(tag);
    if (req_done[tag] && (tag_edge[tag] != rst_rise + RESET_EDGES || resp(tag)[15:0] != (16'hd100 | M)))
      fail("register read in the first cycle after reset not answered correctly");
    if (req_done[tag_a]) fail("readback packet completed across a reset");
    samples(100);

    // reset during a block: afterwards nothing is estimated and both sets are stale
    gen_mode = GEN_AMP;
    gen_amp = 4000;
    manual_capture(0, n_first);
    read_status(value);
    if (!bit_of(value, ST_FRESH_A)) fail($sformatf("STATUS %04h after a capture", value));
    write_reg(REG_CTRL, 4);
    samples(2000);
    read_status(value);
    if (!bit_of(value, ST_ESTIMATING)) fail($sformatf("STATUS %04h: no block running", value));
    do_reset(16);
    samples(20);
    expect_reg(REG_STATUS, 0);
    write_reg(REG_CTRL, 4);
    samples(20);
    read_status(value);
    if (!bit_of(value, ST_STALE) || bit_of(value, ST_ESTIMATING))
      fail($sformatf("STATUS %04h: ESTIMATE after reset did not meet a stale set", value));
    samples(3000);
    expect_reg(REG_BLOCKS, 0);

    // reset clears the taps: a set with tap-1 terms swapped in before the first sample must see zeros
    gen_mode = GEN_FULL;
    samples(50);
    fill_samples = 1'b0;
    do_reset(16);
    fw_identity();
    fw_re[4] = 12000;
    fw_im[4] = -7000;
    fw_re[5] = 9000;
    fw_im[5] = 2000;
    fw_re[6] = -3000;
    fw_im[6] = 5000;
    fw_re[7] = -8000;
    fw_im[7] = 3000;
    fw_write_all(0);
    fw_swap();
    fill_n(20);
    fill_samples = 1'b1;
    samples(100);
  endtask

  // ---------------------------------------------------------------------------
  // ownership: firmware writes and swaps against the estimator's window, abort, HOLD, stale sets

  int s0_re [MAX_N];
  int s0_im [MAX_N];
  localparam int TRAIN_INDEX = 1;
  localparam int TRAIN_VALUE = -8192;

  // Known firmware set, swapped in, then a low-level capture. At that level q12 is zero, so the
  // estimator's corrections of the cubic coefficients are exactly zero.
  task automatic own_prepare(output longint n_first);
    fw_identity();
    fw_re[0] = 16384;
    fw_re[1] = 4096;
    fw_im[1] = -2048;
    fw_re[2] = 300;
    fw_im[2] = -200;
    fw_re[4] = -1000;
    fw_im[4] = 500;
    fw_re[4 * M] = 200;
    fw_im[4 * M] = -300;
    for (int i = 0; i < MAX_N; i++) begin
      s0_re[i] = fw_re[i];
      s0_im[i] = fw_im[i];
    end
    gen_mode = GEN_AMP;
    gen_amp = 12000;
    fw_write_all(1);
    samples(20);
    fw_swap();
    samples(60);
    gen_amp = 1000;
    samples(30);
    manual_capture(0, n_first);
    gen_amp = 12000;
    samples(20);
  endtask

  task automatic estimate_now(output longint accepted);
    allow_unknown = 1'b1;
    command_at(cmd_write(REG_CTRL, 4), accepted);
  endtask

  // Checks the estimator's set read back from the shadow: cubic terms as before, the rest sane
  task automatic check_low_level_set(string name);
    for (int m = 0; m < M; m++) begin
      for (int k = 1; k < 4; k += 2) begin
        if (fw_re[4 * m + k] != s0_re[4 * m + k] || fw_im[4 * m + k] != s0_im[4 * m + k])
          fail($sformatf("%s: cubic coefficient %0d moved from %0d,%0d to %0d,%0d on a block without cubic excitation",
                         name, 4 * m + k, s0_re[4 * m + k], s0_im[4 * m + k], fw_re[4 * m + k], fw_im[4 * m + k]));
      end
    end
    for (int i = 0; i < N; i++) begin
      if (fw_re[i] - s0_re[i] > 4096 || s0_re[i] - fw_re[i] > 4096 || fw_im[i] - s0_im[i] > 4096 || s0_im[i] - fw_im[i] > 4096)
        fail($sformatf("%s: coefficient %0d moved from %0d,%0d to %0d,%0d", name, i, s0_re[i], s0_im[i], fw_re[i], fw_im[i]));
    end
  endtask

  // Waits for the block to end; returns the OR of the sticky bits seen
  task automatic wait_block(output int sticky);
    poll_idle((1 << ST_ESTIMATING) | (1 << ST_CAPTURING), sticky, 90000, 256);
  endtask

  // One block with a train of shadow writes (W), swaps (S) and samples from offset 'start' to
  // 'stop' after the ESTIMATE; the pattern W S sample is rotated by 'rotate'. Pattern 3 is a
  // single write at 'start'. Returns 1 when the first command aborted the block.
  task automatic own_train(int start, int stop, int rotate, output bit aborted, output bit dropped);
    longint n_first;
    longint est;
    int sticky;
    int blocks_before;
    int blocks_after;
    int value;
    int tag;
    int ids[$];
    int kind;
    int est_re[MAX_N];
    bit late_write;

    read_reg(REG_BLOCKS, blocks_before);
    own_prepare(n_first);
    estimate_now(est);
    until_edge(est + start);
    if (rotate == 3) send_cmd(cmd_write(REG_COEF + 8'(2 * TRAIN_INDEX), TRAIN_VALUE), tag);
    else begin
      for (int i = start; i <= stop; i++) begin
        kind = (i - start + rotate) % 3;
        if (kind == 0) send_cmd(cmd_write(REG_COEF + 8'(2 * TRAIN_INDEX), TRAIN_VALUE), tag);
        else if (kind == 1) send_cmd(cmd_write(REG_SWAP, 0), tag);
        else send_sample(gen_next());
      end
    end
    samples(100);
    wait_block(sticky);
    read_status(value);
    sticky |= value;
    read_reg(REG_BLOCKS, blocks_after);
    read_shadow();
    aborted = bit_of(sticky, ST_ABORTED);
    dropped = bit_of(sticky, ST_FW_DROP);
    ids.delete();
    if (aborted) begin
      if (dropped) fail("ownership: a block both aborted and dropped a write");
      if (blocks_after != blocks_before) fail("ownership: an aborted block still swapped");
      for (int i = 0; i < N; i++)
        if (fw_re[i] != ((i == TRAIN_INDEX) ? TRAIN_VALUE : s0_re[i]) || fw_im[i] != s0_im[i])
          fail($sformatf("ownership: after an abort coefficient %0d reads %0d,%0d", i, fw_re[i], fw_im[i]));
      if (rotate != 3) ids.push_back(fw_set());
    end
    else begin
      if (blocks_after != blocks_before + 1) fail($sformatf("ownership: BLOCKS %0d after a block from %0d", blocks_after, blocks_before));
      if (rotate != 3 && !dropped) fail("ownership: a train through the window did not set FW_DROP");
      late_write = (fw_re[TRAIN_INDEX] == TRAIN_VALUE);
      for (int i = 0; i < MAX_N; i++) est_re[i] = fw_re[i];
      fw_re[TRAIN_INDEX] = s0_re[TRAIN_INDEX];
      check_low_level_set("ownership");
      // the estimator's own set first, then the firmware's swaps of later writes may follow
      ids.push_back(fw_set());
      if (late_write) begin
        fw_re[TRAIN_INDEX] = TRAIN_VALUE;
        ids.push_back(fw_set());
      end
      for (int i = 0; i < MAX_N; i++) fw_re[i] = est_re[i];
    end
    if (ids.size() > 0) checker_resolve(ids);
    else if (unk_active) fail("ownership: outputs changed although no swap took effect");
    allow_unknown = 1'b0;
    if (rotate == 3 && aborted) begin
      // the write took effect in the shadow only; put a known set on air
      fw_swap();
      samples(40);
    end
    samples(60);
  endtask

  // Block configuration: LAMBDA_SHIFT, STEP, DELTA, GLB_RE, GLB_IM
  typedef int config_t [5];

  task automatic write_config(config_t value);
    // DELTA first, so that a write right after ESTIMATE meets the initial covariance write
    write_reg(REG_DELTA, value[2]);
    write_reg(REG_LAMBDA_SHIFT, value[0]);
    write_reg(REG_GLB_RE, value[3]);
    write_reg(REG_GLB_IM, value[4]);
    write_reg(REG_STEP, value[1]);
  endtask

  task automatic expect_config(config_t value, string name);
    int got;
    int address[5];
    address = '{REG_LAMBDA_SHIFT, REG_STEP, REG_DELTA, REG_GLB_RE, REG_GLB_IM};
    for (int k = 0; k < 5; k++) begin
      read_reg(8'(address[k]), got);
      if (got != (value[k] & 16'hffff))
        fail($sformatf("%s: register %02h reads %04h, %04h was written", name, address[k], got, value[k] & 16'hffff));
    end
  endtask

  // One block on a replayed capture under the known set s0, with the configuration 'start' written
  // ahead of it. With 'rewrite' set, 'early' is written right after ESTIMATE and 'late' halfway
  // through. Coefficient reads run through the estimator's load and must each return the value
  // before or after that coefficient's update. Returns the set read back after the block.
  task automatic config_block(logic [31:0] capture_list[$], bit write_start, config_t start, bit rewrite,
                              config_t early, config_t late, string name,
                              output int result_re[MAX_N], output int result_im[MAX_N]);
    longint n_first;
    longint est;
    int sticky;
    int value;
    int ids[$];
    int tags[$];
    int tag;
    int address;
    int seen_after;
    bit after[2 * MAX_N];
    int before_value;
    int after_value;

    fw_identity();
    for (int i = 0; i < N; i++) begin
      fw_re[i] = (i == 0) ? 15000 : 150 * i - 700;
      fw_im[i] = 90 * i - 400;
    end
    for (int i = 0; i < MAX_N; i++) begin
      s0_re[i] = fw_re[i];
      s0_im[i] = fw_im[i];
    end
    gen_mode = GEN_AMP;
    gen_amp = 12000;
    fw_write_all(1);
    samples(20);
    fw_swap();
    samples(60);
    if (write_start) write_config(start);

    // the same 20 samples ahead of the capture and the same capture each time, so y and the loopback repeat exactly
    gen_mode = GEN_LIST;
    gen_list = capture_list;
    samples(20);
    manual_capture(0, n_first);
    gen_mode = GEN_AMP;
    estimate_now(est);
    if (rewrite) begin
      write_config(early);
      until_edge(est + longint'(257 - M) * spec_interval() / 2);
      write_config(late);
    end

    // a read every other cycle from an interval before the last update to 200 cycles after it
    until_edge(est + longint'(256 - M) * spec_interval());
    tags.delete();
    while (edge_no < est + longint'(257 - M) * spec_interval() + 200) begin
      send_cmd(cmd_read(REG_COEF + 8'(tags.size() % (2 * N))), tag);
      tags.push_back(tag);
      send_sample(gen_next());
    end
    foreach (tags[k]) wait_req(tags[k]);
    wait_block(sticky);
    read_status(value);
    sticky |= value;
    if ((sticky & 16'h3f00) != 0) fail($sformatf("%s: sticky bits %04h", name, sticky & 16'hff00));
    read_shadow();
    for (int i = 0; i < MAX_N; i++) begin
      result_re[i] = fw_re[i];
      result_im[i] = fw_im[i];
    end
    ids.delete();
    ids.push_back(fw_set());
    checker_resolve(ids);
    allow_unknown = 1'b0;

    seen_after = 0;
    for (int r = 0; r < 2 * N; r++) after[r] = 1'b0;
    foreach (tags[k]) begin
      if (!req_done[tags[k]]) continue;
      address = k % (2 * N);
      before_value = (address % 2) ? s0_im[address / 2] : s0_re[address / 2];
      after_value = (address % 2) ? result_im[address / 2] : result_re[address / 2];
      value = int'($signed(resp(tags[k])[15:0]));
      if (before_value != after_value && !after[address] && value == after_value) begin
        after[address] = 1'b1;
        seen_after++;
      end
      if (value != before_value && value != after_value)
        fail($sformatf("%s: coefficient register %02h read %0d during the load, before %0d, after %0d",
                       name, REG_COEF + address, value, before_value, after_value));
      else if (after[address] && value != after_value)
        fail($sformatf("%s: coefficient register %02h went back to %0d after showing %0d", name, REG_COEF + address, value, after_value));
    end
    note($sformatf("%s: %0d coefficient reads around the load, %0d registers seen to change", name, tags.size(), seen_after));
    samples(50);
  endtask

  function automatic bit same_set(int a_re[MAX_N], int a_im[MAX_N], int b_re[MAX_N], int b_im[MAX_N]);
    for (int i = 0; i < N; i++)
      if (a_re[i] != b_re[i] || a_im[i] != b_im[i]) return 1'b0;
    return 1'b1;
  endfunction

  // Registers written during a block are used from the next block on. Four blocks on one replayed
  // capture: V with writes of X and W during it, W (as written in the first) with writes of X and
  // V, then V and W each with no writes; the first two must give the sets of the last two.
  task automatic test_config_blocks();
    logic [31:0] capture_list[$];
    config_t v;
    config_t w;
    config_t x;
    real mag;
    int r_re[4][MAX_N];
    int r_im[4][MAX_N];
    int t_re[MAX_N];
    int t_im[MAX_N];

    mag = ch_g_re * ch_g_re + ch_g_im * ch_g_im;
    v = '{9, 1, 16'h0c00, q14(ch_g_re / mag), q14(-ch_g_im / mag)};
    w = '{11, 3, 16'h2000, q14(ch_g_re / mag) - 1200, q14(-ch_g_im / mag) + 1500};
    x = '{12, 7, 16'hf000, 16'h7fff, 16'h8000};
    capture_list.delete();
    for (int k = 0; k < 320; k++) capture_list.push_back(pack(rand_range(-9000, 9000), rand_range(-9000, 9000)));

    config_block(capture_list, 1'b1, v, 1'b1, x, w, "config block 1", t_re, t_im);
    r_re[0] = t_re;
    r_im[0] = t_im;
    expect_config(w, "config block 1");
    config_block(capture_list, 1'b0, w, 1'b1, x, v, "config block 2", t_re, t_im);
    r_re[1] = t_re;
    r_im[1] = t_im;
    expect_config(v, "config block 2");
    config_block(capture_list, 1'b0, v, 1'b0, x, x, "config block 3", t_re, t_im);
    r_re[2] = t_re;
    r_im[2] = t_im;
    config_block(capture_list, 1'b1, w, 1'b0, x, x, "config block 4", t_re, t_im);
    r_re[3] = t_re;
    r_im[3] = t_im;
    if (same_set(r_re[2], r_im[2], r_re[3], r_im[3])) fail("config: blocks under V and W gave the same set");
    if (!same_set(r_re[0], r_im[0], r_re[2], r_im[2]))
      fail("config: a block with writes during it differs from the block that starts with the same registers");
    if (!same_set(r_re[1], r_im[1], r_re[3], r_im[3]))
      fail("config: a block does not take the registers written during the one before");
    for (int i = 0; i < N; i++)
      note($sformatf("config: coefficient %0d from %0d,%0d to %0d,%0d under V, %0d,%0d under W", i, s0_re[i], s0_im[i],
                     r_re[2][i], r_im[2][i], r_re[3][i], r_im[3][i]));
  endtask

  task automatic test_ownership();
    longint n_first;
    longint est;
    longint first_new;
    longint own_first_word;
    longint own_last_word;
    longint read_latency;
    longint hold_swap;
    longint capture_seen;
    int value;
    int sticky;
    int tag;
    int polls;
    int start;
    int stop;
    int covered_from;
    int ids[$];
    int blocks_before;
    bit aborted;
    bit dropped;
    bit done;

    max_edges = 700000;
    first_reset();
    read_cap();
    fill_samples = 1'b1;
    set_channel(1.10, 6.0, 0.04, -0.03, 0.05, 0.02, 0.7, -45.0);
    lb_mode = LB_CHANNEL;
    set_lb_delay(20);
    write_glb();
    write_reg(REG_STEP, 0);
    gen_mode = GEN_AMP;
    gen_amp = 12000;
    samples(50);

    // stale sets: after reset, and after a swap that follows a capture
    write_reg(REG_CTRL, 4);
    samples(20);
    read_status(value);
    if (!bit_of(value, ST_STALE) || bit_of(value, ST_ESTIMATING)) fail($sformatf("STATUS %04h: ESTIMATE after reset not refused", value));
    gen_amp = 1000;
    manual_capture(0, n_first);
    read_status(value);
    if (!bit_of(value, ST_FRESH_A) || bit_of(value, ST_LAST_SET)) fail($sformatf("STATUS %04h after capture A", value));
    fw_swap();
    samples(20);
    write_reg(REG_CTRL, 4);
    samples(20);
    read_status(value);
    if (!bit_of(value, ST_STALE) || bit_of(value, ST_ESTIMATING) || bit_of(value, ST_FRESH_A))
      fail($sformatf("STATUS %04h: ESTIMATE on a set older than the last swap not refused", value));
    expect_reg(REG_BLOCKS, 0);
    gen_amp = 12000;

    // calibration block: where the swap lands and where OWNED is seen
    own_prepare(n_first);
    read_status(value);
    estimate_now(est);

    // a capture read of the set under estimation waits for the estimator and returns it whole
    samples(10);
    capture_read(bit_of(value, ST_LAST_SET), 0, 0, 256, tag);
    check_capture(tag, 0, n_first, 0, 256, "set under estimation, memory 0");
    note($sformatf("ownership: capture read during the block took %0d cycles for 256 words",
                   req_last_edge[tag] - req_first_edge[tag] + 1));
    until_edge(est + longint'(257 - M) * spec_interval() - 700);
    own_first_word = -1;
    own_last_word = -1;
    read_latency = 1000;
    polls = 0;
    done = 1'b0;
    sticky = 0;
    while (!done && polls < 3000) begin
      send_cmd(cmd_read(REG_STATUS), tag);
      wait_req(tag);
      value = int'(resp(tag)[15:0]);
      sticky |= value;
      polls++;
      if (req_first_edge[tag] - tag_edge[tag] < read_latency) read_latency = req_first_edge[tag] - tag_edge[tag];
      if (bit_of(value, ST_OWNED)) begin
        if (own_first_word < 0) own_first_word = req_first_edge[tag];
        own_last_word = req_first_edge[tag];
      end
      if (!bit_of(value, ST_ESTIMATING) && !bit_of(value, ST_OWNED)) done = 1'b1;
      send_sample(gen_next());
    end
    samples(LATENCY + 30);
    if (!unk_active) fail("ownership: the estimator's swap changed no output");
    first_new = unk_active ? in_edge[unk_first % HIST] - est : -1;
    read_shadow();
    check_low_level_set("calibration block");
    ids.delete();
    ids.push_back(fw_set());
    checker_resolve(ids);
    allow_unknown = 1'b0;
    if (bit_of(sticky, ST_COV_OVF) || bit_of(sticky, ST_FW_DROP) || bit_of(sticky, ST_ABORTED))
      fail($sformatf("ownership: sticky bits %04h in a plain block", sticky & 16'hff00));
    if (own_first_word < 0) fail("ownership: OWNED never seen before the estimator's swap");
    note($sformatf("ownership: read latency %0d, OWNED seen from %0d to %0d after ESTIMATE, first new sample accepted at %0d",
                   read_latency, own_first_word - est, own_last_word - est, first_new));
    samples(50);

    // trains of writes, swaps and samples over every cycle of the window
    start = int'(own_first_word - read_latency - est);
    stop = int'(first_new) + 24;
    covered_from = -1;
    for (int rotate = 0; rotate < 3; rotate++) begin
      for (int attempt = 0; attempt < 3; attempt++) begin
        own_train(start, stop, rotate, aborted, dropped);
        if (!aborted) break;
        note($sformatf("ownership: train from offset %0d aborted the block, window starts later", start));
        start++;
      end
      if (aborted) fail("ownership: trains keep aborting the block");
    end
    covered_from = start;

    // single writes just ahead of the window must abort the block
    for (int attempt = 1; attempt <= 3; attempt++) begin
      own_train(start - attempt, start - attempt, 3, aborted, dropped);
      if (aborted) break;
      covered_from = start - attempt;
      note($sformatf("ownership: single write at offset %0d was dropped as well", start - attempt));
    end
    if (!aborted) fail("ownership: no write ahead of the window aborted the block");
    note($sformatf("ownership: writes and swaps in every cycle from offset %0d to %0d behaved per the window rule, offset %0d aborted",
                   start, stop, covered_from - 1));

    // the loop holds after an abort until firmware's swap
    read_reg(REG_BLOCKS, blocks_before);
    write_reg(REG_SETTLE, 300);
    fw_write_all(1);
    fw_swap();
    samples(50);
    read_status(value);
    write_reg(REG_CTRL, 1);
    polls = 0;
    do begin
      fill_n(8);
      read_status(value);
      polls++;
    end while (!bit_of(value, ST_CAPTURING) && polls < 200);
    if (!bit_of(value, ST_CAPTURING)) fail("ownership: the loop never started a capture");
    fw_write(3, 100, 100);
    samples(20);
    read_status(value);
    if (!bit_of(value, ST_ABORTED) || !bit_of(value, ST_HOLD) || bit_of(value, ST_CAPTURING))
      fail($sformatf("ownership: STATUS %04h after a write during the loop's capture", value));
    write_reg(REG_CTRL, 3);
    for (int k = 0; k < 10; k++) begin
      samples(200);
      read_status(value);
      if (!bit_of(value, ST_HOLD) || bit_of(value, ST_CAPTURING) || bit_of(value, ST_ESTIMATING))
        fail($sformatf("ownership: STATUS %04h while the loop should hold", value));
    end
    command_at(cmd_write(REG_SWAP, 0), hold_swap);
    checker_expect(fw_set(), n_in - 16, n_in + 16);
    capture_seen = -1;
    polls = 0;
    do begin
      fill_n(4);
      send_cmd(cmd_read(REG_STATUS), tag);
      wait_req(tag);
      value = int'(resp(tag)[15:0]);
      polls++;
    end while (!bit_of(value, ST_CAPTURING) && polls < 200);
    capture_seen = req_first_edge[tag];
    if (bit_of(value, ST_HOLD)) fail("ownership: HOLD still set after firmware's swap");
    note($sformatf("ownership: capture seen %0d cycles after firmware's swap with SETTLE 300", capture_seen - hold_swap));
    if (capture_seen - hold_swap < 300 || capture_seen - hold_swap > 300 + 200) fail("ownership: the settle delay after firmware's swap was not kept");
    poll_idle(1 << ST_CAPTURING, sticky, 20000, 8);
    read_status(value);
    if (!bit_of(value, ST_ESTIMATING)) fail($sformatf("ownership: STATUS %04h, the loop did not start its block", value));
    samples(1000);
    fw_write(3, 200, 0);
    samples(20);
    read_status(value);
    if (!bit_of(value, ST_ABORTED) || !bit_of(value, ST_HOLD) || bit_of(value, ST_ESTIMATING))
      fail($sformatf("ownership: STATUS %04h after a write during the loop's block", value));
    write_reg(REG_CTRL, 0);
    fw_swap();
    samples(100);
    expect_reg(REG_BLOCKS, blocks_before);

    test_config_blocks();
  endtask

  // ---------------------------------------------------------------------------
  // silent: a silent block that saturates the covariance, then a low-level block

  task automatic test_silent();
    longint n_first;
    longint est;
    int sticky;
    int value;
    int ids[$];
    real c_re;
    real c_im;
    real z_re;
    real z_im;

    max_edges = 200000;
    first_reset();
    read_cap();
    fill_samples = 1'b1;
    set_channel(1.02, 1.0, 0.03, -0.02, 0.0, 0.0, 0.8, 60.0);
    lb_mode = LB_CHANNEL;
    set_lb_delay(9);
    write_glb();
    write_reg(REG_STEP, 0);
    // DELTA 64: silent directions grow by (1 + 2^-8)^254 = 2.7 and pass the 128 limit of Q8.20
    write_reg(REG_DELTA, 16'h4000);
    for (int i = 0; i < MAX_N; i++) begin
      s0_re[i] = fw_re[i];
      s0_im[i] = fw_im[i];
    end
    gen_mode = GEN_ZERO;
    samples(40);
    manual_capture(0, n_first);
    estimate_now(est);
    wait_block(sticky);
    read_status(value);
    sticky |= value;
    if (!bit_of(sticky, ST_COV_OVF)) fail($sformatf("silent: block at DELTA 64 without COV_OVF (sticky %04h)", sticky));
    read_shadow();
    ids.delete();
    ids.push_back(fw_set());
    checker_resolve(ids);
    allow_unknown = 1'b0;
    for (int i = 0; i < 4 * M; i++)
      if (fw_re[i] != s0_re[i] || fw_im[i] != s0_im[i])
        fail($sformatf("silent: coefficient %0d moved to %0d,%0d without excitation", i, fw_re[i], fw_im[i]));
    // the DC term must now cancel most of the LO leakage: y = 2c, z = a y + b conj(y) + lo
    c_re = $itor(fw_re[4 * M]) / 16384.0;
    c_im = $itor(fw_im[4 * M]) / 16384.0;
    z_re = ch_a_re * c_re - ch_a_im * c_im + ch_b_re * c_re + ch_b_im * c_im + ch_lo_re;
    z_im = ch_a_re * c_im + ch_a_im * c_re + ch_b_im * c_re - ch_b_re * c_im + ch_lo_im;
    note($sformatf("silent: DC term %.4f, %.4f, leakage left %.5f of %.5f", c_re, c_im,
                   $sqrt(z_re * z_re + z_im * z_im), $sqrt(ch_lo_re * ch_lo_re + ch_lo_im * ch_lo_im)));
    if (z_re * z_re + z_im * z_im > 0.0625 * (ch_lo_re * ch_lo_re + ch_lo_im * ch_lo_im))
      fail("silent: the silent block's DC correction does not cancel the leakage");
    gen_mode = GEN_AMP;
    gen_amp = 12000;
    samples(500);

    // low-level block at the default DELTA: no overflow, cubic terms untouched
    write_reg(REG_DELTA, 16'h1000);
    for (int i = 0; i < MAX_N; i++) begin
      s0_re[i] = fw_re[i];
      s0_im[i] = fw_im[i];
    end
    gen_amp = 1000;
    samples(40);
    manual_capture(0, n_first);
    gen_amp = 12000;
    estimate_now(est);
    wait_block(sticky);
    read_status(value);
    sticky |= value;
    if (bit_of(sticky, ST_COV_OVF)) fail($sformatf("silent: low-level block at DELTA 16 set COV_OVF (sticky %04h)", sticky));
    read_shadow();
    check_low_level_set("low-level block");
    ids.delete();
    ids.push_back(fw_set());
    checker_resolve(ids);
    allow_unknown = 1'b0;
    samples(1000);
    expect_reg(REG_BLOCKS, 2);
  endtask

  // ---------------------------------------------------------------------------
  // restart: a reset that meets a dirty tap line, and a block abandoned early in its first update

  // A full-scale sample is the last one into the taps before a reset of minimum length. The first
  // sample after it is zero, so under a set of tap-1 terms its output is 0 only if the reset cleared
  // every rail of the history.
  task automatic restart_taps();
    int seen;

    fill_samples = 1'b0;
    gen_mode = GEN_FULL;
    samples(20);
    send_sample(32'h7fff_7fff);
    fill_n(LATENCY + 4);
    do_reset(16);

    fw_identity();
    fw_re[4] = 6000;
    fw_im[4] = -2000;
    fw_re[5] = 8000;
    fw_im[5] = 3000;
    fw_re[6] = -1000;
    fw_im[6] = 1500;
    fw_re[7] = 2000;
    fw_im[7] = -500;
    fw_write_all(0);
    fw_swap();
    fill_n(20);

    seen = checked;
    send_sample(32'h0000_0000);
    send_sample(32'h0100_ff00);
    fill_n(LATENCY + 4);
    if (checked != seen + 2) fail($sformatf("restart: %0d of the first 2 samples after reset checked", checked - seen));
  endtask

  // The SWAP comes 70 cycles after ESTIMATE, inside the first update and ahead of its first
  // covariance write-back at cycle 86, so the abandoned block leaves UPD_CYCLES at 0.
  task automatic restart_abort();
    longint n_first;
    longint est;
    int value;

    fill_samples = 1'b1;
    gen_mode = GEN_AMP;
    gen_amp = 4000;
    lb_mode = LB_TAG;
    set_lb_delay(5);
    manual_capture(0, n_first);
    read_status(value);
    if (!bit_of(value, ST_FRESH_A)) fail($sformatf("restart: STATUS %04h after a capture", value));

    command_at(cmd_write(REG_CTRL, 4), est);
    until_edge(est + 70);
    fw_swap();
    samples(20);
    read_status(value);
    if (!bit_of(value, ST_ABORTED) || bit_of(value, ST_ESTIMATING) || bit_of(value, ST_HOLD))
      fail($sformatf("restart: STATUS %04h after a SWAP in the first update", value));
    expect_reg(REG_UPD_CYCLES, 0);
    expect_reg(REG_UPD_INTERVAL, 0);
    expect_reg(REG_BLOCKS, 0);
    samples(50);
  endtask

  task automatic test_restart();
    max_edges = 20000;
    first_reset();
    read_cap();
    restart_taps();
    restart_abort();
  endtask

  // ---------------------------------------------------------------------------
  // case: replay of a generated case from tests/cases

  bit tag_poll [TAGS];

  function automatic void case_check_sample(longint n, logic [31:0] y);
    int r;
    bit shows_new;
    if (n >= case_samples) begin
      fail($sformatf("case: output %0d beyond the %0d samples of the case", n, case_samples));
      return;
    end
    r = case_region[n];
    if (r < 0 || case_out[n] === case_alt[n]) begin
      if (y !== case_out[n]) fail($sformatf("case: sample %0d (input %08h): expected %08h, got %08h", n, in_word[n % HIST], case_out[n], y));
      else checked++;
      return;
    end
    if (y !== case_out[n] && y !== case_alt[n]) begin
      fail($sformatf("case: sample %0d next to a swap: expected %08h or %08h, got %08h", n, case_out[n], case_alt[n], y));
      return;
    end
    checked++;
    shows_new = case_after[n] ? (y === case_out[n]) : (y === case_alt[n]);
    if (shows_new) case_switched[r] = 1'b1;
    else if (case_switched[r]) fail($sformatf("case: sample %0d went back to the old set after the swap showed", n));
  endfunction

  function automatic void case_check_packet(int tag);
    logic [35:0] expected;
    if (tag_poll[tag]) return;
    for (int k = 0; k < req_count[tag]; k++) begin
      if (case_status_pos >= case_status_n) begin
        fail($sformatf("case: status word %08h beyond the %0d expected", resp(tag, k), case_status_n));
        continue;
      end
      expected = case_status[case_status_pos];
      if (resp(tag, k) !== expected[31:0] || (k == req_count[tag] - 1) !== expected[32])
        fail($sformatf("case: status word %0d: expected %08h (last %0d), got %08h (last %0d)",
                       case_status_pos, expected[31:0], expected[32], resp(tag, k), k == req_count[tag] - 1));
      case_status_pos++;
    end
  endfunction

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic test_case();
    string dir;
    string line;
    string sticky_list;
    int fd;
    int count;
    int info_samples;
    int info_stim;
    int info_status;
    int info_delay;
    int sample_pos [$];
    int swap_pos [$];
    int wait_pos [$];
    int wait_sticky [$];
    int wait_count;
    int sticky;
    int value;
    int tag;
    int kind;
    int step;
    int best;
    int polls;
    logic [31:0] data;

    max_edges = 400000;
    dir = {"tests/cases/", case_name, "/"};
    if (case_name == "" || !file_exists({dir, "stim.hex"}) || !file_exists({dir, "info.txt"}) || !file_exists({dir, "lb.hex"})
        || !file_exists({dir, "out.hex"}) || !file_exists({dir, "out_alt.hex"}) || !file_exists({dir, "status.hex"})) begin
      fail($sformatf("case: files of case '%s' missing in %s", case_name, dir));
      return;
    end

    // info.txt: counts, loop delay and the sticky bits the polls of each wait must show
    fd = $fopen({dir, "info.txt"}, "r");
    void'($fgets(line, fd));
    $fclose(fd);
    sticky_list = "";
    count = $sscanf(line, "samples=%d stim=%d status=%d lb_delay=%d poll_sticky=%s",
                    info_samples, info_stim, info_status, info_delay, sticky_list);
    if (count != 5 || info_samples > CASE_MAX || info_stim > STIM_MAX || info_status > CASE_MAX) begin
      fail($sformatf("case: info.txt not understood: %s", line));
      return;
    end
    wait_sticky.delete();
    if (sticky_list != "none") begin
      for (int k = 0; k + 4 <= sticky_list.len(); k += 5) wait_sticky.push_back(sticky_list.substr(k, k + 3).atohex());
    end

    for (int k = 0; k < STIM_MAX; k++) case_stim[k] = 36'hf_ffff_ffff;
    for (int k = 0; k < CASE_MAX; k++) case_status[k] = 36'hf_ffff_ffff;
    $readmemh({dir, "stim.hex"}, case_stim);
    $readmemh({dir, "lb.hex"}, case_lb, 0, info_samples - 1);
    $readmemh({dir, "out.hex"}, case_out, 0, info_samples - 1);
    $readmemh({dir, "out_alt.hex"}, case_alt, 0, info_samples - 1);
    $readmemh({dir, "status.hex"}, case_status);
    case_steps = 0;
    while (case_steps < STIM_MAX && case_stim[case_steps][35:32] != 4'hf) case_steps++;
    case_status_n = 0;
    while (case_status_n < CASE_MAX && case_status[case_status_n][35:32] != 4'hf) case_status_n++;
    case_samples = info_samples;
    if (case_steps != info_stim || case_status_n != info_status)
      fail($sformatf("case: %0d steps and %0d status words read, info.txt gives %0d and %0d", case_steps, case_status_n, info_stim, info_status));

    // samples within 16 steps of a firmware swap, with no wait between, may show either set
    sample_pos.delete();
    swap_pos.delete();
    wait_pos.delete();
    for (int k = 0; k < case_steps; k++) begin
      kind = int'(case_stim[k][35:32]);
      data = case_stim[k][31:0];
      if (kind == 0) sample_pos.push_back(k);
      if (kind == 1 && data[31:28] == 4'h1 && data[23:16] == REG_SWAP) swap_pos.push_back(k);
      if (kind == 3) wait_pos.push_back(k);
    end
    if (sample_pos.size() != case_samples) fail($sformatf("case: %0d samples in stim.hex, info.txt gives %0d", sample_pos.size(), case_samples));
    if (wait_sticky.size() != wait_pos.size()) fail("case: poll_sticky does not list every wait");
    foreach (sample_pos[n]) begin
      case_region[n] = -1;
      case_after[n] = 1'b0;
      foreach (swap_pos[w]) begin
        best = 1;
        foreach (wait_pos[v])
          if ((wait_pos[v] > sample_pos[n] && wait_pos[v] < swap_pos[w]) || (wait_pos[v] > swap_pos[w] && wait_pos[v] < sample_pos[n])) best = 0;
        if (best && sample_pos[n] - swap_pos[w] <= 16 && swap_pos[w] - sample_pos[n] <= 16) begin
          case_region[n] = w;
          case_after[n] = sample_pos[n] > swap_pos[w];
        end
      end
    end
    foreach (swap_pos[w]) case_switched[w] = 1'b0;
    note($sformatf("case %s: %0d steps, %0d samples, %0d status words, %0d firmware swaps, %0d waits, LB_DELAY %0d",
                   case_name, case_steps, case_samples, case_status_n, swap_pos.size(), wait_pos.size(), info_delay));

    for (int k = 0; k < TAGS; k++) tag_poll[k] = 1'b0;
    first_reset();
    case_mode = 1'b1;
    lb_mode = LB_FILE;
    lb_delay = info_delay;
    fill_samples = 1'b0;
    wait_count = 0;

    for (step = 0; step < case_steps; step++) begin
      kind = int'(case_stim[step][35:32]);
      data = case_stim[step][31:0];
      case (kind)
        0: send_sample(data);
        1: send_cmd(data, tag);
        2: send_idle();
        3: begin
          // every status word expected so far, then STATUS until bits 0 and 1 are clear
          polls = 0;
          while (exp_q.size() > 0 && polls < 100000) begin
            send_idle();
            polls++;
          end
          if (exp_q.size() > 0) fail("case: status words missing at a wait");
          sticky = 0;
          polls = 0;
          forever begin
            tag = new_tag();
            tag_poll[tag] = 1'b1;
            beat(1'b1, 1'b1, cmd_read(REG_STATUS), tag, 1'b0);
            wait_req(tag);
            value = req_done[tag] ? int'(resp(tag)[15:0]) : 16'hffff;
            sticky |= value & 16'hff00;
            polls++;
            if ((value & 3) == 0 || polls > 2000) break;
            repeat (60) send_idle();
          end
          if ((value & 3) != 0) fail("case: block still running after 2000 polls");
          if (wait_count < wait_sticky.size() && sticky != wait_sticky[wait_count])
            fail($sformatf("case: polls of wait %0d show sticky bits %04h, expected %04h", wait_count, sticky, wait_sticky[wait_count]));
          wait_count++;
        end
        default: fail($sformatf("case: step %0d has kind %0d", step, kind));
      endcase
    end
    repeat (LATENCY + info_delay + 4) send_idle();
    polls = 0;
    while (exp_q.size() > 0 && polls < 2000) begin
      send_idle();
      polls++;
    end
    if (n_out != case_samples) fail($sformatf("case: %0d outputs seen, %0d expected", n_out, case_samples));
    if (case_status_pos != case_status_n) fail($sformatf("case: %0d status words seen, %0d expected", case_status_pos, case_status_n));
    if (lat_min == lat_max && lat_max > 0) $display("FIGURE forward_latency_cycles %0d", lat_min);
  endtask


  initial begin
    for (int i = 0; i < TAGS; i++) begin
      tag_seen[i] = 1'b0;
      req_done[i] = 1'b0;
      req_lost[i] = 1'b0;
      req_kind[i] = 0;
    end
    for (int i = 0; i < SLOTS; i++) slot_valid[i] = 1'b0;
    for (int i = 0; i < MAX_N; i++) begin
      fw_re[i] = 0;
      fw_im[i] = 0;
    end
    fit_clear();
    make_tones();
    #0;
    case (test_name)
      "workload":  test_workload();
      "forward":   test_forward();
      "readback":  test_readback();
      "reset":     test_reset();
      "ownership": test_ownership();
      "silent":    test_silent();
      "restart":   test_restart();
      "case":      test_case();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
