Release runs of release 1.4.1
=============================

Both grades were run with ``make signoff RELEASE=1 SIGNOFF_JOBS=14`` and
``make LANES=21 signoff RELEASE=1 SIGNOFF_JOBS=14``, one after the other,
each in a fresh clone whose build folder started empty: the 14-lane grade at
``7aa391a``, the 21-lane grade at ``8463928``, which adds only the 21-lane
rehearsal's recorded figures to ``runs/signoff.csv`` (the 14-lane run was
started while that record was still running). Each command builds its grade
from the RTL through synthesis, layout and the views with 8 threads, runs the
whole sign-off with ``--release`` with 14 jobs, then the project's checks,
then the rehearsal: the patched copy, its synthesis, ``eco-metal`` and the
rehearsal's whole sign-off with ``--release``.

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
     - ``61be87bba34eb9ba83bb519d7712bea5121776fb42944ab149359a7627a82167``
     - ``669764c031abeff405aa07301714a73b7339960d4e9f660678dfd990836ecd51``
   * - ``final.def``
     - ``82a9edb37c65d8295be7137734068ea1655c3f9ac680b5cb0073689b9e13e114``
     - ``79f0c80c80a671001052e57b25a143244547d06ac9624f62fae0a2df8bd1159d``

``ccalf`` (14 lanes)
--------------------

``make signoff RELEASE=1 SIGNOFF_JOBS=14`` ended with status 0 after 74
minutes, beside DRC runs of 2 jobs each (``runs/rehearsal-1.4.1.rst``). The
grade's sign-off (excerpt; the other checks passed)::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  bench        15 of 15 items passed, 104 s
    PASS  slack        42 of 42 items passed, 277 s
    PASS  rtl          7 of 7 items passed, 847 s
    PASS  equiv        6 of 6 items passed, 896 s
    PASS  drc          3 of 3 items passed, 1478 s
    PASS  gatesim      22 of 22 items passed, 1510 s
    PASS  mutants      2 of 2 items passed, 1519 s
    PASS  power        4 of 4 items passed, 1617 s
    PASS  ir           2 of 2 items passed, 1773 s
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_lanes=14 bench_cycles_per_position=2.9999 bench_decision_cycles=23108 bench_slice_cycles=3.667e+05
             synth_cells=66895 die_area_um2=53467 core_area_um2=51449 cell_area_um2=12873 wire_length_um=9.5992e+05
             power_mw=85.06 period_ns=0.889 setup_slack_ns=0.039689 hold_slack_ns=0.007098 timed_endpoints=91624
             exceptions=9 excepted_endpoints=132 max_delays_ns=0.889 lane_cycles=41.999 decision_share=0.063017
    SIGNOFF PASS ccalf: 30 passed; not applicable: frozen, antenna, levels, faults

The project's checks then passed::

    check: pass  SLVT cells 4768 of 76757 (6.2%), at most 25%, 1725 spare cells apart
    check: pass  chains cover all 17461 scan flops, and none of the 100 spare flops
    scan: PASS, every chain shifts its pattern to scan_out
    reset_x: PASS, both run, every register at its reset value and every control output known after reset
    ahb_reset: PASS, every AHB register at its default after hresetn alone in mid-traffic
    enable-flops: PASS
    check_views: 78 passed, 0 failed
    spares: pass  reach of NOR2: 30659 points of the rows, 0 further than 15.0 um from a tied spare of the kind, the furthest 13.7 um at (2.2, 2.2)
    spares: pass  reach of ICG: 30659 points of the rows, 0 further than 75.8 um from a tied spare of the kind, the furthest 73.5 um at (233.9, 186.8)
    spares: 0 failed
    check-spares-faults: the untied fault fails 2 items
    check-spares-faults: the chain fault fails 4 items
    check-spares-faults: the distance fault fails 2 items
    check-spares-faults: the far fault fails 1 items
    constraints: 100 spare flop clock pins unclocked, each tied low
    209 gates, worst enable slack 69.3 ps, 0 under 0 ps, 0 under 25 ps, 25 spare gates apart with their pins tied

