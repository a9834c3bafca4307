# Midge-DPD

Midge-DPD is a dual-chain neural-network digital predistorter for a massive-MIMO radio SoC. It corrects PA
nonlinearity with memory, I/Q imbalance, LO leakage and coupling for a pair of transmit chains, takes one sample
pair every six cycles of a 1228.8 MHz clock (204.8 MSPS per chain), and fits new coefficient sets on chip from
captures of its own output and of the observation receiver. It is implemented flat in ASAP7 from one top module,
`midge_dpd`, with twelve SRAM macros, four clocks (clk_tx, clk_trn, clk_fab, clk_shift) and three modes (func,
shift, capture).

![Routed layout](doc/images/layout_final.png)

The picture is the routed block of run 13 (coefficient macros along the north edge, capture macros along the
south edge, M5 to M7 wiring and straps over both). Routed track use per 4 um tile is in
`doc/images/congestion.png` (highest 65%).

## Status

**The block is not signed off.** The latest `make signoff` ran on the routed block of run 13 at commit ece9033:
RTL 5d2f4dd, the synthesis of 1fed219 and the clock structure of f231edc, every stage under make at 8 threads
(routing 12) in one build folder, without an ECO (runs/09-clock-structure.rst). signoff printed SIGNOFF FAIL with
23 checks passed, gatesim and rtl failing only on their stale pending rows (both checks passed and the rows are
removed), and slack, clocks and electrical open. The project's own checks all passed, the clock check included.
The run did not start from an empty build folder, and the ECO stage (flow/eco.tcl, in the Makefile from 8b778cc)
has not yet run end to end, so the final stage still starts from the routed database and `make eco` runs
alone. The RTL is frozen: a later change needs a reason from a report, a review or a failing test, named in its
commit. CI (`.ci/run` on a clean clone with an empty HOME) passed at 52bc56e in 22 min 37 s on an
otherwise idle machine, with the function and layout checks side by side (27 min in sequence at 40ea1da). After
it, 79cb0d5 moved the per-corner Liberty reading into one proc (make ci-flow check-floorplan passed on a clean
clone of it, the rest of CI was not rerun); the other commits change only documents.

