# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# MEMORY GRIDS
# The SRAM supplies are Metal4 stripes across the pin edge. Metal5 straps
# cross them on the macros in rows; on the turned column macro the stripes
# lie along Metal5, so the core's TopMetal1 straps take them directly.
define_pdn_grid -name sram_rows -macro -cells {RM_IHPSG13_.*} -orient {R0 R180 MX MY} \
  -grid_over_boundary -halo [list $macro_halo]
add_pdn_stripe -grid sram_rows -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram_rows -layers {Metal4 Metal5}
add_pdn_connect -grid sram_rows -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_column -macro -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} \
  -grid_over_boundary -halo [list $macro_halo]
add_pdn_connect -grid sram_column -layers {Metal4 TopMetal1}

pdngen
