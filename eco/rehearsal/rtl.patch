Rehearsal of a metal-only ECO. Nothing of this patch ships. It is applied to
a copy of the sources in the build folder, and the released RTL stays as it
is.

From the second pass on, the Cr decision no longer offers filter 4 to its
CTUs. The sequencer drives the new select input drop_last with
comp && pass > 1, and the select stage then loads candidate[3] as 0. Filter 4
still counts in the rate of the other filters. In the gate netlist the
condition is three AND-OR gates in front of the D pin of
u_decide.u_select.candidate[3], fed by the outputs of u_decide.comp and
u_decide.pass[3:1], so that the layout can take it in spare cells alone.

The workload, config and enable runs see it in both grades, and short_slice
in the 21-lane grade. In each of them a Cr decision that ran more than one
pass had a CTU in class 4 at the end. That decision now ends with one filter
fewer and one pass more, so its header, filter and index beats change.

--- a/rtl/ccalf_decide.sv
+++ b/rtl/ccalf_decide.sv
@@ -294,6 +294,7 @@
     .start      (select_start),
     .level      (levels),
     .lambda     (desc.lambda),
+    .drop_last  (comp && pass > 4'd1),
     .word_valid (state == SELECT && hold_full),
     .word_index (hold_word),
     .word_filter(hold_count),
--- a/rtl/ccalf_select.sv
+++ b/rtl/ccalf_select.sv
@@ -7,6 +7,7 @@
   input  logic                 start,
   input  logic [3:0][6:0][4:0] level,
   input  logic [23:0]          lambda,
+  input  logic                 drop_last,
   input  logic                 word_valid,
   input  logic [2:0]           word_index,
   input  logic [1:0]           word_filter,
@@ -50,6 +51,7 @@
   endfunction
 
   // Candidates and rate costs, off at index 4. All five words load on start and share one gate.
+  // Filter 4 keeps its rate when drop_last leaves it out of the selection.
   logic [3:0]       candidate;
   logic [4:0][36:0] rate_cost;
   logic             rate_clk;
@@ -71,7 +73,7 @@
       rate_cost[k] <= 37'(lambda * rate) << 10;
     end
     rate_cost[4] <= {3'd0, lambda, 10'd0};
-    candidate    <= nonzero;
+    candidate    <= nonzero & {!drop_last, 3'b111};
   end
 
   // Weights of the next cycle's word and filter, registered ahead of the shifters
