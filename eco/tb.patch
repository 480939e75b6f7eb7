diff -ruN a/tb/ccp_tb_model.sv b/tb/ccp_tb_model.sv
--- a/tb/ccp_tb_model.sv
+++ b/tb/ccp_tb_model.sv
@@ -103,7 +103,7 @@
     cull = config_words[32*WORD_CULL +: 5];
     guard_k = int'(config_words[32*WORD_GUARD +: 4]);
     d = determinant(v0, v1, v2);
-    result.degenerate = is_nan(d) || is_zero(d);
+    result.degenerate = is_nan(d) || is_zero(d) || is_inf(d);
     result.back = !result.degenerate && (d[31] != cull[4]);
     front = !result.degenerate && (d[31] == cull[4]);
     code0 = outcode(v0, guard_k);
diff -ruN a/tb/ccp_top_tb.sv b/tb/ccp_top_tb.sv
--- a/tb/ccp_top_tb.sv
+++ b/tb/ccp_top_tb.sv
@@ -922,6 +922,7 @@
     end
     bench::read_register(ADDR_CTRL, OKAY, data, response);
     bench::play_case("errors");
+    bench::play_case("infinite");
   endtask
 
   task automatic run_random();
