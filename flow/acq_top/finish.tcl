set script_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $results/reports

source $script_dir/setup.tcl
source $lib_dir/decap.tcl
read_db $results/[expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "route"}].odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# layout hand-off, written ahead of extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_decap_report $reports/final_decap.tsv

# extraction
extract_routed $results/final.spef

# checks
check_supplies {VDD VSS}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
foreach corner $::env(REPAIR_CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $reports/final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/final_hold_$corner.rpt
  puts [format "corner %s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
report_clock_skew > $reports/final_skew.rpt
report_design_area
write_metrics $reports/final_metrics.tsv
write_worst_paths $reports/final_worst_paths.tsv 30

# static IR drop with the timer's default activity, fed from the TopMetal2 supply pins. the
# partitions draw no current in this analysis, so the figure is the top's own share.
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner $::env(IR_CORNER) -voltage_file $reports/final_ir_$net.csv
}
