include = ["signoff/rov_top.common.toml"]
design = "build/eco/rov_top.json"
name = "rov_top_eco"

# release 1.1: ERROR[18:17] by a functional ECO on release 1.0.1's routed top;
# the audit is the release's, so is its patience
patience = 16

[vars]
bank = "build/bank"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[frozen]
start = "build/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = ["_066232_", "_066233_", "_066236_", "_066237_", "u_cfg_port.access_wdata[17]$_DFFE_PP_", "u_cfg_port.access_wdata[18]$_DFFE_PP_", "u_cfg_port.wdata_pin[17]$_DFF_P_", "u_cfg_port.wdata_pin[18]$_DFF_P_", "u_regs.error_no_bank_entry$_SDFFE_PP0P_", "u_regs.error_no_bank_release$_SDFFE_PP0P_"]
reason = "the four gates are the read multiplexer's old cone of access_rdata[18:17], left driving nothing by the change and swept; the six registers are the ECO's new flops, which join the register-clock and core-clock trees at existing leaf nets"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "nets_rerouted"

# Sign-off's slack in each mode at SS and FF stays within 5 ps of release 1.0.1's, whose figures
# are those of its whole run R9 (equal to R5's), and is never negative.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.028185

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.260621

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.523361

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.828972

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.016442

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.004785

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.016442

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.004785

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "addresses are of 32-bit registers, and write data bits that no register holds are ignored"

[[fault]]
name = "error_unpatched"
patch = "tests/faults/eco_error_unpatched.patch"
fails = "bench"
