Release 1.4.2
=============

Release 1.4.2 mends the configuration and status crossing between ``hclk``
and ``clk``. STATUS.transfer_pending now reads 1 from the read that follows a
commit, from the release of ``hresetn`` and while the core asks for a
record, until the core holds the committed set, so that polling for
transfer_pending 0 and configured 1 is a safe end of the configuration
sequence. Frame errors cross by a four-phase request and acknowledge, and a
core reset no longer sets STATUS.frame_error. No other RTL changed. The
ports, pins, outline, clocks, limits, registers, both abstracts (byte for
byte) and the content and grid of the 100 spare clusters are release
1.4.1's. Both grades were built anew from synthesis, so the synthesized and
routed netlists, the layouts, the parasitics, the GDS, the Liberty views and
the spare lists change (``runs/crossing-1.4.2.rst``).

.. list-table::
   :header-rows: 1

   * - Grade
     - Layout
     - Sign-off
   * - ``ccalf``, 14 lanes
     - ``9f141b2``
     - SIGNOFF PASS, 30 checks, every project check, and the rehearsal
       SIGNOFF PASS, 30 checks, ``make signoff RELEASE=1`` at ``8577b21``
       (``runs/crossing-1.4.2.rst``)
   * - ``ccalf-l21``, 21 lanes
     - ``6a9234f`` (``9f141b2`` rebuilds it byte for byte)
     - SIGNOFF PASS, 30 checks, every project check, and the rehearsal
       SIGNOFF PASS, 30 checks, ``make LANES=21 signoff RELEASE=1`` at
       ``8577b21`` (``runs/crossing-1.4.2.rst``)

Release 1.4.1 stays buildable from its commit: check out ``434f311`` in a
fresh clone and run ``make handoff``, which gave its 14-lane DEF
``82a9edb3`` and netlist ``61be87bb`` again at 8 threads here
(``runs/crossing-1.4.2.rst``).

What changed
------------

* ``rtl/ccalf_cfg_sync.sv``: transfer_pending is the request toggle's
  pending state or ``dirty``, the registered commit pulse or the
  synchronized need level. The frame-error toggle and its mask gave way to
  ``fe_request`` and ``fe_ack``, each through a two-flop synchronizer. The
  sign-off configurations list both in the crossing table, and
  ``scripts/gating_exceptions.csv`` names ``fe_request``.
* ``tests/directed/cfg_status_tb.sv`` (``make cfg-status``, in the project
  checks) and ``make cfg-status-fault`` (in the test command), which runs it
  on two planted faults (``tests/directed/README.rst``).
* The tree stage's clock-lead step takes only an ungated net of the gate's
  own clock; on the first build of the new netlist it had moved
  ``u_refbus.u_gate_a`` onto a leaf of the gated ``hclk`` tree. The scan
  restitch follows up to 40 buffers and inverters instead of 8.
* The ECO stage times the inputs at FF alone again after its own clock
  edits and gives any end still under its margin a delay buffer
  (``flow/eco_ports.tcl``; one end at 14 lanes, none at 21).
* The interface page says what transfer_pending covers and that a picture
  started before the defaults of an ``hresetn`` are in the core keeps the
  core's record.

Targets and figures
-------------------

