# Timing sessions on a layout, used by both the stage-margin and the RC correlation checks.
# Sourced after flow/common.tcl, whose paths and settings they take.

# Sign-off extracts the slow corner with the nominal rules and every capacitance 12% higher
set max_rc_scale 1.12

proc check_fail {message} {
  puts "CHECK FAIL: $message"
  exit 1
}

# Slow views and the layout: a database in the router, or its DEF in OpenROAD, which cannot read the
# router's databases. Global routes live only in the database.
proc load_layout {path} {
  if {![file readable $path]} {
    check_fail "missing layout $path"
  }
  read_timing_views
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    read_physical_views
    read_def $path
  }
  if {[llength [get_cells *]] < 1000} {
    check_fail "$path holds only [llength [get_cells *]] instances"
  }
}

# Functional mode as sign-off reads it: scan shift off, clocks propagated once a tree is built.
# The SDC takes its port latencies from a register's clock arrival while it is read, so extracted
# parasitics go in first, as sign-off reads them.
proc read_signoff_constraints {tree_built} {
  global sdc_file
  set ::clock_tree_built $tree_built
  read_sdc $sdc_file
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

# Extraction as sign-off runs it, kept at nominal for power and read back with the slow corner's capacitance.
# The database must still hold the LEF's via resistances: source no layer RC before this.
proc read_extracted_parasitics {spef} {
  global extraction_rules max_rc_scale
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $extraction_rules
  set nominal [file rootname $spef]_nominal.spef
  write_spef $nominal
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  if {[string first "*D_NET" $text] < 0 || [string first "*C_UNIT 1 PF" $text] < 0} {
    check_fail "extraction wrote no routed net to $nominal"
  }
  set handle [open $spef w]
  puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $max_rc_scale PF"] $text]
  close $handle
  read_spef $spef
}

# Worst setup slack of each timed endpoint: {pin slack}
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}
