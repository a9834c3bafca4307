# Midge-DPD

Midge-DPD is a dual-chain neural-network digital predistorter for a massive-MIMO radio SoC. It corrects PA
nonlinearity with memory, I/Q imbalance, LO leakage and coupling for a pair of transmit chains, takes one sample
pair every six cycles of a 1228.8 MHz clock (204.8 MSPS per chain), and fits new coefficient sets on chip from
captures of its own output and of the observation receiver. It is implemented flat in ASAP7 from one top module,
`midge_dpd`, with twelve SRAM macros, four clocks (clk_tx, clk_trn, clk_fab, clk_shift) and three modes (func,
shift, capture).

![Routed layout of release 1.3](doc/images/layout_release_1.3.png)

The picture is release 1.3's routed block (run 32): coefficient macros along the north edge, capture macros
along the south edge, and the 30 spare-cell islands marked in red (drawn by `scripts/spare_image.py` from the
final DEF).

## Status

**Release 1.3 is commit a318d0d and is signed off.** One `make signoff` in a fresh clone beside the working
checkout, with an empty build folder and the lock compared, printed SIGNOFF PASS (28 passed) with every
own check passing (scan-sim through all 16 chains, clock-checks, mode-select-delay, occ-sim, fourstate-sim,
sync-readback-sim, and the failure tests of the scan, clock and mode-select checks), and `signoff run
signoff/midge_dpd.toml --release` on its database printed SIGNOFF PASS, 29 passed, record 19 of 19 (run 32,
runs/18-release-1.3.rst; runs/signoff.csv is its record). Nothing is listed in `signoff/pending`. Every CI step
passed on a fresh clone of a318d0d, run by `make ci` at 3 threads beside run 32.

Release 1.3 is a respin of all layers: release 1.2's clip flags folded into the sources, 30 islands of spare
cells for fixes in metal (doc/floorplan.rst), the scan enable qualified by test_mode so that test_se has no
effect in func, the register file's read-back ending with its sync state, and a closure ECO that routes only
the nets it changed and repairs hold to 5 ps on the routed parasitics. Earlier releases, their commits and
figures are in doc/release_notes.rst. In releases 1.0 to 1.2 test_se acts as a scan enable in func and must be
held low there.

Release 1.2's ECO files stay in `eco/clip_flags/` and `signoff/midge_dpd_clip.toml`, outside the build and
CI; they run at 898ae88, whose `make signoff` rebuilds release 1.1 and the ECO.

## Targets

Run 32 at a318d0d, at SS (0.63 V, 100 C, 5% OCV) unless named.

