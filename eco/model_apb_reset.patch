diff -ruN a/model/prc_model.py b/model/prc_model.py
--- a/model/prc_model.py	2026-12-26 04:13:48.990226740 +0000
+++ b/model/prc_model.py	2026-12-26 04:14:34.043042502 +0000
@@ -329,6 +329,8 @@
             return f"W {self.edge} {self.addr:03x} {self.data:08x} {self.err:x}"
         if k == "R":
             return f"R {self.edge} {self.addr:03x} {self.data:08x} {self.mask:08x} {self.err:x}"
+        if k == "S":
+            return f"S {self.edge} {self.addr:03x} {self.err:x}"
         if k == "P":
             return f"P {self.edge} {self.addr:03x} {self.mask:08x} {self.value:08x} {self.limit}"
         if k == "X":
@@ -354,6 +356,8 @@
             events.append(Event("W", edge, addr=h[0], data=h[1], err=h[2]))
         elif kind == "R":
             events.append(Event("R", edge, addr=h[0], data=h[1], mask=h[2], err=h[3]))
+        elif kind == "S":
+            events.append(Event("S", edge, addr=h[0], err=h[1]))
         elif kind == "P":
             events.append(Event("P", edge, addr=h[0], mask=h[1], value=h[2], limit=int(parts[5])))
         elif kind == "X":
@@ -704,7 +708,19 @@
                     self.hazard(f"STATUS read at {event.edge} close to a core reset edge")
                 value |= (views[0] or 0) << 1
             return value, 0
+        if event.kind == "S":
+            # An S line reads MEAS_COUNT at any time, an APB reset's window
+            # included; the bench checks that its value is 0 or a count at most
+            # 64 apb_clk cycles old (interface document, status registers).
+            if addr != ADDR_MEAS_COUNT:
+                self.hazard(f"S line at {event.edge} reads {addr:03x}, not MEAS_COUNT")
+            return 0, 0
         if addr in SNAPSHOTS:
+            # The copies read 0 while the core is in reset. A read counts only if
+            # STATUS bit 1 shows the reset two cycles before it, since the copies
+            # may clear a cycle after that bit rises.
+            if all(self.core_in_reset_view(t) == 1 for t in (c_lo - 2 * APB, c_hi)):
+                return 0, 0
             read = {"addr": addr, "lo": c_lo - SNAPSHOT_AGE - 4 * APB, "hi": c_hi,
                     "edge": event.edge, "mask": event.mask, "event": event}
             self.snap_reads.append(read)
@@ -759,7 +775,7 @@
                 self.capture(event)
             elif k == "M":
                 self.measure(event)
-            elif k in "WRP":
+            elif k in "WRSP":
                 apb_results.append((event, self.apb_op(event)))
             elif k == "X" and event.domain == "C":
                 self.core_reset(event.edge, event.length)
--- a/tests/test_model.py	2026-12-26 04:13:48.990650500 +0000
+++ b/tests/test_model.py	2026-12-26 04:16:59.427167218 +0000
@@ -318,6 +318,35 @@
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
+    def test_snapshot_age_line(self):
+        case = setup_events()
+        case.meas(1_600, 0, 1200, 300)
+        case.reset_apb(2_000, 200)
+        case.snap_read(2_000 + 1_100)
+        case.read(2_000 + 1_100, pm.ADDR_MEAS_COUNT)
+        events = case.events + [Event("E", 6_000)]
+        result, _ = run(events)
+        self.assertEqual([h for h in result.hazards if "snapshot read at" in h], [f"snapshot read at {2_000 + 1_100} near a reset at 2000"])
+        line = [e for e in events if e.kind == "S"][0].line()
+        self.assertEqual(line, f"S {2_000 + 1_100} 048 0")
+        self.assertEqual([e.line() for e in pm.parse_stim(line)], [line])
+        other = Event("S", 3_000, addr=pm.ADDR_SLOT_COUNT, err=0)
+        result, _ = run(setup_events().events + [other, Event("E", 6_000)])
+        self.assertTrue(any("not MEAS_COUNT" in h for h in result.hazards))
+
     def test_write_in_uncertain_pending_window(self):
         case = gen_cases.Case("unit", 0)
         case.write(200, pm.ADDR_COMMIT, 1)
