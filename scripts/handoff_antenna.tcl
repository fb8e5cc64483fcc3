source [file join [file dirname [info script]] .. flow common.tcl]

proc check_fail {message} {
  puts "CHECK FAIL: $message"
  exit 1
}

foreach name {ANTENNA_LAYOUT ANTENNA_TABLE} {
  if {![info exists ::env($name)]} {
    check_fail "$name is not set"
  }
}
if {![file readable $::env(ANTENNA_LAYOUT)]} {
  check_fail "missing layout $::env(ANTENNA_LAYOUT)"
}
read_db $::env(ANTENNA_LAYOUT)

# Sum of the areas that a cell pin's LEF gives, over its layers
proc area_sum {pairs} {
  set sum 0.0
  foreach pair $pairs {
    set sum [expr {$sum + [lindex $pair 0]}]
  }
  return $sum
}

# GATE AND DIFFUSION AREA AT EACH PORT
# Inputs take the gate area of every cell input on their net, outputs the diffusion area of the
# cell output that drives them, as the database holds them. Each cell pin is listed too, so that
# the check can take the same sums from the kit's LEFs.
set handle [open $::env(ANTENNA_TABLE) w]
dict for {corner views} $corner_views {
  puts $handle "# library\t$corner\t$kit_dir/sg13g2_stdcell/lib/[lindex $views 0].lib"
}
puts $handle "# lef\t$kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
foreach master $sram_masters {
  puts $handle "# lef\t$kit_dir/sg13g2_sram/lef/$master.lef"
}
puts $handle "# port\tdirection\tgate_area\tdiff_area\tcell_pins"
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set gate 0.0
  set diff 0.0
  set pins {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      lappend pins "[[[$iterm getInst] getMaster] getName]/[$mterm getName]/[$iterm getIoType]"
      if {[$iterm getIoType] eq "INPUT"} {
        set model [$mterm getDefaultAntennaModel]
        if {$model ne "NULL"} {
          set gate [expr {$gate + [area_sum [$model getGateArea]]}]
        }
      } elseif {[$iterm getIoType] eq "OUTPUT"} {
        set diff [expr {$diff + [area_sum [$mterm getDiffArea]]}]
      }
    }
  }
  puts $handle [join [list [$bterm getName] [string tolower [$bterm getIoType]] \
    [format %.6f $gate] [format %.6f $diff] [join $pins " "]] "\t"]
  incr ports
}
close $handle
if {$ports == 0} {
  check_fail "no signal port in $::env(ANTENNA_LAYOUT)"
}
puts "antenna table: $ports ports in $::env(ANTENNA_TABLE)"
