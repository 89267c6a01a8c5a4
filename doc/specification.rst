Specification
=============

``ccalf`` collects cross-component ALF (CC-ALF) statistics for one half of an
8K picture and decides, at the end of every slice, up to four CC-ALF filters
for Cb and for Cr and which of them each CTU uses. The encoder has two of
these blocks, one per pipeline. The block is one flat macro on ASAP7 at
1.125 GHz (889 ps). Ports, registers and stream formats are in the interface
page. This page fixes the function, bit for bit, and the structure that
implements it.

Every arithmetic rule below is exact. The reference model (``model/``)
follows it, and the RTL matches the model bit for bit. ``>>`` is an
arithmetic shift right (rounding toward minus infinity) and ``/`` in
pseudo-code is written out where it appears. Values are two's complement.

Throughput
----------

A half picture is 3,840 x 4,320 luma samples, 4,147,200 chroma positions. At
120 pictures per second that is 497.7 M positions/s. Each position needs 42
products, which ``LANES`` multiply-accumulate lanes share.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cycles per position
     - Positions/s at 1.125 GHz
   * - 14
     - 3
     - 375 M
   * - 21
     - 2
     - 562 M
   * - 28
     - 1.5 (3 cycles per 2 positions)
     - 750 M

``LANES`` is a parameter of the top module with these three legal values. In
a sustained stream the block takes one beat (two positions) every
``84/LANES`` cycles, within 1% over a slice. ``LANES`` is 14 in the released
block, because the first synthesis gave the cell count nearest the planned
51,000 at that value (``runs/trial-synthesis.rst``). At 14 lanes the block
carries 8K at 90 pictures per second.

Speed grades
------------

A second grade, ``ccalf-l21``, runs 21 lanes and carries the full 120
pictures per second. It has the same RTL, ports, outline and limits as
``ccalf``. The top's ``LANES`` takes its default from the define
``CCALF_LANES`` (14 when it is not defined), because the sign-off elaborates
the top with its defaults, and the 21-lane grade is built and simulated with
``CCALF_LANES`` set to 21.

Either grade replaces release 1.0 in the chip's floorplan without a change
there. Both keep the frozen outline, the SRAM places, the grid and the
crossing-bus pins, and every other pin takes the layer and rectangle that
release 1.0's abstract gives it (``handoff/ccalf.lef``), because the I/O
placer would choose other places for another netlist. Since release 1.3 both
grades are built from the gated RTL, and only their Liberty views and the
layout inside the block differ from release 1.0.

Only ``ccalf_lanes`` reads ``LANES``. With 21 lanes it computes the 42
products of a position in two cycles instead of three, and every other unit
of the fill side follows the rate that the lanes set.

.. list-table::
   :header-rows: 1

   * - Unit
     - 14 lanes
     - 21 lanes
   * - ``ccalf_sample_in``
     - One beat every 6 cycles
     - One beat every 4 cycles
   * - ``ccalf_linebuf``
     - One beat every 6 cycles
     - One beat every 4 cycles
   * - ``ccalf_window``
     - One position every 3 cycles
     - One position every 2 cycles
   * - ``ccalf_lanes``
     - 14 products per cycle
     - 21 products per cycle
   * - ``ccalf_flush``
     - One 64-position segment every 192 cycles
     - One 64-position segment every 128 cycles

The line buffer admits at most one beat every second cycle, and every third
after a band's last beat. It reads and writes a row word once every six
beats and a target word once every five, so its SRAMs have room at both
grades. The decision side runs at the same clock in both grades and keeps
the bound of Decision time, while a slice lasts two thirds as long at 21
lanes. The widths at which a decision fits are therefore derived again for
each grade.

Window
------

For chroma position ``(xc, yc)`` of a slice, the centre luma sample is at
``(x, y) = (2xc, 2yc)``, with ``y`` counted from the top of the picture. The
seven luma differences, in tap order, are

.. list-table::
   :header-rows: 1

   * - Tap
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Sample
     - (x, y-1)
     - (x-1, y)
     - (x+1, y)
     - (x-1, y+1)
     - (x, y+1)
     - (x+1, y+1)
     - (x, y+2)

and ``d_i = L(sample_i) - L(x, y)``, an 11-bit signed value.

Rows are chosen in this order:

1. Offsets: ``ra = y-1``, ``rb = y+1``, ``rc = y+2``.
2. Virtual boundary. Let ``v = y mod 128``. It applies unless the CTU row of
   ``y`` is the last of the picture and is 124 rows or shorter. Where it
   applies and ``v = 122``, ``rc = y+1``. Where it applies and ``v = 124``,
   ``ra = rb = rc = y``.
