=============
Design review
=============

The plan was reviewed against the requirements before design work, and again later from the plan and the
requirements alone. Each finding below has its failing case, the fix or the reason for none, and the test or
run that covers it. Bench runs are named as in ``verification.rst`` (``test=NAME``).

Findings of the first review
============================

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A synchronized shift/PLL select cannot leave the shift branch while clk_shift is stopped, loses or slows
       the first capture pulses, and unloads the chains out of step.
     - Combinational mux after the PLL gate, selected by test_mode AND test_se. Only the gate enable is
       synchronized into the PLL clock.
     - Controller simulation (clk_shift stopped in func, every mode change at random phase, each pulse
       measured). Scan shift simulation of the final netlist, every chain unloaded bit-exact after each of
       four captures (``make scan-sim``, run 11: pass).
   * - DR-2
     - high
     - A trigger during shift opened the gate, the pulse flops were scan flops on the PLL clock, and test mode
       from power-up left them unreset.
     - Non-scan PLL-clock flops held idle while test_mode is low or test_se high, armed after test_se is seen
       low. A trigger already high waits for its next rising edge.
     - Controller simulation (trigger during shift, trigger held across arming, counts 1 to 4). Four-state
       simulation from power-up in test mode.
   * - DR-3
     - high
     - Ownership checked against state held in other domains let a training target be selected, a capture
       start during training, and a fab reset move the set protection.
     - Ownership state in clk_fab, updated on accept, released by the other domain's acknowledge or its reset.
       ERROR for every conflict of the ownership table.
     - test=conflicts (both orders), test=reset_fab.
   * - DR-4
     - medium
     - A set switch mixed the hidden layer of one set with the output layer and side terms of the next.
     - Set number travels with each sample. Output-layer row, DC and shortcut read with that set. Side
       registers double-buffered.
     - test=set_switch, every sample compared with exactly one set.
   * - DR-5
     - medium
     - An asynchronously asserted reset reached synchronous-reset logic over an untimed spread, and a toggle
       could step falsely out of a domain in reset.
     - Each reset asserted and released on a clock edge. Up flags and four-phase levels in place of toggles.
     - test=reset_tx, test=reset_trn, test=reset_fab (mid-traffic, during write-back, access in the first
       cycle after the reset).
   * - DR-6
     - high
     - An unsigned 10-bit magnitude read as negative above per-component full scale.
     - Magnitude at half the I and Q scale (0 to 352 with our approximation). Activations clipped to 10 bits.
     - Model edge tests. test=fullscale.
   * - DR-7
     - medium
     - The output layer read activations in the cycle they were ready, so one added MAC stage moved the
       latency by a frame.
     - Hidden layer in cycles 0 to 4, output layer of the previous sample in cycle 5, two stages of slack.
     - Model schedule test. FIGURE latency_cycles of test=workload.
   * - DR-8
     - medium
     - An AHB read of the coefficient window had no read port.
     - Coefficient window write-only, a read ends with ERROR.
     - test=ahb.
   * - DR-9
     - high
     - An LVT controller and tree and a functional clock gate exceeded the 350 ps insertion cap.
     - SLVT controller cells and tree on M5 and above, no functional gate on clk_tx, at most one gate level
       on clk_trn.
     - Insertion-delay script (``make clock-checks``). Run 11: clk_tx 346.9 ps, pass; clk_trn 438.6 ps, open,
       at one overloaded leaf net (``runs/07-first-signoff.rst``).
   * - DR-10
     - medium
     - Macro clock pins put on a separate macro tree spread 150 to 165 ps.
     - Macro clock pins taken off before the tree is built, each given a buffer of its own and hung on the
       register tree by measured arrival.
     - Skew script with macro pins (``make clock-checks``). Run 11: 95.9 ps on clk_tx and 135.7 ps on
       clk_trn, open (``runs/06-clock-trees.rst``, ``runs/07-first-signoff.rst``).
   * - DR-11
     - medium
     - The instance estimate had no layout buffers.
     - Sizing compares synthesized logic cells with 52,000, and the floorplan leaves room for about 5,000
       layout buffers.
     - Cell count by unit at the first synthesis, in ``runs/``.
   * - DR-12
     - medium
     - 15 chains for 16 scan ports, lengths that could not balance.
     - 5 chains on clk_tx, 10 on clk_trn, 1 on clk_fab with the controllers' segment.
     - Floorplan and scan check in CI (16 chains, lengths 618 to 619 on clk_tx and 680 to 681 on clk_trn).
       Scan shift simulation through all 16 chains of the final netlist (run 11: pass).

