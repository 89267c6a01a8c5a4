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
