# CHECK_DEF names the layout and CHECK_STAGE is placed or final. SPARE_PREFIX and SPARE_DISTANCE
# come from the level's config.mk, the rest of the flow settings from the environment.
set def_file $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
if {$stage ni {placed final}} {
  puts "FAIL stage $stage is neither placed nor final"
  exit 1
}
foreach variable {SPARE_PREFIX SPARE_DISTANCE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL flow/$::env(DESIGN_NAME)/config.mk sets no $variable"
    exit 1
  }
}
set prefix $::env(SPARE_PREFIX)
set limit $::env(SPARE_DISTANCE)
if {![string is double -strict $limit] || $limit <= 0} {
  puts "FAIL SPARE_DISTANCE is $limit, not a distance in um"
  exit 1
}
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

set block [ord::get_db_block]
set failures 0

# spare cells that a metal-only change took into use are logic. SPARES_USED names its change
# table, whose first column lists every instance whose pins the change moved.
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  if {![file exists $::env(SPARES_USED)]} {
    puts "FAIL missing $::env(SPARES_USED)"
    exit 1
  }
  set channel [open $::env(SPARES_USED)]
  foreach line [split [read $channel] "\n"] {
    set name [lindex [split $line "\t"] 0]
    if {[string match "$::env(SPARE_PREFIX)*" $name]} {
      dict set used $name 1
    }
  }
  close $channel
  if {[dict size $used] == 0} {
    puts "FAIL $::env(SPARES_USED) names no spare cell"
    exit 1
  }
}
proc is_used {inst} {
  return [dict exists $::used [$inst getName]]
}
proc fail {text} {
  incr ::failures
  puts "FAIL $text"
}
proc um {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}
proc nearest {points x y} {
  set distance Inf
  foreach {cluster cx cy} $points {
    set distance [expr {min($distance, abs($x - $cx) + abs($y - $cy))}]
  }
  return [um $distance]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# cluster mixes, as masters and counts
set logic_mix {
  sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1
  sg13g2_xor2_1 1 sg13g2_inv_1 2 sg13g2_buf_8 1 sg13g2_tielo 4 sg13g2_tiehi 1
}
set datapath_mix {
  sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1
  sg13g2_xor2_1 1 sg13g2_inv_1 1 sg13g2_buf_8 1 sg13g2_tielo 3 sg13g2_tiehi 1
}
set corridor_mix {sg13g2_buf_8 2 sg13g2_inv_2 2 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_tielo 1}
set tie_masters [list $::env(TIE_LOW) $::env(TIE_HIGH)]
set tie_loads_max 8
set spare_cell_share {1.0 2.0}
set corridor_level [info exists ::env(NORTH_CORRIDOR)]

proc is_register {master} {
  return [expr {[string match sg13g2_*df* $master] || [string match sg13g2_dlh* $master] || [string match sg13g2_dll* $master]}]
}
proc is_tie {inst} {
  return [expr {[[$inst getMaster] getName] in $::tie_masters}]
}
proc signal_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}
proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found $bterm
    }
  }
  return $found
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# spare cells by cluster
set spares {}
set masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "${prefix}*" $name]} {
    continue
  }
  if {![regexp "^[string map {. \\.} $prefix](\[cn\]\\d+)_\[a-z\]\[a-z0-9_\]*\[0-9\]\$" $name -> cluster]} {
    fail "spare $name does not name its cluster"
    continue
  }
  if {[string index $cluster 0] eq "n" && !$corridor_level} {
    fail "spare $name is in a corridor cluster, which this level has no corridor for"
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fail "spare $name is not placed"
  }
  dict lappend spares $cluster $inst
  dict incr masters [[$inst getMaster] getName]
}
if {[dict size $spares] == 0} {
  puts "FAIL no spare cells named ${prefix}* in $def_file"
  puts "check_spares: 1 failures"
  exit 1
}

# registers of the control logic, by instance path, near which a logic cluster keeps the full mix.
# a level that names none has the full mix in every logic cluster.
set control {}
if {[info exists ::env(SPARE_CONTROL_CELLS)] && $::env(SPARE_CONTROL_CELLS) ne ""} {
  if {![info exists ::env(SPARE_CONTROL_REACH)] || ![string is double -strict $::env(SPARE_CONTROL_REACH)]} {
    puts "FAIL flow/$::env(DESIGN_NAME)/config.mk sets SPARE_CONTROL_CELLS without a SPARE_CONTROL_REACH in um"
    exit 1
  }
  foreach inst [$block getInsts] {
    if {[is_register [[$inst getMaster] getName]] && ![string match "${prefix}*" [$inst getName]] && [regexp $::env(SPARE_CONTROL_CELLS) [$inst getName]]} {
      lappend control [$inst getName] {*}[centre $inst]
    }
  }
  if {[llength $control] == 0} {
    puts "FAIL no register matches SPARE_CONTROL_CELLS $::env(SPARE_CONTROL_CELLS)"
    exit 1
  }
}

