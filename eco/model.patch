diff --git a/model/icc_model.py b/model/icc_model.py
index 2a95312..97e75d9 100644
--- a/model/icc_model.py
+++ b/model/icc_model.py
@@ -21,6 +21,8 @@ HOP_BROADCAST = 255
 # register map
 ADDR_STATUS = 0x0000
 ADDR_BLANK_CLOCKS = 0x0001
+ADDR_CLAMP_LOW = 0x0004
+ADDR_CLAMP_HIGH = 0x0005
 ADDR_GAIN = 0x0010
 ADDR_MATRIX = 0x0020
 ADDR_GRADE_SLOPE = 0x0030
@@ -35,6 +37,8 @@ TABLE_REENCODE = 2
 TABLE_COUNT = 9
 TABLE_ENTRIES = 256
 
+CLAMP_REGISTERS = (ADDR_CLAMP_LOW, ADDR_CLAMP_HIGH)
+
 STAGE_NAMES = ("linearize", "log encode", "re-encode")
 COMPONENT_NAMES = ("R", "G", "B")
 
@@ -241,6 +245,12 @@ def reencode(code, word):
     return clamp(rne(256 * base + slope * weight, 12), 0, CODE12_MAX)
 
 
+def output_clamp(code, low, high):
+    if low > high:
+        return high
+    return clamp(code, low, high)
+
+
 # ring frames
 
 def frame(hop, command, address, data):
@@ -272,6 +282,9 @@ class TableEntryMissing(LookupError):
 def coefficient_registers(hue_vectors):
     registers = {}
 
+    registers[ADDR_CLAMP_LOW] = (12, 0)
+    registers[ADDR_CLAMP_HIGH] = (12, CODE12_MAX)
+
     for c in range(3):
         registers[ADDR_GAIN + c] = (16, 0x3c00)
 
@@ -306,6 +319,7 @@ class IccModel:
     def reset(self):
         self.shadow = {address: value for address, (width, value) in self.registers.items()}
         self.active = dict(self.shadow)
+        self.staged = {address: self.shadow[address] for address in CLAMP_REGISTERS}
         self.blank_clocks = 0xffff
         self.armed = False
         self.pending = False
@@ -386,8 +400,13 @@ class IccModel:
         self.armed = False
         return True
 
+    # the clamp bounds reach their active copy through the staged copy, which is loaded as the pending
+    # window ends. The shadow copy cannot change before then, so the swap pixel already sees that value.
     def swap_done(self):
         if not self.armed:
+            if self.pending:
+                for address in CLAMP_REGISTERS:
+                    self.staged[address] = self.shadow[address]
             self.pending = False
 
     # pixels
@@ -446,7 +465,9 @@ class IccModel:
         qualified = qualify(graded, self.hue_vector_set())
 
         words = self.table_words(TABLE_REENCODE, [code >> 8 for code in qualified], reads)
+        low = active[ADDR_CLAMP_LOW]
+        high = active[ADDR_CLAMP_HIGH]
         result = 0
         for c in range(3):
-            result |= reencode(qualified[c], words[c]) << (12 * c)
+            result |= output_clamp(reencode(qualified[c], words[c]), low, high) << (12 * c)
         return result
diff --git a/model/test_icc_model.py b/model/test_icc_model.py
index ca13b88..2901823 100644
--- a/model/test_icc_model.py
+++ b/model/test_icc_model.py
@@ -4,9 +4,9 @@ import unittest
 from fractions import Fraction
 
 from icc_model import (
-    ADDR_BLANK_CLOCKS, ADDR_GAIN, ADDR_GRADE_OFFSET, ADDR_GRADE_SATURATION, ADDR_GRADE_SLOPE,
-    ADDR_HUE, ADDR_MATRIX, ADDR_STATUS, ADDR_TABLE, CMD_WRITE, IccModel, TableEntryMissing,
-    f16_value, fp32_round, frame, gain, grade, hue, hue_key, linearize, log_encode, matrix,
+    ADDR_BLANK_CLOCKS, ADDR_CLAMP_HIGH, ADDR_CLAMP_LOW, ADDR_GAIN, ADDR_GRADE_OFFSET, ADDR_GRADE_SATURATION,
+    ADDR_GRADE_SLOPE, ADDR_HUE, ADDR_MATRIX, ADDR_STATUS, ADDR_TABLE, CMD_WRITE, IccModel, TableEntryMissing,
+    f16_value, fp32_round, frame, gain, grade, hue, hue_key, linearize, log_encode, matrix, output_clamp,
     qualify, reencode, rne, round16,
 )
 
@@ -612,5 +612,185 @@ class TestPixel(unittest.TestCase):
         self.assertEqual(model.pixel(self.data), 1 << 24 | 512 << 12 | 256)
 
 
