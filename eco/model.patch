diff -Naur a/model/arith.py b/model/arith.py
--- a/model/arith.py
+++ b/model/arith.py
@@ -33,6 +33,13 @@
     return saturate((product + rounding(shift)) >> shift, bits)
 
 
+def clipped(acc, mult, shift, bits):
+    """How many requantized values lie outside the signed range before saturation (exactly at its ends counts not)."""
+    product = np.asarray(acc, dtype=np.int64) * int(mult)
+    value = (product + rounding(shift)) >> shift
+    return int(np.count_nonzero((value < -(1 << (bits - 1))) | (value > (1 << (bits - 1)) - 1)))
+
+
 def pwl(q, func):
     q = np.asarray(q, dtype=np.int64)
     if func == FUNC_NONE:
diff -Naur a/model/device.py b/model/device.py
--- a/model/device.py
+++ b/model/device.py
@@ -18,6 +18,7 @@
 REG_LAYERS = 0x0007
 REG_GATHER_SHIFT = 0x0008
 REG_LATENT_ADDR = 0x0009
+REG_CLIPPED_SAMPLES = 0x000A
 REG_STAGE_SCALE = 0x0010
 REG_CONTEXT = 0x0020
 REG_LAYER = 0x0100
@@ -154,6 +155,8 @@
 
     def __init__(self, lanes=64):
         self.lanes = lanes
+        # PCM samples of the last decoded frame that sat16 saturated
+        self.clipped = 0
 
     def layers(self, regs):
         count = regs.get(REG_LAYERS, 0) & 0x1F
@@ -207,6 +210,7 @@
             contexts.append((history, hidden))
 
         pcm = None
+        self.clipped = 0
         for index, config in enumerate(configs):
             history, hidden = contexts[index]
             cin = (4 if index == 0 else config.a_vec_words) * 8
@@ -252,6 +256,8 @@
             else:
                 acc = arith.wrap32(columns @ matrix[:config.samples].T)
                 samples = arith.requantize(acc, config.mult, config.shift, 16)
+                # sat8 of the ACT and GRU layers never counts
+                self.clipped = arith.clipped(acc, config.mult, config.shift, 16)
                 pcm = samples.reshape(-1)
                 out = None
                 if capture is not None:
@@ -300,6 +306,8 @@
         self.frame_errors = 0
         self.overruns = 0
         self.frames_done = 0
+        self.clipped_samples = 0
+        self.clipped_frames = []
         self.run = False
         self.refused = False
         self.weight_stage = [0] * 32
@@ -327,6 +335,9 @@
         if address == REG_FRAMES_DONE:
             self.frames_done = 0
             return False
+        if address == REG_CLIPPED_SAMPLES:
+            self.clipped_samples = 0
+            return False
         if address == REG_CALL_OPEN:
             self.call_open(data & 0x3F)
             return False
@@ -369,6 +380,8 @@
             return self.overruns & 0xFFFF
         if address == REG_FRAMES_DONE:
             return self.frames_done & 0xFFFF
+        if address == REG_CLIPPED_SAMPLES:
+            return self.clipped_samples & 0xFFFF
         if address == REG_CONTROL:
             return int(self.run)
         if protected_mask(address) is None:
@@ -418,6 +431,9 @@
             if capture is not None:
                 self.captures.append(capture)
             self.state[call] = stored
+            # every clipped sample of a frame is counted before FRAMES_DONE counts the frame
+            self.clipped_samples += self.decoder.clipped
+            self.clipped_frames.append(self.decoder.clipped)
             self.frames_done += 1
             packets.append((call, samples))
         return packets
diff -Naur a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -8,8 +8,8 @@
 
 from model import arith, schedule  # noqa: E402
 from model.device import (  # noqa: E402
-    REG_CALL_OPEN, REG_CONTROL, REG_FRAME_ERRORS, REG_FRAMES_DONE, REG_ID, REG_LAYERS, REG_OVERRUNS,
-    REG_STATUS, Device,
+    KIND_ACT, KIND_GRU, REG_CALL_OPEN, REG_CLIPPED_SAMPLES, REG_CONTROL, REG_FRAME_ERRORS, REG_FRAMES_DONE, REG_ID,
+    REG_LAYER, REG_LAYERS, REG_OVERRUNS, REG_STATUS, Device,
 )
 from model.network import network  # noqa: E402
 
@@ -83,6 +83,25 @@
     def wait(self, cycles):
         self.lines.append("5 %x 0 0" % cycles)
 
