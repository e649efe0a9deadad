set script_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)

source $script_dir/setup.tcl
read_db $results/$::env(ABSTRACT_SOURCE).odb

# a placed partition has no tree and no extraction, so these views carry ideal clocks and
# estimated wires. they serve the landing checks' synthesis of the top and nothing later, since
# the top is built and signed off with the hand-off views of the final layout.
load_constraints
estimate_parasitics -placement

# each timing view is written in a session with its own corner loaded alone, because with
# several corners loaded every view takes the slow corner's clock to output
if {$::env(ABSTRACT_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
} else {
  set corner $::env(SIGNOFF_CORNER)
  write_timing_model -library_name $::env(DESIGN_NAME)_$corner $results/$::env(DESIGN_NAME)_$corner.lib
}
