=====================================
Runs 18 to 24, release 1.1 at ce328cc
=====================================

Release 1.1 changes the power grid over the register files and at M7, the clock branches to the register files,
builds the output buffers and the segment's second clock buffer before routing, and routes the ECO's changes
over the existing wires (runs/14-static-drop.rst, doc/floorplan.rst, doc/clocking.rst). This record holds the
first clean run of those changes (run 18), the ECO fixes that it called for, their runs, the clean run at
c4c1905 (run 22), which passed sign-off but missed the power goal, the leakage recovery that brings the power
back under release 1.0's (run 23), and the clean run of the release at ce328cc (run 24).

Run 18, one make signoff at c26cab2
===================================

Run 18 is one ``make signoff`` at c26cab2 in a fresh clone beside the working checkout, with the locked files
in reach and no build folder: every stage under make at 8 threads, detailed routing and the ECO at 12. CI ran
beside its placement and clock trees.

.. list-table:: Stage end times of run 18, from its start at 15:26 (h:min)
   :header-rows: 1

   * - Stage
     - Ended
     - Took
   * - synthesis, scan, floorplan, power grid
     - 0:04
     - 4 min
   * - global placement, placement
     - 0:23
     - 19 min
   * - clock trees
     - 0:37
     - 14 min
   * - global routing, func and the other modes
     - 1:08
     - 31 min
   * - detailed route (12 threads)
     - 2:08
     - 60 min
   * - ECO, routing its changed nets over the others' wires (12 threads)
     - 2:29
     - 21 min, detailed_route 390 s
   * - final stage, fill and GDS
     - 2:39
     - 10 min
   * - signoff and own checks
     - 3:21
     - 42 min

Every report up to the end of global routing is byte for byte run 17's. The main route ended with 0 markers.

Verdict: SIGNOFF FAIL, 24 passed; failed routing, drc, lvs and electrical; not applicable frozen, antenna,
rebuilt, levels, faults and record. Lock passed inside the clone (3 of 3 items). The own checks passed
(scan-sim, test-scan-sim, clock-checks, test-clock-checks, occ-sim, fourstate-sim).

What failed
-----------

- routing: 14,517 M2 min-area markers, 880 to 529 on M3 to M5, 6,072 corner-spacing markers on M2 to M6 and a
  few end-of-line markers; drc: 151 M2.S.6 markers that stock blocks do not have, and gds/wires; lvs: gds/wires,
  six M2 pieces of the database missing from the GDS (at 56.994 15.615 um and five more).
- electrical: 12 load pins of one net over the 320 ps slew limit at FF in every mode, worst 324.6 ps at
  _056714_/B1.

The six missing pieces lie on nets that the ECO did not touch: _051982_, net6608 and four more. Their wires in
the ECO's database are not the router's. The router wrote ``NEW M2 ( 132810 55737 ) ( 132813 * 0 )`` and a patch
``RECT ( 0 -9 23 9 )`` as pieces of their own; the ECO's database has one path ``M1 ( 131625 55737 ) VIA12
( 132810 * ) ( 132813 * 0 ) VIA23 ( * 55971 ) VIA23 VIA12`` and no patch. We wrote the route database's DEF
once as read and once after ``extract_parasitics``: extraction alone gives the second form. The ECO extracted the
routed block in its own session before it held the unchanged nets, so every held net came back in the
extracted form, without the router's patches (the min-area markers), with paths chained through their vias
(the corner-spacing markers), and with 3 nm pieces that the DEF reader of the GDS step joins away (KLayout's
"short-edged begin or end segments" warning, at the six places that lvs names). The final stage already
writes its database and DEF before extraction for this reason. The ECO's own check counted the router's markers
of the changed nets only, and found none. The ECO test on run 16's route (runs/14-static-drop.rst) was judged
by the router's markers and timing, without signoff, and did not show it.

The slew pins are 11 to 12 far loads (OA222x2) of net5839, 71 loads driven by a BUFx8 placed by repair. The
single-corner sessions before the ECO already timed them over the limit at FF (11 pins, 324.1 ps), and the
ECO's session saw them after its repair_design (reports/eco_func.electrical.txt). repair_design judges a net by
its own wire estimate and left it.

Fixes
-----

