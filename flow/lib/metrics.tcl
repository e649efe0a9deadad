# slack, cell count and areas of the loaded design, one figure a line.
proc write_metrics {file} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set channel [open $file w]
  puts $channel "wns_ns\t[format %.3f [worst_slack -max]]"
  puts $channel "tns_ns\t[format %.3f [total_negative_slack -max]]"
  puts $channel "hold_ns\t[format %.3f [worst_slack -min]]"
  puts $channel "cells\t$cells"
  puts $channel "cell_area_um2\t[format %.0f $cell_area]"
  puts $channel "macro_area_um2\t[format %.0f $macro_area]"
  puts $channel "core_area_um2\t[format %.0f $core_area]"
  puts $channel "utilization_pct\t[format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
  close $channel
}

# the worst setup paths, one per endpoint: slack, logic depth (gates other than buffers and
# inverters), buffers and inverters, startpoint and endpoint.
proc write_worst_paths {file count args} {
  set channel [open $file w]
  puts $channel "slack_ns\tdepth\tbuffers\tstart\tend"
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set start_inst [get_cells -quiet -of_objects $start]
    set depth 0
    set buffers 0
    foreach pin [$path pins] {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq "" || $inst eq $start_inst || [get_property $pin direction] ne "output"} {
        continue
      }
      if {[string match "*_buf_*" [get_property $inst ref_name]] || [string match "*_inv_*" [get_property $inst ref_name]]} {
        incr buffers
      } else {
        incr depth
      }
    }
    set slack [format %.3f [expr {[$path_end slack] * 1e9}]]
    puts $channel "$slack\t$depth\t$buffers\t[get_full_name $start]\t[get_full_name [$path pin]]"
  }
  close $channel
}

# the worst setup end among the registers of one unit, so that a loss shows at the stage that
# made it: stage, slack, startpoint and endpoint, appended to the file
proc write_unit_worst_end {file stage pattern} {
  set members {}
  foreach cell [get_cells -quiet $pattern] {
    dict set members [get_full_name $cell] 1
  }
  set registers {}
  foreach cell [all_registers -cells] {
    if {[dict exists $members [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  if {[llength $registers] == 0} {
    error "write_unit_worst_end: no register matches $pattern"
  }
  set path_end [lindex [find_timing_paths -path_delay max -to $registers -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    error "write_unit_worst_end: no timed path ends in $pattern"
  }
  set path [$path_end path]
  set slack [format %.3f [expr {[$path_end slack] * 1e9}]]
  set start [get_full_name [[$path start_path] pin]]
  set end [get_full_name [$path pin]]
  set new [expr {![file exists $file]}]
  set channel [open $file a]
  if {$new} {
    puts $channel "stage\tslack_ns\tstart\tend"
  }
  puts $channel "$stage\t$slack\t$start\t$end"
  close $channel
  puts "unit worst end: $stage $slack ns $start -> $end"
}
