===========================================
Spare-cell respin: first layout (run 30)
===========================================

Run 30 is the first layout of the respin that folds release 1.2 into the sources and lays down 30 islands of
spare cells (*Midge-DPD floorplan*, section Spare cells). It ran ``make signoff`` in a fresh clone beside the
working checkout, with an empty build folder, 12 threads and the lock compared. Its layout is not released: the
scan enable was found to act in func after it, and the mend needed a new layout (runs 31 and 32,
``18-release-1.3``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - 30
     - 7de4890, then 78ee1fe
     - ``make signoff`` in a fresh clone; after the first ECO route stopped, ``make signoff`` again in the same
       clone at 78ee1fe, from the ECO stage
     - SIGNOFF PASS, 28 passed, every own check passing; ``--release`` SIGNOFF PASS, 29 passed, record 19 of 19

Cause and fix
=============

The flow reached detailed routing in 1 h 14 min (route 32 min 19 s, 0 markers). The closure ECO's route of its
changed nets then stopped in the router's second optimization pass on a pin that it found no access point for,
on a net that the ECO had not touched::

    [ERROR DRT-1231] Pin u_trn_engine.g_lane[4].lane.weights.ring[16][10]_reg/SE does not have access point.

make stopped after 1 h 37 min 36 s. The router had been given the nets without wires and kept the rest; a
neighbour's pin lost its access once a new wire passed it. 78ee1fe makes such a route start again from the
stage's database with the named pin's net cleared as well, at most three times (``make eco``'s eco_route
macro and ``CLEAR_FILE`` in ``flow/eco_route.tcl``). The second ``make signoff`` in the same clone (1 h 21 min,
peak 24.3 GB) resumed at the ECO stage:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ECO repair before the route
     - 20 cells added or resized, 50 nets changed; one guarded delay cell (HB4 at macro_2/wdata_in[25], -4.0 ps)
   * - Route, attempt 1
     - stopped on DRT-1231 after about 14 min, on the same pin
   * - Route, attempt 2 (net1610 cleared)
     - 51 nets, 901 s, 0 markers
   * - Repair on the routed parasitics
     - 3 hold endpoints within 5 ps (4.5, 4.7 and 4.9 ps, SI pins), 3 HB4 added, 0 left
   * - Route after repair
     - 6 nets, 806 s, 0 markers
   * - Leakage recovery
     - 5,522 cells to a higher threshold voltage

The ECO took about 49.5 min in all.

Results
=======

Sign-off: SIGNOFF PASS, 28 passed, and every own check passed (scan-sim, test-scan-sim, clock-checks,
test-clock-checks, mode-select-delay at 258 to 434 ps, test-mode-select-delay, occ-sim, fourstate-sim,
sync-readback-sim). ``--release`` on its own output folder: SIGNOFF PASS, 29 passed, record 19 of 19, in
11 min 13 s. ``make views`` and ``make test-views`` passed once the view check counted the spares' open outputs
(11748f4).

.. list-table:: Run 30 against run 29 (release 1.2)
   :header-rows: 1

   * - Figure
     - Run 29
     - Run 30
     - Cause
   * - Setup SS, clk_tx
     - +24.6 ps
     - +26.3 ps
     - new placement
   * - Setup SS, clk_trn
     - +14.0 ps
     - +6.5 ps
     - new placement: writeback.active_reg to read_data[15] through the window read mux, with a 15.6 fF net at
       an OA21x2 of 75.7 ps; no cell of the path was swapped by the recovery
   * - Hold FF, every mode
     - +0.20 ps
     - +5.29 ps
     - repair on the routed parasitics to 5 ps
   * - Hold shift, SS / TT
     - +13.5 / +10.7 ps
     - +24.6 / +14.8 ps
     - chains stitched again; the clip flag no longer heads chain 2
   * - Clock-pin slew, TT
     - 50.8 ps
     - 40.2 ps
     - new trees (worst at lane 3, ring[18][14])
   * - Insertion / skew clk_tx
     - 307.0 / 46.1 ps
     - 298.6 / 50.8 ps
     - new trees
   * - Insertion / skew clk_trn
     - 327.6 / 55.0 ps
     - 309.1 / 36.6 ps
     - new trees
   * - Static drop VDD / VSS
     - 6.26 / 8.07 mV
     - 6.61 / 7.79 mV
     - new placement (worst at the clock buffers of macros 5 and 13); not traced further
   * - Power at the workload, SS
     - 122.491 mW
     - 122.401 mW
     - spares' leakage 1.1 uW of 2.214 mW; not traced further
   * - Synthesized / placed cells
     - 57,627 / 60,803
     - 57,737 / 61,176
     - folded clip flags, 390 spare cells
   * - Cell area
     - 9,517 um2
     - 9,652 um2
     - spares 38.0 um2
   * - Starting / routed utilization
     - 54.8 / 57.2%
     - 54.96 / 57.8%
     - spares
   * - Wire length
     - 454,434 um
     - 447,912 um
     - new placement
   * - Closure ECO route
     - every signal net, 1,752 s
     - 51 nets, 901 s, and 6 nets, 806 s
     - changed nets only

Spare reach: grid 31.46 x 23.60 um, islands up to 8.13 um off the grid, and the farthest row site 25.1 um
(Manhattan 33.8 um) from a spare of its kind, at the north edge between coefficient files 0 and 1.

What failed or went unchecked
=============================

- The run is not one uninterrupted ``make signoff``: the flow and the ECO's first route ran at 7de4890, the
  rest at 78ee1fe in the same clone.
- The retry was seen to work once, on one pin; a route that stops on another error still fails the stage.
- The scan enable acted in func (test_se drove the ring clock gates' test enables and every SE pin), which no
  check of this run covered: func.sdc held test_se at 0, and the bench held it low.
- clk_trn keeps +6.5 ps of setup margin.
- The farthest row site lies 25.1 um from a spare, against the plan's "about 20".