The rehearsal took the three spares of ``runs/rehearsal-1.4.1.rst``, changed
11 nets, none above M5, and its whole sign-off passed::

    PASS  slack        42 of 42 items passed, 341 s
    PASS  frozen       13 of 13 items passed, 386 s
    PASS  equiv        6 of 6 items passed, 522 s
    PASS  rtl          7 of 7 items passed, 935 s
    PASS  drc          3 of 3 items passed, 1649 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ccalf-rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: ccalf SIGNOFF PASS ccalf: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: ccalf rehearsal SIGNOFF PASS ccalf-rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures: setup +38.7 ps at SS, hold +7.1 ps at FF, 66,587 resynthesized
cells, decision cycles of the workload 26,170, no cell added, removed or
moved, ``frozen`` 13 of 13.

``ccalf-l21`` (21 lanes)
------------------------

``make LANES=21 signoff RELEASE=1 SIGNOFF_JOBS=14`` ended with status 0
after 69 minutes, with CI running beside it for 11 of them. The grade's
sign-off (excerpt)::

    PASS  lock         2 of 2 items passed, 3 s
    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  bench        16 of 16 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 334 s
    PASS  slack        42 of 42 items passed, 385 s
    PASS  rtl          7 of 7 items passed, 774 s
    PASS  drc          3 of 3 items passed, 1495 s
    PASS  gatesim      24 of 24 items passed, 1510 s
    PASS  mutants      2 of 2 items passed, 1535 s
    PASS  power        4 of 4 items passed, 1794 s
    PASS  ir           2 of 2 items passed, 1972 s
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_lanes=21 bench_cycles_per_position=2 bench_decision_cycles=22134 bench_slice_cycles=2.4479e+05
             synth_cells=69383 die_area_um2=53467 core_area_um2=51449 cell_area_um2=13306 wire_length_um=9.4535e+05
             power_mw=89.291 period_ns=0.889 setup_slack_ns=0.039418 hold_slack_ns=0.006308 timed_endpoints=94509
             exceptions=9 excepted_endpoints=132 max_delays_ns=0.889 lane_cycles=42 decision_share=0.090421
    SIGNOFF PASS ccalf-l21: 30 passed; not applicable: frozen, antenna, levels, faults

The project's checks::

    check: pass  SLVT cells 4743 of 79054 (6.0%), at most 25%, 1725 spare cells apart
    check: pass  chains cover all 18038 scan flops, and none of the 100 spare flops
    scan: PASS, every chain shifts its pattern to scan_out
    reset_x: PASS, both run, every register at its reset value and every control output known after reset
    ahb_reset: PASS, every AHB register at its default after hresetn alone in mid-traffic
    enable-flops: PASS
    check_views: 83 passed, 0 failed
    spares: pass  reach of NOR2: 30659 points of the rows, 0 further than 15.0 um from a tied spare of the kind, the furthest 13.7 um at (2.2, 2.2)
    spares: pass  reach of ICG: 30659 points of the rows, 0 further than 75.8 um from a tied spare of the kind, the furthest 73.5 um at (233.9, 186.8)
    spares: 0 failed
    check-spares-faults: the untied fault fails 2 items
    check-spares-faults: the chain fault fails 4 items
    check-spares-faults: the distance fault fails 2 items
    check-spares-faults: the far fault fails 1 items
    constraints: 100 spare flop clock pins unclocked, each tied low
    209 gates, worst enable slack 45.1 ps, 0 under 0 ps, 0 under 25 ps, 25 spare gates apart with their pins tied

The rehearsal took ``spare_c023_ao0``, ``spare_c024_ao0`` and
``spare_c007_ao0``, changed 11 nets, none above M5, and its whole sign-off
passed::

    PASS  slack        42 of 42 items passed, 332 s
    PASS  frozen       13 of 13 items passed, 381 s
    PASS  equiv        6 of 6 items passed, 448 s
    PASS  rtl          7 of 7 items passed, 1378 s
    PASS  drc          3 of 3 items passed, 1440 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ccalf-l21-rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: ccalf-l21 SIGNOFF PASS ccalf-l21: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: ccalf-l21 rehearsal SIGNOFF PASS ccalf-l21-rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its DRC drew the windows (14, 1) and (17, 2) of the changed nets' 12
(``runs/rehearsal-1.4.1.rst``), with 44,751 markers in 16 stock rules and
none beyond them.

Not run at this release: DRC at more seeds than ``runs/drc-seeds.rst`` and
``runs/rehearsal-1.4.1.rst`` list, and the 21-lane control proof.
