set layout $::env(SLEW_LAYOUT)
set spef $::env(SLEW_SPEF)
set mode $::env(SLEW_MODE)
set corner $::env(SIGNOFF_CORNER)
set limit $::env(CLOCK_SLEW_LIMIT)
set report $::env(SLEW_REPORT)
foreach file [list $layout $spef $::env(SLEW_SDC)] {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}

# final layout and its parasitics
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
read_sdc $::env(SLEW_SDC)
read_spef $spef
set_propagated_clock [all_clocks]

# a parasitics file of another layout leaves nets bare, which would read as fast edges.
# the ECO leaves unread macro outputs open, and such a driver has no net or a net without a load,
# so it carries no wire and is counted apart. every other driver must be annotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> bare listing partial]} {
  puts "FAIL no annotation count"
  puts $annotation
  exit 1
}
set open_drivers {}
set bare_drivers {}
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    puts "FAIL unannotated driver $name not found"
    exit 1
  }
  # an unconnected pin of the layout gives NULL for its net
  set net [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $pin] NULL]
  set loads {}
  if {[llength $net] == 1} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $net] <= 1 && [llength $loads] == 0} {
    lappend open_drivers $name
  } else {
    lappend bare_drivers $name
  }
}
if {[llength $open_drivers] + [llength $bare_drivers] != $bare || [llength $bare_drivers] > 0 || $partial > 0} {
  puts "FAIL $spef does not annotate every driver of $layout"
  puts "$bare unannotated drivers, [llength $open_drivers] of them open, $partial partially annotated"
  foreach name $bare_drivers {
    puts "unannotated $name"
  }
  if {$partial > 0} {
    puts $annotation
  }
  exit 1
}
puts "drivers without load or parasitics: [llength $open_drivers]"

# every pin of the clock networks
set entries {}
set kinds {}
set measured {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      dict incr kinds port
      lappend entries [list [get_property $source slew_max] [get_full_name $source] port]
    }
  }
}
set block [ord::get_db_block]
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [[$block findInst [get_full_name $cell]] getMaster]
  if {[info exists ::env(BLOCK_NAME)] && [$master getName] eq $::env(BLOCK_NAME)} {
    set kind partition
    dict set measured [get_full_name $cell] 1
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[get_property $pin is_register_clock]} {
    set kind register
  } else {
    set kind [$master getName]
  }
  dict incr kinds $kind
  lappend entries [list [get_property $pin slew_max] [get_full_name $pin] $kind]
}
if {![dict exists $kinds register]} {
  puts "FAIL no clock reaches a register in $mode"
  exit 1
}
if {[info exists ::env(BLOCK_NAME)]} {
  set partitions [get_cells -quiet -hierarchical -filter "ref_name == $::env(BLOCK_NAME)"]
  if {[llength $partitions] == 0} {
    puts "FAIL no instance of $::env(BLOCK_NAME) in $layout"
    exit 1
  }
  foreach instance $partitions {
    if {![dict exists $measured [get_full_name $instance]]} {
      puts "FAIL no clock reaches [get_full_name $instance] in $mode"
      exit 1
    }
  }
}

# worst first
set entries [lsort -real -decreasing -index 0 $entries]
set over 0
foreach entry $entries {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}
set channel [open $report w]
puts $channel "clock slew, mode $mode, corner $corner, limit $limit ns"
puts $channel "parasitics $spef"
puts $channel "pins by kind: [join [lmap {kind count} [lsort -stride 2 -index 0 $kinds] {list $kind $count}] {, }]"
puts $channel [format "%-10s %-14s %s" "slew (ns)" kind pin]
foreach entry [lrange $entries 0 39] {
  lassign $entry slew name kind
  puts $channel [format "%-10.3f %-14s %s" $slew $kind $name]
}
puts $channel "\nopen drivers without load or parasitics: [llength $open_drivers]"
foreach name $open_drivers {
  puts $channel $name
}
close $channel

lassign [lindex $entries 0] worst worst_pin
set summary [format "%-6s %-21s worst %.3f ns at %s, %d clock pins, %d over %s ns" $mode $corner $worst $worst_pin [llength $entries] $over $limit]
if {$over > 0} {
  puts "clock slew FAIL $summary"
  exit 1
}
puts "clock slew pass $summary"
