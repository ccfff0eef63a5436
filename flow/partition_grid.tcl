# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
set strap_offset [expr {$strap_pitch / 4}]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing $strap_spacing -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer $mesh_layer -width $mesh_width -pitch $mesh_pitch \
  -offset $mesh_offset -spacing $mesh_spacing
add_pdn_connect -grid core -layers [list Metal1 $mesh_layer]
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]
add_pdn_connect -grid core -layers [list $mesh_layer $strap_layer]

# SRAM grid
# Metal5 crosses the SRAMs' upright Metal4 supply pins and meets the
# TopMetal1 straps that pass over them. Its halo stops two rows short of the
# cut rows, so the last rail beside an SRAM still gets its vias.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo [expr {$sram_halo - 2 * $row_height}] \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer $mesh_layer -width $sram_mesh_width -pitch $sram_mesh_pitch \
  -offset [expr {$sram_mesh_pitch / 4}] -spacing [expr {$sram_mesh_pitch / 2 - $sram_mesh_width}]
add_pdn_connect -grid sram -layers [list Metal4 $mesh_layer]
add_pdn_connect -grid sram -layers [list $mesh_layer $strap_layer]

pdngen -failed_via_report [report_file grid_failed_vias.rpt]
