# CHECK_DEF names the layout and CHECK_STAGE is placed or final. the level's flow settings
# come from the environment, as for the flow's own stages.
set def_file $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
if {$stage ni {placed final}} {
  puts "FAIL stage $stage is neither placed nor final"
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
set tech [ord::get_db_tech]
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# cells and macros
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      fail "cell [$inst getName] is not placed"
    }
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}

# utilization
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[info exists ::env(FINAL_UTILIZATION)]} {
  set target $::env(FINAL_UTILIZATION)
  set tolerance $::env(UTILIZATION_TOLERANCE)
  set expected $placed
  if {$stage eq "placed"} {
    set expected [expr {100.0 * ($cell_area * (1.0 + $::env(PLACE_GROWTH)) + $macro_area) / $core_area}]
  }
  puts [format "utilization %.1f%% now, %.1f%% expected on the final layout, target %s%% +- %s" $placed $expected $target $tolerance]
  if {abs($expected - $target) > $tolerance} {
    fail [format "expected final utilization %.1f%% is outside %s +- %s%%" $expected $target $tolerance]
  }
} else {
  puts [format "utilization %.1f%%, no target at this level" $placed]
}

# macros: edge, orientation, pins towards the core, keep-outs
set halo [ord::microns_to_dbu $::env(MACRO_PLACE_HALO)]
set planned {}
foreach entry $::env(MACRO_PLACEMENT) {
  lassign [split $entry :] prefix edge orientation pin_side
  set found {}
  foreach inst $macros {
    if {[$inst getName] eq $prefix || [string match "$prefix.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] macros under $prefix, expected one"
    continue
  }
  set inst [lindex $found 0]
  lappend planned $inst
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "$prefix is [$inst getOrient], expected $orientation"
  }
  switch $edge {
    north {set flush [expr {[$box yMax] == [$core yMax]}]}
    south {set flush [expr {[$box yMin] == [$core yMin]}]}
    west {set flush [expr {[$box xMin] == [$core xMin]}]}
    east {set flush [expr {[$box xMax] == [$core xMax]}]}
    default {set flush 0}
  }
  if {!$flush} {
    fail "$prefix does not stand on the $edge edge of the core"
  }
  set pin_x 0.0
  set pin_y 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr pin_count
    }
  }
  set dx [expr {($pin_x / $pin_count - ([$box xMin] + [$box xMax]) / 2.0) / [$box dx]}]
  set dy [expr {($pin_y / $pin_count - ([$box yMin] + [$box yMax]) / 2.0) / [$box dy]}]
  if {abs($dx) > abs($dy)} {
    set facing [expr {$dx < 0 ? "west" : "east"}]
  } else {
    set facing [expr {$dy < 0 ? "south" : "north"}]
  }
  if {$facing ne $pin_side} {
    fail "$prefix has its pins facing $facing, planned $pin_side"
  }
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach cell $cells {
    if {[overlap [$cell getBBox] $keep_out]} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells within $::env(MACRO_PLACE_HALO) um of $prefix"
  }
}

# every supply bar of every SRAM takes at least one via from the grid above it
set bars 0
set bare 0
set via_counts {}
foreach inst $macros {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$inst getITerm $mterm] getNet]
    set vias {}
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia]} {
            continue
          }
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          lappend vias [[$via getBottomLayer] getName] [$shape getBox]
        }
      }
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set bar [odb::Rect]
        $bar init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $bar
        set count 0
        foreach {bottom box} $vias {
          if {$bottom eq [$layer getName] && [overlap $box $bar]} {
            incr count
          }
        }
        incr bars
        lappend via_counts $count
        if {$count == 0} {
          incr bare
          if {$bare <= 10} {
            puts "  [$inst getName] [$mterm getName] bar at [format %.2f,%.2f [um [$bar xMin]] [um [$bar yMin]]] on [$layer getName] has no via"
          }
        }
      }
    }
  }
}
if {$bars > 0} {
  set sorted [lsort -integer $via_counts]
  puts "sram supply bars: $bars, [expr {$bars - $bare}] with a via, vias per bar [lindex $sorted 0] to [lindex $sorted end]"
  if {$bare > 0} {
    fail "$bare SRAM supply bars without a via"
  }
}

