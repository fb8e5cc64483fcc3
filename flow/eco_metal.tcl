source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

# START DATABASE
# The routed database of the release and the cone mapped onto the spare types
set corners {slow fast}
set start_db $::env(ECO_START)
set edits_file $::env(ECO_EDITS)
require_file $start_db
require_file $edits_file
read_corner_views $corners
read_db $start_db
set ::clock_tree_built 1
read_constraints
read_technology_setup
set_corner_rc $corners
set_routing_layers -signal $signal_layers
source $edits_file

set block [ord::get_db_block]
set db [ord::get_db]
set unit [expr {double([$block getDefUnits])}]
set reach [expr {$spare_reach * $unit}]
set changes [open $report_dir/eco_changes.rpt w]
source [file join [file dirname [info script]] eco_procs.tcl]
set started_at [clock seconds]

# START STATE
# Every instance with its master, place and orientation, fill included: none of it may change.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set chains_before [lmap chain [scan_chains] {llength [lindex $chain 2]}]
puts "start: [dict size $start_cells] instances, scan chains of $chains_before flops"

# FREE SPARES
# A spare gate is free while no output has a net, a spare flop while its D pin is on a spare tie. A flop's
# kind holds its clock branch: the root gate behind its clock pin, or none on a free branch.
proc is_spare_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT" && [string match "${::spare_prefix}*" [$inst getName]] && \
        [[$inst getMaster] getName] eq $::tie_low_master} {
      return 1
    }
  }
  return 0
}

proc clock_branch {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] ""]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[[$driver getMaster] findMTerm GCLK] ne "NULL"} {
      return [list [clock_source [[$driver findITerm CLK] getNet]] [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc spare_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $inst]} {
    return [list $master {*}[clock_branch [[$inst findITerm CLK] getNet]]]
  }
  return [list $master "" ""]
}

proc is_free {inst} {
  if {[is_scan_flop $inst]} {
    return [is_spare_tie_net [[$inst findITerm D] getNet]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set free [dict create]
set spare_ties {}
foreach inst [$block getInsts] {
  if {![string match "${spare_prefix}*" [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] getName] eq $tie_low_master} {
    lappend spare_ties $inst
  } elseif {[is_free $inst]} {
    dict lappend free [spare_kind $inst] $inst
  }
}
dict for {kind insts} $free {
  puts [format "free spares %-22s %-9s %-22s %4d" {*}$kind [llength $insts]]
}

# Leaves of each clock branch, for a register whose branch no free spare flop is on
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![string match "${spare_prefix}*" [$inst getName]]} {
    dict lappend leaves [clock_branch [[$inst findITerm CLK] getNet]] $inst
  }
}

# PLACES OF THE CONE
# Each cell's place is the mean of the routed drivers it reads and the routed loads it feeds, refined
# through the cone's own nets as in the functional ECO.
set anchors [dict create]
set cone_nets [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name kind pins
  foreach {pin reference} $pins {
    switch [lindex $reference 0] {
      routed {
        foreach iterm [[find_net [lindex $reference 1 0]] getITerms] {
          if {[$iterm getIoType] eq "OUTPUT"} {
            dict lappend anchors $name [center [$iterm getInst]]
          }
        }
      }
      new {
        dict lappend cone_nets [lindex $reference 1] $name
      }
    }
  }
}
foreach item $eco_reconnects {
  lassign $item inst_name pin reference
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    eco_fail "instance $inst_name is not in the database"
  }
  foreach name [dict get $cone_nets [lindex $reference 1]] {
    dict lappend anchors $name [center $inst]
  }
}
proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set all_anchors [concat {*}[dict values $anchors]]
if {[llength $all_anchors] == 0} {
  eco_fail "no cell of the cone connects to the routed design"
}
set places [dict create]
foreach cell $eco_cells {
  dict set places [lindex $cell 0] [mean $all_anchors]
}
for {set round 0} {$round < 30} {incr round} {
  foreach cell $eco_cells {
    lassign $cell name master_name kind pins
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    foreach {pin reference} $pins {
      if {[lindex $reference 0] eq "new"} {
        foreach other [dict get $cone_nets [lindex $reference 1]] {
          if {$other ne $name} {
            lappend points [dict get $places $other]
          }
        }
      }
    }
    if {[llength $points] > 0} {
      dict set places $name [mean $points]
    }
  }
}

