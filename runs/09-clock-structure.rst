==========================================
Runs 12 and 13: clock structure and hold by mode
==========================================

Run 11 missed the clock limits and hold in shift: clk_trn insertion 438.6 ps with the trn controller 60 um from
its port, one register-file buffer on a leaf net (252 ps clock slew at the far register), clk_fab and clk_shift
reaching controller flops with no buffer after the port, and shift hold -65.2 ps on the handshake synchronizers'
first stages, because in shift each domain runs on clk_shift through its own tree and the trees' insertions
differed. We changed the structure (see the clocking notes and DR-13 to DR-17 in the design review):

- clk_tx moved along the north edge above its domain's centre and clk_trn to the south edge below the training
  engine. Each controller stands at its pin, and every clock port drives a BUFx12.
- Each controller mux's shift input gets its own branch, a BUFx12 and a chain of BUFx2 delay cells sized from
  the domains' mean shift insertion, measured with the shift constraints at SS.
- Register-file clock buffers hang on tree buffers above the leaves, and the eight ring gates on a BUFx12 of
  their own beside the trn mux.
- Hold is repaired after the trees with the functional constraints, then with the shift and the capture
  constraints, each at SS and FF in a session of its own.

Figures at the tree stage are from ``scripts/clock_tree.tcl`` (placement estimate with the platform's clock wire
resistance, pessimistic for long wires) unless marked otherwise.

Run 12: trial on the first netlist of the new synthesis
=======================================================

Run 12 took the RTL of 5d2f4dd and the synthesis of cf53b59 through placement and the tree. The functional
repair session stopped::

    [WARNING DPL-0005] Overlap check failed (1).
     u_occ_trn.u_mux.u_mux (AO22x2_ASAP7_75t_SL) overlaps u_occ_trn.remaining\[0\]_reg (DFFHQNx2_ASAP7_75t_R)
    [ERROR DPL-0033] detailed placement checks failed.

The controllers were fixed (FIRM) for the tree builder, repair resized a flop beside the fixed mux, and the
legalizer could move neither. The controllers and ring gates now go back to PLACED once the trees are built.

Its tree showed a second fault. The tree session measured arrivals in the flow's repair view, where test_mode is
free, so clk_shift also passed the controllers' muxes and ``arrival_max_rise`` took its arrival::

    u_occ_tx.u_mux.u_mux/Y   242.2 ps  (clk_tx alone 105.2 ps)
    u_capture.obs_offset[1]_reg/CLK   443.0 ps  (clk_tx alone 306.0 ps)

Every register-file and ring-gate choice aimed at the wrong times. The tree session now holds test_mode at 0.

.. list-table:: Tree variants on run 12's placement (clock check, func, SS)
   :header-rows: 1

   * - Variant
     - clk_tx registers (ps)
     - clk_tx register files (ps)
     - clk_trn registers (ps)
     - clk_trn controller output (ps)
   * - as run (clusters of 24 within 40 um)
     - 297.8 to 360.7
     - 213.4 to 441.4
     - 292.0 to 417.7
     - 137.6
   * - with -balance_levels
     - 297.8 to 360.7
     - 213.4 to 441.4
     - 292.0 to 417.7
     - 137.6
   * - clusters of 40 within 60 um
     - 291.3 to 394.7
     - 239.5 to 371.4
     - 288.7 to 416.3
     - 132.9
   * - clusters of 32 within 50 um, 100 um between buffers
     - 271.5 to 364.7
     - 302.6 to 389.1
     - 293.1 to 412.8
     - 138.0
   * - ring gates behind their own buffer
     - 298.2 to 366.7
     - 310.2 to 490.9
     - 285.8 to 369.4
     - 98.0

-balance_levels changed nothing, and larger clusters gave no shallower tree. The ring gates' buffer took 40 ps
off the trn controller output, since the mux then drives two buffers instead of nine loads.

Run 13
======

Run 13 is the RTL of 5d2f4dd with the synthesis of 1fed219 on the outline of RTL freeze (starting utilization
54.8%), at the scripts of f231edc. Placement: clk_tx +4.5 ps, clk_trn +33.9 ps, hold +1.5 ps (func, SS, ideal
clocks). The chains are 640 to 641 flops (clk_tx), 699 to 700 (clk_trn) and 248 (clk_fab).

Shift branches (cts.shift.txt, shift constraints, SS)::

    tx   shift insertion without delay buffers  330.1 ps
    trn  shift insertion without delay buffers  383.6 ps
    fab  shift insertion without delay buffers  278.1 ps
    tx     5 delay buffers, shift insertion  426.7 ps
    trn    0 delay buffers, shift insertion  383.6 ps
    fab    5 delay buffers, shift insertion  426.3 ps

The second sizing aimed at the latest domain after the first sizing, not at the slowest domain without a chain,
so tx and fab overshot by 43 ps. The shift hold session took the rest:

.. list-table:: Hold repair by mode at the tree stage (worst slack, ps)
   :header-rows: 1

   * - Session
     - SS before
     - SS after
     - FF before
     - FF after
   * - func (clk_tx, clk_trn)
     -
     - +22.2, +9.0
     -
     - +4.2, +3.5
   * - shift (clk_shift)
     - -81.6
     - +7.9
     - -44.7
     - +5.0
   * - capture (clk_shift)
     - +10.9
     - +22.0
     - -8.3
     - +5.3