# partition column
if {[info exists ::env(PARTITION_COLUMN)]} {
  set previous ""
  foreach name $::env(PARTITION_COLUMN) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no partition $name"
      continue
    }
    lappend planned $inst
    if {[$inst getOrient] ne "R0"} {
      fail "partition $name is [$inst getOrient], expected R0"
    }
    if {$previous ne ""} {
      set upper [$previous getBBox]
      set lower [$inst getBBox]
      set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
      if {[$upper xMin] != [$lower xMin] || $gap < 0 || $gap > $::env(PARTITION_CHANNEL_MAX)} {
        fail "partition $name is not [$previous getName]'s neighbour in the column (channel [format %.2f $gap] um)"
      }
    }
    set previous $inst
  }
}
if {[llength $planned] != [llength $macros]} {
  fail "[llength $macros] macros in the design, [llength $planned] in the plan"
}

# pins
proc port_edge {bterm die} {
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box yMin] == [$die yMin]} {return south}
  return inside
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne $::env(SUPPLY_PIN_LAYER)} {
          fail "supply pin $name has a shape on [[$shape getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set planned_edge {}
  foreach edge {west north east south} {
    set variable IO_[string toupper $edge]_PINS
    if {[info exists ::env($variable)]} {
      foreach pattern $::env($variable) {
        if {[string match $pattern $name]} {
          lappend planned_edge $edge
        }
      }
    }
  }
  if {[llength [lsort -unique $planned_edge]] != 1} {
    fail "port $name matches the edges {$planned_edge} of the plan"
    continue
  }
  set edge [port_edge $bterm $die]
  if {$edge ne [lindex $planned_edge 0]} {
    fail "port $name is on the $edge edge, planned on the [lindex $planned_edge 0]"
  }
  set pin_box [$bterm getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    switch $edge {
      north {set blocked [expr {[$box yMax] == [$core yMax] && [$pin_box xMax] > [$box xMin] - $halo && [$pin_box xMin] < [$box xMax] + $halo}]}
      south {set blocked [expr {[$box yMin] == [$core yMin] && [$pin_box xMax] > [$box xMin] - $halo && [$pin_box xMin] < [$box xMax] + $halo}]}
      west {set blocked [expr {[$box xMin] == [$core xMin] && [$pin_box yMax] > [$box yMin] - $halo && [$pin_box yMin] < [$box yMax] + $halo}]}
      east {set blocked [expr {[$box xMax] == [$core xMax] && [$pin_box yMax] > [$box yMin] - $halo && [$pin_box yMin] < [$box yMax] + $halo}]}
      default {set blocked 0}
    }
    if {$blocked} {
      fail "port $name lies behind [$inst getName], which closes the $edge edge"
    }
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
        fail "port $name has a shape on [[$shape getTechLayer] getName], above $::env(MAX_ROUTING_LAYER)"
      }
    }
  }
}
set clock [$block findBTerm $::env(CLOCK_PORT)]
set clock_pin [lindex [$clock getBPins] 0]
set clock_box [$clock_pin getBBox]
set clock_layer [[[lindex [$clock_pin getBoxes] 0] getTechLayer] getName]
if {$::env(CLOCK_PIN_EDGE) in {west east}} {
  set along [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
  set length [um [$die dy]]
} else {
  set along [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
  set length [um [$die dx]]
}
set wanted [expr {$::env(CLOCK_PIN_OFFSET) eq "middle" ? $length / 2.0 : $::env(CLOCK_PIN_OFFSET)}]
if {$clock_layer ne $::env(CLOCK_PIN_LAYER) || [port_edge $clock $die] ne $::env(CLOCK_PIN_EDGE) || abs($along - $wanted) > 5.0} {
  fail "$::env(CLOCK_PORT) is on $clock_layer at [format %.1f $along] um along the [port_edge $clock $die] edge, planned on $::env(CLOCK_PIN_LAYER) at [format %.1f $wanted] um along the $::env(CLOCK_PIN_EDGE) edge"
}

# routing layers, against the specification's limits
set limits_file signoff/$::env(DESIGN_NAME).limits.toml
set channel [open $limits_file]
set limits [read $channel]
close $channel
if {![regexp {\ntop_layer = "([^"]+)"} $limits -> top_layer] || ![regexp {\ntop_supply_layer = "([^"]+)"} $limits -> top_supply_layer]} {
  fail "$limits_file gives no top_layer and top_supply_layer"
} else {
  if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
    fail "signals route up to $::env(MAX_ROUTING_LAYER), the limit is $top_layer"
  }
  if {$::env(SUPPLY_PIN_LAYER) ne $top_supply_layer} {
    fail "supply pins are on $::env(SUPPLY_PIN_LAYER), the limit is $top_supply_layer"
  }
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set high_wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
        if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
          incr high_wires
        }
      }
    }
  }
  if {$high_wires > 0} {
    fail "$high_wires signal wire segments above $top_layer"
  }
}

