# a saved database with the top's timing setup, as load_stage gives it
proc open_stage {path} {
  read_db $path
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  free_test_mode
  source $::kit/setRC.tcl
  set_routing_layers -signal M2-$::top_signal_layer -clock M2-M6
  bar_cells
}

proc resume {name} {
  open_stage $::eco/$name.odb
  set ::block [ord::get_db_block]
  set ::start_cells [read_cell_state $::eco/start_cells.txt]
  read_start_nets $::eco/start_wires.txt
}

# database names escape the brackets of bus bits
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc build_index {block} {
  set index [dict create]
  foreach inst [$block getInsts] { dict set index [string map {\\ ""} [$inst getName]] $inst }
  return $index
}

proc read_lines {path} {
  set source [open $path]
  set names [split [string trim [read $source]] \n]
  close $source
  return $names
}

proc write_cell_state {block path} {
  set out [open $path w]
  foreach inst [$block getInsts] {
    puts $out [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  close $out
}

proc read_cell_state {path} {
  set state [dict create]
  set source [open $path]
  while {[gets $source line] >= 0} {
    dict set state [lindex $line 0] [lrange $line 1 end]
  }
  close $source
  return $state
}

# a wire's fingerprint: entries, length and extent
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return none }
  set box [$wire getBBox]
  return [list [$wire length] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc write_wire_state {block path} {
  set out [open $path w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $out [list [$net getName] [wire_print $net]]
  }
  close $out
}

# the terminals of a net, sorted
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] { lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend terms "PIN/[$bterm getName]" }
  lsort $terms
}

proc write_connections {block path} {
  set out [open $path w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $out [list [$net getName] [net_terms $net]]
  }
  close $out
}

# Nets whose terminals differ from the start's: new ones, those that only gained terminals and
# keep their wires, and those that lost some, whose wires must go.
proc changed_nets {block path} {
  set start [dict create]
  foreach line [read_lines $path] { dict set start [lindex $line 0] [lindex $line 1] }
  set changed [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set terms [net_terms $net]
    if {![dict exists $start $name]} {
      dict set changed $name new
      continue
    }
    set before [dict get $start $name]
    if {$terms eq $before} continue
    set lost 0
    foreach term $before {
      if {[lsearch -sorted -exact $terms $term] < 0} { set lost 1; break }
    }
    dict set changed $name [expr {$lost ? "changed" : "added"}]
  }
  return $changed
}

# every instance that the start database did not hold
proc new_cells {block path} {
  if {![info exists ::start_cells]} { set ::start_cells [read_cell_state $path] }
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} { lappend cells $inst }
  }
  return $cells
}

# The new cells move; every other instance is LOCKED meanwhile and gets its own status back.
proc legalize {block movable} {
  set moving [dict create]
  foreach inst $movable { dict set moving [$inst getId] 1 }
  set statuses {}
  foreach inst [$block getInsts] {
    if {[dict exists $moving [$inst getId]]} continue
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach {inst status} $statuses { $inst setPlacementStatus $status }
  check_placement -verbose
}

# dont_touch on every start instance and every start net, but the nets at the data and scan
# inputs of the new flops; returns what it marked
proc hold_still {block} {
  set open [dict create]
  foreach inst [new_cells $block $::eco/start_cells.txt] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    foreach pin {D SI} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { dict set open [$net getName] 1 }
    }
  }
  set kept {}
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $::start_nets [$net getName]] || [dict exists $open [$net getName]]} continue
    $net setDoNotTouch 1
    lappend kept $net
  }
  return $kept
}

proc read_start_nets {path} {
  set ::start_nets [dict create]
  foreach line [read_lines $path] { dict set ::start_nets [lindex $line 0] 1 }
}

proc is_register {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

# the combinational cells behind the given nets, up to registers, macros, ports and the clock tree
proc old_cone {nets} {
  set cone [dict create]
  set queue $nets
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $cone [$inst getId]] || [is_register [$inst getMaster]]} continue
      dict set cone [$inst getId] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
      }
    }
  }
  return $cone
}

proc drives_anything {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { return 1 }
    }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_center {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "port [$bterm getName] has no shape"
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set middle [expr {$count / 2}]
  if {$count % 2} { return [lindex $values $middle] }
  expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}
}

