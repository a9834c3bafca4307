# Midge-DPD

Midge-DPD is a dual-chain neural-network digital predistorter for a massive-MIMO radio SoC. It corrects PA
nonlinearity with memory, I/Q imbalance, LO leakage and coupling for a pair of transmit chains, takes one sample
pair every six cycles of a 1228.8 MHz clock (204.8 MSPS per chain), and fits new coefficient sets on chip from
captures of its own output and of the observation receiver. It is implemented flat in ASAP7 from one top module,
`midge_dpd`, with twelve SRAM macros, four clocks (clk_tx, clk_trn, clk_fab, clk_shift) and three modes (func,
shift, capture).

![Routed layout](doc/images/layout_final.png)

The picture is the routed block of run 24, release 1.1 (coefficient macros along the north edge, capture macros
along the south edge, M5 to M7 wiring and straps over both). Routed track use per 4 um tile is in
`doc/images/congestion.png` (run 24, highest 52%). The static drop on VDD, worst per 2 um tile, is in
`doc/images/ir_vdd_release_1.0.png` (run 16) and, with release 1.1's power grid, in
`doc/images/ir_vdd_release_1.1.png` (run 24), both drawn by `flow/ir_image.py` from sign-off's node voltages on
one scale (0 to 17 mV).

## Status

Main holds release 1.2's RTL, model and testbench changes folded into the sources, the base of release 1.3: a
respin of all layers with spare cells. It is not yet signed off. The main configuration now runs the bench's
clip test and lists the clip flags' crossing; the read-back of the register file now ends with its sync state
(doc/specification.rst, "Domain resets"). The ECO files of release 1.2 have left main: release 1.2 rebuilds
with `make signoff` from its commit, 898ae88. The figures below are release 1.2's and 1.1's.

**Release 1.2 is commit 898ae88 and is signed off: it adds the clip flags (STATUS bits 20 and 21, cleared
through EVENTS) as an ECO on release 1.1's routed database. One `make signoff` in a fresh clone beside the
working checkout, with an empty build folder and the lock compared, rebuilt release 1.1 and printed SIGNOFF PASS
for `signoff/midge_dpd.toml` (28 passed) and, for the ECO, SIGNOFF PASS for `signoff/midge_dpd_clip.toml` (29
passed, frozen and its goals included), with every own check passing on both databases (scan-sim through all 16
chains, clock-checks, occ-sim, fourstate-sim) in 2 h 47 min. `signoff run ... --release` then printed SIGNOFF
PASS on both (release 1.1: 29 passed, record 19 of 19; the ECO: 30 passed, record 19 of 19). Run 29,
runs/16-release-1.2.rst; runs/signoff.csv holds both records.** Nothing is listed in `signoff/pending`.

The ECO (`make eco-clip`, 42 min 35 s in run 29) synthesizes the patched RTL, copies the changed registers' cones
into release 1.1's final database and removes the gates left without loads, places the new cells in free sites
with every base cell locked, hangs each new flop on a leaf of its domain's tree and on a scan chain, repairs slew
and hold on the router's estimate, routes only the nets without wires (365, 1,009 s at 12 threads, 0 markers),
repairs again on the routed parasitics in every mode (nothing found) and writes fill and GDS. It added 153 cells
(8 of them flops), removed 63, resized and moved none, and rerouted 539 nets against a goal of at most 582 from
its change list. `doc/images/eco_release_1.2.png` marks the 153 new cells (red) and the wires of the nets that
the ECO routed (blue) on run 29's final database, drawn by `eco/clip_flags/eco_image.py`. The ECO's stage
scripts copy parts of release 1.1's final and ECO scripts instead of sharing them, because release 1.1's
scripts and their stage keys stay as they were.

Release 1.2's figures, run 29 at 898ae88, against release 1.1 (run 24; run 29 rebuilt it with equal figures):

| Figure | Limit | Run 24, release 1.1 | Run 29, release 1.2 | Source |
|---|---|---|---|---|
| Setup, clk_tx / clk_trn, SS | met | +27.4 / +15.1 ps | +24.6 / +14.0 ps | signoff slack, sta on both databases |
| Hold, every mode, FF | met | +0.39 ps | +0.20 ps | signoff slack |
| Hold, shift, SS / TT | met | +25.7 / +12.6 ps | +13.5 / +10.7 ps (new path test_si[2] to the new flop) | signoff slack |
| Clock-pin slew at TT | 60 ps | 50.6 ps | 50.8 ps | signoff clocks |
| Insertion / skew clk_tx | 350 / 80 ps | 306.3 / 45.8 ps | 307.0 / 46.1 ps | `make clock-checks` |
| Insertion / skew clk_trn | 350 / 80 ps | 327.3 / 55.0 ps | 327.6 / 55.0 ps | `make clock-checks` |
| Static drop VDD / VSS | share 1.5% | 0.99% (6.25 mV) / 1.28% (8.07 mV) | 0.99% (6.26 mV) / 1.28% (8.07 mV) | signoff ir |
| Power at the workload, SS | | 122.476 mW | 122.491 mW, an estimate | signoff power |
| Placed cells / registers | | 60,713 / 10,483 | 60,803 / 10,491 | signoff |
| Cells added / removed / resized / moved | moved 0 | | 153 / 63 / 0 / 0 | signoff frozen, goals |
| Nets rerouted | at most 582 | | 539 | signoff goals |
| Coverage, lines / branches | 90% | 99.11 / 98.98% | 99.47 / 99.39% | signoff coverage |