Findings of the second review
=============================

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - high
     - With a 200 ns loop (41 samples) the capture compared observation n with transmit sample n, so training
       fitted samples of different instants and wrote back a meaningless set.
     - LOOP_DELAY register. The observation capture starts D sample periods after the pair capture.
     - test=capture_train with D > 0, model alignment test.
   * - R2-2
     - high
     - An upstream restart in another frame phase dropped every later sample until rst_tx_n.
     - A locked phase without tvalid releases the lock, and a new phase is taken two frames after the last
       accepted sample.
     - test=phase.
   * - R2-3
     - high
     - After rst_fab_n alone, clk_fab forgot the set under write and the capture state, and after rst_tx_n alone
       clk_tx forgot the active set, so live or busy resources could be written.
     - After rst_fab_n the register file refuses every command until in-flight commands finish and QUERY reads
       the state back. After rst_tx_n, clk_fab restores the recorded active set before samples are taken.
     - test=reset_fab, test=reset_tx.
   * - R2-4
     - high
     - A reset of clk_trn or clk_tx alone left a busy state set for good, because only an acknowledge cleared it.
     - Up flag per domain, low until clk_fab answers with RESTORE. clk_fab ends outstanding commands of a domain
       seen down as failed and releases their resources.
     - test=reset_trn, test=reset_tx.
   * - R2-5
     - medium
     - Raising test_mode and test_se in one vector switched the clock mux at once while the gate closed two PLL
       cycles later, which can cut a clk_tx or clk_trn pulse.
     - Tester rules: test_se stays low for one clk_shift period after test_mode rises, and clk_shift is low at
       every test_mode change.
     - Controller simulation, including a directed case that breaks the rule and shows the short pulse.
   * - R2-6
     - medium
     - The multipliers could not be tested at speed, because their weights came from macros with unknown
       contents after shift.
     - In test mode the weight operand registers hold their scan-loaded value.
     - Four-state simulation, run hold (unknown macro outputs in capture). Run hold_off, without the hold,
       must fail.

Findings of the review of the clock structure
=============================================

