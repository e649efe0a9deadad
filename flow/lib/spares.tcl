# whether a standard cell can stand at a place, in a row and outside the placement blockages
proc spare_cell_place {x y} {
  set row_y [expr {$::spare_core_y + ($y - $::spare_core_y) / $::spare_row_height * $::spare_row_height}]
  if {![dict exists $::spare_rows $row_y]} {
    return 0
  }
  set in_row 0
  foreach span [dict get $::spare_rows $row_y] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      set in_row 1
    }
  }
  foreach blockage $::spare_blockages {
    lassign $blockage x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 0
    }
  }
  return $in_row
}

# the group that a free place falls in, "" outside the fences, or NULL where no cell may stand
proc spare_place_group {x y} {
  if {![spare_cell_place $x $y]} {
    return NULL
  }
  foreach keepout $::spare_keepouts {
    lassign $keepout x0 y0 x1 y1 owner
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return [expr {$owner eq "" ? "NULL" : $owner}]
    }
  }
  return ""
}

# nearest place by Manhattan distance, searched in rings one row height apart, where a
# cluster's four rows and 24 um fit in one group or none
proc spare_nearest_free {x y limit} {
  set half_width [ord::microns_to_dbu 12]
  for {set radius 0} {$radius <= $limit} {incr radius $::spare_row_height} {
    for {set dx [expr {-$radius}]} {$dx <= $radius} {incr dx $::spare_row_height} {
      set dy [expr {$radius - abs($dx)}]
      foreach candidate [list [list [expr {$x + $dx}] [expr {$y + $dy}]] [list [expr {$x + $dx}] [expr {$y - $dy}]]] {
        lassign $candidate place_x place_y
        set groups {}
        foreach corner_x [list [expr {$place_x - $half_width}] $place_x [expr {$place_x + $half_width}]] {
          foreach corner_y [list [expr {$place_y - 2 * $::spare_row_height}] [expr {$place_y + 2 * $::spare_row_height - 1}]] {
            lappend groups [spare_place_group $corner_x $corner_y]
          }
        }
        if {"NULL" ni $groups && [llength [lsort -unique $groups]] == 1} {
          return $candidate
        }
      }
    }
  }
  error "no free place within [ord::dbu_to_microns $limit] um of ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

# one cluster of the mix, not yet placed, whose flops take the clock nets in turn. every input
# but a clock or reset pin goes to a tie-low net, at most tie_limit pins a net, and the tie cells,
# tie nets and logic gates are kept from repair. the flops stay free, because the tree builder
# passes over a dont_touch sink.
proc spare_cluster {name mix clock_nets tie_limit} {
  set cells {}
  set lows {}
  set highs {}
  foreach entry $mix {
    lassign [split $entry :] function master_name count
    set master [[ord::get_db] findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create [ord::get_db_block] $master "$::env(SPARE_PREFIX)${name}_$function$index"]
      lappend cells $inst
      if {$master_name eq $::env(TIE_LOW)} {
        set net [odb::dbNet_create [ord::get_db_block] "$::env(SPARE_PREFIX)${name}_lo$index"]
        lappend lows $net
      } elseif {$master_name eq $::env(TIE_HIGH)} {
        set net [odb::dbNet_create [ord::get_db_block] "$::env(SPARE_PREFIX)${name}_hi$index"]
        lappend highs $net
      } else {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
    }
  }

  set low_pins {}
  set flop 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK {
          $iterm connect [lindex $clock_nets $flop]
          incr flop
        }
        RESET_B {$iterm connect [lindex $highs 0]}
        default {lappend low_pins $iterm}
      }
    }
  }
  set per_net [expr {([llength $low_pins] + [llength $lows] - 1) / [llength $lows]}]
  if {$per_net > $tie_limit} {
    error "cluster $name has [llength $low_pins] tie-low pins for [llength $lows] tie cells"
  }
  set index 0
  foreach iterm $low_pins {
    $iterm connect [lindex $lows [expr {$index / $per_net}]]
    incr index
  }
  foreach net [concat $lows $highs] {
    $net setDoNotTouch 1
  }
  foreach inst $cells {
    if {[[$inst getMaster] getName] ni [dict values $::env(SCAN_FLOP_MAP)]} {
      $inst setDoNotTouch 1
    }
  }

  return $cells
}

