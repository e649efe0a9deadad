set flow_dir [file normalize [file join [file dirname [info script]] .. flow acq_top]]
source $flow_dir/setup.tcl

# the changed nets on a final layout: drivers, loads, wire, and the worst slew, setup and hold
# slack at the three corners of the flow's repair, from the layout's own extraction
read_db $::env(REPORT_LAYOUT).odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_LAYOUT).spef

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [open $::env(REPORT_NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
set out [open $::env(REPORT_OUT) w]
puts $out "net\tdriver\tloads\twire_um\tslew_ns\tsetup_ns\thold_ns"
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $out "$name\tabsent\t\t\t\t\t"
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [odb::dbWire_getLength $wire] / double($dbu)}]
  set slew 0.0
  foreach pin $loads {
    set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
  }
  if {$driver eq ""} {
    puts $out [format "%s\t%s\t%d\t%.0f\t%.3f\t\t" $name none [llength $loads] $length $slew]
    continue
  }
  set setup [get_property [get_pins $driver] slack_max]
  set hold [get_property [get_pins $driver] slack_min]
  puts $out [format "%s\t%s\t%d\t%.0f\t%.3f\t%s\t%s" $name $driver [llength $loads] $length $slew \
    [expr {[string is double -strict $setup] ? [format %.3f $setup] : $setup}] [expr {[string is double -strict $hold] ? [format %.3f $hold] : $hold}]]
}
close $out
