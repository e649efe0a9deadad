set lib_dir [file normalize [file join [file dirname [info script]] .. lib]]
source $lib_dir/constraints.tcl
source $lib_dir/checks.tcl
source $lib_dir/scan.tcl
source $lib_dir/metrics.tcl
source $lib_dir/trunk.tcl
source $lib_dir/parasitics.tcl
source $lib_dir/diodes.tcl
source [file join [file dirname [info script]] partition_diodes.tcl]
source [file join [file dirname [info script]] corridor.tcl]
source [file join [file dirname [info script]] budgets.tcl]

# the stages from the clock tree on repair at the slow and both fast corners, each with the
# partition's own view of that corner
if {[info exists ::env(REPAIR_CORNERS)]} {
  define_corners {*}$::env(REPAIR_CORNERS)
  foreach corner $::env(REPAIR_CORNERS) {
    foreach lib [concat $::env(CORNER_LIBS_$corner) $::env(BLOCK_DIR)/$::env(BLOCK_NAME)_$corner.lib] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# after each stage has loaded its netlist or database
proc load_constraints {} {
  read_constraints $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  if {[info exists ::env(PARTITION_BUDGETS)]} {
    partition_budgets
  }
}
