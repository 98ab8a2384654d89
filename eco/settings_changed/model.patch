diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -81,6 +81,8 @@
 class Stimulus:
     beats: list = field(default_factory=list)
     pending_gap: int = 0
+    packet_count: int = 0
+    checks: list = field(default_factory=list)
 
     def idle(self, cycles):
         self.pending_gap += cycles
@@ -104,7 +106,11 @@
             fields.update(edits.get(n, {}))
             self.beat(gap=gaps.get(n, 0), **fields)
 
-    def packet(self, opcode, index, value=0, signal=0, first_edits=None, second_edits=None, length=2):
+    def packet(self, opcode, index, value=0, signal=0, first_edits=None, second_edits=None, length=2, expect=None):
+        """expect is an optional (response type, data) that the model's answer must match."""
+        if expect is not None:
+            self.checks.append((self.packet_count, expect))
+        self.packet_count += 1
         first = dict(signal=signal, i=model.signed8(opcode), q=model.signed8(index), first=True, last=False, packet=True)
         second = dict(signal=signal, i=model.signed8(value >> 8), q=model.signed8(value), first=False, last=True,
                       packet=True)
@@ -155,6 +161,16 @@
     return variants
 
 
+def check_answers(name, stimulus, tracker):
+    """Directed answers, typed in from the interface, against the model's responses."""
+    for number, (kind, data) in stimulus.checks:
+        packet = tracker.packets[number]
+        header, word = packet.response()
+        if (header >> 28, word) != (kind, data):
+            raise SystemExit(f"{name}: packet {number} ({packet.opcode:02x} {packet.index:02x}) answered with type "
+                             f"{header >> 28:x} data {word:04x}, expected type {kind:x} data {data:04x}")
+
+
 def expected(name, beats, stalls):
     records, responses, tracker = model.run(beats)
     for timing in timing_variants(beats, stalls, name in EXACT_ASSOCIATION):
@@ -180,6 +196,7 @@
     for s in range(model.SIGNALS):
         for slot in range(model.LANES):
             stimulus.packet(model.READ_TRACK, slot << 2 | 3, signal=s)
+    stimulus.packet(model.READ, model.SETTINGS_CHANGED)
     return stimulus, "any"
 
 
@@ -300,6 +317,97 @@
                 stimulus.packet(model.READ_TRACK, slot << 2 | 3, signal=signal.number)
 
 
