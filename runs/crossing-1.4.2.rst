Configuration crossing mend (release 1.4.2)
===========================================

Release 1.4.1's configuration and status crossing (``ccalf_cfg_sync``) had
two faults. STATUS.transfer_pending was ``request ^ ack_seen`` alone, so it
read 0 in the two reads after a commit, for one read between two transfers
and for the 16 ``hclk`` cycles after ``hresetn``, while the core still held
the old record: a poll that ended there started its picture on that record.
And a core reset cleared the frame-error toggle, which the ``hclk`` side
ignored only while the synchronized need level was high; a short reset just
after a commit holds that level for less than one ``hclk`` period, and the
level and the toggle cross apart, so the clear could reach STATUS as a frame
error.

The mend (``a38e175``) takes transfer_pending as that XOR or ``dirty``, the
registered commit pulse or the synchronized need level, and sends frame
errors by a four-phase request and acknowledge: the core raises
``fe_request`` once the previous handshake has ended and holds an error that
comes meanwhile, the ``hclk`` side takes each raised request once and
returns ``fe_ack``, and a core reset only lowers the request. No other RTL
changed. Both grades were then built anew from synthesis and signed off.

The test
--------

``tests/directed/cfg_status_tb.sv`` (``make cfg-status``) was written from
the interface page for the four cases (``tests/directed/README.rst``). It
ran on the RTL of ``434f311`` (release 1.4.1) and on the mended RTL, 14
lanes, seed 1:

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.4.1 RTL
     - Mended RTL
   * - Read of STATUS after a commit
     - FAIL, 6 checks: 0x2 at the first read, header ``a500000108200000``
       (the old record, dump 1), 37 beats
     - pass: reads ``666662``, header ``a500000008200000``, 13 beats
   * - Two commits back to back
     - FAIL, 6 checks: reads ``6662`` then 0x6, the first set's header
     - pass: reads ``66666662``, the second set's header
   * - Poll after ``hresetn`` low 1, 2, 3 cycles
     - FAIL, 5 checks: 0x2 within three reads, and a message from a picture
       under the default record (enable 0)
     - pass: 19 reads of 0x6, then 0x2, and no message
   * - 205 ps core reset, 81 release times from 500 to 2,500 ps
     - FAIL: 34 of 81 set frame_error, the first at 925 ps
     - pass: 0 of 81

``make cfg-status-fault`` runs the same test on two copies with a planted
fault. With transfer_pending from a started transfer alone, cases 1 to 3
fail (17 checks); with a core reset that raises the request, cases 3 and 4
fail (85 checks). Both runs on the mended RTL pass. ``make enable-flops``,
``make reset-x`` and ``make ahb-reset`` pass on the mended RTL, and the
sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
(14 lanes) passed before any layout was built.

The first layouts
-----------------

``make handoff`` at 8 threads resynthesized both grades (``e676aba1`` at 14
lanes, ``0d36ce66`` at 21). The netlist differs far beyond the crossing, so
every later stage is new. Two faults of the flow showed on it:

* The 21-lane tree stage stopped with ``restitch: chain 15 is broken``.
  Repair had put nine inverters between
  ``u_decide.g_sum[3].value[198]`` and the next scan input, and the walker
  of ``flow/restitch.tcl`` followed eight levels. It now follows 40, as the
  final and floorplan checks do.
* The 14-lane layout's quick sign-off (``--only slack,electrical,clocks``)
  failed hold in ``shift``/SS by 0.55 ps at ``ref_in_data[139]``. The report
  showed the capture clock of ``u_refbus.stage_a_data[139]`` coming through
  the ``hclk`` delay chain and ``u_ahb.u_gate_data``: the clock-lead step had
  moved ``u_refbus.u_gate_a`` onto ``clknet_leaf_4__019009_``, a leaf of the
  gated ``hclk`` tree, because it took any clock net that arrived early
  enough. That layout also held 3,447 hold buffers, 34 ``shift`` inputs under
  6 ps at FF and 128 edges of overflow. The step now takes only nets whose
  ``tree_root`` is the gate's own port through buffers alone, and prints it
  (``6a9234f``).

.. code-block:: text

   14 lanes: cts: u_refbus.u_gate_a.u_icg and its 264 registers moved from 265.4 to 254.6 ps,
             14.4 ps ahead of the mean, after 1 delay buffers, on a net of clk
   21 lanes: cts: u_refbus.u_gate_a.u_icg and its 264 registers moved from 274.4 to 256.5 ps,
             18.7 ps ahead of the mean, after 0 delay buffers, on a net of clk

The 21-lane layout that stopped never reached the lead step's output, and
release 1.4.1's layouts, rebuilt here at ``434f311`` as a reference (DEF
``82a9edb3``, netlist ``61be87bb`` at 14 lanes, the recorded digests), had
the gate on a ``clk`` net. With the two mends both grades were built again
from the tree stage (``make handoff`` at 8 threads, one grade after the
other).

