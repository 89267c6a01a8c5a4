Rehearsal of the metal-only ECO, release 1.4
============================================

The ``eco-metal`` stage was run on each grade's release 1.4 layout with the
rehearsal change of ``eco/rehearsal/`` (``eco/rehearsal/README.rst``): from
the second pass on, the Cr decision no longer offers filter 3, which takes
three spare AO22 cells in front of ``u_decide.u_select.candidate[2]``'s D
pin. Nothing of it ships.

First form, refused at 21 lanes
-------------------------------

The first form of the change dropped filter 4 through ``candidate[3]``. On
the 14-lane layout the stage ran through. On the 21-lane layout it stopped
in its first step (``make LANES=21 eco-metal``), because the net into
``candidate[3]/D`` has seven pins and wires up to M7, and a net that the
stage routes again must stay below M6::

    net                                      change           before  after  old wiring
    _022750_                                 lost and gained       7      7  M1+ M2 M2+ M3 M3+ M4 M4+ M5 M5+ M6 M6+ M7
    eco-metal: select and connect failed

Of the four select candidates, only ``candidate[3]`` at 21 lanes has such a
D net; the others are routed on M1 to M4 in both grades. The rehearsal now
drops filter 3 through ``candidate[2]``, whose D net has three pins at 14
lanes and four at 21, and whose sources (``pass[1]``, ``pass[2]``,
``pass[3]`` and ``comp``) are routed on M1 to M4 in both grades. Only the
``workload`` case sees the new form (8 of its 1,471 words), in both grades.
The first form's ``config``, ``enable`` and ``short_slice`` differences are
gone.

The stage
---------

``make eco-metal`` and ``make LANES=21 eco-metal`` at ````f12a9c2````, 4
threads. The stage took the nearest free AO22 of each cluster around the
register:

.. list-table::
   :header-rows: 1

   * - Spare
     - 14 lanes
     - 21 lanes
   * - ``first_pass``
     - ``spare_c004_ao0``, 12.96 um
     - ``spare_c023_ao0``, 12.10 um
   * - ``keep``
     - ``spare_c005_ao0``, 14.80 um
     - ``spare_c024_ao0``, 14.96 um
   * - ``offer``
     - ``spare_c020_ao0``, 23.27 um
     - ``spare_c007_ao0``, 21.55 um

Each cluster holds one AO22, so the three gates come from three clusters;
the distance is from the spare to the register. Eleven nets changed in each
grade: the three new ``eco_*`` nets, the four source nets that gained a pin,
the D net that lost the register and gained ``offer``, and three tie nets
that lost pins. The routing session held the other 83,000 nets as special
wiring and routed the eleven on M2 to M5 in 8 s with no violation. The
release comparison of the 14-lane ECO DEF::

    check-eco-def: COMPONENTS: 227562 in the release, 0 added, 0 removed, 0 changed
    check-eco-def: PINS: 909 in the release, 0 added, 0 removed, 0 changed
    check-eco-def: SPECIALNETS: 2 in the release, 0 added, 0 removed, 0 changed
    check-eco-def: 11 nets changed, 0 of them above M5
    check-eco-def: PASS, no cell, pin or supply wire changed, and nothing above M5

The whole stage took about 80 s a grade (select and connect 1 s, route 8 s,
splice 7 s, database, rule check and timing 17 s, stream 11 s, vias in the
GDS 8 s, release comparison 29 s).

Before the whole sign-off
-------------------------

``signoff run signoff/GRADE-rehearsal.toml --only
lock,design,bench,frozen,equiv`` on both grades passed every item: the bench
on the copy with its new expected streams (15 and 16 runs), ``frozen`` 13 of
13 items, and ``equiv`` against the resynthesized copy. ``make
rehearsal-equiv`` proved the released 14-lane synthesized netlist with the
description applied equivalent to the copy's RTL. Decision cycles of the
workload rose from 23,108 to 26,170 (14 lanes) and from 22,134 to 25,196
(21 lanes), since the Cr decision runs one pass more.

The rehearsal's figures were recorded into ``runs/signoff.csv`` by the
checks of ``make record-rehearsal`` for each grade (lock, design, bench,
size, placement, routing, power, slack, constrained, exceptions, frozen and
goals), run with 3 jobs each in copies of the checkout at ``8b03742``. All 12
passed in both grades, 19 figures each. Setup and hold read as the grades'
own: +44.2 and +5.4 ps at 14 lanes, +38.2 and +6.4 ps at 21 lanes, and the
goals found no cell added, removed or moved. Its whole sign-off runs in ``make signoff`` after the grade's own,
and the release runs hold it (``runs/release-1.4.rst``).