+# Packets that must leave the settings-changed flag as it is
+FLAG_BAD_PACKETS = [
+    dict(opcode=model.WRITE_SETTING, index=0x07, value=0x0001),
+    dict(opcode=model.WRITE_SETTING, index=0x07, value=0x0000),
+    dict(opcode=model.WRITE_SETTING, index=0x08, value=0x1234),
+    dict(opcode=model.WRITE_SETTING, index=0x0B, value=0x0000),
+    dict(opcode=model.WRITE_SETTING, index=0x0D, value=0x0001),
+    dict(opcode=model.WRITE_SETTING, index=0x00, length=1, first_edits=dict(last=True)),
+    dict(opcode=model.WRITE_SETTING, index=0x00, value=3, second_edits=dict(last=False)),
+    dict(opcode=model.WRITE_SETTING, index=0x01, value=3, second_edits=dict(packet=False)),
+    dict(opcode=model.WRITE_SETTING, index=0x02, value=3, second_edits=dict(first=True)),
+    dict(opcode=0x05, index=0x00),
+    dict(opcode=model.READ, index=0x0D),
+]
+
+
+def settings_flag(rng):
+    """Directed packets on the settings-changed flag. The case ends with the
+    flag set, so that the core reset before settings_flag_post has it to clear."""
+    signals = [random_signal(s, rng, 2) for s in (4, 9)]
+    stimulus = Stimulus()
+
+    def read(index, data):
+        stimulus.packet(model.READ, index, expect=(model.RESPONSE, data))
+
+    def write(index, value, stored):
+        stimulus.packet(model.WRITE_SETTING, index, value, expect=(model.RESPONSE, stored))
+
+    def clear():
+        stimulus.packet(model.CLEAR_COUNTERS, 0x00, expect=(model.RESPONSE, 0))
+
+    def bad_packets(flag):
+        for fields in FLAG_BAD_PACKETS:
+            stimulus.packet(**fields, expect=(model.ERROR_RESPONSE, 0))
+            read(model.SETTINGS_CHANGED, flag)
+
+    # A read of the flag is a good packet, so the bad-packet counter stays at zero.
+    read(0x0B, 0)
+    read(model.SETTINGS_CHANGED, 0)
+    read(model.SETTINGS_CHANGED, 0)
+    read(0x0B, 0)
+
+    # bad packets, blocks and strays with the flag clear
+    bad_packets(0)
+    read(0x0B, len(FLAG_BAD_PACKETS))
+    for signal in signals * 2:
+        stimulus.block(signal)
+    stimulus.stray(count=2)
+    read(model.SETTINGS_CHANGED, 0)
+
+    # set by a write, then kept through blocks and bad packets
+    write(0x03, 0x0003, 3)
+    read(model.SETTINGS_CHANGED, 1)
+    for signal in signals:
+        stimulus.block(signal)
+    read(model.SETTINGS_CHANGED, 1)
+    bad_packets(1)
+    read(0x0B, 2 * len(FLAG_BAD_PACKETS))
+
+    # cleared with the counters, then set again by writes of the stored value
+    clear()
+    read(model.SETTINGS_CHANGED, 0)
+    read(0x0B, 0)
+    read(0x03, 3)
+    write(0x03, 0x0003, 3)
+    read(model.SETTINGS_CHANGED, 1)
+    clear()
+    read(model.SETTINGS_CHANGED, 0)
+    write(0x06, 0x0106, 6)
+    read(model.SETTINGS_CHANGED, 1)
+    for signal in signals:
+        stimulus.block(signal)
+    read(model.SETTINGS_CHANGED, 1)
+    read(0x0B, 0)
+    return stimulus, "opening"
+
+
+def settings_flag_post(rng):
+    """The first case after a core reset that followed settings_flag."""
+    signals = [random_signal(s, rng, 2) for s in (4, 9)]
+    stimulus = Stimulus()
+    stimulus.packet(model.READ, model.SETTINGS_CHANGED, expect=(model.RESPONSE, 0))
+    stimulus.packet(model.READ, 0x03, expect=(model.RESPONSE, 2))
+    stimulus.packet(model.READ, 0x0B, expect=(model.RESPONSE, 0))
+    for signal in signals:
+        stimulus.block(signal)
+    stimulus.packet(model.WRITE_SETTING, 0x01, 0x0040, expect=(model.RESPONSE, 0x40))
+    stimulus.packet(model.READ, model.SETTINGS_CHANGED, expect=(model.RESPONSE, 1))
+    return stimulus, "opening"
+
+
 def malformed(rng):
     signals = [random_signal(s, rng, 2) for s in range(4)]
     a, b, c, d = signals
@@ -569,6 +677,8 @@
     "both_resets_post": reset_post,
     "xfer_resets": reset_pre,
     "xfer_resets_post": reset_post,
+    "settings_flag": settings_flag,
+    "settings_flag_post": settings_flag_post,
 }
 
 # The collide case puts blocks on both sides of the association's write on
@@ -586,6 +696,7 @@
     rng = np.random.default_rng([seed, zlib.crc32(name.encode())])
     stimulus, stalls = CASES[name](rng)
     records, responses, tracker = expected(name, stimulus.beats, stalls)
+    check_answers(name, stimulus, tracker)
     return stimulus.beats, records, responses, tracker
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -257,10 +257,11 @@
 
 def test_reset_values():
     stimulus = Stimulus()