Figures of the new layouts
--------------------------

Flow reports on the final layouts (``make report-hold``, ``make
report-clocks``, the route and ECO stages' logs; 14 lanes at ``9f141b2``, 21
lanes at ``6a9234f``), against release 1.4.1's (``runs/spares-1.4.1.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ccalf`` 1.4.1
     - ``ccalf`` 1.4.2
     - ``ccalf-l21`` 1.4.1
     - ``ccalf-l21`` 1.4.2
   * - Cells after synthesis (sign-off's count)
     - 66,895
     - 66,309
     - 69,383
     - 70,525
   * - First global route over the adjusted capacity
     - 108 edges
     - 136 edges, all with free tracks
     - 16 edges
     - 21 edges, all with free tracks
   * - Hold buffers, both modes
     - 3,150
     - 3,135
     - 3,557
     - 2,722
   * - ``clk`` at SS, registers, skew
     - 229.4 to 257.4 ps, 28.0 ps
     - 219.3 to 247.1 ps, 27.8 ps
     - 225.6 to 253.4 ps, 27.7 ps
     - 222.3 to 250.1 ps, 27.8 ps
   * - ``hclk`` mean against ``clk``, SRAMs ahead (SS)
     - +1.7 ps, 64.3 ps
     - +7.5 ps, 68.3 ps
     - +5.6 ps, 74.3 ps
     - +6.3 ps, 72.0 ps
   * - Input ends given a delay buffer by the ECO stage
     - 1
     - 291, then 1 more
     - not rebuilt here
     - 0

The 14-lane ECO stage found 265 input ends under the hold margin at FF alone
on the routed layout and gave 291 a delay buffer, against 1 in release
1.4.1; that is the budget reference of release 1.4.1's weakness list (the
register nearest the mean arrival is picked from stale wires), which picks
another register on every new netlist. No tuning was tried for it.

Hold at FF and the ECO stage's second pass
------------------------------------------

``make record`` on the 14-lane layout of ``6a9234f`` signed off (SIGNOFF
PASS, 29 checks) with setup +45.8 ps, but hold at FF read +4.4 ps, under the
+5 ps that the ECO stage keeps::

    Startpoint: ref_in_data[252] (input port clocked by clk)
    Endpoint: u_refbus.stage_a_data[252]$_DFF_P_
      0.1448 ^ u_lanes.g_lane[0].operand_b[4]$_DFF_P_/CLK   (budget reference)
      0.1765 v u_refbus.stage_a_data[252]$_DFF_P_/D         data arrival time
      0.1721                                                 data required time
      0.0044   slack (MET)

The ECO stage had listed the input ends under its margin at FF alone on the
routed database, and then upsized 18 ``clk`` leaf drivers in four rounds to
bring the skew from 32.7 to 27.8 ps. That moved the mean arrival and with it
the register that the budgets count from, after the list was made. The stage
now times its own result at FF alone again (``flow/port_hold.tcl`` with
``PORT_HOLD_STAGE=eco``) and gives each end still under the margin a delay
buffer (``flow/eco_ports.tcl``, ``9f141b2``)::

    port_hold: func at FF alone on eco.odb, worst hold 2.8 ps, 1 input ends under 5 ps
    port_hold: shift at FF alone on eco.odb, worst hold 2.8 ps, 1 input ends under 5 ps
    eco: 1 input ends given a delay buffer for hold after the ECO
    eco: after the input ends, worst setup 37.1 ps, worst hold 7.7 ps

The end is the one that sign-off named. At 21 lanes the second pass finds no
end in either mode and leaves ``eco.odb`` as written, and the rebuild at
``9f141b2`` gave the 21-lane DEF ``a36472ff`` again.

Sign-off
--------

Each grade was recorded with a whole sign-off (``make record``), the
rehearsal of each with ``make record-rehearsal``, and the project checks
(``make -k project-checks``) and ``make equivalence-final`` ran on the same
layouts. The 14-lane project checks ran on the layout of ``6a9234f``; the
second input pass added one buffer and touched no check's subject but hold.

.. code-block:: text

   ccalf, 9f141b2:      SIGNOFF PASS ccalf: 29 passed; not applicable: frozen, antenna, levels, faults, record
                        setup_slack_ns=0.045802 hold_slack_ns=0.006093 power_mw=85.005 cell_area_um2=12900
   ccalf-l21, 6a9234f:  SIGNOFF PASS ccalf-l21: 29 passed; not applicable: frozen, antenna, levels, faults, record
                        setup_slack_ns=0.041133 hold_slack_ns=0.005442 power_mw=89.325 cell_area_um2=13302