# mix of each cluster and the cluster centres
set logic_clusters 0
set corridor_clusters 0
set full_clusters 0
set centres {}
set corridor_centres {}
dict for {cluster members} $spares {
  set counts {}
  foreach inst $members {
    dict incr counts [[$inst getMaster] getName]
  }
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set point [list $cluster [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  set near_control [expr {[llength $control] == 0}]
  if {[llength $control] > 0} {
    set control_distance [nearest $control [lindex $point 1] [lindex $point 2]]
    set near_control [expr {$control_distance <= $::env(SPARE_CONTROL_REACH)}]
  }
  if {[string index $cluster 0] ne "c"} {
    set mixes [list $corridor_mix]
  } elseif {$near_control} {
    set mixes [list $logic_mix]
  } else {
    set mixes [list $logic_mix $datapath_mix]
  }
  set matched ""
  foreach mix $mixes {
    set differences {}
    foreach master [lsort -unique [concat [dict keys $mix] [dict keys $counts]]] {
      set want [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
      set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
      if {$have != $want} {
        lappend differences "$have $master, expected $want"
      }
    }
    if {[llength $differences] == 0} {
      set matched $mix
      break
    }
  }
  if {$matched eq ""} {
    set why [expr {[string index $cluster 0] eq "c" && $near_control && [llength $control] > 0 ? [format " (%.0f um from control logic)" $control_distance] : ""}]
    fail "cluster $prefix$cluster$why has [join $differences {, }]"
  } elseif {$matched eq $logic_mix} {
    incr full_clusters
  }
  if {[string index $cluster 0] eq "c"} {
    incr logic_clusters
    lappend centres {*}$point
  } else {
    incr corridor_clusters
    lappend corridor_centres {*}$point
  }
}
if {$logic_clusters == 0} {
  fail "no logic cluster"
}
if {$corridor_level && $corridor_clusters == 0} {
  fail "no corridor cluster"
}

# count against the level's cells, as the sizing counts them
set level_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && (![string match "${prefix}*" [$inst getName]] || [is_used $inst])} {
    incr level_cells
  }
}
set spare_cells [expr {[tcl::mathop::+ {*}[dict values $masters]] - [dict size $used]}]
set share [expr {100.0 * $spare_cells / max($level_cells, 1)}]
# the share holds for the final layout, since the clock tree, port buffers and repair add 10 to
# 15% more cells after placement
lassign $spare_cell_share low high
if {$stage eq "final" && ($share < $low || $share > $high)} {
  fail [format "%d spare cells are %.2f%% of the level's %d cells, outside %s%% to %s%%" $spare_cells $share $level_cells $low $high]
}

# pins: inputs on the cluster's own tie nets, outputs open, clocks on the tree
set clock_ports $::env(CLOCK_PORTS)
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set from [drivers $net]
    if {[llength $from] != 1} {
      return [list none "[llength $from] drivers on [$net getName]" $gated]
    }
    set pin [lindex $from 0]
    if {[string match *dbBTerm* $pin]} {
      return [list port [$pin getName] $gated]
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list cell "$master [$inst getName]" $gated]
    }
    if {$net eq "NULL"} {
      return [list none "open input of [$inst getName]" $gated]
    }
  }
  return [list none "no clock port within 64 cells" $gated]
}

