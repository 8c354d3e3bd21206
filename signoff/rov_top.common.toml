include = ["signoff/rov_top.limits.toml", "signoff/rov_top.sources.toml"]

[[mode]]
name = "func"
sdc = ["constraints/rov_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rov_top/shift.sdc"]

# scan pins in the functional mode, half a core period, and the register-port chain on clk_reg
[[timing.port]]
name = "scan_*[27]"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# every pin in the shift mode, a fifth of the 10 ns tester period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drive and load of every port, from the specification
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The power run and the throughput figure share the bench's steady window,
# which the workload prints; the start-up and drain around it are left out.
[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"

[[macro]]
name = "rov_bank"
lef = "$bank/rov_bank.lef"
gds = "$bank/final.gds"
lib = { slow = "$bank/rov_bank_SS.lib", typical = "$bank/rov_bank_TT.lib", fast = "$bank/rov_bank_FF.lib" }

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { slow = "build/lib/fakeram7_128x64.lib", typical = "build/lib/fakeram7_128x64.lib", fast = "build/lib/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/lib/fakeregfile_128x64.lib", typical = "build/lib/fakeregfile_128x64.lib", fast = "build/lib/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# reserved fields of the interfaces, from the specification's field tables
[[allow]]
what = "constant_output"
names = ["gnt_data[5]", "gnt_data[6]", "gnt_data[7]", "gnt_data[8]", "gnt_data[9]", "gnt_data[10]", "gnt_data[11]", "gnt_data[17]", "gnt_data[18]", "gnt_data[19]", "gnt_data[20]", "gnt_data[21]", "gnt_data[22]", "gnt_data[23]", "gnt_data[29]", "gnt_data[30]", "gnt_data[31]", "gnt_data[32]", "gnt_data[33]", "gnt_data[34]", "gnt_data[35]", "gnt_data[41]", "gnt_data[42]", "gnt_data[43]", "gnt_data[44]", "gnt_data[45]", "gnt_data[46]", "gnt_data[47]", "gnt_data[53]", "gnt_data[54]", "gnt_data[55]", "gnt_data[56]", "gnt_data[57]", "gnt_data[58]", "gnt_data[59]", "gnt_data[65]", "gnt_data[66]", "gnt_data[67]", "gnt_data[68]", "gnt_data[69]", "gnt_data[70]", "gnt_data[71]"]
reason = "bits 11:5 of each engine's wave grant are reserved and driven zero"

[[allow]]
what = "unread_input"
names = ["qin_data[0]", "qin_data[1]", "qin_data[2]", "qin_data[3]", "qin_data[4]", "qin_data[48]", "qin_data[49]", "qin_data[50]", "qin_data[51]", "qin_data[52]", "qin_data[96]", "qin_data[97]", "qin_data[98]", "qin_data[99]", "qin_data[100]", "qin_data[144]", "qin_data[145]", "qin_data[146]", "qin_data[147]", "qin_data[148]", "qin_data[192]", "qin_data[193]", "qin_data[194]", "qin_data[195]", "qin_data[196]", "qin_data[240]", "qin_data[241]", "qin_data[242]", "qin_data[243]", "qin_data[244]"]
reason = "the quad's wave slot is carried by the entry request, so the unit does not read it on quad ingress"

[[allow]]
what = "unread_input"
names = ["ent_data[39]", "ent_data[79]", "ent_data[119]", "ent_data[159]", "ent_data[199]", "ent_data[239]", "rel_data[18]", "rel_data[19]", "rel_data[20]", "rel_data[21]", "rel_data[22]", "rel_data[23]", "rel_data[24]", "rel_data[25]", "rel_data[26]", "rel_data[27]", "rel_data[28]", "rel_data[29]", "rel_data[30]", "rel_data[31]", "rel_data[50]", "rel_data[51]", "rel_data[52]", "rel_data[53]", "rel_data[54]", "rel_data[55]", "rel_data[56]", "rel_data[57]", "rel_data[58]", "rel_data[59]", "rel_data[60]", "rel_data[61]", "rel_data[62]", "rel_data[63]", "rel_data[82]", "rel_data[83]", "rel_data[84]", "rel_data[85]", "rel_data[86]", "rel_data[87]", "rel_data[88]", "rel_data[89]", "rel_data[90]", "rel_data[91]", "rel_data[92]", "rel_data[93]", "rel_data[94]", "rel_data[95]", "rel_data[114]", "rel_data[115]", "rel_data[116]", "rel_data[117]", "rel_data[118]", "rel_data[119]", "rel_data[120]", "rel_data[121]", "rel_data[122]", "rel_data[123]", "rel_data[124]", "rel_data[125]", "rel_data[126]", "rel_data[127]", "rel_data[146]", "rel_data[147]", "rel_data[148]", "rel_data[149]", "rel_data[150]", "rel_data[151]", "rel_data[152]", "rel_data[153]", "rel_data[154]", "rel_data[155]", "rel_data[156]", "rel_data[157]", "rel_data[158]", "rel_data[159]", "rel_data[178]", "rel_data[179]", "rel_data[180]", "rel_data[181]", "rel_data[182]", "rel_data[183]", "rel_data[184]", "rel_data[185]", "rel_data[186]", "rel_data[187]", "rel_data[188]", "rel_data[189]", "rel_data[190]", "rel_data[191]"]
reason = "reserved bits of the entry request (39) and of the release (31:18), which the unit ignores"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.access_request"]
reason = "the register port's request enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.access_write", "u_cfg_port.access_address", "u_cfg_port.access_wdata"]
reason = "held by the handshake while the request is up, and taken in the core only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.access_acknowledge"]
reason = "the core's acknowledge returns to the register port through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata"]
reason = "written with the acknowledge and held while it is up; the register port takes it only after the synchronized acknowledge, and only while the core reset on the register clock has been released at that edge and the two before it, so a word that a core reset has cleared is never taken"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a synchronizer on the clock of each domain that reads it; the core reset also has one on the register clock, for the register port's view of the core"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "with scan_mode high each reset pin bypasses its synchronizer and is driven by the tester as a data input"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's four chains are put in by the layout flow, after the floorplan and the first global placement"

