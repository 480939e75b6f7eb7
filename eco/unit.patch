diff -ruN a/tests/unit/ccp_view_tb.sv b/tests/unit/ccp_view_tb.sv
--- a/tests/unit/ccp_view_tb.sv
+++ b/tests/unit/ccp_view_tb.sv
@@ -166,6 +166,10 @@
     return value[30:23] == 8'hff && value[22:0] != 0;
   endfunction
 
+  function automatic logic is_infinite(input logic [31:0] value);
+    return value[30:23] == 8'hff && value[22:0] == 0;
+  endfunction
+
   function automatic real power_of_two(input int exponent);
     real result;
     result = 1.0;
@@ -250,6 +254,7 @@
   int           kept;
   int           backs;
   int           degenerates;
+  int           infinites;
   int           clips;
   int           stop_cycles;
   int           errors;
@@ -394,7 +399,7 @@
     words[12] = NEGATIVE_ZERO;
     run(words, determinant_steps);
     d = words[13];
-    degenerate = d[30:0] == 0 || is_nan(d);
+    degenerate = d[30:0] == 0 || is_nan(d) || is_infinite(d);
     back = !degenerate && (d[31] != cull[CULL_CW]);
     front = !degenerate && (d[31] == cull[CULL_CW]);
     keep = !((cull[CULL_REJECT] && all_outside[5:0] != 0)
@@ -405,6 +410,7 @@
     kept += keep;
     backs += back;
     degenerates += degenerate;
+    infinites += is_infinite(d);
     clips += clip;
     if (keep) begin
       foreach (vertices[number]) begin
@@ -456,9 +462,14 @@
     logic [31:0]  words [18];
     logic [127:0] positions [];
     logic [31:0]  facings [4];
+    logic [31:0]  infinite_facings [8];
+    logic [31:0]  finite_scales [4];
     int           state;
     state = SEED;
     facings = '{32'h0000_0019, 32'h0000_0012, 32'h0000_0010, 32'h0000_0001};
+    infinite_facings = '{32'h0000_0000, 32'h0000_0010, 32'h0000_0003, 32'h0000_0013,
+                         32'h0000_0004, 32'h0000_0014, 32'h0000_0005, 32'h0000_0016};
+    finite_scales = '{32'h5b80_0000, 32'h5780_0000, 32'h4f80_0000, 32'h3f80_0000};
     build_transform();
     build_determinant();
 
@@ -562,6 +573,35 @@
       send_config(words);
       send_batch(number % 2, 4, 4, 1'b0, positions);
     end
+
+    // x' = 2**64 x and y' = 2**61 y, so that many determinants overflow to +inf or -inf, under CW
+    // and CULL.DEGENERATE at 0 and 1
+    words = '{default: 32'h0};
+    words[0] = 32'h5f80_0000;
+    words[5] = 32'h5e00_0000;
+    words[10] = to_float(0.5);
+    words[11] = to_float(0.5);
+    words[15] = to_float(1.0);
+    words[CFG_ADDR_GUARD] = 32'h0000_0001;
+    for (int vertex = 0; vertex < 128; vertex++) begin
+      state = (state * 1103515245 + 12345) & 32'h7fff_ffff;
+      positions[vertex] = place(real'(state % 1000) / 137.0 - 3.5, real'((state / 1000) % 1000) / 151.0 - 3.0,
+                                real'((state / 7) % 100) / 23.0 + 0.2, 1.0);
+    end
+    foreach (infinite_facings[number]) begin
+      words[CFG_ADDR_CULL] = infinite_facings[number];
+      send_config(words);
+      send_batch(number % 2, 4, 5, 1'b0, positions);
+    end
+
+    // finite determinants near 2**120, 2**112, 2**96 and 2**64, whose exponent fields differ from
+    // all ones in one bit, with nothing culled
+    words[CFG_ADDR_CULL] = 32'h0000_0000;
+    foreach (finite_scales[number]) begin
+      words[5] = finite_scales[number];
+      send_config(words);
+      send_batch(number % 2, 4, 5, 1'b0, positions);
+    end
   endtask
 
   // broadcast driver with credits
@@ -587,6 +627,7 @@
     kept = 0;
     backs = 0;
     degenerates = 0;
+    infinites = 0;
     clips = 0;
     stop_cycles = 0;
     state_drive = SEED * 7 + 3;
@@ -734,8 +775,8 @@
       $error("scan_out not 0");
       errors++;
     end
-    $display("ccp_view_tb: lanes %0d, %0d triangles (%0d kept, %0d back, %0d degenerate, %0d clipped), %0d beats sent, %0d cycles, res_stop high in %0d",
-             LANES, prim_count, kept, backs, degenerates, clips, sent_beats, limit, stop_cycles);
+    $display("ccp_view_tb: lanes %0d, %0d triangles (%0d kept, %0d back, %0d degenerate, %0d infinite, %0d clipped), %0d beats sent, %0d cycles, res_stop high in %0d",
+             LANES, prim_count, kept, backs, degenerates, infinites, clips, sent_beats, limit, stop_cycles);
     $display("ccp_view_tb: %0d passed, %0d failed", matched, errors);
     if (errors == 0 && matched > 0) begin
       $display("UNIT PASS: ccp_view_tb, lanes %0d", LANES);