The capture session reported clk_tx setup -47.0 ps at SS on the m_axis outputs. The shift session had put two
HB4 hold cells on the scan-output nets of m_axis_tdata registers, which also drive the output ports, so the
output paths grew by 240 ps. The functional repair after global routing sees the same paths.

Run 13 after routing
====================

Global routing had no overflow and its repair ended at clk_tx +4.3 ps, clk_trn +6.7 ps and hold +5.0 ps (func),
with 98 hold buffers and 59,739 cells. The detailed route reached 0 markers in 80 minutes on 12 threads (peak
23.7 GB), longer than run 11's 54 minutes, with another CI run beside it for its first half. The final stage
timed every mode and corner in a session of its own with the SPEF read back, as sign-off does (run record 10),
before any ECO (worst slack, ps, failing endpoints in brackets):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - TT hold
     - Slew, capacitance pins
   * - func
     - -11.8 (4)
     - +18.5
     - +163.6
     - -1.8 (3)
     - +7.8
     - 0, 0
   * - shift
     - +2505.4
     - -14.7 (2)
     - +3774.5
     - -5.1 (5)
     - -3.7 (3)
     - 0, 0
   * - capture
     - -11.8 (4)
     - +18.5
     - +163.6
     - -1.8 (3)
     - +7.8
     - 0, 0

Against run 11 (setup -32.5 ps on 33 endpoints, shift hold -65.2 ps on 88, capture hold -35.8 ps, 130 slew pins)
every class shrank to a few endpoints. The setup misses are u_trn_engine.state[0] to read_data[8], [9] and [13]
(-11.8 ps) and one MAC slice path (-3.2 ps). The shift misses are scan inputs from test_si[4], [9] and [13] into
their chains' first flops, and the FF hold misses two scan paths in the training lanes and the coefficient
macros' read address (-1.1 ps). The ECO stage, which repairs exactly these classes, has not yet run on this
database.

Sign-off of run 13
==================

``make signoff`` ran at ece9033 (the scripts of f231edc up to routing, the final stage with timing as sign-off
reads it) on the routed block without an ECO. signoff printed::

    SIGNOFF FAIL midge_dpd (not signed off): 23 passed; failed: gatesim, rtl; open: slack, clocks, electrical

gatesim and rtl failed only on their pending rows: every run now passes on both netlists from every start, and
the final netlist pairs with the RTL (``nothing fails under the pending row ...: remove the row``). Those rows
are removed. Its timing equals the flow's final stage to the 0.1 ps (table above). The two other open items:

- clocks: clock-pin slew 112.5 ps at TT (limit 60) at u_occ_config.segment[3]_reg/CLK, 15 pins over. The
  pulse-count segment hangs on the end of the clk_fab shift branch, whose last cell is a BUFx2 delay cell.
- electrical: 93 input ports meet logic with no buffer between (ahb_haddr[0] and 92 more). No stage buffers the
  ports, and run 11 had 97 of them, which its pending row did not name. Slew and capacitance pass at every
  corner (run 11: 130 and 1 pins).

The project's own checks all passed: scan-sim and its must-fail copy, clock-checks and its must-fail copy,
occ-sim and fourstate-sim. The clock check on the routed block with its SPEF (func and capture, SS):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 11
     - Run 13
   * - clk_tx insertion
     - 350 ps
     - 346.9 ps
     - 331.9 ps, at u_capture_mem.macro_3/wclk
   * - clk_tx skew with the register files
     - 80 ps
     - 95.9 ps
     - 65.0 ps (registers 266.9 to 311.7, register files 282.6 to 331.9)
   * - clk_trn insertion
     - 350 ps
     - 438.6 ps
     - 344.0 ps, at u_capture_mem.macro_0/rclk
   * - clk_trn skew with the register files
     - 80 ps
     - 135.7 ps
     - 67.6 ps (registers 276.4 to 339.1, register files 300.2 to 344.0)
   * - controller output, clk_tx and clk_trn
     -
     - 110 and 149 ps
     - 98.3 and 118.1 ps
   * - SLVT share
     - 28%
     - 8.0%
     - 7.1%
   * - starting utilization
     - 54%
     - 54.0%
     - 54.8%

clk_trn keeps 6 ps under the cap, not the 20 ps of margin that the plan asks for hold buffers and an ECO. At the
tree stage the clock check's placement estimate, with the platform's clock wire resistance, read 446 and 438 ps
for the same trees, so it is no guide to the routed insertion of long register-file branches.

What failed or went unchecked
=============================

- The ECO stage did not run on this layout, so the 4 setup and 2 to 5 hold endpoints per mode stay open.
- The shift branches overshot by 43 ps (second sizing aimed at the latest domain, not at the slowest bare one),
  and the capture session's setup figure of -47 ps on the m_axis outputs came from hold cells that the shift
  session put on scan-output nets shared with the ports. Both were absorbed by later repair here and are open
  in the scripts.
- A further tree variant (register-file pins hung on the buffer predicted closest to 10 ps before the mean with
  a second choice from each pin's measured error, delay cells in front of early register files and early
  leaves) gave clk_tx registers 309 to 346 ps on run 12's placement at the tree stage, but on run 13's placement
  its delay cells overshot by up to 104 ps on three coefficient macros. It is not in the flow.
- ``make -j2 views`` ran on this layout after sign-off (2 threads a session): every view was written and read back
  (OpenSTA with each mode's stand-alone SDC at SS and FF, LEF pins and edges, GDS at the LEF's size, the twelve
  register files as empty cells). Its figures are not handed off, since the layout is not signed off.
