Depth error log in STATUS: reference model

The model keeps DEPTH_TILE and DEPTH_MULTI beside ERR_DEPTH and returns them
in STATUS bits 12:8. A clear of ERR_DEPTH and a core reset empty the log, and
a register-port reset keeps it. Unit tests cover each outcome of the log that
a model without cycles can show.

--- a/model/mxu_model.py
+++ b/model/mxu_model.py
@@ -42,6 +42,8 @@
 ERR_OP         = 1 << 3
 ERR_TILE       = 1 << 4
 ERR_ALL        = ERR_DEPTH | ERR_OP | ERR_TILE
+DEPTH_TILE_LSB = 8
+DEPTH_MULTI    = 1 << 12
 
 CTRL_APPLY     = 1 << 0
 MU_MASK        = 0xFFFF
@@ -143,6 +145,10 @@
         self.applied = False
         self.errors = 0
 
+        # Depth error log: first refused tile, and later refusals
+        self.depth_tile = 0
+        self.depth_multi = False
+
         # Accumulators and depth guard
         self.accumulators = [[[0] * LANES for _ in range(LANES)]
                              for _ in range(entries)]
@@ -186,7 +192,8 @@
 
     def status(self) -> int:
         applied = STATUS_APPLIED if self.applied else 0
-        return applied | self.errors
+        multi = DEPTH_MULTI if self.depth_multi else 0
+        return applied | self.errors | self.depth_tile << DEPTH_TILE_LSB | multi
 
     def apply(self) -> None:
         staged = (self.staged_q, self.staged_qinv, self.staged_mu)
@@ -200,6 +207,26 @@
 
     def clear_errors(self, mask: int) -> None:
         self.errors &= ~mask
+        if mask & ERR_DEPTH:
+            self.depth_tile = 0
+            self.depth_multi = False
+
+    # ------------------------------------------------------------------------
+    # Resets
+    # ------------------------------------------------------------------------
+
+    def core_reset(self) -> None:
+        """rst_n: the modulus must be applied again before any command."""
+        self.applied = False
+        self.errors = 0
+        self.depth_tile = 0
+        self.depth_multi = False
+        self.depth = [0] * self.entries
+        self.rows_read = [0] * self.entries
+
+    def register_reset(self) -> None:
+        """reg_rst_n: BUSY and a held write are its only state, and neither
+        is modelled, so staging, constants and STATUS are all kept."""
 
     # ------------------------------------------------------------------------
     # Command interface
@@ -230,6 +257,8 @@
         elif op == OP_ACC and self.depth[tile] == DEPTH_LIMIT:
             error = ERR_DEPTH
         if error:
+            if error == ERR_DEPTH:
+                self._log_depth_refusal(tile)
             self.errors |= error
             return Outcome(error=error)
 
@@ -241,6 +270,12 @@
         self._clear_tile(tile)
         return Outcome()
 
+    def _log_depth_refusal(self, tile) -> None:
+        if self.errors & ERR_DEPTH:
+            self.depth_multi = True
+        else:
+            self.depth_tile = tile
+
     def _accumulate(self, tile, a, b) -> None:
         entries = self.accumulators[tile]
         for i in range(LANES):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -11,12 +11,12 @@
 
 import gen_cases
 from mxu_model import (
-    CTRL_APPLY, DEPTH_LIMIT, ENTRIES, ENTRY_MASK, ENTRY_WIDTH, ERR_ALL,
-    ERR_DEPTH, ERR_OP, ERR_TILE, LANES, MASK32, OP_ACC, OP_READ, OP_RESERVED,
-    OP_ZERO, REG_CONFIG, REG_CTRL, REG_ERRCLR, REG_MU, REG_Q, REG_QINV,
-    REG_STATUS, STATUS_APPLIED, SUM_WIDTH, TILE_ACT_EDGE, TILE_OUTPUT_EDGE,
-    MxuTile, SabalMxu, barrett, barrett_mu, modulus_constants,
-    montgomery_product, montgomery_qinv,
+    CTRL_APPLY, DEPTH_LIMIT, DEPTH_MULTI, DEPTH_TILE_LSB, ENTRIES, ENTRY_MASK,
+    ENTRY_WIDTH, ERR_ALL, ERR_DEPTH, ERR_OP, ERR_TILE, LANES, MASK32, OP_ACC,
+    OP_READ, OP_RESERVED, OP_ZERO, REG_CONFIG, REG_CTRL, REG_ERRCLR, REG_MU,
+    REG_Q, REG_QINV, REG_STATUS, STATUS_APPLIED, SUM_WIDTH, TILE_ACT_EDGE,
+    TILE_OUTPUT_EDGE, MxuTile, SabalMxu, barrett, barrett_mu,
+    modulus_constants, montgomery_product, montgomery_qinv,
 )
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
@@ -223,12 +223,14 @@
         self.read(guarded, 1)
         self.accumulate(guarded, 1)
         self.refused_all_ones(guarded)
-        self.assertEqual(self.model.status(), STATUS_APPLIED | ERR_DEPTH)
+        self.assertEqual(self.model.status(),
+                         STATUS_APPLIED | ERR_DEPTH | guarded << DEPTH_TILE_LSB)
 
         # Two rows read, count held
         self.read(guarded, 2)
         self.read(guarded, 3)
         self.refused_all_ones(guarded)
