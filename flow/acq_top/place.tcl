set script_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $results/reports

source $script_dir/setup.tcl
read_db $results/floorplan.odb
load_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc hold_cells {name pattern box {type INCLUSIVE}} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "$name region: $members cells"
}

# the register file is held to the east side of the west strip, centred between the channels
# of u_group3 and u_group0, so that its configuration bus reaches every channel within about
# 1.4 mm. left free, the placer drew parts of it into the east strip, and their wires back to
# the read multiplexer filled the channels.
set block [ord::get_db_block]
set core [$block getCoreArea]
set east [expr {[[[$block findInst u_group0] getBBox] xMin] - [ord::microns_to_dbu $::env(PARTITION_HALO)]}]
set middle [expr {([[[$block findInst u_group0] getBBox] yMax] + [[[$block findInst u_group3] getBBox] yMax]) / 2}]
lassign [lmap size $::env(REGISTER_FILE_BOX) {ord::microns_to_dbu $size}] width height
hold_cells register_file $::env(REGISTER_FILE_CELLS) [list [expr {$east - $width}] [expr {$middle - $height / 2}] $east [expr {$middle + $height / 2}]]

# every SRAM read port is captured by a flop without logic between, and that flop is held to
# a band of rows just beyond the macro's pin edge, whichever way the macro is turned. the band
# is cut into pieces along the edge, each holding the flops of the pins beside it, because an
# SRAM output drives no more than about 300 um of wire. timing-driven placement had drawn
# capture flops 300 um away, towards the filter's multipliers, which left 0.9 ns of wire on the
# read path.
set halo [ord::microns_to_dbu $::env(MACRO_PLACE_HALO)]
set depth [ord::microns_to_dbu $::env(READ_REGISTER_DEPTH)]
set reach [ord::microns_to_dbu $::env(READ_BAND_OVERLAP)]
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  set box [$macro getBBox]
  set side [pin_edge $macro]
  set along_x [expr {$side in {north south}}]
  set edge_start [expr {$along_x ? [$box xMin] : [$box yMin]}]
  set edge_length [expr {$along_x ? [$box dx] : [$box dy]}]
  set pieces $::env(READ_BAND_PIECES)
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set low [expr {max($edge_start, $edge_start + $piece * $edge_length / $pieces - $reach)}]
    set high [expr {min($edge_start + $edge_length, $edge_start + ($piece + 1) * $edge_length / $pieces + $reach)}]
    switch $side {
      north {set band [list $low [expr {[$box yMax] + $halo}] $high [expr {[$box yMax] + $halo + $depth}]]}
      south {set band [list $low [expr {[$box yMin] - $halo - $depth}] $high [expr {[$box yMin] - $halo}]]}
      east {set band [list [expr {[$box xMax] + $halo}] $low [expr {[$box xMax] + $halo + $depth}] $high]}
      west {set band [list [expr {[$box xMin] - $halo - $depth}] $low [expr {[$box xMin] - $halo}] $high]}
    }
    set name "read_[$macro getName]_$piece"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$band
    odb::dbGroup_create $region $name
  }
  set captured 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set position [expr {$along_x ? ([$pin xMin] + [$pin xMax]) / 2 : ([$pin yMin] + [$pin yMax]) / 2}]
    set piece [expr {min($pieces - 1, ($position - $edge_start) * $pieces / $edge_length)}]
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        [$block findGroup "read_[$macro getName]_$piece"] addInst [$load getInst]
        incr captured
      }
    }
  }
  puts "[$macro getName]: $captured read flops beyond its $side pin edge, in $pieces pieces"
}

# the strips hold their own units during the first global placement: each cell is fenced to
# the strip of its nearest unit, so that only the wires between the units cross the column.
# the fences go once the cells stand in their strips, so that repair can place its buffers
# wherever the rows have room.
set column [[$block findInst u_group0] getBBox]
set partition_halo [ord::microns_to_dbu $::env(PARTITION_HALO)]
set strip_boxes [dict create \
  west [list [$core xMin] [$core yMin] [expr {[$column xMin] - $partition_halo}] [$core yMax]] \
  east [list [expr {[$column xMax] + $partition_halo}] [$core yMin] [$core xMax] [$core yMax]]]
