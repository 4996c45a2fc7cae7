# Clock trees of crg

source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]
source [file join $project_dir flow stage_report.tcl]
set reports $build_dir/reports
file mkdir $reports
set_thread_count $threads
set start [clock seconds]

# Read the placed design at the slow and fast corners
define_corners $slow_corner $fast_corner
foreach corner [list $slow_corner $fast_corner] {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/2_place.odb
read_sdc $sdc(flow)
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use $delay_cells]

# Estimate clock wires as extracted
# Run 3's 924 routed clock nets (149 mm) extracted at 0.158 fF/um and 2.35 ohm/um, where the platform estimates
# 0.145 fF/um and 2.49 ohm/um, so the tree met its slew on estimates and missed it on 50 extracted pins.
set_wire_rc -clock -resistance 2.35e-3 -capacitance 1.58e-4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the pixel clock
# The tree builder would balance the macros against the registers. They get their own early branch below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  if {[[$iterm getNet] getName] ne "clk_pix"} {
    error "cts: [$inst getName]/A_CLK is not on clk_pix"
  }
  $iterm disconnect
  lappend sram_clock_pins $iterm
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off clk_pix"

# Find the strip, streets and gaps from the placed SRAMs
proc macro_box {pattern} {
  set inst [sta::sta_to_db_inst [get_cells -filter "ref_name =~ RM_IHPSG13_*" $pattern]]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
set red [lmap column {0 1 2} {macro_box *u_bank_r$column*}]
set green [lmap column {0 1 2} {macro_box *u_bank_g$column*}]
set blue [lmap column {0 1 2} {macro_box *u_bank_b$column*}]
set grid_box [macro_box *u_field*u_grid*]
set column_x [lmap box $red {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]
set north_y [expr {([lindex $red 0 3] + [lindex $grid_box 1]) / 2}]
set middle_y [expr {([lindex $blue 0 3] + [lindex $green 0 1]) / 2}]
set gap_west_x [expr {([lindex $red 0 2] + [lindex $red 1 0]) / 2}]
set gap_east_x [expr {([lindex $red 1 2] + [lindex $red 2 0]) / 2}]
set strip_y1 [lindex $green 0 1]
set strip_y2 [lindex $red 0 3]
set strip_middle [expr {($strip_y1 + $strip_y2) / 2}]
set gaps [list [list [lindex $red 0 2] [lindex $red 1 0]] [list [lindex $red 1 2] [lindex $red 2 0]]]

# Tell which side of the strip a point in database units lies on
proc strip_side {y} {
  global strip_middle dbu
  return [expr {$y / double($dbu) > $strip_middle ? "north" : "south"}]
}

# Move a list of loads onto another net
proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Split the clock gates by side and spread
# The red and green banks block every layer but Metal5 across the strip, so a clock net that serves registers
# on both sides crosses a bank without a repeater and misses its slew. Each gate therefore gets a copy on each
# side that it serves. A gate also drives a subtree of its own, so the packers' gates, with registers beside all
# three bank columns, had 1.3 ns of tree behind them and their enables lost that much of the cycle at sign-off.
# A side group gets a further copy for every 600 um of spread, with the registers nearest to it along the
# wider axis.
proc spread_groups {sinks} {
  global dbu
  if {[llength $sinks] < 16} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [expr {min(4, max(1, int(ceil(max($spread_x, $spread_y) / (600.0 * $dbu)))))}]
  set sinks [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $sinks]
  set size [expr {int(ceil([llength $sinks] / double($count)))}]
  set groups {}
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    lappend groups [lrange $sinks $first [expr {$first + $size - 1}]]
  }
  return $groups
}

# Split a group into compact groups of at most a given size
# Cut across the wider axis at the median until each group fits.
proc compact_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sinks [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $sinks]
  set half [expr {int(ceil([llength $sinks] / 2.0))}]
  return [concat [compact_groups [lrange $sinks 0 [expr {$half - 1}]] $limit] \
    [compact_groups [lrange $sinks $half end] $limit]]
}

