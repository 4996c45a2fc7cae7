# Scan chain stitching of crg

if {![info exists build_dir]} {
  source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]
}
set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDbUnitsPerMicron]
set scan_db [ord::get_db]

# Chains of each clock
# Chain 9 has 1.2 ns of hold uncertainty, so a lockup flop on the opposite edge stands between any two of its
# flops that shift on the same edge. A latch would not do, because it closes on the edge that launches the flop
# ahead of it and so keeps a same-edge hold check.
set scan_chains_of(clk_pix) {0 1 2 3 4 5 6 7}
set scan_chains_of(clk_fab) {8}
set scan_chains_of(clk_ctl) {9}
set scan_lockup_clocks {clk_ctl}
set scan_lockup_master [$scan_db findMaster sg13g2_dfrbpq_1]
set scan_tie_master [$scan_db findMaster [lindex $tie_high 0]]

# Follow a clock pin back to its port through clock gates, buffers and inverters
proc scan_clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "scan_stitch: [[$iterm getInst] getName] has an unconnected clock"
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock of [[$iterm getInst] getName] passes $master [$inst getName]"
    }
  }
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops by clock and edge
set scan_flops {}
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  lassign [scan_clock_source [$inst findITerm CLK]] clock inverted
  if {![info exists scan_chains_of($clock)]} {
    error "scan_stitch: [$inst getName] is clocked by $clock, which has no chain"
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is stitched already"
  }
  set scan_clock($inst) $clock
  set scan_falling($inst) $inverted
  lappend scan_flops $inst
}
puts "scan_stitch: [llength $scan_flops] scan flops"

# Keep each synchronizer's stages together
# A group runs from a first stage through the stages that its output feeds directly, and enters its chain as
# one unit. The next stage's scan input then shares the net of its data input, so a first stage never drives
# anything but the next stage, and no chain ends on one.
proc scan_plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc scan_first_stage {inst} {
  set name [scan_plain_name $inst]
  return [expr {[string match {*.meta*} $name] || [string match {*.port_stage\[0\]*} $name] \
    || [string match {*.ram_stage\[0\]*} $name]}]
}

proc scan_next_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [info exists ::scan_clock([$iterm getInst])]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set scan_groups {}
foreach inst $scan_flops {
  if {![scan_first_stage $inst]} {
    continue
  }
  set group [list $inst]
  set stage $inst
  while {1} {
    set next [scan_next_stage $stage]
    if {$next eq "" || [lsearch -exact $group $next] >= 0} {
      break
    }
    if {$scan_clock($next) ne $scan_clock($inst) || $scan_falling($next) != $scan_falling($inst)} {
      error "scan_stitch: synchronizer [$inst getName] feeds [$next getName] on another clock"
    }
    lappend group $next
    set stage $next
    if {![string match *_stage* [scan_plain_name $next]]} {
      break
    }
  }
  if {[llength $group] < 2} {
    error "scan_stitch: synchronizer stage [$inst getName] feeds no flop"
  }
  foreach member $group {
    set scan_grouped($member) 1
  }
  lappend scan_groups $group
}
puts "scan_stitch: [llength $scan_groups] synchronizers kept together"

# Build the units of each clock and edge
foreach clock [array names scan_chains_of] {
  set scan_units($clock,1) {}
  set scan_units($clock,0) {}
}
foreach group $scan_groups {
  set first [lindex $group 0]
  lappend scan_units($scan_clock($first),$scan_falling($first)) [concat [scan_center $first] [list $group]]
}
foreach inst $scan_flops {
  if {![info exists scan_grouped($inst)]} {
    lappend scan_units($scan_clock($inst),$scan_falling($inst)) [concat [scan_center $inst] [list [list $inst]]]
  }
}

