source [file join [file dirname [info script]] common.tcl]

# Hand-off views of the routed block. One session for each Liberty corner, because with several corners
# loaded a view takes the slow clock-to-output and hides hold at the chip top.
set view [expr {[info exists ::env(HANDOFF_VIEW)] ? $::env(HANDOFF_VIEW) : "physical"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
file mkdir $handoff_dir
require_file $pnr_dir/final.odb

# VIEWS OF ONE CORNER
if {$view ne "physical"} {
  lassign [dict get $corner_views $view] cell_view sram_view
  read_liberty $kit_dir/sg13g2_stdcell/lib/$cell_view.lib
  foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_view.lib
  }
  read_db $pnr_dir/final.odb

  # The model is written from the constraints without their driving cells, which would
  # otherwise add the port driver's delay to every arc of the model
  set model_sdc $handoff_dir/model_$view.sdc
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

  extract_parasitics -ext_model_file $extraction_rules -for_timing
  write_timing_model -library_name siaya_cr_$view $handoff_dir/siaya_cr_$view.lib
  exit 0
}

# PHYSICAL VIEWS
read_timing_views
read_db $pnr_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file

write_abstract_lef -bloat_occupied_layers $handoff_dir/siaya_cr.lef
write_verilog $handoff_dir/siaya_cr.v
write_sdc $handoff_dir/siaya_cr.sdc
extract_parasitics -ext_model_file $extraction_rules
write_spef $handoff_dir/siaya_cr.spef
file copy -force $pnr_dir/final.gds $handoff_dir/siaya_cr.gds
