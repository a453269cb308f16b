// Scan shift through all chains of the netlist, at 10 ns, with scan_en held high
`timescale 1ns/1ps
`ifndef SCAN_TOP
`define SCAN_TOP txdpd
`endif
module scan_tb;

  localparam integer MAX_CYCLES = 4096;

  reg         clk = 1'b0;
  reg  [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;
  reg  [15:0] pattern [0:MAX_CYCLES-1];
  reg  [1023:0] pattern_file;
  reg  [1023:0] out_path;
  integer cycles;
  integer cycle;
  integer out_file;

  `SCAN_TOP dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .tx_in_tdata  (32'd0),
    .tx_in_tvalid (1'b0),
    .tx_in_tuser  (1'b0),
    .tx_in_tlast  (1'b0),
    .tx_in_tready (),
    .tx_out_data  (),
    .tx_out_valid (),
    .lb_in_data   (32'd0),
    .lb_in_valid  (1'b0),
    .status_data  (),
    .status_valid (),
    .status_last  (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // scan_in changes and scan_out is sampled at the falling edge, half a period from either rising edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file) ||
        !$value$plusargs("out=%s", out_path) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("FAIL scan_tb: +cycles=N (1 to %0d), +pattern=FILE and +out=FILE are needed", MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    out_file = $fopen(out_path, "w");
    scan_in = pattern[0];
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      $fwrite(out_file, "%b\n", scan_out);
      if (cycle < cycles) scan_in = pattern[cycle];
    end
    $fclose(out_file);
    $display("scan_tb: %0d shift cycles done", cycles);
    $finish;
  end

endmodule
