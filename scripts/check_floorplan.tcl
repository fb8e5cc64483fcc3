source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow scan_trace.tcl]

set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$pnr_dir/2_place.odb"}]
set limits_file [file join $flow_dir .. signoff siaya_cr.limits.toml]
require_file $layout
require_file $limits_file
if {[file extension $layout] eq ".def"} {
  read_physical_views
  read_def $layout
} else {
  read_db $layout
}

set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]
set misses 0
proc verdict {ok text} {
  global misses
  puts "[expr {$ok ? {PASS} : {MISS}}]  $text"
  if {!$ok} {
    incr misses
  }
}

proc um {value} {
  global unit
  return [expr {$value / $unit}]
}

# UTILIZATION
lassign [core_box_um] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set content 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set content [expr {$content + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {$content / $core_area}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "utilization %.3f, target %.2f within %.2f" $utilization $target_utilization $utilization_tolerance]
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
verdict [expr {abs($aspect - $core_aspect) < 0.01}] [format "core %.2f x %.2f um, aspect %.3f" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect]

# MACROS
set macros [macros_by_role]
verdict [expr {[check_macros] == 0}] "macros fixed, inside the core, on the grid, apart"
set wanted [dict create]
foreach role $north_row {
  dict set wanted $role {S {R0 R180}}
}
foreach role $south_row {
  dict set wanted $role {N {MX MY}}
}
dict set wanted $column_macro {W {R90 R270}}
dict for {role inst} $macros {
  lassign [dict get $wanted $role] side orients
  set orient [$inst getOrient]
  set facing [pin_side $inst]
  verdict [expr {$facing eq $side && $orient in $orients}] "$role $orient, pins face $facing (wanted $side, one of $orients)"
}

# Pin edges of each row on one line, the rows facing across the channel
set north_edges [lsort -unique [lmap role $north_row {[[dict get $macros $role] getBBox] yMin}]]
set south_edges [lsort -unique [lmap role $south_row {[[dict get $macros $role] getBBox] yMax}]]
verdict [expr {[llength $north_edges] == 1 && [llength $south_edges] == 1 && $north_edges > $south_edges}] \
  [format "channel between pin edges %s and %s um" [lmap edge $south_edges {um $edge}] [lmap edge $north_edges {um $edge}]]

# Row widths inside the core
foreach {name roles} [list north [concat $north_row [list $column_macro]] south $south_row] {
  set x0 1e12
  set x1 -1e12
  foreach role $roles {
    set box [[dict get $macros $role] getBBox]
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
  }
  verdict [expr {$x0 >= $core_x0 && $x1 <= $core_x1}] [format "%s row %.2f um wide, %.2f to %.2f in a core of %.2f to %.2f" \
    $name [expr {$x1 - $x0}] $x0 $x1 $core_x0 $core_x1]
}

# Bit above bit: every data pin of the upper bank over its twin below
lassign $stacked_pair upper lower
set upper_inst [dict get $macros $upper]
set lower_inst [dict get $macros $lower]
set offsets {}
foreach iterm [$upper_inst getITerms] {
  set name [[$iterm getMTerm] getName]
  if {[$iterm getSigType] ne "SIGNAL" || ![string match {*DIN*} $name]} {
    continue
  }
  set twin [$lower_inst findITerm $name]
  lappend offsets [expr {abs([lindex [$iterm getAvgXY] 1] - [lindex [$twin getAvgXY] 1])}]
}
set worst [tcl::mathfunc::max 0 {*}$offsets]
verdict [expr {[llength $offsets] > 0 && $worst == 0}] "$upper above $lower, [llength $offsets] data pins, worst offset [um $worst] um"

# HALOS AND KEEP-OUTS
set keepouts {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
    [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1} {
      if {$intruders < 5} {
        puts "      [$inst getName] inside the halo of $name"
      }
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells inside the $macro_halo um halos"
set gaps {}
foreach first [sram_instances] {
  foreach second [sram_instances] {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    lappend gaps [um [expr {max($dx, $dy)}]]
  }
}
set closest [tcl::mathfunc::min {*}$gaps]
verdict [expr {$closest >= $macro_spacing - 0.01}] [format "macros at least %.2f um apart, %.2f needed" $closest $macro_spacing]
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    incr partial
  }
}
verdict [expr {$partial >= [llength $north_row] - 1}] "$partial partial blockages at the channel mouths"

# PINS
set die [$block getDieArea]
proc port_side {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        return west
      }
      if {[$box xMax] >= [$die xMax]} {
        return east
      }
      if {[$box yMax] >= [$die yMax]} {
        return north
      }
      if {[$box yMin] <= [$die yMin]} {
        return south
      }
    }
  }
  return none
}
set sides {
  s_axis_*     west
  scan_in*     west
  m_axis_*     east
  scan_out*    east
  s_axil_*     north
  clk          north
  rst_n        north
  axil_clk     north
  axil_rst_n   north
  scan_en      north
  scan_mode    north
}
foreach {pattern side} $sides {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      incr count
      if {[port_side $bterm] ne $side} {
        lappend wrong [$bterm getName]
      }
    }
  }
  verdict [expr {$count > 0 && [llength $wrong] == 0}] "$count ports $pattern on the $side edge[expr {[llength $wrong] ? ", not [lrange $wrong 0 4]" : ""}]"
}
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set spread 0.0
foreach name $clock_pins {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set spread [expr {max($spread, abs(([$box xMin] + [$box xMax]) / 2.0 - $middle))}]
}
verdict [expr {[um $spread] <= [llength $clock_pins] * $clock_pin_pitch}] \
  [format "clock and reset ports within %.1f um of the middle of the north edge" [um $spread]]

