// TX in register and command decoder
//
// Every beat of TX in is registered once, then split in the decode stage into a sample for the
// forward path or one of three commands for the register interface. A command, an unknown opcode
// and an idle slot all leave the sample valid low, so they become bubbles on TX out.
module rx_decode (
  input  wire        clk,
  input  wire        reset,
  input  wire        ready,

  input  wire [31:0] tx_in_tdata,
  input  wire        tx_in_tvalid,
  input  wire        tx_in_tuser,
  output wire        tx_in_tready,

  output reg         sample_valid,
  output wire [31:0] sample_data,

  output reg         write_valid,
  output reg         read_valid,
  output reg         capture_read_valid,
  output reg         command_error,
  output wire [7:0]  command_address,
  output wire [15:0] command_data,
  output wire        capture_read_set,
  output wire [1:0]  capture_read_memory
);

  localparam [3:0] OPCODE_WRITE = 4'h1;
  localparam [3:0] OPCODE_READ = 4'h2;
  localparam [3:0] OPCODE_CAPTURE_READ = 4'h3;

  // input register
  reg        beat_valid;
  reg        beat_user;
  reg [31:0] beat_data;

  always @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= tx_in_tvalid;
    end
  end

  always @(posedge clk) begin
    beat_user <= tx_in_tuser;
    beat_data <= tx_in_tdata;
  end

  // ready comes from its own register in the reset synchronizer
  assign tx_in_tready = ready;

  // decode
  wire       command = beat_valid & beat_user;
  wire [3:0] opcode = beat_data[31:28];
  wire       is_write = command & (opcode == OPCODE_WRITE);
  wire       is_read = command & (opcode == OPCODE_READ);
  wire       is_capture_read = command & (opcode == OPCODE_CAPTURE_READ) & (beat_data[26:25] != 2'd3);
  wire       is_error = command & ~is_write & ~is_read & ~is_capture_read;

  always @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
      write_valid <= 1'b0;
      read_valid <= 1'b0;
      capture_read_valid <= 1'b0;
      command_error <= 1'b0;
    end else begin
      sample_valid <= beat_valid & ~beat_user;
      write_valid <= is_write;
      read_valid <= is_read;
      capture_read_valid <= is_capture_read;
      command_error <= is_error;
    end
  end

  // one word register serves samples and command fields
  reg [31:0] word_data;

  always @(posedge clk) begin
    word_data <= beat_data;
  end

  assign sample_data = word_data;
  assign command_address = word_data[23:16];
  assign command_data = word_data[15:0];
  assign capture_read_set = word_data[27];
  assign capture_read_memory = word_data[26:25];

endmodule
