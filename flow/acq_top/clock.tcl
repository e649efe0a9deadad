set script_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $results/reports

source $script_dir/setup.tcl
read_db $results/place.odb
load_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)

# the placement fences go before the tree, so that its buffers can stand among the read flops
# and the register file, which stay where placement put them. with the read flops fenced, the
# tree had to reach them from outside with 426 ps of slew. the corridor stays closed to all but
# its repeaters.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[$group getName] eq "corridor"} {
    continue
  }
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# port buffers
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
detailed_placement

# the east strip's clock is a branch of its own through the north corridor, with repeaters on
# the corridor's rows, because a clock wire through a channel has no room for a buffer over
# 1.75 mm. the branch starts at the corridor's west entrance and drives every clock pin in the
# east strip, and the tree builder then builds the trees below both ends.
# the clock enters through a buffer in the row below its pin, fixed there, so that the trunk
# starts with a straight drop from the pin. with the tree's first buffer placed freely, the
# router ran 62 um of narrow wire along the die edge to reach it.
set clock_pin [[$block findBTerm $::env(CLOCK_PORT)] getBBox]
set root_x [ord::dbu_to_microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set root_y [ord::dbu_to_microns [expr {[[$block getCoreArea] yMax] - [[[lindex [$block getRows] 0] getSite] getHeight]}]]
set root [insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net [get_nets -of_objects [get_ports $::env(CLOCK_PORT)]] \
  -location [list $root_x $root_y] -buffer_name clock_root -net_name clock_root]
detailed_placement
set input_pin [[$block findInst [get_name $root]] findITerm A]
set offset [expr {[ord::microns_to_dbu $root_x] - ([[$input_pin getBBox] xMin] + [[$input_pin getBBox] xMax]) / 2}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [[$block findInst [get_name $root]] getLocation] x y
[$block findInst [get_name $root]] setLocation [expr {$x + round(double($offset) / $site_width) * $site_width}] $y
fix_corridor clock_root*
detailed_placement

# the other clocks enter the same way, through a buffer in the row below a pin on the north
# edge or at the start of the row of a pin on the west edge. with the first buffer of the tree
# placed freely, the router reached it from the pin through narrow jogs on Metal5.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach port $::env(CLOCK_PORTS) {
  if {$port eq $::env(CLOCK_PORT)} {
    continue
  }
  set pin [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set west [expr {[$pin xMin] <= [[$block getDieArea] xMin]}]
  if {$west} {
    set location [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [expr {[$core yMin] + ($pin_y - [$core yMin]) / $row_height * $row_height}]]]
  } else {
    set location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns [expr {[$core yMax] - $row_height}]]]
  }
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net [get_nets -of_objects [get_ports $port]] \
    -location $location -buffer_name ${port}_root -net_name ${port}_root]
  detailed_placement
  set inst [$block findInst [get_name $buffer]]
  if {!$west} {
    set input_pin [[$inst findITerm A] getBBox]
    set offset [expr {$pin_x - ([$input_pin xMin] + [$input_pin xMax]) / 2}]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round(double($offset) / $site_width) * $site_width}] $y
  }
  $inst setPlacementStatus FIRM
  detailed_placement
  lassign [$inst getLocation] x y
  puts [format "%s enters through %s at (%.2f, %.2f)" $port [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set clock_net [[[$block findBTerm $::env(CLOCK_PORT)] getNet] getITerms]
foreach iterm $clock_net {
  if {[$iterm isInputSignal]} {
    set clock_net [[[$iterm getInst] findITerm X] getNet]
    break
  }
}
set column_east [[[$block findInst u_group0] getBBox] xMax]
set east_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getBBox] xMin] > $column_east} {
    lappend east_sinks $iterm
  }
}
set east_clock [corridor_chain $clock_net west $east_sinks $::env(CLOCK_REPEATER) $::env(CLOCK_REPEATER_SEGMENT) $::env(CLOCK_CORRIDOR_LANE) clock_east]
foreach inst [$block getInsts] {
  if {[string match clock_east_* [$inst getName]]} {
    [$block findGroup corridor] addInst $inst
  }
}
detailed_placement
fix_corridor clock_east_*
puts "east strip clock: [llength $east_sinks] pins behind [$east_clock getName]"

# clock gates
puts "[place_clock_gates] clock gates at the root of their groups"
detailed_placement

# clock tree
# the partitions' clock pins carry their internal latency in the timing views, and the tree
# builder balances the top's registers against it. leaf clusters stay at the fanout limit of 8,
# and the trunk gets its rule by name below.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none
set_propagated_clock [all_clocks]

# port budgets now count from the mean clock arrival of the built tree
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# repair after the tree
estimate_parasitics -placement
file delete $reports/cts_unit_end.tsv
write_unit_worst_end $reports/cts_unit_end.tsv cts_before_repair $::env(WATCH_UNIT)
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(SETUP_REPAIR_FLAGS)
write_unit_worst_end $reports/cts_unit_end.tsv cts_after_setup_repair $::env(WATCH_UNIT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
write_unit_worst_end $reports/cts_unit_end.tsv cts_after_hold_repair $::env(WATCH_UNIT)
check_placement -verbose -report_file_name $reports/cts_check_placement.rpt

report_clock_gates

# clock trunk rule
set trunk_layers [string map {- :} $::env(CLOCK_TRUNK_LAYERS)]
create_ndr -name clock_trunk -width [list $trunk_layers *2] -spacing [list $trunk_layers *2]
set trunk [level_trunk_nets]
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk] nets on rule clock_trunk"

# reports
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/cts_hold.rpt
report_design_area
write_metrics $reports/cts_metrics.tsv
write_worst_paths $reports/cts_worst_paths.tsv 30

write_db $results/cts.odb