dict for {cluster members} $spares {
  foreach inst $members {
    set master [[$inst getMaster] getName]
    if {[is_used $inst]} {
      continue
    }
    if {[is_tie $inst]} {
      foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          fail "spare tie [$inst getName] drives no net"
        } elseif {![string match "$prefix${cluster}_*" [$net getName]]} {
          fail "spare tie [$inst getName] drives [$net getName], which is not its cluster's net"
        }
      }
      continue
    }
    foreach iterm [signal_iterms $inst] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail "spare output [pin_name $iterm] drives [$net getName]"
        }
        continue
      }
      if {$net eq "NULL"} {
        fail "spare input [pin_name $iterm] is open"
        continue
      }
      if {$pin eq "CLK" && [is_register $master]} {
        lassign [clock_source $net] kind source gated
        if {$kind ne "port" || $source ni $clock_ports} {
          fail "spare clock [pin_name $iterm] on [$net getName] comes from $source, not from a clock port"
        } elseif {$gated} {
          fail "spare clock [pin_name $iterm] on [$net getName] is behind a clock gate"
        } elseif {$stage eq "final" && [string match *dbBTerm* [lindex [drivers $net] 0]]} {
          fail "spare clock [pin_name $iterm] is on the port net [$net getName], not on a leaf of the tree"
        }
        continue
      }
      set from [drivers $net]
      set tie_master [expr {$pin eq "RESET_B" ? $::env(TIE_HIGH) : $::env(TIE_LOW)}]
      if {[llength $from] != 1 || [string match *dbBTerm* [lindex $from 0]]} {
        fail "spare input [pin_name $iterm] is on [$net getName], which no tie cell drives"
        continue
      }
      set driver [[lindex $from 0] getInst]
      if {![is_tie $driver]} {
        fail "spare input [pin_name $iterm] is on [$net getName], driven by [[$driver getMaster] getName] [$driver getName]"
      } elseif {![string match "$prefix${cluster}_tie_*" [$driver getName]]} {
        fail "spare input [pin_name $iterm] is tied by [$driver getName] of another cluster"
      } elseif {[[$driver getMaster] getName] ne $tie_master} {
        fail "spare input [pin_name $iterm] is tied by [[$driver getMaster] getName], expected $tie_master"
      }
    }
  }
}

# access windows of the open spare outputs on the final layout. a spare is reachable only where no
# Metal2 wire, via pad or patch of another net overlaps its window.
set blocked_outputs 0
set window_count 0
if {$stage eq "final"} {
  source [file join [file dirname [info script]] .. flow lib spares.tcl]
  set metal2 [[ord::get_db_tech] findRoutingLayer 2]
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set windows {}
  set bins {}
  foreach {name pin box} [spare_output_boxes] {
    if {[dict exists $used $name]} {
      continue
    }
    if {$box eq ""} {
      fail "spare output $name/$pin has no access window clear of its inputs"
      continue
    }
    lappend windows [list $name $pin $box]
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins $bx,$by [expr {[llength $windows] - 1}]
      }
    }
  }
  set window_count [llength $windows]
  set crossings {}
  proc metal2_shape {net x0 y0 x1 y1} {
    for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
      for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
        if {![dict exists $::bins $bx,$by]} {
          continue
        }
        foreach index [dict get $::bins $bx,$by] {
          lassign [lindex $::windows $index 2] wx0 wy0 wx1 wy1
          if {$x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
            dict set ::crossings $index [$net getName]
          }
        }
      }
    }
  }
  proc via_pads {via x y} {
    set pads {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $::metal2} {
        lappend pads [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
    return $pads
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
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
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        if {$last ne ""} {
          foreach pad [via_pads $via {*}$last] {
            metal2_shape $net {*}$pad
          }
        }
        set layer [$decoder getLayer]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        if {$layer eq $metal2 && $last ne ""} {
          lassign [$decoder getRect] dx0 dy0 dx1 dy1
          lassign $last x y
          metal2_shape $net [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]
        }
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$layer eq $metal2 && $last ne ""} {
          set half [expr {($rule eq "" ? [$layer getWidth] : [$rule getWidth]) / 2}]
          metal2_shape $net [expr {min([lindex $point 0], [lindex $last 0]) - $half}] [expr {min([lindex $point 1], [lindex $last 1]) - $half}] \
            [expr {max([lindex $point 0], [lindex $last 0]) + $half}] [expr {max([lindex $point 1], [lindex $last 1]) + $half}]
        }
        set last $point
      }
    }
  }
  dict for {index net} $crossings {
    lassign [lindex $windows $index] name pin box
    incr blocked_outputs
    if {$blocked_outputs <= 20} {
      puts [format "  %s/%s: window (%.3f, %.3f) to (%.3f, %.3f) crossed on Metal2 by %s" $name $pin {*}[lmap value $box {um $value}] $net]
    }
  }
  if {$blocked_outputs > 0} {
    fail "$blocked_outputs of $window_count spare outputs are shut in by Metal2 of other nets"
  }
}

