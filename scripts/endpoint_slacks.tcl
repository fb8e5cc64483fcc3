# Setup slack of every timed endpoint of one layout, at the slow corner, as the stage that wrote it saw it.
# Environment: STAGE (place, cts, grt or final), LAYOUT (its database, or a DEF), SLACKS (table to write).
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] layout_timing.tcl]

foreach name {STAGE LAYOUT SLACKS} {
  if {![info exists ::env($name)]} {
    check_fail "$name is not set"
  }
}
set stage $::env(STAGE)
if {$stage ni {place cts grt final}} {
  check_fail "unknown stage $stage"
}

# DESIGN
load_layout $::env(LAYOUT)

# PARASITICS
# Placement and the tree use placement estimates, global route its guides, and the final layout extraction.
# The stages read their SDC ahead of the estimates, and are timed here the same way.
if {$stage eq "final"} {
  read_extracted_parasitics [file rootname $::env(SLACKS)].spef
  read_signoff_constraints 1
} else {
  read_signoff_constraints [expr {$stage ne "place"}]
  source $tech_layer_rc
  if {$stage eq "grt"} {
    if {![grt::have_routes]} {
      check_fail "$::env(LAYOUT) holds no global routes: give the stage's database"
    }
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# ENDPOINTS
set slacks [endpoint_slacks]
if {[dict size $slacks] == 0} {
  check_fail "no timed endpoint in $::env(LAYOUT)"
}
set handle [open $::env(SLACKS) w]
puts $handle "# stage $stage, layout $::env(LAYOUT)"
dict for {pin slack} $slacks {
  puts $handle "$pin\t$slack"
}
close $handle
puts "$stage: [dict size $slacks] endpoints, worst [tcl::mathfunc::min {*}[dict values $slacks]] ns"