# A new register stands among the start registers of its own name, or of its module where it has
# none: the median of their places.
proc sibling_place {block flop} {
  set name [string map {\\ ""} [$flop getName]]
  regsub {\$_[A-Z0-9_]+_$} $name "" base
  regsub {\[[0-9]+\]$} $base "" base
  set module [string range $base 0 [string last . $base]]
  set own {}
  set kin {}
  foreach inst [$block getInsts] {
    if {![dict exists $::start_cells [$inst getName]] || ![is_register [$inst getMaster]]} continue
    set other [string map {\\ ""} [$inst getName]]
    if {[string first $module $other] != 0} continue
    lappend kin [center $inst]
    if {[string first "$base\[" $other] == 0 || [string first "$base\$" $other] == 0} { lappend own [center $inst] }
  }
  set points [expr {[llength $own] > 0 ? $own : $kin}]
  if {[llength $points] == 0} { error "no register of module $module for [$flop getName]" }
  list [median [lmap point $points { lindex $point 0 }]] [median [lmap point $points { lindex $point 1 }]]
}

# Each movable cell goes to the median of the terminals that it meets, over a few rounds, and is
# placed there; cells given in anchors stay at their given places. A cell that drives a register
# input goes beside that register, so that the register sees a short wire and a sharp edge.
proc plan_places {block movable anchors rounds} {
  set core [$block getCoreArea]
  set places [dict create]
  foreach inst $movable {
    dict set places [$inst getId] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  dict for {id point} $anchors { dict set places $id $point }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $movable {
      if {[dict exists $anchors [$inst getId]]} continue
      set xs {}
      set ys {}
      set register ""
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
        foreach other [$net getITerms] {
          if {[$other isInputSignal] && [is_register [[$other getInst] getMaster]]} { set register [$other getInst] }
        }
      }
      if {$register ne ""} {
        dict set places [$inst getId] [expr {[dict exists $places [$register getId]] ? [dict get $places [$register getId]] : [center $register]}]
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driving [$iterm isOutputSignal]
        foreach other [$net getITerms] {
          if {$other eq $iterm || [$other isOutputSignal] == $driving} continue
          set owner [$other getInst]
          set point [expr {[dict exists $places [$owner getId]] ? [dict get $places [$owner getId]] : [center $owner]}]
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
        foreach bterm [$net getBTerms] {
          set point [port_center $bterm]
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
      if {[llength $xs] > 0} { dict set places [$inst getId] [list [median $xs] [median $ys]] }
    }
  }
  foreach inst $movable {
    lassign [dict get $places [$inst getId]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
}

# the copy of a net behind its buffers whose nearest start pin is closest to a point
proc nearest_copy {net x y} {
  set best $net
  set best_distance inf
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0 && [dict size $seen] < 4000} {
    set queue [lassign $queue candidate]
    if {[dict exists $seen [$candidate getId]]} continue
    dict set seen [$candidate getId] 1
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $::start_cells [$inst getName]]} continue
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"} { lappend queue $next }
      }
    }
  }
  return $best
}

# A new load far from a released net would lengthen that net's wire and slow its released paths.
# A buffer beside the nearest released pin of the net drives such loads instead.
proc isolate_far_loads {block gates limit} {
  set far [dict create]
  foreach inst $gates {
    lassign [center $inst] x y
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![dict exists $::start_nets [$net getName]]} continue
      set nearest inf
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {![dict exists $::start_cells [$owner getName]]} continue
        lassign [center $owner] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set point [list $ox $oy]
        }
      }
      if {$nearest ne "inf" && $nearest > $limit} {
        dict lappend far [$net getName] [list "[$inst getName]/[[$iterm getMTerm] getName]" $point]
      }
    }
  }
  set buffers {}
  foreach {name loads} $far {
    lassign [lindex $loads 0 1] x y
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [lmap load $loads { lindex $load 0 }]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name function_eco_tap -net_name function_eco_tap]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend buffers $buffer
    puts "function ECO: $name keeps its wire, [llength $loads] new loads behind [$buffer getName]"
  }
  return $buffers
}

