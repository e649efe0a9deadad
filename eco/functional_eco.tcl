set flow_dir [file normalize [file join [file dirname [info script]] .. flow acq_top]]
set results $::env(RESULTS_DIR)
set reports $results/reports
set stage $::env(ECO_STAGE)
file mkdir $reports

source $flow_dir/setup.tcl

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc touch {net} {
  if {$net ne "NULL" && [odb::dbBoolProperty_find $net eco_touched] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_touched 1
  }
}

proc touched {net} {
  return [expr {[odb::dbBoolProperty_find $net eco_touched] ne "NULL"}]
}

proc added {inst} {
  return [expr {[odb::dbBoolProperty_find $inst eco_added] ne "NULL"}]
}

proc create_cell {master_name name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name of $master_name"
  }
  odb::dbBoolProperty_create $inst eco_added 1
  return $inst
}

# the start cells keep their places: they are locked while the new cells are legalized, and
# fill returns where it stood unless a new cell now covers it
proc legalize {} {
  set block [ord::get_db_block]
  set fill {}
  set status {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lassign [$inst getLocation] x y
      lappend fill [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]
    } elseif {![added $inst]} {
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  remove_fillers
  detailed_placement
  dict for {inst value} $status {
    $inst setPlacementStatus $value
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[added $inst]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set restored 0
  set covered 0
  foreach {name master x y orient} $fill {
    set width [[[ord::get_db] findMaster $master] getWidth]
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    } else {
      incr covered
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  puts "eco: fill restored $restored, $covered covered by new cells"
}

read_db [expr {$stage eq "edit" ? $::env(ECO_START) : "$results/eco_edit.odb"}]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
set block [ord::get_db_block]
set column [[$block findInst u_group0] getBBox]
set halo [um $::env(PARTITION_HALO)]
set column_west [expr {[$column xMin] - $halo}]
set column_east [expr {[$column xMax] + $halo}]

if {$stage eq "edit"} {
  source $::env(ECO_PATCH)
  set scan_twin [dict create {*}$::env(SCAN_FLOP_MAP)]
  set output_pins {X Y Q Q_N L_HI L_LO}

  # new registers and gates, each output on a net of its own. register and net names keep
  # their brackets escaped, as the start names have them. with bare brackets the DEF read back
  # by sign-off no longer matched 202 touched nets to their extracted parasitics.
  proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
  }
  set created {}
  set inputs {}
  set strip {}
  foreach {name master pins} $eco_registers {
    set inst [create_cell [dict get $scan_twin $master] [escaped $name]]
    dict set strip $inst [expr {[string match u_regs.* $name] ? "west" : "east"}]
    foreach {pin net} $pins {
      if {$pin eq "Q"} {
        set output [odb::dbNet_create $block [escaped $net]]
        [$inst findITerm Q] connect $output
        dict set created $net $output
      } elseif {$pin ne "CLK"} {
        dict lappend inputs $inst $pin $net
      }
    }
  }
  foreach {name master pins} $eco_gates {
    set inst [create_cell $master eco_gate[string trim $name _]]
    foreach {pin net} $pins {
      if {$pin in $output_pins} {
        set output [odb::dbNet_create $block eco_net[string trim $net _]]
        [$inst findITerm $pin] connect $output
        dict set created $net $output
      } else {
        dict lappend inputs $inst $pin $net
      }
    }
  }
  set reached_nets [dict create {*}$eco_reached]
  puts "eco: [llength [dict keys $created]] new nets, [expr {[llength $eco_registers] / 3}] registers, [expr {[llength $eco_gates] / 3}] gates"

  # endpoints of the start netlist that the change reads differently
  set rewired {}
  foreach {owner pin net} $eco_endpoints {
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
      error "endpoint $owner not found"
    }
    if {![added $inst]} {
      lappend rewired [$inst findITerm $pin] $net
    }
  }

  # strip of each gate, from the endpoints that it serves
  set driver_of {}
  dict for {net output} $created {
    dict set driver_of $net [[net_driver $output] getInst]
  }
  set pending {}
  foreach {iterm net} $rewired {
    set owner [[$iterm getInst] getName]
    lappend pending $net [expr {[regexp {^(u_merge|u_group)} $owner] ? "east" : "west"}]
  }
  dict for {inst side} $strip {
    foreach {pin net} [dict get $inputs $inst] {
      lappend pending $net $side
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net side]
    if {![dict exists $driver_of $net]} {
      continue
    }
    set inst [dict get $driver_of $net]
    if {[dict exists $strip $inst]} {
      continue
    }
    dict set strip $inst $side
    foreach {pin input} [dict get $inputs $inst] {
      lappend pending $input $side
    }
  }

  # buffers and inverters between a routed net and the root of its function
  proc tree_depth {net} {
    set depth 0
    while {$depth < 64} {
      set source [net_driver $net]
      if {$source eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$source getInst] getMaster] getName]]} {
        break
      }
      set net [[[$source getInst] findITerm A] getNet]
      incr depth
    }
    return $depth
  }

  proc root_net {names} {
    set best "NULL"
    foreach name $names {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [net_driver $net] ne "NULL" && ($best eq "NULL" || [tree_depth $net] < [tree_depth $best])} {
        set best $net
      }
    }
    return $best
  }

  # first places: each new cell at the weighted mean of the pins that it joins, the start cells'
  # pins fixed. the start pins that a cell drives pull four times and the new cells that it
  # joins twice as hard as its other inputs, so that the new logic gathers at the registers
  # and partition pins that it feeds and its inputs come to it on straight wires. nets of many
  # routed copies (reset, constants) do not pull.
  set fixed {}
  set links {}
  dict for {inst pins} $inputs {
    foreach {pin net} $pins {
      if {[dict exists $driver_of $net]} {
        set driver [dict get $driver_of $net]
        if {[dict get $strip $driver] eq [dict get $strip $inst]} {
          lappend links $inst $driver $inst $driver
        }
      } elseif {[dict exists $reached_nets $net] && [dict get $reached_nets $net] ni {const0 const1} && [llength [dict get $reached_nets $net]] <= 4} {
        set found [root_net [dict get $reached_nets $net]]
        if {$found ne "NULL"} {
          dict lappend fixed $inst [center [net_driver $found]]
        }
      }
    }
  }
  foreach {iterm net} $rewired {
    if {[dict exists $driver_of $net]} {
      foreach pull {1 2 3 4} {
        dict lappend fixed [dict get $driver_of $net] [center $iterm]
      }
    }
  }
  set corridor_row [expr {[$column yMax] + [um $::env(PARTITION_CHANNEL)]}]
  set capture [$block findInst {u_merge.replay_off_local$_DFF_PP0_}]
  set place {}
  dict for {inst side} $strip {
    set x [expr {$side eq "east" ? $column_east + [um 40] : $column_west - [um 40]}]
    dict set place $inst [list $x [expr {([$column yMin] + [$column yMax]) / 2}]]
  }
  dict set place $capture [list [expr {$column_east + [um 6]}] $corridor_row]
  for {set round 0} {$round < 60} {incr round} {
    set sums {}
    dict for {inst points} $fixed {
      foreach point $points {
        dict lappend sums $inst $point
      }
    }
    foreach {a b} $links {
      dict lappend sums $a [dict get $place $b]
      dict lappend sums $b [dict get $place $a]
    }
    dict for {inst points} $sums {
      if {$inst eq $capture} {
        continue
      }
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      set x [expr {$x / [llength $points]}]
      set y [expr {$y / [llength $points]}]
      if {[dict get $strip $inst] eq "east"} {
        set x [expr {max($x, $column_east + [um 2])}]
      } else {
        set x [expr {min($x, $column_west - [um 10])}]
      }
      dict set place $inst [list $x $y]
    }
  }
  set core [$block getCoreArea]
  dict for {inst point} $place {
    lassign $point x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # inputs join the routed net of their function nearest to them in their own strip, preferring
  # one with room under the fanout limit of 8. among a few repair copies of a data net, each
  # buffer or inverter between a copy and the root counts as ECO_STAGE_COST um of distance,
  # because those stages were sized for their own loads and stay as they are. constants take a
  # tie cell within 30 um or a new one.
  proc nearest_net {names point} {
    global column_west column
    set block [ord::get_db_block]
    set east_edge [expr {[$column xMax] - [um 1]}]
    set side [expr {[lindex $point 0] >= $east_edge ? "east" : "west"}]
    set stage_cost [expr {[llength $names] <= 4 ? [um $::env(ECO_STAGE_COST)] : 0}]
    set best "NULL"
    set best_cost 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      set source [net_driver $net]
      if {$source eq "NULL"} {
        continue
      }
      set cost [expr {[distance [center $source] $point] + [tree_depth $net] * $stage_cost}]
      if {[load_count $net] >= 8} {
        incr cost [um 5000]
      }
      if {[strip_of [$source getBBox] $column_west $east_edge] ne $side} {
        incr cost [um 100000]
      }
      if {$best eq "NULL" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    return $best
  }

  set ties 0
  proc tie_net {value point} {
    global ties
    set block [ord::get_db_block]
    set master [expr {$value ? $::env(TIE_HIGH) : $::env(TIE_LOW)}]
    set best "NULL"
    set best_distance [um 30]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set output "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output eq "NULL" || [load_count $output] >= 8} {
        continue
      }
      set gap [distance [center $inst] $point]
      if {$gap < $best_distance} {
        set best $output
        set best_distance $gap
      }
    }
    if {$best ne "NULL"} {
      return $best
    }
    set tie [create_cell $master eco_tie_$ties]
    set best [odb::dbNet_create $block eco_tie_${ties}_out]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $best
      }
    }
    $tie setLocation {*}$point
    $tie setPlacementStatus PLACED
    incr ties
    return $best
  }

  proc resolve {net point} {
    global created reached_nets
    if {[dict exists $created $net]} {
      return [dict get $created $net]
    }
    if {![dict exists $reached_nets $net]} {
      error "net $net of the patch is neither new nor reached"
    }
    set names [dict get $reached_nets $net]
    if {$names in {const0 const1}} {
      return [tie_net [string index $names end] $point]
    }
    set found [nearest_net $names $point]
    if {$found eq "NULL"} {
      error "no routed net of $net ($names)"
    }
    return $found
  }

  dict for {inst pins} $inputs {
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect [resolve $net [center $inst]]
    }
  }

  # the start endpoints move to their new nets. a partition input takes its edge diode along.
  set lost {}
  foreach {iterm net} $rewired {
    set old [$iterm getNet]
    set target [resolve $net [center $iterm]]
    $iterm disconnect
    $iterm connect $target
    if {$old eq "NULL"} {
      continue
    }
    lappend lost [$old getName]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      foreach load [$old getITerms] {
        set diode [$load getInst]
        if {[[$diode getMaster] getName] eq $::env(ANTENNA_CELL) && [distance [center $diode] [center $iterm]] < [um 20]} {
          $load disconnect
          $load connect $target
        }
      }
    }
  }
  puts "eco: [expr {[llength $rewired] / 2}] start pins moved to new logic"

  # a new gate that reads a partition output gets a diode beside it, as the routing stage gives
  # the start gates, because the partition's abstract has no antenna figures
  set diode_index 0
  foreach inst [$block getInsts] {
    if {[regexp {^partition_diode_(\d+)$} [$inst getName] -> index]} {
      set diode_index [expr {max($diode_index, $index + 1)}]
    }
  }
  set diodes 0
  foreach inst [dict keys $inputs] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal]} {
        continue
      }
      set source [net_driver $net]
      if {$source ne "NULL" && [[[$source getInst] getMaster] isBlock] && [[[$source getInst] getMaster] getName] eq $::env(BLOCK_NAME)} {
        set diode [create_cell $::env(ANTENNA_CELL) partition_diode_$diode_index]
        [$diode findITerm A] connect $net
        lassign [$inst getLocation] x y
        $diode setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
        $diode setPlacementStatus PLACED
        incr diode_index
        incr diodes
      }
    }
  }
  puts "eco: $diodes partition diodes beside new gates"

  # nets between the strips take a corridor chain of their own, on the next free lane
  set lane 0
  foreach inst [$block getInsts] {
    if {[regexp {^corridor_\d+_0$} [$inst getName]]} {
      incr lane
    }
  }
  set checked {}
  foreach inst [dict keys $strip] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $checked $net] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set checked $net 1
      set source [net_driver $net]
      if {$source eq "NULL"} {
        continue
      }
      set side [strip_of [$source getBBox] $column_west [expr {[$column xMax] - [um 1]}]]
      set far {}
      foreach load [$net getITerms] {
        if {![$load isOutputSignal] && [strip_of [$load getBBox] $column_west [expr {[$column xMax] - [um 1]}]] ne $side} {
          lappend far $load
        }
      }
      if {[llength $far] == 0} {
        continue
      }
      set prefix corridor_[$net getId]
      set end [corridor_chain $net $side $far $::env(CORRIDOR_REPEATER) $::env(CORRIDOR_SEGMENT) $lane $prefix]
      foreach repeater [$block getInsts] {
        if {[string match ${prefix}_* [$repeater getName]]} {
          odb::dbBoolProperty_create $repeater eco_added 1
          [$block findGroup corridor] addInst $repeater
          $repeater setDoNotTouch 1
        }
      }
      puts "eco: [$net getName] crosses from the $side strip to [llength $far] pins on corridor lane $lane, ends on [$end getName]"
      incr lane
    }
  }

  # clock: a new flop joins the nearest core_clk leaf with fewer than 8 sinks within reach.
  # the others are clustered by eights under new leaf buffers, each beside its flops and on the
  # parent net of the nearest leaf, with that leaf's buffer, so that it stands at the same level.
  proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      set source [net_driver $net]
      if {$source eq "NULL"} {
        return ""
      }
      set master [[[$source getInst] getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        return ""
      }
      set net [[[$source getInst] findITerm A] getNet]
    }
    return ""
  }
  set scan_masters [dict values $scan_twin]
  set new_flops {}
  foreach inst [dict keys $strip] {
    if {[[$inst getMaster] getName] in $scan_masters} {
      lappend new_flops $inst
    }
  }
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
        lappend sinks [center $iterm]
      }
    }
    if {[llength $sinks] == 0 || [clock_source $net] ne $::env(CLOCK_PORT)} {
      continue
    }
    set x 0
    set y 0
    foreach point $sinks {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set leaves $net [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
  }
  set reach [um $::env(ECO_CLOCK_REACH)]
  set unplaced {}
  foreach flop $new_flops {
    set best "NULL"
    dict for {net point} $leaves {
      if {[load_count $net] >= 8} {
        continue
      }
      set gap [distance $point [center $flop]]
      if {$gap <= $reach && ($best eq "NULL" || $gap < $best_gap)} {
        set best $net
        set best_gap $gap
      }
    }
    if {$best eq "NULL"} {
      lappend unplaced $flop
      continue
    }
    [$flop findITerm CLK] connect $best
    touch $best
    puts [format "eco: %s on %s with %d sinks, %.1f um away" [$flop getName] [$best getName] [load_count $best] [ord::dbu_to_microns $best_gap]]
  }
  set leaf_buffers 0
  while {[llength $unplaced] > 0} {
    set seed [lindex $unplaced 0]
    set near {}
    foreach flop $unplaced {
      lappend near [list [distance [center $flop] [center $seed]] $flop]
    }
    set cluster {}
    foreach entry [lrange [lsort -integer -index 0 $near] 0 7] {
      if {[lindex $entry 0] <= 2 * $reach} {
        lappend cluster [lindex $entry 1]
      }
    }
    set unplaced [lmap flop $unplaced {if {$flop in $cluster} continue; set flop}]
    set x 0
    set y 0
    foreach flop $cluster {
      incr x [lindex [center $flop] 0]
      incr y [lindex [center $flop] 1]
    }
    set point [list [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]]
    set parent "NULL"
    foreach entry [lsort -integer -index 0 [lmap {net sinks} $leaves {list [distance $sinks $point] $net}]] {
      set leaf_driver [[net_driver [lindex $entry 1]] getInst]
      set above [[$leaf_driver findITerm A] getNet]
      if {[load_count $above] < 8 && [clock_source $above] eq $::env(CLOCK_PORT)} {
        set parent $above
        break
      }
    }
    # that leaf's buffer, but no weaker than the tree's usual leaf buffer: a buf_1 leaf with eight
    # new flops broke the register clock slew limit at the typical corner (155 ps)
    set master [[$leaf_driver getMaster] getName]
    if {[lsearch -exact $::env(ECO_CLOCK_LEAF_WEAK) $master] >= 0} {
      set master $::env(ECO_CLOCK_LEAF_MASTER)
    }
    set buffer [create_cell $master eco_clock_leaf_$leaf_buffers]
    set leaf [odb::dbNet_create $block eco_clock_leaf_${leaf_buffers}_out]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    foreach flop $cluster {
      [$flop findITerm CLK] connect $leaf
    }
    touch $parent
    puts [format "eco: %s on %s drives %d new flops" [$buffer getName] [$parent getName] [llength $cluster]]
    incr leaf_buffers
  }

  # scan enable: the nearest net of its tree with fewer than 8 loads
  set enable_nets {}
  set pending [list [[$block findBTerm $::env(SCAN_ENABLE)] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set enables 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
        incr enables
      }
    }
    if {$enables > 0 && [llength [$net getBTerms]] == 0} {
      lappend enable_nets $net
    }
  }
  foreach flop $new_flops {
    set best "NULL"
    foreach net $enable_nets {
      if {[load_count $net] >= 8} {
        continue
      }
      set gap [distance [center [net_driver $net]] [center $flop]]
      if {$best eq "NULL" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    [$flop findITerm SCE] connect $best
  }

  # registers that the change no longer has leave their scan chains, which close over them, and
  # their clock leaves. their D cones go with the sweep below, like any cone that lost its endpoint.
  proc leads_to_scan {net scan_masters} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getName] in $scan_masters && [[$iterm getMTerm] getName] eq "SCD"} {
        return 1
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [leads_to_scan [$out getNet] $scan_masters]} {
            return 1
          }
        }
      }
    }
    return 0
  }
  set gone_removed {}
  set gone_outputs {}
  foreach name $eco_gone_registers {
    set flop [$block findInst $name]
    if {$flop eq "NULL" || [[$flop getMaster] getName] ni $scan_masters} {
      error "register $name that the change drops is not a scan flop of the start layout"
    }
    set scan_source [[$flop findITerm SCD] getNet]
    set output [[$flop findITerm Q] getNet]
    set moved 0
    foreach load [$output getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      set scan_load [expr {$master in $scan_masters && [[$load getMTerm] getName] eq "SCD"}]
      if {!$scan_load && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [leads_to_scan [$out getNet] $scan_masters]} {
            set scan_load 1
          }
        }
      }
      if {$scan_load} {
        $load disconnect
        $load connect $scan_source
        touch $scan_source
        incr moved
      }
    }
    if {$moved != 1} {
      error "register $name leads its scan chain on to $moved loads, not one"
    }
    foreach iterm [$flop getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        touch $net
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend lost [$net getName]
        }
      }
    }
    lappend gone_outputs [$output getName]
    lappend gone_removed [$flop getName] [[$flop getMaster] getName]
    odb::dbInst_destroy $flop
  }
  puts "eco: [expr {[llength $gone_removed] / 2}] registers that the change drops removed from their chains"

  # scan chains: the east band of chain i runs from u_group3's scan output to scan_out[i], and
  # its west band from scan_in[i] to u_group0. each band is read back from its end.
  proc band {net scan_masters} {
    set flops {}
    while {1} {
      set source [net_driver $net]
      if {$source eq "NULL"} {
        break
      }
      set inst [$source getInst]
      set master [[$inst getMaster] getName]
      if {$master in $scan_masters} {
        lappend flops $inst
        set net [[$inst findITerm SCD] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    return $flops
  }
  set lengths {}
  set bands {}
  for {set chain 0} {$chain < $::env(SCAN_CORE_CHAINS)} {incr chain} {
    set east [band [[$block findBTerm "$::env(SCAN_OUT)\[$chain\]"] getNet] $scan_masters]
    set west [band [[[$block findInst u_group0] findITerm "$::env(SCAN_IN)\[$chain\]"] getNet] $scan_masters]
    dict set bands $chain east $east
    dict set bands $chain west $west
    dict set lengths $chain [expr {[llength $east] + [llength $west]}]
  }
  puts "eco: chain lengths before [dict values $lengths]"

  # room in each chain so that the lengths end within one flop of each other
  set room {}
  dict for {chain length} $lengths {
    dict set room $chain 0
  }
  for {set count 0} {$count < [llength $new_flops]} {incr count} {
    set shortest ""
    dict for {chain length} $lengths {
      set total [expr {$length + [dict get $room $chain]}]
      if {$shortest eq "" || $total < $shortest_total} {
        set shortest $chain
        set shortest_total $total
      }
    }
    dict incr room $shortest
  }

  # the new flops of a strip are cut, from south to north, into runs that fill the chains' room
  # in the order of their bands, and each run is linked in ahead of the band flop nearest to it.
  # a run pays one long link in and one out, where single flops linked apart paid two each.
  proc link_run {run member} {
    set next [$member findITerm SCD]
    set source [$next getNet]
    $next disconnect
    foreach flop $run {
      [$flop findITerm SCD] connect $source
      set source [[$flop findITerm Q] getNet]
    }
    $next connect $source
  }
  proc mean_y {cells} {
    set sum 0
    foreach cell $cells {
      incr sum [lindex [center $cell] 1]
    }
    return [expr {$sum / max(1, [llength $cells])}]
  }
  foreach side {west east} {
    set flops [lsort -command {apply {{a b} {expr {[lindex [center $a] 1] - [lindex [center $b] 1]}}}} \
      [lmap flop $new_flops {expr {[dict get $strip $flop] eq $side ? $flop : [continue]}}]]
    if {[llength $flops] == 0} {
      continue
    }
    set order [lsort -integer -index 0 [lmap chain [dict keys $bands] {list [mean_y [dict get $bands $chain $side]] $chain}]]
    if {$side eq "west"} {
      # the west strip has a single new flop, which takes the chain whose band passes nearest
      set best ""
      foreach entry $order {
        set chain [lindex $entry 1]
        foreach member [dict get $bands $chain west] {
          set gap [distance [center $member] [center [lindex $flops 0]]]
          if {[dict get $room $chain] > 0 && ($best eq "" || $gap < $best_gap)} {
            set best $member
            set best_chain $chain
            set best_gap $gap
          }
        }
      }
      set runs [list $best_chain $flops]
    } else {
      set runs {}
      foreach entry $order {
        set chain [lindex $entry 1]
        set count [dict get $room $chain]
        if {$count > 0} {
          lappend runs $chain [lrange $flops 0 [expr {$count - 1}]]
          set flops [lrange $flops $count end]
        }
      }
    }
    foreach {chain run} $runs {
      set best ""
      foreach member [dict get $bands $chain $side] {
        set gap [distance [center $member] [center [lindex $run 0]]]
        if {$best eq "" || $gap < $best_gap} {
          set best $member
          set best_gap $gap
        }
      }
      touch [[$best findITerm SCD] getNet]
      link_run $run $best
      dict incr room $chain -[llength $run]
      dict incr lengths $chain [llength $run]
      puts [format "eco: %d new flops on chain %d ahead of %s, %.1f um from the first" [llength $run] $chain [$best getName] [ord::dbu_to_microns $best_gap]]
    }
  }
  puts "eco: chain lengths after [dict values $lengths]"

  # sweep: start gates whose outputs nobody reads any more go, and so on back through their inputs
  set removed {}
  set pending $lost
  while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
      continue
    }
    touch $net
    set source [net_driver $net]
    set readers 0
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_CELL)} {
        lappend diodes [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers > 0 || $source eq "NULL"} {
      continue
    }
    set gate [$source getInst]
    set master [$gate getMaster]
    if {[$master isBlock] || [$master getName] in $scan_masters || [string match sg13g2_slgcp* [$master getName]]} {
      continue
    }
    foreach iterm [$gate getITerms] {
      set input [$iterm getNet]
      if {![$iterm isOutputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
        lappend pending [$input getName]
      }
    }
    foreach diode $diodes {
      lappend removed [$diode getName] [[$diode getMaster] getName]
      odb::dbInst_destroy $diode
    }
    lappend removed [$gate getName] [$master getName]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
  }
  # outputs of the dropped registers whose last readers went with the sweep
  foreach name $gone_outputs {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set removed [concat $gone_removed $removed]
  set channel [open $reports/eco_removed.tsv w]
  foreach {name master} $removed {
    puts $channel "$name\t$master"
  }
  close $channel
  puts "eco: [expr {[llength $removed] / 2}] start cells removed as dead"

  legalize
  fix_corridor corridor_*

  # every net on a new cell, or one that lost a pin, is routed again
  foreach inst [$block getInsts] {
    if {[added $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          touch [$iterm getNet]
        }
      }
    }
  }
  foreach name $lost {
    touch [$block findNet $name]
  }

  check_placement -verbose -report_file_name $reports/eco_edit_placement.rpt
  write_db $results/eco_edit.odb
}

