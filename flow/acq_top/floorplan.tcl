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

# the die follows from the partition: four copies in one column between the channelizer's
# west strip and the merger's east strip, each with a channel along its north edge for the
# configuration bus.
set db [ord::get_db]
set partition [$db findMaster $::env(BLOCK_NAME)]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set channel $::env(PARTITION_CHANNEL)
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
# a corridor along the north edge, above the column, carries the wires between the two strips
# that the channels have no room for.
set corridor $::env(NORTH_CORRIDOR)
set core_height [expr {ceil((4 * ($partition_height + $channel) + $corridor) / 3.78) * 3.78}]

# the east strip takes the width that keeps the die near square.
set east_strip [expr {max($::env(EAST_STRIP_MIN_WIDTH), ($core_height + 2 * $margin_y) / $::env(TARGET_ASPECT) - 2 * $margin_x - $::env(WEST_STRIP_WIDTH) - $partition_width)}]
set core_width [expr {ceil(($::env(WEST_STRIP_WIDTH) + $partition_width + $east_strip) / 0.48) * 0.48}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
puts [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]
if {$aspect > $::env(MAX_ASPECT)} {
  error "aspect [format %.3f $aspect] is over $::env(MAX_ASPECT)"
}
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $lib_dir/tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# partitions, u_group0 at the north end, unrotated
set block [ord::get_db_block]
set column_x [expr {$margin_x + $::env(WEST_STRIP_WIDTH)}]
for {set index 0} {$index < 4} {incr index} {
  set y [expr {$margin_y + (3 - $index) * ($partition_height + $channel)}]
  place_macro -macro_name u_group$index -location [list $column_x $y] -orientation R0 -exact
}

# the three SRAMs stand end to end along the west edge from the south corner, turned R90 so that
# their pin edge faces east, towards the filter that reads and writes them, with no macro between.
# u_coef stands in the middle, since every filter product takes a coefficient and a history
# sample. the north part of the west edge stays free for the converter pins.
set halo $::env(MACRO_PLACE_HALO)
set row_height 3.78
proc on_row {y} {
  return [expr {$::margin_y + ceil(($y - $::margin_y) / $::row_height - 1e-6) * $::row_height}]
}
set stack_north $margin_y
foreach name $::env(SRAM_STACK) {
  set inst [$block findInst u_chan.$name.u_macro]
  set y [on_row $stack_north]
  place_macro -macro_name [$inst getName] -location [list $margin_x $y] -orientation $::env(SRAM_ORIENTATION) -exact
  set box [$inst getBBox]
  set stack_north [expr {[ord::dbu_to_microns [$box yMax]] + 2 * $halo}]
  create_blockage -region [list $margin_x [expr {max($margin_y, [ord::dbu_to_microns [$box yMin]] - $halo)}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
}
set stack_north [expr {$stack_north - $halo}]

# rows stop just short of the partitions.
# the SRAMs keep their wider halo as placement blockages.
cut_rows -halo_width_x $::env(PARTITION_HALO) -halo_width_y $::env(PARTITION_HALO)
set macro_count [check_macros]
puts "placed $macro_count macros"

# the channels carry the configuration bus along each partition's north edge and are closed to
# every cell. repair buffers and parts of the read multiplexer had taken the tracks that the bus
# needs along the west end of each channel.
for {set index 0} {$index < 4} {incr index} {
  set bottom [expr {$margin_y + (4 - $index) * ($partition_height + $channel) - $channel}]
  create_blockage -region [list [expr {$column_x - $::env(PARTITION_HALO)}] $bottom \
    [expr {$column_x + $partition_width + $::env(PARTITION_HALO)}] [expr {$bottom + $channel}]]
}

# pins
# core_clk enters over the middle of the west strip, where its trunk runs down on Metal4.
# the pin is as wide as the trunk, so that the router reaches it without a narrow taper
place_pin -pin_name $::env(CLOCK_PORT) -layer $::env(CLOCK_PIN_LAYER) -pin_size $::env(CLOCK_PIN_SIZE) \
  -location [list $::env(CLOCK_PIN_OFFSET) $die_height] -force_to_die_boundary
# north and south pins stay over the west strip, since the partition column leaves no room
# to leave its edges. on the south edge they keep clear of the SRAMs' read band.
set strip_end [expr {$margin_x + $::env(WEST_STRIP_WIDTH) - $halo - 2}]
set_io_pin_constraint -region top:0-$strip_end -pin_names $::env(IO_NORTH_PINS)
set_io_pin_constraint -region left:[expr {$stack_north + 2}]-[expr {$die_height - $margin_y}] -pin_names $::env(IO_WEST_PINS)
set_io_pin_constraint -region right:* -pin_names $::env(IO_EAST_PINS)
# the core chains end in the partitions' east edges, so their outputs leave under the east strip
set south_east [lmap port [get_ports $::env(IO_SOUTH_EAST_PINS)] {get_name $port}]
set south_west {}
foreach port [get_ports $::env(IO_SOUTH_PINS)] {
  if {[get_name $port] ni $south_east} {
    lappend south_west [get_name $port]
  }
}
set east_strip_x [expr {$column_x + $partition_width + $halo + 2}]
set_io_pin_constraint -region bottom:[expr {$margin_x + $::env(SRAM_READ_BAND)}]-[expr {$column_x - $halo - 2}] -pin_names $south_west
set_io_pin_constraint -region bottom:$east_strip_x-[expr {$die_width - $margin_x}] -pin_names $south_east
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

# the other clock pins stay where the pin placer put them, and move up to the trunk layer that
# runs along their edge at the trunk's width. from a pin on Metal2 or Metal3 the router reached
# the wide trunk through narrow jogs on Metal5.
lassign $::env(CLOCK_PIN_SIZE) pin_width pin_length
foreach port $::env(CLOCK_PORTS) {
  if {$port eq $::env(CLOCK_PORT)} {
    continue
  }
  set box [[$block findBTerm $port] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] <= [[$block getDieArea] xMin] || [$box xMax] >= [[$block getDieArea] xMax]} {
    place_pin -pin_name $port -layer $::env(CLOCK_PIN_LAYER_ACROSS) -pin_size [list $pin_length $pin_width] -location [list $x $y] -force_to_die_boundary
  } else {
    place_pin -pin_name $port -layer $::env(CLOCK_PIN_LAYER) -pin_size [list $pin_width $pin_length] -location [list $x $y] -force_to_die_boundary
  }
}

# release 1.2 keeps every pin of release 1.0.1, whose placement above came from its own netlist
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
