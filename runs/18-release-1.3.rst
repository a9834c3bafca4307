=================================================
Release 1.3: scan enable in func (runs 31 and 32)
=================================================

Release 1.3 is the spare-cell respin of run 30 with the scan enable qualified by test_mode. The Modes table
of *Clocking and test modes* leaves test_se free in func, but the raw pin acted as a scan enable there: each
training lane drove its W1 ring clock gate's test enable with it, scan insertion tied every SE pin to it, and
the pulse-count segment shifted on it. func.sdc held test_se at 0, so no timing result covered the state. The
locked bench's capture_train and conflicts runs now hold test_se high in func, and both failed on the RTL of
78ee1fe::

    capture_train  BENCH FAIL 516 error(s) in capture_train, first: after training with passes = 1: working
                   weight 0 reads 00000206, expected 00000200
    conflicts      BENCH FAIL 8422 error(s) in conflicts, first: output at cycle 37639 (input e8d01c1ed4d1d239):
                   got e8ad1e48cf31cdfc, set 3 gives e2c61823df23be4c, set 2 gives e63c1f80d03fcc41

A kit AND gate at the top (u_scan_enable) now gives scan_enable = test_mode & test_se. It drives the ring
gates' test enables and the segment's shift enable, and ``flow/scan.tcl`` connects every SE pin to its output
(10,466 pins on the scan netlist: 10,458 flops and 8 ring gates). func.sdc times test_se as an asynchronous
test input into the controllers' synchronizers, its only loads while test_mode is low, and the crossing list
names it. With the change every bench run passes on the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - 31
     - 11748f4, then the same with the flow's view changed
     - ``make signoff`` in a fresh clone, twice
     - both stopped at the clock-tree stage after 29 min
   * - 32
     - a318d0d
     - ``make signoff`` in a fresh clone, then ``--release``
     - SIGNOFF PASS, 28 passed, every own check passing; ``--release`` SIGNOFF PASS, 29 passed, record 19 of 19

Run 31
======

func.sdc gave test_se an input delay and a bound of the clk_tx period. The flow's timing view lifts test
mode's case analysis, so that repair reaches the scan-enable and test-mode trees, and there test_se reached the
controllers' mux selects and every clock tree behind them as data::

    Startpoint: test_se (input port clocked by clk_shift)
    Endpoint: u_coeff_mem.macro_0/wclk (internal path endpoint)
       5    6.1   33.3   39.3   51.3 v input6481/Y (BUFx2_ASAP7_75t_L)
       7   19.2  117.3   80.9  132.1 v _078287_/Y (AND2x2_ASAP7_75t_R)
       6   18.1  212.5  107.9  240.1 ^ u_occ_trn.u_mux.u_select_inv/Y (INVx1_ASAP7_75t_SL)
     123  204.0 1026.1  525.3  765.4 ^ clone6538/Y (AO22x2_ASAP7_75t_SL)

Timing repair at placement cloned the clk_trn mux (clone6538), and the clock-tree stage then found no clock
arrival at a register file's pin::

    worst slack max -5168.17
    Error: cts.tcl, 150 Empty command name ""

A second attempt dropped only the input delay in the flow's view. The bound alone still started paths at
test_se (-4,098 ps at the same pins in a session on its global placement), and it stopped in the same way.
a318d0d gives test_se its own delay, bound and hold exception in func.sdc, and the flow's view drops all
three, so that no path starts at test_se there, as before the change. Sign-off's func keeps them: with
test_mode held low, test_se reaches only the synchronizers' first stages and the inputs of three AND gates.

Run 32
======

