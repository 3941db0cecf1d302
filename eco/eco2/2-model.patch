ECO 2: SLIP_OFF in the reference model (edge rule, stored error while held, resets, read-back, strobes, revision 2) and its model tests, with the slip_off case in the generator
diff --git a/model/cpr_model.py b/model/cpr_model.py
index f528b11..0c3fc1e 100644
--- a/model/cpr_model.py
+++ b/model/cpr_model.py
@@ -36,7 +36,11 @@ RESET_SCALE = 0x00000280
 RESET_WEIGHT = 0x00404040
 
 # design revision in INFO[31:24]
-REVISION = 0x01
+REVISION = 0x02
+
+# A pair counted at edge n is judged with SLIP_OFF as the slave held it
+# after edge n - SLIP_OFF_DELAY.
+SLIP_OFF_DELAY = 2
 
 # SLIP_PLUS, SLIP_MINUS and SLIP_HALF by error
 COUNTER_OF_ERROR = {1: 0, 3: 1, 2: 2}
@@ -77,7 +81,8 @@ def response(address):
 
 @dataclass(frozen=True)
 class Config:
-    format: int = RESET_FORMAT
+    format: int = RESET_FORMAT & 1
+    slip_off: int = RESET_FORMAT >> 1 & 1
     ring: int = RESET_RING
     scale: int = RESET_SCALE
     weight: int = RESET_WEIGHT
@@ -85,12 +90,17 @@ class Config:
     @classmethod
     def from_fields(cls, format=0, ring_inner=0x1800, ring_outer=0x3800,
                     scale_inner=0x80, scale_outer=0x02,
-                    weight0=0x40, weight1=0x40, weight2=0x40):
+                    weight0=0x40, weight1=0x40, weight2=0x40, slip_off=0):
         return cls(format=format & 1,
+                   slip_off=slip_off & 1,
                    ring=(ring_inner & 0xFFFF) | (ring_outer & 0xFFFF) << 16,
                    scale=(scale_inner & 0xFF) | (scale_outer & 0xFF) << 8,
                    weight=(weight0 & 0xFF) | (weight1 & 0xFF) << 8 | (weight2 & 0xFF) << 16)
 
+    @property
+    def format_register(self):
+        return self.format | self.slip_off << 1
+
     @property
     def ring_inner(self):
         return self.ring & 0xFFFF
@@ -375,6 +385,7 @@ class CprModel:
         self.counters = [0, 0, 0]
         self.counter_history = {0: (0, 0, 0)}
         self.slips = []
+        self.held = []
         self.hazards = []
         self.outputs = [Output(0, 0, 0)]
 
@@ -448,7 +459,8 @@ class CprModel:
             return ((old & ~mask) | (write.data & mask)) & used
 
         if write.address == ADDR_FORMAT:
-            registers = replace(registers, format=merge(registers.format, 0x1))
+            value = merge(registers.format_register, 0x3)
+            registers = replace(registers, format=value & 1, slip_off=value >> 1 & 1)
         elif write.address == ADDR_RING:
             registers = replace(registers, ring=merge(registers.ring, 0xFFFFFFFF))
         elif write.address == ADDR_SCALE:
@@ -553,15 +565,26 @@ class CprModel:
         word.pilot_error = error
         key = word.cycle * self.symbols + position
         if self.pilot_key is not None and error != 0 and error == self.pilot_stored:
-            self._correct(n, self.pilot_key, word.cycle, error)
             first_cycle, first_position = divmod(self.pilot_key, self.symbols)
-            self.slips.append(Slip(n, error, first_cycle, first_position, word.cycle, position))
-            counter = COUNTER_OF_ERROR[error]
-            self.counters[counter] = (self.counters[counter] + 1) & 0xFFFF
-            error = 0
+            slip = Slip(n, error, first_cycle, first_position, word.cycle, position)
+            if self.slip_off_at(n):
+                self.held.append(slip)
+            else:
+                self._correct(n, self.pilot_key, word.cycle, error)
+                self.slips.append(slip)
+                counter = COUNTER_OF_ERROR[error]
+                self.counters[counter] = (self.counters[counter] + 1) & 0xFFFF
+                error = 0
         self.pilot_key = key
         self.pilot_stored = error
 
