# CHAINS THROUGH REPAIR
# After the clock tree and routing repair, a chain link may pass through repair and hold buffers and
# inverter pairs. These follow it through any number of them.

# Next stage of a chain from NET, through any number of repair and hold buffers: {flop INST ITERM},
# {lockup INST ITERM} or {port BTERM}. ITERM is the stage's own input pin.
proc scan_next {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0 && [dict size $seen] < 64} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [is_scan_flop $inst]} {
        return [list flop $inst $iterm]
      }
      if {$pin eq "D" && [[$inst getMaster] getName] eq $::lockup_master} {
        return [list lockup $inst $iterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[is_buffer $inst]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[is_inverter $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# Repair left inverter pairs on some chain links, and a chain may pass through them
proc is_inverter {inst} {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  return [expr {$signals == 2 && [$master findMTerm A] ne "NULL" && [$master findMTerm Y] ne "NULL"}]
}

# Each chain from its scan input to its scan output: {input output flops lockups domains}. An output left
# empty means the chain ends without reaching a scan output.
proc scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {$index < $::scan_chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set lockups 0
    set output ""
    while {[llength $flops] < 100000} {
      lassign [scan_next $net] kind object
      if {$kind eq "port"} {
        set output [$object getName]
        break
      } elseif {$kind eq "lockup"} {
        incr lockups
      } elseif {$kind eq "flop"} {
        lappend flops $object
      } else {
        break
      }
      set net [[$object findITerm Q] getNet]
    }
    set domains {}
    foreach flop $flops {
      set domain [clock_source [[$flop findITerm CLK] getNet]]
      if {[lindex $domains end] ne $domain} {
        lappend domains $domain
      }
    }
    lappend chains [list "scan_in\[$index\]" $output $flops $lockups $domains]
  }
  return $chains
}
