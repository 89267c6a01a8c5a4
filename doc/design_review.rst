Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan only. Each finding below was worked through with a concrete case, and the
plan was changed. No requirement was eased. The last column names the
testbench run (``tests/bench/README.rst``) or flow run (``runs/``) that covers
the finding. DR-10 to DR-14 came from a second reading of the plan and were
settled in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Chroma row ``b`` is computed during band ``b+1`` but its targets arrive
       with band ``b``. A delay line of 1,920 x 22 bits in flops would take
       about 15,400 um2, twice the planned logic area.
     - high
     - Targets are held in words 160 to 223 of the line-buffer SRAMs, five
       beats a word, read and then overwritten in place.
     - ``workload`` and ``content`` (statistics dump bit-exact); trial
       synthesis flop count
   * - DR-2
     - Nothing stopped slice ``k+2`` from overwriting slice ``k`` while ``k``
       was still decided or dumped, with ``res_ready`` low for more than a
       slice time, or with a decision longer than a slice (WIDTH 128, PASSES
       8).
     - high
     - A busy flag per slice buffer, cleared by the acceptance of the last
       result beat. The fill side waits for it before its first write, so
       ``smp_ready`` falls. The specification states the decision-time bound
       and the smallest width at which it fits a slice.
     - ``backpressure``; assertion in the statistics buffer that no write
       reaches a busy buffer
   * - DR-3
     - The last chroma row and slice of picture ``N`` are computed during
       picture ``N+1``, after the core adopted the new configuration, so a
       slice was decided with the wrong LAMBDA and PASSES, and a width change
       cut the last row.
     - high
     - One configuration record, committed by CTRL.commit, latched as a
       picture descriptor at the first beat and carried with the slice. The
       last row of a picture is computed by a drain band before the next
       picture is taken.
     - ``config``
   * - DR-4
     - After a reset of one domain the handshake toggles could be equal again,
       so nothing was re-sent, and a second commit 2 ns after the first was
       lost.
     - high
     - A "configuration needed" level from the core and a dirty bit in
       ``hclk`` (set by commit and by the release of ``hresetn``). The
       transfer register has no reset.
     - ``reset``, ``config``
   * - DR-5
     - The beat has no framing, so a core reset in mid-picture misframed every
       later picture, and a message cut by reset had no end marker.
     - high
     - ``smp_sof`` marks a picture's first beat, and the block discards beats
       until it after a core reset. ``res_first`` and ``res_last`` frame each
       message, and the header carries picture and slice numbers.
     - ``reset``, ``framing``
   * - DR-6
     - ``smp_ready`` rose while later stages of the reset tree still held
       logic in reset.
     - medium
     - A reset-done register, set after every replica has released, gates
       ``smp_ready`` and ``res_valid``.
     - ``reset`` (``smp_valid`` high through the release)
   * - DR-7
     - A zero-wait ERROR needs ``ahb_hwdata`` (valid 1.0 ns into the 2 ns
       cycle) to reach ``ahb_hresp`` within a 1.0 ns output budget, which
       leaves -27 ps before any gate.
     - medium
     - Every write takes one wait state and the range check is registered.
       ``ahb_hresp`` and ``ahb_hreadyout`` are register outputs.
     - ``ahb``; placed timing shows no such path
   * - DR-8
     - With the SRAM groups on a diagonal and 10 um halos, the pin channels
       needed 82 um against the 55.5 um that six SRAMs leave of a 255 um
       width.
     - medium
     - Both groups stand against the north edge, pin edges face the central
       gap or a shared channel, halos are 2 um and the width is derived from
       the macros.
     - Floorplan check in CI; global placement run in ``runs/``
   * - DR-9
     - The solve had no rule for a zero pivot, so colour bars (rank 2) and
       black content left the result to the divider's corner case.
     - medium
     - A pivot of 16 or below makes the tap's coefficient 0 and takes it out
       of the solve. All-zero statistics give an all-zero filter, which is
       never a candidate.
     - ``content`` (colour bars and black)
   * - DR-10
     - An early ``smp_sof`` abandoned a picture while its slice buffer was
       busy. Only the last result beat cleared the flag, so the next picture
       found the buffer busy and the stream hung.
     - high
     - An early ``smp_sof`` waits until the fill pipeline is idle, finishes
       the slices whose input is complete, then frees the open buffer and
       starts the new picture with that beat.
     - ``framing``, with either buffer filling
   * - DR-11
     - The reset synchronizer forced ``smp_ready`` and ``res_valid`` low
       asynchronously, inside the setup window of the neighbours' flops.
     - medium
     - Both port registers are cleared synchronously from the first stage of
       the reset tree, so they fall on a ``clk`` edge.
     - ``reset`` (ports change on clock edges only)
   * - DR-12
     - After a core reset the receiver could not find the start of the next
       message, because dump beats carry arbitrary data.
     - medium
     - Output ``res_first`` marks the first beat of each message, and the
       receiver drops an unfinished message when it sees it.
     - ``reset``
   * - DR-13
     - A core reset alone made the ``hclk`` side copy live registers that
       firmware had written but not committed.
     - medium
     - Registers are copied into a committed set at CTRL.commit, set to the
       defaults by ``hresetn``. Transfers load only from the committed set.
     - ``config`` and ``reset`` (writes without commit never reach the core)
   * - DR-14
     - CTRL.enable was not in the record, so its effect on the stream was
       undefined.
     - low
     - enable is in the record, resets to 0, is applied at picture starts,
       and a disabled block takes and discards whole pictures.
     - ``enable``

