===============================================
Runs 2 and 3: ripple adders at global placement
===============================================

Run 2 stopped in timing-driven global placement::

    [ERROR RSZ-3006] ... dont_touch

The clock controller cells carried dont_touch, which also blocked buffering of their enable nets. We removed it
(the cells are instantiated by name in the wrappers, and synthesis keeps them without it), narrowed the macro
halos to 1.08 um and the channels to 2.7 um, and widened the spacing of the south macro row.

Run 3 then placed the block and missed clk_tx badly:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
   * - clk_tx
     - -168.8
   * - clk_trn
     - -37.5
   * - clk_fab
     - +431.5

TNS was -50,785 ps over 635 clk_tx endpoints (MAC array 239, output stage 191, accumulators 160). Every worst
path was a chain of 8 to 12 AO21, AO32 and OA31 cells. ABC, given 814 ps, had turned the RTL's parallel-prefix
adders back into ripple chains to save area, because its delay model leaves out clock-to-output, setup,
derates, uncertainty and wires. On the datapath alone, without wires, a target of 450 ps took the worst slack
from -120.7 ps to 0 for the same cell count and 0.6% more area.

Fix: per-unit ABC targets (datapath 450 ps, training engine 650 ps, the rest 814 ps) and timing repair at
placement. The datapath's author also wrote its adders and carry-save trees out as gates, so that a plain `+`
no longer leaves ABC a ripple chain to choose.
