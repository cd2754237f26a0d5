--- a/tb/mac_tb_pkg.sv
+++ b/tb/mac_tb_pkg.sv
@@ -21,6 +21,7 @@
   localparam int ACT_BURST_LONG = 3;
   localparam int WGT_BURST_LONG = 4;
   localparam int PASS_LONG = 5;
+  localparam int PASS_DONE = 6;
 
   // STATUS bits
   localparam int ENGINE_RESET = 0;
@@ -30,7 +31,7 @@
   localparam int HEAD_ACT_BANK = 10;
   localparam int HEAD_WGT_BANK = 11;
 
-  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'(LANES), 8'h02};
+  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'(LANES), 8'h03};
 
   localparam int ACT = 0;
   localparam int WGT = 1;
@@ -181,7 +182,9 @@
   class engine_model;
     longint now;
     bit sampled[2];                    // rst_n at the last two edges, newest first
-    logic [5:0] flags;
+    logic [6:0] flags;
+    logic [6:0] clear_mask;            // FLAGS clear taken at the next edge
+    bit clear_due;
     int errors;
     int passes;
 
@@ -206,6 +209,8 @@
       now = 0;
       last_beat = -1;
       sampled = '{0, 0};
+      clear_mask = '0;
+      clear_due = 0;
       errors = 0;
       passes = 0;
       for (int port = 0; port < 2; port++)
@@ -299,6 +304,9 @@
         clear_state();
         drop_beats(now - 1);
       end else begin
+        // a flag set at the edge of its clear stays set
+        if (clear_due) flags &= ~clear_mask;
+        if (schedule.exists(now - 1) && schedule[now - 1].last) flags[PASS_DONE] = 1;
         write(ACT);
         write(WGT);
         start();
@@ -309,6 +317,7 @@
         if (act_fire) accept(ACT, act_data, act_last, act_dest);
         if (wgt_fire) accept(WGT, wgt_data, wgt_last, wgt_dest);
       end
+      clear_due = 0;
       now++;
     endfunction
 
--- a/tb/mac_engine_tb.sv
+++ b/tb/mac_engine_tb.sv
@@ -119,6 +119,23 @@
   realtime busy_time[HISTORY] = '{default: -1.0};
   bit busy_state[HISTORY];
 
+  // FLAGS HISTORY
+  // The clk-side flags after each edge, for reads through the two-flop crossing.
+  localparam int FLAG_HISTORY = 256;
+  realtime flag_time[FLAG_HISTORY] = '{default: -1.0};
+  logic [6:0] flag_value[FLAG_HISTORY];
+  realtime clk_edge_time[FLAG_HISTORY] = '{default: -1.0};
+
+  // FLAGS CLEAR
+  // A FLAGS write raises the clear request at the pclk edge of its setup phase, and the clear
+  // takes effect at the third clk edge after it, with the flags set at that edge.
+  bit clear_tracking = 0;
+  bit clear_pending = 0;
+  realtime clear_setup_time = 0.0;
+  int clear_edges = 0;
+  logic [6:0] clear_pending_mask = '0;
+  longint clear_edge = -1;
+
   // CLK EDGE
 
   always @(posedge clk) begin
@@ -163,10 +180,22 @@
       wgt_accepted++;
       if (first_wgt_edge < 0) first_wgt_edge = model.now;
     end
+    if (clear_pending && $realtime > clear_setup_time) begin
+      clear_edges++;
+      if (clear_edges == 3) begin
+        model.clear_mask = clear_pending_mask;
+        model.clear_due = 1;
+        clear_pending = 0;
+        clear_edge = model.now;
+      end
+    end
+    clk_edge_time[model.now % FLAG_HISTORY] = $realtime;
     model.step(rst_n, cmd_fire, cmd_data, act_fire, act_tdata, act_tlast, act_tdest,
                wgt_fire, wgt_tdata, wgt_tlast, wgt_tdest);
     busy_time[model.now % HISTORY] = $realtime;
     busy_state[model.now % HISTORY] = model.busy();
+    flag_time[model.now % FLAG_HISTORY] = $realtime;
+    flag_value[model.now % FLAG_HISTORY] = model.flags;
 
     if (cmd_fire) void'(cmd_q.pop_front());
     if (act_fire) void'(act_q.pop_front());
@@ -257,11 +286,21 @@
   longint pedge = 0;
   longint presetn_rise_pedge = -1;
   longint apb_complete_pedge = -1;
