Integration notes
=================

``ccalf`` is one flat hard macro. You place two of them, one per encoder
pipeline, each beside the ALF stage that feeds it. This page gives what the
chip top must provide and what it can expect. Ports and formats are in the
interface page.

Views
-----

``make handoff`` builds the views from a clean checkout. They are written to
``build/ccalf/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``ccalf.gds`` (cells and SRAMs merged)
   * - Abstract
     - ``ccalf.lef``
   * - Timing
     - ``ccalf_ss.lib``, ``ccalf_ff.lib``, each written in a session with one
       corner loaded
   * - Netlist
     - ``ccalf.v`` (with scan)
   * - Parasitics
     - ``ccalf.spef``
   * - Constraints
     - ``ccalf_func.sdc``, ``ccalf_shift.sdc``

The SRAM timing views of the kit are typical only. Every figure that depends
on them is an estimate.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North, in the gap between the SRAM groups
     - ``smp_*``
   * - South
     - ``res_*``, ``ahb_*``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``,
       ``scan_*``
   * - West
     - ``ref_in_*``
   * - East
     - ``ref_out_*``

Signal pins are on M4 to M7. Supply pins are the M9 straps (``VDD``, ``VSS``).
The top connects to them with its own M9 or upper grid. Nothing of the top
may route over the block below M8.

Timing budgets
--------------

Every budget counts from the mean clock arrival at the block's registers,
with a minimum delay of 0, at SS 0.63 V 100 C with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
   * - Sample stream, both directions
     - 355 ps
   * - Result stream, both directions
     - 445 ps
   * - Crossing bus in, out
     - 400 ps, 400 ps
   * - AHB and ``hresetn``
     - 1.0 ns

Drive every input with the strength of ``BUFx2_ASAP7_75t_L`` or more, and keep
each output's load at 4 fF or below.

Reset and configuration sequence
--------------------------------

1. Assert ``rst_n`` and ``hresetn``. Start both clocks.
2. Release ``hresetn`` on an ``hclk`` edge and ``rst_n`` at any time.
3. Write WIDTH, HEIGHT, LAMBDA and PASSES, then CTRL with enable set and
   commit set.
4. Poll STATUS until transfer_pending is 0 and configured is 1.
5. Start the sample stream with ``smp_sof`` on the first beat.

A change of configuration is written and committed at any time. It takes
effect at the next picture's first beat. After a core reset alone the block
asks for the committed set again, so firmware does not need to act, and the
ALF stage sees ``smp_ready`` low until the block is ready. The first picture
after the reset must start with ``smp_sof``.

Crossing bus
------------

The 265 bits of the motion-search reference bus enter at the west edge and
leave at the east edge exactly two cycles later. The two flop stages sit
near the edges (stage A west, stage B east). The bus has no reset and keeps
passing traffic while the core is in reset.

Scan
----

Scan is inserted after synthesis. The block has 24 chains, balanced to
within one flop, from ``scan_in[i]`` to ``scan_out[i]``. Shift at 200 MHz
with ``scan_en`` high and both clocks on the same edges. The two stages of
the ``rst_n`` synchronizer are not in a chain. Hold ``rst_n`` high during
shift.

Power
-----

The grid is on M8 and M9. The static IR-drop limit of the block is 3% of
the supply with each SRAM counted at 8 mW. The chip top has its own share of
the drop, since the drops of the levels add.
