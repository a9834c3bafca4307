=========================
Run 15, the ECO on run 14
=========================

Run 15 is run 14's detailed route (RTL 5d2f4dd, every content key that of f014c5d, runs/11-clean-run) with the
ECO stage of e9d5abd on top, then the final stage and ``make signoff`` on the ECO database. The ECO ran under
make at 12 threads, the final stage and sign-off at 8.

The ECO
=======

The stage times the routed block in each mode and corner as sign-off does, repairs on those parasitics, places
the new and resized cells with every other cell locked, routes the changed nets globally, and then routes every
signal net again in detail from the guides (runs/10 gives the reason).

.. list-table:: ECO changes on run 14
   :header-rows: 1

   * - Change
     - Cells
     - Reason
   * - repair_design, slew margin 10%
     - 9 BUFx2 on 10 nets
     - one pin at 320.5 ps against 320 at SS
   * - repair_timing -hold, func, margin 5 ps
     - 1 HB4
     - func hold +2.9 ps at FF before
   * - delay cell at a shift endpoint
     - 1 HB4 (45.1 ps at FF)
     - test_si[5] to ``u_trn_engine.g_lane[6].lane.operand_b[10]_reg/SI``, -9.8 ps at FF
   * - second segment clock buffer at the four segment flops
     - 1 BUFx12
     - 94.2 ps clock-pin slew at TT
   * - buffers at outputs driven by a flop
     - 10 BUFx2
     - test_so[1] to [4], [6], [7], [11] to [14]

