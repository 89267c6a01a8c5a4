Integration notes
=================

``ccalf`` is one flat hard macro. You place two of them, one per encoder
pipeline, each beside the ALF stage that feeds it. This page is the hand-off
note of the block. It gives the views, what the chip top must provide and
what it can expect. Ports and formats are in the interface page.

The figures on this page come from the run ``closure-signoff``
(``runs/closure-signoff.rst``, ``runs/signoff.csv`` and the sign-off report
of that run), the layout of release 1.0, unless a figure names another
source, as the figures of the view check do (`Checking the views`_).

Views
-----

``make handoff`` builds the layout and writes the other views beside it, in
``build/ccalf/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``final.gds`` (cells merged, SRAM cells empty)
   * - Abstract
     - ``handoff/ccalf.lef``
   * - Timing, functional mode
     - ``handoff/ccalf_ss.lib`` (SS 0.63 V 100 C), ``handoff/ccalf_ff.lib``
       (FF 0.77 V 0 C)
   * - Timing, scan shift mode
     - ``handoff/ccalf_shift_ss.lib``, ``handoff/ccalf_shift_ff.lib``, at the
       same corners
   * - Netlist
     - ``handoff/ccalf.v`` (with scan)
   * - Parasitics
     - ``handoff/ccalf.spef``
   * - Constraints
     - ``handoff/ccalf_func.sdc`` and ``handoff/ccalf_shift.sdc``, the
       block's own, and ``handoff/ccalf_views.sdc`` and
       ``handoff/ccalf_views_shift.sdc``, the copies that the timing views
       are written from

The abstract, the four Liberty files, both views' copies of the constraints
and the list of spare cells are committed under ``handoff/``, and sign-off
compares them with the ones that each build writes. The netlist, the
parasitics and the GDS stay build products. Those of release 1.4.2's layouts,
in ``build/ccalf/`` and ``build/ccalf-l21/``, are as follows. They are the
layouts on which the figures of release 1.4.2 were recorded
(``runs/crossing-1.4.2.rst``); the release runs at ``8577b21`` rebuilt both
from a fresh clone with an empty build folder and held the committed views
to them:

.. list-table::
   :header-rows: 1

   * - File
     - Size
     - SHA-256
   * - 14 lanes, ``ccalf.v`` (synthesized)
     - 8,991,861 bytes
     - ``e676aba1aa586f9c224f2a7ebb5f82ecbe7efc2e7d21351914900fea34cdfd9e``
   * - 14 lanes, ``final.gds``
     - 123,954,356 bytes
     - differs between builds (write time)
   * - 14 lanes, ``handoff/ccalf.v``
     - 10,297,518 bytes
     - ``d1ba00291f2ae76d3e9239895fe42d2d21b27bfce606e44ac20b446fb9a822b0``
   * - 14 lanes, ``final.def``
     - 109,616,042 bytes
     - ``7e05a581074cbe44b3b36ba1b38f3c2fa0273b85d2048551008fcb5678fad975``
   * - 21 lanes, ``ccalf.v`` (synthesized)
     - 9,483,534 bytes
     - ``0d36ce66757a9ced95d8340f65618a06819c91dbfd68c4e6cadb01173ad66f8a``
   * - 21 lanes, ``final.gds``
     - 125,421,312 bytes
     - differs between builds (write time)
   * - 21 lanes, ``handoff/ccalf.v``
     - 10,569,016 bytes
     - ``2b897e260c3ffda336b19ac309e0b2970884aeff5b505dd43beca6681b275261``
   * - 21 lanes, ``final.def``
     - 111,150,675 bytes
     - ``a36472ff87a648ef1d8842ef0fe5a867192d902396da5fa2969089089f14272d``

Release 1.4.1's layouts (release runs at ``7aa391a`` and ``8463928``) had
the synthesized netlists ``a5ff68af...`` and ``26ad94b6...``, the final
netlists ``61be87bb...`` and ``669764c0...`` and the DEFs ``82a9edb3...`` and
``79f0c80c...`` of the 14- and 21-lane grades (``runs/release-1.4.1.rst``).

Release 1.4's layouts (release runs at ``0b8d406``) had the final netlists
``ef0dec6d...`` and ``c01f4345...`` and the DEFs ``a96610fd...`` and
``e0aa17df...`` of the 14- and 21-lane grades, with the same synthesized
netlists (``runs/release-1.4.rst``).

