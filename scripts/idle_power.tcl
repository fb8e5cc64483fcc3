# Standard-cell power of the sustained workload and of idle, from the activity of one netlist's simulation,
# at the typical corner (1.20 V, 25 C) as sign-off's power check. Idle must stay at or under 15% of workload.
# Environment: POWER_LAYOUT (DEF), POWER_SPEF (optional), WORKLOAD_SAIF, IDLE_SAIF, POWER_SCOPE, POWER_REPORT.
source [file join [file dirname [info script]] .. flow common.tcl]

set idle_limit 0.15
set workload_limit_mw [expr {[info exists ::env(POWER_WORKLOAD_MAX_MW)] ? $::env(POWER_WORKLOAD_MAX_MW) : 38.284}]  ;# 90% of 42.538 mW, release 1.1 (run r13)
set coverage_limit 0.95                ;# annotated share of the pins, as sign-off asks of its workload

proc power_fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

foreach name {POWER_LAYOUT WORKLOAD_SAIF IDLE_SAIF POWER_SCOPE POWER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    power_fail "$name is not set"
  }
}
foreach name {POWER_LAYOUT WORKLOAD_SAIF IDLE_SAIF} {
  if {![file readable $::env($name)]} {
    power_fail "cannot read $::env($name)"
  }
}
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]

# DESIGN
read_corner_views typ
read_physical_views
read_def $::env(POWER_LAYOUT)

# PARASITICS AND CONSTRAINTS
# A SPEF goes in before the SDC, whose port latencies are measured as it is read. Placement estimates stay
# after the SDC, since they leave out the nets of a clock that is still ideal, as before a tree is built.
set estimate [expr {$spef eq ""}]
if {!$estimate} {
  if {![file readable $spef]} {
    power_fail "cannot read $spef"
  }
  read_spef $spef
  set basis "parasitics from $spef"
}

# A built tree (the tree builder names its buffers clkbuf_*) is timed propagated, for real slews at clock pins
set tree_buffers [llength [get_cells -quiet clkbuf*]]
set ::clock_tree_built [expr {$tree_buffers > 0}]
read_sdc $sdc_file
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

if {$estimate} {
  set_corner_rc typ
  estimate_parasitics -placement
  set basis "parasitics estimated from placement"
}

# WINDOWS
proc window_power {saif} {
  global coverage_limit
  # The captured command runs outside this procedure, so it goes in whole
  with_output_to_variable read_text [list read_saif -scope $::env(POWER_SCOPE) $saif]
  if {![regexp {Annotated (\d+) pin activities} $read_text -> annotated] || $annotated == 0} {
    power_fail "$saif annotated no pin under $::env(POWER_SCOPE)"
  }
  with_output_to_variable text {report_activity_annotation}
  if {![regexp {unannotated\s+(\d+)} $text -> left]} {
    power_fail "no annotation count after reading $saif"
  }
  set coverage [expr {double($annotated) / ($annotated + $left)}]
  if {$coverage < $coverage_limit} {
    power_fail [format "%s gives the activity of %.1f%% of the pins, under %.0f%%" $saif \
      [expr {100 * $coverage}] [expr {100 * $coverage_limit}]]
  }
  # Groups in order: total, sequential, combinational, clock, macro, pad; each internal, switching, leakage, total
  set values [sta::design_power [lindex [sta::scenes] 0]]
  set groups {}
  foreach {group offset} {total 0 sequential 4 combinational 8 clock 12 macro 16 pad 20} {
    dict set groups $group [lindex $values [expr {$offset + 3}]]
  }
  dict set groups cells [expr {[dict get $groups total] - [dict get $groups macro] - [dict get $groups pad]}]
  dict set groups coverage $coverage
  report_power -digits 4
  return $groups
}

puts "WORKLOAD WINDOW"
set workload [window_power $::env(WORKLOAD_SAIF)]
puts "IDLE WINDOW"
set idle [window_power $::env(IDLE_SAIF)]

# VERDICT
set cells_workload [dict get $workload cells]
set cells_idle [dict get $idle cells]
if {$cells_workload <= 0.0} {
  power_fail "standard-cell power of the workload is $cells_workload W"
}
set ratio [expr {$cells_idle / $cells_workload}]

set lines {}
lappend lines [format "%-14s %12s %12s" "mW" workload idle]
foreach group {clock sequential combinational cells macro} {
  set label [expr {$group eq "cells" ? "standard cells" : $group}]
  lappend lines [format "%-14s %12.4f %12.4f" $label [expr {1e3 * [dict get $workload $group]}] \
    [expr {1e3 * [dict get $idle $group]}]]
}
foreach {name window} [list workload $workload idle $idle] {
  set ranked [lsort -real -decreasing -stride 2 -index 1 \
    [list clock [dict get $window clock] sequential [dict get $window sequential] combinational [dict get $window combinational]]]
  lappend lines [format "%s: dominant group %s, %.0f%% of standard cells; pins annotated %.1f%%" $name [lindex $ranked 0] \
    [expr {100 * [lindex $ranked 1] / [dict get $window cells]}] [expr {100 * [dict get $window coverage]}]]
}
lappend lines [format "idle / workload %.2f%% (limit %.0f%%), typical corner, %s%s" [expr {100 * $ratio}] \
  [expr {100 * $idle_limit}] $basis [expr {$estimate ? ", ESTIMATE" : ""}]]

set handle [open $::env(POWER_REPORT) w]
puts $handle "# layout $::env(POWER_LAYOUT)"
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle

set failed 0
if {$ratio > $idle_limit} {
  puts [format "POWER FAIL: idle standard-cell power is %.2f%% of the workload, over %.0f%%" [expr {100 * $ratio}] \
    [expr {100 * $idle_limit}]]
  set failed 1
}
if {1e3 * $cells_workload > $workload_limit_mw} {
  puts [format "POWER FAIL: standard-cell power at the workload is %.3f mW, over %.3f mW" [expr {1e3 * $cells_workload}] \
    $workload_limit_mw]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "POWER PASS: idle standard-cell power is %.2f%% of the workload, which draws %.3f mW (at most %.3f)" \
  [expr {100 * $ratio}] [expr {1e3 * $cells_workload}] $workload_limit_mw]
