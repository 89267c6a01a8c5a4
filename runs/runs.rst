Runs
====

One row per run that decided something. Slack is setup at SS 0.63 V 100 C
with 5% derates and 27 ps uncertainty, with ideal clocks before the tree and
at the stage that the run reached after it: "(flow)" marks the flow's own
extraction of the routed layout, and a whole sign-off gives its own figures.
Overflow counts gcell edges over the capacity that the layer adjustments
leave. Area is the standard-cell area without the SRAMs.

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
   * - ``closure-b``
     - before ``de1d9f4``, frozen netlist
     - global route (``closure-placement-routing.rst``)
     - +37.3
     - 0
     - +6.5 (flow)
     - 91 edges over the adjusted capacity
     - 0 router markers
     - 13,791
   * - ``closure-c``
     - before ``de1d9f4``, frozen netlist
     - GDS, drc alone (``closure-grid-stacks.rst``)
     - +50.7 (flow)
     - 0
     - +3.6 (flow)
     - 87 edges
     - PASS (no class beyond a stock block's)
     - 13,648
   * - ``closure-d``
     - before ``de1d9f4``, frozen netlist
     - global route, density 0.55
     - +34.0
     - 0
     - not read
     - 59 edges
     - not run
     - 13,684
   * - ``closure-f``
     - before ``de1d9f4``, frozen netlist
     - global route, density 0.45
     - +39.9
     - 0
     - not read
     - 16 edges
     - not run
     - 13,735
   * - ``closure-g``
     - before ``de1d9f4``, frozen netlist
     - routed and extracted (``closure-hold-clocks.rst``)
     - +37.4 (flow)
     - 0
     - +7.1 (flow)
     - 106 edges
     - 0 router markers
     - 13,382
   * - ``closure-h``
     - ``de1d9f4`` flow, frozen netlist
     - routed and extracted
     - +45.1 (flow)
     - 0
     - +7.0 (flow)
     - 20 edges
     - 0 router markers
     - 13,420
   * - ``closure-signoff``
     - ``4a7bb7d`` (first run), ``1bc6f1b`` (second)
     - GDS, whole sign-off twice (``closure-signoff.rst``)
     - +61.2
     - 0
     - +4.3
     - 61 edges
     - 0 beyond the stock rules
     - 13,186
   * - ``drc-seeds`` (release 1.0)
     - ``4a7bb7d`` layout, seeds 1 to 4 (``drc-seeds.rst``)
     - DRC only, 331 of 580 windows with the sign-off's own draw
     - 
     - 
     - 
     - 
     - 0 beyond the stock rules
     - 13,186
   * - ``release-1.1-ccalf``
     - ``49ddf05``
     - whole sign-off with ``--release`` of release 1.0's layout
       (``release-1.1.rst``)
     - +61.2
     - 0
     - +4.3
     - 61 edges
     - 0 beyond the stock rules
     - 13,186
   * - ``l21-layout-1``
     - ``ec6a39d``, 21 lanes
     - routed and extracted (``grade-l21-closure.rst``)
     - +63.7 (flow)
     - 0
     - +5.0 (flow)
     - 18 edges
     - 0 router markers
     - 14,046
   * - ``l21-layout-2``
     - ``2a32256``, 21 lanes, release 1.0's pins
     - routed and extracted
     - +26.5 (flow)
     - 0
     - +2.0 (flow, 4 ECO buffers)
     - 104 edges
     - 0 router markers
     - 13,933
   * - ``l21-density-0.40``
     - ``7c73640`` with a density of 0.40
     - routed and extracted
     - +40.3 (flow)
     - 0
     - +5.0 (flow)
     - 76 edges
     - 0 router markers
     - 13,995
   * - ``l21-layout-3``
     - ``567ac03``, density 0.42, ``hclk`` chain shortened by the ECO
     - routed and extracted
     - +37.2 (flow)
     - 0
     - +6.6 (flow)
     - 28 edges
     - 0 router markers
     - 13,977
   * - ``grade-l21-signoff``
     - ``f71e090`` (layout of ``567ac03``)
     - GDS, whole sign-off with ``--record`` (``grade-l21-signoff.rst``)
     - +34.1
     - 0
     - +7.2
     - 28 edges
     - 0 beyond the stock rules
     - 13,835
   * - ``drc-seeds`` (21 lanes)
     - layout of ``567ac03``, seeds 1 to 4 (``drc-seeds.rst``)
     - DRC only, 339 of 580 windows with the sign-off's own draw
     - 
     - 
     - 
     - 
     - 0 beyond the stock rules
     - 13,835
   * - ``fresh-clone``
     - ``fc79873``, both grades
     - GDS from an empty build folder; DEF and netlist equal to the signed
       layouts byte for byte (``release-1.1.rst``)
     - 
     - 
     - 
     - 61 and 28 edges
     - 
     - 13,186 and 13,835
   * - ``release-1.1-l21``
     - ``809c0c5``
     - whole sign-off with ``--release`` of the 21-lane layout
       (``release-1.1.rst``)
     - +34.1
     - 0
     - +7.2
     - 28 edges
     - 0 beyond the stock rules
     - 13,835
   * - ``recovery-t4``
     - ``2026f3e`` and a lead of 30 ps on the sample entries and stage A
       (``grade-l21-recovery.rst``)
     - global route with repair
     - +22.8 (global routes)
     - 
     - 3,906 hold buffers
     - 28 edges
     - 
     - 
   * - ``recovery-t2``
     - ``2026f3e`` with a leaf slew aim of 45 ps
     - global route with repair
     - +32.4 (global routes)
     - 
     - 3,700 hold buffers
     - 21 edges
     - 
     - 
   * - ``recovery-t8``
     - t2 with a lead of 18 ps on stage A and delay cells for hold
     - global route with repair
     - +26.2 (global routes)
     - 
     - 2,974 hold buffers
     - 22 edges
     - 
     - 
   * - ``recovery-c2``
     - leaf aim 48 ps, delay cells, scan leaves in runs of six
     - GDS
     - +34.0 (flow)
     - 0
     - +5.4 (flow); 2,874 hold buffers
     - 35 edges
     - 
     - 
   * - ``recovery-r1``
     - ``d0579d2``
     - GDS
     - +21.4 (flow), from ``scan_in[0]`` through two delay cells
     - 0
     - +5.2 (flow); 2,895 hold buffers
     - 49 edges
     - 
     - 
   * - ``recovery-w8``
     - ``d0579d2`` with runs of eight leaves
     - GDS, ``signoff --only slack,electrical,clocks``
     - +44.3
     - 0
     - +0.7 (sign-off, inputs of stage A); 2,747 hold buffers
     - 26 edges
     - 
     - 
   * - ``recovery-f1``
     - w8 with a lead of 30 ps on stage A
     - GDS
     - +41.9 (flow)
     - 0
     - +5.0 (flow), -3.5 at FF alone
     - 29 edges
     - 
     - 
   * - ``grade-l21-1.2``
     - ``9d9fb19``, figures at ``d1c3412`` (``grade-l21-recovery.rst``)
     - GDS, whole sign-off with ``--record``
     - +44.3
     - 0
     - +6.3; 2,813 hold buffers
     - 26 edges
     - 0 beyond the stock rules
     - 13,605
   * - ``release-1.2-l21``
     - ``496b3fd``, layout of ``9d9fb19`` built anew (``release-1.2.rst``)
     - GDS, whole sign-off with ``--release``
     - +44.3
     - 0
     - +6.3; 2,813 hold buffers
     - 26 edges
     - 0 beyond the stock rules
     - 13,605
   * - ``gating-t1``
     - ``191a5a7``, first gated RTL, release 1.2 settings (``gating-1.3.rst``)
     - GDS, 14 and 21 lanes
     - +37.6 / +45.6 (flow)
     - 0
     - +6.9 / +7.3 (flow); 3,065 / 3,719 hold buffers
     - 127 / 35 edges
     - 
     - 
   * - ``gating-t2``
     - ``3971e97``, complete gated RTL
     - GDS, 14 and 21 lanes
     - +45.8 / +29.3 (flow)
     - 0
     - +6.2 / +7.9 (flow); 3,394 / 3,582
     - 142 / 24 edges
     - 
     - 
   * - ``gating-t3`` to ``t7``, ``f1``
     - density, leads and lags, padding, tree skew, routing aim (``gating-1.3.rst``)
     - GDS, 14 and 21 lanes
     - see record
     - 0
     - see record
     - 23 to 137 edges
     - 
     - 
   * - ``gating-f2``
     - ``156437c``
     - GDS, 14 and 21 lanes
     - +35.7 / +29.3 (flow)
     - 0
     - +5.7 / +7.9 (flow); 2,957 / 3,582
     - 108 / 24 edges
     - 
     - 
   * - ``record-1.3``
     - ``156437c``, figures at ``864a164``
     - GDS, whole sign-off with ``--record``, both grades
     - +43.6 / +38.8
     - 0
     - +5.7 / +7.4; 2,957 / 3,582 hold buffers
     - 108 / 24 edges
     - 0 beyond the stock rules
     - 12,625 / 13,103
   * - ``release-1.3``
     - ``864a164``, layouts built anew in a clean clone (``release-1.3.rst``)
     - GDS, whole sign-off with ``--release``, both grades
     - +43.6 / +38.8
     - 0
     - +5.7 / +7.4; 2,957 / 3,582 hold buffers
     - 108 / 24 edges
     - 0 beyond the stock rules
     - 12,625 / 13,103
   * - ``views-1.3.1``
     - ``6a3bac7``, release 1.3's layouts (``views-1.3.1.rst``)
     - views of both modes, ``make check-views`` of both grades
     - 78 / 83 view checks pass
     - 
     - 
     - 
     - 
     - 
   * - ``mutants-1.3.1``
     - ``c7b69f9`` (``tests/bench/README.rst``)
     - bench and mutants of both grades
     - 30 of 30 general, 20 of 20 control mutants
     - 
     - 
     - 
     - 
     - 
   * - ``release-1.3.1``
     - ``8564886``, layouts built anew in a clean clone (``release-1.3.1.rst``)
     - GDS and views, ``make signoff RELEASE=1``, both grades
     - +43.6 / +38.8
     - 0
     - +5.7 / +7.4; 2,957 / 3,582 hold buffers
     - 108 / 24 edges
     - 0 beyond the stock rules
     - 12,625 / 13,103
   * - ``spares-1.4``
     - ``36bc7d2`` to ``6b80d65``, both grades from the tree stage on
       (``spares-1.4.rst``)
     - GDS and views, ``make record`` of both grades
     - +44.2 / +37.5
     - 0
     - +5.4 / +6.4; 3,310 / 3,636 hold buffers
     - 107 / 31 edges
     - 0 beyond the stock rules
     - 12,853 / 13,281
   * - ``rehearsal-1.4``
     - ``f12a9c2`` (``rehearsal-1.4.rst``)
     - ``make eco-metal`` and the rehearsal's sign-off, both grades
     - +44.2 / +38.2
     - 0
     - +5.4 / +6.4; no cell added, removed or moved
     - 
     - 0 (router)
     - no cell added, removed or moved
   * - ``release-1.4``
     - ``0b8d406``, layouts built anew in a clean clone (``release-1.4.rst``)
     - GDS and views, ``make signoff RELEASE=1`` with the rehearsal, both
       grades
     - +44.2 / +37.5
     - 0
     - +5.4 / +6.4; 3,310 / 3,636 hold buffers
     - 107 / 31 edges
     - 0 beyond the stock rules
     - 12,853 / 13,281
   * - ``spares-1.4.1``
     - ``564770f``, ``f2df98a`` (``spares-1.4.1.rst``)
     - GDS and views, both grades, spares after the tree builder; the record
       runs ``make record`` at ``f2df98a``
     - +39.7 / +39.4
     - 0
     - +7.1 / +6.3; 3,150 / 3,557 hold buffers
     - 108 / 16 edges
     - 0 beyond the stock rules
     - 12,873 / 13,306
   * - ``rehearsal-1.4.1``
     - ``f2df98a`` (``rehearsal-1.4.1.rst``)
     - ``make eco-metal``, ``make record-rehearsal`` and DRC of the changed
       nets, both grades
     - +38.7 / +39.2
     - 0
     - +7.1 / +6.3; no cell added, removed or moved
     - 
     - 0 (router), 0 beyond the stock rules
     - no cell added, removed or moved
   * - ``release-1.4.1``
     - ``7aa391a`` / ``8463928``, layouts built anew in clean clones
       (``release-1.4.1.rst``)
     - GDS and views, ``make signoff RELEASE=1`` with the rehearsal, both
       grades
     - +39.7 / +39.4
     - 0
     - +7.1 / +6.3; 3,150 / 3,557 hold buffers
     - 108 / 16 edges
     - 0 beyond the stock rules
     - 12,873 / 13,306
   * - ``crossing-1.4.2``, first layouts
     - ``a38e175`` (``crossing-1.4.2.rst``)
     - 14 lanes: GDS and views, quick sign-off (slack, electrical, clocks)
       FAIL; 21 lanes: stopped in the tree stage (scan restitch)
     - +40.4 (flow, routed)
     - 0
     - -0.55 (shift, SS, sign-off); 3,447 hold buffers
     - 128 edges
     - not run
     - not run
   * - ``crossing-1.4.2``, records
     - ``6a9234f`` / ``9f141b2`` (``crossing-1.4.2.rst``)
     - GDS and views, ``make record`` of both grades; the 14-lane record at
       ``6a9234f`` (hold +4.4 ps at FF) led to the ECO stage's second input
       pass, and the grade was recorded again at ``9f141b2``
     - +45.8 / +41.1
     - 0
     - +6.1 / +5.4; 3,136 / 2,722 hold buffers
     - 136 / 21 edges
     - 0 beyond the stock rules
     - 12,900 / 13,302
   * - ``release-1.4.2``
     - ``8577b21``, layouts built anew in clean clones
       (``crossing-1.4.2.rst``)
     - GDS and views, ``make signoff RELEASE=1`` with the rehearsal, both
       grades
     - +45.8 / +41.1
     - 0
     - +6.1 / +5.4; 3,136 / 2,722 hold buffers
     - 136 / 21 edges
     - 0 beyond the stock rules
     - 12,900 / 13,302
