set corners {SS FF}
source flow/platform.tcl
source flow/function_eco_procs.tcl
set eco $results/function_eco
file mkdir $eco

# One step a session, named by FUNCTION_ECO_STEP: each reads the database that the step before
# saved in function_eco/. Timing in a session that also edited the netlist gave a false hold miss
# of -176 ps at a new flop in one of several runs, and a fresh session gave none.
set steps {netlist placed repaired routed filled}
set step $::env(FUNCTION_ECO_STEP)
if {$step ni $steps} { error "FUNCTION_ECO_STEP must be one of $steps" }
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
set started [clock milliseconds]

if {$step eq "netlist"} {
  open_stage $::env(ECO_START)
  set block [ord::get_db_block]

  # start state
  write_cell_state $block $eco/start_cells.txt
  set start_cells [read_cell_state $eco/start_cells.txt]
  write_wire_state $block $eco/start_wires.txt
  write_connections $block $eco/start_connections.txt
  file copy -force [file dirname $::env(ECO_START)]/scan_chains.txt $eco/start_scan_chains.txt

  # The released fillers leave while the ECO places and routes, and return where no new cell
  # took their sites, under their own names.
  set fillers [open $eco/fillers.txt w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $filler_masters} continue
    puts $fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
  close $fillers
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $eco/start.spef
  foreach corner $corners { read_spef -corner $corner $eco/start.spef }

  # Changed registers and their cones. The cones take no released gate output, and the new flops
  # no clock leaf, from the paths near either mode's worst slack: the register port's read
  # decode, for one, sets the shift mode's.
  set critical [dict create]
  foreach mode {func shift} {
    foreach name [read_lines $eco/critical_$mode.txt] { dict set critical $name 1 }
  }
  set out [open $eco/keep_out.txt w]
  puts $out [join [dict keys $critical] \n]
  close $out
  set cells [open $eco/instances.txt w]
  foreach inst [$block getInsts] { puts $cells "[$inst getName] [[$inst getMaster] getName]" }
  close $cells
  set lefs [list $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef {*}[split $::env(MACRO_LEFS)]]
  set command [list python3 flow/function_eco_cones.py --released $::env(NETLIST) --patched $::env(ECO_NETLIST) \
    --liberty "$kit/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib*" --instances $eco/instances.txt \
    --keep-out $eco/keep_out.txt --prefix function_eco --work $eco/cones --report $eco/changed_registers.txt --plan $eco/plan.tcl]
  foreach lef $lefs { lappend command --lef $lef }
  puts [exec {*}$command 2>@ stderr]
  source $eco/plan.tcl
  set index [build_index $block]

  # new registers, as scan twins
  set added {}
  set new_flops {}
  foreach register $registers {
    lassign $register name master clock
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} { error "no scan twin for $name ($master)" }
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour] [db_name $name]]
    set output [odb::dbNet_create $block function_eco_[$flop getId]]
    [$flop findITerm QN] connect $output
    dict set index [string map {\\ ""} [$flop getName]] $flop
    lappend new_flops [list $flop $clock]
    lappend added [list flop [$flop getName]]
  }

  # leaves: register outputs, ports and released gates that the cones keep
  set nets [dict create]
  foreach leaf $leaves {
    lassign $leaf key kind name pin
    if {$kind eq "port"} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "no port $name" }
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
      }
    } else {
      if {![dict exists $index $name]} { error "no instance $name in the database" }
      set iterm [[dict get $index $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block function_eco_[[$iterm getInst] getId]_$pin]
        $iterm connect $net
      }
    }
    dict set nets $key $net
  }

  # the new gates
  set new_gates {}
  foreach gate $gates {
    lassign $gate name master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "cannot make $name ($master)" }
    lappend new_gates $inst
    lappend added [list logic $name]
    foreach {pin key} $pins {
      if {![dict exists $nets $key]} { dict set nets $key [odb::dbNet_create $block function_eco_[llength [dict keys $nets]]] }
      [$inst findITerm $pin] connect [dict get $nets $key]
    }
  }

  # changed ends; the clock pins of new flops are joined to a leaf of the tree further on
  set old_inputs {}
  foreach end $ends {
    lassign $end name pin key
    if {$pin eq "CLK"} continue
    set iterm [[dict get $index $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend old_inputs $old
      $iterm disconnect
    }
    $iterm connect [dict get $nets $key]
  }

  # dead gates of the old cones, never clock-tree cells or anything outside the cones
  set cone [old_cone $old_inputs]
  set removed {}
  set swept 1
  while {$swept} {
    set swept 0
    foreach id [dict keys $cone] {
      set inst [dict get $cone $id]
      if {[drives_anything $inst]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
      }
      lappend removed [$inst getName]
      dict unset cone $id
      odb::dbInst_destroy $inst
      set swept 1
    }
  }
  puts "function ECO: [llength $new_flops] flops and [llength $new_gates] gates added, [llength $removed] dead gates removed"

  # Places from the connections. The new registers stand with their own kind, and each new gate
  # goes to the median of the pins that it meets, loads seen from a driver and the driver seen
  # from a load. The detect logic then lands by the port registers in the east, the error bits
  # by the register block in the west, and only the few nets between them run the spine.
  set movable [concat [lmap pair $new_flops { lindex $pair 0 }] $new_gates]
  set anchors [dict create]
  foreach pair $new_flops {
    set flop [lindex $pair 0]
    dict set anchors [$flop getId] [sibling_place $block $flop]
  }
  plan_places $block $movable $anchors 40

  # Loads that now hang on a buffered leaf take the copy of that net nearest to them.
  foreach inst $new_gates {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      lassign [$inst getLocation] x y
      set nearest [nearest_copy $net $x $y]
      if {$nearest ne $net} {
        $iterm disconnect
        $iterm connect $nearest
      }
    }
  }
  plan_places $block $movable $anchors 40
  read_start_nets $eco/start_wires.txt
  isolate_far_loads $block $new_gates [ord::microns_to_dbu 3]

  # Each new flop takes a leaf clock net of nearby ungated flops of its own domain, chosen on the
  # start's extracted wires, because the release's worst hold is close to the ECO stage's margin.
  # It then goes into a scan chain of that domain, between the two neighbours that it lengthens
  # least.
  set chains [read_chains $eco/start_scan_chains.txt]
  foreach pair $new_flops {
    lassign $pair flop clock
    lassign [$flop getLocation] x y
    set clock_net [quiet_leaf $block $x $y $clock [ord::microns_to_dbu 30] [expr {$hold_margin + 5}]]
    [$flop findITerm CLK] connect $clock_net
    set chains [insert_in_chain $block $chains $flop $clock]
  }
  write_chains $chains $results/scan_chains.txt

  set out [open $eco/added.txt w]
  foreach item $added { puts $out $item }
  close $out
  write_db $eco/1_netlist.odb
}