21-lane grade
-------------

The plan of the 21-lane grade was read once against the requirements. The
reading found two faults of low severity and no serious one.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - The fit of a decision was stated as a width alone. At WIDTH 896,
       PASSES 8 and 21 lanes, the 224-row last slice of a 4,320-row picture
       lasts 100,352 cycles against a 14-CTU decision bound of 109,584
       cycles, so ``smp_ready`` can fall once in every picture at a width
       said to fit.
     - low
     - The thresholds are derived from ``T(N, P)`` and count the short last
       slice and changes of geometry (specification, Decision time).
     - ``short_slice`` (bit-exact, stall measured); the specification's
       table of thresholds
   * - DR-16
     - The grade's utilization was put at about 55% by scaling the SRAMs'
       area with the cell count, which is not the basis of the 54% target.
     - low
     - Utilization is stated for both grades on the basis of the RTL freeze,
       cells after the scan swap (taps left out) and the six SRAMs over the
       frozen core of 51,449 um2. The 54% target was met by the outline at
       the freeze (53.7%). The outline stays fixed, so each grade reports its
       own figure on that basis and is not resized.
     - ``make check-floorplan`` prints the figure: 56.1% at 14 lanes (71,289
       cells, 12,101 um2) and 57.2% at 21 lanes (75,430 cells, 12,693 um2)

Hold and power recovery of the 21-lane grade
--------------------------------------------

