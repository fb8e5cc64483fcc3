# PATHS
set flow_dir [file normalize [file dirname [info script]]]
set design siaya_cr
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/synth/siaya_cr.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set report_dir $pnr_dir/reports
file mkdir $report_dir

# Sign-off reads the router platform's LEFs, whose via rules differ from the
# kit's, so the layout is made with them too.
set platform_lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform_lef_dir/sg13g2_tech.lef
set cell_lef $platform_lef_dir/sg13g2_stdcell.lef
set slow_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_masters {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}

# Liberty of each timing corner: the standard cells' file, and the ending of the SRAMs' files
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Wire capacitance of each corner against layer_rc.tcl, which holds the slow
# corner's maximum RC (nominal times 1.12). Typical is nominal, and the fast
# corner takes the minimum RC, 0.89 of nominal, as sign-off extracts it.
set corner_cap_scale {slow 1.0 typ 0.893 fast 0.795}

# Technology set-up outputs
set tech_dont_use $tech_dir/router_dont_use.txt
set tech_layer_rc $tech_dir/layer_rc.tcl
set tech_margins $tech_dir/margins.tcl

# FLOORPLAN SETTINGS
set target_utilization 0.52
set utilization_tolerance 0.03        ;# covers repair buffers at placement
set core_aspect 1.5                  ;# width over height
set core_margin_x 10.08              ;# 21 sites
set core_margin_y 11.34              ;# 3 rows
set frozen_core {1764.00 1175.58}    ;# width and height at RTL freeze, 3675 sites by 311 rows
set site_name CoreSite
set macro_halo 20.0
set macro_spacing 20.0               ;# neighbours share one halo
set north_gaps {0.0 30.24 30.24}     ;# west core edge, then between the north macros, west to east
set frozen_macro_origins {u_bank1 {903.84 541.07} u_bank0 {903.84 94.14} u_twiddle {1626.72 177.77}}
set min_channel 100.0                ;# between the macro rows' pin edges
set frozen_channel 309.96            ;# release 1.0's channel, kept for the chip
set estimator_prefix u_est
set mouth_depth 40.0
set mouth_max_density 40

# Instance names, west to east in each row
set north_row {u_cap0 u_cap1 u_bank1}
set south_row {u_accum u_bank0}
set column_macro u_twiddle
set stacked_pair {u_bank1 u_bank0}  ;# upper and lower, bit above bit

set frozen_pin_list tests/cases/lef_pins/siaya_cr_1_1.txt  ;# pins of release 1.1, kept by every later release
set hor_pin_layer Metal3
set ver_pin_layer Metal4
set clock_pins {clk rst_n axil_clk axil_rst_n}
set clock_pin_pitch 10.0

# POWER GRID SETTINGS
set rail_width 0.44
set tm1_width 4.0
set tm1_pitch 100.8
set tm1_offset 20.0
set m5_width 2.0
set m5_pitch 151.2
set m5_offset 40.0
set sram_m5_width 2.0
set sram_m5_pitch 20.0
set sram_m5_offset 6.0

# ROUTING SETTINGS
set signal_layers Metal2-Metal5
set forbidden_layers {TopMetal2}

# Global routing capacity held back per layer, over the cell rows. The north
# row's band keeps none on the vertical layers, since its gaps are the
# channel's only upright ways to the tracking band.
set grt_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set gap_layers {Metal2 Metal4}       ;# the vertical layers, which cross the north macro row
set antenna_cell sg13g2_antennanp
set antenna_margin 10                ;# percent under the LEF's ratios
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Plain fill alone: the kit's decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# PLACEMENT SETTINGS
set place_density 0.60
set scan_chain_count 8
set scan_domains {clk axil_clk}      ;# clock ports, main domain first
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set tie_low_master sg13g2_tielo
set scan_enable_port scan_en
set first_stage_pattern {*reset_sync*stage1*}
set stitch_column_width 40.0

