diff -ruN a/model/ccp_model.py b/model/ccp_model.py
--- a/model/ccp_model.py
+++ b/model/ccp_model.py
@@ -20,6 +20,7 @@
 CULL_FRONT = 1 << 1
 CULL_DEGENERATE = 1 << 2
 CULL_REJECT = 1 << 3
+CULL_CW = 1 << 4
 
 OKAY = "OKAY"
 ERROR = "ERROR"
@@ -79,11 +80,11 @@
 
 def decide(config, v0, v1, v2):
     """Cull decision and header flags of one triangle in one view."""
-    cull = config[ADDR_CULL] & 0xF
+    cull = config[ADDR_CULL] & 0x1F
     guard_k = config[ADDR_GUARD] & 0xF
     d = determinant(v0, v1, v2)
     degenerate = is_nan(d) or is_zero(d)
-    back = not degenerate and bool(d >> 31)
+    back = not degenerate and bool(d >> 31) != bool(cull & CULL_CW)
     front = not degenerate and not back
     codes = [outcode(v, guard_k) for v in (v0, v1, v2)]
     rejected = (codes[0] & codes[1] & codes[2] & 0x3F) != 0
@@ -125,7 +126,9 @@
         if is_ctrl and data & 1:
             self.commit_pending = True
         elif is_staging:
-            if word == ADDR_CULL or word == ADDR_GUARD:
+            if word == ADDR_CULL:
+                data &= 0x1F
+            elif word == ADDR_GUARD:
                 data &= 0xF
             self.staging[view][word] = data & 0xFFFFFFFF
         return OKAY
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,7 +11,7 @@
 
 import fp32
 from ccp_model import (Pipe, pack_vector, transform, determinant, VIEWS,
-                       CULL_BACK, CULL_FRONT, CULL_DEGENERATE, CULL_REJECT)
+                       CULL_BACK, CULL_FRONT, CULL_DEGENERATE, CULL_REJECT, CULL_CW)
 
 OP_END = 0
 OP_CONFIG = 1
@@ -375,6 +375,46 @@
     return positions, indices
 
 
+def winding():
+    case = Case("winding")
+    views = headset_views()
+
+    # a closed torus, so that every batch holds both windings in every view
+    facings = [CULL_CW, CULL_CW | CULL_BACK, CULL_CW | CULL_FRONT | CULL_REJECT, CULL_BACK | CULL_DEGENERATE]
+    positions, indices = torus((1.8, -0.3, -4.5), 1.4, 0.3, 0.7, 0.4, rings=8, sides=6)
+    for turn in range(VIEWS):
+        case.configure(config(views, facings[turn:] + facings[:turn], [2] * VIEWS))
+        case.batch(positions, indices)
+
+    # determinants of +0, -0 and NaN, which stay degenerate and never back-facing
+    facings = [CULL_CW | CULL_BACK, CULL_CW | CULL_FRONT, CULL_BACK, CULL_FRONT]
+    positions, indices = zero_triangles()
+    for turn in range(VIEWS):
+        case.configure(config([zero_x()] * VIEWS, facings[turn:] + facings[:turn], [1] * VIEWS))
+        case.batch(positions, indices)
+    return case
+
+
+def zero_x():
+    """x' = -0 for a position without negative coordinates, so every determinant is a zero or NaN."""
+    rows = [[fp32.NEG_ZERO] * 4, [0, word(1.0), 0, word(-1.0)], [0, 0, word(1.0), 0], [0, 0, word(-1.0), word(1.0)]]
+    return [value for row in rows for value in row]
+
+
+def zero_triangles():
+    positions = [
+        position(1.0, 1.0, 3.0, 3.0),
+        position(0.0, 2.0, 1.0, 0.0),
+        position(0.0, 1.0, 0.0, 3.0),
+        position(2.0, 0.5, 1.0, 1.0),
+        position(0.5, 3.0, 2.0, 1.0),
+        position(1.0, 0.0, 0.5, 2.0),
+        pack_vector(word(1.0), fp32.QNAN, word(1.0), word(1.0)),
+    ]
+    indices = [0, 1, 2, 0, 1, 3, 0, 1, 5, 0, 2, 1, 1, 2, 0, 0, 4, 2, 1, 2, 3, 0, 1, 6, 2, 6, 5, 4, 0, 5]
+    return positions, indices
+
+
 def fma_vectors(count=4096):
     rng = random.Random(3)
     specials = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
@@ -417,7 +457,7 @@
     FOLDER = os.path.normpath(arguments.out)
     os.makedirs(FOLDER, exist_ok=True)
     fma_vectors()
-    for build in (workload, all_views, order, slot_reuse, errors):
+    for build in (workload, all_views, order, slot_reuse, errors, winding):
         build().write(FOLDER)
 
 
diff -ruN a/tests/cases/gen_cycles.py b/tests/cases/gen_cycles.py
--- a/tests/cases/gen_cycles.py
+++ b/tests/cases/gen_cycles.py
@@ -62,7 +62,7 @@
     while words[at] != OP_END:
         if words[at] == OP_CONFIG:
             views = [words[at + 1 + 18 * view: at + 19 + 18 * view] for view in range(ccp_model.VIEWS)]
-            active = [[value & 0xF if number >= 16 else value for number, value in enumerate(view)] for view in views]
+            active = [view[:16] + [view[16] & 0x1F, view[17] & 0xF] for view in views]
             at += 1 + 18 * ccp_model.VIEWS
         elif words[at] == OP_BATCH:
             count = words[at + 2]