``make signoff`` in a fresh clone at a318d0d, 12 threads, empty build folder, lock compared. The flow reached
detailed routing in 2 h 17 min (route 63 min 39 s, 0 markers; run 30: 1 h 14 min and 32 min 19 s). CI's
layout and function groups ran beside it at 3 and 2 threads from placement to the middle of the route; the rest
of the slowdown was not traced. The closure ECO:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ECO repair before the route
     - 11 cells added or resized, 25 nets; two guarded delay cells (HB4 at writeback.lane_select[1]_reg/SI,
       -2.1 ps, and at macro_4/ren_in, -0.1 ps)
   * - Route of the changed nets
     - 25 nets, one attempt, 1,633 s, 0 markers
   * - Repair on the routed parasitics
     - worst setup +18.8 ps and hold +3.8 ps over every mode; 4 hold endpoints within 5 ps (3.8, 1.7, 4.4 and
       4.7 ps: macro_2/wdata_in[9], two first stages of the register file's level synchronizer and the
       segment's head), 4 HB4 added, 0 left
   * - Route after repair
     - 8 nets, one attempt, 1,917 s, 0 markers
   * - Leakage recovery
     - 6,284 logic cells to a higher threshold voltage

Sign-off: SIGNOFF PASS, 28 passed (gatesim ran capture_train and conflicts with test_se high on the synthesized
and the final netlist, 24 of 24 items). Own checks: scan-sim (16 chains, 10,462 flops, 146,096 bits),
test-scan-sim, clock-checks, test-clock-checks, mode-select-delay (216 to 351 ps against 2 ns),
test-mode-select-delay, occ-sim, fourstate-sim and sync-readback-sim all pass. The whole ``make signoff`` took
4 h 37 min 50 s, peak 24.3 GB. ``--release`` on its own output folder: SIGNOFF PASS, 29 passed, record 19 of
19. ``make views`` and ``make test-views`` pass, and ``make integration-doc RUN="run 32"`` wrote the
integration tables.

.. list-table:: Run 32 against run 29 (release 1.2) and run 30
   :header-rows: 1

   * - Figure
     - Run 29
     - Run 30
     - Run 32
     - Cause of the move from run 30
   * - Setup SS, worst (func and capture)
     - +24.6 ps (clk_tx)
     - +6.5 ps (clk_trn)
     - +18.7 ps (clk_tx, m_axis_tdata[0] output; registers +22.4 ps)
     - new placement; clk_trn +24.5 ps in the flow's final report
   * - Hold FF, every mode
     - +0.20 ps
     - +5.29 ps
     - +5.28 ps
     - repair on the routed parasitics to 5 ps (lane 4, ring[20][3] to old_weight[3])
   * - Hold shift, SS / TT
     - +13.5 / +10.7 ps
     - +24.6 / +14.8 ps
     - +21.7 / +14.1 ps
     - new placement
   * - Setup shift, SS
     - +2.03 ns
     -
     - +2.41 ns (test_se to lane 3's ring[7][5]/SE)
     - the scan enable now passes the AND gate before its tree
   * - Clock-pin slew, TT
     - 50.8 ps
     - 40.2 ps
     - 51.4 ps (u_txset_dst.u_sync.stage2_reg/CLK)
     - new trees; not traced further
   * - Insertion / skew clk_tx
     - 307.0 / 46.1 ps
     - 298.6 / 50.8 ps
     - 309.6 / 57.5 ps
     - new trees; not traced further
   * - Insertion / skew clk_trn
     - 327.6 / 55.0 ps
     - 309.1 / 36.6 ps
     - 337.9 / 54.1 ps
     - new trees; not traced further
   * - Mode-select delay
     - 
     - 258 to 434 ps
     - 216 to 351 ps
     - new placement
   * - Mutants, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
     - 28 of 30 / 17 of 20
     - 25 and 27 on the scan-enable gate (no longer set aside); 93 by proof time-out
   * - Static drop VDD / VSS
     - 6.26 / 8.07 mV
     - 6.61 / 7.79 mV
     - 6.26 / 7.72 mV (0.99 / 1.22%)
     - new placement; not traced further
   * - Power at the workload, SS
     - 122.491 mW
     - 122.401 mW
     - 122.389 mW (leakage 2.204 mW)
     - 6,284 cells recovered against 5,522; not traced further
   * - Synthesized / placed cells
     - 57,627 / 60,803
     - 57,737 / 61,176
     - 57,738 / 61,082
     - the scan-enable gate; fewer repair cells
   * - Cell area
     - 9,517 um2
     - 9,652 um2
     - 9,547 um2
     - more cells at a higher threshold voltage and fewer repair cells; not traced further
   * - Routed utilization
     - 57.2%
     - 57.8%
     - 57.3%
     - as cell area
   * - Wire length
     - 454,434 um
     - 447,912 um
     - 431,896 um
     - new placement
   * - Detailed route / closure ECO routes
     - 26 min 32 s / every signal net, 1,752 s
     - 32 min 19 s / 901 s and 806 s
     - 63 min 39 s / 1,633 s and 1,917 s
     - slower machine or load; not traced

What failed or went unchecked
=============================

- Both attempts of run 31 stopped at the clock-tree stage; run 32 is one
  uninterrupted ``make signoff`` from a clean clone.
- Mutants 25 and 27 survive, and no test was added for them (*Verification notes*).
- The detailed route took twice as long as in run 30; the cause was not traced.
- Clock-pin slew, insertion and skew grew against run 30 and stay within their limits; not traced.
- Releases 1.0 to 1.2 keep the fault: test_se must be held low in func there.