3. Slice clamp. Each row is clamped to ``[top, bottom]``, the first and last
   luma rows of the slice.

Columns are clamped to ``[0, WIDTH-1]``. The targets are
``t_Cb = Cb_orig - Cb_alf`` and ``t_Cr = Cr_orig - Cr_alf`` of the position,
11-bit signed.

Statistics
----------

For each CTU and each of its chroma positions, the block adds

* ``R_ij += d_i * d_j`` for ``0 <= i <= j <= 6`` (28 values, shared by Cb
  and Cr),
* ``E_Cb,i += d_i * t_Cb`` and ``E_Cr,i += d_i * t_Cr`` (seven each).

Every product is below 2^20 in magnitude, and a CTU has at most 4,096 chroma
positions, so every statistic is below 2^32 in magnitude. The accumulators
and the statistics memory keep 36 bits. The order of the 42 values in six
words of seven is given in the interface page (Statistics dump).

Decision
--------

A slice's decision starts when its statistics are complete. Cb and Cr are
decided alike and independently, Cb first. The slice descriptor supplies
``N``, ``LAMBDA`` and ``PASSES``. For one component, let ``R`` be a CTU's
28 autocorrelations (with ``R_ji = R_ij``) and ``E`` its seven
cross-correlations for that component.

Assignment
~~~~~~~~~~

``class[n]`` is 0 (off) or 1 to 4. Before the first pass, CTU ``n`` has
``class[n] = (n mod 4) + 1``. Pass ``p`` (1 to ``PASSES``) does:

1. Class sums: for each class ``k`` of 1 to 4, ``S_k`` and ``B_k`` are the sums
   of ``R`` and ``E`` over the CTUs with ``class[n] = k``. Sums are exact (40
   bits hold 60 CTUs).
2. Solve each class that has at least one CTU (below), giving the
   coefficients ``g_k``. A class without CTUs has ``g_k = 0``.
3. Quantize each ``g_k`` to ``f_k`` (below).
4. Candidates: the classes whose ``f_k`` is not all zero, in increasing
   ``k``. Their count is ``M`` and candidate ``m`` (1 to ``M``) is class
   ``K(m)``.
5. Select a new class for every CTU (below).
6. The pass is the last when the new classes equal the old ones, or when
   ``p = PASSES``. Otherwise the new classes become ``class`` and the next
   pass begins.

Output: the filters of the last pass that at least one CTU uses after its
selection, in increasing class order, numbered 1 to ``F``. Each CTU's index
is the number of its filter in that list, or 0. The component header gives
``F`` and the passes run.

Solve
~~~~~

Input: ``S`` (28 values) and ``B`` (7 values) of one class. Output: seven
coefficients ``g`` in units of 1/128.

Normalization::

    m = max(S_00, S_11, ..., S_66)
    s = max(0, bitlen(m) - 20)          # bitlen(0) = 0, bitlen(1) = 1
    A_ij = S_ij >> s                    # |A_ij| < 2^20
    b_i  = clamp(B_i >> s, -2^30, 2^30 - 1)

Elimination, on 32-bit working entries ``W_ij`` (``i <= j``) and 40-bit
``y_i``. Every subtraction below wraps to that width::

    W_ij = A_ij, y_i = b_i, active_i = 1
    for k in 0..6:
        p = W_kk
        if p <= 16:
            active_k = 0
            continue
        for i in k+1..6 with active_i:
            l = qdiv(W_ki << 16, p, 24)
            for j in i..6 with active_j:
                W_ij = W_ij - ((l * W_kj) >> 16)
            y_i = y_i - ((l * y_k) >> 16)

Back substitution, with ``x`` in units of 2^-16 and a 64-bit wrapping
accumulator::

    for k in 6 down to 0:
        if not active_k:
            x_k = 0
            continue
        acc = y_k << 16
        for j in k+1..6 with active_j:
            acc = acc - W_kj * x_j
        x_k = qdiv(acc, W_kk, 30)

    g_k = clamp((x_k + 256) >> 9, -127, 127)

``qdiv(a, p, q)`` divides by shift and subtract (EECS150 Lecture 26,
Division, version 3, with the signs removed first). With ``p > 0``, it
returns ``sign(a) * floor(|a| / p)``, clamped to ``[-2^q, 2^q - 1]``. The
clamp is reached when ``|a| >= p * 2^q``, which the divider tests before it
starts.

