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

From the second pass on, the Cr decision no longer offers filter 3 to its
CTUs. Filter 3 still counts in the rate of the other filters. In the RTL the
sequencer drives the new select input ``drop_third`` with
``comp && pass > 1``, and the select stage loads ``candidate[2]`` as 0 when
it is high (``eco/rehearsal/rtl.patch``). The model takes the same rule
(``eco/rehearsal/model.patch``).

``candidate[2]`` loads only on the select stage's start, through its own
clock gate, so its next state can be changed exactly in front of its D pin.
The netlist's registers have QN alone, so the condition is built from the
complements:

.. code-block:: text

   D = nonzero[2] && (comp/QN || (pass[1]/QN && pass[2]/QN && pass[3]/QN))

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
     - the old net of ``candidate[2]/D``, ``keep/Y``
     - tie low
     - drives ``u_decide.u_select.candidate[2]$_DFF_P_/D``

Only ``offer`` lies on the old D path. Every net that the change touches is
wired on M1 to M5 in both grades' layouts of release 1.4.2, as the
metal-only stage needs.
The first form of the rehearsal dropped filter 4 through ``candidate[3]``,
whose D net at 21 lanes has seven pins and wires on M6 and M7, and the stage
refused it there (``runs/rehearsal-1.4.rst``).

Bench cases that see it
-----------------------

A case sees the change where a Cr decision runs more than one pass and ends
with a CTU in class 3. That decision then ends with one filter fewer and one
pass more, so its header, filter and index beats change. Of the committed
cases only ``workload`` does so, in 8 of its 1,471 result words, and it runs
in both grades. The other expected streams of the copy equal the committed
ones.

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

The runs of the rehearsal, the ECO stage's choice of spares and the
rehearsal's whole sign-off of both grades are in ``runs/rehearsal-1.4.rst``,
``runs/rehearsal-1.4.1.rst`` and, on release 1.4.2's layouts,
``runs/crossing-1.4.2.rst``.
