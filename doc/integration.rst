=================
Integration notes
=================

Midge-DPD is a hard block for the SoC top level, which places eight of them, one for each pair of transmit
chains. Each block is a rectangle with its signal pins on the die edge, its supplies on M7 straps and every
routing layer up to M7 obstructed. It runs on four clocks (clk_tx, clk_trn, clk_fab and the tester's clk_shift)
in three modes (func, shift and capture). These notes give what the top level must match and what the hand-off
views contain.

Clocks and resets
=================

- clk_tx comes from the radio PLL, clk_trn from its second output and clk_fab from the fabric. The three are
  asynchronous to each other inside the block, and every crossing has a synchronizer or a held data bus.
- clk_shift is the tester's shift clock. It may be stopped in func.
- Each clock port drives one BUFx12 next to the pin. The controllers of clk_tx and clk_trn stand beside their
  pins, so the clock the top delivers to the pin is the clock at the root of the block's tree.
- rst_tx_n, rst_trn_n and rst_fab_n are asynchronous and are synchronized in the block. A reset takes effect
  only while its clock runs. What each reset does alone at the ports is given in *Midge-DPD interface*, section
  Resets.
- The tester must follow *Clocking and test modes*, section Tester rules, for every change of test_mode and
  test_se, for the triggers and for the resets around a test session.
- The scan chains run on clk_shift in shift: chains 0 to 4 hold the clk_tx domain, 5 to 14 the clk_trn domain
  and 15 the clk_fab domain behind the pulse-count segment.

Every input is timed as driven by a BUFx4_ASAP7_75t_R, and every output with a load of 5 fF. The top must drive
the block's inputs at least as strongly and load its outputs no more.

Matching clk_tx with the neighbours
===================================

The crest-factor reduction block (west stream in) and the DAC interface block (east stream out) share clk_tx
with Midge-DPD. The port budgets (370 ps for s_axis, 410 ps for m_axis, 330 ps for obs) count from the mean
clock arrival at the block's registers. The neighbours' own budgets count the same way, so the stream timing
closes only when:

- the top delivers clk_tx to the clock pins of Midge-DPD and of both neighbours with the same latency, and
- each neighbour's port registers see clk_tx at the same arrival after its pin as Midge-DPD's registers do,
  which is the mean in the arrival table below, at SS and at FF.

The table also gives the earliest and latest arrival at the block's port registers. A neighbour built to the
mean keeps the full budget only where its own port registers lie as close to their mean. clk_fab is matched the
same way by the owner of the AHB-Lite master, against the clk_fab mean.

Pins, supplies and keep-outs
============================

The signal pins stand on the die edge as *Floorplan*, section Pins, places them: the west stream on the west
edge and the east stream on the east edge, both on M4, the observation stream, clk_trn, rst_trn_n, clk_fab,
rst_fab_n and AHB-Lite on the south edge, and the test pins, clk_tx, clk_shift and rst_tx_n on the north edge,
all on M5. Each pin is 24 nm wide and 48 nm deep on a track of its layer, and buses keep their bit order. The
top routes to each pin from outside the block, on the pin's own layer.

The block obstructs M1 to M7 over its whole area. The top can route over it only on M8 and M9, and must place
nothing inside the die. The die holds a margin of 2.16 um around the core, in which the block places no cell.

VDD and VSS are the M7 straps of the block's grid (0.544 um wide, one pair every 5.4 um, running north to
south). The top joins them from M8 straps that cross them, with vias at every crossing. The grid below M7 is the
block's own (*Floorplan*, section Power grid).

The specification's limit for static drop is 3% per rail over the whole supply path, shared between the
levels: the block takes at most 1.5% and the SoC grid the rest (*Midge-DPD specification*, section Supply and
static drop). Signoff measures the drop inside the block from its M7 straps, at the sustained workload with
2 mW for each register file.

.. list-table::
   :header-rows: 1

   * - Static drop per rail
     - VDD
     - VSS
     - Source
   * - inside the block, from the M7 straps (share 1.5%, 9.45 mV)
     - 0.99% (6.26 mV)
     - 1.28% (8.07 mV)
     - signoff ir, run 29, an estimate
   * - left for the SoC grid, down to the block's M7 straps
     - 2.01% (12.6 mV)
     - 1.72% (10.8 mV)
     - 3% less the block's figure
   * - the SoC grid's share
     - 1.5% (9.45 mV)
     - 1.5% (9.45 mV)
     - specification

The worst nodes are register-file clock buffers in the channels: VDD at clkbuf_macro_5 (141.7, 4.05 um), beside
capture file 2 on the south edge, and VSS at clkbuf_macro_13 (17.06, 117.72 um), beside coefficient file 0 on
the north edge. The register files' terminals dropped 1.7 to 4.4 mV in run 24 (release 1.1; not read again on
the ECO). Release 1.0's grid took 2.84% (17.9 mV, run 16).

Inside the block, signals are routed on M2 to M7 (M1 for pin access only) and the clock trees on M5 to M7.

Bring-up
========

We expect software to bring the block up in this order:

1. Release the three resets. Wait until STATUS shows tx up and trn up and sync clear.
2. Write the coefficient sets through the COEFF window, low half first for each 64-bit word. Set 0 is active
   after reset and cannot be written until another set is active: load the other sets, switch (step 3), then
   load set 0 with a set that is safe to run, since a clk_fab reset while tx is down makes set 0 active again.
3. Write SET_SELECT and wait for EVENTS switch done.
4. Start the stream. The block locks to the first s_axis_tvalid.

Adaptation loop
===============

1. Set LOOP_DELAY to the measured loop delay in samples (DAC, PA and observation receiver).
2. Write CAPTURE and wait for EVENTS capture done.
3. Load or keep the working weights (WEIGHT window). They keep their values from the last training.
4. Write TRAIN with a target set that is neither active nor pending, the number of passes and the learning-rate
   shift. Wait for EVENTS training done.
5. Write SET_SELECT with the target set.

A refused command ends with an AHB ERROR response, so the driver must handle ERROR on every command write and
retry after reading STATUS.

From release 1.2, STATUS bits 20 and 21 tell that chain 0 or chain 1 has had an output word clamped since its
flag was last cleared. Software backs off that chain's drive and then writes 1 to the same bit of EVENTS. The
write is posted, and the flag reads low only once the clear has crossed into clk_tx and back (*Midge-DPD
interface*, section Clearing the clk_tx flags). A flag that is set again at once means the chain still clamps.

Changes after hand-off
======================

From release 1.3 the block carries 30 islands of spare cells on a 6 by 5 grid over the standard-cell rows
(*Midge-DPD floorplan*, section Spare cells). Each island holds TIELOx1 and TIEHIx1, INVx1, BUFx2, NAND2xp5,
NOR2xp33, AOI21xp5, OAI21xp5, AOI22xp5, AO22x1, AO21x1, XOR2xp5 and one SDFHx1 scan flop, with every input
tied through the island's tie cells and every output open. A fix in metal alone takes the spares nearest the
logic it changes, cuts their inputs from the tie nets and routes them in the metal layers. A spare flop that is
used goes on its domain's clock leaf and into a scan chain of that domain (its SI from the chain, its QN to the
next flop's SI), and the stitch report and ``make scan-sim`` are then run on the patched netlist. The islands,
their offsets from the grid and the largest distance from a row site to each kind are listed with the other
tables below. Release 1.2, which had no spares, was made as an ECO on release 1.1's placed block and changed
base and metal layers (run 29: 153 cells added, 63 removed, 539 nets rerouted).

Hand-off views
==============

``make views`` writes the views into ``views/`` of the build folder, from the final database of the run.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - midge_dpd.gds
     - layout of the block, with the kit's standard cells and the register files as empty cells
   * - midge_dpd.lef
     - abstract: size, signal pins, VDD and VSS on M7, obstructions on M1 to M7
   * - midge_dpd.v
     - final netlist with the 16 scan chains, without fill, taps or supply pins
   * - midge_dpd.spef
     - parasitics of every routed signal and clock net, for SS and FF alike
   * - midge_dpd_func_ss.lib, midge_dpd_func_ff.lib, midge_dpd_capture_ss.lib, midge_dpd_capture_ff.lib
     - timing models in func and capture at SS and FF
   * - midge_dpd_MODE_CORNER.sdc
     - constraints of func, shift and capture at SS and FF, standing alone
   * - integration_tables.rst
     - the arrival and budget tables of this document, for the run

