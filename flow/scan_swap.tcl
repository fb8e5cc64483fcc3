# SCAN FLOP SWAP
# The scan flops have two more pins than the plain ones, so swapMaster refuses
# them: each flop is rebuilt as a new instance under its old name instead.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin [dict create \
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2   sg13g2_sdfrbp_1 \
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_1]

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
  flow_fail "port $scan_enable_port has no net"
}

set swapped 0
set tied_resets 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
    continue
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    continue
  }
  if {![dict exists $scan_twin $name]} {
    flow_fail "flop [$inst getName] of $name has no scan twin"
  }
  set twin [$db findMaster [dict get $scan_twin $name]]
  set old_name [$inst getName]
  set new_inst [odb::dbInst_create $block $twin "${old_name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$new_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $new_inst rename $old_name
  [$new_inst findITerm SCE] connect $scan_enable_net

  # Flops without reset keep RESET_B high
  set reset_pin [$new_inst findITerm RESET_B]
  if {[$reset_pin getNet] eq "NULL"} {
    set tie [odb::dbInst_create $block [$db findMaster $tie_high_master] "${old_name}__reset_tie"]
    set tie_net [odb::dbNet_create $block "${old_name}__reset_high"]
    [$tie findITerm L_HI] connect $tie_net
    $reset_pin connect $tie_net
    incr tied_resets
  }
  incr swapped
}
puts "Scan swap: $swapped flops replaced, $tied_resets resets tied high"