- 5c39c8d and b8e0cfe: the ECO extracts the routed block in a session of its own (``flow/extract.tcl``, with
  the route stage loaded as the ECO loads it), and the ECO's session keeps the wires as routed. On run 18's
  route that session's SPEF equals the in-session extraction byte for byte.
- b8e0cfe: after repair_design, the ECO reads the session's slew violators; the slow loads of each net get a
  BUFx4 of their own, placed at their centre and legalized with the other new cells. A pin that is not a load
  is written to the log and left to the timing after the ECO.

Figures of run 18
-----------------

The static drop, power and clock figures do not depend on the ECO's wires; timing does, a little.

.. list-table:: Run 16 (release 1.0) against run 18, signoff unless named (ps unless named)
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 18
   * - static drop VDD, worst node
     - 2.84% (17.9 mV) at u_coeff_mem.macro_0
     - 0.99% (6.25 mV) at clkbuf_macro_5 (141.7, 4.05 um)
   * - static drop VSS, worst node
     - 2.46% (15.5 mV) at u_coeff_mem.macro_0
     - 1.28% (8.07 mV) at clkbuf_macro_13 (17.06, 117.72 um)
   * - drop at the register files' terminals, VDD / VSS (mV)
     - up to 17.9 / up to 15.5
     - 1.7 to 4.4 / 1.7 to 4.4
   * - clk_tx insertion / skew, func and capture (``make clock-checks``)
     - 327.5 / 61.2
     - 306.1 / 45.9
   * - clk_trn insertion / skew
     - 345.8 / 73.0
     - 329.9 / 56.2 (register files 273.6 to 300.3)
   * - setup, func and capture, SS
     - +15.7 (clk_trn)
     - +7.9 (clk_trn)
   * - hold, FF
     - +4.8
     - +2.8 (func, shift and capture)
   * - clock-pin slew at TT (limit 60)
     - 43.0
     - 50.1 at u_trn_engine.cmd_reply[25]_reg/CLK
   * - power at SS
     - 122.7 mW (clock 6.1)
     - 122.8 mW (clock 6.3, registers 10.6, logic 8.7, register files 97.3)
   * - SLVT share / starting utilization
     - 7.1% / 54.8%
     - 7.2% / 54.8%
   * - placed cells / cell area
     - 60,975 / 9,531 um2
     - 60,712 / 9,507 um2
   * - cells that the ECO added or resized
     - 22
     - 24: 15 slew buffers (BUFx2 to BUFx16f), 7 HB4 delay cells, 1 BUFx2 hold buffer, 1 flop to SDFHx2

The estimate on run 17's clock trees read 6.05 mV VDD and 7.43 mV VSS; signoff reads 3% and 9% more, as the
calibration on run 16 led us to expect (runs/14-static-drop.rst). The register files now drop less than the
clock buffers in the channels beside them.

Margins that shrank, with their causes:

- Setup at SS, +7.9 ps against +15.7: u_trn_engine.state[0]_reg to read_data[8]_reg, 944 ps of logic in the
  training engine's read-data select (17 cells). It had +21.1 ps at global routing and lost 13 ps to the routed
  wires, against 9 ps on run 16; placement differs from run 16's, since placement now builds the output
  buffers.
- Hold at FF, +2.8 ps against +4.8: u_trn_engine.g_lane[2].lane.weights.ring[0][1]_reg/QN to the scan input of
  ring[16][14]_reg. The ECO sized that flop up to SDFHx2 for 329 ps of slew at its output at SS; hold repair
  then met its 5 ps margin on estimated wires, and the routed wires of the flop's nets gave 2.8 ps.
