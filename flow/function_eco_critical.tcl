set corners {SS FF}
source flow/platform.tcl

# The cells on the start's paths within a margin of one mode's worst setup slack, timed as the
# ECO stage's reports time that mode. The functional ECO adds no load to these.
set mode $::env(MODE)
set eco $results/function_eco
set margin [expr {[info exists ::env(CRITICAL_MARGIN)] ? $::env(CRITICAL_MARGIN) : 20}]
file mkdir $eco
read_db $::env(ECO_START)
source $kit/setRC.tcl
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
}
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $eco/critical_$mode.spef
foreach corner $corners { read_spef -corner $corner $eco/critical_$mode.spef }

set worst [sta::worst_slack -max]
set report $eco/critical_$mode.rpt
report_checks -path_delay max -slack_max [expr {$worst + $margin}] -group_path_count 100000 -endpoint_path_count 1 \
  -format full -digits 1 > $report

set cells [dict create]
set source [open $report]
while {[gets $source line] >= 0} {
  if {[regexp {[v^] (\S+)/[^/ ]+ \(} $line -> name]} { dict set cells $name 1 }
}
close $source
set out [open $eco/critical_$mode.txt w]
foreach name [lsort [dict keys $cells]] { puts $out $name }
close $out
puts [format "%s: worst setup slack %.1f ps, %d cells on paths within %s ps of it" $mode $worst [dict size $cells] $margin]