A pivot of 16 or below marks a tap that the class cannot predict (flat or
letterboxed content, or a rank-deficient matrix such as vertical colour
bars). That tap's coefficient is 0 and it takes no further part. A class
whose statistics are all zero has every pivot at 0 and ``g = 0``.

Quantize
~~~~~~~~

Levels, in search order: 0, 1, -1, 2, -2, 4, -4, 8, -8, 16, -16, 32, -32,
64, -64. The start value of each tap is the level nearest to ``g_i``; a tie
takes the smaller magnitude, and ``|g_i| >= 64`` takes ±64. Taps that the
solve made inactive stay 0. One sweep over the taps, in order 0 to 6,
replaces each tap in turn by the level of least error, the others held::

    for i in 0..6 with active_i:
        G = sum over j != i of f_j * A_ij
        best = none
        for v in levels:
            e = v*v*A_ii + 2*v*G - 256*v*b_i
            if best is none or e < best_e:
                best, best_e = v, e
        f_i = best

``e`` is the change of ``16384 * SSE`` against ``f_i = 0``, with ``A`` and
``b`` of the normalized class. It fits in 48 bits.

Select
~~~~~~

For CTU ``n`` and candidate ``m`` with coefficients ``f``, the distortion
change against off is::

    D_m = sum over i of f_i^2 * R_ii
        + 2 * sum over i < j of f_i * f_j * R_ij
        - 256 * sum over i of f_i * E_i

on the CTU's own 36-bit statistics, exact in 56 bits. The rate of an index,
truncated unary with ``M`` as its largest value, is

* ``bits(0) = 1``,
* ``bits(m) = m + 1`` for ``1 <= m < M``,
* ``bits(M) = M``.

Costs are ``J_0 = LAMBDA * bits(0) * 1024`` for off and
``J_m = D_m + LAMBDA * bits(m) * 1024``. The compare takes off first, then
candidates 1 to ``M``, and a candidate replaces the running best only when
its cost is strictly lower. The new class is 0 for off or ``K(m)``. With
``M = 0`` every CTU is off.

``LAMBDA`` has four fractional bits, so ``LAMBDA * 1024`` is lambda in units
of 1/16384 of a squared sample.

Decision time
~~~~~~~~~~~~~

The decision time of a slice runs from the later of the cycle when its
statistics are complete and the acceptance of the last beat of the previous
slice's message, to the acceptance of the last beat of its own message, with
``res_ready`` high. The RTL must not exceed::

    T(N, P) = P * (60*N + 12800) + 24*N*dump + 128

with ``N`` the slice's CTU count and ``P`` the pass limit. The model prints this
bound for each slice, and the bench measures the time from the
ports (the decision of slice ``s`` is counted from the acceptance of the beat
that completes its input to the last beat of its message, which adds at most
one band).

A slice is decided while the next slice fills the other slice buffer. The
slice after that needs the buffer of the decided slice, and when the decision
is still running the sample stream waits for it (interface page,
Back-pressure). Results stay exact, but the stream is no longer sustained.
A decision fits when its bound is at most the time of the next slice. A
slice of ``R`` luma rows lasts::

    S(WIDTH, R) = (42/LANES) * (WIDTH/2) * (R/2)

cycles. A slice of 256 rows therefore lasts ``192 * WIDTH`` cycles at 14
lanes, ``128 * WIDTH`` at 21 and ``96 * WIDTH`` at 28, and one of 224 rows
``168 * WIDTH``, ``112 * WIDTH`` and ``84 * WIDTH``.

The worst case is ``P = 8`` with the dump on, where
``T(N, 8) = 504*N + 102528``, and a slice of two CTU rows has
``N = 2*ceil(WIDTH/128)``. Every slice of a picture but the last has 256
rows. The last one has the remaining ``HEIGHT mod 256`` rows (256 when that
is 0), and the decision of the slice before it must fit that shorter time.
A 4,320-row picture ends with a slice of 224 rows. This table gives, for
each grade, the smallest WIDTH (a multiple of 64) at which every decision of
a picture fits, the shortest last slice that fits at any width, and the
share of the 224-row last slice of a 3,840 x 4,320 picture that the bound
``T(60, 8) = 132,768`` takes.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Slices of 256 rows only
     - Last slice of 224 rows
     - Shortest last slice
     - Share at 3,840 x 4,320
   * - 14
     - 576
     - 704
     - 48 rows
     - 0.21
   * - 21
     - 896
     - 1,024
     - 72 rows
     - 0.31
   * - 28
     - 1,216
     - 1,408
     - 96 rows
     - 0.41

