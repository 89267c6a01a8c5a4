Spare cells of release 1.4
==========================

Release 1.4 puts spare-cell clusters into both grades, so that a logic fix
after tape-out needs only metal masks. The RTL, the synthesized netlists
(``a5ff68af`` and ``26ad94b6``), the placement of the logic, the ports, pins,
outline and both abstracts are those of release 1.3.1. Both grades were
rebuilt from the clock-tree stage on at ``36bc7d2`` (``make handoff`` and
``make LANES=21 handoff``, 8 threads, side by side), and the figures below
are of those layouts.

Clusters
--------

``flow/spares.tcl`` is the first step of the clock-tree stage. It splits the
standard-cell area into the band south of the SRAM row and the three gaps in
that row (the two pin channels and the middle gap), and splits each region
into the fewest equal grid cells whose half diagonal is at most 13.5 um. A
cluster stands at the middle of each grid cell, so that no point of the
rows lies more than 13.5 um from a cluster point, and 1.5 um of the 15 um
reach is left for legalization:

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Clusters
     - Pitch
   * - Band south of the SRAMs
     - 276.97 x 99.76 um
     - 16 x 5
     - 17.3 x 20.0 um
   * - Pin channel of LB0 and LB1
     - 8.0 x 86.0 um
     - 1 x 4
     - 21.5 um
   * - Middle gap
     - 45.5 x 86.0 um
     - 3 x 4
     - 15.2 x 21.5 um
   * - Pin channel of ST1 and ST2
     - 8.0 x 86.0 um
     - 1 x 4
     - 21.5 um

