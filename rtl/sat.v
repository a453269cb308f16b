// Output saturator and TX out register
module sat (
  input  wire               clk,
  input  wire               reset,

  input  wire               in_valid,
  input  wire signed [22:0] sum_re,
  input  wire signed [22:0] sum_im,

  output wire               clip,
  output reg  [31:0]        tx_out_data,
  output reg                tx_out_valid
);

  localparam signed [22:0] LIMIT_HIGH = 23'sd32767;
  localparam signed [22:0] LIMIT_LOW = -23'sd32768;

  wire high_re = sum_re > LIMIT_HIGH;
  wire low_re = sum_re < LIMIT_LOW;
  wire high_im = sum_im > LIMIT_HIGH;
  wire low_im = sum_im < LIMIT_LOW;

  wire [15:0] y_re = high_re ? 16'h7fff : (low_re ? 16'h8000 : sum_re[15:0]);
  wire [15:0] y_im = high_im ? 16'h7fff : (low_im ? 16'h8000 : sum_im[15:0]);

  // either rail saturated on a valid sample
  assign clip = in_valid & (high_re | low_re | high_im | low_im);

  // saturate stage
  reg        y_valid;
  reg [31:0] y_data;

  always @(posedge clk) begin
    if (reset) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    y_data <= {y_im, y_re};
  end

  // output register
  always @(posedge clk) begin
    if (reset) begin
      tx_out_valid <= 1'b0;
    end else begin
      tx_out_valid <= y_valid;
    end
  end

  always @(posedge clk) begin
    tx_out_data <= y_data;
  end

endmodule
