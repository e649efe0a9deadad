# side of a macro that its signal pins face
proc pin_edge {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
      set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr count
    }
  }
  set dx [expr {($x / $count - ([$box xMin] + [$box xMax]) / 2.0) / [$box dx]}]
  set dy [expr {($y / $count - ([$box yMin] + [$box yMax]) / 2.0) / [$box dy]}]
  if {abs($dx) > abs($dy)} {
    return [expr {$dx < 0 ? "west" : "east"}]
  }
  return [expr {$dy < 0 ? "south" : "north"}]
}

# strip of a pin: west or east of the partition column. a partition's pins on its west and
# north edges are fed from the west strip, those on its east edge from the east strip.
proc strip_of {box column_west column_east} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  return [expr {$x >= $column_east ? "east" : "west"}]
}

# repeater places along the corridor from west to east: its two ends, just inside the fence
# that closes it to other cells, and even steps of at most segment um between them
proc corridor_stops {segment master_name} {
  set block [ord::get_db_block]
  set column [[$block findInst u_group0] getBBox]
  set halo [ord::microns_to_dbu $::env(PARTITION_HALO)]
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  set west [expr {[$column xMin] - $halo}]
  set length [expr {[$column dx] + 2 * $halo - $width}]
  set count [expr {int(ceil(double($length) / [ord::microns_to_dbu $segment]))}]
  set stops {}
  for {set index 0} {$index <= $count} {incr index} {
    lappend stops [expr {$west + $index * $length / $count}]
  }
  return $stops
}

# a chain of repeaters through the corridor from net's driver side to the far strip, on row
# lane of the corridor. the far pins move to the chain's end, whose net is returned. the
# repeaters are fixed once legal, so that no later placement step bunches them.
proc corridor_chain {net driver_side far master_name segment lane prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set column [[$block findInst u_group0] getBBox]
  set core [$block getCoreArea]
  set height [$master getHeight]
  set bottom [expr {[$column yMax] + [ord::microns_to_dbu $::env(PARTITION_CHANNEL)]}]
  set first_row [expr {[$core yMin] + (($bottom - [$core yMin] + $height - 1) / $height) * $height}]
  set rows [expr {([$core yMax] - 2 * $height - $first_row) / $height}]
  set y [expr {$first_row + ($lane % $rows) * $height}]
  set stops [corridor_stops $segment $master_name]
  set places [expr {$driver_side eq "west" ? $stops : [lreverse $stops]}]
  set input $net
  set index 0
  foreach x $places {
    set name "${prefix}_$index"
    set repeater [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_out"]
    [$repeater findITerm A] connect $input
    [$repeater findITerm X] connect $output
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set input $output
    incr index
  }
  foreach pin $far {
    $pin disconnect
    $pin connect $input
  }
  return $input
}

# the corridor's repeaters stay where legalization put them
proc fix_corridor {pattern} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  return $fixed
}

# the nets between the two strips take the north corridor. each one gets a chain of repeaters
# from the corridor's entrance on its driver's side to the entrance on the far side, and its
# loads in the far strip move to the end of the chain. the repeaters stand in the corridor's
# rows, so the router has no shorter way through the channels, whose ends the configuration
# bus fills.
proc corridor_repeaters {master_name segment skip_nets} {
  set block [ord::get_db_block]
  set column [[$block findInst u_group0] getBBox]
  set column_west [expr {[$column xMin] - [ord::microns_to_dbu $::env(PARTITION_HALO)]}]
  set column_east [expr {[$column xMax] + [ord::microns_to_dbu $::env(PARTITION_HALO)]}]
  set east_edge [expr {[$column xMax] - [ord::microns_to_dbu 1]}]

  set crossings {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL RESET SCAN}} {
      continue
    }
    if {[$net getName] in $skip_nets} {
      continue
    }
    set driver_side ""
    set far {}
    set sides {}
    foreach iterm [$net getITerms] {
      set side [strip_of [$iterm getBBox] $column_west $east_edge]
      if {[$iterm isOutputSignal]} {
        if {[[[$iterm getInst] getMaster] getName] in [list $::env(TIE_HIGH) $::env(TIE_LOW)]} {
          set driver_side tie
          break
        }
        set driver_side $side
        set driver_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } else {
        lappend sides $side $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      set side [strip_of [$bterm getBBox] $column_west $east_edge]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver_side $side
        set driver_name [$bterm getName]
      } else {
        lappend sides $side $bterm
      }
    }
    # a tie net gets a tie cell beside each pin later
    if {$driver_side in {"" tie}} {
      continue
    }
    foreach {side pin} $sides {
      if {$side ne $driver_side} {
        lappend far $pin
      }
    }
    if {[llength $far] > 0} {
      lappend crossings $net $driver_side $far
      set first [lindex $far 0]
      set first_name [expr {[string match *dbBTerm* $first] ? [$first getName] : "[[$first getInst] getName]/[[$first getMTerm] getName]"}]
      puts "corridor: [$net getName] from $driver_name in the $driver_side strip to [llength $far] pins, first $first_name"
    }
  }

  set lane 0
  set repeaters 0
  foreach {net driver_side far} $crossings {
    corridor_chain $net $driver_side $far $master_name $segment $lane "corridor_[$net getId]"
    incr repeaters [llength [corridor_stops $segment $master_name]]
    incr lane
  }
  puts "corridor: [expr {[llength $crossings] / 3}] nets between the strips, $repeaters repeaters"
  return [expr {[llength $crossings] / 3}]
}

# strip of every cell of the top by its nearest unit: the merger's registers, the partitions'
# east pins and the east ports belong to the east strip, the other units' registers, the
# partitions' west and north pins and the other ports to the west strip. the logic between
# registers takes the strip of the nearest of them, found breadth first through nets of at most
# fanout_limit pins, so that a clock, reset or scan enable net joins nothing.
proc strip_labels {east_pattern west_pattern east_ports fanout_limit} {
  set block [ord::get_db_block]
  set column [[$block findInst u_group0] getBBox]
  set east_edge [expr {[$column xMax] - [ord::microns_to_dbu 1]}]
  set queue {}
  array set label {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp $east_pattern [$inst getName]]} {
      set label($inst) east
      lappend queue $inst
    } elseif {[regexp $west_pattern [$inst getName]]} {
      set label($inst) west
      lappend queue $inst
    }
  }
  set anchors {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend anchors [$iterm getNet] [expr {([[$iterm getBBox] xMin] >= $east_edge) ? "east" : "west"}]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL" && [$bterm getSigType] eq "SIGNAL"} {
      set side [expr {[regexp $east_ports [$bterm getName]] ? "east" : "west"}]
      lappend anchors [$bterm getNet] $side
    }
  }
  foreach {net side} $anchors {
    if {[llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![info exists label($inst)] && ![[$inst getMaster] isBlock]} {
        set label($inst) $side
        lappend queue $inst
      }
    }
  }
  set head 0
  while {$head < [llength $queue]} {
    set inst [lindex $queue $head]
    incr head
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set next [$other getInst]
        if {![info exists label($next)] && ![[$next getMaster] isBlock]} {
          set label($next) $label($inst)
          lappend queue $next
        }
      }
    }
  }
  return [array get label]
}