- Clock-pin slew 50.1 ps against 43.0, at clk_trn's latest sink.
- Power 122.8 mW against 122.7 mW: clock power is 0.2 mW higher, from the register files' branch buffers
  (twelve BUFx12 and the segment's second BUFx12).

Run 19, the fixed ECO on run 18's route
=======================================

Run 19 is ``make signoff`` at 5c39c8d in a clone that took run 18's build folder up to the detailed route
(every stage key up to the route is unchanged), so make ran the ECO, the final stage and sign-off only. It
shows the two fixes on the same routed block.

The ECO added or resized 25 cells, run 18's 24 and one BUFx4 (eco_slew_19041) for the 11 slow loads of
net5839. It held 61,559 nets with 1,190,122 shapes, routed 49 changed nets and 54 nets across new cells again
in 575 s at 12 threads, and its router left 0 markers. Its timing after the ECO: setup +7.9 ps at SS, hold
+2.8 ps at FF, 0 slew and capacitance pins at SS, TT and FF in every mode.

Verdict: SIGNOFF FAIL, 26 passed; failed routing and drc. lvs now passes (0 pieces missing from the GDS), and
electrical passes at every corner (worst slew 291.7 ps at SS). The M2 min-area markers are gone; what remains
is 84 routing markers (27 and 43 corner-spacing on M2 and M3, 1 and 2 on M4 and M5, 9 end-of-line on M3 and
M4) and 33 deck markers (M2.S.6, M3.S.6, M4.S.2), all at nets that the ECO routed (net5839, the new buffers'
nets, and nets across new cells such as _001454_ and _001626_) against held wires. The router treated the held
wires as special wiring and did not report these. The other figures equal run 18's: static drop 0.99% and
1.28%, power 122.8 mW, clock-pin slew 50.1 ps, setup +7.9 ps, hold +2.8 ps. Of the own checks only scan-sim ran
(pass); the rest were stopped to free the machine for run 21.

We therefore made the full reroute, release 1.0's way, the ECO's default (29634c1, ``ECO_ROUTE=full``): the
ECO repairs as before, writes its placed database, and flow/eco_reroute.tcl routes every signal net again from
the guides. The route of the changed nets stays as ``ECO_ROUTE=changed``. Run 20, a ``make signoff`` in a
fresh clone at 5c39c8d started beside run 19, was stopped during its clock trees once run 19 showed the markers.

Run 21, the full reroute on run 18's route
==========================================

Run 21 is ``make signoff`` at 29634c1 on run 18's build folder up to the detailed route, as run 19. The ECO
made run 19's 25 changes, wrote its placed database, and flow/eco_reroute.tcl destroyed 61,613 signal wires and
routed the block again: detailed_route 3,688 s at 12 threads, 23.6 GB at its peak, 0 markers. The ECO stage took
76 min, the final stage 10 and sign-off with the own checks 30.

Verdict: SIGNOFF PASS, 28 passed (lock included); not applicable frozen, antenna, rebuilt, levels, faults and
record. Every own check passed (scan-sim: 16 chains, 10,454 flops, 146,032 bits; test-scan-sim,
clock-checks, test-clock-checks, occ-sim, fourstate-sim). ``signoff run signoff/midge_dpd.toml --release --out build/signoff_release`` on the same
final database then printed SIGNOFF PASS, 29 passed, with the record compared against the csv that run 21's
``--record`` wrote (19 of 19); not applicable frozen, antenna, rebuilt, levels and faults.

.. list-table:: Run 16 (release 1.0) against run 21, signoff unless named (ps unless named)
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 21
   * - static drop VDD / VSS
     - 2.84% (17.9 mV) / 2.46% (15.5 mV)
     - 0.99% (6.25 mV) / 1.28% (8.07 mV), worst at clkbuf_macro_5 and clkbuf_macro_13 as in run 18
   * - clk_tx insertion / skew, func and capture (``make clock-checks``)
     - 327.5 / 61.2
     - 306.3 / 45.8
   * - clk_trn insertion / skew
     - 345.8 / 73.0
     - 327.3 / 55.0
   * - setup, func and capture, SS
     - +15.7 (clk_trn; clk_tx +18.3)
     - +15.5 (clk_trn; clk_tx +27.4)
   * - hold, FF
     - +4.8
     - +0.4 (func, shift and capture)
   * - hold, shift, SS / TT
     - +23.8 / +12.1
     - +18.7 / +12.6
   * - clock-pin slew at TT (limit 60)
     - 43.0
     - 50.6
   * - power at SS
     - 122.7 mW
     - 122.8 mW (clock 6.3)
   * - SLVT share / starting utilization
     - 7.1% / 54.8%
     - 7.2% / 54.8%
   * - placed cells / cell area / wire length
     - 60,975 / 9,531 um2 / 451,524 um
     - 60,713 / 9,507 um2 / 451,522 um
   * - router markers / deck markers judged
     - 0 / 0
     - 0 / 0

Setup is back to release 1.0's. Hold at FF is +0.4 ps, at the endpoint that read +2.8 ps in runs 18 and 19: the
scan input of u_trn_engine.g_lane[1].lane.weights.ring[16][14]_reg, behind ring[0][1]_reg, which the ECO sized
up to SDFHx2 for 329 ps of slew at its output at SS. The ECO's hold repair met its 5 ps margin on estimated
wires before the reroute; the rerouted wires took 4.6 ps of it. It is met, with 4.4 ps less than release 1.0.


Run 22, one make signoff at c4c1905
===================================

Run 22 is one ``make signoff`` in a fresh clone of c4c1905 beside the working checkout, with the locked files in
reach and no build folder. The flow and the constraints at c4c1905 are those of 29634c1; the commits between
them change only records and documents. Every stage ran under make at 8 threads, detailed routing and the ECO
at 12. Sessions of 2 to 4 threads ran beside it on run 21's build and a copy of it (a views trial during
placement, the power probe below during the route and the ECO) and, for 30 minutes of the route, a sign-off run
of that copy; the route took longer for it, and its result does not depend on it, since the thread counts are
fixed.

