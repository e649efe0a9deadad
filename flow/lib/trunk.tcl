# the nets of a clock above its last buffer level. the search runs from the clock port through
# the inputs in tree_pins (buffers, inverters and clock gates, as MASTER:PIN patterns), and a net
# is trunk where every load is one of trunk_loads. a net into a clock gate ends a branch, as a
# register does, and the tree below the gate has a trunk of its own.
proc clock_trunk_nets {port tree_pins trunk_loads} {
  set block [ord::get_db_block]
  set trunk {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set below {}
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      set pin "[[$inst getMaster] getName]:[[$iterm getMTerm] getName]"
      set in_tree 0
      foreach pattern $tree_pins {
        if {[string match $pattern $pin]} {
          set in_tree 1
        }
      }
      set in_trunk 0
      foreach pattern $trunk_loads {
        if {[string match $pattern $pin]} {
          set in_trunk 1
        }
      }
      if {!$in_trunk} {
        set leaf 1
      }
      if {!$in_tree} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend below [$out getNet]
        }
      }
    }
    if {!$leaf} {
      lappend trunk $net
    }
    lappend pending {*}$below
  }
  return $trunk
}

# the trunk nets of every clock of the level, CLOCK_PORTS, as one list
proc level_trunk_nets {} {
  set trunk {}
  foreach port $::env(CLOCK_PORTS) {
    lappend trunk {*}[clock_trunk_nets $port $::env(CLOCK_TREE_PINS) $::env(CLOCK_TRUNK_LOADS)]
  }
  return $trunk
}

# the places where a net's wire enters its pins, each grown by margin: the outline of a cell,
# and the pin itself on a hardened block or at a port
proc net_pin_boxes {net margin} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

# trunk nets with wire narrower than width um away from their pins, which the router
# leaves now and then where it turns the wide wire through a short step on the wrong way
proc narrow_trunk_nets {trunk width} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set min_width [ord::microns_to_dbu $width]
  set narrow {}
  foreach net $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set boxes [net_pin_boxes $net $site_width]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set rule ""
    set last ""
    set found 0
    while {!$found && [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
        set layer [$decoder getLayer]
        set rule ""
        set last ""
      } elseif {$opcode == $odb::dbWireDecoder_RULE} {
        set rule [$decoder getRule]
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        set layer [$decoder getLayer]
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          set segment_width [expr {$rule eq "" ? [$layer getWidth] : [$rule getWidth]}]
          if {$length >= [$layer getWidth] && $segment_width < $min_width} {
            set at_pin 0
            foreach end [list $point $last] {
              foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[lindex $end 0] >= $x0 && [lindex $end 0] <= $x1 && [lindex $end 1] >= $y0 && [lindex $end 1] <= $y1} {
                  set at_pin 1
                }
              }
            }
            if {!$at_pin || $length > $row_height} {
              set found 1
            }
          }
        }
        set last $point
      }
    }
    if {$found} {
      lappend narrow $net
    }
  }
  return $narrow
}

# every clock gate of the level, as instances whose Liberty cell is an integrated clock gate
proc level_clock_gates {} {
  set gates {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
      lappend gates [[ord::get_db_block] findInst [get_full_name $cell]]
    }
  }
  return $gates
}

# each clock gate moved to the mean place of the clock pins that its output reaches, so that it
# stands at the root of the group that it stops and the tree below it starts there. placement
# leaves a gate between its enable logic and its group, and the gate's weak output then drives
# the way to the group. run before the tree, when a gate's output still drives its registers.
proc place_clock_gates {} {
  set moved 0
  foreach gate [level_clock_gates] {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$gate getLocation] old_x old_y
    set distance [expr {abs($x - $old_x) + abs($y - $old_y)}]
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
    puts [format "clock gate %s: %d loads, moved %.0f um to their mean place" [$gate getName] [llength $xs] [ord::dbu_to_microns $distance]]
    incr moved
  }
  return $moved
}

# loads of each clock gate once the tree is built. a gate that drives registers itself must stay
# within the clock slew limit with its own weak output, so the count is reported
proc report_clock_gates {} {
  set direct 0
  set gates [level_clock_gates]
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[get_property [get_lib_cells -of_objects [get_cells [get_name [$iterm getInst]]]] is_buffer]} {
        incr buffers
      } else {
        incr registers
      }
    }
    if {$registers > 0} {
      incr direct
      puts "clock gate [$gate getName] drives $registers clock pins itself and $buffers buffers"
    }
  }
  puts "clock gates: [llength $gates], $direct of them driving clock pins without a buffer"
}
