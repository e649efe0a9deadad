set flow_dir [file normalize [file join [file dirname [info script]] .. flow acq_top]]
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

source $flow_dir/setup.tcl

proc fail {message} {
  puts "eco: FAIL: $message"
  exit 1
}

read_db $::env(ECO_START)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
# the change's wires stay below Metal5, so that Metal5 and the layers above keep release 1.2's masks
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# the change table
set rows {}
set channel [open $::env(ECO_TABLE)]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match "instance\t*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 3} {
    fail "unreadable row: $line"
  }
  lappend rows $fields
}
close $channel
puts "eco: [llength $rows] pin changes in $::env(ECO_TABLE)"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $pin on [$inst getName]"
  }
  return $iterm
}

# every net named by a pin is read before any pin moves
set nets {}
foreach row $rows {
  lassign $row inst_name pin net_ref
  find_iterm [find_inst $inst_name] $pin
  if {[string match "*/*" $net_ref] && ![dict exists $nets $net_ref]} {
    set slash [string last "/" $net_ref]
    set iterm [find_iterm [find_inst [string range $net_ref 0 [expr {$slash - 1}]]] [string range $net_ref [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "$net_ref has no net"
    }
    dict set nets $net_ref $net
  }
}

# the spare cells taken into use, as the table names them
set used {}
foreach row $rows {
  set inst_name [lindex $row 0]
  if {[string match "$::env(SPARE_PREFIX)*" $inst_name]} {
    dict set used $inst_name 1
  }
}
puts "eco: [dict size $used] spare cells taken into use"

set cells_before [llength [$block getInsts]]

# the pins leave their nets and join the change's nets. the spare cells and tie nets are dont_touch,
# so the mark is cleared on exactly what is edited.
set touched {}
set losing {}
foreach row $rows {
  lassign $row inst_name pin net_ref
  set inst [find_inst $inst_name]
  set iterm [find_iterm $inst $pin]
  if {[dict exists $nets $net_ref]} {
    set net [dict get $nets $net_ref]
  } else {
    set net [$block findNet $net_ref]
    if {$net eq "NULL"} {
      if {![string match "eco_*" $net_ref]} {
        fail "no net $net_ref"
      }
      set net [odb::dbNet_create $block $net_ref]
    }
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] 1
    dict set losing [$old getName] 1
  }
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] 1
}
if {[llength [$block getInsts]] != $cells_before} {
  fail "the cell count changed"
}

# what remains of the clusters keeps its mark
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "$::env(SPARE_PREFIX)*" $name] && ![dict exists $used $name]} {
    $inst setDoNotTouch 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[string match "$::env(SPARE_PREFIX)*" $name]} {
    $net setDoNotTouch 1
  }
}

# every other net's wiring becomes fixed special wiring in this session, so that the router routes
# the changed nets around it and moves no other wire. only the changed nets' routes are taken
# from this session into release 1.2's layout (scripts/eco_splice.py).
proc hold_wiring {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        fail "block via on [$net getName]"
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

# a net whose wire crosses a changed pin on Metal1 or Metal2 can shut it in, so it is routed again
# too where its wiring stays below Metal5
set reach [ord::microns_to_dbu $::env(ECO_PIN_CLEARANCE)]
set top_level [[[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
set pin_boxes {}
foreach row $rows {
  lassign $row inst_name pin
  set inst [find_inst $inst_name]
  set box [[find_iterm $inst $pin] getBBox]
  lappend pin_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
proc wire_state {net pin_boxes top_level} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  set crosses 0
  set above 0
  while {[$shapes next $shape]} {
    set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getTopLayer] getRoutingLevel] : [[$shape getTechLayer] getRoutingLevel]}]
    if {$layer > $top_level} {
      set above 1
    }
    if {$layer > 2} {
      continue
    }
    foreach box $pin_boxes {
      lassign $box x0 y0 x1 y1
      if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
        set crosses 1
      }
    }
  }
  return [list $crosses $above]
}
set freed {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  lassign [wire_state $net $pin_boxes $top_level] crosses above
  if {$crosses && !$above} {
    dict set touched [$net getName] 1
    lappend freed [$net getName]
  }
}
puts "eco: [llength $freed] nets that cross a changed pin are routed again: [join $freed { }]"

set held {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    hold_wiring $net
    lappend held $net
  }
}
puts "eco: wiring of [llength $held] other nets held"

# a net that only gains pins keeps its wire, to which the router joins the new pins. a net that
# loses a pin, and every net that crosses a changed pin, is routed again from its pins.
set kept_wires 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL" && ($::env(ECO_KEEP_WIRES) == 0 || [dict exists $losing $name] || $name in $freed)} {
    odb::dbWire_destroy [$net getWire]
  } elseif {[$net getWire] ne "NULL"} {
    incr kept_wires
  }
  set outputs 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {$outputs != 1} {
    fail "net $name has $outputs drivers"
  }
}
set channel [open $reports/eco_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
puts "eco: [dict size $touched] nets routed again, $kept_wires of them on their own wire"

global_route -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco: $antenna_nets nets break the antenna rule"
if {$antenna_nets > 0} {
  fail "antenna violations, and a metal-only change can place no diode"
}
if {[llength [$block getInsts]] != $cells_before} {
  fail "the cell count changed in routing"
}
# the held wiring has served, and only the changed nets' entries are taken from this session
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $results/eco_scratch.def