The plan of release 1.2 was read against the requirements, the plan and the
released project, hunting faults against the budgets and limits and at mode
changes. The reading showed five serious faults, each worked from the recorded
figures of release 1.1, and the plan was changed before any run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - The plan moved the input capture registers onto an early branch by as
       much as setup allows, taking each input to carry some 240 ps of
       buffers. The port budgets count from the mean clock arrival, so an
       input needs only 33 to 45 ps at FF, and the sign-off holds registers
       on port paths within 5% of the period of the mean (44 ps) at every
       corner. A 150 ps lead fails that check.
     - high
     - A lead is set for each input group from its measured FF need, inside
       the window at SS, with no timing offset. The target counts hold
       buffers in all rather than on the inputs.
     - The sign-off's clocks check at every corner; hold buffers by class
       before and after each lead attempt (runs t4, t7 and t8 of the
       recovery record)
   * - DR-18
     - Registers clocked early also launch early. ``smp_ready`` captures
       ``smp_valid`` and drives an output port with a 0 ps minimum delay, the
       sample entries feed normal registers, and each scan hop from an early
       leaf is a bare Q to SI path. The buffers move to other classes, so the
       input class could fall while the total barely moves.
     - high
     - Output-port registers stay on the normal tree, and every attempt is
       judged on the total in both modes.
     - Hold buffers by class and in all for each attempt; the sample lead
       moved its misses onto ``beat_data`` (run t5)
   * - DR-19
     - ``hresetn`` is timed to the AHB budget, so over half of the ``hclk``
       registers capture an input. Leading them moves the ``hclk`` mean by
       about half the lead, which the ``hclk`` delay chain then restores,
       and in mode ``shift`` the paths between ``hclk`` and ``clk`` are timed
       for hold on one edge.
     - high
     - The AHB port stays on the ``hclk`` tree, and the 15 ps rule is measured
       on the registers that cross to ``clk``.
     - ``make report-clocks`` in both modes; crossing-class hold buffers
       before and after
   * - DR-20
     - The power target rested on swapping cells to RVT for leakage, but power
       is measured at TT 0.7 V 25 C, where an LVT ``BUFx2`` leaks about
       1.4 nW. The whole swap would save some 0.1 to 0.2 mW against a 2.7 mW
       target, while it spends setup slack and needs RVT in every corner's
       library list and view.
     - high
     - The breakdown by kind, unit and class comes first, and the target is
       5% of the logic's power, from the tree, the hold buffers and any gate
       that the breakdown shows clocking idle registers. RVT is not used.
     - ``make power-breakdown`` of the sign-off runs of release 1.1 and 1.2
   * - DR-21
     - The plan kept the 14-lane grade's DEF and netlist unchanged while it
       allowed a gate-enable fix in the RTL and shared tree settings. Both
       grades read the same RTL files, so such a change rebuilds the 14-lane
       netlist and fails its committed views.
     - high
     - A change is keyed by lane count in ``flow/settings.tcl``, with the
       14-lane digests shown unchanged, or taken by both grades with the
       14-lane grade signed off again with its record.
     - DEF and netlist digests of a 14-lane build from the release commit

The reading also noted points that needed no new entry: the scan chains were
already ordered by leaf, so that order claims no saving of its own; most
register-to-register buffers come from the hold margin at routing, so the
fast-corner hold slack at sign-off stays at least +5 ps; the setup guard is
stated as the margin kept, since the SRAM paths have 157 to 549 ps of setup
slack; and the clock gates of the sample entries and of the bus's first stage
take their enables from input ports, so their own setup tightens with a lead
(the enable of ``u_refbus.u_gate_a`` comes from ``ref_in_valid``, timed in
every sign-off run).

Clock gating throughout
-----------------------

