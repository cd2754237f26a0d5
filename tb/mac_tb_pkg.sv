// Reference model and scoreboard of the engine testbench, after model/mac_model.py.
`timescale 1ns / 1ps
package mac_tb_pkg;
  import mac_pkg::*;

  localparam int DEPTH = 256;
  localparam int FIFO_DEPTH = 4;
  localparam int BEAT_DELAY = 16;

  typedef logic signed [79:0] acc_t;

  localparam acc_t ACC_MAX = {1'b0, {79{1'b1}}};
  localparam acc_t ACC_MIN = {1'b1, {79{1'b0}}};
  localparam acc_t INT32_MAX = acc_t'(64'sd2147483647);
  localparam acc_t INT32_MIN = acc_t'(-64'sd2147483648);

  // FLAGS bits
  localparam int NAN_INPUT = 0;
  localparam int ACC_SATURATED = 1;
  localparam int RESULT_SATURATED = 2;
  localparam int ACT_BURST_LONG = 3;
  localparam int WGT_BURST_LONG = 4;
  localparam int PASS_LONG = 5;
  localparam int PASS_DONE = 6;

  // STATUS bits
  localparam int ENGINE_RESET = 0;
  localparam int BUSY = 1;
  localparam int WAIT_ACT = 8;
  localparam int WAIT_WGT = 9;
  localparam int HEAD_ACT_BANK = 10;
  localparam int HEAD_WGT_BANK = 11;

  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'(LANES), 8'h03};

  localparam int ACT = 0;
  localparam int WGT = 1;

  // ARITHMETIC

  function automatic acc_t fp16_addend(logic [15:0] a, logic [15:0] b, output bit nan);
    int exp_a, exp_b, shift;
    logic [21:0] product;
    logic [79:0] magnitude;
    exp_a = int'(a[14:10]);
    exp_b = int'(b[14:10]);
    nan = exp_a == 31 || exp_b == 31;
    if (nan || exp_a == 0 || exp_b == 0) return '0;
    product = {1'b1, a[9:0]} * {1'b1, b[9:0]};
    shift = exp_a + exp_b - 10;
    magnitude = shift >= 0 ? 80'(product) << shift : 80'(product) >> (-shift);
    return (a[15] ^ b[15]) ? -acc_t'(magnitude) : acc_t'(magnitude);
  endfunction

  function automatic acc_t int16_addend(logic [15:0] a, logic [15:0] b);
    acc_t wide_a, wide_b;
    wide_a = acc_t'($signed(a));
    wide_b = acc_t'($signed(b));
    return wide_a * wide_b;
  endfunction

  function automatic acc_t addend(bit mode, logic [15:0] a, logic [15:0] b, output bit nan);
    nan = 0;
    if (mode) return fp16_addend(a, b, nan);
    return int16_addend(a, b);
  endfunction

  function automatic acc_t accumulate(acc_t acc, acc_t value, output bit saturated);
    logic signed [80:0] total;
    total = {acc[79], acc} + {value[79], value};
    saturated = total[80] != total[79];
    if (!saturated) return total[79:0];
    return total[80] ? ACC_MIN : ACC_MAX;
  endfunction

  function automatic logic [15:0] drain_fp16(acc_t acc, bit nan, output bit saturated);
    logic [79:0] magnitude, remainder, half, rounded;
    logic [11:0] significand;
    int top, shift;
    saturated = 0;
    if (nan) return 16'h7E00;
    magnitude = acc[79] ? 80'(-acc) : 80'(acc);
    if (magnitude == 0) return 16'h0000;
    top = 79;
    while (!magnitude[top]) top--;
    shift = top > 10 ? top - 10 : 0;
    significand = 12'(magnitude >> shift);
    if (shift > 0) begin
      remainder = magnitude & ((80'd1 << shift) - 80'd1);
      half = 80'd1 << (shift - 1);
      if (remainder > half || (remainder == half && significand[0])) begin
        significand++;
        if (significand == 12'd2048) begin
          significand = 12'd1024;
          shift++;
        end
      end
    end
    rounded = 80'(significand) << shift;
    if (rounded > (80'd65504 << 40)) begin
      saturated = 1;
      return {acc[79], 15'h7BFF};
    end
    if (rounded < (80'd1 << 26)) return 16'h0000;
    return {acc[79], 5'(shift - 15), significand[9:0]};
  endfunction

  function automatic logic [31:0] drain_int32(acc_t acc, output bit saturated);
    saturated = acc > INT32_MAX || acc < INT32_MIN;
    if (acc > INT32_MAX) return 32'h7FFF_FFFF;
    if (acc < INT32_MIN) return 32'h8000_0000;
    return acc[31:0];
  endfunction

  function automatic logic [31:0] drain(bit mode, acc_t acc, bit nan, output bit saturated);
    if (mode) return {16'h0000, drain_fp16(acc, nan, saturated)};
    return drain_int32(acc, saturated);
  endfunction

  // COMMAND WORD

  typedef struct {
    int length;
    bit mode;
    bit clear;
    bit act_bank;
    bit wgt_bank;
    bit act_release;
    bit wgt_release;
  } command_t;

  function automatic command_t decode(logic [63:0] word);
    command_t command;
    command.length = int'(word[CMD_LENGTH_LSB +: 8]) + 1;
    command.mode = word[CMD_MODE];
    command.clear = word[CMD_CLEAR];
    command.act_bank = word[CMD_ACT_BANK];
    command.wgt_bank = word[CMD_WGT_BANK];
    command.act_release = word[CMD_ACT_RELEASE];
    command.wgt_release = word[CMD_WGT_RELEASE];
    return command;
  endfunction

  function automatic logic [63:0] encode(int length, bit mode, bit clear = 0, bit act_bank = 0,
                                         bit wgt_bank = 0, bit act_release = 0,
                                         bit wgt_release = 0);
    logic [63:0] word;
    word = '0;
    word[CMD_LENGTH_LSB +: 8] = 8'(length - 1);
    word[CMD_MODE] = mode;
    word[CMD_CLEAR] = clear;
    word[CMD_ACT_BANK] = act_bank;
    word[CMD_WGT_BANK] = wgt_bank;
    word[CMD_ACT_RELEASE] = act_release;
    word[CMD_WGT_RELEASE] = wgt_release;
    return word;
  endfunction

  // MODEL

  typedef struct {
    longint at;
    bit bank;
    int index;
    logic [127:0] data;
    bit last;
  } entry_t;

  typedef struct {
    longint at;
    command_t command;
  } queued_t;

  typedef struct {
    logic [255:0] data;
    logic [1:0] user;
    bit last;
    int pass_index;
    int lane;
  } beat_t;

  class engine_model;
    longint now;
    bit sampled[2];                    // rst_n at the last two edges, newest first
    logic [6:0] flags;
    logic [6:0] clear_mask;            // FLAGS clear taken at the next edge
    bit clear_due;
    int errors;
    int passes;

    logic [127:0] words[2][2][DEPTH];
    bit loaded[2][2];
    int length[2][2];
    longint writable_from[2][2];
    entry_t fifo[2][$];
    bit in_burst[2];
    bit burst_bank[2];
    int burst_index[2];

    queued_t queue[$];
    longint last_step;
    acc_t acc[TILES][LANES];
    bit nan[TILES][LANES];
    int last_mode;
    beat_t schedule[longint];          // by the edge a beat is driven from
    longint last_beat;

    function new();
      now = 0;
      last_beat = -1;
      sampled = '{0, 0};
      clear_mask = '0;
      clear_due = 0;
      errors = 0;
      passes = 0;
      for (int port = 0; port < 2; port++)
        for (int bank = 0; bank < 2; bank++)
          for (int word = 0; word < DEPTH; word++) words[port][bank][word] = '0;
      clear_state();
    endfunction

    function void fail(string message);
      errors++;
      $error("edge %0d: %s", now, message);
    endfunction

    function void clear_state();
      for (int port = 0; port < 2; port++) begin
        fifo[port].delete();
        in_burst[port] = 0;
        burst_bank[port] = 0;
        burst_index[port] = 0;
        for (int bank = 0; bank < 2; bank++) begin
          loaded[port][bank] = 0;
          length[port][bank] = 0;
          writable_from[port][bank] = 0;
        end
      end
      queue.delete();
      last_step = -1;
      for (int tile = 0; tile < TILES; tile++)
        for (int lane = 0; lane < LANES; lane++) begin
          acc[tile][lane] = '0;
          nan[tile][lane] = 0;
        end
      last_mode = -1;
      flags = '0;
    endfunction

    // outputs sampled at the next edge
    function bit in_reset();
      return !sampled[1];
    endfunction

    function bit cmd_ready();
      return !in_reset() && queue.size() < 2;
    endfunction

    function int fifo_count(int port);
      return fifo[port].size();
    endfunction

    function bit result(output beat_t beat);
      if (in_reset() || !schedule.exists(now - 1)) return 0;
      beat = schedule[now - 1];
      return 1;
    endfunction

    function bit busy();
      return queue.size() != 0 || last_step >= now || last_beat >= now - 1;
    endfunction

    function bit idle();
      return !busy() && fifo[ACT].size() == 0 && fifo[WGT].size() == 0;
    endfunction

    function logic [31:0] status();
      logic [31:0] value;
      value = '0;
      value[ENGINE_RESET] = in_reset();
      value[BUSY] = busy();
      value[3:2] = 2'(queue.size());
      value[5:4] = {loaded[ACT][1], loaded[ACT][0]};
      value[7:6] = {loaded[WGT][1], loaded[WGT][0]};
      if (queue.size() != 0) begin
        value[WAIT_ACT] = !loaded[ACT][queue[0].command.act_bank];
        value[WAIT_WGT] = !loaded[WGT][queue[0].command.wgt_bank];
        value[HEAD_ACT_BANK] = queue[0].command.act_bank;
        value[HEAD_WGT_BANK] = queue[0].command.wgt_bank;
      end
      return value;
    endfunction

    // one clk edge, with the transfers that completed at it
    function void step(bit rst_n, bit cmd_fire, logic [63:0] cmd_data, bit act_fire,
                       logic [127:0] act_data, bit act_last, bit act_dest, bit wgt_fire,
                       logic [127:0] wgt_data, bit wgt_last, bit wgt_dest);
      bit resetting;
      resetting = in_reset();
      sampled[1] = sampled[0];
      sampled[0] = rst_n;
      if (resetting) begin
        if (cmd_fire || act_fire || wgt_fire) fail("transfer completed while the clk domain is in reset");
        clear_state();
        drop_beats(now - 1);
      end else begin
        // a flag set at the edge of its clear stays set
        if (clear_due) flags &= ~clear_mask;
        if (schedule.exists(now - 1) && schedule[now - 1].last) flags[PASS_DONE] = 1;
        write(ACT);
        write(WGT);
        start();
        if (cmd_fire) begin
          if (queue.size() >= 2) fail("command accepted with the queue full");
          queue.push_back('{now, decode(cmd_data)});
        end
        if (act_fire) accept(ACT, act_data, act_last, act_dest);
        if (wgt_fire) accept(WGT, wgt_data, wgt_last, wgt_dest);
      end
      clear_due = 0;
      now++;
    endfunction

    function void drop_beats(longint from);
      longint keys[$];
      foreach (schedule[key]) if (key >= from) keys.push_back(key);
      foreach (keys[index]) schedule.delete(keys[index]);
      if (last_beat >= from) last_beat = from - 1;
    endfunction

    function void accept(int port, logic [127:0] data, bit last, bit dest);
      if (fifo[port].size() >= FIFO_DEPTH)
        fail($sformatf("%s beat accepted with the FIFO full", port == ACT ? "act" : "wgt"));
      if (!in_burst[port]) begin
        in_burst[port] = 1;
        burst_bank[port] = dest;
        burst_index[port] = 0;
      end
      fifo[port].push_back('{now, burst_bank[port], burst_index[port], data, last});
      burst_index[port]++;
      if (last) in_burst[port] = 0;
    endfunction

    function void write(int port);
      entry_t entry;
      if (fifo[port].size() == 0 || fifo[port][0].at >= now) return;
      entry = fifo[port][0];
      if (loaded[port][entry.bank] || now < writable_from[port][entry.bank]) return;
      void'(fifo[port].pop_front());
      if (entry.index < DEPTH) words[port][entry.bank][entry.index] = entry.data;
      if (entry.last) begin
        loaded[port][entry.bank] = 1;
        length[port][entry.bank] = entry.index < DEPTH ? entry.index + 1 : DEPTH;
        if (entry.index >= DEPTH) flags[port == ACT ? ACT_BURST_LONG : WGT_BURST_LONG] = 1;
      end
    endfunction

    function void start();
      command_t command;
      longint first;
      if (queue.size() == 0 || queue[0].at >= now || now <= last_step) return;
      command = queue[0].command;
      if (!loaded[ACT][command.act_bank] || !loaded[WGT][command.wgt_bank]) return;
      void'(queue.pop_front());
      first = now + (command.length < LANES ? LANES - command.length : 0);
      last_step = first + command.length - 1;
      compute(command);
      if (command.act_release) begin
        loaded[ACT][command.act_bank] = 0;
        writable_from[ACT][command.act_bank] = last_step + 2;
      end
      if (command.wgt_release) begin
        loaded[WGT][command.wgt_bank] = 0;
        writable_from[WGT][command.wgt_bank] = last_step + 2;
      end
      passes++;
    endfunction

    function void compute(command_t command);
      logic [127:0] act_word, wgt_word;
      logic [15:0] a, b;
      acc_t value;
      bit is_nan, saturated;
      if (command.clear || int'(command.mode) != last_mode)
        for (int tile = 0; tile < TILES; tile++)
          for (int lane = 0; lane < LANES; lane++) begin
            acc[tile][lane] = '0;
            nan[tile][lane] = 0;
          end
      last_mode = int'(command.mode);
      for (int step = 0; step < command.length; step++) begin
        act_word = step < length[ACT][command.act_bank] ? words[ACT][command.act_bank][step] : '0;
        wgt_word = step < length[WGT][command.wgt_bank] ? words[WGT][command.wgt_bank][step] : '0;
        if (step >= length[ACT][command.act_bank] || step >= length[WGT][command.wgt_bank])
          flags[PASS_LONG] = 1;
        for (int tile = 0; tile < TILES; tile++) begin
          a = act_word[16*tile +: 16];
          for (int lane = 0; lane < LANES; lane++) begin
            b = wgt_word[16*lane +: 16];
            value = addend(command.mode, a, b, is_nan);
            if (is_nan) begin
              nan[tile][lane] = 1;
              flags[NAN_INPUT] = 1;
            end
            acc[tile][lane] = accumulate(acc[tile][lane], value, saturated);
            if (saturated) flags[ACC_SATURATED] = 1;
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        beat_t beat;
        beat.data = '0;
        for (int tile = 0; tile < TILES; tile++) begin
          beat.data[32*tile +: 32] = drain(command.mode, acc[tile][lane], nan[tile][lane], saturated);
          if (saturated) flags[RESULT_SATURATED] = 1;
        end
        beat.user = {command.mode, lane == 0};
        beat.last = lane == LANES - 1;
        beat.pass_index = passes;
        beat.lane = lane;
        schedule[last_step + BEAT_DELAY + lane] = beat;
        last_beat = last_step + BEAT_DELAY + lane;
      end
    endfunction
  endclass

endpackage
