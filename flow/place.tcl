# Placement of crg

source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]
set reports $build_dir/reports
file mkdir $reports
set_thread_count $threads

# Read the floorplan and the slow corner
foreach lib $libs($slow_corner) {
  read_liberty $lib
}
read_db $build_dir/1_floorplan.odb

# Place and repair against the flow constraints
# They leave scan_en and test_mode free, so repair buffers the scan enable, which case analysis would
# otherwise hide.
read_sdc $sdc(flow)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Keep the mouth of the grid memory's channel clear
# Logic placed east of the grid memory under the control pins left the global route over capacity there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid_box [[$block findInst u_field.u_grid.u_macro] getBBox]
set mouth [odb::dbBlockage_create $block [$grid_box xMax] [expr {[$grid_box yMin] - 60 * $dbu}] \
  [expr {[$grid_box xMax] + 200 * $dbu}] [[$block getCoreArea] yMax]]
$mouth setSoft
puts "place: soft blockage east of the grid memory"

# Anchor the red filter's vertical sum registers in the north street
# The plan puts the red fetch and filters north of the memory strip (doc/plan.rst, Floorplan). The global placer
# put the last levels of the red vertical dot product's adder tree and its vsum and vcarry registers south of
# the strip, by the final adder and the sharpener, so that the dot product, about 7.4 ns of logic from the
# coefficient copies and hround, crossed the strip inside its own cycle: -1.52 ns at slow on run 17's placement,
# and the closure ended there at -0.902 ns. The 40 registers are held during global placement in a block of 5
# by 8 places at 20 um above the middle red bank, where run 17 placed the dot product's Booth logic, so that
# both ends of the dot product lie north and the strip is crossed after vsum, by the final adder's inputs. They
# are freed for legalization. (An inclusive region over the whole north street for the dot product's cone kept
# every other cell out of the street in the global placer and failed legalization, DPL-0036.)
set anchored {}
foreach inst [$block getInsts] {
  if {[regexp {^u_poly_r\.v(sum|carry)\\\[} [$inst getName]]} {
    lappend anchored $inst
  }
}
if {[llength $anchored] != 40} {
  puts "place: error: expected 40 vsum and vcarry registers in u_poly_r, found [llength $anchored]"
  exit 1
}
set middle_bank [[$block findInst u_front.u_bank_r1.u_macro] getBBox]
set anchor_x [expr {([$middle_bank xMin] + [$middle_bank xMax]) / 2 - 40 * $dbu}]
set anchor_y [expr {[$middle_bank yMax] + 30 * $dbu}]
set anchor_index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $anchored] {
  $inst setLocation [expr {$anchor_x + ($anchor_index % 5) * 20 * $dbu}] \
    [expr {$anchor_y + ($anchor_index / 5) * 20 * $dbu}]
  $inst setPlacementStatus FIRM
  incr anchor_index
}
puts "place: [llength $anchored] vsum and vcarry registers of the red filter anchored north of the strip"

# Place globally
set start [clock seconds]
global_placement -timing_driven -density 0.60
puts "place: global placement took [expr {[clock seconds] - $start}] s"
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# Pull registers across the memory strip to their loads
# A register whose every load lies on the other side of the strip belongs there, so that the strip is crossed
# by its input, which has the whole cycle. The global placer left the red filter's vertical coefficient copies
# beside the tables, south of the strip, with their Booth logic 500 um north of them, and sign-off found the
# filter's vertical sum 1.5 ns short. Legalization below moves them onto rows.
# Only a register whose input has the slack to cross is pulled: at least pull_slack at slow on the placement
# estimate, about twice what a strip crossing cost the coefficient copies (a 1.35 ns slew on 214 fF). Run 17's
# placement also pulled the red filter's vsum and vcarry registers south to their final adder, so that the
# vertical dot product, 7.4 ns of logic into their inputs, crossed the strip and stood at -1.52 ns on the
# placement estimate; the coefficient copies have about 7 ns.
set pull_slack 3.0
estimate_parasitics -placement
set block [ord::get_db_block]
set strip_y1 1e12
set strip_y2 -1e12
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]] && [regexp {u_bank_[rg]} [$inst getName]]} {
    set box [$inst getBBox]
    set strip_y1 [expr {min($strip_y1, [$box yMin])}]
    set strip_y2 [expr {max($strip_y2, [$box yMax])}]
  }
}
proc strip_side {y} {
  return [expr {$y < $::strip_y1 ? -1 : ($y > $::strip_y2 ? 1 : 0)}]
}
set pulled {}
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x0 y0
  set side [strip_side $y0]
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {$side == 0 || [llength $ys] == 0} {
    continue
  }
  set across 1
  foreach y $ys {
    if {[strip_side $y] != -$side} {
      set across 0
    }
  }
  if {$across && [get_property [get_pins [$inst getName]/D] slack_max] < $pull_slack} {
    lappend kept $inst
  } elseif {$across} {
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lappend pulled $inst
  }
}
puts "place: [llength $pulled] registers pulled across the strip to their loads, [llength $kept] kept for want of slack"

# Stitch the scan chains by location, before repair buffers scan_en and the chain wires
source [file join [file dirname [info script]] scan_stitch.tcl]