The clock pins moved to their domains, the controllers to their pins, every clock port got a buffer, the
register-file clock buffers moved above the leaves, and each controller's shift input got a branch with delay
cells. That change was reviewed from the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-13
     - high
     - From capture to shift, test_se rises 50 ps after the last clk_shift pulse falls at the pin, as the old
       rule 1 allowed. A domain whose shift branch has delay cells still sees clk_shift high at its mux when the
       select moves, and gets a runt pulse. Leaving shift cuts the last shift pulse the same way.
     - Tester rule 1 now keeps clk_shift low from 2 ns before to 2 ns after every change of test_mode or test_se,
       against branch delays of a few hundred picoseconds.
     - Controller simulation with each shift branch as a transport delay (300 ps to occ_tx and occ_trn, 400 ps
       to occ_fab) and rule 1 checked at the pins (``make occ-sim``). Every run keeps the window and passes, the
       edge run (changes exactly 2 ns after a clk_shift fall) passes, and the inside run (test_se 50 ps after
       the fall) must fail on 230 ps runt pulses from occ_tx and occ_trn. The bench's test_mode run keeps the
       2 ns window.
   * - DR-14
     - medium
     - The insertion budget had no line for the BUFx12 between each PLL port and its controller, so a clk_trn
       tree at its allocated 250 ps ends over the 350 ps cap.
     - The budget in the clocking notes has a line for the port buffer and a 20 ps margin. The buffer stays,
       since every clock port that switches must drive a buffer first.
     - ``make clock-checks`` (insertion from the port, controller output listed) on the routed layout.
   * - DR-15
     - low
     - Skew measured to every register would include the controllers' PLL-clock flops, one buffer after the
       port, and read about 280 ps.
     - The clock check already lists those ten flops per controller apart ("controller flops, not in domain")
       and keeps them out of insertion and skew.
     - ``make clock-checks`` output.
   * - DR-16
     - low
     - The clocking notes built the trees on M5 to M7 while the floorplan notes routed clocks on M4 to M7.
     - Both notes give M5 to M7 for the clock trees, as the flow sets it.
     - Routed layout (clock nets' layers).
   * - DR-17
     - low
     - The die is 1.579:1, not 1.6:1, because the margin is added to a 1.6:1 core.
     - The aspect is taken on the core, as at RTL freeze. A die of exactly 1.6:1 within the outline goal would
       start at about 55%, the edge of the allowed range. The floorplan notes say so.
     - The floorplan check (core aspect 1.57 to 1.63).

Findings of the review of the segment and port buffers
======================================================

After run 13 the pulse-count segment got a clock buffer of its own on the clk_fab shift branch, the second sizing
of the shift branches aimed at the slowest domain without a chain, and every input port got a buffer. These
changes were reviewed from the requirements and the plan, with the tree-stage reports of the first attempt.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-18
     - medium
     - With the segment's buffer at the segment's centroid, the branch's last BUFx2 drove the long wire to it
       (159 ps slew and 73 ps stage delay at SS), so the slow edge moved to the fab mux's shift input and the
       buffer's input instead of leaving the branch.
     - The buffer stands beside the fab mux, next to the last delay cell, and drives the wire to the four
       segment flops (dd66798).
     - signoff clocks and electrical on the routed layout.
   * - DR-19
     - low
     - The second sizing takes one delay per cell from the first. A last cell that drives a long wire gives the
       chain a step of about 50 ps, so the fab and tx branches landed 9 and 5 ps above the trn domain.
     - Follows from DR-18, since the chain then drives short wires only.
     - The tree stage's shift report (each domain within one cell of the trn domain).
   * - DR-20
     - low
     - Left to choose, the port-buffer step took HB3 delay cells (82 ps at SS), while the west stream ports have
       about 7 ps of clk_tx slack at placement.
     - The port buffers are BUFx2, and hold repair adds delay where it is needed.
     - signoff slack and electrical on the routed layout.
   * - DR-21
     - low
     - The clocking notes still hung the segment straight on the clk_fab branch and sized the chains to the
       latest domain.
     - The clocking notes describe the segment's buffer and the target of the second sizing.
     - Reading of the clocking notes.
   * - DR-22
     - low
     - No mode times the way from test_mode and test_se to the controllers' clock-mux selects, since case
       analysis holds both in every mode, while tester rule 1's 2 ns window assumes it is short.
     - None needed on run 14: 172 to 354 ps from test_mode and 372 to 449 ps from test_se at SS on the routed
       block.
     - ``make mode-select-delay`` on the final database.

Findings of the review of the power grid
========================================

For release 1.1 the block's share of the static drop became 1.5% per rail, and the grid over the register files
was rebuilt. The new grid was reviewed from the requirements, the supply section of the specification, the
floorplan's power grid notes and the grid script, with the power-grid stage's database of run 17.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - PG-1
     - medium (not upheld)
     - The estimate sets each register file to 2 mW. If the solver replaced the timer's power with that figure,
       every estimate would leave out 6.1 mW a file, as the solver's reported total of 44 to 50 mW suggests.
     - None needed. The solver adds the set power to the timer's and its total leaves the timer's part of those
       instances out. On run 16's database 2 mW gave 17.8 mV at coefficient file 0 and sign-off, which reads no
       Liberty and sets 8.1 mW, 17.9 mV. Setting 8.08 mW gave 31.1 mV, a file at 14.2 mW. The floorplan
       notes say so.
     - ``make ir`` on run 16 against signoff ir on run 16.
   * - PG-2
     - medium (not upheld)
     - Follows from PG-1: the 17.9 mV of release 1.0 would match 2 mW a file and not 8.08 mW.
     - None needed. Sign-off's IR script charges coefficient file 0 8.13 mW (its Liberty power at the workload
       and 2 mW).
     - signoff ir on run 16.
   * - PG-3
     - low
     - The derivation stopped at the M4 to M5 vias. The M5 to M6 vias (15 of four cuts, 2.5 mV) and the 3.3 um
       stub at the south end of a 64x64 file (2.7 mV) were left out. At a file charged 14.2 mW the reviewer's
       estimate on run 17's clock-tree database read 7.66 mV VDD and 7.74 mV VSS.
     - The floorplan notes give every step and the margin to the share.
     - signoff ir on runs 18 and 22.
   * - PG-4
     - low
     - The track costs left out the 72 nm spacing that a wide strap keeps: M5 over a file loses 42 of 174 tracks
       (24%), not 18%, and M7 212 of 844 (25%), not 22%.
     - Figures corrected.
     - Global-route overflow and guide use over and beside the files on run 17.
   * - PG-5
     - low
     - The cells' current was given as 0.5 mA in a 20 um tile. 25.5 mW over the core's cell area gives 0.8 mA.
     - Figure corrected.
     - None needed.
   * - PG-6
     - low
     - At the placement stage each clock root drives its whole net, and the estimate read 66.2 mV at the trn
       controller's mux, which judges nothing.
     - The estimate reads the clock-tree stage by default.
     - ``make ir`` on run 17.
   * - PG-7
     - low
     - The straps were called symmetric about the file's centre line. VDD straps are centred 2.20, 4.36 and
       6.52 um from the file's west edge and VSS straps 1.91, 4.07 and 6.23 um, and a 64x64 file has 19 VSS
       stripes.
     - Wording corrected. Nothing changes electrically.
     - None needed.

