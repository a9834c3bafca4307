=======================
Clocking and test modes
=======================

Midge-DPD has three functional clocks and a shift clock. Each PLL clock passes a clock controller (occ_tx,
occ_trn) that gives the functional clock, the shift clock or a counted burst of PLL pulses. clk_fab has a test
mux without pulse logic. Every domain has its own reset synchronizer, clocked by the controller output.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
     - Controller
   * - clk_tx
     - 813.8 ps
     - datapath, capture writes, coefficient reads
     - occ_tx (u_occ_tx)
   * - clk_trn
     - 1017.2 ps
     - training engine, coefficient writes, capture reads
     - occ_trn (u_occ_trn)
   * - clk_fab
     - 2500 ps
     - AHB-Lite slave and register file
     - occ_fab (u_occ_fab)
   * - clk_shift
     - 10 ns
     - scan shift in every domain, clk_fab flops in capture, the pulse-count segment
     - none

The three functional clocks are asynchronous to each other, and clk_shift is asynchronous to all of them. No
generated clock is created, so each controller output carries its source clock.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - test_se
     - clk_tx and clk_trn domains
     - clk_fab domain
   * - func
     - 0
     - don't care
     - PLL clock
     - clk_fab
   * - shift
     - 1
     - 1
     - clk_shift
     - clk_shift
   * - capture
     - 1
     - 0
     - programmed burst of PLL pulses after each trigger
     - clk_shift

Capture is launch off capture. clk_shift may stay stopped in func, and nothing in func waits for it.

PLL clock controller
====================

occ_tx and occ_trn are two instances of ``occ``. The PLL clock passes a latch-based clock gate and then a
two-input mux whose other input is clk_shift.

- The gate is the kit's integrated clock gate (ICGx2_ASAP7_75t_SL), with its test enable tied low. Its enable
  is 1 in func and the pulse window in test mode. test_mode reaches it through a two-flop synchronizer on the
  PLL clock, so the gate opens and closes only on whole PLL cycles.
- The mux is an AO22x2_ASAP7_75t_SL with an INVx1_ASAP7_75t_SL on its select. The select is test_mode AND
  test_se, with no flop in its path, so the mux never waits for a stopped clock. The tester rules below keep
  both mux inputs low whenever the select changes.
- Both cells are SLVT and are instantiated in ``clock_gate`` and ``clock_mux`` so that synthesis keeps them.
  They add about 65 ps to the insertion delay at SS with derate.

The pulse logic runs on the PLL clock. test_mode, test_se and the trigger pin (test_tx_trigger,
test_trn_trigger) each pass a two-flop synchronizer on the PLL clock. The logic is held idle while the
synchronized test_mode is low or the synchronized test_se is high, so it is armed only once test_se has been
seen low in test mode. While idle, the last trigger value is held at 1, so a trigger that is already high when
the controller arms waits for its next rising edge.

After arming, a rising edge of the synchronized trigger opens the window for exactly the programmed number of
PLL cycles (1 to 4). The gate latch takes the window in the low phase, so the first pulse comes on the second
PLL edge after the synchronized trigger rises, and the pulses follow back to back at the PLL period. A rising
edge during a burst is ignored. Another trigger in the same capture gives another burst.

From a trigger pin edge to the last pulse takes at most 3 cycles of synchronizer, 1 cycle of latency and 4
pulses, 8 PLL cycles or 8.2 ns on clk_trn.

clk_fab test mux
================

occ_fab has its own gate and mux of the same cells and no pulse logic. test_mode passes a two-flop synchronizer
on clk_fab and closes the gate. One clk_fab cycle later the gate output is known to be low, and only then does
the mux select clk_shift. The select is test_mode AND the synchronized test_mode AND that one-cycle-later flop,
so it switches back as soon as test_mode falls, and stays on the gate while the gate reopens if test_mode
rises again early. clk_fab must run while test_mode rises, or the mux never reaches clk_shift.

