# decap cells are the spacers that are not plain fill. DECAP_CELLS gives each master's capacitance
# in fF, so a spacer that is neither is an error.
proc decap_summary {} {
  set capacitance [dict create {*}$::env(DECAP_CELLS)]
  set summary {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE_SPACER" || $name in $::env(FILL_CELLS)} {
      continue
    }
    if {![dict exists $capacitance $name]} {
      error "spacer $name is neither a fill cell nor a decap cell of DECAP_CELLS"
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set entry [expr {[dict exists $summary $name] ? [dict get $summary $name] : {0 0.0 0.0}}]
    lassign $entry count total_area total_capacitance
    dict set summary $name [list [incr count] [expr {$total_area + $area}] [expr {$total_capacitance + [dict get $capacitance $name]}]]
  }
  set sorted {}
  foreach name [lsort [dict keys $summary]] {
    dict set sorted $name [dict get $summary $name]
  }
  return $sorted
}

proc decap_count {} {
  set count 0
  foreach entry [dict values [decap_summary]] {
    incr count [lindex $entry 0]
  }
  return $count
}

# decap takes DECAP_SHARE of the free row area, as the fill would take it, first where the supply
# drop is highest. every other cell keeps DECAP_CLEARANCE free sites on both sides, so that repair
# buffers, tie cells and diodes still find room beside it. the cells are locked, because
# remove_fillers takes every unlocked spacer and each later refill would then lose them.
proc insert_decap_cells {} {
  if {$::env(DECAP_SHARE) == 0} {
    return 0
  }
  set block [ord::get_db_block]

  # free row area
  filler_placement $::env(FILL_CELLS)
  set free 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $::env(FILL_CELLS)} {
      set free [expr {$free + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  remove_fillers

  # target at the densest cell's capacitance per area
  set density 0.0
  foreach {name capacitance} $::env(DECAP_CELLS) {
    set master [[ord::get_db] findMaster $name]
    set density [expr {max($density, $capacitance / ([ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]))}]
  }
  set target [expr {$::env(DECAP_SHARE) * $free * $density}]

  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      dict set logic [$master getName] 1
    }
  }
  set logic [dict keys $logic]
  set_placement_padding -masters $logic -left $::env(DECAP_CLEARANCE) -right $::env(DECAP_CLEARANCE)
  set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY_VOLTS)
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  analyze_power_grid -net VDD -corner $::env(IR_CORNER)
  insert_decap -target_cap $target -cells $::env(DECAP_CELLS)
  set_placement_padding -masters $logic -left 0 -right 0

  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $::env(FILL_CELLS)} {
      $inst setPlacementStatus LOCKED
      incr count
    }
  }
  puts [format "decap: %d cells, aimed at %.1f pF in %.0f of the %.0f um2 free" $count [expr {$target / 1000.0}] \
    [expr {$::env(DECAP_SHARE) * $free}] $free]
  return $count
}

# every refill keeps the locked decap
proc check_decap {expected} {
  set count [decap_count]
  if {$count != $expected} {
    error "$count decap cells after the refill, $expected before it"
  }
}

proc write_decap_report {file} {
  set channel [open $file w]
  puts $channel "master\tcells\tarea_um2\tcapacitance_pf"
  set cells 0
  set area 0.0
  set capacitance 0.0
  dict for {name entry} [decap_summary] {
    lassign $entry count total_area total_capacitance
    puts $channel [format "%s\t%d\t%.0f\t%.1f" $name $count $total_area [expr {$total_capacitance / 1000.0}]]
    incr cells $count
    set area [expr {$area + $total_area}]
    set capacitance [expr {$capacitance + $total_capacitance}]
  }
  puts $channel [format "total\t%d\t%.0f\t%.1f" $cells $area [expr {$capacitance / 1000.0}]]
  close $channel
  puts [format "decap: %d cells, %.0f um2, %.1f pF" $cells $area [expr {$capacitance / 1000.0}]]
}
