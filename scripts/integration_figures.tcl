# prints the layout figures of the integration notes from a level's final database, as rows of
# their tables: outline, signal pins by edge, supply pins, grid and signal layers
read_db $::env(FIGURES_LAYOUT)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  format %.2f [ord::dbu_to_microns $value]
}

# outline
puts "outline [$block getName]"
puts "  die ([um [$die xMin]], [um [$die yMin]]) to ([um [$die xMax]], [um [$die yMax]]), [um [$die dx]] x [um [$die dy]] um"
puts "  core ([um [$core xMin]], [um [$core yMin]]) to ([um [$core xMax]], [um [$core yMax]])"

proc edge_of {box die} {
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}

# signal pins, one row for each bus, edge and layer. the position is the pin's centre along its edge
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bus $name
  set bit ""
  regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box $die]
      set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      set key [list $bus $edge [[$box getTechLayer] getName] [string tolower [$bterm getIoType]]]
      lappend positions($key) $along
      if {$bit ne ""} {
        lappend bits($key) $bit
      }
    }
  }
}
puts "signal pins"
foreach key [lsort -dictionary [array names positions]] {
  lassign $key bus edge layer direction
  set label $bus
  if {[info exists bits($key)]} {
    set sorted [lsort -integer $bits($key)]
    set label "$bus\[[lindex $sorted end]:[lindex $sorted 0]\]"
    if {[llength $sorted] != [lindex $sorted end] - [lindex $sorted 0] + 1} {
      set label "$bus ([llength $sorted] bits)"
    }
  }
  set sorted [lsort -integer $positions($key)]
  set span [um [lindex $sorted 0]]
  if {[llength $sorted] > 1} {
    set span "$span to [um [lindex $sorted end]]"
  }
  puts "   * - ``$label``"
  puts "     - $direction"
  puts "     - $edge"
  puts "     - $layer"
  puts "     - $span"
}

# supply pins, as stripes of one width and pitch
puts "supply pins"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  array unset stripes
  array unset ends
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set vertical [expr {[$box dy] > [$box dx]}]
      set width [expr {$vertical ? [$box dx] : [$box dy]}]
      set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      set key [list [[$box getTechLayer] getName] [expr {$vertical ? "vertical" : "horizontal"}] [um $width]]
      lappend stripes($key) $centre
      lappend ends($key) "[um [expr {$vertical ? [$box yMin] : [$box xMin]}]] to [um [expr {$vertical ? [$box yMax] : [$box xMax]}]]"
    }
  }
  foreach key [lsort [array names stripes]] {
    lassign $key layer direction width
    set centres [lsort -integer -unique $stripes($key)]
    set pitches {}
    for {set i 1} {$i < [llength $centres]} {incr i} {
      lappend pitches [um [expr {[lindex $centres $i] - [lindex $centres $i-1]}]]
    }
    set pitches [lsort -real -unique $pitches]
    set spans {}
    foreach span [lsort -unique $ends($key)] {
      lappend spans "[llength [lsearch -all -exact $ends($key) $span]] from $span um"
    }
    puts "  [$bterm getName] $layer $direction, [llength $centres] stripes $width um wide, pitch [expr {[llength $pitches] ? "[join $pitches { or }] um" : "none"}], centres [um [lindex $centres 0]] to [um [lindex $centres end]] um, [join $spans {, }]"
  }
}

# supply grid, wire by layer and width
puts "supply grid"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  array unset grid
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set vertical [expr {[$wire getDY] > [$wire getDX]}]
      set width [expr {$vertical ? [$wire getDX] : [$wire getDY]}]
      set length [expr {$vertical ? [$wire getDY] : [$wire getDX]}]
      set key [list [[$wire getTechLayer] getName] [expr {$vertical ? "vertical" : "horizontal"}] [um $width]]
      if {![info exists grid($key)]} {
        set grid($key) {0 0}
      }
      lassign $grid($key) count total
      set grid($key) [list [incr count] [expr {$total + $length}]]
    }
  }
  foreach key [lsort -dictionary [array names grid]] {
    lassign $key layer direction width
    lassign $grid($key) count total
    puts "  [$net getName] $layer $direction $width um: $count shapes, [format %.1f [expr {[ord::dbu_to_microns $total] / 1000.0}]] mm"
  }
}

# decap cells by master, with the kit's capacitance of each
source [file join [file dirname [info script]] .. flow lib decap.tcl]
puts "decap cells"
set decap_cells 0
set decap_area 0.0
set decap_capacitance 0.0
dict for {name entry} [decap_summary] {
  lassign $entry count area capacitance
  puts [format "  %s: %d cells, %.0f um2, %.1f pF" $name $count $area [expr {$capacitance / 1000.0}]]
  incr decap_cells $count
  set decap_area [expr {$decap_area + $area}]
  set decap_capacitance [expr {$decap_capacitance + $capacitance}]
}
puts [format "  total: %d cells, %.0f um2, %.1f pF" $decap_cells $decap_area [expr {$decap_capacitance / 1000.0}]]

# macros and their placement
puts "macros"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts "  [$inst getName] [[$inst getMaster] getName] [$inst getOrient] ([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]])"
  }
}