# cells in rows about a place, the widest first into the shortest row
proc spare_place_rows {cells x y rows} {
  set row_cells [lrepeat $rows {}]
  set row_widths [lrepeat $rows 0]
  foreach entry [lsort -integer -decreasing -index 0 [lmap inst $cells {list [[$inst getMaster] getWidth] $inst}]] {
    lassign $entry width inst
    set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
    lset row_cells $row [concat [lindex $row_cells $row] $inst]
    lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
  }
  for {set row 0} {$row < $rows} {incr row} {
    set cell_x [expr {($x - [lindex $row_widths $row] / 2) / $::spare_site_width * $::spare_site_width}]
    set cell_y [expr {$y + ($row - $rows / 2) * $::spare_row_height}]
    foreach inst [lindex $row_cells $row] {
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
    }
  }
}

# centre of a shape
proc spare_point {shape} {
  set box [$shape getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port that a clock net comes from through buffers, inverters and clock gates, or ""
proc spare_clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# distance and value of the entry of x, y and value nearest to a place, passing over entries of
# the value skip
proc spare_nearest {entries x y {skip ""}} {
  set best Inf
  set nearest ""
  foreach {entry_x entry_y value} $entries {
    set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
    if {$distance < $best && $value ne $skip} {
      set best $distance
      set nearest $value
    }
  }
  return [list $best $nearest]
}

# clocks of a cluster's two flops: the one given, and that of the nearest register of another
# clock within SPARE_DISTANCE, or the same again
proc spare_flop_clocks {clock x y registers} {
  lassign [spare_nearest $registers $x $y $clock] distance other
  if {$other eq "" || $distance > [ord::microns_to_dbu $::env(SPARE_DISTANCE)]} {
    return [list $clock $clock]
  }
  return [list $clock $other]
}

# west, south and east edge of the corridor fence, or nothing on a level without one. every
# place north of its south edge between its ends, the two free rows above it included, counts
# as the corridor's.
proc spare_corridor_box {} {
  set corridor [[ord::get_db_block] findGroup corridor]
  if {$corridor eq "NULL"} {
    return {}
  }
  set box [lindex [[$corridor getRegion] getBoundaries] 0]
  return [list [$box xMin] [$box yMin] [$box xMax]]
}

# places that a logic cluster must reach, as name, x and y: every standard cell but fill, decap,
# diodes, ties and spares, and ahead of repair and the clock tree also the places where those
# add cells. a port gets a buffer beside its pin, and a long wire gets buffers along its route,
# which is one of the two L-shaped paths from its driver to each load, here sampled every
# SPARE_MARGIN where a cell can stand. nets of more than SPARE_WIRE_FANOUT loads are left out,
# since repair builds a tree among their loads.
proc spare_targets {ahead} {
  set block [ord::get_db_block]
  set ties [list $::env(TIE_LOW) $::env(TIE_HIGH)]
  set targets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] in $ties || [string match "$::env(SPARE_PREFIX)*" [$inst getName]]} {
      continue
    }
    lappend targets [$inst getName] {*}[spare_point $inst]
  }
  if {!$ahead} {
    return $targets
  }

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getNet] ne "NULL"} {
      lappend targets "port [$bterm getName]" {*}[spare_point $bterm]
    }
  }

  set step [ord::microns_to_dbu $::env(SPARE_MARGIN)]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [spare_point $iterm]
      } else {
        lappend loads [spare_point $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [spare_point $bterm]
      } else {
        lappend loads [spare_point $bterm]
      }
    }
    if {$driver eq "" || [llength $loads] > $::env(SPARE_WIRE_FANOUT)} {
      continue
    }
    lassign $driver driver_x driver_y
    foreach load $loads {
      lassign $load load_x load_y
      set dx [expr {$load_x - $driver_x}]
      set dy [expr {$load_y - $driver_y}]
      set length [expr {abs($dx) + abs($dy)}]
      for {set along $step} {$along < $length} {incr along $step} {
        set across_x [expr {min($along, abs($dx))}]
        set across_y [expr {min($along, abs($dy))}]
        foreach {run_x run_y} [list $across_x [expr {$along - $across_x}] [expr {$along - $across_y}] $across_y] {
          set x [expr {$dx < 0 ? $driver_x - $run_x : $driver_x + $run_x}]
          set y [expr {$dy < 0 ? $driver_y - $run_y : $driver_y + $run_y}]
          if {[spare_cell_place $x $y]} {
            lappend targets "wire [$net getName]" $x $y
          }
        }
      }
    }
  }
  return $targets
}

