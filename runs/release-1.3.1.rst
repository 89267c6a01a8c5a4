Release runs of release 1.3.1
=============================

Both grades were run with ``make signoff RELEASE=1`` and ``make LANES=21
signoff RELEASE=1``, one after the other, at commit ``8564886`` in a fresh
clone whose build folder started empty. Each command builds its grade from
the RTL through synthesis, layout and the views, runs the whole sign-off with
``--release`` (the release bars, nothing open, the figures compared with
``runs/signoff.csv``), and then the project's checks (``check-final``,
``scan-sim``, ``reset-x``, ``ahb-reset``, ``enable-flops``,
``check-views``). Both ran with 8 threads.

Both builds gave release 1.3's digests, and the views that they wrote equal
the ones committed under ``handoff/`` (the sign-off's ``rebuilt`` check, 7
of 7 files per grade):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, 14 lanes
     - SHA-256, 21 lanes
   * - ``ccalf.v`` (synthesized netlist)
     - ``a5ff68af5f5615790fd1089b250cded22485df874d607d95d6f745c1c80d87fe``
     - ``26ad94b6bbe5b55656af18ca43180b844a2e6c1bf47733848e8aa870d64be777``
   * - ``handoff/ccalf.v`` (final netlist)
     - ``ab076a136d7d6de605faa20c465c67448f50494efd92107f35fbd02150ba3970``
     - ``d81273308b46f84c9aa1f01da74c8f47685b134b19732337f8af59e528a4b0e3``
   * - ``final.def``
     - ``cd2a68182e2a5895c6386adbd9d9dec1b89517503094d329aa222ca11e7ba96c``
     - ``278ccc4db71086e4ff96a4b248a71586fbc166a69aad4e54ad5a14ffb0f7f3ce``

``ccalf`` (14 lanes)
--------------------

``make signoff RELEASE=1`` ended with status 0 after 42.7 minutes. The
sign-off (excerpt; the other checks passed without notes)::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  bench        15 of 15 items passed, 96 s
            note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        42 of 42 items passed, 271 s
            note: paths that touch fakeram7_256x256 are estimates: the timing views are typical only
    PASS  rtl          7 of 7 items passed, 687 s
            note: compared only with scan_en = 0
    PASS  power        4 of 4 items passed, 1576 s
    PASS  gatesim      22 of 22 items passed, 1962 s
    PASS  drc          3 of 3 items passed, 2165 s
            note: the deck ran on 116 of the die's 580 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2211 s
            note: all: set aside by rule, without proof, and redrawn: 7. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_lanes=14 bench_cycles_per_position=2.9999 bench_decision_cycles=23108 bench_slice_cycles=3.667e+05
             synth_cells=66895 die_area_um2=53467 core_area_um2=51449 cell_area_um2=12625 wire_length_um=9.5749e+05
             power_mw=84.973 period_ns=0.889 setup_slack_ns=0.043626 hold_slack_ns=0.005667 timed_endpoints=91624
             exceptions=9 excepted_endpoints=132 max_delays_ns=0.889 lane_cycles=41.999 decision_share=0.063017
    SIGNOFF PASS ccalf: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal release 1.3's recorded ones, so nothing was recorded
again. The project's checks then passed::

    check: pass  utilization 57.4% within 52% to 66%, against 54% at the floorplan
    check: pass  SLVT cells 6066 of 76638 (7.9%), at most 25%
    check: pass  chains of 727 to 728 flops, within one
    scan: PASS, every chain shifts its pattern to scan_out
    reset_x: PASS, both run, every register at its reset value and every control output known after reset
    reset_x: PASS, core run, every register with a reset value at it
    reset_x: PASS, ahb run, every register with a reset value at it
    ahb_reset: PASS, every AHB register at its default after hresetn alone in mid-traffic
    enable-flops: PASS
    check_views: pass  func ss: 48 of 48 scan ports compared in setup and hold (scan_in 24 of 24, scan_out 24 of 24), against hclk: scan_in[0], scan_in[1]
    check_views: pass  shift ss: 49 of 49 scan ports compared in setup and hold (scan_en 1 of 1, scan_in 24 of 24, scan_out 24 of 24), against hclk: scan_in[0], scan_in[1]
    check_views: 78 passed, 0 failed

``ccalf-l21`` (21 lanes)
------------------------

``make LANES=21 signoff RELEASE=1`` ended with status 0 after 39.7 minutes.
The sign-off (excerpt)::

    PASS  lock         2 of 2 items passed, 2 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  bench        16 of 16 items passed, 126 s
    PASS  slack        42 of 42 items passed, 246 s
    PASS  rtl          7 of 7 items passed, 553 s
    PASS  clocks       16 of 16 items passed, 1055 s
    PASS  power        4 of 4 items passed, 1553 s
    PASS  gatesim      24 of 24 items passed, 1810 s
    PASS  ir           2 of 2 items passed, 1871 s
    PASS  drc          3 of 3 items passed, 1979 s
            note: the deck ran on 116 of the die's 580 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2027 s
            note: all: set aside by rule, without proof, and redrawn: 7. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_lanes=21 bench_cycles_per_position=2 bench_decision_cycles=22134 bench_slice_cycles=2.4479e+05
             synth_cells=69383 die_area_um2=53467 core_area_um2=51449 cell_area_um2=13103 wire_length_um=9.4799e+05
             power_mw=89.266 period_ns=0.889 setup_slack_ns=0.038793 hold_slack_ns=0.007426 timed_endpoints=94509
             exceptions=9 excepted_endpoints=132 max_delays_ns=0.889 lane_cycles=42 decision_share=0.090421
    SIGNOFF PASS ccalf-l21: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures also equal release 1.3's recorded ones. The view flow raised the
two setup tables of ``res_ready`` in each of the four views, as at
``6a3bac7``. The project's checks::

    check: pass  utilization 58.3% within 52% to 66%, against 54% at the floorplan
    check: pass  SLVT cells 5162 of 79118 (6.5%), at most 25%
    check: pass  chains of 751 to 752 flops, within one
    scan: PASS, every chain shifts its pattern to scan_out
    reset_x: PASS, both run, every register at its reset value and every control output known after reset
    ahb_reset: PASS, every AHB register at its default after hresetn alone in mid-traffic
    enable-flops: PASS
    check_views: pass  shift ss: 49 of 49 scan ports compared in setup and hold (scan_en 1 of 1, scan_in 24 of 24, scan_out 24 of 24), against hclk: scan_in[0], scan_in[1]
    check_views: 83 passed, 0 failed

Not run at this release: ``make equivalence-final`` (the netlists are
release 1.3's, proven equivalent there), DRC at further seeds, and a
recording sign-off, since no figure moved.

The mutant check of both release runs, from their ``report.json``::

    ccalf      all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
    ccalf      control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    ccalf-l21  all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    ccalf-l21  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
