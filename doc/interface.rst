Interface
=========

This page gives what you see at the ports and registers of ``ccalf``. It is
complete enough to build a testbench from. The function behind it (window,
statistics, solve, quantization and selection) is in the specification.

Ports
-----

Every port of the core domain is registered at the block edge. Budgets count
from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low, asserted and released at any time
   * - ``hclk``
     - in
     - 1
     -
     - south
     - AHB clock, 2 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - south
     - AHB reset, active low, synchronous to ``hclk``
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - north
     - Sample beat valid
   * - ``smp_sof``
     - in
     - 1
     - ``clk``
     - north
     - First beat of a picture
   * - ``smp_data``
     - in
     - 160
     - ``clk``
     - north
     - Sample beat, see `Sample beat`_
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - north
     - The block takes the beat in a cycle with valid and ready high
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - south
     - Result beat valid
   * - ``res_first``
     - out
     - 1
     - ``clk``
     - south
     - First beat of a slice message
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - south
     - Last beat of a slice message
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - south
     - Result beat, see `Result stream`_
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - south
     - The receiver takes the beat in a cycle with valid and ready high
   * - ``ref_in_valid``, ``ref_in_tag``, ``ref_in_data``
     - in
     - 1, 8, 256
     - ``clk``
     - west
     - Crossing bus input
   * - ``ref_out_valid``, ``ref_out_tag``, ``ref_out_data``
     - out
     - 1, 8, 256
     - ``clk``
     - east
     - Crossing bus output, exactly two cycles after the input
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - south
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - ``hclk``
     - south
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - test
     - south
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - 24
     - test
     - south
     - Scan chain ends. ``scan_out`` is 0 in the RTL and is driven by the
       chains after scan insertion.

``ahb_hburst`` and ``ahb_hprot`` are accepted and ignored.

Sample beat
-----------

A beat carries a block of 4 x 2 luma samples and the two co-located chroma
positions of each component. Beats arrive in raster order of these blocks:
``WIDTH/4`` beats form a band (two luma rows), bands run top to bottom, and
``HEIGHT/2`` bands form a picture. Beat ``m`` of band ``k`` holds luma columns
``4m`` to ``4m+3`` of rows ``2k`` and ``2k+1``, and chroma positions ``2m`` and
``2m+1`` of chroma row ``k``. Every sample is 10 bits, unsigned.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[10j+9:10j]``, j = 0..3
     - Luma, row ``2k``, column ``4m+j``
   * - ``[40+10j+9:40+10j]``, j = 0..3
     - Luma, row ``2k+1``, column ``4m+j``
   * - ``[89:80]``, ``[99:90]``
     - Cb ALF output, positions ``2m``, ``2m+1``
   * - ``[109:100]``, ``[119:110]``
     - Cr ALF output, positions ``2m``, ``2m+1``
   * - ``[129:120]``, ``[139:130]``
     - Cb original, positions ``2m``, ``2m+1``
   * - ``[149:140]``, ``[159:150]``
     - Cr original, positions ``2m``, ``2m+1``

``smp_sof`` is high on the first beat of each picture and low on every other
beat.

Picture framing
~~~~~~~~~~~~~~~

The block takes the geometry of a picture from the configuration record that
it holds when the picture's first beat arrives (the picture descriptor, see
`Configuration transfer`_). It then expects exactly
``WIDTH/4 * HEIGHT/2`` beats.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Beat with ``smp_sof`` while no picture is open
     - Starts a picture.
   * - Beat without ``smp_sof`` while no picture is open
     - Taken and discarded. STATUS.frame_error is set unless the block is
       waiting for a first picture after a core reset.
   * - Beat with ``smp_sof`` while a picture is open (early start)
     - STATUS.frame_error is set. The open picture is abandoned. A slice
       whose input is complete is still decided and sent. For a slice other
       than the picture's last, its input includes band 0 of the next slice,
       which completes its last chroma row. Every other slice of the picture
       is dropped, produces no message, and frees its buffer. The beat itself
       starts the new picture, after the block has finished the slices that
       it keeps.
   * - Picture complete
     - The next beat must carry ``smp_sof``.

Slices and CTUs
~~~~~~~~~~~~~~~

A slice is 256 luma rows (two CTU rows of 128), and the last slice of a
picture holds the remaining ``HEIGHT mod 256`` rows when that is not zero. A
slice has ``C = ceil(WIDTH/128)`` CTU columns and ``R = ceil(rows/128)`` CTU
rows, so ``N = C*R`` CTUs (at most 60). CTU ``n = r*C + c`` is numbered in
raster order inside its slice. The last CTU column is 64 luma samples wide
when ``WIDTH`` is an odd multiple of 64.