The review checked and found sound: the current of 12.8 mA a file, two cuts at every M4 to M5 crossing and
four at every M5 to M6 crossing, a complete VDD and VSS M7 strap over every file at its position, no island
(PSM-0040 on both rails), the strap widths against the technology LEF's width table, the M5 and M7 spacings,
the 46 nm gap of the M6 to M7 cuts at the 0.078 um pitch, macro straps that end inside the file, and the M6
straps' 1.8 and 2.1 um from the core's south and north edges. Of the 167 M5 edge pins, 22 have a strap end in
their track within the 2.16 um margin and can turn on M4. The rule deck was not run on the new grid in the
review.

Changes after the first sign-off
================================

Each sign-off miss of run 11 that changed the design is listed with the report that gave the reason.

.. list-table::
   :header-rows: 1
   :widths: 12 34 30 24

   * - Class
     - Failing case (run 11)
     - Change
     - Covered by
   * - Setup
     - u_trn_engine.command_local[0] to the eight lanes' operand_a registers, -32.5 ps at SS in func and capture
       (33 endpoints): one aux read address buffered to a fanout of 59.
     - Each lane decodes its aux read address from its own copy of the command's local index, loaded in the
       same cycle (5d2f4dd). Synthesis keeps the 24 copies apart.
     - Bench (11 runs) on the RTL; signoff slack on the routed block of run 13.
   * - Clock trees
     - clk_trn insertion 438.6 ps with the controller 60 um from its port; a register-file buffer on a leaf net
       (252 ps clock slew); clk_fab and clk_shift without a port buffer.
     - Clock pins at their domains, controllers at the pins, a buffer at every clock port, register-file
       buffers above the leaves, ring gates behind a buffer of their own (review DR-13 to DR-17 above).
     - ``make clock-checks`` and signoff clocks on run 13.
   * - Shift hold
     - Handshake synchronizers' first stages, -65.2 ps at SS in shift: the domains' shift insertions differed.
     - A shift branch per controller mux with delay cells that equalize the domains' shift insertion; hold
       repaired per mode.
     - Signoff slack in shift on run 13; controller simulation with the branch delays (DR-13).
   * - Synthesis
     - rtl check: 2,618 of 8,648 registers differ, 2,226 unpaired (re-encoded, merged and packed registers).
     - No FSM pass, equal registers kept apart, arrays kept word by word, constant registers removed until
       none is left (1fed219).
     - signoff rtl on run 13.
   * - Electrical
     - 93 input ports met logic with no buffer (run 13).
     - A BUFx2 at every input port at placement (dd66798). Ten scan outputs driven by flops remained on run 14;
       the ECO buffers them (e9d5abd).
     - signoff electrical on runs 14 and 15.
   * - Clock slew
     - The pulse-count segment hung on the last BUFx2 of the clk_fab shift branch, 112.5 ps at TT (run 13).
     - A BUFx12 of its own beside the fab mux (dd66798, DR-18). On run 14 its long wire still gave 94.2 ps; the
       ECO adds a BUFx12 at the flops (43.0 ps worst on run 15).
     - signoff clocks on runs 14 and 15.
   * - Hold by mode
     - Shift hold -14.7 ps at SS and func hold -1.8 ps at FF after routing (run 13).
     - Hold repaired again on global-route parasitics in func, shift and capture with a 12 ps margin (f014c5d).
     - signoff slack on run 14 (func and capture met, one shift endpoint at -9.8 ps); on run 15 the ECO's delay
       cell at that endpoint gives +4.8 ps at FF in every mode.
   * - ECO buffers
     - The first ECO on run 14 let repair_design pick HB1 delay cells as slew buffers on nine nets, one driving
       80 um; after the route, -50.1 ps setup at SS on two endpoints and 414 ps slew.
     - Repair in the ECO leaves out the kit's sub-unit and delay cells and takes HB4 for hold only (e9d5abd).
     - The ECO's timing after its route and signoff slack and electrical on run 15.

