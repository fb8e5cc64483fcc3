source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

# START DATABASE
# The routed database of the release, with the edits that scripts/eco_cones.py found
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
set changes [open $report_dir/eco_changes.rpt w]

source [file join [file dirname [info script]] eco_procs.tcl]

# START STATE
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set start_cells [dict create]
set fillers {}
set dead_before 0
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
  if {[is_filler $inst]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  } elseif {[is_gate $inst] && [is_dead $inst]} {
    incr dead_before
  }
}
if {$dead_before > 0} {
  eco_fail "$dead_before gates drive nothing before the edits"
}
puts "start: [dict size $start_cells] instances, [llength $fillers] fill cells"

# CLOCK LEAVES
# A new flop takes a leaf of the free branch of its clock, which no gate lies on, so that it is clocked at
# every edge. Each flop's clock is traced through the tree's buffers and inverters to the port.

set free_flops [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  lappend scan_flops $inst
  set port [free_clock_port [[$inst findITerm CLK] getNet]]
  if {$port ne ""} {
    dict lappend free_flops $port $inst
  }
}


# NEW NETS AND CELLS
set scan_twin [dict create sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_1 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1]

set new_cells [dict create]
set registers {}
foreach cell $eco_cells {
  lassign $cell name master_name kind pins
  if {$kind eq "register"} {
    if {![dict exists $scan_twin $master_name]} {
      eco_fail "flop $name of $master_name has no scan twin"
    }
    set master_name [dict get $scan_twin $master_name]
    lappend registers $name
  }
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    eco_fail "instance $name exists already"
  }
  dict set new_cells $name $inst
  note_change added $name $master_name
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "new"} {
      [$inst findITerm $pin] connect [new_net [lindex $reference 1]]
    }
  }
}
foreach item $eco_reconnects {
  lassign $item inst_name pin reference
  if {[lindex $reference 0] eq "new"} {
    new_net [lindex $reference 1]
  }
}

# FIRST PLACES
# Each new cell starts at the mean of what it connects to: the pins of the nets it shares with the routed
# design, the cells it feeds or reads, and the registers whose inputs it now drives.
set anchors [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name kind pins
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "routed" && [llength [lindex $reference 1]] == 1} {
      set driver ""
      foreach iterm [[find_net [lindex $reference 1 0]] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne ""} {
        dict lappend anchors $name [center $driver]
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
  set net [dict get $new_nets [lindex $reference 1]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      dict lappend anchors [[$iterm getInst] getName] [center $inst]
    }
  }
}
set all_anchors [concat {*}[dict values $anchors]]
if {[llength $all_anchors] == 0} {
  eco_fail "no new cell connects to the routed design"
}
set middle [list [expr {[tcl::mathop::+ {*}[lmap point $all_anchors {lindex $point 0}]] / [llength $all_anchors]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $all_anchors {lindex $point 1}]] / [llength $all_anchors]}]]
set places [dict create]
dict for {name inst} $new_cells {
  dict set places $name $middle
}
for {set round 0} {$round < 30} {incr round} {
  dict for {name inst} $new_cells {
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $new_nets [$net getName]]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $places $other_name]} {
          lappend points [dict get $places $other_name]
        }
      }
    }
    if {[llength $points] > 0} {
      dict set places $name [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    }
  }
}
dict for {name inst} $new_cells {
  lassign [dict get $places $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

# A net that a new load takes over the fanout limit hands that load and its nearest old one to a new buffer
set split_count 0
proc split_load {net iterm point} {
  set block [ord::get_db_block]
  set nearest_load ""
  set best_distance 1e18
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT" || $load eq $iterm || [is_diode [$load getInst]]} {
      continue
    }
    set d [distance [center [$load getInst]] $point]
    if {$d < $best_distance} {
      set nearest_load $load
      set best_distance $d
    }
  }
  set name "eco_split[incr ::split_count]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
  set output [new_net "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $iterm disconnect
  $iterm connect $output
  $nearest_load disconnect
  $nearest_load connect $output
  lassign $point x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  dict set ::new_cells $name $buffer
  dict set ::places $name $point
  note_change added $name "sg13g2_buf_1 for [$net getName], taking [[$nearest_load getInst] getName]/[[$nearest_load getMTerm] getName]"
}

# CONNECTIONS TO THE ROUTED DESIGN
foreach cell $eco_cells {
  lassign $cell name master_name kind pins
  set inst [dict get $new_cells $name]
  set point [dict get $places $name]
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    switch [lindex $reference 0] {
      new {
        continue
      }
      routed {
        set net [nearest_net [lindex $reference 1] $point]
      }
      port {
        set net [[$block findBTerm [lindex $reference 1]] getNet]
      }
      clock {
        if {[lindex $reference 1] ne "port" || ![dict exists $free_flops [lindex $reference 2]]} {
          eco_fail "$name: no free branch for clock $reference"
        }
        set leaf [nearest [dict get $free_flops [lindex $reference 2]] $point CLK]
        set net [[$leaf findITerm CLK] getNet]
        note_change clock $name "from the leaf of [$leaf getName]"
      }
    }
    if {$net eq "NULL"} {
      eco_fail "$name/$pin: no net for $reference"
    }
    set full [expr {![has_room $net]}]
    $iterm connect $net
    touch $net
    if {$full} {
      split_load $net $iterm $point
    }
  }
}

