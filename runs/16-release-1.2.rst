=========================================
Release 1.2: the clip flags as an ECO
=========================================

Release 1.2 adds the clip flags as a functional ECO on release 1.1's routed database (doc/eco.rst). Runs 25 to
28 were made in the working checkout on one build folder; run 29 is the release run: one ``make signoff`` in a
fresh clone of 898ae88 with an empty build folder, on a new machine of the same kind, with the lock compared.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - 25
     - 3f262fc
     - ``make flow`` from an empty build folder
     - release 1.1 rebuilt in 3 h 54 min; flow timing equal to run 24's
   * - 26
     - 9fdda87, repair 1ea98dd
     - netlist patch, route, repair on the routed block, route after repair, stage by stage
     - two routes of 1,822 s and 2,260 s; stopped before the final stage
   * - 27
     - working files after fb9eb0a
     - run 26's patch, repair before the route, route, repair on the routed block, final stage, sign-off
     - SIGNOFF FAIL on two items: 18 input ports read by logic, 4 clock pins at 88.9 ps
   * - 28
     - 898ae88 (working checkout)
     - the fixes of both, patch to sign-off
     - patch of 151 cells and 63 removed, repair before the route of 2 cells, route in 2,547 s with 0 markers;
       the machine was replaced before the repair on the routed block finished
   * - 29
     - 898ae88
     - ``make signoff`` in a fresh clone with an empty build folder, then ``--release`` on both
     - SIGNOFF PASS for both configurations and every own check, 2 h 47 min; ``--release`` PASS on both

Cause and fix
=============

Route of the changed nets
-------------------------

Run 13's incremental route ran away (837,908 markers at 30% of the first pass), and run 19's route over nets
held as special wiring left 84 markers that the router never saw. Run 13's ECO extracted parasitics in the same
session before routing, which re-encodes every wire and drops the router's patches (run 18 showed 14,517 M2
min-area markers from that alone). So the ECO routes with a plain ``detailed_route`` on the database as the
router wrote it, extraction runs only in sessions of its own, and every other net keeps its wires. It converged
in every run with 0 markers::

    run 26  eco: 347 nets to route   [INFO DRT-0199] Number of violations = 1277 / 264 / 245 / 2 / 0   1,822 s
    run 27  eco: 363 nets to route   [INFO DRT-0199] Number of violations = 1323 / ... / 0             2,455 s
    run 29  eco: 365 nets to route   [INFO DRT-0199] Number of violations = 1339 / 253 / 232 / 11 / 0  1,009 s

The first two passes visit the whole block whatever the number of nets (track assignment of 274,010 vertical
wires; 11 to 12 minutes each at 12 threads on the earlier machine, 7.5 and 6.8 on run 29's), which sets the
time: run 26's route of the 12 nets that its repair added took 2,260 s, as long as the route of the whole
change. That is why the repair moved before the route.

Repair before the route
-----------------------

Run 26's route left hold misses of -5.8 (func), -15.8 (capture) and -7.7 ps (shift) at FF on the ECO's own short
paths (``u_txset_src.req_data[3]_reg/D``, ``events[4]_reg/D``, the scan input of ``clipped[1]_reg``) and 23 slew
pins at SS: fab_rst, which the patch gave 16 new loads (394 ps against 320), and the scan-enable net that now
also drives the four new clk_fab flops (345 ps). Release 1.1's cells are do-not-touch, and the resizer then
stops on the first base pin it would buffer (``ODB-1211``, ``RSZ-3006``), so repair uses inserted cells only.

The repair stage (eco/clip_flags/repair.tcl) now runs twice. Before the route it times the patched block with
the changed nets on the global router's estimate (eco/clip_flags/estimate.tcl; the router takes only the 348
nets without wires) read over the extraction of all others, and takes only pins of new cells or on changed
nets, with margins: hold endpoints within 10 ps, and slews over 272 ps, since the estimate of fab_rst (380 ps)
and of one new flop's output net (324 against 373 ps) came out up to 13% below run 26's routed slews. A changed
net that a base cell drives gives the buffer its new loads alone, so the scan-enable net keeps its base loads
as they were (49 of them over 272 ps on the estimate). After the route the same script times every pin
at the limits, as sign-off does; in runs 27 and 29 it found nothing, so the router did not run again. Run 27's
lines, from the patch before the fix below::

    eco: fab_rst, 10 slow loads on eco_clip_slew_19049
    eco: net6740, 4 slow loads on eco_clip_slew_39051
    eco_clip_hold: u_ahb_regs.u_txset_src.req_data[3]_reg/D -13.9 ps, 1 delay cells, 36.4 ps added at FF
    eco_clip_hold: 11 hold endpoints, 11 delay cells
    eco: 15 repair cells added or resized, 30 nets to route
    ...
    eco: 0 repair cells added or resized, 0 nets to route      (after the route)

