// Register interface, loop control and readback engine
//
// Commands from the decode stage are applied here: register writes take effect at the next edge,
// shadow writes and swaps pass to the coefficient register unless the estimator owns the shadow
// bank, and reads join a queue of four in front of the readback engine. The loop control starts
// captures and blocks, keeps track of fresh and stale sets, and holds the loop after a firmware
// write until firmware swaps. Starts and aborts are decided in the same cycle from the same inputs,
// so a block or capture is never started in the cycle that aborts it.
module regs #(
  parameter M = 2
) (
  input  wire        clk,
  input  wire        reset,

  // commands from the decode stage
  input  wire        write_valid,
  input  wire        read_valid,
  input  wire        capture_read_valid,
  input  wire        command_error,
  input  wire [7:0]  command_address,
  input  wire [15:0] command_data,
  input  wire        capture_read_set,
  input  wire [1:0]  capture_read_memory,

  // coefficient register
  output wire        firmware_write,
  output wire [4:0]  firmware_index,
  output wire        firmware_imaginary,
  output wire [15:0] firmware_data,
  output wire        firmware_swap,
  output wire [4:0]  coefficient_read_index,
  input  wire [15:0] coefficient_read_re,
  input  wire [15:0] coefficient_read_im,

  // estimator
  output reg  [3:0]  lambda_shift,
  output reg  [2:0]  step,
  output reg  [15:0] delta,
  output reg  [15:0] glb_re,
  output reg  [15:0] glb_im,
  output wire        est_start,
  output wire        est_start_set,
  output wire        est_abort,
  input  wire        est_busy,
  input  wire        est_owns,
  input  wire        est_swap,
  input  wire        est_cov_overflow,
  input  wire [15:0] est_update_interval,
  input  wire [15:0] est_update_cycles,

  // capture
  output wire        capture_start,
  output wire        capture_start_set,
  output wire        capture_abort,
  output reg  [9:0]  lb_delay,
  input  wire        capture_busy,
  input  wire        capture_done,
  input  wire        capture_set,
  output wire        readback_request,
  output wire        readback_set,
  output wire [1:0]  readback_memory,
  output wire [7:0]  readback_address,
  input  wire        readback_grant,
  input  wire [31:0] readback_data,

  // status stream
  output reg  [31:0] status_data,
  output reg         status_valid,
  output reg         status_last
);

  localparam N = 4*M + 1;

  localparam [7:0] ADDRESS_CAP = 8'h00;
  localparam [7:0] ADDRESS_CTRL = 8'h01;
  localparam [7:0] ADDRESS_STATUS = 8'h02;
  localparam [7:0] ADDRESS_SWAP = 8'h03;
  localparam [7:0] ADDRESS_LAMBDA_SHIFT = 8'h04;
  localparam [7:0] ADDRESS_STEP = 8'h05;
  localparam [7:0] ADDRESS_DELTA = 8'h06;
  localparam [7:0] ADDRESS_SETTLE = 8'h07;
  localparam [7:0] ADDRESS_LB_DELAY = 8'h08;
  localparam [7:0] ADDRESS_GLB_RE = 8'h09;
  localparam [7:0] ADDRESS_GLB_IM = 8'h0A;
  localparam [7:0] ADDRESS_BLOCKS = 8'h0B;
  localparam [7:0] ADDRESS_UPD_INTERVAL = 8'h0C;
  localparam [7:0] ADDRESS_UPD_CYCLES = 8'h0D;
  localparam [7:0] ADDRESS_COEF = 8'h40;
  localparam [7:0] ADDRESS_COEF_END = ADDRESS_COEF + 2*N;
  localparam [15:0] CAP_VALUE = 16'hD100 + M;

  localparam [2:0] LOOP_OFF = 3'd0;
  localparam [2:0] LOOP_SETTLE = 3'd1;
  localparam [2:0] LOOP_CAPTURE = 3'd2;
  localparam [2:0] LOOP_ESTIMATE = 3'd3;
  localparam [2:0] LOOP_HOLD = 3'd4;

  // command decode
  wire is_coefficient = (command_address >= ADDRESS_COEF) & (command_address < ADDRESS_COEF_END);
  wire write_ctrl = write_valid & (command_address == ADDRESS_CTRL);
  wire shadow_request = write_valid & is_coefficient;
  wire swap_request = write_valid & (command_address == ADDRESS_SWAP);
  wire firmware_request = shadow_request | swap_request;
  wire firmware_dropped = firmware_request & est_owns;
  wire firmware_accepted = firmware_request & ~est_owns;

  assign firmware_write = shadow_request & ~est_owns;
  assign firmware_index = command_address[5:1];
  assign firmware_imaginary = command_address[0];
  assign firmware_data = command_data;
  assign firmware_swap = swap_request & ~est_owns;

  // configuration registers
  reg        loop_enable;
  reg [15:0] settle;
  reg [15:0] blocks;

  always @(posedge clk) begin
    if (reset) begin
      loop_enable <= 1'b0;
      lambda_shift <= 4'd8;
      step <= 3'd2;
      delta <= 16'h1000;
      settle <= 16'd64;
      lb_delay <= 10'd0;
      glb_re <= 16'h4000;
      glb_im <= 16'h0000;
    end else if (write_valid) begin
      case (command_address)
        ADDRESS_CTRL: loop_enable <= command_data[0];
        ADDRESS_LAMBDA_SHIFT: lambda_shift <= clamp_lambda(command_data);
        ADDRESS_STEP: step <= command_data[2:0];
        ADDRESS_DELTA: delta <= command_data;
        ADDRESS_SETTLE: settle <= command_data;
        ADDRESS_LB_DELAY: lb_delay <= command_data[9:0];
        ADDRESS_GLB_RE: glb_re <= command_data;
        ADDRESS_GLB_IM: glb_im <= command_data;
        default: ;
      endcase
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      blocks <= 16'd0;
    end else if (est_swap) begin
      blocks <= blocks + 16'd1;
    end
  end

  // loop control
  reg [2:0]  loop_state;
  reg [15:0] settle_count;
  reg        next_set;
  reg        last_set;
  reg        fresh_a;
  reg        fresh_b;
  reg        swapped_in_capture;

  wire any_swap = firmware_swap | est_swap;
  wire in_progress = capture_busy | est_busy;
  wire abort = firmware_accepted & in_progress;
  wire last_fresh = last_set ? fresh_b : fresh_a;
  wire manual = write_ctrl & ~command_data[0];
  wire manual_capture = manual & command_data[1] & ~in_progress;
  wire manual_estimate = manual & command_data[2] & ~est_busy;
  wire loop_capture = (loop_state == LOOP_SETTLE) & (settle_count == 16'd0) & ~in_progress & ~firmware_accepted & ~any_swap;
  wire loop_estimate = (loop_state == LOOP_CAPTURE) & capture_done & ~firmware_accepted;
  wire capture_completed = capture_done & ~firmware_accepted;

  assign capture_start = manual_capture | loop_capture;
  assign capture_start_set = next_set;
  assign capture_abort = firmware_accepted & capture_busy;
  assign est_start = (manual_estimate & last_fresh) | loop_estimate;
  assign est_start_set = loop_estimate ? capture_set : last_set;
  assign est_abort = firmware_accepted & est_busy;

  always @(posedge clk) begin
    if (reset) begin
      loop_state <= LOOP_OFF;
      settle_count <= 16'd0;
    end else if (~loop_enable) begin
      loop_state <= LOOP_OFF;
    end else if (shadow_request & ~est_owns) begin
      loop_state <= LOOP_HOLD;
    end else if (any_swap) begin
      loop_state <= LOOP_SETTLE;
      settle_count <= settle;
    end else begin
      case (loop_state)
        LOOP_OFF: begin
          loop_state <= LOOP_SETTLE;
          settle_count <= settle;
        end
        LOOP_SETTLE: begin
          if (loop_capture) begin
            loop_state <= LOOP_CAPTURE;
          end else if (settle_count != 16'd0) begin
            settle_count <= settle_count - 16'd1;
          end
        end
        LOOP_CAPTURE: begin
          if (loop_estimate) begin
            loop_state <= LOOP_ESTIMATE;
          end
        end
        default: ;
      endcase
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      next_set <= 1'b0;
      last_set <= 1'b0;
      fresh_a <= 1'b0;
      fresh_b <= 1'b0;
      swapped_in_capture <= 1'b0;
    end else begin
      if (capture_completed) begin
        next_set <= ~capture_set;
        last_set <= capture_set;
      end
      if (capture_start) begin
        swapped_in_capture <= 1'b0;
      end else if (any_swap & capture_busy) begin
        swapped_in_capture <= 1'b1;
      end
      if (any_swap) begin
        fresh_a <= 1'b0;
        fresh_b <= 1'b0;
      end else begin
        if ((capture_start & ~capture_start_set) | (capture_completed & ~capture_set & swapped_in_capture)) begin
          fresh_a <= 1'b0;
        end else if (capture_completed & ~capture_set) begin
          fresh_a <= 1'b1;
        end
        if ((capture_start & capture_start_set) | (capture_completed & capture_set & swapped_in_capture)) begin
          fresh_b <= 1'b0;
        end else if (capture_completed & capture_set) begin
          fresh_b <= 1'b1;
        end
      end
    end
  end

  // sticky bits 13:8
  wire [5:0] sticky_event;
  reg  [5:0] sticky;
  wire       status_read;
  wire       readback_dropped;

  assign sticky_event[0] = firmware_dropped;
  assign sticky_event[1] = est_cov_overflow;
  assign sticky_event[2] = readback_dropped;
  assign sticky_event[3] = manual_estimate & ~last_fresh;
  assign sticky_event[4] = command_error;
  assign sticky_event[5] = abort;

  // a read clears the bits, and an event of the same cycle sets its bit again
  always @(posedge clk) begin
    if (reset) begin
      sticky <= 6'd0;
    end else begin
      sticky <= (status_read ? 6'd0 : sticky) | sticky_event;
    end
  end

  wire hold = loop_state == LOOP_HOLD;
  wire [15:0] status_word = {2'b00, sticky, 1'b0, hold, fresh_b, fresh_a, last_set, est_owns, est_busy, capture_busy};

  // readback requests: {capture, address or first word, set, memory, count}
  localparam ENTRY = 20;

  wire             request = read_valid | capture_read_valid;
  wire [ENTRY-1:0] request_entry = {capture_read_valid, capture_read_valid ? command_data[15:8] : command_address, capture_read_set, capture_read_memory, command_data[7:0]};

  // Requests wait one cycle before they queue, because a coefficient write lands three cycles
  // after its command and a read right behind it must return the new value.
  reg              request_stage;
  reg  [ENTRY-1:0] request_entry_stage;
  wire             push = request_stage;
  wire [ENTRY-1:0] push_entry = request_entry_stage;

  always @(posedge clk) begin
    if (reset) begin
      request_stage <= 1'b0;
    end else begin
      request_stage <= request;
    end
  end

  always @(posedge clk) begin
    request_entry_stage <= request_entry;
  end

  // readback queue
  reg  [ENTRY-1:0] queue [0:3];
  reg  [1:0]       queue_head;
  reg  [1:0]       queue_tail;
  reg  [2:0]       queue_count;
  wire             pop;
  wire             queue_accept = (queue_count != 3'd4) | pop;
  wire [ENTRY-1:0] head_entry = queue[queue_head];

  assign readback_dropped = push & ~queue_accept;

  always @(posedge clk) begin
    if (reset) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push & queue_accept) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, push & queue_accept} - {2'd0, pop};
    end
  end

  always @(posedge clk) begin
    if (push & queue_accept) begin
      queue[queue_tail] <= push_entry;
    end
  end

  // request being served
  reg       current_valid;
  reg       current_capture;
  reg       current_issuing;
  reg [7:0] current_address;
  reg       current_set;
  reg [1:0] current_memory;
  reg [7:0] current_remaining;
  reg [2:0] word_valid;
  reg [2:0] word_last;

  wire register_word = current_valid & ~current_capture;
  wire capture_word = word_valid[2];
  wire issue = current_valid & current_capture & current_issuing;
  wire issued = issue & readback_grant;
  wire issued_last = issued & (current_remaining == 8'd0);
  wire current_finished = register_word | (capture_word & word_last[2]);

  assign pop = (queue_count != 3'd0) & (~current_valid | current_finished);
  assign status_read = register_word & (current_address == ADDRESS_STATUS);

  assign readback_request = issue;
  assign readback_set = current_set;
  assign readback_memory = current_memory;
  assign readback_address = current_address;

  always @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      current_issuing <= 1'b0;
      word_valid <= 3'd0;
      word_last <= 3'd0;
    end else begin
      if (pop) begin
        current_valid <= 1'b1;
        current_issuing <= head_entry[19];
      end else if (current_finished) begin
        current_valid <= 1'b0;
      end else if (issued_last) begin
        current_issuing <= 1'b0;
      end
      word_valid <= {word_valid[1:0], issued};
      word_last <= {word_last[1:0], issued_last};
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      current_capture <= head_entry[19];
      current_address <= head_entry[18:11];
      current_set <= head_entry[10];
      current_memory <= head_entry[9:8];
      current_remaining <= head_entry[7:0];
    end else if (issued) begin
      current_address <= current_address + 8'd1;
      current_remaining <= current_remaining - 8'd1;
    end
  end

  // register read value
  wire [7:0] read_address = current_address;
  wire       read_coefficient = (read_address >= ADDRESS_COEF) & (read_address < ADDRESS_COEF_END);
  reg [15:0] read_value;

  assign coefficient_read_index = read_address[5:1];

  always @(*) begin
    case (read_address)
      ADDRESS_CAP: read_value = CAP_VALUE;
      ADDRESS_CTRL: read_value = {15'd0, loop_enable};
      ADDRESS_STATUS: read_value = status_word;
      ADDRESS_LAMBDA_SHIFT: read_value = {12'd0, lambda_shift};
      ADDRESS_STEP: read_value = {13'd0, step};
      ADDRESS_DELTA: read_value = delta;
      ADDRESS_SETTLE: read_value = settle;
      ADDRESS_LB_DELAY: read_value = {6'd0, lb_delay};
      ADDRESS_GLB_RE: read_value = glb_re;
      ADDRESS_GLB_IM: read_value = glb_im;
      ADDRESS_BLOCKS: read_value = blocks;
      ADDRESS_UPD_INTERVAL: read_value = est_update_interval;
      ADDRESS_UPD_CYCLES: read_value = est_update_cycles;
      default: begin
        if (read_coefficient) begin
          read_value = read_address[0] ? coefficient_read_im : coefficient_read_re;
        end else begin
          read_value = 16'd0;
        end
      end
    endcase
  end

  // status stream register
  always @(posedge clk) begin
    if (reset) begin
      status_valid <= 1'b0;
      status_last <= 1'b0;
    end else begin
      status_valid <= register_word | capture_word;
      status_last <= register_word | (capture_word & word_last[2]);
    end
  end

  always @(posedge clk) begin
    if (capture_word) begin
      status_data <= readback_data;
    end else begin
      status_data <= {read_address, 8'h00, read_value};
    end
  end

  // LAMBDA_SHIFT clamps to 8 .. 12
  function [3:0] clamp_lambda;
    input [15:0] value;
    begin
      if (value < 16'd8) begin
        clamp_lambda = 4'd8;
      end else if (value > 16'd12) begin
        clamp_lambda = 4'd12;
      end else begin
        clamp_lambda = value[3:0];
      end
    end
  endfunction

endmodule
