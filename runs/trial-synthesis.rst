Trial synthesis and the lane count
==================================

The first synthesis of the full RTL was run at each legal ``LANES`` value with
the SS Liberty of LVT and SLVT cells, every register kept, and the functional
SDC. Counts include scan-capable flops after synthesis and exclude the six
SRAMs.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
   * - 14
     - 69,222
     - 16,680
   * - 21
     - 71,043
     - 16,998
   * - 28
     - 75,270
     - 17,438

The plan sets ``LANES`` to the value whose count comes nearest 51,000, so it
is 14 (commit ``b0b12a7``). The block then takes one chroma position every
three cycles, 375 M positions/s, which carries 8K at 90 pictures per second.
The bench's ``workload`` run measures 2.9999 cycles per position.

Every count is 36 to 48% above the plan's estimate. The lanes themselves
differ little between the three values. The registers are the main cause:
about 6,100 in the decision unit (class sums, the working matrix and the
normalized copy, the shared multiplier pipeline), 2,600 in the line buffer
(SRAM output registers, output queue and write gathering), 2,400 in the lanes
and 2,300 in the flush snapshot. Synthesis estimated the decision unit alone
at about 34,000 cells. Reducing it (a narrower multiplier sequenced over more
cycles, the working matrix in a register file) is listed in
``signoff/pending`` and was not attempted in this run.