# registers by clock domain, the clock port that their clock pin traces to through the tree and
# the clock gates. every register of the design must lie within reach of a spare flop of its own
# clock, so that a new register of any domain has one nearby.
set net_sources {}
proc net_source {net} {
  if {![dict exists $::net_sources $net]} {
    dict set ::net_sources $net [clock_source $net]
  }
  return [dict get $::net_sources $net]
}
set domain_registers {}
set domain_flops {}
foreach inst [$block getInsts] {
  if {![is_register [[$inst getMaster] getName]]} {
    continue
  }
  set spare [expr {[string match "${prefix}*" [$inst getName]] && ![is_used $inst]}]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    if {!$spare} {
      fail "register [$inst getName] has no clock net"
    }
    continue
  }
  lassign [net_source [$clock getNet]] kind source
  if {$kind ne "port" || $source ni $clock_ports} {
    if {!$spare} {
      fail "register [$inst getName] is clocked from $source, not from a clock port"
    }
    continue
  }
  if {$spare} {
    dict lappend domain_flops $source {*}[centre $inst]
  } else {
    dict lappend domain_registers $source [$inst getName] {*}[centre $inst]
  }
}
set domain_summary {}
foreach clock $clock_ports {
  if {![dict exists $domain_registers $clock]} {
    continue
  }
  set flops [expr {[dict exists $domain_flops $clock] ? [dict get $domain_flops $clock] : {}}]
  set registers [dict get $domain_registers $clock]
  set domain_worst -1.0
  set domain_worst_register ""
  set domain_far {}
  foreach {name x y} $registers {
    set distance Inf
    foreach {flop_x flop_y} $flops {
      set distance [expr {min($distance, abs($x - $flop_x) + abs($y - $flop_y))}]
    }
    set distance [um $distance]
    if {$distance > $domain_worst} {
      set domain_worst $distance
      set domain_worst_register $name
    }
    if {$distance > $limit} {
      lappend domain_far [list $name $distance [um $x] [um $y]]
    }
  }
  set count [expr {[llength $registers] / 3}]
  if {[llength $flops] == 0} {
    set farthest "no spare flop"
    puts [format "spares clock %s: %d registers, no spare flop" $clock $count]
  } else {
    set farthest [format "farthest register %.0f um" $domain_worst]
    puts [format "spares clock %s: %d registers, %d spare flops, farthest register %s at %.0f um (limit %s um)" \
      $clock $count [expr {[llength $flops] / 2}] $domain_worst_register $domain_worst $limit]
    foreach entry [lrange [lsort -real -decreasing -index 1 $domain_far] 0 9] {
      puts [format "  %s lies %.0f um from the nearest spare flop of $clock, at (%.0f, %.0f)" {*}$entry]
    }
  }
  if {[llength $domain_far] > 0} {
    fail [format "%d registers of %s lie farther than %s um from every spare flop of %s" [llength $domain_far] $clock $limit $clock]
  }
  lappend domain_summary [format "%s %d flops, %s" $clock [expr {[llength $flops] / 2}] $farthest]
}
dict for {clock flops} $domain_flops {
  if {![dict exists $domain_registers $clock]} {
    lappend domain_summary [format "%s %d flops, no register" $clock [expr {[llength $flops] / 2}]]
  }
}

# every tie net of the level within the fanout limit, and spare ties loading spare pins alone
set worst_tie_loads 0
foreach inst [$block getInsts] {
  if {![is_tie $inst]} {
    continue
  }
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      incr loads
      if {[string match "${prefix}*" [$inst getName]] && ![string match "${prefix}*" [[$load getInst] getName]]} {
        fail "spare tie [$inst getName] drives [pin_name $load], which is no spare"
      }
    }
    incr loads [llength [$net getBTerms]]
    set worst_tie_loads [expr {max($worst_tie_loads, $loads)}]
    if {$loads > $tie_loads_max} {
      fail "tie net [$net getName] of [$inst getName] has $loads loads, more than $tie_loads_max"
    }
  }
}