+    # commands of release 1.4 (CLIPPED_SAMPLES); the bench of release 1.3 reads no case that holds them
+
+    def clip_count(self, packet):
+        """6: packet p (in decode order) has this many samples that sat16 saturated, by the model."""
+        self.lines.append("6 %x %x 0" % (packet, self.device.clipped_frames[packet]))
+
+    def clip_stream(self, packet):
+        """7: CLIPPED_SAMPLES read now; its growth since the previous such read must equal the samples at -32768 or
+        32767 in the packets received since, less those of packet p that sat16 left at that value unsaturated."""
+        rails = sum(int(np.count_nonzero((s == 32767) | (s == -32768))) for s in [self.expected[packet][1]])
+        exact = rails - self.device.clipped_frames[packet]
+        self.lines.append("7 %x %x 0" % (packet, exact))
+
+    def bench_check(self, kind, packet, words=(0, 0)):
+        """8: the bench's own check of this kind on packet p, the first frame of a fresh call under the layer table
+        in force, and words first to last of it; it leaves CLIPPED_SAMPLES, FRAMES_DONE and the calls' state as it
+        likes, and RUN at 1."""
+        self.lines.append("8 %x %x %x" % (kind, packet, words[0] | words[1] << 8))
+
     def settle(self):
         self.expected.extend(self.device.decode_pending())
 
@@ -288,7 +307,173 @@
     return case
 
 
