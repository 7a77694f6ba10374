--- a/model/fsync_model.py
+++ b/model/fsync_model.py
@@ -252,6 +252,7 @@
     expected: int = 0
     last_bin: int = 0
     last_delay: int = 0
+    last_mag: int = 0
     holdoff: bool = False
     holdoff_index: int = 0
     list_a: list = field(default_factory=list)
@@ -320,7 +321,7 @@
                     self.state = FLYWHEEL
                     assert estimate is None
                     estimate = Estimate(self.chan, FLYWHEEL, self.last_bin, self.last_delay,
-                                        self.expected, 0, True, group, count_n)
+                                        self.expected, self.last_mag, True, group, count_n)
                     self.expected = (self.expected + cfg.frame_len) & INDEX_MASK
         return estimate
 
@@ -342,6 +343,7 @@
         self.expected = (start + cfg.frame_len) & INDEX_MASK
         self.last_bin = a.bin
         self.last_delay = delay
+        self.last_mag = a.mag
         return Estimate(self.chan, self.state, a.bin, delay, start, a.mag, False, group,
                         4 * group + 3, a.count, b.count)
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -29,11 +29,15 @@
 
 
 def frame_signal(length, frames, taps_a, taps_b, amplitude, turns_per_sample=0.0):
-    """Pilot A at each frame start f and pilot B delayed by d, with a carrier offset."""
+    """Pilot A at each frame start f and pilot B delayed by d, with a carrier offset.
+
+    A frame given as (f, d, amplitude) overrides the common amplitude.
+    """
     x = np.zeros(length, dtype=complex)
-    for start, delay in frames:
-        x[start:start + fm.TAPS] += amplitude * taps_a
-        x[start + delay:start + delay + fm.TAPS] += amplitude * taps_b
+    for start, delay, *level in frames:
+        scale = level[0] if level else amplitude
+        x[start:start + fm.TAPS] += scale * taps_a
+        x[start + delay:start + delay + fm.TAPS] += scale * taps_b
     x *= np.exp(2j * np.pi * turns_per_sample * np.arange(length))
     return quantise(x)
 
@@ -145,7 +149,8 @@
     # search -> check -> lock, then two misses: flywheel, search
     assert states == [fm.CHECK, fm.LOCK, fm.LOCK, fm.FLYWHEEL], states
     flywheel = result.estimates[-1]
-    assert flywheel.frame_start == 1836 and flywheel.mag == 0 and flywheel.delay == 5
+    assert flywheel.frame_start == 1836 and flywheel.delay == 5
+    assert flywheel.mag == result.estimates[-2].mag > 0
     assert result.states[-1] == fm.SEARCH
     assert fm.FLYWHEEL in result.states
 
@@ -162,6 +167,44 @@
     assert states == [fm.CHECK, fm.LOCK, fm.FLYWHEEL, fm.LOCK], states
 
 
+def test_flywheel_magnitude():
+    taps_a = qpsk_taps(15)
+    taps_b = qpsk_taps(16)
+    memory = memory_with(0, taps_a, taps_b)
+    cfg = pair_config(sclf=0x0222)
+
+    # lock at amplitude 16, a stronger pair out of window, two misses, lock at 28
+    frames = [(300, 4, 16), (812, 4, 16), (1012, 9, 36), (2348, 4, 28)]
+    i, q = frame_signal(3400, frames, taps_a, taps_b, 0)
+    result = run(i, q, memory, cfg)
+    states = [e.state for e in result.estimates]
+    assert states == [fm.CHECK, fm.LOCK, fm.FLYWHEEL, fm.FLYWHEEL, fm.LOCK, fm.FLYWHEEL], states
+    mags = [e.mag for e in result.estimates]
+    assert mags[2] == mags[3] == mags[1] and mags[5] == mags[4], mags
+    assert mags[4] > mags[1] + 2000, mags
+    assert all(e.delay == 4 for e in result.estimates)
+
+
+def test_flywheel_magnitude_after_restart():
+    taps = [qpsk_taps(seed) for seed in (17, 18, 19, 20)]
+    first = fm.Setting(pair_config(sclf=0x0221), memory_with(0, taps[0], taps[1]))
+    second = fm.Setting(pair_config(sclf=0x0221, pilot_sel=1), memory_with(1, taps[2], taps[3]))
+
+    # lock twice at amplitude 36, run = 0, new pair straight to lock at 16, miss
+    i_first, q_first = frame_signal(3000, [(300, 6, 36), (812, 6, 36)], taps[0], taps[1], 0)
+    i_second, q_second = frame_signal(3000, [(2000, -11, 16)], taps[2], taps[3], 0)
+    i = np.clip(i_first + i_second, -128, 127)
+    q = np.clip(q_first + q_second, -128, 127)
+    settings = [first] * 350 + [None] * 100 + [second] * 300
+    result = fm.run_channel(0, i, q, settings)
+    states = [e.state for e in result.estimates]
+    assert states == [fm.LOCK, fm.LOCK, fm.LOCK, fm.FLYWHEEL], states
+    locked, again, flywheel = result.estimates[1:]
+    assert again.frame_start == 2000 and again.mag < locked.mag - 4000, (locked.mag, again.mag)
+    kept = (flywheel.bin, flywheel.delay, flywheel.mag)
+    assert kept == (again.bin, again.delay, again.mag), (kept, str(again))
+
+
 # peak lists
 
 def test_insert_ties_after_equal():
