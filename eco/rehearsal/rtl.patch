Rehearsal of a metal-only ECO. Nothing of this patch ships. It is applied to
a copy of the sources in the build folder, and the released RTL stays as it
is.

From the second pass on, the Cr decision no longer offers filter 3 to its
CTUs. The sequencer drives the new select input drop_third with
comp && pass > 1, and the select stage then loads candidate[2] as 0. Filter 3
still counts in the rate of the other filters. In the gate netlist the
condition is three AND-OR gates in front of the D pin of
u_decide.u_select.candidate[2], fed by the outputs of u_decide.comp and
u_decide.pass[3:1], so that the layout can take it in spare cells alone.
Every net that the change touches is routed on M1 to M5 in both grades,
which the metal-only stage needs. The net into candidate[3]/D, which an
earlier form of the rehearsal changed, has wires on M6 and M7 at 21 lanes.

The workload run sees it in both grades. Its Cr decision ran more than one
pass and had a CTU in class 3 at the end. That decision now ends with one
filter fewer and one pass more, so 8 of its 1,471 result words change.

--- a/rtl/ccalf_decide.sv
+++ b/rtl/ccalf_decide.sv
@@ -294,6 +294,7 @@
     .start      (select_start),
     .level      (levels),
     .lambda     (desc.lambda),
+    .drop_third (comp && pass > 4'd1),
     .word_valid (state == SELECT && hold_full),
     .word_index (hold_word),
     .word_filter(hold_count),
--- a/rtl/ccalf_select.sv
+++ b/rtl/ccalf_select.sv
@@ -7,6 +7,7 @@
   input  logic                 start,
   input  logic [3:0][6:0][4:0] level,
   input  logic [23:0]          lambda,
+  input  logic                 drop_third,
   input  logic                 word_valid,
   input  logic [2:0]           word_index,
   input  logic [1:0]           word_filter,
@@ -50,6 +51,7 @@
   endfunction
 
   // Candidates and rate costs, off at index 4. All five words load on start and share one gate.
+  // Filter 3 keeps its rate when drop_third leaves it out of the selection.
   logic [3:0]       candidate;
   logic [4:0][36:0] rate_cost;
   logic             rate_clk;
@@ -71,7 +73,7 @@
       rate_cost[k] <= 37'(lambda * rate) << 10;
     end
     rate_cost[4] <= {3'd0, lambda, 10'd0};
-    candidate    <= nonzero;
+    candidate    <= nonzero & {1'b1, !drop_third, 2'b11};
   end
 
   // Weights of the next cycle's word and filter, registered ahead of the shifters