Every wider width fits too, up to 3,840. Near each threshold the margins
are small. With a 224-row last slice at 21 lanes, WIDTH 960 (``N = 16``)
gives 107,520 cycles against a bound of 110,592, and 1,024 gives 114,688.
At 14 lanes, WIDTH 640 (``N = 10``) gives 107,520 cycles against 107,568 and
misses by 48. The 576 of the 14-lane grade thus holds only for heights whose
last slice has 256 rows. A 4,320-row picture needs 704, and a last slice
shorter than 224 rows needs more.

The shortest last slice is reached at the widest picture. At WIDTH 3,840
(``N = 60``) the bound is 132,768 cycles, and at 21 lanes a slice lasts
1,920 cycles per row, so a last slice of 72 rows (138,240 cycles) fits and
one of 64 rows (122,880) does not. At each grade the shortest last slice of
the table fits from WIDTH 3,712 up. The share is the bound over the 224-row
slice at WIDTH 3,840, which lasts 645,120 cycles at 14 lanes, 430,080 at 21
and 322,560 at 28.

A change of geometry at a picture boundary follows the same rule. The last
slice of picture ``n`` is decided while the first slice of picture ``n+1``
fills, so its bound, with the ``N``, ``PASSES`` and dump of picture ``n``,
is judged against that first slice, with the WIDTH of picture ``n+1`` and
the smaller of its HEIGHT and 256 rows. A change to small pictures breaks
the rule whatever the width of picture ``n``. For example, the last slice
of a 1,024 x 480 picture has a bound of 110,592 cycles, while a 128 x 16
picture after it lasts 1,024 cycles at 21 lanes, and the sample stream waits
before the slice that follows.

The RTL's own worst case, measured in unit simulation with the fill side
taking every statistics bank one cycle in four, is
``P * (61*N + 9300) + 28*N*dump + 32`` for ``N >= 4``, which is below the
bound for every ``N`` up to 60. A solve takes 944 cycles and a quantization
185, whatever the data.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``ccalf_sample_in``
     - Skid buffer on the sample stream, picture framing and descriptor,
       drain band after each picture
   * - ``ccalf_linebuf``
     - Three luma row slots and the delayed chroma targets in LB0 to LB2
   * - ``ccalf_window``
     - Row choice, clamps, the seven differences and two targets of each
       position
   * - ``ccalf_lanes``
     - ``LANES`` multipliers and the 42 accumulators, clear and stall
   * - ``ccalf_flush``
     - Snapshot of the accumulators at each CTU segment end, read, add and
       write into the statistics memory
   * - ``ccalf_statbuf``
     - Two slice buffers in ST0 to ST2, busy flags, slice descriptors, bank
       arbitration
   * - ``ccalf_decide``
     - Decision sequencer: class sums, refit loop, output and dump
   * - ``ccalf_solver``, ``ccalf_divider``
     - Fixed-point elimination and back substitution, shift-and-subtract
       divider
   * - ``ccalf_quant``
     - Level search of each coefficient
   * - ``ccalf_select``
     - Cost of each candidate for each CTU, running best-cost compare
   * - ``ccalf_result_out``
     - Output FIFO and registers of the result stream
   * - ``ccalf_ahb``
     - AHB-Lite slave, registers and committed set (``hclk``)
   * - ``ccalf_cfg_sync``
     - Configuration and status transfer between ``hclk`` and ``clk``
   * - ``ccalf_refbus``
     - The two stages of the crossing bus
   * - ``ccalf_reset_tree``
     - Reset synchronizer, pipelined and replicated reset, reset done
   * - ``ccalf_sram``, ``ccalf_clock_gate``, ``ccalf_sync``,
       ``ccalf_reset_sync``
     - Wrappers of the SRAM, the clock gate cell and the synchronizers

Line buffer
~~~~~~~~~~~

Chroma row ``b`` of a slice needs luma rows ``2b-1`` to ``2b+2``. It is
computed while band ``b+1`` arrives, from rows ``2b-1``, ``2b`` and ``2b+1``
held in three row slots and row ``2b+2`` from the beat. A slot is one SRAM,
words 0 to 159, 24 samples (240 bits) a word, sample ``j`` of the word in
bits ``[10j+9:10j]``. After the read of a column, rows ``2b+2`` and ``2b+3``
are written over the slots of rows ``2b-1`` and ``2b``.

The Cb and Cr targets of chroma row ``b`` arrive with band ``b`` and are used
one band later. Target group ``g`` (chroma positions ``10g`` to ``10g+9``,
five beats) is 220 bits, position ``10g+j`` in bits ``[22j+21:22j]`` as
``{t_Cr, t_Cb}``. Group ``g`` lies in SRAM ``g mod 3``, word
``160 + floor(g/3)``, and each word is read and then written in place.

