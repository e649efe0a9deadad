set mode $::env(FLAT_MODE)
set corner $::env(SIGNOFF_CORNER)
set netlist $::env(FLAT_NETLIST)
set spef $::env(FLAT_SPEF)
set block_netlist $::env(FLAT_BLOCK_NETLIST)
set block_spef $::env(FLAT_BLOCK_SPEF)
set report $::env(FLAT_REPORT)
foreach file [list $netlist $spef $::env(FLAT_SDC) {*}$block_netlist {*}$block_spef] {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}
source [file join [file dirname [info script]] .. flow lib constraints.tcl]

# netlists, the partition's linked into each of its instances
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach file [list {*}$block_netlist $netlist] {
  read_verilog $file
}
link_design $::env(DESIGN_NAME)

set partitions {}
if {[info exists ::env(BLOCK_NAME)]} {
  set partitions [get_cells -hierarchical -quiet -filter "ref_name == $::env(BLOCK_NAME)"]
  if {[llength $partitions] == 0} {
    puts "FAIL no instance of $::env(BLOCK_NAME) in $netlist"
    exit 1
  }
}

# parasitics
# they are read again after the constraints, because a load set by the SDC is timed wrongly
# until the next read_spef, and the port budgets need the tree's arrivals before that
proc read_parasitics {} {
  upvar #0 spef spef block_spef block_spef partitions partitions
  read_spef $spef
  foreach instance $partitions {
    read_spef -path [get_full_name $instance] $block_spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_constraints $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# the netlist writer has no way to leave one bit of a bus pin open, so it gives each open bit
# (the unread SRAM outputs that the ECO disconnects) a wire of its own, which has a driver and
# no load. such a wire carries no path and is counted apart, as is an output on no net at all
# (a spare cell's). every other driver must be annotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
  puts "FAIL no annotation count"
  puts $annotation
  exit 1
}
set open_bits 0
set open_outputs 0
set bare_drivers {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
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
  set net [get_nets -quiet -of_objects $pin]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $net] == 0 && [get_property $pin direction] eq "output"} {
    incr open_outputs
  } elseif {[llength $net] == 1 && [llength $loads] == 0} {
    incr open_bits
  } else {
    lappend bare_drivers $name
  }
}
if {$open_bits + $open_outputs + [llength $bare_drivers] != $bare || [llength $bare_drivers] > 0} {
  puts "FAIL the parasitics do not annotate every driver"
  puts $annotation
  exit 1
}
puts "drivers without load or parasitics: $open_bits, outputs on no net: $open_outputs"

# setup and hold
set setup [worst_slack -max]
set hold [worst_slack -min]
set channel [open $report w]
puts $channel "flat timing, mode $mode, corner $corner, partitions [llength $partitions]"
puts $channel [format "setup %.3f ns, total %.3f ns" $setup [total_negative_slack -max]]
puts $channel [format "hold %.3f ns, total %.3f ns" $hold [total_negative_slack -min]]
close $channel
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report

# an empty timing graph gives an infinite slack, which must not pass
set summary [format "%-6s %-21s setup %.3f ns, hold %.3f ns, %d partitions" $mode $corner $setup $hold [llength $partitions]]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  puts "flat timing FAIL $summary, no timed path"
  exit 1
}
if {$setup < 0 || $hold < 0} {
  puts "flat timing FAIL $summary"
  exit 1
}

# the watched unit's worst end, on the same parasitics as sign-off, since the flow's own
# estimate of it read higher than sign-off in release 1.3's trial
if {[info exists ::env(WATCH_UNIT)] && $mode eq "func"} {
  source [file join [file dirname [info script]] .. flow lib metrics.tcl]
  write_unit_worst_end [file rootname $report]_unit_end.tsv flat_$corner $::env(WATCH_UNIT)
}
puts "flat timing pass $summary"
