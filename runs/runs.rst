====
Runs
====

Timing is worst setup slack at SS with 5% OCV and 3% setup uncertainty, with ideal clocks before clock tree
synthesis and propagated clocks after it. Hold is the worst hold slack in func, at SS before the clock trees
and at SS and FF after them. Overflow is the global router's, and DRC the detailed router's marker count. Area is the standard-cell area with repair buffers, macros not included. The
function checks (bench, coverage, mutants) are recorded in 04-function-mutants.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS clk_tx (ps)
     - WNS clk_trn (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - 080c3e1
     - synthesis
     -
     -
     -
     -
     -
     -
     - 57,209
     - 8,087
     - 01-first-synthesis
   * - 2
     - 080c3e1
     - global placement, stopped (RSZ-3006)
     -
     -
     -
     -
     -
     -
     -
     -
     - 02-placement-ripple-adders
   * - 3
     - 080c3e1
     - global placement
     - -168.8
     - -37.5
     - -50,785
     - +1.8
     -
     -
     -
     -
     - 02-placement-ripple-adders
   * - 4
     - d42f11f
     - detailed placement
     - +6.1
     - +13.8
     - 0
     - +2.2
     -
     -
     - 62,793
     - 9,082
     - 03-placement-timing-met
   * - 5
     - 276e904
     - detailed placement
     - +5.3
     - +8.1
     - 0
     - +1.7
     -
     -
     - 62,274
     -
     - 03-placement-timing-met
   * - 6
     - 276e904
     - detailed placement
     - +6.0
     - +20.7
     - 0
     - +1.8
     -
     -
     - 62,211
     - 9,259
     - 03-placement-timing-met
   * - 7
     - 276e904
     - detailed placement, scan chains stitched
     - +6.0
     - +15.0
     - 0
     - +1.8
     -
     -
     - 62,236
     - 9,263
     - 03-placement-timing-met
   * - 8
     - 276e904
     - detailed placement, routability target 1.03
     - +5.9
     - +17.6
     - 0
     - +2.3
     -
     -
     - 62,340
     - 9,272
     - 03-placement-timing-met
   * - 9
     - 276e904
     - detailed placement, scripts at f77d115
     - +6.2
     - +27.7
     - 0
     - +2.1
     -
     -
     - 62,331
     - 9,266
     - 03-placement-timing-met
   * - 10
     - 276e904
     - global route (first clock trees); detailed route stopped in its second iteration
     - +5.0
     - +5.3
     - 0
     - +5.0
     - 0
     - 21,170 after the first iteration
     -
     -
     - 05-trial-signoff-equivalence, 06-clock-trees
   * - 11
     - 0f8f2cd
     - clock trees (attempt 4 of 06-clock-trees), placement estimate
     - +6.5
     - +19.9
     - 0
     - +3.5
     -
     -
     -
     -
     - 06-clock-trees
   * - 11
     - 0f8f2cd
     - global route and repair
     - +5.3
     - +5.3
     - 0
     - +4.3
     - 0
     -
     -
     -
     - 06-clock-trees
   * - 11
     - 0f8f2cd
     - detailed route, fill, GDS; make signoff (SIGNOFF FAIL, 23 checks passed)
     - +84.6 (flow, extracted); no signoff miss
     - -32.5 (signoff, SS)
     - -443
     - -65.2 (shift, SS); -3.4 (func, FF)
     - 0
     - 0
     - 59,113
     - 9,362
     - 07-first-signoff
   * - 12
     - 5d2f4dd
     - clock trees, stopped in the functional repair (DPL-0033, a fixed controller mux overlapped)
     -
     -
     -
     -
     -
     -
     -
     -
     - 09-clock-structure
   * - 13
     - 5d2f4dd
     - placement (synthesis of 1fed219, 54.8% starting utilization)
     - +4.5
     - +33.9
     - 0
     - +1.5
     -
     -
     -
     -
     - 09-clock-structure
   * - 13
     - 5d2f4dd
     - clock trees and hold repair in func, shift and capture, placement estimate
     - +6.3 (func); -47.0 (capture)
     - +25.6
     - 0
     - +3.5 (func FF); +5.0 (shift FF); +5.3 (capture FF)
     -
     -
     -
     -
     - 09-clock-structure
   * - 13
     - 5d2f4dd
     - global route and repair
     - +4.3
     - +6.7
     - 0
     - +5.0
     - 0
     -
     - 59,739
     -
     - 09-clock-structure
   * - 13
     - 5d2f4dd
     - detailed route (0 markers, 80 min on 12 threads), fill, GDS; make signoff at ece9033 (SIGNOFF FAIL: 23
       passed, gatesim and rtl pass but their pending rows were still listed; open slack, clocks, electrical)
     - -3.2 (signoff, SS)
     - -11.8 (signoff, SS)
     - -23.4
     - -14.7 (shift, SS); -1.8 (func, FF)
     - 0
     - 0
     - 59,739
     - 9,410
     - 09-clock-structure
   * - 14
     - 5d2f4dd
     - placement (an empty build folder; global placement at f999a17, placement at dd66798 with a BUFx2 at
       every input port)
     - +4.5
     - +33.9
     - 0
     - +23.5
     -
     -
     -
     -
     - 11-clean-run
   * - 14
     - 5d2f4dd
     - clock trees and hold repair in func, shift and capture, placement estimate
     - +6.7 (func); -47.0 (capture)
     - +25.6
     - 0
     - +5.2 (func FF); +5.7 (shift FF); +5.0 (capture FF)
     -
     -
     -
     -
     - 11-clean-run
   * - 14
     - 5d2f4dd
     - global route, repair in func, hold in shift and capture, func again (f014c5d)
     - +20.3
     - +24.8
     - 0
     - +12.0
     - 0
     -
     -
     -
     - 11-clean-run
   * - 14
     - 5d2f4dd
     - detailed route (0 markers, 90 min on 12 threads), fill, GDS; make signoff (SIGNOFF OPEN: 25 passed;
       open slack, clocks, electrical)
     - +16.4 (signoff, SS)
     - +14.6 (signoff, SS)
     - 0
     - -9.8 (shift, FF, 1 endpoint); +2.9 (func, FF)
     - 0
     - 0
     - 60,953
     - 9,530
     - 11-clean-run
   * - 15
     - 5d2f4dd
     - ECO on run 14's route (e9d5abd: 22 cells added; every signal net routed again, 0 markers, 88
       min on 12 threads), fill, GDS; make signoff, then signoff with the stale pending rows removed
       (SIGNOFF PASS: 28 passed, six not applicable; own checks pass)
     - +18.3 (signoff, SS)
     - +15.7 (signoff, SS)
     - 0
     - +4.8 (every mode, FF); +23.8 / +12.1 (shift, SS / TT)
     - 0
     - 0
     - 60,975
     - 9,531
     - 12-eco
   * - 16
     - 5d2f4dd
     - release 1.0 (b426c79): one make signoff in a fresh clone with no build folder (4 h 22 min; SIGNOFF PASS,
       27 passed, seven not applicable; own checks pass), then signoff --release on its final database (SIGNOFF
       PASS, 28 passed, record 19 of 19); every figure as run 15
     - +18.3 (signoff, SS)
     - +15.7 (signoff, SS)
     - 0
     - +4.8 (every mode, FF); +23.8 / +12.1 (shift, SS / TT)
     - 0
     - 0
     - 60,975
     - 9,531
     - 13-release
   * - 17
     - 5d2f4dd
     - placement, scripts at 1aa3bb7 (new power grid, a BUFx2 at every output that a flop drives)
     - +2.2
     - +37.3
     - 0
     - +23.7
     -
     -
     -
     -
     - 14-static-drop
   * - 17
     - 5d2f4dd
     - clock trees (register-file branch buffers, segment's second buffer) and hold repair in func, shift and
       capture, placement estimate
     - +7.1 (func); +5.6 (capture)
     - +23.8
     - 0
     - +2.1 (func FF); +5.0 (shift FF); +5.0 (capture FF)
     -
     -
     -
     -
     - 14-static-drop
   * - 17
     - 5d2f4dd
     - global route, repair in func, hold in shift and capture, func again
     - +20.1
     - +21.1
     - 0
     - +12.0
     - 0
     -
     -
     -
     - 14-static-drop
   * - 18
     - 5d2f4dd
     - one make signoff at c26cab2 in a fresh clone beside the working checkout (3 h 21 min): SIGNOFF FAIL, 24
       passed; routing, drc and lvs failed on the ECO's held wires, which came back re-encoded by extraction,
       and electrical on 12 load pins at FF; static drop 0.99% VDD, 1.28% VSS; own checks pass
     - +23.9 (signoff, SS)
     - +7.9 (signoff, SS)
     - 0
     - +2.8 (every mode, FF); +20.4 / +12.0 (shift, SS / TT)
     - 0
     - 0 (router); 22,592 (signoff routing)
     - 60,712
     - 9,507
     - 15-release-1.1
   * - 19
     - 5d2f4dd
     - ECO, final stage and signoff at 5c39c8d on run 18's build up to the detailed route: extraction in a
       session of its own and a buffer for the slow loads; SIGNOFF FAIL, 26 passed, lvs and electrical now pass,
       84 routing and 33 drc markers beside the nets that the ECO routed over held wires
     - +23.9 (signoff, SS)
     - +7.9 (signoff, SS)
     - 0
     - +2.8 (every mode, FF)
     - 0
     - 0 (router); 84 (signoff routing)
     - 60,713
     - 9,507
     - 15-release-1.1
   * - 20
     - 5d2f4dd
     - one make signoff in a fresh clone at 5c39c8d, stopped during its clock trees once run 19 showed the
       markers beside the ECO's routed nets
     -
     -
     -
     -
     -
     -
     -
     -
     - 15-release-1.1
   * - 21
     - 5d2f4dd
     - ECO with the full reroute, final stage and signoff at 29634c1 on run 18's build up to the detailed route:
       SIGNOFF PASS, 28 passed (lock included); own checks pass; static drop 0.99% VDD, 1.28% VSS
     - +27.4 (signoff, SS)
     - +15.5 (signoff, SS)
     - 0
     - +0.4 (every mode, FF); +18.7 / +12.6 (shift, SS / TT)
     - 0
     - 0
     - 60,713
     - 9,507
     - 15-release-1.1
   * - 22
     - 5d2f4dd
     - one make signoff in a fresh clone at c4c1905, ECO with the full reroute: SIGNOFF PASS, 28
       passed (lock included); own checks pass; --release SIGNOFF PASS, 29 passed, record 19 of 19; static drop 0.99% VDD, 1.28% VSS;
       power 122.8 mW
     - +27.4 (signoff, SS)
     - +15.5 (signoff, SS)
     - 0
     - +0.4 (every mode, FF); +18.7 / +12.6 (shift, SS / TT)
     - 0
     - 0
     - 60,713
     - 9,507
     - 15-release-1.1
   * - 23
     - 5d2f4dd
     - leakage recovery (flow/recover.tcl, 5,303 cells to a higher threshold voltage), final stage and signoff on
       run 21's build up to the ECO (content equal to run 22's): SIGNOFF PASS, 28 passed; power 122.48 mW
     -
     - +15.1 (signoff, SS)
     - 0
     - +0.4 (every mode, FF)
     - 0
     - 0
     - 60,713
     - 9,507
     - 15-release-1.1
   * - 24
     - 5d2f4dd
     - one make signoff in a fresh clone at ce328cc (release 1.1), with the leakage recovery (5,303 cells): SIGNOFF
       PASS, 28 passed (lock included); own checks pass; --release SIGNOFF PASS, 29 passed, record 19 of 19; static drop 0.99% VDD, 1.28% VSS;
       power 122.48 mW
     - +27.4 (signoff, SS)
     - +15.1 (signoff, SS)
     - 0
     - +0.4 (every mode, FF); +25.7 / +12.6 (shift, SS / TT)
     - 0
     - 0
     - 60,713
     - 9,507
     - 15-release-1.1
   * - 25
     - 3f262fc
     - make flow from an empty build folder in the working checkout (release 1.1 rebuilt, 3 h 54 min); flow
       timing equal to run 24's
     - +27.4 (run 24)
     - +15.1 (flow, SS)
     - 0
     - +0.4 (flow, FF)
     - 0
     - 0
     -
     -
     - 16-release-1.2
   * - 26
     - 9fdda87 (repair 1ea98dd)
     - release 1.2 ECO on run 25: netlist patch (151 cells added with 8 flops, 63 removed), route of 348 nets
       (1,822 s, 0 markers); repair by 6 new cells; route after repair, final and sign-off unfinished
     -
     - +14.1 (ECO timing, SS)
     - 0
     - -5.8 func, -15.8 capture, -7.7 shift (FF, before repair)
     -
     - 0
     -
     -
     - 16-release-1.2
   * - 27
     - fb9eb0a with working files
     - release 1.2 ECO with the repair before the route (15 cells), route of 363 nets (2,455 s, 0 markers), routed
       repair (nothing found), final; SIGNOFF FAIL on two items: 18 input ports read by logic, 88.9 ps at four
       clk_fab clock pins
     -
     - +13.9 (signoff, SS)
     - 0
     - +0.002 (FF)
     -
     - 0
     -
     -
     - 16-release-1.2
   * - 28
     - 898ae88 (working checkout)
     - the fixed ECO at 898ae88 in the working checkout: patch (151 cells, 63 removed, 25 pins moved behind the
       input buffers), repair before the route (2 cells), route of 365 nets (2,547 s, 0 markers); stopped when the
       machine was replaced
     -
     -
     -
     -
     -
     - 0
     -
     -
     - 16-release-1.2
   * - 29
     - 898ae88
     - one make signoff in a fresh clone at 898ae88 (release 1.2): release 1.1 rebuilt (1 h 48 min) and SIGNOFF
       PASS, 28 passed; the ECO (42 min 35 s; 153 cells added, 63 removed, 0 resized or moved, 539 nets rerouted,
       route 1,009 s) and SIGNOFF PASS, 29 passed; every own check passes on both; --release SIGNOFF PASS on both
     - +24.6 (signoff, SS)
     - +14.0 (signoff, SS)
     - 0
     - +0.2 (every mode, FF); +13.5 / +10.7 (shift, SS / TT)
     - 0
     - 0
     - 60,803
     - 9,517
     - 16-release-1.2
   * - 30
     - 7de4890, ECO route 78ee1fe
     - make signoff in a fresh clone at 7de4890 (spare-cell respin): route 32 min 19 s, 0 markers; the ECO route
       stopped on DRT-1231, and make resumed in the same clone at 78ee1fe (ECO 49.5 min); SIGNOFF PASS, 28
       passed, every own check; --release SIGNOFF PASS, 29 passed; not released (scan enable acts in func)
     - +26.3 (signoff, SS)
     - +6.5 (signoff, SS)
     - 0
     - +5.29 (every mode, FF); +24.6 / +14.8 (shift, SS / TT)
     - 0
     - 0
     - 61,176
     - 9,652
     - 17-spare-respin
   * - 31
     - 11748f4, then with the flow's view changed
     - make signoff in a fresh clone, twice: the flow's timing view timed test_se into the clock trees as data,
       placement cloned the clk_trn mux, and the clock-tree stage stopped (Empty command name in cts.tcl)
     -
     -
     -
     -
     -
     -
     -
     -
     - 18-release-1.3
   * - 32
     - a318d0d
     - make signoff in a fresh clone (release 1.3, scan enable qualified by test_mode): route 63 min 39 s, 0
       markers; closure ECO 78 min (25 and 8 nets, 0 markers); SIGNOFF PASS, 28 passed, every own check; 4 h 37
       min 50 s, peak 24.3 GB
     - +18.7 (signoff, SS)
     - +24.5 (flow final, SS)
     - 0
     - +5.28 (every mode, FF); +21.7 / +14.1 (shift, SS / TT)
     - 0
     - 0
     - 61,082
     - 9,547
     - 18-release-1.3
