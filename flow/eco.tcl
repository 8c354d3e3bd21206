set corners {SS FF}
source flow/platform.tcl

# ECO on the routed database. Routing repairs timing on global-routing
# parasitics only; this stage reads the extracted wires of 7_route in both
# modes at SS and FF (eco_report.tcl, one session each) and repairs what
# fails: sizing and buffers for setup, hold buffers for hold, then legalizes
# the changed cells alone and routes their nets again. Every change is listed
# in eco/changes.txt. When nothing fails it makes no change and says so.
set eco $results/eco
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]

# What the reports of 7_route found failing. Hold below the repair margin counts as failing too,
# because sign-off's own extraction can read hold a few ps lower than this stage's.
set setup_failing 0
set hold_failing 0
foreach mode {func shift} {
  foreach c $corners {
    set file $eco/7_route_${mode}_$c.txt
    if {![file exists $file]} { error "ECO: no report $file" }
    set f [open $file]
    set line [string trim [read $f]]
    close $f
    if {![regexp {setup_failing (\d+) hold_wns (\S+) .* hold_failing (\d+)} $line -> s hold_wns h]} { error "ECO: unreadable report $file: $line" }
    incr setup_failing $s
    incr hold_failing $h
    if {$h == 0 && $hold_wns < $hold_margin} { incr hold_failing }
  }
}

load_stage 7_route 1
set_routing_layers -signal M2-$top_signal_layer -clock M2-M6
foreach c $corners { read_spef -corner $c $eco/7_route.spef }
set block [ord::get_db_block]

set log [open $eco/changes.txt w]
if {$setup_failing == 0 && $hold_failing == 0} {
  puts $log "ECO on 7_route: nothing fails at SS or FF in either mode, and hold keeps $hold_margin ps; no change made"
  close $log
  puts "ECO: nothing fails; no change made"
  save_stage 8_eco
  file copy -force $eco/7_route.spef $eco/8_eco.spef
} else {
  source flow/eco_repair.tcl
}

