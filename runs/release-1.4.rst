Release runs of release 1.4
===========================

The 14-lane grade was run with ``make signoff RELEASE=1 SIGNOFF_JOBS=14``
at the release commit ``0b8d406`` in a fresh clone whose build folder
started empty, and the 21-lane grade with ``make LANES=21 signoff RELEASE=1
SIGNOFF_JOBS=14`` after it in the same clone. Each command builds its grade from the RTL through synthesis, layout
and the views with 8 threads, runs the whole sign-off with ``--release``
with 14 jobs, then the project's checks, then the rehearsal: the patched
copy, its synthesis, ``eco-metal`` and the rehearsal's whole sign-off with
``--release``.

The 14-lane build gave the digests of the layout on which the figures were
recorded (``doc/integration.rst``), and the views that it wrote equal the
committed ones (the sign-off's ``rebuilt`` check, 8 of 8 files):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, 14 lanes
   * - ``ccalf.v`` (synthesized)
     - ``a5ff68af5f5615790fd1089b250cded22485df874d607d95d6f745c1c80d87fe``
   * - ``handoff/ccalf.v`` (final netlist)
     - ``ef0dec6d0a7cd86779929d46f0bb2e0075c4f325133cad2207f53018e9b58787``
   * - ``final.def``
     - ``a96610fd6a831b9bb74569a0881a2249bf15caff6af3a6921cd8938d74357836``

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

Not run at this release: ``make equivalence-final`` (the sign-off's
``equiv`` and ``rtl`` checks passed on the 14-lane grade and its rehearsal), DRC
at further seeds, and the proof that the rehearsal's netlist without the
change differs from its RTL on the filter-3 form.
