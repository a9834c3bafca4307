===========================================================
Flow timing against sign-off, and the ECO on a routed block
===========================================================

After detailed routing, run 11's flow reported clk_trn setup +115.5 ps and FF hold -25.8 ps, while sign-off on
the same database reported -32.5 ps and -3.4 ps. An ECO driven by the flow's own timer would not have seen what
sign-off sees.

Cause
=====

We reran the flow's final timing on run 11's database, adding one change at a time (func, ps, worst setup and
hold):

.. list-table::
   :header-rows: 1

   * - Session
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - flow as in run 11
     - +84.6
     - +1.8
     - +261.0
     - -25.8
   * - SPEF read once for both corners
     - -32.5
     - +15.5
     - +176.1
     - -4.9
   * - SPEF read for each corner
     - -32.5
     - +15.6
     - +167.2
     - -3.4
   * - case analysis kept, SPEF read again after the SDC
     - -32.5
     - +15.8
     - +167.2
     - -3.4
   * - one mode and corner a session (flow/signoff_sta.tcl)
     - -32.5
     - +15.6
     - +167.2
     - -3.4
   * - sign-off
     - -32.5
     - +15.6
     - +167.2
     - -3.4

``extract_parasitics`` does not annotate the timer, and final.tcl never read the SPEF back, so the flow's final
figures had no wire parasitics at all. Read once for both corners, FF was still 9 ps off on setup. The via
resistances were not a cause on run 11, because earlier stages had written the kit's values from setRC.tcl into
the database, and our SPEF was byte for byte sign-off's. Extraction with vias at 0 ohm would read SS setup +8.0
ps and 60 slew pins instead of 130, so the final stage now sets them from setRC.tcl before it extracts. Derates,
propagated clocks, the register files' view and the flow's free test_se moved func by 0.2 ps or less. The
flow's real gap was that it never timed shift and capture.

Correlation after the fix
=========================

The final stage now times func, shift and capture at SS, FF and TT in a session each (``time_modes``). On run
11's database (worst setup / worst hold, ps, failing endpoints in brackets):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Flow before
     - Flow after
     - Sign-off
   * - func
     - SS
     - +84.6 / +1.8
     - -32.5 / +15.6
     - -32.5 / +15.6
   * - func
     - FF
     - +261.0 / -25.8
     - +167.2 / -3.4
     - +167.2 / -3.4
   * - shift
     - SS
     - not timed
     - +3443.8 / -65.2 (88)
     - +3443.8 / -65.2 (88)
   * - shift
     - FF
     - not timed
     - +4250.8 / -57.0 (141)
     - +4250.8 / -57.0 (141)
   * - capture
     - SS
     - not timed
     - -32.5 / +15.6
     - -32.5 / +15.6
   * - capture
     - FF
     - not timed
     - +167.2 / -35.8 (3)
     - +167.2 / -35.8 (3)

TT agrees as well (func +124.6 / +3.8, shift hold -55.4 on 109 endpoints, capture hold -12.0), and so do the
electrical counts (130, 86 and 89 slew pins at SS, TT and FF, one capacitance pin). The timer's violator list
leaves out the capacitance pin (``_079666_/Y``, 23.17 fF against 23.04), so the session counts the worst-pin
report too.

This OpenSTA has scenes (``define_scene``, ``read_sdc -mode``), but they do not serve these constraints: the
port-budget helper refuses a second mode's input delay on a port, shift then took func's case analysis
(STA-1521 on the controller mux selects), and one SPEF shared by two scenes gave the same FF error as above. The
flow therefore repairs one mode a session.

The slew misses of run 11
=========================

The 130 pins over 320 ps at SS lie on 24 nets. Eleven are placement repair buffers' nets (LVT BUFx2 to BUFx8 with
8 to 64 loads over 46 to 111 um; the worst, net4367, drives eight AO21 inputs 75 um away, 861 ps at
``_097683_/A1``), which global-route repair saw at 787 to 800 ps and left. Three are scan-enable nets (23 to 29
SE pins over 77 to 137 um), which repair leaves alone because the scan enable is constant in func. One is a hold
buffer's net, made by the hold repair after the last repair_design in grt.tcl. Three are scan-stitch nets, and
six others (a BUFx2 with 10 loads, cap_raddr[1], a ring-shift clock-gate enable, two nets of the trn
controller's window and count flops, and one more).

ECO trial on run 11
===================

flow/eco.tcl took run 11's routed database through repair and placement (4 threads, inside the session, SPEF on
unchanged nets):

- func setup -32.5 to +4.9 ps (53 resizes, 46 of them Vt swaps), FF hold -3.4 to +5.0 ps (33 buffers);
- repair_design added 34 buffers on 55 nets; 38 scan-enable pins stayed over the slew limit;
- 143 shift and capture hold endpoints took 181 HB4 delay cells (105 with one, 38 with two), which also pushed
  ``u_ingress.sample[30]/D`` to -63.8 ps of func setup until 8 resizes brought it to +5.3;
- 303 cells added or resized, at most 4.3 um moved, 604 nets to route again.

Its detailed route visits the whole block in the first pass. It was at 15.4 GB at 10% of the first iteration
when it was stopped at a 16 GB cap, so the trial has no routed, extracted ECO figures and the router-marker check
is unchecked. The ECO stage is in the Makefile with the router's 12 threads. The checks of the stage were seen to
fail on bad input: ``time_modes`` with a missing SPEF failed all nine sessions, and the marker check failed on a
report with one marker.

ECO trial on run 13
===================

``make eco`` (12 threads) on run 13's routed database, after its sign-off. Timing before equals the sign-off
of run 13 (func SS setup -11.8 ps, FF hold -1.8 ps). Inside the session, on the SPEF of unchanged nets:

- repair_design added 9 buffers on 16 nets and resized one cell; setup repair took func to +6.5 ps and hold
  repair to +5.0 ps with 39 hold buffers;
- the six shift and capture hold endpoints took one HB4 delay cell each (37.6 to 63.4 ps at FF against misses of
  0.9 to 14.7 ps), with func setup still +6.5 ps after them;
- 61 cells added or resized, 126 nets lost their wires.

The detailed route then ran away on the existing wires::

    Completing 20% with 0 violations.
    Completing 30% with 837908 violations.
    Completing 60% with 1346900 violations.

We stopped it at 60% of the first pass (10 minutes, 28.7 GB). The main route's first pass had 9,518 markers at
its end. The incremental route over a routed block does not work as the stage runs it. Next, as the tool notes
on ECOs describe, every wire is destroyed and the block routed again from its guides, or the changed nets are
routed alone and spliced in. No routed ECO figure exists yet.