-    for index in (0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x08, 0x09, 0x0A, 0x0B, 0x0C):
+    for index in range(0x0D):
         stimulus.packet(model.READ, index)
     _, responses, _ = model.run(stimulus.beats)
-    assert responses[1::2] == [2, 0x40, 0x100, 2, 4, 0, 6, 0, 0, 0, 0, 0]
+    assert [word >> 28 for word in responses[0::2]] == [model.RESPONSE] * 0x0D
+    assert responses[1::2] == [2, 0x40, 0x100, 2, 4, 0, 6, 0, 0, 0, 0, 0, 0]
 
 
 def test_clear_counters():
@@ -273,6 +274,117 @@
     assert responses == [0x30100400, 0, 0x30100208, 0, 0x3010020A, 0]
 
 
+# Settings-changed flag
+
+FLAG_READ = 0x30100207
+
+
+def flag_reads(responses):
+    """Data of every read of the flag, after checking that each was answered as a good read."""
+    reads = [(header, data) for header, data in zip(responses[0::2], responses[1::2]) if header & 0xFFFF == 0x0207]
+    assert all(header == FLAG_READ for header, _ in reads)
+    return [data for _, data in reads]
+
+
+def test_flag_is_set_by_every_write():
+    for index in range(7):
+        stimulus = Stimulus()
+        stimulus.packet(model.READ, 0x07)
+        stimulus.packet(model.WRITE_SETTING, index, 0xFFFF)
+        stimulus.packet(model.READ, 0x07)
+        _, responses, _ = model.run(stimulus.beats)
+        assert flag_reads(responses) == [0, 1], index
+
+
+def test_flag_is_set_by_a_write_of_the_stored_value():
+    stimulus = Stimulus()
+    for index, (_, _, reset) in model.SETTINGS.items():
+        stimulus.packet(model.WRITE_SETTING, index, reset)
+        stimulus.packet(model.READ, 0x07)
+        stimulus.packet(model.CLEAR_COUNTERS, 0x00)
+    _, responses, tracker = model.run(stimulus.beats)
+    assert flag_reads(responses) == [1] * len(model.SETTINGS)
+    assert tracker.settings == {name: reset for name, _, reset in model.SETTINGS.values()}
+
+
+@pytest.mark.parametrize("before", [False, True])
+def test_bad_packets_leave_the_flag(before):
+    stimulus = Stimulus()
+    if before:
+        stimulus.packet(model.WRITE_SETTING, 0x03, 0x0003)
+    for fields in gen_cases.FLAG_BAD_PACKETS:
+        stimulus.packet(**fields)
+        stimulus.packet(model.READ, 0x07)
+    stimulus.packet(model.READ, 0x0B)
+    _, responses, tracker = model.run(stimulus.beats)
+    assert flag_reads(responses) == [int(before)] * len(gen_cases.FLAG_BAD_PACKETS)
+    assert responses[-1] == len(gen_cases.FLAG_BAD_PACKETS)
+    assert tracker.settings_changed == before
+    assert tracker.settings["gate"] == (3 if before else 2)
+
+
+def test_write_of_the_flag_is_a_bad_packet():
+    stimulus = Stimulus()
+    stimulus.packet(model.WRITE_SETTING, 0x07, 0x0001)
+    _, responses, tracker = model.run(stimulus.beats)
+    assert responses == [0x40100107, 0]
+    assert tracker.counters["bad_packets"] == 1 and not tracker.settings_changed
+
+
+def test_flag_read_is_not_a_bad_packet():
+    stimulus = Stimulus()
+    stimulus.packet(model.READ, 0x0B)
+    stimulus.packet(model.READ, 0x07)
+    stimulus.packet(model.READ, 0x07)
+    stimulus.packet(model.READ, 0x0B)
+    _, responses, _ = model.run(stimulus.beats)
+    assert responses == [0x3010020B, 0, FLAG_READ, 0, FLAG_READ, 0, 0x3010020B, 0]
+
+
+def test_flag_is_cleared_by_clear_counters_and_set_again():
+    stimulus = Stimulus()
+    stimulus.packet(model.WRITE_SETTING, 0x04, 0x0007)
+    stimulus.packet(model.READ, 0x07)
+    stimulus.packet(model.CLEAR_COUNTERS, 0x00)
+    stimulus.packet(model.READ, 0x07)
+    stimulus.packet(model.CLEAR_COUNTERS, 0x00)
+    stimulus.packet(model.READ, 0x07)
+    stimulus.packet(model.WRITE_SETTING, 0x04, 0x0007)
+    stimulus.packet(model.READ, 0x07)
+    _, responses, tracker = model.run(stimulus.beats)
+    assert flag_reads(responses) == [1, 0, 0, 1]
+    assert tracker.settings["death_limit"] == 7
+
+
+def test_blocks_strays_and_track_reads_leave_the_flag():
+    stimulus, _ = tone_stimulus(4)
+    stimulus.stray(count=2)
+    stimulus.block(Signal(6, [Ray(40, 9.0)], noise=2.0, seed=3), length=12)
+    track_reads(stimulus, 5)
+    stimulus.packet(model.READ, 0x07)
+    stimulus.packet(model.WRITE_SETTING, 0x05, 0x0001)
+    stimulus.block(Signal(6, [Ray(40, 9.0)], noise=2.0, seed=3))
+    stimulus.stray(count=1)
+    track_reads(stimulus, 5)
+    stimulus.packet(model.READ, 0x07)
+    _, responses, _ = model.run(stimulus.beats)
+    assert flag_reads(responses) == [0, 1]
+
+
+def test_core_reset_clears_the_flag():
+    """The model starts every run from a core reset, so a new tracker must begin with the flag clear."""
+    stimulus = Stimulus()
+    stimulus.packet(model.WRITE_SETTING, 0x00, 0x0001)
+    tracker = model.Tracker()
+    tracker.run(stimulus.beats)
+    assert tracker.settings_changed
+
+    stimulus = Stimulus()
+    stimulus.packet(model.READ, 0x07)
+    _, responses, _ = model.run(stimulus.beats)
+    assert flag_reads(responses) == [0]
+
+
 # Case files
 
 def test_case_files_are_current(tmp_path):