Input ports and clock pins (run 27 to run 28)
---------------------------------------------

Run 27's sign-off passed 27 checks and failed two items. ``electrical port_buffers``: 18 ports meet logic
with no buffer between (ahb_haddr[4:0], ahb_hsize[2:0], ahb_hwdata[5:0], ahb_hwdata[21:19], ahb_hwrite). The
patched netlist has no input buffers, so the copied cones read the port nets; patch.tcl now moves each such pin
to the output of release 1.1's input buffer. ``clocks slew``: 88.9 ps at TT against 60 at the clock pins of the
four clk_fab synchronizer flops, which the patch had left at the centre of their data nets, up to 93 um from the
leaf's other sinks; each new flop now moves beside the flop whose leaf it takes before legalization.

Frozen
------

``[frozen]`` keeps ports, placement, clock tree, pins, pin order and outline, with 71 names under except: the 8
new flops (new sinks of the clk_fab and clk_tx trees) and the 63 gates that the patch removed. The nets_rerouted
goal comes from the change list of the fixed patch (run 28): 346 nets that the ECO adds or rewires and routes
(344 from the netlist patch, 4 from the repair before the route, 2 in both) and 63 that it removes, plus
neighbours that the router may move for at most half the routed nets (run 26 moved 119 for 347, run 27 117 for
363): 409 + 173 = 582. Run 27 rerouted 541.

Figures against run 24
======================

Run 29 judged release 1.1 and the ECO side by side from the same rebuilt database. Release 1.1's figures in
run 29 equal run 24's (its ``--release`` compared them with the record, 19 of 19), so the right column differs
from run 24 only by the ECO. Every figure is from signoff's report or ``make clock-checks`` on the ECO's
database; the causes come from paths reported on both databases with the same scripts and from a comparison of
the two DEFs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24, release 1.1
     - Run 29, release 1.2
     - Cause
   * - Setup, clk_trn, SS (func and capture)
     - +15.1 ps, ``state[0]`` to ``read_data[2]``
     - +14.0 ps, ``state[0]`` to ``read_data[8]``
     - Data arrival 1.6 ps later: two nets of the path (``_033375_``, ``_039224_``), not rerouted, gain 0.05 and
       0.08 fF of coupling to new wires beside them; the clk_trn trunk nets that the router moved add 0.3 ps at
       both ends. ``read_data[2]`` stays at +15.1.
   * - Setup, clk_tx, SS
     - +27.4 ps, ``slice[0]...sum[19]``
     - +24.6 ps, ``slice[3]...operand[55]`` to ``middle[55]``
     - The launch flop sits on clk_tx leaf 28, which takes the new ``clipped[1]_reg``. The ECO routes a net
       whose pins change anew, so the leaf net (+0.95 fF) reaches ``operand[55]/CLK`` 5.5 ps later, with a
       slew of 35.1 ps against 26.7 at SS. Skew at the tree's ends moves by 0.3 ps (below).
   * - Hold, every mode, FF
     - +0.39 ps
     - +0.20 ps
     - Same scan path (``g_lane[2]...ring[0][1]`` to ``g_lane[1]...ring[16][14]/SI``). The router moved the
       ring_clk nets of lanes 1 and 2 beside new wires (+0.13 fF each): capture 0.33 ps later, launch 0.14 ps.
   * - Hold, shift, SS / TT
     - +25.7 / +12.6 ps
     - +13.5 / +10.7 ps
     - A new path: ``clip_flag[0]_reg`` heads scan chain 2, so its scan input comes straight from test_si[2]'s
       buffer.
   * - Clock-pin slew at TT
     - 50.6 ps
     - 50.8 ps
     - Same pin, ``u_trn_engine.cmd_reply[25]_reg/CLK``: its leaf net gains 0.22 fF of coupling to a new wire.
   * - Insertion / skew clk_tx
     - 306.3 / 45.8 ps
     - 307.0 / 46.1 ps
     - Same sink; the router moved clk_tx trunk nets beside new wires (``clknet_2_1_0_tx_clock`` +0.10 fF).
   * - Insertion / skew clk_trn
     - 327.3 / 55.0 ps
     - 327.6 / 55.0 ps
     - The slew's sink and leaf above.
   * - Static drop VDD / VSS
     - 0.99% (6.25 mV) / 1.28% (8.07 mV)
     - 0.99% (6.26 mV) / 1.28% (8.07 mV)
     - Same worst nodes (clkbuf_macro_5, clkbuf_macro_13); the 0.01 mV on VDD was not traced.
   * - Power at the workload, SS
     - 122.476 mW
     - 122.491 mW
     - Internal +0.007, switching +0.008, leakage +0.001 mW: the new cells and the extra wire capacitance
       (+0.63 pF); not split further.
   * - Placed cells / registers
     - 60,713 / 10,483
     - 60,803 / 10,491
     - 153 added (151 by the patch, 2 by the repair before the route), 63 removed, none resized or moved.
   * - SLVT share
     - 3.6%
     - 3.6% (2,177 of 60,803)
     - No SLVT cell added.
   * - Signal wire length
     - 451,522 um
     - 454,434 um
     - The 346 rewired nets; 539 nets rerouted in all.
   * - Deck markers of a stock block's kind
     - 28,420
     - 28,464
     - Not traced to the new cells; drc passes.
   * - Coverage, lines / branches
     - 99.11 / 98.98%
     - 99.47 / 99.39%
     - The new tests; mutants 30 of 30 and 18 of 20 in control on both.

