// Forward path of the top level (basis, taps, filter, saturator and coefficient register), behind a
// reset of at least 16 cycles
module forward_path #(
  parameter M = 2
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        in_valid,
  input  wire [31:0] in_data,

  input  wire        firmware_write,
  input  wire [4:0]  firmware_index,
  input  wire        firmware_imaginary,
  input  wire [15:0] firmware_data,
  input  wire        firmware_swap,
  input  wire        update_valid,
  input  wire [4:0]  update_index,
  input  wire [17:0] update_re,
  input  wire [17:0] update_im,
  input  wire        update_swap,
  input  wire [4:0]  read_index,

  output wire [15:0] read_re,
  output wire [15:0] read_im,
  output wire        clip,
  output wire [31:0] tx_out_data,
  output wire        tx_out_valid
);

  // A reset of one cycle or more at the port holds for 16 cycles at least, the shortest that the
  // interface allows.
  reg  [3:0] reset_count;
  wire       held_reset = reset | (reset_count != 4'd0);

  always @(posedge clk) begin
    if (reset) begin
      reset_count <= 4'd15;
    end else if (reset_count != 4'd0) begin
      reset_count <= reset_count - 4'd1;
    end
  end

  wire        basis_valid;
  wire [11:0] x12_re;
  wire [11:0] x12_im;
  wire [11:0] q12_re;
  wire [11:0] q12_im;

  basis u_basis (
    .clk       (clk),
    .reset     (held_reset),
    .in_valid  (in_valid),
    .in_data   (in_data),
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
    .reset     (held_reset),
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
    .reset     (held_reset),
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

  sat u_sat (
    .clk          (clk),
    .reset        (held_reset),
    .in_valid     (filter_valid),
    .sum_re       (sum_re),
    .sum_im       (sum_im),
    .clip         (clip),
    .tx_out_data  (tx_out_data),
    .tx_out_valid (tx_out_valid)
  );

  coef #(.M(M)) u_coef (
    .clk                (clk),
    .reset              (held_reset),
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
    .update_swap        (update_swap),
    .read_index         (read_index),
    .read_re            (read_re),
    .read_im            (read_im),
    .entries            (entries),
    .dc_re              (dc_re),
    .dc_im              (dc_im)
  );

endmodule