The "before" figures are release 1.4.1's. The "after" figures are the record
runs of release 1.4.2 (``make record`` on the 14-lane layout of ``9f141b2``
and ``make LANES=21 record`` on the 21-lane layout of ``6a9234f``, figures in
``runs/signoff.csv``) and the flow's reports on the same layouts
(``runs/crossing-1.4.2.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``ccalf`` 1.4.1
     - ``ccalf`` 1.4.2
     - ``ccalf-l21`` 1.4.1
     - ``ccalf-l21`` 1.4.2
   * - Setup at SS, both modes
     - at least +25 ps
     - +39.7 ps
     - +45.8 ps
     - +39.4 ps
     - +41.1 ps
   * - Hold at FF, both modes
     - at least +5 ps
     - +7.1 ps
     - +6.1 ps
     - +6.3 ps
     - +5.4 ps
   * - Logic power
     - at most 19.9 / 24.4 mW
     - 18.08 mW
     - 18.02 mW
     - 22.28 mW
     - 22.32 mW
   * - SLVT share, spares apart
     - at most 25%
     - 6.2%
     - 11.9%
     - 6.0%
     - 8.4%
   * - ``clk`` at SS, registers, skew
     - at most 260 ps, 30 ps
     - 229.4 to 257.4 ps, 28.0 ps
     - 219.3 to 247.1 ps, 27.8 ps
     - 225.6 to 253.4 ps, 27.7 ps
     - 222.3 to 250.1 ps, 27.8 ps
   * - ``hclk`` mean against ``clk``
     - within 15 ps
     - +1.7 ps
     - +7.5 ps
     - +5.6 ps
     - +6.3 ps
   * - SRAMs ahead of the registers
     - 40 to 80 ps
     - 64.3 ps
     - 68.3 ps
     - 74.3 ps
     - 72.0 ps
   * - Spare reach by kind, clusters' area
     - 15 um; 1 to 2%
     - 13.7 um; 1.53%
     - 13.7 um (``NOR2``); 1.53%
     - 13.7 um; 1.48%
     - 13.7 um (``NOR2``, ``AOI22``); 1.48%
   * - Hold buffers (aim)
     - at most 3,000
     - 3,150 (not met)
     - 3,136 (not met)
     - 3,557 (not met)
     - 2,722 (met)
   * - First global route (aim)
     - at most 61 / 28 edges
     - 108 (not met)
     - 136 (not met)
     - 16 (met)
     - 21 (met)
   * - Abstract
     - unchanged
     - LEF byte for byte
     - the same
     - LEF byte for byte
     - the same
   * - View check items
     - every item
     - 78
     - 78
     - 83
     - 83
   * - Mutants, general and control
     - at least 26 of 30, 14 of 20
     - 30, 20
     - 30, 20
     - 30, 20
     - 30, 20

Checks of release 1.4.2
-----------------------

* ``make record`` on the 14-lane layout of ``9f141b2`` and ``make LANES=21
  record`` on the 21-lane layout of ``6a9234f``: SIGNOFF PASS with 29 checks
  each. The 14-lane record at ``6a9234f`` had passed too, with hold at FF
  +4.4 ps, which led to the ECO stage's second input pass.
* ``make record-rehearsal`` of both grades: 12 checks pass in each grade,
  ``frozen`` 13 of 13; ``make eco-metal``: 11 nets a grade, none above M5.
* ``make equivalence-final``: EQUIVALENT (exit 0) in both grades.
* ``make -k project-checks`` of both grades, ``cfg-status`` included: every
  check passes (14 lanes on the layout of ``6a9234f``).
* ``make cfg-status-fault``: the STATUS test passes on the RTL and fails on
  both planted faults; on the release 1.4.1 RTL it fails all four cases.
* ``make signoff RELEASE=1 SIGNOFF_JOBS=14`` and ``make LANES=21 signoff
  RELEASE=1 SIGNOFF_JOBS=14`` at ``8577b21``, one after the other, each in a
  fresh clone with an empty build folder: both layouts rebuilt with the
  recorded digests, SIGNOFF PASS with 30 checks for each grade and for each
  rehearsal, and every project check passing, in 72 and 57 minutes.
* CI (``.ci/run``) on a fresh clone of ``8577b21`` with an empty home,
  beside the 14-lane release run: 8 of 8 steps passed in 11 minutes.

Known weaknesses added or left in release 1.4.2
-----------------------------------------------

* The 14-lane hold buffers stay over the aim (3,136), and the 14-lane first
  global route over its aim (136 edges, all with free tracks). Both moved
  with the new netlist; neither was tuned.
* The ECO stage's input buffers depend on the register that the port
  budgets count from, which the tree stage picks from stale wires and the
  ECO's clock edits move again; on this netlist 291 input ends at 14 lanes
  took a delay buffer in the ECO (1 in release 1.4.1).
* The STATUS test (``tests/directed/README.rst``) runs one seed and one
  phase between the clocks in three of its cases, and its sweep of core
  resets runs in sequence, so each step starts from the state that the one
  before left.
* Left from release 1.4.1: the rehearsal's control proof is undecided and
  not every DRC window of its changed nets has been drawn (both listed in
  ``runs/rehearsal-1.4.1.rst``); the spares are placed, not fixed; the clock
  gates of the clusters stand in four columns; the ECO stage refuses nets
  wired on M6 or above; a spare flop's clock path is tested only on a test
  description; the ASAP7 LEF has no antenna rules; the cluster grid expects
  one row of SRAMs along the north edge.


Release 1.4.1
=============

Release 1.4.1 recovers what the spares cost in release 1.4 where the cause
allowed it. The RTL, the synthesized netlists (``a5ff68af`` and
``26ad94b6``), the placement of the logic, the ports, pins, outline, clocks,
limits, both abstracts (byte for byte) and the content and grid of the 100
spare clusters are release 1.4's. The layouts from the clock-tree stage on,
the routed netlists, the parasitics, the GDS, the Liberty views and the spare
lists change.

.. list-table::
   :header-rows: 1

   * - Grade
     - Layout
     - ``make signoff RELEASE=1``
   * - ``ccalf``, 14 lanes
     - ``f2df98a``
     - SIGNOFF PASS, 30 checks, every project check, and the rehearsal
       SIGNOFF PASS, 30 checks, at ``7aa391a`` (``runs/release-1.4.1.rst``)
   * - ``ccalf-l21``, 21 lanes
     - ``f2df98a``
     - SIGNOFF PASS, 30 checks, every project check, and the rehearsal
       SIGNOFF PASS, 30 checks, at ``8463928`` (``runs/release-1.4.1.rst``)

Release 1.4 stays buildable from its commit: check out ``0b8d406`` (its
release commit) or ``57c143f`` (its last record) in a fresh clone and run
``make handoff`` and ``make LANES=21 handoff``, which give its DEF digests
``a96610fd`` and ``e0aa17df`` at 8 threads (``runs/release-1.4.rst``). Its
14-lane tree stage was rebuilt so at ``57c143f`` for this release and gave
release 1.4's 3,310 hold buffers and 107 edges again
(``runs/spares-1.4.1.rst``).

What changed
------------

* The spare step moved from the start of the clock-tree stage to just after
  the tree builder, the SRAM branches, the capture-register leads, the
  ``hclk`` delay chain and their legalization, ahead of the stage's repair.
  Every logic cell and every cell of the trees is locked while the spares
  are legalized, and the stage prints both counts moved (0 and 0 in both
  grades). The spare flops are ``dont_touch`` like the gates. Each grade's
  cells before repair equal release 1.3.1's tree stage, rebuilt at
  ``8564886``, cell for cell (``make compare-tree``).
* The net between each port and its buffer is ``dont_touch`` from the step
  that inserts the buffer, so no repair removes or restructures a port
  buffer; resizing stays free. The ECO stage's port step finds 0 ports in
  both grades and says so.
* ``make check-spares`` measures reach by kind: every row point within 15 um
  of a tied spare of each kind that a cluster holds, the clock gate against
  its own grid, and prints every cluster's spread; the spare step prints the
  spread too. ``make check-spares-faults`` gained a fourth fault, one
  cluster's AO22 20 um from the rest.
* ``make congestion-spares`` routes one tree-stage database globally with
  its spares, without their tie nets and without any spare, and compares
  the three. ``make layout-tests`` (in the test command) checks the cell
  comparison and the congestion comparison on small inputs.
* ``scripts/drc_windows.py`` lists the DRC windows that given nets cross and
  fails while any of them is not drawn. ``make rehearsal-equiv`` takes
  another job and folder (``REHEARSAL_EQUIV_JOB``, ``REHEARSAL_EQUIV_NAME``).

The review of the plan added DR-40 to DR-44 to ``doc/design_review.rst``.

Targets and figures
-------------------

The "before" figures are release 1.4's record and flow reports
(``runs/spares-1.4.rst``). The "after" figures are the record runs of
release 1.4.1 (``make record`` and ``make LANES=21 record`` on the layouts of
``f2df98a``, figures in ``runs/signoff.csv``) and the flow's reports on the
same layouts (``runs/spares-1.4.1.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``ccalf`` 1.4
     - ``ccalf`` 1.4.1
     - ``ccalf-l21`` 1.4
     - ``ccalf-l21`` 1.4.1
   * - Setup at SS, both modes
     - at least +25 ps
     - +44.2 ps
     - +39.7 ps
     - +37.5 ps
     - +39.4 ps
   * - Hold at FF, both modes
     - at least +5 ps
     - +5.4 ps
     - +7.1 ps
     - +6.4 ps
     - +6.3 ps
   * - Logic power
     - at most 19.9 / 24.4 mW
     - 17.95 mW
     - 18.08 mW
     - 22.21 mW
     - 22.28 mW
   * - SLVT share, spares apart
     - at most 25%
     - 7.6%
     - 6.2%
     - 8.7%
     - 6.0%
   * - ``clk`` at SS, registers, skew
     - at most 260 ps, 30 ps
     - 220.2 to 247.7 ps, 27.5 ps
     - 229.4 to 257.4 ps, 28.0 ps
     - 223.8 to 251.4 ps, 27.6 ps
     - 225.6 to 253.4 ps, 27.7 ps
   * - ``hclk`` mean against ``clk``
     - within 15 ps
     - +9.0 ps
     - +1.7 ps
     - +5.2 ps
     - +5.6 ps
   * - SRAMs ahead of the registers
     - 40 to 80 ps
     - 69.8 ps
     - 64.3 ps
     - 68.7 ps
     - 74.3 ps
   * - Spare reach by kind, clusters' area
     - 15 um; 1 to 2%
     - 12.3 um to a full cluster (bounding box); 1.53%
     - 13.7 um (``NOR2``); 1.53%
     - 12.3 um (bounding box); 1.48%
     - 13.7 um (``NOR2``, ``AOI22``); 1.48%
   * - Hold buffers (aim)
     - at most 3,000
     - 3,310 (not met)
     - 3,150 (not met)
     - 3,636 (older miss)
     - 3,557 (older miss, -2.2%)
   * - First global route (aim)
     - at most 61 / 28 edges
     - 107 (older miss)
     - 108 (older miss, +0.9%)
     - 31 (not met)
     - 16 (met)
   * - Abstract, synthesized netlist
     - unchanged
     - LEF byte for byte, ``a5ff68af``
     - the same
     - LEF byte for byte, ``26ad94b6``
     - the same
   * - View check items
     - every item
     - 78
     - 78
     - 83
     - 83
   * - Mutants, general and control
     - at least 26 of 30, 14 of 20
     - 30, 20
     - 30, 20
     - 30, 20
     - 30, 20

Checks of release 1.4.1
-----------------------

* ``make record`` and ``make LANES=21 record`` on the layouts of ``f2df98a``
  (the views committed at ``51f7f27``): SIGNOFF PASS with 29 checks each.
* ``make record-rehearsal`` of both grades: 12 checks pass in each grade, ``frozen`` 13 of 13, no cell added, removed or moved, setup and hold within 1 ps of the grade's own (``runs/rehearsal-1.4.1.rst``).
* ``make eco-metal`` of both grades on the first routed layouts: 11 nets a
  grade, none above M5 (``runs/rehearsal-1.4.1.rst``).
* ``make equivalence-final``: EQUIVALENT (exit 0) in both grades, on the final netlists of ``f2df98a``.
* DRC at further seeds: seed 1 on each grade's final layout passed (198 and
  199 of 580 windows with the record's draw, ``runs/drc-seeds.rst``); the
  rehearsal's DRC at its own draw and at seeds 1 and 2 (14 lanes) and seed 1
  (21 lanes, with the release run's own draw) passed, and drew 7 of the 9
  and 6 of the 12 windows that the changed nets cross
  (``runs/rehearsal-1.4.1.rst``).
* ``make signoff RELEASE=1 SIGNOFF_JOBS=14`` at ``7aa391a`` and ``make
  LANES=21 signoff RELEASE=1 SIGNOFF_JOBS=14`` at ``8463928`` (which adds
  only the 21-lane rehearsal's recorded figures), one after the other, each
  in a fresh clone with an empty build folder: both layouts rebuilt with the
  recorded digests, SIGNOFF PASS with 30 checks for each grade and for each
  rehearsal, and every project check passing, in 74 and 69 minutes
  (``runs/release-1.4.1.rst``).
* CI (``.ci/run``) on a fresh clone of ``8463928`` with an empty home, beside
  the 21-lane release run: 8 of 8 steps passed in 11 minutes.

Known weaknesses added or left in release 1.4.1
-----------------------------------------------

* The 14-lane hold buffers stay over the aim, at 3,150. With the move, the
  register-to-register, scan, crossing and SRAM classes are back within 9 of
  release 1.3.1's; the input class took 181 more. The tree stage reads the
  port budgets before it estimates the wires again, so the register nearest
  the mean arrival, which every input delay counts from, is picked from
  stale wires: in release 1.3.1 that pick was 0.67 ps late at SS, and with
  the spares in the database the pick is the one that current wires give.
  No attempt was made to move the reference back, since that would tune the
  figure rather than mend a cause (``runs/spares-1.4.1.rst``).
* The budget reference itself depends on whether the wires were estimated
  after the last legalization; the tree stage does not estimate them before
  reading the budgets.
* The control proof (the released netlist without the change against the
  rehearsal RTL) ended undecided again on the form in use: 14 lanes, exit 2
  after 1,285 s of its 1,800 s budget, no relation between the registers
  found. It is not a decided failure, so that item stays open. The 21-lane control was not run.
* The spares are placed, not fixed, and the later legalizations moved some
  of them up to 4.1 um from their cluster point at 21 lanes.
* The clock gates are one cluster in four by index, so in the band they
  stand in four columns of every row and their reach is 73.5 um, against a
  limit derived from that grid (75.8 um), not from 15 um.
* The first global route's count moves by up to 21 edges with changes that
  leave the congestion map as it is (``make congestion-spares``), so the
  21-lane aim of 28 edges, met at 16, rests on where repair buffers fall.
* Left from release 1.4: the ECO stage refuses nets wired on M6 or above; a
  spare flop's clock path is tested only on a test description; the ASAP7
  LEF has no antenna rules; the cluster grid expects one row of SRAMs along
  the north edge.


Release 1.4
===========

Release 1.4 adds spare cells to both grades and a scripted metal-only ECO
stage, proven by a rehearsal on each grade. The RTL, the synthesized
netlists (``a5ff68af`` and ``26ad94b6``), the placement of the logic, the
ports, pins, outline, clocks, limits and both abstracts are those of release
1.3.1. The layouts from the clock-tree stage on, the routed netlists, the
parasitics, the GDS, the Liberty views and the new spare lists change.

.. list-table::
   :header-rows: 1

   * - Grade
     - Layout
     - ``make signoff RELEASE=1``
   * - ``ccalf``, 14 lanes
     - ``6b80d65``
     - SIGNOFF PASS, 30 checks, every project check, and the rehearsal
       SIGNOFF PASS, 30 checks, at ``0b8d406`` (``runs/release-1.4.rst``)
   * - ``ccalf-l21``, 21 lanes
     - ``6b80d65``
     - SIGNOFF PASS, 30 checks, every project check, and the rehearsal
       SIGNOFF PASS, 30 checks, at ``0b8d406`` (``runs/release-1.4.rst``)

Release 1.3.1 stays buildable from its commit: check out ``8564886`` (or
``4061816``, its last record) in a fresh clone and run ``make handoff`` and
``make LANES=21 handoff``, which give its DEF digests ``cd2a6818`` and
``278ccc4d`` at 8 threads (``runs/release-1.3.1.rst``).

What changed
------------

* Spare cells. ``flow/spares.tcl``, the first step of the clock-tree stage,
  puts 100 clusters into free sites of the placed design with every logic
  cell locked (0 moved in both grades). A cluster holds inverters, buffers
  (one ``BUFx4``), NAND2, NOR2, AOI22, AO22, OAI22, XOR2, XNOR2 and one
  ``SDFHx1``, every fourth one an ``ICGx1``, with every input tied low and
  every output open. The grid is the fewest cells of each region of the
  floorplan whose half diagonal is at most 13.5 um, so every point of the
  rows lies within 12.3 um of a full cluster. The spares take 196.1 um2,
  1.5% of the logic's cell area. ``handoff/ccalf_spares.tsv`` lists them.
* Checks of the spares. ``make check-spares`` fails on a spare with an
  untied input, a spare on a chain or a tree, an open output in use, a
  cluster that is not full and a point of the rows further than 15 um from a
  full cluster, and ``make check-spares-faults`` shows it failing on three
  planted faults. The final check, the clock-gate report and the constraint
  check on the final layout (``make check-constraints-final``) count the
  spares apart.
* The ECO stage of the flow puts a buffer back at every port whose buffer
  setup repair has rebuilt into logic (``smp_valid`` at 14 lanes), which the
  sign-off's electrical check asks for.
* The metal-only ECO stage ``eco-metal`` (``eco/README.rst``) and its
  rehearsal (``eco/rehearsal/``), with sign-off configurations of their own
  (``signoff/ccalf-rehearsal.toml``, ``signoff/ccalf-l21-rehearsal.toml``).
  ``make signoff`` runs the rehearsal after the grade's sign-off and its
  project checks, prints its verdict apart, and fails when it fails. ``make
  -n signoff`` now prints the sub-makes and runs nothing.

The review of the plan added DR-35 to DR-39 to ``doc/design_review.rst``.

Targets and figures
-------------------

The "before" figures are release 1.3.1's (``runs/release-1.3.1.rst``),
which are release 1.3's layouts. The "after" figures are the record runs of
release 1.4 and the flow's reports on the same layouts
(``runs/spares-1.4.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``ccalf`` 1.3.1
     - ``ccalf`` 1.4
     - ``ccalf-l21`` 1.3.1
     - ``ccalf-l21`` 1.4
   * - Setup at SS, both modes
     - at least +25 ps
     - +43.6 ps
     - +44.2 ps
     - +38.8 ps
     - +37.5 ps
   * - Hold at FF, both modes
     - at least +5 ps
     - +5.7 ps
     - +5.4 ps
     - +7.4 ps
     - +6.4 ps
   * - Logic power
     - at most 19.9 / 24.4 mW
     - 17.99 mW
     - 17.95 mW
     - 22.26 mW
     - 22.21 mW
   * - SLVT share
     - at most 25%
     - 7.9%
     - 7.6%
     - 6.5%
     - 8.7%
   * - ``clk`` at SS, latest register, skew
     - at most 260 ps, 30 ps
     - 256.3 ps, 27.6 ps
     - 247.7 ps, 27.5 ps
     - 254.3 ps, 28.3 ps
     - 251.4 ps, 27.6 ps
   * - ``hclk`` mean against ``clk``
     - within 15 ps
     - +1.8 ps
     - +9.0 ps
     - +4.9 ps
     - +5.2 ps
   * - SRAMs ahead of the registers
     - 40 to 80 ps
     - 64.3 ps
     - 69.8 ps
     - 73.8 ps
     - 68.7 ps
   * - Hold buffers
     - at most 3,000
     - 2,957
     - 3,310 (not met)
     - 3,582 (not met)
     - 3,636 (not met)
   * - First global route
     - at most 61 / 28 edges
     - 108 (not met)
     - 107 (not met)
     - 24
     - 31 (not met)
   * - Spare clusters, cells, area
     - within 15 um, 1 to 2%
     - none
     - 100, 1,725, 196.1 um2
     - none
     - 100, 1,725, 196.1 um2
   * - Abstract, synthesized netlist
     - unchanged
     - 
     - LEF byte for byte, ``a5ff68af``
     - 
     - LEF byte for byte, ``26ad94b6``
   * - View check items
     - every item
     - 78
     - 78
     - 83
     - 83

Checks of release 1.4
---------------------

* ``make record`` and ``make LANES=21 record`` on the layouts of
  ``6b80d65``: SIGNOFF PASS with 29 checks each, the figures written into
  ``runs/signoff.csv`` at ``846fad5``.
* ``make check-spares``, ``make check-spares-faults``, ``make check-final``,
  ``make check-constraints-final``, ``make report-gates`` and ``make
  check-views`` of both grades on the same layouts (``runs/spares-1.4.rst``).
* ``make eco-metal`` of both grades and the rehearsal's checks before its
  whole sign-off (``runs/rehearsal-1.4.rst``).
* ``make signoff RELEASE=1 SIGNOFF_JOBS=14`` and ``make LANES=21 signoff
  RELEASE=1 SIGNOFF_JOBS=14`` at ``0b8d406``, one after the other in a fresh
  clone with an empty build folder: both layouts rebuilt with the recorded
  digests, SIGNOFF PASS with 30 checks for each grade and for each
  rehearsal, and every project check passing, in 74 and 53 minutes
  (``runs/release-1.4.rst``).
* CI (``.ci/run``) on a fresh clone of ``0b8d406`` with an empty home: 7 of
  7 steps passed in 8.0 minutes.
* Not run at this release: ``make equivalence-final`` and DRC at further
  seeds.

Known weaknesses added in release 1.4
-------------------------------------

* The spares moved the tree builder's buffers, so the 14-lane tree and its
  hold repair are another draw than release 1.3.1's, and the hold buffers
  rose from 2,957 to 3,310, over the aim of 3,000. The 21-lane first global
  route rose from 24 to 31 edges, over the aim of 28. Neither was attempted
  further.
* The ECO stage routes a changed net whole again below M6, so it refuses a
  change that touches a net with wires on M6 or above (10.7% of the 14-lane
  nets, among them the 21-lane net into ``candidate[3]/D``).
* A spare flop that joins a clock net makes the stage route that leaf net
  again, and the stage reports the skew change but does not bound it. The
  rehearsal uses no flop, so this path of the stage is tested only on a
  test description of its own.
* The ASAP7 technology LEF has no antenna rules, so the stage's antenna check
  on the changed nets always reads 0.
* The proof that the rehearsal's netlist without the change differs from the
  rehearsal RTL ended undecided (exit 2, after about 20 minutes) on the
  first form of the change; it was not run on the filter-3 form.
* The cluster grid expects one row of SRAMs along the north edge, as the
  floorplan has it, and stops otherwise.


Release 1.3.1
=============

Release 1.3.1 closes three gaps in what the chip team takes from release 1.3.
It changes no RTL, netlist or layout, so both grades keep release 1.3's DEF,
netlist and synthesized-netlist digests (``doc/integration.rst``) and its
recorded sign-off figures. The layouts' own constraints
(``constraints/ccalf_func.sdc``, ``constraints/ccalf_shift.sdc``) are
unchanged, and every change for the views lies in the views' copies of the
constraints, the view flow and the view check.

.. list-table::
   :header-rows: 1

   * - Grade
     - Layout
     - ``make signoff RELEASE=1``
   * - ``ccalf``, 14 lanes
     - ``156437c``
     - SIGNOFF PASS, 30 checks, and every project check, at ``8564886``
       (``runs/release-1.3.1.rst``)
   * - ``ccalf-l21``, 21 lanes
     - ``156437c``
     - SIGNOFF PASS, 30 checks, and every project check, at ``8564886``
       (``runs/release-1.3.1.rst``)

What changed
------------

* The 21-lane ``res_ready`` view. The view writer does not follow the kit
  full adder's arc from its ``CON`` output to its ``SN`` output, so the setup
  arc of ``res_ready`` left out the path through ``u_result_out.count[1]``
  and read 8.08 ps short at SS. Each view session now measures every input's
  setup and hold margins by the path search, and ``scripts/view_arcs.py``
  raises any table of the view that falls short. It raises the two setup
  tables of ``res_ready`` at each corner of the 21-lane grade and nothing in
  the 14-lane grade, whose views stay byte for byte release 1.3's. The cause
  and the two timing reports side by side are in ``runs/views-1.3.1.rst``.
* Views of the scan shift mode. ``make handoff`` writes
  ``ccalf_shift_ss.lib`` and ``ccalf_shift_ff.lib`` beside the functional
  views, each corner in a session of its own, from
  ``ccalf_views_shift.sdc``, a copy of the shift constraints without the
  port drivers. Every ``scan_in`` and ``scan_en`` has setup and hold arcs to
  its shift clock, and every ``scan_out`` a clock-to-output arc. The views'
  copies of both modes count the scan inputs of the chains that start on
  ``hclk`` registers (chains 0 and 1 in both grades) from ``hclk``.
* The view check works per mode. In ``func`` it holds ``scan_en`` untimed,
  and in ``shift`` it times ``scan_en`` against ``clk`` and ``hclk``. A port
  whose arcs name another clock than its budget fails, and every scan port
  must be compared, 48 in ``func`` and 49 in ``shift``. ``make check-views``
  times the two-block top in both modes at SS and FF against the block's own
  timing, with the same window (at most 5 ps better, 15 ps worse).
* The bench case ``lambda`` (``model/gen_lambda_case.py``) for the last
  surviving mutant, bit 11 of the slice's LAMBDA stuck at 0. It joins the
  runs of both grades, so the 21-lane grade now has the 12 runs that the
  sign-off allows. The locked bench and cases are unchanged.
* ``make signoff RELEASE=1`` runs the whole sign-off with the release bars
  and then the project's checks, as one command.

The review of the plan added DR-27 to DR-34 to ``doc/design_review.rst``.

Targets and figures
-------------------

The "before" figures are release 1.3's (``runs/release-1.3.rst`` and
``doc/release.rst``, Release 1.3). The view checks ran on the release 1.3
layouts at ``6a3bac7`` (``runs/views-1.3.1.rst``), and the mutant checks on
``c7b69f9`` (``tests/bench/README.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``ccalf`` 1.3
     - ``ccalf`` 1.3.1
     - ``ccalf-l21`` 1.3
     - ``ccalf-l21`` 1.3.1
   * - View check items (``make check-views``)
     - every item
     - 39 pass, ``func`` only
     - 78 pass, 34 in each mode
     - 43 of 44 pass, ``func`` only
     - 83 pass, 34 in each mode
   * - ``res_ready`` setup at SS, view against block
     - at most +5 ps
     - -0.6 ps (result group's largest)
     - the same
     - +7.96 ps (66.07 / 58.11)
     - -0.12 ps (57.99 / 58.11)
   * - Scan ports compared, ``func`` / ``shift``
     - all
     - 46 of 48 / none
     - 48 / 49
     - 46 of 48 / none
     - 48 / 49
   * - Mutants caught, general / control
     - at least 26 of 30 / 14 of 20
     - 29 / 20
     - 30 / 20
     - 29 / 20
     - 30 / 20
   * - Bench runs
     - at most 12
     - 10
     - 11
     - 11
     - 12

The view checks' largest differences by port group, mode and corner are in
``doc/integration.rst`` (Checking the views). Both modes read the same
differences for every group, since their views share every arc but those of
``scan_en``, which reads within 0.1 ps of the block in ``shift``.

Checks of release 1.3.1
-----------------------

* ``make signoff RELEASE=1`` and ``make LANES=21 signoff RELEASE=1`` at
  ``8564886``, one after the other in a fresh clone with an empty build
  folder: both layouts rebuilt with release 1.3's synthesized-netlist,
  netlist and DEF digests, SIGNOFF PASS with 30 checks each and the record
  check at 21 of 21, then every project check passing (78 and 83 view
  checks), in 42.7 and 39.7 minutes (``runs/release-1.3.1.rst``).
* CI: ``.ci/run`` on a fresh clone of ``6a3bac7`` with an empty home, 6 of
  6 steps in 7.6 minutes.
* ``make handoff`` and ``make LANES=21 handoff`` on the release 1.3 layouts
  write views equal to those committed under ``handoff/``; the sign-off's
  ``rebuilt`` check compares all seven files of each grade.
* ``scripts/view_arcs.py`` was seen to fail on a margin file without
  ``res_ready`` (4 tables without a measured margin), and the view check on a
  copy of a shift view without the hold arc of ``scan_in[5]`` (3 items
  failed) and on one whose ``scan_in[0]`` arcs named ``clk``
  (``runs/views-1.3.1.rst``).

Known weaknesses added in release 1.3.1
---------------------------------------

* ``scripts/view_arcs.py`` raises a table by the difference at zero slews and
  keeps the writer's slope across slews. Where the missed path has another
  slope, the view can still differ at large slews.
* The views' copies of the constraints find the ``hclk`` chains with
  ``get_fanout`` and ``all_registers``, so a timer without those commands
  cannot read them.
* That port delays do not enter the views was seen, not proven: the
  functional views came out byte for byte the same from the old and the new
  copy of the functional constraints.
* The ``lambda`` run catches LAMBDA faults only near its own CTU (bits 11 to
  13 cleared, or one of bits 17 to 23 set). The bench's time is near the
  sign-off's 40 s budget: the 14-lane release run noted 43 s in all, which
  the sign-off reports but does not fail.

Open from release 1.3, with no new attempt:

* The 21-lane grade keeps 3,582 hold buffers against at most 3,000.
* The 14-lane grade's first global route overflows 108 edges against at most
  61, all with free tracks.

Release 1.3
===========

Release 1.3 clocks every register group that loads under an enable through
the clock-gate wrapper, with the load as the gate's enable, and signs both
grades off again. The RTL is shared, so both netlists change, and both
grades are rebuilt from synthesis with one flow. Function, rates, ports,
outline, pins and limits are unchanged, and both abstracts are release 1.0's
byte for byte.

.. list-table::
   :header-rows: 1

   * - Grade
     - Layout
     - ``signoff run --release``
   * - ``ccalf``, 14 lanes
     - ``156437c``
     - SIGNOFF PASS, 30 checks, at ``864a164`` (``runs/release-1.3.rst``)
   * - ``ccalf-l21``, 21 lanes
     - ``156437c``
     - SIGNOFF PASS, 30 checks, at ``864a164`` (``runs/release-1.3.rst``)

What changed
------------

* RTL: about 130 new gates in every unit but the lanes, and the coarse gates
  of the solver, the divider and the quantizer split by step. Registers that
  keep a feedback multiplexer fell from 4,642 bits to 458, every one a listed
  exception (specification, Clock gating; ``runs/gating-counts-1.3.txt``).
  ``scan_en`` now reaches the AHB slave, the configuration transfer and the
  result port. Every commit of the change names
  ``runs/grade-l21-power-1.2.txt`` as its reason.
* Flow: the release 1.2 settings that do not depend on lane count apply to
  both grades, both place at density 0.42, the crossing bus's first stage
  leads by 16 ps at 14 lanes (its own need), the scan chains visit each
  gate's flops as one run, and the ECO's skew repair covers clock gates and
  the buffers above a leaf at its largest size.
* Tests and checks: ``make enable-flops``, the extended ``make reset-x``
  (every register with a reset value after each reset alone), ``make
  ahb-reset`` (read-back of every AHB register after ``hresetn`` alone in
  mid-traffic) and ``make reset-fault``, which shows both reset tests
  failing on a gate whose enable lacks its reset. The locked bench and cases
  are unchanged and bit-exact in both grades.

The design review of the plan added DR-22 to DR-26 to
``doc/design_review.rst``. The trial with the gates in place, each attempt
and its figures are in ``runs/gating-1.3.rst``.

Targets and figures
-------------------

The "before" figures are the released ones: release 1.0's for ``ccalf``
(its sign-off, and ``runs/ccalf-power-1.0.txt`` for power), release 1.2's
for ``ccalf-l21``. Release 1.3's are from the recorded sign-offs of the
layouts of ``156437c`` (figures in ``runs/signoff.csv`` at ``864a164``) and
the project's reports on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``ccalf`` before
     - ``ccalf`` 1.3
     - ``ccalf-l21`` before
     - ``ccalf-l21`` 1.3
   * - Logic power at the workload
     - at most 19.9 / 24.4 mW
     - 21.56 mW
     - 17.99 mW
     - 25.63 mW
     - 22.26 mW
   * - Power in all (SRAMs 67.0 mW)
     - 
     - 88.54 mW
     - 84.97 mW
     - 92.64 mW
     - 89.27 mW
   * - Enable registers with a feedback multiplexer
     - only the listed exceptions
     - 4,642 bits
     - 458 bits, all listed
     - 4,638 bits
     - 458 bits, all listed
   * - Setup at SS, func
     - at least +25 ps
     - +61.2 ps
     - +43.6 ps
     - +44.3 ps
     - +38.8 ps
   * - Hold at FF, func and shift
     - at least +5 ps
     - +4.3 ps
     - +5.7 ps
     - +6.3 ps
     - +7.4 ps
   * - Hold buffers, both modes
     - at most 3,000
     - 3,984
     - 2,957
     - 2,813
     - 3,582 (not met)
   * - First global route over the adjusted capacity
     - at most 61 / 28 edges
     - 61
     - 108 (not met)
     - 26
     - 24
   * - Tree of ``clk`` at SS, extracted
     - at most 260 ps, skew at most 30 ps
     - 222.8 to 252.4 ps, 29.6 ps
     - 228.7 to 256.3 ps, 27.6 ps
     - 226.3 to 255.2 ps, 28.9 ps
     - 225.9 to 254.3 ps, 28.3 ps
   * - ``hclk`` against ``clk``; SRAMs ahead
     - within 15 ps; 40 to 80 ps
     - +8.1 ps; 67.2 ps
     - +1.8 ps; 64.3 ps
     - +5.0 ps; 72.6 ps
     - +4.9 ps; 73.8 ps
   * - Clock gates; tree buffers
     - 
     - 107; 1,224
     - 209; 1,352
     - 107; 1,032
     - 209; 1,182
   * - Cells after synthesis; placed
     - about 51,000
     - 71,289; 81,817
     - 66,895; 76,638
     - 75,430; 84,499
     - 69,383; 79,118
   * - Static IR drop, worst rail
     - 3% per rail
     - 1.21%
     - 1.40%
     - 1.35%
     - 0.99%
   * - SLVT share
     - at most 25%
     - 9.6%
     - 7.9%
     - 8.4%
     - 6.5%
   * - Throughput; decision share
     - 42 cycles; at most 1.0
     - 42.0; 0.063
     - 42.0; 0.063
     - 42.0; 0.090
     - 42.0; 0.090
   * - Scan
     - 24 chains within one flop
     - 727 to 728
     - 727 to 728, shift simulation passes
     - 751 to 752
     - 751 to 752, shift simulation passes
   * - Views at the two-block top
     - every check passes
     - 39 pass
     - 39 pass
     - 44 pass
     - 43 of 44 pass (not met)

Release 1.0's 14-lane hold figure (+4.3 ps at FF) was its own target; the
grade now keeps the +5 ps of the 21-lane grade.

Checks of release 1.3
---------------------

* ``signoff run signoff/ccalf.toml --release`` and ``signoff run
  signoff/ccalf-l21.toml --release`` at ``864a164``, in a fresh clone that
  built both layouts with an empty build folder: SIGNOFF PASS with 30 checks
  each and the record check at 21 of 21 (``runs/release-1.3.rst``).
* In the same clone ``project-checks`` passes for ``ccalf``; for
  ``ccalf-l21`` every check passes but one item of ``check-views`` (below).
  ``equivalence-final`` proves both final netlists equal to the RTL with
  ``scan_en`` at 0.
* DRC at four more seeds on each new layout: every run passes with no marker
  beyond the stock rules; with the recording sign-off's draw, 328 (14 lanes)
  and 332 (21 lanes) of the 580 windows are covered (``runs/drc-seeds.rst``).
* CI: ``.ci/run`` on a fresh clone with an empty home, 6 of 6 steps in
  9.5 minutes.

Known weaknesses added in release 1.3
-------------------------------------

* The 21-lane grade keeps 3,582 hold buffers. Small gated sub-trees (the
  lane accumulators, the line buffer's next-word registers) reach their
  flops 20 to 50 ps before the large ones that capture from them at FF, and
  the repair to 6 ps on the global routes buffers the register ends in
  between. Leads and lags of whole gates moved the need and widened the
  skew beyond 30 ps (``runs/gating-1.3.rst``).
* The 14-lane grade's first global route overflows 108 edges where the
  solver reads the class sums. The placer's routing aim of 0.9 cleared it
  (25 edges) but moved the crossing bus's first stage so that the layout
  missed hold.
* At SS the 21-lane view reads the setup slack of ``res_ready`` 8.0 ps
  better than the block (66.1 against 58.1 ps); ``make check-views`` allows
  +5 ps and fails that item. The block's path runs through a hold delay cell
  to ``u_result_out.count[1]``. An integrator who times ``res_ready`` from
  the view has 8 ps less than it shows.
* The tree stage times clock wires estimated from placement, which read 12
  to 16 ps slower than extraction, so at that stage both grades show over
  260 ps of insertion; the limits are judged on the extracted layout.
* The four-state reset check from an unknown start cannot see a gate that
  stays closed in reset, because an unknown enable still passes clock edges;
  only its second pass, from the inverse of each reset value, catches it.
* The enable count works on the elaborated RTL (Yosys), not on the netlist:
  a hold path that synthesis built from other logic would not be counted.

Earlier releases stay buildable from their commits: release 1.2's 21-lane
layout with ``git checkout 496b3fd; make LANES=21 handoff``, release 1.1's
with ``git checkout 809c0c5; make LANES=21 handoff``, and release 1.0's
14-lane layout with ``git checkout 496b3fd; make handoff`` (DEF ``c47e8af6``,
rebuilt at the start of this release from ``7274a35``).


Release 1.2
===========

Release 1.2 rebuilds the 21-lane grade ``ccalf-l21`` with fewer hold
buffers and less clock power, from the same RTL, placement, ports, outline,
pins and limits as release 1.1. The 14-lane grade ``ccalf`` is release 1.0's
layout, unchanged: every change of this release is keyed by lane count in
``flow/settings.tcl``, and a fresh clone of ``d0579d2`` rebuilt the 14-lane
DEF, netlist and synthesized netlist with release 1.0's digests.

.. list-table::
   :header-rows: 1

   * - Grade
     - Layout
     - ``signoff run --release``
   * - ``ccalf``, 14 lanes
     - ``4a7bb7d`` (release 1.0), rebuilt the same by later commits
     - SIGNOFF PASS, 30 checks, at ``49ddf05`` (``runs/release-1.1.rst``)
   * - ``ccalf-l21``, 21 lanes
     - ``9d9fb19``
     - SIGNOFF PASS, 30 checks, at ``496b3fd`` (``runs/release-1.2.rst``)

What changed
------------

The grade's clock tree and hold repair (``runs/grade-l21-recovery.rst``,
specification, Clock trees):

* the leaves of ``clk`` aim at 48 ps of slew instead of the tree builder's
  own 33 ps, for 1,032 tree buffers instead of 1,427 at the same insertion
  delay;
* the clock gate of the crossing bus's stage A leads the mean of ``clk`` by
  about 18 ps at SS, set from its inputs' need at FF;
* hold is repaired with the kit's delay cells besides buffers, keeping 30 ps
  of setup slack, and each run of eight clock leaves along a scan chain is
  visited latest first;
* the ECO stage mends hold to +5 ps on the extracted wires, and also the
  input ends that miss it when FF is timed alone, as sign-off times it.

Before any change, the release 1.1 layout was measured: power by kind, unit
and class with clock gating by unit (``make power-breakdown``), the parts of
the hold need of each class (``make report-hold-parts``) and the change of
hold slack from global routes to extraction (``make report-hold-change``).
The design review of the plan added DR-17 to DR-21 to
``doc/design_review.rst``.

Targets and figures
-------------------

Release 1.1's figures are from its sign-off at ``809c0c5``, release 1.2's
from the recorded sign-off of the layout of ``9d9fb19`` (``make LANES=21
record``, figures in ``runs/signoff.csv`` at ``d1c3412``). Power is at the workload at TT 0.7 V 25 C. The sign-off
adds 8 mW to each SRAM's own Liberty power (3.17 mW), so the six SRAMs count
67.0 mW in both releases, and the logic is the rest.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or aim
     - Release 1.1
     - Release 1.2
   * - Hold buffers, both modes
     - at most 3,000
     - 4,225
     - 2,813
   * - Hold, func and shift
     - 0 ps; at least +5 ps at FF
     - +7.2 ps (FF), +22.3 ps (SS)
     - +6.3 ps (FF), +13.7 ps (SS)
   * - Setup, func, SS with 5% OCV
     - 0 ps; at least +25 ps
     - +34.1 ps (+196.3 ps at FF)
     - +44.3 ps (+201.8 ps at FF)
   * - Power of the logic
     - at most 25.4 mW
     - 26.69 mW
     - 25.63 mW (not met)
   * - Power of the six SRAMs
     - 
     - 67.01 mW (6 x 3.17 mW + 6 x 8 mW)
     - 67.01 mW
   * - Power in all
     - 
     - 93.70 mW
     - 92.64 mW
   * - Throughput
     - 42 / LANES cycles per position
     - 2.0 x 21 = 42.0
     - 2.0 x 21 = 42.0
   * - Decision time (workload)
     - within one slice time
     - 0.090
     - 0.090
   * - Static IR drop, worst rail
     - 3% per rail
     - 1.46%
     - 1.35%
   * - SLVT share
     - at most 25% of cells
     - 10.0%
     - 8.4%
   * - Scan
     - 24 chains within one flop
     - 751 to 752 flops
     - 751 to 752 flops, shift simulation passes
   * - Tree of ``clk`` at SS
     - at most 260 ps, skew at most 30 ps
     - 227.6 to 253.6 ps, skew 26.1 ps
     - 226.3 to 255.2 ps, skew 28.9 ps
   * - Global routes over the adjusted capacity
     - no more than 28 edges
     - 28
     - 26
   * - Cells, placed; cell area
     - 
     - 86,239; 13,835 um2
     - 84,499; 13,605 um2
   * - Abstract and views
     - release 1.0's abstract
     - identical; 44 view checks pass
     - identical; 44 view checks pass

The logic's power misses its aim by 0.23 mW. The breakdown shows registers
with a load enable, built as a multiplexer in front of an ungated flop, that
are clocked in every cycle while they hold (the result FIFO and port
registers, the selector's ``rate_cost``, the picture descriptors). Gating
them is an RTL change that reaches the 14-lane netlist too, so it waits for
a release that signs both grades off again (``runs/grade-l21-recovery.rst``,
Still open).

Checks of release 1.2
---------------------

* ``signoff run signoff/ccalf-l21.toml --release``: SIGNOFF PASS with 30
  checks at ``d1c3412``, and again at ``496b3fd`` on the layout built anew
  from that commit, in 17 minutes, every figure equal to the recorded ones
  and the record check at 21 of 21 (``runs/release-1.2.rst``).
* The layout was built again from commit ``496b3fd`` on a new machine with
  an empty build folder (``make LANES=21 handoff``, 8 threads): its DEF and
  netlist have release 1.2's digests byte for byte (``doc/integration.rst``).
  On that build ``check-final``, ``scan-sim``, ``reset-x`` and
  ``check-views`` (44 checks) pass, and ``equivalence-final`` proves the
  netlist equal to the RTL with ``scan_en`` at 0, its checker accepting the
  proof.
* DRC at four more seeds on the new layout: every run passes with no marker
  beyond the stock rules; with the recording sign-off's draw, 339 of the
  580 windows are covered (``runs/drc-seeds.rst``).
* The 14-lane grade is not rebuilt differently: fresh clones of ``d0579d2``
  and of ``496b3fd`` (``make LANES=14 finish``) gave release 1.0's DEF
  (``c47e8af6``), final netlist (``5f79aef0``) and synthesized netlist
  (``1fc46ba6``) digests.

Release 1.1's 21-lane layout stays buildable from its own commit::

    git checkout 809c0c5
    make LANES=21 handoff

which rebuilt its DEF and netlist with the digests of release 1.1
(``doc/integration.rst``) from a fresh clone of ``fc79873``, whose later
commits up to ``809c0c5`` change only records.

Known weaknesses added in release 1.2
-------------------------------------

* The flow times input budgets from a reference register chosen over both
  corners, and read the inputs of stage A up to 5.5 ps better at FF than
  sign-off. The 21-lane ECO stage checks the inputs at FF alone; the
  14-lane grade has no such step.
* The first global route's overflow moved between 21 and 49 edges with
  small changes of the tree in the recovery runs. The released 26 edges
  meet the aim by two.
* Delay cells are up to four times slower at SS than at FF. The hold repair
  keeps a setup guard of 30 ps for them; without it, two of them left 21 ps
  of setup on the path from ``scan_in[0]`` (run r1 of the recovery record).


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
     - 3% per rail, each SRAM at its Liberty power plus 8 mW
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
     - 3% per rail, each SRAM at its Liberty power plus 8 mW
     - 1.05% VDD, 1.21% VSS
   * - Outline
     - 52,930 to 54,000 um2
     - 53,467 um2 (281.29 x 190.08 um)
   * - DRC and LVS
     - no class beyond a stock block's
     - none; LVS passes
   * - Power at the workload
     - none
     - 88.5 mW, 67.0 mW of it in the SRAMs and 21.5 mW in the logic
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

