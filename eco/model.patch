diff -ruN a/model/cpg_model.py b/model/cpg_model.py
--- a/model/cpg_model.py
+++ b/model/cpg_model.py
@@ -649,6 +649,7 @@
         # Epoch path
         self.epoch = mask(EPOCH_BITS)
         self.counters = [0] * TILES
+        self.epoch_applied = False
         self.pulse_edges = {}
         self.last_pulse = None
         self.number_edges = {}
@@ -737,11 +738,15 @@
             self.records.append((edge, load_edge[0], int(load_edge[1]), captures))
 
         # Clear or count the sample counters
+        # Once an epoch has been applied, a load edge that loads nothing leaves them counting.
+        restart = load_edge is not None and (load_edge[1] or not self.epoch_applied)
         for tile in range(TILES):
-            if load_edge is not None:
+            if restart:
                 self.counters[tile] = 0
             else:
                 self.counters[tile] = wrap(self.counters[tile] + 1, COUNTER_BITS)
+        if load_edge is not None and load_edge[1]:
+            self.epoch_applied = True
 
         self._fetch_nav(edge, requests)
         self._step_pipeline(edge)