foreach side {west east} {
  set region [odb::dbRegion_create $block ${side}_strip]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $strip_boxes $side]
  odb::dbGroup_create $region ${side}_strip
}
set members [dict create west 0 east 0]
foreach {inst side} [strip_labels $::env(EAST_STRIP_CELLS) $::env(WEST_STRIP_CELLS) $::env(IO_EAST_STRIP_PINS) $::env(STRIP_FANOUT_LIMIT)] {
  if {[$inst getGroup] eq "NULL"} {
    [$block findGroup ${side}_strip] addInst $inst
    dict incr members $side
  }
}
# cells that reach no unit through small nets, such as tie cells on a reset, go west
set unlabelled {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
    [$block findGroup west_strip] addInst $inst
    lappend unlabelled [$inst getName]
  }
}
puts "strips: [dict get $members west] cells in the west, [dict get $members east] in the east, [llength $unlabelled] reached no unit ([lrange $unlabelled 0 5])"

# the north corridor is fenced for the repeaters of the wires between the strips, which are
# placed after the first global placement. other cells never stand in it, so that its tracks
# stay free for those wires and for the east strip's clock branch.
set corridor [odb::dbRegion_create $block corridor]
$corridor setRegionType INCLUSIVE
set column [[$block findInst u_group0] getBBox]
set partition_halo [ord::microns_to_dbu $::env(PARTITION_HALO)]
# the top two rows stay outside every fence, since the placer needs some free rows outside
# them, and nothing but repair buffers will stand there.
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
odb::dbBox_create $corridor [expr {[$column xMin] - $partition_halo}] [expr {[$column yMax] + [ord::microns_to_dbu $::env(PARTITION_CHANNEL)]}] \
  [expr {[$column xMax] + $partition_halo}] [expr {[$core yMax] - 2 * $row_height}]
odb::dbGroup_create $corridor corridor

foreach inst [$block getInsts] {
  set synthesized([$inst getName]) 1
}

# first global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# the buffers that timing-driven placement put in were placed with their drivers, and some carried
# a net's loads in both strips. they go, and repair buffers each strip's part of a net anew
# once the wires between the strips take the corridor.
set placement_buffers {}
foreach inst [$block getInsts] {
  if {![info exists synthesized([$inst getName])]} {
    lappend placement_buffers [$inst getName]
  }
}
if {[llength $placement_buffers] > 0} {
  remove_buffers {*}$placement_buffers
}
puts "removed [llength $placement_buffers] buffers of the first placement"

foreach side {west east} {
  set group [$block findGroup ${side}_strip]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy [$block findRegion ${side}_strip]
}

# core chain i runs through a band of the top's own core_clk flops in the west strip, then
# through chain i of u_group0 to u_group3, which the rtl already links in series, and ends in a
# band of the east strip's flops beside the scan outputs. so no chain crosses the column but
# through the partitions. bands are paired so that the chains differ by one flop at most. the
# converter and AHB flops each form a chain of their own.
set scan_masters [dict values $::env(SCAN_FLOP_MAP)]
set domains [scan_flops_by_clock $scan_masters]
set column_west [[[$block findInst u_group0] getBBox] xMin]
set west_flops {}
set east_flops {}
foreach flop [dict get $domains $::env(CLOCK_PORT)] {
  if {[[$flop getBBox] xMin] < $column_west} {
    lappend west_flops $flop
  } else {
    lappend east_flops $flop
  }
}
proc by_size {bands order} {
  return [lmap entry [lsort -integer -$order -index 0 [lmap band $bands {list [llength $band] $band}]] {lindex $entry 1}]
}