Findings of the review of release 1.2
=====================================

The clip flags (*Midge-DPD specification*, section Output clip flags) and the plan of their ECO were reviewed
from the requirements, the plan and the change, before the RTL patch was written. The reviewer worked the cases
on a scratch copy of the change in zero-delay simulation and on the model.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CF-1
     - high
     - The specification said that the sustained workload clamps nothing. The model clamps chain 0 in 513 beats
       and chain 1 in 192 with set 3 over the workload stimulus, from samples 1536 and 1539 (the full-scale
       stretch), so a workload check written from the text would fail on a correct design and pass one that
       never sets a flag.
     - The specification gives the model's counts. The workload ends with both flags set, and samples 0 to 1535
       with any set but 8 and 9 leave them low.
     - test=workload: flags low at output 1534, and at the end set exactly for the chains that the reference
       clamped (513 and 192 beats). The model logs the counts per set.
   * - CF-2
     - medium
     - The collision rule names the clk_tx cycle that takes the clear, which no port shows. The flag falls 2 to
       3 clk_tx cycles after the write's OKAY cycle begins, so a clamped beat 1.5 cycles after it may end either
       way, and a bench cannot tell which is right.
     - The interface states the window in port terms: a beat that begins less than one clk_tx cycle after the
       OKAY cycle begins is cleared, one from three cycles after keeps the flag, either outcome between.
     - test=clip: 36 clears swept from -6.8 to +5.2 clk_tx cycles around a lone clamped beat, both outcomes
       required. A design in which the clear wins the collision moves the boundary by one cycle inside the
       window and passes (listed in the run record).
   * - CF-3
     - medium
     - The four-state run streams through register files that were never written, so a flag written as an
       and-or expression reads unknown in STATUS; an ``if`` on the clamp would hide it. In silicon the first
       beats after RESTORE can set the flags from an unloaded set.
     - The flag is written as an expression, so an unknown clamp gives an unknown flag. The interface says the
       flags carry meaning once the active set is written, and the four-state bench leaves bits 20 and 21 out of
       its STATUS check for that reason.
     - fourstate-sim on the patched RTL; gatesim of the ECO configuration from random and all-ones starts.
   * - CF-4
     - high
     - The frozen comparison counts removed cells and new clock sinks: the three gates that fed only the drop
       flag's next state lose their load, the eight new flops are new sinks, and a repair that upsizes a locked
       base cell moves it.
     - The ECO lists its removed gates and new flops, and the configuration names them under except. Repair
       touches no base cell.
     - signoff frozen on the ECO's database: 7 of 7, 63 removed gates and 8 new sinks under except, none
       unmatched; cells_moved 0 (run 29, runs/16-release-1.2.rst).
   * - CF-5
     - medium
     - The crossing entry named ``u_tx_ctrl.clip_flag_reg*``, while synthesis names the bits
       ``u_tx_ctrl.clip_flag[0]_reg``, so the entry matched nothing and the new crossings were unlisted.
     - The entry names ``u_tx_ctrl.clip_flag*``.
     - signoff crossings on the ECO's database: 0 unlisted crossings in func, shift and capture (run 29).
   * - CF-6
     - low
     - An EVENTS clear in the first cycle after a short rst_tx_n pulse (1.2 ns) ended with OKAY, because clk_fab
       had not yet seen tx down. The interface promised ERROR.
     - The interface promises ERROR only after a pulse of at least 4 clk_tx cycles. After a shorter one either
       response is correct, and the reset has cleared the flags.
     - test=clip: a clear in the first cycle after a long rst_tx_n pulse is refused. The short pulse is not
       tested.
   * - CF-7
     - low
     - A clear written at once after EVENTS showed switch done took 7 wait states in 3 of 6 trials, while the
       interface listed only RESTORE, QUERY and CLEAR as commands that make it wait.
     - The interface says the write waits until every earlier command, SWITCH included, has returned the channel
       to idle, with no fixed count.
     - test=clip: a clear and SET_SELECT behind a clear are accepted after a varying number of wait states.

