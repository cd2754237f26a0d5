// Short smoke bench of mac_engine: loads, passes, one reset and the register file.
module top_smoke_tb;
  import mac_pkg::*;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;
  always #2.5 pclk = ~pclk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic [127:0]  act_tdata = '0;
  logic          act_tvalid = 1'b0;
  logic          act_tready;
  logic          act_tlast = 1'b0;
  logic          act_tdest = 1'b0;
  logic [127:0]  wgt_tdata = '0;
  logic          wgt_tvalid = 1'b0;
  logic          wgt_tready;
  logic          wgt_tlast = 1'b0;
  logic          wgt_tdest = 1'b0;
  logic [63:0]   cmd_data = '0;
  logic          cmd_valid = 1'b0;
  logic          cmd_ready;
  logic [255:0]  res_tdata;
  logic          res_tvalid;
  logic          res_tlast;
  logic [1:0]    res_tuser;
  logic [11:0]   apb_paddr = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [31:0]   apb_pwdata = '0;
  logic [3:0]    apb_pstrb = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [16:0]   scan_out;

  mac_engine u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .act_tdata   (act_tdata),
    .act_tvalid  (act_tvalid),
    .act_tready  (act_tready),
    .act_tlast   (act_tlast),
    .act_tdest   (act_tdest),
    .wgt_tdata   (wgt_tdata),
    .wgt_tvalid  (wgt_tvalid),
    .wgt_tready  (wgt_tready),
    .wgt_tlast   (wgt_tlast),
    .wgt_tdest   (wgt_tdest),
    .cmd_data    (cmd_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tlast   (res_tlast),
    .res_tuser   (res_tuser),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (17'd0),
    .scan_out    (scan_out)
  );

  // BUFFER CONTENTS
  // Operands are small integers, so FP16 sums stay exact.
  int act_value [2][256][TILES];
  int wgt_value [2][256][LANES];
  int act_length [2];
  int wgt_length [2];
  int errors = 0;

  function automatic logic [15:0] to_fp16(input int value);
    int magnitude;
    int exponent;
    magnitude = value < 0 ? -value : value;
    if (magnitude == 0) begin
      return 16'h0000;
    end
    exponent = 0;
    while ((magnitude >> (exponent + 1)) != 0) begin
      exponent++;
    end
    return {value < 0, 5'(exponent + 15), 10'((magnitude << (10 - exponent)) & 32'h3ff)};
  endfunction

  function automatic logic [15:0] encode(input int value, input bit mode);
    return mode ? to_fp16(value) : 16'(value);
  endfunction

  function automatic int operand(input int seed, input int step, input int index, input bit mode);
    int range;
    range = mode ? 7 : 2001;
    return ((seed * 131 + step * 17 + index * 29 + step * index * 7) % range) - range / 2;
  endfunction

  // LOAD PORTS
  // Each port is driven from a queue of beats at the falling edge. A beat
  // leaves the queue once the rising edge after it has taken it.
  typedef struct {
    logic [127:0] data;
    bit           last;
    bit           dest;
  } beat_t;

  beat_t act_queue [$];
  beat_t wgt_queue [$];
  bit    act_taken = 1'b0;
  bit    wgt_taken = 1'b0;

  always @(negedge clk) begin
    if (act_taken) begin
      void'(act_queue.pop_front());
    end
    act_tvalid = act_queue.size() != 0;
    if (act_tvalid) begin
      act_tdata = act_queue[0].data;
      act_tlast = act_queue[0].last;
      act_tdest = act_queue[0].dest;
    end
    act_taken = act_tvalid && act_tready;
  end

  always @(negedge clk) begin
    if (wgt_taken) begin
      void'(wgt_queue.pop_front());
    end
    wgt_tvalid = wgt_queue.size() != 0;
    if (wgt_tvalid) begin
      wgt_tdata = wgt_queue[0].data;
      wgt_tlast = wgt_queue[0].last;
      wgt_tdest = wgt_queue[0].dest;
    end
    wgt_taken = wgt_tvalid && wgt_tready;
  end

  function automatic void load_act(input bit bank, input int beats, input int seed, input bit mode);
    beat_t beat_word;
    for (int k = 0; k < beats; k++) begin
      for (int t = 0; t < TILES; t++) begin
        act_value[bank][k][t] = operand(seed, k, t, mode);
        beat_word.data[16*t +: 16] = encode(act_value[bank][k][t], mode);
      end
      beat_word.last = k == beats - 1;
      beat_word.dest = bank;
      act_queue.push_back(beat_word);
    end
    act_length[bank] = beats;
  endfunction

  // Bits above lane L-1 are set to show that they are ignored.
  function automatic void load_wgt(input bit bank, input int beats, input int seed, input bit mode);
    beat_t beat_word;
    for (int k = 0; k < beats; k++) begin
      beat_word.data = '1;
      for (int j = 0; j < LANES; j++) begin
        wgt_value[bank][k][j] = operand(seed + 1000, k, j, mode);
        beat_word.data[16*j +: 16] = encode(wgt_value[bank][k][j], mode);
      end
      beat_word.last = k == beats - 1;
      beat_word.dest = bank;
      wgt_queue.push_back(beat_word);
    end
    wgt_length[bank] = beats;
  endfunction

  function automatic void load_both(input bit bank, input int beats, input int seed, input bit mode);
    load_act(bank, beats, seed, mode);
    load_wgt(bank, beats, seed, mode);
  endfunction

  task automatic wait_loads();
    while (act_queue.size() != 0 || wgt_queue.size() != 0) begin
      @(negedge clk);
    end
  endtask

  // EXPECTED RESULTS
  typedef struct {
    bit                      mode;
    logic [LANES-1:0][255:0] beats;
    int                      due;      // edge of beat 0, or -1 if not checked
  } pass_t;

  pass_t expected [$];

  function automatic pass_t predict(input int length, input bit mode, input bit act_bank, input bit wgt_bank);
    pass_t pass;
    longint sum;
    logic [31:0] slot;
    pass.mode = mode;
    pass.due = -1;
    for (int j = 0; j < LANES; j++) begin
      for (int t = 0; t < TILES; t++) begin
        sum = 0;
        for (int k = 0; k < length; k++) begin
          if (k < act_length[act_bank] && k < wgt_length[wgt_bank]) begin
            sum += longint'(act_value[act_bank][k][t]) * longint'(wgt_value[wgt_bank][k][j]);
          end
        end
        if (mode) begin
          slot = {16'd0, to_fp16(int'(sum))};
        end else if (sum > 64'sh7fffffff) begin
          slot = 32'h7fffffff;
        end else if (sum < -64'sh80000000) begin
          slot = 32'h80000000;
        end else begin
          slot = 32'(sum);
        end
        pass.beats[j][32*t +: 32] = slot;
      end
    end
    return pass;
  endfunction

  // COMMAND PORT
  logic [63:0] cmd_queue [$];
  int          accepted_edge [$];
  bit          cmd_taken = 1'b0;

  always @(negedge clk) begin
    if (cmd_taken) begin
      void'(cmd_queue.pop_front());
      accepted_edge.push_back(cycle);
    end
    cmd_valid = cmd_queue.size() != 0;
    if (cmd_valid) begin
      cmd_data = cmd_queue[0];
    end
    cmd_taken = cmd_valid && cmd_ready;
  end

  function automatic void command(input int length, input bit mode, input bit act_bank, input bit wgt_bank,
                                  input bit clear, input bit release_both);
    logic [63:0] word;
    word = '0;
    word[CMD_LENGTH_LSB +: 8] = 8'(length - 1);
    word[CMD_MODE] = mode;
    word[CMD_CLEAR] = clear;
    word[CMD_ACT_BANK] = act_bank;
    word[CMD_WGT_BANK] = wgt_bank;
    word[CMD_ACT_RELEASE] = release_both;
    word[CMD_WGT_RELEASE] = release_both;
    cmd_queue.push_back(word);
  endfunction

  task automatic wait_commands();
    while (cmd_queue.size() != 0) begin
      @(negedge clk);
    end
  endtask

  // RESULT MONITOR
  int beat = 0;
  int beat0_edge [$];
  bit drop_results = 1'b0;
  int reset_edge = 0;
  int beats_checked = 0;
  int passes_checked = 0;

  // Beats driven up to one edge after rst_n is first sampled low still
  // complete, because the synchronized reset acts two edges later.
  always @(negedge clk) begin
    if (res_tvalid && drop_results) begin
      if (cycle > reset_edge + 1) begin
        $error("result beat at edge %0d after the reset at edge %0d", cycle, reset_edge);
        errors++;
      end
    end else if (res_tvalid) begin
      if (expected.size() == 0) begin
        $error("unexpected result beat at edge %0d", cycle);
        errors++;
      end else begin
        if (beat == 0) begin
          beat0_edge.push_back(cycle);
          if (expected[0].due >= 0 && cycle != expected[0].due) begin
            $error("beat 0 at edge %0d, expected %0d", cycle, expected[0].due);
            errors++;
          end
        end
        if (res_tdata !== expected[0].beats[beat] || res_tuser !== {expected[0].mode, beat == 0}
            || res_tlast !== (beat == LANES - 1)) begin
          $error("beat %0d at edge %0d: data %h user %b last %b, expected %h", beat, cycle,
                 res_tdata, res_tuser, res_tlast, expected[0].beats[beat]);
          errors++;
        end
        beats_checked++;
        if (beat == LANES - 1) begin
          beat = 0;
          passes_checked++;
          void'(expected.pop_front());
        end else begin
          beat++;
        end
      end
    end
  end

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hf : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] read_data;
    bit error;
    apb_access(1'b0, address, 32'd0, read_data, error);
    if (error || (read_data & mask) !== (value & mask)) begin
      $error("APB read of 0x%03h gave %h (error %b), expected %h under mask %h", address, read_data,
             error, value, mask);
      errors++;
    end
  endtask

  task automatic wait_idle();
    repeat (40) @(negedge clk);
    while (expected.size() != 0) begin
      @(negedge clk);
    end
  endtask

  // KNOWN CONTROL OUTPUTS
  // Checked in four-state simulators from the end of the first reset on.
  bit out_of_reset = 1'b0;

  always @(negedge clk) begin
    if (out_of_reset && $isunknown({act_tready, wgt_tready, cmd_ready, res_tvalid, res_tlast, res_tuser,
                                    apb_pready, apb_pslverr, apb_prdata, scan_out})) begin
      $error("control output unknown at edge %0d", cycle);
      errors++;
    end
  end

  // SEQUENCE
  int first_accepted;
  int write_start;
  logic [31:0] read_data;
  bit apb_error;

  initial begin
    repeat (8) @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    out_of_reset = 1'b1;

    // Register file
    apb_expect(12'h000, 32'h4d43_0001 | (LANES << 8), 32'hffff_ffff);
    apb_expect(12'h004, 32'h0000_0000, 32'hffff_ffff);

    // INT16 pass with loaded banks, beat 0 due at c + K + 16
    load_both(1'b0, 8, 1, 1'b0);
    wait_loads();
    repeat (4) @(negedge clk);
    expected.push_back(predict(8, 1'b0, 1'b0, 1'b0));
    command(8, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1);
    wait_commands();
    expected[$].due = accepted_edge[$] + 8 + 16;
    wait_idle();
    $display("INT16 pass: accepted at edge %0d, beat 0 at edge %0d", accepted_edge[$], beat0_edge[$]);

    // FP16 pass in bank 1
    load_both(1'b1, 10, 2, 1'b1);
    wait_loads();
    repeat (4) @(negedge clk);
    expected.push_back(predict(10, 1'b1, 1'b1, 1'b1));
    command(10, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1);
    wait_commands();
    expected[$].due = accepted_edge[$] + 10 + 16;
    wait_idle();
    $display("FP16 pass: accepted at edge %0d, beat 0 at edge %0d", accepted_edge[$], beat0_edge[$]);

    // Ping-pong: passes on banks 0, 1 and 0 again. Bank 0 is reloaded while
    // the second pass runs, so each beat 0 must follow the one before by K.
    load_both(1'b0, 12, 3, 1'b0);
    load_both(1'b1, 12, 4, 1'b0);
    wait_loads();
    repeat (4) @(negedge clk);
    expected.push_back(predict(12, 1'b0, 1'b0, 1'b0));
    expected.push_back(predict(12, 1'b0, 1'b1, 1'b1));
    command(12, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1);
    command(12, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1);
    wait_commands();
    first_accepted = accepted_edge[$-1];
    load_both(1'b0, 12, 5, 1'b0);
    expected.push_back(predict(12, 1'b0, 1'b0, 1'b0));
    command(12, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1);
    wait_idle();
    if (beat0_edge.size() < 5) begin
      $error("ping-pong passes missing");
      errors++;
    end else begin
      $display("ping-pong: accepted at edge %0d, beat 0 at edges %0d, %0d, %0d", first_accepted,
               beat0_edge[2], beat0_edge[3], beat0_edge[4]);
      if (beat0_edge[2] != first_accepted + 12 + 16 || beat0_edge[3] != beat0_edge[2] + 12
          || beat0_edge[4] != beat0_edge[3] + 12) begin
        $error("ping-pong passes not back to back");
        errors++;
      end
    end

    // A pass that reuses the bank that the pass before it releases waits for
    // the next burst and reads the new data. The first pass is shorter than
    // LANES, so its beat 0 is due at c + LANES + 16.
    load_both(1'b1, 6, 9, 1'b0);
    wait_loads();
    expected.push_back(predict(6, 1'b0, 1'b1, 1'b1));
    command(6, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1);
    command(6, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1);
    wait_commands();
    expected[0].due = accepted_edge[$-1] + LANES + 16;
    repeat (20) @(negedge clk);
    load_both(1'b1, 6, 10, 1'b0);
    expected.push_back(predict(6, 1'b0, 1'b1, 1'b1));
    wait_idle();

    // A reset of one cycle in the result stream of a pass: no later beat may follow it.
    load_both(1'b0, 20, 6, 1'b0);
    wait_loads();
    expected.push_back(predict(20, 1'b0, 1'b0, 1'b0));
    command(20, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1);
    wait_commands();
    repeat (20 + 16) @(negedge clk);
    rst_n = 1'b0;
    reset_edge = cycle + 1;
    drop_results = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (30) @(negedge clk);
    expected.delete();
    beat = 0;
    drop_results = 1'b0;

    // The reset cleared the accumulators, so a pass without CLEAR gives its own sum.
    load_both(1'b1, 7, 7, 1'b0);
    expected.push_back(predict(7, 1'b0, 1'b1, 1'b1));
    command(7, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
    wait_idle();

    // A pass longer than its bursts sets PASS_LONG, which a FLAGS write clears.
    load_act(1'b0, 4, 8, 1'b0);
    load_wgt(1'b0, 5, 8, 1'b0);
    expected.push_back(predict(9, 1'b0, 1'b0, 1'b0));
    command(9, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1);
    wait_idle();
    apb_expect(12'h008, 32'h0000_0020, 32'hffff_ffff);
    apb_expect(12'h004, 32'h0000_00a0, 32'h0000_03ff);
    write_start = cycle;
    apb_access(1'b1, 12'h008, 32'h0000_0020, read_data, apb_error);
    $display("FLAGS write took %0d clk cycles", cycle - write_start);
    apb_expect(12'h008, 32'h0000_0000, 32'hffff_ffff);
    apb_access(1'b1, 12'h000, 32'h0000_0001, read_data, apb_error);
    if (!apb_error) begin
      $error("write to ID completed without an error");
      errors++;
    end

    repeat (10) @(negedge clk);
    $display("%0d passes and %0d beats checked", passes_checked, beats_checked);
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
      $fatal(1, "smoke bench failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $fatal(1, "smoke bench timed out");
  end

endmodule