# the port at the root of a clock pin's net, through buffers and inverters only; "" behind a gate
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Of the leaf clock nets of ungated flops of the domain within reach, the nearest whose own flops
# keep at least the given hold slack, so that the added load costs nothing at the ECO stage's
# margin, and of which none lies on a path near a mode's worst slack, since the load slows their
# clock edge; failing that, the one that keeps the most hold.
proc quiet_leaf {block x y clock reach enough} {
  set sources [dict create]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $::start_cells [$inst getName]]} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance > $reach} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    if {![dict exists $sources [$net getId]]} { dict set sources [$net getId] [clock_source $net] }
    if {[dict get $sources [$net getId]] ne $clock} continue
    if {![dict exists $leaves [$net getName]] || $distance < [lindex [dict get $leaves [$net getName]] 1]} {
      dict set leaves [$net getName] [list $net $distance]
    }
  }
  set found {}
  foreach {name entry} $leaves {
    lassign $entry net distance
    set hold inf
    set quiet 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {[dict exists $::critical [string map {\\ ""} [$sink getName]]]} { set quiet 0 }
      foreach pin {D SI} {
        if {[$sink findITerm $pin] eq "NULL" || [[$sink findITerm $pin] getNet] eq "NULL"} continue
        set slack [get_property [get_pins "[$sink getName]/$pin"] slack_min]
        if {$slack ne "" && $slack < $hold} { set hold $slack }
      }
    }
    lappend found [list $net $hold $quiet $distance]
  }
  set best ""
  foreach entry [lsort -real -index 3 $found] {
    if {[lindex $entry 1] >= $enough && [lindex $entry 2]} {
      set best $entry
      break
    }
  }
  if {$best eq "" && [llength $found] > 0} { set best [lindex [lsort -real -decreasing -index 1 $found] 0] }
  if {$best eq ""} { error "no ungated flop on $clock within reach" }
  lassign $best net hold quiet distance
  puts [format "clock leaf %s at %.1f um, its flops keep %.1f ps of hold" [$net getName] [ord::dbu_to_microns $distance] $hold]
  return $net
}

# chains as the stitch stage wrote them: bit and flop, in shift order
proc read_chains {path} {
  set chains [dict create]
  set source [open $path]
  while {[gets $source line] >= 0} {
    if {[string trim $line] eq ""} continue
    dict lappend chains [lindex [split $line] 0] [join [lrange [split $line] 1 end]]
  }
  close $source
  return $chains
}

proc write_chains {chains path} {
  set out [open $path w]
  foreach bit [lsort -integer [dict keys $chains]] {
    foreach name [dict get $chains $bit] { puts $out "$bit $name" }
  }
  close $out
}

# The new flop goes between the neighbours A and B of a chain of its domain that it lengthens
# least: it takes B's scan input net and B takes its output.
proc insert_in_chain {block chains flop clock} {
  set bits [expr {$clock eq "clk_reg" ? {27} : {24 25 26}}]
  lassign [$flop getLocation] x y
  set best ""
  set best_cost inf
  foreach bit $bits {
    set names [dict get $chains $bit]
    set previous [$block findInst [lindex $names 0]]
    lassign [$previous getLocation] px py
    for {set i 1} {$i < [llength $names]} {incr i} {
      set next [$block findInst [lindex $names $i]]
      lassign [$next getLocation] nx ny
      set cost [expr {abs($px - $x) + abs($py - $y) + abs($nx - $x) + abs($ny - $y) - abs($nx - $px) - abs($ny - $py)}]
      if {$cost < $best_cost} {
        set best [list $bit $i]
        set best_cost $cost
      }
      lassign [list $nx $ny] px py
    }
  }
  lassign $best bit position
  set names [dict get $chains $bit]
  set next [$block findInst [lindex $names $position]]
  set input [$next findITerm SI]
  set link [$input getNet]
  [$flop findITerm SI] connect $link
  $input disconnect
  $input connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  puts "scan: [$flop getName] into chain $bit between [lindex $names [expr {$position - 1}]] and [lindex $names $position]"
  dict set chains $bit [linsert $names $position [$flop getName]]
  return $chains
}

# marks nets for the incremental global route of a session that did not make the edits
proc touch_nets {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
  }
}

proc unreachable_nets {block message} {
  set names {}
  foreach {match name} [regexp -all -inline {net ([^ ,;:]+)} $message] {
    if {[$block findNet $name] ne "NULL"} { lappend names $name }
  }
  return [lsort -unique $names]
}

# slack at the pins that the ECO gave new paths, at each corner
proc report_new_ends {block changed report} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^SDFH} [$master getName]]} continue
    foreach pin {D SI} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL" && [dict exists $changed [$net getName]]} { lappend pins "[$inst getName]/$pin" }
    }
  }
  set out [open $report w]
  foreach pin $pins {
    set object [get_pins $pin]
    puts $out [format "%-70s setup %8.1f hold %8.1f" $pin [get_property $object slack_max] [get_property $object slack_min]]
  }
  close $out
  report_checks -through [get_pins $pins] -path_delay min -group_path_count [llength $pins] -format end -digits 1 >> $report
  report_checks -through [get_pins $pins] -path_delay max -group_path_count [llength $pins] -format end -digits 1 >> $report
}

