// Unit testbench of the estimator on the capture unit and the coefficient register: one block, traced update by update
`timescale 1ns / 1ps

module est_tb #(
  parameter M = 3
);

  localparam N = 4 * M + 1;
  localparam T = N * (N + 1) / 2;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg         reset = 1'b1;
  reg  [3:0]  lambda_shift = 4'd8;
  reg  [2:0]  step = 3'd0;
  reg  [15:0] delta = 16'h1000;
  reg  [15:0] glb_re = 16'h4000;
  reg  [15:0] glb_im = 16'h0000;
  reg         start = 1'b0;
  reg         start_set = 1'b0;
  reg         abort = 1'b0;

  wire        busy;
  wire        owns_shadow;
  wire        cap_rd_en;
  wire        cap_rd_set;
  wire [7:0]  cap_rd_addr;
  wire [31:0] cap_rd_x;
  wire [31:0] cap_rd_q;
  wire [31:0] cap_rd_f;
  wire        upd_valid;
  wire [4:0]  upd_index;
  wire [17:0] upd_re;
  wire [17:0] upd_im;
  wire        swap_req;
  wire        cov_overflow;
  wire [15:0] upd_interval;
  wire [15:0] upd_cycles;

  est #(.M(M)) dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .lambda_shift (lambda_shift),
    .step         (step),
    .delta        (delta),
    .glb_re       (glb_re),
    .glb_im       (glb_im),
    .start        (start),
    .start_set    (start_set),
    .abort        (abort),
    .busy         (busy),
    .owns_shadow  (owns_shadow),
    .cap_rd_en    (cap_rd_en),
    .cap_rd_set   (cap_rd_set),
    .cap_rd_addr  (cap_rd_addr),
    .cap_rd_x     (cap_rd_x),
    .cap_rd_q     (cap_rd_q),
    .cap_rd_f     (cap_rd_f),
    .upd_valid    (upd_valid),
    .upd_index    (upd_index),
    .upd_re       (upd_re),
    .upd_im       (upd_im),
    .swap_req     (swap_req),
    .cov_overflow (cov_overflow),
    .upd_interval (upd_interval),
    .upd_cycles   (upd_cycles)
  );

  // capture sets, A at 0..255 and B at 256..511
  reg [31:0] set_x [0:511];
  reg [31:0] set_q [0:511];
  reg [31:0] set_f [0:511];

  // Capture read port: the capture unit itself, its macros loaded from the files. Random readback
  // requests of the readback engine's side move the macro outputs between the estimator's reads.
  // +capture_delay=1 adds a register after the port, a bad port that the comparison must catch.
  integer     capture_delay = 0;
  integer     noise_percent = 50;
  reg         readback_request = 1'b0;
  reg         readback_set = 1'b0;
  reg  [1:0]  readback_memory = 2'd0;
  reg  [7:0]  readback_address = 8'd0;
  wire        readback_grant;
  wire [31:0] readback_data;
  wire        capture_busy;
  wire        capture_done;
  wire        capture_set;
  wire [31:0] port_x;
  wire [31:0] port_q;
  wire [31:0] port_f;
  reg  [95:0] late_data;

  capture u_capture (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .lb_in_data       (32'd0),
    .lb_in_valid      (1'b0),
    .sample_valid     (1'b0),
    .sample_data      (32'd0),
    .q12_re           (12'd0),
    .q12_im           (12'd0),
    .start            (1'b0),
    .start_set        (1'b0),
    .abort            (1'b0),
    .lb_delay         (10'd0),
    .busy             (capture_busy),
    .done             (capture_done),
    .capture_set      (capture_set),
    .est_read_enable  (cap_rd_en),
    .est_read_set     (cap_rd_set),
    .est_read_address (cap_rd_addr),
    .est_x            (port_x),
    .est_q            (port_q),
    .est_f            (port_f),
    .readback_request (readback_request),
    .readback_set     (readback_set),
    .readback_memory  (readback_memory),
    .readback_address (readback_address),
    .readback_grant   (readback_grant),
    .readback_data    (readback_data)
  );

  always @(posedge clk) begin
    late_data <= {port_f, port_q, port_x};
  end

  assign {cap_rd_f, cap_rd_q, cap_rd_x} = (capture_delay != 0) ? late_data : {port_f, port_q, port_x};

  integer noise_seed = 7;

  always @(negedge clk) begin
    readback_request <= ($unsigned($random(noise_seed)) % 100) < noise_percent;
    readback_set <= $random(noise_seed);
    readback_memory <= $unsigned($random(noise_seed)) % 3;
    readback_address <= $random(noise_seed);
  end

  // coefficient register, loaded with the case's starting shadow bank before the block
  reg         firmware_write = 1'b0;
  reg  [4:0]  firmware_index = 5'd0;
  reg         firmware_imaginary = 1'b0;
  reg  [15:0] firmware_data = 16'd0;
  reg  [4:0]  read_index = 5'd0;
  wire [15:0] read_re;
  wire [15:0] read_im;
  wire [M*96-1:0] entries;
  wire [15:0] dc_re;
  wire [15:0] dc_im;

  coef #(.M(M)) u_coef (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .firmware_write     (firmware_write),
    .firmware_index     (firmware_index),
    .firmware_imaginary (firmware_imaginary),
    .firmware_data      (firmware_data),
    .firmware_swap      (1'b0),
    .update_valid       (upd_valid),
    .update_index       (upd_index),
    .update_re          (upd_re),
    .update_im          (upd_im),
    .update_swap        (swap_req),
    .read_index         (read_index),
    .read_re            (read_re),
    .read_im            (read_im),
    .entries            (entries),
    .dc_re              (dc_re),
    .dc_im              (dc_im)
  );

  // covariance entry t of copy A (0) or B (1), read from the macro models
  function [55:0] cov_entry;
    input       copy;
    input [7:0] entry;
    reg   [5:0] address;
    begin
      address = entry[7:2];
      case ({copy, entry[1:0]})
        3'd0: cov_entry = {dut.g_bank[0].u_cov_im_a.u_macro.memory[address], dut.g_bank[0].u_cov_re_a.u_macro.memory[address]};
        3'd1: cov_entry = {dut.g_bank[1].u_cov_im_a.u_macro.memory[address], dut.g_bank[1].u_cov_re_a.u_macro.memory[address]};
        3'd2: cov_entry = {dut.g_bank[2].u_cov_im_a.u_macro.memory[address], dut.g_bank[2].u_cov_re_a.u_macro.memory[address]};
        3'd3: cov_entry = {dut.g_bank[3].u_cov_im_a.u_macro.memory[address], dut.g_bank[3].u_cov_re_a.u_macro.memory[address]};
        3'd4: cov_entry = {dut.g_bank[0].u_cov_im_b.u_macro.memory[address], dut.g_bank[0].u_cov_re_b.u_macro.memory[address]};
        3'd5: cov_entry = {dut.g_bank[1].u_cov_im_b.u_macro.memory[address], dut.g_bank[1].u_cov_re_b.u_macro.memory[address]};
        3'd6: cov_entry = {dut.g_bank[2].u_cov_im_b.u_macro.memory[address], dut.g_bank[2].u_cov_re_b.u_macro.memory[address]};
        default: cov_entry = {dut.g_bank[3].u_cov_im_b.u_macro.memory[address], dut.g_bank[3].u_cov_re_b.u_macro.memory[address]};
      endcase
    end
  endfunction

  // trace of one update, taken after its last covariance write
  integer trace_file;
  integer update_file;
  integer summary_file;
  integer update_count = 0;
  integer overflow_pulses = 0;
  reg     trace_pending = 1'b0;
  reg     trace_copy;

  always @(posedge clk) begin
    trace_pending <= !reset && (dut.u_est_seq.state == 2'd2) && (dut.u_est_seq.tick == dut.u_est_seq.LAST_WRITE);
    trace_copy <= ~dut.u_est_seq.parity;
  end

  integer index;
  reg [55:0] entry_value;

  always @(negedge clk) begin
    if (trace_pending) begin
      $fwrite(trace_file, "update %0d\n", update_count);
      $fwrite(trace_file, "ovf %0d\n", overflow_pulses);
      $fwrite(trace_file, "d %0d\n", $signed(dut.u_recip.denominator_held));
      $fwrite(trace_file, "y %0d %0d\n", $signed(dut.u_recip.y_signed), dut.u_recip.leading_position);
      $fwrite(trace_file, "err %0d %0d\n", $signed(dut.u_est_vec.error_re), $signed(dut.u_est_vec.error_im));
      for (index = 0; index < N; index = index + 1) begin
        $fwrite(trace_file, "g %0d %0d %0d\n", index,
                $signed(dut.u_est_vec.file_re_all[48*index +: 28]),
                $signed(dut.u_est_vec.file_im_all[48*index +: 28]));
      end
      for (index = 0; index < N; index = index + 1) begin
        $fwrite(trace_file, "k %0d %0d %0d\n", index,
                $signed(dut.u_est_vec.gain_re_all[18*index +: 18]),
                $signed(dut.u_est_vec.gain_im_all[18*index +: 18]));
      end
      for (index = 0; index < N; index = index + 1) begin
        $fwrite(trace_file, "w %0d %0d %0d\n", index,
                $signed(dut.u_est_vec.weight_re_all[28*index +: 28]),
                $signed(dut.u_est_vec.weight_im_all[28*index +: 28]));
      end
      for (index = 0; index < T; index = index + 1) begin
        entry_value = cov_entry(trace_copy, index[7:0]);
        $fwrite(trace_file, "P %0d %0d %0d\n", index, $signed(entry_value[27:0]), $signed(entry_value[55:28]));
      end
      update_count = update_count + 1;
    end
  end

  // protocol checks and counters; outputs count only out of reset, since a random start state
  // shows on them until the first edge of reset
  integer cycle_count = 0;
  integer update_words = 0;
  integer swap_count = 0;
  integer last_update_cycle = -10;
  integer errors = 0;
  integer idle_gated_edges = 0;
  integer writes_after_abort = 0;
  reg     aborted = 1'b0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (cov_overflow && !reset) begin
      overflow_pulses <= overflow_pulses + 1;
    end
    if (upd_valid && !reset) begin
      $fwrite(update_file, "%0d %0d %0d\n", upd_index, $signed(upd_re), $signed(upd_im));
      update_words <= update_words + 1;
      last_update_cycle <= cycle_count;
      if (!owns_shadow || !busy) begin
        $display("ERROR: upd_valid outside the ownership window at cycle %0d", cycle_count);
        errors <= errors + 1;
      end
    end
    if (swap_req && !reset) begin
      swap_count <= swap_count + 1;
      if (last_update_cycle != cycle_count - 1 || !owns_shadow || !busy) begin
        $display("ERROR: swap_req at cycle %0d, last upd_valid at %0d", cycle_count, last_update_cycle);
        errors <= errors + 1;
      end
    end
    if (aborted && (dut.enable_a != 4'd0 || dut.enable_b != 4'd0 || upd_valid || swap_req || cap_rd_en)) begin
      writes_after_abort <= writes_after_abort + 1;
    end
  end

  always @(posedge dut.gated_clk) begin
    if (!busy && !start && !reset) begin
      idle_gated_edges <= idle_gated_edges + 1;
    end
  end

  // stimulus
  reg [1023:0] case_folder;
  reg [1023:0] file_name;
  integer      abort_after;
  reg [31:0]   configuration [0:5];
  reg [31:0]   start_shadow [0:N-1];
  integer      wait_cycles;
  integer      word;
  integer      pair;
  integer      shadow_file;

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) begin
      $display("ERROR: no +case=FOLDER");
      $finish;
    end
    if (!$value$plusargs("abort_after=%d", abort_after)) begin
      abort_after = 0;
    end
    if (!$value$plusargs("capture_delay=%d", capture_delay)) begin
      capture_delay = 0;
    end
    if (!$value$plusargs("noise=%d", noise_percent)) begin
      noise_percent = 50;
    end

    $sformat(file_name, "%0s/x.hex", case_folder);
    $readmemh(file_name, set_x);
    $sformat(file_name, "%0s/q.hex", case_folder);
    $readmemh(file_name, set_q);
    $sformat(file_name, "%0s/f.hex", case_folder);
    $readmemh(file_name, set_f);
    $sformat(file_name, "%0s/config.hex", case_folder);
    $readmemh(file_name, configuration);
    $sformat(file_name, "%0s/shadow.hex", case_folder);
    $readmemh(file_name, start_shadow);

    $sformat(file_name, "%0s/rtl_trace.txt", case_folder);
    trace_file = $fopen(file_name, "w");
    $sformat(file_name, "%0s/rtl_updates.txt", case_folder);
    update_file = $fopen(file_name, "w");

    repeat (16) @(negedge clk);

    // Capture macros, 3*set + memory (memory 0 = x, 1 = q, 2 = f), loaded in reset: from a random
    // start state the first edge of reset can write any macro, as the registers in front of the
    // macros take their reset only at that edge.
    for (word = 0; word < 256; word = word + 1) begin
      u_capture.g_macro[0].u_sram.u_macro.memory[word] = set_x[word];
      u_capture.g_macro[1].u_sram.u_macro.memory[word] = set_q[word];
      u_capture.g_macro[2].u_sram.u_macro.memory[word] = set_f[word];
      u_capture.g_macro[3].u_sram.u_macro.memory[word] = set_x[256 + word];
      u_capture.g_macro[4].u_sram.u_macro.memory[word] = set_q[256 + word];
      u_capture.g_macro[5].u_sram.u_macro.memory[word] = set_f[256 + word];
    end
    reset = 1'b0;
    repeat (3) @(negedge clk);

    // starting shadow bank, one rail a cycle
    for (word = 0; word < 2 * N; word = word + 1) begin
      firmware_write = 1'b1;
      firmware_index = word / 2;
      firmware_imaginary = word % 2;
      firmware_data = firmware_imaginary ? start_shadow[word / 2][31:16] : start_shadow[word / 2][15:0];
      @(negedge clk);
    end
    firmware_write = 1'b0;
    repeat (8) @(negedge clk);

    // inputs change on the falling edge; an aborted block first, when asked for; its configuration differs from the real one
    if (abort_after > 0) begin
      lambda_shift = 4'd12;
      step = 3'd7;
      delta = 16'h0100;
      start_set = ~configuration[5][0];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat (abort_after) @(negedge clk);
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      aborted = 1'b1;
      repeat (300) @(negedge clk);
      aborted = 1'b0;
      update_count = 0;
      $fclose(trace_file);
      $sformat(file_name, "%0s/rtl_trace.txt", case_folder);
      trace_file = $fopen(file_name, "w");
    end

    lambda_shift = configuration[0][3:0];
    step = configuration[1][2:0];
    delta = configuration[2][15:0];
    glb_re = configuration[3][15:0];
    glb_im = configuration[4][15:0];
    start_set = configuration[5][0];
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    lambda_shift = 4'd8;
    step = 3'd0;
    delta = 16'h0;
    glb_re = 16'h0;
    glb_im = 16'h0;
    start_set = ~configuration[5][0];

    wait_cycles = 0;
    while (busy && wait_cycles < 200000) begin
      @(negedge clk);
      wait_cycles = wait_cycles + 1;
    end
    repeat (50) @(negedge clk);

    // shadow bank, active matrix entries and DC term after the block's swap
    $sformat(file_name, "%0s/rtl_shadow.txt", case_folder);
    shadow_file = $fopen(file_name, "w");
    for (word = 0; word < N; word = word + 1) begin
      read_index = word;
      #0.1;
      $fwrite(shadow_file, "shadow %0d %0d %0d\n", word, $signed(read_re), $signed(read_im));
    end
    for (pair = 0; pair < 2 * M; pair = pair + 1) begin
      $fwrite(shadow_file, "entry %0d %0d %0d %0d %0d\n", pair,
              $signed(entries[48*pair +: 12]), $signed(entries[48*pair + 12 +: 12]),
              $signed(entries[48*pair + 24 +: 12]), $signed(entries[48*pair + 36 +: 12]));
    end
    $fwrite(shadow_file, "dc %0d %0d\n", $signed(dc_re), $signed(dc_im));
    $fclose(shadow_file);

    $sformat(file_name, "%0s/rtl_summary.txt", case_folder);
    summary_file = $fopen(file_name, "w");
    $fwrite(summary_file, "updates %0d\n", update_count);
    $fwrite(summary_file, "update_words %0d\n", update_words);
    $fwrite(summary_file, "swaps %0d\n", swap_count);
    $fwrite(summary_file, "overflow_pulses %0d\n", overflow_pulses);
    $fwrite(summary_file, "upd_interval %0d\n", upd_interval);
    $fwrite(summary_file, "upd_cycles %0d\n", upd_cycles);
    $fwrite(summary_file, "block_cycles %0d\n", wait_cycles);
    $fwrite(summary_file, "idle_gated_edges %0d\n", idle_gated_edges);
    $fwrite(summary_file, "activity_after_abort %0d\n", writes_after_abort);
    $fwrite(summary_file, "protocol_errors %0d\n", errors);
    $fwrite(summary_file, "busy_at_end %0d\n", busy);
    $fclose(summary_file);
    $fclose(trace_file);
    $fclose(update_file);
    $finish;
  end

endmodule
