set script_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $results/reports

source $script_dir/setup.tcl
source $lib_dir/decap.tcl
read_db $results/cts.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)

# diodes at the ports and at the partitions' pins
puts "placed [place_edge_diodes $::env(ANTENNA_CELL)] edge diodes"
puts "placed [place_partition_diodes $::env(ANTENNA_CELL) $::env(BLOCK_NAME) $::env(PARTITION_HALO)] partition diodes"
global_connect
detailed_placement

# spare outputs
source $lib_dir/spares.tcl
puts "[block_spare_outputs] spare outputs under Metal2 obstructions"

# global route
if {[info exists ::env(PRE_GLOBAL_ROUTE_HOOK)]} {
  source $::env(PRE_GLOBAL_ROUTE_HOOK)
}
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# east of the configuration pins the channels between partitions keep a share of their tracks
# for the scan links and the clock, so that most wires between the strips take the north corridor
set block [ord::get_db_block]
set partition_master [[ord::get_db] findMaster $::env(BLOCK_NAME)]
set config_east 0
foreach mterm [$partition_master getMTerms] {
  if {[string match config_* [$mterm getName]]} {
    set config_east [expr {max($config_east, [[$mterm getBBox] xMax])}]
  }
}
foreach index {1 2 3} {
  set box [[$block findInst u_group$index] getBBox]
  set above [[[$block findInst u_group[expr {$index - 1}]] getBBox] yMin]
  set region [lmap value [list [expr {[$box xMin] + $config_east}] [$box yMax] [$box xMax] $above] {ord::dbu_to_microns $value}]
  foreach {layer adjustment} $::env(CHANNEL_LAYER_ADJUSTMENTS) {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
}
global_route -congestion_report_file $reports/congestion.rpt

# repair on routed wires
estimate_parasitics -global_routing
file delete $reports/grt_unit_end.tsv
write_unit_worst_end $reports/grt_unit_end.tsv grt_before_repair $::env(WATCH_UNIT)
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(SETUP_REPAIR_FLAGS)
write_unit_worst_end $reports/grt_unit_end.tsv grt_after_setup_repair $::env(WATCH_UNIT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_unit_worst_end $reports/grt_unit_end.tsv grt_after_hold_repair $::env(WATCH_UNIT)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $reports/grt_setup.rpt
write_metrics $reports/grt_metrics.tsv
write_worst_paths $reports/grt_worst_paths.tsv 30
write_db $results/grt.odb

# antennas on the global routes, then decap and fill ahead of detailed routing
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
set decap_cells [insert_decap_cells]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $reports/route_check_placement.rpt

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [check_antennas -report_file $reports/route_antenna.rpt]
if {$violations > 0} {
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  check_antennas -report_file $reports/route_antenna.rpt
}
check_decap $decap_cells
check_supplies {VDD VSS}

write_db $results/route.odb
write_def $results/route.def
