# ============================================================================
# metal_revision.patch : REVISION METAL 0 to 1 in RTL, bench, model, tests
# ============================================================================

--- a/rtl/mxu_pkg.sv
+++ b/rtl/mxu_pkg.sv
@@ -21,8 +21,8 @@
   // Depth guard
   localparam int DEPTH_LIMIT = 4096;
 
-  // Revision: release 2.2, laid out in full
+  // Revision: release 2.2, first metal-only change
   localparam logic [7:0] REVISION_RELEASE = 8'h22;
-  localparam logic [3:0] REVISION_METAL   = 4'h0;
+  localparam logic [3:0] REVISION_METAL   = 4'h1;
 
 endpackage
--- a/tb/sabal_mxu_tb.sv
+++ b/tb/sabal_mxu_tb.sv
@@ -38,7 +38,7 @@
   // REVISION of release 2.2, kept apart from the package's values so that
   // a wrong constant in the RTL is caught
   localparam bit [7:0]  EXPECTED_RELEASE  = 8'h22;
-  localparam bit [3:0]  EXPECTED_METAL    = 4'h0;
+  localparam bit [3:0]  EXPECTED_METAL    = 4'h1;
   localparam bit [31:0] EXPECTED_REVISION = {20'h0, EXPECTED_METAL, EXPECTED_RELEASE};
 
   // ==========================================================================
--- a/model/mxu_model.py
+++ b/model/mxu_model.py
@@ -48,7 +48,7 @@
 
 # REVISION fields
 RELEASE        = 0x22
-METAL          = 0x0
+METAL          = 0x1
 METAL_LSB      = 8
 
 CTRL_APPLY     = 1 << 0
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -466,13 +466,13 @@
     def test_revision(self):
         model = SabalMxu(ENTRIES)
         self.assertEqual(REG_REVISION, 7)
-        self.assertEqual((RELEASE, METAL, METAL_LSB), (0x22, 0, 8))
-        self.assertEqual(model.read(REG_REVISION), 0x00000022)
+        self.assertEqual((RELEASE, METAL, METAL_LSB), (0x22, 1, 8))
+        self.assertEqual(model.read(REG_REVISION), 0x00000122)
 
         # Writes to read-only and unused addresses change nothing
         for data in (MASK32, 0, ~0x22 & MASK32):
             model.write(REG_REVISION, data)
-            self.assertEqual(model.read(REG_REVISION), 0x00000022)
+            self.assertEqual(model.read(REG_REVISION), 0x00000122)
         for address in range(8, 16):
             model.write(address, MASK32)
         for address in range(8, 16):
@@ -483,8 +483,8 @@
         model = applied_model()
         model.core_reset()
         model.register_reset()
-        self.assertEqual(model.read(REG_REVISION), 0x00000022)
-        self.assertEqual(SabalMxu(4).read(REG_REVISION), 0x00000022)
+        self.assertEqual(model.read(REG_REVISION), 0x00000122)
+        self.assertEqual(SabalMxu(4).read(REG_REVISION), 0x00000122)
 
     def test_apply_needs_staged_constants(self):
         model = SabalMxu(ENTRIES)