Band 0 of a picture is stored without computing. A beat of band ``k >= 1``
of a slice computes chroma row ``k-1`` of that slice. Band 0 of the next slice of the same
picture computes the previous slice's last chroma row, with row ``2b+2``
clamped. After a picture's last band, ``ccalf_sample_in`` issues a drain band
of ``WIDTH/4`` internal beats that computes the picture's last chroma row and
takes no input.

Lanes and flush
~~~~~~~~~~~~~~~

Products are numbered in the order of the statistics (interface page, words 0
to 5): product ``q`` feeds accumulator ``q``. A segment is one chroma row of
one CTU column (64 positions, or 32 in a half-width last column). At a
segment's first position each accumulator loads its product instead of adding
it (the clear). At a segment's end the 42 values move to the ``flush``
register, which adds them into the CTU's entry of the statistics memory. The
first chroma row of each CTU writes without reading. A stall (no position, or
``flush`` still busy) holds every lane.

Statistics memory
~~~~~~~~~~~~~~~~~

An entry is ``e = 60*buffer + n``. Bank ``j`` (ST0 to ST2) holds words ``2j``
and ``2j+1`` of every entry at addresses ``2e`` and ``2e+1``, 240 of its 256
words. Word ``w`` of an entry is 252 bits, statistic ``j`` in bits
``[36j+35:36j]``.

Each slice buffer has a busy flag. It is set when its slice starts filling
and cleared when the last beat of its message is accepted, or when its slice
is abandoned. The fill side checks the flag before the first write into a
buffer and waits while it is set. The fill side has priority at every bank,
and the decision side waits for a free cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - 889 ps
     - 5 ns
   * - ``hclk``
     - 2 ns, asynchronous to ``clk``
     - 5 ns, same edges as ``clk``

``rst_n`` enters a two-stage synchronizer with asynchronous assertion.
Its output feeds a reset tree of two registered stages, replicated for each
group of units. The port registers of ``smp_ready`` and ``res_valid`` are
cleared from the first stage, so both fall on a ``clk`` edge and never
between edges. A reset-done register is set one cycle after the last stage
of every replica has released, and both ports stay low until it is set and a
configuration record has been captured. Every core register has a
synchronous reset from its replica, except data registers that need none.

``hresetn`` is a synchronous reset of the ``hclk`` domain, timed as an AHB
input. The configuration record crosses by a toggle handshake: the ``hclk``
side loads a transfer register (no reset) and toggles a request, the core
captures the record when it sees the toggle through a two-stage synchronizer
and returns an acknowledge toggle. The core's request level ("configuration
needed") is set by its reset and cleared by a capture. Status crosses the
other way by synchronized levels (configured) and by a four-phase handshake
(frame error). The core raises a frame-error request once the previous
handshake has ended and holds any error that comes meanwhile, and the ``hclk``
side takes each raised request once. A core reset only lowers the request, so
it never sets frame_error.

Clock trees
-----------

The ``clk`` pin sits on the south edge near the middle, and the farthest
registers lie about 140 um east or west and 186 um north of it, some 330 um
of wire away. A buffered clock wire on M5 costs about 0.3 ps/um at SS, so
the trunk to the farthest leaf takes about 100 ps, and the clock gates, the
clustering levels and the leaf buffers add about 25 ps each. The tree of
``clk`` therefore has these targets at SS 0.63 V 100 C:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - Insertion delay of ``clk`` at the registers
     - at most 260 ps (29% of the period)
   * - Skew of ``clk`` over its registers
     - at most 30 ps
   * - Mean arrival of ``hclk`` registers against ``clk`` registers
     - within 15 ps
   * - Arrival at the SRAM clock pins
     - 40 to 80 ps ahead of the mean of the ``clk`` registers

The tree is built of SLVT buffers, which cut its insertion delay by about
15% against LVT ones for some 1,500 cells. The two trees must arrive
together because in mode ``shift`` both clocks have the same edges and the
functional paths between the domains are timed for hold. The ``hclk`` tree
(about 230 registers near the AHB pins) is therefore delayed at its root by a
chain of buffers. The SRAMs hold their inputs 50 ps after the clock, and
their read data has over 400 ps to spare, so each SRAM is clocked early by a
branch of its own from the root of ``clk``, with buffers at most 50 um apart.
Clocked with the registers, the SRAM inputs took about 5,500 hold buffers.

