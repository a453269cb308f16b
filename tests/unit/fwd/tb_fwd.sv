// Smoke test of the forward path, registers, coefficient swap and capture
`timescale 1ns/1ps
module tb_fwd #(
  parameter int    M = 3,
  parameter string REVISION = "base"
);

  localparam N = 4*M + 1;
  localparam LATENCY = 13;

  // register map at this M and revision
  localparam logic [15:0] CAP = 16'hD100 + ((REVISION == "metal") ? 16'h0010 : 16'h0000) + 16'(M);
  localparam logic [7:0]  DC_ADDRESS = 8'h40 + 8'(2*(N-1));
  localparam logic [7:0]  PAST_COEFFICIENTS = 8'h40 + 8'(2*N);

  // The ECO revision's sticky clip flag (bit 15) and the metal revision's FLOOR (bit 7) are not
  // modelled here, so STATUS is compared without them.
  localparam logic [15:0] STATUS_UNMODELLED = (REVISION == "metal") ? 16'h8080 :
                                              (REVISION == "eco") ? 16'h8000 : 16'h0000;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [31:0] tx_in_tdata = 32'd0;
  reg         tx_in_tvalid = 1'b0;
  reg         tx_in_tuser = 1'b0;
  wire        tx_in_tready;
  wire [31:0] tx_out_data;
  wire        tx_out_valid;
  wire [31:0] lb_in_data;
  wire        lb_in_valid;
  wire [31:0] status_data;
  wire        status_valid;
  wire        status_last;
  wire [15:0] scan_out;

  always #0.5 clk = ~clk;

  txdpd #(.M(M)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tx_in_tdata  (tx_in_tdata),
    .tx_in_tvalid (tx_in_tvalid),
    .tx_in_tuser  (tx_in_tuser),
    .tx_in_tlast  (1'b0),
    .tx_in_tready (tx_in_tready),
    .tx_out_data  (tx_out_data),
    .tx_out_valid (tx_out_valid),
    .lb_in_data   (lb_in_data),
    .lb_in_valid  (lb_in_valid),
    .status_data  (status_data),
    .status_valid (status_valid),
    .status_last  (status_last),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  integer errors = 0;
  integer edge_count = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors < 20) $display("ERROR at edge %0d: %s", edge_count, message);
  endtask

  // arithmetic of the specification
  function automatic longint rnd(input longint value, input int shift);
    longint negative;
    negative = (value < 0) ? 1 : 0;
    return (value + (64'sd1 <<< (shift - 1)) - negative) >>> shift;
  endfunction

  function automatic longint sat(input longint value, input int width);
    longint high;
    high = (64'sd1 <<< (width - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic longint s16(input logic [15:0] value);
    return longint'($signed(value));
  endfunction

  // reference model state
  longint shadow_re [0:N-1];
  longint shadow_im [0:N-1];
  longint entry [0:2*M-1][0:3];
  longint dc_re;
  longint dc_im;
  longint hist_xr [0:M-1];
  longint hist_xi [0:M-1];
  longint hist_qr [0:M-1];
  longint hist_qi [0:M-1];
  bit     model_check = 1'b1;

  task automatic model_reset();
    for (int i = 0; i < N; i++) begin
      shadow_re[i] = (i == 0) ? 16384 : 0;
      shadow_im[i] = 0;
    end
    model_swap();
    for (int m = 0; m < M; m++) begin
      hist_xr[m] = 0; hist_xi[m] = 0; hist_qr[m] = 0; hist_qi[m] = 0;
    end
  endtask

  task automatic model_swap();
    for (int p = 0; p < 2*M; p++) begin
      int a;
      int b;
      a = 4*(p/2) + (p%2);
      b = a + 2;
      entry[p][0] = sat(rnd(shadow_re[a] + shadow_re[b], 4), 12);
      entry[p][1] = sat(rnd(shadow_im[b] - shadow_im[a], 4), 12);
      entry[p][2] = sat(rnd(shadow_im[a] + shadow_im[b], 4), 12);
      entry[p][3] = sat(rnd(shadow_re[a] - shadow_re[b], 4), 12);
    end
    dc_re = shadow_re[N-1];
    dc_im = shadow_im[N-1];
  endtask

  function automatic void basis_of(input logic [31:0] x, output longint xr, output longint xi,
                                   output longint qr, output longint qi);
    longint m2;
    xr = sat(rnd(s16(x[15:0]), 4), 12);
    xi = sat(rnd(s16(x[31:16]), 4), 12);
    m2 = rnd(xr*xr + xi*xi, 11);
    qr = sat(rnd(xr*m2, 12), 12);
    qi = sat(rnd(xi*m2, 12), 12);
  endfunction

  function automatic logic [31:0] model_sample(input logic [31:0] x);
    longint sum_re;
    longint sum_im;
    for (int m = M-1; m > 0; m--) begin
      hist_xr[m] = hist_xr[m-1]; hist_xi[m] = hist_xi[m-1];
      hist_qr[m] = hist_qr[m-1]; hist_qi[m] = hist_qi[m-1];
    end
    basis_of(x, hist_xr[0], hist_xi[0], hist_qr[0], hist_qi[0]);
    sum_re = 2*dc_re;
    sum_im = 2*dc_im;
    for (int m = 0; m < M; m++) begin
      sum_re += rnd(entry[2*m][0]*hist_xr[m], 6) + rnd(entry[2*m][1]*hist_xi[m], 6)
              + rnd(entry[2*m+1][0]*hist_qr[m], 5) + rnd(entry[2*m+1][1]*hist_qi[m], 5);
      sum_im += rnd(entry[2*m][2]*hist_xr[m], 6) + rnd(entry[2*m][3]*hist_xi[m], 6)
              + rnd(entry[2*m+1][2]*hist_qr[m], 5) + rnd(entry[2*m+1][3]*hist_qi[m], 5);
    end
    return {16'(sat(sum_im, 16)), 16'(sat(sum_re, 16))};
  endfunction

  // output of accepted sample n under a given shadow bank
  function automatic logic [31:0] output_with(input longint set_re [0:N-1], input longint set_im [0:N-1], input int n);
    longint e [0:2*M-1][0:3];
    longint sum_re;
    longint sum_im;
    longint xr, xi, qr, qi;
    for (int p = 0; p < 2*M; p++) begin
      int a;
      int b;
      a = 4*(p/2) + (p%2);
      b = a + 2;
      e[p][0] = sat(rnd(set_re[a] + set_re[b], 4), 12);
      e[p][1] = sat(rnd(set_im[b] - set_im[a], 4), 12);
      e[p][2] = sat(rnd(set_im[a] + set_im[b], 4), 12);
      e[p][3] = sat(rnd(set_re[a] - set_re[b], 4), 12);
    end
    sum_re = 2*set_re[N-1];
    sum_im = 2*set_im[N-1];
    for (int m = 0; m < M; m++) begin
      basis_of(accepted_samples[n - m], xr, xi, qr, qi);
      sum_re += rnd(e[2*m][0]*xr, 6) + rnd(e[2*m][1]*xi, 6) + rnd(e[2*m+1][0]*qr, 5) + rnd(e[2*m+1][1]*qi, 5);
      sum_im += rnd(e[2*m][2]*xr, 6) + rnd(e[2*m][3]*xi, 6) + rnd(e[2*m+1][2]*qr, 5) + rnd(e[2*m+1][3]*qi, 5);
    end
    return {16'(sat(sum_im, 16)), 16'(sat(sum_re, 16))};
  endfunction

  function automatic logic [31:0] q_word(input logic [31:0] x);
    longint xr, xi, qr, qi;
    basis_of(x, xr, xi, qr, qi);
    return {12'(qi), 4'd0, 12'(qr), 4'd0};
  endfunction

  // loopback: f(n) is y(n) with a marker, LB_DELAY cycles later
  integer     lb_delay = 0;
  reg  [32:0] lb_line [0:1023];

  function automatic logic [31:0] loop_of(input logic [31:0] y);
    return y ^ 32'h0f0f_f0f0;
  endfunction

  always @(posedge clk) begin
    lb_line[0] <= {tx_out_valid, loop_of(tx_out_data)};
    for (int i = 1; i < 1024; i++) lb_line[i] <= lb_line[i-1];
  end

  assign {lb_in_valid, lb_in_data} = (lb_delay == 0) ? {tx_out_valid, loop_of(tx_out_data)} : lb_line[lb_delay-1];

  // acceptance monitor: a beat counts at an edge with tvalid and tready high
  reg         pending_valid;
  reg         pending_user;
  reg  [31:0] pending_data;
  integer     accept_edge [$];
  logic [32:0] expected [int];
  integer     expected_index [int];
  logic [31:0] accepted_samples [$];
  logic [31:0] accepted_outputs [$];
  integer     first_accept_edge = -1;
  integer     rst_rise_edge = -1;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    pending_valid = tx_in_tvalid & tx_in_tready;
    pending_user = tx_in_tuser;
    pending_data = tx_in_tdata;
  end

  bit monitor_on = 1'b0;

  always @(negedge clk) begin
    if (monitor_on && pending_valid) begin
      if (first_accept_edge < 0) first_accept_edge = edge_count;
      if (!pending_user) begin
        logic [31:0] y;
        y = model_sample(pending_data);
        expected[edge_count + LATENCY] = {model_check, y};
        expected_index[edge_count + LATENCY] = accepted_samples.size();
        accepted_samples.push_back(pending_data);
        accepted_outputs.push_back(y);
      end else begin
        command_model(pending_data);
      end
    end
  end

  // commands as the model sees them, in stream order
  task automatic command_model(input logic [31:0] word);
    if (word[31:28] == 4'h1) begin
      if (word[23:16] == 8'h03) model_swap();
      if (word[23:16] >= 8'h40 && word[23:16] < 8'h40 + 2*N) begin
        if (word[16]) shadow_im[(word[23:16] - 8'h40) / 2] = s16(word[15:0]);
        else shadow_re[(word[23:16] - 8'h40) / 2] = s16(word[15:0]);
      end
    end
  endtask

  // output monitor; outputs of unchecked samples are kept for the swap check
  integer outputs_seen = 0;
  integer unchecked_index [$];
  logic [31:0] unchecked_output [$];

  always @(posedge clk) begin
    if (expected.exists(edge_count)) begin
      if (!tx_out_valid) fail($sformatf("missing output sample"));
      else if (expected[edge_count][32] && tx_out_data !== expected[edge_count][31:0])
        fail($sformatf("output %h, expected %h", tx_out_data, expected[edge_count][31:0]));
      if (!expected[edge_count][32]) begin
        unchecked_index.push_back(expected_index[edge_count]);
        unchecked_output.push_back(tx_out_data);
      end
      outputs_seen = outputs_seen + 1;
      expected.delete(edge_count);
      expected_index.delete(edge_count);
    end else if (monitor_on && tx_out_valid === 1'b1) begin
      fail("unexpected output sample");
    end
  end

  // status collector
  logic [32:0] status_words [$];

  integer status_edges [$];

  always @(posedge clk) begin
    if (status_valid === 1'b1) begin
      status_words.push_back({status_last, status_data});
      status_edges.push_back(edge_count);
    end
  end

  // driver
  task automatic drive(input logic valid, input logic user, input logic [31:0] data);
    tx_in_tvalid <= valid;
    tx_in_tuser <= user;
    tx_in_tdata <= data;
    @(posedge clk);
  endtask

  function automatic logic [31:0] random_sample();
    int pick;
    pick = $urandom_range(0, 19);
    case (pick)
      0: return {16'sd32767, 16'sd32760};
      1: return {16'h8000, 16'h8000};
      2: return {16'h7ff8, 16'h8008};
      3: return {16'hfff8, 16'h0008};
      4: return {16'h0007, 16'hfff9};
      default: return $urandom();
    endcase
  endfunction

  task automatic traffic(input integer cycles, input integer bubble_percent);
    for (int i = 0; i < cycles; i++) begin
      if ($urandom_range(0, 99) < bubble_percent) drive(1'b0, 1'b0, $urandom());
      else drive(1'b1, 1'b0, random_sample());
    end
  endtask

  task automatic command(input logic [31:0] word);
    drive(1'b1, 1'b1, word);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    command({4'h1, 4'h0, address, value});
  endtask

  integer last_status_edge;

  task automatic take_status(output logic [32:0] word);
    integer waited;
    waited = 0;
    while (status_words.size() == 0 && waited < 2000) begin
      traffic(1, 50);
      waited = waited + 1;
    end
    if (status_words.size() == 0) begin
      fail("no status word");
      word = 33'd0;
    end else begin
      word = status_words.pop_front();
      last_status_edge = status_edges.pop_front();
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    logic [32:0] word;
    command({4'h2, 4'h0, address, 16'd0});
    take_status(word);
    if (word[31:24] !== address || word[23:16] !== 8'd0 || word[32] !== 1'b1)
      fail($sformatf("register word %h for address %h", word, address));
    value = word[15:0];
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] got;
    logic [15:0] ignored;
    read_register(address, got);
    ignored = (address == 8'h02) ? STATUS_UNMODELLED : 16'h0000;
    if ((got & ~ignored) !== (value & ~ignored))
      fail($sformatf("register %h reads %h, expected %h", address, got, value));
  endtask

  task automatic capture_read(input bit set, input int memory, input int first, input int count,
                              output logic [31:0] words [$]);
    logic [32:0] word;
    words = {};
    command({4'h3, set, 2'(memory), 1'b0, 8'd0, 8'(first), 8'(count - 1)});
    for (int i = 0; i < count; i++) begin
      take_status(word);
      words.push_back(word[31:0]);
      if (word[32] !== (i == count - 1)) fail($sformatf("status_last wrong on word %0d", i));
    end
  endtask

  task automatic wait_status_clear(input logic [15:0] mask, input integer limit);
    logic [15:0] value;
    integer tries;
    tries = 0;
    value = mask;
    while ((value & mask) != 0 && tries < limit) begin
      traffic(20, model_check ? 30 : 0);
      read_register(8'h02, value);
      tries = tries + 1;
    end
    if ((value & mask) != 0) fail($sformatf("status %h did not clear %h", value, mask));
  endtask

  // capture check against the accepted stream
  task automatic check_capture(input bit set, input int first_index);
    logic [31:0] words [$];
    capture_read(set, 0, 0, 256, words);
    for (int i = 0; i < 256; i++)
      if (words[i] !== accepted_samples[first_index + i])
        fail($sformatf("capture x[%0d] %h, expected %h", i, words[i], accepted_samples[first_index + i]));
    capture_read(set, 1, 0, 256, words);
    for (int i = 0; i < 256; i++)
      if (words[i] !== q_word(accepted_samples[first_index + i]))
        fail($sformatf("capture q[%0d] %h, expected %h", i, words[i], q_word(accepted_samples[first_index + i])));
    capture_read(set, 2, 0, 256, words);
    for (int i = 0; i < 256; i++)
      if (words[i] !== loop_of(accepted_outputs[first_index + i]))
        fail($sformatf("capture f[%0d] %h, expected %h", i, words[i], loop_of(accepted_outputs[first_index + i])));
    capture_read(set, 0, 250, 10, words);
    for (int i = 0; i < 10; i++)
      if (words[i] !== accepted_samples[first_index + ((250 + i) % 256)])
        fail($sformatf("wrapped capture x word %0d", i));
  endtask

  int set_first [0:1];

  task automatic capture_run(input int delay, input bit set);
    int first_index;
    logic [15:0] status;
    write_register(8'h08, 16'(delay));
    lb_delay = delay;
    first_index = accepted_samples.size();
    set_first[set] = first_index;
    write_register(8'h01, 16'h0002);
    traffic(300 + delay, 25);
    wait_status_clear(16'h0001, 50);
    read_register(8'h02, status);
    if (status[3] !== set) fail("LAST_SET wrong after capture");
    if (status[4 + set] !== 1'b1) fail("set not fresh after capture");
    check_capture(set, first_index);
  endtask

  // outputs recorded while the model was off must switch once from the old set to the shadow bank
  task automatic check_block_swap();
    longint new_re [0:N-1];
    longint new_im [0:N-1];
    logic [15:0] value;
    int switched;
    int changed;
    for (int c = 0; c < N; c++) begin
      read_register(8'h40 + 2*c, value);
      new_re[c] = s16(value);
      read_register(8'h41 + 2*c, value);
      new_im[c] = s16(value);
    end
    traffic(LATENCY + 4, 100);
    switched = 0;
    changed = 0;
    for (int k = 0; k < unchecked_index.size(); k++) begin
      int n;
      n = unchecked_index[k];
      if (!switched && unchecked_output[k] !== accepted_outputs[n]) switched = 1;
      if (switched) begin
        if (unchecked_output[k] !== output_with(new_re, new_im, n))
          fail($sformatf("sample %0d after the block's swap: %h, old %h, new %h", n, unchecked_output[k],
                         accepted_outputs[n], output_with(new_re, new_im, n)));
        if (output_with(new_re, new_im, n) !== accepted_outputs[n]) changed = changed + 1;
      end
    end
    if (!switched) fail("no output under the block's coefficients");
    $display("block swap: %0d samples recorded, %0d differ between the sets", unchecked_index.size(), changed);
    unchecked_index = {};
    unchecked_output = {};
    for (int c = 0; c < N; c++) begin
      shadow_re[c] = new_re[c];
      shadow_im[c] = new_im[c];
    end
    model_swap();
    model_check = 1'b1;
  endtask

  integer     i;
  logic [15:0] value;
  logic [31:0] words [$];

  initial begin
    model_reset();

    // reset with a stream running: the beat at the fourth edge after rst_n rises is the first one
    tx_in_tvalid <= 1'b1;
    tx_in_tuser <= 1'b0;
    for (i = 0; i < 20; i++) begin
      drive(1'b1, 1'b0, 32'h00100000 * i + 16 * i);
      if (i == 5) monitor_on = 1'b1;
    end
    #0.25 rst_n = 1'b1;
    rst_rise_edge = edge_count;
    for (i = 0; i < 4; i++) begin
      drive(1'b1, 1'b0, (i == 3) ? 32'h01230456 : 32'h00100000 * (20 + i) + 16 * (20 + i));
      @(negedge clk);
      #0.1;
      if (i < 2 && tx_in_tready !== 1'b0) fail("tx_in_tready high before the fourth edge");
      if (i >= 2 && tx_in_tready !== 1'b1) fail("tx_in_tready low at the fourth edge");
    end
    if (first_accept_edge != rst_rise_edge + 4) fail($sformatf("first beat accepted at edge %0d after rst_n", first_accept_edge - rst_rise_edge));
    if (accepted_samples[0] !== 32'h01230456) fail("first accepted beat is not the fourth edge's");

    // identity pass-through with bubbles
    traffic(600, 20);
    $display("identity stream done, %0d outputs checked", outputs_seen);

    // registers
    command({4'h2, 4'h0, 8'h00, 16'd0});
    begin
      integer accepted_at;
      logic [32:0] word;
      accepted_at = edge_count;
      take_status(word);
      $display("register read: word seen %0d edges after the command's acceptance", last_status_edge - accepted_at);
      if (last_status_edge - accepted_at != 6) fail("register read latency");
    end
    expect_register(8'h00, CAP);
    expect_register(8'h04, 16'd8);
    expect_register(8'h06, 16'h1000);
    expect_register(8'h07, 16'd64);
    expect_register(8'h09, 16'h4000);
    expect_register(8'h40, 16'h4000);
    write_register(8'h06, 16'h1234);
    expect_register(8'h06, 16'h1234);
    write_register(8'h04, 16'd3);
    expect_register(8'h04, 16'd8);
    write_register(8'h04, 16'd100);
    expect_register(8'h04, 16'd12);
    write_register(8'h04, 16'd10);
    expect_register(8'h04, 16'd10);
    write_register(8'h05, 16'hffff);
    expect_register(8'h05, 16'd7);
    write_register(8'h08, 16'hffff);
    expect_register(8'h08, 16'h03ff);
    write_register(8'h00, 16'h0000);
    expect_register(8'h00, CAP);
    expect_register(8'h03, 16'h0000);
    expect_register(8'h2f, 16'h0000);
    expect_register(PAST_COEFFICIENTS, 16'h0000);
    write_register(8'h0b, 16'h5555);
    expect_register(8'h0b, 16'h0000);
    write_register(8'h01, 16'h00f8);
    expect_register(8'h01, 16'h0000);

    // back-to-back write and read of a coefficient; the write sets HOLD, which a SWAP clears
    write_register(8'h45, 16'h0123);
    expect_register(8'h45, 16'h0123);
    write_register(8'h45, 16'h0000);
    expect_register(8'h02, 16'h0040);
    write_register(8'h03, 16'h0000);
    expect_register(8'h02, 16'h0000);

    // unknown opcode and capture read of memory 3: CMD_ERR, cleared by the read
    command(32'h7000_0000);
    expect_register(8'h02, 16'h1000);
    command(32'h3600_0000);
    expect_register(8'h02, 16'h1000);
    expect_register(8'h02, 16'h0000);

    // an event in the cycle of the clearing read is kept for the next read
    command({4'h2, 4'h0, 8'h02, 16'd0});
    traffic(2, 0);
    command(32'h7000_0000);
    begin
      logic [32:0] word;
      take_status(word);
      if (word[15:0] !== 16'h0000) fail($sformatf("STATUS %h before the late event", word[15:0]));
    end
    expect_register(8'h02, 16'h1000);
    expect_register(8'h02, 16'h0000);

    // coefficient sets, written between samples and swapped mid-stream
    for (int set_number = 0; set_number < 6; set_number++) begin
      for (int c = 0; c < N; c++) begin
        logic [15:0] re;
        logic [15:0] im;
        if (set_number < 3) begin
          re = (c == 0) ? 16'(14000 + $urandom_range(0, 4000)) : 16'($signed($urandom_range(0, 3000)) - 1500);
          im = 16'($signed($urandom_range(0, 3000)) - 1500);
        end else begin
          re = $urandom();
          im = $urandom();
        end
        write_register(8'h40 + 2*c, re);
        traffic(1, 0);
        write_register(8'h41 + 2*c, im);
      end
      // swaps with samples right before and after them, and two swaps two cycles apart
      traffic(20, 10);
      write_register(8'h03, 16'd0);
      traffic(40, 0);
      write_register(DC_ADDRESS, 16'h3000 + 16'(set_number));
      traffic(1, 0);
      write_register(8'h03, 16'd0);
      traffic(1, 0);
      write_register(DC_ADDRESS, 16'hd000);
      write_register(DC_ADDRESS + 8'd1, 16'h2000);
      traffic(1, 0);
      write_register(8'h03, 16'd0);
      traffic(1, 0);
      write_register(8'h03, 16'd0);
      traffic(200, 15);
      expect_register(DC_ADDRESS, 16'hd000);
    end
    $display("coefficient sets done, %0d outputs checked", outputs_seen);

    // capture into A with a long loop delay, then B with none
    capture_run(37, 1'b0);
    capture_run(0, 1'b1);
    $display("captures done");

    // queue of four: a fifth waiting request is dropped
    for (i = 0; i < 6; i++) command({4'h3, 1'b0, 2'd0, 1'b0, 8'd0, 8'd0, 8'd255});
    for (i = 0; i < 5 * 256; i++) take_status(words[0]);
    expect_register(8'h02, 16'h0438);

    // a block on the fresh set B under dense traffic; every output is wholly old or wholly new
    write_register(8'h01, 16'h0004);
    model_check = 1'b0;
    traffic(30, 0);
    capture_read(1'b1, 0, 0, 256, words);
    for (i = 0; i < 256; i++)
      if (words[i] !== accepted_samples[set_first[1] + i]) fail($sformatf("capture read in a block, x[%0d]", i));
    capture_read(1'b1, 2, 0, 256, words);
    for (i = 0; i < 256; i++)
      if (words[i] !== loop_of(accepted_outputs[set_first[1] + i])) fail($sformatf("capture read in a block, f[%0d]", i));
    wait_status_clear(16'h0002, 20000);
    traffic(40, 0);
    expect_register(8'h0b, 16'd1);
    read_register(8'h02, value);
    if (value[5:4] !== 2'b00) fail("sets fresh after the block's swap");
    check_block_swap();

    traffic(100, 10);
    write_register(8'h01, 16'h0004);
    expect_register(8'h02, 16'h0808);

    // loop: a shadow write during its capture aborts it and holds the loop until a swap
    lb_delay = 5;
    write_register(8'h08, 16'd5);
    write_register(8'h07, 16'd10);
    write_register(8'h01, 16'h0001);
    value = 16'd0;
    for (i = 0; i < 100 && value[0] !== 1'b1; i++) read_register(8'h02, value);
    if (value[0] !== 1'b1) fail("loop did not start a capture");
    write_register(8'h44, 16'h0100);
    traffic(2, 0);
    expect_register(8'h02, 16'h2048);
    traffic(300, 10);
    expect_register(8'h02, 16'h0048);
    write_register(8'h03, 16'd0);
    model_check = 1'b0;
    wait_status_clear(16'h0040, 5);
    value = 16'd1;
    for (i = 0; i < 20000 && value !== 16'd2; i++) begin
      traffic(20, 0);
      read_register(8'h0b, value);
    end
    if (value !== 16'd2) fail("loop did not complete a block");
    write_register(8'h01, 16'h0000);
    traffic(40, 0);
    check_block_swap();
    traffic(100, 10);

    // drain
    traffic(50, 100);
    if (status_words.size() != 0) fail("stray status words");
    if (expected.size() != 0) fail("outputs still expected");
    $display("outputs checked %0d, errors %0d", outputs_seen, errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

endmodule
