set script_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $results/reports

source $script_dir/setup.tcl
read_db $results/place.odb
load_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)

# clock gates
puts "[place_clock_gates] clock gates at the root of their groups"
detailed_placement

# clock tree
# the kit's fanout limit of 8 holds on the tree too, so the leaf clusters stay at 8 sinks. the
# tree's own rule is left off, because the trunk gets its rule by name below.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none
set_propagated_clock [all_clocks]

# port budgets now count from the mean clock arrival of the built tree
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# repair after the tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/cts_hold.rpt
report_design_area
write_metrics $reports/cts_metrics.tsv
write_worst_paths $reports/cts_worst_paths.tsv 30

write_db $results/cts.odb