# SPARE CELLS
# Clusters on a grid, with a second grid in the tracking band and the estimator's control (doc/plan.rst,
# Spare cells). Every logic cell has a spare of each type within spare_reach.
set spare_prefix spare_
set spare_reach 300.0                ;# um, Manhattan, centre to centre
set spare_grid {6 5}                 ;# columns and lines over the core
set spare_rows 3                     ;# rows of one cluster
set spare_tie_fanout 8               ;# Liberty's fanout limit
set spare_mix {
  sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 4 sg13g2_nor2_1 2 sg13g2_xnor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_inv_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1 sg13g2_slgcp_1 1
}
set spare_dense_regions {
  {150.0 790.0 1660.0 1180.0}
  {760.0 330.0 1240.0 845.0}
}
set spare_axil_region {830.0 700.0 1250.0 1180.0}  ;# register block, whose clusters add AXI-Lite flops
set spare_axil_flops 2
set spare_band_floor 700.0           ;# um, clusters above take the tracking gate's branch

# CLOCK TREE SETTINGS
set root_gates {u_track_gate.u_cell u_est_gate.u_cell}
set enable_module u_gate_ctrl
set root_gate_reach 40.0             ;# from the clock pin, in um
set cts_cluster_size 8               ;# Liberty's fanout limit
set cts_max_skew 0.25
set crossing_buffer sg13g2_buf_4
set sram_clock_buffer sg13g2_buf_16
set sram_clock_reach 300.0          ;# between the repeaters of an SRAM clock chain, in um
set hold_margin 0.10                 ;# for the SRAM inputs, kept at every end
set max_clock_skew 0.6
set max_insertion_delay 2.7

# THREADS
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]

proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    flow_fail "missing input $path"
  }
}

proc read_timing_views {} {
  global slow_lib kit_dir sram_masters
  read_liberty $slow_lib
  foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  }
}

# Several corners in one session. Corners must be named before any Liberty is read.
proc read_corner_views {corners} {
  global kit_dir sram_masters corner_views
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $corner_views $corner] cell_view sram_view
    read_liberty -corner $corner $kit_dir/sg13g2_stdcell/lib/$cell_view.lib
    foreach master $sram_masters {
      read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${master}_$sram_view.lib
    }
  }
}

# Repeats the wire RC of the technology set-up for each corner, with its capacitance scaled.
proc set_corner_rc {corners} {
  global tech_layer_rc corner_cap_scale
  set handle [open $tech_layer_rc]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach corner $corners {
    set scale [dict get $corner_cap_scale $corner]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
        continue
      }
      set words [string trim $line]
      set at [lsearch -exact $words -capacitance]
      if {$at >= 0} {
        lset words [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * $scale}]
      }
      {*}$words -corner $corner
    }
  }
}

proc read_physical_views {} {
  global tech_lef cell_lef kit_dir sram_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
}

# Every object query of the SDC must match something. The get_* commands are
# wrapped while the file is read, because a miss is only a warning in STA.
proc read_constraints {} {
  global sdc_file
  require_file $sdc_file
  set ::sdc_misses {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::sdc_misses "QUERY $args"
      }
      return $found
    }]
  }
  # Shift and reset bypass paths stay timed, so that repair sees them too
  set ::scan_paths_timed 1
  read_sdc $sdc_file
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  foreach miss $::sdc_misses {
    puts "SDC matches nothing: $miss"
  }
  if {[llength $::sdc_misses] > 0} {
    flow_fail "[llength $::sdc_misses] constraint queries in $sdc_file match nothing"
  }
}