| Target | Limit | Measured (run 13) | Source |
|---|---|---|---|
| Throughput | at least 175.5 MSPS per chain | 204.8 MSPS | signoff bench |
| Latency s_axis to m_axis | at most 32 clk_tx cycles | 20 | signoff bench |
| Setup, func and capture, SS | met | -11.8 ps on 4 endpoints (u_trn_engine.state[0] to read_data) | signoff slack |
| Hold, func and capture, FF | met | -1.8 ps on 3 endpoints | signoff slack |
| Hold, shift, SS/TT/FF | met | -14.7 / -3.7 / -5.1 ps on 2 to 5 endpoints (test_si into the chains' first flops) | signoff slack |
| Slew and capacitance | Liberty and SDC limits | pass at every corner | signoff electrical |
| A buffer at every port | | 93 input ports unbuffered | signoff electrical |
| Clock-pin slew at TT | at most 60 ps | 112.5 ps at the pulse-count segment, 15 pins | signoff clocks |
| Insertion delay clk_tx | at most 350 ps | 331.9 ps (func and capture) | `make clock-checks` |
| Insertion delay clk_trn | at most 350 ps | 344.0 ps | `make clock-checks` |
| Skew clk_tx, register files included | at most 80 ps | 65.0 ps | `make clock-checks` |
| Skew clk_trn, register files included | at most 80 ps | 67.6 ps | `make clock-checks` |
| SLVT share of cells | at most 28% | 7.1% | `make clock-checks` |
| Outline | rectangle 1.6:1 at 54% starting utilization | core 1.600:1 (die 1.579:1), 54.8%, die 23,618.6 um2 | `make clock-checks` |
| Signal layers | M1 to M7 | M2 to M7, clocks M5 to M7; 0 router markers | signoff routing |
| DRC and LVS | no marker beyond a stock block's | pass, pass | signoff drc, lvs |
| Static IR drop per rail | at most 3% with 2 mW per SRAM | 2.83% (17.9 mV), an estimate | signoff ir |
| Power at the workload | | 122.5 mW at SS, an estimate (macros from their typical Liberty and 2 mW each) | signoff power |
| Equivalence, final netlist to synthesis | proved | pass | signoff equiv |
| Final netlist against the RTL | proved | pass, every register paired | signoff rtl |
| Clock-domain crossings | every crossing listed and structured | pass, func, shift and capture | signoff crossings |
| Testbench on RTL | every run passes | 11 of 11 | signoff bench |
| Testbench on netlists, 3 random starts and all ones | every run passes | pass | signoff gatesim |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | signoff mutants |
| Coverage | 90% of lines and branches | 99.1% of lines, 99.0% of branches | signoff coverage |
| Scan shift through every chain, after a capture | every bit | pass | `make scan-sim` |
| Clock controller simulation | exact pulses, no short pulse | pass, with the shift branches' delay at each mux | `make occ-sim` |
| Synthesized cells | about 52,000 | 57,743 cells and 12 macros, 54,202 logic cells, 10,483 registers; 59,739 placed | signoff size |

What is closed:

- Specification, interface, model and RTL of every unit at full size, frozen at 5d2f4dd.
- The testbench on RTL and on both netlists from every start; controller, four-state and scan shift
  simulations; mutants and coverage.
- Synthesis that keeps the RTL's registers, so that the final netlist pairs with the RTL (runs/08).
- Clock trees within the insertion and skew limits, register files included (runs/09; design review DR-13 to
  DR-17).
- The flow's post-route timing equals sign-off's in every mode and corner (runs/10).
- The whole flow to GDS with no router marker; DRC, LVS, equivalence, crossings, IR drop and routing pass.
- Hand-off views with a stand-alone SDC per mode and their read-back checks (`make views`, `make test-views`),
  so far run only on run 11's layout.

What is open (each in `signoff/pending`):

- Timing: 4 setup endpoints and 2 to 5 hold endpoints per mode, all within 15 ps. The ECO stage repairs exactly
  these classes before routing (func +6.5 ps setup and +5.0 ps hold in its session on run 13, six delay cells for
  shift and capture), but its detailed route over the existing wires ran to 1.35 million markers in the first
  pass and was stopped (runs/10), so no routed ECO exists yet.
- The pulse-count segment's clock slew on the clk_fab shift branch, and the 93 input ports that no stage buffers.
- clk_trn keeps 6 ps under the insertion cap, not the planned 20 ps.
- Release 1.0 and the integration figures wait for a signed-off run.
- Figures that rest on the SRAMs' typical-only Liberty are estimates (timing at the macros, power, IR drop).

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys
with read_slang, OpenROAD, KLayout with its Python module, Verilator, Icarus Verilog and Python 3 with numpy and
pytest. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, controller and four-state simulations, signoff's function checks with coverage and mutants, the flow through global placement with its checks, signoff's early constraint check and the floorplan check |
| `make flow` | synthesis, scan, floorplan, power grid, placement, clock trees, global and detailed routing, fill and GDS |
| `make signoff` | the flow, `signoff run signoff/midge_dpd.toml --record`, then the project's own checks |
| `make eco` | the ECO on the routed database: repair in every mode as sign-off times it, then routing of the changed nets |
| `make views` | hand-off views: GDS, abstract LEF, netlist, SPEF, stand-alone SDC and Liberty for each mode and corner, each read back |
| `make test-views` | damages copies of the views and shows the read-back checks failing |
| `make integration-doc RUN="run N"` | writes the insertion and port-budget tables of the integration notes |
| `make clock-checks` | insertion delay, skew, SLVT share and outline on the final database |
| `make scan-sim` | scan shift simulation of the final netlist through all 16 chains |
| `make bench` | all testbench runs in Verilator, outside signoff |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` holds every result and is not part of the repository.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, controller, four-state and scan simulations, macro and cell models |
| `model/` | bit-exact Python model and the case generator |
| `tests/` | model tests, generated cases, check cases |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | signoff configuration, the specification's limits and the open items |
| `doc/` | specification, interface, unit notes, clocking, floorplan, design review, verification, integration |
| `runs/` | run table, records and `signoff.csv` |
