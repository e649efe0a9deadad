# clock insertion delay of a level at one corner: the arrival of the rising edge at every
# register clock pin, from the clock port, on the final layout with sign-off's parasitics
set level $::env(DESIGN_NAME)
source [file join [file dirname [info script]] .. flow $level setup.tcl]
read_db $::env(VIEW_LAYOUT)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_constraints constraints/$level/func.sdc
set_propagated_clock [all_clocks]

# the tree alone. the constraints' OCV derates would widen every spread by 10% of the latency.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set corner $::env(SIGNOFF_CORNER)
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-8s %-22s %-40s %6s %8s %8s %8s %8s" clock corner sinks count min_ns mean_ns max_ns spread_ns]
foreach clock [all_clocks] {
  array unset early
  array unset late
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set sinks registers
    if {[$master isBlock]} {
      set sinks "[$master getName]/[get_property $pin lib_pin_name]"
    }
    lappend early($sinks) [get_property $pin arrival_min_rise]
    lappend late($sinks) [get_property $pin arrival_max_rise]
  }
  foreach sinks [lsort [array names early]] {
    set least [tcl::mathfunc::min {*}$early($sinks)]
    set most [tcl::mathfunc::max {*}$late($sinks)]
    set mean [expr {([tcl::mathop::+ {*}$early($sinks)] + [tcl::mathop::+ {*}$late($sinks)]) / (2.0 * [llength $early($sinks)])}]
    puts $report [format "%-8s %-22s %-40s %6d %8.3f %8.3f %8.3f %8.3f" [get_name $clock] $corner $sinks [llength $early($sinks)] $least $mean $most [expr {$most - $least}]]
  }
}
close $report
