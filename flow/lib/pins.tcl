# every signal pin of the design where an abstract has it: same layer, same rectangle. an
# all-layer revision keeps the abstract that chip integration holds valid this way, whatever the
# pin placer would choose for the new netlist.
proc place_pins_from_abstract {lef} {
  set block [ord::get_db_block]
  set file [open $lef]
  set pin ""
  set use ""
  set layer ""
  set rects {}
  set placed {}
  foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
        set use ""
        set rects {}
      }
      USE {
        set use [lindex $words 1]
      }
      LAYER {
        if {$pin ne ""} {
          set layer [lindex $words 1]
        }
      }
      RECT {
        if {$pin ne ""} {
          lappend rects [list $layer {*}[lrange $words 1 4]]
        }
      }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} {
          if {$use ni {POWER GROUND}} {
            if {[llength $rects] != 1} {
              error "pins from abstract: $pin has [llength $rects] shapes in $lef"
            }
            if {[$block findBTerm $pin] eq "NULL"} {
              error "pins from abstract: the design has no port $pin"
            }
            lassign [lindex $rects 0] layer x1 y1 x2 y2
            place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
              -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
            lappend placed $pin
          }
          set pin ""
        }
      }
    }
  }
  close $file
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
      error "pins from abstract: port [$bterm getName] is not in $lef"
    }
  }
  puts "pins from abstract: [llength $placed] pins placed as in $lef"
}