Pulse-count segment
===================

The counts live in ``occ_config``, four flops on clk_shift at the head of the clk_fab chain. test_si[15] enters
the segment, and its scan output continues the clk_fab chain once the chain is stitched. The segment shifts
while the scan enable is 1 and holds while it is 0, so clk_shift capture pulses for clk_fab leave it unchanged.

.. list-table::
   :header-rows: 1

   * - Segment bit
     - Holds
     - Position
   * - 3
     - occ_tx count, bit 1
     - next to test_si[15], shifted in last
   * - 2
     - occ_tx count, bit 0
     -
   * - 1
     - occ_trn count, bit 1
     -
   * - 0
     - occ_trn count, bit 0
     - scan output, shifted in first

Each two-bit field holds the pulse count minus one, exclusive-ORed with 01. A field of 00 gives 2 pulses, 01
gives 1, 10 gives 4 and 11 gives 3.

The segment has no reset, because clk_shift may be stopped in func and a reset synchronized into clk_shift
would never act there. Its power-up value is unknown. The encoding makes a flush of zeros give the default of
two pulses on both controllers, and every capture follows a load of the chains, which sets the counts. A capture
entered straight from func without a shift uses whatever the segment last held.

Resets
======

``cdc_reset`` synchronizes rst_tx_n, rst_trn_n and rst_fab_n into their domains. The raw reset reaches only
the first of two flops on the domain clock, so the active-high reset output is both asserted and released on a
clock edge, and the reset net is a timed path. The output is forced to 0 while test_mode is 1, so scan controls
every flop of the domain. A reset takes effect only while its clock runs, two clock edges after the pin falls,
and only if a rising edge of its clock samples the pin low, so a pulse shorter than a period may be missed.

The top clocks each reset synchronizer with its controller output. In test mode that is clk_shift or a burst,
so the synchronizer flops hold whatever scan left in them until func resumes.

Tester rules
============

The tester follows these rules. The controller simulation checks rules 1 to 3 and fails when one is broken.
The four-state simulation shows what breaking rule 4 leaves unknown.

1. clk_shift is low from 2 ns before to 2 ns after every change of test_mode or test_se.
2. After test_mode rises, test_se and clk_shift stay low for at least one clk_shift period (10 ns), and
   clk_tx, clk_trn and clk_fab run during that time.
3. test_se rises no earlier than two clk_shift periods (20 ns) after a trigger that rose in capture.
4. After power-up in test mode, the first capture follows a shift of at least four clk_shift cycles.
5. Before test_mode falls, rst_tx_n, rst_trn_n and rst_fab_n are asserted, and they stay asserted for at
   least 20 ns after it falls.

For a trigger to be taken, it rises while test_mode is 1 and at least one clk_shift period after test_se fell,
and stays high and then low for at least one clk_shift period each. A trigger that rises in shift, or too soon
after test_se falls, gives no burst until its next rising edge.

The reasons:

- Rule 1 keeps each mux's shift input low while its select moves. clk_shift reaches the three muxes through
  the port buffer and each domain's shift branch, whose delay cells equalize the domains' shift insertion, and
  the select comes from the pins through the AND gate and the wire across the block. The two arrivals differ by
  up to the longest branch delay plus the select's wire, a few hundred picoseconds, so a change at the
  clk_shift edge itself would give a runt pulse on entering shift and cut the last shift pulse on leaving it.
- Rule 2 closes the hole of entering shift straight from func. The mux select changes at once, but the PLL
  gate closes only two to three PLL cycles after test_mode rises, so a pulse in progress is cut. The clk_fab
  mux switches three clk_fab cycles (7.5 ns) after test_mode rises, and clk_shift must still be low then.
- Rule 3 lets the last burst end before the select returns to clk_shift.
- Rule 4 resets the pulse logic, which is held idle only by test_se or by func, and loads the counts.
- Rule 5 gives each domain a clean reset after scan, because the reset synchronizers start from the scan
  state and need two edges of their own clock, which resumes only after the gates reopen.