+    def slip_off_at(self, n):
+        """SLIP_OFF that judges a pair whose slip would be counted at edge n."""
+        # Edges without a register history, as when the pair logic is driven
+        # on its own, leave the correction on.
+        registers = self.register_history.get(n - SLIP_OFF_DELAY)
+        return registers is not None and registers.slip_off == 1
+
     def _correct(self, n, first_key, second_cycle, error):
         self.quadrant_state = (self.quadrant_state + error) % 4
         for k, word in self.words.items():
@@ -657,7 +680,7 @@ class CprModel:
         registers = self.register_history[edge - 1]
         if registers is None:
             raise ModelError(f"register read at edge {edge} before the first AXI reset")
-        return {ADDR_FORMAT: registers.format, ADDR_RING: registers.ring,
+        return {ADDR_FORMAT: registers.format_register, ADDR_RING: registers.ring,
                 ADDR_SCALE: registers.scale, ADDR_WEIGHT: registers.weight}.get(address, 0)
 
 
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 8415233..7e6eada 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -862,9 +862,287 @@ def build_axi():
     return run
 
 
+# holding the slip correction off
+
+FORMAT_SLIP_OFF = 0x2
+STRADDLE_GAP = 8
+FIRED = "fired"
+HELD = "held"
+
+
+class JudgedModel(cpr.CprModel):
+    """The model with another rule for the SLIP_OFF that judges a pair."""
+
+    def __init__(self, rule):
+        super().__init__(LANES, keep_words=True)
+        self.rule = rule
+
+    def slip_off_at(self, n):
+        return self.rule(self, n)
+
+
+class ClearedModel(cpr.CprModel):
+    """The model with the stored error cleared after a held pair, as after a fired one."""
+
+    def __init__(self):
+        super().__init__(LANES, keep_words=True)
+
+    def _pilot(self, n, word):
+        held = len(self.held)
+        super()._pilot(n, word)
+        if len(self.held) > held:
+            self.pilot_stored = 0
+
+
+def slip_off_after(model, edge):
+    registers = model.register_history.get(edge)
+    return registers is not None and registers.slip_off == 1
+
+
+def shifted_rule(change, delay):
+    """The change of SLIP_OFF at edge change judged from change + delay on, every other one from the second edge."""
+    return lambda model, n: slip_off_after(model, n - (delay if 1 <= n - change <= 3 else 2))
+
+
+def upcoming_pilots(channel, count):
+    step = -(-(channel.symbol - channel.pilot_offset) // PILOT_PERIOD)
+    return [(step + j) * PILOT_PERIOD + channel.pilot_offset for j in range(count)]
+
+
+def is_axi_edge(run, edge):
+    return edge in axi_edges([c.rst_n for c in run.cycles], edge)
+
+
+class SlipOffRun(Run):
+    """A run with the verdict expected of each pair that meets a change of SLIP_OFF."""
+
+    def __init__(self, name, seed, channel):
+        super().__init__(name, seed)
+        self.channel = channel
+        self.verdicts = {}
+        self.boundaries = []
+        self.releases = []
+
+    def earliest(self):
+        return max((w.edge for w in self.writes), default=0) + 16
+
+    def cycle_ahead(self, symbol):
+        """Input cycle of a stream symbol, with the words up to it sent without gaps."""
+        return self.next_cycle + symbol // SYMBOLS - self.channel.symbol // SYMBOLS
+
+    def send_to(self, cycle, **fields):
+        self.words(self.channel, cycle - self.next_cycle, **fields)
+
+    def settle(self, pilots=4):
+        """Send words until that many more pilots have been decided."""
+        last = upcoming_pilots(self.channel, pilots)[-1]
+        self.send_to(self.cycle_ahead(last) + 26)
+
+    def slip(self, turns):
+        self.channel.slips[upcoming_pilots(self.channel, 2)[1] - 20] = turns
+
+    def pair_edges(self, delay, following, turns=0):
+        """An axi_clk edge delay edges before the count edge of a coming pair, and that count edge.
+
+        With turns, a slip lands before the pair's first pilot. With
+        following, the next pilot is in the next cycle, so that its pair is
+        counted one edge later.
+        """
+        pilots = upcoming_pilots(self.channel, 40)
+        for j in range(1, len(pilots) - 2):
+            cycles = [self.cycle_ahead(p) for p in pilots[j:j + 3]]
+            count = cycles[1] + 24
+            edge = count - delay
+            if edge < self.earliest() or not is_axi_edge(self, edge):
+                continue
+            if following and cycles[2] != cycles[1] + 1:
+                continue
+            if turns:
+                self.channel.slips[pilots[j] - 20] = turns
+            return edge, count
+        raise RuntimeError(f"{self.name}: no pair counted {delay} edges after an axi_clk edge")
+
+    def boundary(self, data, delay, turns=0, following=False):
+        """A write of FORMAT delay edges before the count edge of a pair."""
+        edge, count = self.pair_edges(delay, following, turns)
+        self.write(edge, cpr.ADDR_FORMAT, data)
+        return edge, count
+
+    def straddle(self, data, turns=0):
+        """A write of FORMAT between the decisions of the two pilots of a pair split by a gap."""
+        pilots = upcoming_pilots(self.channel, 3)
+        if turns:
+            self.channel.slips[pilots[1] - 20] = turns
+        self.send_to(self.cycle_ahead(pilots[1]) + 1)
+        first = self.pilot_cycles[pilots[1]] + 24
+        self.gap(STRADDLE_GAP)
+        count = self.cycle_ahead(pilots[2]) + 24
+        for edge in range(max(first + 3, self.earliest()), count - 2):
+            if is_axi_edge(self, edge):
+                self.write(edge, cpr.ADDR_FORMAT, data)
+                return first, count
+        raise RuntimeError(f"{self.name}: no axi_clk edge between the decisions of a split pair")
+
+    def axi_reset(self, delay):
+        """An AXI reset whose first edge comes delay edges before the count edge of a pair and of the next."""
+        edge, _ = self.pair_edges(delay, True)
+        self.send_to(edge - 1)
+        self.words(self.channel, 8, s_axi_aresetn=0)
+        return edge
+
+
+def pair_at(model, edge):
+    if any(s.edge == edge for s in model.slips):
+        return FIRED
+    if any(s.edge == edge for s in model.held):
+        return HELD
+    return None
+
+
+def correction_windows(run):
+    """From each slip, and each core reset, to the first pilot of the pair that corrects it, or the first cycle still in the block."""
+    model = run.model
+    windows = []
+    starts = [cycle * SYMBOLS + position for cycle, position, _ in run.slip_symbols]
+    starts += [release * SYMBOLS for release in run.releases]
+    for start in starts:
+        fired = [s for s in model.slips if s.first_cycle * SYMBOLS + s.first_position >= start]
+        if not fired:
+            fail(run, f"the slip at symbol {start} of the run is never corrected")
+        slip = min(fired, key=lambda s: s.edge)
+        end = max(slip.first_cycle * SYMBOLS + slip.first_position,
+                  (slip.second_cycle - cpr.reach(LANES)) * SYMBOLS)
+        windows.append((start, end))
+    return windows
+
+
+def check_verdicts(run):
+    expected = dict(run.verdicts)
+    for _, pairs in run.boundaries:
+        expected.update(pairs)
+    for edge, verdict in sorted(expected.items()):
+        seen = pair_at(run.model, edge)
+        if seen != verdict:
+            fail(run, f"the pair counted at edge {edge} is {seen}, expected {verdict}")
+
+
+def check_shifts_show(run):
+    """Judging one change of SLIP_OFF an edge early or late must flip a pair and change the outputs."""
+    for change, pairs in run.boundaries:
+        for delay in (1, 3):
+            flipped = {edge: verdict for edge, verdict in pairs.items()
+                       if (edge - change >= 2) != (edge - change >= delay)}
+            if not flipped:
+                continue
+            shifted = run_moved(run, JudgedModel(shifted_rule(change, delay)))
+            for edge, verdict in flipped.items():
+                if pair_at(shifted, edge) == verdict:
+                    fail(run, f"the change at edge {change} judged from e + {delay} leaves the pair at edge {edge} {verdict}")
+            if shifted.outputs == run.model.outputs:
+                fail(run, f"the change at edge {change} judged from e + {delay} does not show at the output")
+
+
+def check_held_window(run, release, end):
+    """From the core reset to edge end, the words must leave as if no pilot could correct them."""
+    model = run.model
+    never = run_moved(run, JudgedModel(lambda m, n: True))
+    always = run_moved(run, JudgedModel(lambda m, n: False))
+    indices = range(release + LATENCY - 1, end)
+    if any(model.outputs[i] != never.outputs[i] for i in indices):
+        fail(run, f"outputs {indices.start} to {end - 1} differ from a model that never corrects")
+    if all(model.outputs[i] == always.outputs[i] for i in indices):
+        fail(run, f"outputs {indices.start} to {end - 1} are those of a model that always corrects")
+    if any(model.counter_history[n] != (0, 0, 0) for n in range(release, end)):
+        fail(run, "a slip counter moves while SLIP_OFF holds after the core reset")
+    errors = {s.error for s in model.held if release < s.edge < end}
+    if len(errors) < 2:
+        fail(run, f"the pairs held after the core reset have errors {sorted(errors)}, not two values")
+
+
+def build_slip_off():
+    channel = Channel(22, phase=0.3, noise=2.0)
+    run = SlipOffRun("slip_off", 22, channel)
+    run.power_up()
+
+    # Correct a slip with SLIP_OFF at its reset value.
+    run.slip(1)
+    run.settle()
+
+    # Write 1 at e: the pair counted at e + 1 still fires. Later pairs are
+    # held and keep their second pilot's error.
+    change, count = run.boundary(FORMAT_SLIP_OFF, 1, turns=3)
+    run.boundaries.append((change, {count: FIRED}))
+    run.settle()
+    run.slip(2)
+    run.settle(5)
+
+    # Write 0 at e: the pair counted at e + 1 is held, the next one at e + 2 fires.
+    change, count = run.boundary(0, 1, following=True)
+    run.boundaries.append((change, {count: HELD, count + 1: FIRED}))
+    run.settle()
+
+    # Write 1, then 0, between the decisions of pilots split by a gap.
+    _, count = run.straddle(FORMAT_SLIP_OFF, turns=1)
+    run.verdicts[count] = HELD
+    run.settle()
+    run.slip(2)
+    run.settle(5)
+    first, count = run.straddle(0)
+    run.verdicts.update({first: HELD, count: FIRED})
+    run.settle()
+
+    # Write 1 at e: the pair counted at e + 2 is held, its first pilot decided before e.
+    change, count = run.boundary(FORMAT_SLIP_OFF, 2, turns=2)
+    run.boundaries.append((change, {count: HELD}))
+    run.settle()
+
+    # Reset the core with SLIP_OFF at 1, which keeps it, and slip twice.
+    traffic_to_reset(run, channel, run.next_cycle + 40)
+    run.add(8, rst_n=0)
+    release = run.next_cycle
+    run.releases.append(release)
+    run.settle(2)
+    run.slip(1)
+    run.settle(4)
+    run.slip(2)
+    run.settle(4)
+    change, count = run.boundary(0, 1, following=True)
+    run.boundaries.append((change, {count: HELD, count + 1: FIRED}))
+    held_end = count + 1
+    run.settle()
+
+    # Reset the slave with SLIP_OFF at 1: its first edge counts as e.
+    run.write(run.earliest(), cpr.ADDR_FORMAT, FORMAT_SLIP_OFF)
+    run.slip(3)
+    run.settle(4)
+    reset = run.axi_reset(1)
+    run.boundaries.append((reset, {reset + 1: HELD, reset + 2: FIRED}))
+    run.settle()
+
+    # Correct a last slip after the AXI reset.
+    run.slip(1)
+    run.settle()
+    run.words(channel, 20)
+
+    finish(run)
+    check_common(run)
+    if run.model.axi_resets != [11, reset]:
+        fail(run, f"AXI resets taken at edges {run.model.axi_resets}, expected [11, {reset}]")
+    check_verdicts(run)
+    check_misses_in_windows(run, correction_windows(run))
+    check_counters(run, (1, 1, 1))
+    check_held_window(run, release, held_end)
+    check_shifts_show(run)
+    if run_moved(run, JudgedModel(lambda m, n: False)).outputs == run.model.outputs:
+        fail(run, "a model that ignores SLIP_OFF gives the same outputs")
+    if run_moved(run, ClearedModel()).outputs == run.model.outputs:
+        fail(run, "a model that stores 0 after a held pair gives the same outputs")
+    return run
+
+
 BUILDERS = (build_workload, build_qpsk_zero, build_qam_zero, build_slips, build_offset,
             build_gaps, build_reset_core, build_reset_axi, build_reset_both, build_fullscale,
-            build_axi)
+            build_axi, build_slip_off)
 
 
 # case files
diff --git a/tests/test_model.py b/tests/test_model.py
index 409191a..8145bec 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -2,6 +2,7 @@
 
 import random
 import sys
+from dataclasses import replace
 from pathlib import Path
 
 import pytest
@@ -15,6 +16,7 @@ from gen_cases import Channel  # noqa: E402
 
 FIRST_TRAFFIC = 18
 PERIOD = 64
+INFO = 0x02042105
 
 
 def power_up():
@@ -326,7 +328,7 @@ def test_axi_reset_returns_registers():
     assert model.register_before(41, cpr.ADDR_FORMAT) == cpr.RESET_FORMAT
     assert model.register_before(51, cpr.ADDR_SCALE) == 0x1234
     assert model.register_before(59, cpr.ADDR_RING) == 0xFFFF0000
-    assert model.register_before(59, cpr.ADDR_INFO) == 0x01042105
+    assert model.register_before(59, cpr.ADDR_INFO) == INFO
     # edge 47 is the first one out of reset, so a write can complete at 49 at the earliest
     for edge in (45, 47):
         with pytest.raises(cpr.ModelError):
@@ -340,20 +342,20 @@ REGISTER_NAMES = {0x00: "INFO", 0x04: "FORMAT", 0x08: "RING", 0x0C: "SCALE", 0x1
 
 
 def test_info_holds_revision():
-    assert cpr.info_value() == 0x01042105
+    assert cpr.info_value() == INFO
     for lanes in (3, 4, 5, 6):
         info = cpr.info_value(lanes)
-        assert info >> 24 == 0x01, f"revision byte 0x{info >> 24:02x} with {lanes} lanes"
+        assert info >> 24 == 0x02, f"revision byte 0x{info >> 24:02x} with {lanes} lanes"
         assert info & 0xFFFFFF == lanes | cpr.latency(lanes) << 8 | cpr.reach(lanes) << 16
     model = cpr.run(power_up() + [cpr.CycleInput()] * 10)
-    assert model.read(21, cpr.ADDR_INFO) == (0x01042105, cpr.OKAY)
+    assert model.read(21, cpr.ADDR_INFO) == (INFO, cpr.OKAY)
 
 
 def test_every_address_answers_reads():
     writes = [cpr.Write(21, cpr.ADDR_FORMAT, 1), cpr.Write(29, cpr.ADDR_RING, 0x12345678),
               cpr.Write(37, cpr.ADDR_SCALE, 0x0000ABCD), cpr.Write(45, cpr.ADDR_WEIGHT, 0x00102030)]
     model = cpr.run(power_up() + [cpr.CycleInput()] * 40, writes)
-    values = {0x00: 0x01042105, 0x04: 1, 0x08: 0x12345678, 0x0C: 0xABCD, 0x10: 0x102030,
+    values = {0x00: INFO, 0x04: 1, 0x08: 0x12345678, 0x0C: 0xABCD, 0x10: 0x102030,
               0x14: 0, 0x18: 0, 0x1C: 0, 0x20: 0}
     assert sorted(values) == sorted(REGISTER_NAMES)
     for address in range(256):
@@ -373,7 +375,7 @@ def write_once(address, data):
 
 
 def test_every_address_answers_writes():
-    changed = {0x04: cpr.Config(format=1), 0x08: cpr.Config(ring=0xFFFFFFFF),
+    changed = {0x04: cpr.Config(format=1, slip_off=1), 0x08: cpr.Config(ring=0xFFFFFFFF),
                0x0C: cpr.Config(scale=0xFFFF), 0x10: cpr.Config(weight=0xFFFFFF)}
     for address in range(256):
         model = write_once(address, 0xFFFFFFFF)
@@ -383,3 +385,133 @@ def test_every_address_answers_writes():
         assert model.register_history[20] == cpr.Config()
         assert model.register_history[21] == changed.get(address, cpr.Config()), f"write of {name}"
         assert model.clear_edge == (22 if address == cpr.ADDR_SLIP_CLEAR else None), f"write of {name}"
+
+
+# holding the slip correction off
+
+SLIP_OFF = 0x2
+
+
+def test_slip_off_reads_back_and_honours_strobes():
+    model = cpr.CprModel()
+    plan = {21: cpr.Write(21, cpr.ADDR_FORMAT, 0x2), 29: cpr.Write(29, cpr.ADDR_FORMAT, 0xFFFFFFFF),
+            37: cpr.Write(37, cpr.ADDR_FORMAT, 0x0, 0xE), 45: cpr.Write(45, cpr.ADDR_FORMAT, 0xFFFFFFFD, 0x1),
+            53: cpr.Write(53, cpr.ADDR_FORMAT, 0x1)}
+    for n, inputs in enumerate(power_up() + [cpr.CycleInput()] * 40, 1):
+        model.step(inputs, [plan[n]] if n in plan else ())
+    assert model.read(21, cpr.ADDR_FORMAT) == (0, cpr.OKAY)
+    expected = {23: 0x2, 31: 0x3, 39: 0x3, 47: 0x1, 55: 0x1}
+    for edge, value in expected.items():
+        assert model.read(edge, cpr.ADDR_FORMAT) == (value, cpr.OKAY), f"read at edge {edge}"
+    assert model.register_history[45] == cpr.Config(format=1, slip_off=0)
+    assert model.register_history[31] == cpr.Config(format=1, slip_off=1)
+
+
+def axi_edge_stream(count_delay, slips=None):
+    """A stream whose first pair can be judged count_delay edges after an axi_clk edge.
+
+    A gap of one cycle before word 2 moves pilots 128 and 192 to the other
+    parity where the delay asks for it.
+    """
+    for gap in (0, 1):
+        stream = Stream(words=24, seed=3, slips=slips or {100: 1}, gaps={2: gap} if gap else None)
+        count = stream.cycle_of_pilot(192) + 24
+        if (count - count_delay) % 2 == 1:
+            return stream, count
+    raise AssertionError("no gap gives the parity")
+
+
+@pytest.mark.parametrize("delay", [1, 2, 3])
+def test_slip_off_written_one_holds_pairs_from_the_second_edge(delay):
+    stream, count = axi_edge_stream(delay)
+    edge = count - delay
+    model = stream.run([cpr.Write(edge, cpr.ADDR_FORMAT, SLIP_OFF)])
+    assert edge in model.axi_edges
+    assert not model.hazards
+    if delay == 1:
+        assert [(s.edge, s.error) for s in model.slips] == [(count, 1)]
+        assert model.held == []
+        check_corrected(stream, model, [100])
+    else:
+        # The first pilot came before the write, and the second pilot's error is kept for the pilot after it.
+        assert model.slips == []
+        assert model.held[0].edge == count and model.held[0].first_cycle == stream.cycle_of_pilot(128)
+        assert [s.first_cycle for s in model.held[1:3]] == [stream.cycle_of_pilot(192), stream.cycle_of_pilot(256)]
+        assert model.counter_history[model.edge] == (0, 0, 0)
+
+
+@pytest.mark.parametrize("delay", [1, 2, 3])
+def test_slip_off_written_zero_releases_pairs_from_the_second_edge(delay):
+    stream, count = axi_edge_stream(delay)
+    edge = count - delay
+    model = stream.run([cpr.Write(21, cpr.ADDR_FORMAT, SLIP_OFF), cpr.Write(edge, cpr.ADDR_FORMAT, 0)])
+    assert not model.hazards
+    if delay == 1:
+        # the pair at edge e + 1 is held, and the next one fires on the error stored while held
+        assert [(s.edge, s.first_cycle) for s in model.held] == [(count, stream.cycle_of_pilot(128))]
+        assert [(s.error, s.first_cycle) for s in model.slips] == [(1, stream.cycle_of_pilot(192))]
+        assert set(stream.misses(model)) == set(range(100, 192))
+    else:
+        assert model.held == []
+        assert [(s.edge, s.error, s.first_cycle) for s in model.slips] == [(count, 1, stream.cycle_of_pilot(128))]
+        check_corrected(stream, model, [100])
+    assert model.counter_history[model.edge] == (1, 0, 0)
+
+
+def test_slip_off_leaves_symbols_and_counters_uncorrected():
+    slips = {100: 1, 420: 2, 800: 3}
+    stream = Stream(words=30, seed=12, slips=slips)
+    model = stream.run([cpr.Write(21, cpr.ADDR_FORMAT, SLIP_OFF)])
+    assert model.slips == []
+    assert all(counters == (0, 0, 0) for counters in model.counter_history.values())
+    # Every pilot after the first slip pairs with the one before it.
+    pilots = [p for p, _ in stream.pilots if p > 100]
+    errors = [sum(turns for symbol, turns in slips.items() if symbol < p) % 4 for p in pilots]
+    would_fire = [b for a, b in zip(errors, errors[1:]) if a == b != 0]
+    assert [s.error for s in model.held] == would_fire
+    for cycle, out in stream.outputs(model):
+        assert out == stream.received[cycle], f"output of cycle {cycle} is corrected"
+    assert model.quadrant_state == 0
+
+
+def test_slip_off_cleared_by_axi_reset_alone():
+    stream, count = axi_edge_stream(1)
+    pilot = stream.cycle_of_pilot(128)
+    # an AXI reset whose first edge is one edge before the count of the first pair
+    reset = count - 1
+    cycles = stream.cycles + [cpr.CycleInput()] * 20
+    for k in range(reset - 1, reset + 7):
+        cycles[k - 1] = replace(cycles[k - 1], s_axi_aresetn=0)
+    model = cpr.run(cycles, [cpr.Write(21, cpr.ADDR_FORMAT, SLIP_OFF)], keep_words=True)
+    assert model.axi_resets == [11, reset]
+    assert not model.hazards
+    assert model.read(reset, cpr.ADDR_FORMAT) == (SLIP_OFF, cpr.OKAY)
+    assert model.read(reset + 2, cpr.ADDR_FORMAT) == (0, cpr.OKAY)
+    assert [(s.edge, s.first_cycle) for s in model.held] == [(count, pilot)]
+    assert [s.first_cycle for s in model.slips] == [stream.cycle_of_pilot(192)]
+
+    # an edge earlier, the AXI reset releases that pair
+    cycles = stream.cycles + [cpr.CycleInput()] * 20
+    for k in range(reset - 3, reset + 5):
+        cycles[k - 1] = replace(cycles[k - 1], s_axi_aresetn=0)
+    model = cpr.run(cycles, [cpr.Write(21, cpr.ADDR_FORMAT, SLIP_OFF)])
+    assert model.axi_resets == [11, reset - 2]
+    assert model.held == [] and [s.first_cycle for s in model.slips] == [pilot]
+
+
+def test_slip_off_kept_through_core_reset():
+    first = Stream(words=12, seed=13)
+    second = Stream(words=24, seed=14, slips={100: 1})
+    cycles = first.cycles + [cpr.CycleInput()] * 40 + [cpr.CycleInput(rst_n=0)] * 8
+    release = len(cycles) + 1
+    cycles += second.cycles[len(power_up()):]
+    model = cpr.run(cycles, [cpr.Write(21, cpr.ADDR_FORMAT, SLIP_OFF)], keep_words=True)
+    assert not model.hazards
+    assert model.axi_resets == [11]
+    assert model.read(release + 2, cpr.ADDR_FORMAT) == (SLIP_OFF, cpr.OKAY)
+    assert model.slips == [] and len(model.held) > 5
+    shift = release - FIRST_TRAFFIC
+    for cycle, received in second.received.items():
+        out = cpr.unpack_word(model.outputs[cycle + shift + model.latency - 1].data)
+        assert out == received, f"output of cycle {cycle + shift} is corrected"
+    assert model.counter_history[model.edge] == (0, 0, 0)
