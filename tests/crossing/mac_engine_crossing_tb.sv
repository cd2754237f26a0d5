// Crossing check of STATUS.QUEUE_COUNT, and from revision 3 FLAGS.PASS_DONE, read back to back while they move.
`timescale 1ns / 1fs

module mac_engine_crossing_tb;

  localparam real PCLK_NS = 5.0;
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h004;
  localparam logic [11:0] FLAGS_ADDR = 12'h008;
  localparam int BURST = 16;                 // words in every bank
  localparam int HISTORY = 64;               // clk and pclk edges kept
  localparam int MIN_STEPS = 50;             // reads across a 1<->2 step
  localparam int MIN_RESETS = 20;            // resets of a full queue
  localparam int RESET_PERCENT = 15;         // pushes that find the queue full and reset instead
  localparam int SHOWN_FAILURES = 20;
  localparam int MIN_FLAG_STEPS = 20;        // FLAGS reads across a PASS_DONE change

  // CLOCKS
  // The clk period is the speed grade's (+period_ns, 0.9375 by default). A precision of 1 fs
  // keeps both periods exact, so pclk never rises with a clk edge.
  real  clk_ns;
  logic clk = 0;
  logic pclk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_ns)) clk_ns = 0.9375;
    forever #(clk_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // DUT
  logic         rst_n = 0;
  logic         presetn = 0;
  logic [127:0] act_tdata = '0;
  logic         act_tvalid = 0;
  logic         act_tlast = 0;
  logic         act_tdest = 0;
  wire          act_tready;
  logic [127:0] wgt_tdata = '0;
  logic         wgt_tvalid = 0;
  logic         wgt_tlast = 0;
  logic         wgt_tdest = 0;
  wire          wgt_tready;
  logic [63:0]  cmd_data = '0;
  logic         cmd_valid = 0;
  wire          cmd_ready;
  wire [255:0]  res_tdata;
  wire          res_tvalid;
  wire          res_tlast;
  wire [1:0]    res_tuser;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [16:0]   scan_out;

  mac_engine dut (
    .clk, .rst_n, .pclk, .presetn,
    .act_tdata, .act_tvalid, .act_tready, .act_tlast, .act_tdest,
    .wgt_tdata, .wgt_tvalid, .wgt_tready, .wgt_tlast, .wgt_tdest,
    .cmd_data, .cmd_valid, .cmd_ready,
    .res_tdata, .res_tvalid, .res_tlast, .res_tuser,
    .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata, .apb_pstrb,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(17'd0), .scan_out
  );

  // PROBES
  logic [1:0] queue_code;                    // STATUS bits 3:2 at the synchronizer input
  logic       engine_reset;                  // STATUS bit 0 at the synchronizer input
  int         late_samples;
  logic       pass_done;                     // FLAGS bit 6 at the synchronizer input
  int         pass_done_late_samples;

  crossing_probes probes (.pclk, .queue_code, .engine_reset, .late_samples, .pass_done, .pass_done_late_samples);

  // RUN SETTINGS
  int revision;
  int read_count;
  int clear_count;                           // FLAGS clears of revision 3
  int watchdog_us;
  int errors = 0;

  function automatic void error(string message);
    errors++;
    $display("ERROR %s", message);
  endfunction

  // In revision 1 the count crosses in binary. From revision 2 it crosses as the queue's valid
  // bits, and 10, which a reset of a full queue passes through, reads as 2 as it does in pclk.
  function automatic int decode(logic [1:0] code);
    case (code)
      2'b00: return 0;
      2'b01: return 1;
      2'b10: return 2;
      2'b11: return revision == 1 ? -1 : 2;
      default: return -1;
    endcase
  endfunction

  // CLK-SIDE COUNT HISTORY
  bit      checking = 0;
  longint  clk_edges = 0;
  realtime clk_time [HISTORY];
  int      held [HISTORY];                   // count held after each clk edge
  logic    held_done [HISTORY];              // PASS_DONE held after each clk edge

  always @(posedge clk) begin
    clk_edges++;
    clk_time[clk_edges % HISTORY] = $realtime;
  end

  // From revision 2 the code may change by one bit per clk edge. Release 1.0 flips two bits
  // between 1 and 2 and is left to fail in the read check.
  logic [1:0] previous_code;
  logic       previous_reset;
  int         engine_resets = 0;
  int         full_resets = 0;               // steps from 2 to 0, which only a reset makes

  always @(negedge clk) begin
    held[clk_edges % HISTORY] = decode(queue_code);
    held_done[clk_edges % HISTORY] = pass_done;
    if (checking) begin
      if (held[clk_edges % HISTORY] < 0)
        error($sformatf("clk-side QUEUE_COUNT code %b at clk edge %0d is no count of revision %0d",
                        queue_code, clk_edges, revision));
      if (revision >= 2 && !$isunknown({previous_code, queue_code})
          && $countones(queue_code ^ previous_code) > 1)
        error($sformatf("clk-side QUEUE_COUNT code went from %b to %b at clk edge %0d",
                        previous_code, queue_code, clk_edges));
      if (engine_reset === 1'b1 && previous_reset === 1'b0) engine_resets++;
      if (held[(clk_edges - 1) % HISTORY] == 2 && held[clk_edges % HISTORY] == 0) full_resets++;
    end
    previous_code = queue_code;
    previous_reset = engine_reset;
  end

  // READ CHECK
  longint  pclk_edges = 0;
  realtime pclk_time [HISTORY];
  int      reads = 0;
  int      failures = 0;
  int      steps_high = 0;                   // reads across a 1<->2 step
  int      steps_low = 0;                    // reads across a 0<->1 step
  int      steps_reset = 0;                  // reads across a 2->0 step
  int      flag_reads = 0;
  int      flag_steps = 0;                   // FLAGS reads across a PASS_DONE change
  int      flag_values [2] = '{0, 0};        // FLAGS reads of PASS_DONE 0 and 1
  logic [31:0] id_value;

  // The first stage samples at pclk edge n-3 for a read that completes at edge n (second stage
  // at n-2, prdata registered in the setup phase at n-1). Only a bit that changed at the last
  // clk edge before that sample may resolve late, so the read must return the count held just
  // before or just after that clk edge.
  function automatic void check_read(logic [31:0] data);
    longint sample_edge, last_edge;
    realtime sample_time;
    int count_before, count_after;
    logic [1:0] value;
    string allowed;

    sample_edge = pclk_edges - 3;
    sample_time = pclk_time[sample_edge % HISTORY];
    last_edge = clk_edges;
    while (clk_time[last_edge % HISTORY] >= sample_time) last_edge--;
    count_before = held[(last_edge - 1) % HISTORY];
    count_after = held[last_edge % HISTORY];
    value = data[3:2];
    reads++;
    if (count_before + count_after == 3 && count_before != count_after) steps_high++;
    if (count_before + count_after == 1 && count_before != count_after) steps_low++;
    if (count_before == 2 && count_after == 0) steps_reset++;
    if ($isunknown(value) || count_before < 0 || count_after < 0
        || (int'(value) != count_before && int'(value) != count_after)) begin
      failures++;
      allowed = count_before == count_after ? $sformatf("%0d", count_after)
                                            : $sformatf("%0d or %0d", count_before, count_after);
      if (failures <= SHOWN_FAILURES)
        $display("FAIL crossing: QUEUE_COUNT read %0d, allowed %s, read at pclk cycle %0d (%0.3f ns), sampled at cycle %0d",
                 value, allowed, pclk_edges, $realtime, sample_edge);
    end
  endfunction

  // PASS_DONE takes the same path as the count, so a read returns the flag held just before or
  // just after the last clk edge before its first-stage sample. No other flag is set.
  function automatic void check_flags_read(logic [31:0] data);
    longint sample_edge, last_edge;
    realtime sample_time;
    logic done_before, done_after;

    sample_edge = pclk_edges - 3;
    sample_time = pclk_time[sample_edge % HISTORY];
    last_edge = clk_edges;
    while (clk_time[last_edge % HISTORY] >= sample_time) last_edge--;
    done_before = held_done[(last_edge - 1) % HISTORY];
    done_after = held_done[last_edge % HISTORY];
    flag_reads++;
    if (done_before !== done_after) flag_steps++;
    if (!$isunknown(data[6])) flag_values[data[6]]++;
    if ($isunknown({data, done_before, done_after}) || (data & ~32'h40) != 0
        || (data[6] !== done_before && data[6] !== done_after)) begin
      failures++;
      if (failures <= SHOWN_FAILURES)
        $display("FAIL crossing: FLAGS %h, PASS_DONE allowed %s, read at pclk cycle %0d (%0.3f ns), sampled at cycle %0d",
                 data, done_before === done_after ? $sformatf("%b", done_after) : "0 or 1", pclk_edges,
                 $realtime, sample_edge);
    end
  endfunction

  always @(posedge pclk) begin
    pclk_edges++;
    pclk_time[pclk_edges % HISTORY] = $realtime;
    if (apb_psel && apb_penable && !apb_pwrite) begin
      if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
        error($sformatf("read of %h at pclk cycle %0d: pready %b, pslverr %b", apb_paddr, pclk_edges,
                        apb_pready, apb_pslverr));
      else if (apb_paddr == ID_ADDR)
        id_value = apb_prdata;
      else if (apb_paddr == FLAGS_ADDR && checking)
        check_flags_read(apb_prdata);
      else if (apb_paddr == STATUS_ADDR && checking)
        check_read(apb_prdata);
    end
  end

  // APB READS
  // Inputs change 1 ns after a pclk edge. PSEL stays high, so each read's setup phase follows
  // the access phase of the one before.
  task automatic apb_reads(input logic [11:0] address, input int count);
    @(posedge pclk);
    #1;
    apb_psel = 1;
    apb_pwrite = 0;
    apb_paddr = address;
    repeat (count) begin
      apb_penable = 0;
      @(posedge pclk);
      #1 apb_penable = 1;
      @(posedge pclk);
      #1;
    end
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // A FLAGS write waits for the clear handshake.
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int waits = 0;
    @(posedge pclk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = strobe;
    @(posedge pclk);
    #1 apb_penable = 1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 100);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      error($sformatf("write of %h: pready %b, pslverr %b after %0d cycles", address, apb_pready, apb_pslverr, waits));
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pstrb = '0;
  endtask

  // CLK-SIDE STIMULUS
  // Inputs change a quarter period after a clk edge.
  task automatic settle();
    #(clk_ns / 4.0);
  endtask

  task automatic send_burst(input bit weights, input bit bank);
    for (int index = 0; index < BURST; index++) begin
      if (weights) begin
        wgt_tvalid = 1;
        wgt_tlast = index == BURST - 1;
        wgt_tdest = bank;
      end else begin
        act_tvalid = 1;
        act_tlast = index == BURST - 1;
        act_tdest = bank;
      end
      do begin
        @(posedge clk);
      end while ((weights ? wgt_tready : act_tready) !== 1'b1);
      settle();
    end
    if (weights) wgt_tvalid = 0;
    else act_tvalid = 0;
  endtask

  // LENGTH, MODE, CLEAR, ACT_BANK and WGT_BANK, with both release bits clear
  function automatic logic [63:0] command();
    logic [63:0] word;
    word = '0;
    word[7:0] = 8'($urandom_range(BURST - 1));
    word[8] = 1'($urandom);
    word[9] = 1'($urandom);
    word[10] = 1'($urandom);
    word[11] = 1'($urandom);
    return word;
  endfunction

  // A command waits at the port while the queue is full, so pushes land at varied moments.
  task automatic push_command(input logic [63:0] word);
    cmd_valid = 1;
    cmd_data = word;
    do begin
      @(posedge clk);
    end while (cmd_ready !== 1'b1);
    settle();
    cmd_valid = 0;
    cmd_data = {$urandom, $urandom};
  endtask

  task automatic load_banks();
    fork
      send_burst(0, 0);
      send_burst(1, 0);
    join
    fork
      send_burst(0, 1);
      send_burst(1, 1);
    join
  endtask

  // A command held at the port through the reset lands at the first edge at which cmd_ready is
  // high, and a second one may follow at the next edge. At RTL the late first stage of the reset
  // synchronizer can miss a one-cycle pulse, and the queue then goes on as before.
  task automatic reset_full_queue();
    int low_cycles = $urandom_range(99) < 70 ? 1 : $urandom_range(3, 2);
    int pushes = $urandom_range(2);
    bit taken;

    if (pushes > 0) begin
      cmd_valid = 1;
      cmd_data = command();
    end
    rst_n = 0;
    repeat (low_cycles) @(posedge clk);
    settle();
    rst_n = 1;

    for (int edges = 0; edges < 6 && engine_reset !== 1'b1; edges++) begin
      @(posedge clk);
      settle();
    end
    taken = engine_reset === 1'b1;

    if (pushes > 0) begin
      do begin
        @(posedge clk);
      end while (cmd_ready !== 1'b1);
      settle();
      cmd_valid = 0;
    end
    if (pushes == 2) push_command(command());

    // the reset empties every bank
    if (taken) load_banks();
  endtask

  // Short gaps keep the queue moving between 1 and 2, and a long one now and then lets it empty.
  // A push that finds the queue full resets the engine instead now and then.
  task automatic drive_queue();
    forever begin
      int gap = $urandom_range(99) < 8 ? $urandom_range(40, 15) : $urandom_range(5);
      repeat (gap) @(posedge clk);
      settle();
      if (cmd_ready === 1'b0 && $urandom_range(99) < RESET_PERCENT) reset_full_queue();
      else push_command(command());
    end
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("revision=%d", revision)) $fatal(1, "no +revision=1, 2 or 3");
    if (!$value$plusargs("reads=%d", read_count)) read_count = 4000;
    if (!$value$plusargs("clears=%d", clear_count)) clear_count = 1500;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 400;
    fork
      begin
        #(watchdog_us * 1us);
        $fatal(1, "watchdog: %0d of %0d reads after %0d us", reads, read_count, watchdog_us);
      end
    join_none

    // resets
    repeat (8) @(posedge pclk);
    #1 presetn = 1;
    @(posedge clk);
    settle();
    rst_n = 1;
    repeat (8) @(posedge clk);

    apb_reads(ID_ADDR, 1);
    if (id_value[31:16] !== 16'h4D43 || id_value[7:0] !== 8'(revision))
      error($sformatf("ID %h is not revision %0d", id_value, revision));

    // every bank loaded and never released
    load_banks();
    repeat (HISTORY) @(posedge clk);

    checking = 1;
    fork
      drive_queue();
    join_none
    apb_reads(STATUS_ADDR, read_count);

    // From revision 3 PASS_DONE is cleared and read back while passes end.
    if (revision >= 3)
      repeat (clear_count) begin
        apb_write(FLAGS_ADDR, 32'h40, 4'h1);
        apb_reads(FLAGS_ADDR, $urandom_range(4, 1));
      end
    checking = 0;
    disable fork;

    if (reads != read_count) error($sformatf("%0d reads checked, %0d issued", reads, read_count));
    if (failures > SHOWN_FAILURES) $display("%0d more failures not shown", failures - SHOWN_FAILURES);
    $display("crossing: revision %0d, %0d reads across a 1<->2 step, %0d across a 0<->1 step, %0d late first-stage samples",
             revision, steps_high, steps_low, late_samples);
    $display("crossing: %0d resets, %0d of a full queue, %0d reads across a 2->0 step",
             engine_resets, full_resets, steps_reset);
    if (steps_high < MIN_STEPS)
      error($sformatf("only %0d reads across a 1<->2 step, %0d needed", steps_high, MIN_STEPS));
    if (full_resets < MIN_RESETS)
      error($sformatf("only %0d resets of a full queue, %0d needed", full_resets, MIN_RESETS));
    if (late_samples == 0) error("no late first-stage sample of QUEUE_COUNT");
    if (revision >= 3) begin
      $display("crossing: %0d FLAGS reads after %0d clears, %0d across a PASS_DONE change, %0d read 0, %0d read 1, %0d late first-stage samples",
               flag_reads, clear_count, flag_steps, flag_values[0], flag_values[1], pass_done_late_samples);
      if (flag_steps < MIN_FLAG_STEPS)
        error($sformatf("only %0d FLAGS reads across a PASS_DONE change, %0d needed", flag_steps, MIN_FLAG_STEPS));
      if (flag_values[0] == 0 || flag_values[1] == 0) error("FLAGS.PASS_DONE never read 0 or never read 1");
      if (pass_done_late_samples == 0) error("no late first-stage sample of PASS_DONE");
    end
    $display("crossing: %0d reads, %0d failed", reads + flag_reads, failures);
    if (failures > 0 || errors > 0)
      $error("crossing check failed: %0d reads outside their window, %0d other errors", failures, errors);
    $finish;
  end

endmodule
