diff -ruN a/tb/ccp_tb_env.sv b/tb/ccp_tb_env.sv
--- a/tb/ccp_tb_env.sv
+++ b/tb/ccp_tb_env.sv
@@ -131,7 +131,8 @@
   int          bus_response;
   int          address_waits;
 
-  // case files
+  // case files, in the folder given by +cases=
+  string       case_folder;
   logic [31:0] case_words[CASE_WORDS];
   logic [31:0] expected_words[CASE_WORDS];
   logic [31:0] vector_words[VECTOR_WORDS];
@@ -244,6 +245,13 @@
       end
     endfunction
 
+    // CULL keeps bits 4:0 and GUARD bits 3:0
+    static function logic [31:0] register_word(input int word, input logic [31:0] data);
+      if (word == WORD_CULL) return {27'd0, data[4:0]};
+      if (word == WORD_GUARD) return {28'd0, data[3:0]};
+      return data;
+    endfunction
+
     static function void model_register_write(input logic [11:0] address, input logic [31:0] data);
       int view;
       int word;
@@ -254,7 +262,7 @@
           for (int number = 0; number < VIEWS; number++) active[number] = staging[number];
         end
       end else if (view < VIEWS && address[1:0] == 0 && word < CONFIG_WORDS) begin
-        staging[view][32*word +: 32] = (word >= WORD_CULL) ? {28'd0, data[3:0]} : data;
+        staging[view][32*word +: 32] = register_word(word, data);
       end
     endfunction
 
@@ -446,7 +454,7 @@
     endfunction
 
     static function view_config_t projection(input logic [31:0] zoom, input logic [31:0] shift,
-                                             input logic [3:0] cull, input logic [3:0] guard);
+                                             input logic [4:0] cull, input logic [3:0] guard);
       view_config_t config_words;
       config_words = '0;
       config_words[32*0 +: 32] = zoom;
@@ -455,7 +463,7 @@
       config_words[32*10 +: 32] = DEPTH_A;
       config_words[32*11 +: 32] = DEPTH_B;
       config_words[32*14 +: 32] = 32'hBF80_0000;
-      config_words[32*WORD_CULL +: 32] = {28'd0, cull};
+      config_words[32*WORD_CULL +: 32] = {27'd0, cull};
       config_words[32*WORD_GUARD +: 32] = {28'd0, guard};
       return config_words;
     endfunction
@@ -463,7 +471,7 @@
     static function view_config_t random_view_config();
       view_config_t config_words;
       config_words = projection(scaled(random_range(1000, 4000)), scaled(random_range(-200, 200)),
-                                4'(random_below(16)), 4'(random_below(16)));
+                                5'(random_below(32)), 4'(random_below(16)));
       if (random_below(4) == 0) begin
         for (int word = 0; word < 16; word++) begin
           if (random_below(3) == 0) config_words[32*word +: 32] = scaled(random_range(-3000, 3000));
@@ -477,7 +485,7 @@
       for (int view = 0; view < VIEWS; view++) views[view] = random_view_config();
     endtask
 
-    static task headset_config(input logic [3:0] cull, input logic [3:0] guard, output view_config_t views[VIEWS]);
+    static task headset_config(input logic [4:0] cull, input logic [3:0] guard, output view_config_t views[VIEWS]);
       views[0] = projection(32'h3FC0_0000, 32'h3D44_9BA6, cull, guard);
       views[1] = projection(32'h3FC0_0000, 32'hBD44_9BA6, cull, guard);
       views[2] = projection(32'h4080_0000, 32'h3E03_126F, cull, guard);
@@ -534,7 +542,7 @@
               for (int word = 0; word < CONFIG_WORDS; word++) begin
                 logic [31:0] value;
                 value = case_words[at + 1 + view * CONFIG_WORDS + word];
-                views[view][32*word +: 32] = word >= WORD_CULL ? {28'd0, value[3:0]} : value;
+                views[view][32*word +: 32] = register_word(word, value);
               end
             end
             at += 1 + VIEWS * CONFIG_WORDS;
@@ -609,8 +617,8 @@
     static task play_case(input string name);
       view_config_t views[VIEWS];
       int at;
-      $readmemh({"tests/cases/", name, ".hex"}, case_words);
-      $readmemh({"tests/cases/", name, ".expected.hex"}, expected_words);
+      $readmemh({case_folder, name, ".hex"}, case_words);
+      $readmemh({case_folder, name, ".expected.hex"}, expected_words);
       check_case_model(name);
 
       at = 0;
@@ -645,9 +653,9 @@
 
     static task check_fma_vectors();
       int count;
-      $readmemh("tests/cases/fma_vectors.hex", vector_words);
+      $readmemh({case_folder, "fma_vectors.hex"}, vector_words);
       count = int'(vector_words[0]);
-      if (count <= 0 || 1 + 4 * count > VECTOR_WORDS) fail("tests/cases/fma_vectors.hex is missing or too long");
+      if (count <= 0 || 1 + 4 * count > VECTOR_WORDS) fail({case_folder, "fma_vectors.hex is missing or too long"});
       for (int number = 0; number < count; number++) begin
         logic [31:0] a;
         logic [31:0] b;
@@ -695,14 +703,14 @@
       longint measured[4];
       string labels[4];
       for (int number = 0; number < 4; number++) cycle_words[number] = 'x;
-      $readmemh({"tests/cases/", name, ".cycles.hex"}, cycle_words);
+      $readmemh({case_folder, name, ".cycles.hex"}, cycle_words);
       rate_span(first, last);
       if (first < 0 || last <= first) fail($sformatf("too few primitives to compare %s with the cycle model", name));
       measured = '{checked_beats, cycles, measured_cycle[last] - measured_cycle[first],
                    measured_prim[last] - measured_prim[first]};
       labels = '{"beats", "cycles", "rate cycles", "rate primitives"};
       for (int number = 0; number < 4; number++) begin
-        if ($isunknown(cycle_words[number])) fail($sformatf("tests/cases/%s.cycles.hex is missing or short", name));
+        if ($isunknown(cycle_words[number])) fail($sformatf("%s%s.cycles.hex is missing or short", case_folder, name));
         if (measured[number] != longint'(cycle_words[number])) begin
           fail($sformatf("%s: %s %0d, the cycle model gives %0d", name, labels[number], measured[number],
                          cycle_words[number]));
diff -ruN a/tb/ccp_tb_model.sv b/tb/ccp_tb_model.sv
--- a/tb/ccp_tb_model.sv
+++ b/tb/ccp_tb_model.sv
@@ -91,7 +91,7 @@
                                        input logic [127:0] v1, input logic [127:0] v2);
     /* verilator no_inline_task */
     decision_t result;
-    logic [3:0] cull;
+    logic [4:0] cull;
     logic [31:0] d;
     logic [9:0] code0;
     logic [9:0] code1;
@@ -100,12 +100,12 @@
     bit rejected;
     int guard_k;
 
-    cull = config_words[32*WORD_CULL +: 4];
+    cull = config_words[32*WORD_CULL +: 5];
     guard_k = int'(config_words[32*WORD_GUARD +: 4]);
     d = determinant(v0, v1, v2);
     result.degenerate = is_nan(d) || is_zero(d);
-    result.back = !result.degenerate && d[31];
-    front = !result.degenerate && !d[31];
+    result.back = !result.degenerate && (d[31] != cull[4]);
+    front = !result.degenerate && (d[31] == cull[4]);
     code0 = outcode(v0, guard_k);
     code1 = outcode(v1, guard_k);
     code2 = outcode(v2, guard_k);
diff -ruN a/tb/ccp_top_tb.sv b/tb/ccp_top_tb.sv
--- a/tb/ccp_top_tb.sv
+++ b/tb/ccp_top_tb.sv
@@ -490,6 +490,8 @@
     $display("FIGURE all_views_cycles %0d", last_beat_cycle - first_index_cycle);
     bench::report_rate("all_views_cycles_per_triangle", 16.0);
     bench::check_cycle_model("all_views", last_beat_cycle - first_index_cycle);
+    measure = 1'b0;
+    bench::play_case("winding");
   endtask
 
   task automatic run_backpressure();
@@ -545,7 +547,7 @@
     bench::read_status(status);
     if (status[1:0] !== 2'b11) bench::fail($sformatf("STATUS with a batch open and a commit written is %h", status));
     bench::write_expect(12'h08C, 32'h1234_5678, ERROR);
-    bench::write_expect(12'h0C0, 32'h0000_0003, ERROR);
+    bench::write_expect(12'h0C0, 32'h0000_0013, ERROR);
     bench::write_expect(ADDR_CTRL, 32'd1, ERROR);
     bench::read_register(12'h08C, OKAY, data, response);
     bench::read_register(12'h0C0, OKAY, data, response);
@@ -585,6 +587,20 @@
       bench::write_expect(ADDR_CTRL, 32'd1, OKAY);
       hold_release = batches_pushed;
     end
+
+    // flip CW alone, with back faces culled in views 0 and 2 and front faces in views 1 and 3
+    for (int flip = 0; flip < 4; flip++) begin
+      for (int view = 0; view < VIEWS; view++) begin
+        views[view][32*WORD_CULL +: 32] = (view % 2 == 0 ? 32'h01 : 32'h02) | ((flip + view / 2) % 2 == 0 ? 32'h10 : 32'h00);
+      end
+      bench::boundary_batch();
+      bench::push_batch(1'b0, 1'b1);
+      bench::wait_batches_opened();
+      bench::wait_commit_applied();
+      bench::load_config(views);
+      bench::write_expect(ADDR_CTRL, 32'd1, OKAY);
+      hold_release = batches_pushed;
+    end
     bench::boundary_batch();
     bench::push_batch(1'b0, 1'b0);
     bench::wait_drained(200000);
@@ -661,7 +677,7 @@
     bench::wait_drained(100000);
 
     // configure again, then a reset at a random point with random backpressure
-    bench::headset_config(4'b1101, 4'd2, views);
+    bench::headset_config(5'b11101, 4'd2, views);
     bench::configure(views);
     ready_low_percent = 10;
     index_gap_percent = 10;
@@ -677,6 +693,15 @@
     bench::push_batch(1'b0, 1'b0);
     core_reset_release(clk_low_ps / 2);
 
+    // the reset clears CW with the rest of every staging CULL word
+    for (int view = 0; view < VIEWS; view++) begin
+      response = ERROR;
+      for (int attempt = 0; attempt < 20 && response != OKAY; attempt++) begin
+        bench::read_register(12'(32'h80 * view + 32'h40), ANY, data, response);
+      end
+      if (response != OKAY) bench::fail($sformatf("no read of CULL in view %0d accepted after the core reset", view));
+    end
+
     // resets asserted and released at several phases of clk, with the cleared configuration
     for (int phase = 0; phase < 4; phase++) begin
       int start;
@@ -854,8 +879,11 @@
   task automatic run_errors();
     logic [31:0] data;
     logic [31:0] unused;
+    logic [31:0] cull_writes[3];
     int response;
 
+    cull_writes = '{32'hFFFF_FFFF, 32'hFFFF_FFE0, 32'h0000_0015};
+
     // bus errors and unused addresses
     bench::write_expect(12'h040, 32'h5, OKAY);
     bench::ahb_transfer(1'b1, 12'h040, 32'hA, 3'b000, 1'b0, unused, response);
@@ -884,6 +912,14 @@
     bench::read_register(12'hFFC, OKAY, data, response);
     bench::write_expect(12'h044, 32'hFFFF_FFFF, OKAY);
     bench::read_register(12'h044, OKAY, data, response);
+
+    // CW at bit 4 of CULL in every view, bits 31:5 unused
+    foreach (cull_writes[number]) begin
+      for (int view = 0; view < VIEWS; view++) begin
+        bench::write_expect(12'(32'h80 * view + 32'h40), view % 2 == 0 ? cull_writes[number] : ~cull_writes[number], OKAY);
+      end
+      for (int view = 0; view < VIEWS; view++) bench::read_register(12'(32'h80 * view + 32'h40), OKAY, data, response);
+    end
     bench::read_register(ADDR_CTRL, OKAY, data, response);
     bench::play_case("errors");
   endtask
@@ -926,6 +962,8 @@
     seed = 1;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    case_folder = "tests/cases/";
+    void'($value$plusargs("cases=%s", case_folder));
     random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
     if (random_state == 0) random_state = 32'h1;
     for (int number = 0; number < test_name.len(); number++) begin
