source [file join [file dirname [info script]] .. flow common.tcl]

# Skew and insertion delay of each clock at the slow, typical and fast
# corners, over every register clock pin, the SRAM clock pins' arrival against
# the registers' mean, and the skew between clk
# and axil_clk registers that exchange data. Exits 1 on a miss or a bad input.
# CLOCK_LAYOUT names the database (final.odb by default); CLOCK_MAX_SKEW and
# CLOCK_MAX_INSERTION replace the limits of the plan, in ns; CLOCK_REPORT
# names the report.

# INPUTS
set layout [expr {[info exists ::env(CLOCK_LAYOUT)] ? $::env(CLOCK_LAYOUT) : "$pnr_dir/final.odb"}]
set skew_limit [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : $max_clock_skew}]
set insertion_limit [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : $max_insertion_delay}]
foreach limit [list $skew_limit $insertion_limit] {
  if {![string is double -strict $limit] || $limit <= 0} {
    flow_fail "limit '$limit' is no time in ns"
  }
}
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$report_dir/clock_report.rpt"}]
require_file $layout

set corners {slow typ fast}
read_corner_views $corners
read_db $layout
read_technology_setup
set_corner_rc $corners

# PARASITICS
# A routed layout is extracted (the rules' nominal corner for all three) and
# the SDC is read after it, because the SDC measures its port latencies as it
# is read. Before routing, the wires are estimated from the placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built 1
if {$routed} {
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  read_constraints
} else {
  read_constraints
  estimate_parasitics -placement
}

set misses 0
set lines {}
proc verdict {ok text} {
  global misses lines
  set line "[expr {$ok ? {PASS} : {MISS}}]  $text"
  puts $line
  lappend lines $line
  if {!$ok} {
    incr misses
  }
}

# TREES
# Skew is the spread of the pins' mean arrivals, early and late averaged;
# insertion delay is the latest late arrival, derates included.
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clocks {
  foreach corner $corners {
    lassign [clock_figures $clock $corner] count mean skew insertion
    verdict [expr {$count > 0 && $skew <= $skew_limit}] \
      [format "%-8s %-4s skew %.3f ns over %d pins (limit %.3f)" $clock $corner $skew $count $skew_limit]
    verdict [expr {$count > 0 && $insertion <= $insertion_limit}] \
      [format "%-8s %-4s insertion %.3f ns, mean %.3f ns (limit %.3f)" $clock $corner $insertion $mean $insertion_limit]
    # SRAM clock pins come early by design; they must still lie within the insertion limit
    lassign [clock_figures $clock $corner 1] macro_count macro_mean macro_spread macro_latest
    if {$macro_count > 0} {
      verdict [expr {$macro_latest <= $insertion_limit}] \
        [format "%-8s %-4s SRAM clock pins %d, mean %.3f ns (%.3f ns before the registers'), spread %.3f ns" \
          $clock $corner $macro_count $macro_mean [expr {$mean - $macro_mean}] $macro_spread]
    }
  }
}

# CROSSINGS
# For each timed path between the two clocks, the capture register's mean
# arrival less the launch register's.
foreach corner $corners {
  set mean_at {}
  foreach clock $clocks {
    dict for {pin times} [clock_pin_arrivals $clock $corner] {
      set inst [get_full_name [get_property [get_pins $pin] instance]]
      dict set mean_at $clock $inst [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
    }
  }
  foreach {from to} {clk axil_clk axil_clk clk} {
    set worst 0.0
    set pairs {}
    set count 0
    foreach path [find_timing_paths -scenes $corner -from [get_clocks $from] -to [get_clocks $to] \
        -path_delay max -group_path_count 100000 -endpoint_path_count 8] {
      # Ports have no instance and are left out
      if {[catch {
        set launch [get_full_name [get_property [get_property $path startpoint] instance]]
        set capture [get_full_name [get_property [get_property $path endpoint] instance]]
      }] || ![dict exists $mean_at $from $launch] || ![dict exists $mean_at $to $capture]} {
        continue
      }
      incr count
      set skew [expr {[dict get $mean_at $to $capture] - [dict get $mean_at $from $launch]}]
      if {abs($skew) >= abs($worst)} {
        set worst $skew
        set pairs "$launch to $capture"
      }
    }
    verdict [expr {abs($worst) <= $skew_limit}] \
      [format "%s to %s %-4s skew %+.3f ns over %d register paths (limit %.3f)%s" $from $to $corner $worst $count \
        $skew_limit [expr {$count ? ", worst $pairs" : ""}]]
  }
}

set handle [open $report w]
puts $handle "layout $layout, [expr {$routed ? {extracted} : {placement estimates}}]"
puts $handle [join $lines "\n"]
close $handle
if {$misses > 0} {
  puts "CLOCK REPORT: $misses misses"
  exit 1
}
puts "CLOCK REPORT: all limits met"