.. list-table::
   :header-rows: 1

   * - Check
     - ``ccalf``
     - ``ccalf-l21``
   * - ``make record-rehearsal`` (12 checks)
     - 12 pass, ``frozen`` 13 of 13, setup +45.8 ps, hold +6.1 ps
     - 12 pass, ``frozen`` 13 of 13, setup +42.2 ps, hold +5.4 ps
   * - ``make eco-metal`` (rehearsal)
     - 11 nets, none above M5, PASS
     - 11 nets, none above M5, PASS
   * - ``make equivalence-final``
     - EQUIVALENT (exit 0)
     - EQUIVALENT (exit 0)
   * - ``check-final``
     - utilization 57.9%, SLVT 11.9%, 24 chains of 727 to 728
     - utilization 58.7%, SLVT 8.4%, 24 chains of 751 to 752
   * - ``scan-sim``, ``reset-x``, ``ahb-reset``, ``cfg-status``,
       ``enable-flops``
     - PASS
     - PASS
   * - ``check-views``
     - 78 passed, 0 failed
     - 83 passed, 0 failed
   * - ``check-spares``, ``check-spares-faults``
     - pass; each kind within 13.7 um, clock gate 73.3 um; all four faults
       fail it
     - pass; each kind within 13.7 um, clock gate 73.8 um; all four faults
       fail it
   * - Mutants (record), general and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

SLVT rose from 6.2% to 11.9% at 14 lanes and from 6.0% to 8.4% at 21, under
the 25% limit; the new netlists' repair chose more SLVT cells, and nothing
was done about it.


Release runs
------------

Each grade ran ``make signoff RELEASE=1 SIGNOFF_JOBS=14`` at ``8577b21`` in a
fresh clone whose build folder started empty, one grade after the other. It
builds the grade from the RTL, runs the whole sign-off with ``--release``,
the project checks and the rehearsal with its own whole sign-off. CI
(``.ci/run`` on a fresh clone of ``8577b21`` with an empty home) ran beside
the 14-lane run: 8 of 8 steps passed in 11 minutes.

Both builds gave the digests of the recorded layouts:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, 14 lanes
     - SHA-256, 21 lanes
   * - ``ccalf.v`` (synthesized)
     - ``e676aba1aa586f9c224f2a7ebb5f82ecbe7efc2e7d21351914900fea34cdfd9e``
     - ``0d36ce66757a9ced95d8340f65618a06819c91dbfd68c4e6cadb01173ad66f8a``
   * - ``handoff/ccalf.v`` (final netlist)
     - ``d1ba00291f2ae76d3e9239895fe42d2d21b27bfce606e44ac20b446fb9a822b0``
     - ``2b897e260c3ffda336b19ac309e0b2970884aeff5b505dd43beca6681b275261``
   * - ``final.def``
     - ``7e05a581074cbe44b3b36ba1b38f3c2fa0273b85d2048551008fcb5678fad975``
     - ``a36472ff87a648ef1d8842ef0fe5a867192d902396da5fa2969089089f14272d``

``ccalf`` ended with status 0 after 71.8 minutes::

    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  crossings    7 of 7 items passed, 153 s
    PASS  slack        42 of 42 items passed, 267 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  rtl          7 of 7 items passed, 1201 s
    PASS  drc          3 of 3 items passed, 1300 s
    PASS  mutants      2 of 2 items passed, 1314 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ccalf: 30 passed; not applicable: frozen, antenna, levels, faults
    check: 0 failed
    scan: PASS, every chain shifts its pattern to scan_out
    cfg_status: PASS, STATUS holds transfer_pending until the record is in the core, and a core reset sets no frame error
    check_views: 78 passed, 0 failed
    signoff: ccalf rehearsal SIGNOFF PASS ccalf-rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks of the sign-off passed, and so did every project check:
``reset-x`` (three runs), ``ahb-reset``, ``enable-flops``, ``check-spares``
(each kind within 13.7 um, the clock gate within 73.3 um) and
``check-spares-faults`` (all four faults fail it).

``ccalf-l21`` ended with status 0 after 57.4 minutes::

    SIGNOFF PASS ccalf-l21: 30 passed; not applicable: frozen, antenna, levels, faults
    check: 0 failed
    reset-x: 0 of 3 runs failed
    cfg_status: PASS, STATUS holds transfer_pending until the record is in the core, and a core reset sets no frame error
    check_views: 83 passed, 0 failed
    signoff: ccalf-l21 rehearsal SIGNOFF PASS ccalf-l21-rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project check passed here too (``check-spares``: each kind within
13.7 um, the clock gate within 73.8 um; all four planted faults fail it).

Not run
-------

* The rehearsal's control proof and DRC at further seeds over the
  rehearsal's changed nets were not run on the new layouts; both stay open
  from release 1.4.1.
* ``make congestion-spares`` and ``make compare-tree`` were not run on the
  new layouts; the tree before repair is no longer release 1.3.1's, since
  the netlist is new.
* Only the 14-lane test of ``make cfg-status`` ran against the release
  1.4.1 RTL; the project checks ran it on the mended RTL in both grades.