.. list-table:: Stage end times of run 22, from its start at 22:54 (h:min)
   :header-rows: 1

   * - Stage
     - Ended
     - Took
   * - synthesis, scan, floorplan, power grid
     - 0:04
     - 4 min
   * - global placement, placement
     - 0:22
     - 18 min
   * - clock trees
     - 0:35
     - 13 min
   * - global routing, func and the other modes
     - 1:07
     - 32 min
   * - detailed route (12 threads)
     - 2:23
     - 76 min
   * - ECO: repair, then every signal net routed again (12 threads)
     - 3:28
     - 65 min; detailed_route 3,065 s, 23.5 GB at its peak, 0 markers
   * - final stage, fill and GDS
     - 3:38
     - 10 min
   * - signoff and own checks
     - 4:12
     - 34 min

Every stage key equals run 18's up to the detailed route and run 21's after it. The reports that we compared are
byte for byte theirs: global-route timing, skew and FF hold, the clock-tree skew and the placed area against run
18, and the func SS slack after the ECO against run 21; the ECO's other slack summaries read the same figures. runs/signoff.csv, written by run 22's ``--record``, equals run
21's.

Verdict: **SIGNOFF PASS**, 28 passed (lock included: 0 of 38 locked files missing or changed); not applicable
frozen, antenna, rebuilt, levels, faults and record. signoff/pending is empty. Every own check passed
(scan-sim: 16 chains, 10,454 flops, 146,032 bits; test-scan-sim, clock-checks, test-clock-checks, occ-sim,
fourstate-sim). ``signoff run signoff/midge_dpd.toml --release --out build/signoff_release`` on run 22's final
database: **SIGNOFF PASS**, 29 passed, with the lock (3 of 3) and the record compared against the csv that run
22's ``--record`` wrote (19 of 19); not applicable frozen, antenna, rebuilt, levels and faults. It took 24 min.

The ECO added or resized the same 25 cells as in run 21:

.. list-table:: Cells of run 22's ECO
   :header-rows: 1

   * - Step
     - Cells
   * - slew on the estimated wires (repair_design)
     - 13 BUFx2 (wire9026 to wire9040, L and SL), 1 BUFx3 (wire9032), 1 BUFx16f (load_slew9033)
   * - slew on the routed wires
     - 1 BUFx4 (eco_slew_19041) for 11 slow loads of net5839
   * - setup
     - u_trn_engine.g_lane[2].lane.weights.ring[0][1]_reg resized to SDFHx2
   * - hold
     - 1 BUFx2 (hold8692), 7 HB4xp67 (hold9042 to hold9047, eco_hold_19048)

It then destroyed 61,613 signal wires and routed the block again. Routing the changed nets over the held wires
(``ECO_ROUTE=changed``) is not used, for the markers of run 19.

