proc usage {} {
  puts stderr "usage: tclsh trace_chains.tcl -netlist FILE ?-block NAME=FILE? ?-spare MODULE=PREFIX? ?-used TABLE? -hierarchy FILE -chains SPEC -out DIR"
  puts stderr "  SPEC lists each chain as INDEX:CLOCK, for example {0:core_clk 1:core_clk 8:adc_clk}"
  exit 2
}

array set option {-netlist {} -block {} -spare {} -used {} -hierarchy {} -chains {} -out {}}
foreach {name value} $argv {
  if {![info exists option($name)]} {
    usage
  }
  if {$name in {-block -spare}} {
    lappend option($name) $value
  } else {
    set option($name) $value
  }
}
foreach name {-netlist -hierarchy -chains -out} {
  if {$option($name) eq ""} {
    usage
  }
}

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# netlist reader
proc read_netlist {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set module ""
  set ports {}
  set instances {}
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {//[^\n]*} $statement ""]]
    regsub {^endmodule\s*} $statement "" statement
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+(\S+)\s*\(} $statement -> name]} {
      if {$module ne ""} {
        error "$file holds more than one module"
      }
      set module $name
    } elseif {[regexp {^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$} $statement -> direction msb lsb names]} {
      foreach port [split $names ","] {
        set port [string trim $port]
        if {$msb eq ""} {
          dict set ports $port [list $direction {}]
        } else {
          set bits {}
          for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
            lappend bits $bit
          }
          dict set ports $port [list $direction $bits]
        }
      }
    } elseif {[regexp {^(wire|reg|supply0|supply1)\s} $statement]} {
      continue
    } elseif {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
      lappend instances [list assign "assign $target" [dict create X [list $target] A [list $source]]]
    } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
      set pins {}
      foreach {-> pin value} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        set value [string trim $value]
        if {[string index $value 0] eq "\{"} {
          set nets [lmap net [split [string range $value 1 end-1] ","] {string trim $net}]
        } else {
          set nets [list $value]
        }
        dict set pins $pin $nets
      }
      lappend instances [list $master [string trimleft $name "\\"] $pins]
    } else {
      error "$file: cannot read '[string range $statement 0 80]'"
    }
  }
  if {$module eq ""} {
    error "$file holds no module"
  }
  return [dict create name $module ports $ports instances $instances]
}

set cell_outputs {X Y Q Q_N GCLK L_HI L_LO}

# nets of one pin, bit by bit, where a bus pin of a block is given whole
proc pin_bits {nets port_bits} {
  if {[llength $port_bits] == 0} {
    return [dict create {} [lindex $nets 0]]
  }
  set bits {}
  if {[llength $nets] == 1 && [llength $port_bits] > 1} {
    foreach bit $port_bits {
      dict set bits $bit "[lindex $nets 0]\[$bit\]"
    }
  } else {
    foreach bit $port_bits net $nets {
      dict set bits $bit $net
    }
  }
  return $bits
}

# drivers and instance pins of each module, keyed by net
proc index_module {key netlist blocks} {
  global driver pin_net master_of cell_outputs
  set index 0
  foreach instance [dict get $netlist instances] {
    lassign $instance master name pins
    set master_of($key,$index) $master
    set ::name_of($key,$index) $name
    dict for {pin nets} $pins {
      if {[dict exists $blocks $master]} {
        set ports [dict get $blocks $master ports]
        if {![dict exists $ports $pin]} {
          error "$name has no port $pin on $master"
        }
        lassign [dict get $ports $pin] direction port_bits
        dict for {bit net} [pin_bits $nets $port_bits] {
          set pin_net($key,$index,$pin,$bit) $net
          if {$direction eq "output"} {
            set driver($key,$net) [list $index $pin $bit]
          }
        }
      } else {
        set pin_net($key,$index,$pin,) [lindex $nets 0]
        if {$pin in $cell_outputs || [string match A_DOUT* $pin] || ($master eq "assign" && $pin eq "X")} {
          set driver($key,[lindex $nets 0]) [list $index $pin {}]
        }
      }
    }
    incr index
  }
}

set top [read_netlist $option(-netlist)]
set blocks {}
foreach entry $option(-block) {
  lassign [split $entry =] name file
  set block [read_netlist $file]
  if {[dict get $block name] ne $name} {
    error "$file holds [dict get $block name], not $name"
  }
  dict set blocks $name $block
}
index_module top $top $blocks
set top_ports [dict get $top ports]
set block_instances {}
set index 0
foreach instance [dict get $top instances] {
  lassign $instance master name
  if {[dict exists $blocks $master]} {
    dict set block_instances $name [list $index $master]
    index_module $name [dict get $blocks $master] {}
  } elseif {![string match sg13g2_* $master] && ![string match RM_IHPSG13_* $master] && $master ne "assign"} {
    error "$name is a $master, which is neither a kit cell nor a linked block"
  }
  incr index
}
puts "read [dict get $top name] with [llength [dict get $top instances]] instances, [dict size $block_instances] linked blocks"