# distance from each target to the nearest logic centre, or for a target of the corridor to the
# nearest centre of either kind
proc spare_distances {targets centres corridor_centres} {
  lassign [spare_corridor_box] west south east
  set distances {}
  foreach {name x y} $targets {
    set points $centres
    if {$west ne "" && $x >= $west && $x <= $east && $y >= $south} {
      lappend points {*}$corridor_centres
    }
    set nearest Inf
    foreach {centre_x centre_y} $points {
      set nearest [expr {min($nearest, abs($centre_x - $x) + abs($centre_y - $y))}]
    }
    lappend distances $nearest
  }
  return $distances
}

# clusters of the level's mix over its logic regions, and at the top in the north corridor.
# run after the first global placement and the scan chains, ahead of repair and legalization.
proc place_spare_cells {} {
  global spare_rows spare_blockages spare_keepouts spare_core_y spare_row_height spare_site_width
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  # free places
  # a cluster stands in a row, outside the placement blockages and outside every fence but those
  # named in SPARE_FENCES, whose groups take it in. the rows are already cut about the macros.
  set spare_core_y [$core yMin]
  set spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set spare_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set spare_blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set spare_keepouts {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      set owner [expr {[info exists ::env(SPARE_FENCES)] && [$group getName] in $::env(SPARE_FENCES) ? $group : ""}]
      lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner]
    }
  }
  # at the top, the partition column with its channels, halos and the rows above the corridor
  if {[info exists ::env(PARTITION_COLUMN)]} {
    set halo [ord::microns_to_dbu $::env(PARTITION_HALO)]
    set column_west [[[$block findInst [lindex $::env(PARTITION_COLUMN) 0]] getBBox] xMin]
    set column_east [[[$block findInst [lindex $::env(PARTITION_COLUMN) 0]] getBBox] xMax]
    lappend spare_keepouts [list [expr {$column_west - $halo}] [$core yMin] [expr {$column_east + $halo}] [$core yMax] ""]
  }

  # logic regions
  # each region is the box of its units' placed cells, cut into diamonds whose every point lies
  # within SPARE_PITCH of the centre, in Manhattan distance, so that they cover the box with about
  # half the clusters that squares of that reach would take. a diamond with fewer than
  # SPARE_TILE_CELLS of those cells gets no cluster, and the centre of one at the edge moves into
  # the box, which takes it no farther from any cell inside.
  set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
  set sites {}
  foreach {region pattern} $::env(SPARE_REGIONS) {
    set points {}
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]]} {
        lappend points {*}[spare_point $inst]
      }
    }
    set xs [lsort -integer [lmap {x y} $points {set x}]]
    set ys [lsort -integer [lmap {x y} $points {set y}]]
    lassign [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]] x_min y_min x_max y_max
    array unset tile
    foreach {x y} $points {
      set u [expr {($x - $x_min + $y - $y_min) / (2 * $pitch)}]
      set v [expr {int(floor(double($x - $x_min - $y + $y_min) / (2 * $pitch)))}]
      incr tile($u,$v)
    }
    set kept 0
    foreach key [lsort -dictionary [array names tile]] {
      if {$tile($key) < $::env(SPARE_TILE_CELLS)} {
        continue
      }
      lassign [split $key ,] u v
      set x [expr {$x_min + ($u + $v + 1) * $pitch}]
      set y [expr {$y_min + ($u - $v) * $pitch}]
      lappend sites [expr {min(max($x, $x_min), $x_max)}] [expr {min(max($y, $y_min), $y_max)}]
      incr kept
    }
    puts [format "spare cells: region %s, %d cells in %.0f x %.0f um, %d of %d diamonds" $region [expr {[llength $points] / 2}] \
      [ord::dbu_to_microns [expr {$x_max - $x_min}]] [ord::dbu_to_microns [expr {$y_max - $y_min}]] $kept [array size tile]]
  }

  # registers by clock port, and the nets of those clocked straight from a port, which the spare
  # flops join so that they stand in the surrounding logic's domain outside any clock gate
  set ungated {}
  set ungated_by_clock {}
  set registers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $::env(SCAN_FLOP_MAP)]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      lappend ungated $x $y $net
      dict lappend ungated_by_clock [spare_clock_port $net] $x $y $net
    }
    lappend registers $x $y [spare_clock_port $net]
  }
  set clocked {}
  foreach {x y clock} $registers {
    if {[dict exists $ungated_by_clock $clock]} {
      lappend clocked $x $y $clock
    }
  }

  # corridor places
  # one small cluster stands halfway between each pair of repeater stops on its own lane of the
  # corridor, for edits on the wires between the strips
  set corridor_places {}
  if {[info exists ::env(SPARE_CORRIDOR_MIX)]} {
    set corridor [$block findGroup corridor]
    set corridor_box [lindex [[$corridor getRegion] getBoundaries] 0]
    set lane_y [expr {$spare_core_y + (([$corridor_box yMin] - $spare_core_y + $spare_row_height - 1) / $spare_row_height + $::env(SPARE_CORRIDOR_LANE)) * $spare_row_height}]
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $lane_y} {
        set lane_orient [$row getOrient]
      }
    }
    set stops [corridor_stops $::env(CORRIDOR_SEGMENT) $::env(CORRIDOR_REPEATER)]
    for {set index 1} {$index < [llength $stops]} {incr index} {
      lappend corridor_places [expr {([lindex $stops [expr {$index - 1}]] + [lindex $stops $index]) / 2}] [expr {$lane_y + $spare_row_height / 2}]
    }
  }

  # places of the diamonds, then one more for the farthest target while any lies beyond
  # SPARE_DISTANCE less SPARE_MARGIN. the margin is left for legalization and for the cells that
  # repair and the clock tree add away from the sampled wires. the diamonds follow the units'
  # registers, and this covers the rest, such as the wires from a partition to the merger.
  set places {}
  foreach {x y} $sites {
    lappend places {*}[spare_nearest_free $x $y $pitch]
  }
  set limit [ord::microns_to_dbu [expr {$::env(SPARE_DISTANCE) - $::env(SPARE_MARGIN)}]]
  set targets [spare_targets 1]
  set distances [spare_distances $targets $places $corridor_places]
  while 1 {
    set worst -1
    set beyond 0
    set index 0
    foreach distance $distances {
      if {$distance > $limit} {
        incr beyond
      }
      if {$distance > $worst} {
        set worst $distance
        set farthest $index
      }
      incr index
    }
    if {$beyond == 0} {
      break
    }
    lassign [lrange $targets [expr {3 * $farthest}] [expr {3 * $farthest + 2}]] name x y
    lassign [spare_nearest_free $x $y $limit] place_x place_y
    lappend places $place_x $place_y
    set index 0
    foreach {target_name target_x target_y} $targets {
      lset distances $index [expr {min([lindex $distances $index], abs($place_x - $target_x) + abs($place_y - $target_y))}]
      incr index
    }
    puts [format "spare cells: %d places beyond reach, the farthest %s at %.0f um" $beyond $name [ord::dbu_to_microns $worst]]
  }

  # clocks of the flops
  # the first flop of a cluster takes the clock of the nearest ungated register and the second
  # that of a nearby register of another clock, so that clusters between domains serve both.
  set clocks {}
  foreach {x y} $places {
    set net [lindex [spare_nearest $ungated $x $y] 1]
    lappend clocks [spare_flop_clocks [spare_clock_port $net] $x $y $clocked]
  }

  # registers out of reach of their clock
  # while a register lies farther than SPARE_DISTANCE less SPARE_MARGIN from every spare flop of
  # its clock, the farthest takes the second flop of the nearest cluster whose flops share a clock,
  # or where none is that near, a cluster of its own
  while 1 {
    set worst -1
    foreach {register_x register_y clock} $clocked {
      set nearest Inf
      foreach {x y} $places pair $clocks {
        if {$clock in $pair} {
          set nearest [expr {min($nearest, abs($x - $register_x) + abs($y - $register_y))}]
        }
      }
      if {$nearest > $limit && $nearest > $worst} {
        set worst $nearest
        set farthest [list $register_x $register_y $clock]
      }
    }
    if {$worst < 0} {
      break
    }
    lassign $farthest register_x register_y clock
    set shared {}
    set index 0
    foreach {x y} $places pair $clocks {
      if {[lindex $pair 0] eq [lindex $pair 1]} {
        lappend shared $x $y $index
      }
      incr index
    }
    lassign [spare_nearest $shared $register_x $register_y] distance index
    set where [format "(%.1f, %.1f)" [ord::dbu_to_microns $register_x] [ord::dbu_to_microns $register_y]]
    if {$index ne "" && $distance <= $limit} {
      lset clocks $index 1 $clock
      puts [format "spare cells: a register of %s at %s lies %.0f um from its clock's spare flops, c%02d takes it" \
        $clock $where [ord::dbu_to_microns $worst] $index]
    } else {
      lassign [spare_nearest_free $register_x $register_y $limit] x y
      lappend places $x $y
      lappend clocks [spare_flop_clocks $clock $x $y $clocked]
      puts [format "spare cells: a register of %s at %s lies %.0f um from its clock's spare flops, c%02d added" \
        $clock $where [ord::dbu_to_microns $worst] [expr {[llength $places] / 2 - 1}]]
    }
  }

  # registers of the control logic
  # a cluster within SPARE_CONTROL_REACH of one keeps the full mix, because a change of the control
  # logic can need 11 gates in one cluster. the others take SPARE_DATAPATH_MIX.
  set control {}
  if {[info exists ::env(SPARE_DATAPATH_MIX)]} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in [dict values $::env(SCAN_FLOP_MAP)] && [regexp $::env(SPARE_CONTROL_CELLS) [$inst getName]]} {
        lappend control {*}[spare_point $inst] [$inst getName]
      }
    }
    if {[llength $control] == 0} {
      error "no register matches SPARE_CONTROL_CELLS $::env(SPARE_CONTROL_CELLS)"
    }
  }
  # the registers still stand where the first global placement put them, and legalization moves
  # them by tens of microns, so the reach is widened by SPARE_CONTROL_MARGIN here
  set control_reach 0
  if {[llength $control] > 0} {
    set control_reach [ord::microns_to_dbu [expr {$::env(SPARE_CONTROL_REACH) + $::env(SPARE_CONTROL_MARGIN)}]]
  }

  # logic clusters
  set cluster 0
  set full 0
  foreach {x y} $places pair $clocks {
    set nets [lmap clock $pair {lindex [spare_nearest [dict get $ungated_by_clock $clock] $x $y] 1}]
    set name [format c%02d $cluster]
    set group [spare_place_group $x $y]
    set mix $::env(SPARE_LOGIC_MIX)
    set near ""
    if {[llength $control] > 0} {
      lassign [spare_nearest $control $x $y] distance register
      if {$distance > $control_reach} {
        set mix $::env(SPARE_DATAPATH_MIX)
      }
      set near [format ", %.0f um from %s" [ord::dbu_to_microns $distance] $register]
    }
    if {$mix eq $::env(SPARE_LOGIC_MIX)} {
      incr full
    }
    set cells [spare_cluster $name $mix $nets $::env(SPARE_TIE_FANOUT)]
    spare_place_rows $cells $x $y 4
    foreach inst $cells {
      if {$group ne ""} {
        $group addInst $inst
      }
    }
    set on [[lindex $nets 0] getName]
    if {[lindex $nets 1] ne [lindex $nets 0]} {
      append on " and [[lindex $nets 1] getName]"
    }
    puts [format "spare cells: %s at (%.1f, %.1f) on %s%s, %d cells%s" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $on \
      [expr {$group eq "" ? "" : " in [$group getName]"}] [llength $cells] $near]
    incr cluster
  }
  puts "spare cells: $cluster logic clusters, $full of them with the full mix"

  # corridor clusters, fixed like the repeaters
  set index 0
  foreach {x y} $corridor_places {
    set name [format n%02d $index]
    set cells [spare_cluster $name $::env(SPARE_CORRIDOR_MIX) {} $::env(SPARE_TIE_FANOUT)]
    foreach inst $cells {
      $inst setOrient $lane_orient
    }
    spare_place_rows $cells $x $lane_y 1
    foreach inst $cells {
      $inst setPlacementStatus FIRM
      $corridor addInst $inst
    }
    puts [format "spare cells: %s at (%.1f, %.1f) in the corridor" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $lane_y]]
    incr index
  }
}

