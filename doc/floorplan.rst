=========
Floorplan
=========

The block is a rectangle 1.6 times as wide as it is tall, with the data flowing from west to east. The
coefficient macros stand along the north edge above the MAC slices they feed, and the capture macros along the
south edge next to the observation pins and the output stage. The training engine fills the middle between the
capture row and the accumulators. ``flow/floorplan.tcl`` and ``flow/pdn.tcl`` build it, and
``scripts/check_floorplan.py`` holds the placed database to it in CI.

Sizes
=====

The core is sized on the netlist after scan replacement, at the starting utilization of 54%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Standard cells after scan replacement
     - 8,961 um2
     - synthesis of the RTL at 276e904
   * - Macros
     - 3,090 um2
     - six 8.36 x 28.0 um and six 8.36 x 33.6 um register files
   * - Core area
     - 22,319 um2
     - (8,961 + 3,090) / 0.54, rounded up to whole rows and sites
   * - Core
     - 188.73 x 118.26 um
     - 438 rows of 0.27 um, 3,495 sites of 0.054 um, aspect 1.596
   * - Die
     - 193.05 x 122.58 um
     - core plus a margin of 2.16 um (eight rows) on each side
   * - Utilization after placement
     - 55%
     - repair buffers and taps add about 3% of cell area

The plan estimated 0.12 um2 a cell and a core of about 18,300 um2. The synthesized cells average 0.155 um2,
because the scan flops and the carry-save and Booth logic of the multipliers are larger than the average cell,
so the core came out 22% larger. The clock trees, hold buffers at the macro inputs and scan hold buffers will
add a few points of utilization after placement.

Macros
======

Positions are fractions of the core width, chosen from the data flow.

.. list-table::
   :header-rows: 1

   * - Instance
     - Edge
     - x (fraction of core width)
     - Orientation
     - Neighbour
   * - u_coeff_mem.macro_0 to macro_4
     - north
     - 0.09, 0.23, 0.37, 0.51, 0.65
     - R0
     - MAC slices 0 to 4 below
   * - u_coeff_mem.macro_5
     - north
     - 0.84
     - R0
     - side coefficients, output stage
   * - u_capture_mem.macro_4, macro_5
     - south
     - 0.04, 0.17
     - MX
     - observation pins
   * - u_capture_mem.macro_0 to macro_3
     - south
     - 0.50, 0.625, 0.75, 0.875
     - MX
     - output stage, training engine

The register files have all their signal pins on M4 along the west edge. The capture macros are mirrored top to
bottom, so their read data faces the training engine above them while their pins stay on the west edge. Every
macro has a halo of 1.08 um (four rows) in which no row is made, and a soft placement blockage 2.7 um wide in
front of its pin edge, so that its 208 pins can escape on M4 and their hold buffers find room beside them.

Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span (fraction of the edge)
     - Layer
   * - west
     - s_axis_tvalid, s_axis_tdata
     - 0.30 to 0.75
     - M4
   * - east
     - m_axis_tvalid, m_axis_tdata
     - 0.30 to 0.75
     - M4
   * - south, west half
     - obs_tvalid, obs_tuser, obs_tdata
     - 0.05 to 0.45
     - M5
   * - south, east half
     - rst_fab_n, clk_fab, ahb_*
     - 0.55 to 0.95
     - M5
   * - north
     - test_si, test_mode, test_se, test_tx_trigger, test_trn_trigger
     - 0.05 to 0.40
     - M5
   * - north
     - rst_tx_n, clk_tx, clk_shift, clk_trn, rst_trn_n
     - 0.42 to 0.52
     - M5
   * - north
     - test_so
     - 0.55 to 0.80
     - M5

Every pin sits on a track of its layer, and buses keep their bit order.

Power grid
==========

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 5.4
     - straps over the cells and across every macro
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 10.8
     - straps, with the block's supply pins

The macros' VDD and VSS are M4 stripes across their width, joined by vias from the M5 straps that cross them.
The vias between M6 and M7 use a cut pitch of 0.078 um, because the default array puts cuts 34 nm apart against
the rule deck's 45 nm. Taps are placed every 25 um, under the kit's 30 um rule.

Signals are routed on M2 to M7 and clocks on M4 to M7, within the specification's M1 to M7.

The IR estimate on the placed database of run 7, at an activity of 0.2 with 2 mW for each register file and
supply bumps 50 um apart on M7, gave 48.5 mW and a worst static drop of 6.98 mV (1.11%) against the 3% limit.
It is an estimate, because the clock trees, routing and the workload's own activity are not in it.
