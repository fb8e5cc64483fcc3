if {[llength $argv] != 1} {
    puts stderr "usage: tclsh flow/tech_setup.tcl OUT_DIR"
    exit 2
}
set out_dir [lindex $argv 0]
file mkdir $out_dir

proc fail {message} {
    puts stderr "tech_setup: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Every value written here comes from the installed kit and is then only narrowed or made more pessimistic,
# but for the wire RC of the estimates, which is fitted to extraction on this block.

# KIT FILES
foreach name {PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set slow_lib $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set matches [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read_text $slow_lib]]
set kit_cells [lsort [lmap {match name} $matches {set name}]]
if {[llength $kit_cells] < 50} { fail "only [llength $kit_cells] cells found in $slow_lib" }

# Each kit cell takes the first rule whose pattern matches it. A dash as use leaves the cell out of the list.
# A kit cell that no rule matches stops the script, so a new kit release is classified by hand.
proc classify {cells rules} {
    set result {}
    foreach cell $cells {
        set found 0
        foreach {patterns use reason} $rules {
            foreach pattern $patterns {
                if {[string match $pattern $cell]} {
                    dict set result $cell [list $use $reason]
                    set found 1
                    break
                }
            }
            if {$found} break
        }
        if {!$found} { fail "no rule for kit cell $cell" }
    }
    return $result
}

# LOGIC CELL LIST
set logic_rules {
    sg13g2_slgcp_1              -          "clock gate, allowed only through the clock list"
    sg13g2_lgcp_1               -          "clock gate without a test enable, which scan_en could not open"
    sg13g2_dllrq_1              -          "lockup latch, allowed only through the clock list"
    sg13g2_dlygate4sd*          hold       "delay cell, placed only by hold repair"
    {sg13g2_dlh* sg13g2_dllr_1} -          "latch, and the logic holds none"
    sg13g2_sdfbbp_1             -          "scan flop with both set and clear, which no register needs"
    sg13g2_sdfrbp*              scan       "scan flop, placed only by the scan swap"
    {sg13g2_ebufn_* sg13g2_einvn_*} -      "three-state driver, and the block has no three-state bus"
    sg13g2_sighold              -          "bus keeper, and the block has no three-state bus"
    {sg13g2_buf_16 sg13g2_inv_16} -        "16x drive kept for clock roots, since no logic net needs it under the fan-out limit of 8"
    sg13g2_antennanp            antenna    "antenna diode, placed only by antenna repair"
    {sg13g2_fill_* sg13g2_decap_*} physical "filler or decap, placed only in the layout"
    {sg13g2_tiehi sg13g2_tielo} synthesis  "tie cell"
    *                           synthesis  ""
}
set logic [classify $kit_cells $logic_rules]

# CLOCK CELL LIST
set clock_rules {
    sg13g2_slgcp_1              gate       "clock gate with test enable, instantiated by cr_clock_gate"
    sg13g2_dllrq_1              lockup     "lockup latch where a scan chain changes clock"
    sg13g2_lgcp_1               -          "clock gate without a test enable"
    {sg13g2_buf_1 sg13g2_inv_1} -          "x1 drive reaches 150 ps of slew at about 35 fF (typical), under one leaf cluster of 8 sinks with its wire"
    {sg13g2_buf_* sg13g2_inv_*} tree       "tree buffer or inverter"
    *                           -          ""
}
set clock [classify $kit_cells $clock_rules]

proc list_text {title table} {
    set kept ""
    set left ""
    set unnamed 0
    dict for {cell entry} $table {
        lassign $entry use reason
        if {$use ne "-"} {
            append kept [format "%-22s %s\n" $cell $use]
        } elseif {$reason ne ""} {
            append left [format "#   %-22s %s\n" $cell $reason]
        } else {
            incr unnamed
        }
    }
    if {$unnamed} { append left "#   and $unnamed other kit cells, which have no role in this list\n" }
    return "# $title\n# Left out:\n$left$kept"
}

write_text $out_dir/logic_cells.txt [list_text "Approved logic cells (cell, use)" $logic]
write_text $out_dir/clock_cells.txt [list_text "Approved clock cells (cell, role)" $clock]

# Synthesis may map only to cells whose use is synthesis. Instantiated clock gates stay, as the RTL places them.
set dont_use {}
dict for {cell entry} $logic {
    if {[lindex $entry 0] ne "synthesis"} { lappend dont_use $cell }
}
write_text $out_dir/dont_use.txt "[join $dont_use \n]\n"

# The router may also place scan flops, delay cells, antenna diodes, fill and tree cells, so it bars only the
# cells that neither list approves.
set router_dont_use {}
foreach cell $kit_cells {
    if {[lindex [dict get $logic $cell] 0] eq "-" && [lindex [dict get $clock $cell] 0] eq "-"} {
        lappend router_dont_use $cell
    }
}
write_text $out_dir/router_dont_use.txt "[join $router_dont_use \n]\n"

# WIRE RC FOR ESTIMATES
# The platform's per-layer values were fitted to nominal extraction elsewhere. Setup is signed off at the slow
# corner, which is extracted with maximum RC (capacitance 12% over the nominal rules), so every capacitance is
# raised by that factor. On this block the platform's estimate took vias at a tenth of the LEF's resistance,
# which extraction uses, and read Metal5 24% light and the other layers heavy. Each layer therefore takes the
# factors of a least-squares fit of global-route lengths against extraction over 35,932 routed nets of run r19a
# (make rc-fit), and each via its resistance from the technology LEF. A second fit on the layout made with
# these values moved no factor by more than 15%.
set cap_factor 1.12
set fitted_factors {
    Metal1 1.000 1.000
    Metal2 0.440 0.915
    Metal3 0.498 0.810
    Metal4 0.618 0.817
    Metal5 0.542 1.240
}
set layer_r {}
set layer_c {}
foreach line [split [read_text $platform_dir/setRC.tcl] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
        dict set layer_r $layer $r
        dict set layer_c $layer $c
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind r c]} {
        dict set wire_rc $kind [list $r $c]
    }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {![dict exists $layer_c $layer]} { fail "setRC.tcl gives no values for $layer" }
}
if {![info exists wire_rc] || [dict size $wire_rc] != 2} { fail "setRC.tcl gives no signal and clock wire values" }

