source [file join [file dirname [info script]] common.tcl]

# PLACED DATABASE
# Setup is repaired at the slow corner and hold at both; corners come before any Liberty.
set corners {slow fast}
require_file $pnr_dir/2_place.odb
read_corner_views $corners
read_db $pnr_dir/2_place.odb
read_constraints
read_technology_setup
set_corner_rc $corners
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]

# ROOT GATES
# Each root gate moves next to the clock pin with the flop of u_gate_ctrl that
# enables it, and the inverter that synthesis put between the two, so that the
# gated branch starts at the root. They stay fixed from here on.
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {[$pin_box xCenter] / $unit}]
set root_y [expr {[$pin_box yCenter] / $unit}]
lassign [core_box_um] core_x0 core_y0 core_x1 core_y1
set target_y [expr {$core_y1 - 1.0}]
set target_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $target_y * $unit && $target_y * $unit < [$box yMax]} {
    set target_row $row
  }
}
if {$target_row eq ""} {
  flow_fail "no row at y = $target_y um"
}
set row_box [$target_row getBBox]
set site_dbu [[$target_row getSite] getWidth]

set root_cells {}
set side -1
foreach name $root_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    flow_fail "no root gate $name"
  }
  # Back from the gate's enable pin, through one-input cells, to the flop
  set group [list $gate]
  set net [[$gate findITerm GATE] getNet]
  set enable ""
  while {$enable eq "" && [llength $group] < 4} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend group $driver
    if {[$driver findITerm CLK] ne "NULL"} {
      set enable $driver
    } elseif {[$driver findITerm A] ne "NULL" && [$driver findITerm B] eq "NULL"} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$enable eq "" || ![string match $enable_module.* [$enable getName]]} {
    flow_fail "the enable of $name is no flop of $enable_module"
  }
  # Cells are packed side by side outward from the pin on the sites of one row, and fixed before
  # legalization, which then moves the cells in their way. Legalized with the rest, the enable flop of
  # one gate landed 45 um from the pin.
  set offset 2.0
  foreach inst $group {
    set width [expr {[[$inst getMaster] getWidth] / $unit}]
    set x [expr {$side > 0 ? $root_x + $offset : $root_x - $offset - $width}]
    set x_dbu [expr {[$row_box xMin] + round(($x * $unit - [$row_box xMin]) / $site_dbu) * $site_dbu}]
    $inst setOrient [$target_row getOrient]
    $inst setLocation $x_dbu [$row_box yMin]
    $inst setPlacementStatus FIRM
    lappend root_cells $inst
    set offset [expr {$offset + ceil(($width + 0.5) * $unit / $site_dbu) * $site_dbu / $unit}]
  }
  set side [expr {-$side}]
}
detailed_placement
foreach inst $root_cells {
  set box [$inst getBBox]
  set distance [expr {abs([$box xCenter] / $unit - $root_x) + abs([$box yCenter] / $unit - $root_y)}]
  puts [format "root cell %-40s %-16s %6.1f um from the clock pin" [$inst getName] [[$inst getMaster] getName] $distance]
  if {$distance > $root_gate_reach} {
    flow_fail "[$inst getName] lies $distance um from the clock pin"
  }
  $inst setPlacementStatus FIRM
}

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic; the
# output registers sat right on their ports. Clock ports get the tree's.
buffer_ports
detailed_placement

# The enables' inputs now travel to the middle of the north edge
estimate_parasitics -placement
repair_design

# CLOCK TREE
set tree_cells [clock_tree_cells]
puts "tree cells: $tree_cells"
if {$crossing_buffer ni $tree_cells} {
  flow_fail "$crossing_buffer is no tree cell of the clock list"
}
set started [clock seconds]
clock_tree_synthesis -buf_list $tree_cells -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
puts "Clock tree: [expr {[clock seconds] - $started}] s"
report_cts -out_file $report_dir/3_cts_tree.rpt