A typical session is func, test_mode rising with test_se low, a wait of one clk_shift period, shift (load),
test_se falling, a wait of one clk_shift period, triggers and clk_shift capture pulses, shift (unload and
load), and so on, ending with the resets asserted and test_mode falling.

Implementation
==============

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
   * - occ
     - clk (PLL clock), clk_shift, test_mode, test_se, trigger, pulses[1:0] (count minus one), clk_out
   * - occ_fab
     - clk (clk_fab), clk_shift, test_mode, clk_out
   * - occ_config
     - clk (clk_shift), test_se (the top's scan enable), scan_in, scan_out, tx_pulses[1:0], trn_pulses[1:0]
   * - clock_gate
     - clk, enable, test_enable, clk_gated
   * - clock_mux
     - clk0 (select low), clk1 (select high), select, clk_out
   * - cdc_sync
     - WIDTH parameter; clk, d[WIDTH-1:0], q[WIDTH-1:0]
   * - cdc_reset
     - clk, rst_n (asynchronous), test_mode, rst (synchronous, active high)

Notes for the flow and constraints:

- Yosys reads the kit cells as black boxes, so the flow runs ``read_liberty -lib`` on the SLVT sequential,
  AO and INVBUF libraries before ``read_slang``.
- The flops of u_occ_tx, u_occ_trn and u_occ_fab and of the three reset synchronizers are not scan flops. The
  occ_config flops are already a chain segment and are not replaced either. The clk_fab chain continues from
  the segment's scan output.
- In shift, case analysis on the mux select pins holds every controller on clk_shift. In capture the PLL
  controllers' select is 0 from the ports, and the clk_fab mux select is held at 1 on its cell pins, because
  it comes from flops.
- The scan enable is test_se qualified by test_mode, a kit AND gate at the top (u_scan_enable), so test_se has
  no effect in func. It opens the W1 rings' clock gates, shifts the segment and, after scan insertion, drives
  every scan flop's SE pin. The func constraints leave test_se free and bound it as an asynchronous test input.
- test_mode, test_se and the triggers cross into the PLL clocks and clk_fab through ``cdc_sync``. The pulse
  counts change only in shift, while the pulse logic is idle, and hold in capture, so they cross as static
  signals. In func, clk_shift clocks only the segment.

Clock trees
===========

Each PLL clock enters at the edge point nearest the registers it clocks: clk_tx on the north edge above the MAC
slices (about 107 um from the west edge), clk_trn on the south edge below the training engine (about 80 um). Each
port drives one BUFx12, and the controller stands next to it, so no unbuffered port wire precedes the controller.
The trees start at the controller's mux and are built of SLVT BUFx12 only, on M5 to M7 with double spacing, in
clusters of at most 24 registers within 40 um. The tree builder runs the trunk from the controller at the edge to
the middle of the domain. clk_tx has no clock gate behind its controller. clk_trn has one level of gates, the eight
weight-ring gates, which stand beside the trn controller at the root of the tree. clk_fab's controller stands at the
clk_fab port on the south edge and clk_shift enters on the north edge, each behind a BUFx12 as well. The flow is
in flow/cts_rings.tcl, flow/cts.tcl, flow/cts_shift.tcl, flow/cts_repair.tcl and flow/cts_modes.tcl.

- The ring gates' trees are built first. The register trees are then built without the ring gates and the
  register-file clock pins, which the tree builder would otherwise give trees of their own.
- Each ring gate hangs on the controller's mux or a trunk buffer within 40 um, whichever brings its registers
  closest to the mean arrival of the trn registers. The choice is made twice, the second time with the delay
  measured at the gate's real input slew.
- Each of the 24 register-file clock pins gets a BUFx12 of its own in the channel before the macro's pin edge,
  driven by a second BUFx12 that stands beside the tree buffer it hangs on. The tree net thus carries a short
  stub only, and the branch's long wire loads no register's clock. The tree buffer is the one above the leaves
  whose arrival plus an estimate of the branch (63 ps for the two buffers and a term growing with the square of
  the wire's length) comes closest to 10 ps before the domain's mean without passing it. A pin that lands more
  than 20 ps early or 5 ps late is hung once more, with its measured error added to the estimate. No delay cells
  are used. In release 1.0 the pin's buffer hung straight on the tree net, and the wires of 30 to 190 um made the
  registers under those nets, and the pins themselves, the latest of clk_trn (345.8 ps on run 16).
- The controllers and ring gates are fixed in place before the trees are built, since the tree builder moves
  a tree's driver to the tree's root.

In shift every domain runs on clk_shift through its own controller's mux and tree, and the paths between domains
(the handshake synchronizers' first stages, the chain heads) are timed for hold against the difference of the
domains' shift insertion. Each mux's shift input therefore has a branch of its own: a BUFx12 beside the mux and
a chain of BUFx2 delay cells that brings the domain's mean shift insertion, measured with the shift constraints
at SS, to that of the slowest domain without a chain. The chains are sized twice, the second time with each
chain's measured delay per cell. The pulse-count segment hangs on the clk_fab branch, since it heads the fab chain,
through a BUFx12 of its own beside the mux that drives the wire to the segment's flops. That wire runs about
130 um to the north edge and left 94.2 ps of clock slew at TT on the four flops (run 14), so a second BUFx12
stands at the flops (43.0 ps worst clock-pin slew on run 15, where the ECO added it; the clock-tree stage builds
it from release 1.1). The branches carry
clk_shift only, so they change nothing in func. In capture the clk_fab domain runs on the same branch as in shift.

Hold is repaired after the trees, first with the functional constraints, then with the shift constraints and last
with the capture constraints, each at SS and FF, and each session reports its mode before and after.

The 350 ps insertion cap is shared as follows at SS with derate, from the clock edge at the port:

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_tx (ps)
     - clk_trn (ps)
   * - port wire and BUFx12 at the port
     - 40
     - 40
   * - controller gate and mux
     - 65
     - 65
   * - ring gate
     - none
     - 35
   * - trunk and tree
     - 225
     - 190
   * - margin
     - 20
     - 20

The port buffer stays although the controller stands at the pin, because every clock port that switches is
driven into a buffer first.

The insertion delay and skew are measured by ``make clock-checks`` (scripts/clock_tree.tcl) from the clock
port, with the port's driving cell, to every register and register-file clock pin, in func and capture at SS.
Results are in runs/.

Verification
============

``make occ-sim`` runs the controller simulation, ``tb/occ_tb.sv``, on occ_tx, occ_trn, occ_fab and
occ_config. It measures every high and low phase of the three controller outputs and fails on one shorter than
half the source clock's period (1 ps tolerance). It accounts for every output pulse between mode changes: in
shift one per clk_shift pulse, in capture exactly the programmed count per trigger as one run at the PLL
period, and in func one per PLL edge. It starts with clk_shift stopped in func, programs every count from 1 to 4
on both controllers, raises triggers in the middle and in the last period of a shift and holds them high across
arming, and then takes 200 random steps through func, shift and capture with every change at a random phase. It
checks the segment's scan output and the tester rules, and at the end breaks rule 2 on purpose in the high
phase of clk_tx and expects the cut pulse. The AND-OR cell model delays its select pins by 20 ps, standing for
the clock-to-output time of the flops that drive the select, so a select that changes on a clock edge cuts the
pulse as in silicon.

clk_shift reaches each mux through a transport delay that stands for its shift branch, while the selects come
from the pins with only the cell's 20 ps. The defaults are 300 ps for occ_tx and occ_trn and 400 ps for occ_fab,
round figures above the branch delays that the clock-tree stage gives at SS. They can be changed with
``+shift_delay_tx``, ``+shift_delay_trn`` and ``+shift_delay_fab`` (ps). The pulse-count segment is clocked from
the clk_fab branch. In the layout it has a buffer of its own on that branch, which the 400 ps default covers. The rule check holds rule 1 at the pins. A change of test_mode or test_se
less than 2 ns after a clk_shift fall, or a clk_shift edge less than 2 ns after such a change, breaks it, while
a distance of exactly 2 ns passes. The random steps therefore wait at least 2 ns after the last clk_shift fall
before a change.

``+change_after_fall=N`` adds a directed sequence after the first entry into test mode. It goes from capture to
shift, from shift to capture and from capture to func, each change N ps after the last clk_shift fall at the
pin, with the next clk_shift rise 2 ns after the change. The edge run (N = 2000) must pass. The inside run
(N = 50) must fail, and its log must show the runt on both PLL controllers. At 50 ps the delayed clk_shift is
still high at the occ_tx and occ_trn muxes when their select moves to it, which gives a high phase of 230 ps.
With the branch delays set to 0 the same run shows no runt and fails on the rule check alone, so the runt comes
from the branch delay.

``make fourstate-sim`` runs ``tb/fourstate_tb.sv`` in Icarus on the whole top from an unknown power-up, once in
func with clk_shift stopped and once in test mode with the resets unknown, following the tester rules. After
reset (in test mode, after the first shift) none of about 115 watched signals may be unknown: controller clocks,
gate enables, mux selects, reset synchronizer outputs, pulse counts after a shift, m_axis_tvalid,
ahb_hreadyout, ahb_hresp, the up flags, the channels' request, acknowledge and busy levels, the register file's
ownership and sync state, and the state machines of framing, capture, training and write-back. The run hold
checks that in capture the weight operand registers keep their scan-loaded value while the coefficient macros'
outputs are unknown.

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Result
   * - occ-sim, Verilator, seed 1
     - all ones, func
     - 2817 passed, 0 failed
   * - occ-sim, Verilator, seed 2
     - random, func
     - 2707 passed, 0 failed
   * - occ-sim, Verilator, seed 3
     - random, shift
     - 2827 passed, 0 failed
   * - occ-sim, Icarus, seed 4
     - unknown, func
     - 2978 passed, 0 failed
   * - occ-sim, +break_rule (must fail)
     - zeros, shift entered from func
     - fails: 3 failed (cut clk_tx and clk_trn pulses of about 220 ps, rule 2)
   * - occ-sim, edge, +change_after_fall=2000
     - zeros, func
     - 2945 passed, 0 failed
   * - occ-sim, inside, +change_after_fall=50 (must fail)
     - zeros, func
     - fails: 7 failed (high phases of 230 ps on clk_tx and clk_trn entering shift, one extra shift pulse on
       each, rule 1 broken at three changes)
   * - fourstate-sim, func
     - unknown
     - 360 passed, 0 failed
   * - fourstate-sim, test
     - unknown
     - 596 passed, 0 failed
   * - fourstate-sim, hold
     - unknown, test mode, macro outputs forced unknown
     - 270 passed, 0 failed
   * - fourstate-sim, +no_shift (must fail)
     - unknown, capture without a shift
     - fails: pulse logic and enables unknown
   * - fourstate-sim, +skip_reset=tx (must fail)
     - unknown, clk_tx never reset
     - fails: 78 signals of clk_tx unknown
   * - fourstate-sim, +hold_off (must fail)
     - unknown, test mode off
     - fails: weight operands and products unknown

Every occ-sim row above comes from the simulation with the default branch delays. Not covered here:
metastability (the synchronizers resolve at once in simulation), delays of the real cells other than the fixed
branch and select figures, and the scan shift through the stitched chains, which has its own simulation.
