source [file join [file dirname [info script]] common.tcl]

# NETLIST AND CONSTRAINTS
require_file $netlist
read_physical_views
read_timing_views
read_verilog $netlist
link_design $design
read_constraints
read_technology_setup

# SCAN FLOPS
source $flow_dir/scan_swap.tcl

# OUTLINE
set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]
set cell_area 0.0
set estimator_cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($unit * $unit)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp "^${estimator_prefix}\[./\]" [$inst getName]]} {
      set estimator_cell_area [expr {$estimator_cell_area + $area}]
    }
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / $unit}]
set row_height [expr {[$site getHeight] / $unit}]
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set derived_width [expr {round(sqrt($core_target * $core_aspect) / $site_width) * $site_width}]
set derived_height [expr {round($derived_width / $core_aspect / $row_height) * $row_height}]

# The outline was fixed at RTL freeze from this derivation, and later RTL changes keep it
lassign $frozen_core core_width core_height
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_margin_x}]
set die_height [expr {$core_y1 + $core_margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts "OUTLINE DERIVATION"
puts [format "  standard cells with scan flops  %10.0f um2" $cell_area]
puts [format "  of which estimator              %10.0f um2" $estimator_cell_area]
puts [format "  macros                          %10.0f um2" $macro_area]
puts [format "  core at %.2f utilization         %10.0f um2" $target_utilization $core_target]
puts [format "  derived core %.2f x %.2f um, frozen core kept" $derived_width $derived_height]
puts [format "  core %.2f x %.2f um (aspect %.3f), utilization %.4f" $core_width $core_height [expr {$core_width / $core_height}] $utilization]
puts [format "  die %.2f x %.2f um" $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
# Every layer up to Metal5 takes the cells' pin grid, 0.48 um in x and
# 0.42 um in y, which the LEF pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1

# MACRO ORIENTATION
set macros [macros_by_role]
set facing_wanted [dict create north S south N column W]
set candidates [dict create north {R0 R180} south {MX MY} column {R270 R90}]
proc macro_size {inst orient} {
  set master [$inst getMaster]
  set unit [expr {double([[ord::get_db_block] getDefUnits])}]
  set width [expr {[$master getWidth] / $unit}]
  set height [expr {[$master getHeight] / $unit}]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    return [list $height $width]
  }
  return [list $width $height]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Trial placements in the corner give each macro's pin side per orientation.
set orient [dict create]
dict for {role inst} $macros {
  if {$role in $north_row} {
    set row north
  } elseif {$role in $south_row} {
    set row south
  } else {
    set row column
  }
  foreach candidate [dict get $candidates $row] {
    $inst setOrient $candidate
    $inst setLocation [expr {round($core_x0 * $unit)}] [expr {round($core_y0 * $unit)}]
    if {[pin_side $inst] eq [dict get $facing_wanted $row]} {
      dict set orient $role $candidate
      break
    }
  }
  if {![dict exists $orient $role]} {
    flow_fail "no orientation of [$inst getName] faces [dict get $facing_wanted $row]"
  }
}

# MACRO ROWS
proc row_height_of {roles} {
  global macros orient
  set height 0.0
  foreach role $roles {
    set height [expr {max($height, [lindex [macro_size [dict get $macros $role] [dict get $orient $role]] 1])}]
  }
  return $height
}
set south_height [row_height_of $south_row]
set north_height [row_height_of $north_row]
set column_size [macro_size [dict get $macros $column_macro] [dict get $orient $column_macro]]

if {[llength $north_gaps] != [llength $north_row]} {
  flow_fail "north_gaps gives [llength $north_gaps] gaps for [llength $north_row] north macros"
}
set line_width [expr {[tcl::mathop::+ {*}$north_gaps] + $macro_spacing + $macro_halo}]
foreach role $north_row {
  set line_width [expr {$line_width + [lindex [macro_size [dict get $macros $role] [dict get $orient $role]] 0]}]
}
set line_width [expr {$line_width + [lindex $column_size 0]}]
puts [format "  widest macro line with halos %.2f um of %.2f um" $line_width $core_width]
if {$line_width > $core_width} {
  flow_fail "the macro rows do not fit the derived core width"
}

# The estimator band gets the same cell density in its rows as the whole
# core, with every macro and its halo taken out of the row area.
set keepout_area 0.0
dict for {role inst} $macros {
  lassign [macro_size $inst [dict get $orient $role]] width height
  set keepout_area [expr {$keepout_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
}
set row_density [expr {$cell_area / ($core_width * $core_height - $keepout_area)}]
set band_height [expr {($estimator_cell_area / $row_density + $keepout_area) / $core_width}]
set channel [expr {max($min_channel, $band_height - $south_height - $north_height)}]
set channel [snap $channel $row_height]

# The macros stay where release 1.0 and 1.1 put them, so the supply pins over the east column and the
# chip's view of the block do not move. The derivation above is printed beside the frozen channel.
puts [format "  channel from the content %.2f um, frozen at %.2f um" $channel $frozen_channel]
set channel $frozen_channel
set channel_y0 [snap [expr {$core_y0 + $south_height}] 0.005]
set channel_y1 [expr {$channel_y0 + $channel}]
set band_top [expr {$channel_y1 + $north_height}]
puts [format "  cell density in the rows %.3f, estimator band %.2f um high (%.2f from its content), channel %.2f um" \
  $row_density [expr {$band_top - $core_y0}] $band_height $channel]

proc put_macro {role x y} {
  global macros orient
  set inst [dict get $macros $role]
  set x [snap $x 0.005]
  set y [snap $y 0.005]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $orient $role] -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-10s %-6s at %9.3f %9.3f" $role [dict get $orient $role] $x $y]
}

# North row faces the channel from above, its pin edges on the channel top. The nets between the
# tracking band and the bank channel cross it in the gaps that north_gaps gives (doc/plan.rst).
set x $core_x0
set macro_x [dict create]
foreach role $north_row gap $north_gaps {
  set x [snap_up [expr {$x + $gap}] $site_width]
  dict set macro_x $role $x
  put_macro $role $x $channel_y1
  set x [expr {$x + [lindex [macro_size [dict get $macros $role] [dict get $orient $role]] 0]}]
}
set column_x [snap_up [expr {$x + $macro_spacing}] $site_width]

# South row: pin edges on the channel bottom, the lower bank under the upper.
set lower [lindex $stacked_pair 1]
set upper [lindex $stacked_pair 0]
set x [expr {$core_x0 + $macro_halo}]
foreach role $south_row {
  if {$role eq $lower} {
    set x [dict get $macro_x $upper]
  }
  set x [snap_up $x $site_width]
  set size [macro_size [dict get $macros $role] [dict get $orient $role]]
  put_macro $role $x [expr {$channel_y0 - [lindex $size 1]}]
  set x [expr {$x + [lindex $size 0] + $macro_spacing}]
}

# Column at the east end of the channel, centred on it.
set column_y [expr {max($core_y0, ($channel_y0 + $channel_y1 - [lindex $column_size 1]) / 2.0)}]
put_macro $column_macro $column_x $column_y

if {[check_macros] > 0} {
  flow_fail "illegal macro placement"
}

# The banks and the column keep release 1.1's places, since the supply pieces over the column are
# part of the chip's view of the block. Only the north row's gaps may move u_cap0 and u_cap1.
dict for {role origin} $frozen_macro_origins {
  set box [[dict get $macros $role] getBBox]
  set at [list [format %.3f [expr {[$box xMin] / $unit}]] [format %.3f [expr {[$box yMin] / $unit}]]]
  if {$at ne [lmap value $origin {format %.3f $value}]} {
    flow_fail "$role at $at, release 1.1 has it at $origin"
  }
}

# HALOS AND BLOCKAGES
set halo_dbu [expr {round($macro_halo * $unit)}]
foreach inst [sram_instances] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The gaps between the north macros carry the channel's wires into the
# tracking band. Partial blockages at their mouths keep the placer from
# packing logic there. Where one macro is lower, the rows above it reach
# the gap's column, so the blockage starts at the lower top.
foreach west [lrange $north_row 0 end-1] east [lrange $north_row 1 end] {
  set west_box [[dict get $macros $west] getBBox]
  set east_box [[dict get $macros $east] getBBox]
  set x0 [expr {[$west_box xMax] / $unit - $macro_halo}]
  set x1 [expr {[$east_box xMin] / $unit + $macro_halo}]
  set y0 [expr {min([$west_box yMax], [$east_box yMax]) / $unit + $macro_halo}]
  set y1 [expr {min(max([$west_box yMax], [$east_box yMax]) / $unit + $macro_halo + $mouth_depth, $core_y1)}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $mouth_max_density
}

# PINS
# Every release takes the place of release 1.1 in the chip, so each signal pin goes exactly where 1.1 has
# it: the list that make lef-pins checks the hand-off LEF against gives layer and rectangle.
set_routing_layers -signal $signal_layers
require_file $frozen_pin_list
set handle [open $frozen_pin_list]
set placed 0
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] ne "PIN" || [lindex $line 3] ne "SIGNAL"} {
    continue
  }
  lassign $line keyword name direction use layer x0 y0 x1 y1
  if {[$block findBTerm $name] eq "NULL"} {
    flow_fail "pin $name of $frozen_pin_list is no port of the design"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr placed
}
close $handle
set ports [llength [$block getBTerms]]
set supplies [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? $bterm : [continue]}}]]
if {$placed != $ports - $supplies} {
  flow_fail "$placed pins placed from $frozen_pin_list for [expr {$ports - $supplies}] signal ports"
}
puts "pins: $placed placed as in $frozen_pin_list"

# POWER GRID
source $flow_dir/pdn.tcl

# SPARE CELLS
source $flow_dir/spares.tcl

# CHECKS
set faults [check_supply_pins]
incr faults [check_grid_nets -floorplanning]
incr faults [check_macros]
if {$faults > 0} {
  flow_fail "$faults floorplan faults"
}

write_db $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
