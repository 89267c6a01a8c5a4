Spares after the tree builder (release 1.4.1)
=============================================

Release 1.4 inserted the spare clusters as the first step of the clock-tree
stage, and missed two bars that release 1.3.1 had met: 3,310 hold buffers at
14 lanes (at most 3,000) and 31 edges over the adjusted capacity in the
21-lane first global route (at most 28). Release 1.4.1 moves the spare step
after the tree builder and measures what the move gives, stage by stage.

All builds below ran ``make handoff`` (8 threads) from the same synthesized
netlists (``a5ff68af``, ``26ad94b6``) and the same placed databases: the
placed DEF files of the three builds are byte for byte the same
(``2637149f`` at 14 lanes, ``bda31290`` at 21). Release 1.3.1 and release 1.4
were built again from their commits ``8564886`` and ``57c143f`` in clones of
their own; release 1.4's rebuild gave its recorded 3,310 hold buffers and 107
edges again.

The move
--------

``flow/spares.tcl`` now runs in ``flow/cts.tcl`` after the tree builder,
the SRAM branches, the capture-register leads, the ``hclk`` delay chain,
their legalization and the scan restitch, and ahead of the stage's repair.
It locks every other cell while the spares are legalized, counts the cells
that moved by class, and prints every cluster's spread. The spare flops are
now ``dont_touch`` like the gates. The placed database still holds no spare.
The stage logs, at ``make handoff`` of the move:

.. code-block:: text

   ccalf:     spares: 0 of 77243 logic cells moved
              spares: 0 of 1614 tree cells moved
              spares: furthest spare cell 2.24 um from its cluster point
   ccalf-l21: spares: 0 of 79497 logic cells moved
              spares: 0 of 1442 tree cells moved
              spares: furthest spare cell 2.16 um from its cluster point

A tree cell drives a clock net or is a clock gate. ``flow/tree_cells.tcl``
then writes every cell but the spares, with master, location and orientation,
to ``cts_cells.tsv``. Release 1.3.1's tree stage was rebuilt at ``8564886``
with one line added in the clone's ``flow/cts.tcl`` at the same point
(``source`` of this commit's ``flow/tree_cells.tcl``, ahead of the reading of
the port budgets), and ``make compare-tree
TREE_REFERENCE=<that build>/cts_cells.tsv`` compared the two lists:

.. code-block:: text

   ccalf:     compare-cells: tree cells 1614 in the reference, 1614 in the candidate
              compare-cells: logic cells 77243 in the reference, 77243 in the candidate
              compare-cells: pass, all 78857 cells equal in master, location and orientation
   ccalf-l21: compare-cells: tree cells 1442 in the reference, 1442 in the candidate
              compare-cells: logic cells 79497 in the reference, 79497 in the candidate
              compare-cells: pass, all 80939 cells equal in master, location and orientation

Before repair, each grade's tree and every other cell are release 1.3.1's.
The comparison script is seen to fail on a moved tree buffer, another master
and a missing cell (``make layout-tests``).

Hold buffers at 14 lanes, the move alone
----------------------------------------

The 14-lane grade went through routing and the ECO stage with the move alone.
``make report-hold REPORT_STAGE=cts``, ``route`` and ``final`` count the
hold buffers present after each stage, by the class of the chain that they
form:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.3.1 tree / route / final
     - 1.4 tree / route / final
     - Move alone tree / route / final
   * - scan shift
     - 113 / 375 / 375
     - 93 / 354 / 354
     - 113 / 372 / 372
   * - ``hclk``/``clk`` crossing
     - 55 / 113 / 113
     - 56 / 152 / 152
     - 55 / 113 / 113
   * - from inputs
     - 365 / 670 / 670
     - 366 / 679 / 680
     - 439 / 876 / 877
   * - register to register
     - 522 / 1,779 / 1,779
     - 487 / 2,115 / 2,115
     - 519 / 1,788 / 1,788
   * - SRAM pins
     - 7 / 20 / 20
     - 1 / 9 / 9
     - 7 / 19 / 19
   * - total
     - 1,062 / 2,957 / 2,957
     - 1,003 / 3,309 / 3,310
     - 1,133 / 3,168 / 3,169