# every standard cell of the level within SPARE_DISTANCE of a logic cluster's centre, the mean
# of its cells' centres, or a cell of the corridor that near a corridor cluster. run on the
# legalized placement.
proc check_spare_distance {} {
  set spares 0
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "$::env(SPARE_PREFIX)*" [$inst getName]]} {
      continue
    }
    incr spares
    if {[regexp "^$::env(SPARE_PREFIX)(\[cn\]\[0-9\]+)_" [$inst getName] -> cluster]} {
      set box [$inst getBBox]
      dict lappend members $cluster [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set centres {}
  set corridor_centres {}
  dict for {cluster points} $members {
    set count [expr {[llength $points] / 2}]
    set centre [list [expr {[tcl::mathop::+ {*}[lmap {x y} $points {set x}]] / $count}] [expr {[tcl::mathop::+ {*}[lmap {x y} $points {set y}]] / $count}]]
    if {[string index $cluster 0] eq "c"} {
      lappend centres {*}$centre
    } else {
      lappend corridor_centres {*}$centre
    }
  }
  if {[llength $centres] == 0} {
    error "no spare cluster named $::env(SPARE_PREFIX)c*"
  }
  set targets [spare_targets 0]
  set limit [ord::microns_to_dbu $::env(SPARE_DISTANCE)]
  set worst -1
  set beyond 0
  foreach {name x y} $targets distance [spare_distances $targets $centres $corridor_centres] {
    if {$distance > $worst} {
      set worst $distance
      set farthest $name
    }
    if {$distance > $limit} {
      incr beyond
    }
  }
  puts [format "spare cells: %d, %d logic and %d corridor clusters, farthest cell %s at %.0f um of %s" $spares [expr {[llength $centres] / 2}] \
    [expr {[llength $corridor_centres] / 2}] $farthest [ord::dbu_to_microns $worst] $::env(SPARE_DISTANCE)]
  if {$beyond > 0} {
    error "$beyond cells lie farther than $::env(SPARE_DISTANCE) um from every spare cluster"
  }
}

# Via1 variants that pin access uses, as their Metal1 and Metal2 boxes about the cut's centre:
# the kit's default single cuts with the smallest Metal2 pad. the stretched and double variants
# would leave an inverter's output no window, and the router took them for 6 of 176,232 cuts.
proc spare_via1_shapes {} {
  set tech [ord::get_db_tech]
  set metal1 [$tech findRoutingLayer 1]
  set metal2 [$tech findRoutingLayer 2]
  set shapes {}
  set smallest Inf
  foreach via [$tech getVias] {
    if {[$via getBottomLayer] ne $metal1 || [$via getTopLayer] ne $metal2 || ![$via isDefault]} {
      continue
    }
    set bottom {}
    set top {}
    set cuts 0
    foreach box [$via getBoxes] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box getTechLayer] eq $metal1} {
        set bottom $rect
      } elseif {[$box getTechLayer] eq $metal2} {
        set top $rect
      } else {
        incr cuts
      }
    }
    if {$cuts != 1} {
      continue
    }
    lassign $top x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    if {$area < $smallest} {
      set smallest $area
      set shapes {}
    }
    if {$area == $smallest} {
      lappend shapes [list $bottom $top]
    }
  }
  if {[llength $shapes] == 0} {
    error "the technology has no default via from [$metal1 getName] to [$metal2 getName]"
  }
  return $shapes
}