Every cluster holds two ``INVx1``, one ``INVx2``, ``BUFx2``, ``BUFx4``, two
``NAND2x1``, two ``NOR2x1``, ``AOI22x1``, ``AO22x1``, ``OAI22x1``,
``XOR2x1``, ``XNOR2x1`` and one ``SDFHx1`` (the design's scan flop), all
LVT, and every fourth cluster also an ``ICGx1``. Two ``TIELOx1`` tie the
inputs, one for the gates and one for the flop and the clock gate, clock
pins included. The gates and the ties are ``dont_touch``; the flops are not.
The spares were legalized with every other cell locked, and the stage logs
``spares: 0 logic cells moved`` in both grades. The placed design, which CI
and ``--early`` check, holds no spare.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ccalf``
     - ``ccalf-l21``
   * - Clusters, of them with a clock gate
     - 100, 25
     - 100, 25
   * - Spare cells, tie cells
     - 1,525, 200
     - 1,525, 200
   * - Area
     - 196.1 um2, 1.53% of the other cells
     - 196.1 um2, 1.48% of the other cells
   * - Furthest point of the rows from a full cluster
     - 12.3 um
     - 12.3 um

``make check-spares`` checks the final layout: every spare input on a tie
net, no spare on a chain or a tree, every output open, every cluster full
and one in four with a clock gate, and every point of the rows (a micron
apart, 30,659 points) within 15 um of a full cluster's cells. ``make
check-spares-faults`` plants one fault at a time in memory and must see the
check fail:

.. list-table::
   :header-rows: 1

   * - Fault in cluster ``c037``
     - Items failed
   * - ``nand0/A`` moved onto a logic net
     - 3 (ties, full clusters, reach: 10 points at up to 15.7 um)
   * - The flop's ``SI`` fed from ``scan_in[0]``
     - 4 (the same, and on a chain)
   * - Both ``NAND2`` removed
     - 2 (full clusters, reach)

The final check now counts the spare flops apart (``chains cover all 17461
scan flops, and none of the 100 spare flops``), the clock-gate report lists
25 spare gates apart and stops on one whose pins leave their tie net, and the
constraint check, which now also runs on the final layout (``make
check-constraints-final``), accepts unclocked registers only at the 100
spare flops' clock pins. ``runs/ccalf-spares-1.4.png`` and
``runs/ccalf-l21-spares-1.4.png`` show the clusters as green squares over the
units (``make picture-units``).

A first build with the cluster pitch at most 19.1 um in each direction (115
clusters, 1,984 cells, 225.6 um2) overflowed the 21-lane first global route
on 37 edges. The spares then went down to the fewest grid cells that keep the
reach, and the 21-lane figure came to 31 edges.

Closure
-------

Both grades were rebuilt from the clock-tree stage on with the spares, and
signed off again with ``make record`` and ``make LANES=21 record`` (the
recorded figures are in ``runs/signoff.csv``). The 14-lane record run first
failed one item of the electrical check::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: smp_valid

Setup repair at the tree stage had rebuilt the input buffer of
``smp_valid`` into an ``AND2`` on the port net. The ECO stage now looks for
such ports on the routed database and puts a buffer back at each pin
(``6b80d65``): at 14 lanes it buffers ``smp_valid`` alone, and the 21-lane
layout, which has no such port, came out byte for byte as before. The
14-lane grade was then recorded again.

The flow's own figures are those of ``make report-clocks``, ``make
report-hold`` and the route stage's log on the final layouts. The sign-off
figures are those of the record runs.

.. list-table::
   :header-rows: 1

   * - Bar
     - Limit
     - ``ccalf`` 1.3.1
     - ``ccalf`` 1.4
     - ``ccalf-l21`` 1.3.1
     - ``ccalf-l21`` 1.4
   * - Setup at SS, both modes (sign-off)
     - at least +25 ps
     - +43.6 ps
     - +44.2 ps
     - +38.8 ps
     - +37.5 ps
   * - Hold at FF, both modes (sign-off)
     - at least +5 ps
     - +5.7 ps
     - +5.4 ps
     - +7.4 ps
     - +6.4 ps
   * - Logic power at the workload (sign-off)
     - at most 19.9 / 24.4 mW
     - 17.99 mW
     - 17.95 mW
     - 22.26 mW
     - 22.21 mW
   * - SLVT share (``check-final``, spares apart)
     - at most 25%
     - 7.9%
     - 7.6%
     - 6.5%
     - 8.7%
   * - ``clk`` at SS, extracted
     - at most 260 ps, skew at most 30 ps
     - 228.7 to 256.3 ps, 27.6 ps
     - 220.2 to 247.7 ps, 27.5 ps
     - 225.9 to 254.3 ps, 28.3 ps
     - 223.8 to 251.4 ps, 27.6 ps
   * - ``hclk`` mean against ``clk`` at SS
     - within 15 ps
     - +1.8 ps
     - +9.0 ps
     - +4.9 ps
     - +5.2 ps
   * - SRAM clock pins ahead of the registers at SS
     - 40 to 80 ps
     - 64.3 ps
     - 69.8 ps
     - 73.8 ps
     - 68.7 ps
   * - Hold buffers, both modes
     - at most 3,000
     - 2,957
     - 3,310 (not met)
     - 3,582 (not met)
     - 3,636 (not met)
   * - First global route over the adjusted capacity
     - at most 61 / 28 edges
     - 108 edges (not met)
     - 107 edges (not met)
     - 24 edges
     - 31 edges (not met)
   * - Abstract, synthesized netlist
     - as release 1.3.1
     - ``a5ff68af``
     - the same, LEF byte for byte
     - ``26ad94b6``
     - the same, LEF byte for byte
   * - Utilization (``check-final``)
     - 52% to 66%
     - 57.4%
     - 57.8%
     - 58.3%
     - 58.7%

Two bars that release 1.3.1 met are now missed, and the two misses of release
1.3.1 moved by less than 10% (hold buffers at 21 lanes +1.5%, overflow at 14
lanes -0.9%).

Hold buffers at 14 lanes. The tree stage's hold repair took 993 buffers
(1,052 in release 1.3.1), and the route stage's repair at the 6 ps margin
took 2,260 (1,893). By class, the register-to-register chains grew from
1,779 to 2,115 buffers; scan, crossing and input chains moved by less than
40 each. The clock tree is not the same: the tree builder places its buffers
on free legal sites, and the spares take 1.5% of them. Two runs of the tree
stage from the same placed database, from scratch copies of
``flow/cts.tcl`` that were not kept, showed it. With the spares inserted
after the tree builder, or created and destroyed before it, the tree was
release 1.3.1's to the picosecond (latency 238.3 to 265.8 ps, skew 27.5 ps,
before repair). With the spares in place it came out at 230.1 to 255.6 ps
with a skew of 25.5 ps, and the hold need follows that tree. Release 1.3's
attempts on the same logic gave 2,957 to 4,892 hold buffers with small
changes of the tree (``runs/gating-1.3.rst``). No attempt was made on this
miss in release 1.4.

First global route at 21 lanes. The route stage's congestion report places
10 of its 18 entries over LB1 and LB2 (x 50 to 103 um, y 152 to 181 um),
against 4 of 14 in release 1.3.1. They are horizontal edges with 4 to 7
tracks over the SRAMs, where the write-data nets of LB2 run from drivers in
the LB0 and LB1 pin channel to LB2's pins on its east edge. That placement is
release 1.3's.
The channel's cells fill 40% to 46% of its rows along its whole height, so a
cluster there has no emptier place to go. The first build's 115 clusters
overflowed 37 edges, and the 100 clusters of the release 31. The detailed
route closes with no violation in both grades.

Not run on these layouts: ``make equivalence-final`` (the sign-off's
``equiv`` and ``rtl`` checks passed), DRC at further seeds, and the
project's checks beyond ``check-final``, ``check-spares``,
``check-spares-faults``, ``check-constraints-final``, ``report-gates`` and
``check-views`` before the release runs (``runs/release-1.4.rst``).