if {$stage eq "route"} {
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
      }
    }
    return $states
  }

  # nets on a cell that repair added, resized or moved are touched too, and new cells are marked
  proc touch_changed {before} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
      }
      if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
      }
      if {![added $inst]} {
        odb::dbBoolProperty_create $inst eco_added 1
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          touch $net
          lappend ::eco_round_nets [$net getName]
        }
      }
      incr count
    }
    return $count
  }

  # wires of the round's nets go, and the incremental router takes them up
  proc route_round {nets reports name} {
    set block [ord::get_db_block]
    set done {}
    foreach net_name $nets {
      set net [$block findNet $net_name]
      if {[dict exists $done $net_name] || $net eq "NULL"} {
        continue
      }
      dict set done $net_name 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: $name routes [dict size $done] nets again"
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_${name}_drc.rpt -verbose 1
    if {[check_antennas -report_file $reports/eco_${name}_antenna.rpt] > 0} {
      set before [cell_states]
      remove_fillers
      repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
      set ::eco_round_nets {}
      touch_changed $before
      legalize
      global_route -start_incremental
      route_round $::eco_round_nets $reports ${name}_antenna
    }
  }

  # first round on placement estimates, since the edit's nets have no wires yet
  set before [cell_states]
  global_route -start_incremental
  if {[info exists ::env(PRE_GLOBAL_ROUTE_HOOK)]} {
    source $::env(PRE_GLOBAL_ROUTE_HOOK)
  }
  # the edit ran in a session of its own, so the router learns of its nets by a pin of each
  # being joined again
  set ::eco_round_nets {}
  proc rejoin {net} {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
      return
    }
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
  foreach net [$block getNets] {
    if {[touched $net]} {
      rejoin $net
      lappend ::eco_round_nets [$net getName]
    }
  }
  # repair works only on what the edit touched: every other start net and cell is held
  set held {}
  foreach net [$block getNets] {
    if {![touched $net] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach inst [$block getInsts] {
    if {![added $inst] && ![$inst isDoNotTouch] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  puts "eco: [llength $held] start nets and cells held through repair"

  # the partitions' output budgets. a partition may drive each budgeted output as late as its
  # budget allows, so at the budget's corner repair sees every such pin that late, plus the margin
  # that the boundary budget check keeps: a touched path from it then meets the check where it
  # meets timing. a budget counts from the mean clock arrival at the partition's registers, which
  # is its clock pin's arrival plus the partition's own mean insertion from its clock report.
  source $::env(BOUNDARY_BUDGETS)
  set insertion ""
  set clocks [open $::env(BLOCK_CLOCKS)]
  foreach line [split [read $clocks] "\n"] {
    if {[lindex $line 0] eq $budget_clock && [lindex $line 1] eq $::env(BOUNDARY_CORNER) && [lindex $line 2] eq "registers"} {
      set insertion [lindex $line 5]
    }
  }
  close $clocks
  if {$insertion eq ""} {
    error "no mean register insertion of $budget_clock at $::env(BOUNDARY_CORNER) in $::env(BLOCK_CLOCKS)"
  }
  set period [get_property [get_clocks $budget_clock] period]
  set budget_pins 0
  foreach partition [get_cells -filter "ref_name == $::env(BLOCK_NAME)"] {
    set clock_pin [get_pins [get_full_name $partition]/$budget_clock]
    foreach {group way ports budget} $port_budgets {
      if {$way ne "output"} {
        continue
      }
      set arc [expr {$insertion + $period - $::env(BUDGET_UNCERTAINTY) - $budget + $::env(BOUNDARY_MARGIN)}]
      foreach port $ports {
        foreach pin [get_pins -quiet [get_full_name $partition]/$port] {
          set_assigned_delay -cell -max -corner $::env(BOUNDARY_CORNER) -from $clock_pin -to $pin $arc
          incr budget_pins
        }
      }
    }
  }
  if {$budget_pins == 0} {
    error "no partition output pin of a budget group"
  }
  puts [format "eco: %d partition outputs at their budgets, mean insertion %.3f ns" $budget_pins $insertion]

  estimate_parasitics -placement
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  puts "eco: first round changed [touch_changed $before] cells"
  legalize
  route_round $::eco_round_nets $reports first

  # second round on the extracted wires, with the trunk nets that the router left narrow
  extract_routed $results/eco_round.spef
  set before [cell_states]
  global_route -start_incremental
  set ::eco_round_nets {}
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  puts "eco: second round changed [touch_changed $before] cells"
  set narrow [narrow_trunk_nets [level_trunk_nets] $::env(TRUNK_WIDTH)]
  foreach net $narrow {
    rejoin $net
    lappend ::eco_round_nets [$net getName]
  }
  puts "eco: [llength $narrow] trunk nets with narrow wire away from their pins"
  legalize
  route_round $::eco_round_nets $reports second

  foreach object $held {
    $object setDoNotTouch 0
  }
  check_supplies {VDD VSS}
  check_placement -verbose -report_file_name $reports/eco_route_placement.rpt
  write_db $results/eco_route.odb

  # the new paths on the extraction, at each corner
  extract_routed $results/eco_after.spef
  set new_nets {}
  foreach net [$block getNets] {
    if {[touched $net] && [$net getSigType] eq "SIGNAL"} {
      lappend new_nets [$net getName]
    }
  }
  set through [get_nets $new_nets]
  foreach corner $::env(REPAIR_CORNERS) {
    report_checks -corner $corner -path_delay max -through $through -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 3 > $reports/eco_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -through $through -group_path_count 20 -sort_by_slack -digits 3 > $reports/eco_hold_$corner.rpt
    set setup [lindex [find_timing_paths -corner $corner -path_delay max -through $through -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -corner $corner -path_delay min -through $through -sort_by_slack] 0]
    puts [format "eco: corner %s, touched paths setup %.3f ns, hold %.3f ns, design setup %.3f ns, hold %.3f ns" $corner \
      [expr {[$setup slack] * 1e9}] [expr {[$hold slack] * 1e9}] [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
  write_metrics $reports/eco_metrics.tsv
}
