--- a/rtl/ccp_view_cull.sv
+++ b/rtl/ccp_view_cull.sv
@@ -134,15 +134,16 @@
     for (int lane = 0; lane < LANES; lane++) begin
       logic [31:0] value;
       logic        zero;
-      logic        nan;
+      logic        exponent_max;
       logic        back_sign;
       logic        front;
       logic        rejected;
       value = final_value[lane];
       zero = value[30:0] == '0;
-      nan = nan_of(value);
+      // an infinite determinant is degenerate, as is a NaN
+      exponent_max = value[30:23] == 8'hff;
       back_sign = value[31] ^ cull[CULL_CW];
-      front = !back_sign && !zero && !nan;
+      front = !back_sign && !zero && !exponent_max;
       rejected = 1'b0;
       decide_clip[lane] = 1'b0;
       for (int entry = 0; entry < WINDOW; entry++) begin
@@ -153,8 +154,8 @@
       end
       decide[lane] = final_valid[lane];
       decide_entry[lane] = final_entry[lane];
-      decide_degenerate[lane] = zero || nan;
-      decide_back[lane] = back_sign && !zero && !nan;
+      decide_degenerate[lane] = zero || exponent_max;
+      decide_back[lane] = back_sign && !zero && !exponent_max;
       decide_keep[lane] = !((cull[CULL_REJECT] && rejected)
                          || (cull[CULL_BACK] && decide_back[lane])
                          || (cull[CULL_FRONT] && front)
