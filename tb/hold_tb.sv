// Testbench of the HOLD rule of txdpd
`timescale 1ns/1ps

`ifndef HOLD_DUT
`define HOLD_DUT txdpd
`endif

module hold_tb;

  // Register map
  localparam logic [7:0] REG_CAP    = 8'h00;
  localparam logic [7:0] REG_CTRL   = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_SWAP   = 8'h03;
  localparam logic [7:0] REG_SETTLE = 8'h07;
  localparam logic [7:0] REG_BLOCKS = 8'h0B;
  localparam logic [7:0] REG_COEF   = 8'h40;

  // CTRL bits
  localparam int CTRL_LOOP     = 16'h0001;
  localparam int CTRL_CAPTURE  = 16'h0002;
  localparam int CTRL_ESTIMATE = 16'h0004;

  // STATUS bits
  localparam int CAPTURING  = 16'h0001;
  localparam int ESTIMATING = 16'h0002;
  localparam int OWNED      = 16'h0004;
  localparam int LAST_SET   = 16'h0008;
  localparam int FRESH_A    = 16'h0010;
  localparam int FRESH_B    = 16'h0020;
  localparam int HOLD       = 16'h0040;
  localparam int FW_DROP    = 16'h0100;
  localparam int STALE      = 16'h0800;
  localparam int ABORTED    = 16'h2000;

  // CLIP (bit 15) and FLOOR (bit 7) depend on the revision and on the data, so they are never compared
  localparam int STATUS_MASK = 16'h7f7f;

  // Bench settings
  localparam int RESET_CYCLES = 24;
  localparam int SETTLE       = 2000;
  localparam int CAPTURE_WAIT = 400;
  localparam int READ_LIMIT   = 400;
  localparam int HISTORY      = 65536;

  // Ports
  logic        clk          = 1'b0;
  logic        rst_n        = 1'b0;
  logic [31:0] tx_in_tdata  = '0;
  logic        tx_in_tvalid = 1'b0;
  logic        tx_in_tuser  = 1'b0;
  logic        tx_in_tlast  = 1'b0;
  wire         tx_in_tready;
  wire  [31:0] tx_out_data;
  wire         tx_out_valid;
  logic [31:0] lb_in_data   = '0;
  logic        lb_in_valid  = 1'b0;
  wire  [31:0] status_data;
  wire         status_valid;
  wire         status_last;
  logic        scan_en      = 1'b0;
  logic [15:0] scan_in      = '0;
  wire  [15:0] scan_out;

  `HOLD_DUT dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tx_in_tdata  (tx_in_tdata),
    .tx_in_tvalid (tx_in_tvalid),
    .tx_in_tuser  (tx_in_tuser),
    .tx_in_tlast  (tx_in_tlast),
    .tx_in_tready (tx_in_tready),
    .tx_out_data  (tx_out_data),
    .tx_out_valid (tx_out_valid),
    .lb_in_data   (lb_in_data),
    .lb_in_valid  (lb_in_valid),
    .status_data  (status_data),
    .status_valid (status_valid),
    .status_last  (status_last),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run selection and clock
  string  test_name = "";
  real    period_ns = 0.943;
  real    half_ns   = 0.4715;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) period_ns = 0.943;
    half_ns = period_ns / 2.0;
    forever begin
      #(half_ns) clk = 1'b1;
      #(period_ns - half_ns) clk = 1'b0;
    end
  end

  // Bookkeeping
  int     errors       = 0;
  string  first_error  = "";
  longint edge_no      = 0;
  longint max_edges    = 300000;
  bit     judging      = 1'b0;
  bit     in_reset     = 1'b1;
  int     M            = 2;
  int     block_limit  = 100000;
  int     sent         = 0;
  logic [31:0] sent_word [HISTORY];

  // readback packet in flight, one at a time
  int          want_words = 0;
  int          got_words  = 0;
  logic [31:0] packet [256];

  // streamed STATUS reads
  int          stream_reads = 0;
  int          stream_words = 0;
  logic [31:0] stream_word  = '0;
  int          stream_or    = 0;

  function automatic void fail(string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= 40) $display("ERROR edge %0d: %s", edge_no, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("INFO %0d errors", errors);
      $display("BENCH FAIL %s: %s", test_name, first_error);
    end
    $finish;
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (edge_no > max_edges) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, max_edges));
      finish_run();
    end
  end

  // Status stream
  always @(posedge clk) begin
    if (judging) begin
      if (status_valid === 1'b1) begin
        if (stream_reads > 0) begin
          if (status_last !== 1'b1 || $isunknown(status_data) || status_data[31:16] != {REG_STATUS, 8'h00})
            fail($sformatf("streamed STATUS read answered with %08h (last %b)", status_data, status_last));
          stream_word = status_data;
          stream_or |= int'(status_data[15:0]) & STATUS_MASK;
          stream_words++;
          stream_reads--;
        end
        else if (got_words < want_words) begin
          if ($isunknown(status_last)) fail("status_last is unknown");
          packet[got_words] = status_data;
          got_words++;
          if (status_last !== (got_words == want_words))
            fail($sformatf("status_last %b on word %0d of a %0d-word packet", status_last, got_words, want_words));
        end
        else fail($sformatf("status word %08h with no request outstanding", status_data));
      end
      else if (status_valid !== 1'b0) fail($sformatf("status_valid is %b", status_valid));
    end
    edge_no = edge_no + 1;
  end

  // Loopback for LB_DELAY = 0, which puts f(n) on lb_in in the cycle that y(n) is on TX out
  always @(negedge clk) begin
    lb_in_valid <= (tx_out_valid === 1'b1);
    lb_in_data <= tx_out_data;
  end

  // ---------------------------------------------------------------------------
  // Stimulus, driven at the falling edge

  function automatic logic [31:0] sample_word(int index);
    logic [31:0] h;
    h = 32'(index) * 32'h9e3779b1 + 32'h7f4a7c15;
    h = h ^ (h >> 15);
    h = h * 32'h85ebca6b;
    h = h ^ (h >> 13);
    // rails at a quarter of full scale
    return {{2{h[31]}}, h[31:18], {2{h[15]}}, h[15:2]};
  endfunction

  task automatic beat(bit valid, bit user, logic [31:0] data);
    @(negedge clk);
    if (!in_reset && tx_in_tready !== 1'b1) fail($sformatf("tx_in_tready is %b out of reset", tx_in_tready));
    tx_in_tvalid = valid;
    tx_in_tuser = user;
    tx_in_tdata = data;
    tx_in_tlast = valid & ~user;
  endtask

  task automatic send_samples(int count);
    repeat (count) begin
      sent_word[sent % HISTORY] = sample_word(sent);
      beat(1'b1, 1'b0, sample_word(sent));
      sent++;
    end
  endtask

  task automatic write_reg(logic [7:0] address, int value);
    beat(1'b1, 1'b1, {4'h1, 4'h0, address, 16'(value)});
  endtask

  function automatic logic [7:0] coef_re(int index);
    return REG_COEF + 8'(2 * index);
  endfunction

  function automatic logic [7:0] coef_im(int index);
    return REG_COEF + 8'(2 * index + 1);
  endfunction

  // Sends a request and feeds samples until its packet is complete
  task automatic request(logic [31:0] word, int count, output bit done);
    int waited;
    want_words = count;
    got_words = 0;
    beat(1'b1, 1'b1, word);
    waited = 0;
    while (got_words < want_words && waited < READ_LIMIT + count) begin
      send_samples(1);
      waited++;
    end
    done = (got_words == want_words);
    if (!done) fail($sformatf("request %08h answered with %0d of %0d words", word, got_words, count));
    want_words = 0;
    got_words = 0;
  endtask

  task automatic read_reg(logic [7:0] address, output int value);
    bit done;
    request({4'h2, 4'h0, address, 16'h0}, 1, done);
    value = -1;
    if (done) begin
      if ($isunknown(packet[0])) fail($sformatf("read of %02h returned %08h", address, packet[0]));
      else if (packet[0][31:16] != {address, 8'h00})
        fail($sformatf("read of %02h answered with %08h", address, packet[0]));
      else value = int'(packet[0][15:0]);
    end
  endtask

  task automatic read_status(output int value);
    read_reg(REG_STATUS, value);
    if (value >= 0) value = value & STATUS_MASK;
  endtask

  task automatic expect_status(int value, string step);
    int got;
    read_status(got);
    if (got >= 0 && got != value) fail($sformatf("%s: STATUS reads %04h, expected %04h", step, got, value));
  endtask

  task automatic expect_reg(logic [7:0] address, int value, string step);
    int got;
    read_reg(address, got);
    if (got >= 0 && got != value) fail($sformatf("%s: register %02h reads %04h, expected %04h", step, address, got, value));
  endtask

  // Reads STATUS every 32 cycles for a while, and every read must give value
  task automatic hold_steady(int value, int cycles, string step);
    int got;
    longint deadline;
    deadline = edge_no + cycles;
    while (edge_no < deadline) begin
      read_status(got);
      if (got >= 0 && got != value) begin
        fail($sformatf("%s: STATUS reads %04h, expected %04h", step, got, value));
        break;
      end
      send_samples(32);
    end
  endtask

  // Polls STATUS until (STATUS & mask) == want and returns the OR of the words read and the last one
  task automatic poll_status(int mask, int want, int limit, string step, output int seen, output int last);
    int got;
    longint deadline;
    deadline = edge_no + limit;
    seen = 0;
    last = -1;
    forever begin
      read_status(got);
      if (got >= 0) begin
        seen |= got;
        last = got;
        if ((got & mask) == want) break;
      end
      if (edge_no > deadline) begin
        fail($sformatf("%s: STATUS still %04h after %0d cycles", step, got, limit));
        break;
      end
      send_samples(32);
    end
  endtask

  // Shadow write as soon as a STATUS read shows OWNED, which must be dropped with FW_DROP and leave HOLD clear
  task automatic write_while_owned(int limit, string step);
    int count;
    int seen;
    int last;
    int got;
    bit owned;
    longint deadline;
    deadline = edge_no + limit;
    count = stream_words;
    owned = 1'b0;
    while (!owned && edge_no < deadline) begin
      stream_reads++;
      beat(1'b1, 1'b1, {4'h2, 4'h0, REG_STATUS, 16'h0});
      send_samples(1);
      if (stream_words != count) begin
        count = stream_words;
        owned = (stream_word[15:0] & OWNED) != 0;
      end
    end
    if (!owned) fail($sformatf("%s: no STATUS read showed OWNED in %0d cycles", step, limit));
    else begin
      write_reg(coef_re(3), 16'h0300);
      $display("INFO OWNED read at edge %0d, shadow write sent", edge_no - 1);
    end
    stream_or = 0;
    deadline = edge_no + READ_LIMIT;
    while (stream_reads > 0 && edge_no < deadline) send_samples(1);
    if (stream_reads > 0) fail($sformatf("%s: %0d streamed STATUS reads not answered", step, stream_reads));
    stream_reads = 0;
    if (!owned) return;
    poll_status(ESTIMATING, 0, 2000, step, seen, last);
    seen |= stream_or;
    if ((seen & FW_DROP) == 0) fail($sformatf("%s: FW_DROP not seen after the write", step));
    if ((seen & (HOLD | ABORTED)) != 0) fail($sformatf("%s: STATUS showed %04h after the write", step, seen));
    read_reg(coef_re(3), got);
    if (got == 16'h0300) fail($sformatf("%s: the dropped write reached the shadow bank", step));
  endtask

  task automatic read_set(bit set, output logic [31:0] words [256], output bit done);
    request({4'h3, set, 2'd0, 9'h0, 8'h00, 8'hff}, 256, done);
    for (int k = 0; k < 256; k++) words[k] = packet[k];
  endtask

  // Manual capture whose result must be the 256 samples that follow the CAPTURE command
  task automatic capture_and_check(bit set, string step);
    logic [31:0] words [256];
    int first;
    int seen;
    int last;
    int bad;
    bit done;
    write_reg(REG_CTRL, CTRL_CAPTURE);
    first = sent;
    poll_status(CAPTURING, CAPTURING, 200, {step, ", start"}, seen, last);
    poll_status(CAPTURING, 0, 2000, {step, ", end"}, seen, last);
    if (last >= 0 && last != (set ? (FRESH_B | LAST_SET) : FRESH_A))
      fail($sformatf("%s: STATUS reads %04h after the capture, expected %04h", step, last,
                     set ? (FRESH_B | LAST_SET) : FRESH_A));
    read_set(set, words, done);
    bad = 0;
    if (done) begin
      for (int k = 0; k < 256; k++) begin
        if (words[k] !== sent_word[(first + k) % HISTORY]) bad++;
      end
      if (bad > 0) fail($sformatf("%s: %0d of 256 words of set %s hold other than the samples sent", step, bad,
                                  set ? "B" : "A"));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset and identification

  task automatic start_reset();
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    tx_in_tvalid = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    // tx_in_tready rises after the third edge that samples rst_n high
    repeat (3) @(negedge clk);
    if (tx_in_tready !== 1'b1) fail($sformatf("tx_in_tready is %b after the third edge with rst_n high", tx_in_tready));
    in_reset = 1'b0;
    judging = 1'b1;
    send_samples(4);
  endtask

  task automatic read_cap();
    int value;
    read_reg(REG_CAP, value);
    if (value < 0 || value[15:8] != 8'hd1 || value[3:0] < 2 || value[3:0] > 4)
      fail($sformatf("CAP reads %04h", value));
    else M = value[3:0];
    // a block makes 257-M updates, one every 122, 256 or 438 cycles
    block_limit = 2 * 257 * (M == 2 ? 122 : M == 3 ? 256 : 438) + 5000;
    max_edges = edge_no + 60000 + 3 * block_limit;
    $display("INFO CAP %04h, M = %0d", value, M);
  endtask

  // ---------------------------------------------------------------------------
  // HOLD with LOOP clear (+test=manual)

  task automatic test_manual();
    logic [31:0] old_words [256];
    logic [31:0] new_words [256];
    bit old_done;
    bit new_done;
    int seen;
    int last;
    int bad;

    // write sets HOLD
    write_reg(coef_re(1), 16'h1234);
    send_samples(8);
    expect_status(HOLD, "shadow write with LOOP clear");
    expect_reg(coef_re(1), 16'h1234, "shadow write with LOOP clear");

    // CAPTURE ignored
    read_set(1'b0, old_words, old_done);
    write_reg(REG_CTRL, CTRL_CAPTURE);
    send_samples(8);
    expect_status(HOLD, "CAPTURE under HOLD");
    send_samples(CAPTURE_WAIT);
    expect_status(HOLD, "CAPTURE under HOLD, later");
    read_set(1'b0, new_words, new_done);
    bad = 0;
    if (old_done && new_done) begin
      for (int k = 0; k < 256; k++) if (new_words[k] !== old_words[k]) bad++;
      if (bad > 0) fail($sformatf("CAPTURE under HOLD: %0d words of set A changed", bad));
    end

    // ESTIMATE ignored, no STALE
    write_reg(REG_CTRL, CTRL_ESTIMATE);
    send_samples(8);
    expect_status(HOLD, "ESTIMATE under HOLD");
    hold_steady(HOLD, 1000, "ESTIMATE under HOLD, later");
    expect_reg(REG_BLOCKS, 0, "ESTIMATE under HOLD");

    // firmware swap ends HOLD
    write_reg(REG_SWAP, 0);
    send_samples(8);
    expect_status(0, "firmware SWAP");

    // next requests act
    capture_and_check(1'b0, "CAPTURE after the swap");
    write_reg(REG_CTRL, CTRL_ESTIMATE);
    poll_status(ESTIMATING, ESTIMATING, 200, "ESTIMATE after the swap", seen, last);
    if (last >= 0 && last != (ESTIMATING | FRESH_A))
      fail($sformatf("ESTIMATE after the swap: STATUS reads %04h, expected %04h", last, ESTIMATING | FRESH_A));
    write_while_owned(block_limit, "shadow write while OWNED");
    expect_status(0, "block after the swap, end");
    expect_reg(REG_BLOCKS, 1, "block after the swap");
    $display("INFO manual block of set A ended by edge %0d", edge_no);

    // second write and swap, both sets stale
    write_reg(coef_im(0), 16'h0100);
    send_samples(8);
    expect_status(HOLD, "second shadow write");
    write_reg(REG_CTRL, CTRL_ESTIMATE);
    send_samples(8);
    expect_status(HOLD, "ESTIMATE of a stale set under HOLD");
    write_reg(REG_CTRL, CTRL_CAPTURE);
    send_samples(8);
    expect_status(HOLD, "second CAPTURE under HOLD");
    send_samples(CAPTURE_WAIT);
    expect_status(HOLD, "second CAPTURE under HOLD, later");
    write_reg(REG_SWAP, 0);
    send_samples(8);
    expect_status(0, "second firmware SWAP");
    write_reg(REG_CTRL, CTRL_ESTIMATE);
    send_samples(8);
    expect_status(STALE, "ESTIMATE of a stale set after the second swap");
    capture_and_check(1'b1, "CAPTURE after the second swap");

    // write during a block aborts it and holds
    write_reg(REG_CTRL, CTRL_ESTIMATE);
    poll_status(ESTIMATING, ESTIMATING, 200, "ESTIMATE of set B", seen, last);
    send_samples(200);
    write_reg(coef_re(2), 16'h0200);
    send_samples(8);
    expect_status(ABORTED | HOLD | FRESH_B | LAST_SET, "shadow write during a block");
    write_reg(REG_CTRL, CTRL_ESTIMATE);
    send_samples(8);
    expect_status(HOLD | FRESH_B | LAST_SET, "ESTIMATE of a fresh set under HOLD");
    hold_steady(HOLD | FRESH_B | LAST_SET, 1000, "ESTIMATE of a fresh set under HOLD, later");
    expect_reg(REG_BLOCKS, 1, "ESTIMATE of a fresh set under HOLD");
    write_reg(REG_SWAP, 0);
    send_samples(8);
    expect_status(LAST_SET, "third firmware SWAP");

    // reset ends HOLD
    write_reg(coef_re(1), 16'h0000);
    send_samples(8);
    expect_status(HOLD | LAST_SET, "shadow write before a reset");
    start_reset();
    expect_status(0, "reset under HOLD");
    capture_and_check(1'b0, "CAPTURE after the reset");
  endtask

  // ---------------------------------------------------------------------------
  // HOLD with LOOP set, cleared and set again (+test=loop)

  task automatic test_loop();
    longint swap_edge;
    longint capture_edge;
    int seen;
    int last;

    // write in loop mode sets HOLD
    write_reg(REG_SETTLE, SETTLE);
    write_reg(REG_CTRL, CTRL_LOOP);
    write_reg(coef_re(1), 16'h1234);
    send_samples(8);
    expect_status(HOLD, "shadow write with LOOP set");

    // LOOP cleared keeps HOLD, manual requests ignored
    write_reg(REG_CTRL, 0);
    send_samples(8);
    expect_status(HOLD, "LOOP cleared under HOLD");
    write_reg(REG_CTRL, CTRL_CAPTURE);
    send_samples(8);
    expect_status(HOLD, "CAPTURE with LOOP clear under HOLD");
    send_samples(CAPTURE_WAIT);
    expect_status(HOLD, "CAPTURE with LOOP clear under HOLD, later");
    write_reg(REG_CTRL, CTRL_ESTIMATE);
    send_samples(8);
    expect_status(HOLD, "ESTIMATE with LOOP clear under HOLD");

    // LOOP set again, the loop holds
    write_reg(REG_CTRL, CTRL_LOOP);
    send_samples(8);
    hold_steady(HOLD, 2 * SETTLE + 1000, "LOOP set again under HOLD");
    expect_reg(REG_BLOCKS, 0, "LOOP set again under HOLD");

    // firmware swap releases the loop after the settle delay
    write_reg(REG_SWAP, 0);
    swap_edge = edge_no;
    send_samples(8);
    expect_status(0, "firmware SWAP in loop mode");
    poll_status(CAPTURING, CAPTURING, SETTLE + 1000, "loop capture after the swap", seen, last);
    capture_edge = edge_no;
    if (seen & CAPTURING && capture_edge - swap_edge < SETTLE - 50)
      fail($sformatf("loop capture seen %0d cycles after the swap, SETTLE is %0d", capture_edge - swap_edge, SETTLE));
    poll_status(ESTIMATING, ESTIMATING, 2000, "loop block after the swap", seen, last);
    if (last >= 0 && last != (ESTIMATING | FRESH_A))
      fail($sformatf("loop block after the swap: STATUS reads %04h, expected %04h", last, ESTIMATING | FRESH_A));
    poll_status(ESTIMATING, 0, block_limit, "loop block after the swap, end", seen, last);
    if (last >= 0 && last != 0) fail($sformatf("loop block after the swap: STATUS reads %04h at its end, expected 0000", last));
    expect_reg(REG_BLOCKS, 1, "loop block after the swap");
    $display("INFO loop capture seen %0d cycles after the swap, block ended by edge %0d", capture_edge - swap_edge,
             edge_no);

    // second write in the settle delay, LOOP cleared and set again
    write_reg(coef_im(0), 16'h0100);
    send_samples(8);
    expect_status(HOLD, "second shadow write in loop mode");
    write_reg(REG_CTRL, 0);
    send_samples(8);
    write_reg(REG_CTRL, CTRL_LOOP);
    send_samples(8);
    hold_steady(HOLD, 2 * SETTLE + 1000, "LOOP toggled under the second HOLD");
    expect_reg(REG_BLOCKS, 1, "LOOP toggled under the second HOLD");

    // loop capture aborted by a write, then held
    write_reg(REG_SWAP, 0);
    send_samples(8);
    expect_status(0, "second firmware SWAP in loop mode");
    poll_status(CAPTURING, CAPTURING, SETTLE + 1000, "loop capture after the second swap", seen, last);
    write_reg(coef_re(2), 16'h0200);
    send_samples(8);
    expect_status(ABORTED | HOLD, "shadow write during a loop capture");
    hold_steady(HOLD, 2 * SETTLE + 1000, "loop after an aborted capture");
    expect_reg(REG_BLOCKS, 1, "loop after an aborted capture");
    write_reg(REG_SWAP, 0);
    send_samples(8);
    expect_status(0, "third firmware SWAP in loop mode");
    write_reg(REG_CTRL, 0);
    send_samples(8);
    expect_status(0, "LOOP cleared after the third swap");
  endtask

  // ---------------------------------------------------------------------------

  initial begin
    for (int k = 0; k < HISTORY; k++) sent_word[k] = '0;
    for (int k = 0; k < 256; k++) packet[k] = '0;
    #0;
    start_reset();
    read_cap();
    expect_status(0, "after reset");
    case (test_name)
      "manual": test_manual();
      "loop":   test_loop();
      default:  fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
