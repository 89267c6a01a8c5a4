Views of release 1.3.1
======================

Release 1.3.1 changes no RTL, netlist or layout. It mends the 21-lane
``res_ready`` view, adds timing views of the scan shift mode to both grades,
and adds a bench case for the last surviving mutant. Every run below used the
release 1.3 layouts (DEF digests ``cd2a6818`` and ``278ccc4d``), and the view
checks ran with 6 threads per grade.

The ``res_ready`` view
----------------------

In release 1.3, ``make LANES=21 check-views`` failed one item. At SS the
view gave ``res_ready`` 66.07 ps of setup slack at the two-block top, and the
block's own timing gave 58.11 ps, against a limit of +5 ps. The two reports,
cut to the data path and the check (the clock paths are the same trees):

.. list-table::
   :header-rows: 1

   * - Block, its own netlist and constraints (``sta``)
     - Top, from the 21-lane SS view (``openroad``)
   * - ::

         706.79  input external delay
           2.65  res_ready (in)
          25.81  input8792/Y (BUFx2)
          10.73  _080675_/Y (INVx1)
          53.68  _081030_/Y (AO331x1)
          33.07  _081031_/Y (INVx1)
          37.45  _098372_/CON (FAx1, from CI)
          44.66  _098374_/CON (FAx1, from A)
          20.90  _098374_/SN (FAx1, from CON)
          30.98  _098375_/Y (AND2x2)
          39.36  hold13171/Y (HB2xp67)
        1007.46  arrival at u_result_out.count[1]/D
         220.69  clock latency at the flop
         -27.00  uncertainty
         -17.12  library setup time
          58.11  slack

     - ::

         706.79  input external delay
           2.57  pipe0_res_ready (in)
         709.36  arrival at u_alf0/res_ready
           6.08  clock network delay at u_alf0/clk
         -27.00  uncertainty
         -92.65  library setup time of the view
          66.07  slack

The view's setup arc at zero slews was 93.23 ps, while the path search gives
101.31 ps for the same conditions (data delay from the pin, less the
capturing flop's clock latency, plus its setup time, with the block's OCV).
Sessions on the 21-lane layout, each writing the SS view again with one
change, showed where the 8.08 ps went. They were run from a scratch script
that is not kept.

.. list-table::
   :header-rows: 1

   * - Change before the view is written
     - ``res_ready`` setup arc, rise, zero slews
   * - None
     - 93.23 ps
   * - Timing through ``hold13171`` disabled (the ``count[1]`` path)
     - 93.23 ps, so that path never entered the arc
   * - ``_098376_`` disabled (the ``count[2]`` path, 93.09 ps by path search)
     - 86.54 ps
   * - ``_098376_`` and ``hold13171`` disabled
     - 80.97 ps, the clock gate's enable (80.84 ps by path search)
   * - ``_098376_`` and the gate's enable ``_081032_`` disabled
     - 86.54 ps, the ``count[1]`` path as the writer sees it
   * - OCV taken out
     - 68.42 ps, so the writer keeps the derates

With the arc from ``CON`` to ``SN`` of ``_098374_`` disabled, the path
search reaches ``count[1]`` through the adder's direct arc from ``A`` to
``SN`` (50.80 ps in place of 44.66 + 20.90 ps) with 85.25 ps of slack, which
is a margin of 86.54 ps, the writer's own figure. The view writer therefore
does not follow the kit adder's arc from one output to another (``FAx1``
``SN`` from ``CON``), which the timer and the sign-off do follow. The clock
gate on ``res_ready`` and the hold delay cell play no part. The 14-lane grade
has no input whose worst path takes such an arc.

The view flow now measures, in each view session after the view is written,
every input's setup and hold margin for each clock by the path search, under
the writer's own conditions: no port delays, no uncertainty, no bound on the
reset wire, and each clock alone. ``scripts/view_arcs.py`` compares the
measured margin with each table's value at zero slews and raises a table that
falls short by the difference. It fails on a table that has no measured
margin and on a file it cannot read (seen once: a margin file without
``res_ready`` gave ``view_arcs: FAIL 4 tables without a measured margin``).
Output of ``make LANES=21 handoff`` at the functional SS view::

    view_arcs: raised res_ready setup rise to clk from 93.23 to 101.31 ps (+8.08)
    view_arcs: raised res_ready setup fall to clk from 92.70 to 96.75 ps (+4.05)
    view_arcs: 2017 tables with a measured path, path search minus view from -0.21 to +8.08 ps before raising
    view_arcs: 2 of 2017 tables raised

.. list-table::
   :header-rows: 1

   * - View
     - Tables
     - Raised
     - Path search minus view, before raising
   * - 14 lanes, func SS / FF
     - 2,017
     - 0 / 0
     - -0.22 to +0.01 / -0.12 to +0.01 ps
   * - 14 lanes, shift SS / FF
     - 2,025
     - 0 / 0
     - -0.22 to +0.01 / -0.12 to +0.01 ps
   * - 21 lanes, func SS / FF
     - 2,017
     - 2 / 2 (``res_ready`` setup, rise and fall)
     - -0.21 to +8.08 / -0.12 to +5.08 ps
   * - 21 lanes, shift SS / FF
     - 2,025
     - 2 / 2 (``res_ready`` setup, rise and fall)
     - -0.21 to +8.08 / -0.12 to +5.08 ps