The plan of release 1.3 was read against the requirements, the plan and the
released project, across ordinary operation, resets, mode changes and the
budgets. The reading showed one high, three medium and one minor fault, each
worked from the records and the kit's Liberty, and the plan was changed
before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - The rule made every load a gate's enable. The quantizer's
       ``best_level`` and ``best_error`` (61 bits) load on a 56-bit signed
       compare, which a gate would sample a gate delay and its sub-tree ahead
       of the flops, behind the gate that the group already sat on. A
       synthesis trial of enable gating estimated setup missed by 85 ps.
     - high
     - A deep load keeps its multiplexer and is listed with its reason; no
       gate behind a gate, enables merged from the root clock; a trial
       through placement and the tree before the RTL lands.
     - Trial in ``runs/gating-1.3.rst``: worst enable slack +46.1 to
       +98.7 ps at SS, setup by class; ``make report-gates``; the sign-off's
       gating checks (``slack``)
   * - DR-23
     - The reset simulation asserted both resets together, sent no traffic
       and watched seven outputs. A configuration register gated by its write
       decode alone keeps its value after ``hresetn`` alone, and no output
       shows it.
     - medium
     - Every gate whose flops have a reset value has that domain's reset in
       its enable; every register with a reset value is checked after each
       reset alone; a read-back of every AHB register after ``hresetn``
       alone in mid-traffic.
     - ``make reset-x``, ``make ahb-reset``; ``make reset-fault`` shows both
       failing on a ``LAMBDA`` gate without ``!hresetn``
   * - DR-24
     - The kit's smallest gate drives about eight clock pins at the 48 ps
       leaf aim, the tree had 4.8 ps of insertion headroom, and the ECO's
       skew repair skipped gate cells.
     - medium
     - Each gate drives a sub-tree built to the leaf aim; the ECO upsizes
       gates (``ICGx1`` to ``ICGx4``) and climbs from a leaf at its largest
       size to a buffer or gate above it; limits judged with the gate level
       counted.
     - ``make report-clocks`` at the tree stage and on the extracted layout
       (``runs/gating-1.3.rst``); the sign-off's ``clocks``
   * - DR-25
     - Some 3,750 flops in new gated groups add leaves, and at 0.8 shift
       buffers per leaf about 400 more hold buffers, some 3,200 against the
       3,000 limit.
     - medium
     - Scan chains visit each gate's flops as one run; hold buffers by class
       measured at the tree stage of each attempt; the limit stays.
     - Hold buffers by class per attempt in ``runs/gating-1.3.rst``. The
       shift class fell to 375 and 397; the register class rose, and the
       21-lane grade stays at 3,582 (open).
   * - DR-26
     - The overflow limit of 28 edges lay inside the run-to-run swing of the
       first global route (21 to 49 edges in release 1.2), and re-clustering
       the gated flops is a larger change than any of those runs.
     - minor
     - The limit stays, with no edge short of real tracks; the record gives
       the place of the edges and the lever used per attempt.
     - Overflow per attempt in ``runs/gating-1.3.rst``: 21 lanes 23 to 52,
       released 24; 14 lanes 25 to 142, released 108 (open)

The reading also found sound: the 21-lane power target against the idle
power of the holding units and the cost of some 490 closed gates, the
enables from ``res_ready``, ``smp_valid`` and the AHB inputs at SS, enable
hold at FF, the wrapper's four-state model with the reset in the enable, the
first AHB transfer after ``hresetn``, scan shift through open gates, the
14-lane abstract from release 1.0's pins and CI time. The 14-lane power
target was tightened to 19.9 mW, since the release 1.2 settings alone cut
the 21-lane grade's logic power by 1.06 mW.

Views of both modes and the last mutant
---------------------------------------

