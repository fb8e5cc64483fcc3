# The worst setup paths of a routed layout at the slow corner, timed once on global-route estimates (in the
# router, from its database) and once on extraction (in OpenROAD, from the DEF, as sign-off extracts).
# Environment: MODE (estimate or extract), LAYOUT, PATHS (table of paths), SEGMENTS (estimate: the global
# routes, for the RC fit), SPEF (extract: the extracted parasitics), PATH_COUNT (estimate).
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] layout_timing.tcl]

foreach name {MODE LAYOUT PATHS} {
  if {![info exists ::env($name)]} {
    check_fail "$name is not set"
  }
}
set mode $::env(MODE)
if {$mode ni {estimate extract}} {
  check_fail "unknown mode $mode"
}

# What a path end holds, read before any other query, which may free it: {slack pins start_arrival end_arrival}
proc path_data {path} {
  set points [get_property $path points]
  set pins {}
  foreach point $points {
    lappend pins [get_full_name [$point pin]] [$point edge]
  }
  return [list [get_property $path slack] $pins [get_property [lindex $points 0] arrival] \
    [get_property [lindex $points end] arrival]]
}

# Data path delay: from the launching clock pin or the input port, to the endpoint. Of an instance's clock
# pins (a dual-port SRAM has two), the latest rising arrival that comes before its output's is taken.
proc path_record {data} {
  lassign $data slack pins start_arrival end_arrival
  set first [get_pins -quiet [lindex $pins 0]]
  if {$first ne "" && [get_property $first direction] eq "output"} {
    set launch ""
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $first] -filter "is_clock==1"] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival <= $start_arrival && ($launch eq "" || $arrival > $launch)} {
        set launch $arrival
      }
    }
    if {$launch eq ""} {
      check_fail "no clock arrival at the instance of [lindex $pins 0]"
    }
    set start_arrival $launch
  }
  return [list $slack [expr {$end_arrival - $start_arrival}] $pins]
}

# DESIGN
load_layout $::env(LAYOUT)

if {$mode eq "estimate"} {
  # GLOBAL-ROUTE ESTIMATE
  read_signoff_constraints 1
  source $tech_layer_rc
  if {![grt::have_routes]} {
    check_fail "$::env(LAYOUT) holds no global routes"
  }
  estimate_parasitics -global_routing
  write_global_route_segments $::env(SEGMENTS)

  set count $::env(PATH_COUNT)
  set paths [lrange [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack] 0 [expr {$count - 1}]]
  if {[llength $paths] < $count} {
    check_fail "only [llength $paths] timed paths, $count wanted"
  }
  set records [lmap path $paths {path_data $path}]
  set handle [open $::env(PATHS) w]
  foreach data $records {
    puts $handle [join [path_record $data] "\t"]
  }
  close $handle
  puts "estimate: [llength $paths] paths written to $::env(PATHS)"
} else {
  # EXTRACTION
  read_extracted_parasitics $::env(SPEF)
  read_signoff_constraints 1

  # The same path: same start, end and edges, and then the same pins; where the worst path between the
  # two ends runs elsewhere under extraction, every input pin on the way is named too
  set handle [open $::env(PATHS)]
  set rows [split [string trim [read $handle]] "\n"]
  close $handle
  set out [open $::env(PATHS).extracted w]
  set pinned 0
  foreach row $rows {
    set pins [lindex [split $row "\t"] 2]
    set ends [list -[expr {[lindex $pins 1] eq "^" ? "rise" : "fall"}]_from [lindex $pins 0] \
      -[expr {[lindex $pins end] eq "^" ? "rise" : "fall"}]_to [lindex $pins end-1]]
    set found [lindex [find_timing_paths -path_delay max {*}$ends] 0]
    set record [expr {$found eq "" ? "" : [path_record [path_data $found]]}]
    if {$record eq "" || [lindex $record 2] ne $pins} {
      set through {}
      foreach {pin edge} [lrange $pins 2 end-2] {
        if {[get_property [get_pins $pin] direction] eq "input"} {
          lappend through -[expr {$edge eq "^" ? "rise" : "fall"}]_through $pin
        }
      }
      set found [lindex [find_timing_paths -path_delay max {*}$ends {*}$through] 0]
      if {$found eq ""} {
        check_fail "no path through [lindex $pins 0] to [lindex $pins end-1] under extraction"
      }
      set record [path_record [path_data $found]]
      if {[lindex $record 2] ne $pins} {
        check_fail "the path to [lindex $pins end-1] cannot be followed under extraction"
      }
      incr pinned
    }
    puts $out [join $record "\t"]
  }
  close $out
  puts "extract: [llength $rows] paths timed, $pinned of them pinned through every pin"
}
