--- a/model/mac_model.py
+++ b/model/mac_model.py
@@ -38,6 +38,7 @@
 ACT_BURST_LONG = 1 << 3
 WGT_BURST_LONG = 1 << 4
 PASS_LONG = 1 << 5
+PASS_DONE = 1 << 6
 
 # STATUS bits
 ENGINE_RESET = 1 << 0
@@ -277,6 +278,9 @@
             self._clear()
             self.schedule = {e: b for e, b in self.schedule.items() if e < edge - 1}
         else:
+            beat = self.schedule.get(edge - 1)
+            if beat is not None and beat[2]:
+                self.flags |= PASS_DONE
             self.flags |= self.act.write(edge)
             self.flags |= self.wgt.write(edge)
             self._start(edge)
@@ -361,8 +365,10 @@
             value |= HEAD_WGT_BANK if head.wgt_bank else 0
         return value
 
-    def clear_flags(self, mask):
-        self.flags &= ~mask
+    def clear_flags(self, mask, strobe=0xF):
+        """FLAGS write between two edges. A flag that the next edge sets stays set."""
+        if strobe & 1:
+            self.flags &= ~mask
 
 
 # STREAM HELPERS
--- a/model/test_mac_model.py
+++ b/model/test_mac_model.py
@@ -2,7 +2,7 @@
 
 from mac_model import (
     ACC_MAX, ACC_MIN, ACC_SATURATED, ACT_BURST_LONG, BUSY, FP16, INT16, LANES, NAN_INPUT,
-    PASS_LONG, RESULT_SATURATED, TILES, WAIT_ACT, WAIT_WGT, HEAD_ACT_BANK, Command, Engine,
+    PASS_DONE, PASS_LONG, RESULT_SATURATED, TILES, WAIT_ACT, WAIT_WGT, HEAD_ACT_BANK, Command, Engine,
     accumulate, burst, drain_fp16, drain_int32, fp16_addend, int16_addend, pack, run_traffic,
     unpack,
 )
@@ -286,7 +286,7 @@
     beats = run_traffic(engine, [Command(5, INT16, clear=True).encode()],
                         [burst(act_words(3, 1), 0)], [burst(wgt_words(5, 1), 0)])
     assert beat_values(beats[0][1]) == [3] * TILES
-    assert engine.flags == PASS_LONG
+    assert engine.flags == PASS_LONG | PASS_DONE
 
 
 def test_long_burst_keeps_256_words():
@@ -312,7 +312,7 @@
                         [burst(wgt_words(4, 0x3C00), 0)])
     firsts = [beat_values(beat)[0] for _, beat in beats[::LANES]]
     assert firsts == [0x7E00, 0x7E00, 0x7E00, 0x4400]
-    assert engine.flags == NAN_INPUT
+    assert engine.flags == NAN_INPUT | PASS_DONE
 
 
 def test_mode_change_starts_from_zero():
@@ -327,11 +327,11 @@
     engine = loaded_engine(act_value=0x7BFF, wgt_value=0x7BFF)
     beats = run_traffic(engine, [Command(256, FP16, clear=True).encode()])
     assert beat_values(beats[0][1])[0] == 0x7BFF
-    assert engine.flags == ACC_SATURATED | RESULT_SATURATED
+    assert engine.flags == ACC_SATURATED | RESULT_SATURATED | PASS_DONE
     engine = loaded_engine(act_value=0x8000, wgt_value=0x8000)
     beats = run_traffic(engine, [Command(2, INT16, clear=True).encode()])
     assert beat_values(beats[0][1])[0] == 0x7FFFFFFF
-    assert engine.flags == RESULT_SATURATED
+    assert engine.flags == RESULT_SATURATED | PASS_DONE
 
 
 # RESET
@@ -368,3 +368,87 @@
     engine.step(cmd=Command(4, INT16, act_bank=1).encode())
     engine.step()
     assert engine.status() == BUSY | 1 << 2 | WAIT_ACT | WAIT_WGT | HEAD_ACT_BANK
+
+
+# PASS DONE
+
+def pass_done_edges(engine, cycles=400):
+    """Edges at which the last beat was sampled, and those after which PASS_DONE read 1."""
+    last_beats, done = [], []
+    for _ in range(cycles):
+        beat = engine.result()
+        edge = engine.edge
+        if beat is not None and beat[2]:
+            last_beats.append(edge)
+        engine.step()
+        if engine.flags & PASS_DONE:
+            done.append(edge)
+    return last_beats, done
+
+
+def test_pass_done_set_by_last_beat():
+    engine = loaded_engine()
+    assert not engine.flags & PASS_DONE
+    issue(engine, Command(LANES, INT16, clear=True))
+    last_beats, done = pass_done_edges(engine)
+    assert len(last_beats) == 1
+    assert done and done[0] == last_beats[0]
+    assert engine.flags == PASS_DONE
+
+
+def test_pass_done_set_again_by_back_to_back_passes():
+    engine = loaded_engine(act_value=2, wgt_value=3)
+    commands = [Command(16, INT16, clear=True, act_bank=i % 2, wgt_bank=i % 2) for i in range(3)]
+    last_beats = []
+    for _ in range(400):
+        beat = engine.result()
+        if beat is not None and beat[2]:
+            last_beats.append(engine.edge)
+        taken = engine.step(cmd=commands[0].encode() if commands else None)
+        if taken[0]:
+            commands.pop(0)
+        if last_beats and engine.flags & PASS_DONE:
+            engine.clear_flags(PASS_DONE)
+    assert len(last_beats) == 3
+    assert [b - a for a, b in zip(last_beats, last_beats[1:])] == [16, 16]
+    assert not engine.flags & PASS_DONE
+
+
+def test_pass_done_clear_needs_byte_lane_0():
+    engine = loaded_engine()
+    issue(engine, Command(4, FP16, clear=True))
+    collect(engine)
+    assert engine.flags == PASS_DONE
+    engine.clear_flags(0xFFFF_FFFF, strobe=0b1110)
+    assert engine.flags == PASS_DONE
+    engine.clear_flags(0x3F)
+    assert engine.flags == PASS_DONE
+    engine.clear_flags(PASS_DONE, strobe=0b0001)
+    assert engine.flags == 0
+
+
+def test_pass_done_set_wins_over_its_clear():
+    engine = loaded_engine()
+    issue(engine, Command(4, INT16, clear=True))
+    for _ in range(400):
+        beat = engine.result()
+        if beat is not None and beat[2]:
+            engine.clear_flags(PASS_DONE)
+            engine.step()
+            break
+        engine.step()
+    assert engine.flags == PASS_DONE
+
+
+def test_pass_cut_by_reset_sets_no_pass_done():
+    engine = loaded_engine()
+    accept = issue(engine, Command(20, INT16, clear=True))
+    cut = accept + 20 + 17 + 2           # reset first sampled after beat 1
+    while engine.edge < cut:
+        engine.step()
+    for cycle in range(30):
+        assert engine.result() is None or not engine.result()[2]
+        engine.step(rst_n=0 if cycle < 5 else 1)
+        assert not engine.flags & PASS_DONE
+    assert collect(engine) == []
+    assert engine.flags == 0