The detailed route took 88 min on 12 threads and 25.0 GB, and left 19,737 markers after the first pass, 2,321
after the first optimization and 0 at the end (run 14's main route: 19,389, 2,165, 0).

First attempt
-------------

The first ECO (eco.tcl of c82e2f9) let repair_design choose its buffers, and it put HB1 delay cells on nine
nets, one of them 80 um long. The routed block then timed -50.1 ps of setup at SS on two endpoints
(``u_trn_engine.g_lane[0].lane.operand_b[11]_reg`` and lane 1's, behind a 212 ps HB1 with 414 ps slew) and
three slew pins. The sign-off run on it was stopped. Repair in the ECO now leaves out the kit's sub-unit and
delay cells (``*x1p*``, ``*xp*``), as synthesis does, and allows HB4 only for hold. The second attempt put BUFx2
cells on the same nets.

ECO timing
==========

From the ECO's own sessions, one for each mode and corner on the extracted SPEF, before and after (ps)::

    figure                         before    after
    setup SS, func and capture     +14.6     +15.7  (clk_trn; clk_tx +18.3)
    hold FF, func and capture       +2.9      +4.8
    hold shift, SS / TT / FF    -4.2 / -5.8 / -9.8    +23.8 / +12.1 / +4.8
    slew and capacitance        1 pin over    none

Sign-off
========

``make signoff`` on run 15 at e9d5abd printed SIGNOFF FAIL: the checks slack, clocks and electrical had nothing
failing, but signoff/pending still listed rows for them, and signoff fails a row under which nothing fails. The
rows were removed (0f40169) and ``signoff run signoff/midge_dpd.toml --record`` ran again on the same final
database: SIGNOFF PASS, 28 passed, six not applicable. The recorded figures in runs/signoff.csv are from this
second run and equal the first's.

.. list-table:: Sign-off of run 14 and run 15 (ps unless named)
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - setup, func and capture, SS
     - +14.6
     - +15.7 (clk_trn; clk_tx +18.3)
   * - hold, func and capture, FF
     - +2.9
     - +4.8
   * - hold, shift, SS / TT / FF
     - -4.2 / -5.8 / -9.8 (1 endpoint)
     - +23.8 / +12.1 / +4.8
   * - slew over 320 ps at SS
     - 1 pin, 320.5 ps
     - 0 pins
   * - ports without a buffer
     - 10 scan outputs
     - 0
   * - worst clock-pin slew at TT (limit 60)
     - 94.2, the 4 segment flops
     - 43.0
   * - clk_tx insertion / skew (``make clock-checks``)
     - 328.7 / 60.9
     - 327.5 / 61.2
   * - clk_trn insertion / skew
     - 348.7 / 77.0
     - 345.8 / 73.0
   * - power at SS / IR drop
     - 122.7 mW / 2.84%
     - 122.7 mW / 2.84% (17.9 mV)
   * - placed cells / cell area
     - 60,953 / 9,530 um2
     - 60,975 / 9,531 um2
   * - wire length / router markers
     - 451,816 um / 0
     - 451,524 um / 0

The own checks of that ``make signoff`` all passed: scan-sim (16 chains, 10,450 scan flops all chained),
test-scan-sim, clock-checks (the figures above; SLVT 7.1%, starting utilization 54.8%, core 1.600:1),
test-clock-checks, occ-sim and fourstate-sim. clk_trn now keeps 4.2 ps under its cap (1.3 ps on run 14), from
the ECO's new route of the clock nets; the 20 ps planned is still not reached.

``make mode-select-delay`` on run 15 gives 172.6 to 356.3 ps from test_mode and 373.1 to 447.7 ps from test_se
to the controllers' clock muxes at SS, against tester rule 1's 2 ns.

Sign-off's mutant draw in this run caught 30 of 30 and 17 of 20 in control logic (run 14: 18 of 20). The three
control survivors are the capture cancel (93), the write-back's last word (95) and the training operand select
(106), which show at no port (doc/verification.rst, section Results); 93's proof was undecided in this draw.

A trial of the release bars, ``signoff run signoff/midge_dpd.toml --release`` at be4ac08 on the same final
database, printed SIGNOFF PASS: 29 passed (record now compared with runs/signoff.csv), five not applicable. It
is not the release: no release commit exists, and the release's own clean ``make signoff`` has not run.

Every sign-off check
--------------------

.. list-table:: signoff run on run 15 with signoff/pending empty
   :header-rows: 1

   * - Check
     - State
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings
     - pass (bench 17 items, gatesim 22, coverage 99.1% of lines and 99.0% of branches, mutants 30 of 30 and 17
       of 20)
   * - placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics
     - pass (0 router markers, IR drop 2.84%, power 122.7 mW, both estimates on the register files' views)
   * - sdc, constrained, exceptions, goals
     - pass
   * - slack
     - pass, 54 of 54 items
   * - clocks
     - pass, 21 of 21 items
   * - electrical
     - pass, 19 of 19 items
   * - frozen
     - not applicable: the configuration freezes nothing
   * - antenna
     - not applicable: the kit has no antenna rules
   * - rebuilt
     - not applicable: no rebuilt view is listed
   * - levels
     - not applicable: no macro is a hardened block with a layout and no netlist
   * - faults
     - not applicable: no project fault is listed
   * - record
     - not applicable: the figures were written to runs/signoff.csv, not compared

What failed or went unchecked
=============================

- The output buffers and the second segment clock buffer are built by the ECO only, not by placement and the
  clock-tree stage. The ECO adds them unconditionally, so a flow whose trees already had them would get a
  second buffer; placement and the tree stage should take them over at the next full run, and the ECO then
  drop them.
- The ECO's timing on global-route parasitics before the long route (setup +86.0 ps, hold -26.5 ps) is written
  to the log only; it replaces the routed parasitics of every net by estimates and does not predict sign-off.
- No single ``make signoff`` ran from an empty build folder to this verdict. Run 14's stages up to the detailed
  route were built from an empty folder under content keys that the closing commit still has; the ECO, the
  final stage and sign-off ran on top, and sign-off ran twice because of the stale pending rows.
- The first ``make signoff``'s own checks and the second sign-off ran side by side on the same final database.
- A first ``make views`` was started while sign-off's final stage was running and itself began the final stage
  again (the final stage's key had changed with the ECO's); it was stopped within a minute, before it wrote any
  result. Only the final stage's log was cut short by it.