Enable
~~~~~~

CTRL.enable is part of the configuration record and is sampled with the
picture descriptor at each first beat. A picture that starts while enable is
0 is taken and discarded at one beat a cycle, with one idle cycle near the
start of the picture, once the drain band of the picture before has ended.
It produces no statistics and no message. Changing enable never cuts a
picture.

Result stream
-------------

Each slice produces one message. ``res_first`` is high on its first beat and
``res_last`` on its last. A receiver that sees ``res_first`` drops any
message that it has not seen end, which is how a message cut by a core reset
is recognised. ``res_valid``, ``res_first``, ``res_last`` and ``res_data``
hold while ``res_valid`` is high and ``res_ready`` is low, except across a
core reset.

.. list-table::
   :header-rows: 1

   * - Beat
     - Content
   * - 0
     - Slice header
   * - 1
     - Cb component header
   * - 2 to 5
     - Cb filters 1 to 4
   * - 6 to 5+I
     - Cb CTU indices, ``I = ceil(N/16)`` beats
   * - 6+I
     - Cr component header
   * - 7+I to 10+I
     - Cr filters 1 to 4
   * - 11+I to 10+2I
     - Cr CTU indices
   * - 11+2I onwards
     - Statistics dump, ``24*N`` beats, only when the slice's dump flag is 1

Slice header
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - Picture number: 0 for the first picture after a core reset, then
       incremented at each started picture, modulo 2^16
   * - ``[20:16]``
     - Slice number inside the picture, from 0
   * - ``[26:21]``
     - N, the slice's CTU count
   * - ``[31:27]``
     - C, CTU columns
   * - ``[32]``
     - Dump flag
   * - ``[55:33]``
     - 0
   * - ``[63:56]``
     - 0xA5

Component header
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[2:0]``
     - Filter count F, 0 to 4
   * - ``[6:3]``
     - Passes run, 1 to 8
   * - ``[7]``
     - Component: 0 Cb, 1 Cr
   * - ``[55:8]``
     - 0
   * - ``[63:56]``
     - 0x5A

Filter beat
~~~~~~~~~~~

Filter ``k`` (1 to 4) carries coefficient ``i`` (0 to 6) in bits
``[8i+7:8i]`` as an 8-bit two's complement value in units of 1/128, one of 0,
±1, ±2, ±4, ±8, ±16, ±32, ±64. Bits ``[63:56]`` are 0. Filters above F are
all zero. The taps are in the order of the luma differences (see the
specification, Window).

Index beats
~~~~~~~~~~~

CTU ``n`` has its index in bits ``[4(n mod 16)+3 : 4(n mod 16)]`` of index beat
``floor(n/16)``: 0 for off, 1 to F for a filter. Unused nibbles are 0.

Statistics dump
~~~~~~~~~~~~~~~

