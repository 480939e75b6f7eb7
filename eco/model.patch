diff -ruN a/model/ccp_model.py b/model/ccp_model.py
--- a/model/ccp_model.py
+++ b/model/ccp_model.py
@@ -6,7 +6,7 @@
 response arrived before that batch's first index was offered.
 """
 
-from fp32 import fma, mul, neg, lt, gt, is_nan, is_zero, scale
+from fp32 import fma, mul, neg, lt, gt, is_nan, is_zero, is_inf, scale
 
 VIEWS = 4
 BATCH_VERTICES = 128
@@ -83,7 +83,7 @@
     cull = config[ADDR_CULL] & 0x1F
     guard_k = config[ADDR_GUARD] & 0xF
     d = determinant(v0, v1, v2)
-    degenerate = is_nan(d) or is_zero(d)
+    degenerate = is_nan(d) or is_zero(d) or is_inf(d)
     back = not degenerate and bool(d >> 31) != bool(cull & CULL_CW)
     front = not degenerate and not back
     codes = [outcode(v, guard_k) for v in (v0, v1, v2)]
diff -ruN a/model/fp32.py b/model/fp32.py
--- a/model/fp32.py
+++ b/model/fp32.py
@@ -106,6 +106,10 @@
     return _decode(a)[0] == _ZERO
 
 
+def is_inf(a):
+    return _decode(a)[0] == _INF
+
+
 def _key(a):
     """Exact value as (class, numerator, exponent) for ordered comparison, None for NaN."""
     kind, sign, significand, exponent = _decode(a)
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,7 +10,7 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import fp32
-from ccp_model import (Pipe, pack_vector, transform, determinant, VIEWS,
+from ccp_model import (Pipe, pack_vector, transform, determinant, outcode, VIEWS,
                        CULL_BACK, CULL_FRONT, CULL_DEGENERATE, CULL_REJECT, CULL_CW)
 
 OP_END = 0
@@ -415,6 +415,199 @@
     return positions, indices
 
 
+# From release 2.2 a determinant of +inf or -inf is degenerate under either CW.
+# Each part of the infinite case meets every setting in every view. Under the
+# REJECT group a trivially rejected triangle is culled whatever its d, and an
+# infinite d inside the frustum is kept unless DEGENERATE is set.
+INFINITE_CULLS = [
+    [0, CULL_CW, CULL_BACK | CULL_FRONT, CULL_CW | CULL_BACK | CULL_FRONT],
+    [CULL_DEGENERATE, CULL_CW | CULL_DEGENERATE, CULL_BACK | CULL_DEGENERATE, CULL_CW | CULL_FRONT | CULL_DEGENERATE],
+    [CULL_REJECT, CULL_CW | CULL_REJECT, CULL_BACK | CULL_FRONT | CULL_REJECT, CULL_CW | CULL_REJECT | CULL_DEGENERATE],
+]
+MAX_FINITE = fp32.to_float(fp32.MAX_FINITE)
+INF = fp32.to_float(fp32.POS_INF)
+
+
+def infinite():
+    case = Case("infinite")
+    parts = [
+        (identity(), overflow_triangles()),
+        (infinite_x(), infinite_word_triangles()),
+        (leaning_x(), infinite_position_triangles()),
+    ]
+    for matrix, triangles in parts:
+        matrices = [matrix, mirrored(matrix), matrix, mirrored(matrix)]
+        positions = [vertex for _, vertices in triangles for vertex in vertices]
+        check_classes(matrices, triangles)
+        for culls in INFINITE_CULLS:
+            for turn in range(VIEWS):
+                case.configure(config(matrices, culls[turn:] + culls[:turn], [2] * VIEWS))
+                case.batch(positions, list(range(len(positions))))
+    return case
+
+
+def flat(x, y, z=0.5):
+    return position(x, y, z)
+
+
+def at_depth(vertices, z):
+    """The same x, y and w at depth z. No matrix of the case feeds z into x', y' or w'."""
+    return [(vertex & ~(0xFFFFFFFF << 64)) | (word(z) << 64) for vertex in vertices]
+
+
+def right(a, b):
+    """d = a * b, rounded once."""
+    return [flat(0.0, 0.0), flat(a, 0.0), flat(0.0, b)]
+
+
+def sheared(a, b, e, f):
+    """d = fma(f, e, a * b), the last operation of the determinant deciding."""
+    return [flat(0.0, 0.0), flat(a, -e), flat(f, b)]
+
+
+def mirrored(matrix):
+    """y' negated, which negates every c and so every determinant. Zero entries keep their sign."""
+    result = list(matrix)
+    for column in range(4):
+        if result[4 + column] & 0x7FFFFFFF:
+            result[4 + column] = fp32.neg(result[4 + column])
+    return result
+
+
+def infinite_x():
+    """Identity with M[0][0] = +inf, so x' is an infinity of the sign of x, or a NaN for x = 0."""
+    matrix = identity()
+    matrix[0] = fp32.POS_INF
+    return matrix
+
+
+def leaning_x():
+    """Identity with x leaning into y', z' and w', so an infinite x makes all four coordinates infinite."""
+    matrix = identity()
+    matrix[4] = word(2.0 ** -8)
+    matrix[8] = word(2.0 ** -8)
+    matrix[12] = word(-2.0 ** -8)
+    return matrix
+
+
+def overflow_triangles():
+    """Finite inputs. Each d is given for the identity, and the mirror negates it."""
+    triangles = []
+    # finite d whose exponent field differs from all ones in one bit
+    for power in (0, 64, 96, 112, 120, 124, 126, 127):
+        a = 2.0 ** (power - power // 2)
+        b = 2.0 ** (power // 2)
+        triangles += [("+", right(a, b)), ("-", right(-a, b))]
+    triangles += [
+        ("+", right(1.5, 1.0)),
+        ("-", right(-1.5, 1.0)),
+        ("+", right(0.75, 0.5)),
+        ("-", right(0.5, -0.75)),
+        ("+", right(MAX_FINITE, 1.0)),
+        ("-", right(-MAX_FINITE, 1.0)),
+        # below half an ulp of the largest number, and the tie that rounds to even
+        ("+", sheared(MAX_FINITE, 1.0, 1.0, 2.0 ** 102)),
+        ("-", sheared(-MAX_FINITE, 1.0, -1.0, 2.0 ** 102)),
+        ("+inf", sheared(MAX_FINITE, 1.0, 1.0, 2.0 ** 103)),
+        ("-inf", sheared(-MAX_FINITE, 1.0, -1.0, 2.0 ** 103)),
+        # overflow in the product, in the rounding and in the last sum
+        ("+inf", right(2.0 ** 64, 2.0 ** 64)),
+        ("-inf", right(-2.0 ** 64, 2.0 ** 64)),
+        ("+inf", right(MAX_FINITE, 1.0 + 2.0 ** -23)),
+        ("+inf", sheared(2.0 ** 126, 2.0, 2.0 ** 63, 2.0 ** 64)),
+        ("-inf", sheared(-2.0 ** 126, 2.0, -2.0 ** 63, 2.0 ** 64)),
+        # c0 overflows to +inf
+        ("+inf", [flat(1.0, 0.0), flat(0.0, MAX_FINITE), flat(0.0, -MAX_FINITE)]),
+        ("-inf", [flat(-1.0, 0.0), flat(0.0, MAX_FINITE), flat(0.0, -MAX_FINITE)]),
+        # c0 and c2 overflow with opposite signs, so d is a sum of infinities of opposite sign
+        ("nan", [flat(1.0, MAX_FINITE), flat(1.0, -MAX_FINITE), flat(1.0, MAX_FINITE)]),
+        ("+0", [flat(0.0, 0.0), flat(1.0, 1.0), flat(2.0, 2.0)]),
+        ("-0", [flat(-1.0, 0.5), flat(-2.0, 0.5), flat(-3.0, 0.5)]),
+        ("nan", [flat(0.25, 0.25), pack_vector(word(0.5), fp32.QNAN, word(0.5), word(1.0)), flat(0.75, 0.5)]),
+        # trivially rejected by x' > w', y' > w', z' < 0 and z' > w'
+        ("+inf rejected", [flat(2.0, 0.0), flat(2.0 ** 64, 0.0), flat(2.0, 2.0 ** 64)]),
+        ("+inf rejected", [flat(0.0, 2.0), flat(2.0 ** 64, 2.0), flat(0.0, 2.0 ** 64)]),
+        ("-inf rejected", at_depth(right(-2.0 ** 64, 2.0 ** 64), -1.0)),
+        ("+inf rejected", at_depth(sheared(MAX_FINITE, 1.0, 1.0, 2.0 ** 103), 2.0)),
+        ("-inf rejected", at_depth(sheared(-MAX_FINITE, 1.0, -1.0, 2.0 ** 103), 2.0)),
+    ]
+    return triangles
+
+
+def infinite_word_triangles():
+    """Finite positions under infinite_x(). d is +inf or -inf when every x_i * c_i has one sign."""
+    return [
+        ("+inf", [flat(-1.0, 0.25), flat(1.0, 0.5), flat(-1.0, 0.75)]),
+        ("-inf", [flat(1.0, 0.25), flat(-1.0, 0.5), flat(1.0, 0.75)]),
+        ("+inf", [flat(1.0, 0.75), flat(-1.0, 0.5), flat(1.0, 0.25)]),
+        ("-inf", [flat(-1.0, 0.75), flat(1.0, 0.5), flat(-1.0, 0.25)]),
+        ("+inf", [flat(-3.0, -2.0), flat(2.0, 1.0), flat(-0.5, 4.0)]),
+        ("-inf", [flat(2.0, -2.0), flat(-3.0, 1.0), flat(0.5, 4.0)]),
+        ("nan", [flat(0.5, 0.25), flat(2.0, 0.5), flat(-0.5, 0.75)]),
+        ("nan", [flat(0.0, 0.25), flat(1.0, 0.5), flat(-1.0, 0.75)]),
+        ("nan", [flat(-1.0, 0.5), flat(1.0, 0.5), flat(-1.0, 0.75)]),
+        # trivially rejected by y' > w', y' < -w', z' > w' and z' < 0
+        ("+inf rejected", [flat(-3.0, 2.0), flat(2.0, 5.0), flat(-0.5, 8.0)]),
+        ("-inf rejected", [flat(2.0, -8.0), flat(-3.0, -5.0), flat(0.5, -2.0)]),
+        ("+inf rejected", [flat(-1.0, 0.25, 2.0), flat(1.0, 0.5, 2.0), flat(-1.0, 0.75, 2.0)]),
+        ("-inf rejected", [flat(1.0, 0.25, -1.0), flat(-1.0, 0.5, -1.0), flat(1.0, 0.75, -1.0)]),
+    ]
+
+
+def infinite_position_triangles():
+    """Under leaning_x() a vertex at x = +inf has (+inf, +inf, +inf, -inf)."""
+    return [
+        ("+inf", [flat(INF, 0.25), flat(-0.5, 0.75), flat(0.5, 0.25)]),
+        ("-inf", [flat(-INF, 0.25), flat(-0.5, 0.75), flat(0.5, 0.25)]),
+        ("+inf", [flat(INF, 1.0), flat(-2.0, 3.0), flat(1.5, 0.5)]),
+        ("-inf", [flat(-INF, 1.0), flat(-2.0, 3.0), flat(1.5, 0.5)]),
+        ("nan", [flat(INF, 0.25), flat(0.5, 0.75), flat(0.5, 0.25)]),
+        ("nan", [flat(0.25, INF), flat(-0.5, 0.75), flat(0.5, 0.25)]),
+        ("+", [flat(-0.5, -0.5), flat(0.5, -0.5), flat(0.0, 0.5)]),
+        ("-", [flat(-0.5, -0.5), flat(0.0, 0.5), flat(0.5, -0.5)]),
+        ("+0", [flat(0.5, 0.5), flat(-0.5, 0.25), flat(0.5, 0.5)]),
+        # trivially rejected by z' > w' and z' < 0, the infinite vertex included
+        ("+inf rejected", [flat(INF, 0.25, 2.0), flat(-0.5, 0.75, 2.0), flat(0.5, 0.25, 2.0)]),
+        ("-inf rejected", [flat(-INF, 0.25, -1.0), flat(-0.5, 0.75, -1.0), flat(0.5, 0.25, -1.0)]),
+    ]
+
+
+def determinant_class(d):
+    if fp32.is_nan(d):
+        return "nan"
+    sign = "-" if d >> 31 else "+"
+    if fp32.is_inf(d):
+        return sign + "inf"
+    if fp32.is_zero(d):
+        return sign + "0"
+    return sign
+
+
+def check_classes(matrices, triangles):
+    """Every triangle gives its class in every view, and is trivially rejected in all views or in none.
+
+    The mirror negates the class, and a zero may take either sign there.
+    """
+    negated = {"+inf": "-inf", "-inf": "+inf", "+": "-", "-": "+", "nan": "nan"}
+    for view, matrix in enumerate(matrices):
+        for number, (label, vertices) in enumerate(triangles):
+            want, _, place = label.partition(" ")
+            clip = [transform(matrix, [(vertex >> (32 * lane)) & 0xFFFFFFFF for lane in range(4)])
+                    for vertex in vertices]
+            codes = [outcode(vertex, 0) for vertex in clip]
+            rejected = (codes[0] & codes[1] & codes[2] & 0x3F) != 0
+            if rejected != (place == "rejected"):
+                raise ValueError("triangle %d in view %d: %s" % (
+                    number, view, "trivially rejected" if rejected else "not trivially rejected"))
+            got = determinant_class(determinant(*clip))
+            allowed = {want}
+            if view % 2:
+                allowed = {negated[want]} if want in negated else {"+0", "-0"}
+            if got not in allowed:
+                raise ValueError("triangle %d in view %d: d is %s, not %s"
+                                 % (number, view, got, " or ".join(sorted(allowed))))
+
+
 def fma_vectors(count=4096):
     rng = random.Random(3)
     specials = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
@@ -457,7 +650,7 @@
     FOLDER = os.path.normpath(arguments.out)
     os.makedirs(FOLDER, exist_ok=True)
     fma_vectors()
-    for build in (workload, all_views, order, slot_reuse, errors, winding):
+    for build in (workload, all_views, order, slot_reuse, errors, winding, infinite):
         build().write(FOLDER)
 
 
