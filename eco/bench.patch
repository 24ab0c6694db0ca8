diff -ruN a/tb/cpg_model_pkg.sv b/tb/cpg_model_pkg.sv
--- a/tb/cpg_model_pkg.sv
+++ b/tb/cpg_model_pkg.sv
@@ -273,6 +273,7 @@
     int last_load_edge;
     int strobes;
     int counter;
+    bit epoch_applied;
 
     bit epoch_load;
     bit [31:0] record_status;
@@ -360,6 +361,7 @@
       last_load_edge = -100000;
       strobes = 0;
       counter = 0;
+      epoch_applied = 0;
       epoch_load = 0;
       record_status = '0;
       record_status_mask = '0;
@@ -789,11 +791,13 @@
         end
       end
 
-      // Sample counter
-      if (is_load)
+      // Sample counter, left counting by an epoch without a load once one has loaded
+      if (is_load && (epoch_load || !epoch_applied))
         counter = 0;
       else
         counter = counter + 1;
+      if (is_load && epoch_load)
+        epoch_applied = 1;
 
       if (is_load) begin
         record.words.push_back(32'hE0D0_0000);
diff -ruN a/tb/cpg_top_tb.sv b/tb/cpg_top_tb.sv
--- a/tb/cpg_top_tb.sv
+++ b/tb/cpg_top_tb.sv
@@ -124,6 +124,7 @@
   bit enable_sampled[256];
   int dac_check_from;
   int valid_check_from;
+  int output_from = 32'h7FFF_FFFF;
   int reset_judged_from;
   bit fabric_reset_judged;
   int dac_compared;
@@ -285,14 +286,16 @@
 
   function void check_sample_outputs();
     int observed;
+    bit valid_expected;
     observed = sample_edge - 1;
+    valid_expected = enable_sampled[(observed - 1) & 255] && observed >= output_from;
     if (rst_sample_n !== 1'b1) begin
       if (sample_edge >= reset_judged_from && dac_valid !== 1'b0)
         fail("dac_valid is not 0 while rst_sample_n is asserted");
     end else if (observed >= valid_check_from) begin
-      if (dac_valid !== enable_sampled[(observed - 1) & 255])
-        fail($sformatf("dac_valid %b after edge %0d does not follow dac_enable %b sampled at edge %0d",
-                       dac_valid, observed, enable_sampled[(observed - 1) & 255], observed - 1));
+      if (dac_valid !== valid_expected)
+        fail($sformatf("dac_valid %b after edge %0d does not follow dac_enable %b sampled at edge %0d, valid from edge %0d",
+                       dac_valid, observed, enable_sampled[(observed - 1) & 255], observed - 1, output_from));
       if (measuring) begin
         measure_cycles++;
         if (dac_valid === 1'b1)
@@ -336,6 +339,9 @@
     enable_sampled[sample_edge & 255] = (dac_enable === 1'b1);
     foreach (models[i])
       models[i].step(epoch_pulse === 1'b1);
+    // dac_valid may rise two edges after edge 1 of the first applied epoch since reset
+    if (main.epoch_load && main.last_edge1 == sample_edge && sample_edge + 2 < output_from)
+      output_from = sample_edge + 2;
     if (main.last_load_edge == sample_edge) begin
       load_edge_of[int'(main.loaded_epoch)] = sample_edge;
       held_at_load[int'(main.loaded_epoch)] = m_hold;
@@ -856,6 +862,7 @@
   task automatic models_reset();
     foreach (models[i])
       models[i].enter_reset();
+    output_from = 32'h7FFF_FFFF;
   endtask
 
   task automatic host_write_slot(int e);
diff -ruN a/tests/bench/cpg_top_long_epoch_tb.sv b/tests/bench/cpg_top_long_epoch_tb.sv
--- a/tests/bench/cpg_top_long_epoch_tb.sv
+++ b/tests/bench/cpg_top_long_epoch_tb.sv
@@ -82,6 +82,7 @@
   cpg_model model;
   int error_count;
   int sample_edge;
+  int output_from = 32'h7FFF_FFFF;
   int fabric_edge;
 
   function void fail(string message);
@@ -139,8 +140,8 @@
     observed = sample_edge - 1;
     if (rst_sample_n !== 1'b1 || observed < check_from)
       return;
-    if (dac_valid !== 1'b1)
-      fail($sformatf("dac_valid is %b with dac_enable held high", dac_valid));
+    if (dac_valid !== (observed >= output_from))
+      fail($sformatf("dac_valid is %b with dac_enable held high, valid from edge %0d", dac_valid, output_from));
     s = observed - LATENCY;
     if (!(s <= model.out_sample && s > model.out_sample - RING + 8)) begin
       fail($sformatf("model has no sample %0d", s));
@@ -173,6 +174,9 @@
     sample_edge = sample_edge + 1;
     check_dac();
     model.step(epoch_pulse === 1'b1);
+    // dac_valid may rise two edges after edge 1 of the first applied epoch since reset
+    if (model.epoch_load && model.last_edge1 == sample_edge && sample_edge + 2 < output_from)
+      output_from = sample_edge + 2;
     if (model.last_load_edge == sample_edge)
       load_edge_of[int'(model.loaded_epoch)] = sample_edge;
     drive_pulse();
@@ -447,6 +451,7 @@
     rst_sample_n = 1'b0;
     rst_fabric_n = 1'b0;
     model.enter_reset();
+    output_from = 32'h7FFF_FFFF;
     repeat (12) @(posedge clk_fabric);
     rst_fabric_n = 1'b1;
     repeat (3) @(posedge clk_sample);