+class TestOutputClamp(unittest.TestCase):
+
+    def test_low_bound(self):
+        self.assertEqual(output_clamp(0, 100, 200), 100)
+        self.assertEqual(output_clamp(99, 100, 200), 100)
+        self.assertEqual(output_clamp(100, 100, 200), 100)
+        self.assertEqual(output_clamp(101, 100, 200), 101)
+
+    def test_high_bound(self):
+        self.assertEqual(output_clamp(199, 100, 200), 199)
+        self.assertEqual(output_clamp(200, 100, 200), 200)
+        self.assertEqual(output_clamp(201, 100, 200), 200)
+        self.assertEqual(output_clamp(4095, 100, 200), 200)
+
+    def test_reversed_bounds(self):
+        for code in (0, 99, 100, 150, 200, 201, 4095):
+            self.assertEqual(output_clamp(code, 201, 200), 200, code)
+            self.assertEqual(output_clamp(code, 4095, 0), 0, code)
+            self.assertEqual(output_clamp(code, 300, 100), 100, code)
+
+    def test_equal_bounds(self):
+        for code in (0, 1999, 2000, 2001, 4095):
+            self.assertEqual(output_clamp(code, 2000, 2000), 2000, code)
+        self.assertEqual(output_clamp(4095, 0, 0), 0)
+        self.assertEqual(output_clamp(0, 4095, 4095), 4095)
+
+    def test_reset_values_pass_every_code(self):
+        model = IccModel()
+        low = model.active[ADDR_CLAMP_LOW]
+        high = model.active[ADDR_CLAMP_HIGH]
+        self.assertEqual((low, high), (0, 4095))
+        for code in range(4096):
+            self.assertEqual(output_clamp(code, low, high), code)
+
+
+class TestClampRegisters(unittest.TestCase):
+
+    def setUp(self):
+        self.model = IccModel()
+
+    def test_reset_values(self):
+        model = self.model
+        self.assertEqual(model.read(ADDR_CLAMP_LOW), ("OK", 0))
+        self.assertEqual(model.read(ADDR_CLAMP_HIGH), ("OK", 0xfff))
+        self.assertEqual(model.staged, {ADDR_CLAMP_LOW: 0, ADDR_CLAMP_HIGH: 0xfff})
+        self.assertEqual(model.active[ADDR_CLAMP_LOW], 0)
+        self.assertEqual(model.active[ADDR_CLAMP_HIGH], 0xfff)
+
+    def test_widths(self):
+        model = self.model
+        self.assertEqual(model.write(ADDR_CLAMP_LOW, 0xdeadbeef), "OK")
+        self.assertEqual(model.read(ADDR_CLAMP_LOW), ("OK", 0xeef))
+        self.assertEqual(model.write(ADDR_CLAMP_HIGH, 0x12345000), "OK")
+        self.assertEqual(model.read(ADDR_CLAMP_HIGH), ("OK", 0))
+        self.assertEqual(model.read(ADDR_CLAMP_LOW), ("OK", 0xeef))
+
+    def test_neighbours(self):
+        model = self.model
+        for address in (0x0002, 0x0003, 0x0006, 0x0007, 0x0014, 0x0104):
+            self.assertEqual(model.write(address, 0x123), "ADDRESS", hex(address))
+            self.assertEqual(model.read(address)[0], "ADDRESS", hex(address))
+        self.assertEqual(model.read(ADDR_CLAMP_LOW), ("OK", 0))
+        self.assertEqual(model.read(ADDR_CLAMP_HIGH), ("OK", 0xfff))
+
+    def test_read_returns_shadow(self):
+        model = self.model
+        model.write(ADDR_CLAMP_LOW, 0x123)
+        model.write(ADDR_CLAMP_HIGH, 0xabc)
+        self.assertEqual(model.read(ADDR_CLAMP_LOW), ("OK", 0x123))
+        self.assertEqual(model.read(ADDR_CLAMP_HIGH), ("OK", 0xabc))
+        self.assertEqual(model.active[ADDR_CLAMP_LOW], 0)
+        self.assertEqual(model.active[ADDR_CLAMP_HIGH], 0xfff)
+        self.assertFalse(model.start_of_frame())
+        self.assertEqual(model.active[ADDR_CLAMP_HIGH], 0xfff)
+
+    def test_refused_while_pending(self):
+        model = self.model
+        model.write(ADDR_CLAMP_LOW, 0x100)
+        model.commit()
+        self.assertEqual(model.write(ADDR_CLAMP_LOW, 0x200), "PENDING")
+        self.assertEqual(model.write(ADDR_CLAMP_HIGH, 0x300), "PENDING")
+        self.assertEqual(model.read(ADDR_CLAMP_LOW), ("OK", 0x100))
+        self.assertEqual(model.read(ADDR_CLAMP_HIGH), ("OK", 0xfff))
+
+        model.start_of_frame()
+        self.assertEqual(model.write(ADDR_CLAMP_HIGH, 0x300), "PENDING")
+        model.swap_done()
+        self.assertEqual(model.write(ADDR_CLAMP_HIGH, 0x300), "OK")
+
+    def test_staged_copy(self):
+        model = self.model
+        model.write(ADDR_CLAMP_LOW, 0x100)
+        model.write(ADDR_CLAMP_HIGH, 0xe00)
+        model.commit()
+        self.assertTrue(model.start_of_frame())
+        self.assertEqual(model.active[ADDR_CLAMP_LOW], 0x100)
+        self.assertEqual(model.active[ADDR_CLAMP_HIGH], 0xe00)
+        self.assertEqual(model.staged, {ADDR_CLAMP_LOW: 0, ADDR_CLAMP_HIGH: 0xfff})
+
+        model.swap_done()
+        self.assertEqual(model.staged, {ADDR_CLAMP_LOW: 0x100, ADDR_CLAMP_HIGH: 0xe00})
+
+        # a write just after the pending window reaches the shadow copy alone
+        self.assertEqual(model.write(ADDR_CLAMP_LOW, 0x400), "OK")
+        self.assertEqual(model.read(ADDR_CLAMP_LOW), ("OK", 0x400))
+        self.assertEqual(model.staged[ADDR_CLAMP_LOW], 0x100)
+        self.assertEqual(model.active[ADDR_CLAMP_LOW], 0x100)
+
+        model.commit()
+        model.start_of_frame()
+        self.assertEqual(model.active[ADDR_CLAMP_LOW], 0x400)
+        model.swap_done()
+        self.assertEqual(model.staged[ADDR_CLAMP_LOW], 0x400)
+
+    def test_cancel(self):
+        model = self.model
+        model.write(ADDR_CLAMP_HIGH, 0x800)
+        model.commit()
+        self.assertEqual(model.cancel(), "OK")
+        model.swap_done()
+        self.assertFalse(model.start_of_frame())
+        self.assertEqual(model.active[ADDR_CLAMP_HIGH], 0xfff)
+        self.assertEqual(model.staged[ADDR_CLAMP_HIGH], 0xfff)
+
+    def test_reset(self):
+        model = self.model
+        model.write(ADDR_CLAMP_LOW, 0x100)
+        model.write(ADDR_CLAMP_HIGH, 0x200)
+        model.commit()
+        model.start_of_frame()
+        model.swap_done()
+        model.write(ADDR_CLAMP_LOW, 0x300)
+        model.reset()
+        self.assertEqual(model.read(ADDR_CLAMP_LOW), ("OK", 0))
+        self.assertEqual(model.read(ADDR_CLAMP_HIGH), ("OK", 0xfff))
+        self.assertEqual(model.staged, {ADDR_CLAMP_LOW: 0, ADDR_CLAMP_HIGH: 0xfff})
+        self.assertEqual(model.active[ADDR_CLAMP_LOW], 0)
+        self.assertEqual(model.active[ADDR_CLAMP_HIGH], 0xfff)
+
+
+class TestPixelClamp(unittest.TestCase):
+
+    # the pixel of TestPixel leaves as R 257, G 512 and B 768 with the clamp at its reset values
+    def setUp(self):
+        TestPixel.setUp(self)
+
+    def bounds(self, low, high):
+        model = self.model
+        self.assertEqual(model.write(ADDR_CLAMP_LOW, low), "OK")
+        self.assertEqual(model.write(ADDR_CLAMP_HIGH, high), "OK")
+        model.commit()
+        model.start_of_frame()
+        model.swap_done()
+        return model.pixel(self.data)
+
+    def test_reset_values(self):
+        self.assertEqual(self.model.pixel(self.data), 768 << 24 | 512 << 12 | 257)
+
+    def test_both_bounds(self):
+        self.assertEqual(self.bounds(300, 700), 700 << 24 | 512 << 12 | 300)
+        self.assertEqual(self.bounds(257, 768), 768 << 24 | 512 << 12 | 257)
+        self.assertEqual(self.bounds(258, 767), 767 << 24 | 512 << 12 | 258)
+
+    def test_reversed_bounds(self):
+        self.assertEqual(self.bounds(800, 100), 100 << 24 | 100 << 12 | 100)
+        self.assertEqual(self.bounds(513, 512), 512 << 24 | 512 << 12 | 512)
+        self.assertEqual(self.bounds(600, 600), 600 << 24 | 600 << 12 | 600)
+
+    def test_swap_at_start_of_frame(self):
+        model = self.model
+        model.write(ADDR_CLAMP_LOW, 600)
+        model.commit()
+        self.assertEqual(model.pixel(self.data), 768 << 24 | 512 << 12 | 257)
+        model.start_of_frame()
+        self.assertEqual(model.pixel(self.data), 768 << 24 | 600 << 12 | 600)
+        model.swap_done()
+        model.write(ADDR_CLAMP_LOW, 0)
+        self.assertEqual(model.pixel(self.data), 768 << 24 | 600 << 12 | 600)
+
+
 if __name__ == "__main__":
     unittest.main()
