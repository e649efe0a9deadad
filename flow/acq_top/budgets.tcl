# the partitions' pin budgets as timing arcs for the top's repair, at the budget corner only.
# a budget counts from the mean clock arrival at a partition's registers, which is the arrival at
# its clock pin plus its own mean insertion from the partition's clock report. an output is seen
# driven that late (a cell arc from the clock pin) and an input is checked that early (a setup arc
# to the clock pin), each with BUDGET_MARGIN kept. left to the partitions' own arcs, repair met
# timing with 1.1 ns to spare through chains of buf_2 and kept only 0.30 ns of the configuration
# budget.
proc partition_budgets {} {
  foreach file [list $::env(BOUNDARY_BUDGETS) $::env(BLOCK_CLOCKS)] {
    if {![file exists $file]} {
      error "partition budgets: no $file"
    }
  }
  source $::env(BOUNDARY_BUDGETS)
  set corner $::env(BUDGET_CORNER)
  # stages before the tree time the slow corner alone
  set corner_args {}
  if {[info exists ::env(REPAIR_CORNERS)]} {
    set corner_args [list -corner $corner]
  }

  set insertion ""
  set clocks [open $::env(BLOCK_CLOCKS)]
  foreach line [split [read $clocks] "\n"] {
    if {[lindex $line 0] eq $budget_clock && [lindex $line 1] eq $corner && [lindex $line 2] eq "registers"} {
      set insertion [lindex $line 5]
    }
  }
  close $clocks
  if {$insertion eq ""} {
    error "partition budgets: no mean register insertion of $budget_clock at $corner in $::env(BLOCK_CLOCKS)"
  }

  # the late cell derate scales an assigned cell arc too, so the output arc is divided by it
  set period [get_property [get_clocks $budget_clock] period]
  set late_derate $::env(BUDGET_LATE_DERATE)
  set margin $::env(BUDGET_MARGIN)
  set uncertainty $::env(BUDGET_UNCERTAINTY)
  set pins 0
  foreach partition [get_cells -filter "ref_name == $::env(BLOCK_NAME)"] {
    set name [get_full_name $partition]
    set clock_pin [get_pins $name/$budget_clock]
    foreach {group way ports budget} $port_budgets {
      foreach port $ports {
        foreach pin [get_pins -quiet $name/$port] {
          if {$way eq "output"} {
            set arc [expr {($insertion + $period - $uncertainty - $budget + $margin) / $late_derate}]
            set_assigned_delay -cell -max {*}$corner_args -from $clock_pin -to $pin $arc
          } else {
            set check [expr {$period - $uncertainty - $insertion - $budget + $margin}]
            set_assigned_check -setup -max {*}$corner_args -clock rise -from $clock_pin -to $pin $check
          }
          incr pins
        }
      }
    }
  }
  if {$pins == 0} {
    error "partition budgets: no partition pin of a budget group"
  }
  puts [format "partition budgets: %d pins at %s, mean insertion %.3f ns, margin %.2f ns" $pins $corner $insertion $margin]
}
