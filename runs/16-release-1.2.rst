=========================================
Release 1.2: the clip flags as an ECO
=========================================

Release 1.2 adds the clip flags as a functional ECO on release 1.1's routed database (doc/eco.rst). Runs 25
and 26 were made in the working checkout at the commits named below, on a machine whose build folder was empty
at the start, so release 1.1 was rebuilt first.

Run 25, release 1.1 rebuilt
===========================

``make flow`` at 3f262fc from an empty build folder rebuilt release 1.1's final database in 3 h 54 min
(detailed route 1 h 14 min, the closure ECO's full reroute 3,785 s at 12 threads and 23.2 GB, recovery and
final stage 22 min). Its flow timing equals run 24's: setup +15.1 ps at SS, hold +0.4 ps at FF,
shift setup +2,027.5 ps and shift hold +25.7 ps at SS. Sign-off was not run on it again.

Run 26, the ECO on run 25
=========================

Run 26 ran the ECO's stages one by one in the working checkout, as they were being written: the netlist patch,
placement and route with the scripts committed in 9fdda87, and the repair with those of 1ea98dd.

The patched RTL (eco/clip_flags/rtl.patch) was synthesized with release 1.1's script in 2 min.
netlist_patch.py compared it with release 1.1's final netlist::

    differing endpoints 21 of 12328, 62 more of equal patterns without proof
    cells added 143 (0 tie cells), flops added 8, nets added 151
    pins reconnected 21, cells removed 63, nets removed 63
    nets reused: cut point 10, logic 90
    wrote build/eco_clip/patch/patch.json and build/eco_clip/patch/patch.tcl in 490.5 s

The 21 endpoints are the ones the change should touch: EVENTS[5:0], bus_state[1:0], hrdata bits 1, 20 and 21,
hreadyout, hresp, the tx set channel's req and req_data[5:0], and the drop flag. The 62 endpoints left as they
were (30 in the output stage's ``middle`` register, 32 in lane 2's ``sum_q`` and ``carry_q``) are equal on two
sets of 16,384 random patterns, but the Python SAT proof ran out of budget on the restructured arithmetic;
sign-off's equiv decides them. The patch is large for the change because ABC remapped each changed unit as a
whole, so the copied cones run back to the nearest nets that could be proved equal.

eco/clip_flags/patch.tcl then placed the 151 new cells (8 flops as SDFH) beside their nets with every base cell
locked, hung the tx flops on clknet_leaf_28, 38, 39 and 40 of tx_clock and the fab flops on
clknet_leaf_0_fab_clock, spliced them into chains 1 to 4 and 15 (now 642, 641, 642, 642 and 252 flops), and left
348 nets without wires and with new guides: ``eco: 151 cells added (8 flops), 63 removed, 0 base cells changed,
347 nets to route``.

Route of the changed nets
-------------------------

Run 13's incremental route ran away (837,908 markers at 30% of the first pass), and run 19's route over nets
held as special wiring left 84 markers that the router never saw. Run 13's ECO extracted parasitics in the same
session before routing, which re-encodes every wire and drops the router's patches (run 18 showed 14,517 M2
min-area markers from that alone); the ECO has extracted in a session of its own since b8e0cfe. So we routed
the changed nets with a plain ``detailed_route`` on the database as the router wrote it, every other net keeping
its wires. It converged: 1,822 s at 12 threads, 23.1 GB at its peak, 0 markers. The first pass still visits the
whole block (track assignment of 274,010 vertical wires), which sets the time, so a stage with nothing to route
now skips the router.

Timing on the routed ECO
------------------------

Extracted in its own session and timed one mode and corner a session (build/eco_clip/reports/repair_before):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24 (release 1.1)
     - Run 26 after the route
   * - setup, SS (func and capture)
     - +15.1 ps
     - +14.1 ps
   * - hold, FF (func / capture / shift)
     - +0.4 ps
     - -5.8 / -15.8 / -7.7 ps
   * - slew pins at SS
     - 0
     - 23
   * - router markers
     - 0
     - 0

The hold misses are the ECO's own short paths: ``u_ahb_regs.events[4]_reg/D``, ``u_txset_src.req_data[3]_reg/D``
and the scan input of ``u_datapath.u_output.clipped[1]_reg``. The 23 slew pins lie on two nets: the scan-enable
net that now also drives the four new clk_fab flops (up to 345 ps against 320), and an ECO net with 16 loads
(394 ps), which is fab_rst: the patch took the reset from the net nearest the new cones, and 16 of them hang
on it. eco/clip_flags/repair.tcl repairs these by inserted cells alone, then routes the repaired nets the same
way: each slow load group gets a BUFx4 at its centre, as in release 1.1's ECO, and each hold endpoint of every
mode gets HB4 delay cells at its pin until its FF delay covers the miss and 10 ps.

The fourth repair session added six cells and left 12 nets to route::

    eco: fab_rst, 16 slow loads on eco_clip_slew_19049
    eco_clip_hold: u_ahb_regs.u_txset_src.req_data[3]_reg/D -15.8 ps, 1 delay cells, 36.2 ps added at FF
    eco_clip_hold: u_ahb_regs.events[4]_reg/D -13.8 ps, 1 delay cells, 36.7 ps added at FF
    eco_clip_hold: u_datapath.u_output.clipped[1]_reg/SI -7.7 ps, 1 delay cells, 47.8 ps added at FF
    eco: 6 repair cells added or resized, 12 nets to route

Three BUFx4 took the slow loads (fab_rst and two scan-enable groups) and three HB4 cells the hold endpoints.
Its route of the 12 nets was started at the end of the session and did not finish, so no routed or extracted
figure after repair exists yet.

What failed or went unchecked
=============================

- Three repair sessions stopped. The first lost the escaped brackets of the change list's names on the way to
  the timer. The second marked release 1.1's cells do-not-touch and ran repair_design, which then could not
  buffer in front of a base flop's data pin (``ODB-1211 ... is dont_touch``, ``RSZ-3006``); repair no longer
  runs the resizer at all. The third could not find a new flop from the timer's unescaped name; the script now
  tries the escaped form.
- At the end of this session the route after repair, the final stage, the ECO's sign-off
  (signoff/midge_dpd_clip.toml) and its own checks had not finished, so release 1.2 is not signed off. The
  [frozen] except list and the nets_rerouted goal (a placeholder of 400 against the 348 nets the ECO routed)
  wait for that run.
- A clear that wins the collision with a clamped beat passes every bench run: the documented window admits both
  outcomes (doc/verification.rst). A mutant there would survive for the same reason.
- After sync the register file keeps sending QUERY on the tx set channel whenever it is idle (``sync_readback``
  is never cleared, release 1.1 behaviour), so clears and switches take 1 to 7 wait states. Noted in the
  interface, left as it is.