The 14-lane functional views came out byte for byte as in release 1.3. With
the raised arcs, the 21-lane ``res_ready`` reads 57.99 ps of setup slack from
the SS view against the block's 58.11 ps, and 218.08 against 218.11 ps at
FF. The raise moves the whole table by the measured difference, so the arc at
other slews keeps the writer's slope.

The item stood in ``signoff/pending`` under ``check-views-l21-res_ready``
from ``9a82f21`` until the check passed at ``9f6ef6d`` (``14b84a7``).

Views of the shift mode
-----------------------

``make handoff`` now writes ``ccalf_shift_ss.lib`` and ``ccalf_shift_ff.lib``
from ``ccalf_views_shift.sdc``, each corner in a session of its own. The
views' copies of both modes' constraints count a scan input from ``hclk``
where every register that it feeds is on ``hclk``. In the release 1.3
layouts of both grades these are ``scan_in[0]`` and ``scan_in[1]``, the
chains with the lockup latches ``scan_lockup_0`` and ``scan_lockup_1``.
Release 1.3's integration page still named chains 0 and 4 from release 1.0,
and now names 0 and 1. The functional views came out byte for byte the same
from the new copy of the functional constraints.

The view check now runs both modes. Its figures (``make THREADS=6
check-views`` and ``make THREADS=6 LANES=21 check-views`` at ``6a3bac7``):

.. list-table::
   :header-rows: 1

   * - Grade
     - Items
     - Scan ports compared, ``func`` / ``shift``
     - Pair's worst setup / hold, ``func``, SS
     - Pair's worst hold, ``func`` and ``shift``, FF
   * - 14 lanes
     - 78 pass
     - 48 / 49
     - 55.01 / 20.79 ps
     - 4.47 ps
   * - 21 lanes
     - 83 pass
     - 48 / 49
     - 57.99 / 25.35 ps
     - 6.49 ps

Largest difference, view minus block, in ps, setup / hold, the same in both
modes:

.. list-table::
   :header-rows: 1

   * - Group
     - 14 SS
     - 14 FF
     - 21 SS
     - 21 FF
   * - Sample stream
     - -0.46 / +0.31
     - -0.36 / +0.32
     - -0.51 / +0.10
     - -0.34 / -0.20
   * - Result stream
     - -0.58 / -0.18
     - -0.40 / -0.20
     - -0.67 / -4.78
     - -0.38 / -1.18
   * - Crossing bus
     - -0.88 / -0.26
     - -0.46 / -0.29
     - -0.88 / -0.33
     - -0.45 / -0.30
   * - AHB and ``hresetn``
     - -8.58 / -3.26
     - -5.06 / -1.57
     - -8.78 / -10.30
     - -5.24 / -5.59
   * - Scan ports
     - -0.79 / +0.38
     - -0.63 / +0.50
     - -1.53 / +1.55
     - -2.01 / +1.66

Excerpt of the 21-lane shift mode at SS::

    check_views:   shift ss result       setup largest   -0.67 ps at pipe0_res_data[59] (block 3762.45, view 3761.78)
    check_views:   shift ss scan         hold  largest   +1.55 ps at pipe0_scan_in[22] (block 52.51, view 54.06)
    check_views: pass  shift ss: 49 of 49 scan ports compared in setup and hold (scan_en 1 of 1, scan_in 24 of 24, scan_out 24 of 24), against hclk: scan_in[0], scan_in[1]
    check_views: 83 passed, 0 failed

The check was seen to fail on a copy of the 14-lane shift SS view without the
hold arc of ``scan_in[5]``::

    check_views: FAIL  shift ss: 889 registered ports carry setup and hold or clock-to-output arcs to the clocks of their budgets, wrong: ["scan_in[5]: to ['clk'] lacks {'clk': ['hold_rising']}, other clocks []"]
    check_views: FAIL  shift ss: 3550 port slacks agree within the limits, off: ['pipe0_scan_in[5] hold: view inf, block 57.218674', 'pipe1_scan_in[5] hold: view inf, block 57.218674']
    check_views: FAIL  shift ss: 48 of 49 scan ports compared in setup and hold (scan_en 1 of 1, scan_in 23 of 24, scan_out 24 of 24), against hclk: scan_in[0], scan_in[1]
    check_views: 41 passed, 3 failed

and on a copy whose ``scan_in[0]`` arcs name ``clk`` in place of ``hclk``,
which the old check had only printed::

    check_views: FAIL  shift ff: 3548 port slacks agree within the limits, off: ["scan_in[0]: arcs to ['clk'], budget on ['hclk']"]

Both broken copies ran with ``--modes shift`` from a folder outside the
repository, before the ``res_ready`` fix was merged, and were not kept. The
sign-off's ``rebuilt`` check with the new entries passed 7 of 7 items in each
grade (``signoff run ... --only rebuilt``).

What was not done
-----------------

* The raise of ``scripts/view_arcs.py`` is exact at zero slews only. The
  writer's slope across slews is kept, so a missed path with another slope
  can still leave a small difference at large slews.
* That port delays do not enter the views was seen (the functional views did
  not change with the new copies of the constraints), not proven.
* The views' copies of the constraints use ``get_fanout`` and
  ``all_registers`` to find the ``hclk`` chains, so a timer without those
  commands cannot read them.
* No whole sign-off ran on these views before the release runs.