.. list-table:: Release 1.0 (run 16) against release 1.1 (run 22), signoff unless named (ps unless named)
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 22
   * - static drop VDD, worst node
     - 2.84% (17.9 mV) at u_coeff_mem.macro_0
     - 0.99% (6.25 mV) at clkbuf_macro_5 (141.7, 4.05 um)
   * - static drop VSS, worst node
     - 2.46% (15.5 mV) at u_coeff_mem.macro_0
     - 1.28% (8.07 mV) at clkbuf_macro_13 (17.06, 117.72 um)
   * - clk_tx insertion / skew, func and capture (``make clock-checks``)
     - 327.5 / 61.2
     - 306.3 / 45.8 (register files 260.5 to 293.2)
   * - clk_trn insertion / skew
     - 345.8 / 73.0
     - 327.3 / 55.0 (register files 272.3 to 297.8)
   * - setup, func and capture, SS
     - +15.7 (clk_trn; clk_tx +18.3)
     - +15.5 (clk_trn; clk_tx +27.4)
   * - hold, FF, every mode
     - +4.8
     - +0.4
   * - hold, shift, SS / TT
     - +23.8 / +12.1
     - +18.7 / +12.6
   * - clock-pin slew at TT (limit 60)
     - 43.0
     - 50.6 at u_trn_engine.cmd_reply[25]_reg/CLK
   * - power at SS
     - 122.669 mW (clock 6.1)
     - 122.842 mW (clock 6.28, registers 10.56, logic 8.75, register files 97.25)
   * - SLVT share / starting utilization
     - 7.1% / 54.8%
     - 7.2% / 54.8%
   * - placed cells / cell area / wire length
     - 60,975 / 9,531 um2 / 451,524 um
     - 60,713 / 9,507 um2 / 451,522 um
   * - router markers / deck markers judged
     - 0 / 0
     - 0 / 0
   * - die
     - 23,618.6 um2
     - 23,618.6 um2

``make mode-select-delay`` on run 22's final database: 214.8 to 361.0 ps from test_mode and 400.3 to 472.5 ps
from test_se to the controllers' clock muxes at SS, against tester rule 1's 2 ns. ``make -j2 views RUN="run 22"``
passed on the same database (SDC of each mode at SS and FF read back with check_setup clean, Liberty for func and
capture at SS and FF one corner a session, LEF, GDS and netlist in agreement; 12 min beside the ``--release``
run), ``make integration-doc RUN="run 22"`` wrote the integration notes' tables, and ``make test-views`` caught
every planted fault.

Margins smaller than release 1.0's, with their causes:

- Hold at FF, +0.4 ps against +4.8: the scan input of u_trn_engine.g_lane[1].lane.weights.ring[16][14]_reg,
  behind ring[0][1]_reg, which the ECO sized up to SDFHx2 for 329 ps of slew at its output at SS. The ECO's hold
  repair met its 5 ps margin on estimated wires before the reroute, and the rerouted wires took 4.6 ps of it.
- Clock-pin slew at TT, 50.6 ps against 43.0, and clk_trn's latest arrival: one sink,
  u_trn_engine.cmd_reply[25]_reg at (137, 13 um), stands 17 to 25 um west of the other 23 sinks of its leaf
  buffer clkbuf_leaf_127_trn_clock (a BUFx12 at 157, 21 um; its sinks lie between 154 and 162 um). The flow's TT
  session times that pin at 47.9 ps of slew and the leaf's other sinks near 21 ps. The sink is also clk_trn's
  latest (327.3 ps), so the same leaf sets the domain's insertion and skew.
- Power, 122.842 mW against 122.669 mW (+0.17 mW), which misses release 1.1's goal of staying at 1.0's figure or
  below. Clock power is 6.28 mW against 6.1: the register files' 24 branch buffers (clkbuf_branch*, BUFx12 SLVT)
  take 0.34 mW, from signoff's instance table. Registers and logic read 10.56 and 8.75 mW, against 10.6 and 8.8 in 1.0.

Power: a probe of leakage recovery
----------------------------------

To find what would bring the power back under 1.0's without moving a wire, we swapped logic cells to the next
higher threshold voltage (SLVT to LVT, LVT to RVT) on run 21's ECO database, whose content equals run 22's, in
scratch OpenROAD sessions that are not part of the flow. The three flavours of an ASAP7 cell have the same LEF
apart from their implant layers, so the route stands. A cell was taken when its outputs had over 60 ps of setup
slack at SS, no pin of it or of its nets' drivers was under 10 ps of hold slack, and no driver of its inputs was
under 30 ps of setup slack; flops, clock-network cells and the register files were left alone. With signoff's
activity and the ECO's parasitics:

.. list-table:: Leakage recovery probe on run 21's ECO database (func, flow's timing session, OpenSTA power at SS)
   :header-rows: 1

   * - Figure
     - Before
     - After 5,303 swaps
   * - logic power (internal / leakage)
     - 8.58 mW (4.14 / 0.38)
     - 8.22 mW (3.96 / 0.21)
   * - total without the register files' fixed 2 mW each
     - 98.3 mW
     - 98.0 mW
   * - worst setup, SS / worst hold, both corners
     - +15.5 / +0.4 ps
     - +15.1 / +0.4 ps

So the swap would save about 0.36 mW, twice the 0.17 mW by which release 1.1 misses 1.0's power, for 0.4 ps of
setup. It was not made part of release 1.1: a stage of its own needs the flow's timing after it and a clean run
(run 23 below).
In a session that swapped cells and judged the next ones on its updated timing, OpenSTA's worst setup slack
read -381 ps after the swaps and stayed there after every swap was undone, while a fresh session with the same
swaps read +15.1 ps; a flow stage must therefore choose its cells in one session and judge the result in another.

Run 23, leakage recovery on the release's ECO database
======================================================

After run 22 we made the probe a stage: flow/recover.tcl runs at the start of the final stage on the ECO's
database and parasitics, takes the cells as the probe took them, and writes the database that the final stage
fills. It prints no slack of its own, since its session's worst slack is not to be trusted after the swaps; the
final stage's timing sessions and sign-off judge the result. Run 23 is ``make signoff`` with that change in a
clone whose build folder holds run 21's stages up to the ECO (their keys and content equal run 22's), so make
ran the final stage and sign-off only. Its flow files are those of 48c02d7 (the Makefile differs from it in
comments only).

The stage took 5,727 candidates and swapped 5,303 cells, the probe's list. The final stage's sessions, one a
mode and corner: setup +15.1 ps at SS in func and capture (run 22: +15.5), hold +0.4 ps at FF in every mode,
shift setup at SS +2,027.5 ps (run 22: +2,899.0; the scan-enable tree, held constant in func, took RVT cells)
and shift hold at SS +25.7 ps (run 22: +18.7). Power at the workload from signoff's instance table: 122.48 mW
(internal 87.77, switching 8.49, leakage 2.21 mW, and 24 mW for the register files), against run 22's 122.84 mW
and release 1.0's 122.67 mW.

Verdict: **SIGNOFF PASS**, 28 passed (lock included); not applicable frozen, antenna, rebuilt, levels, faults and
record. Signoff's figures: power 122.476 mW (logic 8.38 mW against 8.75, leakage 2.21 mW against 2.38, clock
6.28 mW unchanged), setup +15.1 ps at SS, hold +0.4 ps at FF, static drop 0.99% and 1.28% at the same nodes,
clock-pin slew 50.6 ps. Every own check passed (scan-sim, test-scan-sim, clock-checks, test-clock-checks,
occ-sim, fourstate-sim); clock-checks reads SLVT 3.6% of the logic cells (run 22: 7.2%) and the same insertion
and skew. No ``--release`` run was made on it.

Run 23 is not a clean run; run 24 below is the clean run with the recovery.

Run 24, one make signoff at ce328cc, the release
================================================

Run 24 is one ``make signoff`` in a fresh clone of ce328cc beside the working checkout, with the locked files in
reach and no build folder, on a newly set-up machine of the same kind (15 cores, 48 GiB). Its flow files are those
of 48c02d7, so it is run 22's flow with the leakage recovery at the start of the final stage. Every stage ran
under make at 8 threads, detailed routing and the ECO at 12; nothing else ran beside it until the own checks,
when ``--release`` and the views started.