The plan of release 1.3.1 was read against the requirements, the plan and
the released project, by reading only, for steps that cannot work or cannot
be checked, steps that would break what is signed off, and contradictions of
the requirements. It showed two high, two medium and one minor fault
(DR-27 to DR-31), and the plan was changed before the work. DR-32 to DR-34
are the three gaps of release 1.3 that the release closes.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - The plan asked for ``scan_en`` arcs in the shift views while the view
       check held ``scan_en`` untimed, and it fails an untimed port that has
       arcs. A correct shift view would fail, or pass only without its
       ``scan_en`` arcs.
     - high
     - The view check's rules are set per mode: ``scan_en`` untimed in
       ``func``, timed against ``clk`` and ``hclk`` and compared in
       ``shift``.
     - ``make check-views`` and ``make LANES=21 check-views`` in ``shift`` at
       SS and FF (``runs/views-1.3.1.rst``): ``scan_en`` 1 of 1 compared,
       within 0.1 ps of the block
   * - DR-28
     - The scan inputs of the chains that start on ``hclk`` registers carry
       arcs to ``hclk``, and the comparison dropped a port whose arcs name
       another clock with only a printed line, so "every item passes" held
       with two chain inputs never compared. Mending it in
       ``constraints/ccalf_shift.sdc`` would rebuild the layout.
     - high
     - Those inputs are compared against ``hclk``, a port skipped for its
       clock fails, and all 24 ``scan_in``, 24 ``scan_out`` and ``scan_en``
       must be compared; changes go into the views' copies of the
       constraints only.
     - The check's count of compared scan ports (48 in ``func``, 49 in
       ``shift``, ``scan_in[0]`` and ``scan_in[1]`` against ``hclk``); the
       check failing on a shift view with one arc removed and on one whose
       ``scan_in[0]`` arcs name ``clk``; DEF and netlist digests unchanged
   * - DR-29
     - The plan budgeted the new case at about 10 s, while the sign-off asks
       all bench runs within 40 s together and gate simulation and mutants
       repeat every run. The bench allows 12 runs and the 21-lane grade had
       11, so a second new run would break the design check.
     - medium
     - The case is budgeted at 1 to 2 s, the bench's total is recorded
       before and after, and any further case goes into the same file.
     - ``tests/bench/README.rst``, Run time: the ``lambda`` run takes 0.17
       to 0.32 s; 11 and 12 runs; the sign-off's design and bench checks
   * - DR-30
     - If the view extraction could not model the ``res_ready`` path, the
       plan let the README say so and still counted the release done, and a
       margin in the views' constraints would hide the item. One shared view
       constraint file would move the 14-lane views too.
     - medium
     - The item stands in ``signoff/pending`` under a project key until it
       passes, with a ``tool:`` reason if the tool is the limit; a stand-in
       goes on the integration page or is keyed by lane count, never as a
       margin.
     - ``signoff/pending`` at ``9a82f21`` and ``14b84a7``; ``make LANES=21
       check-views``
   * - DR-31
     - The expected-result generator run without arguments rewrites every
       locked ``.exp``. The plan's first reason for the survivor was wrong:
       every case but ``tie`` runs at LAMBDA 0x3840 and the mutant check runs
       every case, so only a cost gap near the rate term can show the fault.
     - minor
     - The ``.pics`` comes from a search script beside the tie case's
       generator, and the generator runs on the new file alone.
     - The mutant check at 30 of 30 in both grades; ``signoff lock``
   * - DR-32
     - At SS the 21-lane view read ``res_ready``'s setup slack 7.96 ps better
       than the block (66.07 against 58.11 ps, limit +5 ps). The view writer
       does not follow the full adder's arc from ``CON`` to ``SN``, which the
       path to ``u_result_out.count[1]`` takes.
     - high
     - Each view session measures every input's margins by the path search,
       and ``scripts/view_arcs.py`` raises any table that falls short.
     - ``make LANES=21 handoff`` (2 tables raised per view) and ``make
       LANES=21 check-views`` (57.99 against 58.11 ps at SS), at ``6a3bac7``
   * - DR-33
     - The views described the functional mode only, so the chip's shift
       timing could not reach the block's scan ports.
     - medium
     - SS and FF views of mode ``shift`` for both grades, and a view check in
       both modes.
     - ``make check-views`` (78 items) and ``make LANES=21 check-views``
       (83 items) at ``6a3bac7``; the sign-off's ``rebuilt`` check
   * - DR-34
     - Bit 11 of the slice's LAMBDA stuck at 0 survived the mutant check in
       both grades, since no case had a CTU whose cost gap lay between the
       rate terms at 0x3040 and 0x3840.
     - medium
     - The ``lambda`` case, found by ``model/gen_lambda_case.py``, in both
       grades' runs.
     - ``signoff run ... --only lock,design,bench,mutants`` for both grades
       at ``c7b69f9``: 30 of 30 general, 20 of 20 control, the survivor
       caught by ``test=lambda``

Spare cells and a metal-only ECO
--------------------------------

