Rehearsal of a metal-only ECO, for the model. Nothing of this patch ships.
It is applied to a copy of the model in the build folder, together with the
RTL patch of the same rehearsal, and the copy's expected results are
written again from it.

From the second pass on, the Cr decision offers no CTU filter 3, which
keeps its place in the rate of the other filters. select takes a flag per
candidate for this, and decide_component takes the component. The workload
run, whose Cr decision runs more than one pass and ends with a CTU in
class 3, sees the change in 8 of its 1,471 words.

--- a/model/ccalf_model.py
+++ b/model/ccalf_model.py
@@ -304,12 +304,16 @@
     return costs
 
 
-def select(R, E, candidates, lam):
-    """Index m (0 = off) of the cheapest choice, off winning ties."""
+def select(R, E, candidates, lam, offered=None):
+    """Index m (0 = off) of the cheapest choice, off winning ties.
+
+    offered, if given, holds one flag per candidate, and a candidate without
+    it keeps its rate but is never chosen.
+    """
     costs = select_costs(R, E, candidates, lam)
     best = 0
     for m in range(1, len(costs)):
-        if costs[m] < costs[best]:
+        if (offered is None or offered[m - 1]) and costs[m] < costs[best]:
             best = m
     return best
 
@@ -326,11 +330,13 @@
     classes_after: list = field(default_factory=list)
 
 
-def decide_component(stats, lam, passes, trace=None):
+def decide_component(stats, lam, passes, trace=None, component=0):
     """(filters, indices, passes_run) of one component.
 
     stats holds one list per CTU, the 28 R values followed by the 7 E values
     of the component. A list given as trace receives a PassTrace per pass.
+    From the second pass on, the Cr decision (component 1) offers no CTU
+    filter 3.
     """
     count = len(stats)
     classes = [(n % 4) + 1 for n in range(count)]
@@ -353,8 +359,10 @@
 
         # Select a class for every CTU
         candidates = [k for k in range(1, 5) if any(filters[k])]
+        offered = [not (component == 1 and p > 1 and k == 3) for k in candidates]
         chosen = [candidates[m - 1] if m else 0
-                  for m in (select(s[:R_COUNT], s[R_COUNT:], [filters[k] for k in candidates], lam)
+                  for m in (select(s[:R_COUNT], s[R_COUNT:], [filters[k] for k in candidates], lam,
+                                   offered)
                             for s in stats)]
 
         record.filters = filters
@@ -414,7 +422,7 @@
     for component in (0, 1):
         trace = [] if traces is not None else None
         filters, indices, passes_run = decide_component(
-            component_statistics(stats, component), lam, passes, trace)
+            component_statistics(stats, component), lam, passes, trace, component)
         if traces is not None:
             traces.append(trace)
         data.append(component_header(len(filters), passes_run, component))
