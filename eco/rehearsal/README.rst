ECO rehearsal
=============

The metal-only ECO stage is proven on a rehearsal change before a real fix
needs it. The change is applied to each grade's signed-off layout in spare
cells alone and is then signed off in full with its own configuration.
Nothing of the rehearsal ships: ``rtl/``, ``model/``, ``tests/`` and the
released netlists stay as they are, and the patched sources live only in a
copy under ``build/``.

The change
----------

From the second pass on, the Cr decision no longer offers filter 4 to its
CTUs. Filter 4 still counts in the rate of the other filters. In the RTL the
sequencer drives the new select input ``drop_last`` with
``comp && pass > 1``, and the select stage loads ``candidate[3]`` as 0 when
it is high (``eco/rehearsal/rtl.patch``). The model takes the same rule
(``eco/rehearsal/model.patch``).

``candidate[3]`` loads only on the select stage's start, through its own
clock gate, so its next state can be changed exactly in front of its D pin.
The netlist's registers have QN alone, so the condition is built from the
complements:

.. code-block:: text

   D = nonzero[3] && (comp/QN || (pass[1]/QN && pass[2]/QN && pass[3]/QN))

``eco/rehearsal/ccalf.eco`` takes three spare AO22 cells, the same in both
grades, because the register names agree:

.. list-table::
   :header-rows: 1

   * - Spare
     - A1, A2
     - B1, B2
     - Output
   * - ``first_pass``
     - ``pass[1]/QN``, ``pass[2]/QN``
     - tie low
     - pass bits 1 and 2 low
   * - ``keep``
     - ``first_pass/Y``, ``pass[3]/QN``
     - ``comp/QN``, ``comp/QN``
     - Cb, or the first pass
   * - ``offer``
     - the old net of ``candidate[3]/D``, ``keep/Y``
     - tie low
     - drives ``u_decide.u_select.candidate[3]$_DFF_P_/D``

Only ``offer`` lies on the old D path. At SS in the functional mode the D
pin has 637.7 ps of setup slack in the 14-lane layout and 643.2 ps in the
21-lane one, and 49.0 ps and 43.4 ps of hold slack at FF (final
parasitics), so the added gate and its wires leave a wide margin.

Bench cases that see it
-----------------------

A case sees the change where a Cr decision runs more than one pass and ends
with a CTU in class 4. That decision then ends with one filter fewer and one
pass more, so its header, filter and index beats change.

.. list-table::
   :header-rows: 1

   * - Case
     - Grades
     - Words changed
   * - ``workload``
     - both
     - 8 of 1,471
   * - ``config``
     - both
     - 13 of 729
   * - ``enable``
     - both
     - 3 of 184
   * - ``short_slice``
     - 21 lanes
     - 6 of 869

No other case changes.

Running it
----------

You run every step from the repository root. ``LANES=21`` selects the
21-lane grade, and ``RELEASED`` names the signed-off build that the ECO
starts from (the grade's own ``build/`` folder by default).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make rehearsal-source``
     - ``rtl/``, ``model/``, ``tests/`` and the design file copied into
       ``build/GRADE/rehearsal/``, both patches applied without fuzz, every
       expected stream written again by the copy's model, and
       ``design-rehearsal.json``
   * - ``make rehearsal-synth``
     - The copy synthesized into ``rehearsal/ccalf.v``, and
       ``rehearsal/synth_changes.txt`` with its registers and cell counts
       against the released netlist
   * - ``make rehearsal-equiv``
     - ``scripts/apply_eco_netlist.py`` applies the ECO description to a copy
       of the released synthesized netlist, which is proved against the
       copy's RTL. With ``REHEARSAL_ECO=`` the netlist stays as released and
       the proof must fail.
   * - ``signoff run signoff/ccalf-rehearsal.toml --only lock,design,bench``
     - The bench on the copy with its new expected streams

The bench opens ``tests/cases/NAME`` from the project root, so each run of
``design-rehearsal.json`` adds ``+case=`` with a path that climbs out of
``tests/cases`` into the copy. ``scripts/rehearsal_design.py`` checks that
every such file opens.

The sign-off configurations ``signoff/ccalf-rehearsal.toml`` and
``signoff/ccalf-l21-rehearsal.toml`` take the layout from
``build/GRADE/eco-metal/eco.def`` and ``eco.gds``, freeze the cells, pins,
outline, ports and clock tree of ``build/GRADE/final.def`` and every wire and
via from M6 up (``M6`` to ``M9``, ``V5`` to ``V8``), and allow no cell to be
added, removed or moved.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - ``ccalf``
     - ``ccalf-l21``
   * - Released netlist with the ECO against the copy's RTL
     - equivalent
     - equivalent
   * - Released netlist without the ECO against the copy's RTL
     - not proved, with ``candidate[3]`` named as the point that differs
     - not proved, with no point named
   * - Lock, design and bench on the copy
     - pass, 11 runs
     - pass, 12 runs
   * - Original RTL against the copy's expected streams
     - fails in ``workload``, ``config`` and ``enable``
     - fails in ``workload``, ``config``, ``enable`` and ``short_slice``
   * - Model tests of the copy
     - 33 pass
     - 33 pass

The resynthesized copy keeps every register and clock gate of the released
netlist by name (17,672 in the 14-lane grade, 18,249 in the 21-lane one),
and 152 and 146 of them take another drive or Vt. Synthesis rebalances the rest of the logic, so the cell
count moves from 66,901 to 66,329 in the 14-lane grade and from 69,389 to
70,300 in the 21-lane one. The unpatched sources synthesize to the released
14-lane netlist byte for byte, so the difference comes from the change.

Both proofs without the ECO end when the search for a relation between the
registers runs out of its budget (about 1,230 s of the job's 1,800 s), and
both exit with status 2, which stops ``make``. The proofs with the ECO take
about 90 s.

``scripts/apply_eco_netlist.py`` also applies the description to the
released ``final.v`` of both grades, which gives the reference for the
netlist of the ECO stage, but that netlist was not proved. The layout stage
and the rehearsal's whole sign-off were not run.
