--- a/model/sxu_model.py
+++ b/model/sxu_model.py
@@ -195,12 +195,23 @@
     return 2 * (q & 1) + (p & 1)
 
 
-def hash_set(direction, x, y, z):
+# Key bit folded into each set bit, from bit 0 up: z[3], y[3], d[0], z[3], z[3], d[0]. The
+# set function of release 1.1 has no fold.
+SET_FOLD = (11, 7, 12, 11, 11, 12)
+NO_FOLD = (None,) * 6
+
+
+def hash_set(direction, x, y, z, fold=SET_FOLD):
     a, p, q = edge_split(direction, x, y, z)
     first = (((q >> 1) & 3) << 4) | (((p >> 1) & 3) << 2) | (a & 3)
     second = (direction << 2) | (((a >> 2) & 1) << 1)
     third = (((p >> 3) & 1) << 5) | (((q >> 3) & 1) << 4)
-    return first ^ second ^ third
+    key = edge_key(direction, x, y, z)
+    folded = 0
+    for bit, source in enumerate(fold):
+        if source is not None:
+            folded |= ((key >> source) & 1) << bit
+    return first ^ second ^ third ^ folded
 
 
 def cube_edge(x, y, z, edge):
@@ -299,10 +310,12 @@
         return sum(self.touches[location] for members in keys.values() if len(members) > 2
                    for location in members)
 
-    def hash_replay(self):
+    def hash_replay(self, fold=SET_FOLD):
         """Hash sets in scan order, edges of a cube in edge order: records, duplicates, epochs,
-        and whether the vertex record count is fixed by the specification alone."""
+        the most keys that meet in one set, and whether the vertex record count is fixed by the
+        specification alone."""
         valid = {}
+        keys = {}
         allocated = 0
         records = 0
         duplicates = 0
@@ -314,9 +327,10 @@
                 allocated = 0
                 epochs += 1
             for location in cube["crossed"]:
-                slot = (hash_bank(*location), hash_set(*location))
+                slot = (hash_bank(*location), hash_set(*location, fold=fold))
                 ways = valid.setdefault(slot, [])
                 key = edge_key(*location)
+                keys.setdefault(slot, set()).add(key)
                 if key in ways:
                     continue
                 records += 1
@@ -328,7 +342,7 @@
                     overflow = True
         strict = not overflow and epochs == 0
         return {"records": records, "duplicates": duplicates, "epochs": epochs,
-                "strict": strict}
+                "strict": strict, "most_keys": max((len(k) for k in keys.values()), default=0)}
 
     def check_winding(self):
         """Every triangle's normal points from inside to outside (towards lower samples)."""
@@ -769,6 +783,96 @@
     return len(library)
 
 
+# Set folds
+
+# Folds compared for release 1.2. Each can be built from spare exclusive gates at the issue
+# register, one a set bit, and each was the best of a search over folds of that size.
+FOLD_CANDIDATES = [
+    ("release 1.1, no fold", NO_FOLD),
+    ("y[3] and z[3] into bits 0 and 1", (7, 11, None, None, None, None)),
+    ("five bits: y[3], z[3], d[0], -, z[3], d[0]", (7, 11, 12, None, 11, 12)),
+    ("release 1.2: z[3], y[3], d[0], z[3], z[3], d[0]", SET_FOLD),
+]
+
+
+def random_planes(seed, count):
+    generator = random.Random(seed)
+    planes = []
+    for _ in range(count):
+        normal = [generator.uniform(-1, 1) for _ in range(3)]
+        length = math.sqrt(sum(c * c for c in normal))
+        offset = generator.uniform(-2.5, 2.5)
+
+        def value(x, y, z, normal=normal, length=length, offset=offset):
+            return 256 * (offset - ((x - 4) * normal[0] + (y - 4) * normal[1] + (z - 4) * normal[2]) / length)
+        planes.append(field(value))
+    return planes
+
+
+def random_spheres(seed, count):
+    generator = random.Random(seed)
+    spheres = []
+    for _ in range(count):
+        centre = tuple(generator.uniform(1.0, 7.0) for _ in range(3))
+        spheres.append(sphere(centre, generator.uniform(1.2, 3.2)))
+    return spheres
+
+
+def fold_gates(fold):
+    """Exclusive gates that a fold takes at the issue register: one for each set bit of each
+    bank whose folded key bit is not constant over the bank's edges."""
+    values = {}
+    for direction in range(3):
+        for z in range(9):
+            for y in range(9):
+                for x in range(9):
+                    upper = [x, y, z]
+                    upper[direction] += 1
+                    if max(upper) > 8:
+                        continue
+                    key = edge_key(direction, x, y, z)
+                    bank = hash_bank(direction, x, y, z)
+                    for bit in range(14):
+                        values.setdefault((bank, bit), set()).add((key >> bit) & 1)
+    return sum(1 for bank in range(4) for source in fold
+               if source is not None and len(values[(bank, source)]) > 1)
+
+
+def fold_report(table):
+    """Duplicates and vertex records a block for each candidate fold, on every workload kind."""
+    generator = random.Random(6)
+    off_centre = []
+    for _ in range(12):
+        centre = tuple(round(generator.uniform(1.5, 6.5), 2) for _ in range(3))
+        off_centre.append(sphere(centre, round(generator.uniform(1.6, 1.9), 2)))
+    workloads = [
+        ("planes across x, y and z at every offset",
+         [(plane(axis, step + fraction), 0) for axis in range(3) for step in range(8)
+          for fraction in (0.5, 0.25)]),
+        ("oblique planes, compared (seed 1234)", [(samples, 0) for samples in random_planes(1234, 100)]),
+        ("spheres, compared (seed 1234)", [(samples, 0) for samples in random_spheres(1234, 60)]),
+        ("oblique planes, held out (seed 77)", [(samples, 0) for samples in random_planes(77, 40)]),
+        ("spheres, held out (seed 77)", [(samples, 0) for samples in random_spheres(77, 30)]),
+        ("off-centre spheres of the slice estimate", [(samples, 0) for samples in off_centre]),
+        ("bench workload (group 0)",
+         [(samples, iso) for group, _, samples, iso, *_ in bench_library() if group == 0]),
+    ]
+    print("Set folds: duplicates and vertex records a block, and the most keys in one set")
+    for name, fold in FOLD_CANDIDATES:
+        print("  %s (%d exclusive gates)" % (name, fold_gates(fold)))
+        for title, blocks in workloads:
+            duplicates = 0
+            records = 0
+            most = 0
+            for samples, iso in blocks:
+                replay = Block(samples, iso, table).hash_replay(fold)
+                duplicates += replay["duplicates"]
+                records += replay["records"]
+                most = max(most, replay["most_keys"])
+            print("    %-44s %3d blocks  duplicates %6.2f  records %7.2f  most keys %d" %
+                  (title, len(blocks), duplicates / float(len(blocks)), records / float(len(blocks)), most))
+
+
 # Record packer
 
 SLICES = 8
@@ -999,7 +1103,7 @@
 
 def main():
     parser = argparse.ArgumentParser(description="Surface extraction reference model")
-    parser.add_argument("command", choices=["report", "cases", "table"], nargs="?", default="report")
+    parser.add_argument("command", choices=["report", "cases", "table", "folds"], nargs="?", default="report")
     args = parser.parse_args()
     if args.command in ("cases", "table"):
         table = write_table()
@@ -1012,6 +1116,9 @@
     if table != build_table():
         print("case table file differs from the generator: run make cases")
         return 1
+    if args.command == "folds":
+        fold_report(table)
+        return 0
     report(table)
     return 0
 
