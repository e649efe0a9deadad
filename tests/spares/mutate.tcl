read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PROBE_DEF)

set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)
set fault $::env(PROBE_FAULT)

proc spare {cluster master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match "$::prefix${cluster}_*" [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] == 0} {
    error "no $master in the spare cluster $::prefix$cluster"
  }
  return [$::block findInst [lindex [lsort $found] 0]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# first register and first combinational cell of the level that are no spares
set register ""
set gate ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "${prefix}*" [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {$register eq "" && [string match sg13g2_sdfrbp* $master] && [[$inst findITerm Q] getNet] ne "NULL"} {
    set register $inst
  }
  if {$gate eq "" && [regexp {^sg13g2_(nand|nor|and|or|xor|xnor|a21|o21)} $master]} {
    set gate $inst
  }
}

switch $fault {
  input {
    # an input of a spare gate on a net of the design
    move_pin [[spare c00 sg13g2_nand2_1] findITerm A] [[$register findITerm Q] getNet]
  }
  output {
    # a spare output takes over one load of a net with several
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 2} {
        set load $iterm
        break
      }
    }
    set net [odb::dbNet_create $block probe_spare_output]
    [[spare c00 sg13g2_inv_1] findITerm Y] connect $net
    move_pin $load $net
  }
  cluster {
    odb::dbInst_destroy [spare c00 sg13g2_nand2_1]
  }
  distance {
    # every logic cluster moved to the south-west corner of the core, which leaves the far side
    # of the level without one
    set members {}
    foreach inst [$block getInsts] {
      if {[regexp "^${prefix}(c\\d+)_" [$inst getName] -> cluster]} {
        dict lappend members $cluster $inst
      }
    }
    set core [$block getCoreArea]
    dict for {cluster insts} $members {
      set x 0
      set y 0
      foreach inst $insts {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
      }
      set dx [expr {[$core xMin] + 20000 - $x / [llength $insts]}]
      set dy [expr {[$core yMin] + 5000 - $y / [llength $insts]}]
      foreach inst $insts {
        set box [$inst getBBox]
        $inst setLocation [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}]
      }
    }
  }
  corridor {
    # every corridor cluster moved to the west end of the corridor, which leaves its middle
    # without one
    set west [[lindex [[[$block findGroup corridor] getRegion] getBoundaries] 0] xMin]
    set members {}
    foreach inst [$block getInsts] {
      if {[regexp "^${prefix}(n\\d+)_" [$inst getName] -> cluster]} {
        dict lappend members $cluster $inst
      }
    }
    dict for {cluster insts} $members {
      set x 0
      foreach inst $insts {
        incr x [lindex [centre $inst] 0]
      }
      set dx [expr {$west + 20000 - $x / [llength $insts]}]
      foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$inst_x + $dx}] $inst_y
        $inst setPlacementStatus FIRM
      }
    }
  }
  domain {
    # the spare flops of the clock with the fewest moved onto the clock of the most, or at a level
    # of one clock moved to the south-west corner of the core, which leaves registers of that
    # clock without a spare flop in reach
    set flops {}
    foreach inst [$block getInsts] {
      if {[string match "${prefix}*" [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        dict lappend flops [[$inst findITerm CLK] getNet] $inst
      }
    }
    set by_count [lsort -integer -index 0 [lmap net [dict keys $flops] {list [llength [dict get $flops $net]] $net}]]
    if {[llength $by_count] > 1} {
      set into [lindex $by_count end 1]
      foreach inst [dict get $flops [lindex $by_count 0 1]] {
        move_pin [$inst findITerm CLK] $into
      }
    } else {
      set core [$block getCoreArea]
      foreach inst [dict get $flops [lindex $by_count 0 1]] {
        $inst setLocation [expr {[$core xMin] + 20000}] [expr {[$core yMin] + 5000}]
      }
    }
  }
  ties {
    # the loads of two tie-low nets of a cluster on one
    set into [$block findNet "${prefix}c00_lo0"]
    foreach iterm [[$block findNet "${prefix}c00_lo1"] getITerms] {
      if {[$iterm isInputSignal]} {
        move_pin $iterm $into
      }
    }
  }
  clock {
    move_pin [[spare c00 sg13g2_sdfrbpq_1] findITerm CLK] [$block findNet "${prefix}c00_lo0"]
  }
  unread {
    # a register of the design whose output reaches nothing
    [$register findITerm Q] disconnect
  }
  scan_enable {
    move_pin [[spare c00 sg13g2_sdfrbpq_1] findITerm SCE] [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
  }
  chain {
    # a spare flop spliced into the chain ahead of a register of the design
    set flop [spare c00 sg13g2_sdfrbpq_1]
    set link [odb::dbNet_create $block probe_spare_chain]
    move_pin [$flop findITerm SCD] [[$register findITerm SCD] getNet]
    [$flop findITerm Q] connect $link
    move_pin [$register findITerm SCD] $link
  }
  default {
    error "unknown fault $fault"
  }
}

write_def $::env(PROBE_OUT).def
write_verilog $::env(PROBE_OUT).v
