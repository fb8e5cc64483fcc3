# SCAN FLOPS BY CLOCK
set block [ord::get_db_block]
set db [ord::get_db]
set unit [expr {double([$block getDefUnits])}]
lassign [core_box_um] core_x0 core_y0 core_x1 core_y1

set by_domain [dict create]
foreach domain $scan_domains {
  dict set by_domain $domain {}
}
set unknown {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $by_domain $domain]} {
    lappend unknown "[$inst getName] ($domain)"
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  dict lappend by_domain $domain [list $inst $x $y $domain]
}
if {[llength $unknown] > 0} {
  flow_fail "[llength $unknown] scan flops on no known clock, such as [lindex $unknown 0]"
}

# BALANCED CUTS
# Each domain is ordered south to north and the domains follow each other,
# so at most one chain holds two clocks and crosses once.
set sequence {}
dict for {domain flops} $by_domain {
  set sequence [concat $sequence [lsort -real -index 2 $flops]]
}
set total [llength $sequence]
set base [expr {$total / $scan_chain_count}]
set longer [expr {$total % $scan_chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$base + ($chain < $longer ? 1 : 0)}]
  lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
}

# ORDER INSIDE A CHAIN
# Columns west to east, each walked up or down in turn, so a chain starts
# near its scan input and ends near its scan output.
proc serpentine {flops} {
  global stitch_column_width core_x0
  set columns [dict create]
  foreach flop $flops {
    set column [expr {int(([lindex $flop 1] - $core_x0) / $stitch_column_width)}]
    dict lappend columns $column $flop
  }
  set ordered {}
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -real -index 2 [dict get $columns $column]]
    if {$column % 2} {
      set members [lreverse $members]
    }
    set ordered [concat $ordered $members]
  }
  return $ordered
}

set ordered_chains {}
foreach chain $chains {
  set ordered {}
  foreach domain $scan_domains {
    set part {}
    foreach flop $chain {
      if {[lindex $flop 3] eq $domain} {
        lappend part $flop
      }
    }
    set ordered [concat $ordered [serpentine $part]]
  }

  # A chain never ends on the first stage of a reset synchronizer
  set moves 0
  while {[string match $first_stage_pattern [[lindex $ordered end 0] getName]] && [incr moves] < [llength $ordered]} {
    set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
  }
  if {[string match $first_stage_pattern [[lindex $ordered end 0] getName]]} {
    flow_fail "chain ends on a synchronizer first stage"
  }
  lappend ordered_chains $ordered
}

# Chains take the scan ports in order of height, as the ports are laid out.
set heights {}
set index 0
foreach chain $ordered_chains {
  set sum 0.0
  foreach flop $chain {
    set sum [expr {$sum + [lindex $flop 2]}]
  }
  lappend heights [list $index [expr {$sum / max(1, [llength $chain])}]]
  incr index
}
set port_order {}
foreach entry [lsort -real -index 1 $heights] {
  lappend port_order [lindex $entry 0]
}

# STITCHING
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst x y} {
  set unit [[ord::get_db_block] getDefUnits]
  $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $inst setPlacementStatus PLACED
}

# Removes cells left driving nothing once a scan output is taken off its tie.
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set next "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set tie_net "NULL"
set lockups 0
set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-12s %-12s %6s %8s %10s  %s" input output flops lockups "wire um" clocks]
for {set rank 0} {$rank < $scan_chain_count} {incr rank} {
  set chain [lindex $ordered_chains [lindex $port_order $rank]]
  set input_port [$block findBTerm "scan_in\[$rank\]"]
  set output_port [$block findBTerm "scan_out\[$rank\]"]
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$rank\]"]
    $input_port connect $net
  }
  set previous ""
  set clocks {}
  set wire 0.0
  foreach flop $chain {
    lassign $flop inst x y domain
    if {$previous ne ""} {
      set wire [expr {$wire + abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
    }
    if {$previous ne "" && [lindex $previous 3] ne $domain} {
      # Lockup latch, open while the launching clock is low
      set source [lindex $previous 0]
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$rank"]
      place_beside $latch [lindex $previous 1] [lindex $previous 2]
      if {$tie_net eq "NULL"} {
        set tie [odb::dbInst_create $block [$db findMaster $tie_high_master] scan_lockup_tie]
        place_beside $tie [lindex $previous 1] [lindex $previous 2]
        set tie_net [odb::dbNet_create $block scan_lockup_high]
        [$tie findITerm L_HI] connect $tie_net
      }
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_net
      set net [output_net $latch Q]
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q]
    if {[lindex $clocks end] ne $domain} {
      lappend clocks $domain
    }
    set previous $flop
  }

  # The netlist ties the scan outputs low until this point
  set tied [$output_port getNet]
  $output_port disconnect
  remove_dangling $tied
  $output_port connect $net
  puts $report [format "%-12s %-12s %6d %8d %10.0f  %s" [$input_port getName] [$output_port getName] [llength $chain] \
    [expr {[llength $clocks] - 1}] $wire $clocks]
}
close $report
puts "Scan stitch: $total flops in $scan_chain_count chains of $base to [expr {$base + ($longer > 0)}], $lockups lockup latches"
