# TIE CELL SHARING
# Repair gives every tied pin a tie cell of its own (about 1,080 on this block, 790 of them on the SRAMs'
# test pins and the rest on the reset pins of flops without a reset). Neighbouring pins share one again here, up to
# the library's fanout limit, and the tie cells left without loads go. The spare clusters keep their own tie cells. Pins are grouped in squares of
# tie_share_reach so that no shared net grows long. Later repairs would split the shared nets again, so
# they are marked dont_touch.
set tie_share_reach 30.0
set tie_share_fanout 8

set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]
set ties_before 0
set ties_removed 0
set shared_nets {}
foreach master_name [list $tie_high_master $tie_low_master] {
  set loads_by_square [dict create]
  set tie_of_load [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [string match "${spare_prefix}*" [$inst getName]]} {
      continue
    }
    incr ties_before
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst} {
          continue
        }
        set box [[$load getInst] getBBox]
        set key [list [expr {int([$box xCenter] / $unit / $tie_share_reach)}] \
          [expr {int([$box yCenter] / $unit / $tie_share_reach)}]]
        dict lappend loads_by_square $key $load
        dict set tie_of_load $load $inst
      }
    }
  }

  # Each group keeps the tie cell of its first pin
  set kept {}
  dict for {key loads} $loads_by_square {
    for {set first 0} {$first < [llength $loads]} {incr first $tie_share_fanout} {
      set group [lrange $loads $first [expr {$first + $tie_share_fanout - 1}]]
      set tie [dict get $tie_of_load [lindex $group 0]]
      set shared [[lindex $group 0] getNet]
      lappend kept $tie
      lappend shared_nets $shared
      foreach load [lrange $group 1 end] {
        if {[$load getNet] ne $shared} {
          $load disconnect
          $load connect $shared
        }
      }
    }
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || $inst in $kept || [string match "${spare_prefix}*" [$inst getName]]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    foreach net $nets {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        flow_fail "tie cell [$inst getName] still drives [$net getName]"
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    incr ties_removed
  }
}
foreach net $shared_nets {
  $net setDoNotTouch 1
}
puts "tie cells: $ties_before before sharing, $ties_removed removed, at most $tie_share_fanout pins each"