# Metal1's fitted capacitance is a placeholder near zero. Metal1 carries only pin stubs here, so Metal2's value
# stands in as an upper estimate.
dict set layer_c Metal1 [expr {max([dict get $layer_c Metal1], [dict get $layer_c Metal2])}]

# Cut resistance in Ohm from the technology LEF
regsub -all {#[^\n]*} [read_text $platform_dir/lef/sg13g2_tech.lef] {} tech_lef
set via_r {}
foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {![regexp "\nLAYER $via\\s*\n(.*?)\nEND $via" $tech_lef -> body] || ![regexp {RESISTANCE\s+([\d.eE+-]+)\s*;} $body -> ohm]} {
        fail "the technology LEF gives no resistance for $via"
    }
    dict set via_r $via $ohm
}

set rc_text "# Wire RC for placement and global-route estimates (kOhm/um, pF/um), slow corner with maximum RC.\n"
append rc_text "# Basis: the router platform's values times the factors fitted to extraction on this block (run r19),\n"
append rc_text "# capacitance times $cap_factor, and each via's resistance from the technology LEF.\n"
foreach {layer r_scale c_scale} $fitted_factors {
    append rc_text [format "set_layer_rc -layer %-6s -resistance %.4e -capacitance %.4e\n" $layer \
        [expr {[dict get $layer_r $layer] * $r_scale}] [expr {[dict get $layer_c $layer] * $cap_factor * $c_scale}]]
}
dict for {via ohm} $via_r {
    append rc_text [format "set_layer_rc -via %-8s -resistance %.4e\n" $via [expr {$ohm / 1000.0}]]
}
foreach kind {-signal -clock} {
    lassign [dict get $wire_rc $kind] r c
    append rc_text [format "set_wire_rc %-7s -resistance %.4e -capacitance %.4e\n" $kind $r [expr {$c * $cap_factor}]]
}
write_text $out_dir/layer_rc.tcl $rc_text

# STAGE SETUP MARGINS
# An endpoint whose setup slack at a stage is at least that stage's margin must still meet setup after
# extraction at the slow corner. Setup repair after the clock tree and after global route aims at that stage's
# margin. Placement runs no setup repair, so its margin is only reported there.
set period 8.333
set margins {
    place 0.42 "Clocks are still ideal and wires estimated from placement. The built tree may spend up to
        0.35 ns of skew beyond the 0.25 ns uncertainty on one path, and hold buffers come later."
    cts   0.30 "Clocks are propagated, but wires are still placement estimates. On IHP blocks of this size,
        setup reads about 0.6 ns worse at global route than after the tree, and extraction gives part of it back."
    grt   0.10 "Wires follow the global-route guides with the RC above. The margin covers the mean correlation
        bar (3%) on the wire share of a path, taken as 40% of the period until the correlation run measures it."
}
set margin_text "# Setup margin of each stage, in ns, against slow-corner timing after extraction.\n"
foreach {stage value basis} $margins {
    if {$value < 0} { fail "negative margin for $stage" }
    regsub -all {\s+} $basis " " basis
    append margin_text "\n# $stage: [format %.1f [expr {100.0 * $value / $period}]]% of the period. $basis\n"
    append margin_text "set setup_margin($stage) $value\n"
}
write_text $out_dir/margins.tcl $margin_text

puts "tech_setup: [llength $kit_cells] kit cells, [expr {[llength $kit_cells] - [llength $dont_use]}] for synthesis, lists in $out_dir"
