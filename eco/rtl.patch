diff -ruN a/rtl/cpg_combiner.v b/rtl/cpg_combiner.v
--- a/rtl/cpg_combiner.v
+++ b/rtl/cpg_combiner.v
@@ -11,6 +11,7 @@
     input  wire [75:0] psum_rover_q,
 
     input  wire        dac_enable,
+    input  wire        output_started,
     output reg  [63:0] dac_data,
     output reg         dac_valid
 );
@@ -135,7 +136,7 @@
             dac_valid <= 1'b0;
         end else begin
             enable_sample <= dac_enable;
-            dac_valid <= enable_sample;
+            dac_valid <= enable_sample & output_started;
         end
     end
 
diff -ruN a/rtl/cpg_tile.v b/rtl/cpg_tile.v
--- a/rtl/cpg_tile.v
+++ b/rtl/cpg_tile.v
@@ -86,6 +86,11 @@
     wire [18:0]                  sum_base_q;
     wire [18:0]                  sum_rover_i;
     wire [18:0]                  sum_rover_q;
+    wire                         counter_clear;
+    reg                          spare_quarter1_register;
+    wire                         spare_quarter1_enable;
+    wire                         spare_quarter1_clock;
+    reg                          spare_2_1_flop0;
 
     // Tie off scan out, because the chains are stitched after synthesis
     assign scan_out = 8'd0;
@@ -135,9 +140,43 @@
         .nav_req_pair       (nav_req_pair),
         .nav_req_word       (nav_req_word),
         .slip_free          (slip_free),
-        .pair_enabled       (pair_enabled)
+        .pair_enabled       (pair_enabled),
+        .counter_clear      (counter_clear)
     );
 
+    // Open the spare clock of quarter 1
+    // The registers and the clock gate below stand for the spare cells of the
+    // same names that the metal-only change puts to use, so that equivalence
+    // can pair them.
+    always @(posedge clk_sample or negedge rst_sample_n) begin
+        if (!rst_sample_n) begin
+            spare_quarter1_register <= 1'b0;
+        end else begin
+            spare_quarter1_register <= 1'b1;
+        end
+    end
+
+    assign spare_quarter1_enable = spare_quarter1_register;
+
+    cpg_clock_gate spare_quarter1_gate (
+        .clk         (clk_sample),
+        .enable      (spare_quarter1_enable),
+        .test_enable (scan_en),
+        .gated_clk   (spare_quarter1_clock)
+    );
+
+    // Note the first applied epoch since reset
+    always @(posedge spare_quarter1_clock or negedge rst_sample_n) begin
+        if (!rst_sample_n) begin
+            spare_2_1_flop0 <= 1'b0;
+        end else begin
+            spare_2_1_flop0 <= spare_2_1_flop0 | (port_strobe & port_load);
+        end
+    end
+
+    // Restart the sample counter on applied epochs once one has been applied
+    assign counter_clear = port_strobe & (port_load | ~spare_2_1_flop0);
+
     // Place the pairs
     genvar n;
     generate
diff -ruN a/rtl/cpg_tile_port.v b/rtl/cpg_tile_port.v
--- a/rtl/cpg_tile_port.v
+++ b/rtl/cpg_tile_port.v
@@ -44,7 +44,8 @@
     nav_req_pair,
     nav_req_word,
     slip_free,
-    pair_enabled
+    pair_enabled,
+    counter_clear
 );
 
     `include "cpg_config.vh"
@@ -100,6 +101,9 @@
     output reg  [PAIRS_PER_TILE-1:0]    slip_free;
     output reg  [PAIRS_PER_TILE-1:0]    pair_enabled;
 
+    // Counter restart from the tile
+    input  wire                         counter_clear;
+
     reg                                 counter_strobe;
     reg  [31:0]                         counter;
     reg                                 port_valid;
@@ -160,7 +164,7 @@
         if (!rst_n) begin
             counter_strobe <= 1'b0;
         end else begin
-            counter_strobe <= port_strobe;
+            counter_strobe <= counter_clear;
         end
     end
 
diff -ruN a/rtl/cpg_top.v b/rtl/cpg_top.v
--- a/rtl/cpg_top.v
+++ b/rtl/cpg_top.v
@@ -528,17 +528,53 @@
     wire [75:0] psum_rover_i;
     wire [75:0] psum_rover_q;
 
+    // Open the spare clock of quarter 3
+    // The registers and the clock gate below stand for the spare cells of the
+    // same names that the metal-only change puts to use, so that equivalence
+    // can pair them.
+    reg  spare_quarter3_register;
+    wire spare_quarter3_enable;
+    wire spare_quarter3_clock;
+    reg  spare_3_16_flop0;
+
+    always @(posedge clk_sample or negedge rst_sample_sync_n) begin
+        if (!rst_sample_sync_n) begin
+            spare_quarter3_register <= 1'b0;
+        end else begin
+            spare_quarter3_register <= 1'b1;
+        end
+    end
+
+    assign spare_quarter3_enable = spare_quarter3_register;
+
+    cpg_clock_gate spare_quarter3_gate (
+        .clk         (clk_sample),
+        .enable      (spare_quarter3_enable),
+        .test_enable (scan_en),
+        .gated_clk   (spare_quarter3_clock)
+    );
+
+    // Note the first applied epoch since reset, from the load of the east tile
+    always @(posedge spare_quarter3_clock or negedge rst_sample_sync_n) begin
+        if (!rst_sample_sync_n) begin
+            spare_3_16_flop0 <= 1'b0;
+        end else begin
+            spare_3_16_flop0 <= spare_3_16_flop0 | tile_load[3];
+        end
+    end
+
     cpg_combiner u_combiner (
-        .clk          (clk_sample),
-        .rst_n        (rst_sample_sync_n),
-        .scale        (scale),
-        .psum_base_i  (psum_base_i),
-        .psum_base_q  (psum_base_q),
-        .psum_rover_i (psum_rover_i),
-        .psum_rover_q (psum_rover_q),
-        .dac_enable   (dac_enable),
-        .dac_data     (dac_data),
-        .dac_valid    (dac_valid)
+        .clk            (clk_sample),
+        .rst_n          (rst_sample_sync_n),
+        .scale          (scale),
+        .psum_base_i    (psum_base_i),
+        .psum_base_q    (psum_base_q),
+        .psum_rover_i   (psum_rover_i),
+        .psum_rover_q   (psum_rover_q),
+        .dac_enable     (dac_enable),
+        .output_started (spare_3_16_flop0),
+        .dac_data       (dac_data),
+        .dac_valid      (dac_valid)
     );
 
     // Repeaters under each tile