Notes on the views:

- The register files are the kit's fakeregfile_64x64 and fakeregfile_128x64, for which the kit provides an
  abstract and a typical Liberty view but no layout. They stay empty cells of those names in the GDS, and the
  top must put the memory layout in their place before it streams the chip.
- The kit has one set of extraction rules, so one SPEF serves both corners. It covers the nets of the routed
  block up to the macro pins, with nothing inside the register files.
- Each timing model is written from the final database with its SPEF, with the clocks propagated, in a session
  that loads that corner alone, so that the fast model does not take the slow corner's clock-to-output times.
  Its constraints are the hand-off constraints without their driving cells, because the model would otherwise
  count the BUFx4 at the clock port into every arc. The top supplies its own drivers.
- A model gives setup and hold at each input and clock-to-output at each output against the clock pin, with the
  clock's insertion delay inside (min and max clock tree path). The arcs that start or end at a register file
  rest on its typical-only view under a 10% derate, so they are estimates. VDD and VSS appear as pins without
  arcs. Shift has no model, because its only clock is clk_shift and the tester times it from the shift
  constraints.
- The committed constraints count the port budgets from a register chosen at run time near the mean clock
  arrival. The hand-off constraints have that arrival written out, measured on the final database with its
  SPEF, with a comment that names the run. A -max budget counts from the mean of the late arrivals and a -min
  budget from the mean of the early ones, as the timer treats a reference pin. An output that is timed only under
  a crossing bound (set_max_delay -ignore_clock_latency) keeps the bare budget, because the timer drops the
  reference pin's arrival there. The arrival differs between corners, so the constraints are written per corner.

``make views`` fails when a view is missing or empty or when its tool can't read it back:

- OpenSTA links the netlist, reads the SPEF with every driver annotated (an unread input has no wire), and
  reads each mode's constraints at each corner with check_setup clean. A register whose clock case analysis
  holds constant (the controllers' own flops in shift) may have no clock, and an output bounded by
  set_max_delay alone needs no output delay.
- Every port has the slack that the committed constraints give on the final database, within the offset of the
  register that those count from and 0.05 ps of rounding.
- OpenSTA reads each timing model, whose pins are the netlist's ports, with a clock tree path for every clock and
  an arc at every port that the mode times to or from a register.
- The LEF has the die's size, one pin for each netlist port with its direction, each pin on the edge, layer and
  place that the floorplan gives it, VDD and VSS, and obstructions on M1 to M7 and none above.
- KLayout reads the GDS, whose one top cell is midge_dpd at the LEF's size.

The checks do not compare the LEF's obstructions with the routed metal beyond their layers, nor the GDS beyond
its top cell and outline (signoff's drc and lvs judge the GDS), nor the models' arcs with flat timing.

``make test-views`` damages a copy of the views (no SPEF, an empty func model at SS, constraints without the
m_axis output delays, a LEF with one pin dropped and another moved to the west edge, a GDS 1 um too wide) and
fails unless the checks fail and name each fault.

Measured figures
================

The tables are written by ``make integration-doc`` from the views of the signed-off run, and name it. Arrivals
are in ps from the clock edge at the port, with the BUFx4 driving cell, at the sinks' active edge. The minimum is
the earliest early arrival, the maximum the latest late arrival, and the mean counts each sink midway between
its early and late arrival, as the port budgets do. Port registers are the registers that a budgeted port
reaches or is reached from. The register-file rows rest on their typical-only view and are estimates.

.. Tables below are written by scripts/integration_tables.py.

.. list-table:: Clock arrival at the sinks, run 32
   :header-rows: 1

   * - Mode
     - Clock
     - Domain
     - Sinks
     - Count
     - SS min (ps)
     - SS mean (ps)
     - SS max (ps)
     - FF min (ps)
     - FF mean (ps)
     - FF max (ps)
   * - func
     - clk_tx
     - tx
     - registers
     - 3209
     - 237.8
     - 262.9
     - 309.6
     - 146.5
     - 162.5
     - 197.6
   * - func
     - clk_tx
     - tx
     - register files
     - 12
     - 221.9
     - 253.4
     - 283.0
     - 136.3
     - 158.0
     - 179.0
   * - func
     - clk_tx
     - tx
     - port registers
     - 175
     - 237.8
     - 264.1
     - 297.2
     - 146.7
     - 163.7
     - 187.4
   * - func
     - clk_trn
     - trn
     - registers
     - 7001
     - 241.1
     - 290.7
     - 337.9
     - 147.2
     - 176.2
     - 210.9
   * - func
     - clk_trn
     - trn
     - register files
     - 12
     - 249.4
     - 284.3
     - 318.2
     - 153.8
     - 177.0
     - 201.6
   * - func
     - clk_trn
     - trn
     - port registers
     - 10
     - 260.7
     - 289.1
     - 321.3
     - 153.2
     - 172.5
     - 196.5
   * - func
     - clk_fab
     - fab
     - registers
     - 254
     - 163.9
     - 188.8
     - 210.4
     - 99.4
     - 115.1
     - 130.1
   * - func
     - clk_fab
     - fab
     - port registers
     - 216
     - 163.9
     - 188.3
     - 210.4
     - 99.4
     - 114.8
     - 130.1
   * - capture
     - clk_tx
     - tx
     - registers
     - 3209
     - 237.8
     - 262.9
     - 309.6
     - 146.5
     - 162.5
     - 197.6
   * - capture
     - clk_tx
     - tx
     - register files
     - 12
     - 221.9
     - 253.4
     - 283.0
     - 136.3
     - 158.0
     - 179.0
   * - capture
     - clk_tx
     - tx
     - port registers
     - 179
     - 237.8
     - 264.0
     - 297.2
     - 146.7
     - 163.6
     - 187.4
   * - capture
     - clk_trn
     - trn
     - registers
     - 7001
     - 241.1
     - 290.7
     - 337.9
     - 147.2
     - 176.2
     - 210.9
   * - capture
     - clk_trn
     - trn
     - register files
     - 12
     - 249.4
     - 284.3
     - 318.2
     - 153.8
     - 177.0
     - 201.6
   * - capture
     - clk_trn
     - trn
     - port registers
     - 20
     - 259.9
     - 289.8
     - 332.0
     - 152.9
     - 173.5
     - 206.0
   * - capture
     - clk_shift
     - fab
     - registers
     - 254
     - 337.1
     - 373.4
     - 406.4
     - 216.3
     - 239.1
     - 261.3
   * - capture
     - clk_shift
     - fab
     - port registers
     - 216
     - 337.1
     - 372.9
     - 406.4
     - 216.3
     - 238.8
     - 261.3
   * - shift
     - clk_shift
     - tx
     - registers
     - 3209
     - 325.7
     - 355.8
     - 407.5
     - 200.2
     - 219.1
     - 257.0
   * - shift
     - clk_shift
     - tx
     - register files
     - 12
     - 309.7
     - 346.2
     - 380.8
     - 190.0
     - 214.5
     - 238.4
   * - shift
     - clk_shift
     - tx
     - port registers
     - 3207
     - 325.7
     - 355.8
     - 407.5
     - 200.2
     - 219.1
     - 257.0
   * - shift
     - clk_shift
     - trn
     - registers
     - 7001
     - 308.7
     - 361.7
     - 412.2
     - 205.0
     - 237.0
     - 274.8
   * - shift
     - clk_shift
     - trn
     - register files
     - 12
     - 317.0
     - 355.2
     - 392.6
     - 211.6
     - 237.9
     - 265.4
   * - shift
     - clk_shift
     - trn
     - port registers
     - 6999
     - 308.7
     - 361.6
     - 412.2
     - 205.0
     - 237.0
     - 274.8
   * - shift
     - clk_shift
     - fab
     - registers
     - 254
     - 337.1
     - 373.4
     - 406.4
     - 216.3
     - 239.1
     - 261.3
   * - shift
     - clk_shift
     - fab
     - port registers
     - 252
     - 337.1
     - 373.4
     - 406.4
     - 216.3
     - 239.1
     - 261.3

.. list-table:: Port budgets as built, run 32
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Direction
     - Budget max (ps)
     - Budget min (ps)
     - Mean arrival SS (ps)
     - Mean arrival FF (ps)
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - func
     - s_axis_tdata[*] s_axis_tvalid
     - clk_tx
     - input
     - 370
     - 0
     - 262.24
     - 162.11
     - 43.0 (SS)
     - 6.3 (FF)
   * - func
     - m_axis_tdata[*] m_axis_tvalid
     - clk_tx
     - output
     - 410
     - 0
     - 262.24
     - 162.11
     - 18.7 (SS)
     - 59.7 (FF)
   * - func
     - obs_tdata[*] obs_tuser obs_tvalid
     - clk_tx
     - input
     - 330
     - 0
     - 262.24
     - 162.11
     - 143.9 (SS)
     - 12.7 (FF)
   * - func
     - ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
     - clk_fab
     - input
     - 1250
     - 0
     - 187.09
     - 114.01
     - 96.3 (SS)
     - 30.4 (FF)
   * - func
     - ahb_hrdata[*] ahb_hreadyout ahb_hresp
     - clk_fab
     - output
     - 1250
     - 0
     - 187.09
     - 114.01
     - 984.6 (SS)
     - 44.3 (FF)
   * - func
     - test_so[*]
     - clk_shift
     - output
     - 4000
     - 0
     - 321.02
     - 215.67
     - 5672.3 (SS)
     - no path
   * - capture
     - s_axis_tdata[*] s_axis_tvalid
     - clk_tx
     - input
     - 370
     - 0
     - 262.24
     - 162.11
     - 43.0 (SS)
     - 6.3 (FF)
   * - capture
     - m_axis_tdata[*] m_axis_tvalid
     - clk_tx
     - output
     - 410
     - 0
     - 262.24
     - 162.11
     - 18.7 (SS)
     - 59.7 (FF)
   * - capture
     - obs_tdata[*] obs_tuser obs_tvalid
     - clk_tx
     - input
     - 330
     - 0
     - 262.24
     - 162.11
     - 143.9 (SS)
     - 12.7 (FF)
   * - capture
     - ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
     - clk_shift
     - input
     - 1250
     - 0
     - 372.61
     - 238.76
     - 7347.2 (SS)
     - 16.7 (FF)
   * - capture
     - ahb_hrdata[*] ahb_hreadyout ahb_hresp
     - clk_shift
     - output
     - 1250
     - 0
     - 372.61
     - 238.76
     - 8260.8 (SS)
     - 43.7 (FF)
   * - capture
     - test_si[*] test_tx_trigger test_trn_trigger
     - clk_shift
     - input
     - 4000
     - 0
     - 372.61
     - 238.76
     - 5292.3 (SS)
     - no path
   * - capture
     - test_so[*]
     - clk_shift
     - output
     - 4000
     - 0
     - 372.61
     - 238.76
     - 5430.8 (SS)
     - 110.3 (FF)
   * - shift
     - test_se test_si[*] test_tx_trigger test_trn_trigger
     - clk_shift
     - input
     - 4000
     - 0
     - 360.12
     - 231.58
     - 2406.0 (SS)
     - 19.4 (FF)
   * - shift
     - test_so[*]
     - clk_shift
     - output
     - 4000
     - 0
     - 360.12
     - 231.58
     - 5367.9 (SS)
     - 61.6 (FF)

.. list-table:: Spare islands, run 32
   :header-rows: 1

   * - Island
     - Grid point (um)
     - Lower left (um)
     - Offset (um)
   * - spare_r0c0
     - 17.892, 13.959
     - 19.224, 13.770
     - 3.681
   * - spare_r0c1
     - 49.356, 13.959
     - 47.034, 13.770
     - 0.060
   * - spare_r0c2
     - 80.820, 13.959
     - 78.462, 13.770
     - 0.055
   * - spare_r0c3
     - 112.284, 13.959
     - 109.944, 13.770
     - 0.055
   * - spare_r0c4
     - 143.748, 13.959
     - 135.270, 13.770
     - 6.129
   * - spare_r0c5
     - 175.212, 13.959
     - 176.850, 13.770
     - 3.987
   * - spare_r1c0
     - 17.892, 37.557
     - 15.552, 37.530
     - 0.108
   * - spare_r1c1
     - 49.356, 37.557
     - 47.034, 37.530
     - 0.111
   * - spare_r1c2
     - 80.820, 37.557
     - 78.462, 37.530
     - 0.108
   * - spare_r1c3
     - 112.284, 37.557
     - 109.944, 37.530
     - 0.108
   * - spare_r1c4
     - 143.748, 37.557
     - 141.426, 37.530
     - 0.111
   * - spare_r1c5
     - 175.212, 37.557
     - 172.854, 37.530
     - 0.108
   * - spare_r2c0
     - 17.892, 61.155
     - 15.552, 61.020
     - 0.009
   * - spare_r2c1
     - 49.356, 61.155
     - 47.034, 61.020
     - 0.027
   * - spare_r2c2
     - 80.820, 61.155
     - 78.462, 61.020
     - 0.009
   * - spare_r2c3
     - 112.284, 61.155
     - 109.944, 61.020
     - 0.009
   * - spare_r2c4
     - 143.748, 61.155
     - 141.426, 61.020
     - 0.027
   * - spare_r2c5
     - 175.212, 61.155
     - 172.854, 60.750
     - 0.270
   * - spare_r3c0
     - 17.892, 84.753
     - 15.552, 84.510
     - 0.108
   * - spare_r3c1
     - 49.356, 84.753
     - 47.034, 84.510
     - 0.111
   * - spare_r3c2
     - 80.820, 84.753
     - 78.462, 84.510
     - 0.108
   * - spare_r3c3
     - 112.284, 84.753
     - 109.944, 84.510
     - 0.108
   * - spare_r3c4
     - 143.748, 84.753
     - 141.426, 84.510
     - 0.111
   * - spare_r3c5
     - 175.212, 84.753
     - 172.854, 84.510
     - 0.108
   * - spare_r4c0
     - 17.892, 108.351
     - 10.638, 108.270
     - 4.905
   * - spare_r4c1
     - 49.356, 108.351
     - 55.134, 108.270
     - 8.127
   * - spare_r4c2
     - 80.820, 108.351
     - 81.540, 108.270
     - 3.069
   * - spare_r4c3
     - 112.284, 108.351
     - 109.944, 108.270
     - 0.055
   * - spare_r4c4
     - 143.748, 108.351
     - 141.426, 108.270
     - 0.060
   * - spare_r4c5
     - 175.212, 108.351
     - 172.854, 108.270
     - 0.055

.. list-table:: Farthest row site from a spare of each kind, run 32
   :header-rows: 1

   * - Kind
     - Distance (um)
     - Manhattan (um)
   * - tielo
     - 24.7
     - 33.5
   * - tiehi
     - 24.7
     - 33.4
   * - inv
     - 24.9
     - 33.6
   * - buf
     - 25.0
     - 33.8
   * - nand2
     - 24.9
     - 33.7
   * - nor2
     - 24.7
     - 33.5
   * - aoi21
     - 24.8
     - 33.5
   * - oai21
     - 25.0
     - 33.8
   * - aoi22
     - 24.9
     - 33.6
   * - ao22
     - 24.8
     - 33.5
   * - ao21
     - 25.1
     - 33.8
   * - xor2
     - 24.7
     - 33.4
   * - dff
     - 24.8
     - 33.5

.. End of the written tables.

What was run
============

``make views`` and ``make test-views`` were developed and run on the final databases of runs 11, 13, 14 and 15.
Every figure above is from run 32, release 1.3 at a318d0d (SIGNOFF PASS from a fresh clone,
runs/18-release-1.3.rst): ``make views`` passed on its final database (each mode's SDC at SS and FF read back
with check_setup clean, Liberty for func and capture at SS and FF written one corner a session, LEF, GDS and
netlist in agreement), ``make integration-doc RUN="run 32"`` wrote the tables, and ``make test-views`` caught
every planted fault in damaged copies of those views. Release 1.2's tables (run 29) are in this file at e19df55,
release 1.1's (run 24) at ce328cc and release 1.0's at b426c79. Flat timing of the top with the block's
netlist and SPEF, and the top's own drop down to the M7 straps, are the top level's to run.
