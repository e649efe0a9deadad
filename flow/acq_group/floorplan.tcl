set script_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source $script_dir/setup.tcl
read_verilog $results/synth.v
link_design $::env(DESIGN_NAME)
load_constraints

# die, core and rows
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set core_right [expr {$margin_x + $::env(CORE_WIDTH)}]
set core_top [expr {$margin_y + $::env(CORE_HEIGHT)}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
  -core_area [list $margin_x $margin_y $core_right $core_top]
source $lib_dir/tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# sram macros
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro([lindex [split [$inst getName] .] 0]) $inst
  }
}
proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
proc on_site {x} {
  return [expr {round($x / 0.48) * 0.48}]
}
set halo $::env(MACRO_PLACE_HALO)

# the list sits in the middle of the north edge with its pins facing south, towards the lanes.
lassign [macro_size $macro(u_list)] width height
set x [on_site [expr {$margin_x + ($::env(CORE_WIDTH) - $width) / 2}]]
place_macro -macro_name [$macro(u_list) getName] -location [list $x [expr {$core_top - $height}]] -orientation R0 -exact

# the history macros are mirrored onto the south edge so that their pins face north. they sit
# towards the east, where the replay engine reads them, with the halos closing the gap between.
lassign [macro_size $macro(u_hist_hi)] width_hi height_hi
lassign [macro_size $macro(u_hist_lo)] width_lo height_lo
set x_hi [on_site [expr {$core_right - $::env(HISTORY_EAST_GAP) - $width_hi}]]
set x_lo [on_site [expr {$x_hi - 2 * $halo - $width_lo}]]
place_macro -macro_name [$macro(u_hist_hi) getName] -location [list $x_hi $margin_y] -orientation MX -exact
place_macro -macro_name [$macro(u_hist_lo) getName] -location [list $x_lo $margin_y] -orientation MX -exact
cut_rows -halo_width_x $halo -halo_width_y $halo
set macro_count [check_macros]
puts "placed $macro_count macros"

# pins
set die_height [expr {$core_top + $margin_y}]
place_pin -pin_name $::env(CLOCK_PORT) -layer $::env(CLOCK_PIN_LAYER) -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary
set_io_pin_constraint -region left:* -pin_names $::env(IO_WEST_PINS)
set_io_pin_constraint -region right:* -pin_names $::env(IO_EAST_PINS)

# the list SRAM closes the middle of the north edge, so the configuration pins sit west of
# it, on the side where the top's configuration bus arrives.
set list_west [ord::dbu_to_microns [[$macro(u_list) getBBox] xMin]]
set_io_pin_constraint -region top:0-[expr {$list_west - $halo - 2}] -pin_names $::env(IO_NORTH_PINS)
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

# release 1.2 keeps every pin of release 1.0.1, which chip integration holds in its abstract
source [file join [file dirname [info script]] .. lib pins.tcl]
place_pins_from_abstract $::env(PIN_ABSTRACT)

# scan flops are swapped in ahead of the power grid, whose global connections then give the
# new instances their supplies.
set replaced [replace_scan_flops $::env(SCAN_FLOP_MAP) $::env(SCAN_ENABLE)]
puts "replaced $replaced flops by scan flops"

source $script_dir/pdn.tcl
check_supplies {VDD VSS}

write_db $results/floorplan.odb
write_def $results/floorplan.def
