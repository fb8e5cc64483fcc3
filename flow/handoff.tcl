source [file join [file dirname [info script]] common.tcl]

set view [expr {[info exists ::env(HANDOFF_VIEW)] ? $::env(HANDOFF_VIEW) : "physical"}]  ;# or a corner, or a mode
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set session_dir $handoff_dir/sessions
file mkdir $handoff_dir $session_dir
require_file $pnr_dir/final.odb

# Capacitance of each extraction corner against nominal, as sign-off writes it into its SPEF files.
# Sign-off's minimum RC is 0.88 of nominal, one point under the 0.89 that corner_cap_scale gives the
# flow's estimates, so the views take sign-off's figure.
set spef_cap_unit {slow 1.12 typ 1 fast 0.88}

proc corner_spef {corner} {
  global handoff_dir
  return $handoff_dir/siaya_cr_$corner.spef
}

# PHYSICAL VIEWS AND NETLISTS
if {$view eq "physical"} {
  read_db $pnr_dir/final.odb

  write_abstract_lef -bloat_occupied_layers $handoff_dir/siaya_cr.lef

  # Fill cells hold no device, so both netlists leave them out, as final.v does
  write_verilog -remove_cells $fill_cells $handoff_dir/siaya_cr.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/siaya_cr_pg.v

  exit 0
}

# PARASITICS
# Extracted in OpenROAD from the DEF, as sign-off extracts. The layout tool's own extraction of the database
# gave 3.4% more capacitance, which made fast-corner hold at the top 13 ps better than sign-off's.
if {$view eq "parasitics"} {
  require_file $pnr_dir/final.def
  read_physical_views
  read_def $pnr_dir/final.def

  # One nominal extraction with the LEF's via resistances; the other corners scale its capacitance unit
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $extraction_rules
  set nominal $session_dir/nominal.spef
  write_spef $nominal
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  if {[string first "*D_NET" $text] < 0 || [string first "*C_UNIT 1 PF" $text] < 0} {
    flow_fail "extraction wrote no routed net with a unit of 1 pF to $nominal"
  }
  dict for {corner unit} $spef_cap_unit {
    set handle [open [corner_spef $corner] w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $unit PF"] $text]
    close $handle
  }
  file delete $nominal
  exit 0
}

# TIMING MODEL OF ONE CORNER
# Each corner has a session of its own: with several corners loaded, every model takes the slow
# clock-to-output, which hides hold misses at the chip top.
if {[dict exists $corner_views $view]} {
  lassign [dict get $corner_views $view] cell_view sram_view
  read_liberty $kit_dir/sg13g2_stdcell/lib/$cell_view.lib
  foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_view.lib
  }
  read_db $pnr_dir/final.odb
  require_file [corner_spef $view]
  read_spef [corner_spef $view]

  # A driving cell on the ports would add its delay to every arc of the model
  require_file $sdc_file
  set model_sdc $session_dir/model_$view.sdc
  set source_handle [open $sdc_file]
  set target_handle [open $model_sdc w]
  foreach line [split [read $source_handle] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $target_handle $line
    }
  }
  close $source_handle
  close $target_handle
  set ::clock_tree_built 1
  read_sdc $model_sdc

  write_timing_model -library_name siaya_cr_$view $handoff_dir/siaya_cr_$view.lib
  exit 0
}

# CONSTRAINTS OF ONE MODE
# Written after reading the mode's SDC with every corner's parasitics, so that the reference pin of each
# port delay is the register nearest the mean clock arrival at all three corners.
if {$view in {func shift}} {
  set corners [dict keys $spef_cap_unit]
  read_corner_views $corners
  read_db $pnr_dir/final.odb
  foreach corner $corners {
    require_file [corner_spef $corner]
    read_spef -corner $corner [corner_spef $corner]
  }
  require_file $sdc_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set mode_sdc $handoff_dir/siaya_cr_$view.sdc
  write_sdc $mode_sdc

  # With several corners loaded the writer names the slow library in each set_driving_cell, which a
  # session at another corner cannot find. The cell name alone serves every corner.
  set handle [open $mode_sdc]
  set text [read $handle]
  close $handle
  set handle [open $mode_sdc w]
  puts -nonewline $handle [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
  close $handle

  # Sign-off counts port delays from registers only, never from a macro's clock pin
  set block [ord::get_db_block]
  foreach {- pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      flow_fail "port delays of $mode_sdc count from $pin, which is no register's clock pin"
    }
  }
  exit 0
}

flow_fail "unknown hand-off view $view"