diff -ruN a/model/trk_model.py b/model/trk_model.py
--- a/model/trk_model.py
+++ b/model/trk_model.py
@@ -42,6 +42,9 @@
     0x06: ("frequency_shift", 4, 6),
 }
 
+# Read-only flag, from release 1.2
+SETTINGS_CHANGED = 0x07
+
 COUNTERS = {
     0x08: "blocks",
     0x09: "malformed",
@@ -419,6 +422,7 @@
         self.timing = timing or Timing()
         self.settings = {name: reset for name, _, reset in SETTINGS.values()}
         self.counters = {name: 0 for name in COUNTERS.values()}
+        self.settings_changed = False
         self.block_number = 0
         self.old_half = [[(0, 0)] * BLOCK_SAMPLES for _ in range(SIGNALS)]
         self.sums = [[0] * 64 for _ in range(SIGNALS)]
@@ -532,10 +536,13 @@
                 return False
             name, bits, _ = SETTINGS[index]
             self.settings[name] = packet.value & ((1 << bits) - 1)
+            self.settings_changed = True
             packet.data = self.settings[name]
         elif opcode == READ:
             if index in SETTINGS:
                 packet.data = self.settings[SETTINGS[index][0]]
+            elif index == SETTINGS_CHANGED:
+                packet.data = int(self.settings_changed)
             elif index in COUNTERS:
                 packet.data = self.counters[COUNTERS[index]]
             else:
@@ -547,6 +554,7 @@
         elif opcode == CLEAR_COUNTERS:
             for name in self.counters:
                 self.counters[name] = 0
+            self.settings_changed = False
             self.block_number = 0
             packet.data = 0
         else:
