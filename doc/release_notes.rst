=============
Release notes
=============

Midge-DPD is signed off by one ``make signoff`` in a fresh clone with an empty build folder and the lock
compared, followed by ``signoff run signoff/midge_dpd.toml --release`` on its database. Each release below
passed both. A release rebuilds from its own commit with ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Verdicts
     - What changed
   * - 1.3
     - a318d0d
     - 32 (runs/18-release-1.3.rst)
     - SIGNOFF PASS, 28 passed, every own check passing; ``--release`` PASS, 29 passed, record 19 of 19
     - A respin of all layers: release 1.2 folded into the sources, 30 islands of spare cells, the scan enable
       qualified by test_mode, the closure ECO routing only its changed nets and repairing hold to a 5 ps margin
       on the routed parasitics, and the register file's read-back ending with its sync state. ID 0x4D440102.
   * - 1.2
     - 898ae88
     - 29 (runs/16-release-1.2.rst)
     - SIGNOFF PASS for release 1.1 (28 passed) and for the ECO (29 passed); ``--release`` PASS on both (29 and
       30 passed, record 19 of 19)
     - The clip flags (STATUS bits 20 and 21, cleared through EVENTS), made as an ECO on release 1.1's routed
       database: 153 cells added, 63 removed, none moved, 539 nets rerouted. ID 0x4D440102.
   * - 1.1
     - ce328cc
     - 24 (runs/15-release-1.1.rst)
     - SIGNOFF PASS, 28 passed; ``--release`` PASS, 29 passed
     - The power grid over the register files and at M7, the clock branches to the register files, output
       buffers and the segment's second clock buffer before routing, the ECO's repair, and leakage recovery.
       Static drop within the block's 1.5% share. ID 0x4D440100.
   * - 1.0
     - b426c79
     - 16 (runs/13-release.rst)
     - SIGNOFF PASS; ``--release`` PASS
     - First release. ID 0x4D440100.

Release 1.3
===========

Release 1.3 folds release 1.2's RTL, model and bench changes into the sources and lays down 30 islands of
spare cells (*Midge-DPD floorplan*, section Spare cells). Two faults of releases 1.0 to 1.2 are mended:

- test_se acted as a scan enable in func. It opened the W1 rings' clock gates, so the working weights turned
  away from their positions, and it drove every scan flop's SE pin, so the datapath, the register file and the
  training engine shifted along their chains. In those releases test_se must be held low in func. From release
  1.3 the scan enable is test_se qualified by test_mode, and test_se is free in func as *Clocking and test
  modes*, section Modes, allows.
- The register file's read-back stayed armed after its sync state, so that clk_fab sent QUERY whenever the tx
  set channel was idle and a command could wait behind a QUERY in flight. It now ends with the sync state.

The closure ECO routes only the nets that it changed and repairs hold to 5 ps on the routed parasitics. Run 30
laid out the respin before the scan-enable change and is not released (runs/17-spare-respin.rst). Figures of
run 32 against run 29 (release 1.2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29, release 1.2
     - Run 32, release 1.3
   * - Setup SS, worst
     - +24.6 ps (clk_tx); clk_trn +14.0 ps
     - +18.7 ps (clk_tx); clk_trn +24.5 ps in the flow's final report
   * - Hold FF, every mode
     - +0.20 ps
     - +5.28 ps
   * - Hold shift, SS / TT
     - +13.5 / +10.7 ps
     - +21.7 / +14.1 ps
   * - Clock-pin slew, TT
     - 50.8 ps
     - 51.4 ps
   * - Insertion / skew clk_tx
     - 307.0 / 46.1 ps
     - 309.6 / 57.5 ps
   * - Insertion / skew clk_trn
     - 327.6 / 55.0 ps
     - 337.9 / 54.1 ps
   * - Static drop VDD / VSS
     - 6.26 / 8.07 mV
     - 6.26 / 7.72 mV (0.99 / 1.22%)
   * - Power at the workload, SS
     - 122.491 mW
     - 122.389 mW
   * - Placed cells / cell area
     - 60,803 / 9,517 um2
     - 61,082 / 9,547 um2 (390 spares, 38.0 um2)
   * - Starting / routed utilization
     - 54.8 / 57.2%
     - 54.96 / 57.3%
   * - Wire length
     - 454,434 um
     - 431,896 um
   * - Mutants, all / control
     - 30 of 30 / 18 of 20
     - 28 of 30 / 17 of 20

Release 1.2
===========

Release 1.2 added the clip flags as an ECO on release 1.1's routed database. The ECO synthesized the patched
RTL, copied the changed registers' cones into the final database, removed the gates left without loads, placed
the new cells in free sites with every base cell locked, hung each new flop on a leaf of its domain's tree and on
a scan chain, repaired slew and hold on the router's estimate, routed only the nets without wires (365, 1,009 s
at 12 threads, 0 markers), repaired again on the routed parasitics (nothing found), and wrote fill and GDS, in
42 min 35 s. Its scripts and patches stay in the tree, in ``eco/clip_flags`` and
``signoff/midge_dpd_clip.toml``, outside the build and CI: they run at 898ae88, whose ``make signoff`` rebuilds
release 1.1 and the ECO. Release 1.3 folds the change into the sources.

