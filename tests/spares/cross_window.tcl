# writes SPARES_CASE_DEF: the layout of CHECK_DEF with one Metal2 wire of a new net drawn across
# the access window of the first open spare output, short enough to cross no neighbouring window
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source [file join [file dirname [info script]] .. .. flow lib spares.tcl]

set block [ord::get_db_block]
set boxes [spare_output_boxes]
if {[llength $boxes] == 0} {
  puts "FAIL no open spare output in $::env(CHECK_DEF)"
  exit 1
}
lassign $boxes name pin box
lassign $box x0 y0 x1 y1
set y [expr {($y0 + $y1) / 2}]
set metal2 [[ord::get_db_tech] findRoutingLayer 2]
set net [odb::dbNet_create $block window_probe]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $metal2 ROUTED
$encoder addPoint [expr {$x0 - 100}] $y
$encoder addPoint [expr {$x1 + 100}] $y
$encoder end
puts "window_probe crosses $name/$pin"
write_def $::env(SPARES_CASE_DEF)
