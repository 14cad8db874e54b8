diff --git a/model/run_model.py b/model/run_model.py
index 07223dd..f7a612b 100755
--- a/model/run_model.py
+++ b/model/run_model.py
@@ -140,7 +140,8 @@ def starvation(options):
             shown = f"{wait}" if wait is not None else f"none in {options.patience}"
             print(f"  {'on' if token else 'off':>5}  {report:>12}  {shown:>13}")
         worst[token] = None if None in waits else max(waits)
-    bound = 64 * trip + 256 * 16
+    hold = 4 * options.iterations + 1
+    bound = 1 + hold + 63 * (trip + hold) + trip + 256 * (hold + 1) + hold - 1
     print(f"  longest wait with the token: {worst[True]} cycles (bound {bound})")
     return worst[True] is not None and worst[True] <= bound
 
diff --git a/model/xbar_model.py b/model/xbar_model.py
index dfc5c2a..364d0de 100644
--- a/model/xbar_model.py
+++ b/model/xbar_model.py
@@ -268,9 +268,11 @@ class Scheduler:
             self.returns[returned] = np.minimum(self.returns[returned] + 1, STARVE_LIMIT)
             if holding and granted[self.token]:
                 token_next = None
-        if self.config.starvation_token and self.token is None:
+        if self.config.starvation_token and self.token is None and plane_on(enabled, plane):
             # Pick from the updated return counters, so that a VOQ granted in
             # this cycle cannot take the token with no cell left to request.
+            # Only a cycle whose entering plane is enabled hands out, so that
+            # a cell withheld by the last holder enters before the next one.
             saturated = np.flatnonzero(self.returns.ravel() >= STARVE_LIMIT)
             if saturated.size:
                 chosen = saturated[np.argmin((saturated - self.token_pointer) % (PORTS * PORTS))]