# SPARE CHOICE
# Registers first, then gates, each taking the nearest free spare of its kind within reach. A register
# whose branch holds no such spare takes a spare flop of its clock and moves to a leaf of that branch with
# room. An inverter may take a NAND2 or NOR2 with both inputs on its net. A constant takes the net of the
# nearest spare tie with room. Every shortage is counted before the stage stops.
set scan_twin [dict create sg13g2_dfrbp_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_2 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1]
set stand_ins [dict create sg13g2_inv_1 {sg13g2_nand2_1 sg13g2_nor2_1} sg13g2_dlygate4sd3_1 {sg13g2_buf_2 sg13g2_buf_4}]
set order [concat [lmap cell $eco_cells {expr {[lindex $cell 2] eq "register" ? $cell : [continue]}}] \
  [lmap cell $eco_cells {expr {[lindex $cell 2] ne "register" ? $cell : [continue]}}]]

proc take_nearest {kinds point} {
  set best ""
  set best_kind ""
  set best_distance $::reach
  foreach kind $kinds {
    if {![dict exists $::free $kind]} {
      continue
    }
    foreach inst [dict get $::free $kind] {
      set d [distance [center $inst] $point]
      if {$d <= $best_distance} {
        set best $inst
        set best_kind $kind
        set best_distance $d
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best ne ""} {
    dict set ::free $best_kind [lsearch -all -inline -not -exact [dict get $::free $best_kind] $best]
  }
  return $best
}

proc leaf_with_room {branch point} {
  set best ""
  set best_distance $::reach
  if {[dict exists $::leaves $branch]} {
    foreach flop [dict get $::leaves $branch] {
      set net [[$flop findITerm CLK] getNet]
      set d [distance [center $flop] $point]
      if {$d <= $best_distance && [has_room $net]} {
        set best $net
        set best_distance $d
      }
    }
  }
  return $best
}

set chosen [dict create]
set rehooked [dict create]
set constants [dict create]
set short [dict create]
foreach cell $order {
  lassign $cell name master_name kind pins
  set point [dict get $places $name]
  if {$master_name eq $tie_low_master} {
    set best ""
    set best_distance $reach
    foreach tie $spare_ties {
      foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [has_room $net] && \
            [distance [center $tie] $point] <= $best_distance} {
          set best $net
          set best_distance [distance [center $tie] $point]
        }
      }
    }
    if {$best eq ""} {
      dict lappend short [list $master_name "" ""] $name
    } else {
      dict set constants $name $best
      note_change spare $name "tie net [$best getName]"
    }
    continue
  }
  if {$kind eq "register"} {
    set clock ""
    foreach {pin reference} $pins {
      if {[lindex $reference 0] eq "clock"} {
        set clock [lrange $reference 1 end]
      }
    }
    if {[$db findMaster $master_name] ne "NULL" && [[$db findMaster $master_name] findMTerm GCLK] ne "NULL"} {
      eco_fail "clock gate $name is in the cone: the stage wires registers and gates only"
    }
    if {![dict exists $scan_twin $master_name]} {
      eco_fail "register $name of $master_name has no spare flop"
    }
    switch [lindex $clock 0] {
      port {
        set branch [list [lindex $clock 1] ""]
      }
      gate {
        set gate [$block findInst [lindex $clock 1]]
        if {$gate eq "NULL"} {
          eco_fail "register $name is clocked by [lindex $clock 1], which the routed design does not hold"
        }
        set branch [list [clock_source [[$gate findITerm CLK] getNet]] [lindex $clock 1]]
      }
      default {
        eco_fail "register $name has no clock reference"
      }
    }
    set master [dict get $scan_twin $master_name]
    set best [take_nearest [list [list $master {*}$branch]] $point]
    if {$best eq ""} {
      set others [lmap other [dict keys $free] {expr {[lindex $other 0] eq $master && [lindex $other 1] eq [lindex $branch 0] ? $other : [continue]}}]
      set leaf [leaf_with_room $branch $point]
      if {$leaf ne ""} {
        set best [take_nearest $others $point]
      }
      if {$best ne ""} {
        dict set rehooked $name $leaf
      }
    }
    set wanted [list $master {*}$branch]
  } else {
    set wanted [list $master_name "" ""]
    set kinds [list $wanted]
    if {[dict exists $stand_ins $master_name]} {
      foreach other [dict get $stand_ins $master_name] {
        lappend kinds [list $other "" ""]
      }
    }
    set best [take_nearest $kinds $point]
  }
  if {$best eq ""} {
    dict lappend short $wanted $name
    continue
  }
  dict set chosen $name $best
  note_change spare $name "[$best getName] at [format %.1f [expr {[distance [center $best] $point] / $unit}]] um"
}
if {[dict size $short] > 0} {
  dict for {wanted names} $short {
    lassign $wanted master port gate
    set point [mean [lmap name $names {dict get $places $name}]]
    set needed [llength $names]
    foreach cell $eco_cells {
      set inst [expr {[dict exists $chosen [lindex $cell 0]] ? [dict get $chosen [lindex $cell 0]] : ""}]
      if {$inst ne "" && [distance [center $inst] $point] <= $reach && [[$inst getMaster] getName] eq $master} {
        incr needed
      }
    }
    set within 0
    set spare_free 0
    foreach inst [$block getInsts] {
      if {[string match "${spare_prefix}*" [$inst getName]] && [[$inst getMaster] getName] eq $master && \
          ($port eq "" || [lindex [spare_kind $inst] 1] eq $port) && [distance [center $inst] $point] <= $reach} {
        incr within
        if {[is_free $inst]} {
          incr spare_free
        }
      }
    }
    set where [expr {$port ne "" ? " on $port[expr {$gate ne "" ? " behind $gate" : ""}]" : ""}]
    set line [format "%s%s: the cone needs %d within %.0f um of %.1f %.1f, where %d spares lie and %d were free" \
      $master $where $needed $spare_reach {*}[lmap value $point {expr {$value / $unit}}] $within $spare_free]
    puts "ECO REFUSED $line"
    puts $changes "REFUSED $line"
  }
  eco_fail "the cone needs more spares than lie within reach"
}