# spare flops by the instance prefix of their module
set spare_prefixes {}
foreach entry $option(-spare) {
  lassign [split $entry =] module prefix
  if {$prefix eq ""} {
    usage
  }
  dict set spare_prefixes $module $prefix
}
# spares of the top that a metal-only change took into use are logic: the first column of its table
set spares_used {}
if {$option(-used) ne ""} {
  set channel [open $option(-used)]
  foreach line [split [read $channel] "\n"] {
    set name [lindex [split $line "\t"] 0]
    if {$name ne "" && [string index $name 0] ne "#" && $name ne "instance"} {
      dict set spares_used $name 1
    }
  }
  close $channel
}
proc is_spare {scope index} {
  set module [expr {$scope eq "top" ? [dict get $::top name] : [lindex [dict get $::block_instances $scope] 1]}]
  if {$scope eq "top" && [dict exists $::spares_used $::name_of($scope,$index)]} {
    return 0
  }
  return [expr {[dict exists $::spare_prefixes $module] && [string match "[dict get $::spare_prefixes $module]*" $::name_of($scope,$index)]}]
}

# scope of a net: the top module, or a block instance by its name
proc scope_name {scope name} {
  if {$scope eq "top"} {
    return $name
  }
  return "$scope.$name"
}

# walks back from a net through buffers and inverters to the driving cell, crossing block
# pins. returns {cell scope index pin inversions}, {port name bit inversions} at a port of the
# top, or {open scope net inversions} where nothing drives the net.
proc driving_cell {scope net} {
  global driver master_of pin_net block_instances
  set inversions 0
  for {set depth 0} {$depth < 256} {incr depth} {
    if {![info exists driver($scope,$net)]} {
      if {$scope ne "top" && [regexp {^(\w+)(?:\[(\d+)\])?$} $net -> port bit]} {
        lassign [dict get $block_instances $scope] index
        if {[info exists pin_net(top,$index,$port,$bit)]} {
          set net $pin_net(top,$index,$port,$bit)
          set scope top
          continue
        }
      }
      if {$scope eq "top" && [regexp {^(\w+)(?:\[(\d+)\])?$} $net -> port bit] && [dict exists $::top_ports $port]} {
        return [list port $port $bit $inversions]
      }
      return [list open $scope $net $inversions]
    }
    lassign $driver($scope,$net) index pin bit
    set master $master_of($scope,$index)
    if {[dict exists $block_instances $::name_of($scope,$index)] && $scope eq "top"} {
      set scope $::name_of(top,$index)
      set net [expr {$bit eq "" ? $pin : "$pin\[$bit\]"}]
      continue
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $master] || $master eq "assign"} {
      set net $pin_net($scope,$index,A,)
    } elseif {[string match sg13g2_inv_* $master]} {
      set net $pin_net($scope,$index,A,)
      incr inversions
    } else {
      return [list cell $scope $index $pin $inversions]
    }
  }
  return [list loop $scope $net $inversions]
}

# clock port that reaches a flop through buffers and clock gates
proc clock_of {scope index} {
  global pin_net master_of
  set net $pin_net($scope,$index,CLK,)
  for {set depth 0} {$depth < 64} {incr depth} {
    set found [driving_cell $scope $net]
    switch [lindex $found 0] {
      port {
        return [lindex $found 1]
      }
      cell {
        lassign $found -> scope index
        if {![string match sg13g2_slgcp_* $master_of($scope,$index)]} {
          return "a [set master_of($scope,$index)]"
        }
        set net $pin_net($scope,$index,CLK,)
      }
      default {
        return "no clock"
      }
    }
  }
  return "no clock"
}

# synchronizer first stages
set channel [open $option(-hierarchy)]
set synchronizers {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(sync_2ff|reset_sync)\$[^.\s]+\.(\S+)\s*$} $line -> type path]} {
    dict set synchronizers $path $type
  }
}
close $channel
if {[dict size $synchronizers] == 0} {
  error "$option(-hierarchy) names no sync_2ff or reset_sync instance"
}
proc register_name {name} {
  return [lindex [split $name "\$"] 0]
}
proc first_stage_of {register} {
  if {[regexp {^(.+)\.stage1(\[\d+\])?$} $register -> path] && [dict exists $::synchronizers $path]} {
    return $path
  }
  return ""
}

# every synchronizer must show its first stage in the netlist, or the names have changed
set stage_flops {}
foreach key [array names name_of] {
  lassign [split $key ,] scope
  set path [first_stage_of [register_name [scope_name $scope $name_of($key)]]]
  if {$path ne ""} {
    dict incr stage_flops $path
  }
}
foreach path [dict keys $synchronizers] {
  if {![dict exists $stage_flops $path]} {
    fail "no first-stage register of $path in the netlist"
  }
}
puts "[dict size $synchronizers] synchronizers, [tcl::mathop::+ 0 {*}[dict values $stage_flops]] first-stage registers"

