Release runs of release 1.4
===========================

Both grades were run with ``make signoff RELEASE=1 SIGNOFF_JOBS=14`` and
``make LANES=21 signoff RELEASE=1 SIGNOFF_JOBS=14``, one after the other, at
the release commit ``0b8d406`` in a fresh clone whose build folder started
empty. Each command builds its grade from the RTL through synthesis, layout
and the views with 8 threads, runs the whole sign-off with ``--release``
with 14 jobs, then the project's checks, then the rehearsal: the patched
copy, its synthesis, ``eco-metal`` and the rehearsal's whole sign-off with
``--release``.

Both builds gave the digests of the layouts on which the figures were
recorded (``doc/integration.rst``), and the views that they wrote equal the
committed ones (the sign-off's ``rebuilt`` check, 8 of 8 files per grade):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, 14 lanes
     - SHA-256, 21 lanes
   * - ``ccalf.v`` (synthesized)
     - ``a5ff68af5f5615790fd1089b250cded22485df874d607d95d6f745c1c80d87fe``
     - ``26ad94b6bbe5b55656af18ca43180b844a2e6c1bf47733848e8aa870d64be777``
   * - ``handoff/ccalf.v`` (final netlist)
     - ``ef0dec6d0a7cd86779929d46f0bb2e0075c4f325133cad2207f53018e9b58787``
     - ``c01f4345a5a80c02282023fabc6f69e02abde906919e0a222430df0fada6208a``
   * - ``final.def``
     - ``a96610fd6a831b9bb74569a0881a2249bf15caff6af3a6921cd8938d74357836``
     - ``e0aa17dfdb2a9e871a8a9ffc8e8a3b3b594e617bc1269f2a1cc2ce168a300aec``

``ccalf`` (14 lanes)
--------------------

``make signoff RELEASE=1 SIGNOFF_JOBS=14`` ended with status 0 after 74
minutes. The grade's sign-off (excerpt; the other checks passed without
notes)::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      8 of 8 items passed, 4 s
    PASS  bench        15 of 15 items passed, 92 s
    PASS  slack        42 of 42 items passed, 274 s
            note: paths that touch fakeram7_256x256 are estimates: the timing views are typical only
    PASS  rtl          7 of 7 items passed, 889 s
    PASS  drc          3 of 3 items passed, 1336 s
            note: the deck ran on 116 of the die's 580 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1361 s
    PASS  gatesim      22 of 22 items passed, 1611 s
    PASS  power        4 of 4 items passed, 2158 s
    PASS  ir           2 of 2 items passed, 2310 s
    figures: bench_lanes=14 bench_cycles_per_position=2.9999 bench_decision_cycles=23108 bench_slice_cycles=3.667e+05
             synth_cells=66895 die_area_um2=53467 core_area_um2=51449 cell_area_um2=12853 wire_length_um=9.5911e+05
             power_mw=84.939 period_ns=0.889 setup_slack_ns=0.044204 hold_slack_ns=0.005436 timed_endpoints=91624
             exceptions=9 excepted_endpoints=132 max_delays_ns=0.889 lane_cycles=41.999 decision_share=0.063017
    SIGNOFF PASS ccalf: 30 passed; not applicable: frozen, antenna, levels, faults

The project's checks then passed::

    check: pass  SLVT cells 5885 of 77078 (7.6%), at most 25%, 1725 spare cells apart
    check: pass  chains cover all 17461 scan flops, and none of the 100 spare flops
    scan: PASS, every chain shifts its pattern to scan_out
    reset_x: PASS, both run, every register at its reset value and every control output known after reset
    ahb_reset: PASS, every AHB register at its default after hresetn alone in mid-traffic
    enable-flops: PASS
    check_views: 78 passed, 0 failed
    spares: pass  100 of 100 clusters full
    spares: pass  30659 points of the rows, 0 further than 15 um from a full cluster, the furthest 12.3 um at (2.2, 2.2)
    check-spares-faults: the untied fault fails 3 items
    check-spares-faults: the chain fault fails 4 items
    check-spares-faults: the distance fault fails 2 items
    constraints: 100 spare flop clock pins unclocked, each tied low
    209 gates, worst enable slack 74.2 ps, 0 under 0 ps, 0 under 25 ps, 25 spare gates apart with their pins tied

The rehearsal took the same three spares as in ``runs/rehearsal-1.4.rst``,
changed the same 11 nets, and its whole sign-off passed::

    PASS  frozen       13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        10 of 10 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS ccalf-rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: ccalf SIGNOFF PASS ccalf: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: ccalf rehearsal SIGNOFF PASS ccalf-rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The rehearsal's frozen figures: cells added, removed, moved and resized
