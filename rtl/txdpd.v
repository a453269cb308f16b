// txdpd top level
module txdpd #(
  parameter M = 2
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [31:0] tx_in_tdata,
  input  wire        tx_in_tvalid,
  input  wire        tx_in_tuser,
  input  wire        tx_in_tlast,
  output wire        tx_in_tready,

  output wire [31:0] tx_out_data,
  output wire        tx_out_valid,

  input  wire [31:0] lb_in_data,
  input  wire        lb_in_valid,

  output wire [31:0] status_data,
  output wire        status_valid,
  output wire        status_last,

  input  wire        scan_en,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // reset
  wire reset;
  wire ready;

  reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset),
    .ready (ready)
  );

  // TX in and decode
  wire        sample_valid;
  wire [31:0] sample_data;
  wire        write_valid;
  wire        read_valid;
  wire        capture_read_valid;
  wire        command_error;
  wire [7:0]  command_address;
  wire [15:0] command_data;
  wire        capture_read_set;
  wire [1:0]  capture_read_memory;

  rx_decode u_rx_decode (
    .clk                 (clk),
    .reset               (reset),
    .tx_in_tdata         (tx_in_tdata),
    .tx_in_tvalid        (tx_in_tvalid),
    .tx_in_tuser         (tx_in_tuser),
    .ready               (ready),
    .tx_in_tready        (tx_in_tready),
    .sample_valid        (sample_valid),
    .sample_data         (sample_data),
    .write_valid         (write_valid),
    .read_valid          (read_valid),
    .capture_read_valid  (capture_read_valid),
    .command_error       (command_error),
    .command_address     (command_address),
    .command_data        (command_data),
    .capture_read_set    (capture_read_set),
    .capture_read_memory (capture_read_memory)
  );

  // forward path
  wire        basis_valid;
  wire [11:0] x12_re;
  wire [11:0] x12_im;
  wire [11:0] q12_re;
  wire [11:0] q12_im;

  basis u_basis (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (sample_valid),
    .in_data   (sample_data),
    .out_valid (basis_valid),
    .x12_re    (x12_re),
    .x12_im    (x12_im),
    .q12_re    (q12_re),
    .q12_im    (q12_im)
  );

  wire            taps_valid;
  wire [M*12-1:0] tap_x_re;
  wire [M*12-1:0] tap_x_im;
  wire [M*12-1:0] tap_q_re;
  wire [M*12-1:0] tap_q_im;

  taps #(.M(M)) u_taps (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (basis_valid),
    .x12_re    (x12_re),
    .x12_im    (x12_im),
    .q12_re    (q12_re),
    .q12_im    (q12_im),
    .out_valid (taps_valid),
    .tap_x_re  (tap_x_re),
    .tap_x_im  (tap_x_im),
    .tap_q_re  (tap_q_re),
    .tap_q_im  (tap_q_im)
  );

  wire [M*96-1:0] entries;
  wire [15:0]     dc_re;
  wire [15:0]     dc_im;
  wire            filter_valid;
  wire [22:0]     sum_re;
  wire [22:0]     sum_im;

  filter #(.M(M)) u_filter (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (taps_valid),
    .tap_x_re  (tap_x_re),
    .tap_x_im  (tap_x_im),
    .tap_q_re  (tap_q_re),
    .tap_q_im  (tap_q_im),
    .entries   (entries),
    .dc_re     (dc_re),
    .dc_im     (dc_im),
    .out_valid (filter_valid),
    .sum_re    (sum_re),
    .sum_im    (sum_im)
  );

  // saturator clip, for a sticky flag in a later revision
  wire sample_clip;

  sat u_sat (
    .clk          (clk),
    .reset        (reset),
    .in_valid     (filter_valid),
    .sum_re       (sum_re),
    .sum_im       (sum_im),
    .clip         (sample_clip),
    .tx_out_data  (tx_out_data),
    .tx_out_valid (tx_out_valid)
  );

  // coefficient register
  wire        firmware_write;
  wire [4:0]  firmware_index;
  wire        firmware_imaginary;
  wire [15:0] firmware_data;
  wire        firmware_swap;
  wire [4:0]  coefficient_read_index;
  wire [15:0] coefficient_read_re;
  wire [15:0] coefficient_read_im;
  wire        update_valid;
  wire [4:0]  update_index;
  wire [17:0] update_re;
  wire [17:0] update_im;
  wire        est_swap;

  coef #(.M(M)) u_coef (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .firmware_write     (firmware_write),
    .firmware_index     (firmware_index),
    .firmware_imaginary (firmware_imaginary),
    .firmware_data      (firmware_data),
    .firmware_swap      (firmware_swap),
    .update_valid       (update_valid),
    .update_index       (update_index),
    .update_re          (update_re),
    .update_im          (update_im),
    .update_swap        (est_swap),
    .read_index         (coefficient_read_index),
    .read_re            (coefficient_read_re),
    .read_im            (coefficient_read_im),
    .entries            (entries),
    .dc_re              (dc_re),
    .dc_im              (dc_im)
  );

  // registers, loop control and readback
  wire [3:0]  lambda_shift;
  wire [2:0]  step;
  wire [15:0] delta;
  wire [15:0] glb_re;
  wire [15:0] glb_im;
  wire        est_start;
  wire        est_start_set;
  wire        est_abort;
  wire        est_busy;
  wire        est_owns;
  wire        est_cov_overflow;
  wire [15:0] est_update_interval;
  wire [15:0] est_update_cycles;
  wire        capture_start;
  wire        capture_start_set;
  wire        capture_abort;
  wire [9:0]  lb_delay;
  wire        capture_busy;
  wire        capture_done;
  wire        capture_set;
  wire        readback_request;
  wire        readback_set;
  wire [1:0]  readback_memory;
  wire [7:0]  readback_address;
  wire        readback_grant;
  wire [31:0] readback_data;

  regs #(.M(M)) u_regs (
    .clk                    (clk),
    .reset                  (reset),
    .write_valid            (write_valid),
    .read_valid             (read_valid),
    .capture_read_valid     (capture_read_valid),
    .command_error          (command_error),
    .command_address        (command_address),
    .command_data           (command_data),
    .capture_read_set       (capture_read_set),
    .capture_read_memory    (capture_read_memory),
    .firmware_write         (firmware_write),
    .firmware_index         (firmware_index),
    .firmware_imaginary     (firmware_imaginary),
    .firmware_data          (firmware_data),
    .firmware_swap          (firmware_swap),
    .coefficient_read_index (coefficient_read_index),
    .coefficient_read_re    (coefficient_read_re),
    .coefficient_read_im    (coefficient_read_im),
    .lambda_shift           (lambda_shift),
    .step                   (step),
    .delta                  (delta),
    .glb_re                 (glb_re),
    .glb_im                 (glb_im),
    .est_start              (est_start),
    .est_start_set          (est_start_set),
    .est_abort              (est_abort),
    .est_busy               (est_busy),
    .est_owns               (est_owns),
    .est_swap               (est_swap),
    .est_cov_overflow       (est_cov_overflow),
    .est_update_interval    (est_update_interval),
    .est_update_cycles      (est_update_cycles),
    .capture_start          (capture_start),
    .capture_start_set      (capture_start_set),
    .capture_abort          (capture_abort),
    .lb_delay               (lb_delay),
    .capture_busy           (capture_busy),
    .capture_done           (capture_done),
    .capture_set            (capture_set),
    .readback_request       (readback_request),
    .readback_set           (readback_set),
    .readback_memory        (readback_memory),
    .readback_address       (readback_address),
    .readback_grant         (readback_grant),
    .readback_data          (readback_data),
    .status_data            (status_data),
    .status_valid           (status_valid),
    .status_last            (status_last)
  );

  // capture
  wire        est_read_enable;
  wire        est_read_set;
  wire [7:0]  est_read_address;
  wire [31:0] est_read_x;
  wire [31:0] est_read_q;
  wire [31:0] est_read_f;

  capture u_capture (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .lb_in_data       (lb_in_data),
    .lb_in_valid      (lb_in_valid),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .q12_re           (q12_re),
    .q12_im           (q12_im),
    .start            (capture_start),
    .start_set        (capture_start_set),
    .abort            (capture_abort),
    .lb_delay         (lb_delay),
    .busy             (capture_busy),
    .done             (capture_done),
    .capture_set      (capture_set),
    .est_read_enable  (est_read_enable),
    .est_read_set     (est_read_set),
    .est_read_address (est_read_address),
    .est_x            (est_read_x),
    .est_q            (est_read_q),
    .est_f            (est_read_f),
    .readback_request (readback_request),
    .readback_set     (readback_set),
    .readback_memory  (readback_memory),
    .readback_address (readback_address),
    .readback_grant   (readback_grant),
    .readback_data    (readback_data)
  );

  // estimator
  est #(.M(M)) u_est (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .lambda_shift (lambda_shift),
    .step         (step),
    .delta        (delta),
    .glb_re       (glb_re),
    .glb_im       (glb_im),
    .start        (est_start),
    .start_set    (est_start_set),
    .abort        (est_abort),
    .busy         (est_busy),
    .owns_shadow  (est_owns),
    .cap_rd_en    (est_read_enable),
    .cap_rd_set   (est_read_set),
    .cap_rd_addr  (est_read_address),
    .cap_rd_x     (est_read_x),
    .cap_rd_q     (est_read_q),
    .cap_rd_f     (est_read_f),
    .upd_valid    (update_valid),
    .upd_index    (update_index),
    .upd_re       (update_re),
    .upd_im       (update_im),
    .swap_req     (est_swap),
    .cov_overflow (est_cov_overflow),
    .upd_interval (est_update_interval),
    .upd_cycles   (est_update_cycles)
  );

endmodule