Each move has its cause in runs/16-release-1.2.rst: the new flop on clk_tx leaf 28 and that leaf's new route
(clk_tx setup), coupling of new wires to nets that kept theirs (clk_trn setup, clock slew), clock nets that the
router moved beside new wires (hold at FF, insertion), and the new flop at the head of scan chain 2 (shift hold).

**Release 1.1 is commit ce328cc and is signed off: one `make signoff` in a fresh clone beside the working
checkout, with no build folder and the lock compared inside it, printed SIGNOFF PASS (28 passed, lock included)
with every project check passing, and `signoff run signoff/midge_dpd.toml --release` on its database printed
SIGNOFF PASS, 29 passed with the record compared (run 24: 4 h 17 min, then 20 min; runs/15-release-1.1.rst).** Nothing is listed in
`signoff/pending`. The flow and constraints of ce328cc are those of 48c02d7.

Release 1.1 changes the power grid over the register files and at M7, the clock branches to the register files,
builds the output buffers and the segment's second clock buffer before routing, repairs the ECO, and adds leakage
recovery at the start of the final stage (`flow/recover.tcl`: logic cells with setup slack to spare take a higher
threshold voltage, no wire moved; runs/14-static-drop.rst, runs/15-release-1.1.rst). The block's static drop is
within its 1.5% share on both rails, and power at the workload, 122.48 mW, is under release 1.0's 122.67 mW.

An earlier clean run of release 1.1's changes without the recovery, at c4c1905 (run 22), also gave SIGNOFF PASS
from a fresh clone and under `--release`, at 122.84 mW; it is not the release, since it missed the power goal.

**Release 1.0 is commit b426c79 and stays signed off: one `make signoff` in a fresh clone with no build folder
printed SIGNOFF PASS with every project check passing, and `signoff run signoff/midge_dpd.toml --release`
printed SIGNOFF PASS (run 16, runs/13-release.rst).**

Release 1.1's figures, run 24 at ce328cc:

| Figure | Limit or release 1.0 | Run 24 | Source |
|---|---|---|---|
| Static drop VDD | share 1.5% (9.45 mV); 1.0: 2.84% (17.9 mV) | 0.99% (6.25 mV), worst at clkbuf_macro_5 (141.7, 4.05 um) | signoff ir |
| Static drop VSS | share 1.5%; 1.0: 2.46% (15.5 mV) | 1.28% (8.07 mV), worst at clkbuf_macro_13 (17.06, 117.72 um) | signoff ir |
| Drop at the register files | 1.0: up to 17.9 mV | at most 4.4 mV at any terminal, on both rails | signoff ir |
| Insertion / skew clk_tx | 350 / 80 ps; 1.0: 327.5 / 61.2 | 306.3 / 45.8 ps | `make clock-checks` |
| Insertion / skew clk_trn | 350 / 80 ps; 1.0: 345.8 / 73.0 | 327.3 / 55.0 ps | `make clock-checks` |
| Setup, func and capture, SS | met; 1.0: +15.7 ps | +15.1 ps (clk_trn; clk_tx +27.4) | signoff slack |
| Hold, every mode, FF | met; 1.0: +4.8 ps | +0.4 ps | signoff slack |
| Hold, shift, SS / TT | met; 1.0: +23.8 / +12.1 ps | +25.7 / +12.6 ps | signoff slack |
| Clock-pin slew at TT | 60 ps; 1.0: 43.0 | 50.6 ps | signoff clocks |
| Power at the workload, SS | 1.0: 122.67 mW | 122.48 mW, an estimate | signoff power |
| SLVT share / starting utilization | 28%; 1.0: 7.1% / 54.8% | 3.6% / 54.8% | `make clock-checks` |
| Router and deck markers | none beyond a stock block's | 0 / 0 | signoff routing, drc |
| Die area | at most 23,700 um2 | 23,619 um2 | signoff goals |
| Mode-select delay, pins to clock muxes | inside tester rule 1's 2 ns; 1.0: 173 to 448 ps | 248 to 475 ps at SS | `make mode-select-delay` |
| Cells the ECO adds or resizes | 1.0: 22 | 25; every signal net routed again, 4,070 s | flow logs |
| Cells the recovery swaps to a higher threshold voltage | | 5,303 | `build/flow/reports/recover.txt` |

