# reads TRUNK_DEF with the level's LEF views and reports the wire of the trunk of every clock in
# CLOCK_PORTS by layer and width. the run fails where a clock has no trunk, or where a trunk
# segment lies off TRUNK_LAYERS or is narrower than TRUNK_WIDTH um. the way into a pin (a
# segment of at most one row that ends on a cell, a block's pin or a port of its net, with a
# site of room), a step shorter than the layer's own width and the router's patches are listed
# apart and not judged.
set def_file $::env(TRUNK_DEF)
if {![file exists $def_file]} {
  puts "FAIL missing $def_file"
  exit 1
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def_file
source [file join [file dirname [info script]] .. flow lib trunk.tcl]

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set allowed $::env(TRUNK_LAYERS)
set min_width [ord::microns_to_dbu $::env(TRUNK_WIDTH)]

proc at_pin {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc add_length {table key length} {
  upvar $table lengths
  if {![info exists lengths($key)]} {
    set lengths($key) 0.0
  }
  set lengths($key) [expr {$lengths($key) + $length}]
}

# segments of each trunk net, by clock
set failed_clocks {}
set summary {}
set details {}
foreach port $::env(CLOCK_PORTS) {
  array unset wire_length
  array unset access
  array unset steps
  array unset patches
  array unset bad
  set failures 0
  set lines {}
  set trunk [clock_trunk_nets $port $::env(CLOCK_TREE_PINS) $::env(CLOCK_TRUNK_LOADS)]
  if {[llength $trunk] == 0} {
    lappend lines "FAIL no trunk nets below $port"
    incr failures
  }
  foreach net $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend lines "FAIL trunk net [$net getName] is not routed"
      incr failures
      continue
    }
    set boxes [net_pin_boxes $net $site_width]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set rule ""
    set last ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
        set layer [$decoder getLayer]
        set rule ""
        set last ""
      } elseif {$opcode == $odb::dbWireDecoder_RULE} {
        set rule [$decoder getRule]
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        set layer [$decoder getLayer]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        incr patches([$layer getName])
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        if {$last ne ""} {
          set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          if {$length > 0} {
            set width [expr {$rule eq "" ? [$layer getWidth] : [$rule getWidth]}]
            set key "[$layer getName] [format %.2f [ord::dbu_to_microns $width]]"
            set length_um [ord::dbu_to_microns $length]
            if {[$layer getName] in $allowed && $width >= $min_width} {
              add_length wire_length $key $length_um
            } elseif {$length <= $row_height && ([at_pin $point $boxes] || [at_pin $last $boxes])} {
              add_length access $key $length_um
            } elseif {$length < [$layer getWidth]} {
              add_length steps $key $length_um
            } else {
              add_length wire_length $key $length_um
              incr bad($key)
              lappend lines "FAIL [$net getName] $key [format %.2f $length_um] um from ([ord::dbu_to_microns [lindex $last 0]], [ord::dbu_to_microns [lindex $last 1]])"
            }
          }
        }
        set last [lrange $point 0 1]
      }
    }
  }

  # one line for the clock, then its wire by layer and width
  set wires {}
  set table {}
  foreach key [lsort [array names wire_length]] {
    lassign $key layer width
    set count [expr {[info exists bad($key)] ? $bad($key) : 0}]
    lappend wires [format "%s %s um %.1f um" $layer $width $wire_length($key)]
    lappend table [format "  %-10s %9s %12.1f %9s" $layer $width $wire_length($key) [expr {$count > 0 ? "$count bad" : "ok"}]]
    if {$count > 0} {
      incr failures
    }
  }
  if {[llength $trunk] > 0 && [array size wire_length] == 0} {
    lappend lines "FAIL the trunk of $port has no wire"
    incr failures
  }
  foreach key [lsort [array names access]] {
    lappend lines [format "  way into pins on %s um: %.1f um" $key $access($key)]
  }
  foreach key [lsort [array names steps]] {
    lappend lines [format "  short steps on %s um: %.2f um" $key $steps($key)]
  }
  foreach layer [lsort [array names patches]] {
    lappend lines "  patches on $layer: $patches($layer)"
  }
  set verdict [expr {$failures > 0 ? "fail" : "pass"}]
  if {$failures > 0} {
    lappend failed_clocks $port
  }
  lappend summary [format "clock trunk of %s: %d nets, %s: %s" $port [llength $trunk] [expr {[llength $wires] > 0 ? [join $wires ", "] : "no wire"}] $verdict]
  lappend details "trunk of $port by layer and width"
  lappend details [format "  %-10s %9s %12s %9s" layer width_um length_um segments]
  lappend details {*}$table {*}$lines
}

# report
foreach line $summary {
  puts $line
}
foreach line $details {
  puts $line
}
if {[llength $failed_clocks] > 0} {
  puts "trunk_report: fail, off the rule: $failed_clocks"
  exit 1
}
puts "trunk_report: pass, the trunk of every clock ($::env(CLOCK_PORTS)) on $allowed at $::env(TRUNK_WIDTH) um or wider"