The move gives back release 1.3.1's tree, and with it the register, scan,
crossing and SRAM classes within 9 buffers of release 1.3.1's. The total
stays above the bar, 3,169, because the input class took 207 more buffers
than in release 1.3.1 (74 more at the tree stage).

Cause of the input class
~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage reads the port budgets again once the tree stands, and each
input delay counts from the register whose clock arrival is nearest the mean
(the sign-off's ``at_mean_arrival``). Scratch copies of the tree stage that
stop ahead of repair, run with and without the spare step from the same
placed database, were not kept. Both found the same mean arrival over the
same 17,239 registers, and the same register nearest it once the wires were
estimated again. But the budgets are read before that estimate, on the
wires estimated before the last legalization: there, without the spares, the
nearest register was ``u_decide.g_level[2].word[31]``, which is in fact 0.67
ps later at SS and 0.24 ps later at FF than the one chosen with the spares
(``u_lanes.g_acc[27].acc[22]``, the register that the fresh estimate also
picks). With the spares every input's data therefore starts 0.67 ps earlier
at SS and 0.24 ps earlier at FF, and the worst input path before repair went
from -44.73 to -45.40 ps at SS. The setup repair then took a different course
on the input buffers (``ref_in_data[122]`` to ``[124]`` and ``[160]`` to
``[164]`` got a ``BUFx2`` in place of a ``BUFx3``), and hold repair took 62
more buffers on ``ref_in_data`` and 127 more on ``smp_data``.

Release 1.3.1's lower count thus rested on a budget reference picked from
stale wires, 0.67 ps late at SS; release 1.4.1's reference is the one that
current wires give. No spare cell lies on an input path. Moving the reference
back would tune the figure, not mend a cause, so no further attempt was made
on this class (see the closing table).

Port buffers kept from repair
-----------------------------

In release 1.4 the tree stage's setup repair rebuilt the input buffer of
``smp_valid`` into an ``AND2`` on the port net, and the ECO stage put a buffer
back. ``flow/cts.tcl`` now marks ``dont_touch`` the net between each port and
the buffer that ``buffer_ports`` gives it (883 nets at 14 lanes, 882 at 21),
so that no repair removes the buffer, rebuilds it into logic or hangs other
pins on the port net. The buffers themselves stay free to be resized: 817 of
the port loads are ``BUFx2`` after the tree stage's repair, against 758 with
the move alone, and no port net holds an ``AND2``. This change lands after
the figures of the move alone above. With it, ``make handoff`` of both grades
gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ccalf``, move alone
     - ``ccalf``, with the port nets kept
     - ``ccalf-l21``, move alone
     - ``ccalf-l21``, with the port nets kept
   * - Hold buffers, tree / route / final
     - 1,133 / 3,168 / 3,169
     - 1,134 / 3,149 / 3,150
     - not counted by stage / 3,637 final
     - 1,125 / 3,557 / 3,557
   * - Inputs class at the end
     - 877
     - 851
     - 966
     - 887
   * - First global route, edges over the adjusted capacity
     - 94
     - 108
     - 25
     - 16
   * - ECO stage's port step
     - 0 ports
     - 0 ports
     - 0 ports
     - 0 ports

The ECO stage's port step now logs ``eco: 0 ports meet logic with no buffer
between`` in both grades; it stays in the stage as a check.

Two hold-buffer counts from the same logic and tree differ by 19 at 14 lanes
and 80 at 21 lanes, and the first global route by 14 and 9 edges, from a
change of the repair alone.

Reach by kind
-------------

``make check-spares`` now measures reach by kind: from every point of the
rows (a micron apart, 30,659 points) to the outline of the nearest tied
spare of each kind that a cluster holds, each within 15 um. The clock gate,
in every fourth cluster, is measured against its own grid: its reach is the
furthest that a point of the rows lies from the clock-gate cluster points
(74.3 um), plus the 1.5 um that the other kinds keep for legalization, 75.8
um. The check prints every cluster's spread, and the spare step prints it
too. On the final layouts of the two builds above (``f2df98a`` and the
check of this commit):

.. list-table::
   :header-rows: 1

   * - Kind
     - ``ccalf``, furthest point
     - ``ccalf-l21``, furthest point
   * - ``INV`` / ``BUF`` / ``BUFx4`` and stronger
     - 13.1 / 13.1 / 13.2 um
     - 13.0 / 12.9 / 13.3 um
   * - ``NAND2`` / ``NOR2``
     - 13.2 / 13.7 um
     - 13.2 / 13.7 um
   * - ``AOI22`` / ``AO22`` / ``OAI22``
     - 13.5 / 13.3 / 13.5 um
     - 13.7 / 13.5 / 13.5 um
   * - ``XOR2`` or ``XNOR2`` / scan flop
     - 13.5 / 13.6 um
     - 13.5 / 13.6 um
   * - ``ICGx1`` (limit 75.8 um)
     - 73.5 um
     - 73.5 um
   * - Furthest spare cell from its cluster point, after the spare step
     - 2.24 um (``c070``, 4.32 x 1.08 um)
     - 2.16 um
   * - The same on the final layout
     - 2.24 um (``c070``)
     - 4.08 um (``c036``, 6.26 x 1.62 um; 1.88 um after the spare step)

The spares are placed, not fixed, so the later legalizations of the tree,
route and ECO stages may move them: at 21 lanes they moved four clusters'
cells beyond the 2.16 um of the spare step, ``c036`` to 4.08 um. The reach
by kind holds with that.

``make check-spares-faults`` plants each fault in memory in cluster ``c037``
and sees the check fail, in both grades: an untied ``NAND2`` input (2 items),
the flop's ``SI`` on ``scan_in[0]`` (4 items, now with the flop's reach),
both ``NAND2`` removed (2 items: full clusters and the reach of ``NAND2``,
39 and 40 points beyond 15 um), and, new, the cluster's one ``AO22`` moved
20 um east of the rest (1 item: the reach of ``AO22``, 41 and 42 points
beyond 15 um, the furthest 16.9 and 17.0 um). Release 1.4's check, which
measured to a full cluster's bounding box, was not run on that fault; by its
rule the moved cell only widens the box.

