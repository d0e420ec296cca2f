--- a/rtl/hsw_slice.sv
+++ b/rtl/hsw_slice.sv
@@ -321,6 +321,7 @@
 
   hsw_sram_512x16 u_sram_main (
     .clk       (clk),
+    .test_mode (test_mode),
     .a_men     (a_men[0]),
     .a_wen     (a_wen[0]),
     .a_addr    (a_addr[0]),
@@ -343,6 +344,7 @@
 
   hsw_sram_512x16 u_sram_div (
     .clk       (clk),
+    .test_mode (test_mode),
     .a_men     (a_men[1]),
     .a_wen     (a_wen[1]),
     .a_addr    (a_addr[1]),
--- a/rtl/hsw_sram_512x16.sv
+++ b/rtl/hsw_sram_512x16.sv
@@ -1,6 +1,7 @@
 // Elastic buffer: 512 x 16 two-port SRAM, port A writes, port B reads
 module hsw_sram_512x16 (
   input  logic        clk,
+  input  logic        test_mode,
   input  logic        a_men,
   input  logic        a_wen,
   input  logic [8:0]  a_addr,
@@ -21,9 +22,21 @@
   input  logic [15:0] bist_din
 );
 
+  // Scan test holds every port idle, from test_mode's rise to its fall. In shift and capture the
+  // enables would follow scan data and read and write the array at random.
+  logic a_men_gated;
+  logic b_men_gated;
+  logic bist_a_men_gated;
+  logic bist_b_men_gated;
+
+  assign a_men_gated = a_men & ~test_mode;
+  assign b_men_gated = b_men & ~test_mode;
+  assign bist_a_men_gated = bist_a_men & ~test_mode;
+  assign bist_b_men_gated = bist_b_men & ~test_mode;
+
   RM_IHPSG13_2P_512x16_c2_bm_bist u_ram (
     .A_CLK      (clk),
-    .A_MEN      (a_men),
+    .A_MEN      (a_men_gated),
     .A_WEN      (a_wen),
     .A_REN      (1'b0),
     .A_ADDR     (a_addr),
@@ -33,14 +46,14 @@
     .A_BM       ({16{1'b1}}),
     .A_BIST_CLK (clk),
     .A_BIST_EN  (bist_en),
-    .A_BIST_MEN (bist_a_men),
+    .A_BIST_MEN (bist_a_men_gated),
     .A_BIST_WEN (bist_a_wen),
     .A_BIST_REN (bist_a_ren),
     .A_BIST_ADDR(bist_addr),
     .A_BIST_DIN (bist_din),
     .A_BIST_BM  ({16{1'b1}}),
     .B_CLK      (clk),
-    .B_MEN      (b_men),
+    .B_MEN      (b_men_gated),
     .B_WEN      (1'b0),
     .B_REN      (b_ren),
     .B_ADDR     (b_addr),
@@ -50,7 +63,7 @@
     .B_BM       ({16{1'b1}}),
     .B_BIST_CLK (clk),
     .B_BIST_EN  (bist_en),
-    .B_BIST_MEN (bist_b_men),
+    .B_BIST_MEN (bist_b_men_gated),
     .B_BIST_WEN (bist_b_wen),
     .B_BIST_REN (bist_b_ren),
     .B_BIST_ADDR(bist_addr),
@@ -65,10 +78,10 @@
   // four-state simulator has no past value yet, so an unknown past skips that edge.
   logic any_men;
 
-  assign any_men = a_men | b_men | bist_a_men | bist_b_men;
+  assign any_men = a_men_gated | b_men_gated | bist_a_men_gated | bist_b_men_gated;
 
   bist_en_quiet_before: assert property (@(posedge clk) $isunknown($past(bist_en)) || (bist_en == $past(bist_en)) || !$past(any_men));
   bist_en_quiet_after: assert property (@(posedge clk) $isunknown($past(bist_en)) || (bist_en == $past(bist_en)) || !any_men);
-  bist_functional_off: assert property (@(posedge clk) !(bist_en && (a_men || b_men)));
+  bist_functional_off: assert property (@(posedge clk) !(bist_en && (a_men_gated || b_men_gated)));
 
 endmodule
