# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test pins
# scan is off in functional mode; the shift mode times the chains
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# quad ingress
set_input_delay {*}$core_outside -max 610 [get_ports {qin_valid qin_data}]
set_input_delay {*}$core_outside -min 0 [get_ports {qin_valid qin_data}]
set_output_delay {*}$core_outside -max 610 [get_ports {qin_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {qin_ready}]

# ticket return
set_output_delay {*}$core_outside -max 500 [get_ports {tkt_valid tkt_data}]
set_output_delay {*}$core_outside -min 0 [get_ports {tkt_valid tkt_data}]
set_input_delay {*}$core_outside -max 500 [get_ports {tkt_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {tkt_ready}]

# entry request
set_input_delay {*}$core_outside -max 555 [get_ports {ent_valid ent_data}]
set_input_delay {*}$core_outside -min 0 [get_ports {ent_valid ent_data}]
set_output_delay {*}$core_outside -max 555 [get_ports {ent_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {ent_ready}]

# release
set_input_delay {*}$core_outside -max 555 [get_ports {rel_valid rel_data}]
set_input_delay {*}$core_outside -min 0 [get_ports {rel_valid rel_data}]
set_output_delay {*}$core_outside -max 555 [get_ports {rel_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {rel_ready}]

# wave grant
set_output_delay {*}$core_outside -max 445 [get_ports {gnt_valid gnt_data}]
set_output_delay {*}$core_outside -min 0 [get_ports {gnt_valid gnt_data}]
set_input_delay {*}$core_outside -max 445 [get_ports {gnt_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {gnt_ready}]

# register port
set_input_delay {*}$reg_outside -max 2000 [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_input_delay {*}$reg_outside -min 0 [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_output_delay {*}$reg_outside -max 2000 [get_ports {cfg_ack cfg_rdata}]
set_output_delay {*}$reg_outside -min 0 [get_ports {cfg_ack cfg_rdata}]

# scan ports
# The chains carry nothing in this mode, but the pins keep half a core period each way so that
# their wires to the banks stay timed. Bits 26:0 belong to clk_core, bit 27 to clk_reg.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 27} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core_outside -max 555 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 555 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_outside -max 2000 [get_ports {scan_in[27]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[27]}]
set_output_delay {*}$reg_outside -max 2000 [get_ports {scan_out[27]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[27]}]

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
# The request and the acknowledge pass two-flop synchronizers, and the address, write data and
# read data are held by the handshake until the synchronized qualifier has been taken. A core reset
# clears the acknowledge and the read data together, and the register port takes neither until the
# core reset on its own clock has been released for the synchronizer's two edges. Each path
# is bounded to one core period so that the held word settles before the qualifier can use it,
# and hold is not checked across the unrelated clocks.
set_max_delay 1111 -ignore_clock_latency -from $reg_launch -to [get_clocks clk_core]
set_false_path -hold -from $reg_launch -to [get_clocks clk_core]
set_max_delay 1111 -ignore_clock_latency -from $core_launch -to [get_clocks clk_reg]
set_false_path -hold -from $core_launch -to [get_clocks clk_reg]

# resets
# Each reset is asserted asynchronously and released through a synchronizer on each clock that it
# reaches, the core reset on both. Each pin is bounded to one period of its own domain, and hold
# does not apply to an asynchronous pin.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]
