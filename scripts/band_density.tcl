# BANDS
set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]
lassign [core_box_um] core_x0 core_y0 core_x1 core_y1
set band_top $core_y0
foreach inst [sram_instances] {
  set band_top [expr {max($band_top, [[$inst getBBox] yMax] / $unit)}]
}
set columns 24
set rows 12
set bin_width [expr {($core_x1 - $core_x0) / $columns}]
set bin_height [expr {($core_y1 - $core_y0) / $rows}]

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}

# ROW AREA
array set row_area {}
array set cell_area {}
foreach band {estimator tracking} {
  set row_area($band) 0.0
  set cell_area($band) 0.0
  set estimator_cells($band) 0
  set other_cells($band) 0
}
for {set i 0} {$i < $columns * $rows} {incr i} {
  set bin_rows($i) 0.0
  set bin_cells($i) 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {[$box xMin] / $unit}]
  set x1 [expr {[$box xMax] / $unit}]
  set y0 [expr {[$box yMin] / $unit}]
  set y1 [expr {[$box yMax] / $unit}]
  set row_area(estimator) [expr {$row_area(estimator) + ($x1 - $x0) * [overlap $y0 $y1 $core_y0 $band_top]}]
  set row_area(tracking) [expr {$row_area(tracking) + ($x1 - $x0) * [overlap $y0 $y1 $band_top $core_y1]}]
  set row_index [expr {min($rows - 1, int((($y0 + $y1) / 2.0 - $core_y0) / $bin_height))}]
  for {set column 0} {$column < $columns} {incr column} {
    set bx0 [expr {$core_x0 + $column * $bin_width}]
    set width [overlap $x0 $x1 $bx0 [expr {$bx0 + $bin_width}]]
    set bin [expr {$row_index * $columns + $column}]
    set bin_rows($bin) [expr {$bin_rows($bin) + $width * ($y1 - $y0)}]
  }
}

# CELL AREA
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {[$box getDX] * [$box getDY] / ($unit * $unit)}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  set band [expr {$y < $band_top ? "estimator" : "tracking"}]
  set cell_area($band) [expr {$cell_area($band) + $area}]
  if {[regexp "^${estimator_prefix}\[./\]" [$inst getName]]} {
    incr estimator_cells($band)
  } else {
    incr other_cells($band)
  }
  set column [expr {max(0, min($columns - 1, int(($x - $core_x0) / $bin_width)))}]
  set row_index [expr {max(0, min($rows - 1, int(($y - $core_y0) / $bin_height)))}]
  set bin [expr {$row_index * $columns + $column}]
  set bin_cells($bin) [expr {$bin_cells($bin) + $area}]
}

# REPORT
set lines {}
lappend lines [format "Estimator band below y = %.2f um, tracking band above" $band_top]
lappend lines [format "%-10s %12s %12s %8s %16s %12s" band "row um2" "cell um2" density "estimator cells" "other cells"]
foreach band {estimator tracking} {
  lappend lines [format "%-10s %12.0f %12.0f %7.1f%% %16d %12d" $band $row_area($band) $cell_area($band) \
    [expr {100.0 * $cell_area($band) / max(1.0, $row_area($band))}] $estimator_cells($band) $other_cells($band)]
}
lappend lines ""
lappend lines [format "Density map, percent of row area in %.0f x %.0f um bins, north at the top (-- no rows)" $bin_width $bin_height]
for {set row_index [expr {$rows - 1}]} {$row_index >= 0} {incr row_index -1} {
  set text ""
  for {set column 0} {$column < $columns} {incr column} {
    set bin [expr {$row_index * $columns + $column}]
    if {$bin_rows($bin) < 0.05 * $bin_width * $bin_height} {
      append text "  --"
    } else {
      append text [format " %3.0f" [expr {min(999.0, 100.0 * $bin_cells($bin) / $bin_rows($bin))}]]
    }
  }
  lappend lines $text
}
set handle [open $report_dir/band_density.rpt w]
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle
