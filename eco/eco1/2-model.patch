--- a/model/cpr_model.py
+++ b/model/cpr_model.py
@@ -22,6 +22,12 @@ ADDR_SLIP_PLUS = 0x14
 ADDR_SLIP_MINUS = 0x18
 ADDR_SLIP_HALF = 0x1C
 ADDR_SLIP_CLEAR = 0x20
+REGISTER_ADDRESSES = (ADDR_INFO, ADDR_FORMAT, ADDR_RING, ADDR_SCALE, ADDR_WEIGHT,
+                      ADDR_SLIP_PLUS, ADDR_SLIP_MINUS, ADDR_SLIP_HALF, ADDR_SLIP_CLEAR)
+
+# AXI responses
+OKAY = 0b00
+SLVERR = 0b10
 
 # register reset values
 RESET_FORMAT = 0
@@ -29,6 +35,9 @@ RESET_RING = 0x38001800
 RESET_SCALE = 0x00000280
 RESET_WEIGHT = 0x00404040
 
+# design revision in INFO[31:24]
+REVISION = 0x01
+
 # SLIP_PLUS, SLIP_MINUS and SLIP_HALF by error
 COUNTER_OF_ERROR = {1: 0, 3: 1, 2: 2}
 
@@ -54,7 +63,14 @@ def latency(lanes=5):
 
 
 def info_value(lanes=5):
-    return lanes | latency(lanes) << 8 | reach(lanes) << 16
+    return lanes | latency(lanes) << 8 | reach(lanes) << 16 | REVISION << 24
+
+
+# A read-only or write-only register answers OKAY, an address without a register SLVERR.
+def response(address):
+    if not 0 <= address <= 0xFF:
+        raise ModelError(f"address 0x{address:x} is not 8-bit")
+    return OKAY if address in REGISTER_ADDRESSES else SLVERR
 
 
 # configuration
@@ -347,6 +363,7 @@ class CprModel:
         self.axi_edges = []
         self.axi_resets = []
         self.clear_edge = None
+        self.write_responses = {}
 
         # datapath
         self.words = {}
@@ -418,6 +435,7 @@ class CprModel:
         self.previous_axi_ready = bool(aresetn)
 
     def _write(self, n, write):
+        self.write_responses[n] = response(write.address)
         mask = 0
         for byte in range(4):
             if write.strobe >> byte & 1:
@@ -625,6 +643,12 @@ class CprModel:
     def counters_before(self, edge):
         return self.counter_history[edge - 1]
 
+    def read(self, edge, address):
+        """Data and response of a read whose handshake edge is edge."""
+        answer = response(address)
+        value = self.register_before(edge, address)
+        return (value if answer == OKAY else 0), answer
+
     def register_before(self, edge, address):
         if address in (ADDR_SLIP_PLUS, ADDR_SLIP_MINUS, ADDR_SLIP_HALF):
             return self.counter_history[edge - 1][(address - ADDR_SLIP_PLUS) // 4]
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -326,8 +326,60 @@ def test_axi_reset_returns_registers():
     assert model.register_before(41, cpr.ADDR_FORMAT) == cpr.RESET_FORMAT
     assert model.register_before(51, cpr.ADDR_SCALE) == 0x1234
     assert model.register_before(59, cpr.ADDR_RING) == 0xFFFF0000
-    assert model.register_before(59, cpr.ADDR_INFO) == 0x00042105
+    assert model.register_before(59, cpr.ADDR_INFO) == 0x01042105
     # edge 47 is the first one out of reset, so a write can complete at 49 at the earliest
     for edge in (45, 47):
         with pytest.raises(cpr.ModelError):
             cpr.run(cycles, [cpr.Write(edge, cpr.ADDR_FORMAT, 1)])
+
+
+# revision and responses
+
+REGISTER_NAMES = {0x00: "INFO", 0x04: "FORMAT", 0x08: "RING", 0x0C: "SCALE", 0x10: "WEIGHT",
+                  0x14: "SLIP_PLUS", 0x18: "SLIP_MINUS", 0x1C: "SLIP_HALF", 0x20: "SLIP_CLEAR"}
+
+
+def test_info_holds_revision():
+    assert cpr.info_value() == 0x01042105
+    for lanes in (3, 4, 5, 6):
+        info = cpr.info_value(lanes)
+        assert info >> 24 == 0x01, f"revision byte 0x{info >> 24:02x} with {lanes} lanes"
+        assert info & 0xFFFFFF == lanes | cpr.latency(lanes) << 8 | cpr.reach(lanes) << 16
+    model = cpr.run(power_up() + [cpr.CycleInput()] * 10)
+    assert model.read(21, cpr.ADDR_INFO) == (0x01042105, cpr.OKAY)
+
+
+def test_every_address_answers_reads():
+    writes = [cpr.Write(21, cpr.ADDR_FORMAT, 1), cpr.Write(29, cpr.ADDR_RING, 0x12345678),
+              cpr.Write(37, cpr.ADDR_SCALE, 0x0000ABCD), cpr.Write(45, cpr.ADDR_WEIGHT, 0x00102030)]
+    model = cpr.run(power_up() + [cpr.CycleInput()] * 40, writes)
+    values = {0x00: 0x01042105, 0x04: 1, 0x08: 0x12345678, 0x0C: 0xABCD, 0x10: 0x102030,
+              0x14: 0, 0x18: 0, 0x1C: 0, 0x20: 0}
+    assert sorted(values) == sorted(REGISTER_NAMES)
+    for address in range(256):
+        expected = (values[address], cpr.OKAY) if address in values else (0, cpr.SLVERR)
+        assert model.read(53, address) == expected, f"read of 0x{address:02x}"
+    for address in (-1, 0x100, 0x104):
+        with pytest.raises(cpr.ModelError):
+            cpr.response(address)
+
+
+def write_once(address, data):
+    # power-up, then the write at edge 21, the first handshake edge out of reset
+    model = cpr.CprModel()
+    for n, inputs in enumerate(power_up() + [cpr.CycleInput()] * 4, 1):
+        model.step(inputs, [cpr.Write(n, address, data)] if n == 21 else ())
+    return model
+
+
+def test_every_address_answers_writes():
+    changed = {0x04: cpr.Config(format=1), 0x08: cpr.Config(ring=0xFFFFFFFF),
+               0x0C: cpr.Config(scale=0xFFFF), 0x10: cpr.Config(weight=0xFFFFFF)}
+    for address in range(256):
+        model = write_once(address, 0xFFFFFFFF)
+        name = REGISTER_NAMES.get(address, f"0x{address:02x}")
+        expected = cpr.OKAY if address in REGISTER_NAMES else cpr.SLVERR
+        assert model.write_responses == {21: expected}, f"write of {name}"
+        assert model.register_history[20] == cpr.Config()
+        assert model.register_history[21] == changed.get(address, cpr.Config()), f"write of {name}"
+        assert model.clear_edge == (22 if address == cpr.ADDR_SLIP_CLEAR else None), f"write of {name}"
