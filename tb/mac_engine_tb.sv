// Self-checking top-level testbench of the MAC engine.
`timescale 1ns / 1ps

module mac_engine_tb;
  import mac_pkg::*;
  import mac_tb_pkg::*;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h004;
  localparam logic [11:0] FLAGS_ADDR = 12'h008;

  // data kinds of generated words
  localparam int CONST = 0;
  localparam int INT_RANDOM = 1;
  localparam int INT_SMALL = 2;
  localparam int FP_MODERATE = 3;
  localparam int FP_SPECIAL = 4;

  // CLOCKS

  localparam real PCLK_NS = 5.0;

  real period_ns;
  logic clk = 0;
  logic pclk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
    forever #(period_ns / 2.0) clk = ~clk;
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

  // STIMULUS QUEUES

  typedef struct {
    logic [127:0] data;
    bit last;
    bit dest;
  } load_beat_t;

  typedef struct {
    longint at;
    int pass_index;
    int lane;
    logic [255:0] data;
    logic [1:0] user;
    bit last;
  } seen_t;

  engine_model model = new();
  load_beat_t act_q[$];
  load_beat_t wgt_q[$];
  logic [63:0] cmd_q[$];
  int gap_percent = 0;
  bit flush_request = 0;

  seen_t seen[$];
  longint cmd_edges[$];
  longint act_accepted = 0;
  longint wgt_accepted = 0;
  longint rst_rise_edge = -1;
  longint first_cmd_edge = -1;
  longint first_act_edge = -1;
  longint first_wgt_edge = -1;

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // BUSY HISTORY
  localparam int HISTORY = 64;
  realtime busy_time[HISTORY] = '{default: -1.0};
  bit busy_state[HISTORY];

  // FLAGS HISTORY
  // The clk-side flags after each edge, for reads through the two-flop crossing.
  localparam int FLAG_HISTORY = 256;
  realtime flag_time[FLAG_HISTORY] = '{default: -1.0};
  logic [6:0] flag_value[FLAG_HISTORY];
  realtime clk_edge_time[FLAG_HISTORY] = '{default: -1.0};

  // FLAGS CLEAR
  // A FLAGS write raises the clear request at the pclk edge of its setup phase, and the clear
  // takes effect at the third clk edge after it, with the flags set at that edge.
  bit clear_tracking = 0;
  bit clear_pending = 0;
  realtime clear_setup_time = 0.0;
  int clear_edges = 0;
  logic [6:0] clear_pending_mask = '0;
  longint clear_edge = -1;

  // CLK EDGE

  always @(posedge clk) begin
    beat_t expected;
    bit cmd_fire, act_fire, wgt_fire, flushed;
    cmd_fire = cmd_valid && cmd_ready === 1'b1;
    act_fire = act_tvalid && act_tready === 1'b1;
    wgt_fire = wgt_tvalid && wgt_tready === 1'b1;

    if (model.now >= 2) begin
      if (cmd_ready !== model.cmd_ready())
        fail($sformatf("cmd_ready %b, expected %b (queue %0d, in reset %0d)", cmd_ready,
                       model.cmd_ready(), model.queue.size(), model.in_reset()));
      check_tready("act_tready", act_tready, ACT);
      check_tready("wgt_tready", wgt_tready, WGT);
      if (model.result(expected)) begin
        if (res_tvalid !== 1'b1)
          fail($sformatf("pass %0d beat %0d missing", expected.pass_index, expected.lane));
        else check_beat(expected);
        seen.push_back('{model.now, expected.pass_index, expected.lane, res_tdata, res_tuser,
                         res_tlast});
      end else if (res_tvalid !== 1'b0) begin
        fail($sformatf("res_tvalid %b where no beat is due (tuser %b)", res_tvalid, res_tuser));
      end
    end

    if (model.now >= 2 && rst_n && !model.sampled[0]) begin
      rst_rise_edge = model.now;
      first_cmd_edge = -1;
      first_act_edge = -1;
      first_wgt_edge = -1;
    end
    if (cmd_fire) begin
      cmd_edges.push_back(model.now);
      if (first_cmd_edge < 0) first_cmd_edge = model.now;
    end
    if (act_fire) begin
      act_accepted++;
      if (first_act_edge < 0) first_act_edge = model.now;
    end
    if (wgt_fire) begin
      wgt_accepted++;
      if (first_wgt_edge < 0) first_wgt_edge = model.now;
    end
    if (clear_pending && $realtime > clear_setup_time) begin
      clear_edges++;
      if (clear_edges == 3) begin
        model.clear_mask = clear_pending_mask;
        model.clear_due = 1;
        clear_pending = 0;
        clear_edge = model.now;
      end
    end
    clk_edge_time[model.now % FLAG_HISTORY] = $realtime;
    model.step(rst_n, cmd_fire, cmd_data, act_fire, act_tdata, act_tlast, act_tdest,
               wgt_fire, wgt_tdata, wgt_tlast, wgt_tdest);
    busy_time[model.now % HISTORY] = $realtime;
    busy_state[model.now % HISTORY] = model.busy();
    flag_time[model.now % FLAG_HISTORY] = $realtime;
    flag_value[model.now % FLAG_HISTORY] = model.flags;

    if (cmd_fire) void'(cmd_q.pop_front());
    if (act_fire) void'(act_q.pop_front());
    if (wgt_fire) void'(wgt_q.pop_front());
    flushed = flush_request;
    if (flush_request) begin
      cmd_q.delete();
      act_q.delete();
      wgt_q.delete();
      flush_request = 0;
    end
    drive_cmd(cmd_fire || flushed);
    drive_act(act_fire || flushed);
    drive_wgt(wgt_fire || flushed);
  end

  function automatic void check_tready(string name, logic ready, int port);
    if (model.in_reset()) begin
      if (ready !== 1'b0) fail($sformatf("%s %b while the clk domain is in reset", name, ready));
    end else if (model.fifo_count(port) < FIFO_DEPTH && ready !== 1'b1) begin
      fail($sformatf("%s %b with %0d FIFO entries", name, ready, model.fifo_count(port)));
    end
  endfunction

  function automatic void check_beat(beat_t expected);
    if (res_tuser !== expected.user || res_tlast !== expected.last)
      fail($sformatf("pass %0d beat %0d: tuser %b tlast %b, expected %b %b", expected.pass_index,
                     expected.lane, res_tuser, res_tlast, expected.user, expected.last));
    for (int tile = 0; tile < TILES; tile++)
      if (res_tdata[32*tile +: 32] !== expected.data[32*tile +: 32])
        fail($sformatf("pass %0d tile %0d lane %0d: %h, expected %h", expected.pass_index, tile,
                       expected.lane, res_tdata[32*tile +: 32], expected.data[32*tile +: 32]));
  endfunction

  function automatic logic [127:0] noise();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit hold_gap();
    return gap_percent > 0 && $urandom_range(99) < gap_percent;
  endfunction

  // A valid that was not accepted stays up with the same beat, unless the sources were flushed.
  function automatic void drive_act(bit free);
    if (act_tvalid && !free) return;
    if (act_q.size() != 0 && !hold_gap()) begin
      act_tvalid <= 1;
      act_tdata <= act_q[0].data;
      act_tlast <= act_q[0].last;
      act_tdest <= act_q[0].dest;
    end else begin
      act_tvalid <= 0;
      act_tdata <= noise();
      act_tlast <= 1'($urandom);
      act_tdest <= 1'($urandom);
    end
  endfunction

  function automatic void drive_wgt(bit free);
    if (wgt_tvalid && !free) return;
    if (wgt_q.size() != 0 && !hold_gap()) begin
      wgt_tvalid <= 1;
      wgt_tdata <= wgt_q[0].data;
      wgt_tlast <= wgt_q[0].last;
      wgt_tdest <= wgt_q[0].dest;
    end else begin
      wgt_tvalid <= 0;
      wgt_tdata <= noise();
      wgt_tlast <= 1'($urandom);
      wgt_tdest <= 1'($urandom);
    end
  endfunction

  function automatic void drive_cmd(bit free);
    if (cmd_valid && !free) return;
    if (cmd_q.size() != 0 && !hold_gap()) begin
      cmd_valid <= 1;
      cmd_data <= cmd_q[0];
    end else begin
      cmd_valid <= 0;
      cmd_data <= {$urandom, $urandom};
    end
  endfunction

  // PCLK EDGE

  bit psampled[2] = '{0, 0};
  longint pedge = 0;
  longint presetn_rise_pedge = -1;
  longint apb_complete_pedge = -1;
  realtime pclk_edge_time = -1.0;

  always @(posedge pclk) begin
    if (pedge >= 2 && !psampled[1]) begin
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready %b while the pclk domain is in reset", apb_pready));
    end
    if (clear_tracking && pedge >= 2 && psampled[1] && apb_psel && !apb_penable && apb_pwrite
        && apb_paddr[11:2] == FLAGS_ADDR[11:2]) begin
      clear_tracking = 0;
      clear_pending = 1;
      clear_setup_time = $realtime;
      clear_edges = 0;
      clear_pending_mask = apb_pwdata[6:0] & {7{apb_pstrb[0]}};
    end
    pclk_edge_time = $realtime;
    if (pedge >= 2 && presetn && !psampled[0]) presetn_rise_pedge = pedge;
    if (apb_psel && apb_penable && apb_pready === 1'b1) apb_complete_pedge = pedge;
    psampled[1] = psampled[0];
    psampled[0] = presetn;
    pedge <= pedge + 1;
  end

  // APB ACCESSES

  realtime apb_done_time = -1.0;
  realtime apb_complete_time = -1.0;
  int apb_waits;

  // The test process drives DUT inputs 1 ns after a pclk edge (a quarter period after a clk
  // edge for rst_n), never on the edge, because simulators differ in whether a process woken by
  // the edge updates inputs before the DUT's flops sample them. An access that follows at once
  // starts in the same time step as the previous one ends, so its setup phase is back to back.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output logic [31:0] rdata, output bit slverr);
    if ($realtime != apb_done_time) begin
      @(posedge pclk);
      #1;
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : $urandom;
    apb_pstrb = write ? strb : 4'h0;
    @(posedge pclk);
    #1 apb_penable = 1;
    apb_wait_ready(addr);
    rdata = apb_prdata;
    slverr = apb_pslverr;
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_done_time = $realtime;
  endtask

  task automatic apb_wait_ready(input logic [11:0] addr);
    apb_waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        apb_complete_time = $realtime;
        break;
      end
      apb_waits++;
      if (apb_waits == 400) begin
        fail($sformatf("APB access to %h never completed", addr));
        break;
      end
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit slverr;
    apb_access(0, addr, '0, '0, rdata, slverr);
    if (slverr !== 1'b0) fail($sformatf("read of %h: pslverr %b", addr, slverr));
    if (apb_waits != 0) fail($sformatf("read of %h took %0d wait states", addr, apb_waits));
    if (addr[11:2] == STATUS_ADDR[11:2]) check_busy(rdata[BUSY], apb_complete_time);
  endtask

  // A STATUS bit passes two pclk flops, so a read shows the clk domain as it was at least two
  // pclk periods before the read completes, and at most the 48 cycles that wait_stable allows.
  // BUSY must match the engine at some clk edge in that window.
  function automatic void check_busy(bit busy, realtime completed);
    bit found, matched;
    found = 0;
    matched = 0;
    for (int index = 0; index < HISTORY; index++)
      if (busy_time[index] >= 0 && busy_time[index] >= completed - 48 * period_ns && busy_time[index] <= completed - 2 * PCLK_NS) begin
        found = 1;
        if (busy_state[index] == busy) matched = 1;
      end
    if (!found) fail("no clk edge recorded for the BUSY crossing window");
    else if (!matched)
      fail($sformatf("STATUS.BUSY %b at %0t, but the engine was %s for the whole crossing window", busy,
                     completed, busy ? "idle" : "busy"));
  endfunction

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb = 4'hF);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1, addr, wdata, strb, rdata, slverr);
    if (slverr !== 1'b0) fail($sformatf("write of %h: pslverr %b", addr, slverr));
  endtask

  task automatic expect_slverr(input bit write, input logic [11:0] addr);
    logic [31:0] rdata;
    bit slverr;
    apb_access(write, addr, 32'hFFFF_FFFF, 4'hF, rdata, slverr);
    if (slverr !== 1'b1) fail($sformatf("%s of %h: pslverr %b, expected 1", write ? "write" : "read", addr, slverr));
    if (rdata !== 32'h0) fail($sformatf("%s of %h returned %h, expected 0", write ? "write" : "read", addr, rdata));
    if (apb_waits != 0) fail($sformatf("access to %h took %0d wait states", addr, apb_waits));
  endtask

  // clear flags and follow in the model
  task automatic clear_flags(input logic [31:0] mask, input logic [3:0] strb = 4'hF);
    clear_tracking = 1;
    apb_write(FLAGS_ADDR, mask, strb);
    if (clear_tracking || clear_pending) fail("FLAGS write completed before its clear reached the clk domain");
    clear_tracking = 0;
    clear_pending = 0;
    if (apb_waits > 40) fail($sformatf("FLAGS write took %0d wait states", apb_waits));
    if (apb_waits == 0 && strb[0] && mask[6:0] != 0) fail("FLAGS write did not wait for its clear");
  endtask

  // ENGINE HELPERS

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(input int limit = 20000);
    int count = 0;
    @(posedge clk);
    while (!(model.idle() && act_q.size() == 0 && wgt_q.size() == 0 && cmd_q.size() == 0
             && !act_tvalid && !wgt_tvalid && !cmd_valid)) begin
      @(posedge clk);
      count++;
      if (count == limit) begin
        fail($sformatf("engine not idle after %0d cycles (queue %0d, act %0d, wgt %0d)", limit,
                       model.queue.size(), act_q.size(), wgt_q.size()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  // Let the level status settle and cross into pclk before reading it.
  task automatic wait_stable(input int cycles = 48);
    logic [31:0] last;
    int same = 0;
    last = model.status();
    while (same < cycles) begin
      @(posedge clk);
      if (model.status() == last) same++;
      else begin
        same = 0;
        last = model.status();
      end
    end
  endtask

  // The head bank bits are not defined while the queue is empty.
  function automatic bit status_matches(logic [31:0] status);
    logic [31:0] expected;
    expected = model.status();
    if (expected[3:2] == 0) status[HEAD_WGT_BANK:HEAD_ACT_BANK] = '0;
    return status === expected;
  endfunction

  task automatic check_registers(input string where);
    logic [31:0] status, flags, expected;
    wait_stable();
    apb_read(STATUS_ADDR, status);
    apb_read(FLAGS_ADDR, flags);
    expected = model.status();
    if (!status_matches(status))
      fail($sformatf("%s: STATUS %h, expected %h", where, status, expected));
    if (flags !== {25'd0, model.flags})
      fail($sformatf("%s: FLAGS %h, expected %h%s", where, flags, model.flags,
                     flags[PASS_DONE] !== model.flags[PASS_DONE] ? ", PASS_DONE differs" : ""));
  endtask

  // The first synchronizer stage takes the flags at the pclk edge three before the read completes.
  function automatic logic [6:0] flags_sampled(realtime sampled);
    for (longint edge_index = model.now; edge_index > 0 && edge_index > model.now - FLAG_HISTORY; edge_index--)
      if (flag_time[edge_index % FLAG_HISTORY] >= 0 && flag_time[edge_index % FLAG_HISTORY] < sampled)
        return flag_value[edge_index % FLAG_HISTORY];
    return 'x;
  endfunction

  task automatic check_flags_read(input string where, output logic [31:0] value);
    logic [6:0] expected;
    apb_read(FLAGS_ADDR, value);
    expected = flags_sampled(apb_complete_time - 3 * PCLK_NS);
    if ($isunknown(expected)) fail($sformatf("%s: no clk edge recorded before the FLAGS sample", where));
    else if (value !== {25'd0, expected})
      fail($sformatf("%s: FLAGS %h at %0t, expected %h%s", where, value, apb_complete_time, expected,
                     value[PASS_DONE] !== expected[PASS_DONE] ? ", PASS_DONE differs" : ""));
  endtask

  function automatic logic [15:0] fp16_random(int low, int high);
    return {1'($urandom), 5'($urandom_range(high, low)), 10'($urandom)};
  endfunction

  function automatic logic [15:0] fp16_special();
    logic sign;
    sign = 1'($urandom);
    case ($urandom_range(5))
      0: return {sign, 15'h7C00};
      1: return {sign, 5'h1F, 10'($urandom_range(1023, 1))};
      2: return {sign, 5'h00, 10'($urandom_range(1023, 1))};
      3: return {sign, 15'h0000};
      4: return {sign, 15'h7BFF};
      default: return {sign, 15'h0400};
    endcase
  endfunction

  function automatic logic [15:0] element(int kind, logic [15:0] value);
    case (kind)
      INT_RANDOM: return 16'($urandom);
      INT_SMALL: return 16'(int'($urandom_range(200)) - 100);
      FP_MODERATE: return fp16_random(8, 22);
      FP_SPECIAL: return $urandom_range(99) == 0 ? fp16_special() : fp16_random(4, 26);
      default: return value;
    endcase
  endfunction

  // Weight bits above lane L-1 are ignored, so they carry noise.
  function automatic logic [127:0] make_word(int port, int kind, logic [15:0] value = '0);
    logic [127:0] word;
    word = noise();
    for (int index = 0; index < (port == ACT ? TILES : LANES); index++)
      word[16*index +: 16] = element(kind, value);
    return word;
  endfunction

  task automatic push_words(input int port, input bit bank, input logic [127:0] words[$]);
    foreach (words[index]) begin
      if (port == ACT) act_q.push_back('{words[index], index == words.size() - 1, bank});
      else wgt_q.push_back('{words[index], index == words.size() - 1, bank});
    end
  endtask

  function automatic void make_burst(output logic [127:0] words[$], input int port, input int count,
                                     input int kind, input logic [15:0] value = '0);
    words.delete();
    repeat (count) words.push_back(make_word(port, kind, value));
  endfunction

  task automatic load(input int port, input bit bank, input int count, input int kind,
                      input logic [15:0] value = '0);
    logic [127:0] words[$];
    make_burst(words, port, count, kind, value);
    push_words(port, bank, words);
  endtask

  task automatic issue(input logic [63:0] word);
    cmd_q.push_back(word);
  endtask

  // The stream sources share the engine's reset and restart with whole bursts.
  task automatic flush_sources();
    flush_request = 1;
    while (flush_request) @(posedge clk);
  endtask

  task automatic set_rst_n(input bit value);
    #(period_ns / 4.0) rst_n = value;
  endtask

  task automatic engine_reset(input int cycles = 20);
    @(posedge clk);
    set_rst_n(0);
    wait_cycles(3);
    flush_sources();
    wait_cycles(cycles);
    set_rst_n(1);
    wait_cycles(4);
  endtask

  function automatic int seen_index(int pass_index, int lane);
    foreach (seen[index])
      if (seen[index].pass_index == pass_index && seen[index].lane == lane) return index;
    return -1;
  endfunction

  function automatic logic [31:0] result_of(int pass_index, int lane, int tile);
    int index;
    index = seen_index(pass_index, lane);
    if (index < 0) return 'x;
    return seen[index].data[32*tile +: 32];
  endfunction

  // TESTS

  task automatic test_workload();
    int passes = 10;
    int length = 256;
    longint firsts[$];
    longint latency[$];
    logic [31:0] id;
    real rate;
    int first_pass;

    apb_read(ID_ADDR, id);
    if (id !== ID_VALUE) fail($sformatf("ID %h, expected %h", id, ID_VALUE));
    $display("FIGURE lanes %0d", id[15:8]);

    first_pass = model.passes;
    for (int index = 0; index < passes; index++) begin
      bit mode = index < passes / 2;
      load(ACT, index % 2, length, mode ? FP_MODERATE : INT_RANDOM);
      load(WGT, index % 2, length, mode ? FP_MODERATE : INT_RANDOM);
      issue(encode(length, mode, 1, index % 2, index % 2, 1, 1));
    end
    wait_idle();
    foreach (seen[index])
      if (seen[index].pass_index >= first_pass && seen[index].lane == 0) firsts.push_back(seen[index].at);
    if (firsts.size() != passes) begin
      fail($sformatf("%0d of %0d passes returned results", firsts.size(), passes));
    end else begin
      rate = 8.0 * LANES * (passes - 1) * length / real'(firsts[passes - 1] - firsts[0]);
      $display("FIGURE macs_per_cycle %0.2f", rate);
      if (firsts[passes - 1] - firsts[0] != (passes - 1) * length)
        fail($sformatf("ping-pong passes took %0d cycles, expected %0d", firsts[passes - 1] - firsts[0],
                       (passes - 1) * length));
    end
    check_registers("after ping-pong");

    // latency on an idle engine with both banks loaded
    for (int bank = 0; bank < 2; bank++) begin
      load(ACT, bank, 256, FP_MODERATE);
      load(WGT, bank, 256, FP_MODERATE);
    end
    wait_idle();
    for (int index = 0; index < 4; index++) begin
      int pass_length = index < 2 ? 256 : LANES;
      bit mode = index % 2;
      int pass_index = model.passes;
      longint accept, driven;
      issue(encode(pass_length, mode, 1, index % 2, index % 2));
      wait_idle();
      accept = cmd_edges[cmd_edges.size() - 1];
      if (seen_index(pass_index, 0) < 0) begin
        fail("latency pass returned no result");
        continue;
      end
      driven = seen[seen_index(pass_index, 0)].at - 1;
      latency.push_back(driven - (accept + pass_length) - 7);
      $display("latency: %s K=%0d accepted at edge %0d, beat 0 driven from edge %0d, %0d cycles",
               mode ? "FP16" : "INT16", pass_length, accept, driven, latency[index]);
    end
    foreach (latency[index])
      if (latency[index] != latency[0]) fail("latency differs between modes or passes");
    if (latency.size() != 0) $display("FIGURE latency_cycles %0d", latency[0]);
    check_registers("after latency passes");
  endtask

  task automatic fp16_directed();
    logic [127:0] act_words[$], wgt_words[$];
    logic [15:0] act_table[2][TILES] = '{
      '{16'h7BFF, 16'hFBFF, 16'h7BFF, 16'h7BFF, 16'h3C00, 16'h3C01, 16'h1400, 16'h3C00},
      '{16'h7BFF, 16'hFBFF, 16'h4C00, 16'h4BC0, 16'h1000, 16'h1000, 16'h1400, 16'hBC00}};
    logic [15:0] wgt_table[LANES];
    logic [15:0] lane_weights[7] = '{16'h3C00, 16'hBC00, 16'h2800, 16'h2400, 16'h3800, 16'h4200, 16'h3C00};

    // NaN, infinity and subnormal inputs
    make_burst(act_words, ACT, 8, FP_MODERATE);
    make_burst(wgt_words, WGT, 8, FP_MODERATE);
    act_words[2][15:0] = 16'h7C00;
    act_words[5][31:16] = 16'h7E01;
    act_words[3][47:32] = 16'h0155;
    act_words[4][63:48] = 16'hFC00;
    foreach (act_words[step]) act_words[step][79:64] = 16'h83FF;
    wgt_words[7][16*(LANES-1) +: 16] = 16'h7C00;
    wgt_words[1][16*(LANES-2) +: 16] = 16'h0200;
    push_words(ACT, 0, act_words);
    push_words(WGT, 0, wgt_words);
    issue(encode(8, 1, 1, 0, 0, 1, 1));

    // saturation, ties and flushing at K = 2
    act_words.delete();
    wgt_words.delete();
    for (int step = 0; step < 2; step++) begin
      logic [127:0] word;
      word = '0;
      for (int tile = 0; tile < TILES; tile++) word[16*tile +: 16] = act_table[step][tile];
      act_words.push_back(word);
      word = noise();
      for (int lane = 0; lane < LANES; lane++) word[16*lane +: 16] = lane_weights[lane];
      wgt_words.push_back(word);
    end
    push_words(ACT, 1, act_words);
    push_words(WGT, 1, wgt_words);
    issue(encode(2, 1, 1, 1, 1, 1, 1));

    // accumulator saturation both ways
    load(ACT, 0, 256, CONST, 16'h7BFF);
    make_burst(wgt_words, WGT, 256, CONST, 16'h7BFF);
    foreach (wgt_words[step])
      for (int lane = LANES / 2; lane < LANES; lane++) wgt_words[step][16*lane +: 16] = 16'hFBFF;
    push_words(WGT, 0, wgt_words);
    issue(encode(256, 1, 1, 0, 0));
    wait_idle();
    if (!model.flags[ACC_SATURATED] || !model.flags[RESULT_SATURATED] || !model.flags[NAN_INPUT])
      fail($sformatf("directed FP16 cases missed a flag in the model (%b)", model.flags));
    check_registers("FP16 directed");
    clear_flags(32'h3F);
    check_registers("FP16 flags cleared");
    issue(encode(128, 1, 0, 0, 0, 1, 1));
    wait_idle();
    fp16_ties();
  endtask

  // Each tile sums 1 + 2f/1024 and 2^-11, exactly half an ulp, scaled by 2^(j-3) in lane j.
  // Even significands stay put and odd ones round up, in every tile.
  task automatic fp16_ties();
    logic [127:0] act_words[$], wgt_words[$];
    logic [127:0] word;
    logic [15:0] expected;
    int first;
    for (int bank = 0; bank < 2; bank++) begin
      act_words.delete();
      word = '0;
      for (int tile = 0; tile < TILES; tile++) word[16*tile +: 16] = {1'(tile), 5'd15, 10'(2 * tile + bank)};
      act_words.push_back(word);
      for (int tile = 0; tile < TILES; tile++) word[16*tile +: 16] = {1'(tile), 5'd4, 10'd0};
      act_words.push_back(word);
      push_words(ACT, bank, act_words);
    end
    word = noise();
    for (int lane = 0; lane < LANES; lane++) word[16*lane +: 16] = {1'b0, 5'(12 + lane), 10'd0};
    wgt_words = '{word, word};
    push_words(WGT, 0, wgt_words);
    first = model.passes;
    issue(encode(2, 1, 1, 0, 0, 1, 0));
    issue(encode(2, 1, 1, 1, 0, 1, 1));
    wait_idle();
    for (int bank = 0; bank < 2; bank++)
      for (int tile = 0; tile < TILES; tile++)
        for (int lane = 0; lane < LANES; lane++) begin
          expected = {1'(tile), 5'(12 + lane), 10'(2 * tile + 2 * bank)};
          if (result_of(first + bank, lane, tile) !== {16'h0000, expected})
            fail($sformatf("tie in tile %0d lane %0d: %h, expected %h", tile, lane,
                           result_of(first + bank, lane, tile), expected));
        end
  endtask

  task automatic random_passes(input int count, input int kind_act, input int kind_wgt,
                               input int mode_choice, input int max_length);
    bit act_loaded[2] = '{0, 0};
    bit wgt_loaded[2] = '{0, 0};
    for (int index = 0; index < count; index++) begin
      int length = $urandom_range(max_length, 1);
      bit mode = mode_choice < 2 ? 1'(mode_choice) : 1'($urandom);
      bit act_bank = 1'($urandom);
      bit wgt_bank = 1'($urandom);
      bit act_release = $urandom_range(2) == 0;
      bit wgt_release = $urandom_range(2) == 0;
      int burst_length;
      if (!act_loaded[act_bank]) begin
        burst_length = $urandom_range(7) == 0 ? $urandom_range(length, 1) : length;
        load(ACT, act_bank, burst_length, kind_act);
      end
      if (!wgt_loaded[wgt_bank]) begin
        burst_length = $urandom_range(7) == 0 ? $urandom_range(length, 1) : length;
        load(WGT, wgt_bank, burst_length, kind_wgt);
      end
      act_loaded[act_bank] = !act_release;
      wgt_loaded[wgt_bank] = !wgt_release;
      issue(encode(length, mode, $urandom_range(3) == 0, act_bank, wgt_bank, act_release, wgt_release)
            | {$urandom, $urandom} << 14);
    end
    wait_idle();
    for (int bank = 0; bank < 2; bank++) begin
      if (act_loaded[bank] || wgt_loaded[bank]) begin
        if (!act_loaded[bank]) load(ACT, bank, 1, kind_act);
        if (!wgt_loaded[bank]) load(WGT, bank, 1, kind_wgt);
        issue(encode(1, 0, 1, bank, bank, 1, 1));
      end
    end
    wait_idle();
  endtask

  task automatic test_fp16();
    fp16_directed();
    random_passes(16, FP_SPECIAL, FP_SPECIAL, 1, 64);
    check_registers("random FP16");
    clear_flags(32'h3F);
  endtask

  task automatic test_int16();
    logic [127:0] act_words[$], wgt_words[$];
    logic [15:0] weights[6] = '{16'h8000, 16'h7FFF, 16'h0001, 16'hFFFF, 16'h4000, 16'h8001};

    // extremes at K = 3, then exactly -2^31 at K = 4
    make_burst(act_words, ACT, 4, CONST, 16'h8000);
    foreach (act_words[step]) act_words[step][127:64] = {4{16'h7FFF}};
    make_burst(wgt_words, WGT, 4, CONST, 16'h0000);
    foreach (wgt_words[step])
      for (int lane = 0; lane < LANES; lane++) wgt_words[step][16*lane +: 16] = weights[lane % 6];
    push_words(ACT, 0, act_words);
    push_words(WGT, 0, wgt_words);
    issue(encode(3, 0, 1, 0, 0));
    issue(encode(4, 0, 1, 0, 0));
    issue(encode(1, 0, 0, 0, 0, 1, 1));
    wait_idle();
    if (result_of(model.passes - 3, 0, 0) !== 32'h7FFF_FFFF) fail("-32768 x -32768 x 3 did not saturate");
    if (result_of(model.passes - 3, 1, 0) !== 32'h8000_0000) fail("-32768 x 32767 x 3 did not saturate");
    if (result_of(model.passes - 2, 4, 0) !== 32'h8000_0000) fail("-32768 x 16384 x 4 is not -2^31");
    if (!model.flags[RESULT_SATURATED]) fail("INT32 saturation not flagged in the model");
    check_registers("INT16 directed");
    clear_flags(32'h3F);

    // chained random passes reach both INT32 limits
    random_passes(12, INT_RANDOM, INT_RANDOM, 0, 64);
    random_passes(6, INT_SMALL, INT_RANDOM, 0, 32);
    check_registers("random INT16");
    clear_flags(32'h3F);
    $display("note: INT16 accumulator saturation needs more than 2^48 steps and is not run");
  endtask

  task automatic test_short_passes();
    int lengths[12] = '{256, 1, 6, 1, 5, 1, 8, 3, 1, LANES - 1, LANES, 256};
    for (int bank = 0; bank < 2; bank++) begin
      load(ACT, bank, 256, bank ? INT_RANDOM : FP_MODERATE);
      load(WGT, bank, 256, bank ? INT_RANDOM : FP_MODERATE);
    end
    wait_idle();
    foreach (lengths[index]) issue(encode(lengths[index], index % 4 < 2, index % 3 != 2, 0, 0));
    wait_idle();
    foreach (lengths[index]) issue(encode(lengths[index], 0, index % 2, 1, 1));
    wait_idle();
    if (seen.size() != 24 * LANES) fail($sformatf("%0d beats seen, expected %0d", seen.size(), 24 * LANES));
    check_registers("short passes");
  endtask

  task automatic test_chaining();
    logic [127:0] act_words[$];
    int first;
    make_burst(act_words, ACT, 4, CONST, 16'h3C00);
    act_words[1][15:0] = 16'h7C00;
    act_words[2][31:16] = 16'h7E00;
    push_words(ACT, 0, act_words);
    load(WGT, 0, 4, CONST, 16'h3C00);
    load(ACT, 1, 4, CONST, 16'h3C00);
    first = model.passes;
    issue(encode(4, 1, 1, 0, 0));                 // NaN in tiles 0 and 1
    issue(encode(4, 1, 0, 1, 0));                 // chained, finite
    issue(encode(4, 0, 0, 1, 0));                 // INT16 without clear
    issue(encode(4, 0, 0, 1, 0));                 // continues the sum
    issue(encode(4, 1, 0, 1, 0));                 // FP16 without clear
    issue(encode(4, 1, 0, 1, 0, 1, 1));
    wait_idle();
    if (result_of(first + 1, 0, 0) !== 32'h7E00 || result_of(first + 1, 0, 1) !== 32'h7E00)
      fail("chained pass after a NaN input is not 0x7E00");
    if (result_of(first + 1, 0, 2) !== 32'h4800) fail("chained finite pass is not 8.0");
    if (result_of(first + 2, 0, 0) !== 32'h3C00 * 32'h3C00 * 4) fail("mode change did not start from zero");
    if (result_of(first + 3, 0, 0) !== 32'h3C00 * 32'h3C00 * 8) fail("INT16 chained pass did not continue");
    if (result_of(first + 4, 0, 0) !== 32'h4400) fail("FP16 after INT16 did not start from zero");
    if (result_of(first + 5, 0, 0) !== 32'h4800) fail("FP16 chained pass is not 8.0");
    check_registers("chaining");
    clear_flags(32'h3F);
  endtask

  // DR-3: passes around a reload, with the command before or after the burst's first beat
  task automatic reload_order(input bit command_first, input bit release_first,
                              input logic [127:0] old_words[$], input logic [127:0] new_words[$],
                              input logic [127:0] wgt_words[$], output logic [255:0] results[$]);
    int first;
    engine_reset();
    push_words(ACT, 0, old_words);
    push_words(WGT, 0, wgt_words);
    wait_idle();
    first = model.passes;
    issue(encode(16, 1, 1, 0, 0, release_first, 0));
    if (command_first) begin
      issue(encode(16, 1, 1, 0, 0, !release_first, 0));
      wait_cycles(30);
      push_words(ACT, 0, new_words);
    end else begin
      longint accepted = act_accepted;
      push_words(ACT, 0, new_words);
      while (act_accepted == accepted) @(posedge clk);
      wait_cycles(3);
      issue(encode(16, 1, 1, 0, 0, !release_first, 0));
    end
    issue(encode(16, 1, 1, 0, 0, 1, 1));
    wait_idle();
    results.delete();
    foreach (seen[index]) if (seen[index].pass_index >= first) results.push_back(seen[index].data);
  endtask

  // Two bursts wait in a full FIFO behind a loaded bank 1, then drain while the port keeps
  // pushing. The lengths place TLAST at each slot, and a 257-beat burst sends its dropped
  // TLAST beat through the shifting entries.
  task automatic waiting_bursts(input int first_length, input int second_length);
    int held;
    load(ACT, 1, 2, INT_SMALL);
    load(WGT, 1, 2, INT_SMALL);
    wait_idle();
    load(ACT, 1, first_length, INT_SMALL);
    load(WGT, 1, first_length, INT_SMALL);
    load(ACT, 0, second_length, INT_SMALL);
    load(WGT, 0, second_length, INT_SMALL);
    wait_cycles(20);
    held = first_length + second_length - FIFO_DEPTH;
    if (act_q.size() != held || wgt_q.size() != held)
      fail($sformatf("%0d and %0d beats held at the ports, expected %0d", act_q.size(), wgt_q.size(), held));
    issue(encode(2, 0, 1, 1, 1, 1, 1));
    issue(encode(first_length > DEPTH ? DEPTH : first_length, 0, 1, 1, 1, 1, 1));
    issue(encode(second_length, 0, 1, 0, 0, 1, 1));
    wait_idle();
    check_registers($sformatf("bursts of %0d and %0d beats after a full FIFO", first_length, second_length));
    clear_flags(32'h3F);
  endtask

  task automatic test_buffers();
    logic [127:0] old_words[$], new_words[$], wgt_words[$];
    logic [255:0] command_first[$], burst_first[$];
    int first;

    make_burst(old_words, ACT, 16, FP_MODERATE);
    make_burst(new_words, ACT, 16, FP_MODERATE);
    make_burst(wgt_words, WGT, 16, FP_MODERATE);
    for (int release_first = 0; release_first < 2; release_first++) begin
      reload_order(1, release_first, old_words, new_words, wgt_words, command_first);
      reload_order(0, release_first, old_words, new_words, wgt_words, burst_first);
      if (command_first.size() != 3 * LANES || burst_first.size() != 3 * LANES) fail("reload passes returned too few beats");
      else foreach (command_first[index]) if (command_first[index] !== burst_first[index])
        fail($sformatf("reload with release %0d: results depend on the order of command and burst",
                       release_first));
    end

    // one-beat bursts and K = 1 in every bank
    for (int bank = 0; bank < 2; bank++) begin
      load(ACT, bank, 1, INT_RANDOM);
      load(WGT, bank, 1, INT_RANDOM);
      issue(encode(1, 0, 1, bank, bank, 1, 0));
      load(ACT, bank, 1, FP_MODERATE);
      issue(encode(1, 1, 1, bank, bank, 1, 1));
    end
    wait_idle();

    // 2.0 written over 1.0
    load(ACT, 1, 8, CONST, 16'h3C00);
    load(WGT, 1, 8, CONST, 16'h3C00);
    first = model.passes;
    issue(encode(8, 1, 1, 1, 1, 1, 0));
    load(ACT, 1, 8, CONST, 16'h4000);
    issue(encode(8, 1, 1, 1, 1, 1, 1));
    wait_idle();
    if (result_of(first, 0, 0) !== 32'h4800 || result_of(first + 1, 0, 0) !== 32'h4C00)
      fail("reloaded bank did not read 2.0 over 1.0");

    // release against reuse, and a burst waiting in a full FIFO
    load(ACT, 0, 32, INT_SMALL);
    load(WGT, 0, 32, INT_SMALL);
    issue(encode(32, 0, 1, 0, 0));
    issue(encode(32, 0, 0, 0, 0, 1, 0));
    issue(encode(32, 0, 1, 0, 0, 1, 1));
    load(WGT, 1, 8, INT_SMALL);
    wait_cycles(200);
    check_registers("pass waits for a released bank");
    load(ACT, 0, 32, INT_SMALL);
    load(ACT, 1, 8, INT_SMALL);
    load(ACT, 1, 8, INT_SMALL);
    wait_cycles(100);
    if (act_q.size() != 8 - FIFO_DEPTH)
      fail($sformatf("%0d beats held at the port, expected %0d", act_q.size(), 8 - FIFO_DEPTH));
    check_registers("burst waits for a loaded bank");
    issue(encode(8, 0, 1, 1, 1, 1, 0));
    issue(encode(8, 0, 1, 1, 1, 1, 1));
    wait_idle();

    // pops and pushes that meet in a full FIFO
    waiting_bursts(1, 4);
    waiting_bursts(2, 2);
    waiting_bursts(3, 1);
    waiting_bursts(3, 2);
    waiting_bursts(4, 1);
    waiting_bursts(4, 4);
    waiting_bursts(DEPTH + 1, 3);
    gap_percent = 30;
    waiting_bursts(DEPTH + 1, 5);
    gap_percent = 0;

    // full command queue
    for (int index = 0; index < 4; index++) issue(encode(4, index % 2, 1, 0, 1, index == 3, index == 3));
    wait_cycles(60);
    if (cmd_q.size() != 2) fail($sformatf("%0d commands held at the port, expected 2", cmd_q.size()));
    check_registers("command queue full");
    load(ACT, 0, 4, INT_SMALL);
    load(WGT, 1, 4, INT_SMALL);
    wait_idle();
    check_registers("buffers");
  endtask

  task automatic test_reset_engine();
    logic [31:0] status;
    int first, cut_pass;
    longint cut_step;
    bit seen_reset;

    // reset while idle, then a pass without clear
    load(ACT, 0, 4, CONST, 16'd2);
    load(WGT, 0, 4, CONST, 16'd2);
    first = model.passes;
    issue(encode(4, 0, 1, 0, 0));
    wait_idle();
    engine_reset();
    load(ACT, 0, 4, CONST, 16'd2);
    load(WGT, 0, 4, CONST, 16'd2);
    issue(encode(4, 0, 0, 0, 0, 1, 1));
    wait_idle();
    if (result_of(first + 1, 0, 0) !== 32'd16) fail("pass without clear after reset did not start from zero");

    // reset in mid-burst and mid-packet
    load(ACT, 0, 20, INT_RANDOM);
    load(WGT, 0, 20, INT_RANDOM);
    cut_pass = model.passes;
    issue(encode(20, 0, 1, 0, 0));
    load(ACT, 1, 256, INT_RANDOM);
    load(WGT, 1, 256, INT_RANDOM);
    while (seen_index(cut_pass, 1) < 0) @(posedge clk);
    set_rst_n(0);
    wait_cycles(3);
    flush_sources();
    load(ACT, 0, 8, INT_RANDOM);
    load(WGT, 0, 8, INT_RANDOM);
    issue(encode(8, 0, 0, 0, 0, 1, 1));
    seen_reset = 0;
    for (int poll = 0; poll < 6 && !seen_reset; poll++) begin
      apb_read(STATUS_ADDR, status);
      seen_reset = status[ENGINE_RESET];
    end
    if (!seen_reset) fail("STATUS.ENGINE_RESET not seen during rst_n");
    clear_flags(32'h3F);
    @(posedge clk);
    set_rst_n(1);
    wait_idle();
    if (seen_index(cut_pass, LANES - 1) >= 0) fail("cut pass showed its last beat");
    if (first_cmd_edge != rst_rise_edge + 2 || first_act_edge != rst_rise_edge + 2
        || first_wgt_edge != rst_rise_edge + 2)
      fail($sformatf("first transfers after reset at edges %0d %0d %0d, expected %0d", first_cmd_edge,
                     first_act_edge, first_wgt_edge, rst_rise_edge + 2));
    check_registers("after reset in mid-traffic");

    // one-cycle rst_n pulses from the shadow copy to the last beat of a saturating packet
    for (int offset = 8; offset <= LANES + 16; offset++) begin
      load(ACT, 0, LANES, CONST, 16'h8000);
      load(WGT, 0, LANES, CONST, 16'h8000);
      cut_pass = model.passes;
      issue(encode(LANES, 0, 1, 0, 0, 1, 1));
      while (model.passes == cut_pass) @(posedge clk);
      cut_step = model.last_step;
      while (model.now < cut_step + offset) @(posedge clk);
      set_rst_n(0);
      @(posedge clk);
      set_rst_n(1);
      wait_idle();
      if (seen_index(cut_pass, LANES - 1) >= 0 && offset < LANES + 14)
        fail($sformatf("pass cut at edge %0d + %0d showed its last beat", cut_step, offset));
      check_registers($sformatf("after a one-cycle reset at the last step + %0d", offset));
    end

    // reset while a long pass issues steps and the queue is full
    load(ACT, 0, 256, FP_MODERATE);
    load(WGT, 0, 256, FP_MODERATE);
    issue(encode(256, 1, 1, 0, 0));
    issue(encode(256, 1, 0, 0, 0));
    issue(encode(256, 1, 0, 0, 0));
    wait_cycles(400);
    engine_reset(7);
    wait_cycles(300);
    load(ACT, 1, 3, FP_MODERATE);
    load(WGT, 1, 3, FP_MODERATE);
    issue(encode(3, 1, 0, 1, 1, 1, 1));
    wait_idle();
    check_registers("after reset in mid-pass");
  endtask

  // a read whose setup phase is sampled on the edge after presetn is sampled high, or with it
  task automatic presetn_pulse(input logic [11:0] addr, input bit with_psel, output logic [31:0] rdata);
    bit slverr;
    @(posedge pclk);
    #1 presetn = 0;
    repeat (6) @(posedge pclk);
    #1;
    if (with_psel) begin
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_paddr = addr;
      apb_pstrb = 0;
      presetn = 1;
      @(posedge pclk);
      #1 apb_penable = 1;
      apb_wait_ready(addr);
      rdata = apb_prdata;
      slverr = apb_pslverr;
      #1;
      apb_psel = 0;
      apb_penable = 0;
      apb_done_time = $realtime;
    end else begin
      presetn = 1;
      @(posedge pclk);
      #1 apb_done_time = $realtime;
      apb_access(0, addr, '0, '0, rdata, slverr);
    end
    $display("read of %h after presetn: %h, completed at pclk edge m+%0d", addr, rdata,
             apb_complete_pedge - presetn_rise_pedge);
    if (slverr !== 1'b0 || apb_waits >= 400) fail("read after presetn failed");
    if (apb_complete_pedge < presetn_rise_pedge + 2)
      fail($sformatf("APB access completed at pclk edge %0d, reset ends at %0d", apb_complete_pedge,
                     presetn_rise_pedge + 2));
  endtask

  // Whether the cut clear took effect is not defined, so the flags are returned for the caller.
  task automatic presetn_during_clear(output logic [31:0] flags);
    @(posedge pclk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = FLAGS_ADDR;
    apb_pwdata = 32'h1;
    apb_pstrb = 4'h1;
    @(posedge pclk);
    #1 apb_penable = 1;
    @(posedge pclk);
    if (apb_pready !== 1'b0) fail("FLAGS write completed in its first access cycle");
    #1 presetn = 0;
    repeat (4) @(posedge pclk);
    #1 presetn = 1;
    apb_wait_ready(FLAGS_ADDR);
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_done_time = $realtime;
    if (apb_complete_pedge < presetn_rise_pedge + 2)
      fail($sformatf("FLAGS write completed at pclk edge %0d, reset ends at %0d", apb_complete_pedge,
                     presetn_rise_pedge + 2));
    model.flags[NAN_INPUT] = 0;
    apb_read(FLAGS_ADDR, flags);
    $display("FLAGS after presetn during its clear: %h", flags);
  endtask

  task automatic set_nan_flag();
    load(ACT, 1, 2, CONST, 16'h7C00);
    load(WGT, 1, 2, CONST, 16'h3C00);
    issue(encode(2, 1, 1, 1, 1, 1, 1));
    wait_idle();
  endtask

  task automatic test_reset_apb();
    logic [31:0] value;
    load(ACT, 0, 1, INT_SMALL);
    for (int clears = 1; clears <= 2; clears++) begin
      set_nan_flag();
      repeat (clears) clear_flags(32'h1);
      set_nan_flag();
      wait_stable();
      presetn_pulse(FLAGS_ADDR, 0, value);
      if (value !== {25'd0, model.flags})
        fail($sformatf("first FLAGS read after presetn (%0d clears): %h, expected %h", clears, value, model.flags));
      presetn_pulse(STATUS_ADDR, 0, value);
      if (!status_matches(value))
        fail($sformatf("first STATUS read after presetn: %h, expected %h", value, model.status()));
      check_registers("after presetn");
    end

    // presetn in the middle of a FLAGS write, which completes after the reset ends
    set_nan_flag();
    wait_stable();
    presetn_during_clear(value);
    if (value[NAN_INPUT]) model.flags[NAN_INPUT] = 1;
    check_registers("after presetn during a FLAGS write");
    clear_flags(32'h3F);

    // presetn rises with PSEL, while passes run
    load(WGT, 0, 1, INT_SMALL);
    issue(encode(1, 0, 1, 0, 0, 1, 1));
    for (int index = 0; index < 6; index++) begin
      load(ACT, index % 2, 64, FP_MODERATE);
      load(WGT, index % 2, 64, FP_MODERATE);
      issue(encode(64, 1, 1, index % 2, index % 2, 1, 1));
    end
    wait_cycles(50);
    presetn_pulse(ID_ADDR, 1, value);
    if (value !== ID_VALUE) fail($sformatf("ID read with presetn rising: %h", value));
    presetn_pulse(FLAGS_ADDR, 1, value);
    wait_idle();
    check_registers("presetn during passes");
    clear_flags(32'h3F);
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [11:0] unmapped[6] = '{12'h00C, 12'h010, 12'h100, 12'h800, 12'hFF8, 12'hFFC};
    int first;

    apb_read(ID_ADDR, value);
    if (value !== ID_VALUE) fail($sformatf("ID %h, expected %h", value, ID_VALUE));
    for (int offset = 1; offset < 4; offset++) begin
      apb_read(ID_ADDR | offset, value);
      if (value !== ID_VALUE) fail($sformatf("ID at offset %0d reads %h", offset, value));
    end
    check_registers("idle");
    foreach (unmapped[index]) begin
      expect_slverr(0, unmapped[index]);
      expect_slverr(1, unmapped[index]);
    end
    expect_slverr(1, ID_ADDR);
    expect_slverr(1, STATUS_ADDR | 12'h3);
    apb_read(ID_ADDR, value);
    if (value !== ID_VALUE) fail("write to ID changed it");

    // set four flags
    load(ACT, 0, 257, CONST, 16'h8000);
    load(WGT, 0, 3, CONST, 16'h8000);
    issue(encode(4, 0, 1, 0, 0, 1, 1));
    set_nan_flag();
    check_registers("flags set");
    if (model.flags != 7'b1101101) fail($sformatf("flags in the model %b", model.flags));

    // byte strobes, then back-to-back clears
    clear_flags(32'hFFFF_FFFF, 4'b1110);
    check_registers("FLAGS write without byte 0");
    clear_flags(32'h0000_0001, 4'b0001);
    $display("FLAGS write took %0d wait states", apb_waits);
    apb_read(FLAGS_ADDR | 12'h2, value);
    if (value !== {25'd0, model.flags}) fail($sformatf("FLAGS after a clear: %h", value));
    clear_flags(32'h0000_0020);
    clear_flags(32'h0000_0004);
    apb_read(FLAGS_ADDR, value);
    if (value !== {25'd0, model.flags}) fail($sformatf("FLAGS after back-to-back clears: %h, expected %h",
                                                       value, model.flags));
    check_registers("after clears");

    // a clear while NaN inputs arrive in every cycle
    load(ACT, 0, 256, CONST, 16'h7C00);
    load(WGT, 0, 256, CONST, 16'h3C00);
    first = model.passes;
    issue(encode(256, 1, 1, 0, 0, 1, 1));
    while (model.passes == first) @(posedge clk);
    wait_cycles(60);
    apb_write(FLAGS_ADDR, 32'h1);
    apb_read(FLAGS_ADDR, value);
    if (model.last_step - model.now < 20) fail("pass ended before the clear completed");
    if (value[NAN_INPUT] !== 1'b1) fail("NaN flag set during its clear was lost");
    wait_idle();
    check_registers("after a clear during NaN inputs");
    clear_flags(32'h3F);

    // BUSY read at points through the drain of a pass
    load(ACT, 0, 64, INT_SMALL);
    load(WGT, 0, 64, INT_SMALL);
    for (int offset = 6; offset <= 30; offset += 2) begin
      longint last_step;
      first = model.passes;
      issue(encode(64, 0, 1, 0, 0, offset == 30, offset == 30));
      while (model.passes == first) @(posedge clk);
      last_step = model.last_step;
      while (model.now < last_step + offset) @(posedge clk);
      apb_read(STATUS_ADDR, value);
      wait_idle();
    end
    check_registers("apb");
  endtask

  task automatic test_errors();
    logic [127:0] words[$];
    logic [31:0] status;

    // long bursts
    make_burst(words, ACT, 300, INT_SMALL);
    push_words(ACT, 0, words);
    load(WGT, 1, 257, INT_SMALL);
    issue(encode(256, 0, 1, 0, 1, 1, 1));
    wait_idle();
    if (model.flags != 7'b1011000) fail($sformatf("long bursts: model flags %b", model.flags));
    check_registers("long bursts");
    clear_flags(32'h3F);

    // pass longer than its bursts
    load(ACT, 1, 10, INT_SMALL);
    load(WGT, 0, 256, INT_SMALL);
    issue(encode(30, 0, 1, 1, 0, 0, 1));
    load(WGT, 1, 5, INT_SMALL);
    issue(encode(12, 0, 1, 1, 1, 1, 1) | 64'hFFFF_FFFF_FFFF_C000);
    wait_idle();
    if (model.flags != 7'b1100000) fail($sformatf("long pass: model flags %b", model.flags));
    check_registers("long pass");
    clear_flags(32'h3F);

    // status of a waiting head pass
    issue(encode(4, 0, 1, 1, 0, 1, 0));
    wait_cycles(20);
    check_registers("head waits for both banks");
    load(ACT, 1, 4, INT_SMALL);
    wait_cycles(20);
    check_registers("head waits for its weight bank");
    issue(encode(4, 0, 1, 0, 1, 1, 1));
    load(WGT, 0, 4, INT_SMALL);
    wait_cycles(20);
    check_registers("next head waits for both banks");
    load(WGT, 1, 4, INT_SMALL);
    wait_cycles(20);
    check_registers("next head waits for its activation bank");
    load(ACT, 0, 4, INT_SMALL);
    wait_idle();
    check_registers("waiting passes done");

    // DR-9: a burst out of pass order blocks the weight port until reset
    load(ACT, 0, 4, INT_SMALL);
    load(ACT, 1, 4, INT_SMALL);
    issue(encode(4, 0, 1, 0, 0));
    wait_idle();
    load(WGT, 0, 4, INT_SMALL);
    load(WGT, 1, 4, INT_SMALL);
    issue(encode(4, 0, 1, 1, 1));
    wait_cycles(100);
    apb_read(STATUS_ADDR, status);
    if (!status[WAIT_WGT] || status[WAIT_ACT] || !status[HEAD_WGT_BANK] || !status[HEAD_ACT_BANK])
      fail($sformatf("STATUS %h while the head waits for weight bank 1", status));
    check_registers("burst out of order");
    engine_reset();
    check_registers("after recovery");
  endtask

  task automatic test_random();
    gap_percent = 20;
    random_passes(30, FP_SPECIAL, FP_SPECIAL, 2, 48);
    random_passes(6, INT_RANDOM, INT_RANDOM, 2, 256);
    random_passes(20, FP_MODERATE, INT_RANDOM, 2, 12);
    check_registers("random");
    gap_percent = 0;
  endtask

  // Commands wait at the head for empty banks, so the queue holds still at each count.
  task automatic check_queue_count(input int count, input string where);
    logic [31:0] status;
    wait_stable();
    if (model.queue.size() != count)
      fail($sformatf("%s: %0d commands in the model, expected %0d", where, model.queue.size(), count));
    apb_read(STATUS_ADDR, status);
    if (status[3:2] !== 2'(count))
      fail($sformatf("%s: STATUS.QUEUE_COUNT %b, expected %b", where, status[3:2], 2'(count)));
    if (!status_matches(status))
      fail($sformatf("%s: STATUS %h, expected %h", where, status, model.status()));
  endtask

  // ID version 3, and QUEUE_COUNT at each count from an empty engine.
  task automatic test_revision();
    logic [31:0] id;
    logic [31:0] status;
    bit          seen_one;

    engine_reset();
    apb_read(ID_ADDR, id);
    if (id[7:0] !== 8'h03) fail($sformatf("ID version %h, expected 03", id[7:0]));
    if (id[31:16] !== 16'h4D43 || id[15:8] !== 8'(LANES))
      fail($sformatf("ID %h, expected %h", id, ID_VALUE));

    // counts up to a full queue
    check_queue_count(0, "empty queue");
    issue(encode(4, 0, 1, 0, 0, 1, 1));
    check_queue_count(1, "one command waits for bank 0");
    issue(encode(4, 1, 1, 1, 1, 1, 1));
    check_queue_count(2, "two commands wait");
    issue(encode(4, 0, 1, 0, 0, 1, 1));
    check_queue_count(2, "third command held at the port");
    if (cmd_q.size() != 1) fail($sformatf("%0d commands held at the port, expected 1", cmd_q.size()));

    // counts back down as the banks arrive
    load(ACT, 0, 4, INT_SMALL);
    load(WGT, 0, 4, INT_SMALL);
    check_queue_count(2, "first pass done, third command queued");
    load(ACT, 1, 4, INT_SMALL);
    load(WGT, 1, 4, INT_SMALL);
    check_queue_count(1, "second pass done");
    load(ACT, 0, 4, INT_SMALL);
    load(WGT, 0, 4, INT_SMALL);
    check_queue_count(0, "third pass done");
    wait_idle();
    check_registers("revision");

    // A reset of one cycle empties a full queue, and two commands held at
    // the port land in the first two cycles after it. The count then reads
    // 2, 0, 1 and 2, with 1 held for one clk cycle. Reads back to back, with
    // the reset one clk cycle later against pclk each time, must see the 1.
    seen_one = 0;
    for (int offset = 0; offset < 32 && !seen_one; offset++) begin
      engine_reset();
      issue(encode(4, 0, 1, 0, 0, 1, 1));
      issue(encode(4, 1, 1, 1, 1, 1, 1));
      check_queue_count(2, "full queue before a short reset");
      issue(encode(4, 0, 1, 0, 0, 1, 1));
      issue(encode(4, 1, 1, 1, 1, 1, 1));
      @(posedge pclk);
      repeat (offset) @(posedge clk);
      fork
        begin
          @(posedge clk);
          set_rst_n(0);
          @(posedge clk);
          set_rst_n(1);
        end
        repeat (12) begin
          apb_read(STATUS_ADDR, status);
          if (status[3:2] === 2'b01) seen_one = 1;
          if (status[3:2] === 2'b11) fail("QUEUE_COUNT read 3 after a short reset");
        end
      join
      check_queue_count(2, "two commands accepted right after a short reset");
    end
    if (!seen_one) fail("QUEUE_COUNT never read 1 between a short reset of a full queue and the refill");
    engine_reset();
    check_registers("after short resets of a full queue");
  endtask

  // PASS DONE

  task automatic expect_pass_done(input bit expected, input string where);
    logic [31:0] value;
    check_flags_read(where, value);
    if (value[PASS_DONE] !== expected)
      fail($sformatf("%s: FLAGS.PASS_DONE %b, expected %b", where, value[PASS_DONE], expected));
  endtask

  // FLAGS reads back to back until the engine is idle and the crossing has settled, each
  // against the clk-side flags at its sample. Returns how often PASS_DONE rose between reads.
  task automatic poll_pass_done(input string where, output int rises);
    logic [31:0] value;
    bit previous;
    int settled;
    rises = 0;
    previous = 0;
    settled = 0;
    while (settled < 4) begin
      check_flags_read(where, value);
      if (value[PASS_DONE] === 1'b1 && !previous) rises++;
      previous = value[PASS_DONE] === 1'b1;
      if (model.idle() && cmd_q.size() == 0 && !cmd_valid) settled++;
    end
  endtask

  // The pclk edge, counted from the last one, whose third clk edge after it is nearest to the
  // given clk edge. The setup phase of a write started after the edge before it is sampled there.
  function automatic int pclk_edge_for(longint target);
    realtime clk_time, clk_period, setup_time;
    longint newest, third, planned;
    int best;
    newest = model.now - 1;
    clk_time = clk_edge_time[newest % FLAG_HISTORY];
    clk_period = clk_time - clk_edge_time[(newest - 1) % FLAG_HISTORY];
    best = 2;
    planned = -1;
    for (int ahead = 2; ahead < 12; ahead++) begin
      setup_time = pclk_edge_time + ahead * PCLK_NS;
      third = newest + longint'($floor((setup_time - clk_time) / clk_period)) + 3;
      if (planned < 0 || (third - target) * (third - target) < (planned - target) * (planned - target)) begin
        best = ahead;
        planned = third;
      end
    end
    return best;
  endfunction

  task automatic test_pass_done();
    logic [31:0] value;
    int lengths[5] = '{1, LANES - 1, LANES, LANES + 1, 32};
    int rises, first, cut_pass, cut_last, ahead, difference;
    longint cut_step;
    int same_edge = 0;
    int edge_after = 0;
    int edge_before = 0;
    longint set_edge;

    // The run may follow another test, so it starts from an engine reset.
    engine_reset();
    apb_read(ID_ADDR, value);
    if (value !== ID_VALUE) fail($sformatf("ID %h, expected %h", value, ID_VALUE));
    expect_pass_done(0, "after reset");

    // every pass's last beat, in both modes, with data that sets no other flag
    load(ACT, 0, 128, INT_SMALL);
    load(WGT, 0, 128, INT_SMALL);
    load(ACT, 1, 32, CONST, 16'h3C00);
    load(WGT, 1, 32, CONST, 16'h3C00);
    wait_idle();
    foreach (lengths[index]) begin
      if (index != 0) begin
        clear_flags(32'h40);
        expect_pass_done(0, $sformatf("cleared before pass %0d", index));
      end
      issue(encode(lengths[index], index % 2, 1, index % 2, index % 2));
      poll_pass_done($sformatf("pass of %0d steps", lengths[index]), rises);
      if (rises != 1) fail($sformatf("FLAGS.PASS_DONE rose %0d times in a pass of %0d steps", rises, lengths[index]));
      expect_pass_done(1, $sformatf("after a pass of %0d steps", lengths[index]));
    end

    // back-to-back passes, cleared while they run
    clear_flags(32'h40);
    for (int index = 0; index < 6; index++) issue(encode(128, 0, 1, 0, 0));
    rises = 0;
    while (!model.idle() || cmd_q.size() != 0 || cmd_valid) begin
      clear_flags(32'h40);
      check_flags_read("back-to-back passes", value);
      while (value[PASS_DONE] !== 1'b1 && !(model.idle() && cmd_q.size() == 0 && !cmd_valid))
        check_flags_read("back-to-back passes", value);
      if (value[PASS_DONE] === 1'b1) rises++;
    end
    wait_idle();
    if (rises < 3) fail($sformatf("FLAGS.PASS_DONE set again after only %0d clears in back-to-back passes", rises));
    expect_pass_done(1, "after back-to-back passes");

    // byte lane 0
    clear_flags(32'hFFFF_FFFF, 4'b1110);
    expect_pass_done(1, "after a FLAGS write without byte lane 0");
    clear_flags(32'h0000_003F, 4'b0001);
    expect_pass_done(1, "after a clear of bits 5:0");
    clear_flags(32'h0000_0040, 4'b0001);
    expect_pass_done(0, "after a clear with byte lane 0 alone");

    // Clears aimed at the edge of the last beat, and at the one after it, with the pass
    // started one clk cycle later each time against pclk, until each has landed twice.
    for (int delay = 0; delay < 30 && (same_edge < 2 || edge_after < 2); delay++) begin
      wait_idle();
      @(posedge pclk);
      repeat (delay) @(posedge clk);
      first = model.passes;
      issue(encode(LANES, 0, 1, 0, 0));
      while (model.passes == first) @(posedge clk);
      @(posedge clk);
      set_edge = model.last_beat + 1;
      ahead = pclk_edge_for(same_edge < 2 ? set_edge : set_edge + 1);
      repeat (ahead - 1) @(posedge pclk);
      #1 apb_done_time = $realtime;
      clear_flags(32'h40);
      difference = int'(clear_edge - set_edge);
      if (difference == 0) same_edge++;
      else if (difference == 1) edge_after++;
      else if (difference < 0) edge_before++;
      wait_idle();
      expect_pass_done(difference <= 0, $sformatf("clear %0d clk edges after the last beat's set", difference));
    end
    $display("clears against the set of PASS_DONE: %0d in its edge, %0d one edge after, %0d before",
             same_edge, edge_after, edge_before);
    if (same_edge == 0) fail("no FLAGS clear took effect in the edge that set PASS_DONE");
    if (edge_after == 0) fail("no FLAGS clear took effect one edge after PASS_DONE was set");

    // rst_n alone in mid-pass, then reads from the first pclk cycle after it
    issue(encode(LANES, 0, 1, 0, 0));
    wait_idle();
    expect_pass_done(1, "before rst_n");
    cut_pass = model.passes;
    issue(encode(32, 0, 1, 0, 0));
    while (seen_index(cut_pass, 1) < 0) @(posedge clk);
    set_rst_n(0);
    wait_cycles(3);
    flush_sources();
    wait_cycles(20);
    expect_pass_done(0, "during rst_n");
    @(posedge clk);
    set_rst_n(1);
    @(posedge pclk);
    #1 apb_done_time = $realtime;
    check_flags_read("first read after rst_n", value);
    apb_read(ID_ADDR, value);
    if (value !== ID_VALUE) fail($sformatf("ID %h after rst_n, expected %h", value, ID_VALUE));
    wait_idle();
    if (seen_index(cut_pass, LANES - 1) >= 0) fail("cut pass showed its last beat");
    expect_pass_done(0, "after a pass cut by rst_n");

    // one-cycle rst_n pulses up to the last beat, which sets the flag only if it is driven
    cut_last = 0;
    for (int offset = 14; offset <= LANES + 14; offset++) begin
      load(ACT, 0, LANES, INT_SMALL);
      load(WGT, 0, LANES, INT_SMALL);
      cut_pass = model.passes;
      issue(encode(LANES, 0, 1, 0, 0, 1, 1));
      while (model.passes == cut_pass) @(posedge clk);
      cut_step = model.last_step;
      while (model.now < cut_step + offset) @(posedge clk);
      set_rst_n(0);
      @(posedge clk);
      set_rst_n(1);
      wait_idle();
      check_flags_read($sformatf("after a one-cycle rst_n at the last step + %0d", offset), value);
      if (seen_index(cut_pass, LANES - 1) < 0) begin
        cut_last++;
        if (value[PASS_DONE] !== 1'b0)
          fail($sformatf("FLAGS.PASS_DONE set by a pass cut at the last step + %0d", offset));
      end
    end
    if (cut_last == 0) fail("no one-cycle rst_n cut the last beat of a pass");

    // presetn alone keeps the flag
    load(ACT, 0, 8, INT_SMALL);
    load(WGT, 0, 8, INT_SMALL);
    issue(encode(8, 0, 1, 0, 0));
    wait_idle();
    expect_pass_done(1, "before presetn");
    presetn_pulse(FLAGS_ADDR, 1, value);
    if (value !== {25'd0, model.flags} || value[PASS_DONE] !== 1'b1)
      fail($sformatf("first FLAGS read after presetn: %h, expected %h with PASS_DONE", value, model.flags));
    presetn_pulse(ID_ADDR, 1, value);
    if (value !== ID_VALUE) fail($sformatf("first ID read after presetn: %h, expected %h", value, ID_VALUE));
    presetn_pulse(FLAGS_ADDR, 0, value);
    if (value !== {25'd0, model.flags})
      fail($sformatf("FLAGS read after presetn: %h, expected %h", value, model.flags));
    check_registers("after presetn");
    clear_flags(32'h40);
    expect_pass_done(0, "cleared after presetn");
  endtask

  // VECTORS FROM THE PYTHON MODEL

  function automatic int open_case(string name);
    int file;
    file = $fopen({"tests/cases/", name}, "r");
    if (file == 0) fail($sformatf("cannot open tests/cases/%s", name));
    return file;
  endfunction

  task automatic test_vectors();
    int file, checked, mode, nan, fields, saturated_expected, saturated16, saturated32;
    string line;
    logic [15:0] a, b, half;
    logic [79:0] acc, value, total;
    logic [31:0] word;
    bit is_nan, saturated;

    file = open_case("products.txt");
    checked = 0;
    while (file != 0 && $fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#") continue;
      fields = $sscanf(line, "%d %h %h %d %h", mode, a, b, nan, value);
      if (fields != 5) fail({"bad line in products.txt: ", line});
      else if (addend(1'(mode), a, b, is_nan) !== value || is_nan != nan)
        fail($sformatf("product %0d %h %h: %h %0d, expected %h %0d", mode, a, b, addend(1'(mode), a, b, is_nan),
                       is_nan, value, nan));
      checked++;
    end
    if (file != 0) $fclose(file);
    if (checked < 100) fail($sformatf("only %0d products checked", checked));
    $display("products: %0d vectors", checked);

    file = open_case("accumulate.txt");
    checked = 0;
    while (file != 0 && $fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#") continue;
      fields = $sscanf(line, "%h %h %h %d", acc, value, total, saturated_expected);
      if (fields != 4 || accumulate(acc, value, saturated) !== total || saturated != saturated_expected)
        fail({"accumulate mismatch: ", line});
      checked++;
    end
    if (file != 0) $fclose(file);
    if (checked < 20) fail($sformatf("only %0d accumulations checked", checked));
    $display("accumulate: %0d vectors", checked);

    file = open_case("drain.txt");
    checked = 0;
    while (file != 0 && $fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#") continue;
      fields = $sscanf(line, "%h %d %h %d %h %d", acc, nan, half, saturated16, word, saturated32);
      if (fields != 6) fail({"bad line in drain.txt: ", line});
      else begin
        if (drain_fp16(acc, 1'(nan), saturated) !== half || saturated != saturated16)
          fail($sformatf("FP16 drain of %h: %h, expected %h", acc, drain_fp16(acc, 1'(nan), saturated), half));
        if (drain_int32(acc, saturated) !== word || saturated != saturated32)
          fail($sformatf("INT32 drain of %h: %h, expected %h", acc, drain_int32(acc, saturated), word));
      end
      checked++;
    end
    if (file != 0) $fclose(file);
    if (checked < 100) fail($sformatf("only %0d drains checked", checked));
    $display("drain: %0d vectors", checked);

    whole_passes();
  endtask

  task automatic whole_passes();
    int file, fields, bank, last, user, cases, first;
    string line;
    logic [127:0] data;
    logic [255:0] beat;
    logic [63:0] word;
    logic [31:0] flags;
    seen_t expected[$];

    file = open_case("passes.txt");
    cases = 0;
    first = model.passes;
    while (file != 0 && $fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#") continue;
      case (line[0])
        "A", "W": begin
          fields = $sscanf(line.substr(2, line.len() - 1), "%d %d %h", bank, last, data);
          if (fields != 3) fail({"bad line in passes.txt: ", line});
          if (line[0] == "A") act_q.push_back('{data, 1'(last), 1'(bank)});
          else wgt_q.push_back('{data, 1'(last), 1'(bank)});
        end
        "C": begin
          fields = $sscanf(line.substr(2, line.len() - 1), "%h", word);
          issue(word);
        end
        "R": begin
          fields = $sscanf(line.substr(2, line.len() - 1), "%d %d %h", user, last, beat);
          expected.push_back('{0, 0, 0, beat, 2'(user), 1'(last)});
        end
        "F": begin
          fields = $sscanf(line.substr(2, line.len() - 1), "%h", flags);
          wait_idle();
          check_file_beats(expected, first);
          // The file's flags are those of revision 2, and every case ends with whole passes.
          if (model.flags[5:0] != flags[5:0] || !model.flags[PASS_DONE])
            fail($sformatf("model flags %h, file %h without PASS_DONE", model.flags, flags));
          check_registers("vector case");
        end
        "E": begin
          cases++;
          engine_reset();
          expected.delete();
          first = model.passes;
        end
        default: fail({"bad line in passes.txt: ", line});
      endcase
    end
    if (file != 0) $fclose(file);
    if (cases < 2) fail($sformatf("only %0d whole-pass cases run", cases));
    $display("passes: %0d cases", cases);
  endtask

  function automatic void check_file_beats(seen_t expected[$], int first);
    seen_t got[$];
    foreach (seen[index]) if (seen[index].pass_index >= first) got.push_back(seen[index]);
    if (got.size() != expected.size()) begin
      fail($sformatf("%0d beats, the vector file has %0d", got.size(), expected.size()));
      return;
    end
    foreach (got[index])
      if (got[index].data !== expected[index].data || got[index].user !== expected[index].user
          || got[index].last !== expected[index].last)
        fail($sformatf("beat %0d differs from the vector file", index));
  endfunction

  // RUN

  // +test takes one name or several, separated by commas, run in order.
  string test;
  string tests[$];
  int seed;
  int watchdog_us;

  function automatic void split_tests();
    int start = 0;
    for (int index = 0; index <= test.len(); index++)
      if (index == test.len() || test[index] == ",") begin
        tests.push_back(test.substr(start, index - 1));
        start = index + 1;
      end
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 200;
    void'($urandom(seed));
    split_tests();
    fork
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog: test %s still running after %0d us", test, watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    rst_n = 0;
    presetn = 0;
    repeat (8) @(posedge pclk);
    #1 presetn = 1;
    @(posedge clk);
    set_rst_n(1);
    wait_cycles(8);
    @(posedge pclk);

    foreach (tests[index]) run_test(tests[index]);

    wait_idle();
    wait_cycles(20);
    if (model.errors == 0 && seen.size() != 0) $display("%0d result beats checked in %0d passes", seen.size(), model.passes);
    if (model.errors == 0 && seen.size() == 0) fail("no result beat was checked");
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "fp16": test_fp16();
      "int16": test_int16();
      "short_passes": test_short_passes();
      "chaining": test_chaining();
      "buffers": test_buffers();
      "reset_engine": test_reset_engine();
      "reset_apb": test_reset_apb();
      "apb": begin
        test_apb();
        test_revision();
      end
      "errors": test_errors();
      "random": test_random();
      "vectors": test_vectors();
      "pass_done": test_pass_done();
      default: fail({"unknown test ", name});
    endcase
  endtask

endmodule
