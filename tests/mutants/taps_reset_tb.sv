// Mutant 100 (taps.v:41): the history value loaded in a reset cycle never reaches a port
//
// The mutant differs from the RTL only where the tap line sees reset and a valid sample at the same
// edge: it loads the sample into history_q_re, where the RTL loads 0. This bench runs the RTL in four
// states and makes history_q_re unknown after every such edge, which stands for any value the mutant
// could load. A reset of the minimum length arrives in the middle of a stream of samples. Every
// control output must stay known, and every data output known while its valid is high.
`timescale 1ps/1ps
module taps_reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int SAMPLES_BEFORE = 40;
  localparam int SAMPLES_IN_RESET = 24;
  localparam int SAMPLES_AFTER = 64;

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

  int edges = 0;
  always @(posedge clk) edges++;

  // Unknown history after each edge where the mutant would load a sample
  bit load_edge = 1'b0;
  int injections = 0;

  always @(negedge clk) begin
    load_edge = dut.u_taps.reset === 1'b1 && dut.u_taps.in_valid === 1'b1;
  end

  always @(posedge clk) begin
    if (load_edge) begin
      #1;
      dut.u_taps.history_q_re[1] = 12'bx;
      injections++;
    end
  end

  // Port checks at every falling edge after the first reset
  bit checking = 1'b0;
  bit second_reset_done = 1'b0;
  int unknown_edges = 0;
  int first_unknown = -1;
  int outputs_before = 0;
  int outputs_after = 0;

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({tx_in_tready, tx_out_valid, status_valid, status_last})
          || (tx_out_valid === 1'b1 && $isunknown(tx_out_data))
          || (status_valid === 1'b1 && $isunknown(status_data))) begin
        if (unknown_edges == 0) begin
          first_unknown = edges;
          $display("XCHECK unknown port after edge %0d: tx_in_tready=%b tx_out_valid=%b tx_out_data=%h status_valid=%b",
                   edges, tx_in_tready, tx_out_valid, tx_out_data, status_valid);
        end
        unknown_edges++;
      end
      if (tx_out_valid === 1'b1) begin
        if (second_reset_done) outputs_after++;
        else outputs_before++;
      end
    end
  end

  // Stimulus on falling edges
  task automatic sample(int index);
    tx_in_tvalid = 1'b1;
    tx_in_tuser  = 1'b0;
    tx_in_tdata  = {16'(index * 1300 - 30000), 16'(28000 - index * 900)};
    @(negedge clk);
  endtask

  task automatic idle(int cycles);
    tx_in_tvalid = 1'b0;
    tx_in_tdata  = 32'd0;
    repeat (cycles) @(negedge clk);
  endtask

  int failures = 0;

  initial begin
    wait (edges == RESET_CYCLES);
    checking = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    idle(IDLE_CYCLES);

    // reset of the minimum length in the middle of the stream
    for (int index = 0; index < SAMPLES_BEFORE; index++) sample(index);
    rst_n = 1'b0;
    for (int index = 0; index < SAMPLES_IN_RESET; index++) begin
      if (index == RESET_CYCLES) rst_n = 1'b1;
      sample(SAMPLES_BEFORE + index);
    end
    second_reset_done = 1'b1;
    for (int index = 0; index < SAMPLES_AFTER; index++) sample(SAMPLES_BEFORE + SAMPLES_IN_RESET + index);
    idle(40);

    if (unknown_edges > 0) begin
      $display("XCHECK unknown ports at %0d falling edges, the first after edge %0d", unknown_edges, first_unknown);
      failures++;
    end
    if (injections == 0) begin
      $display("XCHECK no edge saw reset and a valid sample together: the mutant's case was not reached");
      failures++;
    end
    if (outputs_before == 0 || outputs_after < SAMPLES_AFTER) begin
      $display("XCHECK %0d samples out before the reset and %0d after, at least 1 and %0d expected",
               outputs_before, outputs_after, SAMPLES_AFTER);
      failures++;
    end
    $display("XCHECK %0d edges, %0d unknown history loads, %0d samples out before and %0d after the reset, %0d findings",
             edges, injections, outputs_before, outputs_after, failures);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("the history loaded in reset reaches a port");
    end
    $finish;
  end

endmodule
