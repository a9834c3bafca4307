===========================================
Run 1: first synthesis and the column count
===========================================

We synthesized the complete block for the first time at COLUMNS = 40, with Yosys at the SS corner, LVT, RVT
and SLVT cells, ABC at a delay target of 814 ps and unit boundaries kept through mapping. The RTL was the
tree at 080c3e1 with the training engine's test_se connected in a build copy, since the top left it open.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Plan
   * - trn_engine
     - 29,654
     - 4,430
     - 21,000
   * - dpd_datapath
     - 25,802
     - 3,430
     - 25,000
   * - ahb_regs
     - 1,248
     - 163
     - 2,000
   * - dpd_capture
     - 222
     - 30
     - 1,000
   * - controllers, synchronizers, channels, tx control, memory wrappers
     - 283
     - 3,060 (macros included)
     - 900
   * - Total
     - 57,209
     - 11,113
     - about 50,000

Inside the datapath the MAC array took 17,261 cells (about 3,400 a slice), the output stage 4,597, the
accumulators 2,817 and the features 1,378. The eight training lanes took 2,958 to 3,422 cells each.

Of the 57,264 mapped cells, 3,451 are buffers, so the logic count that sizing compares with 52,000 is about
53,800. One slice fewer (COLUMNS = 32) would give about 50,400 and one more (48) about 57,200. We keep
COLUMNS = 40, which is nearest to 52,000, and add no logic to reach the count.

The training engine is 41% over the plan. Its 244 working weights alone are 3,904 flops, and its eight
16 x 16 multipliers about 6,500 cells. We took a clock gate per lane for the W1 rings, which the plan allows on
clk_trn, and which saved about 6,500 cells of hold multiplexers.
