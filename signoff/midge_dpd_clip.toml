include = "signoff/midge_dpd.limits.toml"
name = "midge_dpd_clip"
design = "eco/clip_flags/design.json"
patience = 4

[files]
synth = "build/eco_clip/synth.v"
odb = "build/eco_clip/final/midge_dpd.odb"
gds = "build/eco_clip/final/midge_dpd.gds"

# FROZEN
# Release 1.1's final database as make rebuilds it. Under except: the eight
# new flops, which are new sinks of the clk_fab and clk_tx trees (clock_tree),
# and the 63 gates that the patch left without loads and removed (placement).
# build/eco_clip/patch/patch.json lists both.
[frozen]
start = "build/flow/final/midge_dpd.odb"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_ahb_regs.u_level_sync.stage1[3]_reg", "u_ahb_regs.u_level_sync.stage1[4]_reg",
          "u_ahb_regs.u_level_sync.stage2[3]_reg", "u_ahb_regs.u_level_sync.stage2[4]_reg",
          "u_datapath.u_output.clipped[0]_reg", "u_datapath.u_output.clipped[1]_reg", "u_tx_ctrl.clip_flag[0]_reg",
          "u_tx_ctrl.clip_flag[1]_reg", "_054780_", "_054781_", "_054784_", "_054825_", "_054831_", "_054832_",
          "_054833_", "_054843_", "_054849_", "_054850_", "_054851_", "_054852_", "_054853_", "_054854_", "_054998_",
          "_055000_", "_055003_", "_055004_", "_055007_", "_055008_", "_055009_", "_055011_", "_055012_", "_055014_",
          "_055015_", "_055110_", "_055111_", "_055112_", "_055113_", "_055116_", "_055117_", "_055119_", "_055122_",
          "_055123_", "_055125_", "_055126_", "_055341_", "_055342_", "_055343_", "_055344_", "_055345_", "_055346_",
          "_055445_", "_055446_", "_055448_", "_055459_", "_055481_", "_055483_", "_055499_", "_055500_", "_055501_",
          "_055510_", "_055511_", "_055514_", "_055515_", "_055516_", "_055536_", "_055537_", "_055538_", "_055540_",
          "_101714_", "_101715_", "_101716_"]
reason = "release 1.2 adds the clip flags as an ECO on release 1.1's routed block: the new flops hang on leaves of their domains' trees, and the gates that the new cones replace are removed"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[sim]
models = ["tb/cells/*.sv"]

# SCAN
[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after synthesis"

# CROSSINGS
# Listed first, because the tail of the clk_fab chain is a command data flop that the qualified entry below would
# otherwise take. The tails move whenever the chains are stitched again, so they are not named one by one.
[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["test_so"]
modes = ["func", "capture"]
reason = "The chain tails drive the scan outputs, which the tester samples only in shift, when every chain runs on clk_shift."

[[crossing]]
scheme = "reset"
from = ["rst_tx_n", "rst_trn_n", "rst_fab_n"]
reason = "Asynchronous domain resets. Each reaches only the first flop of a two-flop synchronizer on its domain clock."

[[crossing]]
scheme = "synchroniser"
from = ["test_tx_trigger", "test_trn_trigger"]
reason = "Asynchronous controller triggers, each into a two-flop synchronizer on its PLL clock."

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_*_src.req_reg", "u_*_dst.ack_reg", "u_*_dst.busy_reg",
        "u_tx_ctrl.up_reg", "u_tx_ctrl.drop_flag_reg", "u_tx_ctrl.clip_flag*", "u_trn_engine.up_reg"]
reason = "Request, acknowledge and busy levels of the three command channels, and the up and drop levels. Each is a register output into a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_*_src.req_data*"]
reason = "Command data is loaded with req and held until the command is answered or cancelled. The destination takes it only while its synchronized req is high."

[[crossing]]
scheme = "qualified"
from = ["u_txset_dst.ack_data*", "u_trn_engine.cmd_reply*"]
reason = "Replies are held while ack is high and until the next command. clk_fab loads them only when its synchronized ack is high."

[[crossing]]
scheme = "static"
from = ["u_occ_config.segment*"]
to = ["u_occ_tx.remaining*", "u_occ_trn.remaining*"]
reason = "The pulse counts change only in shift, while the pulse logic is held idle, and hold through capture and func."

[[crossing]]
scheme = "static"
from = ["s_axis_*", "obs_*", "ahb_*"]
modes = ["shift"]
reason = "The tester holds the functional inputs during shift, and every scan flop then takes its scan input."

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: htrans[1] alone tells an active transfer (NONSEQ, SEQ) from IDLE and BUSY; the slave treats NONSEQ and SEQ alike"

# ECO GOALS
# No cell of release 1.1 moves. The change list has 409 nets: 346 that the
# ECO adds or rewires and routes (344 from the netlist patch, 4 from the
# repair before the route, 2 in both) and the 63 that it removes. The
# router may move neighbours for at most half as many nets as it routes
# (run 26: 119 for 347; run 27: 117 for 363), so at most 409 + 173.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 582
