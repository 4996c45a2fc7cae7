# Floorplan of crg

source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]
set reports $build_dir/reports
file mkdir $reports
set_thread_count $threads

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $libs($slow_corner) {
  read_liberty $lib
}
read_verilog $synth_netlist
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc count_masters {pattern} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Replace every flop by its scan twin
# This must run before the power grid, because scan_replace crashes on IHP once the grid exists.
set plain_flops [count_masters sg13g2_df*]
set_dft_config -clock_mixing no_mix
scan_replace
set scan_flops [count_masters sg13g2_sdf*]
puts "floorplan: $plain_flops flops replaced, [count_masters sg13g2_df*] plain flops left, $scan_flops scan flops"

# Measure cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Set the frozen outline
# The core was first sized to 52% utilization at an aspect of 1.6 from the synthesized area (doc/plan.rst),
# and is now held, so that pins and macros keep their places through every later run and the ECO.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $place_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_width 2903.04
set core_height 1814.40
puts [format "floorplan: frozen core %.2f x %.2f um, %.1f %% utilization" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Keep the die margin on the site and row grid, so that tracks, rows and pins agree.
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_x1 $margin_x
set core_y1 $margin_y
set core_x2 [expr {$core_x1 + $core_width}]
set core_y2 [expr {$core_y1 + $core_height}]
set die_x2 [expr {$core_x2 + $margin_x}]
set die_y2 [expr {$core_y2 + $margin_y}]
initialize_floorplan -site $place_site \
  -die_area [list 0 0 $die_x2 $die_y2] \
  -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]

# Put the Metal1 to Metal5 tracks on the cells' grid
# The platform's own pitches miss the 0.48 um site, which slows the router by a factor of about three.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Find the memories
proc sram {pattern} {
  set cells [get_cells -filter "ref_name =~ RM_IHPSG13_*" $pattern]
  if {[llength $cells] != 1} {
    error "floorplan: $pattern matches [llength $cells] SRAMs, expected 1"
  }
  return [sta::sta_to_db_inst [lindex $cells 0]]
}

set red [list [sram *u_bank_r0*] [sram *u_bank_r1*] [sram *u_bank_r2*]]
set green [list [sram *u_bank_g0*] [sram *u_bank_g1*] [sram *u_bank_g2*]]
set blue [list [sram *u_bank_b0*] [sram *u_bank_b1*] [sram *u_bank_b2*]]
set grid [sram *u_field*u_grid*]
set bank_width [microns [[[lindex $red 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $red 0] getMaster] getHeight]]
set grid_width [microns [[$grid getMaster] getWidth]]
set grid_height [microns [[$grid getMaster] getHeight]]

# Keep-outs
# The halo toward the streets leaves room for the escape routes of the SRAM pins. The gap sides carry
# no pins, so their halo is narrow and leaves the gap to the fabric stages.
set halo_street 20.0
set halo_gap 4.8

# Place the three columns 30 um inside the core's west and east edges
# With the outer banks flush with the core, the global router found no capacity on any layer over them,
# and the fabric bus detoured through the streets (overflow 8,276 on the fabric nets alone); a 30 um
# channel to the edge took it to 145.
set edge_channel [snap 30.0 $site_width]
set column_x [list \
  [expr {$core_x1 + $edge_channel}] \
  [expr {$core_x1 + [snap [expr {($core_width - $bank_width) / 2}] $site_width]}] \
  [expr {$core_x2 - $edge_channel - $bank_width}]]
set gap_width [expr {[lindex $column_x 1] - [lindex $column_x 0] - $bank_width}]
if {$gap_width < 2 * $halo_gap + 40} {
  error "floorplan: gaps of $gap_width um between the banks are too narrow"
}

# Measure the logic of each street
# The street units are found by instance name, so cells that synthesis left unnamed only count
# toward the total.
set north_units {*u_front.skid* *u_front.u_fetch_r* *u_poly_r* *u_ctl* *u_regs* *u_field* *u_rst_ctl*}
set middle_units {*u_front.u_fetch_g* *u_front.u_fetch_b* *u_poly_g* *u_poly_b* *u_coef* *u_sharp* *u_out*}
proc unit_area {patterns} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        break
      }
    }
  }
  return $area
}
set north_area [unit_area $north_units]
set middle_area [unit_area $middle_units]
if {$north_area + $middle_area <= 0} {
  error "floorplan: no cell matches the street units"
}

# Split the street height so that both streets reach the same density
# The grid SRAM and its halo take their share out of the north street.
set street_total [expr {$core_height - 3 * $bank_height}]
set grid_keepout [expr {($grid_width + $halo_street) * ($grid_height + $halo_street)}]
set ratio [expr {$north_area / $middle_area}]
set north_height [expr {($ratio * $street_total * $core_width + $grid_keepout) / ((1 + $ratio) * $core_width)}]
set north_min [expr {$grid_height + 2 * $halo_street + 10 * $row_height}]
set middle_min [expr {2 * $halo_street + 10 * $row_height}]
if {$north_height < $north_min} {
  set north_height $north_min
}
if {$street_total - $north_height < $middle_min} {
  set north_height [expr {$street_total - $middle_min}]
}
set middle_height [snap [expr {$street_total - $north_height}] $row_height]
set north_height [expr {$street_total - $middle_height}]