# SRAM CLOCKS
# The macros' hold on address and data (up to 0.7 ns with margin at the bank inputs) took about 300 delay
# cells when the macros sat on the leaves of their branch. Each macro's clock pins therefore get a chain of
# repeaters of their own from the top of the estimator's branch, so the macros are clocked early. The read
# paths gain the same time, and the input paths give it up from about 5 ns of slack. Sign-off's skew counts
# registers only.
estimate_parasitics -placement
set est_gate [$block findInst [lindex $root_gates 1]]
set gate_net [[$est_gate findITerm GCLK] getNet]
set tap_net ""
foreach iterm [$gate_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getMaster] ne [$est_gate getMaster]} {
    set tap_net [[lindex [lmap output [[$iterm getInst] getITerms] {expr {[$output getIoType] eq "OUTPUT" ? $output : [continue]}}] 0] getNet]
  }
}
if {$tap_net eq ""} {
  flow_fail "no tree buffer behind [lindex $root_gates 1]"
}
set tap_box [[lindex [lmap iterm [$tap_net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}] 0] getBBox]
set tap_x [expr {[$tap_box xCenter] / $unit}]
set tap_y [expr {[$tap_box yCenter] / $unit}]

set before {}
set chains 0
foreach inst [sram_instances] {
  set iterms [lmap name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
  }]
  if {[llength $iterms] == 0} {
    continue
  }
  set pin [lindex $iterms 0]
  lappend before [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] arrival_max_rise]
  set pin_box [$pin getBBox]
  set end_x [expr {[$pin_box xCenter] / $unit}]
  set end_y [expr {[$pin_box yCenter] / $unit}]
  set length [expr {abs($end_x - $tap_x) + abs($end_y - $tap_y)}]
  set stages [expr {max(1, int(ceil($length / $sram_clock_reach)))}]
  set net $tap_net
  incr chains
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set name "sram_clock_${chains}_$stage"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $name]
    set next [odb::dbNet_create $block "${name}_net"]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    set x [expr {$tap_x + ($end_x - $tap_x) * $share}]
    set y [expr {$tap_y + ($end_y - $tap_y) * $share}]
    $buffer setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
    $buffer setPlacementStatus PLACED
    set net $next
  }
  foreach iterm $iterms {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
set after {}
foreach inst [sram_instances] {
  lappend after [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
}
puts [format "SRAM clocks: %d chains from %s, arrival %.3f to %.3f ns, before %.3f to %.3f ns" $chains \
  [$tap_net getName] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] \
  [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before]]

# CROSSING BALANCE
# axil_clk has a twelfth of clk's sinks and a shallower tree, and the
# crossings between the two are timed as synchronous paths. Buffers at its
# root bring its mean arrival to clk's at the slow corner.
estimate_parasitics -placement
set axil_pin_box [[$block findBTerm axil_clk] getBBox]
set chain_x [expr {[$axil_pin_box xCenter] / $unit}]
set gap [expr {[lindex [clock_figures clk slow] 1] - [lindex [clock_figures axil_clk slow] 1]}]
set step 0.1                         ;# a buffer's delay, measured again at each one
set added 0
while {$gap > $step / 2 && $added < 12} {
  set root_net [[$block findBTerm axil_clk] getNet]
  insert_buffer -net [$root_net getName] -buffer_cell $crossing_buffer -buffer_name axil_clk_delay_$added \
    -location [list $chain_x [expr {$target_y - 4.0 * $added}]]
  estimate_parasitics -placement
  set left [expr {[lindex [clock_figures clk slow] 1] - [lindex [clock_figures axil_clk slow] 1]}]
  set step [expr {max(0.02, $gap - $left)}]
  set gap $left
  incr added
}
puts [format "axil_clk root: %d buffers, clk's mean arrival less axil_clk's %.3f ns" $added $gap]
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# TIMING REPAIR
# Slack beyond the stage's margin is given back for area and power before hold is padded. Sizing down
# can break a slew or capacitance limit, so the design repair follows.
set started [clock seconds]
repair_timing -setup -setup_margin $setup_margin(cts)
repair_timing -recover_power 100 -setup_margin $setup_margin(cts)
repair_design
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
puts "Timing repair and legalization: [expr {[clock seconds] - $started}] s"

set faults [check_supply_pins]
incr faults [check_macros]
if {[catch {check_placement -verbose -report_file_name $report_dir/3_cts_placement.rpt} message]} {
  puts "check_placement: $message"
  incr faults
}
estimate_parasitics -placement
set fanout_faults [sta::max_fanout_violation_count]
if {$fanout_faults > 0} {
  report_check_types -max_fanout -violators
  incr faults $fanout_faults
}
if {$faults > 0} {
  flow_fail "$faults faults after the clock tree"
}

# REPORTS
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $report_dir/3_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $report_dir/3_cts_hold.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_clock_skew -digits 3
report_design_area
report_stage 3_cts $corners

write_db $pnr_dir/3_cts.odb
write_def $pnr_dir/3_cts.def
