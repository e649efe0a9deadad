# swaps every plain flop for its scan twin, with the test enable on the scan enable port. the
# scan data pins stay open until the chains are stitched after the first global placement.
proc replace_scan_flops {flop_map scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $flop_map $master]} {
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $flop_map $master]] $name]
    foreach {pin net} $pins {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable_net
    incr count
  }
  return $count
}

# flops in chain order: one clock gate's flops after another, so that a chain leaves a gate's
# branch of the tree only once. a link between flops under different gates shares only the top
# of the tree, and in the first layouts such links carried 2,658 of the top's 4,461 hold cells
# and 746 of the partition's 1,349. the gates follow each other, and each gate's flops follow
# each other, in strips of strip um from south to north, west to east and back in turn.
proc snake_key {x y strip} {
  set band [expr {int($y / $strip)}]
  return [list $band [expr {$band % 2 == 0 ? $x : -$x}]]
}

proc gate_order {flops count} {
  set strip [ord::microns_to_dbu $::env(SCAN_STRIP)]
  set domains {}
  foreach flop $flops {
    set box [$flop getBBox]
    dict lappend domains [[[$flop findITerm CLK] getNet] getName] [list $flop {*}[snake_key [$box xMin] [$box yMin] $strip]]
  }
  set gates {}
  dict for {domain members} $domains {
    set x 0
    set y 0
    foreach entry $members {
      set box [[lindex $entry 0] getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    lappend gates [list $domain {*}[snake_key [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] [expr {4 * $strip}]]]
  }
  set ordered {}
  foreach gate [lsort -integer -index 1 [lsort -integer -index 2 $gates]] {
    set members [dict get $domains [lindex $gate 0]]
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $members]] {
      lappend ordered [lindex $entry 0]
    }
  }
  set total [llength $ordered]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    lappend bands [lrange $ordered [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
  }
  return $bands
}

# links flops from the net start through their scan data pins and returns the net of the last
# output. a chain that would end on the first stage of a synchronizer ends on the nearest other
# flop instead, because a load beyond the chain on that stage breaks the synchronizer's structure.
proc link_scan_chain {start members first_stage} {
  set block [ord::get_db_block]
  set end [expr {[llength $members] - 1}]
  while {$end >= 0 && [regexp $first_stage [[lindex $members $end] getName]]} {
    incr end -1
  }
  if {$end < 0} {
    error "a chain of [llength $members] flops holds only synchronizer first stages"
  }
  set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]
  set net $start
  foreach flop $members {
    [$flop findITerm SCD] connect $net
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$flop getName]"]
      $q connect $net
    }
  }
  return [list $net [lindex $members 0] [lindex $members end]]
}

# the flops whose master is one of the scan masters, by the clock port that reaches them
# through buffers and clock gates.
proc scan_flops_by_clock {scan_masters} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set clock ""
    for {set depth 0} {$depth < 16 && $clock eq ""} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        set clock [[lindex [$net getBTerms] 0] getName]
        break
      }
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {$clock eq ""} {
      error "no clock port found for [$inst getName]"
    }
    dict lappend domains $clock $inst
  }
  return $domains
}

proc write_scan_report {report chains} {
  set channel [open $report w]
  puts $channel "chain\tlength\tfirst\tlast"
  foreach {chain length first last} $chains {
    puts $channel "$chain\t$length\t[$first getName]\t[$last getName]"
  }
  close $channel
}

# the rtl ties the scan outputs low, through a port buffer where synthesis put one. that
# buffer is kept as the output's driver and the tie cell goes once nothing else reads it.
proc connect_scan_output {port chain_net} {
  set block [ord::get_db_block]
  set port_net [$port getNet]
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [string match "*_buf_*" [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input connect $chain_net
  } else {
    set tie_net $port_net
    $port connect $chain_net
  }
  remove_unread_tie $tie_net
}

proc remove_unread_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    if {$driver ne "NULL"} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}