Figures of run 29 at 898ae88, against release 1.1 (run 24; run 29 rebuilt it with equal figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 24, release 1.1
     - Run 29, release 1.2
     - Source
   * - Setup, clk_tx / clk_trn, SS
     - met
     - +27.4 / +15.1 ps
     - +24.6 / +14.0 ps
     - signoff slack, sta on both databases
   * - Hold, every mode, FF
     - met
     - +0.39 ps
     - +0.20 ps
     - signoff slack
   * - Hold, shift, SS / TT
     - met
     - +25.7 / +12.6 ps
     - +13.5 / +10.7 ps (new path test_si[2] to the new flop)
     - signoff slack
   * - Clock-pin slew at TT
     - 60 ps
     - 50.6 ps
     - 50.8 ps
     - signoff clocks
   * - Insertion / skew clk_tx
     - 350 / 80 ps
     - 306.3 / 45.8 ps
     - 307.0 / 46.1 ps
     - ``make clock-checks``
   * - Insertion / skew clk_trn
     - 350 / 80 ps
     - 327.3 / 55.0 ps
     - 327.6 / 55.0 ps
     - ``make clock-checks``
   * - Static drop VDD / VSS
     - share 1.5%
     - 0.99% (6.25 mV) / 1.28% (8.07 mV)
     - 0.99% (6.26 mV) / 1.28% (8.07 mV)
     - signoff ir
   * - Power at the workload, SS
     - 
     - 122.476 mW
     - 122.491 mW, an estimate
     - signoff power
   * - Placed cells / registers
     - 
     - 60,713 / 10,483
     - 60,803 / 10,491
     - signoff
   * - Cells added / removed / resized / moved
     - moved 0
     - 
     - 153 / 63 / 0 / 0
     - signoff frozen, goals
   * - Nets rerouted
     - at most 582
     - 
     - 539
     - signoff goals
   * - Coverage, lines / branches
     - 90%
     - 99.11 / 98.98%
     - 99.47 / 99.39%
     - signoff coverage

The causes are in runs/16-release-1.2.rst: the new flop on clk_tx leaf 28 and that leaf's new route (clk_tx
setup), coupling of new wires to nets that kept theirs (clk_trn setup, clock slew), clock nets that the router
moved beside new wires (hold at FF, insertion), and the new flop at the head of scan chain 2 (shift hold).
Release 1.2 left open hold at FF of +0.20 ps, 131 nets that the router moved with unchanged pins (39 of them
clock nets with the tree's non-default rule), and 19 nets missing from the ECO's change list.

Release 1.1
===========

Release 1.1 changed the power grid over the register files and at M7, the clock branches to the register
files, built the output buffers and the segment's second clock buffer before routing, repaired the ECO, and
added leakage recovery at the start of the final stage (runs/14-static-drop.rst, runs/15-release-1.1.rst). An
earlier clean run without the recovery, at c4c1905 (run 22), also passed but missed the power goal at
122.84 mW. Figures of run 24 at ce328cc:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or release 1.0
     - Run 24
     - Source
   * - Static drop VDD
     - share 1.5% (9.45 mV); 1.0: 2.84% (17.9 mV)
     - 0.99% (6.25 mV), worst at clkbuf_macro_5 (141.7, 4.05 um)
     - signoff ir
   * - Static drop VSS
     - share 1.5%; 1.0: 2.46% (15.5 mV)
     - 1.28% (8.07 mV), worst at clkbuf_macro_13 (17.06, 117.72 um)
     - signoff ir
   * - Drop at the register files
     - 1.0: up to 17.9 mV
     - at most 4.4 mV at any terminal, on both rails
     - signoff ir
   * - Insertion / skew clk_tx
     - 350 / 80 ps; 1.0: 327.5 / 61.2
     - 306.3 / 45.8 ps
     - ``make clock-checks``
   * - Insertion / skew clk_trn
     - 350 / 80 ps; 1.0: 345.8 / 73.0
     - 327.3 / 55.0 ps
     - ``make clock-checks``
   * - Setup, func and capture, SS
     - met; 1.0: +15.7 ps
     - +15.1 ps (clk_trn; clk_tx +27.4)
     - signoff slack
   * - Hold, every mode, FF
     - met; 1.0: +4.8 ps
     - +0.4 ps
     - signoff slack
   * - Hold, shift, SS / TT
     - met; 1.0: +23.8 / +12.1 ps
     - +25.7 / +12.6 ps
     - signoff slack
   * - Clock-pin slew at TT
     - 60 ps; 1.0: 43.0
     - 50.6 ps
     - signoff clocks
   * - Power at the workload, SS
     - 1.0: 122.67 mW
     - 122.48 mW, an estimate
     - signoff power
   * - SLVT share / starting utilization
     - 28%; 1.0: 7.1% / 54.8%
     - 3.6% / 54.8%
     - ``make clock-checks``
   * - Router and deck markers
     - none beyond a stock block's
     - 0 / 0
     - signoff routing, drc
   * - Die area
     - at most 23,700 um2
     - 23,619 um2
     - signoff goals
   * - Mode-select delay, pins to clock muxes
     - inside tester rule 1's 2 ns; 1.0: 173 to 448 ps
     - 248 to 475 ps at SS
     - ``make mode-select-delay``
   * - Cells the ECO adds or resizes
     - 1.0: 22
     - 25; every signal net routed again, 4,070 s
     - flow logs
   * - Cells the recovery swaps to a higher threshold voltage
     - 
     - 5,303
     - ``build/flow/reports/recover.txt``

Release 1.0
===========

Figures of run 16 at b426c79:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured (run 16, b426c79)
     - Source
   * - Throughput
     - at least 175.5 MSPS per chain
     - 204.8 MSPS
     - signoff bench
   * - Latency s_axis to m_axis
     - at most 32 clk_tx cycles
     - 20
     - signoff bench
   * - Setup, func and capture, SS
     - met
     - +18.3 ps clk_tx, +15.7 ps clk_trn
     - signoff slack
   * - Hold, func and capture, FF
     - met
     - +4.8 ps
     - signoff slack
   * - Hold, shift, SS/TT/FF
     - met
     - +23.8 / +12.1 / +4.8 ps
     - signoff slack
   * - Slew and capacitance
     - Liberty and SDC limits
     - no pin over either limit at SS, TT or FF
     - signoff electrical
   * - A buffer at every port
     - 
     - every input and output buffered
     - signoff electrical
   * - Clock-pin slew at TT
     - at most 60 ps
     - 43.0 ps
     - signoff clocks
   * - Insertion delay clk_tx
     - at most 350 ps
     - 327.5 ps (func and capture)
     - ``make clock-checks``
   * - Insertion delay clk_trn
     - at most 350 ps
     - 345.8 ps
     - ``make clock-checks``
   * - Skew clk_tx, register files included
     - at most 80 ps
     - 61.2 ps
     - ``make clock-checks``
   * - Skew clk_trn, register files included
     - at most 80 ps
     - 73.0 ps
     - ``make clock-checks``
   * - SLVT share of cells
     - at most 28%
     - 7.1%
     - ``make clock-checks``
   * - Outline
     - rectangle 1.6:1 at 54% starting utilization
     - core 1.600:1 (die 1.579:1), 54.8%, die 23,618.6 um2
     - ``make clock-checks``
   * - Signal layers
     - M1 to M7
     - M2 to M7, clocks M5 to M7; 0 router markers
     - signoff routing
   * - DRC and LVS
     - no marker beyond a stock block's
     - pass, pass
     - signoff drc, lvs
   * - Static IR drop per rail
     - at most 3% with 2 mW per SRAM
     - 2.84% (17.9 mV), an estimate
     - signoff ir
   * - Power at the workload
     - 
     - 122.7 mW at SS, an estimate (macros from their typical Liberty and 2 mW each)
     - signoff power
   * - Equivalence, final netlist to synthesis
     - proved
     - pass
     - signoff equiv
   * - Final netlist against the RTL
     - proved
     - pass, every register paired
     - signoff rtl
   * - Clock-domain crossings
     - every crossing listed and structured
     - pass, func, shift and capture
     - signoff crossings
   * - Testbench on RTL
     - every run passes
     - 11 of 11
     - signoff bench
   * - Testbench on netlists, 3 random starts and all ones
     - every run passes
     - pass
     - signoff gatesim
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 30 of 30, 18 of 20 (the two control survivors show at no port; doc/verification.rst)
     - signoff mutants
   * - Coverage
     - 90% of lines and branches
     - 99.1% of lines, 99.0% of branches
     - signoff coverage
   * - Scan shift through every chain, after a capture
     - every bit
     - pass
     - ``make scan-sim``
   * - Clock controller simulation
     - exact pulses, no short pulse
     - pass, with the shift branches' delay at each mux
     - ``make occ-sim``
   * - Mode-select delay, pins to clock muxes
     - inside tester rule 1's 2 ns
     - 173 to 448 ps at SS
     - ``make mode-select-delay``
   * - Synthesized cells
     - about 52,000
     - 57,743 cells and 12 macros, 54,202 logic cells, 10,483 registers; 60,975 placed
     - signoff size