The synthesized netlist that signoff sizes is the patched RTL synthesized again (57,627 cells against 57,743),
which ABC maps differently; the layout keeps release 1.1's cells.

Tool lines
==========

Run 29, from the logs of the ECO's stages (``build/eco_clip/logs``)::

    [ 277.0 s] patch: 143 cells, 8 flops, 21 reconnections, 63 cells removed
    after the patch: 12266 of 12328 endpoints proved equal to the new netlist, 62 more of equal patterns on two sets
    eco: 25 pins moved from port nets to their buffers
    eco: 151 cells added (8 flops), 63 removed, 0 base cells changed, 344 nets to route
    eco: fab_rst, 10 slow loads on eco_clip_slew_19049
    eco_clip_hold: u_ahb_regs.u_txset_src.req_data[3]_reg/D 6.3 ps, 1 delay cells, 36.5 ps added at FF
    eco: 2 repair cells added or resized, 4 nets to route
    eco: 365 nets to route
    [INFO DRT-0267] cpu time = 02:40:51, elapsed time = 00:16:49, memory = 20288.71 (MB), peak = 23631.18 (MB)
    eco: 0 router markers
    worst slack max 14.0
    worst slack min 0.2
    eco: 0 repair cells added or resized, 0 nets to route

Stage times (run 29, from the stamps): synthesis of the patched RTL 62 s, netlist patch and placement 5 min 6 s,
repair before the route 5 min 52 s, route 19 min 2 s, repair on the routed block 4 min 58 s, final 6 min 35 s:
42 min 35 s from release 1.1's final database to the ECO's GDS. Sign-off (``make signoff``, both
configurations and the own checks): 2 h 47 min 25 s from the empty build folder, peak memory 24.6 GB.
``signoff run signoff/midge_dpd.toml --release``: SIGNOFF PASS, 29 passed, record 19 of 19, 41 min beside the
ECO's stages. ``signoff run signoff/midge_dpd_clip.toml --release``: SIGNOFF PASS, 30 passed, record 19 of 19, 21 min.

What failed or went unchecked
=============================

- Run 27's sign-off failed on the input ports and the clock-pin slew above. Run 28, the first with the fixes,
  ended with its route; run 29 is the first sign-off of the fixed ECO.
- Three repair sessions of run 26 stopped: escaped brackets lost on the way to the timer, the resizer stopped
  by a do-not-touch base flop (RSZ-3006), and a new flop not found under the timer's unescaped name. The first
  estimate of run 27 crashed inside insert_buffer (a floating-point exception in the legaliser's
  ``pointOffMacro``) while estimated parasitics were active in the session; the estimate now runs in a session
  of its own.
- Hold at FF is +0.20 ps in run 29 (+0.39 in run 24) on release 1.1's scan path above. The routed repair takes
  only misses, so it adds nothing for a path that is met by less than run 24's margin.
- The router moved 131 nets whose pins did not change, 39 of them clock nets with the tree's non-default rule
  (trunks, lane ring_clk nets), each within 16 um of a new cell and most within 5 um (a comparison of the two
  DEFs, run 29). Among the 131 are those of 19 nets that patch.tcl left without wires and that end with their
  old pins: the 18 input-port nets whose new loads moved to the buffers, and test_se. The change list does not
  name these 19, so the goal counts them with the router's neighbours: 539 rerouted against at most 582.
- netlist_patch.py proves 12,265 or 12,266 of 12,328 endpoints equal, depending on how far its SAT budget
  reaches on a loaded machine; the rest are equal on random patterns, and sign-off's equiv proved the whole
  netlist (321 s in run 27, 174 s in run 29). The patch itself came out the same each time.
- A clear that wins the collision with a clamped beat passes every bench run: the documented window admits both
  outcomes (doc/verification.rst).
- After sync the register file keeps sending QUERY on the tx set channel whenever it is idle (``sync_readback``
  is never cleared, release 1.1 behaviour), so clears and switches take 1 to 7 wait states. Noted in the
  interface, left as it is.
- In run 27 the ECO's route ran beside the fresh clone's global and detailed route; its time (2,455 s against
  run 26's 1,822 s) is not comparable.