# Order units serpentine by bands
# The band height that minimizes the wire of a serpentine through points spread over an area A is
# sqrt(3 A / N), so it follows the units' bounding box, and is never below one row.
proc scan_serpentine {units} {
  if {[llength $units] < 2} {
    return $units
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set x1 [tcl::mathfunc::min {*}$xs]
  set y2 [tcl::mathfunc::max {*}$ys]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - $x1)}]
  set height [expr {max(1.0, $y2 - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {max(3.78 * $::scan_dbu, sqrt(3.0 * $width * $height / [llength $units]))}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set index [expr {int(($y2 - $y) / $band)}]
    lappend keyed [list $index [expr {$index % 2 ? -$x : $x}] $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc scan_flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

proc scan_port_center {name} {
  set box [[$::scan_block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {unit point} {
  return [expr {abs([lindex $unit 0] - [lindex $point 0]) + abs([lindex $unit 1] - [lindex $point 1])}]
}

# Split each clock's order into balanced chains, north first
# Falling-edge units come first in a chain, so data moves one flop per cycle, and the one change of edge, from
# falling to rising, has half a period of hold margin.
foreach clock [lsort [array names scan_chains_of]] {
  set order {}
  foreach falling {1 0} {
    set order [concat $order [scan_serpentine $scan_units($clock,$falling)]]
  }
  set chains $scan_chains_of($clock)
  set total [scan_flop_count $order]
  set first 0
  set placed 0
  foreach chain $chains {
    set target [expr {round(double($total) * ([lsearch $chains $chain] + 1) / [llength $chains])}]
    set end $first
    while {$end < [llength $order] && $placed < $target} {
      incr placed [llength [lindex $order $end 2]]
      incr end
    }
    set piece [lrange $order $first [expr {$end - 1}]]
    set first $end
    if {[llength $piece] == 0} {
      error "scan_stitch: chain $chain on $clock is empty"
    }
    set entry [scan_port_center scan_in\[$chain\]]
    set edges_mixed [expr {[llength $scan_units($clock,1)] && [llength $scan_units($clock,0)]}]
    if {!$edges_mixed && [scan_distance [lindex $piece end] $entry] < [scan_distance [lindex $piece 0] $entry]} {
      set piece [lreverse $piece]
    }
    set scan_order($chain) {}
    foreach unit $piece {
      lappend scan_order($chain) {*}[lindex $unit 2]
    }
    set scan_chain_clock($chain) $clock
  }
}

# Stitch the chains
# SCE of every scan flop joins scan_en. A lockup flop takes its clock from a flop of the same chain that shifts
# on the other edge, so data moves half a period into it and half a period on, and the chain's shift cycles
# stay as they are. Its RESET_B gets a tie cell of its own.
set scan_enable [[$scan_block findBTerm scan_en] getNet]
foreach inst $scan_flops {
  [$inst findITerm SCE] connect $scan_enable
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc scan_place_beside {inst anchor} {
  set location [$anchor getLocation]
  $inst setLocation [expr {[lindex $location 0] + [[$anchor getMaster] getWidth]}] [lindex $location 1]
  $inst setOrient [$anchor getOrient]
  $inst setPlacementStatus PLACED
}

proc scan_lockup {chain index from clock_net} {
  set name scan_lockup_${chain}_$index
  set lockup [odb::dbInst_create $::scan_block $::scan_lockup_master $name]
  set tie [odb::dbInst_create $::scan_block $::scan_tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $::scan_block ${name}_reset_b]
  set out_net [odb::dbNet_create $::scan_block ${name}_q]
  [$lockup findITerm D] connect [scan_output_net $from]
  [$lockup findITerm CLK] connect $clock_net
  [$lockup findITerm RESET_B] connect $tie_net
  [$lockup findITerm Q] connect $out_net
  [$tie findITerm [lindex $::tie_high 1]] connect $tie_net
  scan_place_beside $lockup $from
  scan_place_beside $tie $lockup
  return $lockup
}

# Find a clock net of each edge among a chain's flops
proc scan_edge_nets {flops} {
  set nets [dict create]
  foreach inst $flops {
    if {![dict exists $nets $::scan_falling($inst)]} {
      dict set nets $::scan_falling($inst) [[$inst findITerm CLK] getNet]
    }
  }
  return $nets
}

# Join the last flop to scan_out through the port buffer, and drop the tie cell that held it low
proc scan_drive_port {port net} {
  set port_net [[$::scan_block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      $iterm disconnect
      odb::dbInst_destroy $driver
      set bterm [$::scan_block findBTerm $port]
      $bterm disconnect
      $bterm connect $net
      odb::dbNet_destroy $port_net
      return
    }
    if {![string match sg13g2_buf_* $master]} {
      error "scan_stitch: $port is driven by $master [$driver getName]"
    }
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    foreach other [$tie_net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]] \
          && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [$other getInst]
        odb::dbNet_destroy $tie_net
        break
      }
    }
    return
  }
  error "scan_stitch: $port has no driver"
}

# Feed a chain from its scan_in port through a buffer of its own
# The scan_in ports have no load in the netlist, so the port buffering at the floorplan passed them by.
proc scan_input_net {port} {
  set bterm [$::scan_block findBTerm $port]
  set port_net [$bterm getNet]
  set name [string map {[ _ ] _} $port]
  set buffer [odb::dbInst_create $::scan_block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_buffer]
  lassign [scan_port_center $port] x y
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::scan_block ${name}_buffered]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  return $net
}

set scan_lockup_total 0
foreach chain [lsort -integer [array names scan_order]] {
  set net [scan_input_net scan_in\[$chain\]]
  set previous ""
  set scan_lockups($chain) {}
  set wire 0
  set edge_nets [scan_edge_nets $scan_order($chain)]
  foreach inst $scan_order($chain) {
    if {$previous ne ""} {
      lassign [scan_center $previous] x1 y1
      lassign [scan_center $inst] x2 y2
      set wire [expr {$wire + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set same_edge [expr {$previous ne "" && $scan_falling($previous) == $scan_falling($inst)}]
    set inside_group [expr {$previous ne "" && [scan_next_stage $previous] eq $inst \
      && [info exists scan_grouped($previous)] && [info exists scan_grouped($inst)]}]
    if {$same_edge && !$inside_group && [lsearch -exact $scan_lockup_clocks $scan_chain_clock($chain)] >= 0} {
      set other_edge [expr {!$scan_falling($previous)}]
      if {![dict exists $edge_nets $other_edge]} {
        error "scan_stitch: chain $chain has no flop on the other edge to clock its lockup flops"
      }
      set lockup [scan_lockup $chain [llength $scan_lockups($chain)] $previous [dict get $edge_nets $other_edge]]
      lappend scan_lockups($chain) [list [$lockup getName] [$previous getName] [$inst getName]]
      set net [[$lockup findITerm Q] getNet]
    }
    [$inst findITerm SCD] connect $net
    set net [scan_output_net $inst]
    set previous $inst
  }
  scan_drive_port scan_out\[$chain\] $net
  set scan_wire($chain) [expr {$wire / double($scan_dbu)}]
  incr scan_lockup_total [llength $scan_lockups($chain)]
}

# Check the chain ends
foreach chain [array names scan_order] {
  set last [lindex $scan_order($chain) end]
  if {[scan_first_stage $last]} {
    error "scan_stitch: chain $chain ends on synchronizer stage [$last getName]"
  }
}

# Report the chains
# Shift cycles count the clock periods from scan_in to scan_out with inputs changed after the rising edge and
# outputs strobed before the next one. A falling-edge flop at the head of a chain captures in the period in
# which its input is applied, so that chain takes one cycle fewer than its length.
set report_path [file join $build_dir reports scan_chains.txt]
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "# Generated by flow/scan_stitch.tcl"
puts $report [format "%-5s %-8s %7s %7s %7s %7s %9s  %s" chain clock length cycles falling lockups wire_um "first, last"]
foreach chain [lsort -integer [array names scan_order]] {
  set flops $scan_order($chain)
  set falling 0
  foreach inst $flops {
    incr falling $scan_falling($inst)
  }
  set cycles [expr {[llength $flops] - $scan_falling([lindex $flops 0])}]
  puts $report [format "%-5d %-8s %7d %7d %7d %7d %9.0f  %s %s" $chain $scan_chain_clock($chain) [llength $flops] \
    $cycles $falling [llength $scan_lockups($chain)] $scan_wire($chain) [[lindex $flops 0] getName] \
    [[lindex $flops end] getName]]
}
puts $report ""
puts $report "# Lockup flops: chain, lockup, from flop, to flop"
foreach chain [lsort -integer [array names scan_lockups]] {
  foreach lockup $scan_lockups($chain) {
    puts $report "$chain [join $lockup { }]"
  }
}
close $report
puts "scan_stitch: [array size scan_order] chains, $scan_lockup_total lockup flops, report in $report_path"
