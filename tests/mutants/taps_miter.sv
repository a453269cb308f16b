// Miter of the tap line against a mutated copy of it
module taps_miter #(
  parameter M = 2,
  parameter RESET_CYCLES = 16,
  parameter BASIS = 1
) (
  input wire        clk,
  input wire        reset,

  input wire        sample_valid,
  input wire [31:0] sample_data,

  input wire        free_valid,
  input wire [11:0] free_x12_re,
  input wire [11:0] free_x12_im,
  input wire [11:0] free_q12_re,
  input wire [11:0] free_q12_im
);

  // tap line inputs
  // With BASIS = 1 one basis generator drives both copies, as in the top level. With BASIS = 0 the tap
  // line's own inputs are free, which allows a valid sample in every reset cycle.
  wire        in_valid;
  wire [11:0] x12_re;
  wire [11:0] x12_im;
  wire [11:0] q12_re;
  wire [11:0] q12_im;

  generate
    if (BASIS) begin : g_basis
      basis u_basis (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (sample_valid),
        .in_data   (sample_data),
        .out_valid (in_valid),
        .x12_re    (x12_re),
        .x12_im    (x12_im),
        .q12_re    (q12_re),
        .q12_im    (q12_im)
      );
    end else begin : g_free
      assign in_valid = free_valid;
      assign x12_re = free_x12_re;
      assign x12_im = free_x12_im;
      assign q12_re = free_q12_re;
      assign q12_im = free_q12_im;
    end
  endgenerate

  // both copies
  wire            golden_valid;
  wire [M*12-1:0] golden_x_re;
  wire [M*12-1:0] golden_x_im;
  wire [M*12-1:0] golden_q_re;
  wire [M*12-1:0] golden_q_im;

  wire            mutant_valid;
  wire [M*12-1:0] mutant_x_re;
  wire [M*12-1:0] mutant_x_im;
  wire [M*12-1:0] mutant_q_re;
  wire [M*12-1:0] mutant_q_im;

  taps_golden #(.M(M)) u_golden (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (in_valid),
    .x12_re    (x12_re),
    .x12_im    (x12_im),
    .q12_re    (q12_re),
    .q12_im    (q12_im),
    .out_valid (golden_valid),
    .tap_x_re  (golden_x_re),
    .tap_x_im  (golden_x_im),
    .tap_q_re  (golden_q_re),
    .tap_q_im  (golden_q_im)
  );

  taps_mutant #(.M(M)) u_mutant (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (in_valid),
    .x12_re    (x12_re),
    .x12_im    (x12_im),
    .q12_re    (q12_re),
    .q12_im    (q12_im),
    .out_valid (mutant_valid),
    .tap_x_re  (mutant_x_re),
    .tap_x_im  (mutant_x_im),
    .tap_q_re  (mutant_q_re),
    .tap_q_im  (mutant_q_im)
  );

  // reset length
  // Reset is high in the first cycle, and a reset that has run for fewer than RESET_CYCLES cycles
  // must go on, so every reset, the first and each later one, lasts at least RESET_CYCLES.
  localparam COUNT_BITS = $clog2(RESET_CYCLES + 1);

  reg                  started = 1'b0;
  reg [COUNT_BITS-1:0] reset_run = 0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (!reset) begin
      reset_run <= 0;
    end else if (reset_run < RESET_CYCLES) begin
      reset_run <= reset_run + 1'b1;
    end
  end

  always @* begin
    if (!started || (reset_run != 0 && reset_run < RESET_CYCLES)) begin
      reset_held: assume (reset);
    end
  end

  // ports out of reset
  always @* begin
    if (!reset) begin
      valid_equal: assert (golden_valid == mutant_valid);
      x_re_equal: assert (golden_x_re == mutant_x_re);
      x_im_equal: assert (golden_x_im == mutant_x_im);
      q_re_equal: assert (golden_q_re == mutant_q_re);
      q_im_equal: assert (golden_q_im == mutant_q_im);
    end
  end

endmodule