Release 1.3.1 kept release 1.3's layouts (commit ``156437c``): the final
netlists ``ab076a13...`` and ``d8127330...`` and the DEFs ``cd2a6818...`` and
``278ccc4d...`` of the 14- and 21-lane grades, with the same synthesized
netlists as release 1.4 (``runs/release-1.3.1.rst``).

Those of release 1.0's layout (14 lanes) were:

.. list-table::
   :header-rows: 1

   * - File
     - Size
     - SHA-256
   * - ``final.gds``, top cell ``ccalf``, 204 cells, database unit 0.25 nm
     - 128,559,106 bytes
     - ``377cf8df5c46deb1619cce7e6940ccc543aaf6d02796c7d2f8fa9b464e49cde7``
   * - ``handoff/ccalf.v``
     - 10,770,281 bytes
     - ``5f79aef0378c228caa449641e1f407817ea85ed65920f49fb8925a4c61ab9ae5``
   * - ``final.def``
     - 113,657,531 bytes
     - ``c47e8af6cfd7cd96b3f62299d3328d3fb2c221d78907f22264148665c2df474d``

A rebuild from a fresh clone of commit ``d2c58fa``, whose changes since the
release touch only reports and documents, gave the same DEF and netlist, byte
for byte, and a GDS whose shapes and cells KLayout's layout
comparison found identical. The GDS digest differs between builds, because
a GDS records the time at which it was written.

Those of the 21-lane grade's layout of release 1.2 (commit ``9d9fb19``), in
``build/ccalf-l21/``, are:

.. list-table::
   :header-rows: 1

   * - File
     - Size
     - SHA-256
   * - ``final.gds``, top cell ``ccalf``, 207 cells
     - 130,772,660 bytes
     - ``0ea6e0e92d64c1df9381f0a8d142bc885bf0d4f58d8ec5882ae6234dbdc65b32``
   * - ``handoff/ccalf.v``
     - 11,072,995 bytes
     - ``c9bada0991983a144fb337ad2007964e0ea7ae499f814a70f7cbced53173df50``
   * - ``final.def``
     - 115,821,039 bytes
     - ``4c0ac7e229168334c65ab53a9858c8d91ee283d9f1fe5b8fbe758e8074f1b390``

Release 1.1's layout of the grade had the DEF ``842ed61f...`` and the
netlist ``b8526a30...``. A fresh clone of commit ``fc79873`` rebuilt both
grades of release 1.1 from the RTL with an empty build folder, with those
digests byte for byte. Release 1.2's layout was built again from commit
``496b3fd`` on a new machine with an empty build folder (``make LANES=21
handoff``, 8 threads): the DEF and the netlist have the digests above byte
for byte, and the GDS has the same size, 130,772,660 bytes, and another
digest, since a GDS records the time at which it was written.

The GDS holds the kit's layers as its platform maps them (layer/datatype):
well 1/0, fin 2/0, gate 7/0, gate cut 10/0, active 11/0, the selects 12/0
and 13/0, LIG 16/0, LISD 17/0, SDT 88/0, the SLVT and LVT marks 97/0 and
98/0, V0 to V8 and M1 to M9 (M1 19, M2 20, M3 30 and so on to M9 90), pins as
datatype 251 on M1, M2, M4, M5 and M9 and the substrate pin 3/251, labels as
datatype 2 on M4, M5 and M9, the cell boundary 100/0, and 235/0, which the
platform's layer map leaves unnamed. The six SRAM cells are empty, because
the kit has no SRAM layout, and read as black boxes.

Each timing view is written in a session that has only its own corner
loaded, because a second corner in the same session lends its clock-to-output
times to the first and hides hold misses at the top. The views are extracted
from the views' copies of the constraints, which leave out
``set_driving_cell``, since a driving cell on the clock port would be counted
into every arc. The functional views hold ``scan_en`` at 0, and the shift
views time it.

``make handoff`` writes the views' copies from the block's constraints. Each
scan input counts from ``hclk`` where every register that it feeds is on
``hclk``, and from ``clk`` otherwise, so the chains that start on ``hclk``
registers (`Scan`_) have their budgets on the clock of their arcs. The block's
own constraints count every scan input from ``clk``. The budgets do not enter
the timing views, and the functional views of release 1.3 came out byte for
byte the same from the new copy of the functional constraints.

