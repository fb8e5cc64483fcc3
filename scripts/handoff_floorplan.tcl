source [file join [file dirname [info script]] .. flow common.tcl]

proc check_fail {message} {
  puts "CHECK FAIL: $message"
  exit 1
}

foreach name {HANDOFF_DIR TOP_NETLIST FLOORPLAN_DIR} {
  if {![info exists ::env($name)]} {
    check_fail "$name is not set"
  }
}
set handoff_dir $::env(HANDOFF_DIR)
set out_dir $::env(FLOORPLAN_DIR)
file mkdir $out_dir
foreach path [list $handoff_dir/siaya_cr.lef $::env(TOP_NETLIST)] {
  if {![file readable $path] || [file size $path] == 0} {
    check_fail "missing or empty $path"
  }
}

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $handoff_dir/siaya_cr.lef
read_verilog $::env(TOP_NETLIST)
link_design siaya_cr_top

set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]
set inst [$block findInst u_block]
if {$inst eq "NULL"} {
  check_fail "the top holds no instance u_block"
}
set master [$inst getMaster]
if {![$master isBlock]} {
  check_fail "[$master getName] is read as [$master getType], not as a block"
}
set width [expr {[$master getWidth] / $unit}]
set height [expr {[$master getHeight] / $unit}]

# DIE
# A margin of 15 times 3.36 um keeps the block on both track pitches (0.48 and 0.42 um)
set margin 50.40
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 10.08 11.34 [expr {$die_width - 10.08}] [expr {$die_height - 11.34}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
puts [format "die %.2f x %.2f um, block %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $width $height $margin $margin]

# BLOCK AND PINS
place_inst -name u_block -location [list $margin $margin] -orientation R0 -status FIRM
place_pins -hor_layers $hor_pin_layer -ver_layers $ver_pin_layer -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

# PLACEMENT
set placement_report $out_dir/check_placement.rpt
file delete $placement_report
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  check_fail "check_placement: $message"
}
if {[file exists $placement_report] && [file size $placement_report] > 0} {
  check_fail "check_placement reports faults in $placement_report"
}
set box [$inst getBBox]
set location [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
puts "block placed at {$location}, [$inst getPlacementStatus]"

# GLOBAL ROUTE
# Every net of the top joins a top pin to a pin of the block, so each needs a guide on the
# block pin's layer that touches the pin's shape.
set_routing_layers -signal $signal_layers
if {[catch {global_route -guide_file $out_dir/route.guide -verbose} message]} {
  check_fail "global route: $message"
}

lassign [$inst getLocation] origin_x origin_y
set nets 0
set faults 0
set longest 0.0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets
  set iterm [lindex [$net getITerms] 0]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
    puts "net [$net getName] joins [llength [$net getITerms]] block pins and [llength [$net getBTerms]] top pins"
    incr faults
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    puts "net [$net getName] has no route"
    incr faults
    continue
  }
  set reached 0
  set bounds {}
  foreach guide $guides {
    set guide_box [$guide getBox]
    set guide_layer [[$guide getLayer] getName]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[[$pin_box getTechLayer] getName] ne $guide_layer} {
          continue
        }
        if {[$pin_box xMin] + $origin_x <= [$guide_box xMax] && [$guide_box xMin] <= [$pin_box xMax] + $origin_x \
              && [$pin_box yMin] + $origin_y <= [$guide_box yMax] && [$guide_box yMin] <= [$pin_box yMax] + $origin_y} {
          set reached 1
        }
      }
    }
    lappend bounds [$guide_box xMin] [$guide_box yMin] [$guide_box xMax] [$guide_box yMax]
  }
  if {!$reached} {
    puts "net [$net getName]: no guide reaches pin [[$iterm getMTerm] getName] of the block"
    incr faults
  }
  set xs [lmap {x0 y0 x1 y1} $bounds {list $x0 $x1}]
  set ys [lmap {x0 y0 x1 y1} $bounds {list $y0 $y1}]
  set span [expr {([tcl::mathfunc::max {*}[join $xs]] - [tcl::mathfunc::min {*}[join $xs]] \
    + [tcl::mathfunc::max {*}[join $ys]] - [tcl::mathfunc::min {*}[join $ys]]) / $unit}]
  set longest [expr {max($longest, $span)}]
}
set signal_pins [llength [lmap mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set mterm
}]]
if {$nets != $signal_pins} {
  puts "the top has $nets signal nets for $signal_pins signal pins of the block"
  incr faults
}
write_def $out_dir/siaya_cr_top.def
puts [format "global route: %d nets, guides of a net %.1f um wide and high at most, %d faults" $nets $longest $faults]
if {$faults > 0} {
  check_fail "$faults nets of the top do not reach the block"
}
puts "FLOORPLAN PASS: block placed at {$location}, $nets nets routed to its pins"
