# The repair of the ECO stage, sourced by eco.tcl when a report of 7_route
# failed: the session holds 7_route with its extracted wires at SS and FF.

# the cells as routed
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}
set before [cell_state $block]
set nets_of_removed [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict lappend nets_of_removed [$inst getName] [$net getName] }
  }
}

# Setup first, then hold; the hold buffers can take setup slack back, so
# setup is repaired once more after them. HOLD_REPAIR_OPTIONS keeps the hold
# repair to the ends under the margin, where the router pads the others too.
global_route -start_incremental
if {$setup_failing} { repair_timing -setup -setup_margin $setup_margin }
if {$hold_failing} {
  set hold_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  repair_timing -setup -setup_margin $setup_margin
}

# Only new and resized cells move: the rest are locked while they are legalized.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# nets whose pins changed or moved lose their wires and are routed again
set dirty [dict create]
set after [cell_state $block]
set added 0; set resized 0; set moved 0; set removed 0
dict for {name state} $after {
  lassign $state master x y
  if {![dict exists $before $name]} {
    puts $log "added   $name $master at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
    incr added
  } else {
    lassign [dict get $before $name] old_master old_x old_y
    if {$old_master ne $master} {
      puts $log "resized $name $old_master -> $master"
      incr resized
    } elseif {$old_x != $x || $old_y != $y} {
      puts $log "moved   $name $master by ([expr {($x - $old_x) / 1000.0}], [expr {($y - $old_y) / 1000.0}]) um"
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set dirty [$net getName] 1 }
  }
}
dict for {name state} $before {
  if {[dict exists $after $name]} continue
  puts $log "removed $name [lindex $state 0]"
  incr removed
  if {[dict exists $nets_of_removed $name]} {
    foreach net [dict get $nets_of_removed $name] { dict set dirty $net 1 }
  }
}
set rerouted 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -output_drc $eco/route_drc.rpt

set summary "ECO on 7_route: setup failing at $setup_failing endpoints and hold failing or under $hold_margin ps at $hold_failing before; $added cells added, $resized resized, $moved moved, $removed removed, $rerouted nets routed again"
puts $log $summary
close $log
puts $summary

save_stage 8_eco
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $eco/8_eco.spef
