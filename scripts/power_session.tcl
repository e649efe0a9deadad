# the sign-off power session's reads, on the files that scripts/power_breakdown.py passes
namespace eval ::so {}
set out $::env(POWER_OUT)

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS_SDC)
source $::env(POWER_ACTIVITY)

proc plain {object} { string map {\\ {}} [get_full_name $object] }
set scene [sta::cmd_scene]

# connectivity of every leaf instance
set pins [open $out/pins.tsv w]
set cells [open $out/cells.tsv w]
puts $pins "instance\tcell\tpin\tdirection\tclock\tnet"
puts $cells "instance\tcell"
foreach inst [sta::network_leaf_instances] {
    set name [plain $inst]
    set cell [get_property $inst ref_name]
    puts $cells "$name\t$cell"
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd]} continue
        set net [$pin net]
        if {$net eq "NULL"} continue
        set port [$pin liberty_port]
        set clock 0
        if {$port ne "NULL"} { set clock [get_property $port is_clock] }
        puts $pins [join [list $name $cell [get_property $pin lib_pin_name] [get_property $pin direction] $clock [plain $net]] \t]
    }
}
close $pins
close $cells

# pin and wire capacitance of every net, in F
set nets [open $out/nets.tsv w]
puts $nets "net\tpin_f\twire_f"
foreach net [get_nets -hierarchical *] {
    puts $nets [join [list [plain $net] [$net pin_capacitance $scene max] [$net wire_capacitance $scene max]] \t]
}
close $nets

# each register as sign-off computed it, then with every pin but its clock at zero toggle rate
# and the same duty, which leaves the internal power drawn at the clock pin
set registers [all_registers -cells]
array set full {}
set quiet {}
foreach inst $registers {
    set full([plain $inst]) [sta::instance_power $inst $scene]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$pin liberty_port] eq "NULL"} continue
        if {[get_property [$pin liberty_port] is_clock]} continue
        lappend quiet $pin [lindex [get_property $pin activity] 1]
    }
}

# a change of activity starts the propagation again, so every duty is read before the first one
foreach {pin duty} $quiet { sta::set_power_pin_activity $pin 0.0 $duty }
set table [open $out/registers.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_pin_internal_w"
foreach inst $registers {
    set name [plain $inst]
    set clocked [sta::instance_power $inst $scene]
    puts $table [join [list $name [get_property $inst ref_name] {*}[lrange $full($name) 0 2] [lindex $clocked 0]] \t]
}
close $table
puts "POWER SESSION DONE"