# scan chains
set scan_masters [dict values $::env(SCAN_FLOP_MAP)]
set plain_masters [dict keys $::env(SCAN_FLOP_MAP)]
set scan_flops 0
set spare_flops {}
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : ""}]
# spares that a metal-only change took into use, from the first column of its table, are logic
set spares_used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  if {![file exists $::env(SPARES_USED)]} {
    fail "missing $::env(SPARES_USED)"
  } else {
    set channel [open $::env(SPARES_USED)]
    foreach line [split [read $channel] "\n"] {
      set name [lindex [split $line "\t"] 0]
      if {$spare_prefix ne "" && [string match "$spare_prefix*" $name]} {
        dict set spares_used $name 1
      }
    }
    close $channel
  }
}
proc is_spare {inst} {
  set name [$inst getName]
  return [expr {$::spare_prefix ne "" && [string match "$::spare_prefix*" $name] && ![dict exists $::spares_used $name]}]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $plain_masters} {
    fail "flop [$inst getName] was not replaced by a scan flop"
  }
  if {$master in $scan_masters && [is_spare $inst]} {
    lappend spare_flops $inst
  } elseif {$master in $scan_masters} {
    incr scan_flops
  }
}

# loads of a net, followed through buffers, delay cells and inverters, each with its inversion count
proc sinks {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # the edge diodes on the scan ports are no part of the chains
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {[string match "*_buf_*" $master] || [string match "*_dlygate*" $master] || [string match "*_inv_*" $master]} {
      set step [string match "*_inv_*" $master]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[sinks [$out getNet] [expr {$inversions + $step}]]
        }
      }
    } else {
      lappend found [list $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list $bterm $inversions]
    }
  }
  return $found
}

set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set enable_loads [llength [$enable_net getITerms]]
if {$enable_loads > 8} {
  fail "$::env(SCAN_ENABLE) drives $enable_loads pins unbuffered"
}
set enabled 0
foreach sink [sinks $enable_net] {
  lassign $sink iterm inversions
  if {[string match *dbITerm* $iterm] && $inversions % 2 == 0 && [[$iterm getMTerm] getName] eq "SCE" && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
    if {[is_spare [$iterm getInst]]} {
      fail "spare flop [[$iterm getInst] getName] has its test enable on $::env(SCAN_ENABLE)"
    } else {
      incr enabled
    }
  }
}