+        self.assertTrue(self.model.status() & DEPTH_MULTI)
 
         # Remaining rows read, count cleared
         self.read(guarded, 0)
@@ -256,6 +258,112 @@
 
 
 # ============================================================================
+# Depth error log
+# ============================================================================
+
+
+class DepthLogTest(unittest.TestCase):
+
+    def setUp(self):
+        self.model = applied_model()
+        self.first = 3
+        self.second = ENTRIES - 2
+        for tile in (self.first, self.second):
+            self.model.depth[tile] = DEPTH_LIMIT
+
+    def refuse(self, tile):
+        outcome = self.model.command(OP_ACC, tile, 0, 0, ZEROS, ZEROS)
+        self.assertEqual(outcome.error, ERR_DEPTH)
+
+    def assert_status(self, tile=None, multi=False, errors=ERR_DEPTH):
+        expected = STATUS_APPLIED | errors
+        if tile is not None:
+            expected |= tile << DEPTH_TILE_LSB | (DEPTH_MULTI if multi else 0)
+        self.assertEqual(self.model.read(REG_STATUS), expected)
+
+    def test_fields_zero_without_depth_error(self):
+        self.assert_status(errors=0)
+        self.model.command(OP_RESERVED, self.first, 0, 0, ZEROS, ZEROS)
+        self.model.command(OP_ACC, ENTRIES, 0, 0, ZEROS, ZEROS)
+        self.assert_status(errors=ERR_OP | ERR_TILE)
+
+    def test_first_refusal_logs_its_tile(self):
+        self.refuse(self.first)
+        self.assert_status(self.first)
+
+    def test_later_refusals_set_multi(self):
+        self.refuse(self.first)
+        self.refuse(self.first)
+        self.assert_status(self.first, multi=True)
+        self.refuse(self.second)
+        self.assert_status(self.first, multi=True)
+
+    def test_other_errors_leave_multi(self):
+        self.refuse(self.second)
+        self.model.command(OP_RESERVED, self.first, 0, 0, ZEROS, ZEROS)
+        self.model.command(OP_ACC, ENTRIES, 0, 0, ZEROS, ZEROS)
+        self.assert_status(self.second, errors=ERR_ALL)
+
+    def test_depth_clear_clears_log(self):
+        self.refuse(self.first)
+        self.refuse(self.second)
+        self.model.write(REG_ERRCLR, ERR_DEPTH)
+        self.assert_status(errors=0)
+
+        # The next refusal starts a new log
+        self.refuse(self.second)
+        self.assert_status(self.second)
+        self.refuse(self.first)
+        self.assert_status(self.second, multi=True)
+
+    def test_other_clears_keep_log(self):
+        self.refuse(self.first)
+        self.refuse(self.first)
+        self.model.command(OP_RESERVED, 0, 0, 0, ZEROS, ZEROS)
+        self.model.write(REG_ERRCLR, ERR_OP | ERR_TILE | ~ERR_ALL & MASK32)
+        self.assert_status(self.first, multi=True)
+
+    def test_apply_keeps_log(self):
+        self.refuse(self.second)
+        self.model.write(REG_CTRL, CTRL_APPLY)
+        self.assert_status(self.second)
+        self.assertEqual(self.model.depth, [0] * ENTRIES)
+
+    def test_core_reset_clears_log(self):
+        self.refuse(self.first)
+        self.refuse(self.second)
+        self.model.core_reset()
+        self.assertEqual(self.model.read(REG_STATUS), 0)
+        self.assertEqual(self.model.depth, [0] * ENTRIES)
+        with self.assertRaises(RuntimeError):
+            self.model.command(OP_ACC, self.first, 0, 0, ZEROS, ZEROS)
+
+        # Applied again, the tile accepts ACCs and a refusal logs anew
+        self.model.write(REG_CTRL, CTRL_APPLY)
+        self.model.command(OP_ACC, self.first, 0, 0, ZEROS, ZEROS)
+        self.model.depth[self.second] = DEPTH_LIMIT
+        self.refuse(self.second)
+        self.assert_status(self.second)
+
+    def test_register_reset_keeps_log(self):
+        self.refuse(self.first)
+        self.refuse(self.second)
+        before = self.model.read(REG_STATUS)
+        self.model.register_reset()
+        self.assertEqual(self.model.read(REG_STATUS), before)
+        self.assertEqual(self.model.read(REG_Q), (1 << 31) - 1)
+
+    def test_every_tile_code_fits_the_field(self):
+        for tile in range(ENTRIES):
+            model = applied_model()
+            model.depth[tile] = DEPTH_LIMIT
+            model.command(OP_ACC, tile, 0, 0, ZEROS, ZEROS)
+            status = model.read(REG_STATUS)
+            self.assertEqual(status >> DEPTH_TILE_LSB & 0xF, tile)
+            self.assertEqual(status & ~(0x1F << DEPTH_TILE_LSB | ERR_ALL | 0x3), 0)
+
+
+# ============================================================================
 # Commands, errors and registers
 # ============================================================================
 
