DRC at more seeds
=================

The sign-off runs the kit's DRC deck on 116 of the die's 580 windows of
10 um, drawn with a weight on the windows that hold more wires. Each released
layout was therefore also run with ``signoff run CONFIG --only drc --seed N``
for N = 1 to 4, side by side, on the same GDS, and the windows of all five
runs (the whole sign-off's own draw and the four seeds) were counted
together with ``scripts/drc_windows.py``, which locates each window by its
vias on the 29 x 20 grid.

Release 1.0 (``ccalf``)
-----------------------

Layout of commit ``4a7bb7d``, GDS of ``build/ccalf/final.gds``. The seed runs
were made at commit ``b3c8a35`` plus the grade's first changes, which touch no
file that the check reads. Every run passed, with no marker in a rule beyond
a stock block's::

    $ python3 scripts/drc_windows.py build/signoff/full build/signoff-drc-ccalf-s{1,2,3,4} --die 281.286 190.08
    drc_windows: build/signoff/full: 116 windows, 116 not covered before, 44528 markers
    drc_windows: build/signoff-drc-ccalf-s1: 116 windows, 83 not covered before, 44918 markers
    drc_windows: build/signoff-drc-ccalf-s2: 116 windows, 60 not covered before, 47248 markers
    drc_windows: build/signoff-drc-ccalf-s3: 116 windows, 36 not covered before, 43113 markers
    drc_windows: build/signoff-drc-ccalf-s4: 116 windows, 36 not covered before, 44817 markers
    drc_windows: 331 of 580 windows covered together

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict of ``drc``
     - Markers beyond the stock rules
     - Markers in stock rules (not judged)
     - Minutes
   * - whole sign-off (``closure-signoff``)
     - pass
     - 0
     - 44,528 in 14 rules
     - 51
   * - seed 1
     - pass
     - 0
     - 44,918 in 15 rules
     - 64
   * - seed 2
     - pass
     - 0
     - 47,248 in 15 rules
     - 64
   * - seed 3
     - pass
     - 0
     - 43,113 in 14 rules
     - 63
   * - seed 4
     - pass
     - 0
     - 44,817 in 15 rules
     - 62

The fifteenth stock rule of seeds 1, 2 and 4 is GATE.ACTIVE.S.4, with one
marker each. The counts per rule follow the windows drawn; the largest are
V5.M6.AUX.2 (14,001 to 16,206), M1.S.2 and LIG.S.4-5 (about 5,500 each).
Together the five runs cover 331 of the 580 windows (57%), and no marker
beyond the stock rules was found, so nothing was fixed or listed.

Not covered: 249 windows of release 1.0. The windows with the fewest wires,
over the SRAM interiors and along the die edge, are the least likely to be
drawn.

21-lane grade (``ccalf-l21``)
-----------------------------

Layout of commits ``567ac03`` and ``f71e090``, GDS of
``build/ccalf-l21/final.gds``, seeds run at commit ``f71e090`` on 2 cores
each beside other runs. Every run passed, with no marker beyond the stock
rules::

    $ python3 scripts/drc_windows.py build/signoff/ccalf-l21/record build/signoff-drc-l21-s{1,2,3,4} --die 281.286 190.08
    drc_windows: build/signoff/ccalf-l21/record: 116 windows, 116 not covered before, 43741 markers
    drc_windows: build/signoff-drc-l21-s1: 116 windows, 82 not covered before, 44168 markers
    drc_windows: build/signoff-drc-l21-s2: 116 windows, 65 not covered before, 45460 markers
    drc_windows: build/signoff-drc-l21-s3: 116 windows, 45 not covered before, 42548 markers
    drc_windows: build/signoff-drc-l21-s4: 116 windows, 31 not covered before, 43349 markers
    drc_windows: 339 of 580 windows covered together

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict of ``drc``
     - Markers beyond the stock rules
     - Markers in stock rules (not judged)
     - Minutes
   * - whole sign-off (``grade-l21-signoff``)
     - pass
     - 0
     - 43,741 in 16 rules
     - 63
   * - seed 1
     - pass
     - 0
     - 44,168 in 14 rules
     - 77
   * - seed 2
     - pass
     - 0
     - 45,460 in 14 rules
     - 78
   * - seed 3
     - pass
     - 0
     - 42,548 in 14 rules
     - 75
   * - seed 4
     - pass
     - 0
     - 43,349 in 14 rules
     - 75

The four seeds alone cover 309 windows. With the whole sign-off's own draw the five runs cover 339 of the 580
windows (58%). The sign-off's draw holds the two stock rules that no seed
found, LIG.SDT.S.8 (2 markers) and V1.S.4 (4). No marker beyond the
stock rules was found, so nothing was fixed or listed.

Release 1.2 (``ccalf-l21``)
---------------------------

Layout of commit ``9d9fb19``, GDS of ``build/ccalf-l21/final.gds``. Seeds 1 to
4 ran two at a time beside the recording sign-off, the release run and a
fresh clone's ``make signoff``, so their minutes depend on that load. Every
run passed, with no marker in a rule beyond a stock block's::

    $ python3 scripts/drc_windows.py build/signoff/ccalf-l21/record build/signoff-drc-l21r12-s{1,2,3,4} --die 281.286 190.08
    drc_windows: build/signoff/ccalf-l21/record: 116 windows, 116 not covered before, 42776 markers
    drc_windows: build/signoff-drc-l21r12-s1: 116 windows, 82 not covered before, 43371 markers
    drc_windows: build/signoff-drc-l21r12-s2: 116 windows, 67 not covered before, 44396 markers
    drc_windows: build/signoff-drc-l21r12-s3: 116 windows, 44 not covered before, 41866 markers
    drc_windows: build/signoff-drc-l21r12-s4: 116 windows, 30 not covered before, 43232 markers
    drc_windows: 339 of 580 windows covered together

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict of ``drc``
     - Markers beyond the stock rules
     - Markers in stock rules (not judged)
     - Minutes
   * - whole sign-off with ``--record`` (``grade-l21-1.2``)
     - pass
     - 0
     - 42,776 in 16 rules
     - 46
   * - seed 1
     - pass
     - 0
     - 43,371 in 14 rules
     - 53
   * - seed 2
     - pass
     - 0
     - 44,396 in 14 rules
     - 53
   * - seed 3
     - pass
     - 0
     - 41,866 in 14 rules
     - 62
   * - seed 4
     - pass
     - 0
     - 43,232 in 14 rules
     - 63

The five runs cover 339 of the 580 windows (58%) of the new layout. No
marker beyond the stock rules was found.

Release 1.3 (``ccalf``)
-----------------------

Layout of commit ``156437c``, GDS of ``build/ccalf/final.gds``. Seeds 1 to 4
ran two at a time, beside the 21-lane grade's recording sign-off and the
14-lane grade's release run, with ``-j 2``, so their minutes depend on that
load. Every run passed, with no marker in a rule beyond a stock block's::

    $ python3 scripts/drc_windows.py build/signoff/ccalf/record build/signoff-drc-ccalf-s{1,2,3,4} --die 281.286 190.08
    drc_windows: build/signoff/ccalf/record: 116 windows, 116 not covered before, 44607 markers
    drc_windows: build/signoff-drc-ccalf-s1: 116 windows, 81 not covered before, 45794 markers
    drc_windows: build/signoff-drc-ccalf-s2: 116 windows, 59 not covered before, 45532 markers
    drc_windows: build/signoff-drc-ccalf-s3: 116 windows, 41 not covered before, 42464 markers
    drc_windows: build/signoff-drc-ccalf-s4: 116 windows, 31 not covered before, 44434 markers
    drc_windows: 328 of 580 windows covered together

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict of ``drc``
     - Markers beyond the stock rules
     - Markers in stock rules (not judged)
     - Minutes
   * - whole sign-off with ``--record`` (``record-1.3``)
     - pass
     - 0
     - 44,607 in 17 rules
     - ended 35 min into the run
   * - seed 1
     - pass
     - 0
     - 45,794 in 14 rules
     - 29
   * - seed 2
     - pass
     - 0
     - 45,532 in 14 rules
     - 29
   * - seed 3
     - pass
     - 0
     - 42,464 in 14 rules
     - 30
   * - seed 4
     - pass
     - 0
     - 44,434 in 15 rules
     - 30

Release 1.3 (``ccalf-l21``)
---------------------------

Layout of commit ``156437c``, GDS of ``build/ccalf-l21/final.gds``. Seeds 1
and 2 ran with ``-j 2`` beside the 14-lane seeds and sign-offs, seeds 3 and 4
with ``-j 3`` beside the release runs. Every run passed, with no marker in a
rule beyond a stock block's::

    $ python3 scripts/drc_windows.py build/signoff/ccalf-l21/record build/signoff-drc-ccalf-l21-s{1,2,3,4} --die 281.286 190.08
    drc_windows: build/signoff/ccalf-l21/record: 116 windows, 116 not covered before, 44618 markers
    drc_windows: build/signoff-drc-ccalf-l21-s1: 116 windows, 82 not covered before, 43753 markers
    drc_windows: build/signoff-drc-ccalf-l21-s2: 116 windows, 60 not covered before, 44844 markers
    drc_windows: build/signoff-drc-ccalf-l21-s3: 116 windows, 43 not covered before, 41641 markers
    drc_windows: build/signoff-drc-ccalf-l21-s4: 116 windows, 31 not covered before, 43632 markers
    drc_windows: 332 of 580 windows covered together

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict of ``drc``
     - Markers beyond the stock rules
     - Markers in stock rules (not judged)
     - Minutes
   * - whole sign-off with ``--record`` (``record-1.3``)
     - pass
     - 0
     - 44,618 in 16 rules
     - ended 33 min into the run
   * - seed 1
     - pass
     - 0
     - 43,753 in 14 rules
     - 31
   * - seed 2
     - pass
     - 0
     - 44,844 in 13 rules
     - 31
   * - seed 3
     - pass
     - 0
     - 41,641 in 14 rules
     - 21
   * - seed 4
     - pass
     - 0
     - 43,632 in 14 rules
     - 21

Release 1.4.1 (both grades)
---------------------------

Layouts of ``f2df98a``, GDS of ``build/ccalf/final.gds`` and
``build/ccalf-l21/final.gds``. ``signoff run CONFIG --only drc --seed 1 -j 2``
ran once per grade beside other runs; both passed, with no marker beyond the
stock rules. With the record runs' own draw:

.. code-block:: text

   ccalf:     seed 1 pass, 46,659 markers in 14 stock rules, 2,025 s; 198 of 580 windows covered together
   ccalf-l21: seed 1 pass, 44,549 markers in 14 stock rules, 2,072 s; 199 of 580 windows covered together

No further seed was run at this release.