# Repair tie fanout, slew, capacitance and fanout
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
estimate_parasitics -placement
repair_design
puts "place: repair took [expr {[clock seconds] - $start}] s in all"

# Buffer the SRAM inputs at their pins
# The red banks face the north street while most of their drivers stand south of the strip, and repair saw
# short nets where the router detoured round the banks; 37 SRAM pins reached up to 1.6 ns of slew. A buffer
# 10 um outside the pin edge drives only the stub into the macro, and the long wire ends on its input.
set sram_buffer_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
      set y [expr {[$macro_box yMax] + 10000}]
    } else {
      set y [expr {[$macro_box yMin] - 10000}]
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) < 60000} {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
      -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name sram_input_buf -net_name sram_input_net
    incr sram_buffer_count
  }
}
puts "place: $sram_buffer_count SRAM inputs buffered at their pins"
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Join the supply pins of the cells that repair added
global_connect
write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def
puts "place: legal placement written after [expr {[clock seconds] - $start}] s"

# Report area and density
proc street_density {name x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] box_x1 box_y1 box_x2 box_y2
  set row_area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set width [expr {min($box_x2, [$row_box xMax]) - max($box_x1, [$row_box xMin])}]
    set height [expr {min($box_y2, [$row_box yMax]) - max($box_y1, [$row_box yMin])}]
    if {$width > 0 && $height > 0} {
      set row_area [expr {$row_area + double($width) * $height}]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $box_x1 && $x < $box_x2 && $y >= $box_y1 && $y < $box_y2} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {$row_area == 0} {
    return [format "%-16s no rows" $name]
  }
  return [format "%-16s %10.0f um2 of cells in %10.0f um2 of rows, %5.1f %%" $name \
    [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}]]
}

proc bank_boxes {pattern} {
  set boxes {}
  foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" $pattern] {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort -integer -index 0 $boxes]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}] \
  core_x1 core_y1 core_x2 core_y2
set red [lmap box [bank_boxes *u_bank_r*] {lmap value $box {expr {$value / double($dbu)}}}]
set green [lmap box [bank_boxes *u_bank_g*] {lmap value $box {expr {$value / double($dbu)}}}]
set blue [lmap box [bank_boxes *u_bank_b*] {lmap value $box {expr {$value / double($dbu)}}}]
set strip_y1 [lindex $green 0 1]
set strip_y2 [lindex $red 0 3]
set blue_y2 [lindex $blue 0 3]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set density [open $reports/place_density.rpt w]
puts $density "Generated by flow/place.tcl"
puts $density [format "%-16s %10.0f um2 of cells, %.0f um2 of macros in %.0f um2 of core, %.1f %%" utilization \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $density [street_density "north street" $core_x1 $strip_y2 $core_x2 $core_y2]
puts $density [street_density "middle street" $core_x1 $blue_y2 $core_x2 $strip_y1]
puts $density [street_density "gap W" [lindex $red 0 2] $strip_y1 [lindex $red 1 0] $strip_y2]
puts $density [street_density "gap E" [lindex $red 1 2] $strip_y1 [lindex $red 2 0] $strip_y2]
puts $density [street_density "blue gap W" [lindex $blue 0 2] $core_y1 [lindex $blue 1 0] $blue_y2]
puts $density [street_density "blue gap E" [lindex $blue 1 2] $core_y1 [lindex $blue 2 0] $blue_y2]
close $density
puts [read [open $reports/place_density.rpt]]

# Report timing at the slow corner in the functional mode
# Holding both test inputs at 0 turns the flow constraints back into the functional ones.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
proc clock_slack {clock} {
  set worst ""
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set total [expr {$total + $slack}]
    incr count
  }
  if {$worst eq ""} {
    set paths [find_timing_paths -path_delay max -path_group $clock]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "unconstrained"}]
  }
  return [list $worst $total $count]
}
set timing [open $reports/place_timing.rpt w]
puts $timing "Generated by flow/place.tcl: slow_1p08V_125C, placement parasitics, 5% derates"
puts $timing [format "%-10s %10s %12s %10s" clock "WNS (ns)" "TNS (ns)" failing]
foreach clock {clk_pix clk_fab clk_ctl} {
  lassign [clock_slack $clock] worst total count
  puts $timing [format "%-10s %10s %12.3f %10d" $clock $worst $total $count]
}
close $timing
puts [read [open $reports/place_timing.rpt]]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -digits 3 > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt

# Estimate congestion by global routing a copy
# This takes about nine minutes at full size, so CONGESTION=0 skips it.
if {[info exists ::env(CONGESTION)] && !$::env(CONGESTION)} {
  puts "place: congestion estimate skipped"
} else {
  # Route as the routing stage does, with TopMetal1 as a top layer of no capacity, or Metal5 over every bank
  # counts as blocked and the estimate overflows where the real route does not.
  set_routing_layers -signal [lindex $signal_layers 0]-$top_supply_layer -clock [lindex $signal_layers 0]-$top_supply_layer
  foreach {layer reduction} [list Metal2 0.5 Metal3 0.4 Metal4 0.05 Metal5 0.1 $top_supply_layer 1.0] {
    set_global_routing_layer_adjustment $layer $reduction
  }
  set start [clock seconds]
  global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
  puts "place: global route estimate took [expr {[clock seconds] - $start}] s"
}
