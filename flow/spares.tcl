# SPARE CELLS
# Fixed clusters on a grid over the rows, placed before global placement. Gates and clock gates have their
# inputs on tie cells of their own cluster and their outputs open. Spare flops sit on a clock branch, on the
# domain's reset and on scan enable, so that the scan stitch takes them into the chains and an ECO mostly
# rewires D and Q.
set block [ord::get_db_block]
set db [ord::get_db]
set unit [expr {double([$block getDefUnits])}]
lassign [core_box_um] core_x0 core_y0 core_x1 core_y1

foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    flow_fail "instance [$inst getName] of the design takes the spare prefix"
  }
}

# CLUSTER CENTRES
lassign $spare_grid columns lines
set step_x [expr {($core_x1 - $core_x0) / $columns}]
set step_y [expr {($core_y1 - $core_y0) / $lines}]

proc in_box {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

set keepouts {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] / $unit - $macro_halo}] [expr {[$box yMin] / $unit - $macro_halo}] \
    [expr {[$box xMax] / $unit + $macro_halo}] [expr {[$box yMax] / $unit + $macro_halo}]]
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] \
    [expr {[$box yMax] / $unit}]]
}

# The base grid covers the core, and a second grid on the centres of its squares doubles the density in
# the regions that the plan names.
set centres {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $lines} {incr j} {
    lappend centres [list [expr {$core_x0 + ($i + 0.5) * $step_x}] [expr {$core_y0 + ($j + 0.5) * $step_y}]]
  }
}
for {set i 1} {$i < $columns} {incr i} {
  for {set j 1} {$j < $lines} {incr j} {
    set x [expr {$core_x0 + $i * $step_x}]
    set y [expr {$core_y0 + $j * $step_y}]
    foreach region $spare_dense_regions {
      if {[in_box $x $y $region]} {
        lappend centres [list $x $y]
        break
      }
    }
  }
}

# A centre under a macro moves to the nearest free point, searched in rings of 10 um, and is dropped where
# that point lies within half a grid step of another centre
proc free_point {x y} {
  global keepouts core_x0 core_y0 core_x1 core_y1
  for {set radius 0.0} {$radius <= 150.0} {set radius [expr {$radius + 10.0}]} {
    foreach {dx dy} {0 0 0 -1 0 1 -1 0 1 0 -1 -1 1 -1 -1 1 1 1} {
      set px [expr {$x + $dx * $radius}]
      set py [expr {$y + $dy * $radius}]
      if {$px < $core_x0 + 8.0 || $px > $core_x1 - 8.0 || $py < $core_y0 + 8.0 || $py > $core_y1 - 8.0} {
        continue
      }
      # The cluster's three rows reach about 25 um either side and 6 um up and down
      set clear 1
      foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$px > $x0 - 25.0 && $px < $x1 + 25.0 && $py > $y0 - 6.0 && $py < $y1 + 6.0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $px $py]
      }
    }
  }
  return {}
}

# ROWS
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] \
    [expr {[$box yMax] / $unit}] [$row getOrient]]
}
set site_width [expr {[[[lindex $rows 0 0] getSite] getWidth] / $unit}]

# NETS THAT SPARE FLOPS JOIN
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set reset_count [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [string match "${spare_prefix}*" [$inst getName]]} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  set reset [[$inst findITerm RESET_B] getNet]
  if {$domain eq "" || $reset eq "NULL"} {
    continue
  }
  # The flops without a reset hold RESET_B on a tie, which is no reset
  set tied 0
  foreach iterm [$reset getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[[$iterm getInst] getMaster] getName] in [list $tie_high_master $tie_low_master]} {
      set tied 1
    }
  }
  if {!$tied} {
    dict incr reset_count [list $domain [$reset getName]]
  }
}
set spare_reset [dict create]
foreach domain $scan_domains {
  set best ""
  set most 0
  dict for {key count} $reset_count {
    if {[lindex $key 0] eq $domain && $count > $most} {
      set best [lindex $key 1]
      set most $count
    }
  }
  if {$best eq ""} {
    flow_fail "no reset net found for the spare flops of $domain"
  }
  dict set spare_reset $domain [$block findNet $best]
  puts "spare flops of $domain: reset $best, which resets $most flops"
}

# Spare clk flops hang on the branch of a root gate, the tracking gate's in the band and the estimator's
# elsewhere, so they draw no clock power while the block idles. AXI-Lite spares take the free clock.
set spare_clock [dict create axil_clk [[$block findBTerm axil_clk] getNet]]
foreach name $root_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL" || [[$gate findITerm GCLK] getNet] eq "NULL"} {
    flow_fail "root gate $name has no gated clock net"
  }
  dict set spare_clock $name [[$gate findITerm GCLK] getNet]
}
proc spare_branch {y} {
  return [expr {$y >= $::spare_band_floor ? [lindex $::root_gates 0] : [lindex $::root_gates 1]}]
}

