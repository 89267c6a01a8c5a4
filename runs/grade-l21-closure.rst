Closure of the 21-lane grade
============================

The grade ``ccalf-l21`` sets ``CCALF_LANES`` to 21 and is built by the same
scripts as release 1.0 (``make LANES=21``) in the frozen outline. Four
layouts were built on 8 threads, each from synthesis; the record follows
them in order. Setup figures are at SS with 5% derates, on the flow's own
extraction unless a line says sign-off.

Trial synthesis
---------------

Synthesis gives 75,436 cells at 21 lanes against 71,289 at 14, and after the
scan swap 75,430 cells of 12,693 um2 against 71,289 of 12,101 um2. With the
six SRAMs (16,758 um2) over the frozen core of 51,449 um2 that is 57.2% on the
freeze basis (56.1% for release 1.0), from ``make check-floorplan``. The RTL
frozen at ``656cc82`` had 10,851 um2 after the scan swap (53.7%); the split
lane multiply and the other later changes of release 1.0 account for the
rest. The grade has 18,038 scan flops against 17,461.

Layout 1: the I/O placer's pins
-------------------------------

Commit ``ec6a39d`` with release 1.0's scripts. Placement with ideal clocks
met the period (timing-driven worst slack +8 ps), the tree and routing closed
setup at +63.7 ps with hold at +5.0 ps, and the global routes ran 18 edges
over the adjusted capacity. ``signoff run --only slack,electrical,clocks``
passed. Two findings decided the next runs:

* The extracted ``clk`` skew was 31.4 ps at SS, over the specification's
  30 ps, while the tree builder's estimate had been 21.9 ps. The latest
  registers were the decide unit's class sums (``u_decide.g_sum[0]``), 14
  of them on one leaf at 257 to 259 ps. The ECO stage now upsizes the leaf
  buffer of every register later than 2 ps inside the target (commit
  ``4990e3c``). Upsizing that leaf gave 26.8 ps. Downsizing the earliest
  leaves as well was tried and made their neighbours earlier (227.5 to
  224.1 ps), so it was dropped.
* The drop-in comparison of ``make check-views`` failed: the I/O placer had
  put 343 of the 907 signal pins (``smp_data``, ``res_data``, the AHB, clock,
  reset and scan pins) elsewhere for the new netlist. A grade other than 14
  lanes now places every signal pin on the layer and rectangle of release
  1.0's abstract (commit ``2a32256``).

Layout 2: release 1.0's pins
----------------------------

With release 1.0's pins and the placement density of 0.45, the global routes
ran 104 edges over the adjusted capacity (M6 65, M4 22, M2 18), 61 of them in
two 20 um squares at x 220 um, y 40 to 80 um, over the decision logic. Setup
fell to +26.5 ps and four hold ends were left for the ECO stage.

Three attempts on the overflow, each from the same scan database:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Overflow (edges)
     - Setup (flow)
     - Hold (flow)
     - ``clk`` skew
     - Outcome
   * - density 0.45 (layout 2)
     - 104
     - +26.5 ps
     - -0.0 ps, 4 ECO buffers
     - 23.7 ps
     - rejected
   * - density 0.42
     - 28
     - +37.2 ps
     - +5.6 ps
     - 26.1 ps
     - kept
   * - density 0.40
     - 76, hot spot moved to the LB0-LB1 channel
     - +40.3 ps
     - +5.0 ps
     - 24.0 ps
     - rejected
   * - one site of padding on the decide registers
     - not reached
     - 
     - 
     - 
     - stopped at the tree: the scan reorder found chain 15 broken

The grade has 4% more cells than release 1.0, and its decision logic is the
densest part of the band, so a lower aim spreads it. The overflow does not
fall steadily with the density (0.40 gave more than 0.42), as release 1.0's
runs also showed with the placer's draw, so 0.42 was kept for the grade on
all its figures (commit ``7c73640``). Release 1.0 keeps 0.45. The padding run
was not followed up; the scan reorder walks a chain through buffers and
inverters only, and that run left a cell of another kind on one chain, which
is listed as a weakness of the flow.

Layout 3: density 0.42
----------------------

Setup +37.2 ps, hold +5.6 ps, 28 edges over the adjusted capacity (M6 20, M2
7, M4 1), ``clk`` skew 26.1 ps. The ``hclk`` registers came out +19.2 ps
behind the ``clk`` registers at SS, over the specification's 15 ps: the
``hclk`` delay chain is set at the tree on estimated wires, and the ``clk``
tree is about 13 ps faster once extracted (release 1.0: +8.1 ps). The ECO
stage now takes delay buffers off the port end of the chain while ``hclk`` is
late beyond the target (commit ``567ac03``).