# Place the banks
set blue_y $core_y1
set green_y [expr {$blue_y + $bank_height + $middle_height}]
set red_y [expr {$green_y + $bank_height}]
set strip_y1 $green_y
set strip_y2 [expr {$red_y + $bank_height}]
foreach column {0 1 2} {
  set x [lindex $column_x $column]
  place_macro -macro_name [[lindex $red $column] getName] -location [list $x $red_y] -orientation MX -exact
  place_macro -macro_name [[lindex $green $column] getName] -location [list $x $green_y] -orientation R0 -exact
  place_macro -macro_name [[lindex $blue $column] getName] -location [list $x $blue_y] -orientation MX -exact
}
place_macro -macro_name [$grid getName] -location [list $core_x1 [expr {$core_y2 - $grid_height}]] -orientation R0 -exact
foreach inst [concat $red $green $blue [list $grid]] {
  $inst setPlacementStatus FIRM
}

# Cut the rows under the SRAMs and their halos
cut_rows -halo_width_x $halo_gap -halo_width_y $halo_street

# Widen the grid SRAM's halo on its east side, which faces logic
set grid_box [$grid getBBox]
odb::dbBlockage_create $block \
  [$grid_box xMax] [expr {[$grid_box yMin] - [dbu $halo_street]}] \
  [expr {[$grid_box xMax] + [dbu $halo_street]}] [$grid_box yMax]

# Gaps between the columns
set gap_w_x1 [expr {[lindex $column_x 0] + $bank_width + $halo_gap}]
set gap_w_x2 [expr {[lindex $column_x 1] - $halo_gap}]
set gap_e_x1 [expr {[lindex $column_x 1] + $bank_width + $halo_gap}]
set gap_e_x2 [expr {[lindex $column_x 2] - $halo_gap}]

# Keep street logic out of the gaps
# Logic that the placer draws into these channels overflows global routing at their mouths. The
# blockages are soft, so the fabric stages and repair buffers can still stand there.
foreach {x1 x2} [list $gap_w_x1 $gap_w_x2 $gap_e_x1 $gap_e_x2] {
  foreach {y1 y2} [list $blue_y [expr {$blue_y + $bank_height + $halo_street}] \
      [expr {$strip_y1 - $halo_street}] [expr {$strip_y2 + $halo_street}]] {
    set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    $blockage setSoft
  }
}

# Place the fabric pins in one order on both edges
# Each pair shares a Metal5 track height, so the bus crosses the strip in straight lines inside the
# band that the power grid leaves free.
set fabric_pairs {}
for {set i 0} {$i < 128} {incr i} {
  lappend fabric_pairs [list fab_in_data\[$i\] fab_out_data\[$i\]]
  if {$i == 63} {
    lappend fabric_pairs [list clk_fab {}]
  }
}
for {set i 0} {$i < 32} {incr i} {
  lappend fabric_pairs [list fab_in_ctl\[$i\] fab_out_ctl\[$i\]]
}
for {set j 0} {$j < 4} {incr j} {
  lappend fabric_pairs [list fab_credit_out\[$j\] fab_credit_in\[$j\]]
}
set track_pitch 0.42
set pin_pitch [expr {2 * $track_pitch}]
set band_height [expr {[llength $fabric_pairs] * $pin_pitch}]
set band_y1 [snap [expr {$red_y - $band_height / 2}] $track_pitch]
set band_y2 [expr {$band_y1 + $band_height}]
set slot 0
foreach pair $fabric_pairs {
  lassign $pair west_pin east_pin
  set y [expr {$band_y1 + $slot * $pin_pitch + $track_pitch}]
  place_pin -pin_name $west_pin -layer Metal5 -location [list 0 $y] -pin_size {0.6 0.24} \
    -force_to_die_boundary
  if {$east_pin ne ""} {
    place_pin -pin_name $east_pin -layer Metal5 -location [list $die_x2 $y] -pin_size {0.6 0.24} \
      -force_to_die_boundary
  }
  incr slot
}

# Constrain the other pins to their edges
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set north_x1 [expr {$core_x1 + $grid_width + $halo_street}]
set north_span [expr {$core_x2 - $north_x1}]
set control_x2 [expr {$north_x1 + 0.3 * $north_span}]
set pixel_x2 [expr {$north_x1 + 0.7 * $north_span}]
set_io_pin_constraint -group -order -pin_names [port_names {clk_ctl rst_ctl_n ctl_*}] \
  -region top:$north_x1-$control_x2
set_io_pin_constraint -group -order -pin_names [port_names {clk_pix rst_pix_n pix_in_*}] \
  -region top:$control_x2-$pixel_x2
set_io_pin_constraint -group -order -pin_names [port_names {scan_en test_mode scan_in*}] \
  -region top:$pixel_x2-$core_x2
