Runs
====

One row per run that decided something. Slack is setup at SS 0.63 V 100 C
with 5% derates and 27 ps uncertainty, ideal clocks before the tree. Area is
the standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``trial-synthesis``
     - ``12dc898``
     - synthesis, LANES 14, 21, 28
     - see record
     - see record
     - not run
     - not run
     - not run
     - see record
   * - ``placement-lanes14``
     - ``b0b12a7``
     - global placement
     - +4.4
     - 0
     - not run
     - not run
     - not run
     - 12,192
