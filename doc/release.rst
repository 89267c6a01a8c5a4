Release 1.1
===========

Release 1.1 adds a second speed grade of ``ccalf``. The 14-lane grade
``ccalf`` is release 1.0's layout, unchanged, and the 21-lane grade
``ccalf-l21`` carries 8K at 120 pictures per second in the same outline. The
grade is built by the same scripts with ``make LANES=21``, from the RTL of
release 1.0 with one change, which lets the define ``CCALF_LANES`` set the
lane count (``ec6a39d``).

.. list-table::
   :header-rows: 1

   * - Grade
     - Layout
     - ``signoff run --release``
   * - ``ccalf``, 14 lanes
     - ``4a7bb7d`` (release 1.0), rebuilt the same by later commits
     - SIGNOFF PASS, 30 checks, at ``49ddf05`` (``runs/release-1.1.rst``)
   * - ``ccalf-l21``, 21 lanes
     - ``567ac03`` (Liberty views of ``f71e090``)
     - SIGNOFF PASS, 30 checks, at ``809c0c5`` (``runs/release-1.1.rst``)

The 21-lane grade
-----------------

The lanes compute the 42 products of a chroma position in two cycles
instead of three, so the block takes a beat every 4 cycles and flushes a CTU
segment every 128 cycles. The decision side runs as before, against a slice
time two thirds as long. The specification (Speed grades, Decision time)
derives the widths at which every decision fits the next slice: 896 for
full slices and 1,024 when a 4,320-row picture ends with its 224-row slice,
at 8 passes with the dump. The same rule shows that the 14-lane grade's 576
holds only for pictures whose last slice is full (704 otherwise). Two
findings of the grade's design review (DR-15, DR-16) are in
``doc/design_review.rst``.

The grade is a drop-in replacement. Its pins are placed on the rectangles of
release 1.0's abstract, and its abstract is identical to release 1.0's byte
for byte. Its views pass the two-block check of ``make check-views``,
including the comparison of the abstracts (44 checks).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``ccalf-l21``
   * - Setup, func, SS with 5% OCV
     - 889 ps, 27 ps uncertainty
     - +34.1 ps (+196.3 ps at FF)
   * - Hold, func and shift, SS to FF
     - 8 ps uncertainty
     - +7.2 ps (FF), +22.3 ps (SS)
   * - Throughput
     - 42 / LANES cycles per position
     - 2.0 x 21 = 42.0
   * - Decision time (workload)
     - within one slice time
     - 22,134 / 244,788 = 0.090
   * - SLVT share
     - at most 25% of cells
     - 10.0%
   * - Static IR drop
     - 3% per rail, SRAMs at 8 mW
     - 1.17% VDD, 1.46% VSS
   * - DRC and LVS
     - no class beyond a stock block's
     - 0 markers beyond the stock rules in 5 draws (339 of 580 windows);
       LVS passes
   * - Power at the workload (TT)
     - none
     - 93.7 mW
   * - Cells
     - about 51,000
     - 75,430 after synthesis, 86,239 placed
   * - Utilization on the freeze basis
     - 54% at the RTL freeze
     - 57.2% (56.1% for the 14-lane grade's released RTL)

Closure of the grade is recorded in ``runs/grade-l21-closure.rst``. Its
sign-off run wrote the grade's rows of ``runs/signoff.csv``.

Release checks
--------------

* DRC at four more seeds for each layout (``runs/drc-seeds.rst``): release
  1.0's layout is clean beyond the stock rules in 331 of the 580 windows of
  five draws together, and the 21-lane grade's in 339 of them.
* ``make signoff`` no longer writes ``runs/signoff.csv``. It compares the
  figures with it, and ``make record`` writes them after a change that is
  meant to move them.
* Each configuration ran with ``--release`` (table above).
* The sign-off's comparison of the RTL with the synthesized netlist is not
  a full proof: 186 of 54,382 compare points, bits of the solver
  multiplier's partial products (``u_decide.u_solver.m1_part``), rest on
  20,000 random cycles. The project's own equivalence job proves the final
  netlist's outputs and SRAM input pins equal to the RTL in both grades
  (``make equivalence-final``), with the registers free, so those bits are
  proved only through what they feed (``doc/integration.rst``, Caveats).
* The README's picture shows the SRAMs, the units and the crossing-bus
  stages (``make picture-units``).

Known weaknesses added in release 1.1
-------------------------------------

* The bench's runs take 47 to 55 s at 21 lanes on a loaded machine, over the
  40 s that the sign-off notes as its aim.
* The ``short_slice`` run prints the busy-buffer wait (16,897 cycles at 21
  lanes) and checks the messages bit for bit, but the locked bench has no
  bound on the wait. The measured decisions (about 19,000 cycles) lie far
  below the bound ``T(N, P)``, so no bench run reaches a decision that
  overruns the next slice at a width said to fit.
* The ECO stage mends a late ``hclk`` tree and a wide ``clk`` skew in one
  direction only: it shortens the ``hclk`` chain and upsizes late leaves.
  An early ``hclk`` tree stops it with an error.
* The scan reorder after the tree walks a chain through buffers and
  inverters only. A trial placement with padding on the decision unit's
  registers left another cell on chain 15, and the reorder stopped.
* In the 21-lane grade the inputs keep 1,849 hold buffers (1,329 in the
  14-lane grade), since the fixed pins sit where release 1.0's netlist put
  them.
* The global routes of the 21-lane grade run 28 edges over the adjusted
  capacity, over the decision logic. No edge is short of real tracks and
  the detailed route has no violation.

Open items
----------

Nothing stands in ``signoff/pending``. These aims of the project are not met
or not done:

* The global routes run over the adjusted capacity: 28 edges in the 21-lane
  grade and 61 in the 14-lane grade, none short of real tracks. Three attempts
  for each grade are recorded (``runs/grade-l21-closure.rst``,
  ``runs/closure-placement-routing.rst``).
* The input registers were not given an earlier clock, which would save most
  of the hold buffers on the inputs (1,849 in the 21-lane grade, 1,329 in the
  14-lane grade).
* The bench has no bound on the busy-buffer wait of the ``short_slice`` run.

Release 1.0
===========

Release 1.0 of ``ccalf`` is the layout built from commit ``4a7bb7d``, the
commit whose whole sign-off run (``runs/closure-signoff.rst``) gives the
figures below. A whole sign-off of that layout gave SIGNOFF PASS, with 29
checks passing and none open, once the pending row of the rule it had cleared
was removed (commit ``1bc6f1b``). The project's own checks (final layout,
scan shift through all 24 chains, four-state reset, view check) pass.
``make signoff`` from a fresh clone of commit ``d2c58fa``, whose changes since
the release touch only reports and documents, rebuilt the same DEF and
netlist, gave SIGNOFF PASS with the same figures in ``runs/signoff.csv``,
and its project checks passed. The RTL is that of commit ``7cb440c``, the frozen RTL of ``656cc82`` with every
array read bounded.

