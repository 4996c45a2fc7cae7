# Power grid of crg

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the gaps and the fabric band from the placed SRAMs and pins
set pdn_block [ord::get_db_block]
set pdn_dbu [$pdn_block getDbUnitsPerMicron]
set bank_edges {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *u_bank_r*] {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  lappend bank_edges [list [$box xMin] [$box xMax]]
}
set bank_edges [lsort -integer -index 0 $bank_edges]
if {[llength $bank_edges] != 3} {
  error "pdn: expected three red banks, found [llength $bank_edges]"
}
set gap_centres {}
foreach left [lrange $bank_edges 0 1] right [lrange $bank_edges 1 2] {
  lappend gap_centres [expr {([lindex $left 1] + [lindex $right 0]) / 2.0 / $pdn_dbu}]
}
set band_y1 1e9
set band_y2 -1e9
foreach port [get_ports {fab_in_* fab_out_* fab_credit_*}] {
  set box [[sta::sta_to_db_port $port] getBBox]
  set band_y1 [expr {min($band_y1, [$box yMin] / double($pdn_dbu))}]
  set band_y2 [expr {max($band_y2, [$box yMax] / double($pdn_dbu))}]
}

# Standard cell grid
# TopMetal1 straps are the block's supply pins. Their pitch is chosen so that one pair runs down the
# middle of each gap, because the gap's Metal1 rails end at the SRAMs on both sides.
set tm1_width 2.2
set tm1_spacing 2.0
set gap_distance [expr {[lindex $gap_centres 1] - [lindex $gap_centres 0]}]
set tm1_pitch [expr {round($gap_distance / round($gap_distance / 100.0) / 0.01) * 0.01}]
set core_x1 [expr {[[$pdn_block getCoreArea] xMin] / double($pdn_dbu)}]
set pair_x1 [expr {[lindex $gap_centres 0] - $tm1_width - $tm1_spacing / 2.0 - $core_x1}]
set tm1_offset [expr {round(fmod($pair_x1, $tm1_pitch) / 0.01) * 0.01}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
  -pitch $tm1_pitch -offset $tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 straps cross the SRAMs' Metal4 supply pins. Temporary Metal5 obstructions over the banks keep them
# out of the band that the fabric bus uses across the strip.
set band_margin 5.0
set band_obstructions {}
foreach edges $bank_edges {
  lappend band_obstructions [odb::dbObstruction_create $pdn_block [[ord::get_db_tech] findLayer Metal5] \
    [lindex $edges 0] [expr {round(($band_y1 - $band_margin) * $pdn_dbu)}] \
    [lindex $edges 1] [expr {round(($band_y2 + $band_margin) * $pdn_dbu)}]]
}
define_pdn_grid -macro -name sram -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 40.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
foreach obstruction $band_obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts [format "pdn: TopMetal1 pitch %.2f um, offset %.2f um; fabric band %.2f to %.2f um" \
  $tm1_pitch $tm1_offset $band_y1 $band_y2]
