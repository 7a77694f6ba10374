--- a/tb/fsync_tb.sv
+++ b/tb/fsync_tb.sv
@@ -134,7 +134,7 @@
       $finish;
     end
     void'($value$plusargs("period_ns=%f", period_ns));
-    case_dir = {"tests/cases/", test_name, "/"};
+    case_dir = {"build/eco1/tests/cases/", test_name, "/"};
     for (int k = 0; k < 16; k++) meta[k] = '0;
     $readmemh({case_dir, "meta.hex"}, meta);
     if (meta[5] == 0 || $isunknown(meta[5])) begin
@@ -366,6 +366,9 @@
   int          exp_next [0:3];
   int          est_seen = 0;
   int          est_ignored = 0;
+  int          flywheel_matched = 0;
+  int          flywheel_carried = 0;
+  int          max_flywheel_latency = 0;
   int          max_latency = 0;
   int          last_pair_beat_a[0:3];
 
@@ -477,12 +480,25 @@
       return;
     end
     if (!exp_flags[c][k][1]) last_pair_beat_a[c] = exp_a[c][k];
+    if (exp_flags[c][k][1]) begin
+      flywheel_matched++;
+      if (est_data[17:0] != 18'd0) flywheel_carried++;
+    end
     if (exp_flags[c][k][0]) begin
       latency = now - accept_edge[exp_later[c][k]];
-      if (latency > max_latency) max_latency = latency;
-      if (latency > LATENCY_LIMIT)
-        fail($sformatf("edge %0d: estimate %s took %0d cycles after the later pilot's last sample",
-                       now, est_text(est_data), latency));
+      if (exp_flags[c][k][1]) begin
+        if (latency > max_flywheel_latency) max_flywheel_latency = latency;
+      end else begin
+        if (latency > max_latency) max_latency = latency;
+      end
+      if (latency > LATENCY_LIMIT) begin
+        if (exp_flags[c][k][1])
+          fail($sformatf("edge %0d: estimate %s took %0d cycles after the acceptance of sample N",
+                         now, est_text(est_data), latency));
+        else
+          fail($sformatf("edge %0d: estimate %s took %0d cycles after the later pilot's last sample",
+                         now, est_text(est_data), latency));
+      end
     end
   endtask
 
@@ -967,6 +983,9 @@
       $display("BENCH largest estimate latency %0d cycles", max_latency);
     end
     $display("BENCH largest stamp lag %0.1f ns of %0.1f ns allowed", stamp_lag_max, stamp_tolerance_ns);
+    $display("BENCH %0d flywheel estimates matched, %0d of them with a magnitude",
+             flywheel_matched, flywheel_carried);
+    $display("BENCH largest flywheel estimate latency %0d cycles after sample N", max_flywheel_latency);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -2,6 +2,7 @@
 # FSYNC bench case generator
 
 import argparse
+import bisect
 import math
 import sys
 from dataclasses import dataclass
@@ -156,6 +157,17 @@
 
 
 @dataclass
+class Part:
+    """A part of a run from its first edge on, and the stimulus settings it was made with."""
+    first_edge: int
+    name: str
+    description: str
+    rng: object = None
+    noise: object = None
+    data_amp: float = None
+
+
+@dataclass
 class Expected:
     estimate: fm.Estimate
     beat_later: int
@@ -193,6 +205,31 @@
         # Beats that the bench makes itself instead of reading them (see prefix_samples)
         self.prefix = 0
 
+        self.parts = [Part(0, name, description)]
+
+    def add_part(self, first_edge, name, description, seed, noise=3.0, data_amp=12.0):
+        """Begin a later part of the run, with a generator and levels of its own.
+
+        The finished part keeps its generator, so that its samples, phases and read
+        fillers come out as they would without the parts after it.
+        """
+        finished = self.parts[-1]
+        finished.rng, finished.noise, finished.data_amp = self.rng, self.noise, self.data_amp
+        self.parts.append(Part(int(first_edge), name, description))
+        self.rng = np.random.default_rng(seed)
+        self.noise = noise
+        self.data_amp = data_amp
+
+    def stimulus(self, k):
+        """Generator, noise and data level of part k."""
+        part = self.parts[k]
+        if k == len(self.parts) - 1:
+            return self.rng, self.noise, self.data_amp
+        return part.rng, part.noise, part.data_amp
+
+    def part_of(self, edge):
+        return bisect.bisect_right([p.first_edge for p in self.parts], edge) - 1
+
     # beat schedules
 
     def full_rate(self, first_edge, count, first_chan=0):
@@ -379,6 +416,7 @@
         if case.auto_stamps:
             self.add_stamps()
         self.dont_care()
+        self.check_parts()
         self.check_intent()
         return self
 
@@ -579,28 +617,12 @@
         case = self.case
         self.samples = {}
         for chan in range(4):
-            count = len(self.channel_beats[chan])
-            rng = np.random.default_rng(int(case.rng.integers(0, 1 << 31)))
-            x = np.zeros(count, dtype=complex)
-            data = (rng.choice([1, -1], count) + 1j * rng.choice([1, -1], count)) * case.data_amp
-            used = np.zeros(count, dtype=bool)
-            for frame in case.frames[chan]:
-                taps = frame.taps
-                n = np.arange(count)
-                rotation = np.exp(1j * (2 * np.pi * frame.turns * n + frame.phase))
-                for send, offset, amp, pilot in ((frame.send_a, 0, frame.amp_a, taps[0]),
-                                                 (frame.send_b, frame.delay, frame.amp_b, taps[1])):
-                    lo = frame.start + offset
-                    hi = lo + fm.TAPS
-                    if hi > count or lo < 0:
-                        raise CaseError(f"{case.name}: frame at {frame.start} on channel {chan} "
-                                        "runs past the stream")
-                    used[max(0, frame.start - 40):min(count, frame.start + 330)] = True
-                    if send:
-                        x[lo:hi] += amp * pilot * rotation[lo:hi]
-            x += np.where(used, 0, data)
-            sigma = case.noise[chan] if isinstance(case.noise, (list, tuple)) else case.noise
-            x += rng.normal(0, sigma, count) + 1j * rng.normal(0, sigma, count)
+            edges = [case.beats[index][0] for index in self.channel_beats[chan]]
+            bounds = [0] + [bisect.bisect_left(edges, part.first_edge)
+                            for part in case.parts[1:]] + [len(edges)]
+            x = np.zeros(len(edges), dtype=complex)
+            for k in range(len(case.parts)):
+                x[bounds[k]:bounds[k + 1]] = self.part_signal(chan, k, bounds)
             for lo, hi in case.mute[chan]:
                 x[lo:hi] = 0
             i = np.clip(np.round(x.real), -128, 127).astype(np.int64)
@@ -609,6 +631,41 @@
         if case.prefix:
             self.prefix_signals()
 
+    def part_signal(self, chan, k, bounds):
+        """Samples of chan in part k, which holds channel samples bounds[k] to bounds[k + 1] - 1.
+
+        A frame belongs to the part in which it starts and must end in it.
+        """
+        case = self.case
+        source, noise, data_amp = case.stimulus(k)
+        first, end = bounds[k], bounds[k + 1]
+        count = end - first
+        rng = np.random.default_rng(int(source.integers(0, 1 << 31)))
+        x = np.zeros(count, dtype=complex)
+        data = (rng.choice([1, -1], count) + 1j * rng.choice([1, -1], count)) * data_amp
+        used = np.zeros(count, dtype=bool)
+        n = np.arange(first, end)
+        for frame in case.frames[chan]:
+            if bisect.bisect_right(bounds[1:-1], frame.start) != k:
+                continue
+            taps = frame.taps
+            rotation = np.exp(1j * (2 * np.pi * frame.turns * n + frame.phase))
+            for send, offset, amp, pilot in ((frame.send_a, 0, frame.amp_a, taps[0]),
+                                             (frame.send_b, frame.delay, frame.amp_b, taps[1])):
+                lo = frame.start + offset - first
+                hi = lo + fm.TAPS
+                if hi > count or lo < 0:
+                    raise CaseError(f"{case.name}: frame at {frame.start} on channel {chan} "
+                                    "runs past the stream")
+                start = frame.start - first
+                used[max(0, start - 40):min(count, start + 330)] = True
+                if send:
+                    x[lo:hi] += amp * pilot * rotation[lo:hi]
+        x += np.where(used, 0, data)
+        sigma = noise[chan] if isinstance(noise, (list, tuple)) else noise
+        x += rng.normal(0, sigma, count) + 1j * rng.normal(0, sigma, count)
+        return x
+
     def prefix_signals(self):
         """Put the bench's own samples in place of the first case.prefix beats."""
         case = self.case
@@ -698,15 +755,21 @@
                         beat_later = indices[estimate.count_later]
                         beat_a = indices[estimate.count_a]
                     edge_later = case.beats[beat_later][0]
-                    latency = not estimate.flywheel and self.regular(chan, indices,
-                                                                       estimate.count_later,
-                                                                       estimate.count_n)
+                    # A flywheel estimate's latency counts from sample N, whose beat
+                    # stands in beat_later.
+                    first = estimate.count_n if estimate.flywheel else estimate.count_later
+                    latency = self.regular(chan, indices, first, estimate.count_n)
                     record = Expected(estimate, beat_later, beat_a, edge_n, edge_later, latency)
                     self.expected.append(record)
                     self.estimates[chan].append(record)
 
     def regular(self, chan, indices, first, last):
         edges = [self.case.beats[indices[k]][0] for k in range(first, min(last + 5, len(indices)))]
+
+        # Leave out a later part's beats. The part begins where the run so far would have
+        # ended, so an estimate before it meets the end of the stream as it did alone.
+        part = self.case.part_of(edges[0])
+        edges = [edge for edge in edges if self.case.part_of(edge) == part]
         return all(b - a == 16 for a, b in zip(edges, edges[1:]))
 
     # status register expectations
@@ -868,12 +931,29 @@
 
     # intent of the case
 
+    def check_parts(self):
+        """A later part starts once the ring operations and estimates before it are done."""
+        case = self.case
+        for part in case.parts[1:]:
+            start = part.first_edge
+            busy = [op for op in case.ops if op.edge < start <= ring_edge_time(op.next_ring) / PERIOD]
+            busy += [op for op in case.ops if op.kind == KIND_STAMP and
+                     case.beats[op.extra][0] < start <= op.edge]
+            late = [r for c in range(4) for r in self.estimates[c]
+                    if r.edge_n < start < r.edge_later + LATENCY]
+            if busy or late or any(low <= start <= high for low, high in case.core_resets):
+                raise CaseError(f"{case.name}: part {part.name} at edge {start} meets "
+                                f"{len(busy)} ring operations and {len(late)} estimates before it")
+
     def check_intent(self):
         for check in self.case.intent:
             check(self)
 
-    def states_of(self, chan):
-        return [r.estimate.state for r in self.estimates[chan]]
+    def part_records(self, chan, part):
+        return [r for r in self.estimates[chan] if self.case.part_of(r.edge_n) == part]
+
+    def states_of(self, chan, part=0):
+        return [r.estimate.state for r in self.part_records(chan, part)]
 
     # output files
 
@@ -881,6 +961,8 @@
         case = self.case
         folder.mkdir(parents=True, exist_ok=True)
         note = f"{HEADER}\n// case {case.name}: {case.description}\n"
+        for part in case.parts[1:]:
+            note += f"// then from edge {part.first_edge}, {part.name}: {part.description}\n"
 
         # beats with gap, accepted flag, channel, I and Q
         # The bench makes the prefix beats itself, so the file starts after them and
@@ -956,9 +1038,16 @@
         case = self.case
         per_chan = {c: len([r for r in self.expected if r.estimate.chan == c]) for c in range(4)}
         stamps = sum(1 for op in case.ops if op.kind == KIND_STAMP)
-        return (f"{case.name:11s} beats {len(case.beats):6d}  ring operations {len(case.ops):4d}  "
-                f"stamp reads {stamps:3d}  estimates {len(self.expected):3d} {per_chan}  "
-                f"dropped {self.dropped}  windows {len(self.windows)}  end edge {case.end_edge}")
+        lines = [f"{case.name:11s} beats {len(case.beats):6d}  ring operations {len(case.ops):4d}  "
+                 f"stamp reads {stamps:3d}  estimates {len(self.expected):3d} {per_chan}  "
+                 f"dropped {self.dropped}  windows {len(self.windows)}  end edge {case.end_edge}"]
+        for k, part in enumerate(case.parts[1:], 1):
+            records = [r for r in self.expected if case.part_of(r.edge_n) == k]
+            flywheel = [r for r in records if r.estimate.flywheel]
+            mags = sorted({r.estimate.mag for r in flywheel})
+            lines.append(f"{'':11s} then {part.name} from edge {part.first_edge}: estimates "
+                         f"{len(records)}, flywheel {len(flywheel)} with magnitudes {mags}")
+        return "\n".join(lines)
 
 
 # common set-up of a run
@@ -1024,11 +1113,12 @@
     raise CaseError(f"{case.name}: channel {chan} has no sample {count}")
 
 
-def expect_states(chan, states, tail=()):
+def expect_states(chan, states, tail=(), part=0):
     def check(builder):
-        got = builder.states_of(chan)
+        got = builder.states_of(chan, part)
         if got != states and got not in [states + list(tail[:k + 1]) for k in range(len(tail))]:
-            raise CaseError(f"{builder.case.name}: channel {chan} states {got}, meant {states}")
+            name = builder.case.parts[part].name
+            raise CaseError(f"{name}: channel {chan} states {got}, meant {states}")
     return check
 
 
@@ -1724,6 +1814,282 @@
     return case
 
 
+# later parts of a run
+
+def restart(case, book, name, description, seed, pairs, regs, samples):
+    """Begin a later part where the run so far would have ended; returns when run is in effect.
+
+    The part stops the core and holds its new beats while the configuration and the
+    pairs are loaded, then runs on for the given number of samples a channel.
+    """
+    start = case.beats[-1][0] + 4096 + 100
+    case.add_part(start, name, description, seed)
+
+    # stop and wait for the core
+    case.write(start, CTRL, 0, note="stop")
+    case.poll(start + 10, STATUS, 0, 1)
+
+    # load the configuration and the pairs, then run
+    load = start + 2700
+    for addr, value in regs.items():
+        case.write(load, addr, value)
+    load_pairs(case, load, book, sorted(set(pairs)))
+    case.write(load, CTRL, 1, note="run")
+    cycles = 10 + 2 * (len(regs) + 1) + 9 * fm.SEGMENTS * len(set(pairs))
+    ready = load + math.ceil(cycles * RING_PERIOD / PERIOD) + CONFIG_EDGES + 40
+
+    # send beats once the stop is in effect
+    first = start + CONFIG_EDGES + 100
+    case.full_rate(first, 4 * ((ready - first) // 16 + samples))
+    return ready
+
+
+def followed_by(make, *parts):
+    def make_all(book):
+        case = make(book)
+        for part in parts:
+            part(case, book)
+        return case
+    return make_all
+
+
+def pilot_a_magnitude(builder, book, chan, pair, n_a):
+    i, q = builder.samples[chan]
+    memory = fm.TemplateMemory([w for p in range(16) for w in book.words[p]])
+    found_a, _ = fm.search_hypotheses(i, q, memory, pair)
+    return int(found_a.mag[n_a - 255])
+
+
+def shared_magnitude_misses(builder, part):
+    """Flywheel estimates whose magnitude differs from the last pair estimate of any channel."""
+    records = sorted((r for c in range(4) for r in builder.part_records(c, part)),
+                     key=lambda r: r.edge_n)
+    newest = None
+    count = 0
+    for record in records:
+        if not record.estimate.flywheel:
+            newest = record.estimate.mag
+        elif newest is not None and abs(newest - record.estimate.mag) > 1000:
+            count += 1
+    return count
+
+
+def part_magnitude(case, book):
+    part = len(case.parts)
+    pairs = [1, 6, 11, 15]
+
+    # A frame's sidelobes reach about a third of its level and pair with its pilot A as
+    # soon as it is ready. The thresholds are kept above them, and pilot B always follows
+    # pilot A, so that every declared pair is a planted one.
+    regs = config_regs(thr_search=0x0400, thr_lock=0x0400, sclf=0x0222,
+                       pilot_sel=pilot_sel(pairs))
+    ready = restart(case, book, "magnitude",
+                    "flywheel estimates carry the magnitude of the pair that set E", 1414,
+                    pairs, regs, 3100)
+
+    # Frames by number, one frame length apart, with the level of each. Channel 0 locks
+    # low, ignores a strong pair out of window, coasts twice and locks again higher.
+    # Channel 1 locks high, and channel 2 ignores a pair out of window in flywheel.
+    plans = {
+        0: {0: 4800, 1: 4800, 4: 8000},
+        1: {0: 10000, 1: 10000, 2: 10000, 3: 10000},
+        2: {0: 10000, 1: 10000, 4: 5600},
+    }
+    ignored = {0: (1, 10000), 2: (2, 6400)}
+    delays = {0: 6, 1: 13, 2: 21}
+    bins = {0: 1, 1: 3, 2: 6}
+    first = {}
+    for chan, plan in plans.items():
+        first[chan] = first_sample_after(case, chan, ready + 600) + 20 + 90 * chan
+        for k, level in plan.items():
+            add_frame(case, book, chan, first[chan] + 512 * k, pairs[chan], delays[chan],
+                      bins[chan], level=level)
+        after, level = ignored.get(chan, (None, None))
+        if after is not None:
+            add_frame(case, book, chan, first[chan] + 512 * after + 200, pairs[chan], 3,
+                      (bins[chan] + 2) % 8, level=level)
+    status_reads(case, ready + 4000, case.beats[-1][0], 9000)
+
+    def check(builder):
+        records = {chan: builder.part_records(chan, part) for chan in plans}
+        for chan, (after, _) in ignored.items():
+            n_a = first[chan] + 512 * after + 200 + 255
+            beat_a = builder.channel_beats[chan][n_a]
+            if any(r.beat_a == beat_a for r in records[chan]):
+                raise CaseError(f"magnitude: channel {chan} pair at {n_a} is not ignored")
+            ignored_mag = pilot_a_magnitude(builder, book, chan, pairs[chan], n_a)
+            kept = []
+            for record in records[chan]:
+                if record.edge_n < case.beats[beat_a][0]:
+                    continue
+                if not record.estimate.flywheel:
+                    break
+                kept.append(record.estimate.mag)
+            if ignored_mag < 4 * regs[THR_LOCK] or len(kept) < 1 or \
+                    min(abs(m - ignored_mag) for m in kept) < 2000:
+                raise CaseError(f"magnitude: channel {chan} ignored pair at {ignored_mag}, "
+                                f"flywheel estimates at {kept}")
+        for chan in plans:
+            last = None
+            for record in records[chan]:
+                if not record.estimate.flywheel:
+                    last = record.estimate.mag
+                elif record.estimate.mag != last:
+                    raise CaseError(f"magnitude: channel {chan} coasts at {record.estimate.mag} "
+                                    f"after a pair at {last}")
+        mags = {chan: [r.estimate.mag for r in records[chan] if not r.estimate.flywheel]
+                for chan in plans}
+        if abs(mags[0][1] - mags[1][1]) < 2000 or abs(mags[0][-1] - mags[0][1]) < 1000:
+            raise CaseError(f"magnitude: pair magnitudes {mags}")
+        if shared_magnitude_misses(builder, part) < 3:
+            raise CaseError("magnitude: too few flywheel estimates tell a shared register")
+    case.intent += [check, expect_states(0, [1, 2, 3, 3, 2, 3], part=part),
+                    expect_states(1, [1, 2, 2, 2, 3, 3], part=part),
+                    expect_states(2, [1, 2, 3, 3, 2, 3], part=part)]
+
+
+def part_straight_lock(case, book):
+    part = len(case.parts)
+    pairs = [5, 9, 12, 14]
+    moved = [3, 8, 12, 14]
+    regs = config_regs(thr_search=0x0400, thr_lock=0x0400, sclf=0x0221,
+                       pilot_sel=pilot_sel(pairs))
+    ready = restart(case, book, "straight_lock",
+                    "search straight to lock with CHECK_COUNT 1 after a restart", 1515,
+                    pairs, regs, 2950)
+
+    # two frames in lock, channel 0 strong and channel 1 weak
+    levels = {0: (10000, 5200), 1: (5200, 9000)}
+    delays = {0: 8, 1: 17}
+    first = {}
+    for chan in (0, 1):
+        first[chan] = first_sample_after(case, chan, ready + 600) + 30 + 70 * chan
+        for k in range(2):
+            add_frame(case, book, chan, first[chan] + 512 * k, pairs[chan], delays[chan],
+                      2 + chan, level=levels[chan][0])
+
+    # stop before the next frame is missed, load new pairs and move both channels to them
+    stop = edge_of_sample(case, 1, first[1] + 512 + 420)
+    case.write(stop, CTRL, 0, note="stop")
+    case.poll(stop + 10, STATUS, 0, 1)
+    load = stop + 2700
+    new = {}
+    for chan in (0, 1):
+        taps, words = book.variant(moved[chan], 1500 + chan)
+        new[chan] = taps
+        for segment, word in enumerate(words):
+            case.template(load, 16 * moved[chan] + segment, word, fate="taken")
+    load_end = load + math.ceil(2 * 16 * 9 * RING_PERIOD / PERIOD) + 100
+    case.read(load_end, STATUS, note="nothing lost")
+    case.write(load_end + 20, PILOT_SEL, pilot_sel(moved), note="pilot change")
+    case.write(load_end + 60, CTRL, 1, note="run")
+    resumed = load_end + 60 + CONFIG_EDGES + 300
+
+    # one frame each on the new pairs, then misses
+    again = {}
+    for chan in (0, 1):
+        again[chan] = first_sample_after(case, chan, resumed) + 40 + 60 * chan
+        add_frame(case, book, chan, again[chan], moved[chan], 30 - delays[chan], 6 - 5 * chan,
+                  level=levels[chan][1], taps=new[chan])
+    status_reads(case, resumed + 500, case.beats[-1][0], 8000)
+
+    def check(builder):
+        for chan in (0, 1):
+            records = [r.estimate for r in builder.part_records(chan, part)]
+            locked, restarted = records[1], records[2]
+            stale = (locked.frame_start + regs[FRAME_LEN]) & fm.INDEX_MASK
+            if abs(fm.s16(restarted.frame_start - stale)) <= 2 * fm.Config(sclf=regs[SCLF]).slip:
+                raise CaseError(f"straight_lock: channel {chan} restarts near the old E")
+            if abs(locked.mag - restarted.mag) < 3000:
+                raise CaseError(f"straight_lock: channel {chan} magnitudes {locked.mag}, "
+                                f"{restarted.mag}")
+            coasted = [e.mag for e in records[3:]]
+            if coasted != [restarted.mag] * 2:
+                raise CaseError(f"straight_lock: channel {chan} flywheel magnitudes {coasted}")
+    case.intent += [check] + [expect_states(chan, [2, 2, 2, 3, 3], part=part) for chan in (0, 1)]
+
+
+def part_coast_config(case, book):
+    part = len(case.parts)
+    pairs = [3, 8, 10, 13]
+    regs = config_regs(thr_search=0x0400, thr_lock=0x0400, sclf=0x0232,
+                       pilot_sel=pilot_sel(pairs))
+    ready = restart(case, book, "coast_config",
+                    "a raised THR_LOCK and a new PILOT_SEL while the channels coast", 1616,
+                    pairs, regs, 3300)
+
+    # two frames each, so that both channels lock, then misses
+    levels = {0: 6000, 1: 9000}
+    delays = {0: -12, 1: 19}
+    first = {}
+    for chan in (0, 1):
+        first[chan] = first_sample_after(case, chan, ready + 600) + 50 + 80 * chan
+        for k in range(2):
+            add_frame(case, book, chan, first[chan] + 512 * k, pairs[chan], delays[chan],
+                      4 + 3 * chan, level=levels[chan])
+
+    # raise THR_LOCK above both kept magnitudes and move channel 1 to another pair
+    # The write lands halfway between the first and the second miss of both channels,
+    # where no candidate of either channel is near a threshold.
+    thr_raised = 0x1000
+    moved = [pairs[0], pairs[3], pairs[2], pairs[3]]
+    write = max(edge_of_sample(case, chan, first[chan] + 512 * 2 + 255 + 250) for chan in (0, 1))
+    case.write(write, THR_LOCK, thr_raised, note="threshold raised in flywheel")
+    case.write(write + 40, PILOT_SEL, pilot_sel(moved), note="pilot change in flywheel")
+    status_reads(case, ready + 4000, case.beats[-1][0], 9000)
+
+    def check(builder):
+        for chan in (0, 1):
+            records = builder.part_records(chan, part)
+            locked = records[1].estimate
+            if locked.mag >= 4 * thr_raised:
+                raise CaseError(f"coast_config: channel {chan} locks at {locked.mag}, above the "
+                                f"raised threshold")
+            coasted = [r for r in records[2:] if r.estimate.flywheel]
+            later = [r for r in coasted if r.edge_n > write + CONFIG_EDGES]
+            if len(later) < 2 or any(r.estimate.mag != locked.mag for r in coasted):
+                raise CaseError(f"coast_config: channel {chan} locked at {locked.mag}, coasts at "
+                                f"{[r.estimate.mag for r in coasted]}, {len(later)} after the write")
+    case.intent += [check] + [expect_states(chan, [1, 2, 3, 3, 3], part=part) for chan in (0, 1)]
+
+
+def part_check_lower(case, book):
+    part = len(case.parts)
+    pairs = [2, 7, 4, 11]
+    regs = config_regs(thr_search=0x0400, thr_lock=0x0400, sclf=0x0234,
+                       pilot_sel=pilot_sel(pairs))
+    ready = restart(case, book, "check_lower",
+                    "CHECK_COUNT lowered while two channels are in check", 1717,
+                    pairs, regs, 2250)
+
+    # channel 0 gets two frames before the write, channel 1 one
+    delays = {0: 5, 1: -9}
+    frames = {0: range(4), 1: range(1, 4)}
+    first = {}
+    for chan in (0, 1):
+        first[chan] = first_sample_after(case, chan, ready + 600) + 40 + 70 * chan
+        for k in frames[chan]:
+            add_frame(case, book, chan, first[chan] + 512 * k, pairs[chan], delays[chan],
+                      2 + 3 * chan, level=8000)
+
+    # lower CHECK_COUNT from 4 to 1 between the second and third frames of channel 0
+    # The next pair in window takes each channel's hits above the new count, so it
+    # locks the channel only if the hits are compared as at least the count.
+    write = max(edge_of_sample(case, chan, first[chan] + 512 + 255 + 250) for chan in (0, 1))
+    case.write(write, SCLF, 0x0231, note="CHECK_COUNT lowered in check")
+    status_reads(case, ready + 4000, case.beats[-1][0], 9000)
+
+    def check(builder):
+        for chan, before in ((0, 2), (1, 1)):
+            records = builder.part_records(chan, part)
+            if len(records) < before + 2 or records[before - 1].edge_n > write or \
+                    records[before].edge_n < write + CONFIG_EDGES:
+                raise CaseError(f"check_lower: channel {chan} estimates at "
+                                f"{[r.edge_n for r in records]}, the write at {write}")
+    case.intent += [check, expect_states(0, [1, 1, 2, 2], part=part),
+                    expect_states(1, [1, 2, 2], part=part)]
+
+
 WRAP = 1 << 16
 
 
@@ -1784,8 +2150,8 @@
     "templates": case_templates,
     "adjacent": case_adjacent,
     "expiry": case_expiry,
-    "lists": case_lists,
-    "lost": case_lost,
+    "lists": followed_by(case_lists, part_magnitude, part_coast_config),
+    "lost": followed_by(case_lost, part_straight_lock, part_check_lower),
     "drift": case_drift,
     "long_run": case_long_run,
 }