Speed grades
------------

The block comes in two grades with the same top module, ports, outline,
pins, layers, grid, clocks, modes and budgets:

.. list-table::
   :header-rows: 1

   * - 
     - ``ccalf``, 14 lanes
     - ``ccalf-l21``, 21 lanes
   * - Rate at 1.125 GHz
     - 375 M chroma positions/s, 8K at 90 pictures/s
     - 562 M chroma positions/s, 8K at 120 pictures/s
   * - Build
     - ``make handoff``, in ``build/ccalf/``
     - ``make LANES=21 handoff``, in ``build/ccalf-l21/``
   * - Abstract
     - ``handoff/ccalf.lef``
     - ``handoff/ccalf-l21/ccalf.lef``, identical byte for byte
   * - Timing
     - ``handoff/ccalf_ss.lib``, ``handoff/ccalf_ff.lib``,
       ``handoff/ccalf_shift_ss.lib``, ``handoff/ccalf_shift_ff.lib``
     - the same names in ``handoff/ccalf-l21/``
   * - View constraints
     - ``handoff/ccalf_views.sdc``, ``handoff/ccalf_views_shift.sdc``
     - the same names in ``handoff/ccalf-l21/``, identical
   * - Netlist, parasitics, GDS
     - build products of ``build/ccalf/``
     - build products of ``build/ccalf-l21/``
   * - Power at the workload (SRAMs, logic), IR drop
     - 85.0 mW (67.0, 18.0); 0.99% ``VDD``, 1.40% ``VSS``
     - 89.3 mW (67.0, 22.3); 0.99% VDD, 0.99% VSS

Release 1.3 rebuilt both grades from the gated RTL (``doc/release.rst``).
Both abstracts and both view constraints are release 1.0's byte for byte. If
you integrated release 1.0 or 1.2, take again the Liberty views, netlist,
parasitics and GDS of your grade, its clock latency and its power. Nothing
in the floorplan, the pins, the grid connection or the constraints changes.

Release 1.3.1 keeps release 1.3's layouts, so its netlists, parasitics, GDS,
clock latency and power are release 1.3's. If you integrated release 1.3,
take again the Liberty views of your grade, and take the shift views and
both views' copies of the constraints for the first time. In the 21-lane
functional views only the two setup tables of ``res_ready`` at each corner
changed: release 1.3's SS view read that pin's setup slack 8 ps better than
the block (66.1 against 58.1 ps), and release 1.3.1's reads 58.0 ps. The
14-lane functional views are release 1.3's byte for byte. Nothing in the
floorplan, the pins, the grid connection or the block's constraints changes.

Release 1.2 rebuilt the 21-lane grade with a new clock tree and hold repair
(``doc/release.rst``). Its abstract and view constraints are release 1.1's
byte for byte. If you integrated release 1.1's grade, take again its Liberty
views, netlist, parasitics, GDS, its clock latency and its power. Nothing in
the floorplan, the pins, the grid connection or the constraints changes.

To take the faster grade you change nothing in the floorplan, the pin
assignment, the grid connection or the constraints. You take its Liberty
views, netlist, parasitics and GDS, its clock latency for the balance of
your registers (`Clock-tree latency`_), its scan chain lengths for the
patterns (`Scan`_), and its power for your grid analysis. The rest of this
page gives the 14-lane grade's figures, and the 21-lane grade's where they
differ.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - North, in the gap between the SRAM groups
     - ``smp_*``
     - 163
     - M5
   * - South
     - ``res_*``, ``ahb_*``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``,
       ``scan_*``
     - 214
     - M5
   * - West
     - ``ref_in_*``
     - 265
     - M4
   * - East
     - ``ref_out_*``
     - 265
     - M4
   * - M9 straps across the block
     - ``VDD``, ``VSS``
     - 18, 21 shapes
     - M9

The block is 281.286 x 190.08 um. Every signal pin lies on the kit's M4 or M5
track grid when you place the block in R0 with its origin on a multiple of
48 nm. A mirrored copy needs its own offset, which the view check does not
try.

The abstract blocks every layer from M1 to M9 over the whole outline, so the
top routes no signal across the block. The supplies are the M9 straps of the
block's own grid, 0.6 um wide. ``VDD`` straps stand at x = 13.11 + 15k um and
``VSS`` straps at x = 5.61 + 15k um, each from about y = 2.1 to 187.9 um. Two
shorter ``VSS`` straps (x = 41.10 and 235.58 um) start at y = 101.48 um.
Your grid connects to these pin shapes.

