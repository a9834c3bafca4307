{
  "top": "midge_dpd",
  "files": ["build/eco_clip/src/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_tx", "period_ns": 0.8138, "target_ns": 0.8138},
    {"port": "clk_trn", "period_ns": 1.0172, "target_ns": 1.0172},
    {"port": "clk_fab", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "clk_shift", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_tx_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_trn_n", "active": "low", "sync": false},
    {"port": "rst_fab_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "midge_dpd_tb",
    "files": ["build/eco_clip/src/tb/dpd_reference_pkg.sv", "build/eco_clip/src/tb/midge_dpd_tb.sv"],
    "inc": [],
    "data": ["build/eco_clip/src/tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=set_switch", "+test=capture_train", "+test=ahb", "+test=conflicts",
                 "+test=reset_tx", "+test=reset_trn", "+test=reset_fab", "+test=phase", "+test=fullscale",
                 "+test=test_mode", "+test=clip"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco_clip/src/model/dpd.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_msps", "claimed": 204.8},
  "lineage": {"kind": "own", "documents": [
    "Low Complexity Joint Impairment Mitigation of I/Q Modulator and PA Using Neural Networks",
    "Recursive learning-based joint digital predistorter for power amplifier and I/Q modulator impairments"]}
}
