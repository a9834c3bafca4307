=========
Floorplan
=========

The block is a rectangle 1.6 times as wide as it is tall, with the data flowing from west to east. The
coefficient macros stand along the north edge above the MAC slices they feed, and the capture macros along the
south edge next to the observation pins and the output stage. The training engine fills the middle between the
capture row and the accumulators. ``flow/floorplan.tcl``, ``flow/pdn.tcl`` and ``flow/spares.tcl`` build it, and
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
     - 54.96%
     - (9,115 + 3,090 + 38 of spares) / 22,275 on the release 1.3 scan netlist; 54.8% without spares on run 13

The 1.6:1 aspect is taken on the core, as at RTL freeze, and the margin makes the die 1.579:1. A die of exactly
1.6:1 within 23,700 um2 would leave at most 434 rows and a starting utilization near 55%, at the edge of the
53 to 55% that the floorplan check allows, so we keep the core's aspect.

Spare cells
===========

From release 1.3 the block carries 30 islands of spare cells, so that a small fix can be made in metal alone.
``flow/spares.tcl`` places them after the power grid and before global placement, fixed and do-not-touch, so
that logic places around them and no tie or buffer repair splits their ties. Every spare name begins with
``spare_``, and each island is named by its grid row and column (``spare_r2c3_nand2``).

Each island stands in one row: its two tie cells, the gates and one scan flop. The gates cover what a small fix
needs and what release 1.2's ECO used most (22 AO21, 17 INV, 12 AOI21 among its 151 cells). The kit has no
2-input mux, so an AO22 with an inverter on its select stands in. The flop is the design's own SDFHx1 in LVT,
so that a used spare can be spliced into its domain's scan chain. The gates are RVT, the flavour most logic
ends in after leakage recovery, since a metal fix cannot change the threshold voltage.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Sites
     - Inputs tied to
   * - tie cells
     - TIELOx1, TIEHIx1 (LVT)
     - 3 + 3
     -
   * - inverter, buffer
     - INVx1, BUFx2
     - 3 + 5
     - low
   * - NAND2, NOR2
     - NAND2xp5, NOR2xp33
     - 4 + 4
     - high, low
   * - AOI21, OAI21
     - AOI21xp5, OAI21xp5
     - 5 + 5
     - A1 and A2 high, B low; A1 and A2 low, B high
   * - AOI22, AO22
     - AOI22xp5, AO22x1
     - 6 + 9
     - high, low
   * - AO21, XOR2
     - AO21x1, XOR2xp5
     - 6 + 9
     - low
   * - flop
     - SDFHx1 (LVT)
     - 25
     - CLK, D, SI and SE low
   * - island
     - 13 cells
     - 87 (4.698 x 0.27 um, 1.268 um2)
     -

Every output is left open. No spare is on a scan chain or a clock tree. The flop's clock is tied, so the timer
sees a constant clock and no endpoint, and signoff's early check on the placed database found no unclocked
register and no unconstrained endpoint with the spares in (``make signoff-early``). The scan stitch, the
chain trace of ``make scan-sim`` and the floorplan check leave the prefix out, and the stitch's removal of
buffers with open outputs skips it.

The count comes from the area that the floorplan check's 55% ceiling leaves on the fixed outline. The
release 1.3 scan netlist has 9,115.2 um2 of cells and the macros 3,089.9 um2, 12,205.1 um2 in all. 55% of the
22,274.6 um2 core is 12,251.0 um2, which leaves 45.9 um2, room for 36 islands at 45.7 um2. We place 30 (a
6 by 5 grid, 38.0 um2), which gives a starting utilization of 54.96% and keeps 8 um2 for synthesis to move
without pushing the floorplan over 55%. More spares would need whole rows: one more row adds 51 um2 of core
and keeps the aspect within the check's 1.57 to 1.63, but the release keeps release 1.1's outline and pin plan,
so we did not add one.

The islands sit on a grid of 31.46 x 23.60 um (the core divided 6 by 5), each in the free span of a row nearest
its grid point, whole sites from the macros' halos, their pin channels, the taps and one another. On a clear
core every site would lie within 19.7 um of an island, half the diagonal of a grid cell. Six grid points fall on
or beside a register file, and those islands move up to 8.1 um, so on the release 1.3 placement the farthest
site lies 25.1 um from the nearest island, at the north edge between coefficient files 0 and 1 (34 um
Manhattan). Every island carries the whole mix, so the figure holds for each kind. The floorplan check holds
the spares to the count and mix of every island, fixed and do-not-touch placement 1 um clear of every macro and
off every blockage, ties to the island's own tie cells with every output open, and a farthest site within
26 um. ``make test-check-floorplan`` shows each of those items failing on a damaged copy (a gate removed, an
island moved into a halo, an input cut from its tie).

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
