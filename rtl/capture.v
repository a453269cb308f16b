// Capture control and capture memories
//
// A capture writes x of 256 consecutive samples at the decode stage and q of the same samples four
// stages later, where a tag that travelled with each sample marks it. The loopback side opens
// LB_DELAY + 12 cycles after the first x write, which is when f of that sample is in the loopback
// register, and then stores every valid loopback sample until 256 are written. Reads come from the
// estimator (first) and the readback engine, whose request is granted when its memory is free.
module capture (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire [31:0] lb_in_data,
  input  wire        lb_in_valid,

  input  wire        sample_valid,
  input  wire [31:0] sample_data,
  input  wire [11:0] q12_re,
  input  wire [11:0] q12_im,

  input  wire        start,
  input  wire        start_set,
  input  wire        abort,
  input  wire [9:0]  lb_delay,
  output reg         busy,
  output wire        done,
  output reg         capture_set,

  input  wire        est_read_enable,
  input  wire        est_read_set,
  input  wire [7:0]  est_read_address,
  output wire [31:0] est_x,
  output wire [31:0] est_q,
  output wire [31:0] est_f,

  input  wire        readback_request,
  input  wire        readback_set,
  input  wire [1:0]  readback_memory,
  input  wire [7:0]  readback_address,
  output wire        readback_grant,
  output wire [31:0] readback_data
);

  localparam F_OFFSET = 10;

  // loopback register
  reg        lb_valid_q;
  reg [31:0] lb_data_q;

  always @(posedge clk) begin
    if (reset) begin
      lb_valid_q <= 1'b0;
    end else begin
      lb_valid_q <= lb_in_valid;
    end
  end

  always @(posedge clk) begin
    lb_data_q <= lb_in_data;
  end

  // x side, at the decode stage
  reg        x_active;
  reg [8:0]  x_count;
  reg [3:0]  sample_tag;
  reg [7:0]  q_count;
  reg [9:0]  lb_delay_q;
  wire       x_set = start ? start_set : capture_set;
  wire       x_write = sample_valid & (x_active | start) & ~abort;
  wire [8:0] x_index = start ? 9'd0 : x_count;
  wire       x_first = x_write & (x_index == 9'd0);
  wire       q_write = sample_tag[3] & ~abort;

  always @(posedge clk) begin
    if (reset | abort) begin
      x_active <= 1'b0;
      x_count <= 9'd0;
      sample_tag <= 4'd0;
      q_count <= 8'd0;
    end else begin
      if (start) begin
        x_active <= 1'b1;
      end else if (x_write & (x_index == 9'd255)) begin
        x_active <= 1'b0;
      end
      if (start | x_write) begin
        x_count <= x_index + {8'd0, x_write};
      end
      if (start) begin
        q_count <= 8'd0;
      end else if (q_write) begin
        q_count <= q_count + 8'd1;
      end
      sample_tag <= {sample_tag[2:0], x_write};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      capture_set <= 1'b0;
    end else if (start) begin
      capture_set <= start_set;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      lb_delay_q <= lb_delay;
    end
  end

  // f side, open from LB_DELAY + 12 cycles after the first x write
  reg        f_waiting;
  reg        f_open;
  reg [10:0] f_wait;
  reg [8:0]  f_count;
  wire       f_write = f_open & lb_valid_q & ~abort;
  wire       f_last = f_write & (f_count == 9'd255);

  always @(posedge clk) begin
    if (reset | abort) begin
      f_waiting <= 1'b0;
      f_open <= 1'b0;
      f_wait <= 11'd0;
      f_count <= 9'd0;
    end else begin
      if (x_first) begin
        f_waiting <= 1'b1;
        f_wait <= {1'b0, start ? lb_delay : lb_delay_q} + F_OFFSET[10:0];
      end else if (f_waiting & (f_wait == 11'd0)) begin
        f_waiting <= 1'b0;
      end else if (f_waiting) begin
        f_wait <= f_wait - 11'd1;
      end
      if (f_waiting & (f_wait == 11'd0)) begin
        f_open <= 1'b1;
      end else if (f_last) begin
        f_open <= 1'b0;
      end
      if (start) begin
        f_count <= 9'd0;
      end else if (f_write) begin
        f_count <= f_count + 9'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset | abort) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (f_last) begin
      busy <= 1'b0;
    end
  end

  assign done = f_last;

  // memory ports: index 3*set + memory, memory 0 = x, 1 = q, 2 = f
  wire [31:0] q_word = {q12_im, 4'd0, q12_re, 4'd0};
  wire [5:0]  capture_write;
  wire [5:0]  est_read;
  wire [5:0]  readback_hit;
  wire [5:0]  readback_read;

  assign capture_write[0] = x_write & ~x_set;
  assign capture_write[1] = q_write & ~capture_set;
  assign capture_write[2] = f_write & ~capture_set;
  assign capture_write[3] = x_write & x_set;
  assign capture_write[4] = q_write & capture_set;
  assign capture_write[5] = f_write & capture_set;

  genvar macro;
  generate
    for (macro = 0; macro < 6; macro = macro + 1) begin : g_port
      localparam         SET = (macro >= 3) ? 1'b1 : 1'b0;
      localparam integer MEMORY = macro % 3;
      assign est_read[macro] = est_read_enable & (est_read_set == SET);
      assign readback_hit[macro] = readback_request & (readback_set == SET) & (readback_memory == MEMORY[1:0]);
      assign readback_read[macro] = readback_hit[macro] & ~est_read[macro] & ~capture_write[macro];
    end
  endgenerate

  assign readback_grant = |readback_read;

  // write data registers, clocked only when a capture writes
  wire write_clock;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (|capture_write),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  reg [31:0] write_data_x;
  reg [31:0] write_data_q;
  reg [31:0] write_data_f;

  always @(posedge write_clock) begin
    if (x_write) begin
      write_data_x <= sample_data;
    end
    if (q_write) begin
      write_data_q <= q_word;
    end
    if (f_write) begin
      write_data_f <= lb_data_q;
    end
  end

  // macro input registers
  reg [5:0]  macro_enable;
  reg [5:0]  macro_write;
  reg [47:0] macro_address;
  wire [7:0] write_address [0:2];

  assign write_address[0] = x_index[7:0];
  assign write_address[1] = q_count;
  assign write_address[2] = f_count[7:0];

  integer port;

  always @(posedge clk) begin
    if (reset) begin
      macro_enable <= 6'd0;
      macro_write <= 6'd0;
    end else begin
      macro_enable <= capture_write | est_read | readback_read;
      macro_write <= capture_write;
    end
  end

  always @(posedge clk) begin
    for (port = 0; port < 6; port = port + 1) begin
      if (capture_write[port]) begin
        macro_address[port*8 +: 8] <= write_address[port % 3];
      end else if (est_read[port]) begin
        macro_address[port*8 +: 8] <= est_read_address;
      end else begin
        macro_address[port*8 +: 8] <= readback_address;
      end
    end
  end

  // macros and their output registers
  wire [191:0] macro_read;
  reg  [191:0] macro_read_q;

  generate
    for (macro = 0; macro < 6; macro = macro + 1) begin : g_macro
      wire [31:0] write_data = (macro % 3 == 0) ? write_data_x : ((macro % 3 == 1) ? write_data_q : write_data_f);

      sram_cap u_sram (
        .clk        (clk),
        .enable     (macro_enable[macro]),
        .write      (macro_write[macro]),
        .address    (macro_address[macro*8 +: 8]),
        .write_data (write_data),
        .read_data  (macro_read[macro*32 +: 32])
      );
    end
  endgenerate

  always @(posedge clk) begin
    macro_read_q <= macro_read;
  end

  // read tags, aligned with the output registers
  reg [2:0] est_set_tag;
  reg [8:0] readback_tag;

  always @(posedge clk) begin
    est_set_tag <= {est_set_tag[1:0], est_read_set};
    readback_tag <= {readback_tag[5:0], readback_set, readback_memory};
  end

  wire       est_set = est_set_tag[2];
  wire [2:0] readback_select = readback_tag[8:6];

  assign est_x = est_set ? macro_read_q[3*32 +: 32] : macro_read_q[0*32 +: 32];
  assign est_q = est_set ? macro_read_q[4*32 +: 32] : macro_read_q[1*32 +: 32];
  assign est_f = est_set ? macro_read_q[5*32 +: 32] : macro_read_q[2*32 +: 32];

  reg [31:0] readback_word;

  always @(*) begin
    case (readback_select)
      3'b000: readback_word = macro_read_q[0*32 +: 32];
      3'b001: readback_word = macro_read_q[1*32 +: 32];
      3'b010: readback_word = macro_read_q[2*32 +: 32];
      3'b100: readback_word = macro_read_q[3*32 +: 32];
      3'b101: readback_word = macro_read_q[4*32 +: 32];
      3'b110: readback_word = macro_read_q[5*32 +: 32];
      default: readback_word = 32'd0;
    endcase
  end

  assign readback_data = readback_word;

endmodule
