# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strips: rails, Metal5 and TopMetal1 straps as in the partition, and TopMetal2 over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch $::env(STRIP_STRAP_PITCH) -offset 13.60

# the Metal5 straps run inside rows, clear of the rails, and VDD and VSS alternate every half
# pitch. the clock branches reach the partitions' Metal5 clock pins from the west, so the
# straps take the row whose centre lies furthest from every pin, to keep each pin open.
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getBBox] dy]]
set strap_width $::env(CORE_STRAP_WIDTH)
set core_strap_pitch $::env(CORE_STRAP_PITCH)
set half_pitch [expr {$core_strap_pitch / 2.0}]
set clock_pins {}
foreach index {0 1 2 3} {
  set box [[[[ord::get_db_block] findInst u_group$index] findITerm $::env(CLOCK_PORT)] getBBox]
  lappend clock_pins [expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $core_bottom}]
}
set best_clearance -1
for {set row 0} {$row * $row_height < $half_pitch} {incr row} {
  set centre [expr {($row + 0.5) * $row_height}]
  set clearance $half_pitch
  foreach pin $clock_pins {
    set distance [expr {fmod(abs($pin - $centre), $half_pitch)}]
    set clearance [expr {min($clearance, $distance, $half_pitch - $distance)}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set first_center $centre
  }
}
puts [format "Metal5 straps centred %.2f um above the core edge, %.2f um from the nearest clock pin" $first_center $best_clearance]
set strap_offset [expr {fmod($first_center, $core_strap_pitch) - $strap_width / 2.0}]
set strap_spacing [expr {$half_pitch - $strap_width}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $core_strap_pitch -offset $strap_offset -spacing $strap_spacing
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# twelve TopMetal2 pairs repeat with each partition, so that no strap ends half on a partition's
# TopMetal1 pins, where pdngen can fit no via.
set strap_pitch [expr {($partition_height + $channel) / 12}]
add_pdn_stripe -grid core -layer TopMetal2 -width 5.00 -pitch $strap_pitch -offset 17.50
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# the partitions bring their own grid up to TopMetal1 pins, which the TopMetal2 straps take down.
define_pdn_grid -name partition -macro -cells [list $::env(BLOCK_NAME)] -voltage_domains CORE -halo $::env(PARTITION_HALO)
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# channelizer SRAMs. turned R90, their Metal4 supply bars run east-west, parallel to the Metal5
# straps, so the macro grid takes TopMetal1 straps upright over both supply bands instead: VDD
# over the array band along the west side and over the periphery band along the pin edge, VSS
# between them, each dropping a stacked via onto every bar that it crosses. TopMetal2 then
# takes the straps up to the top's grid.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -orient {R90} -voltage_domains CORE -halo $::env(SRAM_GRID_HALO)
add_pdn_stripe -grid sram -layer TopMetal1 -width $::env(SRAM_STRAP_WIDTH) -pitch $::env(SRAM_STRAP_PITCH) -offset $::env(SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

pdngen

# supply pins
# pdngen makes a pin of every TopMetal2 stripe, the pieces between the SRAMs and in the
# partition channels too. the chip's grid meets only the stripes that cross the whole die, from
# the west and east edges, so the pieces stay part of the grid and lose their pin shapes.
set block [ord::get_db_block]
set full_span [expr {[[$block getDieArea] dx] - 2 * [ord::microns_to_dbu $::env(CORE_MARGIN_X)] - [ord::microns_to_dbu 1]}]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] {
    set stripes {}
    foreach box [$bpin getBoxes] {
      if {[$box dx] >= $full_span} {
        lappend stripes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach stripe $stripes {
      odb::dbBox_create $pin {*}$stripe
    }
    $pin setPlacementStatus $status
    puts "$net: [llength $stripes] supply pin stripes"
  }
}
