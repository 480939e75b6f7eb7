diff -ruN a/rtl/ccp_cfg_regs.sv b/rtl/ccp_cfg_regs.sv
--- a/rtl/ccp_cfg_regs.sv
+++ b/rtl/ccp_cfg_regs.sv
@@ -28,6 +28,9 @@
 
   logic [3:0][15:0][31:0] matrix;
   logic [3:0][3:0]        cull;
+  // CW stands apart from the other CULL bits, which keeps their register
+  // names as release 1.0 had them for the ECO on its layout.
+  logic [3:0]             cull_cw;
   logic [3:0][3:0]        guard;
 
   logic        request_sync;
@@ -175,10 +178,12 @@
     for (int v = 0; v < 4; v++) begin
       if (!rst_n) begin
         cull[v] <= '0;
+        cull_cw[v] <= 1'b0;
         guard[v] <= '0;
       end else if (write_now && view == 2'(v)) begin
         if (is_cull) begin
           cull[v] <= command_wdata[3:0];
+          cull_cw[v] <= command_wdata[CULL_CW];
         end
         if (is_guard) begin
           guard[v] <= command_wdata[3:0];
@@ -236,7 +241,7 @@
       if (!word_select[4]) begin
         beat_words[32*v +: 32] = matrix[v][word_select[3:0]];
       end else if (word_select == 5'(CFG_ADDR_CULL)) begin
-        beat_words[32*v +: 32] = {28'd0, cull[v]};
+        beat_words[32*v +: 32] = {27'd0, cull_cw[v], cull[v]};
       end else if (word_select == 5'(CFG_ADDR_GUARD)) begin
         beat_words[32*v +: 32] = {28'd0, guard[v]};
       end else begin
diff -ruN a/rtl/ccp_pkg.sv b/rtl/ccp_pkg.sv
--- a/rtl/ccp_pkg.sv
+++ b/rtl/ccp_pkg.sv
@@ -15,6 +15,7 @@
   localparam int CULL_FRONT      = 1;
   localparam int CULL_DEGENERATE = 2;
   localparam int CULL_REJECT     = 3;
+  localparam int CULL_CW         = 4;
 
   // view result header bits
   localparam int RES_KEEP       = 8;
diff -ruN a/rtl/ccp_view.sv b/rtl/ccp_view.sv
--- a/rtl/ccp_view.sv
+++ b/rtl/ccp_view.sv
@@ -49,7 +49,7 @@
   logic                              pop;
   logic                              config_write;
   logic [15:0][31:0]                 matrix;
-  logic [3:0]                        cull;
+  logic [4:0]                        cull;
   logic [3:0]                        guard;
 
   logic                              alloc;
diff -ruN a/rtl/ccp_view_cfg.sv b/rtl/ccp_view_cfg.sv
--- a/rtl/ccp_view_cfg.sv
+++ b/rtl/ccp_view_cfg.sv
@@ -9,7 +9,7 @@
   input  logic [31:0]      data,
 
   output logic [15:0][31:0] matrix,
-  output logic [3:0]        cull,
+  output logic [4:0]        cull,
   output logic [3:0]        guard
 );
 
@@ -29,7 +29,7 @@
       guard <= '0;
     end else if (write) begin
       if (address == 8'(CFG_ADDR_CULL)) begin
-        cull <= data[3:0];
+        cull <= data[4:0];
       end
       if (address == 8'(CFG_ADDR_GUARD)) begin
         guard <= data[3:0];
diff -ruN a/rtl/ccp_view_cull.sv b/rtl/ccp_view_cull.sv
--- a/rtl/ccp_view_cull.sv
+++ b/rtl/ccp_view_cull.sv
@@ -10,7 +10,7 @@
   input  logic                  clk,
   input  logic                  rst_n,
 
-  input  logic [3:0]            cull,
+  input  logic [4:0]            cull,
   input  logic [3:0]            guard,
 
   input  logic                  read_cull,
@@ -135,12 +135,14 @@
       logic [31:0] value;
       logic        zero;
       logic        nan;
+      logic        back_sign;
       logic        front;
       logic        rejected;
       value = final_value[lane];
       zero = value[30:0] == '0;
       nan = nan_of(value);
-      front = !value[31] && !zero && !nan;
+      back_sign = value[31] ^ cull[CULL_CW];
+      front = !back_sign && !zero && !nan;
       rejected = 1'b0;
       decide_clip[lane] = 1'b0;
       for (int entry = 0; entry < WINDOW; entry++) begin
@@ -152,7 +154,7 @@
       decide[lane] = final_valid[lane];
       decide_entry[lane] = final_entry[lane];
       decide_degenerate[lane] = zero || nan;
-      decide_back[lane] = value[31] && !zero && !nan;
+      decide_back[lane] = back_sign && !zero && !nan;
       decide_keep[lane] = !((cull[CULL_REJECT] && rejected)
                          || (cull[CULL_BACK] && decide_back[lane])
                          || (cull[CULL_FRONT] && front)