# access window of each output pin of a master on Metal2, in the master's own frame: the largest
# part of the pin's Metal1 shapes that holds a Via1 and stays the Metal2 spacing clear of every
# Metal2 pad that a Via1 anywhere on an input pin can have. an obstruction over the whole pin
# would also cover those pads, and the tie nets could then not reach the inputs from Metal2.
proc spare_output_windows {master} {
  set tech [ord::get_db_tech]
  set metal1 [$tech findRoutingLayer 1]
  set spacing [[$tech findRoutingLayer 2] getSpacing]
  set vias [spare_via1_shapes]
  set keepouts {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $metal1} {
          continue
        }
        foreach via $vias {
          lassign $via bottom top
          set x_low [expr {[$box xMin] - [lindex $bottom 0]}]
          set x_high [expr {[$box xMax] - [lindex $bottom 2]}]
          set y_low [expr {[$box yMin] - [lindex $bottom 1]}]
          set y_high [expr {[$box yMax] - [lindex $bottom 3]}]
          if {$x_low <= $x_high && $y_low <= $y_high} {
            lappend keepouts [list [expr {$x_low + [lindex $top 0] - $spacing}] [expr {$y_low + [lindex $top 1] - $spacing}] \
              [expr {$x_high + [lindex $top 2] + $spacing}] [expr {$y_high + [lindex $top 3] + $spacing}]]
          }
        }
      }
    }
  }

  set windows {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set best {}
    set best_area 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $metal1} {
          continue
        }
        # the largest free rectangle, from every strip between two edges across the shape
        set edges [list [$box xMin] [$box xMax]]
        foreach keepout $keepouts {
          foreach x [list [lindex $keepout 0] [lindex $keepout 2]] {
            if {$x > [$box xMin] && $x < [$box xMax]} {
              lappend edges $x
            }
          }
        }
        set edges [lsort -integer -unique $edges]
        foreach x0 [lrange $edges 0 end-1] {
          foreach x1 [lrange $edges [expr {[lsearch $edges $x0] + 1}] end] {
            set blocked {}
            foreach keepout $keepouts {
              lassign $keepout kx0 ky0 kx1 ky1
              if {$kx0 < $x1 && $kx1 > $x0} {
                lappend blocked [list $ky0 $ky1]
              }
            }
            set y [$box yMin]
            foreach span [concat [lsort -integer -index 0 $blocked] [list [list [$box yMax] [$box yMax]]]] {
              lassign $span y0 y1
              set top [expr {min($y0, [$box yMax])}]
              if {$top > $y} {
                set fits 0
                foreach via $vias {
                  lassign [lindex $via 0] bx0 by0 bx1 by1
                  if {$x1 - $x0 >= $bx1 - $bx0 && $top - $y >= $by1 - $by0} {
                    set fits 1
                  }
                }
                set area [expr {($x1 - $x0) * ($top - $y)}]
                if {$fits && $area > $best_area} {
                  set best [list $x0 $y $x1 $top]
                  set best_area $area
                }
              }
              set y [expr {max($y, $y1)}]
            }
          }
        }
      }
    }
    dict set windows [$mterm getName] $best
  }
  return $windows
}