# CLUSTERS
set spare_flop_master sg13g2_sdfrbpq_1
set tie_master [$db findMaster $tie_low_master]
set tie_pin [[lindex [lmap mterm [$tie_master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? $mterm : [continue]}}] 0] getName]
set cluster 0
set spare_count 0
set placed_centres {}
foreach centre $centres {
  set point [free_point {*}$centre]
  if {$point eq ""} {
    puts [format "spare centre at %.1f %.1f has no free rows near it, left out" {*}$centre]
    continue
  }
  lassign $point cx cy
  if {$point ne $centre} {
    set crowded 0
    foreach other $centres {
      if {$other ne $centre && abs([lindex $other 0] - $cx) + abs([lindex $other 1] - $cy) < min($step_x, $step_y) / 2.0 && \
          [llength [lmap box $keepouts {expr {[in_box {*}$other $box] ? 1 : [continue]}}]] == 0} {
        set crowded 1
      }
    }
    if {$crowded} {
      puts [format "spare centre at %.1f %.1f moves to %.1f %.1f beside another centre, left out" {*}$centre $cx $cy]
      continue
    }
  }
  set tag [format "%sc%02d" $spare_prefix $cluster]

  # Cells of the cluster
  set cells {}
  foreach {master_name count} $spare_mix {
    set short [string map {sg13g2_ ""} $master_name]
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list ${tag}_${short}_$k $master_name clk]
    }
  }
  if {[in_box $cx $cy $spare_axil_region]} {
    for {set k 0} {$k < $spare_axil_flops} {incr k} {
      lappend cells [list ${tag}_axil_[string map {sg13g2_ ""} $spare_flop_master]_$k $spare_flop_master axil_clk]
    }
  }
  set tied 0
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 1]]
    if {$master eq "NULL"} {
      flow_fail "spare master [lindex $cell 1] is not in the library"
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && \
          !([lindex $cell 1] eq $spare_flop_master && [$mterm getName] ne "D")} {
        incr tied
      }
    }
  }
  for {set k 0} {$k < ($tied + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr k} {
    lappend cells [list ${tag}_tielo_$k $tie_low_master tie]
  }

  # Rows nearest the centre take the cells in turn
  set total 0.0
  foreach cell $cells {
    set total [expr {$total + [[$db findMaster [lindex $cell 1]] getWidth] / $unit}]
  }
  set per_row [expr {$total / $spare_rows + 4 * $site_width}]
  set near [lsort -real -index 0 [lmap row $rows {
    lassign $row handle x0 y0 x1 y1 orient
    if {$x1 - $x0 < 2 * $per_row || $cx < $x0 - $per_row || $cx > $x1 + $per_row} {
      continue
    }
    list [expr {abs(($y0 + $y1) / 2.0 - $cy)}] {*}$row
  }]]
  if {[llength $near] < $spare_rows} {
    flow_fail "spare cluster $tag at $cx $cy finds [llength $near] rows"
  }
  set row_index 0
  set x ""
  foreach cell $cells {
    lassign $cell name master_name role
    set master [$db findMaster $master_name]
    set width [expr {[$master getWidth] / $unit}]
    if {$x ne "" && $x + $width > $row_end && $row_index + 1 < $spare_rows} {
      incr row_index
      set x ""
    }
    lassign [lindex $near $row_index] distance handle x0 y0 x1 y1 orient
    if {$x eq ""} {
      set x [expr {$x0 + round(($cx - $per_row / 2.0 - $x0) / $site_width) * $site_width}]
      set x [expr {max($x0, min($x, $x0 + floor(($x1 - $x0 - 2 * $per_row) / $site_width) * $site_width))}]
      set row_end [expr {$x + $per_row}]
    }
    if {$x + $width > $x1 + 1e-6} {
      flow_fail "spare cluster $tag overflows its row at $y0"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $unit)}] [expr {round($y0 * $unit)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
    incr spare_count
  }

  # Connections
  set ties [lmap cell $cells {expr {[lindex $cell 2] eq "tie" ? [$block findInst [lindex $cell 0]] : [continue]}}]
  set tie_nets {}
  foreach tie $ties {
    set net [odb::dbNet_create $block "[$tie getName]_net"]
    [$tie findITerm $tie_pin] connect $net
    lappend tie_nets $net
  }
  set loads 0
  foreach cell $cells {
    lassign $cell name master_name role
    if {$role eq "tie"} {
      continue
    }
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      if {$master_name eq $spare_flop_master && $pin ne "D"} {
        switch $pin {
          CLK { $iterm connect [dict get $spare_clock [expr {$role eq "clk" ? [spare_branch $cy] : $role}]] }
          RESET_B { $iterm connect [dict get $spare_reset $role] }
          SCE { $iterm connect $scan_enable_net }
        }
        continue
      }
      $iterm connect [lindex $tie_nets [expr {$loads / $spare_tie_fanout}]]
      incr loads
    }
  }

  # Repairs and the sweep must leave the gates and ties alone. The flops stay free, since the tree builder
  # refuses a dont_touch sink.
  foreach cell $cells {
    if {[lindex $cell 1] ne $spare_flop_master} {
      [$block findInst [lindex $cell 0]] setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  lappend placed_centres [list $tag $cx $cy [llength $cells]]
  incr cluster
}

global_connect
set report [open $report_dir/spare_clusters.rpt w]
foreach entry $placed_centres {
  puts $report [format "%-12s %9.2f %9.2f %4d" {*}$entry]
}
close $report
puts "spare cells: $spare_count in $cluster clusters"
