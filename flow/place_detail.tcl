source flow/platform.tcl
load_stage 4_stitch

# port buffers and electrical repair
# The scan enable reaches every flop, so it gets a tree like any wide net.
set_max_fanout 24 [current_design]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair before the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

# Rebuffering can hang a load back on an input pin beside the pin's own
# buffer (the second reset synchronizer's bypass gate on rst_core_n). Every
# other load of an input pin gets a buffer of its own, so that each pin meets
# buffers alone.
set clock_ports [concat {*}[lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} continue
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$loads ne {}} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $loads]
    puts "input [$bterm getName]: a buffer for [llength $loads] loads"
  }
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $results/placed_setup.rpt
report_checks -path_delay max -group_path_count 400 -format end > $results/placed_ends.rpt
report_design_area

save_stage 5_placed
write_def $results/placed.def
