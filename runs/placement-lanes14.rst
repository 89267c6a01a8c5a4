Global placement at 14 lanes
============================

The flow ran synthesis, floorplan, power grid, scan swap, stitching into 24
chains and timing-driven global placement at ``LANES`` = 14 (commit
``b0b12a7``). Setup was read at SS with 5% derates, 27 ps uncertainty and
ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack
     - +4.4 ps
   * - Total negative slack
     - 0
   * - Core
     - 275.5 x 185.8 um (51,178 um2)
   * - Utilization (cells and SRAMs over the core)
     - 57.0%
   * - Scan chains
     - 24 of 698 to 699 flops, 2 lockup latches
   * - Equivalence of the placed netlist with the RTL
     - proven

The three worst paths, all within 13 ps of the limit::

    u_lanes.g_lane[9].operand_b[5] -> u_lanes.g_lane[9].product[20]   4.4 ps
    u_lanes.g_acc[3].acc[0] -> u_lanes.g_acc[3].acc                     4.5 ps
    u_decide.u_solver.m3_row -> u_decide.u_solver.w                    12.7 ps

The first is the 11 x 11 multiply in one cycle: a recode of ``operand_b``
with a fan-out of 8, then about nine full-adder cells in series, 28 levels in
all. The second is the 36-bit accumulate sharing its cycle with the clear
select. The third runs from the multiplier's row and column numbers through
the triangular index arithmetic and a 28:1 read mux into the 32-bit subtract.
An earlier placement, before the last fixes to other units, read -10.3 ps on
the first and third paths. With only a few picoseconds left, the clock tree and routing will fail
these paths, so the next RTL change splits the multiply over two stages,
registers the clear, and carries a one-hot entry select down the solver's
multiplier pipeline.

The picture (``placed-lanes14.png``) shows the logic gathered in the middle
of the southern band, with the south-west and south-east corners sparse. The
crossing bus pins sit on the west and east edges in that band.

Not run: the clock tree, hold at either corner, shift-mode timing, routing,
IR drop.