# WIRING
# A spare leaves its tie before its pins join the cone. A register's Q keeps the scan chain's net, which then
# stands for the cone's net of that name.
set net_of [dict create]
proc cone_net {name} {
  if {![dict exists $::net_of $name]} {
    dict set ::net_of $name [new_net $name]
  }
  return [dict get $::net_of $name]
}
foreach cell $eco_cells {
  lassign $cell name master_name kind pins
  if {[dict exists $constants $name]} {
    foreach {pin reference} $pins {
      if {[lindex $reference 0] eq "new"} {
        set net [dict get $constants $name]
        $net setDoNotTouch 0
        dict set net_of [lindex $reference 1] $net
        touch $net
      }
    }
  }
  if {$kind eq "register"} {
    foreach {pin reference} $pins {
      if {$pin eq "Q" && [lindex $reference 0] eq "new"} {
        set net [[[dict get $chosen $name] findITerm Q] getNet]
        dict set net_of [lindex $reference 1] $net
        touch $net
      }
    }
  }
}
dict for {name leaf} $rehooked {
  set clock_pin [[dict get $chosen $name] findITerm CLK]
  touch [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $leaf
  touch $leaf
  note_change clock $name "[[dict get $chosen $name] getName] moves to leaf [$leaf getName]"
}

foreach cell $eco_cells {
  lassign $cell name master_name kind pins
  if {[dict exists $constants $name]} {
    continue
  }
  set inst [dict get $chosen $name]
  set point [center $inst]
  $inst setDoNotTouch 0
  # An inverter on a NAND2 or NOR2 drives both inputs from its own input
  if {$kind ne "register" && [[$inst getMaster] getName] ne $master_name} {
    if {[$inst findITerm B] ne "NULL"} {
      set pins [concat {*}[lmap {pin reference} $pins {expr {$pin eq "A" ? [list A $reference B $reference] : [list $pin $reference]}}]]
    }
    note_change stand-in $name "[[$inst getMaster] getName] [$inst getName] for $master_name"
  }
  foreach {pin reference} $pins {
    if {$kind eq "register" && $pin in {CLK Q}} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      eco_fail "[$inst getName] has no pin $pin for $name"
    }
    switch [lindex $reference 0] {
      new {
        set net [cone_net [lindex $reference 1]]
      }
      routed {
        if {$kind eq "register" && $pin eq "RESET_B" && [$iterm getNet] ne "NULL" &&
            [[$iterm getNet] getName] in [lindex $reference 1]} {
          continue
        }
        set net [nearest_net [lindex $reference 1] $point]
      }
      port {
        set net [[$block findBTerm [lindex $reference 1]] getNet]
      }
      default {
        eco_fail "$name/$pin: no metal-only connection for $reference"
      }
    }
    if {$net eq "NULL"} {
      eco_fail "$name/$pin: no net for $reference"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      touch $old
      $old setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
    note_change rewired "[$inst getName]/$pin" [$net getName]
  }
  if {$kind ne "register"} {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [is_spare_tie_net $net] && $net ni [dict values $constants]} {
          eco_fail "[$inst getName]/[$mterm getName] is left on a tie for $name"
        }
      }
    }
  }
}

