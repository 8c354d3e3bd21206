include = ["signoff/rov_top.common.toml"]
design = "designs/rov_top.json"

# The timing audit behind clocks, sdc, constrained and exceptions traces each of
# the top's 1,185 port bits on its own, before and after the exceptions. On
# the routed top that took 3.3 s a bit in A1 and about 7 s at SS in T5, where
# 602 bits took 70 minutes: some 4.6 hours in all, which a patience of 16
# (320 minutes) allows.
patience = 16

[vars]
bank = "build/bank"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "addresses are of 32-bit registers, and write data bits that no register holds are ignored"