set west_bands [by_size [gate_order $west_flops $::env(SCAN_CORE_CHAINS)] increasing]
set east_bands [by_size [gate_order $east_flops $::env(SCAN_CORE_CHAINS)] decreasing]
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CORE_CHAINS)} {incr chain} {
  set first_partition [[$block findInst u_group0] findITerm "$::env(SCAN_IN)\[$chain\]"]
  set last_partition [[$block findInst u_group3] findITerm "$::env(SCAN_OUT)\[$chain\]"]
  $first_partition disconnect
  set start [[$block findBTerm "$::env(SCAN_IN)\[$chain\]"] getNet]
  lassign [link_scan_chain $start [lindex $west_bands $chain] $::env(SYNC_FIRST_STAGE)] end first
  $first_partition connect $end
  set partition_end [$last_partition getNet]
  if {$partition_end eq "NULL"} {
    set partition_end [odb::dbNet_create $block "scan_partition_out$chain"]
    $last_partition connect $partition_end
  }
  lassign [link_scan_chain $partition_end [lindex $east_bands $chain] $::env(SYNC_FIRST_STAGE)] end east_first last
  connect_scan_output [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"] $end
  lappend chains $chain [expr {[llength [lindex $west_bands $chain]] + [llength [lindex $east_bands $chain]]}] $first $last
}
foreach entry $::env(SCAN_DOMAIN_CHAINS) {
  lassign [split $entry :] clock chain
  set band [lindex [gate_order [dict get $domains $clock] 1] 0]
  set start [[$block findBTerm "$::env(SCAN_IN)\[$chain\]"] getNet]
  lassign [link_scan_chain $start $band $::env(SYNC_FIRST_STAGE)] end first last
  connect_scan_output [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"] $end
  lappend chains $chain [llength $band] $first $last
}
set unchained [dict keys [dict remove $domains $::env(CLOCK_PORT) {*}[lmap entry $::env(SCAN_DOMAIN_CHAINS) {lindex [split $entry :] 0}]]]
if {[llength $unchained] > 0} {
  error "scan flops on clocks without a chain: $unchained"
}
write_scan_report $reports/scan_chains.tsv $chains

corridor_repeaters $::env(CORRIDOR_REPEATER) $::env(CORRIDOR_SEGMENT) $::env(CORRIDOR_SKIP)
foreach inst [$block getInsts] {
  if {[string match corridor_* [$inst getName]] && [$inst getGroup] eq "NULL"} {
    [$block findGroup corridor] addInst $inst
  }
}
set_dont_touch [get_cells corridor_*]

# every constant pin gets a tie cell beside it, which repair may then share between pins close
# together, and those of the SRAMs join the rows of the read flops. placed freely, they carried
# about 170 nets of the SRAMs' BIST pins out of the SRAM corner.
repair_tie_fanout

# spare cells
source $lib_dir/spares.tcl
place_spare_cells

# repair and legalize
estimate_parasitics -placement
repair_design
set tied 0
foreach macro [$block getInsts] {
  set pieces {}
  foreach group [$block getGroups] {
    if {[string match "read_[$macro getName]_*" [$group getName]]} {
      set box [lindex [[$group getRegion] getBoundaries] 0]
      lappend pieces $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $pieces] == 0} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set nearest ""
    set best 0
    foreach {group x y} $pieces {
      set distance [expr {abs($x - ([$pin xMin] + [$pin xMax]) / 2) + abs($y - ([$pin yMin] + [$pin yMax]) / 2)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $group
        set best $distance
      }
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in [list $::env(TIE_HIGH) $::env(TIE_LOW)]} {
        $nearest addInst [$driver getInst]
        incr tied
      }
    }
  }
}
puts "$tied tie cells held beside their SRAMs"
detailed_placement
puts "[fix_corridor corridor_*] corridor repeaters fixed"
improve_placement
estimate_parasitics -placement
file delete $reports/place_unit_end.tsv
write_unit_worst_end $reports/place_unit_end.tsv place_before_repair $::env(WATCH_UNIT)
repair_timing -setup
detailed_placement
global_connect

# checks
check_placement -verbose -report_file_name $reports/check_placement.rpt
check_macros
check_supplies {VDD VSS}
check_constraints $reports/check_setup.rpt
check_spare_distance

# timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/place_hold.rpt
report_design_area

write_metrics $reports/place_metrics.tsv
write_worst_paths $reports/place_worst_paths.tsv 30
write_worst_paths $reports/place_worst_register_paths.tsv 30 -from [all_registers] -to [all_registers]
write_unit_worst_end $reports/place_unit_end.tsv place_after_repair $::env(WATCH_UNIT)

write_db $results/place.odb
write_def $results/placed.def
write_verilog $results/placed.v
