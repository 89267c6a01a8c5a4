Release runs of release 1.1
===========================

Each configuration was run with ``signoff run CONFIG --release``, which
applies the release bars, allows nothing open and compares the figures with
``runs/signoff.csv`` (sign-off 1.6d).

``ccalf`` (14 lanes, the layout of release 1.0)
-----------------------------------------------

Run at commit ``49ddf05`` with a clean tree on 6 cores, on the layout of
``build/ccalf/``, whose DEF and netlist have the digests of release 1.0
(``doc/integration.rst``). Later commits change the 21-lane grade's files,
the flow's settings for other lane counts, reports and documents, none of
which this configuration reads. SIGNOFF PASS in 93 minutes::

    PASS  rtl          7 of 7 items passed, 2089 s
            note: compared only with scan_en = 0
            note: not a full proof: 186 of 54382 compare points rest on 20000 random cycles
                  (u_decide.u_solver.m1_part[0][0][21], ... and 183 more)
    PASS  drc          3 of 3 items passed, 4828 s
            note: the deck ran on 116 of the die's 580 windows; --seed draws others
            note: 44528 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4922 s
            note: survivor 26 (all): bit 1 of a constant inverted in 'memwr_v2', in the logic of
                  u_lanes.s2_valid
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ccalf: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals the one recorded for release 1.0: setup +61.2 ps, hold
+4.3 ps, power 88.5 mW, 71,289 synthesized cells, 13,186 um2 of cells,
930,472 um of wire, 2.9999 cycles per position and a decision share of
0.063. The record check, which a run with ``--record`` leaves out, passed
with 21 of 21 figures within 2%.

``ccalf-l21`` (21 lanes)
------------------------

Run at commit ``809c0c5``, which holds the grade's recorded figures, on 8
cores, on the layout of ``build/ccalf-l21/`` (commits ``567ac03`` and
``f71e090``, the layout of ``grade-l21-signoff.rst``). SIGNOFF PASS in 48
minutes::

    PASS  bench        15 of 15 items passed, 594 s
    PASS  rtl          7 of 7 items passed, 1216 s
            note: not a full proof: 191 of 56113 compare points rest on 20000 random cycles
                  (u_decide.u_solver.m1_part[0][0][21], ... and 188 more)
    PASS  drc          3 of 3 items passed, 2763 s
            note: 43741 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2834 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ccalf-l21: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of the recorded run: setup +34.1 ps, hold +7.2 ps,
power 93.7 mW, 75,430 synthesized cells, 2.0 cycles per position with 21
lanes and a decision share of 0.090.

Fresh clone
-----------

A fresh clone of commit ``fc79873`` built both grades from the RTL to the
GDS with an empty build folder (``make finish`` and ``make LANES=21
finish``, 8 threads). The DEF and the netlist of each equal those of the
signed layouts byte for byte::

    c47e8af6cfd7cd96b3f62299d3328d3fb2c221d78907f22264148665c2df474d  build/ccalf/final.def
    5f79aef0378c228caa449641e1f407817ea85ed65920f49fb8925a4c61ab9ae5  build/ccalf/final.v
    842ed61fe08d02886c474dbc55b7fdffc4c1597d19d591e8a4592dd67c6bd040  build/ccalf-l21/final.def
    b8526a301b0aabac195ed892a1422da9c0848763d73859d040b7886b027ccce6  build/ccalf-l21/final.v

The 14-lane digests are release 1.0's. The commits after ``fc79873`` change
records and documents only. The whole sign-off and the project's checks were
not run again on the clone's build, since it reads the same files.

CI
--

``.ci/run`` on a clean clone of commit ``809c0c5`` with an empty home
folder, on an otherwise idle machine: 5 of 5 steps passed (model tests, the
function checks of ``ccalf``, the flow through placement with its checks, the
early sign-off, and the 21-lane grade's lock, design and bench) in 653 s.
Later commits change documents only.