# Pins of routed cells that the patch moves to the cone
set replaced {}
foreach item $eco_reconnects {
  lassign $item inst_name pin reference
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  touch $old
  foreach driver [$old getITerms] {
    if {[$driver getIoType] eq "OUTPUT"} {
      lappend replaced [$driver getInst]
    }
  }
  $iterm disconnect
  $iterm connect [cone_net [lindex $reference 1]]
  note_change rewired "$inst_name/$pin" [lindex $reference 1]
}

# REPLACED LOGIC
# Gates that the rewiring left driving nothing stay in place with their outputs opened. Their inputs stay
# on their nets, so no pin floats.
set opened {}
foreach inst [lsort -unique $replaced] {
  if {![is_gate $inst] || ![is_dead $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[is_diode [$load getInst]]} {
        $load disconnect
      }
    }
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
  lappend opened [$inst getName]
  note_change opened [$inst getName] [[$inst getMaster] getName]
}
puts "replaced logic: [llength $opened] gates opened at their outputs"

# FANOUT
# A net over the fanout limit hands its loads nearest a free spare buffer to that buffer.
proc spare_near {kinds point} {
  set best [take_nearest $kinds $point]
  if {$best eq ""} {
    eco_fail "no free [lindex $kinds 0 0] or stand-in within reach of [lmap value $point {expr {$value / $::unit}}]"
  }
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
  }
  return $best
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  return $loads
}

set split_count 0
dict for {name net} $touched {
  if {[catch {$net getName}] || [load_count $net] <= $max_fanout} {
    continue
  }
  set driver_point ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver_point [center [$iterm getInst]]
    } elseif {[$iterm getIoType] eq "INPUT"} {
      lappend loads [list [distance [center [$iterm getInst]] [mean [lmap item [$net getITerms] {center [$item getInst]}]]] $iterm]
    }
  }
  set moved [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {[load_count $net] - $max_fanout}]]
  set buffer [spare_near [list [list sg13g2_buf_2 "" ""] [list sg13g2_buf_4 "" ""]] [mean [lmap item $moved {center [[lindex $item 1] getInst]}]]]
  set output [new_net "[$buffer getName]_eco"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach item $moved {
    set iterm [lindex $item 1]
    $iterm disconnect
    $iterm connect $output
  }
  incr split_count
  note_change spare "fanout of $name" "[$buffer getName] takes [llength $moved] loads"
}

# HOLD ON NEW PATHS
# A new net whose last load misses the flow's hold margin gets a free spare delay cell in front of that load.
set delay_kinds [list [list sg13g2_dlygate4sd3_1 "" ""] [list sg13g2_buf_2 "" ""] [list sg13g2_buf_4 "" ""]]
set delay_count 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set loads [dict create]
  foreach corner $corners {
    foreach path [find_timing_paths -scenes $corner -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
      set points [lreverse [get_property $path points]]
      for {set at 0} {$at < [llength $points]} {incr at} {
        set pin [get_property [lindex $points $at] pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $start_nets [get_full_name $net]] && ![dict exists $touched [get_full_name $net]]} {
          continue
        }
        if {[get_property $pin direction] eq "input"} {
          dict set loads [get_full_name $pin] $pin
        }
        break
      }
    }
  }
  puts "hold round $round: [dict size $loads] loads on touched nets short of the margin"
  if {[dict size $loads] == 0} {
    break
  }
  dict for {name pin} $loads {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [lindex [split $name /] end]]
    set net [$iterm getNet]
    set delay [spare_near $delay_kinds [center $inst]]
    set output [new_net "[$delay getName]_eco"]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $output
    $iterm disconnect
    $iterm connect $output
    incr delay_count
    note_change spare "hold of $name" [$delay getName]
  }
}

