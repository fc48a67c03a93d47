diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -130,12 +130,20 @@
         kinds = Counter()
         reasons = Counter()
         expect_lines = []
+        outcomes = []
         for _, _, outcome in self.outcomes():
             kinds[model.KIND_NAMES[outcome.kind]] += 1
             reasons[outcome.reason if outcome.kind != model.STAMPS else "%d stamps %s" % (len(outcome.stamps), outcome.layout)] += 1
             expect_lines.append("%0130x" % model.expect_word(outcome))
+            outcomes.append(outcome)
+
+        # counted totals of each configuration, three lines after the sizes
+        meta_lines = ["%08x" % len(self.triangles), "%08x" % len(self.configs)]
+        count = len(self.triangles)
+        for first in range(0, len(outcomes), count):
+            meta_lines += ["%08x" % total for total in model.outcome_totals(outcomes[first:first + count])]
         files = {
-            "meta.hex": ["%08x" % len(self.triangles), "%08x" % len(self.configs)],
+            "meta.hex": meta_lines,
             "triangles.hex": ["%080x" % model.encode_triangle(triangle) for triangle in self.triangles],
             "configs.hex": ["%056x" % model.encode_config(config) for config in self.configs],
             "expect.hex": expect_lines,
diff -ruN a/model/mtb_model.py b/model/mtb_model.py
--- a/model/mtb_model.py
+++ b/model/mtb_model.py
@@ -420,6 +420,15 @@
     return Outcome(STAMPS, "stamps", stamps, snapped, box, layout, mask)
 
 
+# totals of the outcomes that the tiles count, in the order of drop_count, cull_count and oversize_count
+COUNTED_KINDS = (DROPPED, CULLED, OVERSIZE)
+
+
+def outcome_totals(outcomes):
+    kinds = [outcome.kind for outcome in outcomes]
+    return tuple(kinds.count(kind) for kind in COUNTED_KINDS)
+
+
 def expect_word(outcome):
     word = (outcome.kind << 516) | (len(outcome.stamps) << 512)
     for slot, stamp_word in enumerate(outcome.stamp_words):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -273,11 +273,48 @@
         check(name + " expect matches the model", mismatches, 0)
 
 
+# counted totals
+
+def test_totals():
+    identity = Config()
+    minus_zero = (0x3F800000, 0x80000000, 0x3F800000)
+    negative_nan = (0xFFC00000, 0x3F800000, 0x3F800000)
+    typed = [
+        flat(0, 0, 300, 0, 0, 300, w=minus_zero, flags=1),
+        flat(0, 0, 300, 0, 0, 300, flags=1),
+        flat(0, 0, 300, 0, 0, 300, w=negative_nan),
+        flat(128, 128, 900, 128, 500, 1400),
+        flat(140, 100, 200, 150, 180, 240),
+        flat(140, 100, 200, 150, 180, 240, flags=1),
+        flat(641, 384, 641, 384, 641, 384),
+        flat(640, 384, 640, 384, 640, 384),
+    ]
+    totals = model.outcome_totals([evaluate(triangle, identity) for triangle in typed])
+    check("totals of drop, cull and oversize", totals, (1, 2, 4))
+    check("totals of nothing", model.outcome_totals([]), (0, 0, 0))
+
+    # meta.hex totals against the outcomes of expect.hex, three lines a configuration
+    for name in SETS + ("tiles",):
+        directory = os.path.join(CASES_DIRECTORY, name)
+        if not os.path.isdir(directory):
+            check(name + " present", False, True)
+            continue
+        meta = read_hex(os.path.join(directory, "meta.hex"))
+        expect = read_hex(os.path.join(directory, "expect.hex"))
+        count, config_count = int(meta[0], 16), int(meta[1], 16)
+        outcomes = [int(line, 16) >> 516 for line in expect]
+        tallied = []
+        for first in range(0, count * config_count, count):
+            tallied += [outcomes[first:first + count].count(kind) for kind in (1, 0, 2)]
+        check(name + " meta.hex totals", [int(line, 16) for line in meta[2:]], tallied)
+
+
 def main():
     test_arithmetic()
     test_outcomes()
     test_properties()
     test_formats()
+    test_totals()
     if "--quick" not in sys.argv:
         test_sets()
     print("%d passed, %d failed" % (results["passed"], results["failed"]))