# SCAN CHAINS
set chains [scan_chains]
set lengths {}
set chained 0
set chain_faults {}
foreach chain $chains {
  lassign $chain input output flops lockups domains
  lappend lengths [llength $flops]
  incr chained [llength $flops]
  regexp {\[(\d+)\]} $input -> index
  if {$output ne "scan_out\[$index\]"} {
    lappend chain_faults "$input reaches {$output}"
  }
  if {[llength $domains] > 2 || [llength $domains] - 1 != $lockups} {
    lappend chain_faults "$input holds clocks {$domains} with $lockups lockup latches"
  }
  if {[llength $flops] > 0 && [string match $first_stage_pattern [[lindex $flops end] getName]]} {
    lappend chain_faults "$input ends on [[lindex $flops end] getName]"
  }
}
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
    if {[is_scan_flop $inst]} {
      incr scan
    } else {
      incr plain
    }
  }
}
verdict [expr {[llength $chains] == $scan_chain_count && [llength $chain_faults] == 0}] \
  "$scan_chain_count chains, one clock each or one crossing through a lockup latch[expr {[llength $chain_faults] ? ": [join $chain_faults {, }]" : ""}]"
verdict [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chain lengths $lengths"
verdict [expr {$plain == 0 && $chained == $scan}] "$chained of $scan scan flops chained, $plain flops without scan"

# ROUTING LAYERS
set handle [open $limits_file]
set limits [read $handle]
close $handle
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer
set tech [ord::get_db_tech]
set setting_top [lindex [split $signal_layers -] 1]
set top_level [[$tech findLayer $setting_top] getRoutingLevel]
if {[$block getMaxRoutingLayer] > 0} {
  set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  set top_level [$block getMaxRoutingLayer]
  verdict [expr {"$lowest-$highest" eq $signal_layers && $highest eq $top_layer}] \
    "signal layers $lowest to $highest, setting $signal_layers, limit $top_layer"
} else {
  # A DEF carries no layer range, so only the setting is held to the limit
  verdict [expr {$setting_top eq $top_layer}] "signal layer setting $signal_layers, limit $top_layer"
}

set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {$layer in $forbidden_layers || (!$supply && [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level)} {
        lappend above "[$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in $forbidden_layers} {
        lappend above "[$net getName] on $layer"
        break
      }
    }
  }
}
verdict [expr {[llength $above] == 0}] "nothing on $forbidden_layers, supply pins up to $top_supply_layer[expr {[llength $above] ? ": [lrange $above 0 4]" : ""}]"

if {$misses > 0} {
  puts "FLOORPLAN CHECK: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK: all targets held"