Timing budgets
--------------

Every budget is the time outside the block, with a minimum of 0, and counts
from the mean clock arrival at the block's registers. The block meets them at
every corner with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, in and out
   * - Sample stream (``smp_*``)
     - ``clk``
     - 355 ps
   * - Result stream (``res_*``)
     - ``clk``
     - 445 ps
   * - Crossing bus (``ref_in_*``, ``ref_out_*``)
     - ``clk``
     - 400 ps
   * - Scan ends in the functional mode (``scan_in``, ``scan_out``)
     - ``clk``
     - 445 ps
   * - AHB and ``hresetn``
     - ``hclk``
     - 1.0 ns

Clock uncertainty is 27 ps for setup and 8 ps for hold. Drive every input
with the strength of ``BUFx2_ASAP7_75t_L`` or more, and keep each output's
load at 4 fF or below.

In the scan shift mode both clocks run at 200 MHz (5 ns) on the same edges,
and they are timed as one synchronous pair. The uncertainty, the OCV, the
drive and the load are those of the functional mode. Every port has 1.0 ns
outside the block, counted from the same registers as in the functional
mode:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock in the shift views' constraints
   * - ``scan_en``
     - ``clk``. It reaches registers on ``clk`` and ``hclk``, and the views
       carry setup and hold arcs to both.
   * - ``scan_in`` of the chains that start on ``hclk`` registers
     - ``hclk``
   * - The other ``scan_in``, every ``scan_out``
     - ``clk``
   * - Sample stream, result stream, crossing bus
     - ``clk``
   * - AHB and ``hresetn``
     - ``hclk``

``rst_n`` is held high while the chains shift. The block bounds its wire to
one functional ``clk`` period without clock latency, as in the functional
mode.

Time your shift mode with ``ccalf_shift_ss.lib`` and ``ccalf_shift_ff.lib``
of your grade, and your functional mode with ``ccalf_ss.lib`` and
``ccalf_ff.lib`` with ``scan_en`` held at 0. Drive ``scan_en`` from a
``clk`` register of your top (or a port timed against ``clk``), with its
1.0 ns budget to the registers of both clocks, and drive ``scan_in[0]`` and
``scan_in[1]`` against ``hclk``. Every ``scan_out`` leaves a ``clk``
register. A pattern load takes as many shift cycles as the longest chain:
728 with 14 lanes and 752 with 21 lanes (`Scan`_).

The block's own shift constraints count the ``hclk`` chains' scan inputs
from ``clk``. Since both clocks share their edges in this mode, the two
readings differ only by the latency of the two trees: at SS the hold slack of
``scan_in[0]`` was 30.8 ps from ``clk`` and 35.5 ps from ``hclk`` on release
1.3.1's 14-lane layout.

In the block's constraints, each budget counts from the register whose
clock arrival lies nearest the mean at every corner. A timer takes that
register's late arrival for the setup side and its early arrival for the
hold side:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, early / late
     - ``hclk``, early / late
   * - SS
     - 216.6 / 257.0 ps
     - 226.6 / 265.2 ps
   * - FF
     - 141.2 / 166.7 ps
     - 142.6 / 164.4 ps

These are figures of the view check. In a top timed with the clock edge at
the block's clock pin, you express a budget as ``top/ccalf_pair.sdc`` does:

.. list-table::
   :header-rows: 1

   * - Delay at the top
     - Value
   * - Input, max
     - late arrival + budget
   * - Input, min
     - early arrival
   * - Output, max
     - budget - late arrival
   * - Output, min
     - 0 - early arrival

Apply the 5% OCV derate at the top to cell and net delays. The setup and hold
arcs of the views already carry the block's derate, but their clock-to-output
arcs don't. Without the derate at the top, the outputs read up to 28 ps more
slack at SS than the block's own timing gives them (view check of the
freeze views).

Some ports carry no arc, or an arc that you must not rely on:

.. list-table::
   :header-rows: 1

   * - Port
     - View
     - What you do
   * - ``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``
     - No arc, the inputs are ignored
     - Nothing
   * - ``ahb_hrdata[31:24]``
     - No arc, the bits always read 0
     - Nothing
   * - ``scan_en``
     - No arc in the functional views, held at 0. Setup and hold arcs to
       ``clk`` and ``hclk`` in the shift views.
     - Hold it at 0 in your functional mode, and time it with the shift views
   * - ``rst_n``
     - A setup arc to ``clk`` that is about 216 ps (SS) looser than the
       block's own bound
     - Treat it as asynchronous, with a short wire to the pin. The block
       bounds its own part to one ``clk`` period without clock latency.
   * - ``scan_in[0]``, ``scan_in[1]``
     - Arcs to ``hclk`` in both modes, since these chains start on ``hclk``
       registers
     - Drive them from ``hclk`` registers, or time them against ``hclk``

Clock-tree latency
------------------

Balance the registers of your top that talk to the block against the mean
clock arrival at the block's registers, counted from its clock pin, in both
modes (``make report-clocks`` on release 1.4.2's layouts, extracted):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``clk``, 14 lanes
     - 234.6 ps
     - 155.4 ps
   * - ``hclk``, 14 lanes
     - 242.1 ps
     - 151.7 ps
   * - ``clk``, 21 lanes
     - 240.6 ps
     - 157.3 ps
   * - ``hclk``, 21 lanes
     - 246.9 ps
     - 152.6 ps

The registers of the crossing bus's stage A are clocked about 18 ps (21
lanes) or 16 ps (14 lanes) ahead of the ``clk`` mean at SS on purpose
(specification, Clock trees).

The two trees arrive together by design, since both clocks share their edges
in the shift mode. The skew inside the block is 27.8 ps in both grades at SS
(``make report-clocks``). The six SRAMs are clocked 68 to 72 ps (SS) ahead of
the registers, on branches of their own. The views
give the spread of the insertion delay on the clock pins
(``min_clock_tree_path`` and ``max_clock_tree_path``); the lower end is the
SRAMs.

Crossing bus
------------

The 265 bits of the motion-search reference bus enter at the west edge and
leave at the east edge exactly two ``clk`` cycles later. Bit k enters and
leaves at the same height, the bits in bit order, and the two flop stages
stand in columns across the block at one third and two thirds of its width,
so the bus runs straight across it. Stage A takes tag and data
only in a cycle with ``ref_in_valid`` high, stage B only when stage A holds a
valid transfer, so tag and data hold the last valid transfer while
``ref_out_valid`` is low. The valid bit passes through both stages in every
cycle. The bus has no reset and keeps passing traffic while the core is in
reset. ``ref_out_valid`` is defined from the second ``clk`` edge on, so
ignore it until then. Both ends have the 400 ps budget.

Reset and configuration sequence
--------------------------------

1. Assert ``rst_n`` and ``hresetn``. Start both clocks.
2. Release ``hresetn`` on an ``hclk`` edge and ``rst_n`` at any time.
3. Write WIDTH, HEIGHT, LAMBDA and PASSES, then CTRL with enable set and
   commit set.
4. Poll STATUS until transfer_pending is 0 and configured is 1.
5. Start the sample stream with ``smp_sof`` on the first beat.

``rst_n`` enters a two-stage synchronizer, so you can assert and release it
at any time. ``hresetn`` is synchronous to ``hclk`` and is timed as an AHB
input. A change of configuration is written and committed at any time. It
takes effect at the next picture's first beat. After a core reset alone the
block asks for the committed set again, so firmware does not need to act,
and the ALF stage sees ``smp_ready`` low until the block is ready. The first
picture after the reset must start with ``smp_sof``.

Scan
----

Scan is inserted after synthesis. The block has 24 chains from
``scan_in[i]`` to ``scan_out[i]``, all on the south edge, with 727 or 728 of
the 17,461 scan flops each. Shift at 200 MHz with ``scan_en`` high, both
clocks on the same edges and ``rst_n`` held high.

A chain takes its ``hclk`` registers first and its ``clk`` registers after
them. Where a chain passes from ``hclk`` to ``clk``, a lockup latch
(``DLLx1_ASAP7_75t_L`` on ``hclk``) holds the data for half a cycle. In the
layouts of release 1.3 two chains do so in both grades, chains 0 and 1
(``scan_lockup_0``, ``scan_lockup_1``). These two chains start on ``hclk``
registers, and their scan inputs carry arcs to ``hclk``. Every chain ends on
a ``clk`` register, so every ``scan_out`` has its clock-to-output arc from
``clk``.