Final layout
------------

.. image:: ccalf-l21-units.png
   :width: 560

The picture (``make LANES=21 picture-units``) shows the final layout's cells
by unit: against release 1.0's, the lanes and the flush register take more of
the west half, and the decision logic spreads over the whole south-east at
the lower density.

Layout 3 with the ``hclk`` chain shortened by the ECO stage is the grade's
layout (commits ``567ac03`` and ``f71e090``). Its setup by path class, the
worst path of each class at placement with ideal clocks and on the final
extracted layout, against release 1.0's final layout
(``make LANES=21 REPORT_STAGE=placed report-setup`` and ``report-setup``; the
ten worst endpoints of every class are in ``grade-l21-setup-placed.txt`` and
``grade-l21-setup-final.txt``, written by ``flow/report_setup.tcl``):

.. list-table::
   :header-rows: 1

   * - Class (slack in ps)
     - 21 lanes, placed
     - 21 lanes, final
     - 14 lanes, final
   * - accumulators
     - +43.2
     - +42.9
     - +57.2
   * - accumulator clear
     - +43.2
     - +51.2
     - +57.2
   * - product select
     - +523.9
     - +522.9
     - +453.7
   * - lane products
     - +88.1
     - +75.9
     - +77.5
   * - selector compare
     - +68.1
     - +68.0
     - +67.3
   * - solver multiplier
     - +66.3
     - +66.3
     - +56.8
   * - quantizer
     - +66.5
     - +62.5
     - +56.5
   * - line buffer read (SRAM to its register)
     - +459.2
     - +549.1
     - +552.1
   * - SRAM read to the window (queue to window)
     - +119.8
     - +67.1
     - +100.4
   * - statistics read
     - +327.8
     - +448.5
     - +405.4
   * - flush adder
     - +97.3
     - +64.3
     - +68.6
   * - SRAM write
     - +141.2
     - +157.3
     - +141.3
   * - input ports
     - +108.5
     - +32.7 (``scan_in[0]`` to an SI pin)
     - +62.5
   * - output ports
     - +99.9
     - +141.2
     - +134.6
   * - crossing bus
     - +209.5
     - +155.5
     - +140.9

The accumulators stay the closest class, as the requirements expect. The
product select has two inputs at 21 lanes and over 500 ps to spare. The
line buffer's output queue stands between the SRAM read registers and the
window, so the window's paths start at the queue; the read registers to the
queue have over 400 ps.

Hold buffers by class of the chain (``make LANES=21 report-hold``), against
release 1.0:

.. list-table::
   :header-rows: 1

   * - Class
     - 21 lanes
     - 14 lanes
   * - scan shift
     - 953
     - 815
   * - ``hclk``/``clk`` crossing
     - 113
     - 172
   * - from inputs
     - 1,849
     - 1,329
   * - register to register
     - 1,307
     - 1,656
   * - SRAM pins
     - 3
     - 12
   * - total
     - 4,225
     - 3,984

The inputs take more buffers in the grade because its pins stand where
release 1.0's netlist put them, farther on average from the grade's input
registers.

Clock trees (``make LANES=21 report-clocks``, extracted, both modes alike):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - SS
     - FF
   * - ``clk`` registers, min / mean / max
     - max 260 ps
     - 227.6 / 240.2 / 253.6 ps
     - 144.7 / 157.0 / 168.2 ps
   * - ``clk`` skew
     - 30 ps
     - 26.1 ps
     - 23.5 ps
   * - ``hclk`` registers against ``clk``
     - within 15 ps
     - +5.5 ps
     - -3.2 ps
   * - SRAM clock pins ahead of the ``clk`` registers
     - 40 to 80 ps
     - 73.4 ps
     - 42.2 ps

Checks of the final layout: ``check-final`` passes (utilization 59.7%, SLVT
8,666 of 86,239 cells, 10.0%, 24 chains of 751 to 752 flops covering all
18,038 scan flops), ``scan-sim`` shifts every chain, ``reset-x`` passes,
``check-views`` passes 44 checks including the drop-in comparison, and
``make LANES=21 equivalence-final`` passes. The global routes run 28 edges
over the adjusted capacity (M6 20, M2 7, M4 1), none short of real tracks,
and the detailed route and the ECO have no violation.

The whole sign-off of this layout passed (``grade-l21-signoff.rst``: SIGNOFF
PASS, 29 checks, setup +34.1 ps, hold +7.2 ps), and so did its release run
(``release-1.1.rst``: 30 checks). What stays open is the aim of no edge over
the adjusted capacity (28 edges) after the three attempts above.