foreach item $eco_reconnects {
  lassign $item inst_name pin reference
  set iterm [[$block findInst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $new_nets [lindex $reference 1]]
  note_change rewired "$inst_name/$pin" [lindex $reference 1]
}

# SCAN
# Each new flop joins a shortest chain beside the nearest flop of its own clock, so that the chains stay
# within one flop of each other. A chain of the other clock takes the flop at its end, behind a lockup latch.

proc flop_port {inst} {
  return [clock_source [[$inst findITerm CLK] getNet]]
}

set chains [scan_chains]
foreach chain $chains {
  if {[lindex $chain 1] eq ""} {
    eco_fail "chain [lindex $chain 0] ends after [llength [lindex $chain 2]] flops without a scan output"
  }
}
set lengths [lmap chain $chains {llength [lindex $chain 2]}]
puts "scan chains before: $lengths"
set lockup_count 0

foreach name $registers {
  set inst [dict get $new_cells $name]
  set point [dict get $places $name]
  set port [flop_port $inst]
  [$inst findITerm SCE] connect [[[nearest $scan_flops $point SCE] findITerm SCE] getNet]
  touch [[$inst findITerm SCE] getNet]

  set shortest [tcl::mathfunc::min {*}$lengths]
  set best ""
  set best_distance 1e18
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[lindex $lengths $index] != $shortest} {
      continue
    }
    set flops [lindex $chains $index 2]
    for {set at 0} {$at + 1 < [llength $flops]} {incr at} {
      set flop [lindex $flops $at]
      set next [lindex $flops [expr {$at + 1}]]
      if {[flop_port $flop] ne $port || [flop_port $next] ne $port} {
        continue
      }
      set d [distance [center $flop] $point]
      if {$d < $best_distance} {
        set best [list $index $flop $next]
        set best_distance $d
      }
    }
  }

  if {$best ne ""} {
    # Between two flops of its own clock
    # The new flop takes the net that fed the next one, so the hold buffers ahead of it stay in use.
    lassign $best index flop next
    set scan_in [[$next findITerm SCD] getNet]
    touch $scan_in
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $scan_in
    note_change scan $name "chain [lindex $chains $index 0] after [$flop getName]"
  } else {
    # At the end of a shortest chain, behind a lockup latch open while the last flop's clock is low
    set index [lsearch -exact $lengths $shortest]
    set last [lindex $chains $index 2 end]
    set output_name [lindex $chains $index 1]
    # The cut is at the output's own driver, so the buffers behind the last flop stay in use.
    set output [$block findBTerm $output_name]
    set moved $output
    set last_net [$output getNet]
    foreach iterm [$last_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [is_buffer [$iterm getInst]]} {
        set moved [[$iterm getInst] findITerm A]
        set last_net [$moved getNet]
      }
    }
    set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "${name}__lockup"]
    set tie [odb::dbInst_create $block [$db findMaster $tie_high_master] "${name}__lockup_tie"]
    set latch_net [new_net "${name}__lockup_q"]
    set tie_net [new_net "${name}__lockup_high"]
    foreach extra [list $latch $tie] {
      dict set new_cells [$extra getName] $extra
      dict set places [$extra getName] $point
      lassign $point x y
      $extra setLocation [expr {int($x)}] [expr {int($y)}]
      $extra setPlacementStatus PLACED
      note_change added [$extra getName] [[$extra getMaster] getName]
    }
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $last_net
    # Any leaf of the last flop's clock serves the latch, since every gate is open in shift
    set latch_clock [[$last findITerm CLK] getNet]
    if {![has_room $latch_clock]} {
      set latch_clock [[[nearest [dict get $free_flops [flop_port $last]] $point CLK] findITerm CLK] getNet]
    }
    [$latch findITerm GATE_N] connect $latch_clock
    [$latch findITerm Q] connect $latch_net
    [$inst findITerm SCD] connect $latch_net
    touch $last_net
    touch $latch_clock
    $moved disconnect
    $moved connect [[$inst findITerm Q] getNet]
    incr lockup_count
    note_change scan $name "chain [lindex $chains $index 0] at its end, after a lockup latch behind [$last getName]"
  }
  lset lengths $index [expr {[lindex $lengths $index] + 1}]
}
puts "scan: [llength $registers] flops joined the chains, now of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockup_count lockup latches added"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  eco_fail "scan chains of $lengths flops differ by more than one"
}

# Every net that the edits touched stays within the fanout limit
dict for {name net} $touched {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  if {$loads > $max_fanout} {
    eco_fail "net $name has $loads loads after the edits"
  }
}