.. list-table:: Stage end times of run 24, from its start at 05:03 (h:min)
   :header-rows: 1

   * - Stage
     - Ended
     - Took
   * - synthesis, scan, floorplan, power grid
     - 0:03
     - 3 min
   * - global placement, placement
     - 0:16
     - 13 min
   * - clock trees
     - 0:28
     - 12 min
   * - global routing, func and the other modes
     - 0:57
     - 29 min
   * - detailed route (12 threads)
     - 2:06
     - 68 min
   * - ECO: repair (10 min), then every signal net routed again (12 threads)
     - 3:29
     - 83 min; detailed_route 4,070 s, 23.5 GB at its peak, 0 markers
   * - leakage recovery (8 min), final stage, fill and GDS
     - 3:47
     - 19 min
   * - signoff and own checks
     - 4:17
     - 30 min

Verdict: **SIGNOFF PASS**, 28 passed (lock included, 3 of 3); not applicable frozen, antenna, rebuilt, levels,
faults and record. signoff/pending is empty. Every own check passed (scan-sim: 16 chains, 10,454 flops,
146,032 bits; test-scan-sim, clock-checks, test-clock-checks, occ-sim, fourstate-sim). ``signoff run
signoff/midge_dpd.toml --release --out build/signoff_release`` on run 24's final database: **SIGNOFF PASS**, 29 passed, with the lock (3 of 3) and the
record compared against the csv that run 24's ``--record`` wrote (19 of 19); not applicable frozen, antenna,
rebuilt, levels and faults. It took 20 min, beside the views.

The ECO added or resized the same 25 cells as runs 21 and 22:

.. list-table:: Cells of run 24's ECO
   :header-rows: 1

   * - Step
     - Cells
   * - slew on the estimated wires (repair_design)
     - 13 BUFx2 (wire9026 to wire9040 and load_slew9036, L and SL), 1 BUFx3 (wire9032), 1 BUFx16f
       (load_slew9033)
   * - slew on the routed wires
     - 1 BUFx4 (eco_slew_19041) for 11 slow loads of net5839
   * - setup
     - u_trn_engine.g_lane[2].lane.weights.ring[0][1]_reg resized to SDFHx2
   * - hold
     - 1 BUFx2 (hold8692), 7 HB4xp67 (hold9042 to hold9047, eco_hold_19048)

It then routed every signal net again, as in run 22. The recovery took 5,727 candidates and swapped 5,303 cells,
run 23's list (build/flow/reports/recover.txt).

