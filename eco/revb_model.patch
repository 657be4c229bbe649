Revision B: HOLD in the reference model, its tests and the case generator

diff --git a/model/README.rst b/model/README.rst
index 5c3c29a..9af55bc 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -75,6 +75,11 @@ row 0 events and the final offsets and variances must agree.
 
 The generator uses fixed seeds, so it writes the same files every time.
 
+The model follows revision B, which adds the HOLD register. ``System`` takes
+``revision="A"`` for the first revision, whose register map has no HOLD and
+answers 0x024 with `pslverr`. Only ``hold`` accesses that address, so every
+other case is the same for both revisions.
+
 Timing margins
 --------------
 
@@ -284,6 +289,20 @@ Bench runs
        cycle for up to 12 cycles under a high and a toggling `evt_tready`,
        and `evt_tready` rises in the middle of such a row. Event checking is
        exact, and EVENT_DROPPED must stay clear.
+   * - ``hold``
+     - Revision B only. The HOLD register at 0x024 before the first commit:
+       its reset value, all ones written and read back as 1, a write without
+       `pstrb[0]`, and CONTROL written with all ones beside it. Then, with
+       noise-free dark codes, a learn frame, a frame that learns a dose of 6
+       codes in its last 12 frame rows, and a COMMIT of HOLD that completes
+       10 cycles before the next frame start, back to back. The held frame is
+       a dump pass with a dose of 5 codes in every row, and a HOLD write meets
+       the pending commit of a short learn frame that also holds. That frame
+       is cut by the frame that clears HOLD and learns a dose in its first 12
+       frame rows, which a last short frame reads. The generator runs the
+       case again with HOLD written as 0 and checks that the count beats
+       agree and that 124 of the 144 event words after the held frame and 369
+       halo values differ.
 
 Case files
 ----------
diff --git a/model/lambarene_model.py b/model/lambarene_model.py
index b5d9230..862b73f 100644
--- a/model/lambarene_model.py
+++ b/model/lambarene_model.py
@@ -28,6 +28,7 @@ ADDR_SHIFT = 0x00C
 ADDR_FRAMES = 0x010
 ADDR_COMMIT = 0x014
 ADDR_STATUS = 0x018
+ADDR_HOLD = 0x024
 ADDR_GAIN = 0x200
 
 STATUS_CORE_READY = 1 << 0
@@ -173,9 +174,10 @@ class Settings:
     frames: int = 1
     learn: int = 0
     gains: list = field(default_factory=lambda: [0x80] * COLUMNS)
+    hold: int = 0
 
     def copy(self):
-        return Settings(self.tau, self.k, self.frames, self.learn, list(self.gains))
+        return Settings(self.tau, self.k, self.frames, self.learn, list(self.gains), self.hold)
 
 
 class Coverage:
@@ -606,6 +608,8 @@ class Copy:
         coverage = self.coverage
         if settings.learn:
             coverage.add("learn_frames")
+        if settings.hold:
+            coverage.add("held_frames")
         if dump:
             coverage.add("dump_frames")
         coverage.note("k", settings.k)
@@ -741,7 +745,9 @@ class Copy:
                             coverage.add("count_held_255")
                         self.counters[own_row][column] = min(count + 1, COUNT_MAX)
                 else:
-                    if quiet and not window_halo_error:
+                    if quiet and settings.hold:
+                        coverage.add("quiet_kept_hold")
+                    elif quiet and not window_halo_error:
                         code = codes[centre_row][column]
                         new_offset = update_offset(offset, code, k)
                         new_variance = update_variance(variance, centre_residual, k)
@@ -782,6 +788,9 @@ class Copy:
         partial_rows = (frame_row, 1) if frame_row == 0 else (OWN_ROWS, frame_row)
         quiet = settings.learn or not any(cell[3] for cell in cells if cell[0] in partial_rows)
         halo_error = not settings.learn and any(row in reserved_rows for row in partial_rows)
+        if settings.hold:
+            self.coverage.add("overlap_kept_hold")
+            return
         if not quiet:
             self.coverage.add("overlap_kept_candidate")
             return
@@ -869,13 +878,17 @@ class ApbCommand:
             | ((self.copies & 0x3) << 1) | (self.exp_err & 0x1)
 
 
