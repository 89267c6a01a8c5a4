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
   * - ``signoff-first-pass``
     - ``8170c1e``
     - GDS, whole sign-off (FAIL)
     - +40.7
     - 0
     - -101.5 (shift, SS)
     - 0 short of tracks
     - 1,337 (M7.W.2)
     - 14,330
   * - ``backend-first-pass``
     - ``8170c1e``
     - GDS, sign-off stopped before its verdict
     - +35.5
     - 0
     - +4.0
     - 0 short of tracks
     - 1 router marker (M9)
     - 14,469
   * - ``signoff-freeze``
     - ``656cc82``
     - GDS, whole sign-off (FAIL on drc only)
     - +29.7
     - 0
     - +7.7
     - 0 short of tracks
     - 5,267 (M5.W.3)
     - 14,484
