# Worst paths of the routed layout at one corner, on parasitics extracted by sign-off.
# Environment: CORNER (slow or fast), SIDE (max for setup, min for hold), SPEF, LAYOUT, REPORT, and COUNT (10).
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] layout_timing.tcl]

foreach name {CORNER SIDE SPEF LAYOUT REPORT} {
  if {![info exists ::env($name)]} {
    check_fail "$name is not set"
  }
}
set corner $::env(CORNER)
set side $::env(SIDE)
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 10}]
if {$corner ni {slow fast} || $side ni {max min}} {
  check_fail "CORNER must be slow or fast and SIDE max or min"
}
foreach path [list $::env(SPEF) $::env(LAYOUT)] {
  if {![file readable $path]} {
    check_fail "missing input $path"
  }
}

# ONE CORNER
lassign [dict get $corner_views $corner] cell_view sram_view
read_liberty $kit_dir/sg13g2_stdcell/lib/$cell_view.lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_view.lib
}
read_db $::env(LAYOUT)
read_signoff_constraints 1
read_spef $::env(SPEF)

# Unit of a pin: the first level of the instance's name, with repair and tree buffers, which carry no
# unit, left out
proc unit_of {pin} {
  if {[regexp {^\\?(u_[a-z0-9_]+)[.]} $pin -> unit]} {
    return $unit
  }
  if {[string first / $pin] < 0} {
    return port
  }
  return ""
}

# PATHS
# The report is sorted by slack over every path group, one path for each endpoint
sta::redirect_string_begin
report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 3
set text [sta::redirect_string_end]

# Each path: its start, end, slack, the clock arrivals at both registers, and the data stages between
set paths {}
set section none
foreach line [split $text "\n"] {
  if {[regexp {^Startpoint: (\S+)} $line -> start]} {
    set path [dict create start $start end "" slack "" launch "" capture "" period 0.0 stages {} clocks {}]
    set section launch
  } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
    dict set path end $end
  } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> delay time clock]} {
    dict lappend path clocks $clock
    if {$section eq "capture"} {
      dict set path period $time
    }
  } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+) [\^v] (\S+) \((\S+)\)} $line -> delay time pin cell]} {
    if {[regexp {/(CLK|CLKA|CLKB|A_CLK|B_CLK|GATE_N|GATE)$} $pin] && $section in {launch capture}} {
      dict set path $section $time
      if {$section eq "launch"} {
        set section data
      }
      continue
    }
    if {$section eq "data"} {
      dict lappend path stages [list $delay $pin $cell]
    }
  } elseif {[regexp {data arrival time} $line] && $section eq "data"} {
    set section capture
  } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
    dict set path slack $slack
    lappend paths $path
    set section none
  }
}
if {[llength $paths] < $count} {
  check_fail "read [llength $paths] paths from the timing report, $count asked for"
}

# TABLE
set handle [open $::env(REPORT) w]
puts $handle [join {rank slack_ns clocks startpoint endpoint cells units launch_ns capture_ns worst_stage_ns worst_stage} \t]
set rank 0
foreach path [lrange $paths 0 [expr {$count - 1}]] {
  incr rank
  set units [list [unit_of [dict get $path start]]]
  set worst 0.0
  set worst_pin ""
  foreach stage [dict get $path stages] {
    lassign $stage delay pin cell
    set unit [unit_of $pin]
    if {$unit ne "" && [lindex $units end] ne $unit} {
      lappend units $unit
    }
    if {$delay > $worst} {
      set worst $delay
      set worst_pin "$pin ($cell)"
    }
  }
  set end_unit [unit_of [dict get $path end]]
  if {$end_unit ne "" && [lindex $units end] ne $end_unit} {
    lappend units $end_unit
  }
  if {[dict get $path capture] eq "" || [dict get $path launch] eq ""} {
    set launch [expr {[dict get $path launch] eq "" ? "port" : [dict get $path launch]}]
    set capture [expr {[dict get $path capture] eq "" ? "port" : [format %.3f [expr {[dict get $path capture] - [dict get $path period]}]]}]
  } else {
    set launch [dict get $path launch]
    set capture [format %.3f [expr {[dict get $path capture] - [dict get $path period]}]]
  }
  puts $handle [join [list $rank [dict get $path slack] [join [dict get $path clocks] >] \
    [dict get $path start] [dict get $path end] [llength [dict get $path stages]] [join $units >] \
    $launch $capture [format %.3f $worst] $worst_pin] \t]
}
close $handle
puts "worst_paths: $rank paths of $corner $side written to $::env(REPORT)"
