# usage: sta -exit scripts/flat_timing.tcl, with FLAT_TOP and FLAT_BANK set to the
# sign-off out folders of rov_top and rov_bank, FLAT_MODE (func or shift) and
# FLAT_CORNER (SS or FF), and FLAT_SDC in place of the mode's SDC where given; exits 1
# on a negative slack, an untimed endpoint or a missing input. FLAT_SETUP_FLOOR_PS (at SS)
# and FLAT_HOLD_FLOOR_PS (at FF) raise the least slack that passes from zero.
foreach name {FLAT_TOP FLAT_BANK FLAT_MODE FLAT_CORNER PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set top $::env(FLAT_TOP)
set bank $::env(FLAT_BANK)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set kit $::env(PLATFORM_DIR)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/rov_top/$mode.sdc"}]

set inputs [list $top/layout/final.v $bank/layout/final.v $top/parasitics/$corner.spef $bank/parasitics/$corner.spef \
  $sdc build/lib/fakeram7_128x64.lib build/lib/fakeregfile_128x64.lib]
foreach file $inputs {
  if {![file exists $file]} {
    puts "FAIL: missing $file"
    exit 1
  }
}

# cells of the corner in every threshold, then the macros
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty build/lib/fakeram7_128x64.lib
read_liberty build/lib/fakeregfile_128x64.lib

# both netlists, the banks linked as their own gates
read_verilog $bank/layout/final.v
read_verilog $top/layout/final.v
link_design rov_top

read_spef $top/parasitics/$corner.spef
set banks [get_cells -filter "ref_name == rov_bank" *]
if {[llength $banks] != 6} {
  puts "FAIL: [llength $banks] instances of rov_bank, expected 6"
  exit 1
}
foreach instance $banks {
  read_spef -path [get_full_name $instance] $bank/parasitics/$corner.spef
}

set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The timer passes no rising edge through an ICG whose SE is held at 1, so the shift mode's
# case on scan_en would leave every register behind a clock gate untimed. The enable is held
# at the scan flops instead, and the gates pass the clock as they do on the tester.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# the macros have one view for every corner, so they take the derate of a typical view
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# the timer's own units are seconds
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "flat %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_tns

# every endpoint timed, except the clock gates' SE pins in shift, which the tester holds at 1
# and which therefore carry no transition
sta::with_output_to_variable unconstrained_report { check_setup -verbose -unconstrained_endpoints }
set listed {}
set stated 0
foreach line [split $unconstrained_report "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> stated]} { continue }
  if {[regexp {^  (\S+)$} $line -> pin]} {
    lappend listed $pin
    continue
  }
  if {[string trim $line] ne ""} { puts "timer: $line" }
}
if {[llength $listed] != $stated} {
  puts "FAIL: the timer states $stated unconstrained endpoints and lists [llength $listed]"
  exit 1
}
set unconstrained {}
foreach pin $listed {
  set cell [get_cells -quiet [file dirname $pin]]
  if {$mode eq "shift" && [file tail $pin] eq "SE" && $cell ne "" && [string match ICG* [get_property $cell ref_name]]} { continue }
  lappend unconstrained $pin
}
puts "unconstrained endpoints: [llength $unconstrained]"
foreach pin [lrange $unconstrained 0 19] {
  puts "  $pin"
}

set setup_floor [expr {[info exists ::env(FLAT_SETUP_FLOOR_PS)] ? $::env(FLAT_SETUP_FLOOR_PS) : 0}]
set hold_floor [expr {[info exists ::env(FLAT_HOLD_FLOOR_PS)] && $corner eq "FF" ? $::env(FLAT_HOLD_FLOOR_PS) : 0}]
if {$setup_floor != 0 || $hold_floor != 0} {
  puts [format "floors: setup %.1f ps at SS, hold %.1f ps" $setup_floor $hold_floor]
}

set failed 0
if {$corner eq "SS" && $setup < $setup_floor} { set failed 1 }
if {$hold < $hold_floor} { set failed 1 }
if {[llength $unconstrained] > 0} { set failed 1 }
if {$failed} {
  puts "FAIL: flat $mode $corner"
  exit 1
}
puts "PASS: flat $mode $corner"
exit 0
