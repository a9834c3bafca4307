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

The outline was fixed at RTL freeze, at the starting utilization of 54% on the netlist of that time. The
synthesis that keeps the RTL's registers apart added 1.5% of cell area on the same outline.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Macros
     - 3,090 um2
     - six 8.36 x 28.0 um and six 8.36 x 33.6 um register files
   * - Core
     - 188.784 x 117.990 um
     - 437 rows of 0.27 um, 3,496 sites of 0.054 um, aspect 1.600
   * - Die
     - 193.104 x 122.310 um (23,619 um2)
     - core plus a margin of 2.16 um (eight rows) on each side, within the outline goal of 23,700 um2
   * - Starting utilization
     - 54.8%
     - (9,118 + 3,090) / 22,275 on the scan netlist of run 13

The 1.6:1 aspect is taken on the core, as at RTL freeze, and the margin makes the die 1.579:1. A die of exactly
1.6:1 within 23,700 um2 would leave at most 434 rows and a starting utilization near 55%, at the edge of the
53 to 55% that the floorplan check allows, so we keep the core's aspect.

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
     - 0.05 to 0.38
     - M5
   * - south, west half
     - clk_trn, rst_trn_n
     - 0.405 to 0.435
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
     - rst_tx_n, clk_shift
     - 0.44 to 0.50
     - M5
   * - north
     - clk_tx
     - 0.545 to 0.565
     - M5
   * - north
     - test_so
     - 0.60 to 0.85
     - M5

Every pin sits on a track of its layer, and buses keep their bit order. Each PLL clock pin sits at the edge point
nearest the centre of its domain's registers (run 11's placement: clk_tx registers centred 107 um from the west
edge and 38 um below the north edge, clk_trn registers 82 um from the west edge and 41 um above the south edge),
with its reset beside it, and its controller stands at the pin. The requirements fix only the scan, test-mode and
trigger pins to the north edge.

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

Signals are routed on M2 to M7 and the clock trees on M5 to M7, within the specification's M1 to M7.

The IR estimate on the placed database of run 7, at an activity of 0.2 with 2 mW for each register file and
supply bumps 50 um apart on M7, gave 48.5 mW and a worst static drop of 6.98 mV (1.11%) against the 3% limit.
It is an estimate, because the clock trees, routing and the workload's own activity are not in it.