The tree builder and the ``hclk`` delay chain work on wires estimated from
placement, and the extracted ``clk`` tree comes out about 13 ps faster, with
a wider spread. The ECO stage therefore measures both targets again on the
extracted routed layout. Where the skew of ``clk`` exceeds 30 ps it upsizes
the leaf buffer of each register later than 28 ps after the earliest one,
and where the ``hclk`` registers are more than 15 ps late it takes delay
buffers off the chain until they are within 13 ps. Where a late leaf's cell
is at its largest size, the ECO upsizes the nearest buffer or clock gate
above it with a larger size, and it times the leaves again after each of up
to four rounds. The clock gates take the kit's ``ICGx1`` to ``ICGx4``, which
have the same clock pin. Release 1.3's 14-lane layout needed both (skew 31.7
to 27.6 ps, then one chain buffer off, +15.2 to +0.3 ps).

Both grades (release 1.3) use three settings of the tree and the hold
repair that release 1.2 brought in for the 21-lane grade:

* The leaves aim at a slew of 48 ps at SS, four fifths of the 60 ps limit,
  where the tree builder's own aim was about 33 ps. The leaves then drive
  about 22 registers each instead of 16, and the tree has some 1,050
  buffers instead of 1,400, with the same insertion delay.
* The clock gate of the crossing bus's first stage (``u_refbus.u_gate_a``)
  leads the mean of the ``clk`` registers by about 18 ps at SS (16 ps at 14
  lanes, from that grade's own need of 4.3 ps at FF at the tree stage). Its
  registers capture ``ref_in_*``, whose budget counts from the mean, and at
  the tree stage those inputs missed hold by 5.9 ps at FF, 12 ps with the
  routing margin, which is about 18 ps at SS. Stage A sends to stage B over
  about 90 um of wire, which keeps over 20 ps of hold slack with the lead,
  and the port-register window of the sign-off is 5% of the period (44 ps).
  The sample entries were tried too: their lead moved the hold need onto
  ``beat_data``, whose path from the entries has under 6 ps of slack, so
  they stay on the normal tree.
* Hold is repaired with the kit's delay cells ``HB2xp67`` to ``HB4xp67``
  besides buffers. They give two to three times the delay of a ``BUFx2`` at
  FF for about the same area, but up to four times at SS, so the hold repair
  keeps 30 ps of setup slack.

Hold is repaired three times: to 0 ps on the tree's placement wires, to 6 ps
on the global routes, and to the ECO margin on the extracted routed layout.
Both grades keep at least +5 ps at FF, so the ECO margin is 5 ps, and the
routing margin of 6 ps is that figure plus the 1.1 ps by which one endpoint
in twenty lost hold slack from the global routes to extraction in release
1.1's layout (``runs/grade-l21-hold-change-1.1.txt``). Release 1.0 kept an
ECO margin of 2 ps.

Input budgets count from the register nearest the mean clock arrival. The
flow times both corners in one session and takes the register nearest the
mean at both, while sign-off times each corner alone and takes the one
nearest that corner's mean, which lay up to 10 ps earlier at FF in the
21-lane tree. The flow then read the inputs of stage A 5.5 ps better than
sign-off. The ECO stage of both grades therefore first times the routed
layout at FF alone in each mode (``flow/port_hold.tcl``) and gives every
input end under its margin there a delay buffer too. Its clock edits move
the mean again, so it then times its own result at FF alone and gives any
input end still under the margin a delay buffer (``flow/eco_ports.tcl``).

Clock gating
------------

Every register group that loads under an enable is clocked through the
clock-gate wrapper ``ccalf_clock_gate``, with the load as the gate's enable
and no feedback multiplexer in front of its flops. The kit has no flop with
an enable, so a register written as ``if (load) q <= d`` would be built as a
multiplexer that feeds the flop's output back, and the flop would be clocked
in every cycle while it holds. An array written one word at a time gets one
gate per word, with the word's select in the enable. A gate is never placed
behind another gate: where a group sat on a coarse gate, its own gate takes
the coarse enable and the load together from the root clock.

The gate samples its enable while the clock is low, a gate delay and its
sub-tree ahead of its flops' edge, so every enable comes from registers or a
shallow decode of them. Four enables include input ports: the result port
register's (``res_ready``), the sample entries' and the picture start's
(``smp_valid``, ``smp_sof``), the AHB address phase's (``ahb_hsel``,
``ahb_htrans``, ``ahb_hready``) and that of the crossing bus's first stage
(``u_refbus.u_gate_a``), which takes ``ref_in_valid`` straight from its port
and is clocked early for it (see Clock trees). Each is timed from that port's
budget, 400 ps for ``ref_in_valid``.

