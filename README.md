# Midge-DPD

Midge-DPD is a dual-chain neural-network digital predistorter for a massive-MIMO radio SoC. It corrects PA
nonlinearity with memory, I/Q imbalance, LO leakage and coupling for a pair of transmit chains, takes one sample
pair every six cycles of a 1228.8 MHz clock (204.8 MSPS per chain), and fits new coefficient sets on chip from
captures of its own output and of the observation receiver. It is implemented flat in ASAP7 from one top module,
`midge_dpd`, with twelve SRAM macros, four clocks (clk_tx, clk_trn, clk_fab, clk_shift) and three modes (func,
shift, capture).

![Routed layout](doc/images/layout_final.png)

The picture is the routed block of release 1.0, run 16 (coefficient macros along the north edge, capture macros
along the south edge, M5 to M7 wiring and straps over both). Routed track use per 4 um tile is in
`doc/images/congestion.png` (highest 54%).

## Status

**Release 1.0 is commit b426c79. At that commit one `make signoff` in a fresh clone with no build folder printed
SIGNOFF PASS and every project check passed, and `signoff run signoff/midge_dpd.toml --release` on its final
database printed SIGNOFF PASS (run 16, runs/13-release.rst). Nothing is listed in `signoff/pending`.**

Run 16 built every stage under make at 8 threads, detailed routing and the ECO at 12, in 4 h 22 min including
sign-off and the own checks. Its `signoff run --record` passed 27 checks and found seven not applicable (lock,
frozen, antenna, rebuilt, levels, faults, record); the release run passed 28, with the record compared against
runs/signoff.csv (19 of 19), and found six not applicable. The clone has no lock to compare; `signoff lock` in
the working repository at b426c79 printed LOCK PASS. Run 16 repeats run 15 (runs/12-eco.rst) figure for figure:
the same layout, netlist and parasitics, and every recorded figure equal. The RTL is frozen at 5d2f4dd: a later
change needs a reason from a report, a review or a failing test, named in its commit. CI (`.ci/run` on a clean
clone with an empty HOME) passed at b426c79 in 21 min 5 s, beside run 16's synthesis to clock trees.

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
- Clock trees within the insertion and skew limits, register files included (runs/09, runs/11; design review
  DR-13 to DR-22).
- The flow's post-route timing equals sign-off's in every mode and corner (runs/10).
- Setup, hold, slew and capacitance in func, shift and capture at SS, TT and FF, a buffer at every port and
  clock-pin slew, after the ECO on the routed block (runs 15 and 16).
- The whole flow to GDS and sign-off in one `make signoff` from an empty build folder with no router marker;
  DRC, LVS, equivalence, crossings, IR drop and routing pass (run 16).
- Release 1.0 at b426c79: SIGNOFF PASS under `--release` (run 16).
- Hand-off views with a stand-alone SDC per mode and their read-back checks (`make views`, `make test-views`),
  on release 1.0's layout (run 16); the integration notes' tables are from run 16.

What is open:

Nothing in this list fails a check of sign-off; each is a weakness we know of:

- Output buffers and the segment's second clock buffer are built by the ECO stage only; placement and the
  clock-tree stage should take them over at the next full run.
- clk_trn keeps 4.2 ps under the insertion cap, not the planned 20 ps; the register-file branches come
  out late.
- Figures that rest on the SRAMs' typical-only Liberty are estimates (timing at the macros, power, IR drop).
- The block's static drop takes 2.84% of the 3% limit (runs 15 and 16), which leaves the top level's grid
  0.16%.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys
with read_slang, OpenROAD, KLayout with its Python module, Verilator, Icarus Verilog and Python 3 with numpy and
pytest, and bc for the bench. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`. The layout
pictures and the GDS need a Python with the klayout module, given as `PYTHON_EXE`. The flow runs at THREADS=8,
detailed routing and the ECO at ROUTE_THREADS=12, and each stage (synth, scan, floorplan, pdn, global_place,
place, cts, grt_func, grt, route, eco, final) is a make target of its own.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, controller and four-state simulations, signoff's function checks with coverage and mutants, the flow through global placement with its checks, signoff's early constraint check and the floorplan check |
| `make flow` | synthesis, scan, floorplan, power grid, placement, clock trees, global and detailed routing, the ECO, fill and GDS |
| `make signoff` | the flow, `signoff run signoff/midge_dpd.toml --record`, then the project's own checks |
| `make eco` | the ECO on the routed database: repair in every mode as sign-off times it, global routing of the changed nets and a new detailed route of every signal net |
| `make views` | hand-off views: GDS, abstract LEF, netlist, SPEF, stand-alone SDC for each mode at SS and FF, Liberty for func and capture, each read back |
| `make test-views` | damages copies of the views and shows the read-back checks failing |
| `make integration-doc RUN="run N"` | writes the insertion and port-budget tables of the integration notes |
| `make clock-checks` | insertion delay, skew, SLVT share and outline on the final database |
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
