First whole sign-off run
========================

The first pass took the design from synthesis to a routed, filled GDS and ran
the whole sign-off once, in both modes at SS, TT and FF (commit ``8170c1e``
RTL with the back-end scripts as they stood, sign-off 1.6d, 50 minutes on 8
cores). The verdict was SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +40.7 / +167.7 / +223.0 ps
   * - Hold slack, func, SS / TT / FF
     - +13.8 / +7.6 / +2.4 ps
   * - Hold slack, shift, SS
     - -101.5 ps, 152 endpoints
   * - Clock skew, port-register skew, clock latency
     - 36.7 ps, 27.0 ps, 277 ps at SS
   * - Cells placed (with fill, taps, tree and repair)
     - 95,598, of which 71,617 logic
   * - Cell area, utilization
     - 14,330 um2, 60.7%
   * - Router violations
     - 0
   * - DRC markers beyond a stock block's classes
     - 1,337 (M7.W.2)

Passed: lock, design, bench, coverage (99.1% lines, 96.8% branches), mutants
(93% drawn, 100% control), size, equivalence, RTL equivalence, structure,
crossings, placement, macros, grid, routing, LVS (metal traced to pins, no
devices in the kit's deck), corners, parasitics, clocks, SDC, constraints,
exceptions and goals (lane cycles 41.9986, decision share 0.063).

Failures and their causes:

``gatesim``
  Every run failed on both netlists. The bench took a result beat at the
  second clock edge of a start from all ones, before ``rst_n`` had even
  fallen, and it expected ``scan_out`` to stay 0, which holds for the RTL
  only. Both checks were wrong against the interface page, and the bench was
  corrected (commit of the bench fix). ``power`` and ``ir`` could not run,
  because their workload is the bench's ``workload`` run on the final
  netlist.

``slack``, hold in shift mode
  ``u_cfg_sync.request`` to ``u_cfg_sync.u_sync_request.meta`` misses by
  101.5 ps at SS, and 151 more endpoints miss. In shift mode both clocks run
  on the same edges, so the functional crossings between ``hclk`` and
  ``clk`` registers are timed for hold. The flow repaired hold with the
  functional SDC only, where these paths carry a hold false path.

``electrical``, port buffers
  70 ports (``ahb_haddr``, ``ahb_hwdata`` and others) reach logic with no
  buffer between. The flow buffers only the ports of the core domain.

``drc``, M7.W.2
  1,337 markers of the M7 maximum horizontal width (640 nm). The first
  markers, read from the deck's violation list, are shapes of 0.72 to 0.94
  um by 0.054 um at the pitch of the grid's via rows. The grid's M6 to M8
  vias are rows of seven or nine cuts (``via6_7_1000_54_1_9``,
  ``via7_8_740_54_1_7`` in the DEF), whose M7 enclosure is wider than the
  rule allows.

``record``
  ``runs/signoff.csv`` did not exist yet.
