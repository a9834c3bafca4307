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

The block's share of the static drop is 1.5% per rail, 9.45 mV at 0.63 V (*Midge-DPD specification*, section
Supply and static drop). Sign-off feeds the grid over its M7 supply pins. Each register file draws 8.08 mW at
the sustained workload (5.95 mW internal and 0.13 mW leakage from its Liberty, and the 2 mW of the
requirements), 12.8 mA per rail, and the twelve together take 97 of the block's 123 mW. The grid is sized for
that current. The cells need far less per unit area, about 0.8 mA in a 20 um tile.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Where
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rows
     - rails
   * - M5
     - 0.12
     - 5.4
     - over the cells
     - straps, vias down to the rails
   * - M5
     - 0.216
     - 2.16, three pairs
     - over each register file
     - straps, vias onto each M4 supply stripe
   * - M6
     - 0.288
     - 5.4
     - everywhere
     - straps
   * - M7
     - 0.544
     - 5.4
     - everywhere
     - straps, the block's supply pins

The register files' VDD and VSS are M4 stripes across their width, 18 VDD and 19 VSS stripes on a 64x64 file and
44 of each on a 128x64 file. Over each file the macro grid replaces the core's 0.12 um M5 straps by three pairs
of 0.216 um straps across the middle 4.8 um of the file, with a two-cut via at every stripe that they cross and
a four-cut via up to each M6 strap that they meet. For a 64x64 file the path from a stripe to M7 adds up as
follows, at 12.8 mA a rail:

.. list-table::
   :header-rows: 1

   * - Step
     - Resistance
     - Drop (mV)
   * - M4 to M5, 54 crossings of two cuts at 11.8 ohm a cut
     - 0.11 ohm shared
     - 1.4
   * - M5 straps, 2.14 ohm/um, to the nearest M6 strap; the file's south end is a 3.3 um stub
     - up to 7 ohm on the stub
     - 1.3 between M6 straps, 2.7 on the stub
   * - M5 to M6, 15 vias of four cuts
     - 2.95 ohm each
     - 2.5
   * - M6 to M7, at most 2.7 um of 0.288 um M6, then 28-cut vias
     - 1.32 ohm/um
     - under 1
   * - every step at its worst, as if on one stripe
     -
     - about 7, against the 9.45 mV share

The steps do not all peak on one stripe. The estimate below reads 4.0 to 4.4 mV at the 64x64 files.

The current reaches M7 within 2.7 um on M6, because M7 has a pair every 5.4 um and a file is 8.36 um wide,
so a complete VDD and a complete VSS strap stand over every file wherever it is placed (5.4 + 0.544 um is
under 8.36 um). The macro grid joins the core grid only through the core's M6 and M7 straps, so no part of the
grid is an island. A 128x64 file has 132 crossings and 18 vias to M6 a rail, and comes out lower.

Release 1.0 had the core's straps alone over the files. A file met one or two 0.12 um M5 straps, at whatever
distance from its centre the 5.4 um pitch gave, and M7 every 10.8 um, so some files had no M7 strap above
them. Coefficient file 0 dropped 17.9 mV, 2.84%.

The denser straps cost routing tracks, counted with the 72 nm spacing that a wide strap keeps from its
neighbours. Over a register file M5 loses 42 of its 174 tracks (24%), against 9% elsewhere. M7 loses 212 of 844
tracks (25%) everywhere, against about 12.5% at the old 10.8 um pitch, but carries under 1% of the signal wire
(3.9 mm of 451.5 mm in run 16). The macro grid keeps to the file and a 0.5 um halo, so the channel in front of each pin
edge keeps the core's straps. The vias between M6 and M7 use a cut pitch of 0.078 um, because the default
array puts cuts 34 nm apart against the rule deck's 45 nm. Taps are placed every 25 um, under the kit's 30 um
rule.

``flow/ir_estimate.tcl`` (``make ir``) judges a grid before routing, on the clock-tree stage by default, since
before the trees each clock root drives its whole net and reads tens of millivolts. It feeds the grid over its
M7 pins, sets every layer and cut to the platform's resistance and charges each register file as sign-off does.
With ``IR_GRID`` naming a grid file it first replaces the grid of the database that it reads, so that a grid
can be judged on an older placement. Cell power in the estimate is the timer's at an activity of 0.1 on every
net, which gave 26.3 mW against sign-off's 25.5 mW on run 16. The solver adds the power set for an instance to
the timer's, so each register file is set to the 2 mW of the requirements only. The report's total leaves the
timer's part of those instances out, and reads 50 mW where the solve carries 123 mW.

On run 18, the first full run with this grid, sign-off read 6.25 mV (0.99%) on VDD and 8.07 mV (1.28%) on VSS,
worst at register-file clock buffers in the channels; the files' terminals read 1.7 to 4.4 mV. The estimate
on run 17's clock trees had read 6.05 and 7.43 mV. Run 22 (c4c1905) and run 24, the clean run of release 1.1 at
ce328cc, read the same figures at the same nodes (runs/15-release-1.1.rst).

Signals are routed on M2 to M7 and the clock trees on M5 to M7, within the specification's M1 to M7.