The kit's scan flop has only an inverted output, so every flop inverts. A
chain of 727 flops delivers the complement of what entered it, and a chain
of 728 delivers it unchanged. In the release layout the inverting chains are
0, 2, 4, 6, 8, 10, 13, 15, 17, 19 and 21. The scan shift simulation of that
layout passed through all 24 chains. Once the clock trees are built, each
chain is ordered by the leaf buffers of the tree, so its order is not that of
a plain walk across the block.

The 21-lane grade has 18,038 scan flops in chains of 751 or 752, and its
inverting chains are 0, 2, 4, 7, 9, 12, 14, 16, 19 and 21.

The two stages of the ``rst_n`` synchronizer
(``u_reset_tree.u_reset_sync``) are left out of the chains. They need an
asynchronous clear, which no scan flop of the kit has, and a chain must not
end on a synchronizer's first stage.

Power
-----

The grid is on M8 and M9. The sign-off counts each SRAM at its own Liberty
power (3.17 mW) plus the 8 mW that the specification's limits add. Power at
the workload is then 88.5 mW, 67.0 mW of it in the SRAMs and 21.5 mW in the
logic, and the static IR drop is 1.05% on ``VDD`` and 1.21% on ``VSS``, against a limit of 3% of the supply for the block. The worst points
lie in the logic just below the SRAM row. The chip top has
its own share of the drop, since the drops of the levels add.

Spare cells and metal-only ECOs
-------------------------------

From release 1.4 both grades carry 100 clusters of spare cells, so that a
logic fix after tape-out needs new metal masks only. The clusters stand on
a grid derived from the floorplan: 16 x 5 in the band south of the SRAMs,
3 x 4 in the gap between LB2 and ST0, and 4 in each of the two SRAM pin
channels. From release 1.4.1 they are inserted after the clock trees are
built, so the trees are those of release 1.3.1, and every point of the rows
lies within 13.7 um of a tied spare of each kind that a cluster holds (15 um
is the limit); a clock gate lies within 73.5 um, against its own grid of one
cluster in four (``make check-spares``, ``runs/spares-1.4.1.rst``). ``handoff/ccalf_spares.tsv`` and
``handoff/ccalf-l21/ccalf_spares.tsv`` list every spare with its cell,
cluster and place, written from the final DEF by ``scripts/spare_list.py``.
The spares take 196.1 um2, 1.5% of the logic's cell area.

Each cluster holds the following cells, all LVT:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - ``inv``
     - two ``INVx1``, one ``INVx2``
   * - ``buf``
     - ``BUFx2``, ``BUFx4``
   * - ``nand``, ``nor``
     - two ``NAND2x1``, two ``NOR2x1``
   * - ``aoi``, ``ao``, ``oai``
     - ``AOI22x1``, ``AO22x1`` (with an inverter, the kit's stand-in for a
       2:1 multiplexer), ``OAI22x1``
   * - ``xor``, ``xnor``
     - ``XOR2x1``, ``XNOR2x1``
   * - ``flop``
     - ``SDFHx1``, the design's scan flop (QN only)
   * - ``icg``
     - ``ICGx1``, in every fourth cluster (25 in all)
   * - ``tie``
     - two ``TIELOx1``, one for the gates and one for the flop and the
       clock gate

Spares are named ``spare_cNNN_<kind><n>``. Every input is tied low, clock
pins included, and every output is open. No spare is on a scan chain or a
clock tree, so the spare flops are unclocked registers: a chip-level
constraint check sees 100 unclocked clock pins in each block, all
``spare_*/CLK``. The gates, flops and ties are ``dont_touch`` (from release
1.4.1; in release 1.4 the flops were not, since the tree builder then still
saw them). The spares are placed, not fixed: the later legalizations moved a
few of them up to 4.1 um from their cluster point.

A change is made with the ``eco-metal`` stage on the signed-off layout
(``eco/README.rst``). You write a description that names, for each spare
used, its kind, the register beside which it is wanted and its function, and
every connection, by hand or from the resynthesized RTL, since no tool
computes a functional patch. ``make eco-metal ECO=FILE`` takes the free
spares nearest to each named register and prints which it took, reconnects
their pins and the logic pins that the change moves, routes the changed nets
on M2 to M5 in a session of their own with every other net held as special
wiring, splices them into the release DEF and writes ``eco.def``,
``eco.odb``, ``eco.v`` and ``eco.gds`` into ``build/GRADE/eco-metal/``. It
moves, adds and removes no cell, and it checks that M6 to M9 and the vias
from V5 up are those of the release. A net that the change touches must be
routed below M6 in the release; the stage refuses any other.