What the block does
-------------------

``ccalf`` is the cross-component ALF estimation and decision unit of one
pipeline of an 8K VVC encoder. It takes 10-bit 4:2:0 samples on a 160-bit
stream, builds per-CTU statistics of the seven luma differences of the CC-ALF
diamond against the Cb and Cr targets in 14 multiply-accumulate lanes, and at
each slice end solves, quantizes and selects up to four filters per
component and the filter of every CTU. Coefficients and indices leave on a
64-bit stream. A 32-bit AHB-Lite port sets the geometry, LAMBDA and the pass
limit, and a 265-bit reference bus crosses the block in exactly two cycles.
The block is one flat ASAP7 macro at 1.125 GHz with six 256 x 256 SRAMs, and
the chip carries two.

Targets and measured figures
----------------------------

Figures of the whole sign-off of the release layout (``closure-signoff``),
with the project's own checks and reports where the sign-off measures
nothing.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
   * - Setup, func, SS with 5% OCV
     - 889 ps, 27 ps uncertainty
     - +61.2 ps (+209.3 ps at FF)
   * - Hold, func and shift, SS to FF
     - 8 ps uncertainty
     - +4.3 ps at FF, +12.7 ps at SS
   * - Scan shift
     - 200 MHz, 24 balanced chains
     - +854.8 ps setup at SS; 24 chains of 727 to 728 flops, each shifting
       its pattern in simulation
   * - Throughput
     - 42 / LANES cycles per position
     - 2.9999 cycles at 14 lanes
   * - Decision time
     - within one slice time
     - 0.063 of the slice time
   * - Port budgets
     - 355, 445, 400 and 1,000 ps outside
     - met at every corner; the views agree with the block within 7.2 ps
   * - SLVT share
     - at most 25% of cells
     - 9.6%
   * - Layers
     - signals M1 to M7, grid M8 and M9
     - as required
   * - Static IR drop
     - 3% per rail, SRAMs at 8 mW
     - 1.05% VDD, 1.21% VSS
   * - Outline
     - 52,930 to 54,000 um2
     - 53,467 um2 (281.29 x 190.08 um)
   * - DRC and LVS
     - no class beyond a stock block's
     - none; LVS passes
   * - Power at the workload
     - none
     - 88.5 mW, 67.0 mW of it in the SRAMs
   * - Cells
     - about 51,000
     - 71,289 after synthesis

Known weaknesses of the testbench
---------------------------------

* The ``tie`` run makes one exact cost tie, between classes 2 and 4 of the
  Cr decision. Faults in the low bits of the other candidates' costs were not
  searched for in the other runs (``tests/bench/README.rst``).
* One mutant survives and is equivalent: a lost reset of one lanes valid bit
  can add a stray product that the next segment's clear removes before any
  flush.
* The bench takes about 55 s on a loaded machine, over the 40 s that the
  sign-off notes as its aim.

Known weaknesses of the flow
----------------------------

* The SRAM timing views are typical only and are derated by 10%, so every
  figure that rests on them is an estimate. The kit has no SRAM layout, so
  the SRAM cells of the GDS are empty.
* The global routes of the release layout run 61 gcell edges over the
  capacity that the layer adjustments leave, in the south-east where the
  decision logic is densest. Four further attempts gave 5 to 63 edges with
  the draw of the placer (``runs/closure-placement-routing.rst``). No edge
  is short of real tracks and the detailed route has no violation.
* The inputs keep 1,329 hold buffers. Their 0 ps minimum delay counts from
  the early arrival of the reference register, and the capturing registers
  are timed at their late arrival, about 30 ps later at FF on the crossing
  bus.
* The sign-off runs the flow's DRC deck on 116 of the die's 580 windows, and
  its LVS traces metal to the pins without extracting devices.
* The Liberty views are of mode ``func``; their clock-to-output arcs carry no
  OCV derate, and ``rst_n`` and two scan inputs have bounds without clock
  latency that Liberty cannot express (``doc/integration.rst``).
* Setup at placement swings with the placer's draw (from -63 to +13 ps on the
  same netlist), and the repair after the tree closes it.
* The cell count is 71,289 after synthesis against the planned 51,000,
  most of it in the decision unit.

Open items
----------

Nothing stands in ``signoff/pending``. These aims of the project are not
met or not done:

* The global routes run 61 edges over the adjusted capacity (above).
* The input registers were not given an earlier clock, which would save
  most of the 1,329 hold buffers on the inputs.

