=========================
Release 1.2: clip flags
=========================

Release 1.2 adds one sticky clip flag per chain (specification, "Output clip flags"; interface, STATUS and
EVENTS) as a functional ECO on release 1.1's routed database. Release 1.1's RTL, testbench, constraints and
flow scripts are left as they are, so that make still rebuilds its database. The ECO is named clip_flags. Its
scripts and patches stay in ``eco/clip_flags`` and ``signoff/midge_dpd_clip.toml``, outside the build and CI,
and run at 898ae88. Release 1.3 folds the change into the sources and builds it from synthesis.

Change
======

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - dpd_output
     - New 2-bit register ``clipped``, reset by the clk_tx reset and loaded in every cycle with the beat's
       per-chain clamp (``~fits`` of words 0 or 1, 2 or 3, ANDed with the beat). It is high exactly with
       m_axis_tvalid.
   * - tx_ctrl
     - New 2-bit register ``clip_flag`` beside ``drop_flag``. Set by ``clipped``, cleared by a taken CLEAR whose
       mask names it, set winning. ``drop_flag`` is now cleared only when the mask names it.
   * - ahb_regs
     - The level synchronizer grows from 3 to 5 bits, for STATUS bits 20 and 21. A write with any of EVENTS
       bits 19 to 21 is decided as the bit 19 write was, and sends CLEAR with the mask {0, bit 21, bit 20,
       bit 19} in the set field. ID reads 0x4D440102.

A write of bit 20 or 21 is refused with ERROR in the cases where a bit 19 write is (a pending switch, tx down,
sync), and waits while the channel finishes another command. The tx set channel keeps its 6-bit command and its
op codes. CLEAR is the old CLEAR_DROP op (3), whose set
field was sent as zero and ignored, so no width changes on the crossing.

New registers
=============

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Scan
   * - u_datapath.u_output.clipped[1:0]
     - clk_tx
     - rst_tx_n
     - a clk_tx chain (0 to 4)
   * - u_tx_ctrl.clip_flag[1:0]
     - clk_tx
     - rst_tx_n
     - a clk_tx chain (0 to 4)
   * - u_ahb_regs.u_level_sync.stage1[4:3], stage2[4:3]
     - clk_fab
     - none
     - chain 15, never as its last flop

Crossing
========

The only new crossing is clip_flag into the first stage of the clk_fab level synchronizer, a register output
into a two-flop synchronizer like drop_flag. The CLEAR mask travels in the held request data of the tx set
channel, which the existing qualified crossing covers. A clear and a clamped beat in the same clk_tx cycle
resolve inside tx_ctrl, set first, so no ordering across domains is involved.

Physical plan
=============

We make the change on release 1.2's copy of release 1.1's final database, with every base cell locked:

- The patched RTL is synthesized with release 1.1's script. The fan-in cones of the registers whose next
  state changed are copied into the database, stopping at nets whose function the database already has, and
  gates left without loads are removed.
- New cells are placed in free sites near their pins. No base cell moves.
- Each new flop is hung on the nearest leaf net of its domain's tree, and is spliced into a scan chain of its
  domain between two neighbouring flops.
- Before the route, slew and hold at the ECO's own pins are repaired on the global router's estimate of the
  changed nets, read over the extracted wires of the rest. A changed net with a load over 85% of the 320 ps
  slew limit at SS gets a buffer: for its new loads alone if a base cell drives it, else for its slow loads.
  Each ECO endpoint within 10 ps of a hold miss gets a delay cell at its pin. The margins cover the estimate,
  which came out up to 13% below the routed slews of run 26. The route then takes these cells with the rest of
  the change.
- The nets whose pins changed lose their wires and are routed again. Every other net keeps its wires, and the
  router moves them only where a new wire needs the room. The count of rerouted nets against release 1.1 is a
  goal of the ECO's sign-off.
- Timing is repaired again on the routed parasitics in every mode, hold included, and any repaired net is
  routed in the same way; with nothing to repair, the router does not run again. Repair adds buffers and delay
  cells only: it does not resize or move a cell of release 1.1.
- The removed gates and the new flops are the only changes that the frozen comparison may find, and the
  ECO's sign-off configuration names each of them.

The ECO's sign-off configuration includes the same limits and compares the result with release 1.1's final
database: ports, placement, clock tree (the new sinks excepted), pins, pin order and outline are kept.

Run 29, the release run, built it this way: 153 cells added (151 by the patch, 2 by the repair before the route),
63 removed, none resized or moved, 365 nets routed in 1,009 s with 0 router markers, nothing left for the routed
repair, 539 nets rerouted against at most 582, and SIGNOFF PASS for the ECO's configuration (runs/16-release-1.2.rst).
The new flops took clk_tx leaves 28, 38, 39 and 40 and clk_fab leaf 0. Each went into the scan chain of its
domain in front of the flop beside it (``clip_flag[0]_reg`` now heads chain 2), and scan-sim shifted all 16
chains, 10,462 flops, on the ECO's netlist.