The rehearsal (``eco/rehearsal/``, ``runs/rehearsal-1.4.1.rst``) takes the
Cr decision's filter 3 out of its later passes with three spare AO22 cells
in front of one register, in both grades. On release 1.4.1's layouts it
changed eleven nets a grade, on M1 to M5 only, with the same description as
in release 1.4. Its sign-off configuration has a ``[frozen]`` table that
keeps every cell, pin, the clock tree and M6 to M9 of the release, and
``make signoff`` runs its whole sign-off after the grade's own. In the
release runs both rehearsals gave SIGNOFF PASS with 30 checks, no cell
added, removed, moved or resized, and setup and hold within 0.7 ps of the
grade's own (``runs/release-1.4.rst``).

Taking release 1.4.2 in place of release 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstracts, pins, outline, ports, clocks, budgets, both views' copies of
the constraints, the registers and the content and grid of the spare
clusters are release 1.4.1's, so your floorplan and constraints stay as they
are. The RTL of the configuration crossing changed, and both grades were
built anew from synthesis. Take again, for each grade you use: the four
Liberty files, the netlist, the parasitics, the GDS and the spare list
(every spare keeps its name, cell and cluster; 1,550 of the 1,725 at 14 lanes
and 1,549 at 21 lanes stand on other sites). Time your top again with the new
views.

Firmware sees two changes. STATUS.transfer_pending now reads 1 from the read
that follows a commit, from the release of ``hresetn`` and while the core
asks for a record, until the core holds the committed set, so step 4 of the
reset and configuration sequence ends only once the record is in the core.
A core reset no longer sets STATUS.frame_error.