# registers that nothing shows, traced back from the output ports other than the scan outputs
# and from the inputs of macros and partitions, with the scan data pins left out as the
# equivalence check's held scan enable leaves them
set scan_out $::env(SCAN_OUT)
set pending {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] in {OUTPUT INOUT} && ![string match "${scan_out}*" [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [signal_iterms $inst] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
}
set seen_nets {}
set shown {}
for {set next 0} {$next < [llength $pending]} {incr next} {
  set net [lindex $pending $next]
  if {[dict exists $seen_nets $net]} {
    continue
  }
  dict set seen_nets $net 1
  foreach pin [drivers $net] {
    if {[string match *dbBTerm* $pin]} {
      continue
    }
    set inst [$pin getInst]
    if {[dict exists $shown $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set shown $inst 1
    foreach iterm [signal_iterms $inst] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
}
set unread 0
set unread_spares 0
foreach inst [$block getInsts] {
  if {![is_register [[$inst getMaster] getName]] || [dict exists $shown $inst]} {
    continue
  }
  incr unread
  if {[string match "${prefix}*" [$inst getName]] && ![is_used $inst]} {
    incr unread_spares
  } else {
    fail "register [$inst getName] reaches no output or macro, and is no spare"
  }
}

# distance of every cell of the level to the nearest logic cluster. a cell of the corridor may
# instead be that near a corridor cluster, and the corridor is the fence with the free rows above
# it, from the fence's south edge to the core's north edge.
set corridor_box {}
if {$corridor_level} {
  set corridor_group [$block findGroup corridor]
  if {$corridor_group eq "NULL" || [$corridor_group getRegion] eq "NULL"} {
    fail "$def_file has no corridor fence"
  } else {
    set box [lindex [[$corridor_group getRegion] getBoundaries] 0]
    set corridor_box [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
set worst 0.0
set worst_cell ""
set corridor_worst 0.0
set corridor_worst_cell ""
set corridor_cells 0
set far {}
set corridor_far {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || [is_tie $inst] || [string match "${prefix}*" $name]} {
    continue
  }
  lassign [centre $inst] x y
  set distance [nearest $centres $x $y]
  if {$corridor_box ne "" && $x >= [lindex $corridor_box 0] && $x <= [lindex $corridor_box 2] && $y >= [lindex $corridor_box 1]} {
    incr corridor_cells
    set distance [expr {min($distance, [nearest $corridor_centres $x $y])}]
    if {$distance > $corridor_worst} {
      set corridor_worst $distance
      set corridor_worst_cell $name
    }
    if {$distance > $limit} {
      lappend corridor_far [list $name $distance [um $x] [um $y]]
    }
    continue
  }
  if {$distance > $worst} {
    set worst $distance
    set worst_cell $name
  }
  if {$distance > $limit} {
    lappend far [list $name $distance [um $x] [um $y]]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 1 $far] 0 9] {
  puts [format "  %s lies %.0f um from the nearest logic cluster, at (%.0f, %.0f)" {*}$entry]
}
if {[llength $far] > 0} {
  fail [format "%d cells lie farther than %s um from a logic cluster" [llength $far] $limit]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $corridor_far] 0 9] {
  puts [format "  %s of the corridor lies %.0f um from the nearest cluster, at (%.0f, %.0f)" {*}$entry]
}
if {[llength $corridor_far] > 0} {
  fail [format "%d corridor cells lie farther than %s um from a logic or corridor cluster" [llength $corridor_far] $limit]
}
set corridor_summary [expr {$corridor_level ? [format ", %d corridor cells within %.0f um (%s)" $corridor_cells $corridor_worst $corridor_worst_cell] : ""}]

set by_master {}
foreach master [lsort [dict keys $masters]] {
  lappend by_master "[dict get $masters $master] $master"
}
set window_summary [expr {$stage eq "final" ? [format ", %d of %d outputs reachable" [expr {$window_count - $blocked_outputs}] $window_count] : ""}]
puts [format "spares %s %s: %d logic (%d full) and %d corridor clusters, %d cells (%.2f%% of %d: %s), worst distance %.0f um at %s%s (limit %s um), spare flops by clock: %s, tie nets up to %d loads, %d unread registers (%d spares)%s: %s" \
  $::env(DESIGN_NAME) $stage $logic_clusters $full_clusters $corridor_clusters $spare_cells $share $level_cells [join $by_master {, }] \
  $worst $worst_cell $corridor_summary $limit [join $domain_summary {, }] $worst_tie_loads $unread $unread_spares $window_summary [expr {$failures > 0 ? "FAIL" : "pass"}]]
if {[dict size $used] > 0} {
  puts "spares taken into use, counted as logic: [dict size $used] ([join [lsort [dict keys $used]] { }])"
}
if {$failures > 0} {
  puts "check_spares: $failures failures"
  exit 1
}
puts "check_spares: pass"
