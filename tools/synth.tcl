if {[llength $argv] < 4} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR TECH_DIR SDC RTL_FILES.."
}
set out_dir [lindex $argv 0]
set tech_dir [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]
file mkdir $out_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

# LIBRARIES
# The cell library comes first, since it sets the time unit, and the macros' slow views follow.
read_liberty $cell_lib
set macro_libs [lmap macro $macros { set path $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }]
foreach path $macro_libs { read_liberty $path }

# The technology LEF gives the wire estimate; without it the library's wire load model more than doubles the area.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }

set_thread_count 4

# CELLS
set channel [open $tech_dir/dont_use.txt r]
set dont_use [split [string trim [read $channel]]]
close $channel
if {[llength $dont_use] == 0} { error "empty dont_use list in $tech_dir" }
set_dont_use $dont_use
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# DESIGN RULES
# Registers keep their names, polarity and count, so that the sign-off RTL check and equivalence can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n axil_rst_n}

# Every module is kept while mapping, with optimisation across its borders, so that each cell carries the path
# of its unit. The netlist is written flat.
set_keep_hierarchy -all -across

read_rtl -top siaya_cr $sources

# CONSTRAINTS
flow_source $tech_dir/layer_rc.tcl
read_sdc -read_dir /opt/signoff $sdc

# Clock gates are instantiated as u_cell inside cr_clock_gate, and none may be merged or dropped.
set gates [get_cells -hierarchical *u_cell]
if {[llength $gates] == 0} { error "no clock gate instances found" }
set_dont_touch $gates

# SYNTHESIS
synthesize -stages $out_dir/stages

set netlist $out_dir/siaya_cr.v
write_netlist -flat -paths $netlist
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt

# EQUIVALENCE REFERENCE
# eqcheck runs in the real folder above OUT_DIR, with these inputs one level down.
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
set here [file tail $out_dir]
set libs [join [lmap path [concat [list $cell_lib] $macro_libs] { set quoted '$path' }] ", "]
set channel [open $out_dir/equiv.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['$here/reference.v', '$here/reference.v.boxes'\]"
puts $channel "  - \['$here/siaya_cr.v', '$here/reference.v.boxes'\]"
puts $channel "verilog_design1_top: 'siaya_cr'"
puts $channel "verilog_design2_top: 'siaya_cr'"
puts $channel "liberty_files: \[$libs\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk', 'axil_clk'\]"
puts $channel "control_rule: off"
puts $channel "hints: \['$here/stages'\]"
puts $channel "threads: 4"
puts $channel "budget_wall_s: 3600"
close $channel

# CELLS BY UNIT
# Cell names begin with their instance path, so the count is taken by the first two levels of that path.
proc add_cell {table key area register} {
    upvar $table counts
    if {![info exists counts($key)]} { set counts($key) {0 0 0.0} }
    lassign $counts($key) cells registers total
    set counts($key) [list [incr cells] [expr {$registers + $register}] [expr {$total + $area}]]
}

set channel [open $netlist r]
set text [read $channel]
close $channel
set cell_area {}
foreach {match cell name} [regexp -all -inline -line {^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\(} $text] {
    if {$cell in {module input output inout wire assign}} continue
    if {![dict exists $cell_area $cell]} {
        set lib_cell [get_lib_cells $cell]
        dict set cell_area $cell [expr {[llength $lib_cell] ? [get_property $lib_cell area] : 0.0}]
    }
    set area [dict get $cell_area $cell]
    set register [regexp {^sg13g2_s?df} $cell]
    set path [split [string trimleft $name \\] .]
    add_cell counts total $area $register
    if {[llength $path] == 1} {
        add_cell counts "siaya_cr (top level)" $area $register
        continue
    }
    add_cell counts [lindex $path 0] $area $register
    if {[llength $path] > 2} { add_cell counts [join [lrange $path 0 1] .] $area $register }
}
set channel [open $out_dir/cells_by_unit.txt w]
puts $channel [format "%-40s %8s %10s %12s" unit cells registers area_um2]
foreach key [lsort [array names counts]] {
    if {$key eq "total"} continue
    lassign $counts($key) cells registers area
    set label [expr {[string match *.* $key] ? "  $key" : $key}]
    puts $channel [format "%-40s %8d %10d %12.0f" $label $cells $registers $area]
}
lassign $counts(total) cells registers area
puts $channel [format "%-40s %8d %10d %12.0f" total $cells $registers $area]
close $channel
