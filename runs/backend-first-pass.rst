Back end, first pass to GDS
===========================

The RTL of commit ``8170c1e`` went through the new stages: clock trees,
repair in both modes at SS and FF together, global and detailed routing on M1
to M7, fill, GDS merge and the hand-off views. Times are on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS
     - TNS
     - Worst hold
   * - Global placement, ideal clocks
     - 48 s
     - -98.8 ps
     - -2,079 ps
     - not reported
   * - Clock tree, before repair
     - 
     - -80.0 ps
     - -2,857 ps
     - -116.8 ps
   * - Clock tree, after repair
     - 390 s in all
     - met
     - 0
     - +0.9 ps
   * - Global route, before and after repair
     - 161 s with detailed route
     - met, then +14.4 ps
     - 0
     - -20.2, then +10.0 ps
   * - Extracted, in the flow
     - 
     - +25.5 ps
     - 0
     - +3.3 ps
   * - Sign-off slack check
     - 
     - +35.5 ps
     - 0
     - +4.0 ps

Placement at ideal clocks read -98.8 ps, against +4.4 ps in
``placement-lanes14``. The flow settings had changed between the two (scenes
of both modes and corners, port buffers), and the paths behind the
difference were not read, since repair after the tree met setup. The clock tree of ``clk`` has 289 to 305 ps of
latency and 16.6 ps of skew, ``hclk`` 140 to 142 ps. Each SRAM hangs on its
own buffer fed from the level above the nearest leaf, because an SRAM on a
leaf net was clocked 300 ps late. About 9,700 hold buffers were inserted,
most of them for the 10 ps hold margin and for the hold of the scan ports.
A smaller margin was not tried.

Global routing used layer adjustments of 0.45 on M2, 0.35 on M3, 0.2 on M4,
0.15 on M5 and 0.1 on M6 and M7. No gcell edge was short of real tracks;
116 to 167 edges, mostly on M2 and M3 at the SRAM pin edges, were over the
adjusted capacity. Detailed routing closed in six rounds with one marker, an
M9 spacing between VDD and VSS straps of the grid.

Final figures: cell area 14,469 um2, SRAMs 16,758 um2, core 277.0 x 185.8
um, utilization 60.7% against the 54% of the floorplan, SLVT share 5.4%
(5,126 of 95,474 cells), 24 scan chains of 727 to 728 flops. The scan shift
simulation passed on all 24 chains. The four-state reset check failed on
``res_first`` and ``res_last``, which were then given a reset (commit
``656cc82``).

A second whole sign-off on this layout was stopped before its verdict. By
then it had passed gatesim, power, slack and electrical, and failed IR drop:
VDD dropped 5.27% (36.9 mV, limit 3%) at a leaf clock buffer in the central
gap, (118.5, 127.7). With straps every 30 um the drop lies in the rails
between straps, and it goes with the square of that span. The straps were
narrowed to 0.6 um, which also keeps the M7 pads of their via stacks under
the 640 nm limit, and their pitch halved to 15 um (commit ``3d645ca``).