-SHADOW_ADDRESSES = (ADDR_CONTROL, ADDR_TAU, ADDR_SHIFT, ADDR_FRAMES)
+SHADOW_ADDRESSES = (ADDR_CONTROL, ADDR_TAU, ADDR_SHIFT, ADDR_FRAMES, ADDR_HOLD)
+REVISIONS = ("A", "B")
 
 
-def register_kind(addr):
+# Revision A has no HOLD register and answers its address with pslverr
+def register_kind(addr, revision="B"):
     addr &= 0xFFC
     if addr in (ADDR_ID, ADDR_CONTROL, ADDR_TAU, ADDR_SHIFT, ADDR_FRAMES, ADDR_COMMIT, ADDR_STATUS):
         return addr
+    if addr == ADDR_HOLD and revision == "B":
+        return addr
     if ADDR_GAIN <= addr < ADDR_GAIN + 4 * COLUMNS:
         return ADDR_GAIN
     return None
@@ -886,7 +899,10 @@ def register_kind(addr):
 class System:
     # A commit that presetn meets is applied whole in the "taken" outcome, and cancelled in the "kept" one.
     # A list gives the outcome of each such commit in turn.
-    def __init__(self, stimuli, commands, names=None, racing_outcome="taken"):
+    def __init__(self, stimuli, commands, names=None, racing_outcome="taken", revision="B"):
+        if revision not in REVISIONS:
+            raise ModelError(f"unknown revision {revision}")
+        self.revision = revision
         self.racing_outcome = racing_outcome
         self.racing_count = 0
         self.top_racing_count = 0
@@ -1136,7 +1152,7 @@ class System:
 
     def read_value(self, index, addr, low, high):
         side = self.apb[index]
-        kind = register_kind(addr)
+        kind = register_kind(addr, self.revision)
         if kind is None:
             return 0, 0, 1
         if kind == ADDR_ID:
@@ -1149,6 +1165,8 @@ class System:
             return side.shadow.k, 0, 0
         if kind == ADDR_FRAMES:
             return side.shadow.frames, 0, 0
