Rehearsal of the metal-only ECO, release 1.4.1
==============================================

The rehearsal change of ``eco/rehearsal/`` is release 1.4's: from the second
pass on, the Cr decision no longer offers filter 3, with three spare AO22
cells in front of ``u_decide.u_select.candidate[2]``'s D pin
(``runs/rehearsal-1.4.rst``). Release 1.4.1 changes the layouts from the
clock-tree stage on, so a net that the change touches could now be routed
above M5, which the stage refuses. Its select-and-connect step was therefore
run on each new layout as soon as it was routed.

The stage on the new layouts
----------------------------

``make eco-metal`` and ``make LANES=21 eco-metal`` on the layouts of
``f2df98a`` (the final DEFs ``82a9edb3`` and ``79f0c80c``), 8 threads. Both
ran through every step; no touched net has wires above M5, and the change
was kept as it is:

.. list-table::
   :header-rows: 1

   * - Spare
     - 14 lanes, distance to the register
     - 21 lanes, distance to the register
   * - ``first_pass``
     - ``spare_c004_ao0``, 13.28 um
     - ``spare_c023_ao0``, 9.23 um
   * - ``keep``
     - ``spare_c005_ao0``, 14.47 um
     - ``spare_c024_ao0``, 13.77 um
   * - ``offer``
     - ``spare_c020_ao0``, 23.27 um
     - ``spare_c007_ao0``, 23.06 um

The clusters are release 1.4's; the distances changed by up to 2.9 um, since
the spares now stand on other sites. Eleven nets changed in each grade, and
the release comparison passed in both::

    ccalf:     check-eco-def: 11 nets changed, 0 of them above M5
               check-eco-def: PASS, no cell, pin or supply wire changed, and nothing above M5
               gds-vias: 320 vias of 11 changed nets, 0 missing in build/ccalf/eco-metal/eco.gds
    ccalf-l21: check-eco-def: 11 nets changed, 0 of them above M5
               check-eco-def: PASS, no cell, pin or supply wire changed, and nothing above M5
               gds-vias: 332 vias of 11 changed nets, 0 missing in build/ccalf-l21/eco-metal/eco.gds

Each step took as in release 1.4 (select and connect 1 s, route 7 s,
splice 7 s, database rule check and timing 14 and 15 s, stream 11 s, vias
7 and 8 s, release comparison 25 and 26 s).

Figures of the rehearsal
------------------------

``make record-rehearsal`` wrote the rehearsal's figures into
``runs/signoff.csv`` for each grade, from the checks lock, design, bench,
size, placement, routing, power, slack, constrained, exceptions, frozen and
goals, run in ``/work/main``'s build folder on the layouts of ``f2df98a``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ccalf-rehearsal``
     - ``ccalf-l21-rehearsal``
   * - Checks
     - 12 of 12 pass, 4 jobs
     - 12 of 12 pass, 3 jobs
   * - ``frozen``
     - 13 of 13 items: base layers, pins, outline, ports, clock tree, M6 to
       M9 and V5 to V8 unchanged
     - 13 of 13 items, the same
   * - Goals: cells added, removed, moved
     - 0, 0, 0
     - 0, 0, 0
   * - Setup at SS, hold at FF
     - +38.7 ps, +7.1 ps (the grade: +39.7 ps, +7.1 ps)
     - +39.2 ps, +6.3 ps (the grade: +39.4 ps, +6.3 ps)
   * - Decision cycles of the workload
     - 26,170 (the grade: 23,108)
     - 25,196 (the grade: 22,134)

The control proof
-----------------

The control is the released synthesized netlist without the change, proved
against the rehearsal's RTL with the project's job (``make rehearsal-equiv
REHEARSAL_ECO= REHEARSAL_EQUIV_NAME=control``, 4 threads), on the form in
use (filter 3 through ``candidate[2]``). At 14 lanes it ended undecided::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1285 s;
    no-proof no relation between the registers was found

An undecided proof is not a failure, so the control stays open. Two scratch
tries, not kept, did not decide it either: the job with registers paired
one to one stopped at once (exit 2), since the reference's registers carry
no names to pair; and the decision unit alone (``ccalf_decide`` of the
released RTL, synthesized, against that of the rehearsal RTL, mode replace,
600 s) ended undecided, with the tool naming one differing point, the data
pin of one register, as the only candidate difference. The 21-lane control
was not run. The rehearsal's bench cases do see the change (the
``workload`` case, 8 of its 1,471 words), and the positive proof passes in
the release runs' ``equiv`` and ``rtl`` checks.

DRC of the changed nets
-----------------------

The sign-off's DRC draws 116 of the die's 580 windows, weighted to those
with more wires. ``scripts/drc_windows.py --def eco.def --nets
changed_nets.txt`` locates the windows that the wires of the changed nets
cross (9 at 14 lanes, 12 at 21) and those that the rehearsal's DRC runs drew,
and fails while any is not drawn. The runs were ``signoff run
signoff/GRADE-rehearsal.toml --only drc`` at the sign-off's own draw
(``s0``) and at further seeds, 2 jobs each, on the ECO GDS of the layouts of
``f2df98a``; every run passed, with no marker beyond the stock rules.

.. list-table::
   :header-rows: 1

   * - Run (ECO GDS)
     - Verdict
     - Markers in stock rules (not judged)
     - Windows of the changed nets drawn
   * - ``ccalf-rehearsal``, sign-off's draw (``s0``)
     - pass
     - 44,777
     - (8, 3), (9, 3), (10, 1)
   * - ``ccalf-rehearsal``, seed 1
     - pass
     - 46,659
     - (7, 1), (8, 2), (8, 3)
   * - ``ccalf-rehearsal``, seed 2
     - pass
     - 46,275
     - (7, 1), (8, 1), (8, 2), (9, 2)
   * - ``ccalf-l21-rehearsal``, seed 1
     - pass
     - 44,549
     - (13, 1), (13, 3), (14, 2), (14, 3)
   * - ``ccalf-l21-rehearsal``, sign-off's draw, in the release run
       (``runs/release-1.4.1.rst``)
     - pass
     - 44,751
     - (14, 1), (17, 2)

Windows are named (column, row) on the 29 x 20 grid of 9.7 x 9.5 um from the
die's south-west corner. At 14 lanes, 7 of the 9 windows that the changed
nets cross were drawn in three runs; (7, 2) and (9, 1) were not. At 21
lanes, 6 of 12 were drawn in two runs; (13, 2), (15, 2), (15, 3), (16, 2),
(16, 3) and (17, 3) were not. Each run took 15 to 45
minutes beside the other runs, so the draws were not carried on to cover
every window: this item stays open. The same seed draws the same windows on
the release GDS and on the ECO GDS (the markers counts of the sign-off's
draw and of seed 1 equal those of the grade's own runs), so a window is
drawn by a seed's place, not by the change.
