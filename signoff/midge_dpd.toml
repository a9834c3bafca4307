include = "signoff/midge_dpd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final/midge_dpd.odb"
gds = "build/flow/final/midge_dpd.gds"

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
from = ["test_tx_trigger", "test_trn_trigger", "test_se"]
reason = "Asynchronous controller triggers and the scan enable, each into a two-flop synchronizer on its PLL clock. test_se is free in func, where it reaches nothing else."

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_*_src.req_reg", "u_*_dst.ack_reg", "u_*_dst.busy_reg",
        "u_tx_ctrl.up_reg", "u_tx_ctrl.drop_flag_reg", "u_tx_ctrl.clip_flag*", "u_trn_engine.up_reg"]
reason = "Request, acknowledge and busy levels of the three command channels, and the up, drop and clip flag levels. Each is a register output into a two-flop synchronizer."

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
