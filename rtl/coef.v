// Coefficient register
//
// The shadow bank holds the N = 4M+1 complex coefficients at 16 bits a rail. Firmware writes one
// rail at a time, and the estimator adds its increments through the update port, one coefficient a
// cycle. A swap rounds the shadow bank into the 12-bit matrix entries of the active bank at once,
// while the DC term travels five more cycles to match the filter stages between the multiplier
// inputs and the DC add. Both banks sit behind clock gates.
//
// Firmware writes and swaps are delayed by three cycles, so a swap lands in the bubble of its own
// command word as that slot reaches the multipliers, between the samples before and after it.
module coef #(
  parameter M = 2
) (
  input  wire               clk,
  input  wire               reset,
  input  wire               scan_en,

  input  wire               firmware_write,
  input  wire [4:0]         firmware_index,
  input  wire               firmware_imaginary,
  input  wire [15:0]        firmware_data,
  input  wire               firmware_swap,

  input  wire               update_valid,
  input  wire [4:0]         update_index,
  input  wire [17:0]        update_re,
  input  wire [17:0]        update_im,
  input  wire               update_swap,

  input  wire [4:0]         read_index,
  output wire [15:0]        read_re,
  output wire [15:0]        read_im,

  output wire [M*96-1:0]    entries,
  output wire [15:0]        dc_re,
  output wire [15:0]        dc_im
);

  localparam N = 4*M + 1;
  localparam DC_DELAY = 5;
  localparam FIRMWARE_DELAY = 3;

  // firmware path, aligned with the samples around the command
  reg  [FIRMWARE_DELAY-1:0]    firmware_write_stage;
  reg  [FIRMWARE_DELAY-1:0]    firmware_swap_stage;
  reg  [FIRMWARE_DELAY*22-1:0] firmware_field_stage;
  wire                         firmware_write_d = firmware_write_stage[FIRMWARE_DELAY-1];
  wire                         firmware_swap_d = firmware_swap_stage[FIRMWARE_DELAY-1];
  wire [21:0]                  firmware_field_d = firmware_field_stage[(FIRMWARE_DELAY-1)*22 +: 22];
  wire [4:0]                   firmware_index_d = firmware_field_d[21:17];
  wire                         firmware_imaginary_d = firmware_field_d[16];
  wire [15:0]                  firmware_data_d = firmware_field_d[15:0];

  always @(posedge clk) begin
    if (reset) begin
      firmware_write_stage <= {FIRMWARE_DELAY{1'b0}};
      firmware_swap_stage <= {FIRMWARE_DELAY{1'b0}};
    end else begin
      firmware_write_stage <= {firmware_write_stage[FIRMWARE_DELAY-2:0], firmware_write};
      firmware_swap_stage <= {firmware_swap_stage[FIRMWARE_DELAY-2:0], firmware_swap};
    end
  end

  always @(posedge clk) begin
    firmware_field_stage <= {firmware_field_stage[(FIRMWARE_DELAY-1)*22-1:0], firmware_index, firmware_imaginary, firmware_data};
  end

  // estimator update, registered
  reg               update_valid_q;
  reg               update_swap_q;
  reg [4:0]         update_index_q;
  reg signed [17:0] update_re_q;
  reg signed [17:0] update_im_q;

  always @(posedge clk) begin
    if (reset) begin
      update_valid_q <= 1'b0;
      update_swap_q <= 1'b0;
    end else begin
      update_valid_q <= update_valid;
      update_swap_q <= update_swap;
    end
  end

  always @(posedge clk) begin
    update_index_q <= update_index;
    update_re_q <= update_re;
    update_im_q <= update_im;
  end

  // shadow bank
  wire shadow_clock;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (update_valid_q | firmware_write_d),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clock)
  );

  wire [N*16-1:0] shadow_re;
  wire [N*16-1:0] shadow_im;

  // shared adder of the update port: sat16(shadow + increment)
  reg [15:0] selected_re;
  reg [15:0] selected_im;
  reg [15:0] read_value_re;
  reg [15:0] read_value_im;
  integer    select;

  // indexes past the last coefficient read 0
  always @(*) begin
    selected_re = 16'd0;
    selected_im = 16'd0;
    read_value_re = 16'd0;
    read_value_im = 16'd0;
    for (select = 0; select < N; select = select + 1) begin
      if (update_index_q == select[4:0]) begin
        selected_re = shadow_re[select*16 +: 16];
        selected_im = shadow_im[select*16 +: 16];
      end
      if (read_index == select[4:0]) begin
        read_value_re = shadow_re[select*16 +: 16];
        read_value_im = shadow_im[select*16 +: 16];
      end
    end
  end

  wire signed [18:0] updated_re_wide = {{3{selected_re[15]}}, selected_re} + {update_re_q[17], update_re_q};
  wire signed [18:0] updated_im_wide = {{3{selected_im[15]}}, selected_im} + {update_im_q[17], update_im_q};
  wire [15:0] updated_re = saturate16(updated_re_wide);
  wire [15:0] updated_im = saturate16(updated_im_wide);

  genvar coefficient;
  generate
    for (coefficient = 0; coefficient < N; coefficient = coefficient + 1) begin : g_shadow
      localparam [15:0] RESET_RE = (coefficient == 0) ? 16'h4000 : 16'h0000;
      wire update_hit = update_valid_q & (update_index_q == coefficient);
      wire firmware_hit = firmware_write_d & (firmware_index_d == coefficient);
      reg [15:0] value_re;
      reg [15:0] value_im;

      always @(posedge shadow_clock) begin
        if (reset) begin
          value_re <= RESET_RE;
          value_im <= 16'h0000;
        end else if (update_hit) begin
          value_re <= updated_re;
          value_im <= updated_im;
        end else if (firmware_hit) begin
          if (firmware_imaginary_d) begin
            value_im <= firmware_data_d;
          end else begin
            value_re <= firmware_data_d;
          end
        end
      end

      assign shadow_re[coefficient*16 +: 16] = value_re;
      assign shadow_im[coefficient*16 +: 16] = value_im;
    end
  endgenerate

  assign read_re = read_value_re;
  assign read_im = read_value_im;

  // active bank
  wire swap = firmware_swap_d | update_swap_q;
  reg  [DC_DELAY-1:0] dc_pending;
  wire active_clock;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap | (|dc_pending)),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  genvar pair;
  generate
    for (pair = 0; pair < 2*M; pair = pair + 1) begin : g_pair
      localparam A_INDEX = 4*(pair/2) + (pair%2);
      localparam B_INDEX = A_INDEX + 2;
      localparam [11:0] RESET_DIAGONAL = (pair == 0) ? 12'd1024 : 12'd0;
      wire [15:0] a_re = shadow_re[A_INDEX*16 +: 16];
      wire [15:0] a_im = shadow_im[A_INDEX*16 +: 16];
      wire [15:0] b_re = shadow_re[B_INDEX*16 +: 16];
      wire [15:0] b_im = shadow_im[B_INDEX*16 +: 16];

      reg [11:0] e11;
      reg [11:0] e12;
      reg [11:0] e21;
      reg [11:0] e22;

      always @(posedge active_clock) begin
        if (reset) begin
          e11 <= RESET_DIAGONAL;
          e12 <= 12'd0;
          e21 <= 12'd0;
          e22 <= RESET_DIAGONAL;
        end else if (swap) begin
          e11 <= matrix_entry(a_re, b_re, 1'b0);
          e12 <= matrix_entry(b_im, a_im, 1'b1);
          e21 <= matrix_entry(a_im, b_im, 1'b0);
          e22 <= matrix_entry(a_re, b_re, 1'b1);
        end
      end

      assign entries[pair*48 +: 48] = {e22, e21, e12, e11};
    end
  endgenerate

  // DC term, delayed to the DC add; each stage moves only with its swap
  reg [DC_DELAY*32-1:0] dc_stage;
  reg [31:0]            dc_active;
  integer               stage;

  always @(posedge active_clock) begin
    if (reset) begin
      dc_pending <= {DC_DELAY{1'b0}};
    end else begin
      dc_pending <= {dc_pending[DC_DELAY-2:0], swap};
    end
  end

  always @(posedge active_clock) begin
    if (swap) begin
      dc_stage[31:0] <= {shadow_im[(N-1)*16 +: 16], shadow_re[(N-1)*16 +: 16]};
    end
    for (stage = 1; stage < DC_DELAY; stage = stage + 1) begin
      if (dc_pending[stage-1]) begin
        dc_stage[stage*32 +: 32] <= dc_stage[(stage-1)*32 +: 32];
      end
    end
  end

  always @(posedge active_clock) begin
    if (reset) begin
      dc_active <= 32'd0;
    end else if (dc_pending[DC_DELAY-1]) begin
      dc_active <= dc_stage[(DC_DELAY-1)*32 +: 32];
    end
  end

  assign dc_re = dc_active[15:0];
  assign dc_im = dc_active[31:16];

  // sat16 of a 19-bit sum
  function [15:0] saturate16;
    input [18:0] value;
    begin
      if (~value[18] & (value[17:15] != 3'b000)) begin
        saturate16 = 16'h7fff;
      end else if (value[18] & (value[17:15] != 3'b111)) begin
        saturate16 = 16'h8000;
      end else begin
        saturate16 = value[15:0];
      end
    end
  endfunction

  // sat12(rnd(first +/- second, 4))
  function [11:0] matrix_entry;
    input [15:0] first;
    input [15:0] second;
    input        subtract;
    reg   [17:0] sum;
    reg   [17:0] biased;
    reg   [13:0] rounded;
    begin
      if (subtract) begin
        sum = {{2{first[15]}}, first} - {{2{second[15]}}, second};
      end else begin
        sum = {{2{first[15]}}, first} + {{2{second[15]}}, second};
      end
      biased = sum + 18'd8 - {17'd0, sum[17]};
      rounded = biased[17:4];
      if (~rounded[13] & (rounded[12:11] != 2'b00)) begin
        matrix_entry = 12'h7ff;
      end else if (rounded[13] & (rounded[12:11] != 2'b11)) begin
        matrix_entry = 12'h800;
      end else begin
        matrix_entry = rounded[11:0];
      end
    end
  endfunction

endmodule