CI (`.ci/run` on a clean clone with an empty HOME) passed at c26cab2 in 26 min, beside run 18's placement and
clock trees, at 1a7b355 in 28 min 45 s, beside run 21's reroute, at ce328cc in 18 min 23 s, and at 898ae88 in
12 min 11 s beside run 29's synthesis and placement, on run 29's machine. The RTL is frozen at 5d2f4dd: a later
change needs a reason from a report, a review or a failing test, named in its commit; release 1.2 changes it
only through the patch in `eco/clip_flags/`.

Release 1.0's figures (run 16, b426c79):

| Target | Limit | Measured (run 16, b426c79) | Source |
|---|---|---|---|
| Throughput | at least 175.5 MSPS per chain | 204.8 MSPS | signoff bench |
| Latency s_axis to m_axis | at most 32 clk_tx cycles | 20 | signoff bench |
| Setup, func and capture, SS | met | +18.3 ps clk_tx, +15.7 ps clk_trn | signoff slack |
| Hold, func and capture, FF | met | +4.8 ps | signoff slack |
| Hold, shift, SS/TT/FF | met | +23.8 / +12.1 / +4.8 ps | signoff slack |
| Slew and capacitance | Liberty and SDC limits | no pin over either limit at SS, TT or FF | signoff electrical |
| A buffer at every port | | every input and output buffered | signoff electrical |
| Clock-pin slew at TT | at most 60 ps | 43.0 ps | signoff clocks |
| Insertion delay clk_tx | at most 350 ps | 327.5 ps (func and capture) | `make clock-checks` |
| Insertion delay clk_trn | at most 350 ps | 345.8 ps | `make clock-checks` |
| Skew clk_tx, register files included | at most 80 ps | 61.2 ps | `make clock-checks` |
| Skew clk_trn, register files included | at most 80 ps | 73.0 ps | `make clock-checks` |
| SLVT share of cells | at most 28% | 7.1% | `make clock-checks` |
| Outline | rectangle 1.6:1 at 54% starting utilization | core 1.600:1 (die 1.579:1), 54.8%, die 23,618.6 um2 | `make clock-checks` |
| Signal layers | M1 to M7 | M2 to M7, clocks M5 to M7; 0 router markers | signoff routing |
| DRC and LVS | no marker beyond a stock block's | pass, pass | signoff drc, lvs |
| Static IR drop per rail | at most 3% with 2 mW per SRAM | 2.84% (17.9 mV), an estimate | signoff ir |
| Power at the workload | | 122.7 mW at SS, an estimate (macros from their typical Liberty and 2 mW each) | signoff power |
| Equivalence, final netlist to synthesis | proved | pass | signoff equiv |
| Final netlist against the RTL | proved | pass, every register paired | signoff rtl |
| Clock-domain crossings | every crossing listed and structured | pass, func, shift and capture | signoff crossings |
| Testbench on RTL | every run passes | 11 of 11 | signoff bench |
| Testbench on netlists, 3 random starts and all ones | every run passes | pass | signoff gatesim |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 (the two control survivors show at no port; doc/verification.rst) | signoff mutants |
| Coverage | 90% of lines and branches | 99.1% of lines, 99.0% of branches | signoff coverage |
| Scan shift through every chain, after a capture | every bit | pass | `make scan-sim` |
| Clock controller simulation | exact pulses, no short pulse | pass, with the shift branches' delay at each mux | `make occ-sim` |
| Mode-select delay, pins to clock muxes | inside tester rule 1's 2 ns | 173 to 448 ps at SS | `make mode-select-delay` |
| Synthesized cells | about 52,000 | 57,743 cells and 12 macros, 54,202 logic cells, 10,483 registers; 60,975 placed | signoff size |

What is closed:

- Specification, interface, model and RTL of every unit at full size, frozen at 5d2f4dd.
- The testbench on RTL and on both netlists from every start; controller, four-state and scan shift
  simulations; mutants and coverage.
- Synthesis that keeps the RTL's registers, so that the final netlist pairs with the RTL (runs/08).
- Clock trees within the insertion and skew limits, register files included (runs/09, runs/11, run 18; design
  review DR-13 to DR-22).
- The flow's post-route timing equals sign-off's in every mode and corner (runs/10).
- Release 1.0 at b426c79 (run 16), SIGNOFF PASS under `--release`, with its hand-off views.
- Release 1.1 at ce328cc (run 24), SIGNOFF PASS from a fresh clone and under `--release`, with its hand-off
  views; runs/signoff.csv is its record.
- The block's static drop within its 1.5% share of the 3% limit on both rails with the release 1.1 grid, the
  grid reviewed (PG-1 to PG-7; runs/14-static-drop.rst, run 24).
