# Macro outlines and the global router's gcell capacity and use over the rows of a routed database, for
# scripts/gap_crossings.py. Environment: LAYOUT (the routed database), OUT (the table to write).
source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {LAYOUT OUT} {
  if {![info exists ::env($name)]} {
    flow_fail "$name is not set"
  }
}
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
  flow_fail "$::env(LAYOUT) holds no gcell grid"
}
set handle [open $::env(OUT) w]

# OUTLINES
set unit [expr {double([$block getDefUnits])}]
puts $handle [concat core [core_box_um]]
set die [$block getDieArea]
puts $handle [list die [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] [expr {[$die xMax] / $unit}] \
  [expr {[$die yMax] / $unit}]]
foreach inst [sram_instances] {
  set box [$inst getBBox]
  puts $handle [list macro [$inst getName] [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
    [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}

# GCELLS
set xs [$grid getGridX]
set ys [$grid getGridY]
puts $handle [concat gridx [lmap x $xs {expr {$x / $unit}}]]
puts $handle [concat gridy [lmap y $ys {expr {$y / $unit}}]]
set written 0
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  for {set i 0} {$i < [llength $xs]} {incr i} {
    for {set j 0} {$j < [llength $ys]} {incr j} {
      puts $handle [list gcell $name $i $j [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]]
      incr written
    }
  }
}
close $handle
if {$written == 0} {
  flow_fail "no gcell written"
}
puts "gap grid: $written gcells written to $::env(OUT)"