# A filler comes back under its own name and place unless a new cell took part of its sites.
proc restore_fillers {block path movable} {
  set rows [dict create]
  foreach inst $movable {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set source [open $path]
  while {[gets $source line] >= 0} {
    lassign $line name master x y orient status
    set width [[[ord::get_db] findMaster $master] getWidth]
    set taken 0
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        lassign $span left right
        if {$x < $right && $x + $width > $left} { set taken 1; break }
      }
    }
    if {$taken} continue
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setSourceType DIST
    incr restored
  }
  close $source
  return $restored
}

# every signal net with two or more terminals carries a wire
proc check_routed {block} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  if {[llength $unrouted] > 0} { error "unrouted nets: [join [lrange $unrouted 0 20]]" }
}

proc write_changes {block eco restored} {
  set start [read_cell_state $eco/start_cells.txt]
  set kinds [dict create]
  set source [open $eco/added.txt]
  while {[gets $source line] >= 0} { dict set kinds [lindex $line 1] [lindex $line 0] }
  close $source

  set lines {}
  set counts [dict create flop 0 logic 0 buffer 0 filler 0 removed_logic 0 removed_filler 0 resized 0 moved 0]
  set now [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    dict set now $name 1
    if {![dict exists $start $name]} {
      if {[string match FILLER* $master]} {
        set kind filler
      } elseif {[dict exists $kinds $name]} {
        set kind [dict get $kinds $name]
      } else {
        set kind buffer
      }
      dict incr counts $kind
      lappend lines [format "added    %-7s %s %s at (%.3f, %.3f) um" $kind $name $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      continue
    }
    lassign [dict get $start $name] old_master old_x old_y
    if {$old_master ne $master} {
      dict incr counts resized
      lappend lines "resized  $name $old_master -> $master"
    }
    if {$old_x != $x || $old_y != $y} {
      dict incr counts moved
      lappend lines [format "moved    %s by (%.3f, %.3f) um" $name [ord::dbu_to_microns [expr {$x - $old_x}]] [ord::dbu_to_microns [expr {$y - $old_y}]]]
    }
  }
  dict for {name state} $start {
    if {[dict exists $now $name]} continue
    set kind [expr {[string match FILLER* [lindex $state 0]] ? "removed_filler" : "removed_logic"}]
    dict incr counts $kind
    lappend lines "removed  [expr {$kind eq "removed_filler" ? "filler" : "logic "}] $name [lindex $state 0]"
  }

  # nets: those whose pins changed were routed again; the router may also have moved others
  set source [open $eco/rerouted_nets.txt]
  set rerouted [split [string trim [read $source]] \n]
  close $source
  set before [dict create]
  set source [open $eco/start_wires.txt]
  while {[gets $source line] >= 0} { dict set before [lindex $line 0] [lindex $line 1] }
  close $source
  set changed_wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [wire_print $net]} { lappend changed_wires $name }
  }
  set moved_wires {}
  foreach name $changed_wires {
    if {$name ni $rerouted} { lappend moved_wires $name }
  }
  set gone {}
  dict for {name wire} $before {
    if {[$block findNet $name] eq "NULL"} { lappend gone $name }
  }

  set out [open $eco/changes.txt w]
  puts $out [format "cells added: %d flops, %d logic, %d buffers, %d fillers" \
    [dict get $counts flop] [dict get $counts logic] [dict get $counts buffer] [dict get $counts filler]]
  puts $out [format "cells removed: %d logic, %d fillers (%d fillers back in place)" \
    [dict get $counts removed_logic] [dict get $counts removed_filler] $restored]
  puts $out [format "cells resized: %d, moved: %d" [dict get $counts resized] [dict get $counts moved]]
  puts $out [format "nets routed again: %d with changed pins, %d more whose wires the router moved; %d removed" \
    [llength $rerouted] [llength $moved_wires] [llength $gone]]
  puts $out "wall time, s: [join [lmap line [read_lines $eco/times.txt] { format "%s %.0f" {*}$line }] {, }]"
  puts $out ""
  foreach line $lines { puts $out $line }
  foreach name $rerouted { puts $out "rerouted $name" }
  foreach name $moved_wires { puts $out "moved    wire $name" }
  foreach name $gone { puts $out "removed  net $name" }
  close $out
  set source [open $eco/changes.txt]
  puts [join [lrange [split [read $source] \n] 0 4] \n]
  close $source
  if {[dict get $counts moved] > 0} { error "function ECO: start cells moved, see $eco/changes.txt" }
}
