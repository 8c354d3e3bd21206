source flow/platform.tcl

# Setup and hold of a routed stage in one mode at one corner, from the wires
# that the ECO stage extracted, with the mode's SDC as committed. One session
# a mode and corner.
set stage $::env(STAGE)
set mode $::env(MODE)
set eco $results/eco
read_db $results/$stage.odb
source $kit/setRC.tcl
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
set_propagated_clock [all_clocks]

# The timer passes no rising edge through an ICG whose SE is held at 1, which would leave the
# registers behind every clock gate untimed in shift. Hold the enable at the scan flops alone.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}
read_spef $eco/$stage.spef

set report $eco/${stage}_${mode}_$corner
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $report.hold.rpt

# one line that the summary reads: slacks and totals in ps, counts of failing endpoints
set line [format "stage %s mode %s corner %s setup_wns %.1f setup_tns %.1f setup_failing %d hold_wns %.1f hold_tns %.1f hold_failing %d" \
  $stage $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]
puts $line
set out [open $report.txt w]
puts $out $line
close $out