# legal places for the new cells, every start cell locked
if {$step eq "placed"} {
  resume 1_netlist
  legalize $block [new_cells $block $eco/start_cells.txt]
  write_db $eco/2_placed.odb
}

# New nets alone are repaired: every start instance and start net is dont_touch meanwhile, but
# for the scan links and port nets that the new flops joined, which may need hold buffers.
if {$step eq "repaired"} {
  resume 2_placed
  set kept [hold_still $block]

  # The detect paths cross the spine, and a chain of the smallest buffers brings them near the
  # core's worst slack, so those are kept out of the long nets.
  set_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
  estimate_parasitics -placement
  repair_design -max_wire_length 150
  unset_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
  legalize $block [new_cells $block $eco/start_cells.txt]

  # The new scan links and register-port paths are short and need hold buffers, as the released
  # ones did. The margin is the ECO stage's, with a few ps for the wires still to come.
  estimate_parasitics -placement
  set hold_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
  repair_timing -hold -hold_margin [expr {$hold_margin + 5}] {*}$hold_options
  legalize $block [new_cells $block $eco/start_cells.txt]
  foreach object $kept { $object setDoNotTouch 0 }
  estimate_parasitics -placement
  report_new_ends $block [changed_nets $block $eco/start_connections.txt] $eco/placed_ends.rpt
  write_db $eco/3_repaired.odb
}

# Only nets whose terminals changed are routed again. A net that lost terminals loses its wire;
# one that only gained some, a clock leaf among them, keeps it and gets the new branches. The
# edits were made in earlier sessions, so each changed net is disconnected and connected again
# at one pin to join the incremental global route. The router can still stop on a pin that it
# can't reach (DRT-1231) on a net that was not touched; that net then loses its wire too and
# the route runs again.
if {$step eq "routed"} {
  resume 3_repaired
  set changed [changed_nets $block $eco/start_connections.txt]
  set_global_routing_layer_adjustment M2-$top_signal_layer 0.3
  global_route -start_incremental
  touch_nets $block [dict keys $changed]
  set rerouted [dict keys $changed]
  dict for {name how} $changed {
    if {$how ne "changed"} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  set routed 0
  for {set attempt 0} {$attempt < 3 && !$routed} {incr attempt} {
    if {![catch {detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -output_drc $eco/route_drc.rpt} message]} {
      set routed 1
      break
    }
    if {![regexp {DRT-1231} $message]} { error $message }
    set stuck [unreachable_nets $block $message]
    if {[llength $stuck] == 0} { error $message }
    puts "function ECO: DRT-1231 on [join $stuck], routed again"
    global_route -start_incremental
    touch_nets $block $stuck
    foreach name $stuck {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      lappend rerouted $name
    }
    global_route -end_incremental
  }
  if {!$routed} { error "function ECO: detailed_route still stops on unreachable pins" }
  if {[file size $eco/route_drc.rpt] > 0} { error "function ECO: router DRC violations, see $eco/route_drc.rpt" }
  set out [open $eco/rerouted_nets.txt w]
  foreach name [lsort -unique $rerouted] { puts $out $name }
  close $out
  write_db $eco/4_routed.odb
}

# fillers back, new ones in what is left of the freed sites
if {$step eq "filled"} {
  resume 4_routed
  set restored [restore_fillers $block $eco/fillers.txt [new_cells $block $eco/start_cells.txt]]
  filler_placement -prefix function_eco_filler_ $filler_masters
  global_connect
  check_placement -verbose
  check_routed $block
}

# wall time of each step
set times [dict create]
if {$step ne "netlist"} {
  foreach line [read_lines $eco/times.txt] { dict set times {*}$line }
}
dict set times $step [expr {([clock milliseconds] - $started) / 1000.0}]
set out [open $eco/times.txt w]
dict for {name seconds} $times { puts $out [list $name $seconds] }
close $out

# the record: every cell added, removed, resized and moved, and every net routed again
if {$step eq "filled"} {
  write_changes $block $eco $restored
  save_stage 7_route
}
