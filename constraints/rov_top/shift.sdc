# clocks
# Both clocks come from the tester at the shift rate, in phase, so they are timed together here.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test pins
# shift mode: the chains are selected and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# scan chains
# Bits 26:0 carry the core chains of the banks and the top, bit 27 the register-port chain.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 27} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core_outside -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_outside -max 2000 [get_ports {scan_in[27]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[27]}]
set_output_delay {*}$reg_outside -max 2000 [get_ports {scan_out[27]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[27]}]

# resets
# With scan_mode high each reset pin drives its domain's registers directly, as a tester input.
set_input_delay {*}$core_outside -max 2000 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$reg_outside -max 2000 [get_ports rst_reg_n]
set_input_delay {*}$reg_outside -min 0 [get_ports rst_reg_n]

# functional ports
# The tester holds the functional inputs and ignores the outputs while shifting, so each interface
# gets a generous budget on its own clock.
set_input_delay {*}$core_outside -max 2000 [get_ports {qin_valid qin_data tkt_ready ent_valid ent_data rel_valid rel_data gnt_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {qin_valid qin_data tkt_ready ent_valid ent_data rel_valid rel_data gnt_ready}]
set_output_delay {*}$core_outside -max 2000 [get_ports {qin_ready tkt_valid tkt_data ent_ready rel_ready gnt_valid gnt_data}]
set_output_delay {*}$core_outside -min 0 [get_ports {qin_ready tkt_valid tkt_data ent_ready rel_ready gnt_valid gnt_data}]
set_input_delay {*}$reg_outside -max 2000 [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_input_delay {*}$reg_outside -min 0 [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_output_delay {*}$reg_outside -max 2000 [get_ports {cfg_ack cfg_rdata}]
set_output_delay {*}$reg_outside -min 0 [get_ports {cfg_ack cfg_rdata}]

# launching registers of the register port's crossings
# From the tree on, the crossings are named by these registers: the same paths as by their clocks,
# but the timer then keeps the exceptions' state off the paths of every other register. With the
# state on them, a port trace of the timing audit took 6% to 21% longer in func and 15% to 30% in
# shift (run A3). Synthesis has no register names yet, so before the tree they are named by their
# clocks.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set reg_launch [get_cells {u_cfg_port.access_request* u_cfg_port.access_write* u_cfg_port.access_address* u_cfg_port.access_wdata*}]
  set core_launch [get_cells {u_regs.access_acknowledge* u_regs.access_rdata*}]
} else {
  set reg_launch [get_clocks clk_reg]
  set core_launch [get_clocks clk_core]
}

# register port crossings
# The two-flop synchronizers between the domains are not scan cells, so their first stages still
# capture across the clocks in this mode. Their paths keep the functional bound and no hold check.
set_max_delay 1111 -ignore_clock_latency -from $reg_launch -to [get_clocks clk_core]
set_false_path -hold -from $reg_launch -to [get_clocks clk_core]
set_max_delay 1111 -ignore_clock_latency -from $core_launch -to [get_clocks clk_reg]
set_false_path -hold -from $core_launch -to [get_clocks clk_reg]