Taking release 1.4.1 in place of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstracts, pins, outline, ports, clocks, budgets, both views' copies of
the constraints and the content and grid of the spare clusters are release
1.4's, so your floorplan and constraints stay as they are. Take again, for
each grade you use: the four Liberty files (the clock tree is release
1.3.1's again and the repair is new, so every arc moved a little), the
netlist, the parasitics and the GDS, and the spare list
(``handoff/ccalf_spares.tsv`` and ``handoff/ccalf-l21/ccalf_spares.tsv``):
every spare keeps its name, cell and cluster, but 1,012 of the 1,725 at 14
lanes and 674 at 21 lanes stand on other sites.
An ECO description written for release 1.4 names spares by kind and
register, not by site, so it applies as it is; run ``make eco-metal`` on the
new layout to see which spares it takes.

Taking release 1.4 in place of release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstracts, the pins, the outline, the ports, the clocks, the budgets and
both views' copies of the constraints are release 1.3.1's, so your floorplan
and your constraints stay as they are. Take again, for each grade you use:
the four Liberty files (the clock tree and the hold buffers are new, so
every arc moved a little), the netlist, the parasitics and the GDS, and the
new spare list. Time your top again with the new views; the view check's
differences and the clock arrivals below are those of release 1.4. A
chip-level constraint check sees the spare flops as unclocked registers.

Checking the views
------------------

``make check-views`` checks the views of ``build/ccalf/handoff/`` (run
``make handoff`` first) from a small top, ``top/ccalf_pair.v``, that places
two blocks side by side and brings every port of each to a top port. It
checks the following, in the functional and in the shift mode:

* The LEF: every pin of the interface, each on its edge, signal pins on M1 to
  M7 only, and ``VDD`` and ``VSS`` on M9.
* The clocks of the scan ports in the block's netlist: each scan input and
  output on the one clock of the register at its end, and ``scan_en`` on
  ``clk`` and ``hclk`` in the shift mode.
* Each Liberty view: every pin of the LEF, power pins, clock pins with a
  minimum period within the mode's clock period, and setup and hold or
  clock-to-output arcs to every clock of each port's budget and to no other.
* The pair, in OpenROAD at each corner in its own session: both outlines in
  the die without overlap, every pin on a track, and every port against its
  budget with ``top/ccalf_pair.sdc`` or ``top/ccalf_pair_shift.sdc``.
* The same ports in the block's own netlist and parasitics, timed with the
  views' copy of the mode's constraints and the block's own port drivers, so
  that both sides count each port from the same clock. The slack through
  each port at the top may exceed the block's own by at most 5 ps, below the
  8 ps hold uncertainty, and fall short of it by at most 15 ps, about half
  the 27 ps setup uncertainty. A port whose arcs name another clock than its
  budget fails. Every scan port that the mode times must be compared in setup
  and hold on both blocks, 48 in the functional mode and 49 in the shift
  mode.

``rst_n`` is not compared, because the block bounds it without clock
latency, which no Liberty arc carries.

On the views of release 1.4 the check passed for the 14-lane grade (78
checks). For the 21-lane grade, ``make LANES=21 check-views`` also compares
its abstract with release 1.0's: the outline, every signal pin's direction,
layer and rectangles, and the ``VDD`` and ``VSS`` shapes. It passed 83
checks. The largest differences between the views and the block, view minus
block, were the same in both modes (``make check-views`` and ``make
LANES=21 check-views`` on the release 1.4 layouts, ``runs/spares-1.4.rst``):

.. list-table::
   :header-rows: 1

   * - Ports
     - 14 lanes, SS setup / hold
     - 14 lanes, FF
     - 21 lanes, SS
     - 21 lanes, FF
   * - Sample stream
     - -0.5 / -0.2 ps
     - -0.3 / -0.2 ps
     - -0.5 / +0.2 ps
     - -0.2 / -0.2 ps
   * - Result stream
     - -0.7 / -0.3 ps
     - -0.4 / -0.2 ps
     - -0.7 / +0.1 ps
     - -0.4 / +0.1 ps
   * - Crossing bus
     - -0.8 / -0.3 ps
     - -0.5 / -0.3 ps
     - -0.9 / -0.2 ps
     - -0.5 / -0.3 ps
   * - AHB and ``hresetn``
     - -8.7 / -3.3 ps
     - -5.2 / -1.6 ps
     - -8.9 / -10.3 ps
     - -5.3 / -5.6 ps
   * - Scan ports
     - -0.8 / -0.3 ps
     - -0.5 / +0.2 ps
     - -1.2 / +1.4 ps
     - -1.7 / +1.5 ps

Both modes' views share every arc but those of ``scan_en``, which read
within 0.1 ps of the block in the shift mode. In release 1.3 the 21-lane SS
view read ``res_ready``'s setup slack 8.0 ps better than the block, because
the view writer does not follow the kit full adder's arc from ``CON`` to
``SN``. The views are written with every input's setup and hold margins
measured by the path search, and a table that falls short of them is raised
(``scripts/view_arcs.py``). On the release 1.4 layouts no table of either
grade falls short, so none is raised. The pair's worst hold slack was
27.8 ps at SS and 8.5 ps at FF with 14 lanes, and 36.6 ps and 14.4 ps with
21 lanes, in both modes.

Caveats
-------

* The SRAM timing views of the kit are typical only, and the constraints
  derate them by 10%. Every figure that depends on them is an estimate.
* The kit has no SRAM layout, so the SRAM cells in ``final.gds`` are empty
  and are read as black boxes.
* The sign-off verdict of the release layout is in ``runs/closure-signoff.rst``
  and the README. ``signoff/pending`` lists what is still open.
* The global routes of the release layout ran 61 gcell edges over the
  capacity that the layer adjustments leave (none short of real tracks).
* Timing views are written for the functional and the shift mode at SS and
  FF only.
* The sign-off's comparison of the RTL with the synthesized netlist is not
  a full proof: 186 of 54,382 compare points (189 of 56,113 in the 21-lane
  grade of release 1.2), bits of the partial products of the solver's
  multiplier (``u_decide.u_solver.m1_part``), rest on 20,000 random cycles.
  The project's own equivalence job on the final netlist (``make
  equivalence-final``) proves the block's outputs and SRAM input pins equal
  to the RTL with ``scan_en`` at 0, its checker accepting the proof, in both
  grades, the 21-lane grade's netlist of release 1.2 included. It leaves the registers free, so those bits are proved only
  through the outputs and SRAM writes that they feed. In a trial with one
  of them tied high, the job ended undecided after 25 minutes, which it
  counts as a failure, and found no counterexample.