# Tie cells whose loads all left keep an open output
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]] && [[$inst getMaster] getName] eq $tie_low_master} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] == 1} {
        $net setDoNotTouch 0
        $inst setDoNotTouch 0
        $iterm disconnect
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
  }
}

# BASE LAYERS
# The same instances, masters, places and orientations as at the start
set base_faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "new instance $name"
    incr base_faults
    continue
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "instance $name changed"
    incr base_faults
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  incr base_faults
}
if {$base_faults > 0} {
  eco_fail "$base_faults instances differ from the start database"
}
set chains_after [lmap chain [scan_chains] {llength [lindex $chain 2]}]
if {$chains_after ne $chains_before} {
  eco_fail "scan chains of $chains_after flops after the ECO, $chains_before before"
}

# INCREMENTAL ROUTE
set_routing_adjustments
global_route -start_incremental
dict for {name net} $touched {
  if {[catch {$net getName}]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  note_change rerouted $name
}
global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt
set route_started [clock seconds]
detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1
puts "incremental route: [dict size $touched] nets, detailed route [expr {[clock seconds] - $route_started}] s"

# CHECKS
# A diode would be a new instance, so an antenna violation stops the stage.
set faults [check_supply_pins]
incr faults [check_grid_nets]
incr faults [check_macros]
if {[catch {check_placement -verbose -report_file_name $report_dir/7_eco_placement.rpt} message]} {
  puts "check_placement: $message"
  incr faults
}
detailed_route -check_only -output_drc $report_dir/7_eco_drc.rpt
set drc_count 0
if {[file exists $report_dir/7_eco_drc.rpt]} {
  set handle [open $report_dir/7_eco_drc.rpt]
  set drc_count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
set antennas [check_antennas -report_file $report_dir/7_eco_antenna.rpt]
set wiring_faults [check_wiring]
puts "supply, grid, macro and placement faults: $faults, router DRC markers: $drc_count, antenna violations: $antennas, wiring faults: $wiring_faults"
close $changes
if {$faults + $drc_count + $antennas + $wiring_faults > 0} {
  flow_fail "the layout after the metal-only ECO has faults"
}

# TIMING
# Setup and hold at both corners on the extracted wires, before anything is written
extract_parasitics -ext_model_file $extraction_rules -for_timing
set timing_faults 0
foreach corner $corners {
  foreach check {max min} {
    set slack [lindex [corner_slack $corner $check] 0]
    if {$slack eq ""} {
      flow_fail "no $check paths at $corner"
    }
    puts [format "%s %s worst slack %.3f ns" $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack]
    if {$slack < 0} {
      incr timing_faults
    }
  }
}
if {$timing_faults > 0} {
  report_checks -path_delay min_max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 \
    > $report_dir/7_eco_missed.rpt
  write_db $pnr_dir/7_eco_missed.odb
  flow_fail "the metal-only ECO misses timing (reports/7_eco_missed.rpt)"
}

# OUTPUTS
write_db $pnr_dir/6_final.odb
write_def $pnr_dir/6_final.def
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells $fill_cells $pnr_dir/final.v

# REPORTS
set used [dict values $chosen]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $report_dir/7_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $report_dir/7_eco_hold.rpt
report_checks -through [get_pins -of_objects [get_cells [lmap inst $used {$inst getName}]]] -path_delay min_max \
  -digits 3 > $report_dir/7_eco_new_cells.rpt
puts "metal-only ECO: [llength $used] spares for the cone, $split_count fanout buffers, $delay_count delay cells,\
  [llength $opened] gates opened, [dict size $touched] nets rerouted, [expr {[clock seconds] - $started_at}] s"
report_stage 7_eco $corners