The plan of release 1.4 was read against the requirements, the plan and the
released project, by reading only, for faults in the ordinary operation of
the flow and its checks, the limits, the mode changes and the budgets. It
showed one high and four medium faults (DR-35 to DR-39), and the plan was
changed before the work. How the sign-off and the equivalence check treat
spare flops rested on the sign-off's own help text, and the runs below then
showed it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-35
     - Spares placed in the placement stage put about 90 spare scan flops and
       some spare clock gates into the placed database that CI checks. The
       floorplan check and the final check count every scan flop and ask the
       chains to cover them, the constraint check stops on every unclocked
       register, and the clock-gate report stops on a gate without a timed
       enable, so CI would fail on every landing.
     - high
     - Spares are inserted as the first step of the clock-tree stage, from
       the placed database, with every logic cell locked. The later checks
       count ``spare_*`` apart, and a spare check fails on an untied input,
       a spare on a chain and a point out of reach of a full cluster.
     - ``spares: 0 logic cells moved`` in both grades' tree stage; ``make
       check-final``, ``make report-gates``, ``make check-constraints-final``
       and ``make check-spares``, each with its spare count; ``make
       check-spares-faults`` (3 planted faults, each failing)
       (``runs/spares-1.4.rst``)
   * - DR-36
     - A cluster asked for a 2:1 multiplexer, which the kit lacks, and for a
       clock gate, which the flow's ``dont_use`` list forbids, so no cluster
       could be full and the 15 um rule could not be met.
     - medium
     - AO22 with the cluster's inverter stands for the multiplexer, and the
       spare clock gate is ``ICGx1`` in the main flavour, exempt from the
       list, which only keeps repair from inserting gates.
     - ``make check-spares``: 100 of 100 clusters full, 25 clock gates, the
       furthest point of the rows 12.3 um from a full cluster, in both grades
   * - DR-37
     - The router on a routed database moves neighbours and clock trunks
       whatever their wire type, so the rehearsal's reroute would move the
       crossing bus on M6 and M7 and the clock trunks, while a ``[frozen]``
       table of base layers, pins, outline and ports alone would pass.
     - medium
     - The changed nets are routed in a session of their own from the patched
       DEF, with every other net held as special wiring, and spliced back.
       ``[frozen]`` also keeps the clock tree and compares the wires and vias
       of M6 to M9 and V5 to V8.
     - The rehearsal's sign-off: ``frozen`` 13 of 13 items, and
       ``scripts/check_eco_def.py`` in the ``eco-metal`` stage
       (``runs/rehearsal-1.4.rst``)
   * - DR-38
     - The bars of the rebuild named setup, hold, power and SLVT, but not the
       aims that release 1.3.1 met with thin margins (14-lane hold buffers
       2,957 of 3,000, 21-lane first global route 24 of 28 edges, ``clk``
       insertion 256.3 of 260 ps, skew 28.3 of 30 ps, ``hclk`` against
       ``clk``, the SRAMs' lead). 44 more hold buffers at 14 lanes would
       miss an aim while the release still counted as closed.
     - medium
     - Every one of them is a bar of the rebuild, in one table with release
       1.3.1 as the before column.
     - ``make report-clocks``, ``make report-hold``, the first global route
       and the recorded sign-offs of both grades (``runs/spares-1.4.rst``);
       two of the bars are missed there
   * - DR-39
     - The plan left the rehearsal out of ``make signoff``, so a later change
       of the route stage or the DEF writer could break the ECO stage while
       the release run still passed.
     - medium
     - ``make signoff`` runs the grade's rehearsal after its own sign-off and
       project checks, reports its verdict apart, and fails when it fails.
     - ``make signoff RELEASE=1`` and ``make LANES=21 signoff RELEASE=1``
       (``runs/release-1.4.rst``)

The bars that the spares cost
-----------------------------

The plan of release 1.4.1 was read against the requirements, the plan and the
project as released at 1.4, by reading only, for what fails when the plan is
carried out, at limits, at mode changes and against the bars. It showed two
high and three medium faults (DR-40 to DR-44); two of them were claims that
the record did not support. The plan was changed before the work.

.. list-table::
   :header-rows: 1

   * - Id
     - Finding and failing case
     - Severity
     - Fix in the plan
     - Test or run that covers it
   * - DR-40
     - The plan claimed the 14-lane hold-buffer bar back from moving the
       spares after the tree builder. The release 1.4 record put the rise at
       the route stage's repair (1,893 to 2,260) while the tree stage's fell
       (1,052 to 993), and compared trees before repair only. With 43 buffers
       of margin in release 1.3.1 and a spread of 2,957 to 4,892 in release
       1.3, the move could leave the bar missed.
     - high
     - The move is the first attempt, not the fix. The 14-lane grade goes
       through routing and the ECO stage with the move alone, its hold
       buffers are counted by stage and class beside releases 1.3.1 and 1.4,
       and what is left is fixed at its cause or listed with its figure.
     - ``make report-hold`` at the tree, route and final stages of the move
       alone and of release 1.3.1 and 1.4 rebuilt (``runs/spares-1.4.1.rst``):
       3,169 with the move, 3,150 at release; the register classes returned to
       release 1.3.1's and the input class is the rest, so the bar stays
       listed with that cause
   * - DR-41
     - The record tied the 21-lane overflow to the cluster count (115 gave 37
       edges, 100 gave 31) over LB1 and LB2, and the move leaves the clusters
       where they are, so "at its cause" had no support; one of the plan's two
       candidates, the pin-channel clusters, the record had already ruled out.
     - high
     - A comparison of one tree-stage database routed with and without the
       spares comes first; tie nets and displaced repair buffers are the first
       candidates; above 28 edges the figure stays listed with its cause.
     - ``make LANES=21 congestion-spares`` on the release 1.4.1 tree stage,
       and the route stage's first global route (16 edges)
       (``runs/spares-1.4.1.rst``)
   * - DR-42
     - The rehearsal's rule that every touched net stays on M1 to M5 held for
       the 1.4 routing only. A new routing that lifts one of its nets to M6
       makes the ECO stage refuse the change, and ``make signoff`` fails at
       release.
     - medium
     - The stage's select-and-connect step runs on each new layout as soon as
       it is routed; on a refusal another change of the same kind and rules
       replaces it in both grades, with the reason recorded.
     - ``make eco-metal`` and ``make LANES=21 eco-metal`` on the first
       routed layouts of release 1.4.1: 11 changed nets each, none above M5
       (``runs/rehearsal-1.4.1.rst``)
   * - DR-43
     - The sign-off's DRC of the rehearsal draws a fifth of the die's windows,
       weighted to dense ones, and no record said whether a window crossed by
       a changed net was drawn, so the rehearsal's DRC could pass without
       looking at the new metal.
     - medium
     - The rehearsal's DRC runs at further seeds until every window crossed by
       a changed net has been drawn, and the record lists those windows.
     - ``scripts/drc_windows.py --def --nets`` over the rehearsal's DRC runs
       (``runs/rehearsal-1.4.1.rst``)
   * - DR-44
     - The reach check measured each row point to the bounding box of a full
       cluster, so a cluster spread by legalization reached further on paper
       while its one AO22 or flop could lie 20 um away.
     - medium
     - Reach is measured by kind, from every row point to the nearest tied
       spare of each kind within 15 um (the clock gate against its own grid),
       and every cluster's spread is printed after the spare step and on the
       final layout.
     - ``make check-spares`` on both final layouts, and ``make
       check-spares-faults`` with one AO22 moved 20 um, which fails the check
       (``runs/spares-1.4.1.rst``)

Minor points taken into the plan: the tree before repair is compared cell by
cell with release 1.3.1's tree stage rebuilt at its commit, in both grades
(``make compare-tree``); the port-buffer change alters the tree stage's repair,
so it landed after the move's hold figures were recorded (``f2df98a`` after
``564770f``); the spare flops are ``dont_touch``, since the tree builder no
longer sees them.