proc read_technology_setup {} {
  global tech_dont_use tech_layer_rc tech_margins
  foreach path [list $tech_dont_use $tech_layer_rc $tech_margins] {
    require_file $path
  }
  set handle [open $tech_dont_use]
  set names {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $handle
  set_dont_use $names
  source $tech_layer_rc
  uplevel #0 [list source $tech_margins]
}

proc core_box_um {} {
  set block [ord::get_db_block]
  set unit [$block getDefUnits]
  set core [$block getCoreArea]
  return [list [expr {[$core xMin] / double($unit)}] [expr {[$core yMin] / double($unit)}] \
    [expr {[$core xMax] / double($unit)}] [expr {[$core yMax] / double($unit)}]]
}

# The reserve for pin access is kept over the cell rows only. The band of the north macro row holds
# no cells, and every net between the tracking band and the bank channel crosses it through the gaps
# between the macros, where the reserve made the router detour nets that the detailed router then
# took straight through (2.15 mm estimated for one of 0.6 mm, run r06).
proc set_routing_adjustments {} {
  global north_row macro_halo grt_adjustments gap_layers
  set unit [expr {double([[ord::get_db_block] getDefUnits])}]
  set band_y0 {}
  set band_y1 {}
  foreach inst [sram_instances] {
    if {[macro_role $inst] in $north_row} {
      set box [$inst getBBox]
      lappend band_y0 [expr {[$box yMin] / $unit - $macro_halo}]
      lappend band_y1 [expr {[$box yMax] / $unit + $macro_halo}]
    }
  }
  if {[llength $band_y0] != [llength $north_row]} {
    flow_fail "found [llength $band_y0] macros of the north row"
  }
  set band_y0 [tcl::mathfunc::min {*}$band_y0]
  set band_y1 [tcl::mathfunc::max {*}$band_y1]
  lassign [core_box_um] core_x0 core_y0 core_x1 core_y1
  foreach {layer adjustment} $grt_adjustments {
    if {$layer in $gap_layers} {
      set_global_routing_layer_adjustment $layer 0.0
      set_global_routing_region_adjustment [list $core_x0 $core_y0 $core_x1 $band_y0] -layer $layer -adjustment $adjustment
      set_global_routing_region_adjustment [list $core_x0 $band_y1 $core_x1 $core_y1] -layer $layer -adjustment $adjustment
    } else {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  puts [format "north row band %.2f to %.2f um: no reserve on %s" $band_y0 $band_y1 [join $gap_layers {, }]]
}

# The congestion report lists each gcell edge over its adjusted capacity.
# The router stops once every edge has real tracks free, so a few edges may
# stand a track or two over the reserve that the adjustments keep; detailed
# routing uses the reserve. More than that is overflow, and stops the run.
proc check_overflow {report when} {
  set edges 0
  set worst 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach {match over} [regexp -all -inline -line {congestion:(\d+)} [read $handle]] {
      incr edges
      set worst [expr {max($worst, $over)}]
    }
    close $handle
  }
  puts "overflow $when: $edges gcell edges over the adjusted capacity, the worst by $worst tracks"
  if {$worst > 2} {
    flow_fail "global routing $when left gcell edges $worst tracks over capacity, see $report"
  }
}

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Macros are known by the wrapper instance that holds them (u_cap0, u_bank1).
proc macro_role {inst} {
  global north_row south_row column_macro
  set roles {}
  foreach role [concat $north_row $south_row [list $column_macro]] {
    if {[regexp "(^|\[./\])${role}(\[./\]|\$)" [$inst getName]]} {
      lappend roles $role
    }
  }
  return $roles
}

proc macros_by_role {} {
  global north_row south_row column_macro
  set table [dict create]
  foreach inst [sram_instances] {
    set roles [macro_role $inst]
    if {[llength $roles] != 1} {
      flow_fail "macro [$inst getName] matches roles {$roles}"
    }
    if {[dict exists $table $roles]} {
      flow_fail "two macros for $roles"
    }
    dict set table $roles $inst
  }
  foreach role [concat $north_row $south_row [list $column_macro]] {
    if {![dict exists $table $role]} {
      flow_fail "no macro for $role"
    }
  }
  return $table
}

# Side that a macro's signal pins face once placed: S, N, E or W.
proc pin_side {inst} {
  set counts [dict create S 0 N 0 E 0 W 0]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach {x y} [lrange [concat {*}[$iterm getAvgXY]] 1 2] {}
    set distances [dict create S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}] \
      W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}]]
    set best [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr counts $best
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}

# Macros inside the core, on the manufacturing grid, clear of each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [sram_instances]
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro [$inst getName] is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro [$inst getName] lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "macro [$inst getName] is off the manufacturing grid"
      incr faults
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macros [$first getName] and [$second getName] overlap"
        incr faults
      }
    }
  }
  return $faults
}

# Supply pins of every instance on a supply net.
proc check_supply_pins {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$faults < 20} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        incr faults
      }
    }
  }
  return $faults
}

proc check_grid_nets {args} {
  set faults 0
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      puts "power grid $net: $message"
      incr faults
    }
  }
  return $faults
}

# Clock port behind a register's clock net, through buffers and clock gates.
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach input {CLK A} {
      set iterm [[$driver getInst] findITerm $input]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  return [expr {$signals == 2 && [$master findMTerm A] ne "NULL" && [$master findMTerm X] ne "NULL"}]
}