# Gates that pass most clock edges while pixels stream
# The filter pipelines and the tap registers load in 94% of the full phase's cycles (runs/power.rst, Release
# 1.1). These gates get a copy for every compact group of at most 32 registers, which stands among them and reaches
# them through one short subtree, while the free-running tree carries the clock to the copies. Split only by side
# and spread (runs 16 and 17), a pipeline gate's copy drove registers up to 600 um apart through one subtree, and
# run 17's closure left clk_pix at -0.902 ns at slow on a path inside the red filter's vertical sum whose launch
# register was clocked 0.735 ns after its capture register under the same gate (runs/closure.rst, Run 17). The
# compact copies cost about 1.35 mW product-weighted by the clock-root trace (runs/power.rst, Third form), but
# setup met on run 15 with them (+0.053 ns at sign-off).
set dense_gate_patterns {*u_pipe_gate* *u_tap_gate*}
set dense_group_size 32
proc dense_gate {name} {
  global dense_gate_patterns
  foreach pattern $dense_gate_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc centre_of {members} {
  set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members]))}]
  return [list $x $y]
}

set gate_copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set sides [dict create north {} south {}]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend sides [strip_side $y] [list $iterm $x $y]
    }
  }
  set groups {}
  foreach side {north south} {
    if {![llength [dict get $sides $side]]} {
      continue
    }
    if {[dense_gate [$inst getName]]} {
      lappend groups {*}[compact_groups [dict get $sides $side] $dense_group_size]
    } else {
      lappend groups {*}[spread_groups [dict get $sides $side]]
    }
  }
  if {[llength $groups] < 2} {
    continue
  }
  set copy_number 0
  foreach members [lrange $groups 1 end] {
    incr copy_number
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$copy_number]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$inst getName]_copy${copy_number}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach member $members {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $net
    }
    $copy setLocation {*}[centre_of $members]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
  $inst setLocation {*}[centre_of [lindex $groups 0]]
}
detailed_placement
puts "cts: $gate_copies clock gate copies placed by their registers"

# Buffer the weak clock drivers beside themselves
# The clock gates and the control clock's inverter come in drive 1 only, and at the slow corner they left their
# subtree's first wire at 0.15 to 0.16 ns of slew. Each gets a buf_8 against its output, which drives the
# subtree that the builder makes below it.
set weak_drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend weak_drivers [$inst findITerm GCLK]
  }
}
foreach clock {clk_pix clk_fab clk_ctl} {
  foreach iterm [[$block findNet $clock] getITerms] {
    if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
      lappend weak_drivers [[$iterm getInst] findITerm Y]
    }
  }
}
set driver_buffers 0
foreach output $weak_drivers {
  set inst [$output getInst]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] [$inst getName]_drive]
  set buffered [odb::dbNet_create $block [$net getName]_driven]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  move_loads $loads $buffered
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr driver_buffers
}
detailed_placement
puts "cts: $driver_buffers weak clock drivers buffered"

# Place one clock buffer between two nets
set branch_count(clk_pix_tap) 0
set branch_count(clk_pix_sram_buf) 0
proc branch_buffer {master x y input_net {prefix clk_pix_sram_buf}} {
  global block dbu branch_count
  set name ${prefix}_$branch_count($prefix)
  incr branch_count($prefix)
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  return $output_net
}

# Lay a buffered wire along a path of points
# The SRAMs block Metal1 to Metal4 and the rows, so every path keeps to the streets and gaps, with
# repeaters at most 500 um apart, which kept their inputs at 0.13 ns of slew on the global route.
proc branch_path {input_net points {prefix clk_pix_sram_buf}} {
  set net $input_net
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / 500.0)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set fraction [expr {double($step) / $steps}]
      set net [branch_buffer sg13g2_buf_16 [expr {$x0 + ($x1 - $x0) * $fraction}] \
        [expr {$y0 + ($y1 - $y0) * $fraction}] $net $prefix]
    }
    lassign $point x0 y0
  }
  return $net
}