if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_count $::env(SCAN_CHAINS)
  set balanced $chain_count
} else {
  set chain_count [expr {$::env(SCAN_CORE_CHAINS) + [llength $::env(SCAN_DOMAIN_CHAINS)]}]
  set balanced $::env(SCAN_CORE_CHAINS)
}
set partition_order [expr {[info exists ::env(PARTITION_COLUMN)] ? $::env(PARTITION_COLUMN) : {}}]
set chained 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "chain $chain has no scan ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  while 1 {
    set next [sinks $net]
    set data {}
    foreach entry $next {
      set sink [lindex $entry 0]
      if {[string match *dbBTerm* $sink]} {
        if {[$sink getName] eq [$scan_out getName]} {
          lappend data [list PORT $sink]
        }
      } elseif {[[$sink getMTerm] getName] eq "SCD"} {
        lappend data [list SCD $sink]
      } elseif {[[$sink getMTerm] getName] eq "$::env(SCAN_IN)\[$chain\]" && [[[$sink getInst] getMaster] isBlock]} {
        lappend data [list BLOCK $sink]
      }
    }
    if {[llength $data] != 1} {
      fail "chain $chain branches or breaks after [expr {$last eq "" ? "its scan input" : $last}]"
      break
    }
    lassign [lindex $data 0] kind sink
    if {$kind eq "PORT"} {
      break
    }
    if {$kind eq "BLOCK"} {
      lappend passed($chain) [[$sink getInst] getName]
      set net [[[$sink getInst] findITerm "$::env(SCAN_OUT)\[$chain\]"] getNet]
      if {$net eq "NULL"} {
        fail "chain $chain stops in [[$sink getInst] getName]"
        break
      }
      continue
    }
    set flop [$sink getInst]
    set last [$flop getName]
    if {[is_spare $flop]} {
      fail "chain $chain passes the spare flop $last"
    }
    incr length
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || $length > $scan_flops} {
      fail "chain $chain stops at $last"
      break
    }
  }
  if {$last ne "" && [regexp $::env(SYNC_FIRST_STAGE) $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  }
  if {$chain < $balanced} {
    lappend lengths $length
  }
  if {$chain < $balanced && [llength $partition_order] > 0} {
    set through [expr {[info exists passed($chain)] ? $passed($chain) : {}}]
    if {$through ne $partition_order} {
      fail "chain $chain passes the partitions {$through}, expected {$partition_order}"
    }
  }
  incr chained $length
}
# spare flops: scan enable on a tie-low cell and scan data on a tie cell
foreach flop $spare_flops {
  foreach {pin ties} [list SCE [list $::env(TIE_LOW)] SCD [list $::env(TIE_LOW) $::env(TIE_HIGH)]] {
    set net [[$flop findITerm $pin] getNet]
    set tie ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [[[$iterm getInst] getMaster] getName]
        }
      }
    }
    if {$net eq "NULL" || $tie ni $ties || [llength [$net getBTerms]] > 0} {
      fail "spare flop [$flop getName] has $pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on a tie cell ([join $ties {, }])"
    }
  }
}

puts "scan chains [join $lengths { }], $chained of $scan_flops scan flops, $enabled test enables on $::env(SCAN_ENABLE), [llength $spare_flops] spare flops off the chains"
if {$chained != $scan_flops} {
  fail "$chained flops on the chains, $scan_flops scan flops in the design"
}
if {$enabled != $scan_flops} {
  fail "$enabled of $scan_flops scan flops have their test enable on $::env(SCAN_ENABLE)"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths differ by more than one"
}

# each SRAM read port is captured by a flop within reach of its pin, through buffers if repair
# put any in
set read_ports 0
set farthest 0.0
foreach inst $macros {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach sink [sinks $net] {
      set load [lindex $sink 0]
      if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "D"} {
        set flop [[$load getInst] getBBox]
        set distance [um [expr {abs(([$flop xMin] + [$flop xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) + abs(([$flop yMin] + [$flop yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
        set farthest [expr {max($farthest, $distance)}]
        incr read_ports
        if {$distance > $::env(READ_FLOP_REACH)} {
          fail "[[$load getInst] getName] captures [$inst getName]/[[$iterm getMTerm] getName] [format %.0f $distance] um from the pin"
        }
      }
    }
  }
}
puts [format "sram read flops: %d, farthest %.0f um from its pin, limit %s um" $read_ports $farthest $::env(READ_FLOP_REACH)]

# on the routed layout, every SRAM signal net runs within twice its span: a longer wire goes
# round a macro between the SRAM and its logic. spans under 50 um count as 50 um.
if {$stage eq "final"} {
  set sram_nets 0
  set worst_ratio 0.0
  set worst_net ""
  foreach inst $macros {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        fail "SRAM net [$net getName] has no routed wire"
        continue
      }
      set xs {}
      set ys {}
      foreach pin [$net getITerms] {
        set box [$pin getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
      set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      set length [um [$wire getLength]]
      set ratio [expr {$length / max($span, 50.0)}]
      incr sram_nets
      if {$ratio > $worst_ratio} {
        set worst_ratio $ratio
        set worst_net [format "%s (%.0f um of wire for a span of %.0f um)" [$net getName] $length $span]
      }
      if {$ratio > 2.0} {
        fail [format "SRAM net %s has %.0f um of wire for a span of %.0f um" [$net getName] $length $span]
      }
    }
  }
  puts [format "sram nets: %d routed, worst %.2f times the span at %s" $sram_nets $worst_ratio $worst_net]
}

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