# chains, traced from each scan output back to its scan input
file mkdir $option(-out)
set report [open $option(-out)/chains.tsv w]
puts $report "chain\tclock\tflops\tfirst\tlast"
set plusargs {}
set chained 0
foreach entry $option(-chains) {
  lassign [split $entry :] chain clock
  set net "scan_out\[$chain\]"
  set scope top
  set flops 0
  set first ""
  set last ""
  set wrong_clock {}
  set inversions 0
  while {1} {
    set found [driving_cell $scope $net]
    lassign $found kind
    if {$kind eq "port"} {
      lassign $found -> port bit turns
      incr inversions $turns
      if {$port ne "scan_in" || $bit ne $chain} {
        fail "chain $chain starts at $port\[$bit\], not scan_in\[$chain\]"
      }
      break
    }
    if {$kind ne "cell"} {
      fail "chain $chain breaks at [lindex $found 1] net [lindex $found 2] after [expr {$first eq "" ? "scan_out" : $first}]"
      break
    }
    lassign $found -> scope index pin turns
    incr inversions $turns
    set name [scope_name $scope $name_of($scope,$index)]
    if {![info exists pin_net($scope,$index,SCD,)] || $pin ne "Q"} {
      fail "chain $chain passes $master_of($scope,$index) $name at pin $pin"
      break
    }
    if {[info exists chain_of($scope,$index)]} {
      fail "chain $chain joins chain $chain_of($scope,$index) at $name"
      break
    }
    if {[is_spare $scope $index]} {
      fail "chain $chain passes the spare flop $name"
    }
    set chain_of($scope,$index) $chain
    if {$last eq ""} {
      set last $name
    }
    set first $name
    incr flops
    set flop_clock [clock_of $scope $index]
    if {$flop_clock ne $clock && [llength $wrong_clock] < 5} {
      lappend wrong_clock "$name on $flop_clock"
    }
    set net $pin_net($scope,$index,SCD,)
  }
  if {$inversions % 2 != 0} {
    fail "chain $chain inverts its data"
  }
  foreach item $wrong_clock {
    fail "chain $chain is on $clock but holds $item"
  }
  set stage [first_stage_of [register_name $last]]
  if {$last ne "" && $stage ne ""} {
    fail "chain $chain ends on $last, the first stage of $stage"
  }
  puts [format "chain %2d  %-8s %5d flops  last %s" $chain $clock $flops [register_name $last]]
  puts $report "$chain\t$clock\t$flops\t$first\t$last"
  lappend plusargs "+length$chain=$flops"
  incr chained $flops
}
close $report

# every flop of the design a scan flop, on a chain with its test enable on scan_en, and the
# spare flops off the chains with scan enable and scan data on tie cells
set scan_flops 0
set spare_flops 0
foreach key [array names pin_net *,SCD,] {
  lassign [split $key ,] scope index
  set name [scope_name $scope $name_of($scope,$index)]
  set enable [driving_cell $scope $pin_net($scope,$index,SCE,)]
  if {![is_spare $scope $index]} {
    incr scan_flops
    if {[lrange $enable 0 1] ne {port scan_en} || [lindex $enable 3] % 2 != 0} {
      fail "$name has its test enable on [lrange $enable 0 2], not on scan_en"
    }
    continue
  }
  incr spare_flops
  set data [driving_cell $scope $pin_net($scope,$index,SCD,)]
  if {[lindex $enable 0] ne "cell" || $master_of([lindex $enable 1],[lindex $enable 2]) ne "sg13g2_tielo" || [lindex $enable 4] != 0} {
    fail "spare flop $name has its test enable on [lrange $enable 0 2], not on a tie-low cell"
  }
  if {[lindex $data 0] ne "cell" || ![string match sg13g2_tie* $master_of([lindex $data 1],[lindex $data 2])]} {
    fail "spare flop $name has its scan data on [lrange $data 0 2], not on a tie cell"
  }
}
if {$chained != $scan_flops} {
  fail "$chained flops on the chains, $scan_flops scan flops in the netlist"
}
foreach key [array names master_of] {
  if {[regexp {^sg13g2_(df|dl[hl])} $master_of($key)]} {
    fail "$master_of($key) [scope_name [lindex [split $key ,] 0] $name_of($key)] has no scan input"
  }
}
puts "$chained of $scan_flops scan flops on [llength $option(-chains)] chains, $spare_flops spare flops off the chains"

set channel [open $option(-out)/scan.args w]
puts $channel [join $plusargs "\n"]
close $channel

if {$failures > 0} {
  puts "trace_chains: $failures failures"
  exit 1
}
puts "trace_chains: pass"
