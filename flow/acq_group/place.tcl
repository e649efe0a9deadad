set script_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $results/reports

source $script_dir/setup.tcl
read_db $results/floorplan.odb
load_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# first global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# scan chains
set scan_masters [dict values $::env(SCAN_FLOP_MAP)]
set domains [scan_flops_by_clock $scan_masters]
if {[dict keys $domains] ne $::env(CLOCK_PORT)} {
  error "scan flops on the clocks [dict keys $domains]"
}
set block [ord::get_db_block]
set chains {}
set chain 0
foreach band [gate_order [dict get $domains $::env(CLOCK_PORT)] $::env(SCAN_CHAINS)] {
  set start [[$block findBTerm "$::env(SCAN_IN)\[$chain\]"] getNet]
  lassign [link_scan_chain $start $band $::env(SYNC_FIRST_STAGE)] end first last
  connect_scan_output [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"] $end
  lappend chains $chain [llength $band] $first $last
  incr chain
}
write_scan_report $reports/scan_chains.tsv $chains

# spare cells
source $lib_dir/spares.tcl
place_spare_cells

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect

# checks
check_placement -verbose -report_file_name $reports/check_placement.rpt
check_macros
check_supplies {VDD VSS}
check_constraints $reports/check_setup.rpt
check_spare_distance

# timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/place_hold.rpt
report_design_area

write_metrics $reports/place_metrics.tsv
write_worst_paths $reports/place_worst_paths.tsv 30
write_worst_paths $reports/place_worst_register_paths.tsv 30 -from [all_registers] -to [all_registers]

write_db $results/place.odb
write_def $results/placed.def
write_verilog $results/placed.v