# Next scan stage on a net, looking through repair buffers: an SCD pin, the D
# pin of a lockup latch, or a scan output port.
proc scan_successor {net depth} {
  global lockup_master
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [is_scan_flop $inst]} {
      return [list flop $inst]
    }
    if {$pin eq "D" && [[$inst getMaster] getName] eq $lockup_master} {
      return [list lockup $inst]
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [is_buffer $inst]} {
        set found [scan_successor [[$inst findITerm X] getNet] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Follows each chain from its scan input, through lockup latches, to a scan
# output. Returns a list of {input output flops lockups domains}.
proc trace_scan_chains {} {
  global scan_chain_count
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set lockups 0
    set domains {}
    set output ""
    while {$net ne "NULL" && [llength $flops] < 100000} {
      lassign [scan_successor $net 4] kind object
      if {$kind eq "port"} {
        set output [$object getName]
        break
      } elseif {$kind eq "lockup"} {
        incr lockups
      } elseif {$kind eq "flop"} {
        lappend flops $object
        set domain [clock_source [[$object findITerm CLK] getNet]]
        if {[lindex $domains end] ne $domain} {
          lappend domains $domain
        }
      } else {
        break
      }
      set net [[$object findITerm Q] getNet]
    }
    lappend chains [list "scan_in\[$index\]" $output $flops $lockups $domains]
  }
  return $chains
}

# Buffers and inverters of the approved clock cell list
proc clock_tree_cells {} {
  global tech_dir
  set cells {}
  set handle [open $tech_dir/clock_cells.txt]
  foreach line [split [read $handle] "\n"] {
    if {[string match #* $line]} {
      continue
    }
    if {[lindex $line 1] eq "tree"} {
      lappend cells [lindex $line 0]
    }
  }
  close $handle
  return $cells
}

# Rising-edge arrival of a clock at each of its register and macro clock
# pins in one corner, derates included: {pin {early late}}.
# The SRAMs are clocked early on purpose (cts.tcl, SRAM CLOCKS), so skew and mean are taken over the
# registers' clock pins, as sign-off takes them. With macros 1 the SRAM clock pins are taken instead.
proc clock_pin_arrivals {clock corner {macros 0}} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set is_macro [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
    if {$is_macro != $macros} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
      dict set found [get_full_name $pin] [list $early $late]
    }
  }
  return $found
}

# Skew is the spread of the pins' mean arrivals (early and late averaged, so
# that derates cancel); insertion delay is the latest late arrival.
proc clock_figures {clock corner {macros 0}} {
  set arrivals [clock_pin_arrivals $clock $corner $macros]
  if {[dict size $arrivals] == 0} {
    return [list 0 0.0 0.0 0.0]
  }
  set means {}
  set latest -1e9
  dict for {pin times} $arrivals {
    lassign $times early late
    lappend means [expr {($early + $late) / 2.0}]
    set latest [expr {max($latest, $late)}]
  }
  set first [tcl::mathfunc::min {*}$means]
  set last [tcl::mathfunc::max {*}$means]
  set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
  return [list [dict size $arrivals] $mean [expr {$last - $first}] $latest]
}

# Worst slack, total negative slack and failing endpoints of one corner.
proc corner_slack {corner path_delay} {
  set worst ""
  foreach path [find_timing_paths -scenes $corner -path_delay $path_delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set failing [find_timing_paths -scenes $corner -path_delay $path_delay -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  return [list $worst $tns [llength $failing]]
}

# Timing and clock figures of a stage, to the log and to reports/STAGE_summary.rpt
proc report_stage {stage corners} {
  global report_dir
  set lines {}
  foreach {check path_delay} {setup max hold min} {
    foreach corner $corners {
      if {$check eq "setup" && $corner ne "slow"} {
        continue
      }
      lassign [corner_slack $corner $path_delay] wns tns count
      lappend lines [format "%-5s %-4s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" $check $corner $wns $tns $count]
    }
  }
  lappend lines [format "limits     slew %d  capacitance %d  fanout %d pins over" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    foreach corner $corners {
      lassign [clock_figures $clock $corner] count mean skew insertion
      lappend lines [format "%-8s %-4s sinks %5d  skew %.3f ns  insertion %.3f ns  mean %.3f ns" \
        $clock $corner $count $skew $insertion $mean]
    }
  }
  set handle [open $report_dir/${stage}_summary.rpt w]
  foreach line $lines {
    puts $line
    puts $handle $line
  }
  close $handle
}