.. list-table:: Release 1.0 (run 16), run 22 and release 1.1 (run 24), signoff unless named (ps unless named)
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 22
     - Run 24
   * - static drop VDD, worst node
     - 2.84% (17.9 mV) at u_coeff_mem.macro_0
     - 0.99% (6.25 mV) at clkbuf_macro_5
     - 0.99% (6.25 mV) at clkbuf_macro_5 (141.7, 4.05 um)
   * - static drop VSS, worst node
     - 2.46% (15.5 mV) at u_coeff_mem.macro_0
     - 1.28% (8.07 mV) at clkbuf_macro_13
     - 1.28% (8.07 mV) at clkbuf_macro_13 (17.06, 117.72 um)
   * - clk_tx insertion / skew, func and capture (``make clock-checks``)
     - 327.5 / 61.2
     - 306.3 / 45.8
     - 306.3 / 45.8 (register files 260.6 to 293.2)
   * - clk_trn insertion / skew
     - 345.8 / 73.0
     - 327.3 / 55.0
     - 327.3 / 55.0 (register files 272.3 to 297.8)
   * - setup, func and capture, SS
     - +15.7 (clk_trn; clk_tx +18.3)
     - +15.5 (clk_trn; clk_tx +27.4)
     - +15.1 (clk_trn; clk_tx +27.4)
   * - hold, FF, every mode
     - +4.8
     - +0.4
     - +0.4
   * - hold, shift, SS / TT
     - +23.8 / +12.1
     - +18.7 / +12.6
     - +25.7 / +12.6
   * - setup, shift, SS
     -
     - +2,899.0
     - +2,027.5 (test_se to a scan enable)
   * - clock-pin slew at TT (limit 60)
     - 43.0
     - 50.6
     - 50.6 at u_trn_engine.cmd_reply[25]_reg/CLK
   * - power at SS
     - 122.669 mW
     - 122.842 mW
     - 122.476 mW (internal 87.77, switching 8.49, leakage 2.21, register files' fixed 24)
   * - SLVT share of logic cells / starting utilization
     - 7.1% / 54.8%
     - 7.2% / 54.8%
     - 3.6% / 54.8%
   * - placed cells / cell area / wire length
     - 60,975 / 9,531 um2 / 451,524 um
     - 60,713 / 9,507 um2 / 451,522 um
     - 60,713 / 9,507 um2 / 451,522 um
   * - router markers / deck markers judged
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - die
     - 23,618.6 um2
     - 23,618.6 um2
     - 23,618.6 um2

Every figure that run 23's record gives equals run 24's. runs/signoff.csv is run 24's record; against run 22's it changes power
(122.476 mW), setup slack (15.089 ps) and hold slack (0.387 ps against 0.386).

``make mode-select-delay`` on run 24's final database: 247.6 to 433.5 ps from test_mode and 403.5 to 475.0 ps
from test_se to the controllers' clock muxes at SS (run 22: 214.8 to 361.0 and 400.3 to 472.5), against tester
rule 1's 2 ns. The mode pins' buffer trees are held constant in func, so the recovery took 93 of test_mode's 106
buffers and 228 of test_se's 231 (traced from the pins in the final netlist). ``make -j2 views RUN="run 24"`` passed on the same
database (SDC of each mode at SS and FF read back with check_setup clean, Liberty for func and capture at SS
and FF one corner a session, LEF, GDS and netlist in agreement; 18 min beside the ``--release`` run), ``make
integration-doc RUN="run 24"`` wrote the integration notes' tables, and ``make test-views`` caught every planted
fault. The recovery took input buffers too, so the port budgets moved: the AHB-Lite inputs'
setup slack at SS fell from 373.3 to 282.0 ps, and the ports' hold slack at FF rose wherever it changed (s_axis 13.5 to 17.8 ps).

Margins smaller than release 1.0's, with their causes (hold and clock-pin slew as in run 22 above):

- Setup at SS, +15.1 ps against +15.7 (run 22: +15.5), on u_trn_engine.state[0]_reg to read_data[2]_reg. No
  cell of that path and no load of its nets is in the recovery's list (recover.txt against the final netlist).
  Run 22's database was not kept on this machine, so we have not found where the 0.4 ps went.
- Shift setup at SS, +2,027.5 ps against run 22's +2,899.0 (release 1.0's record gives none): the recovery
  judges func, where test_se is held at 0, so the scan-enable tree's buffers took a higher threshold voltage.
  Shift runs at 100 MHz (10 ns), so the margin is 20% of the period.
- Hold at FF, +0.4 ps against +4.8, and clock-pin slew at TT, 50.6 ps against 43.0: unchanged from run 22.

What failed or went unchecked
=============================

- Run 18 failed sign-off (routing, drc, lvs, electrical), for the causes above; runs 19 and 21 reused its
  stages up to the detailed route.
- Run 22 at c4c1905 passed sign-off and ``--release`` but its power, 122.842 mW, was 0.17 mW over release 1.0's
  122.669 mW. c4c1905 is therefore not release 1.1; run 24 at ce328cc, with the leakage recovery, is.
- The recovery judges func timing only. Shift setup fell from +2,899.0 to +2,027.5 ps at SS and the mode-select
  delay rose by up to 73 ps, both far inside their limits. Shift hold is not judged by it either; the final
  stage and sign-off read +25.7 ps at SS and +0.4 ps at FF.
- The recovery script sources flow/signoff_timing.tcl, which it does not use; we left it, since the final
  stage's key covers the file and a change would rerun it.
- The ECO's detailed route in run 24 took 4,070 s against run 22's 3,065 s for the same cells and the same end
  (0 markers), while the main route took 68 min against 76; we did not find why.
- Hold at FF is +0.4 ps (release 1.0: +4.8); the ECO repairs hold to 5 ps on estimated wires and does not repair
  again on the rerouted block.
- The slew step works round repair_design, which judges nets by its own wire estimate and not by the routed
  parasitics; a repair that reads the extracted wires would be the fix at the right depth.
- The ECO's own marker count covers only what the router reports; sign-off's routing and drc checks are the only
  check of the markers between changed nets and held wires when ``ECO_ROUTE=changed`` is used.
- Power, IR drop and timing at the register files rest on their typical-only Liberty and are estimates.