+  realtime pclk_edge_time = -1.0;
 
   always @(posedge pclk) begin
     if (pedge >= 2 && !psampled[1]) begin
       if (apb_pready !== 1'b0) fail($sformatf("apb_pready %b while the pclk domain is in reset", apb_pready));
     end
+    if (clear_tracking && pedge >= 2 && psampled[1] && apb_psel && !apb_penable && apb_pwrite
+        && apb_paddr[11:2] == FLAGS_ADDR[11:2]) begin
+      clear_tracking = 0;
+      clear_pending = 1;
+      clear_setup_time = $realtime;
+      clear_edges = 0;
+      clear_pending_mask = apb_pwdata[6:0] & {7{apb_pstrb[0]}};
+    end
+    pclk_edge_time = $realtime;
     if (pedge >= 2 && presetn && !psampled[0]) presetn_rise_pedge = pedge;
     if (apb_psel && apb_penable && apb_pready === 1'b1) apb_complete_pedge = pedge;
     psampled[1] = psampled[0];
@@ -362,10 +401,13 @@
 
   // clear flags and follow in the model
   task automatic clear_flags(input logic [31:0] mask, input logic [3:0] strb = 4'hF);
+    clear_tracking = 1;
     apb_write(FLAGS_ADDR, mask, strb);
+    if (clear_tracking || clear_pending) fail("FLAGS write completed before its clear reached the clk domain");
+    clear_tracking = 0;
+    clear_pending = 0;
     if (apb_waits > 40) fail($sformatf("FLAGS write took %0d wait states", apb_waits));
-    if (apb_waits == 0 && strb[0] && mask[5:0] != 0) fail("FLAGS write did not wait for its clear");
-    if (strb[0]) model.flags &= ~mask[5:0];
+    if (apb_waits == 0 && strb[0] && mask[6:0] != 0) fail("FLAGS write did not wait for its clear");
   endtask
 
   // ENGINE HELPERS
@@ -421,8 +463,27 @@
     expected = model.status();
     if (!status_matches(status))
       fail($sformatf("%s: STATUS %h, expected %h", where, status, expected));
-    if (flags !== {26'd0, model.flags})
-      fail($sformatf("%s: FLAGS %h, expected %h", where, flags, model.flags));
+    if (flags !== {25'd0, model.flags})
+      fail($sformatf("%s: FLAGS %h, expected %h%s", where, flags, model.flags,
+                     flags[PASS_DONE] !== model.flags[PASS_DONE] ? ", PASS_DONE differs" : ""));
+  endtask
+
+  // The first synchronizer stage takes the flags at the pclk edge three before the read completes.
+  function automatic logic [6:0] flags_sampled(realtime sampled);
+    for (longint edge_index = model.now; edge_index > 0 && edge_index > model.now - FLAG_HISTORY; edge_index--)
+      if (flag_time[edge_index % FLAG_HISTORY] >= 0 && flag_time[edge_index % FLAG_HISTORY] < sampled)
+        return flag_value[edge_index % FLAG_HISTORY];
+    return 'x;
+  endfunction
+
+  task automatic check_flags_read(input string where, output logic [31:0] value);
+    logic [6:0] expected;
+    apb_read(FLAGS_ADDR, value);
+    expected = flags_sampled(apb_complete_time - 3 * PCLK_NS);
+    if ($isunknown(expected)) fail($sformatf("%s: no clk edge recorded before the FLAGS sample", where));
+    else if (value !== {25'd0, expected})
+      fail($sformatf("%s: FLAGS %h at %0t, expected %h%s", where, value, apb_complete_time, expected,
+                     value[PASS_DONE] !== expected[PASS_DONE] ? ", PASS_DONE differs" : ""));
   endtask
 
   function automatic logic [15:0] fp16_random(int low, int high);
@@ -1090,7 +1151,7 @@
       set_nan_flag();
       wait_stable();
       presetn_pulse(FLAGS_ADDR, 0, value);
-      if (value !== {26'd0, model.flags})
+      if (value !== {25'd0, model.flags})
         fail($sformatf("first FLAGS read after presetn (%0d clears): %h, expected %h", clears, value, model.flags));
       presetn_pulse(STATUS_ADDR, 0, value);
       if (!status_matches(value))
@@ -1150,7 +1211,7 @@
     issue(encode(4, 0, 1, 0, 0, 1, 1));
     set_nan_flag();
     check_registers("flags set");
-    if (model.flags != 6'b101101) fail($sformatf("flags in the model %b", model.flags));
+    if (model.flags != 7'b1101101) fail($sformatf("flags in the model %b", model.flags));
 
     // byte strobes, then back-to-back clears
     clear_flags(32'hFFFF_FFFF, 4'b1110);
@@ -1158,11 +1219,11 @@
     clear_flags(32'h0000_0001, 4'b0001);
     $display("FLAGS write took %0d wait states", apb_waits);
     apb_read(FLAGS_ADDR | 12'h2, value);
-    if (value !== {26'd0, model.flags}) fail($sformatf("FLAGS after a clear: %h", value));
+    if (value !== {25'd0, model.flags}) fail($sformatf("FLAGS after a clear: %h", value));
     clear_flags(32'h0000_0020);
     clear_flags(32'h0000_0004);
     apb_read(FLAGS_ADDR, value);
-    if (value !== {26'd0, model.flags}) fail($sformatf("FLAGS after back-to-back clears: %h, expected %h",
+    if (value !== {25'd0, model.flags}) fail($sformatf("FLAGS after back-to-back clears: %h, expected %h",
                                                        value, model.flags));
     check_registers("after clears");
 
@@ -1207,7 +1268,7 @@
     load(WGT, 1, 257, INT_SMALL);
     issue(encode(256, 0, 1, 0, 1, 1, 1));
     wait_idle();
-    if (model.flags != 6'b011000) fail($sformatf("long bursts: model flags %b", model.flags));
+    if (model.flags != 7'b1011000) fail($sformatf("long bursts: model flags %b", model.flags));
     check_registers("long bursts");
     clear_flags(32'h3F);
 
@@ -1218,7 +1279,7 @@
     load(WGT, 1, 5, INT_SMALL);
     issue(encode(12, 0, 1, 1, 1, 1, 1) | 64'hFFFF_FFFF_FFFF_C000);
     wait_idle();
-    if (model.flags != 6'b100000) fail($sformatf("long pass: model flags %b", model.flags));
+    if (model.flags != 7'b1100000) fail($sformatf("long pass: model flags %b", model.flags));
     check_registers("long pass");
     clear_flags(32'h3F);
 
@@ -1279,7 +1340,7 @@
       fail($sformatf("%s: STATUS %h, expected %h", where, status, model.status()));
   endtask
 
-  // Revision 2: ID version 2 and QUEUE_COUNT at each count, from an empty engine.
+  // ID version 3, and QUEUE_COUNT at each count from an empty engine.
   task automatic test_revision();
     logic [31:0] id;
     logic [31:0] status;
@@ -1287,7 +1348,7 @@
 
     engine_reset();
     apb_read(ID_ADDR, id);
-    if (id[7:0] !== 8'h02) fail($sformatf("ID version %h, expected 02", id[7:0]));
+    if (id[7:0] !== 8'h03) fail($sformatf("ID version %h, expected 03", id[7:0]));
     if (id[31:16] !== 16'h4D43 || id[15:8] !== 8'(LANES))
       fail($sformatf("ID %h, expected %h", id, ID_VALUE));
 
@@ -1348,6 +1409,202 @@
     check_registers("after short resets of a full queue");
   endtask
 
+  // PASS DONE
+
+  task automatic expect_pass_done(input bit expected, input string where);
+    logic [31:0] value;
+    check_flags_read(where, value);
+    if (value[PASS_DONE] !== expected)
+      fail($sformatf("%s: FLAGS.PASS_DONE %b, expected %b", where, value[PASS_DONE], expected));
+  endtask
+
+  // FLAGS reads back to back until the engine is idle and the crossing has settled, each
+  // against the clk-side flags at its sample. Returns how often PASS_DONE rose between reads.
+  task automatic poll_pass_done(input string where, output int rises);
+    logic [31:0] value;
+    bit previous;
+    int settled;
+    rises = 0;
+    previous = 0;
+    settled = 0;
+    while (settled < 4) begin
+      check_flags_read(where, value);
+      if (value[PASS_DONE] === 1'b1 && !previous) rises++;
+      previous = value[PASS_DONE] === 1'b1;
+      if (model.idle() && cmd_q.size() == 0 && !cmd_valid) settled++;
+    end
+  endtask
+
+  // The pclk edge, counted from the last one, whose third clk edge after it is nearest to the
+  // given clk edge. The setup phase of a write started after the edge before it is sampled there.
+  function automatic int pclk_edge_for(longint target);
+    realtime clk_time, clk_period, setup_time;
+    longint newest, third, planned;
+    int best;
+    newest = model.now - 1;
+    clk_time = clk_edge_time[newest % FLAG_HISTORY];
+    clk_period = clk_time - clk_edge_time[(newest - 1) % FLAG_HISTORY];
+    best = 2;
+    planned = -1;
+    for (int ahead = 2; ahead < 12; ahead++) begin
+      setup_time = pclk_edge_time + ahead * PCLK_NS;
+      third = newest + longint'($floor((setup_time - clk_time) / clk_period)) + 3;
+      if (planned < 0 || (third - target) * (third - target) < (planned - target) * (planned - target)) begin
+        best = ahead;
+        planned = third;
+      end
+    end
+    return best;
+  endfunction
+
+  task automatic test_pass_done();
+    logic [31:0] value;
+    int lengths[5] = '{1, LANES - 1, LANES, LANES + 1, 32};
+    int rises, first, cut_pass, cut_last, ahead, difference;
+    longint cut_step;
+    int same_edge = 0;
+    int edge_after = 0;
+    int edge_before = 0;
+    longint set_edge;
+
+    // The run may follow another test, so it starts from an engine reset.
+    engine_reset();
+    apb_read(ID_ADDR, value);
+    if (value !== ID_VALUE) fail($sformatf("ID %h, expected %h", value, ID_VALUE));
+    expect_pass_done(0, "after reset");
+
+    // every pass's last beat, in both modes, with data that sets no other flag
+    load(ACT, 0, 128, INT_SMALL);
+    load(WGT, 0, 128, INT_SMALL);
+    load(ACT, 1, 32, CONST, 16'h3C00);
+    load(WGT, 1, 32, CONST, 16'h3C00);
+    wait_idle();
+    foreach (lengths[index]) begin
+      if (index != 0) begin
+        clear_flags(32'h40);
+        expect_pass_done(0, $sformatf("cleared before pass %0d", index));
+      end
+      issue(encode(lengths[index], index % 2, 1, index % 2, index % 2));
+      poll_pass_done($sformatf("pass of %0d steps", lengths[index]), rises);
+      if (rises != 1) fail($sformatf("FLAGS.PASS_DONE rose %0d times in a pass of %0d steps", rises, lengths[index]));
+      expect_pass_done(1, $sformatf("after a pass of %0d steps", lengths[index]));
+    end
+
+    // back-to-back passes, cleared while they run
+    clear_flags(32'h40);
+    for (int index = 0; index < 6; index++) issue(encode(128, 0, 1, 0, 0));
+    rises = 0;
+    while (!model.idle() || cmd_q.size() != 0 || cmd_valid) begin
+      clear_flags(32'h40);
+      check_flags_read("back-to-back passes", value);
+      while (value[PASS_DONE] !== 1'b1 && !(model.idle() && cmd_q.size() == 0 && !cmd_valid))
+        check_flags_read("back-to-back passes", value);
+      if (value[PASS_DONE] === 1'b1) rises++;
+    end
+    wait_idle();
+    if (rises < 3) fail($sformatf("FLAGS.PASS_DONE set again after only %0d clears in back-to-back passes", rises));
+    expect_pass_done(1, "after back-to-back passes");
+
+    // byte lane 0
+    clear_flags(32'hFFFF_FFFF, 4'b1110);
+    expect_pass_done(1, "after a FLAGS write without byte lane 0");
+    clear_flags(32'h0000_003F, 4'b0001);
+    expect_pass_done(1, "after a clear of bits 5:0");
+    clear_flags(32'h0000_0040, 4'b0001);
+    expect_pass_done(0, "after a clear with byte lane 0 alone");
+
+    // Clears aimed at the edge of the last beat, and at the one after it, with the pass
+    // started one clk cycle later each time against pclk, until each has landed twice.
+    for (int delay = 0; delay < 30 && (same_edge < 2 || edge_after < 2); delay++) begin
+      wait_idle();
+      @(posedge pclk);
+      repeat (delay) @(posedge clk);
+      first = model.passes;
+      issue(encode(LANES, 0, 1, 0, 0));
+      while (model.passes == first) @(posedge clk);
+      @(posedge clk);
+      set_edge = model.last_beat + 1;
+      ahead = pclk_edge_for(same_edge < 2 ? set_edge : set_edge + 1);
+      repeat (ahead - 1) @(posedge pclk);
+      #1 apb_done_time = $realtime;
+      clear_flags(32'h40);
+      difference = int'(clear_edge - set_edge);
+      if (difference == 0) same_edge++;
+      else if (difference == 1) edge_after++;
+      else if (difference < 0) edge_before++;
+      wait_idle();
+      expect_pass_done(difference <= 0, $sformatf("clear %0d clk edges after the last beat's set", difference));
+    end
+    $display("clears against the set of PASS_DONE: %0d in its edge, %0d one edge after, %0d before",
+             same_edge, edge_after, edge_before);
+    if (same_edge == 0) fail("no FLAGS clear took effect in the edge that set PASS_DONE");
+    if (edge_after == 0) fail("no FLAGS clear took effect one edge after PASS_DONE was set");
+
+    // rst_n alone in mid-pass, then reads from the first pclk cycle after it
+    issue(encode(LANES, 0, 1, 0, 0));
+    wait_idle();
+    expect_pass_done(1, "before rst_n");
+    cut_pass = model.passes;
+    issue(encode(32, 0, 1, 0, 0));
+    while (seen_index(cut_pass, 1) < 0) @(posedge clk);
+    set_rst_n(0);
+    wait_cycles(3);
+    flush_sources();
+    wait_cycles(20);
+    expect_pass_done(0, "during rst_n");
+    @(posedge clk);
+    set_rst_n(1);
+    @(posedge pclk);
+    #1 apb_done_time = $realtime;
+    check_flags_read("first read after rst_n", value);
+    apb_read(ID_ADDR, value);
+    if (value !== ID_VALUE) fail($sformatf("ID %h after rst_n, expected %h", value, ID_VALUE));
+    wait_idle();
+    if (seen_index(cut_pass, LANES - 1) >= 0) fail("cut pass showed its last beat");
+    expect_pass_done(0, "after a pass cut by rst_n");
+
+    // one-cycle rst_n pulses up to the last beat, which sets the flag only if it is driven
+    cut_last = 0;
+    for (int offset = 14; offset <= LANES + 14; offset++) begin
+      load(ACT, 0, LANES, INT_SMALL);
+      load(WGT, 0, LANES, INT_SMALL);
+      cut_pass = model.passes;
+      issue(encode(LANES, 0, 1, 0, 0, 1, 1));
+      while (model.passes == cut_pass) @(posedge clk);
+      cut_step = model.last_step;
+      while (model.now < cut_step + offset) @(posedge clk);
+      set_rst_n(0);
+      @(posedge clk);
+      set_rst_n(1);
+      wait_idle();
+      check_flags_read($sformatf("after a one-cycle rst_n at the last step + %0d", offset), value);
+      if (seen_index(cut_pass, LANES - 1) < 0) begin
+        cut_last++;
+        if (value[PASS_DONE] !== 1'b0)
+          fail($sformatf("FLAGS.PASS_DONE set by a pass cut at the last step + %0d", offset));
+      end
+    end
+    if (cut_last == 0) fail("no one-cycle rst_n cut the last beat of a pass");
+
+    // presetn alone keeps the flag
+    load(ACT, 0, 8, INT_SMALL);
+    load(WGT, 0, 8, INT_SMALL);
+    issue(encode(8, 0, 1, 0, 0));
+    wait_idle();
+    expect_pass_done(1, "before presetn");
+    presetn_pulse(FLAGS_ADDR, 1, value);
+    if (value !== {25'd0, model.flags} || value[PASS_DONE] !== 1'b1)
+      fail($sformatf("first FLAGS read after presetn: %h, expected %h with PASS_DONE", value, model.flags));
+    presetn_pulse(ID_ADDR, 1, value);
+    if (value !== ID_VALUE) fail($sformatf("first ID read after presetn: %h, expected %h", value, ID_VALUE));
+    presetn_pulse(FLAGS_ADDR, 0, value);
+    if (value !== {25'd0, model.flags})
+      fail($sformatf("FLAGS read after presetn: %h, expected %h", value, model.flags));
+    check_registers("after presetn");
+    clear_flags(32'h40);
+    expect_pass_done(0, "cleared after presetn");
+  endtask
+
   // VECTORS FROM THE PYTHON MODEL
 
   function automatic int open_case(string name);
@@ -1447,7 +1704,9 @@
           fields = $sscanf(line.substr(2, line.len() - 1), "%h", flags);
           wait_idle();
           check_file_beats(expected, first);
-          if (model.flags != flags[5:0]) fail($sformatf("model flags %h, file %h", model.flags, flags));
+          // The file's flags are those of revision 2, and every case ends with whole passes.
+          if (model.flags[5:0] != flags[5:0] || !model.flags[PASS_DONE])
+            fail($sformatf("model flags %h, file %h without PASS_DONE", model.flags, flags));
           check_registers("vector case");
         end
         "E": begin
@@ -1479,15 +1738,27 @@
 
   // RUN
 
+  // +test takes one name or several, separated by commas, run in order.
   string test;
+  string tests[$];
   int seed;
   int watchdog_us;
 
+  function automatic void split_tests();
+    int start = 0;
+    for (int index = 0; index <= test.len(); index++)
+      if (index == test.len() || test[index] == ",") begin
+        tests.push_back(test.substr(start, index - 1));
+        start = index + 1;
+      end
+  endfunction
+
   initial begin
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 200;
     void'($urandom(seed));
+    split_tests();
     fork
       begin
         #(watchdog_us * 1us);
@@ -1506,7 +1777,19 @@
     wait_cycles(8);
     @(posedge pclk);
 
-    case (test)
+    foreach (tests[index]) run_test(tests[index]);
+
+    wait_idle();
+    wait_cycles(20);
+    if (model.errors == 0 && seen.size() != 0) $display("%0d result beats checked in %0d passes", seen.size(), model.passes);
+    if (model.errors == 0 && seen.size() == 0) fail("no result beat was checked");
+    if (model.errors == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL");
+    $finish;
+  end
+
+  task automatic run_test(input string name);
+    case (name)
       "workload": test_workload();
       "fp16": test_fp16();
       "int16": test_int16();
@@ -1522,16 +1805,9 @@
       "errors": test_errors();
       "random": test_random();
       "vectors": test_vectors();
-      default: fail({"unknown test ", test});
+      "pass_done": test_pass_done();
+      default: fail({"unknown test ", name});
     endcase
-
-    wait_idle();
-    wait_cycles(20);
-    if (model.errors == 0 && seen.size() != 0) $display("%0d result beats checked in %0d passes", seen.size(), model.passes);
-    if (model.errors == 0 && seen.size() == 0) fail("no result beat was checked");
-    if (model.errors == 0) $display("BENCH PASS");
-    else $display("BENCH FAIL");
-    $finish;
-  end
+  endtask
 
 endmodule
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -1,12 +1,14 @@
 #!/bin/sh
 # Usage: tb/run.sh verilator|tools [TEST ...]
 # "tools" compiles and runs each test with the simulation call of tools/tools.mk.
+# ROOT_DIR and FILE_LIST run a bench copied elsewhere from the project's root.
 set -u
-cd "$(dirname "$0")/.." || exit 2
+cd "${ROOT_DIR:-$(dirname "$0")/..}" || exit 2
 
 mode=${1:-verilator}
 [ $# -gt 0 ] && shift
 build=${BUILD_DIR:-build/tb}
+files=${FILE_LIST:-tb/files.f}
 period=0.9375
 top=mac_engine_tb
 
@@ -22,7 +24,8 @@
 +test=apb
 +test=errors
 +test=random +seed=1
-+test=vectors"
++test=vectors
++test=pass_done"
 
 if [ $# -gt 0 ]; then
   selected=""
@@ -44,7 +47,7 @@
 case $mode in
   verilator)
     if ! verilator --binary --timing -j 4 --top-module $top -Wno-fatal -Wno-lint -Wno-style \
-        -f tb/files.f --Mdir "$build/verilator" -o sim > "$build/verilator/build.log" 2>&1; then
+        -f "$files" --Mdir "$build/verilator" -o sim > "$build/verilator/build.log" 2>&1; then
       tail -20 "$build/verilator/build.log"
       echo "0 passed, $(printf '%s\n' "$runs" | wc -l) failed"
       exit 1
@@ -76,8 +79,8 @@
     timeout 300 "$build/verilator/sim" $plusargs +period_ns=$period > "$log" 2>&1
   else
     timeout 900 make -s -f tools/tools.mk \
-      --eval 'bench_run: ; $(call simulate,tb/files.f,$(TOP),1,$(PLUSARGS))' bench_run \
-      TOP=$top PLUSARGS="$plusargs +period_ns=$period" > "$log" 2>&1
+      --eval 'bench_run: ; $(call simulate,$(FILES),$(TOP),1,$(PLUSARGS))' bench_run \
+      FILES="$files" TOP=$top PLUSARGS="$plusargs +period_ns=$period" > "$log" 2>&1
   fi
   status=$?
   seconds=$(echo "$(date +%s.%N) - $start" | bc)
