====================================
Runs 4 to 9: placed timing met at SS
====================================

Runs 4 to 9 took the block from synthesis through detailed placement with the per-unit ABC targets of run 3,
at 8 threads. Timing is at SS with 5% OCV, 3% setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - clk_tx WNS (ps)
     - clk_trn WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
   * - 4
     - d42f11f
     - global placement
     - -35.3
     - +11.0
     - -57.8
     - +2.2
     -
   * - 4
     - d42f11f
     - detailed placement
     - +6.1
     - +13.8
     - 0
     - +2.2
     - 62,793
   * - 5
     - 276e904
     - detailed placement
     - +5.3
     - +8.1
     - 0
     - +1.7
     - 62,274
   * - 6
     - 276e904
     - detailed placement
     - +6.0
     - +20.7
     - 0
     - +1.8
     - 62,211
   * - 7
     - 276e904
     - global placement, chains stitched
     - -40.3
     - -16.8
     - -914.2
     - +1.9
     -
   * - 7
     - 276e904
     - detailed placement
     - +6.0
     - +15.0
     - 0
     - +1.8
     - 62,236
   * - 8
     - 276e904
     - global placement, chains stitched
     - -54.8
     - -4.6
     - -586.8
     - +2.2
     -
   * - 8
     - 276e904
     - detailed placement
     - +5.9
     - +17.6
     - 0
     - +2.3
     - 62,340
   * - 9
     - 276e904
     - global placement, chains stitched
     - -20.5
     - +2.9
     - -253.5
     - +2.0
     -
   * - 9
     - 276e904
     - detailed placement
     - +6.2
     - +27.7
     - 0
     - +2.1
     - 62,331

Run 4 left the scan-enable net unbuffered: the functional SDC held test_se at 0 by case analysis, so repair
never saw its 9,924 loads, and the net had a 72 ns slew. From run 5 the flow leaves test_se free, and from run
6 test_mode too, so both fanout trees are buffered. Run 5 also found a few pins 6 to 12 ps over the 320 ps
slew limit after legalization, and the flow now repairs again after detailed placement.

In run 6 the cells took 55% of the core after placement, and the threshold-voltage shares were LVT 30.1%,
RVT 63.5% and SLVT 6.4%. The IR estimate on that placement, at an activity of 0.2 with 2 mW per macro and supply
bumps 50 um apart on M7, gave 48.8 mW and a worst drop of 7.10 mV (1.13%) on VDD and 7.00 mV (1.11%) on VSS.
This is an estimate: the clock trees, routing and the signed-off workload's activity are not in it.

Run 7 stitched the 16 scan chains by location after global placement: five clk_tx chains of 618 to 619
flops, ten clk_trn chains of 680 to 681 and the clk_fab chain of 256, led by the controllers' four-flop
pulse-count segment. The chain wiring cost 32 ps on clk_tx at global placement (-8.2 ps before stitching,
-40.3 ps after), which repair and detailed placement took back. On the placed database the capture mode gave
+7.2 ps on clk_tx and +15.0 ps on clk_trn, and shift mode a hold miss of 0.65 ps from test_si[15] to the first
segment flop, which has a zero minimum input delay. Hold repair belongs to the clock-tree stage.

Run 8 set the routability target of global placement to 1.03. In run 7 the placer had spent eight
routability rounds that never got the overflow estimate under 1.013, held up by the clock nets of about 3,000
sinks that have no tree yet, and stopped at iteration 1,142. With the target just above that floor it stopped
at iteration 437, and the stage took 12.2 minutes in place of 14.7, with the same timing after detailed
placement. Run 9 left the controllers' pulse-count segment as a plain shift register on clk_shift rather than
scan flops, because the inverting scan flops would have turned a flush of zeros into one pulse in place of the
default two. It is the run of the scripts as committed, and its picture is in the README.

Not checked here: clock trees, routing, hold after the trees, and the capture and shift modes' slack.
