set level $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

source [file join [file dirname [info script]] .. flow $level setup.tcl]
read_db $::env(VIEW_LAYOUT)

# abstract and netlists
if {$::env(VIEW) eq "abstract"} {
  # a level is placed with every layer that it uses closed over its die, so the abstract holds
  # its pins, supply pins and one obstruction for each of those layers
  write_abstract_lef -bloat_occupied_layers $views/$level.lef

  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
  set physical [lsort -unique $physical]
  puts "physical-only cells left out: $physical"
  write_verilog -remove_cells $physical $views/${level}_logic.v
  exit
}

# timing views, each at one corner with sign-off's parasitics of that corner. the SDC is read
# after the parasitics, because its port budgets count from the clock arrival that they give.
set corner $::env(SIGNOFF_CORNER)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

if {$::env(VIEW) eq "liberty"} {
  # the functional constraints without their input drive, as constraints/acq_group/views.sdc
  # reads them. write_timing_model would count the clock port's driving cell into every arc.
  rename set_driving_cell views_set_driving_cell
  proc set_driving_cell {args} {}
  read_constraints constraints/$level/func.sdc
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
} else {
  set mode $::env(SIGNOFF_MODE)
  read_constraints constraints/$level/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $views/sdc/${level}_${mode}_$corner.sdc
}
