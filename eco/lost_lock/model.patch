diff --git a/model/demod_model.py b/model/demod_model.py
index 15d2cef..ab38195 100644
--- a/model/demod_model.py
+++ b/model/demod_model.py
@@ -1,5 +1,6 @@
 """Bit-accurate reference model of the Lymington-DEMOD slice."""
 
+import copy
 from collections import namedtuple
 
 import tables
@@ -272,6 +273,7 @@ class BackEnd:
         self.symbols = 0
         self.corner_last = 0
         self.corner_gap = GAP_LIMIT + 1
+        self.lost = False
 
 
 def equalizer_stage(state, mid, cen, word):
@@ -436,11 +438,11 @@ class Lane:
         state = self.back[local]
         newest, older = state.records
         if newest is not None and newest.relock:
-            state.records = [None, newest]
-            return None
+            return self.after_lost_lock(local, symbol, back, trace)
         if older is not None and older.relock:
             self.back[local] = BackEnd(back.epoch)
             self.back[local].carrier_freq = state.carrier_freq
+            self.back[local].lost = state.lost
             state = self.back[local]
         n = state.symbols
         if trace:
@@ -454,13 +456,38 @@ class Lane:
                   rec=(int(record.directed), record.si, record.sq, record.sri, record.srq),
                   theta=state.theta, fc=state.carrier_freq, state=state.state,
                   count=state.count, avg=state.average)
+        if record.relock:
+            state.lost = True
+            if trace:
+                trace("lost", channel, n, limit=state.count)
+        return z
+
+    def after_lost_lock(self, local, symbol, back, trace=None):
+        """Symbol n + 1 after the lost lock of n: its soft symbol from the state n left, which stays as it is."""
+        channel = self.index * LANE_CHANNELS + local
+        index, mid, cen, _ = symbol
+        state = self.back[local]
+        n = state.symbols
+        held = copy.deepcopy(state)
+        if trace:
+            trace("take", channel, n, k=index, mid=mid, cen=cen)
+        y, fbp, b1 = equalizer_stage(held, mid, cen, back)
+        if trace:
+            trace("eq", channel, n, y=y, fbp=fbp, b1=b1)
+        z, decision, _ = decision_stage(held, y, fbp, b1, back)
+        if trace:
+            trace("hold", channel, n, z=z, d=decision)
+
+        # the marked record passes on, so that n + 2 starts the channel again; CH_SYMBOLS counts only
+        # symbols that write the channel's state, so n + 1 is delivered without being counted
+        state.records = [None, state.records[0]]
         return z
 
     def status(self, local, field):
         front = self.front[local]
         back = self.back[local]
         if field == 0:
-            return (back.count << 2) | back.state
+            return (int(back.lost) << 16) | (back.count << 2) | back.state
         if field == 1:
             return front.agc.gain
         if field == 2:
@@ -475,6 +502,13 @@ class Lane:
             return back.symbols
         return (front.epoch << 2) | back.epoch
 
+    def read_status(self, local, field):
+        """A status read through the lane's port; a CH_STATE read that returns the lost-lock flag clears it."""
+        value = self.status(local, field)
+        if field == 0:
+            self.back[local].lost = False
+        return value
+
 
 # hub
 
@@ -622,7 +656,7 @@ class Slice:
             lane = channel >> 3
             if not self.lane_running(lane):
                 return CODE_NOT_RUNNING, address, 0
-            return CODE_OK, address, self.lanes[lane].status(channel & 7, offset - 8)
+            return CODE_OK, address, self.lanes[lane].read_status(channel & 7, offset - 8)
         return CODE_NO_REGISTER, address, 0
 
     def channel_status(self, channel):
diff --git a/model/dump_trace.py b/model/dump_trace.py
index 710c695..02becf5 100644
--- a/model/dump_trace.py
+++ b/model/dump_trace.py
@@ -19,6 +19,10 @@ back_chCC.txt, per symbol taken by the back end:
   dec     n = symbol count   z (soft symbol), d (decision indices),
                              rec (directed, s.i, s.q, s.ri, s.rq),
                              theta, fc, state, count, avg (after this symbol)