- Power at the workload under release 1.0's: 122.48 mW against 122.67 mW (run 24).
- Release 1.2 at 898ae88 (run 29): the clip flags as an ECO on release 1.1's routed database, SIGNOFF PASS for
  both configurations from a fresh clone and under `--release`, with every own check passing on the ECO's
  database and its hand-off views rebuilt from it (`doc/integration.rst`); review rows CF-1 to CF-7.

What is open:

- Margins smaller than release 1.0's, each with its cause in runs/15-release-1.1.rst: hold +0.4 ps at FF (a
  flop that the ECO sized up; the ECO repairs hold on estimated wires and does not repair again on the rerouted
  block), clock-pin slew 50.6 ps (one sink of a clk_trn leaf placed 17 to 25 um from the other 23), setup +15.1
  ps against +15.7 (not traced: no cell of the worst path was swapped by the recovery).
- Release 1.2 leaves hold at FF at +0.20 ps: its routed repair takes only misses, and the router moved two
  lanes' ring_clk nets beside new wires. The router also moved 131 nets whose pins did not change, 39 of them
  clock nets with the tree's non-default rule; 19 of the nets the ECO clears (18 input-port nets and test_se)
  are missing from its change list (runs/16-release-1.2.rst).
- A clear that wins the collision with a clamped beat passes every bench run, since the documented window
  admits both outcomes (doc/verification.rst).
- The leakage recovery judges func timing only: shift setup fell from +2.90 to +2.03 ns at SS and the
  mode-select delay rose by up to 73 ps, both well inside their limits, since the mode pins' buffer trees took
  higher threshold voltages.
- The route of the changed nets over held wires (`ECO_ROUTE=changed`) leaves markers that its router does not
  report; sign-off's routing and drc checks are the only check of them.
- Figures that rest on the SRAMs' typical-only Liberty are estimates (timing at the macros, power, IR drop).
- At run 14's clock-tree stage, HB4 delay cells from shift hold repair cost capture setup 47 ps on one output
  path; later runs do not show it, by placement rather than by construction.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys
with read_slang, OpenROAD, KLayout with its Python module, Verilator, Icarus Verilog and Python 3 with numpy and
pytest, and bc for the bench. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`. The layout
pictures and the GDS need a Python with the klayout module, given as `PYTHON_EXE`. The flow runs at THREADS=8,
detailed routing and the ECO at ROUTE_THREADS=12, and each stage (synth, scan, floorplan, pdn, global_place,
place, cts, grt_func, grt, route, eco, final) is a make target of its own; final begins with the leakage
recovery.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, controller and four-state simulations, signoff's function checks with coverage and mutants, the flow through global placement with its checks, signoff's early constraint check and the floorplan check |
| `make flow` | synthesis, scan, floorplan, power grid, placement, clock trees, global and detailed routing, the ECO, leakage recovery, fill and GDS |
| `make signoff` | the flow, then `signoff run signoff/midge_dpd.toml --record` and the project's own checks |
| `make eco` | the ECO on the routed database: repair in every mode as sign-off times it, then every signal net routed again; `ECO_ROUTE=changed` routes only the changed nets over the others' wires (a full reroute should that fail) |
| `make views` | hand-off views: GDS, abstract LEF, netlist, SPEF, stand-alone SDC for each mode at SS and FF, Liberty for func and capture, each read back |
| `make test-views` | damages copies of the views and shows the read-back checks failing |
| `make integration-doc RUN="run N"` | writes the insertion and port-budget tables of the integration notes |
| `make clock-checks` | insertion delay, skew, SLVT share and outline on the final database |
| `make ir` | the static-drop estimate on the clock-tree database; with `IR_GRID=FILE` on a grid built in place of the database's own |
| `make ir-images` | drop maps of both rails from sign-off's node voltages |
| `make scan-sim` | scan shift simulation of the final netlist through all 16 chains |
| `make mode-select-delay` | delay from test_mode and test_se to each controller's clock mux on the final database |
| `make model-test`, `make occ-sim`, `make fourstate-sim` | model tests, controller simulation and four-state simulation, each also part of `make ci` |
| `make bench` | all testbench runs in Verilator, outside signoff |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` holds every result and is not part of the repository.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, controller, four-state and scan simulations, macro and cell models |
| `model/` | bit-exact Python model and the case generator |
| `tests/` | model tests, the datapath unit check, generated cases, check cases |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | signoff configuration, the specification's limits and the open items |
| `doc/` | specification, interface, unit notes, clocking, floorplan, design review, verification, integration |
| `runs/` | run table, records and `signoff.csv` |

At the top level, `Makefile` holds the flow and sign-off targets, `ci.mk` the CI targets, and `design.json`
the design description that signoff reads.