set_io_pin_constraint -group -order -pin_names [port_names {pix_out_*}] -region bottom:$gap_w_x1-$gap_w_x2
set_io_pin_constraint -group -order -pin_names [port_names {scan_out*}] -region bottom:$gap_e_x1-$gap_e_x2
place_pins -hor_layers Metal3 -ver_layers Metal2

# Place the fabric stages in the gaps of the strip
# A stage is found from its edge's pins: the registers on the fabric ports, the lockup latches that
# they drive and their clock gate. Each register stands in the row nearest to the height of its pin,
# so the bus runs straight from the edge to the gap. The global placer diverges on region fences here
# (GPL-0305), so the stages are placed by script and held FIRM.
proc fabric_stage {ports} {
  set heights [dict create]
  foreach port [get_ports $ports] {
    set bterm [sta::sta_to_db_port $port]
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # Look through a buffer that synthesis put on the port, as on the one that u_fab.east_valid drives
    set nets [list [$bterm getNet]]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm [expr {[$iterm isInputSignal] ? "X" : "A"}]] getNet]
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
          dict set heights [$iterm getInst] $y
        }
      }
    }
  }
  foreach flop [dict keys $heights] {
    set y [dict get $heights $flop]
    foreach iterm [$flop getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set master [[[$other getInst] getMaster] getName]
        if {[string match sg13g2_dl* $master] && [$iterm isOutputSignal] && [$other isInputSignal]} {
          dict set heights [$other getInst] $y
        } elseif {[string match sg13g2_*lgcp* $master] && [$other isOutputSignal]} {
          dict set heights [$other getInst] $y
        }
      }
    }
  }
  return $heights
}

proc place_stage {name ports x1 x2 y1 y2} {
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [dbu $x1] && [$box xMax] <= [dbu $x2] && [$box yMin] >= [dbu $y1] \
        && [$box yMax] <= [dbu $y2]} {
      lappend rows [list $row [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set heights [fabric_stage $ports]
  if {[dict size $heights] == 0} {
    error "floorplan: no register stands on the $name pins"
  }
  set cursor [dict create]
  foreach row $rows {
    dict set cursor [lindex $row 0] [lindex $row 1]
  }
  set site [[[lindex $rows 0 0] getSite] getWidth]
  foreach {inst target} [lsort -integer -stride 2 -index 1 $heights] {
    set width [[$inst getMaster] getWidth]
    set pitch [expr {int(ceil($width / $::stage_fill / $site)) * $site}]
    set best ""
    foreach row $rows {
      lassign $row row_object row_x1 row_x2 row_y1 row_y2
      if {[dict get $cursor $row_object] + $width > $row_x2} {
        continue
      }
      set distance [expr {abs(($row_y1 + $row_y2) / 2 - $target)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $row $distance]
      }
    }
    if {$best eq ""} {
      error "floorplan: no room left for the $name stage in its gap"
    }
    lassign [lindex $best 0] row_object row_x1 row_x2 row_y1 row_y2
    $inst setOrient [$row_object getOrient]
    $inst setLocation [dict get $cursor $row_object] $row_y1
    $inst setPlacementStatus FIRM
    dict incr cursor $row_object $pitch
  }
  puts "floorplan: [dict size $heights] cells of the $name stage placed between x [format %.2f $x1] and [format %.2f $x2]"
}
# Spread each stage over about three times its cell width of row
# Packed into the rows at the bus's height, a stage left its tie cells, hold buffers and fanout buffers no room
# nearby, so they spilled to the edge channel and the streets and overflowed Metal4 over the outer banks.
set stage_fill 0.35
place_stage west {fab_in_* fab_credit_out*} $gap_w_x1 $gap_w_x2 $strip_y1 $strip_y2
place_stage east {fab_out_* fab_credit_in*} $gap_e_x1 $gap_e_x2 $strip_y1 $strip_y2

# Buffer every switching port
# The buffers are placed globally with the logic, so the port budgets and the skew of the port registers
# count their delay. The clock ports are left to the clock stage, and unconnected inputs get no buffer.
read_sdc $sdc(flow)
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Report the floorplan
set report [open $reports/floorplan.rpt w]
puts $report "Generated by flow/floorplan.tcl"
puts $report ""
puts $report [format "%-28s %12.0f um2" "standard cells after scan" $cell_area]
puts $report [format "%-28s %12.0f um2" "macros" $macro_area]
puts $report [format "%-28s %12.0f um2" "north street units" $north_area]
puts $report [format "%-28s %12.0f um2" "middle street units" $middle_area]
puts $report [format "%-28s %8.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-28s %8.2f x %.2f um" "die" $die_x2 $die_y2]
puts $report [format "%-28s %12.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %12.2f um" "north street height" $north_height]
puts $report [format "%-28s %12.2f um" "middle street height" $middle_height]
puts $report [format "%-28s %12.2f um" "gap width" $gap_width]
puts $report [format "%-28s %8.2f to %.2f um" "strip" $strip_y1 $strip_y2]
puts $report [format "%-28s %8.2f to %.2f um" "fabric band" $band_y1 $band_y2]
puts $report [format "%-28s %12d" "scan flops" $scan_flops]
close $report
puts [read [open $reports/floorplan.rpt]]

write_db $build_dir/1_floorplan.odb
