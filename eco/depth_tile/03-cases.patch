Depth error log in STATUS: testbench vectors

Each noted status becomes a STATUS read (S) whose every bit the bench checks.
The depth case adds refusals by a second full tile, clears of the other
errors and of ERR_DEPTH, and refusals after the clear.

--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -78,7 +78,9 @@
         self.apply()
 
     def note_status(self) -> None:
-        self.comment(f"STATUS {self.model.status():02x} once BUSY is 0")
+        """STATUS read once every command has left and BUSY is 0."""
+        self.vec.append("S")
+        self.exp.append(status_line(self.model.status()))
 
     # Command port
     def idle(self, cycles: int) -> None:
@@ -169,6 +171,10 @@
     return f"R {outcome.tag:02x} {lanes}"
 
 
+def status_line(status: int) -> str:
+    return f"S {status:08x}"
+
+
 # ============================================================================
 # Case: workload
 # ============================================================================
@@ -365,6 +371,7 @@
     case.read(guarded, 1)
     case.acc(guarded, case.upper_residues(q), case.upper_residues(q))
     case.acc(guarded, ONES, ONES, expect="X")
+    case.note_status()
 
     case.comment("rows 2 and 3 alone do not clear the count")
     case.read(guarded, 2)
@@ -372,6 +379,31 @@
     case.acc(guarded, ONES, ONES, expect="X")
     case.idle(2)
     case.acc(guarded, ONES, ONES, expect="X")
+    case.note_status()
+
+    case.comment("a second tile refused while the log holds the first")
+    second = case.slot(12) if case.slot(12) != guarded else case.slot(13)
+    for _ in range(DEPTH_LIMIT - case.model.depth[second]):
+        case.acc(second, case.residues(q), case.residues(q))
+    case.acc(second, ONES, ONES, expect="X")
+    case.note_status()
+
+    case.comment("clears of ERR_OP and ERR_TILE leave the log")
+    case.write(REG_ERRCLR, ERR_OP | ERR_TILE)
+    case.note_status()
+
+    case.comment("a clear of ERR_DEPTH empties the log, the next refusal logs anew")
+    case.write(REG_ERRCLR, ERR_DEPTH)
+    case.note_status()
+    case.acc(second, ONES, ONES, expect="X")
+    case.note_status()
+
+    case.comment("refusals of two tiles back to back log the first")
+    case.write(REG_ERRCLR, ERR_DEPTH)
+    case.note_status()
+    case.acc(guarded, ONES, ONES, expect="X")
+    case.acc(second, ONES, ONES, expect="X")
+    case.note_status()
 
     case.comment("tile codes that alias the guarded tile report ERR_TILE")
     for tile in case.invalid_tiles():
@@ -948,6 +980,8 @@
             op, tile, row, tag = values[:4]
             outcome = model.command(op, tile, row, tag, values[4:8], values[8:12])
             expected.append(expect_line(outcome))
+        elif kind == "S":
+            expected.append(status_line(model.status()))
         elif kind not in ("I", "F"):
             raise ValueError(f"unknown vector item: {line}")
     return expected
