proc eco_fail {message} {
  puts $::changes "FAIL $message"
  close $::changes
  flow_fail $message
}

proc note_change {kind name {detail ""}} {
  puts $::changes [string trimright "$kind $name $detail"]
}

# Nets whose pins change lose their wires before the incremental route
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    eco_fail "net $name is not in the database"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::antenna_cell}]
}

# A gate the sweep may remove: a standard cell with outputs and no clock, latch or gate pin, and no spare
proc is_gate {inst} {
  set master [$inst getMaster]
  if {[string match RM_* [$master getName]] || [is_filler $inst] || [is_diode $inst] ||
      [string match "${::spare_prefix}*" [$inst getName]]} {
    return 0
  }
  foreach pin {CLK GATE GATE_N} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 0
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc is_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT" && ![is_diode [$load getInst]]} {
        return 0
      }
    }
  }
  return 1
}

proc free_clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] findMTerm A] eq "NULL"} {
      return ""
    }
    set signals 0
    foreach mterm [[$driver getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals != 2} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A net takes one more load only below the Liberty fanout limit, which binds the clock leaves too
set max_fanout 8
proc has_room {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  return [expr {$loads < $::max_fanout}]
}

# The nearest of INSTS whose PIN net has room for another load
proc nearest {insts point {pin ""}} {
  set best ""
  set best_distance 1e18
  foreach inst $insts {
    if {$pin ne "" && ![has_room [[$inst findITerm $pin] getNet]]} {
      continue
    }
    set d [distance [center $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

# Of nets that carry the same values, the one with a pin nearest the new cell, among those with room for
# another load where any has room
proc nearest_net {names point} {
  set roomy [lmap name $names {expr {[has_room [find_net $name]] ? $name : [continue]}}]
  if {[llength $roomy] > 0} {
    set names $roomy
  }
  set best "NULL"
  set best_distance 1e18
  foreach name $names {
    set net [find_net $name]
    foreach iterm [$net getITerms] {
      set d [distance [center [$iterm getInst]] $point]
      if {$d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  return $best
}

set new_nets [dict create]
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
      eco_fail "net $name exists already"
    }
    dict set ::new_nets $name $net
    touch $net
  }
  return [dict get $::new_nets $name]
}
