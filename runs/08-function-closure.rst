=================================================================
Closure of the function checks: gatesim, mutants, rtl correspondence
=================================================================

Three misses of run 11 lie outside the layout: gatesim failed reset_trn from two random starts, eight mutants
survived, and the rtl check could not pair the final netlist's registers with the RTL. None of them needed a
change of the design.

gatesim: reset_trn from random starts
=====================================

signoff's gatesim runs every bench run on the synthesized and the final netlist from three random starts and
from all ones, and the random starts also fill the bench's uninitialised variables. Run 11::

    reset_trn  seed1  synth.v  FAIL  switch to set 8 not seen on m_axis
    reset_trn  seed2  synth.v  FAIL  switch to set 8 not seen on m_axis

The bench read the initial training weights (``train_init_words``) from their case file only in capture_train.
reset_trn trained sets 7 and 8 from whatever the array held. Seed1 fills it with 8cde and seed2 with b4f5, from
which both trainings saturate to the same set, so no design can show the switch from set 7 to set 8. The RTL
fails the same way under gatesim's options. From zeros the two sets differ by at most 16 LSB in every sample, so
the old run passed on sets that the check could barely tell apart.

Every run now reads the weights from the case file at its start, and reset_trn checks that sets 7 and 8 differ
by more than 16 LSB in at least 1,400 of the 1,533 stimulus samples. The switch check itself is unchanged.

.. list-table::
   :header-rows: 1

   * - Bench, start (RTL, gatesim's options)
     - reset_trn before
     - reset_trn after
     - sets 7 and 8 differ (samples of 1,533)
   * - all ones
     - pass
     - pass
     - 1,526 to 1,533
   * - seed1, seed2
     - fail
     - pass
     - 1,526 to 1,533
   * - seed3
     - pass
     - pass
     - 1,526 to 1,533
   * - fix removed (must fail)
     -
     - fail from zeros, ones, seed1, seed2
     - 0

capture_train, conflicts, reset_tx and reset_fab also pass from the four starts on the RTL. gatesim itself on
both netlists runs only in the next ``make signoff``.

Mutants
=======

Run 11 caught 27 of 30 mutants over all modules and 15 of 20 in control logic. The survivors were the reset
synchronizer's test override, the clk_fab gate held open, the pulse-count segment (two), the capture channel's
cancel, the write-back's last word, an operand select in training and the trn restore during the fab sync
state. A new run, test_mode, shifts pulse counts into the segment with every reset held, runs a checked stream,
enters capture with the resets asserted and counts the m_axis beats per series of clk_tx triggers after three
and after four clk_shift cycles. reset_fab now pulses rst_trn_n while sync waits for a running capture.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - bench of dbc2ee2 (``--only bench,coverage,mutants``)
   * - Mutants, all modules
     - 27 of 30
     - 30 of 30
   * - Mutants, control
     - 15 of 20
     - 17 of 20
   * - Coverage, lines and branches
     - 98.1% and 97.5%
     - 99.1% and 99.0%
   * - Bench runs, CPU time
     - 10 runs
     - 11 runs, 10.7 s

The three control survivors change nothing at the ports. The write-back's last word is a slot that the
specification fills with zeros and the datapath never loads, and its done comes two clk_trn cycles early, which
clk_fab sees only through synchronizers. The training operand select also picks operands in steps whose products
are discarded when steps 28 and 42 restart the accumulator. The capture cancel's acknowledge and tx up fall on
the same clk_tx edge and pass equal synchronizers. Its proof was decided once (equivalent) and once hit the
check's time limit, so it counts as a survivor in this draw.

rtl: register correspondence
============================

Run 11's check compared the final netlist with the RTL::

    rtl  2618 of 8648 registers' next states differ, 2226 RTL registers have no partner

Synthesis renamed, re-encoded or merged registers. The FSM pass re-encoded ``bus_state``, opt_merge merged equal
registers (the per-lane copies among them), opt_mem_widen packed arrays into wide words under new names
(``ring[0][100]`` for ``ring[6][4]``), memory_dff folded index registers into read ports under automatic names,
opt_mem renumbered the bits of ``features.next`` after removing a constant column, and a single opt_dff pass
left the tails of constant shift chains. flow/synth.tcl now writes out Yosys's steps without the FSM pass, with
``-keepdc`` on every opt (init is removed, so equal registers are kept apart), without opt_mem, memory_dff and
opt_mem_widen, and removes constant registers until none is left.

.. list-table::
   :header-rows: 1

   * - Netlist (RTL 5d2f4dd)
     - Cells
     - Area (um2)
     - Flops
     - rtl check on the synthesized netlist
   * - old script
     - 56,630
     - 11,220.0
     - 10,184
     - not run (run 11's final netlist: 2,618 differ)
   * - first cut (no FSM pass, -keepdc, one opt_dff)
     - 58,937
     - 11,566.8
     - 10,822
     - fail: 688 of 11,122 differ, 93 undecided (RTL 0f8f2cd)
   * - final script (1fed219)
     - 57,755
     - 11,383.0
     - 10,483
     - pass: 10,767 of 10,767 registers proved

The only point listed is ``u_datapath.u_output.middle[0]``, only in the RTL. Once the constant bits of its
column are known it produces no carry, and its sum bit lies below the output's rounding shift, so it reaches no
output. These checks ran on a database made from the synthesized netlist with a copy of the configuration, not on
a layout. The rtl and equiv checks on the routed block of run 13 are in its record.
