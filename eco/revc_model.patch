Revision C's rule in the reference model and its self-test: with CTRL.RATE_ENABLE at 0 every image
entry reads as 1x1 and the combiner runs by COMBINE.MODE. The generator adds scenario rate_off, every
mode with the rate image off and a measured tile of large draws resolved at 1x1.

--- a/model/cpr_ref.py
+++ b/model/cpr_ref.py
@@ -71,12 +71,14 @@
 
 def combined_rate(draw_code, image_code, regs):
     draw_w, draw_h = rate_fields(draw_code)
+
+    # a disabled rate image reads as 1x1 entries, and the combiner still runs
     if regs.rate_enable:
         image_w, image_h = rate_fields(image_code)
-        width = combine_axis(regs.mode, draw_w, image_w)
-        height = combine_axis(regs.mode, draw_h, image_h)
     else:
-        width, height = draw_w, draw_h
+        image_w, image_h = 0, 0
+    width = combine_axis(regs.mode, draw_w, image_w)
+    height = combine_axis(regs.mode, draw_h, image_h)
 
     # aspect reduction
     if width - height == 2:
--- a/tests/gen/gen_cases.py
+++ b/tests/gen/gen_cases.py
@@ -1207,9 +1207,69 @@
     return sc
 
 
+def entry_tile(rng, rates):
+    lanes = []
+    for ey in range(8):
+        for ex in range(8):
+            lanes.append(quad(rng, 8 * ex + rng.randrange(8), 8 * ey + rng.randrange(8), rng.choice(rates)))
+    return pair_beats(lanes)
+
+
+def paired_1x1_tile(rng, rates, regs, count=128):
+    # two side by side quads a beat on four banks, so at 1x1 every beat takes one cycle
+    origins = rng.sample([(x, y) for y in range(0, 64, 2) for x in range(0, 64, 4)], count)
+    beats = [ref.Beat([quad(rng, x, y, rng.choice(rates)), quad(rng, x + 2, y, rng.choice(rates))])
+             for x, y in origins]
+    record = [0] * 64
+    for beat in beats:
+        assert ref.slot_cycles(beat, record, regs) == 1 and ref.merge_cycles(beat, record, regs) == 1
+    beats.append(ref.Beat([None, None], store=1))
+    return beats
+
+
+def after_poll(sc, beats):
+    # offered once the poll has seen the set applied, so that the bench knows the set of every beat
+    beats[0].gap = LATENCY + DRAIN + 400
+    sc.cycles += 400
+    return beats
+
+
+def rate_off():
+    sc = Scenario("rate_off", 1515, figures=1)
+    rng = sc.rng
+    sc.begin(ctrl=3, combine=ref.MODE_REPLACE, clear=0x3C3C3C3C)
+    large = [0x1, 0x4, RATE_2X2, RATE_2X4, RATE_4X2, RATE_4X4]
+    info = sc.tile(entry_tile(rng, large), note="rate image on under replace")
+
+    # every mode with the rate image off, mode 6 first
+    # Mode 6 keeps the draw rate. A kill decoded from MODE[1:0] alone would take it to 1x1 too.
+    for mode in (6, ref.MODE_REPLACE, ref.MODE_MIN, ref.MODE_KEEP, ref.MODE_MAX, ref.MODE_SUM, 5, 7):
+        sc.write(sc.store_at(info, 10), ref.ADDR_COMBINE, mode)
+        if sc.registers[ref.ADDR_CTRL] != 1:
+            sc.write("now", ref.ADDR_CTRL, 1)
+        sc.poll()
+        sc.apply()
+        info = sc.tile(after_poll(sc, entry_tile(rng, large)), note=f"rate image off, combine mode {mode}")
+
+    # large draws at 1x1, measured
+    # Every beat takes one slot cycle. Paced by its draw rates the tile would not fill in 128 cycles.
+    sc.write(sc.store_at(info, 10), ref.ADDR_COMBINE, ref.MODE_REPLACE)
+    sc.poll()
+    sc.apply()
+    beats = after_poll(sc, paired_1x1_tile(rng, [RATE_2X2, RATE_2X4, RATE_4X2, RATE_4X4], sc.unit.applied))
+    sc.measure = sc.tiles
+    info = sc.tile(beats, note="rate image off under replace, 2x2 to 4x4 draws at 1x1, measured")
+
+    sc.write(sc.store_at(info, 10), ref.ADDR_CTRL, 3)
+    sc.poll()
+    sc.apply()
+    sc.tile(after_poll(sc, entry_tile(rng, large)), note="rate image on again under replace")
+    return sc
+
+
 SCENARIOS = [workload, rates, conflicts, overdraw, rate_ring, backpressure, config,
              reset_gpu, reset_cfg, reset_both, reset_transfer, first_access,
-             reset_both_sweep, reset_gpu_sweep]
+             reset_both_sweep, reset_gpu_sweep, rate_off]
 
 
 def main():
--- a/tests/gen/test_ref.py
+++ b/tests/gen/test_ref.py
@@ -63,6 +63,14 @@
     assert ref.combined_rate(0x4, 0xA, ref.RegisterSet(1, 0, ref.MODE_SUM, 0)) == (1, 0)
 
 
+def test_rate_image_off():
+    # entries read as 1x1, so replace and min give 1x1 and every other mode keeps the draw rate
+    for mode in range(8):
+        expected = (0, 0) if mode in (ref.MODE_REPLACE, ref.MODE_MIN) else (2, 1)
+        assert ref.combined_rate(0x9, 0xA, ref.RegisterSet(1, 0, mode, 0)) == expected
+    assert ref.combined_rate(0x9, 0xA, ref.RegisterSet(1, 1, ref.MODE_REPLACE, 0)) == (2, 2)
+
+
 def test_overdraw_in_program_order():
     lane_a = ref.Lane(0, 0, 0x5, [1, 2, 3, 4], [0xFFFF] * 4)
     lane_b = ref.Lane(1, 1, 0x0, [5, 6, 7, 8], [0, 0, 0, 1])