-CASES = (basic, short, fresh, errors, deep, workload)
+# the bench's own checks of CLIPPED_SAMPLES that a clip case calls for (command 8)
+CHECK_MEET = 1
+CHECK_PCM_RESET = 2
+CHECK_CORE_RESET = 3
+CHECK_WRAP = 4
+CLIP_CALLS = (3, 5, 9, 12)
+CLIP_WHOLE_CALL = 20
+
+
+def sat16_input(acc, gain):
+    """The value that sat16 takes, (acc x mult + rnd(shift)) >>> shift."""
+    mult, shift = gain
+    return (np.asarray(acc, dtype=np.int64) * mult + arith.rounding(shift)) >> shift
+
+
+def word_counts(value):
+    """Clipped samples in each PCM word of a frame."""
+    return ((value > 32767) | (value < -32768)).reshape(-1, 4).sum(axis=1)
+
+
+def meet_window(counts, words_per_step):
+    """The shortest run of words inside one step that holds a word of each of 1 to 4 clipped samples, in the first
+    step that has one, and has clipped words after it."""
+    for step in range(0, len(counts), words_per_step):
+        best = None
+        for first in range(step, step + words_per_step):
+            seen = set()
+            for last in range(first, step + words_per_step):
+                if counts[last]:
+                    seen.add(int(counts[last]))
+                if seen >= {1, 2, 3, 4}:
+                    if best is None or last - first < best[1] - best[0]:
+                        best = (first, last)
+                    break
+        if best and counts[best[1] + 1:].any():
+            return best
+    return None
+
+
+def exact(value, end):
+    return int(np.count_nonzero(value == end))
+
+
+def gain_a(accs, sweep, words_per_step):
+    """mult and shift of the PCM layer by which between a fifth and a half of the samples saturate, at least one
+    sample of some frame is exactly 32767 before sat16, and none of frame 'sweep' lies on an end, which has a run
+    of at most five words of 1 to 4 clipped samples in one of its first two steps (the sweep of the bench's meet
+    check is shortest there, and the dispatch does not yet wait for room in the PCM FIFO)."""
+    pool = np.concatenate(accs)
+    for shift in range(8, 20):
+        for a in np.unique(pool[pool > 0])[::-1]:
+            mult = -(-((32767 << shift) - arith.rounding(shift)) // int(a))
+            gain = (mult, shift)
+            if not 8192 <= mult <= 32767 or sat16_input(a, gain) != 32767:
+                continue
+            value = sat16_input(pool, gain)
+            share = np.mean((value > 32767) | (value < -32768))
+            if not 0.2 <= share <= 0.5:
+                continue
+            sweep_value = sat16_input(accs[sweep], gain)
+            if exact(sweep_value, 32767) or exact(sweep_value, -32768):
+                continue
+            window = meet_window(word_counts(sweep_value), words_per_step)
+            if window and window[1] < 2 * words_per_step and window[1] - window[0] <= 4:
+                return gain
+    raise ValueError("no PCM gain for the clip case")
+
+
+def gain_b(acc):
+    """mult and shift by which every word of the frame has a saturated sample and one sample is exactly -32768
+    before sat16."""
+    for shift in range(0, 12):
+        for a in np.unique(acc[acc > 0]):
+            mult = -((32768 << shift) // int(a))
+            gain = (mult, shift)
+            if mult < -32768 or sat16_input(a, gain) != -32768:
+                continue
+            if word_counts(sat16_input(acc, gain)).min() >= 1:
+                return gain
+    raise ValueError("no PCM gain for the whole-frame clip")
+
+
+def clip():
+    """CLIPPED_SAMPLES (release 1.4): frames of the clip network at two gains of the PCM layer, counts against the
+    model and against the PCM stream, and the bench's own checks of the outcomes where requests meet."""
+    # the tiny network: its ACT layers saturate int8 now and then, and its frames are short
+    net = network("tiny")
+    layer = len(net.configs) - 1
+    words_per_step = net.configs[layer].samples // 4
+    # the PCM layer writes no ring, so its gain changes no accumulator: a first pass finds the gains
+    first = clip_frames(net, ((1, 0), (1, 0)), None)
+    accs = [capture[layer][1].reshape(-1) for capture in first.device.captures]
+    gains = (gain_a(accs[:len(CLIP_CALLS) + 1], 0, words_per_step), gain_b(accs[len(CLIP_CALLS) + 1]))
+    window = meet_window(word_counts(sat16_input(accs[0], gains[0])), words_per_step)
+    case = clip_frames(net, gains, window)
+    case.notes.append("PCM gains %d >>> %d and %d >>> %d" % (gains[0] + gains[1]))
+
+    # what the case reaches: sat8 in ACT and GRU layers, a frame with no clipped sample on an end and a run of
+    # words of 1 to 4 clipped samples, samples exactly on both ends before sat16, and a frame clipped in every word
+    values = [sat16_input(capture[layer][1].reshape(-1), gains[0 if n <= len(CLIP_CALLS) else 1])
+              for n, capture in enumerate(case.device.captures)]
+    for index, config in enumerate(net.configs[:layer]):
+        kind = case.device.captures[0][index][0]
+        assert kind == ("gru" if config.kind == KIND_GRU else "act")
+        accs = np.concatenate([np.asarray(capture[index][1]).reshape(-1) for capture in case.device.captures])
+        assert np.any(np.abs(arith.requantize(accs, config.mult, config.shift, 32)) > 127), index
+    assert not exact(values[0], 32767) and not exact(values[0], -32768)
+    assert meet_window(word_counts(values[0]), words_per_step) == window
+    assert any(exact(v, 32767) for v in values) and any(exact(v, -32768) for v in values)
+    assert word_counts(values[len(CLIP_CALLS) + 1]).min() >= 1
+    assert case.device.clipped_frames == [int(word_counts(v).sum()) for v in values]
+    return case
+
+
+def clip_frames(net, gains, window):
+    layer = len(net.configs) - 1
+    mult_address = REG_LAYER + 16 * layer + 7
+    case = Case("clip", net, 707, stage_entries=2, shared=True)
+    case.device.captures = []
+    case.configure()
+    case.comment("PCM layer's mult and shift: some of the samples saturate")
+    case.message([(mult_address, gains[0][0]), (mult_address + 1, gains[0][1])])
+    case.read(REG_CLIPPED_SAMPLES)
+    case.write(REG_CONTROL, 1)
+    case.comment("first frames of four calls and a second of call 3, one at a time")
+    for call in CLIP_CALLS + CLIP_CALLS[:1]:
+        case.beat(call, case.packet())
+        packet = len(case.expected) - 1
+        case.wait_packets(packet + 1, SMALL_FRAME_TIMEOUT)
+        case.clip_count(packet)
+        case.read(REG_CLIPPED_SAMPLES)
+        case.clip_stream(packet)
+    case.comment("write of the count meeting increments of 1 to 4, reads meeting increments")
+    case.bench_check(CHECK_MEET, 0, window or (0, 0))
+    case.comment("any write clears the count, accepted while decoding runs")
+    case.write(REG_CLIPPED_SAMPLES, 0xA5C3)
+    case.read(REG_STATUS, 0x5)
+    case.read(REG_CLIPPED_SAMPLES)
+    case.comment("PCM gain by which every word has a saturated sample")
+    case.wait(1000)
+    case.write(REG_CONTROL, 0)
+    case.message([(mult_address, gains[1][0] & 0xFFFF), (mult_address + 1, gains[1][1])])
+    case.write(REG_CONTROL, 1)
+    whole = case.packet()
+    case.beat(CLIP_WHOLE_CALL, whole)
+    packet = len(case.expected) - 1
+    case.wait_packets(packet + 1, SMALL_FRAME_TIMEOUT)
+    case.clip_count(packet)
+    case.read(REG_CLIPPED_SAMPLES)
+    case.clip_stream(packet)
+    case.comment("samples that PCM reset discards, core reset in mid-frame, wrap at 16 bits")
+    for check in (CHECK_PCM_RESET, CHECK_CORE_RESET, CHECK_WRAP):
+        case.bench_check(check, packet)
+    case.comment("the same frame again after a clear")
+    case.write(REG_CLIPPED_SAMPLES, 0)
+    case.write(REG_CALL_OPEN, CLIP_WHOLE_CALL)
+    case.beat(CLIP_WHOLE_CALL, whole)
+    packet = len(case.expected) - 1
+    case.wait_packets(packet + 1, SMALL_FRAME_TIMEOUT)
+    case.clip_count(packet)
+    case.read(REG_CLIPPED_SAMPLES)
+    case.clip_stream(packet)
+
+    return case
+
+
+CASES = (basic, short, fresh, errors, deep, workload, clip)
 
 
 def generate(directory):
