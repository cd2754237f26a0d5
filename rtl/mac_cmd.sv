// Command queue of two entries and the pass sequencer.
module mac_cmd
  import mac_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // COMMAND PORT
  input  logic [63:0]      cmd_data,
  input  logic             cmd_valid,
  output logic             cmd_ready,

  // BANK STATE
  input  logic [1:0]       act_loaded,
  input  logic [1:0]       act_loading_done,
  input  logic [1:0][7:0]  act_last_address,
  input  logic [1:0]       wgt_loaded,
  input  logic [1:0]       wgt_loading_done,
  input  logic [1:0][7:0]  wgt_last_address,
  output logic [1:0]       act_release,
  output logic [1:0]       wgt_release,

  // READ ADDRESS AND STEP TAGS
  output logic [7:0]       read_address,
  output logic [1:0]       act_read,            // per bank
  output logic [1:0]       wgt_read,
  output logic             step_valid,
  output logic             step_first,
  output logic             step_last,
  output logic             step_clear,
  output logic             step_mode,
  output logic             step_act_bank,
  output logic             step_wgt_bank,
  output logic             step_act_zero,       // step beyond the activation burst
  output logic             step_wgt_zero,

  // STATUS AND EVENTS
  output logic             busy,
  output logic [1:0]       queue_valid,         // thermometer code of the queue's count
  output logic             wait_act,
  output logic             wait_wgt,
  output logic             status_act_bank,     // head pass, zero without one
  output logic             status_wgt_bank,
  output logic             pass_long
);

  localparam int IDLE_BITS = $clog2(LANES);
  localparam int DRAIN_CYCLES = 16 + LANES;
  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);
  localparam int CMD_BITS = CMD_WGT_RELEASE + 1;

  // COMMAND QUEUE
  logic [1:0][CMD_BITS-1:0]  queue_entry;
  logic                      ready_q;
  logic                      push;
  logic                      start;
  logic [1:0]                shift_valid;
  logic [1:0]                fill;
  logic [1:0]                next_queue_valid;

  assign push = cmd_valid & ready_q;
  assign shift_valid = start ? {1'b0, queue_valid[1]} : queue_valid;
  // Entries fill in order, so the valid bits step 00, 01, 11 and one bit
  // changes per step.
  assign fill[0] = push & ~shift_valid[0];
  assign fill[1] = push & shift_valid[0] & ~shift_valid[1];
  assign next_queue_valid = shift_valid | fill;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= 2'b00;
      ready_q <= 1'b1;
    end else begin
      queue_valid <= next_queue_valid;
      ready_q <= ~next_queue_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (fill[0]) begin
      queue_entry[0] <= cmd_data[CMD_BITS-1:0];
    end else if (start) begin
      queue_entry[0] <= queue_entry[1];
    end
    if (fill[1]) begin
      queue_entry[1] <= cmd_data[CMD_BITS-1:0];
    end
  end

  assign cmd_ready = ready_q;

  // HEAD COMMAND
  logic [7:0]  head_length;
  logic        head_mode;
  logic        head_clear;
  logic        head_act_release;
  logic        head_wgt_release;
  logic        head_short;
  logic        head_act_bank;
  logic        head_wgt_bank;

  assign head_length = queue_entry[0][CMD_LENGTH_LSB +: 8];
  assign head_mode = queue_entry[0][CMD_MODE];
  assign head_clear = queue_entry[0][CMD_CLEAR];
  assign head_act_bank = queue_entry[0][CMD_ACT_BANK];
  assign head_wgt_bank = queue_entry[0][CMD_WGT_BANK];
  assign head_act_release = queue_entry[0][CMD_ACT_RELEASE];
  assign head_wgt_release = queue_entry[0][CMD_WGT_RELEASE];
  assign head_short = head_length < 8'(LANES - 1);

  // START CONDITION
  // A bank counts as loaded when its last write is at the next edge, and not
  // when the pass issuing its last step releases it at the next edge.
  logic [1:0]  act_available;
  logic [1:0]  wgt_available;
  logic        act_ready;
  logic        wgt_ready;
  logic        issuing;

  assign act_available = (act_loaded & ~act_release) | act_loading_done;
  assign wgt_available = (wgt_loaded & ~wgt_release) | wgt_loading_done;
  assign act_ready = act_available[head_act_bank];
  assign wgt_ready = wgt_available[head_wgt_bank];
  assign start = queue_valid[0] & ~issuing & act_ready & wgt_ready;

  // SEQUENCER NEXT STATE
  logic [7:0]            pass_last;
  logic                  pass_clear;
  logic                  pass_act_release;
  logic                  pass_wgt_release;
  logic [IDLE_BITS-1:0]  idle_count;

  logic                  next_issuing;
  logic [IDLE_BITS-1:0]  next_idle_count;
  logic [7:0]            next_address;
  logic                  next_valid;
  logic                  next_first;
  logic                  next_last;
  logic                  next_clear;
  logic                  next_act_zero;
  logic                  next_wgt_zero;
  logic                  next_act_bank;
  logic                  next_wgt_bank;
  logic                  next_act_release;
  logic                  next_wgt_release;

  always_comb begin
    next_issuing = issuing;
    next_idle_count = idle_count;
    next_address = read_address;
    next_valid = 1'b0;
    next_first = 1'b0;
    next_last = 1'b0;
    next_clear = 1'b0;
    next_act_zero = 1'b0;
    next_wgt_zero = 1'b0;
    next_act_bank = step_act_bank;
    next_wgt_bank = step_wgt_bank;
    next_act_release = 1'b0;
    next_wgt_release = 1'b0;

    if (start) begin
      next_act_bank = head_act_bank;
      next_wgt_bank = head_wgt_bank;
      next_address = 8'd0;
      if (head_short) begin
        // L - K idle steps come first, so this one is idle.
        next_issuing = 1'b1;
        next_idle_count = IDLE_BITS'(LANES - 2) - IDLE_BITS'(head_length);
      end else begin
        next_valid = 1'b1;
        next_first = 1'b1;
        next_last = head_length == 8'd0;
        next_clear = head_clear;
        next_issuing = head_length != 8'd0;
        next_act_release = next_last & head_act_release;
        next_wgt_release = next_last & head_wgt_release;
      end
    end else if (issuing) begin
      if (idle_count != '0) begin
        next_idle_count = idle_count - 1'b1;
      end else begin
        next_valid = 1'b1;
        next_first = ~step_valid;
        next_clear = ~step_valid & pass_clear;
        next_address = step_valid ? read_address + 8'd1 : 8'd0;
        next_last = next_address == pass_last;
        next_issuing = ~next_last;
        next_act_zero = step_valid & (step_act_zero | (read_address == act_last_address[step_act_bank]));
        next_wgt_zero = step_valid & (step_wgt_zero | (read_address == wgt_last_address[step_wgt_bank]));
        next_act_release = next_last & pass_act_release;
        next_wgt_release = next_last & pass_wgt_release;
      end
    end
  end

  // SEQUENCER REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
      idle_count <= '0;
      read_address <= 8'd0;
      act_read <= 2'b00;
      wgt_read <= 2'b00;
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      step_clear <= 1'b0;
      step_mode <= 1'b0;
      step_act_bank <= 1'b0;
      step_wgt_bank <= 1'b0;
      step_act_zero <= 1'b0;
      step_wgt_zero <= 1'b0;
      act_release <= 2'b00;
      wgt_release <= 2'b00;
    end else begin
      issuing <= next_issuing;
      idle_count <= next_idle_count;
      read_address <= next_address;
      act_read[0] <= next_valid & ~next_act_bank;
      act_read[1] <= next_valid & next_act_bank;
      wgt_read[0] <= next_valid & ~next_wgt_bank;
      wgt_read[1] <= next_valid & next_wgt_bank;
      step_valid <= next_valid;
      step_first <= next_first;
      step_last <= next_last;
      step_clear <= next_clear;
      step_act_bank <= next_act_bank;
      step_wgt_bank <= next_wgt_bank;
      step_act_zero <= next_act_zero;
      step_wgt_zero <= next_wgt_zero;
      act_release[0] <= next_act_release & ~next_act_bank;
      act_release[1] <= next_act_release & next_act_bank;
      wgt_release[0] <= next_wgt_release & ~next_wgt_bank;
      wgt_release[1] <= next_wgt_release & next_wgt_bank;
      if (start) begin
        step_mode <= head_mode;
      end
    end
  end

  // Pass fields that must outlast the first step
  always_ff @(posedge clk) begin
    if (start) begin
      pass_last <= head_length;
      pass_clear <= head_clear;
      pass_act_release <= head_act_release;
      pass_wgt_release <= head_wgt_release;
    end
  end

  // STATUS
  logic [DRAIN_BITS-1:0]  drain_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_count <= '0;
    end else if (next_last) begin
      drain_count <= DRAIN_BITS'(DRAIN_CYCLES);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 1'b1;
    end
  end

  assign busy = queue_valid[0] | issuing | (drain_count != '0);
  assign wait_act = queue_valid[0] & ~act_ready;
  assign wait_wgt = queue_valid[0] & ~wgt_ready;
  assign status_act_bank = queue_valid[0] & head_act_bank;
  assign status_wgt_bank = queue_valid[0] & head_wgt_bank;
  assign pass_long = step_valid & (step_act_zero | step_wgt_zero);

  // UNUSED COMMAND BITS
  logic unused_reserved;

  assign unused_reserved = ^cmd_data[63:CMD_BITS];

  // ASSERTIONS
`ifndef SYNTHESIS
  // From a random power-up state the checks wait for the first reset. A
  // synchronizer can power up with a one-cycle reset pulse, and disable iff reads
  // the values after that edge while the checks sample those before it, so the
  // flag rises one edge after reset is first sampled high.
  logic reset_sampled = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1)
      reset_sampled <= 1'b1;
    reset_seen <= reset_sampled;
  end

  logic [IDLE_BITS:0]  since_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      since_last <= (IDLE_BITS + 1)'(LANES);
    end else if (step_last) begin
      since_last <= '0;
    end else if (since_last != (IDLE_BITS + 1)'(LANES)) begin
      since_last <= since_last + 1'b1;
    end
  end

  // Shadow copies of two passes must be at least LANES cycles apart.
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) step_last |-> since_last >= (IDLE_BITS + 1)'(LANES - 1))
    else $error("last steps closer than %0d cycles", LANES);

  for (genvar b = 0; b < 2; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) act_read[b] |-> act_loaded[b])
      else $error("activation bank %0d read while empty", b);
    assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) wgt_read[b] |-> wgt_loaded[b])
      else $error("weight bank %0d read while empty", b);
  end

  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) step_valid |-> step_first == (read_address == 8'd0))
    else $error("first tag off address 0");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) $rose(step_valid) |-> step_first)
    else $error("pass did not begin with its first step");

  // STATUS.QUEUE_COUNT relies on this code to cross one bit per step. A reset
  // may clear both bits at once.
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) queue_valid[1] |-> queue_valid[0])
    else $error("queue valid bits out of order: %b", queue_valid);
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !$past(reset) |-> $countones(queue_valid ^ $past(queue_valid)) <= 1)
    else $error("queue valid bits changed by two in one cycle");
`endif

endmodule