| Target | Limit | Run 32 | Source |
|---|---|---|---|
| Throughput per chain | at least 175.5 MSPS | 204.8 MSPS | signoff bench |
| Latency s_axis to m_axis | at most 32 clk_tx cycles | 20 | signoff bench |
| Setup, func and capture | met | +18.7 ps (clk_tx output m_axis_tdata[0]; clk_trn +24.5 ps in the flow's final report) | signoff slack |
| Setup, shift | met | +2.41 ns | signoff slack |
| Hold, every mode, FF | met | +5.28 ps | signoff slack |
| Hold, shift, SS / TT | met | +21.7 / +14.1 ps | signoff slack |
| Insertion clk_tx / clk_trn, func and capture | at most 350 ps | 309.6 / 337.9 ps | `make clock-checks` |
| Skew clk_tx / clk_trn, register files included | at most 80 ps | 57.5 / 54.1 ps | `make clock-checks` |
| Clock-pin slew at TT | at most 60 ps | 51.4 ps | signoff clocks |
| SLVT share of cells | at most 28% | 3.5% | `make clock-checks` |
| Outline | 1.6:1 at 54% starting utilization | core 1.600:1 (die 1.579:1), 23,618.6 um2; 54.96% with the spares | `make clock-checks`, floorplan check |
| Signal layers | M1 to M7 | M2 to M7, clocks M5 to M7; 0 router markers | signoff routing |
| Static drop per rail, 2 mW per SRAM | 3%; the block's share 1.5% | VDD 0.99% (6.26 mV), VSS 1.22% (7.72 mV) | signoff ir |
| DRC and LVS | no marker beyond a stock block's | pass, pass | signoff drc, lvs |
| Controller simulation | exact pulses, no short pulse | pass | `make occ-sim` |
| Scan shift through every chain | every bit | 16 chains, 10,462 flops, 146,096 bits | `make scan-sim` |
| Equivalence, RTL pairing, crossings | proved, listed | pass in func, shift and capture | signoff equiv, rtl, crossings |
| Testbench on RTL and both netlists | every run | 12 of 12 on RTL; gatesim pass | signoff bench, gatesim |
| Mutants, all / control | 85% of 30 / 70% of 20 | 28 of 30 / 17 of 20 | signoff mutants |
| Coverage, lines / branches | 90% | 99.47 / 99.39% | signoff coverage |
| Power at the workload, SS | | 122.39 mW, an estimate | signoff power |
| Synthesized cells | about 52,000 | 57,738 and 12 macros; 61,082 placed | signoff size |

Power, the macros' timing and the static drop rest on the register files' typical-only Liberty and are
estimates.

## Closed and open

Closed: every target above; specification, interface and RTL at full size; the testbench on RTL and on both
netlists from every start; the hand-off views (`make views`, read back by `make test-views`) and the
integration tables of doc/integration.rst from run 32's database.

Open:

- Mutants 25 and 27 survive: both act only in scan shift, and no test was added for them
  (doc/verification.rst). Control mutants 93, 95 and 106 survive as before.
- The farthest row site lies 25.1 um from a spare, against the plan's "about 20" (doc/floorplan.rst).
- A SET_SELECT written in the first cycle after the sync state is not tested.
- A clear that wins the collision with a clamped beat passes every bench run, since the documented window
  admits both outcomes.
- The leakage recovery judges func timing only; shift setup and the mode-select delay stay well inside their
  limits.
- The ECO route's retry after DRT-1231 was seen to work in run 30 only.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys
with read_slang, OpenROAD, KLayout with its Python module (given as `PYTHON_EXE` for the pictures and the
GDS), Verilator, Icarus Verilog, Python 3 with numpy and pytest, and bc. The ASAP7 platform is read in place
from `$FLOW_HOME/platforms/asap7`. The flow runs at THREADS=8, detailed routing and the ECO at
ROUTE_THREADS=12. Each stage reruns when the content of its inputs changes.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, controller, four-state and read-back simulations, signoff's function checks, the flow through global placement with its constraint, floorplan and early checks |
| `make flow` | synthesis, scan, floorplan, power grid, spares, placement, clock trees, routing, the closure ECO, leakage recovery, fill and GDS |
| `make signoff` | the flow, then `signoff run signoff/midge_dpd.toml --record` and the project's own checks |
| `make eco` | the closure ECO on the routed database: repair in every mode as sign-off times it, a route of the changed nets over the others' wires, hold repair to 5 ps on the routed parasitics and a route of its nets; a route that stops on a pin without an access point (DRT-1231) starts again with that pin's net cleared, at most three times. `ECO_ROUTE=full` routes every signal net again from the placed database instead |
| `make views`, `make test-views` | hand-off views (GDS, LEF, netlist, SPEF, SDC per mode and corner, Liberty), and their read-back checks on damaged copies |
| `make integration-doc RUN="run N"` | the insertion, port-budget and spare tables of doc/integration.rst |
| `make clock-checks`, `make mode-select-delay`, `make scan-sim` | insertion, skew, SLVT share and outline; mode-pin delay to the clock muxes; scan shift through every chain |
| `make bench`, `make cases` | testbench runs in Verilator outside signoff; `tests/cases/` from the model |

`build/` holds every result and is not part of the repository.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, controller, four-state and scan simulations, macro and cell models |
| `model/`, `tests/` | bit-exact Python model and case generator; model tests, generated cases, check cases |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | signoff configuration, the specification's limits and the open items |
| `eco/` | release 1.2's ECO, run at 898ae88 |
| `doc/` | specification, interface, unit notes, clocking, floorplan, design review, verification, integration, release notes |
| `runs/` | run table, records and `signoff.csv` |