0, nets rerouted 11; base layers, pins, outline, ports, clock tree and the
wires and vias of M6 to M9 and V5 to V8 unchanged (``frozen`` 13 of 13, 0
changes each). The 11 nets changed on M1 to M5 and V1 to V4 only. Its timing,
in both modes: setup +44.2 ps at SS and +203.2 ps at FF, hold +5.4 ps at FF
and +22.6 ps at SS, as the grade's own.

``ccalf-l21`` (21 lanes)
------------------------

``make LANES=21 signoff RELEASE=1 SIGNOFF_JOBS=14`` ended with status 0
after 53 minutes. The grade's sign-off (excerpt)::

    PASS  lock         2 of 2 items passed, 2 s
    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  bench        16 of 16 items passed, 96 s
    PASS  slack        42 of 42 items passed, 289 s
    PASS  rtl          7 of 7 items passed, 742 s
    PASS  power        4 of 4 items passed, 1124 s
    PASS  ir           2 of 2 items passed, 1322 s
    PASS  drc          3 of 3 items passed, 1329 s
            note: the deck ran on 116 of the die's 580 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1358 s
    PASS  gatesim      24 of 24 items passed, 1420 s
    figures: bench_lanes=21 bench_cycles_per_position=2 bench_decision_cycles=22134 bench_slice_cycles=2.4479e+05
             synth_cells=69383 die_area_um2=53467 core_area_um2=51449 cell_area_um2=13281 wire_length_um=9.4847e+05
             power_mw=89.22 period_ns=0.889 setup_slack_ns=0.037543 hold_slack_ns=0.006355 timed_endpoints=94509
             exceptions=9 excepted_endpoints=132 max_delays_ns=0.889 lane_cycles=42 decision_share=0.090421
    SIGNOFF PASS ccalf-l21: 30 passed; not applicable: frozen, antenna, levels, faults

The project's checks::

    check: pass  SLVT cells 6914 of 79152 (8.7%), at most 25%, 1725 spare cells apart
    check: pass  chains cover all 18038 scan flops, and none of the 100 spare flops
    scan: PASS, every chain shifts its pattern to scan_out
    reset_x: PASS, both run, every register at its reset value and every control output known after reset
    ahb_reset: PASS, every AHB register at its default after hresetn alone in mid-traffic
    enable-flops: PASS
    check_views: 83 passed, 0 failed
    spares: pass  100 of 100 clusters full
    spares: pass  30659 points of the rows, 0 further than 15 um from a full cluster, the furthest 12.3 um at (2.2, 2.2)
    check-spares-faults: the untied fault fails 3 items
    check-spares-faults: the chain fault fails 4 items
    check-spares-faults: the distance fault fails 2 items
    constraints: 100 spare flop clock pins unclocked, each tied low
    209 gates, worst enable slack 60.6 ps, 0 under 0 ps, 0 under 25 ps, 25 spare gates apart with their pins tied

The rehearsal took ``spare_c023_ao0``, ``spare_c024_ao0`` and
``spare_c007_ao0`` (12.10, 14.96 and 21.55 um from the register), changed
the same 11 nets, and its whole sign-off passed::

    SIGNOFF PASS ccalf-l21-rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: ccalf-l21 SIGNOFF PASS ccalf-l21: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: ccalf-l21 rehearsal SIGNOFF PASS ccalf-l21-rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The rehearsals of both grades
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ccalf-rehearsal``
     - ``ccalf-l21-rehearsal``
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted, layers changed
     - 11, on M1 to M5 and V1 to V4
     - 11, on M1 to M5 and V1 to V4
   * - ``frozen``: base layers, pins, outline, ports, clock tree, M6 to M9,
       V5 to V8
     - 13 of 13, 0 changes each
     - 13 of 13, 0 changes each
   * - Setup, SS / FF (both modes' worst)
     - +44.2 / +203.2 ps
     - +38.2 / +199.3 ps
   * - Hold, FF / SS
     - +5.4 / +22.6 ps
     - +6.4 / +19.9 ps
   * - Resynthesized cells (``equiv`` against them passes)
     - 66,587
     - 69,458
   * - Mutants, general
     - 30 of 30
     - 30 of 30
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks

The layers that changed are those that ``scripts/check_eco_def.py`` lists
for the 11 nets; the sign-off's ``frozen`` check found the wires and vias
from M6 up unchanged. The 21-lane rehearsal's worst setup at SS reads 0.7 ps
more than the grade's own (+38.2 against +37.5 ps); the two worst paths were
not compared.

Not run at this release: ``make equivalence-final`` (the sign-off's
``equiv`` and ``rtl`` checks passed on both grades and both rehearsals), DRC
at further seeds, and the proof that the rehearsal's netlist without the
change differs from its RTL on the filter-3 form.