The clock gates are one cluster in four by index, so in the band they fall
in the same four columns of every row, and the clock-gate reach of 75.8 um
follows from that grid, not from the 15 um of the other kinds.

The 21-lane overflow
--------------------

The route stage's first global route of the 21-lane grade counts 25 edges
over the adjusted capacity with the move alone and 16 with the port nets kept
(24 in release 1.3.1, 31 in release 1.4), so the bar of 28 edges is met
again. As the plan asked, one tree-stage database was also routed globally
with and without its spares: ``make LANES=21 congestion-spares`` takes the
release 1.4.1 tree-stage database, routes it as the route stage does
(``flow/congestion_spares.tcl``) in three forms, and compares them
(``scripts/congestion_compare.py``):

.. list-table::
   :header-rows: 1

   * - Form of the same database
     - First global route, edges over the adjusted capacity
     - First routes, edges over capacity
   * - as built, with 1,525 spares and 200 tie cells
     - 16
     - 4,391
   * - tie cells and their 200 nets removed
     - 37
     - 4,203
   * - every spare removed
     - 26
     - 4,178
   * - release 1.3.1's tree-stage database (``8564886``, no spare), by the
       same script
     - 24
     - 4,731

The spares' cells and tie nets add 213 of the first routes' 4,391 edges over
capacity, spread over the die. None of the 16 edges left after the router's
extra passes carries a tie net, and removing the tie nets or all the spares
from the same database gives more edges over the adjusted capacity (37 and
26), not fewer. The edges that each removal adds or takes away lie over
LB1 and LB2 (x 50 to 111 um, y 150 to 176 um) and at the ST2 channel
(x 215 to 231 um): the same horizontal edges with 4 to 7 tracks over the
SRAMs that release 1.4 named, which tip over or not with any change of the
net set. The count is not carried by the clusters or their tie nets; it
moves by up to 21 edges with changes that leave the congestion map as it is.
Release 1.4's 31 edges and release 1.4.1's 16 differ by where the repair
buffers fell, which the move decided. No attempt beyond the move was needed.

The 14-lane first global route, an older miss, counts 108 edges (107 in
release 1.4, 108 in release 1.3.1; 94 with the move alone, before the port
nets were kept).