A register with a synchronous reset is reset only when its gate is open, so
the enable of every gate whose flops have a reset value includes the reset
of their own domain (``!rst_n`` of the unit's replica, or ``!hresetn``).
Scan shift opens every gate through its SE pin on ``scan_en``.

The following keep their multiplexer form. ``scripts/gating_exceptions.csv``
lists each with its reason, and ``make enable-flops`` fails on any other
register that loads under an enable (``runs/gating-counts-1.3.txt``).

.. list-table::
   :header-rows: 1

   * - Registers
     - Reason
   * - ``u_decide.u_quant.best_level``, ``best_error`` (61 bits)
     - Deep load: a 56-bit signed compare of the new error with the best
   * - ``u_decide.u_select.best_cost``, ``best_class`` (59 bits)
     - Deep load: a 56-bit signed compare of a filter's cost with the
       reference
   * - ``u_decide.state`` (4 bits)
     - Deep load: the sequencer leaves its class search on a compare per CTU
       and a 60-input OR
   * - ``u_decide.class_new`` (60 words of 3 bits), the 35 sign bits of the
       class sums
     - Groups under four bits
   * - Pointers, counters, flags and one-hot state of three bits or fewer in
       ``ahb``, ``cfg_sync``, ``decide``, ``quant``, ``solver``, ``divider``,
       ``flush``, ``lanes``, ``linebuf``, ``result_out``, ``sample_in``,
       ``statbuf`` and ``window`` (74 groups, 119 bits)
     - Groups under four bits

Synchronizer stages, the reset tree and registers that load in every cycle
of their region have no enable and need no entry. In both grades 458 register
bits keep a feedback multiplexer, all of them listed, against 4,642 bits in
release 1.2.

Scan
----

Every flop is a scan flop except the two stages of the ``rst_n`` synchronizer,
which need an asynchronous reset that the kit's scan flops lack. There are 24
chains, balanced to within one flop. Each chain holds flops that lie
together, and once the clock trees are built its flops are ordered by leaf
buffer, so that a shift path mostly joins two flops of one leaf and sees
little skew. A chain visits the flops of each clock gate as one run, and
within it each run of eight leaves from the latest leaf to the earliest, with
the first and last leaves of the run kept at its ends, so that most shift
paths between leaves go from a later clock to an earlier one and gain hold
slack. A chain that passes from ``hclk`` to
``clk`` registers has a lockup latch. Clock gates are ``ICGx1_ASAP7_75t_L``
cells with their SE pin on ``scan_en`` (the ECO may take a larger size).

Floorplan
---------

The floorplan follows the data flow. Both SRAM groups stand against the north
edge, the line buffer (LB0 to LB2) in the west and the statistics (ST0 to ST2)
in the east. The sample pins sit in the central gap between them, above
``sample_in`` and ``window``. The logic fills one band across the south: the
lanes below the window, ``flush`` below the statistics group, ``decide`` and
``result_out`` in the south-east next to the result pins, ``ahb`` and
``cfg_sync`` in the south-west. The crossing bus enters at the west edge and
leaves at the east edge, inside that band, below the SRAMs. Bit k of the bus
enters and leaves at the same height, the bits six M4 tracks apart in bit
order, and each of its two register stages stands in a column across the
band, at one third and two thirds of the core width. The bus then runs
straight, and its three segments (west pin to the first stage, first to
second, second to the east pin) are each about 92 um long.

Each SRAM is 33.25 x 84 um with all its pins on one long edge (M4). Every
SRAM is placed R0 or MY, with its pin edge facing the central gap or a channel
shared with a neighbour's pin edge (LB0 with LB1, ST1 with ST2). Six SRAMs
take 199.5 um of width. A shared pin channel is 12 um (room for the pin
access of two SRAMs and the registers at their outputs), the central
gap at least 30 um, and the halos 2 um. The core width is therefore at least
199.5 + 2 x 12 + 30 + 2 x 2 (outer halos) = 257.5 um, and its height is
set by the 54% utilization at RTL freeze and the 1.5:1 aspect. At the freeze
this gave a core of 276.966 x 185.76 um and a die of 281.286 x 190.08 um,
which stay fixed from then on. The floorplan script states these widths, and
the floorplan check holds the placed design to them.

Signals route on M1 to M7. The power grid is on M8 and M9, joined to the cell
rails and to the SRAM supply pins on M4 by via stacks. Straps of each net run
every 15 um on M9, 0.6 um wide, with M8 straps every 12 um over the SRAMs
only. Each via stack is two cuts wide: five cuts at the 114 nm pitch make
an M5 pad of 480 nm, an even multiple of the M5 width, which the rules
forbid, and two cuts leave more signal tracks free under each strap. Every
stack passes one V5 cut either way.

Spare cells
~~~~~~~~~~~

Both grades carry spare cells for logic fixes after tape-out, in clusters
over the standard-cell area. Every point of the rows must lie within 15 um
of a full cluster, and the spares should take about 1 to 2% of the logic's
cell area. The rows fill the band south of the SRAMs (276.97 x 99.76 um) and
the three gaps of the SRAM row, each 86.0 um high: the two pin channels
(8.0 um between the halos) and the central gap (45.5 um). Each region is
split into the fewest equal grid cells whose half diagonal is at most
13.5 um, so that 1.5 um of the 15 um is left for legalization around each
cluster point:

.. list-table::
   :header-rows: 1

   * - Region
     - Grid
     - Cell of the grid
     - Half diagonal
   * - Band
     - 16 x 5
     - 17.31 x 19.95 um
     - 13.2 um
   * - Pin channel (each)
     - 1 x 4
     - 8.0 x 21.5 um
     - 11.5 um
   * - Central gap
     - 3 x 4
     - 15.2 x 21.5 um
     - 13.2 um

That gives 100 clusters. A cluster holds two ``INVx1``, one ``INVx2``,
``BUFx2``, ``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, ``AOI22x1``,
``AO22x1``, ``OAI22x1``, ``XOR2x1``, ``XNOR2x1`` and one ``SDFHx1``, all LVT,
1.81 um2, with two ``TIELOx1`` (0.09 um2) that tie every input low. Every
fourth cluster adds an ``ICGx1`` (0.26 um2). The kit has no 2:1 multiplexer,
so the AO22 with an inverter stands for one. The 100 clusters take
100 x 1.89 + 25 x 0.26 = 196 um2, 1.6% of the placed logic's 12,156 um2.
Spares are inserted as the first step of the clock-tree stage with every
logic cell locked. No spare joins a scan chain or a clock tree, and their
outputs stay open.

Stimulus generator
------------------

The testbench and the model make the same pictures from a few numbers, so
only expected results are stored. All arithmetic is on unsigned 32-bit values
and wraps::

    mix(v):  v ^= v >> 16;  v *= 0x7feb352d;  v ^= v >> 15;  v *= 0x846ca68b;  v ^= v >> 16
    h(seed, plane, x, y) = mix(seed*0x9e3779b1 + plane*0x85ebca77 + y*0xc2b2ae3d + x*0x27d4eb2f)

A picture is given by WIDTH ``W``, HEIGHT ``H``, a content kind and a seed
``s``. Luma ``L(x, y)`` and, for chroma position ``(xc, yc)``, the originals
``O_c`` and ALF outputs ``A_c`` (``c`` = 0 for Cb, 1 for Cr) are:

.. list-table::
   :header-rows: 1

   * - Kind
     - Luma
     - Chroma
   * - 0, natural
     - ``((3x + 2y) mod 512) + (h(s,0,x,y) & 255) + 128``
     - ``O_c = 200 + (h(s,1+c,xc,yc) & 511)``,
       ``A_c = clamp(O_c - q_c, 0, 1023)``
   * - 1, colour bars
     - ``64 + 128 * floor(8x / W)``
     - ``O_c = 300 + 50 * floor(16xc / W) + 20c``,
       ``A_c = O_c - ((h(s,3+c,xc,yc) & 15) - 8)``
   * - 2, black
     - 0
     - ``O_c = A_c = 0``

For kind 0, ``q_c = ((sum over i of T_c,i * e_i) >> 7) + (h(s,3+c,xc,yc) & 31) - 16``,
where ``e_i`` are the seven tap differences of position ``(xc, yc)`` taken
from ``L`` with both coordinates clamped to the picture (no slice clamp and
no virtual boundary), and ``T_c`` is the row of this table chosen by
``u = floor(xc / 64) mod 4`` for Cb and ``(u + 1) mod 4`` for Cr, negated for
Cr:

.. list-table::
   :header-rows: 1

   * - Row
     - T0 to T6
   * - 0
     - 8, -4, -4, 2, 16, 2, -8
   * - 1
     - -16, 4, 4, 0, 0, 0, 8
   * - 2
     - 4, 8, 8, -2, -4, -2, 0
   * - 3
     - 0, 0, 0, 0, 0, 0, 0
