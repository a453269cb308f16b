// Unknown-state check after reset: control outputs known, data outputs known while valid
`timescale 1ps/1ps
module xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int SAMPLE_COUNT = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] tx_in_tdata = 32'd0;
  logic        tx_in_tvalid = 1'b0;
  logic        tx_in_tuser = 1'b0;
  logic        tx_in_tready;
  logic [31:0] tx_out_data;
  logic        tx_out_valid;
  logic [31:0] status_data;
  logic        status_valid;
  logic        status_last;
  logic [15:0] scan_out;

  // 943 ps
  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  txdpd dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tx_in_tdata  (tx_in_tdata),
    .tx_in_tvalid (tx_in_tvalid),
    .tx_in_tuser  (tx_in_tuser),
    .tx_in_tlast  (1'b0),
    .tx_in_tready (tx_in_tready),
    .tx_out_data  (tx_out_data),
    .tx_out_valid (tx_out_valid),
    .lb_in_data   (32'd0),
    .lb_in_valid  (1'b0),
    .status_data  (status_data),
    .status_valid (status_valid),
    .status_last  (status_last),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // Checks at every falling edge once reset has been held for its minimum length
  localparam int CHECKS = 7;
  localparam string NAMES [CHECKS] = '{"tx_in_tready", "tx_out_valid", "status_valid", "status_last",
                                       "scan_out", "tx_out_data with tx_out_valid high",
                                       "status_data with status_valid high"};
  bit checking = 1'b0;
  int edges = 0;
  int failures = 0;
  int outputs_seen = 0;
  int words_seen = 0;
  int unknown_count [CHECKS];
  int first_unknown [CHECKS];
  int last_unknown [CHECKS];
  logic [15:0] scan_out_unknown = 16'd0;
  logic [31:0] words [$];

  always @(posedge clk) edges++;

  function automatic string values();
    return $sformatf("tx_in_tready=%b tx_out_valid=%b status_valid=%b status_last=%b scan_out=%b",
                     tx_in_tready, tx_out_valid, status_valid, status_last, scan_out);
  endfunction

  // The first falling edge shows whether the run starts from unknown registers
  int unknown_at_start = -1;

  always @(negedge clk) begin
    logic [CHECKS-1:0] unknown;
    if (unknown_at_start < 0) begin
      unknown_at_start = $countbits({tx_in_tready, tx_out_valid, status_valid, status_last}, 1'bx, 1'bz);
      $display("XCHECK first falling edge: %s", values());
    end
    if (checking) begin
      unknown[0] = $isunknown(tx_in_tready);
      unknown[1] = $isunknown(tx_out_valid);
      unknown[2] = $isunknown(status_valid);
      unknown[3] = $isunknown(status_last);
      unknown[4] = $isunknown(scan_out);
      unknown[5] = tx_out_valid === 1'b1 && $isunknown(tx_out_data);
      unknown[6] = status_valid === 1'b1 && $isunknown(status_data);
      for (int check = 0; check < CHECKS; check++) begin
        if (unknown[check]) begin
          if (unknown_count[check] == 0) first_unknown[check] = edges;
          last_unknown[check] = edges;
          unknown_count[check]++;
        end
      end
      if (unknown[4]) begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
          if ($isunknown(scan_out[bit_index])) scan_out_unknown[bit_index] = 1'b1;
        end
      end
      if (tx_out_valid === 1'b1) outputs_seen++;
      if (status_valid === 1'b1) begin
        words_seen++;
        words.push_back(status_data);
      end
    end
  end

  // Stimulus on falling edges
  task automatic beat(bit valid, bit user, logic [31:0] data);
    tx_in_tvalid = valid;
    tx_in_tuser  = user;
    tx_in_tdata  = data;
    @(negedge clk);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) beat(1'b0, 1'b0, 32'd0);
  endtask

  initial begin
    // rst_n low for exactly RESET_CYCLES rising edges, the clock running
    wait (edges == RESET_CYCLES);
    checking = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    idle(IDLE_CYCLES);
    for (int index = 0; index < SAMPLE_COUNT; index++) begin
      beat(1'b1, 1'b0, {16'(index * 1200 - 4000), 16'(3000 - index * 700)});
    end
    idle(40);
    // register reads of CAP and STATUS
    beat(1'b1, 1'b1, 32'h2000_0000);
    beat(1'b1, 1'b1, 32'h2002_0000);
    idle(IDLE_CYCLES);

    // findings
    for (int check = 0; check < CHECKS; check++) begin
      // scan_out is defined in shift mode only, so in functional mode it is reported and not judged
      if (check == 4 && unknown_count[check] > 0) begin
        $display("XCHECK note: scan_out unknown at %0d falling edges with scan_en low, which the interface allows",
                 unknown_count[check]);
      end else if (unknown_count[check] > 0) begin
        $display("XCHECK unknown %s at %0d falling edges, the first after edge %0d, the last after edge %0d (rst_n rose after edge %0d)",
                 NAMES[check], unknown_count[check], first_unknown[check], last_unknown[check], RESET_CYCLES);
        failures++;
      end
    end
    if (scan_out_unknown != 16'd0) begin
      $display("XCHECK unknown scan_out bits %b, at the end %b", scan_out_unknown, scan_out);
    end
    if (unknown_at_start <= 0) begin
      $display("XCHECK no control output unknown at the first falling edge: the start state is not unknown");
      failures++;
    end
    if (outputs_seen != SAMPLE_COUNT) begin
      $display("XCHECK %0d output samples for %0d sent", outputs_seen, SAMPLE_COUNT);
      failures++;
    end
    if (words_seen != 2 || words[0] !== 32'h0000_D102) begin
      $display("XCHECK %0d status words, the first %h (CAP 0000d102 expected)", words_seen,
               words_seen > 0 ? words[0] : 32'hx);
      failures++;
    end
    $display("XCHECK %0d edges, %0d samples out, %0d status words %p, %0d findings", edges, outputs_seen,
             words_seen, words, failures);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