The review found the STATUS timing of the clear, the crossing scheme, the rst_fab_n and rst_trn_n rows and the
scan plan sound. Nothing was run on a placed database and no timing analysis was run in the review.

Findings of the review of release 1.3
=====================================

The respin (*Midge-DPD architecture*, section Release 1.3) was reviewed twice. RS-1 to RS-5 are the faults
found in the plan before any change. A second review read the requirements, the plan, the fold, the spare
stage and the new ECO scripts before the first flow run with them, from the scripts and signoff's own help and
source; it ran no tool. Its rows are RV-1 to RV-9.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RS-1
     - high
     - Forty islands of the listed mix take 51.9 um2. With release 1.1's 12,208 um2 and the fold, the starting
       utilization would pass 55% and fail the floorplan check. The kit has no 2-input mux.
     - 30 islands (6 by 5) of 1.268 um2 each, derived from the kit's LEF and the measured scan netlist; AO22 in
       place of a mux; no rows added, since the release keeps release 1.1's outline.
     - check-floorplan utilization item: 54.96% (55.0% as printed) on the release 1.3 scan netlist with spares,
       in CI and runs 30 and 32.
   * - RS-2
     - high
     - The stitch follows every SDFH flop's clock to a controller and stops on a spare flop with a tied clock; the
       chain checks count spare flops as unchained; the tie repair at global placement would give each tied
       input a tie cell of its own.
     - One prefix (``spare_``); the islands are fixed and do-not-touch (instances and tie nets) before global
       placement; the stitch, the stitch's dead-cell removal, the chain trace and the floorplan check leave the
       prefix out.
     - check-floorplan at global placement: chains of 641 to 700 flops, spare ties intact after the tie repair
       (CI). The tie repair skips do-not-touch instances and nets.
   * - RS-3
     - high
     - Hold repair to a 5 ps margin with HB4 cells alone turns an endpoint with little SS setup into a setup
       miss.
     - Delay cells only where SS setup in func and capture keeps 1.1 times their SS delay plus 5 ps, HB1 and
       BUFx2 where an HB4 does not fit; the closure ECO may resize; endpoints left under the margin are listed
       in ``eco_repaired_hold_left.txt``.
     - The routed repair's report of endpoints taken and left, and sign-off setup and hold in every mode at SS
       and FF (runs 30 and 32).
   * - RS-4
     - medium
     - The clip flags' crossing entry and the bench's clip run existed only in the ECO's configuration, and the
       Makefile included the ECO's make file.
     - The fold moves both into ``signoff/midge_dpd.toml`` and ``design.json`` and removes the ECO's make file,
       CI group and configuration.
     - signoff bench (12 runs, clip included) and crossings in CI and make signoff; CI on the fold's commit.
   * - RS-5
     - medium
     - Equivalence, the RTL comparison, LVS, power and IR need the routed layout, so CI cannot show them with the
       spares.
     - CI shows what ``--early`` and the floorplan and scan scripts judge; the first make signoff, started as
       soon as the spares passed CI, shows the rest.
     - signoff early (PASS with the spares, 26 of 26 constrained items) and runs 30 and 32.
   * - RV-1
     - high
     - The closure ECO still added delay cells for shift and capture hold misses before the route, with no
       setup guard.
     - Those cells take the same guard as the routed repair, from the SS setup slack of func and capture
       before the ECO.
     - eco.log lines ``eco_hold:`` with each endpoint's setup room (runs 30 and 32).
   * - RV-2
     - high
     - An endpoint below 0 ps with no setup room for an HB4 was only listed.
     - Smaller delay cells (HB1, BUFx2) are tried under the same guard; what is left is listed.
     - ``eco_repaired_hold_left.txt`` and sign-off hold at FF (runs 30 and 32).
   * - RV-3
     - medium
     - The room test used bare cell delays, without the slow-corner derate or the new wire.
     - The SS delay is taken 1.1 times.
     - Sign-off setup at the new delay cells' endpoints (runs 30 and 32).
   * - RV-4
     - medium
     - The floorplan check's damage test expected a spare count failure that no damage planted.
     - The damaged copy loses one spare gate.
     - make test-check-floorplan names every spare item.
   * - RV-5
     - medium
     - The read-back change goes beyond the fold and was not in the plan or the review.
     - Release 1.2's run record left ``sync_readback`` armed and unsettled. Release 1.3 fixes it, the
       specification keeps the rule and the release notes the history.
     - make sync-readback-sim (three runs) and make test-sync-readback-sim (285 QUERY with the armed read-back).
   * - RV-6
     - medium
     - ``make clock-checks`` took the starting utilization from the floorplan database, without the spares.
     - It reads the spare stage's database.
     - make clock-checks and check-floorplan print the same utilization (runs 30 and 32).
   * - RV-7
     - low
     - An output port among the hold endpoints would stop the routed repair.
     - Ports are skipped and left to sign-off.
     - Code reading; no port was within the margin in the trial on release 1.1's database.
   * - RV-8
     - low
     - The route of the changed nets is the default; in run 19 such a route left markers that the router did not
       report.
     - A route that stops on DRT-1231 starts again with that pin's net cleared; ``ECO_ROUTE=full`` routes every
       signal net again instead, by hand; sign-off's routing and drc checks judge the result.
     - signoff routing and drc (runs 30 and 32).
   * - RV-9
     - low
     - The tie repair and the tree builder were not yet seen with the spares in; signoff's notes report a
       do-not-touch spare flop stopping the tree builder.
     - None needed if both pass.
     - check-floorplan spare ties at global placement (CI) and the clock-tree stages of runs 30 and 32.

The review found the fold, the stage names and files of the ECO chain and every other script that enumerates
instances sound with the spares. Equivalence, LVS, power and IR were not read for the spares.
