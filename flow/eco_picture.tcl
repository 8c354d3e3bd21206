set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS)/final.def

# the ECO's cells and the nets that it routed again, over the placed cells without wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set block [ord::get_db_block]
foreach pattern {function_eco* *error_no_bank* {*wdata*\[17\]*} {*wdata*\[18\]*}} {
  select -type Inst -name $pattern -highlight 0
}
foreach name [split [string trim [read [open $::env(RESULTS)/function_eco/rerouted_nets.txt]]] \n] {
  select -type Net -name $name -highlight 1
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width 1600 $::env(PICTURE_PNG)
exit
