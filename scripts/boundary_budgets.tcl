# the time that the top takes outside each partition pin group, against the group's budget in
# the partition's constraints. read flat at the slow corner in func, with the partitions' netlists
# linked and the sign-off command's parasitics of both levels. a budget counts from the mean clock
# arrival at the partition's own registers, so an input takes (arrival at the pin - that mean) and
# an output takes (that mean + period - setup uncertainty - required time at the pin). the run
# fails where the top takes more than the budget less BOUNDARY_MARGIN.
set margin $::env(BOUNDARY_MARGIN)
foreach file [list $::env(BOUNDARY_NETLIST) $::env(BOUNDARY_SPEF) $::env(BOUNDARY_BLOCK_NETLIST) $::env(BOUNDARY_BLOCK_SPEF) $::env(BOUNDARY_SDC) $::env(BOUNDARY_BUDGETS)] {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}
source [file join [file dirname [info script]] .. flow lib constraints.tcl]
source $::env(BOUNDARY_BUDGETS)

# flat netlist and parasitics
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BOUNDARY_BLOCK_NETLIST)
read_verilog $::env(BOUNDARY_NETLIST)
link_design $::env(DESIGN_NAME)
set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == $::env(BLOCK_NAME)"] {get_full_name $cell}]]
if {[llength $partitions] == 0} {
  puts "FAIL no instance of $::env(BLOCK_NAME)"
  exit 1
}
proc read_parasitics {} {
  read_spef $::env(BOUNDARY_SPEF)
  foreach instance $::partitions {
    read_spef -path $instance $::env(BOUNDARY_BLOCK_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_constraints $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]
read_parasitics

set clock [get_clocks $budget_clock]
set period [get_property $clock period]
proc ns {seconds} {
  expr {[sta::time_sta_ui $seconds]}
}

# mean register clock of each partition, midway between early and late
foreach instance $partitions {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {![string match $instance/* [get_full_name $pin]] || [get_property [$pin instance] is_macro]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
    set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
    set sum [expr {$sum + ([ns $late] + [ns $early]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    puts "FAIL no registers of $budget_clock in $instance"
    exit 1
  }
  set mean($instance) [expr {$sum / $count}]
  puts [format "%s: mean register clock %.3f ns over %d registers" $instance $mean($instance) $count]
}

# worst path through one partition pin, as {arrival, slack, setup uncertainty}. the flat netlist
# has no timing point at the pin itself, so an input is read at the cell pins that it drives inside
# the partition and an output at the cell pin inside that drives it. that counts the partition's
# own wire from its pin to the top, and leaves out the delay of the driving cell that its
# constraints add to an input, so the time taken errs high.
proc worst_through {pin way} {
  set direction [expr {$way eq "input" ? "input" : "output"}]
  set worst ""
  foreach leaf [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]] -filter "direction == $direction"] {
    foreach end [find_timing_paths -from $::clock -through $leaf -to $::clock -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {[$end is_path_delay]} {
        continue
      }
      set slack [ns [$end slack]]
      if {$worst ne "" && $slack >= [lindex $worst 1]} {
        continue
      }
      set arrival ""
      foreach point [$end points] {
        if {[get_full_name [$point pin]] eq [get_full_name $leaf]} {
          set arrival [ns [$point arrival]]
        }
      }
      if {$arrival eq ""} {
        error "no point at [get_full_name $leaf] on its own path"
      }
      with_output_to_variable text {report_checks -through $leaf -path_delay max -format full -digits 4}
      if {![regexp {clock uncertainty\s+(-?[0-9.]+)} $text -> uncertainty]} {
        error "no clock uncertainty on the path through [get_full_name $leaf]"
      }
      set worst [list $arrival $slack [expr {abs($uncertainty)}]]
    }
  }
  return $worst
}

# each pin group
set failures 0
puts [format "%-14s %-6s %9s %9s %9s %9s  %s" group way budget taken room slack worst_pin]
foreach {group way ports budget} $port_budgets {
  set taken ""
  set worst_pin ""
  set worst_slack ""
  foreach instance $partitions {
    foreach port $ports {
      set pins [get_pins -quiet $instance/$port]
      if {[llength $pins] == 0} {
        puts "FAIL $instance/$port matches no pin"
        incr failures
        continue
      }
      foreach pin $pins {
        set outside {}
        foreach net [get_nets -quiet -of_objects $pin] {
          lappend outside {*}[lsearch -all -inline -not -glob [lmap other [get_pins -quiet -of_objects $net] {get_full_name $other}] $instance/*]
        }
        if {[llength $outside] == 0} {
          incr unused($group)
          continue
        }
        set found [worst_through $pin $way]
        if {$found eq ""} {
          puts "FAIL no timed path through [get_full_name $pin]"
          incr failures
          continue
        }
        lassign $found arrival slack uncertainty
        if {$way eq "input"} {
          set time [expr {$arrival - $mean($instance)}]
        } else {
          set time [expr {$mean($instance) + $period - $uncertainty - ($arrival + $slack)}]
        }
        if {$taken eq "" || $time > $taken} {
          set taken $time
          set worst_pin [get_full_name $pin]
        }
        if {$worst_slack eq "" || $slack < $worst_slack} {
          set worst_slack $slack
        }
      }
    }
  }
  if {$taken eq ""} {
    continue
  }
  set room [expr {$budget - $taken}]
  set note [expr {[info exists unused($group)] ? "  ($unused($group) pins open at the top)" : ""}]
  puts [format "%-14s %-6s %9.2f %9.2f %9.2f %9.2f  %s%s" $group $way $budget $taken $room $worst_slack $worst_pin $note]
  if {$room < $margin} {
    puts [format "FAIL %s: the top takes %.2f ns of a %.2f ns budget, less than the margin of %.2f ns is left" $group $taken $budget $margin]
    incr failures
  }
}
if {$failures > 0} {
  puts "boundary budgets: fail"
  exit 1
}
puts [format "boundary budgets: pass, the top leaves at least %.2f ns of every partition budget" $margin]