# SWEEP
# Gates that the rewiring left driving nothing go, with their output nets and the diodes on them.
set removed 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {[is_gate $inst] && [is_dead $inst]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set output_nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend output_nets $net
      } else {
        touch $net
      }
    }
    odb::dbInst_destroy $inst
    note_change removed $name $master_name
    incr removed
    foreach net $output_nets {
      foreach load [$net getITerms] {
        set diode [$load getInst]
        note_change removed [$diode getName] $antenna_cell
        odb::dbInst_destroy $diode
        incr removed
      }
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
}
puts "sweep: $removed cells removed"

# PLACEMENT
# Every start cell is locked while the new cells find free sites. The fill comes out first.
remove_fillers
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement

# HOLD ON NEW PATHS
# A path through the new cells that misses the flow's hold margin at either corner gets a delay cell ahead of
# its last load on a new net, round by round. No start cell or net is touched.
set hold_cell sg13g2_dlygate4sd1_1
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set loads [dict create]
  foreach corner $corners {
    foreach path [find_timing_paths -scenes $corner -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
      set points [lreverse [get_property $path points]]
      for {set at 0} {$at < [llength $points]} {incr at} {
        set pin [get_property [lindex $points $at] pin]
        set name [get_full_name $pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $start_nets [get_full_name $net]]} {
          continue
        }
        if {[get_property $pin direction] eq "input"} {
          dict set loads $name $pin
        }
        break
      }
    }
  }
  puts "hold round $round: [dict size $loads] loads on new nets short of the margin"
  if {[dict size $loads] == 0} {
    break
  }
  dict for {name pin} $loads {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set location [lmap value [center $inst] {expr {$value / $unit}}]
    set buffer [insert_buffer -buffer_cell $hold_cell -load_pins $pin -location $location \
      -buffer_name eco_hold -net_name eco_hold_net]
    set buffer [$block findInst [get_full_name $buffer]]
    dict set new_cells [$buffer getName] $buffer
    note_change added [$buffer getName] "$hold_cell ahead of $name"
    foreach iterm [$buffer getITerms] {
      touch [$iterm getNet]
    }
  }
  detailed_placement
}

dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $state x y status
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y} {
    eco_fail "start cell $name moved"
  }
  $inst setPlacementStatus $status
}

dict for {name inst} $new_cells {
  note_change placed $name [format "%.2f %.2f" {*}[lmap value [$inst getLocation] {expr {$value / $unit}}]]
}
write_db $pnr_dir/7_eco_place.odb

# INCREMENTAL ROUTE
set_routing_adjustments
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  note_change rerouted $name
}
global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt
puts "incremental route: [dict size $touched] nets"

set started [clock seconds]
detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1
puts "Detailed route: [expr {[clock seconds] - $started}] s"

# ANTENNAS
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $report_dir/7_eco_antenna.rpt]
  puts "antenna violations, round $round: $antennas"
  if {$antennas == 0} {
    break
  }
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  global_connect
  detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1
}

# FILL
# Fill goes back wherever no new cell or diode took its place, and new fill closes the gaps.
set refilled 0
set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_boxes [$inst getBBox]
  }
}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set clear 1
  foreach box $new_boxes {
    if {$x < [$box xMax] && [$box xMin] < $x1 && $y < [$box yMax] && [$box yMin] < $y1} {
      set clear 0
      break
    }
  }
  if {!$clear} {
    note_change removed $name $master_name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr refilled
}
set before [llength [$block getInsts]]
filler_placement -prefix ECO_FILL_ $fill_cells
foreach inst [$block getInsts] {
  if {[string match ECO_FILL_* [$inst getName]]} {
    note_change added [$inst getName] [[$inst getMaster] getName]
  }
}
global_connect
puts "fill: $refilled of [llength $fillers] fill cells back in place, [expr {[llength [$block getInsts]] - $before}] new ones in the gaps"


# CHECKS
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

# SCAN CHAIN REPORT
set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-12s %-12s %6s %8s %10s  %s" input output flops lockups "wire um" clocks]
foreach chain [scan_chains] {
  lassign $chain input output flops lockups domains
  set wire 0.0
  set previous ""
  foreach flop $flops {
    set point [center $flop]
    if {$previous ne ""} {
      set wire [expr {$wire + [distance $point $previous] / $unit}]
    }
    set previous $point
  }
  puts $report [format "%-12s %-12s %6d %8d %10.0f  %s" $input $output [llength $flops] $lockups $wire $domains]
}
close $report
close $changes

if {$faults + $drc_count + $antennas + $wiring_faults > 0} {
  flow_fail "the layout after the ECO has faults"
}

# OUTPUTS
write_db $pnr_dir/6_final.odb
write_def $pnr_dir/6_final.def
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells $fill_cells $pnr_dir/final.v

# REPORTS
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $report_dir/7_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $report_dir/7_eco_hold.rpt
report_checks -through [get_pins -of_objects [get_cells [dict keys $new_cells]]] -path_delay min_max -digits 3 \
  > $report_dir/7_eco_new_cells.rpt
report_design_area
report_stage 7_eco $corners
