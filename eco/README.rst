Metal-only ECO
==============

From release 1.4 the layout carries clusters of spare cells (``spare_cNNN_<kind><n>``), placed at the
start of the clock-tree stage with every input tied low through the cluster's own ``TIELOx1`` cells.
The ``eco-metal`` stage uses them to change the logic of a signed-off layout without touching a cell.
It moves no cell and adds or removes none. It takes spare inputs off their tie nets, moves the logic pins
that the change names, and routes only the nets whose pins changed, on M2 to M5, so that M6 to M9 and
the vias above M5 stay exactly as released.

Running the stage
-----------------

You write the change as a description file and run::

    make eco-metal ECO=path/to/change.eco THREADS=4
    make eco-metal LANES=21 ECO=path/to/change.eco THREADS=4

Without ``ECO`` the stage reads ``eco/rehearsal/GRADE.eco`` where it exists, else
``eco/rehearsal/ccalf.eco``. It starts from ``final.odb`` and ``final.def`` of the grade's build folder
as they are, and it never rebuilds them, so you run ``make finish`` first on a fresh clone. It runs again
only when the content of the description, the release database or DEF, or one of its scripts changes.
It writes into ``build/GRADE/eco-metal/``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``eco.def``
     - The release DEF with the changed nets' entries replaced, every other byte as released
   * - ``eco.odb``
     - The database read back from ``eco.def``, with the release's dont_touch marks
   * - ``eco.v``
     - The netlist without tap and fill cells, as the final stage writes ``final.v``
   * - ``eco.gds``
     - The GDS streamed from ``eco.def`` with the kit's cells
   * - ``changed_nets.txt``
     - The nets whose pins changed, one a line
   * - ``eco_metal.log``
     - Every step's output and time
   * - ``eco_paths.txt``, ``eco_hold.txt``
     - The worst setup and hold paths through the changed nets, on extracted wires

A failed step removes the outputs, so that the next ``make eco-metal`` runs the stage again.

Writing a description
---------------------

Each line holds one statement, with fields split by white space and ``#`` starting a comment. A field
with spaces is put in double quotes, and the fields follow Tcl's list rules, so ``\[`` in an instance
name stands for ``[``.

.. list-table::
   :header-rows: 1

   * - Statement
     - Meaning
   * - ``spare LABEL KIND NEAR "FUNCTION"``
     - Takes the free spare of ``KIND`` nearest to instance ``NEAR`` and calls it ``LABEL``
   * - ``connect PIN SOURCE``
     - Moves input ``PIN`` (``LABEL/PIN`` or ``INSTANCE/PIN``) onto the net of ``SOURCE``

``KIND`` is one of ``inv buf nand nor aoi ao oai xor xnor flop icg``. A spare is free while every input
is still on a tie net, and distance is the Manhattan distance between cell origins. ``SOURCE`` is
``INSTANCE/PIN`` (the net on that pin before any change), ``LABEL/PIN`` (the output of a spare, whose net
is created as ``eco_LABEL``), ``tie0`` or ``clock`` (the clock net of the flip-flop nearest to the pin's
cell). Spare inputs that no statement names stay tied, and unused spare outputs stay open. The example
below puts the old D of a register through two inverters and a NAND, which keeps its function::

    spare i1 inv  u_ahb.committed\[10\]$_SDFF_PP0_ "first inverse of the old D"
    spare i2 inv  u_ahb.committed\[10\]$_SDFF_PP0_ "second inverse of the old D"
    spare n1 nand u_ahb.committed\[10\]$_SDFF_PP0_ "D = NAND(!D, !D)"
    connect i1/A u_ahb.committed\[10\]$_SDFF_PP0_/D
    connect i2/A u_ahb.committed\[10\]$_SDFF_PP0_/D
    connect n1/A i1/Y
    connect n1/B i2/Y
    connect u_ahb.committed\[10\]$_SDFF_PP0_/D n1/Y

The first step prints a table of the spares it took, with cluster, distance and the nearest alternative,
and a table of every changed net with its pin counts and its old layers. It stops, before any file is
written, on an unknown instance, label or pin, a kind with no free spare left, a pin named twice, an
output given as ``PIN``, a ``SOURCE`` whose net has no driver or is a tie or supply net, and a changed net
that has wire above M5 in the release.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Result
     - Time
   * - Select and connect
     - ``flow/eco_metal.tcl``
     - ``patched.def`` with the changed nets unrouted, ``changed_nets.txt``, ``dont_touch.txt``
     - 1 to 2 s
   * - Route
     - ``flow/eco_route.tcl``
     - ``routed.def``, ``eco_route_drc.rpt``
     - 8 to 11 s
   * - Splice
     - ``scripts/splice_def.py``
     - ``eco.def``
     - 7 to 9 s
   * - Database, rule check and timing
     - ``flow/eco_load.tcl``
     - ``eco.odb``, ``eco.v``, ``eco_drc.rpt``, ``eco_paths.txt``, ``eco_hold.txt``
     - 17 to 20 s
   * - Stream
     - ``flow/stream.py``
     - ``eco.gds``
     - 11 to 12 s
   * - Vias in the GDS
     - ``flow/eco_gds_vias.py``
     - A cut shape under every via of the changed nets
     - 7 to 9 s
   * - Check against the release
     - ``scripts/check_eco_def.py``
     - Changed nets by layer, and the verdict
     - 26 to 30 s

The times are those of small changes (5 to 7 changed nets) on the spare layouts of both grades with
four threads. The route runs in a session of its own from ``patched.def``. It turns every other net,
clocks included, into special wiring with its own shapes and vias, so that the router keeps them as
obstacles, routes the changed nets with M5 as the top layer, and fails unless the router leaves no
violation and the changed nets have no antenna violation. ASAP7's LEF gives no antenna rules, so that
count stays 0.

Checks
------

The splice fails unless every changed net appears exactly once, with the pins of ``patched.def`` and a
route, and every other byte of ``eco.def`` is as in ``patched.def``. The router's own check then runs on
the whole of ``eco.def`` read back, with every net as ordinary wiring, and fails on any violation, such as
a rerouted wire that shorts a neighbour. ``flow/eco_gds_vias.py`` fails where
a via of a changed net has no cut shape in ``eco.gds``, which happens when the stream loses the LEF's
vias. ``scripts/check_eco_def.py`` compares ``eco.def`` with the release's ``final.def`` and fails on a
component added, removed, moved or resized, a changed pin or supply wire, a changed via definition or
header, a changed net that is not in ``changed_nets.txt``, and any changed wire or via on M6 to M9 or the
cuts V5 to V8. It prints each changed net with the layers on which it changed.

Limits
------

* A changed net is routed whole again below M6, so a change that touches a net wired on M6 or above is
  refused, and you choose sources and loads whose nets stay below M6.
* A clock net that gains a spare's clock pin is routed anew without the tree builder's wiring, so its
  leaf skew changes. The timing report shows the result, but the stage does not fail on timing.
* ``eco.odb`` is read from DEF, so it keeps only what DEF carries and the dont_touch marks that the first
  step lists. It is timed on the stage's own extraction, and the sign-off extracts again.
