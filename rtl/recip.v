// Reciprocal unit of the estimator
// The unit takes the denominator d and returns the signed mantissa y and the position p of the
// leading one of |d|, so that 1/d = y * 2^(18-p) / 2^17. It normalizes |d| to an 18-bit mantissa,
// looks up a seed in a 64-entry table and refines it with two Newton steps, which take turns on one
// 18 x 18 multiplier. A result is ready twelve cycles after the denominator is loaded.
module recip (
  input  wire        clk,
  input  wire        flush,
  input  wire        denominator_valid,
  input  wire [31:0] denominator,
  output reg  [17:0] y_signed,
  output wire [4:0]  position
);

  // seed table, computed by a constant function: nearest integer to 2^24 / (129 + 2*index)
  function [17:0] seed_value;
    input integer index;
    integer divisor;
    integer quotient;
    begin
      divisor = 129 + 2 * index;
      quotient = ((1 << 25) + divisor) / (2 * divisor);
      seed_value = quotient[17:0];
    end
  endfunction

  wire [17:0] seed_table [0:63];

  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : g_seed
      assign seed_table[entry] = seed_value(entry);
    end
  endgenerate

  // step counter, 1 to 12 while a reciprocal is in flight
  reg [3:0] step;

  always @(posedge clk) begin
    if (flush) begin
      step <= 4'd0;
    end else if (denominator_valid) begin
      step <= 4'd1;
    end else if (step == 4'd12) begin
      step <= 4'd0;
    end else if (step != 4'd0) begin
      step <= step + 4'd1;
    end
  end

  // input register
  reg [31:0] denominator_held;

  always @(posedge clk) begin
    if (denominator_valid) begin
      denominator_held <= denominator;
    end
  end

  // The stage after the input register only complements d and tests it for zero, which keeps room
  // for a later floor on d there. The increment of a negative d follows in the next stage.
  reg        negative;
  reg        zero;
  reg [30:0] complement;
  reg [30:0] magnitude;

  always @(posedge clk) begin
    if (step == 4'd1) begin
      negative <= denominator_held[31];
      zero <= (denominator_held == 32'd0);
      complement <= denominator_held[30:0] ^ {31{denominator_held[31]}};
    end
  end

  // magnitude, zero taken as one
  always @(posedge clk) begin
    if (step == 4'd2) begin
      magnitude <= zero ? 31'd1 : complement + {30'd0, negative};
    end
  end

  // leading one and normalization
  reg [4:0] leading_zeros;
  integer bit_index;

  always @(*) begin
    leading_zeros = 5'd0;
    for (bit_index = 0; bit_index < 31; bit_index = bit_index + 1) begin
      if (magnitude[bit_index]) begin
        leading_zeros = 5'd30 - bit_index[4:0];
      end
    end
  end

  wire [30:0] normalized = magnitude << leading_zeros;

  reg [17:0] mantissa;
  reg [4:0]  leading_position;

  always @(posedge clk) begin
    if (step == 4'd3) begin
      mantissa <= normalized[30:13];
      leading_position <= 5'd30 - leading_zeros;
    end
  end

  assign position = leading_position;

  // Newton steps on one multiplier
  reg  [17:0] estimate;
  reg  [17:0] factor_x;
  reg  [17:0] factor_y;
  reg  [35:0] product;

  always @(posedge clk) begin
    product <= factor_x * factor_y;
  end

  // rnd(product, 17), and 2^18 less it
  wire [35:0] rounded_sum = product + 36'd65536;
  wire [17:0] product_rounded = rounded_sum[34:17];
  wire [18:0] correction_sum = 19'd262144 - rounded_sum[35:17];
  wire [17:0] correction = correction_sum[17:0];

  always @(posedge clk) begin
    case (step)
      4'd4: begin
        estimate <= seed_table[mantissa[16:11]];
        factor_x <= mantissa;
        factor_y <= seed_table[mantissa[16:11]];
      end
      4'd6, 4'd10: begin
        factor_x <= estimate;
        factor_y <= correction;
      end
      4'd8: begin
        estimate <= product_rounded;
        factor_x <= mantissa;
        factor_y <= product_rounded;
      end
      default: begin
      end
    endcase
  end

  // saturation and sign
  wire [17:0] limited = product_rounded[17] ? 18'd131071 : product_rounded;

  always @(posedge clk) begin
    if (step == 4'd12) begin
      y_signed <= negative ? (18'd0 - limited) : limited;
    end
  end

endmodule