# Sort the register clock loads of a clock by side and column
# North loads hang on a tap below the port. South loads hang on two taps at the south mouths of the gaps, each
# reached by a trunk that crosses the strip inside its gap with a repeater at the strip's middle, and each
# serving the half of the middle street and the blue row on its side of the centre column.
proc clock_loads {net_name} {
  set loads {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set port_box [[lindex [[$block findBTerm clk_pix] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$port_box yMin] / double($dbu) - 25.0}]
set centre_x [lindex $column_x 1]
set tap_loads [dict create north {} south_west {} south_east {}]
foreach iterm [clock_loads clk_pix] {
  lassign [[$iterm getInst] getLocation] x y
  if {[strip_side $y] eq "north"} {
    dict lappend tap_loads north $iterm
  } elseif {$x / double($dbu) < $centre_x} {
    dict lappend tap_loads south_west $iterm
  } else {
    dict lappend tap_loads south_east $iterm
  }
}

# Lay the register trunks
set south_mouth_y [expr {$strip_y1 - 30.0}]
set north_mouth_y [expr {$strip_y2 + 30.0}]
set tap_nets [dict create]
dict set tap_nets north [branch_buffer sg13g2_buf_16 $root_x [expr {$root_y - 10.0}] [$block findNet clk_pix] clk_pix_tap]
foreach {tap gap_x} [list south_west $gap_west_x south_east $gap_east_x] {
  dict set tap_nets $tap [branch_path [$block findNet clk_pix] [list [list $root_x $root_y] [list $root_x $north_y] \
    [list $gap_x $north_y] [list $gap_x $north_mouth_y] [list $gap_x $strip_middle] [list $gap_x $south_mouth_y]] \
    clk_pix_tap]
}
dict for {tap net} $tap_nets {
  move_loads [dict get $tap_loads $tap] $net
  puts "cts: clk_pix tap $tap drives [llength [dict get $tap_loads $tap]] loads"
}

# Lay the fabric clock trunk round the banks
# The fabric stages stand in the two gaps, and clk_fab enters at the west edge inside the strip. Left to the
# builder, its tree ran 800 um wires over bank 0 and bank 1, where no repeater can stand, at 0.17 ns of slew.
# The trunk runs down the edge column, east along the middle street's top row, and up into each gap, where a
# tap drives that gap's stage.
set branch_count(clk_fab_tap) 0
set fab_box [[lindex [[$block findBTerm clk_fab] getBPins] 0] getBBox]
set fab_y [expr {([$fab_box yMin] + [$fab_box yMax]) / 2.0 / $dbu}]
set edge_x [expr {([[$block getCoreArea] xMin] / double($dbu) + [lindex $red 0 0]) / 2}]
set street_y [expr {$strip_y1 - 25.0}]
set fab_port_net [branch_buffer sg13g2_buf_16 $edge_x $fab_y [$block findNet clk_fab] clk_fab_tap]
set fab_west_street [branch_path $fab_port_net [list [list $edge_x $fab_y] [list $edge_x $street_y] \
  [list $gap_west_x $street_y]] clk_fab_tap]
set fab_taps [dict create]
dict set fab_taps west [branch_path $fab_west_street [list [list $gap_west_x $street_y] [list $gap_west_x $fab_y]] \
  clk_fab_tap]
dict set fab_taps east [branch_path $fab_west_street [list [list $gap_west_x $street_y] [list $gap_east_x $street_y] \
  [list $gap_east_x $fab_y]] clk_fab_tap]
set fab_loads [dict create west {} east {}]
foreach iterm [clock_loads clk_fab] {
  if {[$iterm getInst] eq [[$fab_port_net getFirstOutput] getInst]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  dict lappend fab_loads [expr {$x / double($dbu) < $centre_x ? "west" : "east"}] $iterm
}
dict for {tap net} $fab_taps {
  move_loads [dict get $fab_loads $tap] $net
  puts "cts: clk_fab tap $tap drives [llength [dict get $fab_loads $tap]] loads"
}
detailed_placement

# Build the register trees
# Liberty's fanout limit of 8 binds the clock nets too, so leaves take at most 8 sinks. The builder's own
# buffer spacing is kept: with a buffer every 400 um and at each branch point, the register tree was 0.47 ns
# deeper on run 3's placement (2.82 against 2.35 ns mean), and 5% derates charge that depth to every path
# between distant registers.
# The builder aims at 0.125 ns, which leaves room under the 0.150 ns limit for the routed wires and for the kit
# update's 12% more capacitance, which the ECO's kept tree must absorb.
# Left to choose, the builder put sg13g2_buf_16 at every leaf and tree level, twice the energy of a buf_8 for
# leaves of at most eight clock pins and for the subtrees of the clock gates. With buf_8 there, release 1.1's
# placement met the same 0.113 ns at the slow corner with 570 slew repair buffers against 664 (runs/power.rst,
# Clock tree).
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set_max_transition -clock_path 0.125 [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -sink_clustering_buffer sg13g2_buf_8 -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
puts "cts: register trees built after [expr {[clock seconds] - $start}] s"

# Keep the control clock's tree at buf_16
# With buf_8 its tree came out 33 ps later and 0.17 ns wider at slow on the gated netlist's placement, and the
# control port's hold repair crowded the corner by the grid memory. At 25 MHz its buffers cost little.
source [file join $project_dir flow leaf_size.tcl]
puts "cts: [restore_tree clk_ctl] control clock tree buffers kept at buf_16"
estimate_parasitics -placement

# Size the pixel clock's leaves down where a buf_4 meets 0.100 ns
set port_register_pins {}
foreach cell [concat [get_fanout -from [get_ports -filter "direction == input" {pix_* ctl_*}] -flat -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output" {pix_* ctl_*}] -flat -startpoints_only -only_cells]] {
  lappend port_register_pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
}
lassign [size_leaves 0.100 $port_register_pins] swapped kept
puts "cts: $swapped pixel clock leaves at buf_4, $kept kept at buf_8"
estimate_parasitics -placement

# Collect the register clock pins below a net
proc registers_below {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc pin_arrival {pin clock corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc mean_arrival {pins clock corner} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin $clock $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Balance the three taps at the slow corner
# The south taps sit behind their trunks. A tap that leads the latest by a whole buf_4 stage (about 0.14 ns
# with its wire) gets that stage at its input, and smaller leads are left alone, since each stage adds its full
# delay to every register below.
set tap_registers [dict create]
dict for {tap net} $tap_nets {
  dict set tap_registers $tap [registers_below $net]
}
set tap_delay_count 0
for {set pass 0} {$pass < 4} {incr pass} {
  set means [dict map {tap pins} $tap_registers {mean_arrival $pins clk_pix $slow_corner}]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts "cts: pass $pass, tap means [dict map {tap mean} $means {format %.3f $mean}] ns"
  set added 0
  dict for {tap mean} $means {
    set steps [expr {int(($latest - $mean) / 0.14)}]
    if {$steps < 1} {
      continue
    }
    set tap_input [[[[dict get $tap_nets $tap] getFirstOutput] getInst] findITerm A]
    set box [[$tap_input getInst] getBBox]
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [[$tap_input getNet] getName] \
        -load_pins [get_pins [[$tap_input getInst] getName]/A] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name clk_pix_tap_delay -net_name clk_pix_tap_delayed
      incr tap_delay_count
      incr added
    }
  }
  if {!$added} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $tap_delay_count tap delay buffers"

source [file join $project_dir flow clock_repair.tcl]
# Repair to 0.115 ns on the estimate, which leaves room for the routed wires and the kit update
set slew_buffers [repair_clock_slew 0.115]

# Drive one SRAM clock pin from a leaf buffer beside it
proc branch_leaf {input_net pattern} {
  global block
  set inst [sta::sta_to_db_inst [get_cells -filter "ref_name =~ RM_IHPSG13_*" $pattern]]
  set iterm [$inst findITerm A_CLK]
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMin] / double($dbu)}]
  if {[$box yMin] > ([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2} {
    set y [expr {$y + 25.0}]
  } else {
    set y [expr {$y - 25.0}]
  }
  set net [branch_buffer sg13g2_buf_8 $x $y $input_net]
  $iterm connect $net
}

# Build the SRAM branch from the clock port
set port_box [[lindex [[$block findBTerm clk_pix] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$port_box yMin] / double($dbu) - 25.0}]
set root_net [branch_buffer sg13g2_buf_16 $root_x $root_y [$block findNet clk_pix]]
set north_hub [branch_path $root_net [list [list $root_x $root_y] [list $root_x $north_y]]]
set north_west [branch_path $north_hub [list [list $root_x $north_y] [list [lindex $column_x 0] $north_y]]]
set north_east [branch_path $north_hub [list [list $root_x $north_y] [list [lindex $column_x 2] $north_y]]]
set gap_west [branch_path $north_hub [list [list $root_x $north_y] [list $gap_west_x $north_y] [list $gap_west_x $middle_y]]]
set gap_east [branch_path $north_hub [list [list $root_x $north_y] [list $gap_east_x $north_y] [list $gap_east_x $middle_y]]]
set middle_west [branch_path $gap_west [list [list $gap_west_x $middle_y] [list [lindex $column_x 0] $middle_y]]]
set middle_centre [branch_path $gap_west [list [list $gap_west_x $middle_y] [list [lindex $column_x 1] $middle_y]]]
set middle_east [branch_path $gap_east [list [list $gap_east_x $middle_y] [list [lindex $column_x 2] $middle_y]]]
branch_leaf $north_west *u_field*u_grid*
branch_leaf $north_west *u_bank_r0*
branch_leaf $north_hub *u_bank_r1*
branch_leaf $north_east *u_bank_r2*
branch_leaf $middle_west *u_bank_g0*
branch_leaf $middle_west *u_bank_b0*
branch_leaf $middle_centre *u_bank_g1*
branch_leaf $middle_centre *u_bank_b1*
branch_leaf $middle_east *u_bank_g2*
branch_leaf $middle_east *u_bank_b2*
detailed_placement
estimate_parasitics -placement
puts "cts: SRAM branch of $branch_count(clk_pix_sram_buf) buffers built"

# Measure the SRAM clock pins and the registers at the slow corner
proc sram_arrivals {} {
  global slow_corner sram_clock_pins
  sta::worst_slack_cmd max
  set arrivals {}
  foreach iterm $sram_clock_pins {
    set pin [get_pins [[$iterm getInst] getName]/A_CLK]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend arrivals $iterm [sta::time_sta_ui [dict get $times clk_pix $slow_corner]]
  }
  return $arrivals
}

# Set the SRAM lead to 1.2 ns at the slow corner
# Leaves that arrive early get a buffer in front of their pin, and a branch that is late as a whole
# delays the register tree at its root instead.
set lead_target 1.2
set lead_tolerance 0.1
set sram_delay_count 0
set register_delay_count 0
for {set pass 0} {$pass < 40} {incr pass} {
  set registers [mean_clock_arrival clk_pix $slow_corner]
  set target [expr {$registers - $lead_target}]
  set arrivals [sram_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  puts [format "cts: pass %d, registers at %.3f ns, SRAMs at %.3f to %.3f ns" $pass $registers $earliest $latest]
  if {$latest > $target + $lead_tolerance} {
    set register_loads {}
    foreach iterm [[$block findNet clk_pix] getITerms] {
      if {[[$iterm getInst] getName] ne "clk_pix_sram_buf_0"} {
        lappend register_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net clk_pix -load_pins $register_loads \
      -location [list $root_x $root_y] -buffer_name clk_pix_delay -net_name clk_pix_delayed
    incr register_delay_count
    detailed_placement
    estimate_parasitics -placement
    continue
  }
  set added 0
  dict for {iterm arrival} $arrivals {
    set deficit [expr {$target - $arrival}]
    for {set count 0} {$count < max(1, int($deficit / 0.12)) && $deficit > $lead_tolerance / 2} {incr count} {
      set pin [get_pins [[$iterm getInst] getName]/A_CLK]
      set box [[[[$iterm getNet] getFirstOutput] getInst] getBBox]
      insert_buffer -buffer_cell sg13g2_buf_2 -net [[$iterm getNet] getName] -load_pins $pin \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name clk_pix_sram_delay -net_name clk_pix_sram_delayed
      incr added
      incr sram_delay_count
    }
  }
  if {!$added} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Find the fabric registers at the ports
# Registers that capture from a fabric port, and the lockup latches behind them, are clocked early. Registers
# that launch to a port are clocked late. The latches then keep the hold of the middle segment local.
set fab_inputs [get_ports {fab_in_data[*] fab_in_ctl[*] fab_credit_in[*]}]
set fab_outputs [get_ports {fab_out_data[*] fab_out_ctl[*] fab_credit_out[*]}]
proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      lappend pins $pin
    }
  }
  return $pins
}
set fab_early [clock_pins [concat [get_fanout -from $fab_inputs -flat -endpoints_only -only_cells] \
  [all_registers -level_sensitive -clock clk_fab -cells]]]
set fab_late [clock_pins [get_fanin -to $fab_outputs -flat -startpoints_only -only_cells]]
puts "cts: [llength $fab_early] early and [llength $fab_late] late fabric clock pins"

# Bring each leaf net of a group up to a target arrival
# Each step is one buf_4 of about 0.1 ns at the slow corner, placed beside the first load.
set fab_delay_count 0
proc delay_to_target {pins target {clock clk_fab}} {
  global fab_delay_count dbu slow_corner
  set by_net [dict create]
  foreach pin $pins {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set added 0
  dict for {net loads} $by_net {
    set total 0.0
    foreach pin $loads {
      set total [expr {$total + [pin_arrival $pin $clock $slow_corner]}]
    }
    set deficit [expr {$target - $total / [llength $loads]}]
    if {$deficit < 0.05} {
      continue
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    for {set step 0} {$step < max(1, round($deficit / 0.1))} {incr step} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects [lindex $loads 0]]] \
        -load_pins $loads -location $location -buffer_name ${clock}_delay -net_name ${clock}_delayed
      incr fab_delay_count
      incr added
    }
  }
  return $added
}

# Place the fabric groups about the mean at the slow corner
# The early group is held 0.2 ns before the mean and the late group 0.3 ns after it, and each leaf net is
# brought to its target on its own, so that the spread of the tree does not push a register past 0.5 ns.
set early_offset -0.2
set late_offset 0.3
for {set pass 0} {$pass < 6} {incr pass} {
  set mean [mean_clock_arrival clk_fab $slow_corner]
  puts [format "cts: pass %d, fabric early %+.3f ns, late %+.3f ns from the mean %.3f ns" $pass \
    [expr {[mean_arrival $fab_early clk_fab $slow_corner] - $mean}] \
    [expr {[mean_arrival $fab_late clk_fab $slow_corner] - $mean}] $mean]
  set added [delay_to_target $fab_late [expr {$mean + $late_offset}]]
  incr added [delay_to_target $fab_early [expr {$mean + $early_offset}]]
  if {!$added} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $fab_delay_count fabric delay buffers"

# Bring the early port registers of the pixel and control clocks toward their mean
# Sign-off holds every register on a port path within 0.5 ns of its clock's mean arrival. The tree can only be
# slowed, so leaf nets of port registers more than 0.3 ns early are brought to 0.1 ns before the mean; late
# ones are reported.
set data_inputs [get_ports -filter "direction == input" {pix_* ctl_*}]
set data_outputs [get_ports -filter "direction == output" {pix_* ctl_*}]
set port_delay_count $fab_delay_count
foreach clock {clk_pix clk_ctl} {
  sta::worst_slack_cmd max
  set port_pins {}
  foreach pin [concat [clock_pins [get_fanout -from $data_inputs -flat -endpoints_only -only_cells]] \
      [clock_pins [get_fanin -to $data_outputs -flat -startpoints_only -only_cells]]] {
    if {![catch {pin_arrival $pin $clock $slow_corner}]} {
      lappend port_pins $pin
    }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    set mean [mean_clock_arrival $clock $slow_corner]
    set early {}
    set latest -1e9
    foreach pin $port_pins {
      set offset [expr {[pin_arrival $pin $clock $slow_corner] - $mean}]
      if {$offset < -0.3} {
        lappend early $pin
      }
      set latest [expr {max($latest, $offset)}]
    }
    puts [format "cts: pass %d, %s %d port registers, %d over 0.3 ns early, latest %+.3f ns from the mean %.3f ns" \
      $pass $clock [llength $port_pins] [llength $early] $latest $mean]
    if {![llength $early] || ![delay_to_target $early [expr {$mean - 0.1}] $clock]} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
puts "cts: [expr {$fab_delay_count - $port_delay_count}] port register delay buffers"

# Bring the control port's falling-edge input registers level with the clock's latest rising-edge register
# The control inputs are captured on the falling edge of clk_ctl, with 0.8 ns for the wire, the setup time and
# the skew after their 18 ns budget (constraints/crg_func.sdc), and the budget counts from a rising-edge register
# near the clock's mean. The falling-edge registers hang below the clock's inverter on a subtree of their own,
# which the builder does not balance against the rest. On run 11 they stood 0.10 ns before the rising-edge
# registers' mean on this estimate and 0.19 ns before sign-off's reference register once routed, which left the
# class at +0.055 ns of setup at slow on the frozen block and at -0.002 ns after the kit update's 12% more
# capacitance (ECO on run 10c, runs/kit_update_eco.rst). Their leaf nets are brought to the latest rising-edge
# register, so that no reference that sign-off may pick stands after them. Their hold is checked against the
# falling edge half a period away, so the later clock costs them no hold, and they launch into the rising-edge
# half with 20 ns.
proc upright_latest {clock corner} {
  set latest -1e9
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {[dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]} {
      set latest [expr {max($latest, [sta::time_sta_ui [dict get $corners $corner]])}]
    }
  }
  return $latest
}
set ctl_inputs [get_ports -filter "direction == input" {ctl_req ctl_we ctl_addr[*] ctl_wdata[*]}]
set ctl_falling {}
sta::worst_slack_cmd max
foreach pin [clock_pins [get_fanout -from $ctl_inputs -flat -endpoints_only -only_cells]] {
  set vertex [lindex [$pin vertices] 0]
  if {[dict exists [::clock_arrival::at_vertex $vertex rise] clk_ctl] &&
      ![dict exists [::clock_arrival::at_vertex $vertex rise 1] clk_ctl]} {
    lappend ctl_falling $pin
  }
}
set ctl_delay_start $fab_delay_count
for {set pass 0} {$pass < 4} {incr pass} {
  set target [upright_latest clk_ctl $slow_corner]
  puts [format "cts: pass %d, %d falling-edge control input registers %+.3f ns from the latest rising-edge register %.3f ns" \
    $pass [llength $ctl_falling] [expr {[mean_arrival $ctl_falling clk_ctl $slow_corner] - $target}] $target]
  if {![llength $ctl_falling] || ![delay_to_target $ctl_falling $target clk_ctl]} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: [expr {$fab_delay_count - $ctl_delay_start}] control input register delay buffers"

# Repair the slew of the branches added since the tree
incr slew_buffers [repair_clock_slew 0.115]

# Size the buffers in front of the pixel clock's registers down where a buf_4 meets 0.100 ns
estimate_parasitics -placement
lassign [size_register_drivers 0.100 $port_register_pins] swapped kept
puts "cts: $swapped clock buffers before registers at buf_4, $kept kept at buf_8"

# Read the constraints again
# The port budgets now count from the mean register arrival of each tree.
read_sdc $sdc(flow)
set_max_transition -clock_path 0.150 [all_clocks]
estimate_parasitics -placement
puts "cts: constraints read again after [expr {[clock seconds] - $start}] s"

# Buffer the nets that placement saw as constants
# Placement timed the functional mode, where scan_en and test_mode are held, so their nets still drive every
# scan flop and clock gate unbuffered.
repair_design
puts "cts: design repair took [expr {[clock seconds] - $start}] s in all"

# Repair setup, then hold
# Hold is repaired with buffers only. The announced kit update bans the delay cells, and replacing the 2,232
# that run 3 used would have cost the update's ECO most of its 10% of instances.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10
puts "cts: setup repair took [expr {[clock seconds] - $start}] s in all"

# Size down the cells that their paths do not need
# A trial of this step after the clock stage's repairs took the product-weighted estimate of run 14's flow down by
# 0.37 mW (runs/power.rst). Cells keep the setup margin of the repair above.
repair_timing -recover_power 100 -setup_margin 0.05
puts "cts: power recovery took [expr {[clock seconds] - $start}] s in all"
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
puts "cts: hold repair took [expr {[clock seconds] - $start}] s in all"

# Legalize
# The clock wires are left as they are here, because a slew repair after hold repair moved the arrivals and
# broke hold again. The clock report checks the slew of the final trees.
detailed_placement
check_placement -verbose
global_connect
write_db $build_dir/3_cts.odb
puts "cts: written after [expr {[clock seconds] - $start}] s"

# Record the clock structure
set structure {}
set registers [mean_clock_arrival clk_pix $slow_corner]
set arrivals [dict values [sram_arrivals]]
lappend structure [format "SRAM lead at %s      %.3f to %.3f ns (registers at %.3f ns, SRAMs at %.3f to %.3f ns)" \
  $slow_corner [expr {$registers - [tcl::mathfunc::max {*}$arrivals]}] [expr {$registers - [tcl::mathfunc::min {*}$arrivals]}] \
  $registers [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
foreach corner [list $slow_corner $fast_corner] {
  set fab_mean [mean_clock_arrival clk_fab $corner]
  lappend structure [format "fabric offsets at %s early %+.3f ns, late %+.3f ns from the mean %.3f ns" $corner \
    [expr {[mean_arrival $fab_early clk_fab $corner] - $fab_mean}] [expr {[mean_arrival $fab_late clk_fab $corner] - $fab_mean}] \
    $fab_mean]
}
lappend structure "slew repair buffers   $slew_buffers"
lappend structure "SRAM branch buffers   $branch_count(clk_pix_sram_buf), and $sram_delay_count delay buffers"
lappend structure "register trunk buffers $branch_count(clk_pix_tap), and $tap_delay_count tap delay buffers"
lappend structure "register root delay   $register_delay_count buffers"
lappend structure "fabric delay buffers  $fab_delay_count"
foreach line $structure {
  puts "cts: $line"
}

# Report the stage
estimate_parasitics -placement
report_cts -out_file $reports/cts_tree.rpt
write_stage_report cts $reports/cts.rpt $structure
