diff --git a/rtl/fst_register_port.sv b/rtl/fst_register_port.sv
index 9fa063b..497b24a 100644
--- a/rtl/fst_register_port.sv
+++ b/rtl/fst_register_port.sv
@@ -32,6 +32,10 @@ module fst_register_port #(
 
   localparam logic [31:0] ID_VALUE = 32'h4D46_5354;
 
+  // Layout revisions read in CONFIG
+  localparam logic [7:0] BASE_REVISION  = 8'd0;
+  localparam logic [7:0] METAL_REVISION = 8'd1;
+
   localparam logic [13:0] WORD_ID          = 14'd0;
   localparam logic [13:0] WORD_CONFIG      = 14'd1;
   localparam logic [13:0] WORD_STATUS      = 14'd2;
@@ -202,7 +206,7 @@ module fst_register_port #(
   always_comb begin
     case (cross_word_q)
       WORD_ID:          read_word = ID_VALUE;
-      WORD_CONFIG:      read_word = 32'(TILES);
+      WORD_CONFIG:      read_word = {8'd0, BASE_REVISION, METAL_REVISION, 8'(TILES)};
       WORD_STATUS:      read_word = status_word;
       WORD_ERROR:       read_word = {29'd0, error_q};
       WORD_GRIND_START: read_word = grind_start_q;