+        if kind == ADDR_HOLD:
+            return side.shadow.hold, 0, 0
         if kind == ADDR_GAIN:
             return side.shadow.gains[((addr & 0xFFC) - ADDR_GAIN) // 4], 0, 0
         value, unknown = self.status_value(index, low, high)
@@ -1217,7 +1235,7 @@ class System:
         if op == OP_POLL:
             return self.poll(command, start_low, start_high)
 
-        is_commit = op == OP_WRITE and register_kind(command.addr) == ADDR_COMMIT and (command.strb & 1) \
+        is_commit = op == OP_WRITE and register_kind(command.addr, self.revision) == ADDR_COMMIT and (command.strb & 1) \
             and (command.wdata & 1)
         waiting = any(side.commit is not None and side.commit.state == "pending" for side in self.apb)
         self.advance(math.floor(complete_low) if is_commit and not waiting else complete_high)
@@ -1229,8 +1247,8 @@ class System:
                 raise ModelError("the copies disagree on pslverr")
         value, unknown, error = first
         if op == OP_READ:
-            mask = STATUS_DEFINED if register_kind(command.addr) == ADDR_STATUS else 0xFFFFFFFF
-            if register_kind(command.addr) == ADDR_COMMIT:
+            mask = STATUS_DEFINED if register_kind(command.addr, self.revision) == ADDR_STATUS else 0xFFFFFFFF
+            if register_kind(command.addr, self.revision) == ADDR_COMMIT:
                 mask = 1
             if command.mask is not None:
                 mask &= command.mask
@@ -1258,7 +1276,7 @@ class System:
     def transfer(self, index, command, start_low, complete_low, complete_high):
         side = self.apb[index]
         copy = self.copies[index]
-        kind = register_kind(command.addr)
+        kind = register_kind(command.addr, self.revision)
         if command.op == OP_READ:
             value, unknown, error = self.read_value(index, command.addr, start_low, complete_high)
             return value, unknown, error
@@ -1289,6 +1307,8 @@ class System:
                 side.shadow.k = data & 0xF
             elif kind == ADDR_FRAMES:
                 side.shadow.frames = data & 0xFF
+            elif kind == ADDR_HOLD:
+                side.shadow.hold = data & 1
             else:
                 side.shadow.gains[((command.addr & 0xFFC) - ADDR_GAIN) // 4] = data & 0xFF
             return 0, 0, 0
@@ -1352,7 +1372,7 @@ class System:
     # The bench reads the first selected copy, so only its bits are known once the poll ends
     def settle_after_poll(self, command, after, first_possible, matched):
         copy = self.copies[self.selected(command)[0]]
-        kind = register_kind(command.addr)
+        kind = register_kind(command.addr, self.revision)
         if kind == ADDR_COMMIT:
             timelines = [(1, copy.pending)]
         elif kind == ADDR_STATUS:
diff --git a/model/make_cases.py b/model/make_cases.py
index 61d03c1..552100f 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -14,7 +14,7 @@ from copy import deepcopy
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from lambarene_model import (  # noqa: E402
-    ADDR_COMMIT, ADDR_CONTROL, ADDR_FRAMES, ADDR_GAIN, ADDR_ID, ADDR_SHIFT, ADDR_STATUS, ADDR_TAU,
+    ADDR_COMMIT, ADDR_CONTROL, ADDR_FRAMES, ADDR_GAIN, ADDR_HOLD, ADDR_ID, ADDR_SHIFT, ADDR_STATUS, ADDR_TAU,
     BEATS, COLUMNS, FRAME_ROWS, OWN_ROWS, HALO_DELAY, ApbCommand, ModelError,
     OP_POLL, OP_READ, OP_RESET_ASSERT, OP_RESET_RELEASE, OP_WRITE, PCLK_RATIO,
     RESERVED_HALO, RESET_HALO_SETTLE, STATUS_CONFIGURED, STATUS_CORE_READY, STATUS_COMMIT_PENDING,
@@ -2134,6 +2134,110 @@ def build_event_burst():
     return builder
 
 
+HOLD_DOSE = 5
+
+
+def build_hold():
+    rng = random.Random(2626)
+    sensor = Sensor(rng, noise=0.0)
+    builder = CaseBuilder("hold")
+    builder.reset(16)
+
+    # Check the HOLD register and its neighbours before the first commit
+    builder.read(40, ADDR_HOLD, expect=0, err=0, note="HOLD reset value")
+    builder.write(builder.apb_cursor, ADDR_HOLD, 0xFFFFFFFF, note="HOLD all ones")
+    builder.read(builder.apb_cursor, ADDR_HOLD, expect=1, note="HOLD bits 31:1 read 0")
+    builder.write(builder.apb_cursor, ADDR_HOLD, 0, strb=0xE, note="HOLD without lane 0")
+    builder.read(builder.apb_cursor, ADDR_HOLD | 0x2, expect=1, note="HOLD kept, paddr[1:0] ignored")
+    builder.read(builder.apb_cursor, ADDR_CONTROL, expect=0, note="CONTROL apart from HOLD")
+    builder.write(builder.apb_cursor, ADDR_HOLD, 0xFFFFFFFE, note="HOLD cleared")
+    builder.write(builder.apb_cursor, ADDR_CONTROL, 0xFFFFFFFF, note="CONTROL all ones")
+    builder.read(builder.apb_cursor, ADDR_HOLD, expect=0, note="CONTROL leaves HOLD clear")
+    builder.read(builder.apb_cursor, ADDR_CONTROL, expect=1)
+    builder.poll(builder.apb_cursor, ADDR_STATUS, STATUS_CORE_READY, STATUS_CORE_READY, note="CORE_READY")
+    builder.configure(builder.apb_cursor, tau=0x10, k=3, frames=2)
+    commit = builder.commit(builder.apb_cursor)
+    builder.idle_until(commit.at + 40)
+    preset = builder.frame(sensor.preset_codes(), random_halo(rng), random_halo(rng))
+
+    # Sub-threshold electrons over whole rows would move the offsets of every pixel there by about
+    # 1/8 of the dose at k = 3, so each residual that a later frame reads shows whether they moved
+    def dosed(rows, dose, hits):
+        codes = sensor.dark_codes()
+        for row in rows:
+            codes[row] = [code + dose for code in codes[row]]
+        sensor.scatter_hits(codes, hits, low=40)
+        return codes
+
+    # Learn a dose in the tail of a dark frame, and commit HOLD near its last beat
+    builder.configure(preset.edge + 60, learn=0, tau=0x10, k=3, frames=2, gains=gains_near_one(rng))
+    builder.commit(builder.commit_time_before(preset.start + 4161, lead=200))
+    dark = builder.frame(dosed(range(OWN_ROWS - 10, FRAME_ROWS), HOLD_DOSE + 1, 120),
+                         random_halo(rng), random_halo(rng))
+    builder.write(dark.edge + 100, ADDR_HOLD, 1, note="HOLD set")
+    builder.commit(builder.commit_time_before(dark.start + 4161, lead=COMMIT_LEAD),
+                   note="HOLD commit near the last beat")
+
+    # Hold a dose in a dump pass back to back with the dark frame, and meet the next commit with a HOLD write
+    held = builder.frame(dosed(range(FRAME_ROWS), HOLD_DOSE, 200), random_halo(rng), random_halo(rng))
+    builder.read(held.edge + 100, ADDR_HOLD, expect=1, note="HOLD reads back")
+    builder.write(builder.apb_cursor, ADDR_CONTROL, 1, note="learn with HOLD")
+    builder.commit(builder.apb_cursor, note="commit of learn with HOLD")
+    builder.write(builder.apb_cursor, ADDR_HOLD, 0, err=1, note="HOLD write while pending")
+    builder.read(builder.apb_cursor, ADDR_HOLD, expect=1, note="HOLD unchanged")
+    builder.read(builder.apb_cursor, ADDR_COMMIT, expect=1, note="COMMIT pending")
+
+    # Learn with HOLD in a short frame, cut by the next frame start
+    builder.poll(builder.apb_cursor, ADDR_STATUS, STATUS_CONFIGURED | STATUS_COMMIT_PENDING, STATUS_CONFIGURED,
+                 allow=0, note="COMMIT_PENDING falls")
+    builder.follow()
+    builder.frame(dosed(range(14), 2 * HOLD_DOSE, 0), random_halo(rng), random_halo(rng),
+                  fault={"kind": "truncate", "row": 12, "beat": 0})
+    for addr, value, note in ((ADDR_CONTROL, 0, "learn off"), (ADDR_HOLD, 0, "HOLD cleared")):
+        builder.write(builder.apb_cursor, addr, value, note=note)
+        builder.follow()
+    builder.commit(builder.apb_cursor, note="commit of HOLD cleared")
+
+    # Clear HOLD in a frame that learns its head rows, and read them in a short last frame
+    builder.frame(dosed(range(12), HOLD_DOSE + 1, 150), random_halo(rng), random_halo(rng))
+    last = builder.frame(dosed((), 0, 20), random_halo(rng), random_halo(rng),
+                         fault={"kind": "gap", "row": 12, "beat": 5})
+    builder.write(last.end + 120, ADDR_STATUS, STATUS_FRAME_ERROR, note="clear FRAME_ERROR of the cut frames")
+    builder.read(builder.apb_cursor, ADDR_STATUS, expect=STATUS_CORE_READY | STATUS_CONFIGURED, note="final STATUS")
+
+    # Check the plan against the model: the frames take HOLD as built, and a run whose HOLD writes
+    # store 0 sends other event words and halo values
+    def check(system):
+        copy = system.copies[0]
+        holds = [(result.settings.hold, result.settings.learn) for _, result in copy.frames]
+        if holds != [(0, 1), (0, 0), (1, 0), (1, 1), (0, 0), (0, 0)]:
+            raise ModelError(f"{builder.name}: the frames take HOLD and LEARN as {holds}")
+        commands = copying.deepcopy(builder.commands)
+        for command in commands:
+            if command.addr & 0xFFC == ADDR_HOLD:
+                command.wdata = 0
+                command.expect_data = None
+                command.expect_err = None
+        free_run = System(builder.stimuli, commands).run()
+        cycles = len(builder.stimuli[0])
+        words, counts, checks = output_streams(system, cycles)
+        other_words, other_counts, other_checks = output_streams(free_run, cycles)
+        if counts != other_counts:
+            raise ModelError(f"{builder.name}: HOLD changes the count beats")
+        first = sum(len(result.events) + 1 for _, result in copy.frames[:3])
+        if words[:first] != other_words[:first]:
+            raise ModelError(f"{builder.name}: HOLD changes the words of the frames up to the held one")
+        differing = sum(1 for one, two in zip(words[first:], other_words[first:]) if one != two)
+        halo_differing = sum(1 for one, two in zip(checks, other_checks) if one != two)
+        if not differing or not halo_differing or len(words) != len(other_words):
+            raise ModelError(f"{builder.name}: without HOLD the run gives {differing} other event words "
+                             f"and {halo_differing} other halo values")
+        print(f"  without HOLD: {differing} of {len(words) - first} event words after the held frame and "
+              f"{halo_differing} of {len(checks)} halo values differ, count beats agree", flush=True)
+    builder.checks.append(check)
+    return builder
+
+
 RUNS = [
     ("workload", build_workload),
     ("backpressure", build_backpressure),
@@ -2149,6 +2253,7 @@ RUNS = [
     ("overlap_rows", build_overlap_rows),
     ("pair", build_pair),
     ("event_burst", build_event_burst),
+    ("hold", build_hold),
 ]
 
 # Runs of the sign-off's extra bench, which the index and the top bench's cycle budget leave out
diff --git a/model/test_model.py b/model/test_model.py
index d378f85..fd0b295 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,10 +7,10 @@ import sys
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from lambarene_model import (  # noqa: E402
-    BEATS, COLUMNS, FRAME_BEATS, FRAME_ROWS, RESERVED_HALO, STATUS_HALO_ERROR, Attempt, BitTimeline, Copy,
-    FifoWord, Settings, Stimulus, correct, count_word, event_word, halo_decode, halo_encode, halo_is_reserved,
-    is_candidate, parse_stream, pclk_edge_at_or_after, pclk_edge_at_or_before, simulate_fifo, trailer_word,
-    update_offset, update_variance,
+    ADDR_CONTROL, ADDR_HOLD, BEATS, COLUMNS, FRAME_BEATS, FRAME_ROWS, RESERVED_HALO, STATUS_HALO_ERROR, Attempt,
+    BitTimeline, Copy, FifoWord, Settings, Stimulus, correct, count_word, event_word, halo_decode, halo_encode,
+    halo_is_reserved, is_candidate, parse_stream, pclk_edge_at_or_after, pclk_edge_at_or_before, register_kind,
+    simulate_fifo, trailer_word, update_offset, update_variance,
 )
 
 
@@ -404,6 +404,46 @@ def test_overlap_halo_error_from_its_own_rows():
     assert copy.offsets[127][127] == 4800 and copy.overlap_offsets[129][127] == 4800
 
 
+# Statistics hold
+
+def dose_codes():
+    codes = flat_codes(305)
+    codes[11][40] = 400
+    codes[1][70] = 420
+    codes[128][90] = 410
+    return codes
+
+
+def test_hold_keeps_every_statistic():
+    free = settled_copy()
+    held = settled_copy()
+    free_result = run_frame(free, dose_codes(), settings=Settings(frames=1))
+    held_result = run_frame(held, dose_codes(), settings=Settings(frames=1, hold=1))
+    assert free.offsets[60][60] == 4800 + 5 and free.overlap_offsets[0][5] == 4800 + 5
+    assert held.offsets == settled_copy().offsets and held.variances == settled_copy().variances
+    assert held.overlap_offsets == settled_copy().overlap_offsets
+    assert held.overlap_variances == settled_copy().overlap_variances
+    assert held_result.events == free_result.events and len(held_result.events) == 3
+    assert held_result.counts == free_result.counts and held.counters == free.counters
+    assert held.words == free.words
+
+
+def test_hold_wins_over_learn():
+    copy = settled_copy()
+    result = run_frame(copy, dose_codes(), settings=Settings(learn=1, hold=1))
+    assert result.events == []
+    assert copy.offsets == settled_copy().offsets and copy.overlap_offsets == settled_copy().overlap_offsets
+    assert copy.words[-1][0] >> 60 & 1 == 1
+
+
+def test_hold_register_only_in_revision_b():
+    assert register_kind(ADDR_HOLD) == ADDR_HOLD
+    assert register_kind(ADDR_HOLD | 0x3, "B") == ADDR_HOLD
+    assert register_kind(ADDR_HOLD, "A") is None
+    assert register_kind(ADDR_CONTROL, "A") == ADDR_CONTROL
+    assert Settings(hold=1).copy().hold == 1
+
+
 # Words and halo values
 
 def test_word_layouts():