# a box of a master's frame placed with an instance
proc spare_placed_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign $box x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 {}
    MX {lassign [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] x0 y0 x1 y1}
    MY {lassign [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] x0 y0 x1 y1}
    R180 {lassign [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] x0 y0 x1 y1}
    default {error "[$inst getName] stands in orientation [$inst getOrient]"}
  }
  set origin [$inst getBBox]
  return [list [expr {$x0 + [$origin xMin]}] [expr {$y0 + [$origin yMin]}] [expr {$x1 + [$origin xMin]}] [expr {$y1 + [$origin yMin]}]]
}

# the access window of every open output of the level's spare cells, as instance, pin and box
proc spare_output_boxes {} {
  set windows {}
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "$::env(SPARE_PREFIX)*" [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master getName] in [list $::env(TIE_LOW) $::env(TIE_HIGH)]} {
      continue
    }
    if {![dict exists $windows [$master getName]]} {
      dict set windows [$master getName] [spare_output_windows $master]
    }
    dict for {pin box} [dict get $windows [$master getName]] {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        continue
      }
      lappend boxes [$inst getName] $pin [expr {$box eq "" ? "" : [spare_placed_box $inst $box]}]
    }
  }
  return $boxes
}

# Metal2 obstructions over the windows of the spare outputs, on cells that stay where they are from
# here on, so that no wire of another net shuts an output in
proc block_spare_outputs {} {
  set block [ord::get_db_block]
  set metal2 [[ord::get_db_tech] findRoutingLayer 2]
  set count 0
  foreach {name pin box} [spare_output_boxes] {
    if {$box eq ""} {
      error "spare output $name/$pin has no access window clear of its inputs"
    }
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
    odb::dbObstruction_create $block $metal2 {*}$box
    incr count
  }
  return $count
}

# nets of the level's spare tie cells
proc spare_tie_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "$::env(SPARE_PREFIX)*" [$inst getName]] || [[$inst getMaster] getName] ni [list $::env(TIE_LOW) $::env(TIE_HIGH)]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}