+  lost    n = symbol count   limit (the count that reached the limit),
+                             after the dec line of the symbol that loses lock
+  hold    n = symbol count   z, d of the symbol after a lost lock, which
+                             follows its take and eq lines and writes no state
 
 A channel restarted by a new epoch starts its indices from 0 again.
 """
diff --git a/model/gen_cases.py b/model/gen_cases.py
index f2d6872..3c1a1f7 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -6,6 +6,8 @@ import pathlib
 import sys
 from dataclasses import dataclass, field
 
+import numpy as np
+
 import channel
 import demod_model as model
 import tables
@@ -305,6 +307,165 @@ def case_control():
     return beats
 
 
+# lost locks
+
+# channel, constellation, SNR, seed, lock threshold, where each lost lock falls against the channel's bursts:
+#   idle   n + 1 ends the channel's last burst before a read point, so the slice is idle before n + 2
+#   mid    n, n + 1 and n + 2 in one burst, in consecutive slots
+#   end    n + 1 ends a burst, and bursts of other channels follow
+#   split  n ends a burst, and n + 1 and n + 2 open the channel's next one
+# The lock thresholds are looser than those of the acquire case, so that every start locks within a few
+# hundred symbols.
+LOST_LOCK_PLAN = (
+    (0, 0, 30.0, 601, 50, ("idle", "mid", "end", "split")),
+    (7, 2, 33.0, 607, 23, ("idle", "mid", "end", "split")),
+    (8, 1, 30.0, 608, 56, ("idle", "mid", "end", "split")),
+    (15, 3, 33.0, 612, 22, ("idle", "mid", "end", "split")),
+)
+LOST_LOCK_SYMBOLS = 4000
+
+# Noise at about 3.5 dB SNR starts 30 symbols after each lock and lasts 100 symbols. The averaged error then
+# fails the lock test on every symbol, and the count reaches its limit of 64 within the noise.
+NOISE_DELAY = 30
+NOISE_SYMBOLS = 100
+NOISE_SIGMA = 300.0
+TAIL_SYMBOLS = 120
+BURST_LEAD = 8
+
+
+@dataclass
+class LostLockChannel:
+    """One channel's samples with their noise, the sample that completes each symbol, and its lost locks."""
+
+    stream: Stream
+    variants: tuple
+    samples: list = field(default_factory=list)
+    completed: list = field(default_factory=list)
+    lost: list = field(default_factory=list)
+    noise: list = field(default_factory=list)
+
+
+def lost_lock_channel(channel_index, code, snr_db, seed, lock_thr, variants):
+    link = channel.Link(code=code, rolloff=tables.ROLLOFFS[channel_index % 4], snr_db=snr_db,
+                        timing_phase=(seed % 7) * 0.55, phase_deg=10.0 * (seed % 5),
+                        echoes=(echo(2.0, 0.05, 40 + 30 * (seed % 4)),), level=450.0, seed=seed)
+    changes = dict(cma_len=0, acq_min=0, lock_thr=lock_thr)
+    entry = LostLockChannel(Stream(channel_index, link, LOST_LOCK_SYMBOLS, changes), variants)
+    registers = entry.stream.registers()
+    registers[model.CH_CTRL] |= 1 << 2
+    front, back = model.front_word(registers), model.back_word(registers)
+    lane, local = model.Lane(channel_index >> 3), channel_index & 7
+    clean = link.transmit(LOST_LOCK_SYMBOLS)
+    noise_start = None
+    generator = None
+    directed = False
+    end = None
+    for index, (i, q) in enumerate(clean):
+        sample = (int(i), int(q))
+        if noise_start is not None and noise_start <= index < noise_start + 4 * NOISE_SYMBOLS:
+            extra = NOISE_SIGMA * generator.standard_normal(2)
+            sample = tuple(int(np.clip(round(value + offset), -2048, 2047)) for value, offset in zip(sample, extra))
+        entry.samples.append(sample)
+        if lane.process_sample(local, sample, front, back) is None:
+            continue
+        entry.completed.append(index)
+        state = lane.back[local]
+        if state.records[0] is not None and state.records[0].relock:
+            entry.lost.append(len(entry.completed) - 1)
+            if len(entry.lost) == len(variants):
+                end = len(entry.completed) + TAIL_SYMBOLS
+        if state.state == model.DIRECTED and not directed and len(entry.noise) < len(variants):
+            noise_start = index + 1 + 4 * NOISE_DELAY
+            generator = np.random.default_rng(seed * 100 + len(entry.noise))
+            entry.noise.append(len(entry.completed) + NOISE_DELAY)
+        directed = state.state == model.DIRECTED
+        if end is not None and len(entry.completed) == end:
+            break
+    if end is None or len(entry.completed) < end:
+        raise ValueError(f"channel {channel_index}: {len(entry.lost)} lost locks in {LOST_LOCK_SYMBOLS} symbols")
+    entry.samples = entry.samples[:entry.completed[-1] + 1]
+    return entry
+
+
+def channel_bursts(first, last, cuts):
+    """Bursts of at most BURST samples over samples first to last - 1, each cut a burst boundary."""
+    bursts = []
+    position = first
+    for cut in sorted(set(cut for cut in cuts if first < cut < last)) + [last]:
+        while position < cut:
+            size = min(BURST, cut - position)
+            bursts.append((position, position + size))
+            position += size
+    return bursts
+
+
+def interleave_bursts(bursts):
+    """Round-robin over the channels' burst lists, alternating lanes while both have bursts."""
+    order = []
+    pending = {lane: [c for c in sorted(bursts) if c >> 3 == lane and bursts[c]] for lane in (0, 1)}
+    queues = {channel_index: list(items) for channel_index, items in bursts.items()}
+    lane = 0 if pending[0] else 1
+    while pending[0] or pending[1]:
+        if not pending[lane]:
+            lane ^= 1
+        channel_index = pending[lane].pop(0)
+        order.append((channel_index, queues[channel_index].pop(0)))
+        if queues[channel_index]:
+            pending[lane].append(channel_index)
+        lane ^= 1
+    return order
+
+
+def lost_lock_layout():
+    """Channels, their read points and bursts: (entries, segments), a segment holding (channel, burst) pairs."""
+    entries = [lost_lock_channel(*plan) for plan in LOST_LOCK_PLAN]
+    segments = [{} for _ in range(5)]
+    for entry in entries:
+        lost, completed = entry.lost, entry.completed
+        assert entry.variants[0] == "idle"
+        # read points: before the first lost lock, between n + 1 and n + 2 of the first, between the second
+        # and the third, and after the last
+        points = [completed[entry.noise[0]] + 1, completed[lost[0] + 1] + 1, completed[lost[2] - 8] + 1,
+                  completed[lost[-1] + 2 + TAIL_SYMBOLS // 2] + 1]
+        cuts = []
+        for n, variant in zip(lost, entry.variants):
+            cuts.append(completed[n] + 1 - BURST_LEAD)
+            if variant == "end":
+                cuts.append(completed[n + 1] + 1)
+            elif variant == "split":
+                cuts.append(completed[n] + 1)
+        bounds = [0] + points + [len(entry.samples)]
+        for index in range(5):
+            segments[index][entry.stream.channel] = channel_bursts(bounds[index], bounds[index + 1], cuts)
+    return entries, [interleave_bursts(segment) for segment in segments]
+
+
+def channel_state_reads(channels, offsets):
+    beats = []
+    for channel_index in channels:
+        for offset in offsets:
+            beats += model.read_packet(model.channel_address(channel_index, offset))
+    return beats
+
+
+def case_lost_lock():
+    entries, segments = lost_lock_layout()
+    channels = [entry.stream.channel for entry in entries]
+    samples = {entry.stream.channel: entry.samples for entry in entries}
+    beats = configure([entry.stream for entry in entries])
+    reads = (channel_state_reads(channels, range(8, 16)),
+             channel_state_reads(channels, range(8, 16)) + channel_state_reads(channels, (8,)),
+             channel_state_reads(channels, range(8, 16)),
+             channel_state_reads(channels, range(8, 16)))
+    for index, segment in enumerate(segments):
+        for channel_index, (first, last) in segment:
+            beats += [model.sample_beat(channel_index, i, q) for i, q in samples[channel_index][first:last]]
+        if index < len(reads):
+            beats += reads[index]
+    beats += status_reads(channels)
+    return beats
+
+
 CASE_BUILDERS = {
     "acquire": case_acquire,
     "acquire256": case_acquire256,
@@ -316,6 +477,7 @@ CASE_BUILDERS = {
     "restart_late1": lambda: case_restart_late(1),
     "restart_late2": lambda: case_restart_late(2),
     "control": case_control,
+    "lost_lock": case_lost_lock,
 }
 
 
@@ -330,43 +492,113 @@ def run_case(beats, trace=None):
 
 
 class StateWatch:
-    """Records the symbol at which each channel enters each adaptation state."""
+    """Records the symbol at which each channel enters each adaptation state, and its lost locks."""
 
     def __init__(self):
         self.entries = {}
+        self.delivered = {}
+        self.lost = {}
 
     def __call__(self, unit, channel_index, index, **fields):
         if unit == "dec":
             self.entries.setdefault(channel_index, {}).setdefault(fields["state"], index)
+        if unit in ("dec", "hold"):
+            self.delivered[channel_index] = self.delivered.get(channel_index, 0) + 1
+        elif unit == "lost":
+            self.lost.setdefault(channel_index, []).append(self.delivered[channel_index] - 1)
+
+
+def pause_points(beats):
+    """Indices of the first beats of control packets that lie between sample beats."""
+    samples = [index for index, word in enumerate(beats) if not (word >> 28) & 1]
+    if not samples:
+        return []
+    return [index for index in range(samples[0] + 1, samples[-1])
+            if (beats[index] >> 28) & 1 and not (beats[index - 1] >> 28) & 1]
 
 
 def write_case(name, beats):
     watch = StateWatch()
-    slice_model, output = run_case(beats, watch)
+    slice_model = model.Slice(watch)
+    points = set(pause_points(beats))
+    paused = []
+    counts = [0] * model.CHANNELS
+    completing = {}
+    for index, word in enumerate(beats):
+        if index in points:
+            paused.append((index, list(counts)))
+        before = len(slice_model.output)
+        slice_model.beat(word)
+        for out in slice_model.output[before:]:
+            if not (out >> 24) & 1:
+                counts[(out >> 20) & 0xF] += 1
+                completing.setdefault((out >> 20) & 0xF, []).append(index)
+    output = slice_model.output
     directory = CASES / name
     directory.mkdir(parents=True, exist_ok=True)
-    counts = [0] * model.CHANNELS
-    for word in output:
-        if not (word >> 24) & 1:
-            counts[(word >> 20) & 0xF] += 1
     status = [value for index in range(model.CHANNELS) for value in slice_model.channel_status(index)]
     (directory / "in.hex").write_text(hex_lines(beats, 8))
     (directory / "out.hex").write_text(hex_lines(output, 8))
     (directory / "status.hex").write_text(hex_lines(status, 5))
     (directory / "meta.hex").write_text(hex_lines([len(beats), len(output)] + counts, 8))
-    return slice_model, counts, watch.entries
-
-
-def summary(name, beats, slice_model, counts, entries):
+    if paused:
+        words = [len(paused)]
+        for index, before in paused:
+            words += [index] + before
+        (directory / "pauses.hex").write_text(hex_lines(words, 8))
+    return slice_model, counts, watch, completing
+
+
+def bursts_of(beats):
+    """For every sample beat, its burst: the first and last index of its run of beats of one channel."""
+    runs = {}
+    first = None
+    for index, word in enumerate(beats):
+        if (word >> 28) & 1:
+            first = None
+            continue
+        if first is None or (beats[index - 1] >> 24) & 0xF != (word >> 24) & 0xF:
+            first = index
+        runs[index] = first
+    last = {}
+    for index in sorted(runs, reverse=True):
+        last.setdefault(runs[index], index)
+    return {index: (runs[index], last[runs[index]]) for index in runs}
+
+
+def lost_lock_position(beats, bursts, completing, symbol):
+    """Where symbols n to n + 2 of a lost lock fall against the channel's bursts."""
+    indices = completing[symbol:symbol + 3]
+    if len(indices) < 3:
+        return "n + 2 never given"
+    runs = [bursts[index] for index in indices]
+    if runs[0] == runs[1] == runs[2]:
+        return "mid-burst"
+    if runs[0] == runs[1]:
+        between = beats[runs[1][1] + 1:runs[2][0]]
+        if any((word >> 28) & 1 and (word >> 20) & 0xF == model.OP_READ for word in between):
+            return "burst end, read point before n + 2"
+        return "burst end"
+    if runs[1] == runs[2]:
+        return "n ends a burst, n + 1 and n + 2 open the next"
+    return "n, n + 1 and n + 2 in three bursts"
+
+
+def summary(name, beats, slice_model, counts, watch, completing):
     lines = [f"{name}: {len(beats)} input beats, {sum(counts)} symbols"]
+    bursts = bursts_of(beats) if watch.lost else {}
     for index in range(model.CHANNELS):
         if not counts[index]:
             continue
         status = slice_model.channel_status(index)
-        states = entries.get(index, {})
+        states = watch.entries.get(index, {})
         lines.append(f"  ch {index:2d}: {counts[index]} symbols, acquisition at {states.get(1, '-')}, "
                      f"decision-directed at {states.get(2, '-')}, final state {status[0] & 3}, "
                      f"CH_ERROR {status[5]}")
+        for symbol in watch.lost.get(index, []):
+            first, last = bursts[completing[index][symbol]]
+            lines.append(f"    lost lock at the channel's symbol {symbol} (beat {completing[index][symbol]}, burst "
+                         f"{first} to {last}): {lost_lock_position(beats, bursts, completing[index], symbol)}")
     return "\n".join(lines)
 
 
@@ -375,9 +607,14 @@ def main():
     parser.add_argument("cases", nargs="*", help="case names (default: all)")
     arguments = parser.parse_args()
     names = arguments.cases or list(CASE_BUILDERS)
+    lost = []
     for name in names:
         beats = CASE_BUILDERS[name]()
-        print(summary(name, beats, *write_case(name, beats)), flush=True)
+        written = write_case(name, beats)
+        print(summary(name, beats, *written), flush=True)
+        if written[2].lost:
+            lost.append(name)
+    print(f"cases with a lost lock: {' '.join(lost) if lost else 'none'}")
     return 0
 
 
diff --git a/model/gen_restart_all.py b/model/gen_restart_all.py
index 6c9d096..abc5212 100644
--- a/model/gen_restart_all.py
+++ b/model/gen_restart_all.py
@@ -189,6 +189,9 @@ def main():
               f"(decision-directed at {directed}), "
               f"{counts[channel_index] - old_counts[channel_index]} after, final state {status[0] & 3}, "
               f"CH_ERROR {status[5]}, CH_EPOCH {status[7]:#x}")
+    for channel_index, symbols in sorted(watch.lost.items()):
+        print(f"  ch {channel_index:2d}: lost lock at symbols {', '.join(str(symbol) for symbol in symbols)}")
+    print(f"cases with a lost lock: {'restart_all' if watch.lost else 'none'}")
     return 0
 
 
diff --git a/model/test_model.py b/model/test_model.py
index f0d4e76..38381cf 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,3 +1,4 @@
+import copy
 import math
 import pathlib
 import sys
@@ -218,22 +219,154 @@ def test_frequency_detector_is_off_for_cross_constellations():
     assert state.carrier_freq - before == model.rnd(pe, 10 + word.car_ki)
 
 
-def test_lost_lock_drops_one_symbol_and_starts_again():
-    registers = gen_cases.channel_registers(4, 0, acq_min=0)
-    back = model.back_word(registers)
+def losing_lane(carrier_freq=471):
+    """A lane whose channel 0 is decision-directed with an error average far above the lock test."""
+    back = model.back_word(gen_cases.channel_registers(4, 0, acq_min=0))
     lane = model.Lane(0)
     state = lane.back[0]
     state.state = model.DIRECTED
-    state.carrier_freq = 471
+    state.carrier_freq = carrier_freq
     state.average = 4095
-    outputs = []
-    for _ in range(70):
-        outputs.append(lane.process_symbol(0, (0, (200, 200), (200, 200), 0), back))
-    dropped = [index for index, z in enumerate(outputs) if z is None]
-    assert dropped == [64]
+    return lane, back
+
+
+def constant_symbol(lane, back, index=0):
+    return lane.process_symbol(0, (index, (200, 200), (200, 200), 0), back)
+
+
+def test_lost_lock_delivers_the_next_symbol_from_the_state_left():
+    lane, back = losing_lane()
+    outputs = [constant_symbol(lane, back) for _ in range(64)]
+    state = lane.back[0]
+    assert state.records[0].relock and state.count == 64 and state.symbols == 64
+    left = copy.deepcopy(state)
+    y, fbp, b1 = model.equalizer_stage(copy.deepcopy(left), (200, 200), (200, 200), back)
+    expected, _, _ = model.decision_stage(copy.deepcopy(left), y, fbp, b1, back)
+
+    outputs.append(constant_symbol(lane, back))
+    assert outputs[64] == expected
+    after = lane.back[0]
+    assert after is state and after.symbols == 64 and after.records == [None, left.records[0]]
+    for name in vars(left):
+        if name != "records":
+            assert getattr(after, name) == getattr(left, name), name
+
+    for _ in range(5):
+        outputs.append(constant_symbol(lane, back))
+    assert all(z is not None for z in outputs)
     fresh = lane.back[0]
-    assert fresh.state == model.BLIND and fresh.symbols == 70 - 65
-    assert fresh.carrier_freq == state.carrier_freq != 0 and fresh.ffe[12] == (16384, 0)
+    assert fresh is not state and fresh.state == model.BLIND and fresh.symbols == 70 - 65
+    assert fresh.carrier_freq == left.carrier_freq != 0 and fresh.ffe[12] == (16384, 0)
+
+
+def test_symbol_after_a_lost_lock_is_not_taken_from_start_values():
+    lane, back = losing_lane()
+    for _ in range(64):
+        constant_symbol(lane, back)
+    left = copy.deepcopy(lane.back[0])
+    assert left.theta != 0 and left.decisions[0] != (0, 0)
+    y, fbp, b1 = model.equalizer_stage(copy.deepcopy(left), (200, 200), (200, 200), back)
+    early = copy.deepcopy(left)
+    early.theta = 0
+    early.decisions[0] = (0, 0)
+    under_rotated, _, _ = model.decision_stage(early, y, fbp, b1, back)
+    held = constant_symbol(lane, back)
+    assert held is not None and held != under_rotated
+
+
+def lost_lock_slice(channel_index=2):
+    """A slice whose channel is decision-directed and fails the lock test on every symbol."""
+    slice_model = model.Slice()
+    if channel_index >= 8:
+        slice_model.run(model.write_packet(0x001, gen_cases.LANE1_RELEASE))
+    enable_channel(slice_model, channel_index, code=4, acq_min=0)
+    lane = slice_model.lanes[channel_index >> 3]
+    local = channel_index & 7
+    back = model.back_word(slice_model.config[channel_index])
+    assert back.epoch == 1
+    lane.back[local] = model.BackEnd(1)
+
+    def force_lock():
+        state = lane.back[local]
+        state.state = model.DIRECTED
+        state.count = 0
+        state.average = 4095
+
+    def symbols(count):
+        return [lane.process_symbol(local, (0, (200, 200), (200, 200), 1), back) for _ in range(count)]
+
+    def read(offset):
+        before = len(slice_model.output)
+        slice_model.run(model.read_packet(model.channel_address(channel_index, offset)))
+        return status_packets(slice_model.output[before:])[0]
+
+    force_lock()
+    return slice_model, force_lock, symbols, read
+
+
+def test_lost_lock_flag_reads_zero_one_zero_one():
+    slice_model, force_lock, symbols, read = lost_lock_slice()
+    flags = []
+    symbols(40)
+    flags.append(read(8)[2] >> 16)
+    symbols(24)
+    flags.append(read(8)[2] >> 16)
+    flags.append(read(8)[2] >> 16)
+    symbols(2)
+    force_lock()
+    symbols(64)
+    flags.append(read(8)[2] >> 16)
+    flags.append(read(8)[2] >> 16)
+    assert flags == [0, 1, 0, 1, 0]
+
+
+def test_lost_lock_flag_and_symbol_count_between_the_two_symbols_after_it():
+    slice_model, force_lock, symbols, read = lost_lock_slice()
+    symbols(65)
+    code, _, value = read(8)
+    assert code == 0 and value == (1 << 16) | (64 << 2) | model.DIRECTED
+    assert read(14)[2] == 64
+    symbols(1)
+    assert read(8)[2] == model.BLIND | (1 << 2)
+    assert read(14)[2] == 1
+
+
+def test_flag_stays_across_the_start_after_a_lost_lock():
+    slice_model, force_lock, symbols, read = lost_lock_slice()
+    symbols(66)
+    assert slice_model.channel_status(2)[0] == (1 << 16) | (1 << 2)
+    symbols(9)
+    assert read(8)[2] == (1 << 16) | (10 << 2)
+    assert read(8)[2] == 10 << 2
+
+
+def test_restart_clears_the_flag_with_the_first_symbol_of_the_new_epoch():
+    slice_model, force_lock, symbols, read = lost_lock_slice()
+    symbols(64)
+    control = slice_model.config[2][model.CH_CTRL]
+    slice_model.run(model.write_packet(model.channel_address(2, 0), control | 2))
+    back = model.back_word(slice_model.config[2])
+    assert back.epoch == 2 and slice_model.channel_status(2)[0] >> 16 == 1
+
+    # n + 1 of the old epoch is discarded, and the old values stay until the new epoch's first symbol
+    lane = slice_model.lanes[0]
+    assert lane.process_symbol(2, (0, (200, 200), (200, 200), 1), back) is None
+    assert slice_model.channel_status(2)[0] >> 16 == 1
+    assert lane.process_symbol(2, (0, (200, 200), (200, 200), 2), back) is not None
+    assert lane.back[2].epoch == 2 and lane.back[2].carrier_freq == 0
+    assert read(8)[2] == model.BLIND | (1 << 2)
+
+
+def test_read_answered_with_code_one_leaves_the_flag_and_lane_reset_clears_it():
+    slice_model, force_lock, symbols, read = lost_lock_slice(channel_index=10)
+    symbols(64)
+    slice_model.run(model.write_packet(0x001, 0b0011))
+    assert read(8) == (model.CODE_NOT_RUNNING, model.channel_address(10, 8), 0)
+    slice_model.run(model.write_packet(0x001, gen_cases.LANE1_RELEASE))
+    assert slice_model.channel_status(10)[0] >> 16 == 1
+    slice_model.run(model.write_packet(0x001, 0b1011))
+    slice_model.run(model.write_packet(0x001, gen_cases.LANE1_RELEASE))
+    assert read(8) == (0, model.channel_address(10, 8), 0)
 
 
 def test_good_lock_stays():
@@ -435,6 +568,30 @@ def test_channel_output_does_not_depend_on_interleaving():
 
 # generated files
 
+LOST_LOCK_PLACES = {"idle": "burst end, read point before n + 2", "mid": "mid-burst", "end": "burst end",
+                    "split": "n ends a burst, n + 1 and n + 2 open the next"}
+
+
+def test_lost_lock_case_places_every_lost_lock_and_reads_the_flag(tmp_path, monkeypatch):
+    monkeypatch.setattr(gen_cases, "CASES", tmp_path)
+    beats = gen_cases.case_lost_lock()
+    slice_model, counts, watch, completing = gen_cases.write_case("lost_lock", beats)
+    bursts = gen_cases.bursts_of(beats)
+    packets = status_packets(slice_model.output)
+    for channel_index, code, snr_db, seed, lock_thr, variants in gen_cases.LOST_LOCK_PLAN:
+        lost = watch.lost[channel_index]
+        places = [gen_cases.lost_lock_position(beats, bursts, completing[channel_index], symbol) for symbol in lost]
+        assert places == [LOST_LOCK_PLACES[variant] for variant in variants]
+        states = [value for _, address, value in packets if address == model.channel_address(channel_index, 8)]
+        assert [value >> 16 for value in states] == [0, 1, 0, 1, 1, 0]
+        assert states[1] & 0xFFFF == states[2] == (64 << 2) | model.DIRECTED
+        symbols = [value for _, address, value in packets if address == model.channel_address(channel_index, 14)]
+        assert symbols[1] == lost[0] + 1
+    pause_words = gen_cases.pause_points(beats)
+    assert len(pause_words) == 4
+    written = [int(line, 16) for line in (tmp_path / "lost_lock" / "pauses.hex").read_text().splitlines()[1:]]
+    assert written[0] == 4 and written[1::17] == pause_words
+
 @pytest.mark.parametrize("name", ["single", "control", "restart", "restart_late1", "restart_late2"])
 def test_committed_case_matches_generator(name, tmp_path, monkeypatch):
     committed = gen_cases.CASES / name
