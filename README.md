# Midge-DPD

Midge-DPD is a dual-chain neural-network digital predistorter for a massive-MIMO radio SoC. It corrects PA
nonlinearity with memory, I/Q imbalance, LO leakage and coupling for a pair of transmit chains, takes one sample
pair every six cycles of a 1228.8 MHz clock (204.8 MSPS per chain), and fits new coefficient sets on chip from
captures of its own output and of the observation receiver. It is implemented flat in ASAP7 from one top module,
`midge_dpd`, with twelve SRAM macros, four clocks (clk_tx, clk_trn, clk_fab, clk_shift) and three modes (func,
shift, capture).

![Placed layout](doc/images/layout_place.png)

The picture is the detailed placement of run 9 (coefficient macros along the north edge, capture macros along
the south edge, power straps over both). Routing is not done yet.

## Status

The RTL, the reference model, the testbench and the flow through detailed placement are complete. Clock trees,
routing, GDS and a full sign-off run are the next work, so **the block is not signed off**. Figures below name
the run that gave them. Placement figures come from run 9 (`runs/03-placement-timing-met.rst`, RTL at 276e904,
which is also the RTL of this commit, and flow scripts at f77d115). Function figures come from
`signoff run --only lock,design,bench,coverage,mutants` in the CI run at d24f2fe. That CI run (`.ci/run` on a clean clone
with an empty HOME) passed every step in 28 minutes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | at least 175.5 MSPS per chain | 204.8 MSPS | bench workload run, CI at d24f2fe |
| Latency s_axis to m_axis | at most 32 clk_tx cycles | 20 | bench workload run, CI at d24f2fe |
| Setup at placement, SS, 5% OCV, clk_tx | within about 5% of 813.8 ps (-41 ps) | +6.2 ps | run 9, ideal clocks |
| Setup at placement, SS, 5% OCV, clk_trn | within about 5% of 1017.2 ps (-51 ps) | +27.7 ps | run 9, ideal clocks |
| Setup and hold in func, shift and capture at SS and FF | met | open: timed only at placement; capture setup +7.2 ps (clk_tx), hold -0.65 ps in shift and capture before hold repair | run 9 |
| Insertion delay clk_tx, clk_trn | at most 350 ps | open: no clock tree yet | |
| Skew within each domain | at most 80 ps | open: no clock tree yet | |
| SLVT share of cells | at most 28% | 6.4% (before the clock trees) | run 9 |
| Outline | rectangle 1.6:1 at 54% starting utilization | 1.596:1, 54.0% | run 9, check_floorplan |
| Signal layers | M1 to M7 | flow set to M2 to M7, not yet routed | check_floorplan |
| Static IR drop per rail | at most 3% with 2 mW per SRAM | 1.11% estimate at placement | run 9, `make ir` |
| Clock controller simulation | exact pulses, no short pulse | pass | `make occ-sim` |
| Synthesized cells | about 52,000 (the limits file plans 104,000) | 57,172 cells and 12 macros (10,184 flops), 53,513 without buffers and ties | run 9 synthesis |
| Testbench | every run passes | 10 of 10 | signoff bench, CI at d24f2fe |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 15 of 20 (75%) | signoff mutants, CI at d24f2fe |
| Coverage | 90% of lines and branches | 98.1% of lines, 97.5% of branches | signoff coverage, CI at d24f2fe |

What is closed:

- Specification, interface, model and RTL of every unit at full size (COLUMNS = 40, `runs/01-first-synthesis.rst`).
- The testbench, bit-exact against the model, with every design-review finding covered by a run or a listed
  later check (`doc/design_review.rst`).
- Controller and four-state simulations.
- Flow through detailed placement, with 16 scan chains stitched, timing met at placement in func.

What is open:

- Clock trees, hold repair, routing, GDS and the full `signoff run`, with insertion delay, skew and SLVT
  scripts, and the scan shift simulation.
- Three mutants in test-mode logic survive, because the signoff bench runs in functional mode only. The
  controller and four-state simulations cover that logic instead.
- Figures that rest on the SRAMs' typical-only Liberty are estimates.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module and Python 3 with numpy and
pytest. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, controller and four-state simulations, signoff's function checks with coverage and mutants, the flow through global placement with its checks, signoff's early constraint check and the floorplan check |
| `make flow` | synthesis, scan replacement, floorplan, power grid, global placement with scan stitching, detailed placement |
| `make bench` | all testbench runs in Verilator, outside signoff |
| `make cases` | regenerates `tests/cases/` from the model |
| `make ir` | IR drop estimate on the placed database |

`build/` holds every result and is not part of the repository.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, controller and four-state simulations, macro and cell models |
| `model/` | bit-exact Python model and the case generator |
| `tests/` | model tests, generated cases, check cases |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | signoff configuration and the specification's limits |
| `doc/` | specification, interface, unit notes, design review, verification, integration |
| `runs/` | run table and records |
