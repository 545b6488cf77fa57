diff -ruN a/model/prc_model.py b/model/prc_model.py
--- a/model/prc_model.py	2026-12-25 12:30:04.873765352 +0000
+++ b/model/prc_model.py	2026-12-25 12:39:26.141364611 +0000
@@ -705,6 +705,11 @@
                 value |= (views[0] or 0) << 1
             return value, 0
         if addr in SNAPSHOTS:
+            # The copies read 0 while the core is in reset. A read counts only if
+            # STATUS bit 1 shows the reset two cycles before it, since the copies
+            # may clear a cycle after that bit rises.
+            if all(self.core_in_reset_view(t) == 1 for t in (c_lo - 2 * APB, c_hi)):
+                return 0, 0
             read = {"addr": addr, "lo": c_lo - SNAPSHOT_AGE - 4 * APB, "hi": c_hi,
                     "edge": event.edge, "mask": event.mask, "event": event}
             self.snap_reads.append(read)
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py	2026-12-25 12:30:04.874382009 +0000
+++ b/tests/test_model.py	2026-12-25 12:38:51.782803929 +0000
@@ -318,6 +318,19 @@
         result, _ = run(case.events + [Event("E", 6_000)])
         self.assertTrue(any("while it changes" in h for h in result.hazards))
 
+    def test_snapshot_read_inside_a_core_reset(self):
+        case = setup_events()
+        case.meas(1_600, 0, 1200, 300)
+        case.reset_core(2_000, 300)
+        case.read(2_100, pm.ADDR_MEAS_COUNT)
+        case.read(2_100, pm.ADDR_TRACK_VALID0)
+        result, apb = run(case.events + [Event("E", 6_000)])
+        self.assertEqual(result.hazards, [])
+        self.assertEqual([apb[id(e)]["data"] for e in case.events if e.kind == "R"], [0, 0])
+        case.read(2_005, pm.ADDR_TRACK_VALID0)
+        result, _ = run(case.events + [Event("E", 6_000)])
+        self.assertTrue(any("snapshot read at 2005" in h for h in result.hazards))
+
     def test_write_in_uncertain_pending_window(self):
         case = gen_cases.Case("unit", 0)
         case.write(200, pm.ADDR_COMMIT, 1)