For each CTU ``n`` in order, words 0 to 5, each as four beats. Beat ``q`` (0
to 3) of a word carries bits ``[64q+63:64q]`` of the 256-bit value
``{4'b0, s6, s5, s4, s3, s2, s1, s0}``, where each ``sj`` is a statistic as a
36-bit two's complement number.

.. list-table::
   :header-rows: 1

   * - Word
     - s0 to s6
   * - 0
     - R00 R01 R02 R03 R04 R05 R06
   * - 1
     - R11 R12 R13 R14 R15 R16 R22
   * - 2
     - R23 R24 R25 R26 R33 R34 R35
   * - 3
     - R36 R44 R45 R46 R55 R56 R66
   * - 4
     - Cb cross-correlations E0 to E6
   * - 5
     - Cr cross-correlations E0 to E6

``Rij`` is the sum over the CTU of ``d_i * d_j`` and ``E_i`` the sum of
``d_i * t`` (specification, Statistics).

Crossing bus
------------

``ref_out_valid``, ``ref_out_tag`` and ``ref_out_data`` equal ``ref_in_valid``,
``ref_in_tag`` and ``ref_in_data`` of exactly two cycles earlier whenever that
input was valid. While ``ref_out_valid`` is low, tag and data hold the last
valid transfer. The bus has no reset and passes traffic while the core is in
reset. ``ref_out_valid`` is defined from the second ``clk`` edge on.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Registers are 32 bits.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x000
     - CTRL
     - [0] enable, [1] dump, [2] commit
     - 0
     - enable and dump read back. Writing 1 to commit copies every register
       into the committed set and starts a transfer. commit reads 0.
   * - 0x004
     - LAMBDA
     - [23:0]
     - 0x003840
     - Lagrange multiplier, unsigned, 4 fractional bits (reset 900.0)
   * - 0x008
     - PASSES
     - [3:0]
     - 4
     - Pass limit, 1 to 8
   * - 0x00C
     - WIDTH
     - [11:0]
     - 3840
     - Luma samples, multiple of 64, 128 to 3,840
   * - 0x010
     - HEIGHT
     - [12:0]
     - 4320
     - Luma rows, multiple of 8, 16 to 4,320
   * - 0x014
     - STATUS
     - [0] frame_error, [1] configured, [2] transfer_pending
     - 0
     - frame_error is sticky and cleared by writing 1 to it. It is set once
       the block has processed the offending beat, which waits for the
       beats ahead of it and for a drain band in progress, and then crosses
       to ``hclk``. configured is high while the core holds a record.
       transfer_pending is high from the read that follows a commit, from
       the release of ``hresetn`` and while the core asks for a record,
       until the core holds the committed set.

Unused bits read 0. Reads of other addresses return 0 with OKAY.

Transfers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Transfer
     - Response
   * - Read, any size
     - Zero wait states, OKAY. ``ahb_hrdata`` is valid in the data phase.
       A read returns the whole word of its aligned address, and the
       master takes the byte lanes of its size.
   * - Write, word size, mapped address, value in range
     - One wait state (``ahb_hreadyout`` low in the first data-phase cycle),
       then OKAY. The register changes at the end of the second data-phase
       cycle.
   * - Write of an out-of-range value, to an unmapped or unaligned address,
       or of a size other than word
     - One wait state, then the two-cycle ERROR (``ahb_hresp`` high with
       ``ahb_hreadyout`` low, then high with ``ahb_hreadyout`` high). Nothing
       changes.
   * - Write to STATUS
     - Only bit 0 acts (write 1 to clear). OKAY.
   * - IDLE or BUSY, or ``ahb_hsel`` low
     - Zero wait states, OKAY.

Range checks: PASSES 1 to 8, WIDTH a multiple of 64 from 128 to 3,840,
HEIGHT a multiple of 8 from 16 to 4,320. In PASSES, WIDTH and HEIGHT, bits
above the field must be 0, or the write is out of range. CTRL, LAMBDA and
STATUS have no range and ignore bits above their fields. A read in the
address phase that follows a write returns the value that the write left.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The core works from one configuration record: WIDTH, HEIGHT, LAMBDA, PASSES,
CTRL.dump and CTRL.enable. Writing CTRL.commit copies the registers into the
committed set. AHB reset sets the committed set to the register defaults.
The ``hclk`` side sends the committed set to the core whenever it is dirty or
the core asks for a record, and no transfer is pending. It is dirty after a
commit and after the release of ``hresetn``. The core asks after its own
reset, until it captures a record. The core takes a record into effect at the
next first beat of a picture.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Commit while a transfer is pending
     - The set is copied at once. Dirty stays set, so a second transfer with
       the new set follows the first.
   * - Two commits on consecutive ``hclk`` cycles
     - The core ends with the set of the second commit.
   * - Registers written without a commit
     - Never reach the core.
   * - Commit during a picture
     - The picture keeps its descriptor. The next picture uses the new
       record.

Resets
------

Each reset acts on its own domain only.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - ``smp_ready`` and ``res_valid`` fall at the second ``clk`` edge after
       ``rst_n`` falls, or earlier, and never change between edges. The
       picture in progress and every slice not yet sent are abandoned, and a
       message in progress is cut. After release, both stay low until every
       core register has left reset and a configuration record has been
       captured. The block then discards beats until ``smp_sof``. The picture
       number restarts at 0. The AHB registers are unchanged, and the
       committed set is sent again because the core asks for it.
   * - ``hresetn`` alone
     - Registers and the committed set return to their defaults, and the
       defaults are sent to the core, which takes them at its next picture.
       A picture that starts before the defaults are in the core keeps the
       core's record. The picture in progress is not disturbed. A transfer in the first
       ``hclk`` cycle after ``hresetn`` rises is served.
   * - Both
     - As the two together. The core starts with the default record.

The crossing bus has no reset and is not affected by either.

Back-pressure and ordering
--------------------------

The block holds two slice buffers. A slice fills one while the other is
decided and sent. A buffer stays busy until the last beat of its message has
been accepted. When the next slice needs a buffer that is still busy, the
block stops taking beats (``smp_ready`` low) until it is free, so
``res_ready`` held low stalls the sample stream and loses nothing. Messages
leave in slice order.

Inside the block, the fill side has priority over the decision side at every
statistics bank, so the sample stream never waits for a decision except
through the busy buffers.
