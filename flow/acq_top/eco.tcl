set script_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $results/reports

source $script_dir/setup.tcl
source $lib_dir/decap.tcl
read_db $results/route.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# SRAM outputs that nothing reads are left open, since their nets carry no wire. the netlist
# writer still names each open bit of a bus pin, and flat timing counts those apart.
set block [ord::get_db_block]
set opened 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      $iterm disconnect
      odb::dbNet_destroy $net
      incr opened
    }
  }
}
puts "eco: $opened unread macro outputs left open"

# limits and timing on the extracted layout
extract_routed $results/eco_before.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_limits.rpt
write_metrics $reports/eco_before_metrics.tsv
file delete $reports/eco_unit_end.tsv
write_unit_worst_end $reports/eco_unit_end.tsv eco_before $::env(WATCH_UNIT)

# cells before the edits, to find the nets whose wires must go
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  }
  return $places
}

# wires of every net on a new, moved or resized cell are routed again, then fill and antennas
proc route_changed {before reports} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  # trunk nets that the router left with a narrow step away from a pin are routed again too
  set narrow [narrow_trunk_nets [level_trunk_nets] $::env(TRUNK_WIDTH)]
  foreach net $narrow {
    dict set touched [$net getName] 1
  }
  puts "eco: [llength $narrow] trunk nets with narrow wire away from their pins"
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  if {[check_antennas -report_file $reports/eco_antenna.rpt] > 0} {
    remove_fillers
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    check_antennas -report_file $reports/eco_antenna.rpt
  }
}

# hold repair sizes cells as well as adding them. in the clean run at e5df238 it turned a repair
# buffer that drove 809 um of wire to an SRAM data pin into a delay cell, whose slew then broke the
# 0.8 ns limit at sign-off (0.933 ns). the drivers of long routed wires keep their cell through hold
# repair, which then delays their loads with cells of its own.
proc keep_long_wire_drivers {min_length} {
  set kept {}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [odb::dbWire_getLength $wire] < $min_length * $dbu} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
      }
    }
  }
  puts "eco: [llength $kept] drivers of routed wires over $min_length um keep their cell through hold repair"
  return $kept
}

proc release_drivers {kept} {
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
}

set block [ord::get_db_block]
set before [cell_places]
# the decap cells are locked, so remove_fillers leaves them in place
set decap_cells [decap_count]
remove_fillers
global_route -start_incremental

if {[info exists ::env(PRE_GLOBAL_ROUTE_HOOK)]} {
  source $::env(PRE_GLOBAL_ROUTE_HOOK)
}

# slew and hold on extracted wires
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
set kept [keep_long_wire_drivers $::env(ECO_HOLD_KEEP_LENGTH)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
release_drivers $kept

# the diodes stay where the routing stage put them. placing them again rerouted 6,368 nets,
# and detailed routing in the channels then did not converge.
detailed_placement
global_connect

route_changed $before $reports

# second round
# the hold repair above works on estimates for the new clock buffers' nets, and the routed edits
# still missed hold by 0.15 ns at the fast corners, so hold is repaired once more on their wires
extract_routed $results/eco_round.spef
set before [cell_places]
remove_fillers
global_route -start_incremental
set kept [keep_long_wire_drivers $::env(ECO_HOLD_KEEP_LENGTH)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
release_drivers $kept
detailed_placement
global_connect
route_changed $before $reports

check_decap $decap_cells
check_supplies {VDD VSS}
check_placement -verbose -report_file_name $reports/eco_check_placement.rpt
write_db $results/eco.odb

# checks after the edits
extract_routed $results/eco_after.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_after_limits.rpt
write_metrics $reports/eco_metrics.tsv
write_unit_worst_end $reports/eco_unit_end.tsv eco_after $::env(WATCH_UNIT)
