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

# limits on the extracted layout
extract_routed $results/eco_before.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_limits.rpt

# cells and diode nets before the edits, to find the nets whose wires must go
set block [ord::get_db_block]
set touched {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getMaster] [$inst getLocation]]
  if {[string match edge_diode_* [$inst getName]]} {
    dict set touched [[[$inst findITerm A] getNet] getName] 1
  }
}
# clock tree buffers whose loads see a slew near the clock limit on the extracted wires take the
# next size up. the tree builder sized branch buffers on estimated wires, and one sg13g2_buf_1
# left 0.409 ns at the inputs of its seven leaf buffers at the slow corner.
set clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set size [lsearch -exact $clock_sizes $master]
  if {![string match clkbuf_* [$inst getName]] || $size < 0 || $size == [llength $clock_sizes] - 1} {
    continue
  }
  set worst 0.0
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {[$load isInputSignal]} {
      set pin [get_pins [string map {[ \\[ ] \\]} "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst > $::env(CLOCK_SLEW_TARGET)} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$size + 1}]]]
    incr resized
  }
}
puts "eco: $resized clock buffers sized up"

# the decap cells are locked, so remove_fillers leaves them in place
set decap_cells [decap_count]
remove_fillers
global_route -start_incremental

# port buffers
# every switching port gets a buffer, and the edge diodes go back onto the port nets
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
puts "placed [place_edge_diodes $::env(ANTENNA_CELL)] edge diodes"

# constant nets
# repair spreads the tie cells' nets through buffers and inverters, whose slew the flow's timer
# does not report on a constant and sign-off does (0.85 ns through a sg13g2_buf_1 at seven
# reset pins). every buffer and inverter on a
# constant net becomes a tie cell of its output's value in the same place, and tie cells left
# without loads go.
set constants {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $::env(TIE_HIGH) $::env(TIE_LOW)]} {
    continue
  }
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet] [expr {$master eq $::env(TIE_HIGH)}]
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net value]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set cell_master [[$cell getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match $::env(BUFFER_CELLS) $cell_master]} {
        set output_value $value
      } elseif {[string match $::env(INVERTER_CELLS) $cell_master]} {
        set output_value [expr {!$value}]
      } else {
        continue
      }
      foreach out [$cell getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend constants $cell [$out getNet] $output_value
          lappend pending [$out getNet] $output_value
        }
      }
    }
  }
}
set ties 0
foreach {cell net value} $constants {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster [expr {$value ? $::env(TIE_HIGH) : $::env(TIE_LOW)}]] "eco_tie_$ties"]
  foreach pin [$tie getITerms] {
    if {[$pin isOutputSignal]} {
      foreach out [$cell getITerms] {
        if {[$out isOutputSignal]} {
          $out disconnect
        }
      }
      $pin connect $net
    }
  }
  $tie setLocation {*}[$cell getLocation]
  $tie setPlacementStatus PLACED
  dict set touched [$net getName] 1
  odb::dbInst_destroy $cell
  incr ties
}
set unused 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $::env(TIE_HIGH) $::env(TIE_LOW)]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
      incr unused
      break
    }
  }
}
puts "eco: $ties buffers and inverters on constant nets made tie cells, $unused unloaded tie cells removed"

# slew and hold
# the port nets and their buffers keep their cells through hold repair. it had put a
# sg13g2_buf_1 between a port buffer and its output pin, which then drove 480 um of the top's
# wire at 0.85 ns, so hold is now repaired inside, ahead of the port buffers.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
set port_nets {}
set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  $net setDoNotTouch 1
  lappend port_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend port_cells $inst
    }
  }
}
puts "eco: [llength $port_nets] port nets and [llength $port_cells] cells on them keep their cells through hold repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach net $port_nets {
  $net setDoNotTouch 0
}
foreach inst $port_cells {
  $inst setDoNotTouch 0
}
detailed_placement
global_connect

# wires of every net on a new, moved or resized cell, or on a diode, are routed again
foreach inst [$block getInsts] {
  set name [$inst getName]
  set same [expr {[info exists before($name)] && $before($name) eq [list [$inst getMaster] [$inst getLocation]]}]
  if {$same && ![string match edge_diode_* $name]} {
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

# route
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations [check_antennas -report_file $reports/eco_antenna.rpt]
if {$violations > 0} {
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  check_antennas -report_file $reports/eco_antenna.rpt
}
check_decap $decap_cells
check_supplies {VDD VSS}
check_placement -verbose -report_file_name $reports/eco_check_placement.rpt
write_db $results/eco.odb

# checks after the edits
extract_routed $results/eco_after.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_after_limits.rpt
write_metrics $reports/eco_metrics.tsv
